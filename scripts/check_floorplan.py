#!/usr/bin/env python3
"""Floorplan and scan check of the placed or routed design"""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        elif value.startswith("[") or value.startswith("$"):
            continue
        settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def read_def(path):
    text = open(path).read()
    layout = {"components": {}, "pins": {}, "nets": {}, "special": defaultdict(set), "rows": []}
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        layout["rows"].append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            layout["components"][name] = (master, int(x), int(y), orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        if name and place and layer:
            layout["pins"][name.group(1)] = (int(place.group(1)), int(place.group(2)), layer.group(1),
                                             net.group(1) if net else None)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
                layout["special"][layer].add(name.group(1))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            layout["nets"][name.group(1)] = net_connections(entry)
    return layout


def net_connections(entry):
    """( instance pin ) pairs of a NETS entry, read up to its first option"""
    # A routed net's wiring follows its pins as points such as ( 55980 5520 ) and ( 45996 * ), which
    # must not be taken for pins.
    pairs = []
    for match in re.finditer(r"\(([^()]*)\)|\+", entry):
        if match.group(0) == "+":
            break
        words = match.group(1).split()
        if len(words) >= 2:
            pairs.append((words[0], words[1]))
    return pairs


def netlist_masters(path, sizes):
    masters = defaultdict(int)
    for line in open(path):
        match = re.match(r"\s*([A-Za-z]\w*)\s+\S+\s*\(", line)
        if match and match.group(1) in sizes:
            masters[match.group(1)] += 1
    return masters


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, text):
        print(f"check_floorplan: {'pass' if condition else 'FAIL'}: {text}")
        if not condition:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, nargs="+",
                        help="the flow's settings, then a speed grade's own, whose values take precedence")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lef"))
    args = parser.parse_args()
    checker = Checker()

    # Read settings, views and layout
    print(f"check_floorplan: reading {', '.join(args.settings)}, {args.def_file} and the cell views")
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    lefs = [path for path in glob.glob(os.path.join(args.lef_dir, "*.lef")) if "tech" not in path]
    sizes, lef_pins = read_lef_sizes(lefs)
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    components = layout["components"]

    # Die, core and utilization from the synthesized netlist
    die_lx, die_ly, die_ux, die_uy = (v / dbu for v in layout["die"])
    core_lx = min(x for x, _, _ in layout["rows"]) / dbu
    core_ux = max(x for _, _, x in layout["rows"]) / dbu
    core_ly = min(y for _, y, _ in layout["rows"]) / dbu
    core_uy = core_ly + (max(y for _, y, _ in layout["rows"]) - min(y for _, y, _ in layout["rows"])) / dbu + 0.27
    aspect = (die_ux - die_lx) / (die_uy - die_ly)
    checker.check(abs(aspect - float(settings["DIE_ASPECT_RATIO"])) < 0.02,
                  f"die {die_ux - die_lx:.2f} x {die_uy - die_ly:.2f} um, aspect {aspect:.3f}")
    masters = netlist_masters(args.netlist, sizes)
    netlist_area = sum(count * sizes[m][0] * sizes[m][1] for m, count in masters.items())
    utilization = 100.0 * netlist_area / ((core_ux - core_lx) * (core_uy - core_ly))
    target = float(settings["CORE_UTILIZATION"])
    checker.check(abs(utilization - target) < 1.0,
                  f"floorplan utilization {utilization:.1f}% of the core against {target:.0f}%")

    # Macros: orientation, rows, and the channel on each bank's pin edge
    bank_master = settings["DATA_BANK_MASTER"]
    index_master = settings["INDEX_MASTER"]
    macros = {name: c for name, c in components.items() if c[0] in (bank_master, index_master)}
    north = sorted(n for n, c in macros.items() if c[0] == bank_master and n.startswith(settings["NORTH_GROUP"] + "."))
    south = sorted(n for n, c in macros.items() if c[0] == bank_master and n.startswith(settings["SOUTH_GROUP"] + "."))
    index = sorted(n for n, c in macros.items() if c[0] == index_master)
    checker.check(len(north) == 6 and len(south) == 6 and len(index) == 10,
                  f"{len(north)} north banks, {len(south)} south banks, {len(index)} index macros")

    def box(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)

    for names, orient, edge in ((north, settings["NORTH_BANK_ORIENT"], "north"),
                                (south, settings["SOUTH_BANK_ORIENT"], "south")):
        wrong = [n for n in names if components[n][3] != DEF_ORIENT[orient]]
        checker.check(not wrong, f"{edge} banks are {orient} ({len(wrong)} otherwise)")
        flush = [n for n in names if abs((box(n)[3] - core_uy) if edge == "north" else (box(n)[1] - core_ly)) > 0.5]
        checker.check(not flush, f"{edge} banks flush with the core's {edge} edge ({len(flush)} not)")
    wrong = [n for n in index if components[n][3] != DEF_ORIENT[settings["INDEX_ORIENT"]]]
    checker.check(not wrong, f"index macros are {settings['INDEX_ORIENT']} ({len(wrong)} otherwise)")
    band_ly = max(box(n)[3] for n in south) if south else core_ly
    band_uy = min(box(n)[1] for n in north) if north else core_uy
    outside = [n for n in index if box(n)[1] < band_ly or box(n)[3] > band_uy]
    checker.check(not outside, f"index macros within the central band {band_ly:.1f} to {band_uy:.1f} um")

    # Each bank's pins face a channel of the planned width on its west side
    channel = float(settings["BANK_CHANNEL"])
    narrow = []
    for names in (north, south):
        edges = sorted(box(n) for n in names)
        left = core_lx
        for lx, _, ux, _ in edges:
            if lx - left < channel - 0.1:
                narrow.append(round(lx - left, 2))
            left = ux
    checker.check(not narrow, f"every bank has a channel of at least {channel} um on its pin edge {narrow}")

    # Keep-outs: macros inside the core, apart, and no cell within the halo
    boxes = {n: box(n) for n in macros}
    inside = all(core_lx - 0.01 <= b[0] and b[2] <= core_ux + 0.01 and core_ly - 0.01 <= b[1] and b[3] <= core_uy + 0.01
                 for b in boxes.values())
    checker.check(inside, "every macro lies inside the core")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    checker.check(not overlaps, f"no two macros overlap ({len(overlaps)} pairs)")
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    intruders = 0
    for name, (master, x, y, _) in components.items():
        if name in macros or master not in sizes:
            continue
        cx = x / dbu + sizes[master][0] / 2
        cy = y / dbu + sizes[master][1] / 2
        for lx, ly, ux, uy in boxes.values():
            if lx - halo_x < cx < ux + halo_x and ly - halo_y < cy < uy + halo_y:
                intruders += 1
                break
    checker.check(intruders == 0, f"no cell within the {halo_x} x {halo_y} um keep-out of a macro ({intruders} do)")

    # Pins by edge
    pins = layout["pins"]
    reach = float(settings["CLOCK_PIN_REACH"])
    far = [p for p in settings["CLOCK_PORTS"]
           if p not in pins or ((pins[p][0] / dbu - die_lx) ** 2 + (pins[p][1] / dbu - die_ly) ** 2) ** 0.5 > reach]
    checker.check(not far, f"clock and reset pins within {reach} um of the southwest corner {far}")

    def on_edge(pin, edge):
        x, y = pins[pin][0] / dbu, pins[pin][1] / dbu
        return {"bottom": y - die_ly < 1.0, "top": die_uy - y < 1.0,
                "left": x - die_lx < 1.0, "right": die_ux - x < 1.0}[edge]

    north_channels = []
    left = core_lx
    for lx, _, ux, _ in sorted(box(n) for n in north):
        north_channels.append((left, lx))
        left = ux
    span = float(settings["SOUTH_PIN_SPAN"])
    rules = [
        ("axil_* and scan_* on the south edge, west end", ["axil_*", "scan_*"],
         lambda p: on_edge(p, "bottom") and pins[p][0] / dbu <= span),
        ("ing_* on the west edge in the central band", ["ing_*"],
         lambda p: on_edge(p, "left") and band_ly <= pins[p][1] / dbu <= band_uy),
        ("desc_* on the north edge over a bank channel", ["desc_*"],
         lambda p: on_edge(p, "top") and any(a <= pins[p][0] / dbu <= b for a, b in north_channels)),
        ("gth_* on the east edge in the central band", ["gth_*"],
         lambda p: on_edge(p, "right") and band_ly <= pins[p][1] / dbu <= band_uy),
    ]
    for text, patterns, rule in rules:
        group = [p for p in pins if any(fnmatch.fnmatchcase(p, pattern) for pattern in patterns)]
        wrong = [p for p in group if not rule(p)]
        checker.check(group and not wrong, f"{text}: {len(group) - len(wrong)} of {len(group)}")

    # Layers: signals on M1 to M7, and only the supplies above
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    power_layers = settings["POWER_ONLY_LAYERS"]
    checker.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and high == "M7",
                  f"signal routing layers {low} to {high}")
    checker.check(sorted(power_layers) == ["M8", "M9"] and settings["PDN_PIN_LAYER"] in power_layers,
                  f"supply-only layers {' '.join(power_layers)}, supply pins on {settings['PDN_PIN_LAYER']}")
    pin_layers = set(settings["IO_PLACER_H"]) | set(settings["IO_PLACER_V"])
    checker.check(pin_layers <= set(SIGNAL_LAYERS), f"pin layers {' '.join(sorted(pin_layers))}")
    wrong = [p for p, (_, _, layer, net) in pins.items() if net not in ("VDD", "VSS") and layer not in SIGNAL_LAYERS]
    checker.check(not wrong, f"every signal pin on M1 to M7 ({len(wrong)} not)")
    upper = {net for layer in power_layers for net in layout["special"].get(layer, set())}
    checker.check(upper == {"VDD", "VSS"}, f"M8 and M9 carry only {' '.join(sorted(upper)) or 'nothing'}")

    # Scan chains: count, balance, whole, and no synchroniser at a tail
    nets = layout["nets"]
    net_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net

    def is_repeater(inst):
        return inst in components and components[inst][0].startswith(("BUF", "HB", "INV"))

    def reached(net, pin_name):
        """Pins of this name, and ports, that a net reaches through repair buffers"""
        found, ports, pending, visited = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == pin_name:
                    found.append(inst)
                elif is_repeater(inst) and lef_pins[components[inst][0]].get(pin) == "INPUT":
                    pending.append(net_of.get((inst, "Y")))
        return found, ports

    # Leave the unused spare flops out of the chain and scan enable rules, since their scan pins are tied
    # A spare flop whose data pin is off the tie nets is in use and held to the rules like a register.
    tie_nets = {net for net, members in nets.items()
                if any(inst in components and components[inst][0].startswith(("TIELO", "TIEHI")) for inst, _ in members)}
    scan_flops = {n for n, c in components.items() if "SI" in lef_pins.get(c[0], {})}
    used_spare_flops = {n for n in scan_flops if n.startswith("spare_") and net_of.get((n, "D")) not in tie_nets}
    spare_flops = {n for n in scan_flops if n.startswith("spare_")} - used_spare_flops
    scan_flops -= spare_flops
    print(f"check_floorplan: {len(spare_flops)} spare flops left out of the scan rules")
    print(f"check_floorplan: {len(used_spare_flops)} used spare flops held to the scan rules"
          + "".join(f" {n}" for n in sorted(used_spare_flops)))
    count = int(settings["SCAN_CHAINS"])
    lengths, seen, tails = [], set(), []
    for c in range(count):
        port_in = f"{settings['SCAN_IN_PORT']}[{c}]"
        port_out = f"{settings['SCAN_OUT_PORT']}[{c}]"
        net = pins.get(port_in, (0, 0, "", None))[3]
        length, tail, ends = 0, None, False
        while net is not None and length <= len(scan_flops):
            following, ports = reached(net, "SI")
            if port_out in ports:
                ends = True
                break
            if len(following) != 1:
                break
            tail = following[0]
            seen.add(tail)
            length += 1
            net = net_of.get((tail, "QN"))
        checker.check(ends and length > 0, f"chain {c} runs from {port_in} to {port_out} through {length} flops")
        lengths.append(length)
        tails.append(tail)
    checker.check(len(lengths) == count and max(lengths) - min(lengths) <= 1,
                  f"{count} chains balanced within one register ({min(lengths)} to {max(lengths)})")
    off_chain = sorted(scan_flops - seen)
    checker.check(seen - spare_flops == scan_flops, f"every scan flop is on a chain ({len(off_chain)} are not)"
                  + (": " + " ".join(off_chain[:5]) if off_chain else ""))
    excluded = [t for t in tails if t and any(fnmatch.fnmatchcase(t.replace("\\", ""), p)
                                               for p in settings["SCAN_TAIL_EXCLUDE"])]
    checker.check(not excluded, f"no chain ends on a synchroniser {excluded}")
    recorded = [int(line.split()[1]) for line in open(args.chains) if line.strip() and not line.startswith("#")]
    checker.check(recorded == lengths, f"chain lengths agree with {args.chains}")
    enabled, _ = reached(pins.get(settings["SCAN_ENABLE_PORT"], (0, 0, "", None))[3], "SE")
    not_enabled = sorted(scan_flops - set(enabled))
    checker.check(not not_enabled, f"scan enable reaches {len(set(enabled) & scan_flops)} of {len(scan_flops)} flops"
                  + (", not " + " ".join(not_enabled[:5]) if not_enabled else ""))
    fanout = len(nets.get(pins.get(settings["SCAN_ENABLE_PORT"], (0, 0, "", None))[3], []))
    checker.check(fanout <= 16, f"scan enable port drives a buffer tree ({fanout - 1} loads on the port)")
    unswapped = [n for n, c in components.items()
                 if c[0].startswith(("DFFHQN", "DFFLQN", "DFFHQx4", "DFFLQx4"))]
    checker.check(not unswapped, f"every register is a scan flop ({len(unswapped)} are not)")

    if checker.failures:
        print(f"check_floorplan: {checker.failures} checks failed")
        return 1
    print("check_floorplan: all checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
