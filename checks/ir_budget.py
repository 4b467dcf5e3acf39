"""Static IR drop of the top and the partitions, added up per rail against the block's budget.

Run as: python3 checks/ir_budget.py [--report LEVEL=report.json ...]
"""

import argparse
import json
import os
import re
import sys

REPO_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BLOCK_LIMIT = 3.0
SHARES = {"dfd_top": 2.5, "dfd_slice": 0.5, "dfd_selector": 0.5}
PARTITIONS = ("dfd_slice", "dfd_selector")

# Text of an ir item, such as "0.31254 % (at most 0.5), 2.19 mV at u_core.u_reg (40.1, 12.3)"
DROP_TEXT = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at ")


class Unreadable(Exception):
    pass


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: '{text}' is not a number")


def read_drops(level, path):
    """Drop per rail as {rail: (percent, millivolts, limit applied by sign-off)}."""
    if not os.path.isfile(path):
        raise Unreadable(f"no sign-off report {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if report.get("name") != level:
        raise Unreadable(f"{path} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Unreadable(f"{path} has no ir check (verdict {report.get('verdict')})")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name.split("/", 1)[1]
        text = item.get("text", "")
        match = DROP_TEXT.match(text)
        if item.get("status") == "error" or match is None:
            raise Unreadable(f"{path}: no drop for {rail} ({text})")
        percent, applied, millivolts = (number(value, path) for value in match.groups())
        drops[rail] = (percent, millivolts, applied)
    if not drops:
        raise Unreadable(f"{path}: the ir check has no drop per rail ({check.get('status')})")

    # The check's own figure is the worst rail, so it must agree with the items
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    worst = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(worst, (int, float)):
        raise Unreadable(f"{path}: the ir check has no figure ir_drop_pct")
    if abs(worst - max(drop[0] for drop in drops.values())) > 1e-3 * max(worst, 1e-3):
        raise Unreadable(f"{path}: ir_drop_pct {worst} is not the worst rail's drop")
    print(f"{level}: {path}, verdict {report.get('verdict')}, ir {check.get('status')}")
    return drops


def parse_arguments():
    parser = argparse.ArgumentParser(description="IR drop budget shared between the levels")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="sign-off report of a level (default build/signoff/LEVEL/report.json)")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    paths = {level: os.path.join(REPO_DIR, "build", "signoff", level, "report.json") for level in SHARES}
    for entry in arguments.report:
        level, _, path = entry.partition("=")
        if level not in SHARES or not path:
            print(f"ERROR --report {entry}: expected one of {', '.join(SHARES)} and a path")
            sys.exit(2)
        paths[level] = path

    try:
        drops = {level: read_drops(level, path) for level, path in paths.items()}
        rails = sorted(drops["dfd_top"])
        for level, found in drops.items():
            if sorted(found) != rails:
                raise Unreadable(f"{level} has rails {', '.join(sorted(found))}, the top {', '.join(rails)}")
    except Unreadable as error:
        print(f"ERROR {error}")
        print("IR BUDGET FAIL: a drop could not be read")
        sys.exit(2)

    rows = []
    for rail in rails:
        for level, share in SHARES.items():
            percent, millivolts, applied = drops[level][rail]
            # Sign-off judges each level by its own limit, and that limit must be the level's share
            if applied != share:
                rows.append((rail, level, f"{percent:.3f} %", f"sign-off limit {applied:g} %, share {share:g} %", False))
            rows.append((rail, level, f"{percent:.3f} % ({millivolts:.3g} mV)", f"at most {share:g} %", percent <= share))
        worst = max(PARTITIONS, key=lambda level: drops[level][rail][0])
        total = drops["dfd_top"][rail][0] + drops[worst][rail][0]
        rows.append((rail, f"dfd_top + {worst}", f"{total:.3f} %", f"at most {BLOCK_LIMIT:g} %", total <= BLOCK_LIMIT))

    header = ("rail", "level", "drop", "limit", "result")
    table = [header] + [row[:4] + ("pass" if row[4] else "MISS",) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    misses = sum(1 for row in rows if not row[4])
    print(f"IR BUDGET {'FAIL' if misses else 'PASS'}: {misses} misses")
    sys.exit(1 if misses else 0)


main()
