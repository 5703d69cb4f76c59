#!/usr/bin/env python3
"""Write the short vector set of the gate-level four-state run: a stream from
reset on every lane, back to back, long enough for two steps a lane."""

import argparse
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "tests" / "cases"))

import gen_cases as cases  # noqa: E402

SEED = 21


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    case = cases.Case("short", cases.package_window(), SEED)
    window = case.window
    sources = [cases.Qubit(case.rng, cases.SPARSE, int(case.rng.integers(32))) for _ in range(cases.LANES)]

    # the first step of each lane is the first of its stream, the second continues it
    for index in range(window.rounds + window.half):
        for lane in range(cases.LANES):
            case.record(case.now + 1, lane, *sources[lane].round())

    steps = len(case.decoder.steps)
    if steps != 2 * cases.LANES:
        sys.exit(f"short case: {steps} steps, not {2 * cases.LANES}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    case.save(arguments.out)
    print(case.summary())


if __name__ == "__main__":
    main()
