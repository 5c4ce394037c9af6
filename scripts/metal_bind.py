#!/usr/bin/env python3
"""Binding of a patch netlist to the free spares of the routed layout"""

import argparse
import collections
import re
import sys

from metal_terms import read_def_places

# Spare roles of each patch kind
ROLES = {
    "NAND2": ("nand0", "nand1"),
    "NOR2": ("nor0", "nor1"),
    "XOR2": ("xor",),
    "XNOR2": ("xnor",),
    "AOI22": ("aoi22",),
    "OAI22": ("oai22",),
    "INV": ("inv0", "inv1"),
    "BUF": ("buf0", "buf1"),
    "DELAY": ("delay",),
    "SDFH": ("dff0", "dff1"),
}

# A flop on a clock gate's input leaf is clocked a gate delay early, so it is taken only where no flop
# on a register leaf lies within this much more wire
GATE_LEAF_PENALTY = 50.0


def read_patch(path):
    cells, rewires = collections.OrderedDict(), []
    for number, raw in enumerate(open(path), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "cell":
            name, kind = words[1], words[2]
            if kind not in ROLES:
                sys.exit(f"metal_bind: {path}:{number}: no spare kind {kind}")
            fields = dict(word.split("=", 1) for word in words[3:])
            register = fields.pop("register", "-")
            clock = fields.pop("clock", "-")
            near = fields.pop("near", None)
            cells[name] = {"kind": kind, "pins": fields, "register": register, "clock": clock, "near": near}
        elif words[0] == "rewire":
            rewires.append((words[1], words[2], words[3]))
        else:
            sys.exit(f"metal_bind: {path}:{number}: unknown line")
    return cells, rewires


def read_netlist_pins(path):
    """Net -> [(instance, pin)], instance -> {pin: net}"""
    text = open(path).read()
    nets, insts = collections.defaultdict(list), {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        insts[name] = (cell, pins)
        for pin, net in pins.items():
            nets[net].append((name, pin))
    return nets, insts


def read_spare_map(path):
    """Spare instance -> (clock net, clock, leaf)"""
    spares = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        spares[words[1]] = (words[6], words[7], " ".join(words[8:]))
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spare-map", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the start layout")
    parser.add_argument("--reach", type=float, default=50.0, help="farthest spare from its nearest pin")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stitch", required=True)
    args = parser.parse_args()

    cells, rewires = read_patch(args.patch)
    nets, insts = read_netlist_pins(args.netlist)
    places = read_def_places(args.def_file)
    spare_map = read_spare_map(args.spare_map)
    rewired = {(inst, pin): net for inst, pin, net in rewires}
    for inst, pin, net in rewires:
        if inst not in insts or pin not in insts[inst][1]:
            sys.exit(f"metal_bind: no pin {inst}/{pin} to rewire")

    # Free spares of each role, with their places
    free = collections.defaultdict(list)
    for name in spare_map:
        match = re.match(r"spare_c\d+_([a-z]+\d*)$", name)
        if not match or name not in places:
            sys.exit(f"metal_bind: spare {name} of the map is not in the layout")
        free[match.group(1)].append(name)
    for name in insts:
        if name.startswith("spare_") and "_tie" not in name and name not in spare_map:
            sys.exit(f"metal_bind: spare {name} is missing from the spare map")

    def point(inst):
        x, y, _ = places[inst]
        return x, y

    # Points of each net: its release 2.2 pins, less those that move, and the bound patch cells and
    # the moved pins on a new net
    fixed_points = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if (inst, pin) not in rewired and inst in places:
                fixed_points[net].append(point(inst))
    for inst, pin, net in rewires:
        fixed_points[net].append(point(inst))
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if not net.startswith("eco23_") and net not in nets:
                sys.exit(f"metal_bind: {name} pin {pin}: no net {net} in the start netlist")

    # A cell may be held within a reach of a release 2.2 instance (near=INSTANCE:UM)
    limits = {}
    for name, cell in cells.items():
        near = cell["near"]
        if near:
            inst, _, reach = near.rpartition(":")
            if inst not in places:
                sys.exit(f"metal_bind: {name}: no instance {inst}")
            limits[name] = (point(inst), float(reach))

    def net_points(net, skip, binding):
        found = list(fixed_points.get(net, []))
        for other, spare in binding.items():
            if other != skip and net in cells[other]["pins"].values():
                found.append(point(spare))
        return found

    def cost(name, spare, binding):
        x, y = point(spare)
        total, known = 0.0, 0
        for net in cells[name]["pins"].values():
            found = net_points(net, name, binding)
            if found:
                total += min(abs(x - px) + abs(y - py) for px, py in found)
                known += 1
        return total, known

    def candidates(name, binding):
        cell = cells[name]
        used = set(binding.values())
        for role in ROLES[cell["kind"]]:
            for spare in free[role]:
                if spare in used:
                    continue
                if name in limits:
                    (nx, ny), reach = limits[name]
                    x, y = point(spare)
                    if abs(x - nx) + abs(y - ny) > reach:
                        continue
                penalty = 0.0
                if cell["kind"] == "SDFH":
                    clock_net, clock, leaf = spare_map[spare]
                    if clock != cell["clock"]:
                        continue
                    penalty = GATE_LEAF_PENALTY if leaf != "registers" else 0.0
                yield spare, penalty

    def total_cost(binding):
        total = 0.0
        for name, spare in binding.items():
            total += cost(name, spare, binding)[0]
            if cells[name]["kind"] == "SDFH" and spare_map[spare][2] != "registers":
                total += GATE_LEAF_PENALTY
        return total

    def solve(binding):
        # Shortest wire first: bind the cell and spare of least wire among the cells with a known net
        binding = dict(binding)
        while len(binding) < len(cells):
            best = None
            for name in cells:
                if name in binding:
                    continue
                for spare, penalty in candidates(name, binding):
                    wire, known = cost(name, spare, binding)
                    if not known:
                        break
                    key = (wire + penalty, wire, name, spare)
                    if best is None or key < best:
                        best = key
            if best is None:
                return None
            binding[best[2]] = best[3]

        # Improve: move each cell to a better free spare while the total wire falls
        for _ in range(10):
            moved = 0
            for name in cells:
                current = cost(name, binding[name], binding)[0]
                if cells[name]["kind"] == "SDFH" and spare_map[binding[name]][2] != "registers":
                    current += GATE_LEAF_PENALTY
                for spare, penalty in candidates(name, binding):
                    wire = cost(name, spare, binding)[0] + penalty
                    if wire + 1e-6 < current:
                        binding[name], current, moved = spare, wire, moved + 1
            if not moved:
                break
        return binding

    # Start from each pair of free flops of one cluster on the right clock, and keep the least wire
    flops = [name for name, cell in cells.items() if cell["kind"] == "SDFH"]
    seeds = [{}]
    if flops:
        clusters = collections.defaultdict(list)
        for spare, penalty in candidates(flops[0], {}):
            clusters[re.sub(r"_dff\d$", "", spare)].append(spare)
        seeds = []
        for group in clusters.values():
            if len(group) >= len(flops):
                seed = dict(zip(flops, sorted(group)))
                if all(spare in dict(candidates(name, {})) for name, spare in seed.items()):
                    seeds.append(seed)
    results = []
    for seed in seeds:
        solved = solve(seed)
        if solved:
            results.append((total_cost(solved), sorted(solved.items()), solved))
    if not results:
        sys.exit("metal_bind: no binding: a cell has no free spare of its kind within its reach")
    results.sort(key=lambda item: (item[0], item[1]))
    binding = results[0][2]
    print(f"metal bind: {len(results)} starts, least wire {results[0][0]:.1f} um")

    # Far pins
    misses = []
    for name, spare in binding.items():
        x, y = point(spare)
        for pin, net in cells[name]["pins"].items():
            found = net_points(net, name, binding)
            if found:
                reach = min(abs(x - px) + abs(y - py) for px, py in found)
                if reach > args.reach:
                    misses.append(f"{name} ({spare}) pin {pin} on {net} is {reach:.1f} um from its net")

    # Scan: each used flop into the nearest link of a chain that has gained no flop
    chain_of, order = {}, {}
    for line in open(args.chains):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        order[int(words[0])] = words[2].replace("\\", "")
    # A link runs from a flop's output, through any hold buffers, to the next flop's scan input
    def scan_source(net):
        for _ in range(20):
            drivers = [(i, p) for i, p in nets[net] if p in ("QN", "Q", "Y")]
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            if pin in ("QN", "Q"):
                return inst
            cell, pins = insts[inst]
            if not re.match(r"(BUF|INV)", cell):
                return None
            net = pins["A"]
        return None

    links = []
    for inst, (cell, pins) in insts.items():
        if "SI" in pins and not inst.startswith("spare_"):
            source = scan_source(pins["SI"])
            if source and not source.startswith("spare_"):
                links.append((source, inst, pins["SI"], pins["SE"]))
    # Chains by walking each head along its links
    next_of = {a: b for a, b, _, _ in links}
    for chain, head in order.items():
        current = head
        while current in next_of and current not in chain_of:
            chain_of[current] = chain
            current = next_of[current]
        chain_of[current] = chain
    print(f"metal bind: {len(links)} scan links, {len(chain_of)} flops traced along {len(order)} chains")
    stitched, rows = set(), []
    for name, cell in cells.items():
        if cell["kind"] != "SDFH":
            continue
        spare = binding[name]
        sx, sy = point(spare)
        best = None
        for a, b, net, se in links:
            if a not in chain_of or chain_of[a] in stitched:
                continue
            (ax, ay), (bx, by) = point(a), point(b)
            extra = abs(sx - ax) + abs(sy - ay) + abs(sx - bx) + abs(sy - by) - abs(ax - bx) - abs(ay - by)
            if best is None or extra < best[0]:
                best = (extra, a, b, net, se)
        if best is None:
            sys.exit(f"metal_bind: no chain link left for {name}")
        extra, a, b, net, se = best
        stitched.add(chain_of[a])
        rows.append((name, spare, chain_of[a], a, b, net, se, extra))

    # Binding table and stitch plan
    with open(args.out, "w") as out:
        out.write("# generated by scripts/metal_bind.py from " + args.patch + "\n")
        out.write("patch_cell\tkind\tspare\tx_um\ty_um\tregister\tclock\tpins\n")
        for name, cell in cells.items():
            spare = binding[name]
            x, y = point(spare)
            pins = ",".join(f"{p}={n}" for p, n in cell["pins"].items())
            out.write(f"{name}\t{cell['kind']}\t{spare}\t{x:.3f}\t{y:.3f}\t{cell['register']}\t{cell['clock']}\t{pins}\n")
    with open(args.stitch, "w") as out:
        out.write("# generated by scripts/metal_bind.py: spare flop, chain, link from A to B, link net, scan enable net\n")
        for name, spare, chain, a, b, net, se, extra in rows:
            out.write(f"{spare} {chain} {a} {b} {net} {se}\n")
    for name in cells:
        spare = binding[name]
        note = ""
        if cells[name]["kind"] == "SDFH":
            clock_net, clock, leaf = spare_map[spare]
            note = f", {clock} leaf {clock_net} of {leaf}"
        print(f"metal bind: {name} ({cells[name]['kind']}) on {spare}, {cost(name, spare, binding)[0]:.1f} um to its nets{note}")
    for name, spare, chain, a, b, net, se, extra in rows:
        print(f"metal bind: {spare} into chain {chain} between {a} and {b} ({extra:.1f} um more wire), scan enable {se}")
    total = sum(cost(name, binding[name], binding)[0] for name in cells)
    print(f"metal bind: {len(cells)} cells bound, {total:.1f} um from the pins to their nets")
    for miss in misses:
        print(f"metal bind: FAR: {miss}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
