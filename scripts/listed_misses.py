#!/usr/bin/env python3
"""Reads the log of an own check that prints one 'PASS NAME: ...' or 'FAIL NAME: ...' line per target
and a last line 'N passed, M failed', and passes it when every FAIL line is a listed miss: a row
'CHECK:NAME' in the open-items list whose reason holds the failing figure as the log gives it (the
detail up to its first ' (' or ','). A changed figure, an unlisted target, a listed target that now
passes, a count that disagrees with the lines, or a log without its last line fails.

usage: listed_misses.py CHECK LOG EXIT_STATUS [PENDING]   (PENDING is signoff/pending by default)
"""
import re
import sys


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__.strip().splitlines()[-1])
        return 2
    check, log_file, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
    pending_file = sys.argv[4] if len(sys.argv) == 5 else "signoff/pending"

    try:
        lines = open(log_file).read().splitlines()
    except OSError as error:
        print(f"{check}: FAIL, no log ({error})")
        return 1
    try:
        pending_lines = open(pending_file).read().splitlines()
    except OSError as error:
        print(f"{check}: FAIL, no open-items list ({error})")
        return 1

    # rows of this check in the open-items list: key, then the reason
    listed = {}
    for row in pending_lines:
        parts = row.split(None, 1)
        if parts and parts[0].startswith(check + ":"):
            listed[parts[0][len(check) + 1:]] = parts[1] if len(parts) > 1 else ""

    passed = [m.group(1) for m in (re.match(r"PASS (\S+): ", l) for l in lines) if m]
    failed = [(m.group(1), m.group(2)) for m in (re.match(r"FAIL (\S+): (.*)", l) for l in lines) if m]
    summary = [m for m in (re.fullmatch(r"(\d+) passed, (\d+) failed", l.strip()) for l in lines) if m]
    if not summary:
        print(f"{check}: FAIL, the log has no summary line (exit {status})")
        return 1
    count_passed, count_failed = int(summary[-1].group(1)), int(summary[-1].group(2))
    if count_passed != len(passed) or count_failed != len(failed) or count_passed == 0:
        print(f"{check}: FAIL, the summary ({count_passed} passed, {count_failed} failed) disagrees with "
              f"the lines ({len(passed)} PASS, {len(failed)} FAIL)")
        return 1
    if (status == 0) != (count_failed == 0):
        print(f"{check}: FAIL, exit {status} with {count_failed} failed")
        return 1

    problems = []
    accepted = 0
    for name, detail in failed:
        figure = re.split(r" \(|,", detail, maxsplit=1)[0].strip()
        if name not in listed:
            problems.append(f"FAIL {name}: {detail} (not in {pending_file})")
        elif figure not in listed[name]:
            problems.append(f"FAIL {name}: {figure}, where {pending_file} lists another figure")
        else:
            accepted += 1
            print(f"LISTED {name}: {detail} ({pending_file}, row {check}:{name})")
    reported = {n for n, _ in failed}
    for name in sorted(set(listed) - reported):
        why = "passes now; remove the row" if name in passed else "not reported by the check"
        problems.append(f"FAIL {name}: listed in {pending_file} but {why}")
    for problem in problems:
        print(problem)
    if problems:
        print(f"{check}: FAIL, {len(problems)} failed targets unlisted, changed or stale")
        return 1
    print(f"{check}: PASS, {len(passed)} passed, {accepted} listed misses")
    return 0

if __name__ == "__main__":
    sys.exit(main())
