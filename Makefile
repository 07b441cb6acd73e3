# hornshark-fca build and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

CONFIG := signoff/hornshark_fca.toml
BUILD := build

.PHONY: all lock bench mutants coverage ci signoff handoff clean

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

# Whole sign-off from a clean build: the flow to GDS, the signoff command,
# then the project's own checks. Every step runs, and the target fails if any
# of them failed.
signoff: finish
	status=0; \
	signoff run $(CONFIG) --record --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) signoff-own || status=1; \
	bash scripts/scan_flush.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_REPORTS)/scan_chains.rpt $(BUILD)/checks/scan_flush || status=1; \
	bash scripts/xcheck.sh --out $(BUILD)/checks/xcheck_rtl || status=1; \
	bash scripts/xcheck.sh --out $(BUILD)/checks/xcheck_final $(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# GDS, LEF, Liberty and SPEF per corner, netlist and SDC
handoff: finish
	bash scripts/handoff.sh $(FLOW_RESULTS) $(BUILD)/handoff

include model/models.mk
include flow/flow.mk
include scripts/signoff_own.mk

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow $(BUILD)/model $(BUILD)/ci
