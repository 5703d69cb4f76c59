BUILD ?= build
PYTHON ?= python3
SIGNOFF_CORES ?= 8
REV ?= a

include flow/dec_lane.mk
include flow/daffodil_dec.mk
include flow/checks_sta.mk
include flow/checks_sim.mk

.PHONY: all ci ci-function ci-flow model-test cases function-top function-lane early-lane early-top signoff signoff-lane signoff-top

all: lane-place top-floorplan

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# vectors for the testbench, written by the reference model
cases:
	$(PYTHON) tests/cases/gen_cases.py

function-top:
	signoff run signoff/daffodil_dec.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-top

function-lane:
	signoff run signoff/dec_lane.toml -j $(SIGNOFF_CORES) --only lock,design,coverage --out $(BUILD)/signoff/ci-lane

early-lane: lane-place
	signoff run signoff/dec_lane.toml -j $(SIGNOFF_CORES) --early $(LANE_WORK)/placed.odb --out $(BUILD)/signoff/early-lane

early-top: top-synth
	signoff run signoff/daffodil_dec.toml -j $(SIGNOFF_CORES) --early $(TOP_WORK)/synth.v --out $(BUILD)/signoff/early-top

# The checks on RTL and the flow run side by side, as about 8 and 6 threads.
ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-flow

ci-function: model-test function-lane function-top

ci-flow: lane-check early-lane early-top

# whole sign-off runs, lane first since the top's check 'levels' reads its result
# A level that fails its run does not stop the other level or the own checks;
# the verdicts are in each run's report, and the figures go to runs/signoff.csv.
signoff-lane: lane-views
	-signoff run signoff/dec_lane.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/lane-full

signoff-top: top-final signoff-lane
	-signoff run signoff/daffodil_dec.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/top-full

signoff: signoff-top
	$(MAKE) -k checks-sta four-state scan-flush lane-check
include flow/handoff.mk
include flow/eco.mk
include flow/mutant_equiv.mk
