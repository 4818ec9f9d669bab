#!/usr/bin/env python3
"""Judges a run of the third review's latency cases against their table."""

import re
import sys

CASE = re.compile(r"^case (\S+)$")
MEASURED = re.compile(r"^(REVIEW_\w+) (.+): latency (\d+ cycles|over 64 cycles), interface (\d+|none), "
                      r"required (\d+)$")
VERDICT = re.compile(r"^(REVIEW_\w+) (.+): (MISS|pass)$")
BOUND_ERROR = re.compile(r"^ERROR cycle \d+: #\d+ .*: first request in cycle")
SUMMARY = re.compile(r"^ERROR cycle \d+: (\d+) of the cases miss the specification: (.*)$")
ANY_ERROR = re.compile(r"ERROR|%Error|BENCH FAIL|Assertion")
UPDATE = "update tests/cases/review_latency.txt and signoff/pending"
REQUIRED = 7


def read_table(path):
    rounds = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) < 5 or not (words[-3] == "none" or words[-3].isdigit()) or not words[-2].isdigit() \
                    or words[-1] not in ("miss", "pass"):
                sys.exit(f"REVIEW FAIL: {path} line {number} is not a case, a round, the interface's figure "
                         "(or none), the cycles and a verdict")
            figure = None if words[-3] == "none" else int(words[-3])
            cycles = int(words[-2])
            over = cycles > REQUIRED or (figure is not None and cycles > figure)
            if over != (words[-1] == "miss"):
                sys.exit(f"REVIEW FAIL: {path} line {number}: {cycles} cycles against the interface's "
                         f"{words[-3]} and the required {REQUIRED} is not a {words[-1]}")
            rounds[(words[0], " ".join(words[1:-3]))] = (figure, cycles, words[-1] == "miss")
    if not rounds:
        sys.exit(f"REVIEW FAIL: {path} lists no round")
    return rounds


def judge(log_path, rounds, cases, status):
    problems = []
    seen_cases = []
    measured = {}
    figures = {}
    verdicts = {}
    summary = None
    passed = False
    bound_error = None
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]

    for line in lines:
        if match := CASE.match(line):
            seen_cases.append(match.group(1))
        elif match := MEASURED.match(line):
            key = (match.group(1), match.group(2))
            figure = match.group(3)
            measured[key] = int(figure.split()[0]) if figure[0].isdigit() else None
            figures[key] = None if match.group(4) == "none" else int(match.group(4))
            if int(match.group(5)) != REQUIRED:
                problems.append(f"{line}: the bench judges against {match.group(5)} cycles, not {REQUIRED}")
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
            passed = True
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

    # Listed rounds
    for (label, round_name), (figure, cycles, miss) in rounds.items():
        name = f"{label} {round_name}"
        key = (label, round_name)
        seen = measured.get(key)
        seen = "over 64" if seen is None else seen
        if key not in verdicts:
            problems.append(f"{name}: no verdict in the log")
            continue
        if figures.get(key) != figure:
            problems.append(f"{name} is judged against {figures.get(key) or 'no figure'}, "
                            f"listed against {figure or 'no figure'}")
        if verdicts[key] == "pass" and miss:
            problems.append(f"{name} no longer misses (listed at {cycles} cycles, now {seen}); {UPDATE}")
        elif verdicts[key] == "MISS" and not miss:
            problems.append(f"{name} misses at {seen} cycles, listed as passing at {cycles}; {UPDATE}")
        elif measured.get(key) != cycles:
            problems.append(f"{name} {'misses' if miss else 'passes'} at {seen} cycles, listed at {cycles}; {UPDATE}")
    for key, verdict in verdicts.items():
        if key not in rounds:
            problems.append(f"{key[0]} {key[1]} {'misses' if verdict == 'MISS' else 'passes'} and is not listed")

    # The run's own list of misses
    misses = [f"{label} {round_name} at {cycles} cycles"
              for (label, round_name), (_, cycles, miss) in rounds.items() if miss]
    if not misses:
        if not passed:
            problems.append("no round is listed as a miss, but the run does not pass")
    elif passed:
        problems.append(f"the run passes, so no round misses any more; {UPDATE}")
    elif summary is None:
        problems.append("the run did not print its list of misses")
    elif summary != "; ".join(misses) and not problems:
        problems.append(f"the run lists its misses as '{summary}'")
    return problems


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: review_latency.py LOG TABLE CASES STATUS")
    log_path, table_path, cases, status = sys.argv[1:]
    rounds = read_table(table_path)
    problems = judge(log_path, rounds, cases.split(","), int(status))
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"REVIEW FAIL: {len(problems)} of the checks on {log_path} failed")
        sys.exit(1)
    misses = ", ".join(f"{label} {cycles}" for (label, _), (_, cycles, miss) in rounds.items() if miss)
    print(f"REVIEW PASS: {len(rounds)} rounds at their listed figures, misses {misses or 'none'} (cycles)")


if __name__ == "__main__":
    main()
