#!/usr/bin/env python3
# Fails on a signal pin of a Liberty view that has no arc against one of the view's clock pins
import argparse
import re
import sys

SUPPLIES = {"VDD", "VSS"}
CHECKS = re.compile(r"(setup|hold|recovery|removal)_(rising|falling)$")
EDGES = {"rising_edge", "falling_edge"}
HEADER = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
STRING = re.compile(r'"[^"]*"')


class Group:
    def __init__(self, kind, name, parent):
        self.kind = kind
        self.name = name
        self.parent = parent
        self.attributes = {}
        self.children = []


def parse(path):
    root = Group("file", path, None)
    current = root
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
    for number, line in enumerate(text.splitlines(), 1):
        # Braces inside quoted strings are no group bounds.
        masked = STRING.sub(lambda match: match.group(0).replace("{", " ").replace("}", " "), line)
        position = 0
        while True:
            header = HEADER.search(masked, position)
            brace = min((index for index in (masked.find("{", position), masked.find("}", position)) if index >= 0),
                        default=-1)
            if brace < 0:
                break
            if masked[brace] == "}":
                if current is root:
                    raise ValueError(f"line {number}: '}}' closes no group")
                current = current.parent
            elif header and header.end() - 1 == brace:
                group = Group(header.group(1), header.group(2), current)
                current.children.append(group)
                current = group
            else:
                raise ValueError(f"line {number}: '{{' opens no named group")
            position = brace + 1
        attribute = ATTRIBUTE.match(masked)
        if attribute and "{" not in masked and "}" not in masked:
            current.attributes[attribute.group(1)] = attribute.group(2)
    if current is not root:
        raise ValueError(f"group {current.kind}({current.name}) is not closed (truncated file?)")
    return root


def cell_pins(cell):
    """(pin, direction) for every pin and every bus without member pins."""
    found = []
    for group in cell.children:
        if group.kind == "bus":
            members = [child for child in group.children if child.kind == "pin"] or [group]
        elif group.kind == "pin":
            members = [group]
        else:
            continue
        found += [(pin, pin.attributes.get("direction", group.attributes.get("direction", ""))) for pin in members]
    return found


def clocked(pin, direction, clocks):
    """Whether an input has a setup or hold check, or an output a clock-to-output arc, against a clock pin."""
    for timing in pin.children:
        if timing.kind != "timing" or not set(timing.attributes.get("related_pin", "").split()) & clocks:
            continue
        kind = timing.attributes.get("timing_type", "")
        if direction in ("input", "inout") and CHECKS.match(kind):
            return True
        if direction in ("output", "inout") and kind in EDGES:
            return True
    return False


# Ports without a path
# An input that nothing loads and an output driven by a tie cell alone have no arc to give, so the
# netlist that goes with the view decides whether a pin without arcs is one of them.
def netlist_modules(path):
    """{module: (ports, uses)}, uses giving for each net whether each of its connections is a constant."""
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?;(.*?)\bendmodule\b", text, re.S):
        ports = set()
        uses = {}
        for statement in body.split(";"):
            declaration = re.match(r"\s*(?:input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+?)\s*$",
                                   statement, re.S)
            if declaration:
                first, last, names = declaration.groups()
                for port in re.split(r"\s*,\s*", names):
                    if first is None:
                        ports.add(port)
                    else:
                        low, high = sorted((int(first), int(last)))
                        ports.update(f"{port}[{bit}]" for bit in range(low, high + 1))
                continue
            assign = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, re.S)
            if assign:
                target, source = (side.lstrip("\\").strip() for side in assign.groups())
                constant = re.fullmatch(r"\d*'[bh][01]+", source) is not None
                uses.setdefault(target, []).append(constant)
                uses.setdefault(source, []).append(constant)
                continue
            instance = re.match(r"\s*(\S+)\s+(?:\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if instance:
                tie = instance.group(1).startswith("TIE")
                for net in re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", instance.group(2)):
                    uses.setdefault(net.lstrip("\\").strip(), []).append(tie)
        modules[name] = (ports, uses)
    if not modules:
        raise ValueError("no module")
    return modules


def check(path, modules):
    """The line to print, and whether the view passed."""
    try:
        root = parse(path)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        return f"FAIL {path}: could not read the view: {error}", False
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        return f"FAIL {path}: {len(libraries)} library groups, expected 1", False
    cells = [group for group in libraries[0].children if group.kind == "cell"]
    if not cells:
        return f"FAIL {path}: no cell", False
    problems = []
    counts = []
    for cell in cells:
        if modules is not None and cell.name not in modules:
            problems.append(f"cell {cell.name} is no module of the netlist")
            continue
        ports, uses = modules[cell.name] if modules is not None else (set(), {})
        pins = cell_pins(cell)
        clocks = {pin.name for pin, direction in pins if pin.attributes.get("clock") == "true"}
        signals = [(pin, direction) for pin, direction in pins if pin.name not in clocks | SUPPLIES]
        bare = []
        unloaded = []
        tied = []
        for pin, direction in signals:
            if clocked(pin, direction, clocks):
                continue
            timed = any(child.kind == "timing" for child in pin.children)
            if not timed and pin.name in ports and direction == "input" and not uses.get(pin.name):
                unloaded.append(pin.name)
            elif not timed and pin.name in ports and direction == "output" and uses.get(pin.name) \
                    and all(uses[pin.name]):
                tied.append(pin.name)
            else:
                bare.append(pin.name)
        if not clocks:
            problems.append(f"cell {cell.name} has no clock pin")
        if not signals:
            problems.append(f"cell {cell.name} has no signal pin")
        if bare:
            problems.append(f"cell {cell.name}: {len(bare)} of {len(signals)} signal pins without a setup or hold "
                            "check (input) or clock-to-output arc (output): " + " ".join(bare))
        count = f"{cell.name} {len(signals) - len(unloaded) - len(tied)} signal pins with their arcs"
        if unloaded:
            count += f", {len(unloaded)} inputs without a load: " + " ".join(unloaded)
        if tied:
            count += f", {len(tied)} outputs driven by a tie cell: " + " ".join(tied)
        counts.append(count)
    if problems:
        return f"FAIL {path}: " + "; ".join(problems), False
    return f"PASS {path}: " + "; ".join(counts), True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="the views' Verilog netlist, whose unloaded inputs and tied outputs "
                        "may go without arcs")
    parser.add_argument("views", nargs="*")
    arguments = parser.parse_args()
    if not arguments.views:
        print("liberty arcs: FAIL, no view given")
        return 1
    modules = None
    if arguments.netlist:
        try:
            modules = netlist_modules(arguments.netlist)
        except (OSError, UnicodeDecodeError, ValueError) as error:
            print(f"liberty arcs: FAIL, could not read the netlist {arguments.netlist}: {error}")
            return 1
    failed = 0
    for path in arguments.views:
        line, passed = check(path, modules)
        print(f"liberty arcs: {line}")
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
