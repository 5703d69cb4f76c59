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

four-state: four-state-rtl four-state-lane four-state-top

four-state-rtl:
	@mkdir -p $(FOUR_STATE_WORK)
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
	  test $$status -eq 0 && grep -q '^FOUR STATE PASS$$' $(FOUR_STATE_WORK)/run.log

# gate netlists of each stage, the die with the lane netlist in all eight lanes
FOUR_STATE_STAGES ?= synth final
FOUR_STATE_LANE_RUNS = $(addprefix four-state-lane-,$(FOUR_STATE_STAGES))
FOUR_STATE_TOP_RUNS = $(addprefix four-state-top-,$(FOUR_STATE_STAGES))
FOUR_STATE_MODELS = models/fakeram7_128x64.sv models/fakeram7_64x28.sv
FOUR_STATE_LANE_BENCH = rtl/dec_pkg.sv scripts/four_state/four_state_lane_tb.sv
FOUR_STATE_QUIET = 200

.PHONY: $(FOUR_STATE_LANE_RUNS) $(FOUR_STATE_TOP_RUNS)

four-state-lane: $(FOUR_STATE_LANE_RUNS)

four-state-top: $(FOUR_STATE_TOP_RUNS)

# work folder, testbench, netlists, testbench sources, run options
define four_state_netlist
	@mkdir -p $(1)
	$(PYTHON) scripts/four_state/prepare_netlist.py --kit $(ASAP7_CELL_MODELS) --out $(1) $(if $(FOUR_STATE_BAD),--bad $(FOUR_STATE_BAD)) $(3)
	timeout $(SIM_TIMEOUT) iverilog -g2012 -DNETLIST -s $(2) -o $(1)/four_state.vvp -c $(1)/files.f \
	  $(FOUR_STATE_MODELS) $(4) > $(1)/compile.log 2>&1 || { tail -n 20 $(1)/compile.log; exit 1; }
	@! grep -v -E '$(SIM_KNOWN)' $(1)/compile.log
	timeout $(SIM_TIMEOUT) vvp -n $(1)/four_state.vvp $(5) > $(1)/run.log 2>&1; status=$$?; \
	  grep -E '^(FOUR STATE|four-state)' $(1)/run.log; \
	  test $$status -eq 0 && grep -q '^FOUR STATE PASS$$' $(1)/run.log
endef

$(FOUR_STATE_LANE_RUNS): four-state-lane-%:
	$(call four_state_netlist,$(CHECKS_SIM)/four_state_lane_$*$(FOUR_STATE_SUFFIX),four_state_lane_tb,$(BUILD)/dec_lane/$(CHECKS_SIM_REV)/$*.v,$(FOUR_STATE_LANE_BENCH),)

# the die takes a short stream from reset on every lane, or a vector set of tests/cases
FOUR_STATE_TOP_CASE ?= short

$(FOUR_STATE_TOP_RUNS): TOP_WORK = $(CHECKS_SIM)/four_state_top_$*$(FOUR_STATE_SUFFIX)
$(FOUR_STATE_TOP_RUNS): TOP_VECTORS = $(if $(filter short,$(FOUR_STATE_TOP_CASE)),$(TOP_WORK)/short,tests/cases/$(FOUR_STATE_TOP_CASE))
$(FOUR_STATE_TOP_RUNS): four-state-top-%:
	$(if $(filter short,$(FOUR_STATE_TOP_CASE)),$(PYTHON) scripts/four_state/short_case.py --out $(TOP_WORK))
	$(call four_state_netlist,$(TOP_WORK),four_state_tb,$(BUILD)/daffodil_dec/$(CHECKS_SIM_REV)/$*.v $(BUILD)/dec_lane/$(CHECKS_SIM_REV)/$*.v,scripts/four_state/four_state_tb.sv,+stim=$(TOP_VECTORS).stim.hex +expected=$(TOP_VECTORS).exp.hex +quiet=$(FOUR_STATE_QUIET))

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

scan-cells:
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
	@for model in $(SCAN_CELLS)/*.v $(SCAN_MACROS); do echo "-l $$model"; done > $(SCAN_CELLS)/models.f

# level, top module, chains, netlists, define
define scan_flush
	@mkdir -p $(SCAN_WORK)
	@for netlist in $(4); do test -f $$netlist || { echo "scan flush: no netlist $$netlist"; exit 1; }; done
	$(PYTHON) scripts/scan_flush/trace_chains.py --top $(2) --chains $(3) --models $(SCAN_CELLS)/models.f \
	  --table $(SCAN_WORK)/$(1)_chains.txt --flops $(SCAN_WORK)/$(1)_flops.txt $(4) \
	  | tee $(SCAN_WORK)/$(1)_trace.log; test $${PIPESTATUS[0]} -eq 0
	timeout $(SIM_TIMEOUT) iverilog -g2012 -s scan_flush_tb $(5) -o $(SCAN_WORK)/$(1).vvp \
	  -c $(SCAN_CELLS)/models.f scripts/scan_flush/scan_flush_tb.sv $(4) > $(SCAN_WORK)/$(1)_compile.log 2>&1 \
	  || { tail -n 20 $(SCAN_WORK)/$(1)_compile.log; exit 1; }
	@! grep -v -E '$(SIM_KNOWN)' $(SCAN_WORK)/$(1)_compile.log
	timeout $(SIM_TIMEOUT) vvp -n $(SCAN_WORK)/$(1).vvp +chains=$(SCAN_WORK)/$(1)_chains.txt \
	  > $(SCAN_WORK)/$(1)_run.log 2>&1; status=$$?; \
	  grep -E '^SCAN FLUSH|chain [0-9]+: length' $(SCAN_WORK)/$(1)_run.log; \
	  test $$status -eq 0 && grep -q '^SCAN FLUSH PASS' $(SCAN_WORK)/$(1)_run.log
endef

scan-flush: scan-flush-lane scan-flush-top

scan-flush-lane: SHELL = /bin/bash
scan-flush-lane: scan-cells
	$(call scan_flush,lane,dec_lane,4,$(LANE_NETLIST),)

# the top runs flat with the lane netlist in all eight instances, so the lanes'
# chains are flushed through the top's ports as well
scan-flush-top: SHELL = /bin/bash
scan-flush-top: scan-cells
	$(call scan_flush,top,daffodil_dec,36,$(TOP_NETLIST) $(LANE_NETLIST),-DTOP_LEVEL)
