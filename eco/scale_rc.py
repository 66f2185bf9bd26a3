#!/usr/bin/env python3
"""Scaled copies of the platform's layer RC estimates and of its OpenRCX extraction rules."""

import argparse
import math
import os
import re
import sys

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
CAPACITANCE_TABLES = {"OVER", "UNDER", "OVERUNDER", "DIAGUNDER"}


class RuleError(Exception):
    pass


def routing_layers(tech_lef):
    layers = []
    current = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                current = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and current and current not in layers:
                layers.append(current)
            elif len(words) >= 2 and words[0] == "END" and words[1] == current:
                current = None
    if not layers:
        raise RuleError(f"{tech_lef}: no routing layer")
    return layers


def parse_scale(items):
    scale = {}
    for item in items:
        match = re.fullmatch(r"(\w+)=(" + NUMBER + ")", item)
        if not match:
            raise RuleError(f"scale '{item}' is not LAYER=FACTOR")
        factor = float(match.group(2))
        if not 0.5 < factor < 2.0:
            raise RuleError(f"scale factor {factor} for {match.group(1)} out of range")
        scale[match.group(1)] = factor
    if not scale:
        raise RuleError("no scale factor given")
    return scale


def format_number(value):
    return f"{value:.6g}"


# Layer estimates
def scale_set_rc(text, scale, layers):
    lines = []
    seen = set()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            lines.append(line)
            continue
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            raise RuleError(f"setRC line {number}: unknown command '{words[0]}'")
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layer = options["-layer"]
            if layer not in layers:
                raise RuleError(f"setRC line {number}: unknown layer {layer}")
            if "-capacitance" not in options:
                raise RuleError(f"setRC line {number}: no capacitance for {layer}")
            if layer in scale:
                value = float(options["-capacitance"]) * scale[layer]
                line = re.sub(r"(-capacitance\s+)" + NUMBER, lambda m: m.group(1) + format_number(value), line)
                seen.add(layer)
        lines.append(line)
    missing = sorted(set(scale) - seen)
    if missing:
        raise RuleError(f"setRC has no set_layer_rc for {' '.join(missing)}")
    return "\n".join(lines) + "\n"


# Extraction rules
# A table row is distance, coupling, fringe (ground) and resistance. The capacitance columns of a
# layer's OVER, UNDER, OVERUNDER and DIAGUNDER tables are scaled. RESOVER tables hold two
# distances and a resistance and stay as they are.
def scale_rules(text, scale, layers):
    level = {name: index for index, name in enumerate(layers, 1)}
    factor_by_level = {level[name]: factor for name, factor in scale.items()}
    out = []
    metal = None
    table = None
    rows_expected = None
    rows = 0
    layer_count = None
    scaled_rows = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        where = f"rules line {number}"
        if rows_expected is not None:
            if words[:2] == ["END", "DIST"]:
                if rows != rows_expected:
                    raise RuleError(f"{where}: {rows} rows where DIST count is {rows_expected}")
                rows_expected = None
                out.append(line)
                continue
            if len(words) != 4 or not all(re.fullmatch(NUMBER, word) for word in words):
                raise RuleError(f"{where}: not a table row: '{line.strip()}'")
            rows += 1
            factor = factor_by_level.get(metal, 1.0)
            if table in CAPACITANCE_TABLES and factor != 1.0:
                values = [float(word) for word in words]
                words = [words[0], format_number(values[1] * factor), format_number(values[2] * factor), words[3]]
                line = " ".join(words)
                scaled_rows[metal] = scaled_rows.get(metal, 0) + 1
            out.append(line)
            continue
        if not words:
            out.append(line)
            continue
        if words[0] == "LayerCount":
            layer_count = int(words[1])
            if layer_count != len(layers):
                raise RuleError(f"{where}: LayerCount {layer_count}, the technology has {len(layers)} routing layers")
        elif words[0] == "Metal":
            if len(words) < 3 or not words[1].isdigit():
                raise RuleError(f"{where}: '{line.strip()}'")
            metal = int(words[1])
            if not 1 <= metal <= len(layers):
                raise RuleError(f"{where}: metal {metal} beyond the technology's {len(layers)} routing layers")
            table = words[2]
            if table not in CAPACITANCE_TABLES | {"RESOVER"}:
                raise RuleError(f"{where}: unknown table {table}")
        elif words[0] == "DIST":
            match = re.fullmatch(r"DIST count (\d+) width (" + NUMBER + ")", " ".join(words))
            if not match or metal is None:
                raise RuleError(f"{where}: '{line.strip()}'")
            rows_expected = int(match.group(1))
            rows = 0
        elif words[0] == "WIDTH" or words[0] == "END" or line.startswith("Extraction Rules") \
                or words[0] in ("DIAGMODEL", "DensityRate", "DensityModel"):
            pass
        else:
            raise RuleError(f"{where}: unknown line '{line.strip()}'")
        out.append(line)
    if rows_expected is not None:
        raise RuleError("rules end inside a table")
    if layer_count is None:
        raise RuleError("rules have no LayerCount")
    for name, factor in scale.items():
        if factor != 1.0 and not scaled_rows.get(level[name]):
            raise RuleError(f"rules have no capacitance rows for {name}")
    return "\n".join(out) + "\n", scaled_rows


# Row by row against the kit's file
def check_rules(original, scaled, scale, layers):
    factor_by_level = {index: scale.get(name, 1.0) for index, name in enumerate(layers, 1)}
    metal = table = None
    worst = 0.0
    for number, (before, after) in enumerate(zip(original.splitlines(), scaled.splitlines()), 1):
        words_before, words_after = before.split(), after.split()
        if words_before[:1] == ["Metal"]:
            metal, table = int(words_before[1]), words_before[2]
        if len(words_before) != 4 or not all(re.fullmatch(NUMBER, word) for word in words_before):
            if before != after:
                raise RuleError(f"check: line {number} changed")
            continue
        values_before = [float(word) for word in words_before]
        values_after = [float(word) for word in words_after]
        for column, (value_before, value_after) in enumerate(zip(values_before, values_after)):
            factor = factor_by_level[metal] if table in CAPACITANCE_TABLES and column in (1, 2) else 1.0
            expected = value_before * factor
            if not math.isclose(value_after, expected, rel_tol=1e-5, abs_tol=1e-30):
                raise RuleError(f"check: line {number} column {column + 1} is {value_after}, expected {expected}")
            if value_before:
                worst = max(worst, abs(value_after / value_before - factor))
    if len(original.splitlines()) != len(scaled.splitlines()):
        raise RuleError("check: line counts differ")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True, help="folder for the scaled copies")
    parser.add_argument("scale", nargs="*", help="LAYER=FACTOR on wire capacitance")
    arguments = parser.parse_args()

    try:
        layers = routing_layers(arguments.tech_lef)
        scale = parse_scale(arguments.scale)
        unknown = sorted(set(scale) - set(layers))
        if unknown:
            raise RuleError(f"unknown layer {' '.join(unknown)} (routing layers {' '.join(layers)})")

        with open(arguments.set_rc) as file:
            set_rc = file.read()
        with open(arguments.rules) as file:
            rules = file.read()
        set_rc_scaled = scale_set_rc(set_rc, scale, layers)
        rules_scaled, scaled_rows = scale_rules(rules, scale, layers)
        worst = check_rules(rules, rules_scaled, scale, layers)
    except (RuleError, OSError, ValueError) as error:
        print(f"FAIL scale_rc {error}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    outputs = {os.path.basename(arguments.set_rc): set_rc_scaled, os.path.basename(arguments.rules): rules_scaled}
    for name, text in outputs.items():
        path = os.path.join(arguments.out, name)
        with open(path + ".new", "w") as file:
            file.write(text)
        os.replace(path + ".new", path)

    print("Wire capacitance scaled, from " + arguments.set_rc + " and " + arguments.rules)
    for index, layer in enumerate(layers, 1):
        factor = scale.get(layer, 1.0)
        print(f"  {layer:4s} x{factor:.3f}  {scaled_rows.get(index, 0):4d} rule rows scaled")
    print(f"  largest deviation from the factor after rounding: {worst:.1e}")
    for name in outputs:
        print("wrote " + os.path.join(arguments.out, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
