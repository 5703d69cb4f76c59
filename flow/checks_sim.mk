BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CHECKS_SIM_REV ?= $(or $(REV),a)
CHECKS_SIM = $(BUILD)/checks
ASAP7_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_TIMEOUT ?= 3600

# Icarus reports two limits that change no function: it ignores the kit
# models' specify paths, and wakes an always_comb on every bit of a vector.
# Any other line of a compile log fails the check.
SIM_KNOWN = sorry: (ifnone with an edge-sensitive path is not supported|constant selects in always_\* processes are not fully supported)

.PHONY: checks-sim four-state scan-flush scan-flush-lane scan-flush-top scan-cells

checks-sim: four-state scan-flush

# four-state runs with the SRAM models starting unknown: the top RTL on the
# bench's clean vectors, then the gate netlists of the lane and of the die
# FOUR_STATE_BAD names a bad input of scripts/four_state/, which every run must reject.
FOUR_STATE_CASE ?= clean
FOUR_STATE_BAD ?=
FOUR_STATE_SUFFIX = $(if $(FOUR_STATE_BAD),_$(FOUR_STATE_BAD))
FOUR_STATE_WORK = $(CHECKS_SIM)/four_state$(FOUR_STATE_SUFFIX)

.PHONY: four-state-rtl four-state-lane four-state-top
FOUR_STATE_MODELS = models/fakeram7_128x64.sv models/fakeram7_64x28.sv

four-state: four-state-rtl four-state-lane four-state-top

# A run leaves its log's verdict in a file of its own only when it passes, so a failed run is made again.
CHECKS_SIM_STAMPS = $(CHECKS_SIM)/stamps
FOUR_STATE_SETTING = case $(FOUR_STATE_CASE), bad input $(FOUR_STATE_BAD), time-out $(SIM_TIMEOUT)
FOUR_STATE_RTL_INPUTS = $(wildcard rtl/*.sv) $(FOUR_STATE_MODELS) scripts/four_state/prepare_rtl.sh scripts/four_state/four_state_tb.sv \
  tests/cases/$(FOUR_STATE_CASE).stim.hex tests/cases/$(FOUR_STATE_CASE).exp.hex
$(eval $(call stamp_rule,$(CHECKS_SIM_STAMPS)/four_state_rtl$(FOUR_STATE_SUFFIX),$(FOUR_STATE_RTL_INPUTS),$(FOUR_STATE_SETTING)))
$(FOUR_STATE_WORK)/passed: $(CHECKS_SIM_STAMPS)/four_state_rtl$(FOUR_STATE_SUFFIX)
	@mkdir -p $(FOUR_STATE_WORK)
	@rm -f $@
	scripts/four_state/prepare_rtl.sh $(FOUR_STATE_WORK) $(FOUR_STATE_BAD)
	timeout $(SIM_TIMEOUT) iverilog -g2012 -s four_state_tb -o $(FOUR_STATE_WORK)/four_state.vvp \
	  -l $(ASAP7_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -c $(FOUR_STATE_WORK)/files.f \
	  scripts/four_state/four_state_tb.sv > $(FOUR_STATE_WORK)/compile.log 2>&1 \
	  || { tail -n 20 $(FOUR_STATE_WORK)/compile.log; exit 1; }
	@! grep -v -E '$(SIM_KNOWN)' $(FOUR_STATE_WORK)/compile.log
	timeout $(SIM_TIMEOUT) vvp -n $(FOUR_STATE_WORK)/four_state.vvp \
	  +stim=tests/cases/$(FOUR_STATE_CASE).stim.hex +expected=tests/cases/$(FOUR_STATE_CASE).exp.hex \
	  > $(FOUR_STATE_WORK)/run.log 2>&1; status=$$?; \
	  grep -E '^(FOUR STATE|four-state)' $(FOUR_STATE_WORK)/run.log; \
	  test $$status -eq 0 && grep '^FOUR STATE PASS$$' $(FOUR_STATE_WORK)/run.log > $@.tmp
	@mv $@.tmp $@

four-state-rtl: $(FOUR_STATE_WORK)/passed

# gate netlists of each stage, the die with the lane netlist in all eight lanes
FOUR_STATE_STAGES ?= synth final
FOUR_STATE_LANE_RUNS = $(addprefix four-state-lane-,$(FOUR_STATE_STAGES))
FOUR_STATE_TOP_RUNS = $(addprefix four-state-top-,$(FOUR_STATE_STAGES))
FOUR_STATE_LANE_BENCH = rtl/dec_pkg.sv scripts/four_state/four_state_lane_tb.sv
FOUR_STATE_QUIET = 200

.PHONY: $(FOUR_STATE_LANE_RUNS) $(FOUR_STATE_TOP_RUNS)

four-state-lane: $(FOUR_STATE_LANE_RUNS)

four-state-top: $(FOUR_STATE_TOP_RUNS)

# work folder, testbench, netlists, testbench sources, run options
define four_state_netlist
	@mkdir -p $(1)
	@rm -f $(1)/passed
	$(PYTHON) scripts/four_state/prepare_netlist.py --kit $(ASAP7_CELL_MODELS) --out $(1) $(if $(FOUR_STATE_BAD),--bad $(FOUR_STATE_BAD)) $(3)
	timeout $(SIM_TIMEOUT) iverilog -g2012 -DNETLIST -s $(2) -o $(1)/four_state.vvp -c $(1)/files.f \
	  $(FOUR_STATE_MODELS) $(4) > $(1)/compile.log 2>&1 || { tail -n 20 $(1)/compile.log; exit 1; }
	@! grep -v -E '$(SIM_KNOWN)' $(1)/compile.log
	timeout $(SIM_TIMEOUT) vvp -n $(1)/four_state.vvp $(5) > $(1)/run.log 2>&1; status=$$?; \
	  grep -E '^(FOUR STATE|four-state)' $(1)/run.log; \
	  test $$status -eq 0 && grep '^FOUR STATE PASS$$' $(1)/run.log > $(1)/passed.tmp
	@mv $(1)/passed.tmp $(1)/passed
endef

FOUR_STATE_NETLIST_INPUTS = $(FOUR_STATE_MODELS) scripts/four_state/prepare_netlist.py

# lane: stage
define four_state_lane_run
$(eval $(call stamp_rule,$(CHECKS_SIM_STAMPS)/four_state_lane_$(1)$(FOUR_STATE_SUFFIX),$(BUILD)/dec_lane/$(CHECKS_SIM_REV)/$(1).v $(FOUR_STATE_LANE_BENCH) $(FOUR_STATE_NETLIST_INPUTS),$(FOUR_STATE_SETTING)))
$(CHECKS_SIM)/four_state_lane_$(1)$(FOUR_STATE_SUFFIX)/passed: $(CHECKS_SIM_STAMPS)/four_state_lane_$(1)$(FOUR_STATE_SUFFIX)
	$$(call four_state_netlist,$(CHECKS_SIM)/four_state_lane_$(1)$(FOUR_STATE_SUFFIX),four_state_lane_tb,$(BUILD)/dec_lane/$(CHECKS_SIM_REV)/$(1).v,$(FOUR_STATE_LANE_BENCH),)
four-state-lane-$(1): $(CHECKS_SIM)/four_state_lane_$(1)$(FOUR_STATE_SUFFIX)/passed
endef
$(foreach stage,$(FOUR_STATE_STAGES),$(eval $(call four_state_lane_run,$(stage))))

# the die takes a short stream from reset on every lane, or a vector set of tests/cases
FOUR_STATE_TOP_CASE ?= short

FOUR_STATE_TOP_SETTING = $(FOUR_STATE_SETTING), die case $(FOUR_STATE_TOP_CASE)

# die: stage, work folder, vectors
define four_state_top_run
$(eval $(call stamp_rule,$(CHECKS_SIM_STAMPS)/four_state_top_$(1)$(FOUR_STATE_SUFFIX),$(BUILD)/daffodil_dec/$(CHECKS_SIM_REV)/$(1).v $(BUILD)/dec_lane/$(CHECKS_SIM_REV)/$(1).v \
  scripts/four_state/four_state_tb.sv scripts/four_state/short_case.py $(FOUR_STATE_NETLIST_INPUTS) \
  $(if $(filter short,$(FOUR_STATE_TOP_CASE)),,$(3).stim.hex $(3).exp.hex),$(FOUR_STATE_TOP_SETTING)))
$(2)/passed: $(CHECKS_SIM_STAMPS)/four_state_top_$(1)$(FOUR_STATE_SUFFIX)
	$(if $(filter short,$(FOUR_STATE_TOP_CASE)),$(PYTHON) scripts/four_state/short_case.py --out $(2))
	$$(call four_state_netlist,$(2),four_state_tb,$(BUILD)/daffodil_dec/$(CHECKS_SIM_REV)/$(1).v $(BUILD)/dec_lane/$(CHECKS_SIM_REV)/$(1).v,scripts/four_state/four_state_tb.sv,+stim=$(3).stim.hex +expected=$(3).exp.hex +quiet=$(FOUR_STATE_QUIET))
four-state-top-$(1): $(2)/passed
endef
four_state_top_work = $(CHECKS_SIM)/four_state_top_$(1)$(FOUR_STATE_SUFFIX)
four_state_top_vectors = $(if $(filter short,$(FOUR_STATE_TOP_CASE)),$(call four_state_top_work,$(1))/short,tests/cases/$(FOUR_STATE_TOP_CASE))
$(foreach stage,$(FOUR_STATE_STAGES),$(eval $(call four_state_top_run,$(stage),$(call four_state_top_work,$(stage)),$(call four_state_top_vectors,$(stage)))))

# shift simulation through every chain of the final netlists
# The kit's cell models come in RVT only. Each flavour gets a copy with its own
# suffix, and flop outputs get 10 ps, because a zero-delay flop behind a deeper
# branch of the clock tree would otherwise take the new value of its neighbour.
LANE_NETLIST ?= $(BUILD)/dec_lane/$(CHECKS_SIM_REV)/final.v
TOP_NETLIST ?= $(BUILD)/daffodil_dec/$(CHECKS_SIM_REV)/final.v
SCAN_WORK = $(CHECKS_SIM)/scan_flush
SCAN_CELLS = $(SCAN_WORK)/cells
SCAN_CELL_SOURCES = $(wildcard $(ASAP7_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v) $(ASAP7_CELL_MODELS)/empty.v
SCAN_MACROS = models/fakeram7_128x64.sv models/fakeram7_64x28.sv
SCAN_VTS = R L SL

$(eval $(call stamp_rule,$(CHECKS_SIM_STAMPS)/scan_cells,$(SCAN_CELL_SOURCES),$(SCAN_VTS)))
$(SCAN_CELLS)/models.f: $(CHECKS_SIM_STAMPS)/scan_cells
	@rm -rf $(SCAN_CELLS)
	@mkdir -p $(SCAN_CELLS)
	@for vt in $(SCAN_VTS); do \
	  for source in $(SCAN_CELL_SOURCES); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #1 (\2, \3);/' \
	        $$source > $(SCAN_CELLS)/$$(basename $$source .v)_$$vt.v; \
	  done; \
	done
	@test $$(cat $(SCAN_CELLS)/*SEQ*_R.v | grep -c 'buf #1') -gt 20
	@for model in $(SCAN_CELLS)/*.v $(SCAN_MACROS); do echo "-l $$model"; done > $@.tmp
	@mv $@.tmp $@

scan-cells: $(SCAN_CELLS)/models.f

# level, top module, chains, netlists, define, vvp runs side by side
define scan_flush
	@mkdir -p $(SCAN_WORK)
	@rm -f $(SCAN_WORK)/$(1)_passed
	@for netlist in $(4); do test -f $$netlist || { echo "scan flush: no netlist $$netlist"; exit 1; }; done
	$(PYTHON) scripts/scan_flush/trace_chains.py --top $(2) --chains $(3) --models $(SCAN_CELLS)/models.f \
	  --table $(SCAN_WORK)/$(1)_chains.txt --flops $(SCAN_WORK)/$(1)_flops.txt $(4) \
	  | tee $(SCAN_WORK)/$(1)_trace.log; test $${PIPESTATUS[0]} -eq 0
	timeout $(SIM_TIMEOUT) iverilog -g2012 -s scan_flush_tb $(5) -o $(SCAN_WORK)/$(1).vvp \
	  -c $(SCAN_CELLS)/models.f scripts/scan_flush/scan_flush_tb.sv $(4) > $(SCAN_WORK)/$(1)_compile.log 2>&1 \
	  || { tail -n 20 $(SCAN_WORK)/$(1)_compile.log; exit 1; }
	@! grep -v -E '$(SIM_KNOWN)' $(SCAN_WORK)/$(1)_compile.log
	$(PYTHON) scripts/scan_flush/run_flush.py --level $(2) --chains $(3) --table $(SCAN_WORK)/$(1)_chains.txt \
	  --processes $(6) --timeout $(SIM_TIMEOUT) --log $(SCAN_WORK)/$(1)_run.log $(SCAN_WORK)/$(1).vvp
	@grep '^SCAN FLUSH PASS' $(SCAN_WORK)/$(1)_run.log > $(SCAN_WORK)/$(1)_passed.tmp
	@mv $(SCAN_WORK)/$(1)_passed.tmp $(SCAN_WORK)/$(1)_passed
endef

scan-flush: scan-flush-lane scan-flush-top

SCAN_FLUSH_INPUTS = $(SCAN_CELLS)/models.f $(SCAN_MACROS) $(addprefix scripts/scan_flush/,scan_flush_tb.sv trace_chains.py run_flush.py)
SCAN_FLUSH_SETTING = time-out $(SIM_TIMEOUT)

$(eval $(call stamp_rule,$(CHECKS_SIM_STAMPS)/scan_flush_lane,$(LANE_NETLIST) $(SCAN_FLUSH_INPUTS),$(SCAN_FLUSH_SETTING)))
$(SCAN_WORK)/lane_passed: SHELL = /bin/bash
$(SCAN_WORK)/lane_passed: $(CHECKS_SIM_STAMPS)/scan_flush_lane
	$(call scan_flush,lane,dec_lane,4,$(LANE_NETLIST),,1)

scan-flush-lane: $(SCAN_WORK)/lane_passed

# The top runs flat with the lane netlist in all eight instances, so the lanes'
# chains are flushed through the top's ports as well. Six runs of one compiled
# bench go side by side, each shifting the pattern through six chains and zeros
# through the others. A chain of zeros stops toggling once it is flushed, so a
# run takes under a third of the time of all chains in one run.
$(eval $(call stamp_rule,$(CHECKS_SIM_STAMPS)/scan_flush_top,$(TOP_NETLIST) $(LANE_NETLIST) $(SCAN_FLUSH_INPUTS),$(SCAN_FLUSH_SETTING)))
$(SCAN_WORK)/top_passed: SHELL = /bin/bash
$(SCAN_WORK)/top_passed: $(CHECKS_SIM_STAMPS)/scan_flush_top
	$(call scan_flush,top,daffodil_dec,36,$(TOP_NETLIST) $(LANE_NETLIST),-DTOP_LEVEL,6)

scan-flush-top: $(SCAN_WORK)/top_passed
