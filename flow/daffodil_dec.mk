FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
TOP_REV ?= $(or $(REV),a)
TOP_CORES ?= 4

TOP_WORK = $(BUILD)/daffodil_dec/$(TOP_REV)
TOP_RESULTS = $(TOP_WORK)/orfs/results/asap7/daffodil_dec/base
TOP_LANE_VIEWS ?= $(BUILD)/dec_lane/$(TOP_REV)

# the platform resets DONT_USE_CELLS, so the scan-less DFFHQx4 is barred here on the command line
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The stock flow's stages are not safe under a parallel make, so it runs
# serially even inside 'make -j'.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/daffodil_dec/config.mk \
  WORK_HOME=$(TOP_WORK)/orfs \
  REVISION=$(TOP_REV) \
  LANE_VIEWS=$(TOP_LANE_VIEWS) \
  LANE_STUB=$(TOP_WORK)/dec_lane_stub.v \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-lane-views-dev

$(TOP_WORK)/dec_lane_stub.v: rtl/dec_pkg.sv rtl/dec_lane.sv
	mkdir -p $(dir $@)
	yosys -q -p 'read_verilog -sv -lib rtl/dec_pkg.sv rtl/dec_lane.sv; write_verilog -blackboxes $@'

top-synth: $(if $(wildcard $(TOP_LANE_VIEWS)/dec_lane_slow.lib),,$(TOP_WORK)/dec_lane_stub.v)
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

# The stock rules know nothing of the floorplan hooks, so the floorplan runs again when any of them
# or the RTL changes. The lane's views come first, since synthesis reads the lane's Liberty and the
# floorplan its LEF.
TOP_FLOORPLAN_INPUTS = $(wildcard rtl/*.sv) constraints/daffodil_dec.sdc flow/common/scan_swap.tcl \
  $(addprefix flow/daffodil_dec/,die.tcl floorplan.tcl scan_flops.tcl pdn.tcl bumps.tcl)

$(TOP_WORK)/floorplan.odb: $(TOP_FLOORPLAN_INPUTS) | lane-views
	test -f $(TOP_LANE_VIEWS)/dec_lane.lef
	test -f $(TOP_LANE_VIEWS)/dec_lane_slow.lib
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v
	$(TOP_ORFS) $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) do-floorplan
	cp -p $(TOP_RESULTS)/2_floorplan.odb $@

top-floorplan: $(TOP_WORK)/floorplan.odb

# each later stage starts from the database that the stage before saved, and runs again when that
# database or the stage's own hooks change; a change of config.mk alone restarts nothing
TOP_SDC = constraints/daffodil_dec.sdc
TOP_CLOCK_HOOKS = $(addprefix flow/daffodil_dec/,clock_setup.tcl clock_trunk.tcl clock_balance.tcl cts_repair.tcl scan_reorder.tcl)

$(TOP_WORK)/placed.odb: $(TOP_WORK)/floorplan.odb $(TOP_SDC) flow/daffodil_dec/scan_chains.tcl flow/common/scan_stitch.tcl
	$(TOP_ORFS) do-place
	cp -p $(TOP_RESULTS)/3_place.odb $@

$(TOP_WORK)/cts.odb: $(TOP_WORK)/placed.odb $(TOP_CLOCK_HOOKS)
	$(TOP_ORFS) do-cts
	cp -p $(TOP_RESULTS)/4_cts.odb $@

$(TOP_WORK)/routed.odb: $(TOP_WORK)/cts.odb
	$(TOP_ORFS) do-route
	cp -p $(TOP_RESULTS)/5_route.odb $@

# the finished layout is the start of the timing ECO (flow/eco.mk), which writes final.*
$(TOP_WORK)/finish.odb: $(TOP_WORK)/routed.odb flow/daffodil_dec/final_rc.tcl
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	cp -p $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/finish.gds
	cp -p $(TOP_RESULTS)/6_final.v $(TOP_WORK)/finish.v
	cp -p $(TOP_RESULTS)/6_final.odb $@

top-place: $(TOP_WORK)/placed.odb
top-cts: $(TOP_WORK)/cts.odb
top-route: $(TOP_WORK)/routed.odb
top-final: $(TOP_WORK)/final.odb

# provisional lane views from a placed lane, while its final views are still being made
# an unbuilt tree is given the lane's insertion budget at each corner
TOP_DEV_VIEWS = $(BUILD)/daffodil_dec/lane_views_dev
TOP_DEV_LANE_DB ?= $(BUILD)/dec_lane/$(TOP_REV)/placed.odb
top-lane-views-dev:
	mkdir -p $(TOP_DEV_VIEWS)
	for view in slow:300 fast:150; do \
	  LANE_VIEW_CORNER=$${view%:*} LANE_VIEW_LATENCY=$${view#*:} LANE_VIEW_DIR=$(TOP_DEV_VIEWS) \
	  LANE_VIEW_DB=$(TOP_DEV_LANE_DB) LANE_VIEW_SDC=constraints/dec_lane.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -no_splash -threads $(TOP_CORES) flow/daffodil_dec/lane_views.tcl || exit 1; \
	done
