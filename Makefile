# hornshark-fca build and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

CONFIG := signoff/hornshark_fca.toml
BUILD := build
.DEFAULT_GOAL := all

.PHONY: all lock bench mutants coverage ci signoff signoff-base handoff handoff-fault handoff-views clean

all: bench

lock:
	signoff lock

# testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# the checks that run at every landing
ci:
	bash scripts/ci_checks.sh

# The stage targets come before the sign-off's rules, whose prerequisites
# name their results
include model/models.mk
include flow/flow.mk
include scripts/signoff_own.mk
include eco/eco1.mk

# Whole sign-off of release 1.4 from a clean build: release 1.3's flow to
# its final database, whose checksum must be release 1.3's, then the first
# ECO to GDS, its hand-off views, the signoff command on the ECO's
# configuration, and the project's own checks on the ECO's final database.
# The views come before sign-off because it compares the committed ones with
# them. Every step runs, and the target fails if any of them failed. The
# signoff command and the own checks that read its extraction run beside the
# checks that need only the database and the views.
signoff: | $(FLOW_RESULTS)/6_final.odb
	status=0; \
	$(MAKE) eco1 || status=1; \
	$(MAKE) eco1-handoff || status=1; \
	$(MAKE) -k -j2 eco1-signoff-run eco1-side-checks || status=1; \
	exit $$status

.PHONY: eco1-signoff-run eco1-side-checks
eco1-signoff-run:
	status=0; \
	signoff run $(ECO1_CONFIG) --record --out $(BUILD)/signoff/eco1 || status=1; \
	$(MAKE) eco1-own || status=1; \
	exit $$status

eco1-side-checks:
	status=0; \
	$(MAKE) eco1-compare || status=1; \
	$(MAKE) eco1-except || status=1; \
	$(MAKE) eco1-floorplan || status=1; \
	bash scripts/scan_flush.sh $(ECO1_RESULTS)/6_final.odb $(ECO1_REPORTS)/scan_chains.rpt $(ECO1)/checks/scan_flush || status=1; \
	bash scripts/xcheck.sh --rtl $(ECO1)/src/rtl --out $(ECO1)/checks/xcheck_rtl || status=1; \
	bash scripts/xcheck.sh --out $(ECO1)/checks/xcheck_final $(ECO1_RESULTS)/6_final.odb || status=1; \
	$(MAKE) eco1-handoff-fault || status=1; \
	exit $$status

# Sign-off of release 1.3 alone, on the frozen flow's final database
signoff-base: finish
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run $(CONFIG) --record --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) signoff-own || status=1; \
	bash scripts/scan_flush.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_REPORTS)/scan_chains.rpt $(BUILD)/checks/scan_flush || status=1; \
	bash scripts/xcheck.sh --out $(BUILD)/checks/xcheck_rtl || status=1; \
	bash scripts/xcheck.sh --out $(BUILD)/checks/xcheck_final $(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) handoff-fault || status=1; \
	exit $$status

# GDS, LEF, Liberty per mode and corner, SPEF per corner, netlists and SDC
# per mode, then the abstract and the models held against the final database
handoff: finish
	bash scripts/handoff.sh $(FLOW_RESULTS) $(BUILD)/handoff
	CHECK_LEF=$(BUILD)/handoff/hornshark_fca.lef CHECK_ODB=$(FLOW_RESULTS)/6_final.odb \
	  openroad -exit -no_init scripts/check_lef.tcl
	bash scripts/check_model.sh $(BUILD)/handoff $(FLOW_RESULTS)/6_final.odb $(BUILD)/checks/model

# the hand-off checks on planted faults
handoff-fault:
	bash tests/check_lef_fault.sh $(BUILD)/handoff/hornshark_fca.lef $(FLOW_RESULTS)/6_final.odb $(BUILD)/checks/lef_fault
	bash tests/check_model_fault.sh $(BUILD)/handoff $(FLOW_RESULTS)/6_final.odb $(BUILD)/checks/model_fault

# LEF and Liberty models kept in the repository, which sign-off compares with
# the ones just built
handoff-views: handoff
	mkdir -p handoff
	cp $(BUILD)/handoff/hornshark_fca.lef $(BUILD)/handoff/hornshark_fca_*.lib handoff/


clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow $(BUILD)/model $(BUILD)/ci
