#!/usr/bin/env python3
"""Judges a run of the third review's latency cases against the listed misses."""

import re
import sys

CASE = re.compile(r"^case (\S+)$")
MEASURED = re.compile(r"^(REVIEW_\w+) (.+): latency (\d+ cycles|over 64 cycles), specification \d+, required \d+$")
VERDICT = re.compile(r"^(REVIEW_\w+) (.+): (MISS|pass)$")
BOUND_ERROR = re.compile(r"^ERROR cycle \d+: #\d+ .*: first request in cycle")
SUMMARY = re.compile(r"^ERROR cycle \d+: (\d+) of the cases miss the specification: (.*)$")
ANY_ERROR = re.compile(r"ERROR|%Error|BENCH FAIL|Assertion")
UPDATE = "update tests/cases/review_latency.txt and signoff/pending"


def read_misses(path):
    misses = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) < 3 or not words[-1].isdigit():
                sys.exit(f"REVIEW FAIL: {path} line {number} is not a case, a round and a figure")
            misses[(words[0], " ".join(words[1:-1]))] = int(words[-1])
    if not misses:
        sys.exit(f"REVIEW FAIL: {path} lists no miss")
    return misses


def judge(log_path, misses, cases, status):
    problems = []
    seen_cases = []
    measured = {}
    verdicts = {}
    summary = None
    bound_error = None
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]

    for line in lines:
        if match := CASE.match(line):
            seen_cases.append(match.group(1))
        elif match := MEASURED.match(line):
            figure = match.group(3)
            measured[(match.group(1), match.group(2))] = int(figure.split()[0]) if figure[0].isdigit() else None
        elif match := VERDICT.match(line):
            key = (match.group(1), match.group(2))
            verdicts[key] = match.group(3)
            if bound_error and match.group(3) != "MISS":
                problems.append(f"unexpected error before a passing round: {bound_error}")
            bound_error = None
        elif "did not drive its scenario" in line:
            problems.append(f"scenario not driven: {line}")
        elif BOUND_ERROR.match(line):
            bound_error = line
        elif match := SUMMARY.match(line):
            summary = match.group(2)
        elif line.startswith("BENCH PASS"):
            problems.append(f"the run passes, so no case misses any more; {UPDATE}")
        elif line == "BENCH FAIL" or line.startswith("Aborting"):
            continue
        elif "%Error" in line and summary and (summary in line or line.endswith("Verilog $stop")):
            continue
        elif ANY_ERROR.search(line):
            problems.append(f"unexpected error: {line}")

    # Simulator
    if status >= 124:
        problems.append(f"the simulation ended with status {status} (time-out or crash)")
    missing = [case for case in cases if case not in seen_cases]
    if missing:
        problems.append(f"cases not reached: {', '.join(missing)}")

    # Listed misses
    for (label, round_name), listed in misses.items():
        name = f"{label} {round_name}"
        if (label, round_name) not in verdicts:
            problems.append(f"{name}: no verdict in the log")
        elif verdicts[(label, round_name)] == "pass":
            problems.append(f"{name} no longer misses (listed at {listed} cycles); {UPDATE}")
        elif measured.get((label, round_name)) != listed:
            figure = measured.get((label, round_name))
            figure = "over 64" if figure is None else figure
            problems.append(f"{name} misses at {figure} cycles, listed at {listed}; {UPDATE}")
    for (label, round_name), verdict in verdicts.items():
        if verdict == "MISS" and (label, round_name) not in misses:
            problems.append(f"{label} {round_name} misses and is not listed")

    # The run's own list of misses
    expected = "; ".join(f"{label} {round_name} at {listed} cycles" for (label, round_name), listed in misses.items())
    if summary is None:
        problems.append("the run did not print its list of misses")
    elif summary != expected and not problems:
        problems.append(f"the run lists its misses as '{summary}'")
    return problems


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: review_latency.py LOG MISSES CASES STATUS")
    log_path, misses_path, cases, status = sys.argv[1:]
    misses = read_misses(misses_path)
    problems = judge(log_path, misses, cases.split(","), int(status))
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"REVIEW FAIL: {len(problems)} of the checks on {log_path} failed")
        sys.exit(1)
    figures = ", ".join(f"{label} {listed}" for (label, _), listed in misses.items())
    print(f"REVIEW PASS: {len(misses)} listed misses seen with their figures ({figures} cycles)")


if __name__ == "__main__":
    main()
