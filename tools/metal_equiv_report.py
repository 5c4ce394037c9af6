#!/usr/bin/env python3
"""Verdict of the release 2.3 against release 2.1 equivalence runs"""

import argparse
import json
import pathlib
import re
import sys

BIT = re.compile(r"^(.*)\[(\d+)\]$")
ADDRESS_PORTS = {"read": "axil_araddr", "write": "axil_awaddr"}


class Unread(Exception):
    pass


def read_table(path):
    if not path.exists():
        raise Unread(f"no {path}")
    lines = [line.split("\t") for line in path.read_text().splitlines() if line]
    header = lines[0]
    return [dict(zip(header, row)) for row in lines[1:]]


def load(folder):
    """Report, exit status and seconds of one checker run."""
    exit_path = folder / "exit"
    report_path = folder / "report.json"
    if not exit_path.exists():
        raise Unread(f"no exit status in {folder}, the checker did not run")
    status = int(exit_path.read_text().split()[0])
    if not report_path.exists():
        raise Unread(f"no report in {folder}, the checker ended with status {status}")
    report = json.loads(report_path.read_text())
    if report.get("exit_code") != status:
        raise Unread(f"{folder}: exit status {status}, but the report says {report.get('exit_code')}")
    seconds = (folder / "seconds").read_text().strip() if (folder / "seconds").exists() else "?"
    return report, status, seconds


def bits(point):
    name = f"{point['instance']}.{point['register']}"
    return {f"{name}[{index}]" for index in range(int(point["low"]), int(point["high"]) + 1)}


def register_bit(name, points):
    """The register bit that a compared point names, and the point that covers it, or None."""
    base = name.split("$", 1)[0].split(":", 1)[0]
    match = BIT.match(base)
    if not match:
        return base, None
    signal, index = match.group(1), int(match.group(2))
    for point in points:
        if signal in (f"{point['instance']}.{point['register']}", point["register"]) \
                and int(point["low"]) <= index <= int(point["high"]):
            return f"{point['instance']}.{point['register']}[{index}]", point
    return base, None


def witness_address(entry, channel):
    """The word address of the request of a difference found in one frame, else None."""
    if entry.get("frames") != 1:
        return None
    witness = entry.get("witness", {})
    port = ADDRESS_PORTS[channel]
    return sum(witness.get(f"{port}[{index}]", 0) << index for index in range(2, 8))


def records(variant):
    """Kept register bits of each release, and the bits that synthesis did not keep."""
    kept, lost = {}, {}
    for release in ("2.1", "2.3"):
        path = variant / f"synth_{release}" / "registers.tsv"
        if not path.exists():
            raise Unread(f"no register record {path}")
        rows = [line.split("\t") for line in path.read_text().splitlines() if line and not line.startswith("#")]
        kept[release] = {row[0] for row in rows if row[1] == "kept"}
        lost[release] = {row[0] for row in rows if row[1] != "kept"}
    return kept, lost


def check_records(kept, lost, new_bits):
    faults = []
    if lost["2.1"]:
        faults.append(f"release 2.1 registers not kept by synthesis: {sorted(lost['2.1'])[:8]}")
    if lost["2.3"] - new_bits:
        faults.append(f"release 2.3 registers not kept by synthesis: {sorted(lost['2.3'] - new_bits)[:8]}")
    if kept["2.1"] - kept["2.3"]:
        faults.append(f"release 2.1 registers missing in release 2.3: {sorted(kept['2.1'] - kept['2.3'])[:8]}")
    if kept["2.3"] - kept["2.1"] - new_bits:
        faults.append(f"release 2.3 registers not listed as new: {sorted(kept['2.3'] - kept['2.1'] - new_bits)[:8]}")
    return faults


def check_equal(report, status):
    """Reasons why a run is no full proof, register by register; none for a pass."""
    if status != 0 or report["verdict"] != "EQUIVALENT":
        faults = [f"{report['verdict']} (exit {status}) {report.get('why', '')}".rstrip()]
        for entry in report["comparison"].get("differences", [])[:8]:
            faults.append(f"unequal at {entry['golden']} in frame {entry.get('frames', '?')}")
        return faults
    faults = []
    if report["mode"]["strictness"] != "strict":
        faults.append(f"registers were not paired one to one (mode {report['mode']['strictness']})")
    comparison = report["comparison"]
    if comparison["compare_points_compared"] == 0 \
            or comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        faults.append(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']}"
                      " points compared")
    for design in report["designs"]:
        points = design["compare_points"]
        if points["open"] or points["broken"] or any(points["skipped"].values()) or points["one_sided"]:
            faults.append(f"points of the {design['role']} open, broken, skipped or one-sided: {json.dumps(points)}")
    stores = report["counted"]["stores"]
    if stores[0] != stores[1]:
        faults.append(f"{stores[0]} registers in the golden against {stores[1]} in the candidate")
    return faults


def differences(report, status, points):
    """Each difference as (register bit, point or None, entry); raises Unread unless the run differs."""
    entries = report["comparison"].get("differences", [])
    if status != 1 or report["verdict"] != "NOT-EQUIVALENT" or not entries:
        raise Unread(f"{report['verdict']} (exit {status}) {report.get('why', '')}".rstrip())
    found = []
    for entry in entries:
        name, point = register_bit(entry["golden"], points)
        found.append((name, point, entry))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", help="result file, WORK/result.txt by default")
    parser.add_argument("--unequal-at", metavar="ADDRESS",
                        help="bad input: the masked run must differ at this address's points alone")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    name = args.name
    out = pathlib.Path(args.out) if args.out else work / "result.txt"
    lines = []
    faults = []
    rows = []

    def say(text):
        lines.append(text)
        print(f"{name}: {text}")

    try:
        sources = read_table(work / "sources.tsv")
        table = read_table(work / "points.tsv")
        variants = read_table(work / "variants.tsv")
        masked = [point for point in table if point["kind"] == "masked"]
        new_bits = set().union(*(bits(point) for point in table if point["kind"] == "new"))
        edited = [row["file"] for row in sources if row["status"] == "edited"]
        same = [row["file"] for row in sources if row["status"] == "same"]
        if len(edited) + len(same) != len(sources):
            faults.append("sources: a file is neither the same nor listed as edited")
        say(f"sources: {len(same)} the same text in both releases, {len(edited)} edited ({', '.join(edited)})")

        # Bad input: the masked run must differ at the points of one address alone
        if args.unequal_at:
            address = int(args.unequal_at, 0)
            variant = work / "masked"
            report, status, seconds = load(variant / "netlist")
            faults += [f"masked netlist: {fault}" for fault in check_equal(report, status)]
            report, status, seconds = load(variant / "release")
            allowed = [point for point in masked if int(point["address"], 0) == address]
            found = differences(report, status, allowed)
            if report["comparison"].get("differences_truncated"):
                faults.append("masked release: the list of differences was cut short")
            for bit, point, entry in found:
                if point is None:
                    faults.append(f"masked release: unequal at {entry['golden']}, outside the points of"
                                  f" {address:#04x}")
                    continue
                at = witness_address(entry, point["channel"])
                shown = "?" if at is None else f"{at:#04x}"
                if at == address:
                    faults.append(f"masked release: {bit} differs at {shown}, where it is masked")
                say(f"masked release: unequal at {bit}, {point['channel']} address {shown},"
                    f" frame {entry.get('frames', '?')}")
            if faults:
                for fault in faults:
                    say(f"failed: {fault}")
                say("FAIL: the bad input did not fail at the points of its address alone")
                out.write_text("\n".join(lines) + "\n")
                return 1
            seen = sorted({witness_address(entry, point["channel"]) for _, point, entry in found} - {None})
            shown = ", ".join(f"{at:#04x}" for at in seen) or "a longer trace"
            count = f"{len(found)} point" + ("s" if len(found) > 1 else "")
            say(f"failed as it must, NOT-EQUIVALENT at {count} of {address:#04x}, requested at {shown},"
                f" and nowhere else, in {seconds} s")
            out.write_text("\n".join(lines) + "\n")
            return 0

        # Each variant: synthesis kept every register, the 2.3 netlist equals its RTL, then the release run
        expected_masks = {"plain": 0, "masked": len(masked), "open": len(masked) - 1}
        for row in variants:
            if int(row["masks"]) != expected_masks[row["kind"]]:
                faults.append(f"{row['variant']}: {row['masks']} masks, expected {expected_masks[row['kind']]}")
        if [row["kind"] for row in variants].count("masked") != 1:
            faults.append("variants: no single variant with every mask")
        shown_open = {}
        for row in variants:
            variant = work / row["variant"]
            kept, lost = records(variant)
            faults += [f"{row['variant']}: {fault}" for fault in check_records(kept, lost, new_bits)]

            report, status, seconds = load(variant / "netlist")
            problems = check_equal(report, status)
            faults += [f"{row['variant']} netlist: {problem}" for problem in problems]
            compared = report["comparison"]["compare_points_compared"]
            rows.append((row["variant"], "netlist", "EQUIVALENT" if not problems else "FAIL", seconds,
                         f"{compared} points, 2.3 netlist against its own RTL"))

            report, status, seconds = load(variant / "release")
            cuts = read_table(variant / "release" / "new_cuts.tsv")
            cut = sum(1 for entry in cuts if entry["state"] == "cut")
            if row["kind"] == "masked":
                problems = check_equal(report, status)
                faults += [f"{row['variant']} release: {problem}" for problem in problems]
                counted = report["counted"]
                note = (f"{report['comparison']['compare_points_compared']} points: {counted['stores'][0]} registers"
                        f" paired, {counted['outputs_compared']} output bits, {counted['box_pins_compared']}"
                        f" memory pins; {cut} of {len(cuts)} cause bits cut")
                rows.append((row["variant"], "release", "EQUIVALENT" if not problems else "FAIL", seconds, note))
                continue

            # Without masks every difference lies in some point; with one mask open, in that point alone
            expected = masked if row["kind"] == "plain" else [p for p in masked if p["point"] == row["open_point"]]
            if len(expected) != (len(masked) if row["kind"] == "plain" else 1):
                raise Unread(f"{row['variant']}: open point {row['open_point']} is not in the points file")
            try:
                found = differences(report, status, expected)
            except Unread as error:
                faults.append(f"{row['variant']} release: expected a difference, got {error}")
                rows.append((row["variant"], "release", "FAIL", seconds, str(error)[:100]))
                continue
            complete = not report["comparison"].get("differences_truncated")
            for bit, point, entry in found:
                if point is None:
                    faults.append(f"{row['variant']} release: unequal at {entry['golden']}, outside"
                                  f" {' '.join(p['point'] for p in expected)}")
                    rows.append((row["variant"], "release", "FAIL", seconds, f"unequal at {entry['golden']}"))
                    continue
                at = witness_address(entry, point["channel"])
                if at is not None and at != int(point["address"], 0):
                    faults.append(f"{row['variant']} release: {bit} differs at address {at:#04x},"
                                  f" not {point['address']}")
                if row["kind"] == "open":
                    shown_open.setdefault(point["point"], []).append(bit)
                where = f"{point['channel']} of {at:#04x} in frame 1" if at is not None else \
                    f"{entry.get('frames', '?')} frames"
                scope = "every difference" if complete else "first difference only"
                rows.append((row["variant"], "release", "NOT-EQUIVALENT", seconds, f"{bit}, {where}, {scope}"))
        for point in masked:
            if point["point"] not in shown_open:
                faults.append(f"{point['point']}: not shown to differ in a run of its own")
    except Unread as error:
        faults.append(str(error))
    except (OSError, KeyError, IndexError, TypeError, ValueError, StopIteration) as error:
        faults.append(f"a report or record could not be read ({error!r})")

    if args.unequal_at:
        for fault in faults:
            say(f"failed: {fault}")
        say("FAIL: the bad input was not judged")
        out.write_text("\n".join(lines) + "\n")
        return 1

    # Tabulate the runs and give the verdict
    lines.append("")
    lines.append(f"{'variant':<32} {'run':<8} {'verdict':<15} {'seconds':>7}  note")
    for variant, run, verdict, seconds, note in rows:
        lines.append(f"{variant:<32} {run:<8} {verdict:<15} {seconds:>7}  {note}")
    lines.append("")
    for fault in faults:
        lines.append(f"failed: {fault}")
    passed = not faults
    lines.append(f"{name}: " + ("PASS" if passed else "FAIL"))
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[lines.index("") :]))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
