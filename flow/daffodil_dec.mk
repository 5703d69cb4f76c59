FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
TOP_REV ?= $(or $(REV),a)
TOP_CORES ?= 3

TOP_WORK = $(BUILD)/daffodil_dec/$(TOP_REV)
TOP_RESULTS = $(TOP_WORK)/orfs/results/asap7/daffodil_dec/base
TOP_LANE_VIEWS ?= $(BUILD)/dec_lane/$(TOP_REV)

# the platform resets DONT_USE_CELLS, so the scan-less DFFHQx4 is barred here on the command line
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/daffodil_dec/config.mk \
  WORK_HOME=$(TOP_WORK)/orfs \
  REVISION=$(TOP_REV) \
  LANE_VIEWS=$(TOP_LANE_VIEWS) \
  LANE_STUB=$(TOP_WORK)/dec_lane_stub.v \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan

$(TOP_WORK)/dec_lane_stub.v: rtl/dec_pkg.sv rtl/dec_lane.sv
	mkdir -p $(dir $@)
	yosys -q -p 'read_verilog -sv -lib rtl/dec_pkg.sv rtl/dec_lane.sv; write_verilog -blackboxes $@'

top-synth: $(if $(wildcard $(TOP_LANE_VIEWS)/dec_lane_slow.lib),,$(TOP_WORK)/dec_lane_stub.v)
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

# the floorplan hooks are no prerequisites of the stock rules, so the steps always run again
top-floorplan: top-synth
	test -f $(TOP_LANE_VIEWS)/dec_lane.lef
	$(TOP_ORFS) $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) do-floorplan
	cp -p $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/floorplan.odb
