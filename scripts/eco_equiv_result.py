#!/usr/bin/env python3
"""Release 1.1 equivalence result"""

import argparse
import json
import pathlib
import sys


def read_points(path):
    points = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            kind, register = line.split()
            points.append((kind, register))
    return points


def read_run(folder):
    """Return the exit code, the report and the wall time of one run, or a reason why there is none."""
    report_path = folder / "report.json"
    exit_path = folder / "exit"
    if not exit_path.exists():
        return None, None, None, "the run did not finish"
    code = int(exit_path.read_text().split()[0])
    seconds = (folder / "seconds").read_text().strip() if (folder / "seconds").exists() else "?"
    if not report_path.exists():
        return code, None, seconds, f"exit {code} and no report"
    report = json.loads(report_path.read_text())
    if report.get("exit_code") != code:
        return code, None, seconds, f"exit {code}, but the report says {report.get('exit_code')}"
    return code, report, seconds, None


def differences(report):
    return [entry["golden"] for entry in report.get("comparison", {}).get("differences", [])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--points", required=True)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    points = read_points(args.points)
    rows = []
    unexpected = []
    failures = []

    # Every point outside the cuts must be proved
    code, report, seconds, problem = read_run(work / "proof")
    if problem:
        failures.append(f"proof: {problem}")
        rows.append(("(all other points)", "proof", "no answer", seconds))
    elif code == 0 and report.get("verdict") != "EQUIVALENT":
        failures.append(f"proof: exit 0 with the verdict {report.get('verdict')}")
    elif code == 0:
        compared = report["comparison"]["compare_points_compared"]
        rows.append(("(all other points)", "proof", f"equal, {compared} points proved", seconds))
    elif code == 1 and not differences(report):
        failures.append("proof: unequal, but the report names no point")
    elif code == 1:
        for point in differences(report):
            unexpected.append(point)
            rows.append((point, "proof", "unequal, outside the expected set", seconds))
    else:
        failures.append(f"proof: exit {code}, {report.get('verdict')}: {report.get('why')}")
        rows.append(("(all other points)", "proof", f"no answer ({report.get('verdict')})", seconds))

    # Each changed register must differ at its own next state
    cuts = {}
    cut_table = work / "proof" / "cuts.tsv"
    if cut_table.exists():
        for line in cut_table.read_text().splitlines()[1:]:
            kind, register, width = line.split("\t")[:3]
            cuts[register] = (kind, int(width))
    for kind, register in points:
        if register not in cuts or cuts[register][0] != kind:
            failures.append(f"{register}: not cut as {kind}")
            continue
        width = cuts[register][1]
        name = f"{register}[{width - 1}:0]" if width > 1 else register
        if kind == "new":
            rows.append((name, "new", "unmatched, only in release 1.1", "-"))
            continue
        folder = work / f"next.{register}"
        code, report, seconds, problem = read_run(folder)
        if problem:
            failures.append(f"{register}: {problem}")
            continue
        shown = (folder / "cuts.tsv").read_text()
        port = next(line.split("\t")[4] for line in shown.splitlines()[1:] if line.split("\t")[1] == register)
        if code == 0:
            failures.append(f"{register}: equal, but the ECO changes it")
            rows.append((name, "changed", "equal", seconds))
        elif code == 1 and not differences(report):
            failures.append(f"{register}: unequal, but the report names no point")
        elif code == 1:
            for point in differences(report):
                if point == port or point.startswith(port + "["):
                    bit = point[len(port):] if width > 1 else ""
                    rows.append((name, "changed", f"unequal, first at {register}{bit}", seconds))
                else:
                    unexpected.append(point)
                    rows.append((point, "changed", "unequal, outside the expected set", seconds))
        else:
            failures.append(f"{register}: exit {code}, {report.get('verdict')}: {report.get('why')}")

    # Print the table and the verdict
    lines = [f"{'point':<44} {'run':<8} {'seconds':>7}  result"]
    for point, run, result, seconds in rows:
        lines.append(f"{point:<44} {run:<8} {seconds:>7}  {result}")
    for point in unexpected:
        lines.append(f"unexpected: {point}")
    for failure in failures:
        lines.append(f"failed: {failure}")
    passed = not unexpected and not failures
    lines.append("eco-equiv: " + ("PASS" if passed else "FAIL"))
    text = "\n".join(lines) + "\n"
    (work / "result.txt").write_text(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
