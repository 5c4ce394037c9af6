#!/usr/bin/env python3
"""Equivalence from reset of a changed copy of the RTL against the RTL itself.

The proof's description (formal/proofs/NAME.txt) names the top, the release's sources and one or
more edits, each a file, a line as it stands and the line that replaces it. The original sources are
read as the reference; the changed copy is synthesized with every register kept, and the checker
compares the two from a reset of both reset ports. The verdict goes to WORK/verdict.txt as
EQUIVALENT, NOT-EQUIVALENT or UNDECIDED (with the checker's exit code); only exit 0 is a proof.
"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time


def read_description(path):
    """Keys design (a design file with top and files), top, source (repeated), edit FILE followed by
    old TEXT and new TEXT (\\n stands for a line break; the text starts after 'old: ' or 'new: '),
    const NAME=VALUE (repeated) and about (free text)."""
    desc = {"top": None, "sources": [], "edits": [], "consts": [], "about": []}
    for number, raw in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not raw.strip() or raw.lstrip().startswith("#"):
            continue
        key, sep, value = raw.partition(": ")
        if not sep:
            key, value = raw.rstrip(":"), ""
        key = key.strip()
        if key in ("old", "new"):
            if not desc["edits"] or key in desc["edits"][-1]:
                sys.exit(f"proof_job: {path}:{number}: '{key}' without its edit line")
            desc["edits"][-1][key] = value.replace("\\n", "\n")
            continue
        value = value.strip()
        if key == "design":
            design = json.loads(pathlib.Path(value).read_text())
            desc["top"] = design["top"]
            desc["sources"].extend(design["files"])
        elif key == "top":
            desc["top"] = value
        elif key == "source":
            desc["sources"].append(value)
        elif key == "edit":
            desc["edits"].append({"file": value})
        elif key == "const":
            name, _, val = value.partition("=")
            desc["consts"].append((name.strip(), val.strip()))
        elif key == "about":
            desc["about"].append(value)
        else:
            sys.exit(f"proof_job: {path}:{number}: unknown key '{key}'")
    if not desc["top"] or not desc["sources"] or not desc["edits"]:
        sys.exit(f"proof_job: {path} needs a top, sources and an edit")
    for edit in desc["edits"]:
        if "old" not in edit or "new" not in edit:
            sys.exit(f"proof_job: {path}: the edit of {edit['file']} needs old and new lines")
    return desc


def run(cmd, log, cwd=None, env=None):
    with open(log, "w") as out:
        return subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--description", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--unset", default="fixed", help="what unreset registers may power up as")
    args = parser.parse_args()

    desc = read_description(args.description)
    work = pathlib.Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    for sub in ("src/orig", "src/changed", "in/ref", "in/net"):
        (work / sub).mkdir(parents=True)

    # Copy the sources, then change the copy; each old line must stand exactly once
    orig, changed = [], []
    for source in desc["sources"]:
        src = pathlib.Path(source)
        if not src.is_file():
            sys.exit(f"proof_job: no source {source}")
        for tree, names in (("orig", orig), ("changed", changed)):
            target = work / "src" / tree / src.name
            shutil.copyfile(src, target)
            names.append(str(target))
    for edit in desc["edits"]:
        file_name, old, new = edit["file"], edit["old"], edit["new"]
        target = work / "src" / "changed" / file_name
        text = target.read_text()
        if text.count(old) != 1:
            sys.exit(f"proof_job: '{old}' stands {text.count(old)} times in {file_name}, not once")
        target.write_text(text.replace(old, new))
    print(f"proof_job: {len(desc['edits'])} edit(s) applied to {work / 'src' / 'changed'}")

    # Reference of the RTL, and the changed copy synthesized with every register kept
    ref = work / "in" / "ref" / "ref.v"
    code = run(["gatesyn", "ref", "--top", desc["top"]] + [a for lib in args.lib for a in ("--lib", lib)]
               + ["-o", str(ref)] + orig, work / "ref.log")
    if code != 0:
        sys.exit(f"proof_job: the reference failed, see {work / 'ref.log'}")
    env = dict(**__import__("os").environ, SYNTH_LIBS=" ".join(args.lib))
    script = pathlib.Path(__file__).resolve().parent / "proof_synth.tcl"
    code = run(["gatesyn", str(script), str(work / "in" / "net"), desc["top"], str(args.threads)] + changed,
               work / "synth.log", env=env)
    netlist = work / "in" / "net" / f"{desc['top']}.v"
    if code != 0 or not netlist.is_file():
        sys.exit(f"proof_job: synthesis of the changed copy failed, see {work / 'synth.log'}")

    # The job: both designs from a reset of both reset ports
    libs = ", ".join(f"'{lib}'" for lib in args.lib)
    consts = ", ".join(f"{name}: {value}" for name, value in desc["consts"])
    lines = [
        "input_paths:",
        "  - ['in/ref/ref.v', 'in/ref/ref.v.boxes']",
        f"  - ['in/net/{desc['top']}.v', 'in/ref/ref.v.boxes']",
        f"verilog_design1_top: {desc['top']}",
        f"verilog_design2_top: {desc['top']}",
        f"liberty_files: [{libs}]",
        "mode: reset",
        "registers: free",
        "reset: {rst_core_n: 0, rst_reg_n: 0}",
        f"reset_cycles: {args.reset_cycles}",
        f"unset_registers: {args.unset}",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [clk_core]",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    if consts:
        lines.append(f"constants: {{{consts}}}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")

    start = time.time()
    code = run(["eqcheck", "--config", "job.yaml"], work / "run.log", cwd=work)
    seconds = round(time.time() - start)
    verdict_lines = [l.strip() for l in (work / "run.log").read_text().splitlines() if "Verdict:" in l]
    if code == 0:
        verdict = "EQUIVALENT"
    elif code == 1:
        verdict = "NOT-EQUIVALENT"
    else:
        verdict = "UNDECIDED"
    summary = {"proof": pathlib.Path(args.description).stem, "verdict": verdict, "exit": code,
               "seconds": seconds, "unset_registers": args.unset, "reset_cycles": args.reset_cycles,
               "checker": verdict_lines[-1] if verdict_lines else "no verdict line"}
    (work / "verdict.txt").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"proof: {summary['proof']}: {verdict} (exit {code}, {seconds} s, unset registers {args.unset})")
    print(f"proof:   {summary['checker'][:200]}")
    return 0 if code == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
