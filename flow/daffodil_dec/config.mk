export DESIGN_NAME = daffodil_dec
export PLATFORM = asap7
export REVISION ?= a

# sources
# every RTL file but the lane's own units
TOP_RTL ?= $(sort $(filter-out rtl/dec_lane.sv rtl/lane_% rtl/uf_%,$(wildcard rtl/*.sv)))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = constraints/daffodil_dec.sdc

# lane views
# the lane's Liberty names its ports once it exists, and a stub read from its RTL does before
LANE_VIEWS ?= build/dec_lane/$(REVISION)
LANE_STUB ?= build/daffodil_dec/$(REVISION)/dec_lane_stub.v
ifneq ($(wildcard $(LANE_VIEWS)/dec_lane.lef),)
  export ADDITIONAL_LEFS = $(LANE_VIEWS)/dec_lane.lef
endif
ifneq ($(wildcard $(LANE_VIEWS)/dec_lane_slow.lib),)
  export ADDITIONAL_LIBS = $(LANE_VIEWS)/dec_lane_slow.lib
else
  export VERILOG_FILES += $(LANE_STUB)
endif

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = dec_lane
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# the netlist is frozen at revision A and revision B is reached by ECO, so mapping aims at 1.0 GHz
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
export PRE_FLOORPLAN_TCL = flow/daffodil_dec/die.tcl
export FOOTPRINT_TCL = flow/daffodil_dec/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/daffodil_dec/scan_flops.tcl
export PDN_TCL = flow/daffodil_dec/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

# placement
# The stock flow places the pins again after global placement, inside the regions that the floorplan
# script set, so it needs the same layers and spacing.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL = flow/daffodil_dec/scan_chains.tcl

# timing corners
# the lane's views come in one file per corner, each written in a session of its own
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/dec_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/dec_lane_fast.lib
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10
# Repair works from estimated parasitics. Five configuration nets that it passed at global route
# reached 411 ps of slew against 320 in sign-off's extraction (top-a-route-1), so it keeps a fifth in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Timing repair keeps the repeaters of long feeds. Its buffer removal took both repeaters off the
# 250 um feed from scan_in[13] to lane 3, which the top's view of the lane passed and the flat view
# missed by 59 ps (top-a-route-2).
export SKIP_BUFFER_REMOVAL = 1

# clock tree
# the trunk is placed by script and the tree builder grows only the local trees under its taps
export PRE_CTS_TCL = flow/daffodil_dec/clock_setup.tcl

# port budgets count from the built tree, so the SDC is read again before timing repair
export TOP_SDC_FILE = constraints/daffodil_dec.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/daffodil_dec/cts_repair.tcl

# final report
export PRE_FINAL_REPORT_TCL = flow/daffodil_dec/final_rc.tcl

# layout
ifneq ($(wildcard $(LANE_VIEWS)/final.gds),)
  export ADDITIONAL_GDS = $(LANE_VIEWS)/final.gds
else
  export GDS_ALLOW_EMPTY = dec_lane
endif
