# hornshark-fca flow settings for OpenROAD-flow-scripts

export DESIGN_NAME = hornshark_fca
export DESIGN_NICKNAME = hornshark_fca
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# Sources
DESIGN_FILES := $(shell /usr/bin/python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(FLOW_DIR)/hornshark_fca.sdc

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Corners
# The SRAM fast view is characterized at -55 C against the cells' -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# Synthesis
# Hierarchy is kept through mapping so that every cell carries its unit's
# instance name, and the netlist is flattened at the end.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HIER_SEPARATOR = .
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The die is an L: the box with its north-east quarter cut away.
export FLOORPLAN_BOX ?= 2000
export FLOORPLAN_MARGIN := 10
HALF := $(shell awk 'BEGIN { print $(FLOORPLAN_BOX) / 2 }')
INNER := $(shell awk 'BEGIN { print $(FLOORPLAN_BOX) / 2 - $(FLOORPLAN_MARGIN) }')
OUTER := $(shell awk 'BEGIN { print $(FLOORPLAN_BOX) - $(FLOORPLAN_MARGIN) }')
export DIE_AREA := 0 0 $(FLOORPLAN_BOX) 0 $(FLOORPLAN_BOX) $(HALF) $(HALF) $(HALF) \
  $(HALF) $(FLOORPLAN_BOX) 0 $(FLOORPLAN_BOX)
export CORE_AREA := $(FLOORPLAN_MARGIN) $(FLOORPLAN_MARGIN) $(OUTER) $(FLOORPLAN_MARGIN) \
  $(OUTER) $(INNER) $(INNER) $(INNER) $(INNER) $(OUTER) $(FLOORPLAN_MARGIN) $(OUTER)
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl

# Macro and pin placement
export MACRO_HALO = 10
export WEST_STRIP = 40
export EAST_STRIP = 60
export DRAIN_GAP = 160
export DRAIN_CHANNEL = 40
export NORTH_CHANNEL = 120
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# Leaves and root both obey the kit's fanout limit of eight. Each clock gate
# is split into clones of at most 16 registers before the tree is built.
# Buffers stand 400 um apart, because a 400 um clock segment costs about
# 30 ps of wire against 150 ps for a stage, and register and gate clusters
# span up to 100 um. CTS_ARGS replaces the stock flags, so all of them are
# repeated here. Timing repair runs in POST_CTS_TCL once the port budgets
# follow the tree, and the SDC path is kept under a name of its own because
# SDC_FILE is unset by then.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_sinks.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_taps.tcl
export CLOCK_GATE_GROUP = 16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 400
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $(CTS_CLUSTER_SIZE) -macro_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE)
export SKIP_CTS_REPAIR_TIMING = 1
# Routed hold in signoff-2 came out up to 0.08 ns under the tree's at fast
# (30 endpoints) and 0.16 ns at slow (4 SRAM data inputs of bank 5 and the
# FIFO). A margin of 0.1 ns takes about 440 endpoints at fast after the
# tree, against 5,082 at 0.2 ns.
export HOLD_SLACK_MARGIN = 0.1
export FLOW_SDC_FILE := $(SDC_FILE)

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Estimated wires
# From global route on, estimates take the kit's via resistance, the
# sign-off's corner capacitance and wires scaled by WIRE_SCALE, the median
# ratio of extracted to estimated capacitance on nets over 50 fF (eco-2).
export WIRE_SCALE = 1.2

# Global route
# Setup repair (after the tree, and in the routed ECO of flow/eco.tcl) works
# on the worst fifth of the setup endpoints.
export TNS_END_PERCENT = 20
# The global route must end without overflow, and setup, hold, slew and
# capacitance are repaired on its parasitics, followed by antenna repair.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_LAST_GASP = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Detailed route
# Antennas are repaired in the routed ECO, whose sessions each end with
# repair and routing rounds. The stage's own rounds took 55 of the 136
# minutes of release 1.0's detailed routing, largely on two stubborn
# violations, and the ECO's first session rerouted the same regions.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final report
# The notch's system-reserved obstructions stay through the stock final report.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# Fill and GDS
# Plain fill only, because the decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
