BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
LANE_REV ?= a

# thread count of every lane stage, as the released layouts were built
LANE_CORES ?= 8

LANE_DIR = $(BUILD)/dec_lane/$(LANE_REV)
LANE_WORK = $(abspath $(LANE_DIR))
LANE_RESULTS = $(LANE_DIR)/results/asap7/dec_lane/base
LANE_STAMPS = $(LANE_DIR)/stamps
LANE_CONFIG = $(abspath flow/dec_lane/config.mk)

# The platform sets its own list, so the whole list is given on the command
# line. DFFHQx4 has no scan twin and would stop the scan flop swap.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Every stage gets the same list, since the flow maps again when the list
# changes between stages. Synthesis therefore uses SLVT too, and its share is
# counted against the revision's cap on the routed lane.

# The stock flow's stages run through their do- targets, which check no dates, and each stage's own
# rule decides from its stamp. The flow's results folder carries a stage's database to the next, and
# the copy that each stage leaves in the lane's folder stands for it as the next stage's prerequisite.
# The stock flow's stages are not safe under a parallel make, so it runs serially even inside 'make -j'.
LANE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
	NUM_CORES=$(LANE_CORES) REVISION=$(LANE_REV) \
	DONT_USE_CELLS="$(LANE_DONT_USE)"
LANE_SETTING = revision $(LANE_REV), $(LANE_CORES) threads, barred cells $(LANE_DONT_USE)

# config_route.mk holds only settings of the clock tree onwards
LANE_RTL = rtl/dec_pkg.sv $(sort $(wildcard rtl/uf_*.sv rtl/lane_*.sv)) rtl/clock_gate.sv rtl/dec_lane.sv
LANE_ROUTE_CONFIG = flow/dec_lane/config.mk flow/dec_lane/config_route.mk
LANE_SDC_VIEW = $(call sdc_view,dec_lane,$(LANE_REV))

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-abstract lane-check lane-trial lane-timing

# synthesis
$(eval $(call stamp_rule,$(LANE_STAMPS)/synth,$(LANE_RTL) $(LANE_SDC_VIEW) flow/dec_lane/config.mk,$(LANE_SETTING)))
$(LANE_DIR)/synth.v: $(LANE_STAMPS)/synth
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call copy,$(LANE_RESULTS)/1_2_yosys.v,$@)

# floorplan
LANE_FLOORPLAN_INPUTS = $(addprefix flow/dec_lane/,config.mk floorplan.tcl macros.tcl pdn.tcl) flow/common/scan_swap.tcl
$(eval $(call stamp_rule,$(LANE_STAMPS)/floorplan,$(LANE_DIR)/synth.v $(LANE_FLOORPLAN_INPUTS),$(LANE_SETTING)))
$(LANE_DIR)/floorplan.odb: $(LANE_STAMPS)/floorplan
	$(LANE_ORFS) do-floorplan
	$(call copy,$(LANE_RESULTS)/2_floorplan.odb,$@)

# placement
LANE_PLACE_INPUTS = $(addprefix flow/dec_lane/,config.mk pins.tcl scan_chains.tcl connect_supplies.tcl) flow/common/scan_stitch.tcl
$(eval $(call stamp_rule,$(LANE_STAMPS)/place,$(LANE_DIR)/floorplan.odb $(LANE_PLACE_INPUTS),$(LANE_SETTING)))
$(LANE_DIR)/placed.odb $(LANE_DIR)/placed.sdc &: $(LANE_STAMPS)/place
	$(LANE_ORFS) do-place
	$(call copy,$(LANE_RESULTS)/3_place.odb,$(LANE_DIR)/placed.odb)
	$(call copy,$(LANE_RESULTS)/3_place.sdc,$(LANE_DIR)/placed.sdc)

# clock tree
LANE_CTS_INPUTS = $(LANE_ROUTE_CONFIG) $(addprefix flow/dec_lane/,cts_pre.tcl cts_post.tcl) $(LANE_SDC_VIEW)
$(eval $(call stamp_rule,$(LANE_STAMPS)/cts,$(LANE_DIR)/placed.odb $(LANE_CTS_INPUTS),$(LANE_SETTING)))
$(LANE_DIR)/cts.odb: $(LANE_STAMPS)/cts
	$(LANE_ORFS) do-cts
	$(call copy,$(LANE_RESULTS)/4_cts.odb,$@)

# routing
$(eval $(call stamp_rule,$(LANE_STAMPS)/route,$(LANE_DIR)/cts.odb $(LANE_ROUTE_CONFIG),$(LANE_SETTING)))
$(LANE_DIR)/routed.odb: $(LANE_STAMPS)/route
	$(LANE_ORFS) do-route
	$(call copy,$(LANE_RESULTS)/5_route.odb,$@)

# finish, with the DEF that revision B's sign-off takes as its frozen start
LANE_FINAL_FILES = $(addprefix $(LANE_DIR)/final.,odb gds sdc v spef def)
$(eval $(call stamp_rule,$(LANE_STAMPS)/final,$(LANE_DIR)/routed.odb $(LANE_ROUTE_CONFIG),$(LANE_SETTING)))
$(LANE_FINAL_FILES) &: $(LANE_STAMPS)/final
	$(LANE_ORFS) do-finish
	$(LANE_ORFS) do-gds
	$(foreach file,gds sdc v spef def odb,$(call copy,$(LANE_RESULTS)/6_final.$(file),$(LANE_DIR)/final.$(file)) &&) true

# LEF and one timing view a corner, each corner in a session of its own
LANE_VIEW_CORNERS = slow fast typical
$(eval $(call stamp_rule,$(LANE_STAMPS)/abstract,$(LANE_DIR)/final.odb flow/dec_lane/config.mk flow/dec_lane/abstract.tcl,$(LANE_SETTING)))
$(LANE_DIR)/dec_lane.lef: $(LANE_STAMPS)/abstract
	$(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/dec_lane/abstract.tcl) \
		ABSTRACT_STAGE=6_final RUN_LOG_NAME_STEM=abstract_final
	$(call copy,$(LANE_RESULTS)/dec_lane.lef,$@)

LANE_VIEW_INPUTS = $(LANE_DIR)/final.odb $(LANE_DIR)/final.spef flow/dec_lane/config.mk flow/dec_lane/views.tcl constraints/dec_lane.sdc
$(foreach corner,$(LANE_VIEW_CORNERS),$(eval $(call stamp_rule,$(LANE_STAMPS)/view_$(corner),$(LANE_VIEW_INPUTS),$(LANE_SETTING))))
$(LANE_DIR)/dec_lane_%.lib: $(LANE_STAMPS)/view_%
	rm -rf $(LANE_DIR)/views
	mkdir -p $(LANE_DIR)/views
	$(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/dec_lane/views.tcl) \
		VIEW_CORNER=$* LANE_VIEW_DIR=$(LANE_WORK)/views RUN_LOG_NAME_STEM=view_$*
	mv $(LANE_DIR)/views/dec_lane_$*.lib $@

# the stock flow's runs share its folders, so the views are made one after another
$(LANE_DIR)/dec_lane_fast.lib: | $(LANE_DIR)/dec_lane_slow.lib
$(LANE_DIR)/dec_lane_typical.lib: | $(LANE_DIR)/dec_lane_fast.lib
$(LANE_DIR)/dec_lane.lef: | $(LANE_DIR)/dec_lane_typical.lib

LANE_VIEWS_FILES = $(LANE_DIR)/dec_lane.lef $(LANE_VIEW_CORNERS:%=$(LANE_DIR)/dec_lane_%.lib)

lane-synth: $(LANE_DIR)/synth.v
lane-floorplan: $(LANE_DIR)/floorplan.odb
lane-place: $(LANE_DIR)/placed.odb
lane-cts: $(LANE_DIR)/cts.odb
lane-route: $(LANE_DIR)/routed.odb
lane-final: $(LANE_FINAL_FILES)
lane-views: $(LANE_VIEWS_FILES)

# abstract of the placed lane, for work on the top's floorplan
lane-abstract: $(LANE_DIR)/placed.odb
	$(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/dec_lane/abstract.tcl) \
		ABSTRACT_STAGE=3_place RUN_LOG_NAME_STEM=abstract
	$(call copy,$(LANE_RESULTS)/dec_lane.lef,$(LANE_DIR)/dec_lane_placed.lef)

$(eval $(call stamp_rule,$(LANE_STAMPS)/check,$(LANE_DIR)/placed.odb flow/dec_lane/config.mk scripts/check_floorplan.tcl,))
$(LANE_DIR)/check_floorplan.log: $(LANE_STAMPS)/check
	LANE_DB=$(LANE_DIR)/placed.odb LANE_CONFIG=$(LANE_CONFIG) \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

lane-check: $(LANE_DIR)/check_floorplan.log
	@cat $<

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
