BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
ECO_CORES ?= 4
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

.PHONY: top-eco-a lane-eco-b top-eco-b eco-b

# finish ECO of the routed top: setup, hold, slew and capacitance at the revision's own period
# Setup is repaired too, to revision B's period (ECO_FINISH_SETUP_MARGIN).
# An unchanged database keeps its GDS, so the copy is exact.
ECO_FINISH_RESULTS = $(TOP_WORK)/orfs/results/asap7/daffodil_dec/eco
ECO_SCRIPTS = $(ECO_SCRIPT) $(wildcard eco/*.tcl)
$(TOP_WORK)/final.odb: $(TOP_WORK)/finish.odb $(ECO_SCRIPTS)
	$(call eco_top_orfs,$(TOP_REV),$(TOP_LANE_VIEWS)) FLOW_VARIANT=eco run \
	  $(call eco_settings,eco,$<,$<,$(TOP_SDC),$(ECO_TOP_HOLD_MARGIN),$(ECO_FINISH_SETUP_MARGIN),1,$(TOP_WORK)/eco.txt) \
	  $(ECO_TOP_BUDGETS) $(ECO_FINISH_CLOCK)
	if test -f $(ECO_FINISH_RESULTS)/eco_changed; then \
	  $(call eco_top_orfs,$(TOP_REV),$(TOP_LANE_VIEWS)) FLOW_VARIANT=eco do-gds && \
	  cp -p $(ECO_FINISH_RESULTS)/6_final.gds $(TOP_WORK)/final.gds; \
	else \
	  cp -p $(TOP_WORK)/finish.gds $(TOP_WORK)/final.gds; \
	fi
	cp -p $(ECO_FINISH_RESULTS)/6_final.v $(TOP_WORK)/final.v
	cp $(ECO_FINISH_RESULTS)/6_final.odb $@

top-eco-a: $(ECO_TOP_A)/final.odb

# revision B: rounds on the lane master, then on the top against the lane's new views
# A round that changes nothing copies its start database, so each stage's database is copied with the
# time of its own step, not that of the file it came from.
# The first round of each level starts from revision A's final database and waits for it, since
# 'make signoff' builds revision A's finish ECO and revision B side by side.
define eco_lane_round
$(ECO_LANE_B)/round$(1).odb: $(2) $(ECO_SCRIPTS)
	test -f $(2)
	$(call eco_lane_orfs,b) FLOW_VARIANT=round$(1) run \
	  $(call eco_settings,round$(1),$(2),$(ECO_LANE_A)/final.odb,constraints/dec_lane.sdc,$(ECO_LANE_HOLD_MARGIN),$(ECO_LANE_SETUP_MARGIN),1,$(ECO_LANE_B)/round$(1).txt)
	cp $(ECO_LANE_RESULTS)/round$(1)/6_final.odb $$@
endef
$(foreach round,$(shell seq 1 $(ECO_LANE_ROUNDS)),$(eval $(call eco_lane_round,$(round),$(call eco_previous,$(round),$(ECO_LANE_A)/final.odb,$(ECO_LANE_B)))))

# the last round's layout, netlist and constraints, and the views that the top reads, one corner a session
$(ECO_LANE_B)/final.odb: $(ECO_LANE_B)/$(ECO_LANE_LAST).odb
	$(call eco_lane_orfs,b) FLOW_VARIANT=$(ECO_LANE_LAST) do-gds
	$(foreach file,gds v sdc spef,cp -p $(ECO_LANE_RESULTS)/$(ECO_LANE_LAST)/6_final.$(file) $(ECO_LANE_B)/final.$(file) &&) true
	cp -p $(ECO_LANE_A)/synth.v $(ECO_LANE_B)/synth.v
	$(call eco_lane_orfs,b) FLOW_VARIANT=$(ECO_LANE_LAST) run RUN_SCRIPT=$(abspath flow/dec_lane/abstract.tcl) \
	  ABSTRACT_STAGE=6_final RUN_LOG_NAME_STEM=abstract_final
	cp $(ECO_LANE_RESULTS)/$(ECO_LANE_LAST)/dec_lane.lef $(ECO_LANE_B)/dec_lane.lef
	$(foreach corner,$(LANE_VIEW_CORNERS),$(call eco_lane_orfs,b) FLOW_VARIANT=$(ECO_LANE_LAST) run \
	  RUN_SCRIPT=$(abspath flow/dec_lane/views.tcl) VIEW_CORNER=$(corner) LANE_VIEW_DIR=$(abspath $(ECO_LANE_B)) \
	  RUN_LOG_NAME_STEM=view_$(corner) &&) true
	cp $< $@

lane-eco-b: $(ECO_LANE_B)/final.odb

define eco_top_round
$(ECO_TOP_B)/round$(1).odb: $(2) $(ECO_LANE_B)/final.odb $(ECO_SCRIPTS)
	test -f $(2)
	$(call eco_top_orfs,b,$(ECO_LANE_B)) FLOW_VARIANT=round$(1) run \
	  $(call eco_settings,round$(1),$(2),$(ECO_TOP_A)/final.odb,$(TOP_SDC),$(ECO_TOP_HOLD_MARGIN),$(ECO_TOP_SETUP_MARGIN),1,$(ECO_TOP_B)/round$(1).txt) \
	  $(ECO_TOP_BUDGETS) $(ECO_TOP_B_TRIGGERS)
	cp $(ECO_TOP_RESULTS)/round$(1)/6_final.odb $$@
endef
$(foreach round,$(shell seq 1 $(ECO_TOP_ROUNDS)),$(eval $(call eco_top_round,$(round),$(call eco_previous,$(round),$(ECO_TOP_A)/final.odb,$(ECO_TOP_B)))))

$(ECO_TOP_B)/final.odb: $(ECO_TOP_B)/$(ECO_TOP_LAST).odb
	$(call eco_top_orfs,b,$(ECO_LANE_B)) FLOW_VARIANT=$(ECO_TOP_LAST) do-gds
	cp -p $(ECO_TOP_RESULTS)/$(ECO_TOP_LAST)/6_final.gds $(ECO_TOP_B)/final.gds
	cp -p $(ECO_TOP_RESULTS)/$(ECO_TOP_LAST)/6_final.v $(ECO_TOP_B)/final.v
	cp -p $(ECO_TOP_A)/synth.v $(ECO_TOP_B)/synth.v
	cp $< $@

top-eco-b: $(ECO_TOP_B)/final.odb

eco-b: lane-eco-b top-eco-b
