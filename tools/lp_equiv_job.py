#!/usr/bin/env python3
"""Equivalence job of one release's RTL against another release's netlist"""

import argparse
import pathlib
import re
import shutil

# Clock pins of the two memories, which release 2.1 gates
MEMORY_CLOCKS = {"fakeram7_256x256": ("clk",), "fakeregfile_128x64": ("rclk", "wclk")}

INSTANCE = re.compile(r"^  (\w+) +(\\\S+ |\w+) *\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)


def instance_name(raw):
    return raw.strip().lstrip("\\")


def gate_outputs(text):
    """Clock gate instances by the net of their gated clock."""
    outputs = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if "GCLK" in pins:
            outputs[pins["GCLK"].lstrip("\\").strip()] = instance_name(match.group(2))
    return outputs


def cut_memory_clocks(text):
    """Leave every memory clock pin open, and return the text and the pins with their nets."""
    cuts = []

    def cut(match):
        cell, name, body = match.group(1), instance_name(match.group(2)), match.group(3)
        if cell not in MEMORY_CLOCKS:
            return match.group(0)
        for pin in MEMORY_CLOCKS[cell]:
            found = re.findall(r"\.%s\(\s*([^()]*?)\s*\)" % pin, body)
            if len(found) != 1:
                raise SystemExit(f"lp_equiv_job: {name} ({cell}) has {len(found)} connections of {pin}")
            body = re.sub(r"\.%s\(\s*[^()]*?\s*\)" % pin, f".{pin}()", body, count=1)
            cuts.append((cell, name, pin, found[0].lstrip("\\").strip()))
        start = match.start(3) - match.start(0)
        return match.group(0)[:start] + body + ");"

    return INSTANCE.sub(cut, text), cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--golden", required=True, help="word-level view of the older RTL")
    parser.add_argument("--candidate", required=True, help="netlist of the newer RTL")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--cut-clocks", type=int, metavar="PINS",
                        help="leave the memory clock pins open in both designs; there must be PINS of them")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)

    # Copy both designs one folder below the working folder
    designs = {"golden": work / "golden" / "words.v", "candidate": work / "candidate" / "pembina_csb.v"}
    texts = {}
    for role, target in designs.items():
        target.parent.mkdir(parents=True)
        texts[role] = pathlib.Path(getattr(args, role)).read_text()
        print(f"lp_equiv_job: {role} {getattr(args, role)}")

    # Open the memory clock pins, the same ones in both designs
    if args.cut_clocks is not None:
        rows = ["design\tcell\tinstance\tpin\tnet\tgate"]
        pins = {}
        for role in designs:
            gates = gate_outputs(texts[role])
            texts[role], cuts = cut_memory_clocks(texts[role])
            pins[role] = sorted((name, pin) for _, name, pin, _ in cuts)
            if len(cuts) != args.cut_clocks:
                raise SystemExit(f"lp_equiv_job: {len(cuts)} memory clock pins in the {role},"
                                 f" expected {args.cut_clocks}")
            for cell, name, pin, net in cuts:
                rows.append(f"{role}\t{cell}\t{name}\t{pin}\t{net}\t{gates.get(net, '-')}")
            gated = {gates[net] for _, _, _, net in cuts if net in gates}
            print(f"lp_equiv_job: {role}: {len(cuts)} memory clock pins left open, behind {len(gated)} clock gates")
        if pins["golden"] != pins["candidate"]:
            raise SystemExit("lp_equiv_job: the two designs differ in their memory clock pins")
        (work / "cuts.tsv").write_text("\n".join(rows) + "\n")

    for role, target in designs.items():
        target.write_text(texts[role])

    # Write the job: registers paired by name, memories compared at their pins
    libs = ", ".join(f"'{lib}'" for lib in args.lib)
    lines = [
        "input_paths:",
        "  - ['golden/words.v']",
        "  - ['candidate/pembina_csb.v']",
        "verilog_design1_top: pembina_csb",
        "verilog_design2_top: pembina_csb",
        f"liberty_files: [{libs}]",
        "registers: paired",
        "golden_x: free",
        "coarse_cells: words",
        "controls: plain",
        "clock: [clk_core]",
        "max_reported_differences: 64",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"lp_equiv_job: wrote {work / 'job.yaml'}")


if __name__ == "__main__":
    main()
