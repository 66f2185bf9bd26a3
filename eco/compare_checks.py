#!/usr/bin/env python3
"""Timing of the ECO's layout against the frozen one, each corner and mode, from check_timing.tcl's tables."""

import argparse
import csv
import sys

FIGURES = ["setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing",
           "slew_violations", "capacitance_violations", "unconstrained_endpoints"]


def read_table(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no row")
    table = {}
    for row in rows:
        missing = [name for name in ["corner", "mode"] + FIGURES if row.get(name) in (None, "")]
        if missing:
            raise ValueError(f"{path}: row {row.get('corner')} {row.get('mode')} lacks {' '.join(missing)}")
        try:
            table[(row["corner"], row["mode"])] = {name: float(row[name]) for name in FIGURES}
        except ValueError:
            raise ValueError(f"{path}: unreadable row {row}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    try:
        before = read_table(arguments.before)
        after = read_table(arguments.after)
        if before.keys() != after.keys():
            raise ValueError(f"corners and modes differ: {sorted(before)} against {sorted(after)}")
    except (OSError, ValueError) as error:
        print(f"FAIL compare_checks {error}")
        return 1

    # Table
    print(f"{'corner':6s} {'mode':5s} {'setup (ps)':>17s} {'hold (ps)':>15s} {'slew':>9s} {'capacitance':>11s}"
          f" {'unconstrained':>13s}")
    problems = []
    for key in before:
        old, new = before[key], after[key]
        print(f"{key[0]:6s} {key[1]:5s} {old['setup_wns']:8.1f} {new['setup_wns']:8.1f} "
              f"{old['hold_wns']:7.1f} {new['hold_wns']:7.1f} "
              f"{old['slew_violations']:4.0f} {new['slew_violations']:4.0f} "
              f"{old['capacitance_violations']:5.0f} {new['capacitance_violations']:5.0f} "
              f"{old['unconstrained_endpoints']:6.0f} {new['unconstrained_endpoints']:6.0f}")
        where = f"{key[0]} {key[1]}"
        if new["setup_wns"] < 0:
            problems.append(f"{where}: setup {new['setup_wns']:.1f} ps on {new['setup_failing']:.0f} endpoints")
        if new["hold_wns"] < 0:
            problems.append(f"{where}: hold {new['hold_wns']:.1f} ps on {new['hold_failing']:.0f} endpoints")
        if new["slew_violations"] > 0:
            problems.append(f"{where}: {new['slew_violations']:.0f} slew violations")
        if new["capacitance_violations"] > 0:
            problems.append(f"{where}: {new['capacitance_violations']:.0f} capacitance violations")
        if new["unconstrained_endpoints"] > old["unconstrained_endpoints"]:
            problems.append(f"{where}: {new['unconstrained_endpoints']:.0f} unconstrained endpoints, "
                            f"{old['unconstrained_endpoints']:.0f} before")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL compare_checks {len(problems)} misses after the ECO")
        return 1
    print("compare_checks: no setup, hold, slew or capacitance miss at any corner in any mode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
