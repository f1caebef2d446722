#!/usr/bin/env python3
# Own-check misses against the pending list
#
# A bound of check-clocks or check-hold-buffers that stays missed after
# three attempts has a row in signoff/pending under its own key
# (NAME/check-clocks/insertion_delay, NAME/check-hold-buffers/sram, with *
# allowed as NAME). The keys hold no colon, because sign-off reads a key
# with a colon as one of its own checks. This reads the logs of one check
# for one design and passes only when every log ends in the check's PASS
# line or its count of missed bounds, every MISS line has such a row, the
# only FAIL line is that count, and every row for this design and check
# still has a miss under it. A log that ends otherwise comes from a run
# that stopped without a verdict, and fails whatever the list holds.

import argparse
import fnmatch
import sys
from pathlib import Path

NAME = "pending_misses"

KEYS = {
    "check_clocks": [
        ("insertion delay", "check-clocks/insertion_delay"),
        ("clk skew", "check-clocks/skew"),
        ("line SRAM", "check-clocks/sram_lead"),
        ("clock gate enable", "check-clocks/gate_enable"),
    ],
    "count_hold_buffers": [
        ("on line SRAM pins", "check-hold-buffers/sram"),
        ("hold buffers, over the limit", "check-hold-buffers/total"),
    ],
}
SUMMARY = {
    "check_clocks": "clock bounds missed",
    "count_hold_buffers": "hold buffer limits missed",
}


def read_rows(path):
    rows = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


def verdict(check, lines):
    """The log's last line if it is the check's verdict, else None"""
    last = next((line for line in reversed(lines) if line.strip()), "")
    if last == f"{check}: PASS":
        return last
    if last.startswith(f"{check}: FAIL") and SUMMARY[check] in last:
        return last
    return None


def main():
    parser = argparse.ArgumentParser(description="Own-check misses against the pending list")
    parser.add_argument("--check", required=True, choices=sorted(KEYS))
    parser.add_argument("--design", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--log", nargs="+", required=True)
    arguments = parser.parse_args()
    check = arguments.check

    path = Path(arguments.pending)
    if not path.is_file():
        print(f"{NAME}: FAIL cannot read {path}", flush=True)
        return 1
    rows = read_rows(path)

    # Read each log and its misses
    status = 0
    missed = {}
    for log in arguments.log:
        try:
            lines = Path(log).read_text().splitlines()
        except OSError:
            print(f"{NAME}: FAIL cannot read {log}", flush=True)
            return 1
        if verdict(check, lines) is None:
            last = next((line for line in reversed(lines) if line.strip()), "(empty log)")
            print(f"{NAME}: FAIL {log}: the run stopped without a verdict; last line: {last}", flush=True)
            status = 1
        for line in lines:
            if line.startswith(f"{check}: FAIL"):
                if SUMMARY[check] not in line:
                    print(f"{NAME}: FAIL the check failed on more than a bound: {line}", flush=True)
                    status = 1
                continue
            if not line.startswith(f"{check}: MISS"):
                continue
            key = next((key for text, key in KEYS[check] if text in line), None)
            if key is None:
                print(f"{NAME}: FAIL a miss of no known bound: {line}", flush=True)
                status = 1
                continue
            missed.setdefault(key, line)

    # Match the misses with the rows
    for key, line in sorted(missed.items()):
        matches = [row for row in rows if fnmatch.fnmatchcase(f"{arguments.design}/{key}", row)]
        if matches:
            print(f"{NAME}: PENDING {matches[0]}: {line.split(': MISS ', 1)[1]} ({rows[matches[0]]})", flush=True)
        else:
            print(f"{NAME}: FAIL {arguments.design}/{key} is missed and has no pending row", flush=True)
            status = 1
    prefix = KEYS[check][0][1].split("/")[0]
    for row in rows:
        row_name, _, row_key = row.partition("/")
        if row_key.startswith(prefix) and fnmatch.fnmatchcase(arguments.design, row_name) \
                and row_key not in missed and "*" not in row_name:
            print(f"{NAME}: FAIL pending row {row} has no miss under it; remove it", flush=True)
            status = 1
    if status == 0:
        print(f"{NAME}: {arguments.design} {check}: every miss is on the pending list", flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
