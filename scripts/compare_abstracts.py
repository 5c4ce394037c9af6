#!/usr/bin/env python3
"""Outline and pins of two block abstracts"""

import argparse
import re
import sys


def log(text):
    print(f"abstract compare: {text}", flush=True)


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"abstract compare: FAIL: no MACRO in {path}")
    name, body = macro.group(1), macro.group(2)
    outline = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        outline[key] = " ".join(found.group(1).split()) if found else None
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        lines = [" ".join(line.split()) for line in pin.group(2).splitlines() if line.strip()]
        pins[pin.group(1)] = lines
    if not pins:
        raise SystemExit(f"abstract compare: FAIL: no PIN in {path}")
    return name, outline, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    log(f"reading {args.reference} and {args.candidate}")
    name_a, outline_a, pins_a = read_abstract(args.reference)
    name_b, outline_b, pins_b = read_abstract(args.candidate)
    faults = []

    # Compare the macro and its outline
    if name_a != name_b:
        faults.append(f"macro {name_a} against {name_b}")
    for key in ("CLASS", "SIZE"):
        if outline_a[key] is None:
            faults.append(f"{key} missing from {args.reference}")
    for key, value in outline_a.items():
        if outline_b[key] != value:
            faults.append(f"{key} {value} against {outline_b[key]}")

    # Compare every pin, shapes included
    for pin in sorted(set(pins_a) | set(pins_b)):
        if pin not in pins_b:
            faults.append(f"pin {pin} missing from {args.candidate}")
        elif pin not in pins_a:
            faults.append(f"pin {pin} not in {args.reference}")
        elif pins_a[pin] != pins_b[pin]:
            faults.append(f"pin {pin} differs")

    log(f"outline {outline_a['SIZE']}, {len(pins_a)} and {len(pins_b)} pins")
    for fault in faults[:20]:
        log(f"FAIL: {fault}")
    if faults:
        log(f"FAIL: {len(faults)} differences")
        return 1
    log("PASS: outline and every pin are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
