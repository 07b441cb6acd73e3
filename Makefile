# hornshark-fca build and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

CONFIG := signoff/hornshark_fca.toml
BUILD := build

.PHONY: all lock bench mutants coverage ci signoff handoff handoff-fault handoff-views clean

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

# Whole sign-off from a clean build: the flow to GDS, the hand-off views,
# the signoff command, then the project's own checks. The views come first
# because sign-off compares the committed ones with them. Every step runs,
# and the target fails if any of them failed.
signoff: finish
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

include model/models.mk
include flow/flow.mk
include scripts/signoff_own.mk

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow $(BUILD)/model $(BUILD)/ci
