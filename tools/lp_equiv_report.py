#!/usr/bin/env python3
"""Verdict of the release 2.1 against release 2.0 equivalence runs"""

import argparse
import json
import pathlib
import re
import sys

SHOWN = 12
BOXES = re.compile(r"boxes, compared at their pins alone: (\d+)")


class Unread(Exception):
    pass


def load(work):
    """Report, exit status and seconds of one run, or Unread with the reason."""
    report_path = work / "report.json"
    exit_path = work / "exit"
    if not exit_path.exists():
        raise Unread(f"no exit status in {work}, the checker did not run")
    if not report_path.exists():
        raise Unread(f"no report in {work}, the checker ended with status {exit_path.read_text().strip()}")
    try:
        report = json.loads(report_path.read_text())
        status = int(exit_path.read_text())
    except ValueError as error:
        raise Unread(f"{work} could not be read ({error})")
    seconds = (work / "seconds").read_text().strip() if (work / "seconds").exists() else "?"
    return report, status, seconds


def counts(report):
    """Compared points of each kind, with the stores and boxes of both designs."""
    golden, candidate = report["designs"][0], report["designs"][1]
    boxes = [int(m.group(1)) for text in report["assumes"] for m in [BOXES.search(text)] if m]
    if len(boxes) != 1:
        raise KeyError("the number of boxes in the assumptions")
    return {
        "registers": report["counted"]["stores"][0],
        "candidate_registers": report["counted"]["stores"][1],
        "register_pins": golden["compare_points"]["sequential_inputs"],
        "outputs": report["counted"]["outputs_compared"],
        "memory_pins": report["counted"]["box_pins_compared"],
        "memories": boxes[0],
        "compared": report["comparison"]["compare_points_compared"],
        "comparable": report["comparison"]["compare_points_comparable"],
        "golden_points": golden["compare_points"],
        "candidate_points": candidate["compare_points"],
    }


def check_equal(report, status, expected_one_sided):
    """Reasons why a run is no full proof; none for a pass."""
    faults = []
    if status != 0 or report["exit_code"] != 0 or report["verdict"] != "EQUIVALENT":
        faults.append(f"{report['verdict']} (exit {status}) {report.get('why', '')}".rstrip())
        for entry in report["comparison"].get("differences", [])[:SHOWN]:
            faults.append(f"unequal at {entry['golden']} in frame {entry.get('frames', '?')}")
        return faults
    if report["mode"]["strictness"] != "strict":
        faults.append(f"registers were not paired one to one (mode {report['mode']['strictness']})")
    found = counts(report)
    if found["compared"] == 0 or found["compared"] != found["comparable"]:
        faults.append(f"{found['compared']} of {found['comparable']} points compared")
    for role, expected in (("golden", 0), ("candidate", expected_one_sided)):
        points = found[f"{role}_points"]
        if points["open"] or points["broken"] or any(points["skipped"].values()):
            faults.append(f"points of the {role} open, broken or skipped: {json.dumps(points)}")
        if points["one_sided"] != expected:
            faults.append(f"{points['one_sided']} one-sided points in the {role}, expected {expected}")
    if found["candidate_registers"] - found["registers"] != expected_one_sided:
        faults.append(f"{found['candidate_registers']} registers in the candidate against {found['registers']},"
                      f" expected {expected_one_sided} more")
    return faults


def check_unequal(report, status, pin):
    """Points at which a bad input differs, if it differs at the pin alone; else None and the reason."""
    differences = report["comparison"].get("differences", [])
    failing = report.get("diagnosis", {}).get("failing", [])
    if status != 1 or report["exit_code"] != 1 or report["verdict"] != "NOT-EQUIVALENT" or not differences:
        return None, f"{report['verdict']} (exit {status}) {report.get('why', '')}".rstrip()
    if report["comparison"].get("differences_truncated"):
        return None, "the list of differences was cut short, so other points may differ too"
    names = sorted({entry["golden"] for entry in differences + failing})
    others = [point for point in names if not point.endswith(f".u_macro.{pin}")]
    if others:
        return None, f"it differs elsewhere too: {', '.join(others[:SHOWN])}"
    return names, ""


def read_cuts(path):
    rows = [line.split("\t") for line in path.read_text().splitlines()[1:] if line]
    pins = [row for row in rows if row[0] == "golden"]
    gates = {row[5] for row in rows if row[0] == "candidate" and row[5] != "-"}
    memories = {row[2] for row in pins}
    return pins, gates, memories


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the netlist and release runs")
    parser.add_argument("--name", required=True)
    parser.add_argument("--records", nargs=2, required=True, metavar=("OLD", "NEW"),
                        help="register records of the two syntheses")
    parser.add_argument("--unequal-at", metavar="PIN", help="the bad input must differ at this memory pin alone")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    name = args.name
    try:
        netlist, netlist_status, netlist_seconds = load(work / "netlist")
        release, release_status, release_seconds = load(work / "release")
        pins, gates, memories = read_cuts(work / "release" / "cuts.tsv")
        flops = []
        for record in args.records:
            fates = [line.split("\t")[1] for line in pathlib.Path(record).read_text().splitlines()
                     if line and not line.startswith("#")]
            if any(fate != "kept" for fate in fates):
                print(f"{name}: FAIL: {record} has registers that synthesis did not keep")
                return 1
            flops.append(len(fates))

        # The newer RTL against its own netlist, every point compared
        faults = check_equal(netlist, netlist_status, 0)
        if faults:
            for fault in faults:
                print(f"{name}: netlist: {fault}")
            print(f"{name}: FAIL: the 2.1 netlist is not shown equal to its RTL")
            return 1
        whole = counts(netlist)
        print(f"{name}: netlist: EQUIVALENT, the 2.1 netlist against its own RTL in {netlist_seconds} s:"
              f" {whole['registers']} registers, {whole['outputs']} output bits, {whole['memory_pins']} memory pins")

        # The bad input must differ at its pin and nowhere else
        if args.unequal_at:
            points, reason = check_unequal(release, release_status, args.unequal_at)
            if points is None:
                print(f"{name}: FAIL: the bad input was not shown to differ at {args.unequal_at} alone: {reason}")
                return 1
            for point in points[:SHOWN]:
                print(f"{name}:   unequal at {point}")
            print(f"{name}: failed as it must, NOT-EQUIVALENT at {len(points)} {args.unequal_at} pins and nowhere"
                  f" else, in {release_seconds} s")
            return 0

        # The older RTL against the newer netlist, the memory clock pins left open
        faults = check_equal(release, release_status, len(gates))
        if not faults:
            found = counts(release)
            if len(pins) != whole["memory_pins"] - found["memory_pins"]:
                faults.append(f"{found['memory_pins']} memory pins compared, expected {whole['memory_pins']} less"
                              f" the {len(pins)} clock pins")
            if found["memories"] != len(memories) or whole["memories"] != len(memories):
                faults.append(f"{found['memories']} and {whole['memories']} memories compared, expected"
                              f" {len(memories)}")
            if found["outputs"] != whole["outputs"]:
                faults.append(f"{found['outputs']} output bits compared, against {whole['outputs']} in the netlist run")
            if whole["registers"] - found["registers"] != len(gates) or flops[0] != flops[1]:
                faults.append(f"registers of 2.0 and 2.1 do not differ by the {len(gates)} memory clock gates alone")
        if faults:
            for fault in faults:
                print(f"{name}: release: {fault}")
            print(f"{name}: FAIL: release 2.1 is not shown equal to release 2.0")
            return 1
    except Unread as error:
        print(f"{name}: FAIL: {error}")
        return 1
    except (OSError, KeyError, IndexError, TypeError, ValueError) as error:
        print(f"{name}: FAIL: a report or record could not be read ({error!r})")
        return 1

    # Tabulate the compared points
    rows = [
        ("registers", f"{found['registers']} ({flops[0]} flip-flops, {found['registers'] - flops[0]} clock gates)",
         found["register_pins"], "every input pin of each pair"),
        ("outputs", f"{found['outputs']} bits", found["outputs"], "every output port"),
        ("memory pins", f"{found['memories']} memories", found["memory_pins"],
         f"{len(pins)} clock pins left open"),
    ]
    table = ["kind\tcompared\tpoints\tnote"] + ["\t".join(str(cell) for cell in row) for row in rows]
    table.append(f"total\t-\t{found['compared']}\t{len(gates)} clock gates of 2.1 without partner")
    (work / "result.txt").write_text("\n".join(table) + "\n")
    print(f"{name}: release: EQUIVALENT, the 2.0 RTL against the 2.1 netlist in {release_seconds} s,"
          f" registers paired one to one")
    for kind, compared, points, note in rows:
        print(f"{name}:   {kind}: {compared}, {points} points, {note}")
    print(f"{name}: PASS: release 2.1 equals release 2.0 at {found['compared']} points, all but the"
          f" {len(pins)} memory clock pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
