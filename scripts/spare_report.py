#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_settings

# Cluster roles and their masters
ROLES = {
    "dff0": "SDFHx1_ASAP7_75t_*",
    "dff1": "SDFHx1_ASAP7_75t_*",
    "nand0": "NAND2x1_ASAP7_75t_*",
    "nand1": "NAND2x1_ASAP7_75t_*",
    "nor0": "NOR2x1_ASAP7_75t_*",
    "nor1": "NOR2x1_ASAP7_75t_*",
    "xor": "XOR2x2_ASAP7_75t_*",
    "xnor": "XNOR2x2_ASAP7_75t_*",
    "aoi22": "AOI22x1_ASAP7_75t_*",
    "oai22": "OAI22x1_ASAP7_75t_*",
    "inv0": "INVx2_ASAP7_75t_*",
    "inv1": "INVx2_ASAP7_75t_*",
    "buf0": "BUFx4_ASAP7_75t_*",
    "buf1": "BUFx4_ASAP7_75t_*",
    "delay": "BUFx2_ASAP7_75t_*",
    "tie0": "TIELOx1_ASAP7_75t_*",
    "tie1": "TIELOx1_ASAP7_75t_*",
}
TIE_ROLES = ("tie0", "tie1")
TIE_NETS = {"tie0": "low0", "tie1": "low1"}

# Reach, zones and share
REACH = 25.0
ZONES = [
    ("gather sequencer", ("u_gather_seq.",), 48, 8, None),
    ("write stage", ("u_write_stage.",), 48, 8, None),
    ("register slave", ("u_regs.", "u_status."), 96, 16, "clk_reg"),
]
SLAVE_ZONE = "register slave"
CELL_SHARE_PLANNED = (2.0, 4.0)
CELL_SHARE_LIMIT = 5.0
AREA_SHARE_LIMIT = 5.0

# Clock roots
CORE_CLOCK_PORT = "clk_core"
REG_CLOCK_GATE = "u_clock_reset.u_reg_clock_gate.u_icg"
REPEATERS = ("BUF", "INV", "CKINV")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")

SPARE_NAME = re.compile(r"spare_c(\d{2})_(\w+)$")
TIE_NET = re.compile(r"spare_c(\d{2})_(low[01])$")

# Kinds of a binding table, by the role that each names
KINDS = {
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
KIND_OF_ROLE = {role: kind for kind, roles in KINDS.items() for role in roles}
BINDING_COLUMNS = ["patch_cell", "kind", "spare", "x_um", "y_um", "register", "clock", "pins"]
REGISTER_CLOCKS = ("clk_core", "clk_reg")
SCAN_PINS = ("SI", "SE")
PLACE_TOLERANCE = 0.005
WORST_LISTED = 10


class ReadError(Exception):
    pass


def read_cells(lef_dir):
    paths = sorted(p for p in glob.glob(os.path.join(lef_dir, "*.lef")) if "tech" not in os.path.basename(p))
    if not paths:
        raise ReadError(f"no cell views in {lef_dir}")
    cells = {}
    for path in paths:
        macro = pin = None
        properties = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] != "END"
            elif properties:
                continue
            elif words[0] == "MACRO":
                macro, pin = words[1], None
                cells[macro] = {"class": "", "size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and not cells[macro]["class"]:
                cells[macro]["class"] = " ".join(words[1:]).rstrip(";").strip()
            elif words[0] == "SIZE" and pin is None:
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                cells[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    missing = [m for m, c in cells.items() if c["size"] is None]
    if missing:
        raise ReadError(f"cell views without a size: {' '.join(missing[:5])}")
    return cells


def def_section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise ReadError(f"no {name} section")
    entries = [e.strip() for e in match.group(2).split(";")]
    entries = [e for e in entries if e]
    if len(entries) != int(match.group(1)):
        raise ReadError(f"{name} declares {match.group(1)} entries and holds {len(entries)}")
    return entries


def read_def(path):
    text = open(path).read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ReadError("no UNITS DISTANCE MICRONS line")
    dbu = int(units.group(1))

    components = {}
    place = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
                       r"(?:\s+\+.*)?$", re.S)
    for entry in def_section(text, "COMPONENTS"):
        match = place.match(entry)
        if not match:
            raise ReadError(f"cannot read the component entry: {entry[:120]}")
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / dbu, int(y) / dbu, orient)

    nets = {}
    head = re.compile(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)$")
    for entry in def_section(text, "NETS"):
        match = head.match(re.split(r"\s\+\s", entry, maxsplit=1)[0])
        if not match:
            raise ReadError(f"cannot read the net entry: {entry[:120]}")
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    return dbu, components, nets


class Report:
    def __init__(self):
        self.failures = 0

    def say(self, text):
        print(f"spare report: {text}", flush=True)

    def check(self, condition, text):
        self.say(f"{'pass' if condition else 'FAIL'}: {text}")
        if not condition:
            self.failures += 1
        return condition

    def fail(self, text):
        self.check(False, text)

    def detail(self, text):
        self.say(f"FAIL: {text}")

    def figure(self, text):
        self.say(f"figure: {text}")


def plain(name):
    return name.replace("\\", "")


def read_binding(path):
    rows = []
    with open(path) as source:
        lines = [(n, line) for n, line in enumerate(source.read().splitlines(), start=1)
                 if line.strip() and not line.startswith("#")]
    if not lines or lines[0][1].split("\t") != BINDING_COLUMNS:
        raise ReadError(f"{path} does not begin with the header {' '.join(BINDING_COLUMNS)}")
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(BINDING_COLUMNS):
            raise ReadError(f"{path} line {number} has {len(fields)} fields, not {len(BINDING_COLUMNS)}")
        row = dict(zip(BINDING_COLUMNS, (f.strip() for f in fields)))
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise ReadError(f"{path} line {number} has no place in um: {row['x_um']} {row['y_um']}")
        pins = {}
        for item in row["pins"].split(","):
            pin, equals, net = item.strip().partition("=")
            if not equals or not pin or not net or pin in pins:
                raise ReadError(f"{path} line {number} has an unreadable or repeated pin entry '{item}'")
            pins[pin] = net
        row["pins"], row["line"] = pins, number
        rows.append(row)
    if not rows:
        raise ReadError(f"{path} binds no cell")
    return rows


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def rst_table(headers, rows):
    widths = [max(len(str(v)) for v in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * w for w in widths)
    line = lambda values: "  ".join(str(v).ljust(w) for v, w in zip(values, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(r) for r in rows] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed layout and their rules")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lef"))
    parser.add_argument("--map", help="spare map for the hand-off")
    parser.add_argument("--report", help="reStructuredText report")
    parser.add_argument("--binding", help="binding table of a change that uses spares")
    args = parser.parse_args()
    report = Report()

    # Read settings, cell views and layout
    report.say(f"reading {args.settings}, {args.def_file} and the cell views in {args.lef_dir}")
    try:
        dont_use = read_settings(args.settings).get("DONT_USE_CELLS")
        if not isinstance(dont_use, list) or not dont_use:
            raise ReadError(f"no DONT_USE_CELLS list in {args.settings}")
        cells = read_cells(args.lef_dir)
        dbu, components, nets = read_def(args.def_file)
        binding = read_binding(args.binding) if args.binding else None
    except (OSError, ReadError, ValueError, IndexError) as error:
        report.say(f"FAIL: cannot read the inputs: {error}")
        return 1
    unknown = sorted({c[0] for c in components.values() if c[0] not in cells})
    if unknown:
        report.say(f"FAIL: masters without a cell view: {' '.join(unknown[:10])}")
        return 1
    report.say(f"{len(components)} components and {len(nets)} nets at {dbu} units per um, "
               f"don't-use cells {' '.join(dont_use)}")
    if binding is not None:
        report.say(f"{len(binding)} cells bound in {args.binding}")

    def size(name):
        master, _, _, orient = components[name]
        width, height = cells[master]["size"]
        return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)

    def centre(name):
        _, x, y, _ = components[name]
        width, height = size(name)
        return (x + width / 2, y + height / 2)

    def direction(name, pin):
        return cells[components[name][0]]["pins"].get(pin)

    # Connectivity: the net of each pin and the drivers of each net
    net_of, drivers = {}, defaultdict(list)
    for net, members in nets.items():
        for inst, pin in members:
            if inst != "PIN" and inst not in components:
                report.say(f"FAIL: net {net} names an unknown instance {inst}")
                return 1
            if (inst, pin) in net_of:
                report.say(f"FAIL: {inst} pin {pin} is on both {net_of[(inst, pin)]} and {net}")
                return 1
            net_of[(inst, pin)] = net
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                drivers[net].append((inst, pin))
    for net, members in nets.items():
        if not drivers[net]:
            drivers[net] = [(inst, pin) for inst, pin in members if inst == "PIN"]

    # Sort the cells: macros, logic, registers and spares
    macros = {n for n, c in components.items() if cells[c[0]]["class"] == "BLOCK"}
    spares = sorted(n for n in components if n.startswith("spare_"))
    spare_set = set(spares)
    logic = [n for n, c in components.items()
             if n not in macros and n not in spare_set and not c[0].startswith(NOT_LOGIC)]
    registers = [n for n, c in components.items()
                 if n not in spare_set and n not in macros and c[0].startswith(("SDF", "DFF"))
                 and "CLK" in cells[c[0]]["pins"]]
    report.say(f"{len(registers)} registers, {len(logic)} logic cells and {len(spares)} spare cells")
    if not registers:
        report.fail("the layout has no registers")
        return 1

    # Group the spares by cluster
    clusters = defaultdict(dict)
    for name in spares:
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in ROLES:
            report.fail(f"{name} is not named spare_cKK_ROLE with a known role")
            continue
        clusters[match.group(1)][match.group(2)] = name
    if not clusters:
        report.fail("no spare clusters in the layout")
        return 1
    report.say(f"{len(clusters)} clusters, c{min(clusters)} to c{max(clusters)}")

    def kind(name):
        master = components[name][0]
        if cells[master]["class"] in ("CORE TIELOW", "CORE TIEHIGH"):
            return "tie"
        if "CLK" in cells[master]["pins"]:
            return "flop"
        return "gate"

    # Find the spares in use: an output on a net, or an input off the cluster's own tie nets
    used = {}
    if binding is not None:
        for key, members in sorted(clusters.items()):
            own = {f"spare_c{key}_{TIE_NETS[role]}" for role in TIE_ROLES}
            for role, name in sorted(members.items()):
                if role in TIE_ROLES:
                    continue
                active = []
                for pin, way in sorted(cells[components[name][0]]["pins"].items()):
                    net = net_of.get((name, pin))
                    if net is None or (way == "INPUT" and (net in own or (pin == "CLK" and kind(name) == "flop"))):
                        continue
                    if way in ("INPUT", "OUTPUT"):
                        active.append(pin)
                if active:
                    used[name] = active
        report.say(f"{len(used)} spares in use: {' '.join(sorted(used)) or 'none'}")

    # Trace a clock pin back to clk_core or to the register clock gate
    trace_cache = {}

    def trace(net):
        if net in trace_cache:
            return trace_cache[net]
        result = {"leaf": net, "buffers": 0, "gates": [], "root": None, "problem": None}
        current, seen = net, set()
        while True:
            if current is None:
                result["problem"] = "is on no net"
                break
            if current in seen:
                result["problem"] = f"meets a loop at {current}"
                break
            seen.add(current)
            found = drivers.get(current, [])
            if len(found) != 1:
                result["problem"] = f"reaches {current} with {len(found)} drivers"
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin == CORE_CLOCK_PORT:
                    result["root"] = "clk_core"
                else:
                    result["problem"] = f"reaches port {pin}"
                break
            master = components[inst][0]
            if inst == REG_CLOCK_GATE:
                if pin == "GCLK":
                    result["root"] = "clk_reg"
                else:
                    result["problem"] = f"reaches {inst} pin {pin}"
                break
            if master.startswith("ICG"):
                result["gates"].append(inst)
                current = net_of.get((inst, "CLK"))
                continue
            if master.startswith(REPEATERS):
                inputs = [p for p, d in cells[master]["pins"].items() if d == "INPUT"]
                result["buffers"] += 1
                current = net_of.get((inst, inputs[0])) if len(inputs) == 1 else None
                continue
            result["problem"] = f"reaches {inst} ({master}), which is no clock buffer"
            break
        trace_cache[net] = result
        return result

    register_set = set(registers)

    # A leaf clocks registers or the register clock gates, and drives no buffer and no memory clock gate
    def memory_gate(inst):
        return any(i in macros for i, _ in nets.get(net_of.get((inst, "GCLK")), []))

    def leaf_problems(name, net):
        found, sinks = [], 0
        for inst, pin in nets[net]:
            if inst == "PIN" or inst in spare_set or direction(inst, pin) == "OUTPUT":
                continue
            master = components[inst][0]
            if inst in register_set and pin == "CLK":
                sinks += 1
            elif master.startswith("ICG") and pin == "CLK":
                if memory_gate(inst):
                    found.append(f"{name} pin CLK is on {net}, the input of the memory clock gate {inst}")
                else:
                    sinks += 1
            else:
                found.append(f"{name} pin CLK is on {net}, which also drives {inst} pin {pin}, no register "
                             "or register clock gate")
        if not sinks:
            found.append(f"{name} pin CLK is on {net}, which clocks no register and no register clock gate")
        return found

    # Check each cluster
    cluster_rows, flop_clock, flop_net = [], {}, {}
    centres = {name: centre(name) for name in spares}
    cluster_cells = {}
    for key in sorted(clusters):
        label = f"c{key}"
        members = clusters[key]
        cluster_cells[key] = [members[role] for role in ROLES if role in members]
        points = [centres[n] for n in members.values()]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spread = max(manhattan(p, middle) for p in points)
        problems = []

        # Role set and masters
        missing = sorted(set(ROLES) - set(members))
        if missing:
            problems.append(f"{label} lacks {' '.join(missing)}")
        for role, name in sorted(members.items()):
            master = components[name][0]
            if not fnmatch.fnmatchcase(master, ROLES[role]):
                problems.append(f"{name} is a {master}, not a {ROLES[role]}")
            banned = [p for p in dont_use if fnmatch.fnmatchcase(master, p)]
            if banned:
                problems.append(f"{name} is a {master}, a don't-use cell ({banned[0]})")

        # Tie nets, inputs and outputs
        tie_nets = {f"spare_c{key}_{TIE_NETS[role]}" for role in TIE_ROLES}
        for role in TIE_ROLES:
            net = f"spare_c{key}_{TIE_NETS[role]}"
            if net not in nets:
                problems.append(f"{label} has no tie net {net}")
            elif role in members and drivers.get(net) != [(members[role], "L")]:
                found = ", ".join(f"{i} {p}" for i, p in drivers.get(net, [])) or "nothing"
                problems.append(f"{net} is driven by {found}, not by {members[role]} pin L")
        for role, name in sorted(members.items()):
            if name in used:
                continue
            master = components[name][0]
            for pin, way in sorted(cells[master]["pins"].items()):
                net = net_of.get((name, pin))
                if way == "INPUT" and pin == "CLK" and kind(name) == "flop":
                    continue
                if way == "INPUT" and net not in tie_nets:
                    problems.append(f"{name} pin {pin} is on {net or 'no net'}, not on a tie net of {label}")
                elif way == "OUTPUT" and role in TIE_ROLES:
                    if net != f"spare_c{key}_{TIE_NETS[role]}":
                        problems.append(f"{name} pin {pin} is on {net or 'no net'}, "
                                        f"not on spare_c{key}_{TIE_NETS[role]}")
                elif way == "OUTPUT" and net is not None:
                    problems.append(f"{name} pin {pin} drives {net}, where a spare output must be open")

        # Flop clocks
        clocks = []
        for name in sorted(n for n in members.values() if kind(n) == "flop"):
            net = net_of.get((name, "CLK"))
            flop_net[name] = net
            if net is None or net.startswith("spare_"):
                problems.append(f"{name} pin CLK is on {net or 'no net'}, not on a leaf net of the clock tree")
                flop_clock[name] = None
                continue
            driver = drivers.get(net, [])
            if len(driver) != 1 or driver[0][0] == "PIN" or not components[driver[0][0]][0].startswith(REPEATERS):
                problems.append(f"{name} pin CLK is on {net}, which is not driven by a clock buffer")
            else:
                problems += leaf_problems(name, net)
            path = trace(net)
            through = f" through {' '.join(path['gates'])}" if path["gates"] else ""
            end = path["root"] or path["problem"]
            report.say(f"{name} CLK on {net}, {path['buffers']} buffers{through}, ends at {end}")
            if path["problem"]:
                problems.append(f"{name} clock {path['problem']}")
            if path["gates"]:
                problems.append(f"{name} clock passes the clock gate {path['gates'][0]}")
            flop_clock[name] = path["root"] if not path["problem"] and not path["gates"] else None
            clocks.append(flop_clock[name] or "none")

        masters = Counter(components[n][0] for n in members.values())
        report.say(f"{label}: {len(members)} cells at {middle[0]:.2f}, {middle[1]:.2f} um, spread {spread:.2f} um, "
                   f"flops on {', '.join(sorted(set(clocks))) or 'nothing'}; "
                   + ", ".join(f"{count} {m}" for m, count in sorted(masters.items())))
        in_use = [n for n in members.values() if n in used]
        report.check(not problems, f"{label} has every role, allowed masters, tied inputs, open outputs "
                                   f"and flops on clock leaves"
                                   + (f", its {len(in_use)} used spares checked against the binding" if in_use else ""))
        for problem in problems:
            report.detail(problem)
        cluster_rows.append((label, len(members), f"{middle[0]:.2f}", f"{middle[1]:.2f}", f"{spread:.2f}",
                             ", ".join(sorted(set(clocks))) or "-", "pass" if not problems else "FAIL"))

    # Spare nets carry only spare cells
    # A net of the binding table may bear any name, since it joins a used spare to the logic.
    bound_nets = {plain(n) for row in binding or [] for n in row["pins"].values()}
    for net, members in sorted(nets.items()):
        if not net.startswith("spare_"):
            continue
        if plain(net) in bound_nets and not TIE_NET.match(net):
            continue
        if not TIE_NET.match(net) or TIE_NET.match(net).group(1) not in clusters:
            report.fail(f"net {net} is no tie net of a cluster")
        others = [f"{i} {p}" for i, p in members if i not in spare_set]
        if others:
            report.fail(f"net {net} also reaches {', '.join(others[:5])}")

    # Clock of each spare flop by place
    slave_prefixes = next(z[1] for z in ZONES if z[0] == SLAVE_ZONE)
    register_points = [(r, centre(r)) for r in registers]
    slave = [p for r, p in register_points if r.startswith(slave_prefixes)]
    spare_flops = [n for n in spares if n in flop_clock]
    if not slave:
        report.fail(f"the {SLAVE_ZONE} zone has no registers")
    wrong = []
    for name in spare_flops:
        if name in used:
            continue
        point = centres[name]
        want = "clk_reg" if slave and all(manhattan(point, p) <= REACH for p in slave) else "clk_core"
        nearest, distance = min(((r, manhattan(point, p)) for r, p in register_points), key=lambda item: item[1])
        near_trace = trace(net_of.get((nearest, "CLK")))
        near_clock = near_trace["root"] or "no clock"
        if near_trace["gates"]:
            near_clock += f" behind {near_trace['gates'][0]}"
        report.say(f"{name} on {flop_clock[name] or 'no clock'}, wants {want}; "
                   f"nearest register {nearest} at {distance:.2f} um on {near_clock}")
        if flop_clock[name] != want:
            wrong.append(f"{name} ({flop_clock[name] or 'no clock'})")
    report.check(not wrong, f"{'unused ' if binding is not None else ''}spare flops within {REACH:g} um of every "
                            f"register of the {SLAVE_ZONE} zone are on clk_reg, the others on clk_core "
                            f"({len(wrong)} are not)"
                            + "".join(f" {w}" for w in wrong[:5]))

    # Check the used spares against the binding table
    role_of = {name: role for members in clusters.values() for role, name in members.items()}
    used_rows = []
    if binding is not None:
        bound = {}
        for row in binding:
            spare = plain(row["spare"])
            where = f"{args.binding} line {row['line']}"
            if spare not in role_of or role_of[spare] in TIE_ROLES:
                report.fail(f"{where} binds {row['patch_cell']} to {row['spare']}, which is no spare gate or flop")
            elif spare in bound:
                report.fail(f"{where} binds {spare} a second time, after {bound[spare]['patch_cell']}")
            else:
                bound[spare] = row
        repeated = sorted(c for c, n in Counter(row["patch_cell"] for row in binding).items() if n > 1)
        if repeated:
            report.fail(f"patch cells bound to more than one spare: {' '.join(repeated[:5])}")

        for name in sorted(set(used) | set(bound)):
            row = bound.get(name)
            role = role_of[name]
            master = components[name][0]
            key = SPARE_NAME.match(name).group(1)
            own = {f"spare_c{key}_{TIE_NETS[r]}" for r in TIE_ROLES}
            signal_pins = {p: w for p, w in cells[master]["pins"].items() if w in ("INPUT", "OUTPUT")}
            nets_text = " ".join(f"{p}={net_of.get((name, p)) or '-'}" for p in sorted(signal_pins))
            problems = []

            # Check the kind, place, register and clock of the binding
            if row is None:
                problems.append(f"{name} is in use on {' '.join(used[name])} and is not in the binding table")
            else:
                if name not in used:
                    problems.append(f"{name} is bound to {row['patch_cell']} and is not in use")
                kind_roles = KINDS.get(row["kind"].upper(), ())
                if role not in kind_roles and not master.upper().startswith(row["kind"].upper() + "_"):
                    problems.append(f"{name} is a {master}, not of the bound kind {row['kind']}")
                origin = components[name][1:3]
                place = (row["x_um"], row["y_um"])
                if manhattan(place, origin) > PLACE_TOLERANCE and manhattan(place, centres[name]) > PLACE_TOLERANCE:
                    problems.append(f"{name} lies at {origin[0]:.3f}, {origin[1]:.3f} um, not at the bound "
                                    f"{place[0]:.3f}, {place[1]:.3f} um")
                if kind(name) == "flop" and (row["register"] == "-" or row["clock"] not in REGISTER_CLOCKS):
                    problems.append(f"{name} is a flop bound to register {row['register']} on clock {row['clock']}, "
                                    f"not to a register on {' or '.join(REGISTER_CLOCKS)}")
                if kind(name) == "gate" and (row["register"] != "-" or row["clock"] != "-"):
                    problems.append(f"{name} is a gate bound to register {row['register']} on clock {row['clock']}")

                # Check the bound pins, then the pins left out of the binding
                for pin, net in sorted(row["pins"].items()):
                    actual = net_of.get((name, pin))
                    if pin not in signal_pins:
                        problems.append(f"{name} has no signal pin {pin}")
                    elif actual is None or plain(actual) != plain(net):
                        problems.append(f"{name} pin {pin} is on {actual or 'no net'}, not on the bound {net}")
                for pin, way in sorted(signal_pins.items()):
                    net = net_of.get((name, pin))
                    if pin in row["pins"] or (kind(name) == "flop" and pin == "CLK"):
                        continue
                    if kind(name) == "flop" and pin in SCAN_PINS and net and not net.startswith("spare_"):
                        continue
                    if way == "INPUT" and net not in own:
                        problems.append(f"{name} pin {pin} is unbound and on {net or 'no net'}, "
                                        f"not on a tie net of c{key}")
                    elif way == "OUTPUT" and net is not None:
                        problems.append(f"{name} pin {pin} drives {net}, which the binding does not name")

            binding_text = f"{row['patch_cell']} ({row['kind']})" if row else "unbound"
            report.check(not problems, f"{name} ({master}) is {binding_text}: {nets_text}")
            for problem in problems:
                report.detail(problem)

            # Check that the leaf of a used flop carries its register's clock
            clock_text = "-"
            if kind(name) == "flop" and row is not None and row["clock"] in REGISTER_CLOCKS:
                net = flop_net.get(name)
                path = trace(net) if net else {"problem": "is on no net", "gates": [], "root": None}
                through = f" through {' '.join(path['gates'])}" if path["gates"] else ""
                end = path["root"] or path["problem"]
                need = "an ungated clk_core leaf" if row["clock"] == "clk_core" else "a clk_reg leaf"
                ok = not path["problem"] and not path["gates"] and path["root"] == row["clock"]
                leaf = "of registers" if net in nets and any(i in register_set for i, _ in nets[net]) else "of gates"
                report.check(ok, f"{name} holds {row['register']}, which needs {need}, and its leaf "
                                 f"{net or 'none'} ({leaf}) ends at {end}{through}")
                problems += [] if ok else [f"leaf ends at {end}{through}"]
                clock_text = f"{row['clock']} needed, ``{net}`` ({leaf}) ends at {end}{through}"
            used_rows.append((name, master, row["patch_cell"] if row else "-", row["kind"] if row else "-",
                              f"``{row['register']}``" if row and row["register"] != "-" else "-", clock_text,
                              nets_text, "pass" if not problems else "FAIL"))

    # Reach of whole clusters
    # A cluster's farthest cell from a point is found from its four extremes of x + y, x - y, -x + y and
    # -x - y, so that each register costs four sums per cluster instead of one per cell.
    # With a binding table only the complete clusters without a used spare count, and the reach is a figure.
    signs = ((1, 1), (1, -1), (-1, 1), (-1, -1))
    extremes = {}
    for key, names in cluster_cells.items():
        if binding is not None and (set(ROLES) - set(clusters[key]) or any(n in used for n in names)):
            continue
        points = [centres[n] for n in names]
        extremes[key] = [max(sx * x + sy * y for x, y in points) for sx, sy in signs]
    worst, uncovered = None, []
    if not extremes:
        report.fail("no whole unused cluster is left")
        worst = (float("inf"), "-", "-")
    for name, (x, y) in register_points if extremes else []:
        best_key, best = None, None
        for key, values in extremes.items():
            far = max(value - sx * x - sy * y for value, (sx, sy) in zip(values, signs))
            if best is None or far < best:
                best_key, best = key, far
        if best > REACH:
            uncovered.append((best, name, best_key))
        if worst is None or best > worst[0]:
            worst = (best, name, best_key)
    covered = len(registers) - len(uncovered) if extremes else 0
    report.say(f"worst register {worst[1]}, {worst[0]:.2f} um from the farthest cell of its best cluster c{worst[2]}")
    if binding is None:
        report.check(not uncovered, f"{covered} of {len(registers)} registers within {REACH:g} um "
                                    f"of a whole cluster")
    else:
        report.figure(f"{covered} of {len(registers)} registers within {REACH:g} um of a whole unused cluster, "
                      f"{len(extremes)} of {len(clusters)} clusters whole and unused")
    for best, name, key in sorted(uncovered, reverse=True)[:10]:
        report.say(f"  not reached: {name}, {best:.2f} um from the farthest cell of c{key}")
    if len(uncovered) > 10:
        report.say(f"  and {len(uncovered) - 10} more")

    # Spares in reach of each zone register
    zone_rows, kind_rows, left_rows = [], [], []
    if binding is None:
        gates = [centres[n] for n in spares if kind(n) == "gate"]
        for zone, prefixes, gates_needed, flops_needed, clock in ZONES:
            members = [r for r in registers if r.startswith(prefixes)]
            if not members:
                report.fail(f"the {zone} zone ({' '.join(p + '*' for p in prefixes)}) has no registers")
                zone_rows.append((zone, 0, gates_needed, flops_needed, "-", "-"))
                continue
            flops = [centres[n] for n in spare_flops if clock is None or flop_clock[n] == clock]
            fewest_gates = fewest_flops = None
            for name in members:
                point = centre(name)
                gate_count = sum(1 for p in gates if manhattan(point, p) <= REACH)
                flop_count = sum(1 for p in flops if manhattan(point, p) <= REACH)
                if fewest_gates is None or gate_count < fewest_gates[0]:
                    fewest_gates = (gate_count, name)
                if fewest_flops is None or flop_count < fewest_flops[0]:
                    fewest_flops = (flop_count, name)
            flop_text = f"spare flops{' on ' + clock if clock else ''}"
            report.check(fewest_gates[0] >= gates_needed and fewest_flops[0] >= flops_needed,
                         f"{zone} zone, {len(members)} registers, each with at least {gates_needed} spare gates and "
                         f"{flops_needed} {flop_text} within {REACH:g} um: fewest gates {fewest_gates[0]} "
                         f"({fewest_gates[1]}), fewest flops {fewest_flops[0]} ({fewest_flops[1]})")
            zone_rows.append((zone, len(members), gates_needed, flops_needed,
                              f"{fewest_gates[0]} (``{fewest_gates[1]}``)", f"{fewest_flops[0]} (``{fewest_flops[1]}``)"))
    else:
        # Count the unused spares of each kind within reach of every register, in squares of the reach
        buckets = defaultdict(list)
        for name in spares:
            role = role_of.get(name)
            if name in used or role is None or role in TIE_ROLES:
                continue
            x, y = centres[name]
            buckets[(int(x // REACH), int(y // REACH))].append((KIND_OF_ROLE[role], x, y, flop_clock.get(name)))
        left = {}
        for name, (x, y) in register_points:
            counts = Counter({k: 0 for k in KINDS})
            column, row = int(x // REACH), int(y // REACH)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for label, spare_x, spare_y, clock in buckets.get((column + dx, row + dy), ()):
                        if abs(spare_x - x) + abs(spare_y - y) <= REACH:
                            counts[label] += 1
                            counts["clk_reg flops"] += clock == "clk_reg"
            counts["gates"] = sum(counts[k] for k in KINDS if k != "SDFH")
            left[name] = counts

        # Report the kinds left near the zone registers against release 2.2's minimums
        columns = list(KINDS) + ["gates"]
        for zone, prefixes, gates_needed, flops_needed, clock in ZONES:
            members = [r for r in registers if r.startswith(prefixes)]
            if not members:
                report.fail(f"the {zone} zone ({' '.join(p + '*' for p in prefixes)}) has no registers")
                zone_rows.append((zone, 0, gates_needed, flops_needed, "-", "-"))
                continue
            flop_label = "clk_reg flops" if clock == "clk_reg" else "SDFH"
            fewest_gates = min((left[r]["gates"], r) for r in members)
            fewest_flops = min((left[r][flop_label], r) for r in members)
            flop_text = f"spare flops{' on ' + clock if clock else ''}"
            report.figure(f"{zone} zone, {len(members)} registers, unused spares within {REACH:g} um: fewest gates "
                          f"{fewest_gates[0]} ({fewest_gates[1]}), fewest {flop_text} {fewest_flops[0]} "
                          f"({fewest_flops[1]}), against {gates_needed} and {flops_needed} in release 2.2's rule")
            fewest = [min(left[r][k] for r in members) for k in columns]
            report.say(f"  fewest of each kind in the {zone} zone: "
                       + ", ".join(f"{k} {v}" for k, v in zip(columns, fewest)))
            zone_rows.append((zone, len(members), gates_needed, flops_needed,
                              f"{fewest_gates[0]} (``{fewest_gates[1]}``)",
                              f"{fewest_flops[0]} (``{fewest_flops[1]}``)"))
            kind_rows.append([zone] + fewest)

        # Report the kinds left near every register, and the registers with the fewest
        summary = []
        for label in columns:
            values = sorted(left[r][label] for r in registers)
            fewest = min((left[r][label], r) for r in registers)
            none = sum(1 for v in values if v == 0)
            report.figure(f"{label} left within {REACH:g} um of a register: fewest {fewest[0]} ({fewest[1]}), "
                          f"median {values[len(values) // 2]}, {none} registers with none")
            summary.append(fewest[0])
            left_rows.append((label, fewest[0], f"``{fewest[1]}``", values[len(values) // 2], none))
        kind_rows.append(["every register"] + summary)
        worst_left = sorted(registers, key=lambda r: (left[r]["gates"], left[r]["SDFH"], r))[:WORST_LISTED]
        for name in worst_left:
            report.say(f"  few spares left: {name}, {left[name]['gates']} gates and {left[name]['SDFH']} flops, "
                       + ", ".join(f"{k} {left[name][k]}" for k in KINDS if k != "SDFH"))

    # Share of the logic cells and their area
    def area(name):
        width, height = cells[components[name][0]]["size"]
        return width * height

    spare_area = sum(area(n) for n in spares)
    logic_area = sum(area(n) for n in logic)
    cell_share = 100.0 * len(spares) / len(logic) if logic else float("inf")
    area_share = 100.0 * spare_area / logic_area if logic_area else float("inf")
    low, high = CELL_SHARE_PLANNED
    planned = "inside" if low <= cell_share <= high else "outside"
    report.say(f"{len(spares)} spare cells are {cell_share:.2f}% of {len(logic)} logic cells, "
               f"{planned} the planned {low:g} to {high:g}%")
    report.check(cell_share <= CELL_SHARE_LIMIT, f"spare cells {cell_share:.2f}% of the logic cells, "
                                                 f"at most {CELL_SHARE_LIMIT:g}%")
    report.check(area_share <= AREA_SHARE_LIMIT, f"spare area {spare_area:.2f} um2 is {area_share:.2f}% of "
                                                 f"{logic_area:.2f} um2 of logic, at most {AREA_SHARE_LIMIT:g}%")

    # Threshold mix
    thresholds = Counter()
    for name in spares:
        suffix = components[name][0].rsplit("_", 1)[-1]
        thresholds[suffix if suffix in ("R", "L", "SL") else "other"] += 1
    report.say("spare cells by threshold: " + ", ".join(f"{v} {thresholds[v]}" for v in ("R", "L", "SL", "other")))

    # Write the map
    if args.map:
        os.makedirs(os.path.dirname(args.map) or ".", exist_ok=True)
        with open(args.map, "w") as out:
            out.write(f"# generated by scripts/spare_report.py from {args.def_file}\n")
            out.write("# leaf: what the flop's clock net drives besides spares, registers or clock gates;\n"
                      "# a leaf of clock gates is clocked a gate delay ahead of the registers\n")
            if binding is None:
                out.write("# cluster instance master x_um y_um orientation clock_net clock leaf\n")
            else:
                out.write(f"# use: the patch cell of {args.binding} that the spare is bound to, or - when unused\n"
                          "# cluster instance master x_um y_um orientation clock_net clock leaf use\n")
            patch_cell = {plain(row["spare"]): row["patch_cell"] for row in binding or []}
            for key in sorted(clusters):
                for name in cluster_cells[key]:
                    master, x, y, orient = components[name]
                    net = (flop_net.get(name) or "-") if name in flop_clock else "-"
                    clock = (flop_clock.get(name) or "none") if name in flop_clock else "-"
                    leaf = "-"
                    if name in flop_clock and net in nets:
                        leaf = "registers" if any(i in register_set for i, _ in nets[net]) else "gates"
                    use = "" if binding is None else f" {patch_cell.get(name, '-')}"
                    out.write(f"c{key} {name} {master} {x:.3f} {y:.3f} {orient} {net} {clock} {leaf}{use}\n")
        report.say(f"map of {len(spares)} spare cells in {args.map}")

    # Write the report
    result = "every check passed" if not report.failures else f"{report.failures} checks failed"
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        totals = [
            ("Clusters", len(clusters)),
            ("Spare cells", len(spares)),
            ("Share of the logic cells", f"{cell_share:.2f}% of {len(logic)} (limit {CELL_SHARE_LIMIT:g}%)"),
            ("Share of the logic area", f"{area_share:.2f}% of {logic_area:.1f} um2 (limit {AREA_SHARE_LIMIT:g}%)"),
            ("Registers within reach" if binding is None else "Registers within reach of a whole unused cluster",
             f"{covered} of {len(registers)}"),
            ("Worst register", f"``{worst[1]}``, {worst[0]:.2f} um from c{worst[2]}"),
            ("Spare cells by threshold", ", ".join(f"{v} {thresholds[v]}" for v in ("R", "L", "SL", "other"))),
            ("Result", result),
        ]
        if binding is not None:
            totals.insert(2, ("Spares in use", f"{len(used)}, {len(binding)} cells bound"))
        with open(args.report, "w") as out:
            title = "Spare cell report"
            out.write(f"{title}\n{'=' * len(title)}\n\n")
            out.write(f"This report is generated by scripts/spare_report.py from ``{args.def_file}``. "
                      f"A register is within reach of a cluster when every cell of the cluster is within "
                      f"{REACH:g} um of it (Manhattan, centre to centre).")
            if binding is not None:
                out.write(f" The spares in use are checked against the binding table ``{args.binding}``. The reach "
                          f"and the spares left count only unused spares, and they are figures for the next change, "
                          f"not rules.")
            out.write("\n\n")
            out.write("Totals\n------\n\n")
            out.write(rst_table(("Item", "Value"), totals) + "\n")
            if binding is not None:
                out.write("Spares in use\n-------------\n\n")
                out.write("A flop's clock column gives the clock of its register and where its leaf ends.\n\n")
                out.write(rst_table(("Spare", "Master", "Patch cell", "Kind", "Register", "Clock", "Nets", "Rules"),
                                    used_rows) + "\n")
            out.write("Zones\n-----\n\n")
            if binding is None:
                out.write("The gates and flops columns give the fewest spares within reach of one register "
                          "of the zone, and that register.\n\n")
                out.write(rst_table(("Zone", "Registers", "Gates needed", "Flops needed", "Fewest gates",
                                     "Fewest flops"), zone_rows) + "\n")
            else:
                out.write("The gates and flops left give the fewest unused spares within reach of one register of "
                          "the zone, and that register, beside the minimums of release 2.2.\n\n")
                out.write(rst_table(("Zone", "Registers", "Release 2.2 gates", "Release 2.2 flops",
                                     "Gates left", "Flops left"), zone_rows) + "\n")
                out.write("Spares left\n-----------\n\n")
                out.write("Each column gives the fewest unused spares of its kind within reach of one register.\n\n")
                out.write(rst_table(["Registers"] + list(KINDS) + ["Gates"], kind_rows) + "\n")
                out.write("Over every register:\n\n")
                out.write(rst_table(("Kind", "Fewest", "Register", "Median", "Registers with none"), left_rows) + "\n")
                out.write(f"The {len(worst_left)} registers with the fewest unused gates within reach:\n\n")
                out.write(rst_table(["Register", "Gates", "Flops"] + [k for k in KINDS if k != "SDFH"],
                                    [[f"``{r}``", left[r]["gates"], left[r]["SDFH"]]
                                     + [left[r][k] for k in KINDS if k != "SDFH"] for r in worst_left]) + "\n")
            out.write("Clusters\n--------\n\n")
            out.write("The centre is the mean of the cell centres, and the spread the largest distance of a cell "
                      "centre from it.\n\n")
            out.write(rst_table(("Cluster", "Cells", "Centre x (um)", "Centre y (um)", "Spread (um)", "Flop clock",
                                 "Rules"), cluster_rows))
        report.say(f"report in {args.report}")

    report.say(result)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
