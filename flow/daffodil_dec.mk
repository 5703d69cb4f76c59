FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
TOP_REV ?= $(or $(REV),a)

# thread count of every top stage, as the released layouts were built
TOP_CORES ?= 8

TOP_WORK = $(BUILD)/daffodil_dec/$(TOP_REV)
TOP_RESULTS = $(TOP_WORK)/orfs/results/asap7/daffodil_dec/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_LANE_VIEWS ?= $(BUILD)/dec_lane/$(TOP_REV)

# the platform resets DONT_USE_CELLS, so the scan-less DFFHQx4 is barred here on the command line
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The stock flow's stages run through their do- targets, which check no dates, and each stage's own
# rule decides from its stamp. They are not safe under a parallel make, so the flow runs serially even
# inside 'make -j'.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/daffodil_dec/config.mk \
  WORK_HOME=$(TOP_WORK)/orfs \
  REVISION=$(TOP_REV) \
  LANE_VIEWS=$(TOP_LANE_VIEWS) \
  LANE_STUB=$(TOP_WORK)/dec_lane_stub.v \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_SETTING = revision $(TOP_REV), $(TOP_CORES) threads, barred cells $(TOP_DONT_USE)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-finish top-final top-synth-stub top-lane-views-dev

# Every stage reads the lane's LEF and the Liberty views of both corners, and the finish merges its GDS,
# so a new lane builds the top again.
TOP_CONFIG = flow/daffodil_dec/config.mk
TOP_RTL = $(sort $(filter-out rtl/dec_lane.sv rtl/lane_% rtl/uf_%,$(wildcard rtl/*.sv)))
TOP_SDC = constraints/daffodil_dec.sdc
TOP_SDC_VIEW = $(call sdc_view,daffodil_dec,$(TOP_REV))
TOP_LANE_FILES = $(addprefix $(TOP_LANE_VIEWS)/,dec_lane.lef dec_lane_slow.lib dec_lane_fast.lib)

# synthesis against the lane's Liberty
$(eval $(call stamp_rule,$(TOP_STAMPS)/synth,$(TOP_RTL) $(TOP_SDC_VIEW) $(TOP_CONFIG) $(TOP_LANE_FILES),$(TOP_SETTING)))
$(TOP_WORK)/synth.v: $(TOP_STAMPS)/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call copy,$(TOP_RESULTS)/1_2_yosys.v,$@)

# floorplan
TOP_FLOORPLAN_INPUTS = flow/common/scan_swap.tcl $(addprefix flow/daffodil_dec/,die.tcl floorplan.tcl scan_flops.tcl pdn.tcl bumps.tcl)
$(eval $(call stamp_rule,$(TOP_STAMPS)/floorplan,$(TOP_WORK)/synth.v $(TOP_FLOORPLAN_INPUTS) $(TOP_CONFIG) $(TOP_LANE_FILES),$(TOP_SETTING)))
$(TOP_WORK)/floorplan.odb: $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) do-floorplan
	$(call copy,$(TOP_RESULTS)/2_floorplan.odb,$@)

# placement
TOP_PLACE_INPUTS = flow/daffodil_dec/scan_chains.tcl flow/common/scan_stitch.tcl
$(eval $(call stamp_rule,$(TOP_STAMPS)/place,$(TOP_WORK)/floorplan.odb $(TOP_PLACE_INPUTS) $(TOP_CONFIG) $(TOP_LANE_FILES),$(TOP_SETTING)))
$(TOP_WORK)/placed.odb: $(TOP_STAMPS)/place
	$(TOP_ORFS) do-place
	$(call copy,$(TOP_RESULTS)/3_place.odb,$@)

# clock tree, whose repair reads the constraints again
TOP_CLOCK_HOOKS = flow/common/scan_stitch.tcl \
  $(addprefix flow/daffodil_dec/,clock_setup.tcl clock_trunk.tcl clock_balance.tcl cts_repair.tcl scan_reorder.tcl)
$(eval $(call stamp_rule,$(TOP_STAMPS)/cts,$(TOP_WORK)/placed.odb $(TOP_CLOCK_HOOKS) $(TOP_SDC_VIEW) $(TOP_CONFIG) $(TOP_LANE_FILES),$(TOP_SETTING)))
$(TOP_WORK)/cts.odb: $(TOP_STAMPS)/cts
	$(TOP_ORFS) do-cts
	$(call copy,$(TOP_RESULTS)/4_cts.odb,$@)

# routing
$(eval $(call stamp_rule,$(TOP_STAMPS)/route,$(TOP_WORK)/cts.odb $(TOP_CONFIG) $(TOP_LANE_FILES),$(TOP_SETTING)))
$(TOP_WORK)/routed.odb: $(TOP_STAMPS)/route
	$(TOP_ORFS) do-route
	$(call copy,$(TOP_RESULTS)/5_route.odb,$@)

# the finished layout is the start of the timing ECO (flow/eco.mk), which writes final.*
TOP_FINISH_FILES = $(addprefix $(TOP_WORK)/finish.,odb gds v)
$(eval $(call stamp_rule,$(TOP_STAMPS)/finish,$(TOP_WORK)/routed.odb flow/daffodil_dec/final_rc.tcl $(TOP_CONFIG) $(TOP_LANE_FILES) $(TOP_LANE_VIEWS)/final.gds,$(TOP_SETTING)))
$(TOP_FINISH_FILES) &: $(TOP_STAMPS)/finish
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	$(call copy,$(TOP_RESULTS)/6_final.gds,$(TOP_WORK)/finish.gds)
	$(call copy,$(TOP_RESULTS)/6_final.v,$(TOP_WORK)/finish.v)
	$(call copy,$(TOP_RESULTS)/6_final.odb,$(TOP_WORK)/finish.odb)

top-synth: $(TOP_WORK)/synth.v
top-floorplan: $(TOP_WORK)/floorplan.odb
top-place: $(TOP_WORK)/placed.odb
top-cts: $(TOP_WORK)/cts.odb
top-route: $(TOP_WORK)/routed.odb
top-finish: $(TOP_FINISH_FILES)
top-final: $(TOP_WORK)/final.odb

# synthesis against a stub of the lane, for the early checks before the lane has views
TOP_STUB_WORK = $(TOP_WORK)/stub
$(TOP_WORK)/dec_lane_stub.v: rtl/dec_pkg.sv rtl/dec_lane.sv
	mkdir -p $(dir $@)
	yosys -q -p 'read_verilog -sv -lib rtl/dec_pkg.sv rtl/dec_lane.sv; write_verilog -blackboxes $@'

$(eval $(call stamp_rule,$(TOP_STAMPS)/synth_stub,$(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) $(TOP_WORK)/dec_lane_stub.v,$(TOP_SETTING)))
$(TOP_STUB_WORK)/synth.v: $(TOP_STAMPS)/synth_stub
	$(TOP_ORFS) WORK_HOME=$(TOP_STUB_WORK)/orfs LANE_VIEWS=$(TOP_STUB_WORK)/no-lane-views do-yosys-canonicalize do-yosys
	$(call copy,$(TOP_STUB_WORK)/orfs/results/asap7/daffodil_dec/base/1_2_yosys.v,$@)

top-synth-stub: $(TOP_STUB_WORK)/synth.v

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
