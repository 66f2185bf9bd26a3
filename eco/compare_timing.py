#!/usr/bin/env python3
"""Setup slack of every endpoint with the kit's extraction rules against the scaled rules."""

import argparse
import csv
import re
import statistics
import sys

# Path classes by level: the macro instances, and what paths to and from them are called
LEVELS = {
    "aphidel_hs": (r"u_bank\d+", "spine to banks", "spine from banks", "head"),
    "tag_bank": (r"u_way\d+\.u_ram", "to SRAM", "from SRAM", "registers"),
}


def read_endpoints(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no endpoint")
    endpoints = {}
    for row in rows:
        try:
            row["slack_ps"] = float(row["slack_ps"])
        except (KeyError, TypeError, ValueError):
            raise ValueError(f"{path}: unreadable row {row}")
        # An endpoint can end paths of more than one group, and the worst one counts.
        known = endpoints.get(row["endpoint"])
        if known is None or row["slack_ps"] < known["slack_ps"]:
            endpoints[row["endpoint"]] = row
    return endpoints


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def path_class(row, level):
    macro, to_macro, from_macro, inside = LEVELS[level]
    start, end = instance(row["startpoint"]), instance(row["endpoint"])
    if start and re.fullmatch(macro, start):
        return from_macro
    if end and re.fullmatch(macro, end):
        return to_macro
    if start is None:
        return "from ports"
    if end is None:
        return "to ports"
    return inside


def summary(endpoints):
    slacks = [row["slack_ps"] for row in endpoints.values()]
    failing = [slack for slack in slacks if slack < 0]
    return min(slacks), sum(failing), len(failing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit")
    parser.add_argument("scaled")
    parser.add_argument("--level", choices=sorted(LEVELS), help="default: from the file name")
    parser.add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args()

    level = arguments.level or next((name for name in LEVELS if name in arguments.kit), None)
    try:
        if level is None:
            raise ValueError(f"no level in {arguments.kit}")
        kit = read_endpoints(arguments.kit)
        scaled = read_endpoints(arguments.scaled)
        if kit.keys() != scaled.keys():
            only_kit = sorted(kit.keys() - scaled.keys())
            only_scaled = sorted(scaled.keys() - kit.keys())
            raise ValueError(f"endpoints differ: {len(only_kit)} only with the kit's rules {only_kit[:3]}, "
                             f"{len(only_scaled)} only with the scaled rules {only_scaled[:3]}")
    except (OSError, ValueError) as error:
        print(f"FAIL compare_timing {error}")
        return 1

    print(f"{level}: setup slack at SS, kit rules against scaled rules (ps)")
    print()
    kit_summary, scaled_summary = summary(kit), summary(scaled)
    print(f"{'':24s} {'kit':>10s} {'scaled':>10s} {'change':>10s}")
    for index, name in enumerate(("worst slack", "total negative slack", "failing endpoints")):
        before, after = kit_summary[index], scaled_summary[index]
        if index == 2:
            print(f"{name:24s} {before:10d} {after:10d} {after - before:+10d}")
        else:
            print(f"{name:24s} {before:10.1f} {after:10.1f} {after - before:+10.1f}")
    print(f"{'endpoints':24s} {len(kit):10d} {len(scaled):10d}")
    print()

    # By class
    groups = {}
    for name, row in kit.items():
        groups.setdefault(path_class(row, level), []).append(name)
    print(f"{'class':18s} {'endpoints':>9s} {'worst kit':>10s} {'scaled':>8s} {'change':>8s} "
          f"{'median loss':>12s} {'largest loss':>13s} {'failing':>8s}")
    for group in sorted(groups, key=lambda group: min(kit[name]["slack_ps"] for name in groups[group])):
        names = groups[group]
        losses = [kit[name]["slack_ps"] - scaled[name]["slack_ps"] for name in names]
        worst_kit = min(kit[name]["slack_ps"] for name in names)
        worst_scaled = min(scaled[name]["slack_ps"] for name in names)
        failing = sum(1 for name in names if scaled[name]["slack_ps"] < 0)
        print(f"{group:18s} {len(names):9d} {worst_kit:10.1f} {worst_scaled:8.1f} {worst_scaled - worst_kit:+8.1f} "
              f"{statistics.median(losses):12.1f} {max(losses):13.1f} {failing:8d}")
    print()

    # Worst endpoints with each set of rules
    for title, order in (("kit rules", kit), ("scaled rules", scaled)):
        print(f"{arguments.worst} worst endpoints with the {title}")
        print(f"{'kit':>7s} {'scaled':>7s} {'change':>7s}  {'class':16s} startpoint -> endpoint")
        for name in sorted(order, key=lambda name: order[name]["slack_ps"])[:arguments.worst]:
            before, after = kit[name]["slack_ps"], scaled[name]["slack_ps"]
            print(f"{before:7.1f} {after:7.1f} {after - before:+7.1f}  {path_class(kit[name], level):16s} "
                  f"{kit[name]['startpoint']} -> {name}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
