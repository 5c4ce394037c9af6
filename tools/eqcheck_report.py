#!/usr/bin/env python3
"""Verdict of an equivalence report"""

import argparse
import json
import pathlib
import re
import sys

SHOWN = 8


def register_name(text, cell):
    """The net that a register cell of the reference drives, or the cell's own name."""
    match = re.search(r"\) %s \((.*?)\n  \);" % re.escape(cell), text, re.S)
    output = re.search(r"\.Q\((.*?)\)\s*$", match.group(1), re.M) if match else None
    if not output:
        return cell
    return output.group(1).strip().lstrip("\\").strip()


def points(report):
    compared = report["comparison"]["compare_points_compared"]
    counted = report.get("counted", {})
    return f"{compared} points ({counted.get('outputs_compared', '?')} output bits, " \
           f"{counted.get('box_pins_compared', '?')} memory pins)"


def judge_equal(name, report):
    comparison = report["comparison"]
    golden_points = report["designs"][0]["compare_points"]
    if report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0:
        print(f"{name}: FAIL: {report['verdict']} (exit {report['exit_code']}) {report.get('why', '')}".rstrip())
        for entry in comparison.get("differences", [])[:SHOWN]:
            print(f"{name}:   unequal at {entry['golden']} in frame {entry.get('frames', '?')}")
        return 1
    if comparison["compare_points_compared"] == 0 \
            or comparison["compare_points_compared"] != comparison["compare_points_comparable"] \
            or golden_points["open"] or golden_points["broken"] or golden_points["one_sided"]:
        print(f"{name}: FAIL: equivalent, but not every point was compared: {json.dumps(golden_points)}")
        return 1
    held = "; ".join(report.get("assumes", []))
    print(f"{name}: PASS: EQUIVALENT at {points(report)}, registers free (not paired one to one)")
    print(f"{name}:   assuming {held}")
    return 0


def judge_unequal(name, report, reference, changed):
    differences = report["comparison"].get("differences", [])
    if report["verdict"] == "EQUIVALENT" or report["exit_code"] == 0:
        print(f"{name}: FAIL: the bad input passed, {report['verdict']} at {points(report)}")
        return 1
    if report["exit_code"] == 1 and differences:
        for entry in differences[:SHOWN]:
            print(f"{name}:   unequal at {entry['golden']} in frame {entry.get('frames', '?')}")
        print(f"{name}: failed as it must, NOT EQUIVALENT, first at {differences[0]['golden']}")
        return 0

    # Name the unpaired registers of the reference, which locate the change when no trace was found
    text = reference.read_text() if reference.exists() else ""
    unmatched = [entry["register"] for entry in report.get("diagnosis", {}).get("unmatched", [])
                 if entry["design"] == "golden"]
    registers = {}
    for register in unmatched:
        cell = re.sub(r"\[\d+\]$", "", register)
        registers.setdefault(register_name(text, cell), []).append(register)
    for register, bits in sorted(registers.items())[:SHOWN]:
        print(f"{name}:   reference register without partner: {register} ({len(bits)} bits)")
    for note in report.get("diagnosis", {}).get("notes", []):
        print(f"{name}:   {note}")
    outcome = f"{report['verdict']} (exit {report['exit_code']}): {report.get('why', '')}"
    if report["exit_code"] == 2 and changed and sorted(registers) == sorted(changed):
        print(f"{name}: failed as it must, with no difference trace but at the changed register: {outcome}")
        return 0
    print(f"{name}: FAIL: the bad input was not shown to differ, {outcome}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--expect", choices=("equal", "unequal"), default="equal")
    parser.add_argument("--changed", action="append", default=[],
                        help="a register of the bad input that an undecided run must leave alone without partner")
    args = parser.parse_args()

    path = pathlib.Path(args.report)
    if not path.exists():
        print(f"{args.name}: FAIL: no report {path}")
        return 1
    try:
        report = json.loads(path.read_text())
        if args.expect == "equal":
            return judge_equal(args.name, report)
        return judge_unequal(args.name, report, path.parent / "ref" / "ref.v", args.changed)
    except (KeyError, IndexError, TypeError, ValueError) as error:
        print(f"{args.name}: FAIL: {path} could not be read ({error!r})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
