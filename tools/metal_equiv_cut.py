#!/usr/bin/env python3
"""Cut points of the release 2.3 registers that release 2.1 lacks"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from eqcheck_cut import add_ports, cut_netlist, port_name, read_register_record  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of a release run, as lp_equiv_job.py wrote it")
    parser.add_argument("--points", required=True, help="points.tsv of the run's sources")
    parser.add_argument("--registers", required=True, help="register record of the 2.3 synthesis")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    rows = [line.split("\t") for line in pathlib.Path(args.points).read_text().splitlines()[1:] if line]
    record = read_register_record(args.registers)
    golden_path = work / "golden" / "words.v"
    candidate_path = work / "candidate" / "pembina_csb.v"
    golden, candidate = golden_path.read_text(), candidate_path.read_text()
    table = ["register\tstate\tinput"]

    # Cut each bit of a new register that synthesis kept; a bit that it removed as unread needs no cut
    for kind, _, instance, register, high, low in (row[:6] for row in rows):
        if kind != "new":
            continue
        for index in range(int(low), int(high) + 1):
            bit = f"{instance}.{register}[{index}]"
            fate = record[bit][0] if bit in record else "absent"
            if fate == "removed":
                table.append(f"{bit}\tremoved by synthesis\t-")
                print(f"metal_equiv_cut: {bit} removed by synthesis, nothing to cut")
                continue
            if fate != "kept":
                sys.exit(f"metal_equiv_cut: {bit} is {fate} in {args.registers}")
            candidate = cut_netlist(candidate, [("changed", bit)], set(), {bit: 1}, record)
            golden = add_ports(golden, [("input", 1, port_name("cut", bit))])
            table.append(f"{bit}\tcut\t{port_name('cut', bit)}")
            print(f"metal_equiv_cut: {bit} cut to the input {port_name('cut', bit)}, unread in the golden")

    golden_path.write_text(golden)
    candidate_path.write_text(candidate)
    (work / "new_cuts.tsv").write_text("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
