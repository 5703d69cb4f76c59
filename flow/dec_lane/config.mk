ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export PROJECT_ROOT
export LANE_FLOW = $(PROJECT_ROOT)/flow/dec_lane
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME ?= dec_lane
export DESIGN_NICKNAME ?= dec_lane
export REVISION ?= a

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/dec_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/uf_*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane_*.sv)) \
                       $(PROJECT_ROOT)/rtl/clock_gate.sv \
                       $(wildcard $(PROJECT_ROOT)/rtl/dec_lane.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/dec_lane.sdc

export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                   $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The netlist is frozen at revision A and revision B is reached by ECO, so
# the mapping aims at revision B's period.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE ?=
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0

# floorplan
# The core holds the synthesized cells (5,445 um2 at W = 8), 302 um2 more for
# the scan flops, 45 um2 of taps and 1,208 um2 of macros with their keep-out
# at 53%, nearly square on the row and M4 track grid.
export DIE_AREA = 0 0 116.992 116.64
export CORE_AREA = 1.08 1.08 115.992 115.56

# The lane owns M1 to M6 and the top passes over it on M7. M1 carries only
# cell pins and rails, as everywhere on this platform, so signals start at M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/scan_chains.tcl
export PRE_DETAIL_PLACE_TCL = $(LANE_FLOW)/connect_supplies.tcl
export PLACE_DENSITY = 0.62


# clock tree onwards, in a file of its own so that a change there reruns only
# those stages
include $(LANE_FLOW)/config_route.mk
