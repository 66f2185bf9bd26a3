#!/usr/bin/env python3
"""Static IR drop of the partition and the top added up, at most 3% of 0.63 V."""
import json
import re
import sys

LIMIT_MV = 0.03 * 630.0

reports = sys.argv[1:] or ["build/signoff/tag_bank/report.json", "build/signoff/aphidel_hs/report.json"]
if len(reports) != 2:
    print("FAIL ir_sum usage: scripts/ir_sum.py [PARTITION_REPORT TOP_REPORT]")
    sys.exit(1)


def worst_drop(path):
    """Worst drop in mV over the supply nets of one level, or the reason there is none."""
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        return None, f"no readable report {path} ({error})"
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail", "open"):
        return None, f"{path} has no IR check that ran"
    # A check's figures are objects with a value; the report's own are plain numbers.
    figures = {**report.get("figures", {}), **check.get("figures", {})}
    figures = {name: value.get("value") if isinstance(value, dict) else value
               for name, value in figures.items()}
    drops = [value for name, value in figures.items()
             if re.fullmatch(r"ir_drop_mv(_\w+)?", name) and isinstance(value, (int, float))]
    if not drops:
        return None, f"{path} gives no ir_drop_mv"
    return max(drops), f"{report.get('name', path)} {max(drops):.2f} mV (its own check: {check['status']})"


levels = [worst_drop(path) for path in reports]
for drop, text in levels:
    if drop is not None:
        print(text)
missing = [text for drop, text in levels if drop is None]
if missing:
    print("FAIL ir_sum " + "; ".join(missing))
    sys.exit(1)

total = sum(drop for drop, text in levels)
line = f"partition {levels[0][0]:.2f} mV + top {levels[1][0]:.2f} mV = {total:.2f} mV " \
       f"({100 * total / 630:.2f}% of 0.63 V), at most {LIMIT_MV:.1f} mV"
if total > LIMIT_MV:
    print("FAIL ir_sum " + line)
    sys.exit(1)
print("pass ir_sum " + line)
