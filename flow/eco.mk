BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
# thread count of every ECO round, as the released layouts were built
ECO_CORES ?= 10
ECO_SCRIPT = $(abspath eco/round.tcl)

# share of a level's standard cells that the ECO may add, resize, Vt-swap or move
ECO_CHANGE_LIMIT ?= 3

# Sign-off's extraction equals the flow's, so the hold margin only covers the new buffers' wires,
# which the repair estimates before they are routed.
ECO_TOP_HOLD_MARGIN ?= 5
ECO_LANE_HOLD_MARGIN ?= 5
ECO_TOP_SETUP_MARGIN ?= 5
ECO_LANE_SETUP_MARGIN ?= 5

# slew and capacitance margin in percent, for the same reason
ECO_ELECTRICAL_MARGIN ?= 10

# The top's rounds repair the link inputs against the neighbours' registers at the 595 ps insertion
# cap, and leave the scan feeds' setup to shift mode, as sign-off does (eco/budgets.tcl). Paths that
# setup repair leaves short get their cells swapped to SLVT (eco/path_vt.tcl).
ECO_TOP_BUDGETS = ECO_OUTSIDE_LATENCY=595 ECO_PATH_VT=1

# The finish round of revision A gives clock pins over 40 um from their leaf driver a buffer of their own
# (eco/clock_reach.tcl), and repairs setup to revision B's period plus the usual margin: 1,041.67 ps
# less 1,000 ps is 41.7 ps, and 47 ps leaves 5 ps at 1.0 GHz, so that revision B's rounds start with
# nothing short of their margin where the flow's extraction reads it.
ECO_FINISH_SETUP_MARGIN ?= 47
ECO_FINISH_CLOCK = ECO_CLOCK_REACH=40 ECO_CLOCK_REACH_BUFFER=BUFx8_ASAP7_75t_L

# Revision B's top rounds start on a routed database whose extraction equals sign-off's, so a round
# routes the die again (about 90 minutes) only for a real miss, and then repairs to the margins. After
# the finish round, the link paths that are closest (corr_ready into u_frame_tracker) are SLVT all
# through and took no further upsizing, so a repair above 0 ps would route again for nothing.
ECO_TOP_B_TRIGGERS = ECO_SETUP_TRIGGER=0 ECO_HOLD_TRIGGER=0

ECO_LANE_ROUNDS ?= 1
ECO_TOP_ROUNDS ?= 1

ECO_LANE_A = $(BUILD)/dec_lane/a
ECO_TOP_A = $(BUILD)/daffodil_dec/a
ECO_LANE_B = $(BUILD)/dec_lane/b
ECO_TOP_B = $(BUILD)/daffodil_dec/b
ECO_LANE_RESULTS = $(ECO_LANE_B)/results/asap7/dec_lane
ECO_TOP_RESULTS = $(ECO_TOP_B)/orfs/results/asap7/daffodil_dec
ECO_LANE_LAST = round$(ECO_LANE_ROUNDS)
ECO_TOP_LAST = round$(ECO_TOP_ROUNDS)

# the stock flow of each level at one revision, run serially like the levels' own flows
eco_lane_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(abspath $(BUILD))/dec_lane/$(1) \
  NUM_CORES=$(ECO_CORES) REVISION=$(1) DONT_USE_CELLS="$(LANE_DONT_USE)"
# The top's rounds may swap to SLVT, which its flow leaves out (ASAP7_USE_VT = LVT RVT): the corr_ready
# link path has no cell that sizing alone speeds up (eco trial on clean-a-1's finished top).
eco_top_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/daffodil_dec/config.mk WORK_HOME=$(BUILD)/daffodil_dec/$(1)/orfs \
  REVISION=$(1) LANE_VIEWS=$(2) NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  ASAP7_USE_VT='LVT RVT SLVT'

# settings of one round: name, start database, frozen database, SDC, hold and setup margins,
# setup repair, record
eco_settings = RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco ECO_ROUND=$(1) \
  ECO_INPUT=$(abspath $(2)) ECO_FROZEN=$(abspath $(3)) ECO_SDC=$(abspath $(4)) \
  ECO_HOLD_MARGIN=$(5) ECO_SETUP_MARGIN=$(6) ECO_REPAIR_SETUP=$(7) \
  ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) ECO_CHANGE_LIMIT=$(ECO_CHANGE_LIMIT) ECO_RECORD=$(abspath $(8))

eco_previous = $(if $(filter 1,$(1)),$(2),$(3)/round$(shell expr $(1) - 1).odb)

# every round's stamp covers the scripts, the constraints as the round reads them and the settings
ECO_SCRIPTS = $(sort $(ECO_SCRIPT) $(wildcard eco/*.tcl))
ECO_COMMON_SETTING = $(ECO_CORES) threads, electrical margin $(ECO_ELECTRICAL_MARGIN), change limit $(ECO_CHANGE_LIMIT)
ECO_FINISH_SETTING = $(ECO_COMMON_SETTING), margins $(ECO_TOP_HOLD_MARGIN) and $(ECO_FINISH_SETUP_MARGIN), \
  $(ECO_TOP_BUDGETS) $(ECO_FINISH_CLOCK), barred cells $(TOP_DONT_USE)
ECO_LANE_SETTING = $(ECO_COMMON_SETTING), margins $(ECO_LANE_HOLD_MARGIN) and $(ECO_LANE_SETUP_MARGIN), barred cells $(LANE_DONT_USE)
ECO_TOP_SETTING = $(ECO_COMMON_SETTING), margins $(ECO_TOP_HOLD_MARGIN) and $(ECO_TOP_SETUP_MARGIN), \
  $(ECO_TOP_BUDGETS) $(ECO_TOP_B_TRIGGERS), barred cells $(TOP_DONT_USE)

.PHONY: top-eco-a lane-eco-b top-eco-b eco-b

# finish ECO of the routed top: setup, hold, slew and capacitance at the revision's own period
# Setup is repaired too, to revision B's period (ECO_FINISH_SETUP_MARGIN).
# An unchanged database keeps its GDS, so the copy is exact. The DEF is revision B's frozen start.
ECO_FINISH_RESULTS = $(TOP_WORK)/orfs/results/asap7/daffodil_dec/eco
TOP_FINAL_FILES = $(addprefix $(TOP_WORK)/final.,odb gds v def)
$(eval $(call stamp_rule,$(TOP_STAMPS)/eco,$(TOP_FINISH_FILES) $(ECO_SCRIPTS) $(TOP_SDC_VIEW) $(TOP_CONFIG) $(TOP_LANE_FILES) $(TOP_LANE_VIEWS)/final.gds,$(ECO_FINISH_SETTING)))
$(TOP_FINAL_FILES) &: $(TOP_STAMPS)/eco
	rm -f $(ECO_FINISH_RESULTS)/eco_changed
	$(call eco_top_orfs,$(TOP_REV),$(TOP_LANE_VIEWS)) FLOW_VARIANT=eco run \
	  $(call eco_settings,eco,$(TOP_WORK)/finish.odb,$(TOP_WORK)/finish.odb,$(TOP_SDC),$(ECO_TOP_HOLD_MARGIN),$(ECO_FINISH_SETUP_MARGIN),1,$(TOP_WORK)/eco.txt) \
	  $(ECO_TOP_BUDGETS) $(ECO_FINISH_CLOCK)
	if test -f $(ECO_FINISH_RESULTS)/eco_changed; then \
	  $(call eco_top_orfs,$(TOP_REV),$(TOP_LANE_VIEWS)) FLOW_VARIANT=eco do-gds && \
	  $(call copy,$(ECO_FINISH_RESULTS)/6_final.gds,$(TOP_WORK)/final.gds); \
	else \
	  $(call copy,$(TOP_WORK)/finish.gds,$(TOP_WORK)/final.gds); \
	fi
	$(call copy,$(ECO_FINISH_RESULTS)/6_final.v,$(TOP_WORK)/final.v)
	$(call copy,$(ECO_FINISH_RESULTS)/6_final.def,$(TOP_WORK)/final.def)
	$(call copy,$(ECO_FINISH_RESULTS)/6_final.odb,$(TOP_WORK)/final.odb)

top-eco-a: $(TOP_FINAL_FILES)

# revision B: rounds on the lane master, then on the top against the lane's new views
# The first round of each level starts from revision A's final database.
define eco_lane_round
$(eval $(call stamp_rule,$(ECO_LANE_B)/stamps/round$(1),$(2) $(ECO_LANE_A)/final.odb $(ECO_SCRIPTS) $(call sdc_view,dec_lane,b) $(LANE_ROUTE_CONFIG),$(ECO_LANE_SETTING)))
$(ECO_LANE_B)/round$(1).odb: $(ECO_LANE_B)/stamps/round$(1)
	$(call eco_lane_orfs,b) FLOW_VARIANT=round$(1) run \
	  $(call eco_settings,round$(1),$(2),$(ECO_LANE_A)/final.odb,constraints/dec_lane.sdc,$(ECO_LANE_HOLD_MARGIN),$(ECO_LANE_SETUP_MARGIN),1,$(ECO_LANE_B)/round$(1).txt)
	$(call copy,$(ECO_LANE_RESULTS)/round$(1)/6_final.odb,$$@)
endef
$(foreach round,$(shell seq 1 $(ECO_LANE_ROUNDS)),$(eval $(call eco_lane_round,$(round),$(call eco_previous,$(round),$(ECO_LANE_A)/final.odb,$(ECO_LANE_B)))))

# the last round's layout, netlist and constraints, and the views that the top reads, one corner a session
ECO_LANE_B_FILES = $(addprefix $(ECO_LANE_B)/final.,odb gds v sdc spef)
$(eval $(call stamp_rule,$(ECO_LANE_B)/stamps/final,$(ECO_LANE_B)/$(ECO_LANE_LAST).odb $(LANE_ROUTE_CONFIG),$(ECO_LANE_SETTING)))
$(ECO_LANE_B_FILES) &: $(ECO_LANE_B)/stamps/final
	$(call eco_lane_orfs,b) FLOW_VARIANT=$(ECO_LANE_LAST) do-gds
	$(foreach file,gds v sdc spef,$(call copy,$(ECO_LANE_RESULTS)/$(ECO_LANE_LAST)/6_final.$(file),$(ECO_LANE_B)/final.$(file)) &&) true
	$(call copy,$(ECO_LANE_B)/$(ECO_LANE_LAST).odb,$(ECO_LANE_B)/final.odb)

$(ECO_LANE_B)/synth.v: $(ECO_LANE_A)/synth.v
	$(call copy,$<,$@)

$(eval $(call stamp_rule,$(ECO_LANE_B)/stamps/abstract,$(ECO_LANE_B)/final.odb flow/dec_lane/config.mk flow/dec_lane/abstract.tcl,$(ECO_LANE_SETTING)))
$(ECO_LANE_B)/dec_lane.lef: $(ECO_LANE_B)/stamps/abstract
	$(call eco_lane_orfs,b) FLOW_VARIANT=$(ECO_LANE_LAST) run RUN_SCRIPT=$(abspath flow/dec_lane/abstract.tcl) \
	  ABSTRACT_STAGE=6_final RUN_LOG_NAME_STEM=abstract_final
	$(call copy,$(ECO_LANE_RESULTS)/$(ECO_LANE_LAST)/dec_lane.lef,$@)

ECO_LANE_VIEW_INPUTS = $(ECO_LANE_B)/final.odb $(ECO_LANE_B)/final.spef flow/dec_lane/config.mk flow/dec_lane/views.tcl constraints/dec_lane.sdc
$(foreach corner,$(LANE_VIEW_CORNERS),$(eval $(call stamp_rule,$(ECO_LANE_B)/stamps/view_$(corner),$(ECO_LANE_VIEW_INPUTS),$(ECO_LANE_SETTING))))
$(ECO_LANE_B)/dec_lane_%.lib: $(ECO_LANE_B)/stamps/view_%
	rm -rf $(ECO_LANE_B)/views
	mkdir -p $(ECO_LANE_B)/views
	$(call eco_lane_orfs,b) FLOW_VARIANT=$(ECO_LANE_LAST) run \
	  RUN_SCRIPT=$(abspath flow/dec_lane/views.tcl) VIEW_CORNER=$* LANE_VIEW_DIR=$(abspath $(ECO_LANE_B))/views \
	  RUN_LOG_NAME_STEM=view_$*
	mv $(ECO_LANE_B)/views/dec_lane_$*.lib $@

$(ECO_LANE_B)/dec_lane_fast.lib: | $(ECO_LANE_B)/dec_lane_slow.lib
$(ECO_LANE_B)/dec_lane_typical.lib: | $(ECO_LANE_B)/dec_lane_fast.lib
$(ECO_LANE_B)/dec_lane.lef: | $(ECO_LANE_B)/dec_lane_typical.lib

ECO_LANE_B_VIEWS = $(ECO_LANE_B)/dec_lane.lef $(LANE_VIEW_CORNERS:%=$(ECO_LANE_B)/dec_lane_%.lib)
lane-eco-b: $(ECO_LANE_B_FILES) $(ECO_LANE_B)/synth.v $(ECO_LANE_B_VIEWS)

ECO_TOP_B_LANE = $(addprefix $(ECO_LANE_B)/,dec_lane.lef dec_lane_slow.lib dec_lane_fast.lib)
define eco_top_round
$(eval $(call stamp_rule,$(ECO_TOP_B)/stamps/round$(1),$(2) $(ECO_TOP_A)/final.odb $(ECO_TOP_B_LANE) $(ECO_SCRIPTS) $(call sdc_view,daffodil_dec,b) $(TOP_CONFIG),$(ECO_TOP_SETTING)))
$(ECO_TOP_B)/round$(1).odb: $(ECO_TOP_B)/stamps/round$(1)
	$(call eco_top_orfs,b,$(ECO_LANE_B)) FLOW_VARIANT=round$(1) run \
	  $(call eco_settings,round$(1),$(2),$(ECO_TOP_A)/final.odb,$(TOP_SDC),$(ECO_TOP_HOLD_MARGIN),$(ECO_TOP_SETUP_MARGIN),1,$(ECO_TOP_B)/round$(1).txt) \
	  $(ECO_TOP_BUDGETS) $(ECO_TOP_B_TRIGGERS)
	$(call copy,$(ECO_TOP_RESULTS)/round$(1)/6_final.odb,$$@)
endef
$(foreach round,$(shell seq 1 $(ECO_TOP_ROUNDS)),$(eval $(call eco_top_round,$(round),$(call eco_previous,$(round),$(ECO_TOP_A)/final.odb,$(ECO_TOP_B)))))

ECO_TOP_B_FILES = $(addprefix $(ECO_TOP_B)/final.,odb gds v)
$(eval $(call stamp_rule,$(ECO_TOP_B)/stamps/final,$(ECO_TOP_B)/$(ECO_TOP_LAST).odb $(ECO_TOP_B_LANE) $(ECO_LANE_B)/final.gds $(TOP_CONFIG),$(ECO_TOP_SETTING)))
$(ECO_TOP_B_FILES) &: $(ECO_TOP_B)/stamps/final
	$(call eco_top_orfs,b,$(ECO_LANE_B)) FLOW_VARIANT=$(ECO_TOP_LAST) do-gds
	$(call copy,$(ECO_TOP_RESULTS)/$(ECO_TOP_LAST)/6_final.gds,$(ECO_TOP_B)/final.gds)
	$(call copy,$(ECO_TOP_RESULTS)/$(ECO_TOP_LAST)/6_final.v,$(ECO_TOP_B)/final.v)
	$(call copy,$(ECO_TOP_B)/$(ECO_TOP_LAST).odb,$(ECO_TOP_B)/final.odb)

$(ECO_TOP_B)/synth.v: $(ECO_TOP_A)/synth.v
	$(call copy,$<,$@)

top-eco-b: $(ECO_TOP_B_FILES) $(ECO_TOP_B)/synth.v

eco-b: lane-eco-b top-eco-b
