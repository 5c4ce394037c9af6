#!/usr/bin/env python3
"""Equivalence job for a Pembina-CSB netlist"""

import argparse
import pathlib
import re
import shutil

SCAN_OUTPUTS = "scan_out"


def strip_output(text, port):
    """Turn an output port of the netlist into an inner wire, so the checker compares it nowhere."""
    header_end = text.index(");")
    header = text[:header_end]
    header = re.sub(r",\s*\\?%s\b\s*" % port, "", header, count=1)
    header = re.sub(r"\(\s*\\?%s\b\s*,\s*" % port, "(", header, count=1)
    body = text[header_end:]
    body, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?%s\s*;" % port, r"wire \g<1>%s;" % port, body, count=1)
    if count != 1:
        raise SystemExit(f"eqcheck_job: no output {port} in the netlist")
    return header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="folder of the netlist's synthesis hints")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched chains")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()

    # Copy the netlist without the scan outputs, which the reference lacks too
    net_dir = work / "net"
    net_dir.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(args.netlist).read_text()
    (net_dir / "pembina_csb.v").write_text(strip_output(netlist, SCAN_OUTPUTS))
    print(f"eqcheck_job: netlist copied to {net_dir}, {SCAN_OUTPUTS} taken off")

    # Copy the hints below the working folder
    hints = work / "hints"
    if hints.exists():
        shutil.rmtree(hints)
    if args.hints:
        shutil.copytree(pathlib.Path(args.hints).resolve(), hints)

    # Write the job
    libs = ", ".join(f"'{lib}'" for lib in args.lib)
    lines = [
        "input_paths:",
        "  - ['ref/ref.v', 'ref/ref.v.boxes']",
        "  - ['net/pembina_csb.v', 'ref/ref.v.boxes']",
        "verilog_design1_top: pembina_csb",
        "verilog_design2_top: pembina_csb",
        f"liberty_files: [{libs}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [clk_core]",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    if args.hints:
        lines.insert(lines.index("clock: [clk_core]") + 1, "hints: ['hints']")
    if args.scan:
        lines.append("constants: {scan_en: 0}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {work / 'job.yaml'}")


if __name__ == "__main__":
    main()
