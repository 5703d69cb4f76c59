BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CHECKS_REV ?= $(or $(REV),a)
CHECKS_STA = $(BUILD)/checks/sta
STA_THREADS ?= 2

# whole sign-off runs and final databases of both levels
LANE_SIGNOFF ?= $(BUILD)/signoff/lane-full
TOP_SIGNOFF ?= $(BUILD)/signoff/top-full
LANE_FINAL ?= $(BUILD)/dec_lane/$(CHECKS_REV)
TOP_FINAL ?= $(BUILD)/daffodil_dec/$(CHECKS_REV)
LANE_COUNT = 8

# kit libraries of a corner, as the platform lists them, for every Vt in use
ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_VTS ?= LVT RVT SLVT
ASAP7_LIB_PARTS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
SRAM_LIBS = $(ASAP7_LIBS)/fakeram7_128x64.lib $(ASAP7_LIBS)/fakeram7_64x28.lib
kit_libs = $(foreach vt,$(ASAP7_VTS),$(addprefix $(ASAP7_LIBS)/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(ASAP7_LIB_PARTS))))
corner_libs = $(call kit_libs,$(1)) $(SRAM_LIBS)

# flat timing, one session for each mode and corner
# Corners carry the sign-off tool's names, which are also its SPEF names. An empty parasitics folder
# gives a dry run, which never passes.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_LANE_NETLIST ?= $(LANE_SIGNOFF)/layout/final.v
FLAT_TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics
FLAT_LANE_PARASITICS ?= $(LANE_SIGNOFF)/parasitics
FLAT_SDC ?= constraints/daffodil_dec.sdc
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_STA)/flat_$(mode)_$(corner).rpt))

# insertion delay and skew, measured in the func sessions
CLOCK_MODE = func
CLOCK_INSERTION_LIMIT ?= 595
CLOCK_SKEW_LIMIT ?= 100
CLOCK_REPORTS = $(foreach corner,$(FLAT_CORNERS),$(CHECKS_STA)/clock_$(corner).rpt)

# link ports against the neighbours' registers at the insertion cap, also measured in the func sessions;
# a corner other than SS scales the cap by the die's insertion there against SS, so it waits for SS
PORT_OUTSIDE_CAP ?= 595
PORT_REPORTS = $(foreach corner,$(FLAT_CORNERS),$(CHECKS_STA)/port_$(corner).rpt)
$(foreach corner,$(filter-out SS,$(FLAT_CORNERS)),$(eval $(CHECKS_STA)/flat_$(CLOCK_MODE)_$(corner).rpt: $(CHECKS_STA)/flat_$(CLOCK_MODE)_SS.rpt))

SLVT_LIMIT ?= 28
LANE_FINAL_DB ?= $(LANE_FINAL)/final.odb
TOP_FINAL_DB ?= $(TOP_FINAL)/final.odb

# the plan's shares of the 3% static drop
IR_TOTAL_PCT ?= 3.0
IR_TOP_PCT ?= 2.0
IR_LANE_PCT ?= 1.0

.PHONY: flat-timing clock-insertion port-check slvt-share ir-sum checks-sta

checks-sta: flat-timing clock-insertion port-check slvt-share ir-sum

# Each report is made again when the content of what it reads changes. A whole run's report stands for
# its folder, whose netlists and parasitics the flat sessions read.
CHECKS_STA_STAMPS = $(CHECKS_STA)/stamps
CHECKS_STA_RUNS = $(LANE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json
CHECKS_FLAT_SETTING = revision $(CHECKS_REV), insertion $(CLOCK_INSERTION_LIMIT), skew $(CLOCK_SKEW_LIMIT), \
  outside cap $(PORT_OUTSIDE_CAP), lanes $(LANE_COUNT)
$(eval $(call stamp_rule,$(CHECKS_STA_STAMPS)/flat,$(CHECKS_STA_RUNS) $(FLAT_SDC) \
  scripts/flat_timing.tcl scripts/clock_insertion.tcl scripts/port_check.tcl,$(CHECKS_FLAT_SETTING)))

# the first line of each session's report, and a miss if any line is not a pass
define summarize
	@head -q -n 1 $(2) > $(1)
	@cat $(1)
	@! grep -q -v ' PASS$$' $(1)
endef

$(CHECKS_STA)/flat_%.rpt: $(CHECKS_STA_STAMPS)/flat
	@mkdir -p $(CHECKS_STA)
	@rm -f $@ $(if $(filter $(CLOCK_MODE),$(word 1,$(subst _, ,$*))),$(CHECKS_STA)/clock_$(word 2,$(subst _, ,$*)).rpt $(CHECKS_STA)/port_$(word 2,$(subst _, ,$*)).rpt)
	@echo "flat timing $*: $(FLAT_TOP_NETLIST) with $(FLAT_LANE_NETLIST), log in $(CHECKS_STA)/flat_$*.log"
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_REVISION=$(CHECKS_REV) FLAT_REPORT=$@ FLAT_SDC=$(FLAT_SDC) \
	FLAT_LIBS="$(call corner_libs,$(word 2,$(subst _, ,$*)))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_LANE_PARASITICS=$(FLAT_LANE_PARASITICS) \
	LANE_COUNT=$(LANE_COUNT) CLOCK_MODE=$(CLOCK_MODE) CLOCK_SCRIPT=scripts/clock_insertion.tcl \
	CLOCK_NAME=clk CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	CLOCK_REPORT=$(CHECKS_STA)/clock_$(word 2,$(subst _, ,$*)).rpt \
	PORT_SCRIPT=scripts/port_check.tcl PORT_OUTSIDE_CAP=$(PORT_OUTSIDE_CAP) \
	PORT_SLOW_CLOCK_REPORT=$(CHECKS_STA)/clock_SS.rpt PORT_REPORT=$(CHECKS_STA)/port_$(word 2,$(subst _, ,$*)).rpt \
	sta -no_splash -threads $(STA_THREADS) -exit scripts/flat_timing.tcl > $(CHECKS_STA)/flat_$*.log 2>&1 \
	  || { tail -n 5 $(CHECKS_STA)/flat_$*.log; exit 1; }

$(CHECKS_STA)/clock_%.rpt: $(CHECKS_STA)/flat_$(CLOCK_MODE)_%.rpt
	@test -f $@

flat-timing: $(FLAT_REPORTS)
	$(call summarize,$(CHECKS_STA)/flat_timing.rpt,$^)

clock-insertion: $(CLOCK_REPORTS)
	$(call summarize,$(CHECKS_STA)/clock_insertion.rpt,$^)

$(CHECKS_STA)/port_%.rpt: $(CHECKS_STA)/flat_$(CLOCK_MODE)_%.rpt
	@test -f $@

port-check: $(PORT_REPORTS)
	$(call summarize,$(CHECKS_STA)/port_check.rpt,$^)

CHECKS_SLVT_SETTING = limit $(SLVT_LIMIT), lanes $(LANE_COUNT)
$(eval $(call stamp_rule,$(CHECKS_STA_STAMPS)/slvt,$(LANE_FINAL_DB) $(TOP_FINAL_DB) scripts/slvt_share.tcl,$(CHECKS_SLVT_SETTING)))
$(CHECKS_STA)/slvt_share.rpt: $(CHECKS_STA_STAMPS)/slvt
	@rm -f $@
	@LANE_DB=$(LANE_FINAL_DB) TOP_DB=$(TOP_FINAL_DB) LANE_COUNT=$(LANE_COUNT) SLVT_LIMIT=$(SLVT_LIMIT) \
	SLVT_REPORT=$@ \
	openroad -exit -no_init -no_splash -threads 1 scripts/slvt_share.tcl > $(CHECKS_STA)/slvt_share.log 2>&1 \
	  || { tail -n 5 $(CHECKS_STA)/slvt_share.log; exit 1; }
	@test -f $@

slvt-share: $(CHECKS_STA)/slvt_share.rpt
	@cat $<
	@head -n 1 $< | grep -q ' PASS$$'

# the report is written in full either way, and the check's verdict is its first line
CHECKS_IR_SETTING = total $(IR_TOTAL_PCT), top $(IR_TOP_PCT), lane $(IR_LANE_PCT)
$(eval $(call stamp_rule,$(CHECKS_STA_STAMPS)/ir,$(CHECKS_STA_RUNS) scripts/ir_sum.py,$(CHECKS_IR_SETTING)))
$(CHECKS_STA)/ir_sum.rpt: $(CHECKS_STA_STAMPS)/ir
	@rm -f $@
	-@$(PYTHON) scripts/ir_sum.py --top $(TOP_SIGNOFF) --lane $(LANE_SIGNOFF) \
	  --total $(IR_TOTAL_PCT) --top-share $(IR_TOP_PCT) --lane-share $(IR_LANE_PCT) \
	  --report $@ > /dev/null
	@test -f $@

ir-sum: $(CHECKS_STA)/ir_sum.rpt
	@cat $<
	@head -n 1 $< | grep -q ' PASS$$'
