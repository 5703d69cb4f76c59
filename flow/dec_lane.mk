BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
LANE_REV ?= a
LANE_CORES ?= 6
LANE_WORK = $(abspath $(BUILD))/dec_lane/$(LANE_REV)
LANE_RESULTS = $(LANE_WORK)/results/asap7/dec_lane/base
LANE_CONFIG = $(abspath flow/dec_lane/config.mk)

# The platform sets its own list, so the whole list is given on the command
# line. DFFHQx4 has no scan twin and would stop the scan flop swap.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Every stage gets the same list, since the flow maps again when the list
# changes between stages. Synthesis therefore uses SLVT too, and its share is
# counted against the revision's cap on the routed lane.

# Each stage runs again when the content of its inputs changes (scripts/stage_stamp.py).
LANE_STAMP = $(PYTHON) scripts/stage_stamp.py $(LANE_WORK)
LANE_SYNTH_INPUTS = rtl/dec_pkg.sv $(wildcard rtl/uf_*.sv rtl/lane_*.sv) rtl/clock_gate.sv rtl/dec_lane.sv constraints/dec_lane.sdc flow/dec_lane/config.mk '=$(LANE_DONT_USE)'
LANE_FLOORPLAN_INPUTS = $(addprefix flow/dec_lane/,floorplan.tcl macros.tcl pdn.tcl) flow/common/scan_swap.tcl
LANE_PLACE_INPUTS = $(addprefix flow/dec_lane/,pins.tcl scan_chains.tcl connect_supplies.tcl) flow/common/scan_stitch.tcl
LANE_CTS_INPUTS = $(addprefix flow/dec_lane/,config_route.mk cts_pre.tcl cts_post.tcl)

# The stock flow's stages are not safe under a parallel make, so it runs
# serially even inside 'make -j'.
LANE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
	NUM_CORES=$(LANE_CORES) REVISION=$(LANE_REV) \
	DONT_USE_CELLS="$(LANE_DONT_USE)"

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-abstract lane-check lane-trial lane-timing

lane-synth:
	$(LANE_STAMP) 1 synth -- $(LANE_SYNTH_INPUTS)
	$(LANE_ORFS) synth
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_WORK)/synth.v

lane-floorplan: lane-synth
	$(LANE_STAMP) 2 floorplan -- $(LANE_FLOORPLAN_INPUTS)
	$(LANE_ORFS) floorplan
	cp $(LANE_RESULTS)/2_floorplan.odb $(LANE_WORK)/floorplan.odb

lane-place: lane-floorplan
	$(LANE_STAMP) 3 place -- $(LANE_PLACE_INPUTS)
	$(LANE_ORFS) place
	cp $(LANE_RESULTS)/3_place.odb $(LANE_WORK)/placed.odb
	cp $(LANE_RESULTS)/3_place.sdc $(LANE_WORK)/placed.sdc

lane-cts: lane-place
	$(LANE_STAMP) 4 cts -- $(LANE_CTS_INPUTS)
	$(LANE_ORFS) cts
	cp $(LANE_RESULTS)/4_cts.odb $(LANE_WORK)/cts.odb

lane-route: lane-cts
	$(LANE_ORFS) route
	cp $(LANE_RESULTS)/5_route.odb $(LANE_WORK)/routed.odb

lane-final: lane-route
	$(LANE_ORFS) finish
	cp $(LANE_RESULTS)/6_final.odb $(LANE_WORK)/final.odb
	cp $(LANE_RESULTS)/6_final.gds $(LANE_WORK)/final.gds
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_WORK)/final.sdc
	cp $(LANE_RESULTS)/6_final.v $(LANE_WORK)/final.v
	cp $(LANE_RESULTS)/6_final.spef $(LANE_WORK)/final.spef

# LEF and one timing view a corner, each corner in a session of its own
LANE_VIEW_CORNERS = slow fast typical
lane-views: lane-final
	$(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/dec_lane/abstract.tcl) \
		ABSTRACT_STAGE=6_final RUN_LOG_NAME_STEM=abstract_final
	cp $(LANE_RESULTS)/dec_lane.lef $(LANE_WORK)/dec_lane.lef
	$(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/dec_lane/views.tcl) \
		VIEW_CORNER=$(corner) LANE_VIEW_DIR=$(LANE_WORK) RUN_LOG_NAME_STEM=view_$(corner) &&) true

lane-abstract: lane-place
	$(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/dec_lane/abstract.tcl) \
		ABSTRACT_STAGE=3_place RUN_LOG_NAME_STEM=abstract
	cp $(LANE_RESULTS)/dec_lane.lef $(LANE_WORK)/dec_lane.lef

lane-check: lane-place
	LANE_DB=$(LANE_WORK)/placed.odb LANE_CONFIG=$(LANE_CONFIG) \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# trial synthesis of one unit at one window depth
TRIAL_TOP ?= uf_array
TRIAL_W ?= 12
lane-trial:
	$(LANE_ORFS) DESIGN_NAME=$(TRIAL_TOP) DESIGN_NICKNAME=trial \
		FLOW_VARIANT=$(TRIAL_TOP)_w$(TRIAL_W) \
		VERILOG_TOP_PARAMS="WINDOW_ROUNDS $(TRIAL_W)" \
		DONT_USE_CELLS="$(LANE_DONT_USE) *_ASAP7_75t_SL" synth

# slow-corner setup timing of a placed stage, at the revision's period
TIMING_STAGE ?= 3_3_place_gp
TIMING_REV ?= $(LANE_REV)
lane-timing:
	$(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/dec_lane/report_timing.tcl) \
		TIMING_STAGE=$(TIMING_STAGE) REVISION=$(TIMING_REV) \
		RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$(TIMING_REV)
