# Physical flow through placement, on OpenROAD-flow-scripts

FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/hornshark_fca/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/hornshark_fca/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/hornshark_fca/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) NUM_CORES=8
FLOW_RUN = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

.PHONY: synth floorplan place flow-ci flow-report flow-early flow-check-test

# Stages
synth:
	TMPDIR=/tmp $(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

# Global placement, repair_design with the setup repair of POST_RESIZE_TCL,
# and detailed placement
place: floorplan
	$(ORFS) place
	$(MAKE) flow-report

# Slack per mode and corner, utilization and a picture of the placement
flow-report:
	MODE=func MODE_SDC=$(abspath flow/hornshark_fca.sdc) $(call FLOW_RUN,flow/report_place.tcl,3_report_func)
	MODE=shift MODE_SDC=$(abspath flow/hornshark_fca_shift.sdc) $(call FLOW_RUN,flow/report_place.tcl,3_report_shift)
	QT_QPA_PLATFORM=offscreen $(call FLOW_RUN,flow/image.tcl,3_image)

flow-early:
	signoff run signoff/hornshark_fca.toml --early $(FLOW_RESULTS)/3_place.odb --out $(BUILD)/flow/early

# CI: through global placement, then the constraint and floorplan checks
flow-ci: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	MODE_SDC=$(abspath flow/hornshark_fca.sdc) $(call FLOW_RUN,flow/check_constraints.tcl,3_check_func)
	MODE_SDC=$(abspath flow/hornshark_fca_shift.sdc) $(call FLOW_RUN,flow/check_constraints.tcl,3_check_shift)
	! grep -E "WARNING STA-[0-9]+.*not found" $(FLOW_LOGS)/3_check_func.log $(FLOW_LOGS)/3_check_shift.log
	$(call FLOW_RUN,scripts/check_floorplan.tcl,3_check_floorplan)

# The floorplan check must refuse a database with one planted fault
flow-check-test:
	$(call FLOW_RUN,tests/check_floorplan_fault.tcl,3_check_floorplan_fault)
