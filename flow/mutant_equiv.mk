BUILD ?= build
MUTANT_EQUIV_WORK ?= $(BUILD)/h-mutants
MUTANT_EQUIV_CASES ?= lane1_array_gate lane8_ingress_access lane97_even_enable top95_peel_row2

.PHONY: mutant-equiv

# equivalence of the lane mutants that the benches leave alive (the last one in the top's draw), one case after another on one thread
# MUTANT_EQUIV_CASES=bad_fence_compare runs the bad input, which must fail.
mutant-equiv:
	MUTANT_EQUIV_OUT=$(MUTANT_EQUIV_WORK) scripts/mutant_equiv/run.sh $(MUTANT_EQUIV_CASES)
