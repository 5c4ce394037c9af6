#!/usr/bin/env python3
"""Clock trunk rule in a routed DEF"""

import argparse
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules = {}
    section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    if section:
        for name, body in re.findall(r"- (\S+)(.*?);", section.group(1), re.S):
            rules[name] = {layer: (int(width), int(spacing) if spacing else None)
                           for layer, width, spacing in
                           re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", body)}
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    return units, rules, re.split(r"\n\s*- ", nets)[1:]


def segment_lengths(body, units):
    """Length of each routed wire segment by layer and by rule (taper or the net's own)"""
    lengths = {}
    for layer, taper, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (\S+)( TAPER)? \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", body):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        length = (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
        key = (layer, "taper" if taper else "rule")
        lengths[key] = lengths.get(key, 0.0) + length
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rule", default="clock_trunk")
    parser.add_argument("--layers", default="M6,M7")
    args = parser.parse_args()
    layers = args.layers.split(",")

    # Read the rule and the nets that carry it
    print(f"trunk rule: reading {args.def_path}")
    units, rules, nets = read_def(args.def_path)
    failures = []
    if args.rule not in rules:
        print(f"trunk rule: FAIL: the DEF has no non-default rule {args.rule}")
        return 1
    for layer in layers:
        width, spacing = rules[args.rule].get(layer, (None, None))
        print(f"trunk rule: {args.rule} on {layer}: width {width}, spacing {spacing} (DEF units, {units} per um)")
        if spacing is None:
            failures.append(f"the rule gives no spacing on {layer}")
    trunk = [body for body in nets if f"+ NONDEFAULTRULE {args.rule}" in body]
    print(f"trunk rule: {len(trunk)} nets carry {args.rule}")
    if not trunk:
        failures.append("no net carries the rule")

    # Sum the trunk's wire on the rule's layers, under the rule and as taper
    totals = {}
    for body in trunk:
        name = body.split()[0]
        lengths = segment_lengths(body, units)
        for key, value in lengths.items():
            totals[key] = totals.get(key, 0.0) + value
        for layer in layers:
            taper = lengths.get((layer, "taper"), 0.0)
            if taper > 0.0:
                failures.append(f"{name} has {taper:.1f} um of taper on {layer}")
    for layer in layers:
        ruled = totals.get((layer, "rule"), 0.0)
        taper = totals.get((layer, "taper"), 0.0)
        print(f"trunk rule: {layer}: {ruled:.1f} um under the rule, {taper:.1f} um as taper")
    if sum(totals.get((layer, "rule"), 0.0) for layer in layers) == 0.0:
        failures.append("no trunk wire lies on the rule's layers under the rule")

    for failure in failures:
        print(f"trunk rule: FAIL: {failure}")
    print(f"trunk rule: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
