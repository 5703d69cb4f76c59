BUILD ?= build
PYTHON ?= python3
SIGNOFF_CORES ?= 8
REV ?= a

include flow/dec_lane.mk
include flow/daffodil_dec.mk
include flow/checks_sta.mk
include flow/checks_sim.mk

.PHONY: all ci ci-function ci-flow model-test cases function-top function-lane early-lane early-top signoff signoff-a signoff-b \
  signoff-lane signoff-top signoff-lane-b signoff-top-b release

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

signoff-a: signoff-top
	$(MAKE) -k checks-sta four-state scan-flush lane-check

# revision B: ECO rounds on the frozen revision A databases, then the same runs and checks at 1.0 ns
signoff-lane-b: lane-eco-b signoff-lane
	-signoff run signoff/dec_lane_eco.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/lane-b-full

signoff-top-b: top-eco-b signoff-lane-b
	-signoff run signoff/daffodil_dec_eco.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/top-b-full

REV_B_CHECKS = CHECKS_REV=b CHECKS_STA=$(BUILD)/checks/sta-b CHECKS_SIM_REV=b CHECKS_SIM=$(BUILD)/checks-b \
  LANE_SIGNOFF=$(BUILD)/signoff/lane-b-full TOP_SIGNOFF=$(BUILD)/signoff/top-b-full

signoff-b: signoff-top-b
	$(MAKE) -k checks-sta four-state-lane-final four-state-top-final scan-flush $(REV_B_CHECKS)

# Revision B's rounds start from revision A's final databases, which make builds first; its rounds
# and sign-off runs then go side by side with revision A's sign-off runs and checks.
signoff:
	$(MAKE) -k signoff-a signoff-b

# the release bars on every level of both revisions, after a whole make signoff
release:
	signoff run signoff/dec_lane.toml -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff/lane-release
	signoff run signoff/daffodil_dec.toml -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff/top-release
	signoff run signoff/dec_lane_eco.toml -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff/lane-b-release
	signoff run signoff/daffodil_dec_eco.toml -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff/top-b-release
include flow/handoff.mk
include flow/eco.mk
include flow/mutant_equiv.mk
