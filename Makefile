# hornshark-fca build and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

CONFIG := signoff/hornshark_fca.toml
BUILD := build
.DEFAULT_GOAL := all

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

# The stage targets come before the sign-off's rules, whose prerequisites
# name their results
include model/models.mk
include flow/flow.mk
include scripts/signoff_own.mk

# Whole sign-off from a clean build: the flow to GDS, the hand-off views,
# the signoff command and the own checks, among them the strict antenna
# check on the GDS (scripts/antenna_gds.sh). The views come first because
# sign-off compares the committed ones with them. Every step runs, and the
# target fails if any of them failed. The signoff command and the own checks
# that read its extraction run beside the checks that need only the
# database and the views.
.PHONY: signoff-run side-checks compare-views signoff-part1 signoff-part2 antenna-gds
signoff: | $(FLOW_RESULTS)/6_final.odb
	status=0; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k -j2 signoff-run side-checks || status=1; \
	exit $$status

signoff-run:
	status=0; \
	signoff run $(CONFIG) --record --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) signoff-own || status=1; \
	exit $$status

side-checks:
	status=0; \
	CHECK_ODB=$(FLOW_RESULTS)/6_final.odb $(call FLOW_RUN,scripts/check_floorplan.tcl,check_floorplan_final) || status=1; \
	bash scripts/scan_flush.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_REPORTS)/scan_chains.rpt $(BUILD)/checks/scan_flush || status=1; \
	bash scripts/xcheck.sh --out $(BUILD)/checks/xcheck_rtl || status=1; \
	bash scripts/xcheck.sh --out $(BUILD)/checks/xcheck_final $(FLOW_RESULTS)/6_final.odb || status=1; \
	bash scripts/antenna_gds.sh --odb $(FLOW_RESULTS)/6_final.odb --threads 4 $(FLOW_RESULTS)/6_final.gds $(BUILD)/checks/antenna_gds || status=1; \
	$(MAKE) handoff-fault || status=1; \
	$(MAKE) compare-views || status=1; \
	exit $$status

$(FLOW_RESULTS)/6_final.odb:
	$(MAKE) finish

# The strict antenna check on the final GDS alone
antenna-gds: | $(FLOW_RESULTS)/6_final.odb
	bash scripts/antenna_gds.sh --odb $(FLOW_RESULTS)/6_final.odb --threads 4 $(FLOW_RESULTS)/6_final.gds $(BUILD)/checks/antenna_gds

# The built views against release 1.3's: no LEF pin may move and no
# Liberty arc may appear or disappear
RELEASE_BEFORE := d634563
compare-views:
	rm -rf $(BUILD)/checks/views-1.3 && mkdir -p $(BUILD)/checks/views-1.3
	for file in hornshark_fca.lef $$(git ls-tree --name-only $(RELEASE_BEFORE) handoff/ | grep '\.lib$$' | xargs -n1 basename); do \
	  git show $(RELEASE_BEFORE):handoff/$$file > $(BUILD)/checks/views-1.3/$$file; \
	done
	python3 scripts/compare_views.py --before $(BUILD)/checks/views-1.3 --after $(BUILD)/handoff \
	  --before-name 1.3 --after-name 1.3.1 --out $(BUILD)/checks/compare_views.rst

# make signoff in two parts, for machines on which it outlasts a working
# session: the flow through the routed ECO's first round, then the rest.
# Both parts run from one commit with build/ kept.
signoff-part1: | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt
	$(MAKE) stage-report route-report STAGE=5_1_grt
	$(ORFS) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_1_drt.odb
	$(call EXTRACT,5_2_1_drt,$(FUNC_SDC),func)
	$(call ECO,5_2_1_drt,5_2_1_eco_clock,$(FUNC_SDC),clock,global_routing)
	$(call EXTRACT,5_2_1_eco_clock,$(FUNC_SDC),func)
	$(call ECO,5_2_1_eco_clock,5_2_2_eco_func,$(FUNC_SDC),clock late ports leads design setup hold)

signoff-part2: | $(FLOW_RESULTS)/5_2_2_eco_func.odb
	$(MAKE) eco-rounds
	$(MAKE) finish
	$(MAKE) signoff

# GDS, LEF, Liberty per mode and corner, SPEF per corner, netlists and SDC
# per mode, then the abstract and the models held against the final database
handoff: | $(FLOW_RESULTS)/6_final.odb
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
