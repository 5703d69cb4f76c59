#!/usr/bin/env python3
# usage: run_flush.py --level MODULE --chains N --table CHAINS.txt --processes P --timeout S --log RUN.log BENCH.vvp
import argparse
import os
import re
import signal
import subprocess
import sys
import time

CHAIN_LINE = re.compile(r"^(\S+) chain (\d+): length (\d+), inversions (\d+), marker after (\d+|no) cycles, (\d+) mismatches$")
PART_PASS = re.compile(r"^SCAN FLUSH PASS (\S+): chains (\d+) to (\d+), (\d+) to (\d+) flops, (\d+) shift cycles$")
FAIL_LINE = re.compile(r"^SCAN FLUSH FAIL ")
PART_COUNT = re.compile(r"^SCAN FLUSH FAIL \S+: \d+ failed checks$")
FINISH_LINE = re.compile(r"^(\S+:\d+: \$finish called at \d+ \(\d+\w*\)|FATAL: \S+:\d+: .*|\s+Time: \d+\s+Scope: \S+)$")
MOST_PROCESSES = 6


def read_table(path, chains):
    lengths = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not all(re.fullmatch(r"-?\d+", field) for field in fields):
                problems.append(f"line {number} of {path} is not 'chain length inversions'")
                continue
            chain, length = int(fields[0]), int(fields[1])
            if chain < 0 or chain >= chains:
                problems.append(f"chain {chain} of {path} is outside 0 to {chains - 1}")
            elif chain in lengths:
                problems.append(f"chain {chain} appears twice in {path}")
            else:
                lengths[chain] = length
    for chain in range(chains):
        if chain not in lengths:
            problems.append(f"chain {chain} is missing from {path}")
    return lengths, problems


def split(chains, processes):
    # contiguous ranges of nearly equal size, the larger ones first
    ranges = []
    first = 0
    for part in range(processes):
        count = chains // processes + (1 if part < chains % processes else 0)
        ranges.append((first, count))
        first += count
    return ranges


def check_part(level, first, count, status, log_path, timeout):
    # chain lines, shift cycles, FAIL lines and problems of one run
    last = first + count - 1
    name = f"chains {first} to {last}"
    problems = []
    if status == 124:
        problems.append(f"{name}: vvp timed out after {timeout} s")
    elif status < 0:
        problems.append(f"{name}: vvp ended on signal {-status}")
    elif status != 0:
        problems.append(f"{name}: vvp exit status {status}")

    chain_lines = {}
    cycles = None
    verdicts = 0
    fails = []
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        chain_match = CHAIN_LINE.match(line)
        pass_match = PART_PASS.match(line)
        if chain_match and chain_match.group(1) == level:
            chain = int(chain_match.group(2))
            if chain < first or chain > last:
                problems.append(f"{name}: the run reports chain {chain}, which is not its own")
            elif chain in chain_lines:
                problems.append(f"{name}: the run reports chain {chain} twice")
            else:
                chain_lines[chain] = chain_match
        elif pass_match:
            verdicts += 1
            if pass_match.group(1) != level or (int(pass_match.group(2)), int(pass_match.group(3))) != (first, last):
                problems.append(f"{name}: the run passes another subset: {line}")
            cycles = int(pass_match.group(6))
        elif PART_COUNT.match(line):
            continue
        elif FAIL_LINE.match(line):
            fails.append(line)
        elif not FINISH_LINE.match(line):
            problems.append(f"{name}: unexpected line in {log_path}: {line}")
    if verdicts != 1:
        problems.append(f"{name}: {verdicts} pass verdicts in {log_path}")
    for chain in range(first, last + 1):
        if chain not in chain_lines:
            problems.append(f"{name}: no result for chain {chain}")
    return chain_lines, cycles, fails, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--processes", type=int, required=True)
    parser.add_argument("--timeout", type=int, required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("bench")
    arguments = parser.parse_args()
    level = arguments.level
    chains = arguments.chains

    output = []
    failures = []

    def emit(line):
        output.append(line)
        print(line, flush=True)

    def finish():
        for problem in failures:
            emit(problem if FAIL_LINE.match(problem) else f"SCAN FLUSH FAIL {level}: {problem}")
        emit(f"SCAN FLUSH FAIL {level}: {len(failures)} failed checks")
        with open(arguments.log, "w") as handle:
            handle.write("\n".join(output) + "\n")
        sys.exit(1)

    lengths, failures = read_table(arguments.table, chains)
    if not 1 <= arguments.processes <= min(MOST_PROCESSES, chains):
        failures.append(f"{arguments.processes} processes, not 1 to {min(MOST_PROCESSES, chains)}")
    if failures:
        finish()

    ranges = split(chains, arguments.processes)
    owners = [first + offset for first, count in ranges for offset in range(count)]
    if sorted(owners) != list(range(chains)):
        failures.append(f"the runs cover chains {sorted(owners)}, not each of 0 to {chains - 1} once")
        finish()

    # all runs side by side on one compiled bench
    stem = os.path.splitext(arguments.log)[0]
    runs = {}
    start = time.monotonic()
    for part, (first, count) in enumerate(ranges):
        log_path = f"{stem}_{part}.log"
        command = ["timeout", str(arguments.timeout), "vvp", "-n", arguments.bench,
                   f"+chains={arguments.table}", f"+chain_first={first}", f"+chain_count={count}"]
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        runs[process.pid] = (part, first, count, log_path)

    # timeout runs in a process group of its own, so an interrupt of make never
    # reaches the runs unless it is passed on here
    results = {}

    def stop(number, frame):
        for pid in runs.keys() - results.keys():
            try:
                os.kill(pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        sys.exit(f"SCAN FLUSH FAIL {level}: stopped by signal {number}")

    signal.signal(signal.SIGINT, stop)
    signal.signal(signal.SIGTERM, stop)

    # rusage of timeout includes the vvp it waited for
    while len(results) < len(runs):
        pid, wait_status, usage = os.wait4(-1, 0)
        if pid not in runs:
            continue
        status = os.waitstatus_to_exitcode(wait_status)
        results[pid] = (status, time.monotonic() - start, usage.ru_maxrss / 1048576)

    chain_lines = {}
    cycles = 0
    fails = []
    for pid, (part, first, count, log_path) in sorted(runs.items(), key=lambda item: item[1][0]):
        status, seconds, peak = results[pid]
        emit(f"scan flush run {part}: chains {first} to {first + count - 1}, exit {status}, "
             f"{seconds:.0f} s, peak {peak:.2f} GB")
        lines, part_cycles, part_fails, problems = check_part(level, first, count, status, log_path, arguments.timeout)
        chain_lines.update(lines)
        cycles = max(cycles, part_cycles or 0)
        fails.extend(part_fails)
        failures.extend(problems)

    for chain in range(chains):
        match = chain_lines.get(chain)
        if match is None:
            continue
        emit(match.group(0))
        if int(match.group(3)) != lengths[chain]:
            failures.append(f"chain {chain}: the run reports {match.group(3)} flops, the table {lengths[chain]}")
    failures = fails + failures
    if failures:
        finish()

    emit(f"SCAN FLUSH PASS {level}: {chains} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
         f"{cycles} shift cycles")
    with open(arguments.log, "w") as handle:
        handle.write("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
