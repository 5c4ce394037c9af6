#!/usr/bin/env python3
"""Worst timing paths of a sign-off run"""

import argparse
import os
import re
import sys

MEMORY = re.compile(r"u_sram\.u_macro/")


def first_path(path):
    """Start, end, slack and the data path stages of a report's first path"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"Startpoint: (\S+).*?Endpoint: (\S+).*?\n-+\n(.*?)\n\s+(-?[\d.]+)\s+slack", text, re.S)
    if not match:
        raise ValueError(f"no path in {path}")
    start, end, body, slack = match.groups()
    launch = body.split("data arrival time")[0].splitlines()
    first = next((k for k, line in enumerate(launch) if start in line), None)
    if first is None:
        raise ValueError(f"the first path in {path} never names its startpoint")
    stages = []
    for line in launch[first + 1:]:
        cell = re.search(r"([\d.]+)\s+([\d.]+)\s+[\^v] (\S+) \((\S+)\)$", line)
        if cell:
            stages.append((cell.group(3), cell.group(4), float(cell.group(1)) * 1000))
    return start, end, float(slack) * 1000, stages


def endpoint_slacks(path, kind):
    """Every endpoint's slack of one kind, with its startpoint"""
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] == kind:
                rows.append((float(fields[4]) * 1000, fields[5], fields[6] if len(fields) > 6 else ""))
    if not rows:
        raise ValueError(f"no {kind} slacks in {path}")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="output folder of a whole sign-off run")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()
    lines = []
    try:
        # Worst setup at SS and hold at FF in each mode
        for mode in ("func", "shift"):
            for corner, kind in (("SS", "setup"), ("FF", "hold")):
                report = os.path.join(args.run, "timing", mode, corner, f"{kind}.rpt")
                start, end, slack, stages = first_path(report)
                print(f"worst paths: {mode} {corner} {kind}: {slack:.1f} ps, {start} to {end}")
                lines += [f"{mode}, {corner}, {kind}: slack {slack:.1f} ps", f"  from {start}", f"  to   {end}"]
                if kind == "setup":
                    path_delay = sum(stage[2] for stage in stages)
                    lines.append(f"  {len(stages)} stages after the startpoint, {path_delay:.1f} ps; the largest:")
                    for pin, cell, delay in sorted(stages, key=lambda s: -s[2])[:4]:
                        lines.append(f"    {delay:6.1f} ps  {pin} ({cell})")
                lines.append("")

        # Worst hold endpoints at FF, with those at a memory marked
        for mode in ("func", "shift"):
            table = os.path.join(args.run, "timing", mode, "FF", "sta.tsv")
            rows = endpoint_slacks(table, "hold")
            memory_rows = [row for row in rows if MEMORY.search(row[1]) or MEMORY.search(row[2])]
            print(f"worst paths: {mode} FF hold: {len(rows)} endpoints, {len(memory_rows)} at a memory")
            lines.append(f"{mode}, FF, the {args.count} worst hold endpoints (M: starts or ends at a memory)")
            for slack, end, start in rows[:args.count]:
                mark = "M" if MEMORY.search(end) or MEMORY.search(start) else " "
                lines.append(f"  {slack:6.1f} ps {mark} {start} -> {end}")
            for label, pick in (("into a memory input", lambda row: MEMORY.search(row[1])),
                                ("from a memory output", lambda row: MEMORY.search(row[2]))):
                found = [row for row in rows if pick(row)]
                # The table holds each endpoint's own worst path, and a register fed by a memory can
                # have a worse one from a select register. memory_hold.tcl then times the memory's.
                if not found and label == "from a memory output":
                    print(f"worst paths: {mode} FF hold: no endpoint's worst path starts at a memory output, "
                          "see the memory hold report")
                    lines.append(f"  worst path {label}: no endpoint's worst path starts there")
                    continue
                if not found:
                    raise ValueError(f"no {mode} hold path {label}")
                worst = found[0]
                lines.append(f"  worst path {label}: {worst[0]:.1f} ps, rank {rows.index(worst) + 1} of "
                             f"{len(rows)}, {worst[2]} -> {worst[1]}")
            lines.append("")
    except (OSError, ValueError, IndexError) as error:
        print(f"worst paths: FAIL: {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
