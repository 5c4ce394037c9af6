#!/usr/bin/env python3
"""Split of a sign-off run's power"""

import argparse
import csv
import json
import sys

MEMORY_MW = {"fakeram7_256x256": 4.27, "fakeregfile_128x64": 1.07}
CLOCK_PINS = {"fakeram7_256x256": 1, "fakeregfile_128x64": 2}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder, with report.json and power/instances.tsv")
    parser.add_argument("--pin-energy-pj", type=float, default=1.345,
                        help="energy of one clock edge at a memory clock pin in the memories' view")
    parser.add_argument("--period-ns", type=float, default=0.833)
    args = parser.parse_args()

    figures = json.load(open(f"{args.run}/report.json"))["figures"]
    rows = list(csv.DictReader(open(f"{args.run}/power/instances.tsv"), delimiter="\t"))
    print(f"power split: read {len(rows)} instances of {args.run}/power/instances.tsv")

    # Sum the memories' parts and the standard cells
    memories = [row for row in rows if row["cell"] in MEMORY_MW]
    if len(memories) != 22:
        sys.exit(f"power split: FAIL: {len(memories)} memories in the table, not 22")
    internal = sum(float(row["internal_w"]) for row in memories) * 1e3
    switching = sum(float(row["switching_w"]) for row in memories) * 1e3
    leakage = sum(float(row["leakage_w"]) for row in memories) * 1e3
    full_load = sum(MEMORY_MW[row["cell"]] for row in memories)
    cells = sum(float(row["total_w"]) for row in rows if row["cell"] not in MEMORY_MW) * 1e3
    gates = sum(float(row["total_w"]) for row in rows if row["cell"].startswith("ICG")
                and ".u_sram." in row["instance"]) * 1e3
    pins = sum(CLOCK_PINS[row["cell"]] for row in memories)
    edge_mw = 2 * args.pin_energy_pj / args.period_ns
    parts = [
        ("full-load memory power added for IR", full_load),
        ("memory clock pins (internal power)", internal),
        ("memory leakage", leakage),
        ("memory data and address pins (switching)", switching),
        ("standard cells", cells),
    ]
    total = sum(value for _, value in parts)

    # Check the parts against the run's own figures
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        sys.exit(f"power split: FAIL: the parts add to {total:.2f} mW, the run gives {figures['power_mw']:.2f} mW")
    for name, value in parts:
        print(f"power split: {name:42s} {value:8.2f} mW")
    print(f"power split: {'of the standard cells, the memory clock gates':42s} {gates:8.2f} mW")
    print(f"power split: {'sum':42s} {total:8.2f} mW, the run gives power_mw {figures['power_mw']:.3f}")
    print(f"power split: the clock pins take {internal / edge_mw:.2f} edges a cycle over {pins} pins "
          f"({internal / edge_mw / pins:.3f} a pin), at {edge_mw:.3f} mW for one edge a cycle")
    for name in ("macro_power_mw", "clock_power_mw", "leakage_power_mw", "ir_drop_pct"):
        print(f"power split: {name} {figures[name]:.3f}")


if __name__ == "__main__":
    main()
