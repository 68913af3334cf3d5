#!/usr/bin/env python3
"""One line per round of a tier reset sweep: its offset, its errors, and the timing checks that failed
in the first 40 ns after the pin fell."""

import argparse
import re
import sys

ROUND = re.compile(r"^\[(?P<end>[\d.]+) ns\] (?P<tier>ft|st) reset (?P<step>\d+) of (?P<steps>\d+) at (?P<fall>[\d.]+) ns, "
                   r"(?P<offset>[\d.]+) ns after the edge, (?P<hold>[^:]+): .*?, (?P<errors>\d+) errors$")
ERROR = re.compile(r"^\[[\d.]+ ns\] ERROR (.*)$")
WINDOW_NS = 40.0
SCOPE = "pme_tier_reset_tb.bench.dut."


def register(instance):
    name = instance[len(SCOPE):] if instance.startswith(SCOPE) else instance
    return re.sub(r"(\[\d+\])?\$.*$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("violations")
    arguments = parser.parse_args()

    rounds = []
    errors = []
    with open(arguments.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = ERROR.match(line)
            if match:
                errors.append(match.group(1))
                continue
            match = ROUND.match(line)
            if match:
                rounds.append((match, errors))
                errors = []
    if not rounds:
        print("sweep summary: FAIL, no round lines in the log")
        return 1

    checks = []
    with open(arguments.violations) as handle:
        header = handle.readline().split()
        if header[:4] != ["t", "instance", "cell", "check"]:
            print("sweep summary: FAIL, the timing check report has no header")
            return 1
        for line in handle:
            fields = line.split()
            if len(fields) < 4:
                print(f"sweep summary: FAIL, cannot read {line.strip()!r}")
                return 1
            checks.append((int(fields[0]) / 1000.0, register(fields[1]), fields[3]))

    failed = 0
    for match, round_errors in rounds:
        fall = float(match["fall"])
        names = sorted({f"{name} {check}" for time, name, check in checks if fall <= time < fall + WINDOW_NS})
        status = "FAIL" if int(match["errors"]) else "pass"
        failed += status == "FAIL"
        print(f"{status} {match['tier']} {int(match['step']):2d}/{match['steps']} offset {match['offset']} ns, "
              f"{match['hold']}: {match['errors']} errors"
              + (f"; first: {round_errors[0][:120]}" if round_errors else "")
              + (f"; timing checks: {', '.join(names[:6])}" + (" ..." if len(names) > 6 else "") if names else ""))
    print(f"sweep summary: {len(rounds) - failed} rounds passed, {failed} failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
