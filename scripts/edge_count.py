#!/usr/bin/env python3
"""Memory clock edge count"""

import argparse
import pathlib
import re
import sys

EXPECTED_PORTS = {"clk": 12, "rclk": 10, "wclk": 10}
FIELDS = ("core_edges", "pin_edges", "accesses", "missing", "extra", "scan_cycles", "scan_edges",
          "unknown_cycles", "late_unknown_cycles", "unknown_pin_edges", "open_at_end")
PORT_LINE = re.compile(r"EDGE_PORT (?P<name>\S+) port=(?P<port>\w+) "
                       + " ".join(rf"{field}=(?P<{field}>\d+)" for field in FIELDS))
SHOWN_MISMATCHES = 10


def short_name(instance, port):
    """Name a port by its wrapper below the design top, as in u_even_group.g_bank[0] clk."""
    parts = instance.split(".")[2:-1]
    if parts and parts[-1] == "u_sram":
        parts = parts[:-1]
    return f"{'.'.join(parts)} {port}"


def port_order(item):
    key, counts = item
    return list(EXPECTED_PORTS).index(counts["port"]) if counts["port"] in EXPECTED_PORTS else len(EXPECTED_PORTS), key


def bench_passed(lines):
    """Tell whether the last bench line is BENCH PASS and no bench line failed."""
    bench = [line.strip() for line in lines if line.startswith("BENCH ")]
    return bool(bench) and bench[-1] == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in bench)


def read_run(folder, name):
    """Return the ports of one run and the reasons it fails."""
    faults = []
    log_path = folder / f"{name}.log"
    exit_path = folder / f"{name}.exit"
    seconds_path = folder / f"{name}.seconds"
    verdict_path = folder / f"{name}.bench"
    if not log_path.exists():
        return {}, [], None, [f"no log {log_path}"]
    lines = log_path.read_text(errors="replace").splitlines()

    # Exit code and bench result
    if not exit_path.exists():
        faults.append("no exit code of the simulator")
    else:
        code = exit_path.read_text().strip()
        if code != "0":
            faults.append(f"simulator exit {code}")
    if not bench_passed(lines):
        faults.append("the bench did not end with BENCH PASS")

    # The simulator's own pass rule for a bench log, applied by the make rule
    if not verdict_path.exists():
        faults.append("no bench verdict of the simulator's log rule")
    elif verdict_path.read_text().strip() != "pass":
        faults.append(f"the simulator's log rule gives {verdict_path.read_text().strip()}")
    seconds = None
    if seconds_path.exists():
        try:
            seconds = float(seconds_path.read_text().strip())
        except ValueError:
            faults.append(f"unreadable run time in {seconds_path}")

    # Port lines
    ports = {}
    mismatches = []
    for line in lines:
        if "EDGE_MISMATCH" in line:
            mismatches.append(line.strip())
            continue
        if "EDGE_PORT" not in line:
            continue
        match = PORT_LINE.fullmatch(line.strip())
        if not match:
            faults.append(f"unparsed line: {line.strip()}")
            continue
        counts = {field: int(match[field]) for field in FIELDS}
        counts["port"] = match["port"]
        counts["instance"] = match["name"]
        key = short_name(match["name"], match["port"])
        if key in ports:
            faults.append(f"port {key} reported twice")
        ports[key] = counts

    # Exactly the memory ports of the design
    kinds = {port: sum(1 for counts in ports.values() if counts["port"] == port) for port in EXPECTED_PORTS}
    unknown_kinds = sorted({counts["port"] for counts in ports.values()} - set(EXPECTED_PORTS))
    if len(ports) != sum(EXPECTED_PORTS.values()) or kinds != EXPECTED_PORTS or unknown_kinds:
        seen = ", ".join(f"{kinds[port]} {port}" for port in EXPECTED_PORTS)
        faults.append(f"{len(ports)} ports seen ({seen}{', and ' + ' '.join(unknown_kinds) if unknown_kinds else ''}),"
                      f" expected {sum(EXPECTED_PORTS.values())}")

    # Edges against accesses
    for key, counts in sorted(ports.items(), key=port_order):
        if counts["missing"]:
            faults.append(f"{key}: {counts['missing']} accesses without a pin edge")
        if counts["extra"]:
            faults.append(f"{key}: {counts['extra']} pin edges without an access in functional mode")
        if counts["late_unknown_cycles"]:
            faults.append(f"{key}: {counts['late_unknown_cycles']} cycles with an unknown enable or pin edge after the"
                          " first known cycle")
        if counts["core_edges"] == 0:
            faults.append(f"{key}: no core edge")
    core_counts = sorted({counts["core_edges"] for counts in ports.values()})
    if len(core_counts) > 1:
        faults.append(f"the ports saw different core edge counts: {', '.join(str(count) for count in core_counts)}")

    return ports, mismatches, seconds, faults


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_report(path, runs):
    lines = ["Memory clock edge count", "=======================", "",
             "Written by scripts/edge_count.py from the simulator logs in this folder.", ""]
    summary = []
    for name, (ports, _, seconds, faults) in runs.items():
        summary.append([name, len(ports), sum(c["pin_edges"] for c in ports.values()),
                        sum(c["accesses"] for c in ports.values()), sum(c["missing"] for c in ports.values()),
                        sum(c["extra"] for c in ports.values()), f"{seconds:.1f}" if seconds is not None else "?",
                        "FAIL" if faults else "pass"])
    lines += rst_table(["Run", "Ports", "Pin edges", "Accesses", "Missing", "Extra", "Seconds", "Result"], summary)
    for name, (ports, _, _, faults) in runs.items():
        lines += ["", name, "-" * len(name), ""]
        rows = [[key, c["pin_edges"], c["accesses"], c["core_edges"], c["missing"], c["extra"], c["scan_edges"],
                 c["unknown_cycles"], c["open_at_end"]] for key, c in sorted(ports.items(), key=port_order)]
        lines += rst_table(["Port", "Pin edges", "Accesses", "Core edges", "Missing", "Extra", "Scan edges",
                            "Unknown cycles", "Open at end"], rows)
        if faults:
            lines += ["", "The run fails:", ""]
            lines += [f"- {fault}" for fault in faults]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="folder of the run logs")
    parser.add_argument("--table", default="workload", help="run whose edges are printed per port")
    parser.add_argument("runs", nargs="+", help="run names, each with NAME.log, NAME.exit, NAME.seconds and NAME.bench")
    args = parser.parse_args()

    # Judge each run
    runs = {}
    for name in args.runs:
        ports, mismatches, seconds, faults = read_run(args.dir, name)
        runs[name] = (ports, mismatches, seconds, faults)
        took = f", {seconds:.1f} s" if seconds is not None else ""
        print(f"edge count: {name}: {len(ports)} ports, {sum(c['pin_edges'] for c in ports.values())} pin edges, "
              f"{sum(c['accesses'] for c in ports.values())} accesses, {sum(c['missing'] for c in ports.values())} "
              f"missing, {sum(c['extra'] for c in ports.values())} extra{took}")
        unknown = sorted({c["unknown_cycles"] for c in ports.values()})
        scan = sum(c["scan_cycles"] for c in ports.values())
        open_at_end = sum(c["open_at_end"] for c in ports.values())
        print(f"edge count: {name}: scan_en high in {scan} port cycles, "
              f"{'/'.join(str(count) for count in unknown) or 'no'} cycles a port not judged at power-up for an "
              f"unknown enable or pin edge, {open_at_end} ports with the last core edge cut off by the end of the run")
        for fault in faults:
            print(f"edge count: {name}: FAIL {fault}")
        for line in mismatches[:SHOWN_MISMATCHES]:
            print(f"edge count: {name}: as it happened: {line}")

    # Edges per port of the table run
    if args.table in runs:
        ports = runs[args.table][0]
        rows = [[key, c["pin_edges"], c["core_edges"]] for key, c in sorted(ports.items(), key=port_order)]
        print(f"edge count: edges per memory port in the {args.table} run")
        for line in rst_table(["Port", "Edges", "Core edges"], rows):
            print(line)
    else:
        print(f"edge count: FAIL no {args.table} run to tabulate")

    report = args.dir / "edge_count.rst"
    write_report(report, runs)
    print(f"edge count: report in {report}")

    failed = [name for name, run in runs.items() if run[3]] + ([] if args.table in runs else [args.table])
    if failed:
        print(f"edge count: FAIL in {', '.join(failed)}")
        return 1
    print(f"edge count: PASS, {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
