# First ECO (release 1.4): PEAK register and ID revision 2 on release 1.3's
# final database. The frozen flow builds that database unchanged; these
# targets patch a copy of it.

ECO1 := $(BUILD)/eco1
ECO1_CONFIG := signoff/hornshark_fca_eco1.toml
ECO1_SYNTH := $(abspath $(ECO1)/synth)
ECO1_NETLIST := $(ECO1_SYNTH)/results/ihp-sg13g2/hornshark_fca/base/1_2_yosys.v
ECO1_WORK := $(abspath $(ECO1)/flow)
ECO1_RESULTS := $(ECO1_WORK)/results/ihp-sg13g2/hornshark_fca/base
ECO1_REPORTS := $(ECO1_WORK)/reports/ihp-sg13g2/hornshark_fca/base
ECO1_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath eco/eco1_config.mk) WORK_HOME=$(ECO1_WORK) NUM_CORES=$(FLOW_THREADS)
ECO1_RUN = $(ECO1_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

# Release 1.3's final database (signoff-14)
ECO1_START_MD5 := 67dbcf7056c2

ECO1_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

ECO1_EXTRACT = EXTRACT_IN=$(1).odb EXTRACT_SDC=$(2) EXTRACT_SPEF=$(ECO1_RESULTS)/$(1).spef \
  $(call ECO1_RUN,flow/extract.tcl,$(1)_extract_$(3))
ECO1_ECO = ECO_IN=$(1).odb ECO_SPEF=$(ECO1_RESULTS)/$(1).spef ECO_OUT=$(2).odb ECO_SDC=$(3) \
  ECO_REPAIR="$(4)" ECO_ESTIMATES=$(or $(5),placement) ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) \
  ECO_SETUP_MOVES="$(ECO_SETUP_MOVES)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_REPEAT_SLEW=$(ECO_REPEAT_SLEW) ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) \
  ECO_MACRO_LEAD=$(ECO_MACRO_LEAD) \
  $(call ECO1_RUN,flow/eco.tcl,$(2))

# Detailed routing iterations of the patch session, after which a route with
# violations stops the session (release 1.3's routes end by the twelfth)
ECO1_ROUTE_END_ITER ?= 20

# New clock sinks keep this far (ns at slow) inside both ends of the clk_cap
# arrivals, so that neither end of the skew moves
ECO1_CLOCK_CLEARANCE ?= 0.05

.PHONY: eco1 eco1-source eco1-synth eco1-start eco1-patch eco1-rounds eco1-finish eco1-handoff \
  eco1-handoff-views eco1-except eco1-compare eco1-compare-doc eco1-handoff-fault eco1-floorplan eco1-own

# Patched sources and their synthesis with the flow's own script
eco1-source:
	bash eco/source.sh eco1

eco1-synth: eco1-source
	TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath eco/eco1_config.mk) \
	  WORK_HOME=$(ECO1_SYNTH) NUM_CORES=$(FLOW_THREADS) synth

# Start database: release 1.3's, with its extraction and constraints
eco1-start: | $(FLOW_RESULTS)/6_final.odb
	sum=$$(md5sum $(FLOW_RESULTS)/6_final.odb | cut -c1-12); \
	if [ "$$sum" != "$(ECO1_START_MD5)" ]; then \
	  echo "eco1: 6_final.odb has checksum $$sum, not release 1.3's $(ECO1_START_MD5)"; exit 1; fi
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	cp $(FLOW_RESULTS)/*.sdc $(ECO1_RESULTS)/
	cp $(FLOW_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco1_0_start.odb
	for corner in "" _slow _fast; do \
	  cp $(FLOW_RESULTS)/5_2_7_eco_pins$$corner.spef $(ECO1_RESULTS)/eco1_0_start$$corner.spef; done

# Functional patch, placement of the new cells, clock taps, scan and routing
eco1-patch: eco1-synth eco1-start
	printf 'read_db %s\nwrite_verilog %s\n' $(ECO1_RESULTS)/eco1_0_start.odb $(abspath $(ECO1))/start.v \
	  > $(ECO1)/start_netlist.tcl
	openroad -exit -no_init -threads 1 $(ECO1)/start_netlist.tcl > $(ECO1)/start_netlist.log 2>&1
	python3 eco/cone_patch.py --start $(ECO1)/start.v --new $(ECO1_NETLIST) \
	  --liberty $(ECO1_LIBERTY) --out $(ECO1)/plan.json | tee $(ECO1_REPORTS)/eco1_plan.rpt
	PATCH_IN=eco1_0_start.odb PATCH_OUT=eco1_1_patch.odb PATCH_PLAN=$(abspath $(ECO1))/plan.json \
	  PATCH_SPEF=$(ECO1_RESULTS)/eco1_0_start.spef PATCH_SDC=$(FUNC_SDC) \
	  PATCH_REPORT=$(ECO1_REPORTS)/eco1_patch.rpt PATCH_SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.rpt \
	  ECO_CLOCK_CLEARANCE=$(ECO1_CLOCK_CLEARANCE) ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ROUTE_END_ITER=$(ECO1_ROUTE_END_ITER) \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) $(call ECO1_RUN,eco/patch.tcl,eco1_1_patch)

# The routed ECO's own rounds on the patched database: slew, capacitance,
# setup and hold in func, hold in shift, then buffers at SRAM pins
eco1-rounds:
	$(call ECO1_EXTRACT,eco1_1_patch,$(FUNC_SDC),func)
	$(call ECO1_ECO,eco1_1_patch,eco1_2_func,$(FUNC_SDC),design setup hold)
	$(call ECO1_EXTRACT,eco1_2_func,$(FUNC_SDC),func)
	$(call ECO1_ECO,eco1_2_func,eco1_3_func2,$(FUNC_SDC),design setup hold)
	$(call ECO1_EXTRACT,eco1_3_func2,$(SHIFT_SDC),shift)
	$(call ECO1_ECO,eco1_3_func2,eco1_4_shift,$(SHIFT_SDC),hold)
	$(call ECO1_EXTRACT,eco1_4_shift,$(FUNC_SDC),func)
	$(call ECO1_ECO,eco1_4_shift,eco1_5_pins,$(FUNC_SDC),pins)
	$(call ECO1_EXTRACT,eco1_5_pins,$(FUNC_SDC),func)
	$(call ECO1_EXTRACT,eco1_5_pins,$(SHIFT_SDC),shift)
	cp $(ECO1_RESULTS)/eco1_5_pins.odb $(ECO1_RESULTS)/5_2_route.odb

# Fill, the final database and the GDS: release 1.3's fill cells go back
# where they still fit (eco/fill.tcl), new ones fill the rest
eco1-finish:
	FILL_LIST=$(ECO1_RESULTS)/eco1_1_patch_fill.txt FILL_PREFIX=ECO1_FILL_ \
	  FILL_DROPPED=$(ECO1_REPORTS)/eco1_fill_dropped.txt \
	  $(call ECO1_RUN,eco/fill.tcl,5_3_fillcell)
	$(ECO1_ORFS) do-5_route do-5_route.sdc do-finish do-gds
	QT_QPA_PLATFORM=offscreen STAGE=6_final $(call ECO1_RUN,flow/image_route.tcl,6_image)

eco1: eco1-patch
	$(MAKE) eco1-rounds
	$(MAKE) eco1-finish

# Hand-off views of release 1.4, with the scan chains as stitched
eco1-handoff:
	bash scripts/handoff.sh $(ECO1_RESULTS) $(ECO1)/handoff
	CHECK_LEF=$(ECO1)/handoff/hornshark_fca.lef CHECK_ODB=$(ECO1_RESULTS)/6_final.odb \
	  openroad -exit -no_init scripts/check_lef.tcl
	bash scripts/check_model.sh $(ECO1)/handoff $(ECO1_RESULTS)/6_final.odb $(ECO1)/checks/model
	cp $(ECO1_REPORTS)/scan_chains.rpt $(ECO1)/handoff/hornshark_fca_scan_chains.rpt
	SCAN_ODB=$(ECO1_RESULTS)/6_final.odb SCAN_REPORT=$(ECO1_REPORTS)/scan_chains.rpt \
	  SCAN_OUT=$(abspath $(ECO1))/handoff/hornshark_fca_scan_order.txt SCAN_SOURCE="release 1.4's final database" \
	  openroad -exit -no_init -threads 1 scripts/scan_order.tcl

eco1-handoff-views: eco1-handoff
	mkdir -p handoff/eco1
	cp $(ECO1)/handoff/hornshark_fca.lef $(ECO1)/handoff/hornshark_fca_*.lib \
	  $(ECO1)/handoff/hornshark_fca_scan_chains.rpt $(ECO1)/handoff/hornshark_fca_scan_order.txt handoff/eco1/

# The configuration's [frozen] except list must name exactly the start cells
# that the ECO removed: the swept cells and the fill where new cells stand
eco1-except:
	python3 eco/except_check.py --config $(ECO1_CONFIG) \
	  --list $(ECO1_REPORTS)/eco1_patch_swept.txt --list $(ECO1_REPORTS)/eco1_fill_dropped.txt

# Release 1.4's views against release 1.3's committed ones: the LEF's pins
# must not move and no arc may come or go; the arcs per port group go into
# the change note (doc/integration.rst includes the generated file)
eco1-compare:
	mkdir -p $(ECO1)/checks
	python3 scripts/compare_views.py --before handoff --after $(ECO1)/handoff --out $(ECO1)/checks/compare_views.rst

eco1-compare-doc:
	{ echo ".. Generated by make eco1-compare-doc (scripts/compare_views.py) from handoff/ and handoff/eco1/."; \
	  echo; python3 scripts/compare_views.py --before handoff --after handoff/eco1; } > doc/release-1.4-views.inc

eco1-handoff-fault:
	bash tests/check_lef_fault.sh $(ECO1)/handoff/hornshark_fca.lef $(ECO1_RESULTS)/6_final.odb $(ECO1)/checks/lef_fault
	bash tests/check_model_fault.sh $(ECO1)/handoff $(ECO1_RESULTS)/6_final.odb $(ECO1)/checks/model_fault
	bash tests/scan_order_fault.sh $(ECO1_RESULTS)/6_final.odb $(ECO1_REPORTS)/scan_chains.rpt $(ECO1)/checks/scan_order_fault

# Floorplan and scan plan held against the ECO's final database
eco1-floorplan:
	CHECK_ODB=$(ECO1_RESULTS)/6_final.odb $(call ECO1_RUN,scripts/check_floorplan.tcl,eco1_check_floorplan)

# Own checks on the ECO's final database, with sign-off's extraction
eco1-own:
	CHECK_SPEF_DIR=$(BUILD)/signoff/eco1/parasitics \
	  bash scripts/signoff_own.sh --odb $(ECO1_RESULTS)/6_final.odb --out $(ECO1)/checks/signoff_own

$(FLOW_RESULTS)/6_final.odb:
	$(MAKE) finish

# make signoff in two parts, for machines on which it outlasts a working
# session. The first part runs release 1.3's flow through the routed ECO's
# first round, with the same commands as make route; the second resumes
# there (make eco-rounds), finishes release 1.3 and runs make signoff.
.PHONY: signoff-part1 signoff-part2
signoff-part1: | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt
	$(MAKE) stage-report route-report STAGE=5_1_grt
	$(ORFS) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_1_drt.odb
	$(call EXTRACT,5_2_1_drt,$(FUNC_SDC),func)
	$(call ECO,5_2_1_drt,5_2_1_eco_clock,$(FUNC_SDC),clock,global_routing)
	$(call EXTRACT,5_2_1_eco_clock,$(FUNC_SDC),func)
	$(call ECO,5_2_1_eco_clock,5_2_2_eco_func,$(FUNC_SDC),ports leads design setup hold)

signoff-part2: | $(FLOW_RESULTS)/5_2_2_eco_func.odb
	$(MAKE) eco-rounds
	$(MAKE) finish
	$(MAKE) signoff
