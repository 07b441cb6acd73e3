# Physical flow on OpenROAD-flow-scripts

WORK_HOME ?= $(BUILD)/flow
# Runs repeat exactly at a fixed thread count; sign-off runs use 12.
FLOW_THREADS ?= 12
FLOW_WORK := $(abspath $(WORK_HOME))
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/hornshark_fca/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/hornshark_fca/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/hornshark_fca/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)
FLOW_RUN = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

.PHONY: synth floorplan place cts route eco eco-rounds eco-pins eco-last eco-diodes eco-close eco-close2 eco-leads finish flow-ci flow-report flow-early flow-check-test \
  stage-report route-report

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

# Clock trees, with the macro pins and the clk_drn divider on chosen taps,
# and timing repair against the tree; then hold repair in the shift mode,
# whose database becomes the stage's result
cts: | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts
	SHIFT_SDC_FILE=$(abspath flow/hornshark_fca_shift.sdc) $(call FLOW_RUN,flow/shift_hold.tcl,4_2_shift_hold)
	cp $(FLOW_RESULTS)/4_2_shift_hold.odb $(FLOW_RESULTS)/4_cts.odb
	$(MAKE) stage-report STAGE=4_cts

# Global route with repair and antenna repair, judged before detailed
# routing; then detailed routing and the routed ECO: slew and capacitance,
# setup and hold in func in up to four rounds, each on the extraction of
# the one before. A clock session comes first: it moves far dummy loads
# beside their drivers and puts repeaters halfway along clock trunks that
# go round a bank pair. Those change the arrivals of whole subtrees (trial
# clk-14: -0.09 to +0.13 ns), so the first round, which also sizes clock
# port drivers and delays the macro clock pins that lead too far, reads
# them extracted. The second round moves long-wire clock taps, and the later
# ones estimate changed nets from placement; a round whose input meets
# setup, hold, slew and capacitance copies it), then hold in shift, whose setup has 16 ns to
# spare. The shift session repairs no slew or capacitance: in signoff-5 its
# repair_design put a sg13g2_buf_1 on 272 fF of an allocator-to-crossbar
# net, which shift does not time, and func setup fell from -0.619 to
# -1.052 ns. A last func session puts a buffer beside any SRAM pin still
# over its slew or capacitance limit (flow/eco.tcl, step "pins").
route: | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt
	$(MAKE) stage-report route-report STAGE=5_1_grt
	$(ORFS) do-5_2_route
	$(MAKE) eco

FUNC_SDC := $(abspath flow/hornshark_fca.sdc)
SHIFT_SDC := $(abspath flow/hornshark_fca_shift.sdc)
EXTRACT = EXTRACT_IN=$(1).odb EXTRACT_SDC=$(2) EXTRACT_SPEF=$(FLOW_RESULTS)/$(1).spef \
  $(call FLOW_RUN,flow/extract.tcl,$(1)_extract_$(3))
# Routed ECO margins: slew and capacitance in percent of the limits; setup
# moves, empty for all of repair_timing's
ECO_ELECTRICAL_MARGIN ?= 10
ECO_SETUP_MOVES ?= sizeup,swap
# Setup margin (ns): the fourth round (signoff-8) estimated +0.055 ns with
# 0.05 ns of margin where its extraction read -0.037 ns; the fifth, with
# 0.1 ns, estimated +0.087 ns and read +0.030 ns (eco-3)
ECO_SETUP_MARGIN ?= 0.1
# Clock tap moves (second round) where a single-sink clock net's sink sees
# more slew than this (ns, at the worst corner): under the clock-path limit
# of 0.23 ns, and low enough to take the clk_drn divider's pin, 0.229 ns at
# slow for 158.6 ps at typical
ECO_CLOCK_SLEW ?= 0.20
# Clock repeaters (clock session) where a clock net's sinks see more slew
# than this (ns, at the worst corner), within 5 ps of the clock-path limit:
# each repeater moves whole subtrees by about 0.1 ns, and in signoff-12 one
# on delaynet_16_clk_cap, at 0.221 ns, made the latest clk_cap registers
# 0.105 ns later, for a clk_cap skew of 0.607 ns after the first round
ECO_REPEAT_SLEW ?= 0.225
# A repeater only for far sinks more than this much route (um) from their
# driver: in release 1.2 the nets over the slew above ran 1,180 to 1,270 um
# round a bank pair
ECO_CLOCK_REACH ?= 500
# Macro clock lead that the leads step aims at (ns at slow): the low end
# of the plan's 0.2 to 0.4 ns, so that the latest registers, 0.28 to
# 0.31 ns after the mean in clk-7 and clk-8, stay within the 0.6 ns skew
ECO_MACRO_LEAD ?= 0.22
# Late branches (first round): a register later than this after the clk_cap
# mean (ns at slow) has the nearest delay buffer above it taken out, the
# plan's skew split for the latest register
ECO_LATE_BRANCH ?= 0.2
ECO = ECO_IN=$(1).odb ECO_SPEF=$(FLOW_RESULTS)/$(1).spef ECO_OUT=$(2).odb ECO_SDC=$(3) \
  ECO_REPAIR="$(4)" ECO_ESTIMATES=$(or $(5),placement) ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) ECO_SETUP_MOVES="$(ECO_SETUP_MOVES)" \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_REPEAT_SLEW=$(ECO_REPEAT_SLEW) ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) ECO_MACRO_LEAD=$(ECO_MACRO_LEAD) ECO_LATE_BRANCH=$(ECO_LATE_BRANCH) \
  $(call FLOW_RUN,flow/eco.tcl,$(2))

eco:
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_1_drt.odb
	$(call EXTRACT,5_2_1_drt,$(FUNC_SDC),func)
	$(call ECO,5_2_1_drt,5_2_1_eco_clock,$(FUNC_SDC),clock,global_routing)
	$(call EXTRACT,5_2_1_eco_clock,$(FUNC_SDC),func)
	$(call ECO,5_2_1_eco_clock,5_2_2_eco_func,$(FUNC_SDC),clock late ports leads design setup hold)
	$(MAKE) eco-rounds

# The rounds after the first, a target of its own so that a run can resume
# from the first round's database
eco-rounds:
	$(call EXTRACT,5_2_2_eco_func,$(FUNC_SDC),func)
	$(call ECO,5_2_2_eco_func,5_2_3_eco_func2,$(FUNC_SDC),taps near leads design setup hold)
	$(call EXTRACT,5_2_3_eco_func2,$(FUNC_SDC),func)
	$(call ECO,5_2_3_eco_func2,5_2_4_eco_func3,$(FUNC_SDC),design setup hold)
	$(call EXTRACT,5_2_4_eco_func3,$(FUNC_SDC),func)
	$(call ECO,5_2_4_eco_func3,5_2_5_eco_func4,$(FUNC_SDC),design setup hold)
	$(call EXTRACT,5_2_5_eco_func4,$(SHIFT_SDC),shift)
	$(call ECO,5_2_5_eco_func4,5_2_6_eco_shift,$(SHIFT_SDC),hold)
	$(call EXTRACT,5_2_6_eco_shift,$(FUNC_SDC),func)
	$(MAKE) eco-pins

# The last session of make eco, a target of its own so that a run can
# resume there: buffers beside SRAM pins still over their slew or
# capacitance limit (flow/eco.tcl, step "pins")
eco-pins:
	$(call ECO,5_2_6_eco_shift,5_2_7_eco_pins,$(FUNC_SDC),pins)
	$(call EXTRACT,5_2_7_eco_pins,$(FUNC_SDC),func)
	$(MAKE) eco-last

# The last violations, by named sizes (flow/eco.tcl, step "sizes"). In
# release 1.3.1 the fourth round estimated +0.104 ns of setup, and the
# extraction after the shift session read -0.167 ns at
# u_drain.copy_record[16]: place19180 (sg13g2_buf_1) drove 0.278 pF at
# 1.75 ns of slew into an a22oi_1 that took 2.0 ns. A further repair round
# there (design, setup and hold) estimated +0.108 ns and read -0.569 ns.
# The next paths, +0.051 ns into the gate of
# g_ingress[13].u_ingress.g_entry[1], +0.071 ns into
# u_crossbar.g_port[3].record_q[62] and +0.100 ns into
# u_crossbar.g_port[5].record_q[34], run through buffers at 0.9 to 1.6 ns
# of slew each (place16844, sg13g2_buf_2, drives 0.349 pF), so those
# buffers are sized too.
ECO_SIZES := place19180:sg13g2_buf_1:sg13g2_buf_4 place18409:sg13g2_buf_1:sg13g2_buf_2 \
  fanout31817:sg13g2_buf_1:sg13g2_buf_2 fanout31869:sg13g2_buf_1:sg13g2_buf_2 \
  fanout31890:sg13g2_buf_1:sg13g2_buf_2 fanout31898:sg13g2_buf_1:sg13g2_buf_4 \
  place18482:sg13g2_buf_1:sg13g2_buf_2 place18479:sg13g2_buf_1:sg13g2_buf_2 \
  place16844:sg13g2_buf_2:sg13g2_buf_4
eco-last:
	ECO_SIZES="$(ECO_SIZES)" $(call ECO,5_2_7_eco_pins,5_2_8_eco_last,$(FUNC_SDC),sizes)
	$(call EXTRACT,5_2_8_eco_last,$(FUNC_SDC),func)
	$(MAKE) eco-diodes

# Antenna diodes at the SRAMs, a target of its own so that a run can resume
# there: a diode beside each SRAM input that no tie cell drives and beside
# each gate that an SRAM output drives (flow/eco.tcl, step "diodes"), for
# the kit's antenna rules as the GDS check reads them (make antenna-gds),
# which count the metal inside the macros and each driver and diode only
# from the metal that joins it. On release 1.3.1's detailed route the
# session added 1,296 diodes, routed 1,292 nets again, and moved setup at
# slow from -0.525 to -0.575 ns and the slew and capacitance misses from 29
# to 36 (antenna-1), so a closing repair follows it.
ECO_DIODE_CELL := sg13g2_antennanp
ECO_DIODE_REACH := 20
eco-diodes:
	ECO_DIODE_CELL=$(ECO_DIODE_CELL) ECO_DIODE_REACH=$(ECO_DIODE_REACH) \
	  $(call ECO,5_2_8_eco_last,5_2_9_eco_diodes,$(FUNC_SDC),diodes)
	$(call EXTRACT,5_2_9_eco_diodes,$(FUNC_SDC),func)
	$(MAKE) eco-close

# The closing repair after the diodes, in targets of their own so that a
# run can resume there: two rounds of slew, capacitance, setup and hold in
# func, each on the extraction of the one before, then hold in shift. Each
# session runs only the steps whose limits its input misses (ECO_AS_NEEDED,
# flow/eco.tcl) and copies its input where it meets them. On antenna-1's
# diodes database one round went from -0.575 ns and 36 slew and
# capacitance misses to -0.033 ns and one miss, extracted (close-1). Then
# the diodes step runs again for any SRAM pin or SRAM-driven gate that the
# repair gave a new net, and copies its input where every such pin has a
# diode within ECO_DIODE_REACH um. Its result becomes 5_2_route.odb.
eco-close:
	ECO_AS_NEEDED=1 $(call ECO,5_2_9_eco_diodes,5_2_10_eco_close,$(FUNC_SDC),design setup hold)
	$(call EXTRACT,5_2_10_eco_close,$(FUNC_SDC),func)
	$(MAKE) eco-close2

eco-close2:
	ECO_AS_NEEDED=1 $(call ECO,5_2_10_eco_close,5_2_11_eco_close2,$(FUNC_SDC),design setup hold)
	$(call EXTRACT,5_2_11_eco_close2,$(SHIFT_SDC),shift)
	ECO_AS_NEEDED=1 $(call ECO,5_2_11_eco_close2,5_2_12_eco_shift,$(SHIFT_SDC),hold)
	$(call EXTRACT,5_2_12_eco_shift,$(FUNC_SDC),func)
	ECO_DIODE_CELL=$(ECO_DIODE_CELL) ECO_DIODE_REACH=$(ECO_DIODE_REACH) \
	  $(call ECO,5_2_12_eco_shift,5_2_13_eco_diodes,$(FUNC_SDC),diodes)
	$(call EXTRACT,5_2_13_eco_diodes,$(FUNC_SDC),func)
	$(call EXTRACT,5_2_13_eco_diodes,$(SHIFT_SDC),shift)
	cp $(FLOW_RESULTS)/5_2_13_eco_diodes.odb $(FLOW_RESULTS)/5_2_route.odb

# The leads step of flow/eco.tcl alone, in a session of its own on the
# detailed route (5_2_1_drt.odb and its extraction, which make eco writes
# first), to read its figures apart from the repair (clk-1)
eco-leads:
	$(call ECO,5_2_1_drt,5_2_2_eco_leads,$(FUNC_SDC),leads,global_routing)
	$(call EXTRACT,5_2_2_eco_leads,$(FUNC_SDC),func)

# Fill cells, the final database and the GDS
finish: | $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	QT_QPA_PLATFORM=offscreen STAGE=6_final $(call FLOW_RUN,flow/image_route.tcl,6_image)

$(FLOW_RESULTS)/3_place.odb:
	$(MAKE) place

$(FLOW_RESULTS)/4_cts.odb:
	$(MAKE) cts

$(FLOW_RESULTS)/5_2_route.odb:
	$(MAKE) route

# Slack, clock arrivals and hold buffers of one stage in each mode and corner
stage-report:
	for mode in func shift; do \
	  sdc=$(CURDIR)/flow/hornshark_fca.sdc; \
	  [ $$mode = func ] || sdc=$(CURDIR)/flow/hornshark_fca_$$mode.sdc; \
	  for corner in slow fast; do \
	    STAGE=$(STAGE) MODE=$$mode CORNER=$$corner MODE_SDC=$$sdc \
	      $(call FLOW_RUN,flow/report_stage.tcl,$(STAGE)_report_$${mode}_$$corner); \
	  done; \
	done

# Overflow by layer from the router's own table, and pictures of the
# congestion and the global route
route-report:
	sed -n '/Final congestion report/,/^Total/p' $(FLOW_LOGS)/5_1_grt.log > $(FLOW_REPORTS)/5_1_grt_overflow.txt
	cat $(FLOW_REPORTS)/5_1_grt_overflow.txt
	QT_QPA_PLATFORM=offscreen STAGE=5_1_grt $(call FLOW_RUN,flow/image_route.tcl,5_image)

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
