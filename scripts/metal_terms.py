#!/usr/bin/env python3
"""Terms of a metal-only change, found as nets of the routed netlist"""

import argparse
import collections
import re
import sys

from netlist_cones import Netlist, random_patterns, read_liberty_functions

WIDTH = 8192
MASK = (1 << WIDTH) - 1


def read_terms(path):
    """define NAME = EXPR, term NAME = EXPR, search NAME NET..., prefer NAME NET, anchor NAME INSTANCE"""
    defines, terms, search, prefer, anchors = {}, collections.OrderedDict(), {}, {}, collections.OrderedDict()
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        kind, _, rest = line.partition(" ")
        if kind in ("define", "term"):
            name, _, expr = rest.partition("=")
            (defines if kind == "define" else terms)[name.strip()] = expr.strip()
        elif kind == "search":
            name, *nets = rest.split()
            search[name] = nets
        elif kind == "prefer":
            name, net = rest.split()
            prefer[name] = net
        elif kind == "anchor":
            name, inst = rest.split()
            anchors[name] = inst
        else:
            sys.exit(f"metal_terms: {path}:{number}: unknown line '{line}'")
    for name in terms:
        if name not in search:
            sys.exit(f"metal_terms: term {name} has no search roots")
    return defines, terms, search, prefer, anchors


def expand(expr, defines, depth=0):
    """Replace {define} by its text, leaving {reg:...} and {port:...}"""
    if depth > 20:
        sys.exit("metal_terms: defines nest too deep")

    def replace(match):
        key = match.group(1)
        if key.startswith(("reg:", "port:")):
            return match.group(0)
        if key not in defines:
            sys.exit(f"metal_terms: no define {key}")
        return "(" + expand(defines[key], defines, depth + 1) + ")"

    return re.sub(r"\{([^{}]+)\}", replace, expr)


def read_def_places(path):
    """Instance -> (x, y) in um, from the COMPONENTS section"""
    places, units, section = {}, 1000.0, False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units,
                                                          match.group(2))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--terms", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--reach", type=float, action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--proof-net", required=True, help="netlist of the found terms' cones")
    parser.add_argument("--proof-ref", required=True, help="RTL of the same terms")
    args = parser.parse_args()

    liberty = read_liberty_functions(args.lib)
    print(f"metal terms: {len(liberty)} cells with functions from {len(args.lib)} libraries")
    netlist = Netlist(args.netlist, liberty)
    print(f"metal terms: {len(netlist.insts)} instances in {args.netlist}")
    places = read_def_places(args.def_file)
    defines, terms, search, prefer, anchors = read_terms(args.terms)

    # Random values on every register output and port
    registers = {}
    for net, (name, pin) in netlist.driver.items():
        register, pin = netlist.register_of(net)
        if netlist.is_source(net):
            registers.setdefault(register, {})[pin] = net
    sources = set()
    for name, (cell, pins) in netlist.insts.items():
        for pin, net in pins.items():
            if netlist.is_source(net):
                sources.add(net)
    patterns = random_patterns(sorted(sources), WIDTH)

    def register_net(name):
        if name not in registers:
            sys.exit(f"metal_terms: no register {name} in the netlist")
        pins = registers[name]
        return ("QN", pins["QN"]) if "QN" in pins else ("Q", pins["Q"])

    def python_value(expr):
        def replace(match):
            key = match.group(1)
            if key.startswith("reg:"):
                pin, net = register_net(key[4:])
                return f"(~v[{net!r}] & M)" if pin == "QN" else f"v[{net!r}]"
            net = key[5:]
            if net not in patterns:
                sys.exit(f"metal_terms: no port net {net}")
            return f"v[{net!r}]"
        return eval(re.sub(r"\{([^{}]+)\}", replace, expr), {}, {"v": patterns, "M": MASK}) & MASK

    # Spares of release 2.2 and their kinds
    spares = collections.defaultdict(list)
    for name, (x, y, master) in places.items():
        match = re.match(r"spare_c(\d+)_([a-z]+)\d*$", name)
        if match and match.group(2) != "tie":
            spares[match.group(2)].append((name, x, y))

    found, rows = {}, []
    for term, expr in terms.items():
        text = expand(expr, defines)
        want = python_value(text)
        cells, support = set(), set()
        for root in search[term]:
            netlist.cone(root, cells, support)
        nets = [netlist.insts[c][1][p] for c in sorted(cells)
                for p in netlist.outputs_of(netlist.insts[c][0]) if p in netlist.insts[c][1]]
        nets += sorted(support)
        values = netlist.evaluate([n for n in nets if not netlist.is_source(n)], {n: patterns[n] for n in sources},
                                  MASK)
        matches = [(net, "true") for net in nets if values.get(net) == want]
        matches += [(net, "inverted") for net in nets if values.get(net) == (~want & MASK)]
        if term in prefer:
            matches = [m for m in matches if m[0] == prefer[term]] or matches
        if matches:
            net, polarity = matches[0]
            found[term] = (net, polarity, text)
            driver = netlist.driver.get(net, ("port", ""))[0]
            place = places.get(driver)
        else:
            net, polarity, driver, place = "-", "-", "-", None
        counts = []
        for reach in args.reach:
            if place:
                near = collections.Counter(kind for kind, items in spares.items() for _, x, y in items
                                           if abs(x - place[0]) + abs(y - place[1]) <= reach)
                counts.append(" ".join(f"{k}:{near[k]}" for k in sorted(spares)))
            else:
                counts.append("-")
        rows.append((term, net, polarity, driver, place, len(matches), counts, len(cells)))
        state = f"{net} ({polarity}, driven by {driver})" if matches else "no net in the searched cones"
        print(f"metal terms: {term}: {state}, {len(matches)} matching nets among {len(nets)}")

    # Netlist and RTL of the found terms for the equivalence proof
    def port(net):
        return "s_" + re.sub(r"\W", "_", net)

    cells, support = set(), set()
    for term, (net, polarity, text) in found.items():
        netlist.cone(net, cells, support)
    outputs = [f"t_{term}" for term in found]
    inputs = [port(n) for n in sorted(support)]
    lines = ["// generated by scripts/metal_terms.py: the cones of the terms found in the routed netlist",
             f"module metal_terms ({', '.join(inputs + outputs)});"]
    lines += [f"  input {p};" for p in inputs] + [f"  output {p};" for p in outputs]
    inner = {}
    for name in sorted(cells):
        cell, pins = netlist.insts[name]
        for pin, net in pins.items():
            if net and net not in support:
                inner.setdefault(net, f"w_{len(inner)}")
    lines += [f"  wire {w};" for w in inner.values()]
    for index, name in enumerate(sorted(cells)):
        cell, pins = netlist.insts[name]
        used = [p for p in liberty[cell][0]] + [p for p in liberty[cell][1] if p in pins]
        connections = ", ".join(f".{p}({port(pins[p]) if pins[p] in support else inner[pins[p]]})" for p in used)
        lines.append(f"  {cell} g{index} ({connections});")
    for term, (net, polarity, text) in found.items():
        source = port(net) if net in support else inner[net]
        lines.append(f"  assign t_{term} = {source};")
    lines.append("endmodule")
    open(args.proof_net, "w").write("\n".join(lines) + "\n")

    def verilog(expr):
        def replace(match):
            key = match.group(1)
            if key.startswith("reg:"):
                pin, net = register_net(key[4:])
                if net not in support:
                    sys.exit(f"metal_terms: register {key[4:]} is outside the cones of the terms that use it")
                return f"~{port(net)}" if pin == "QN" else port(net)
            if key[5:] not in support:
                sys.exit(f"metal_terms: port {key[5:]} is outside the cones of the terms that use it")
            return port(key[5:])
        return re.sub(r"\{([^{}]+)\}", replace, expr)

    ref = ["// generated by scripts/metal_terms.py: the RTL signals of the terms, on the registers' outputs",
           f"module metal_terms ({', '.join(inputs + outputs)});"]
    ref += [f"  input logic {p};" for p in inputs] + [f"  output logic {p};" for p in outputs]
    for term, (net, polarity, text) in found.items():
        value = verilog(text)
        ref.append(f"  assign t_{term} = {'~' if polarity == 'inverted' else ''}({value});")
    ref.append("endmodule")
    open(args.proof_ref, "w").write("\n".join(ref) + "\n")

    # Record
    out = ["Terms of release 2.3 in the release 2.2 netlist", "=" * 48, "",
           f"Generated by scripts/metal_terms.py from {args.netlist} and {args.def_file}.", "",
           "Each term is searched among the nets of the cones named in the terms file, by its values on "
           f"{WIDTH} random patterns of every register output and port; the net found is then proved equal "
           "to its RTL signal by the equivalence checker (metal_terms proof).", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - Term", "     - Net", "     - Polarity", "     - Driver", "     - Place (um)",
           "     - Matching nets", "     - Cone cells"]
    for reach in args.reach:
        out.append(f"     - Spares within {reach:g} um")
    for term, net, polarity, driver, place, count, counts, size in rows:
        where = f"{place[0]:.1f}, {place[1]:.1f}" if place else "-"
        out += [f"   * - {term}", f"     - ``{net}``", f"     - {polarity}", f"     - ``{driver}``", f"     - {where}",
                f"     - {count}", f"     - {size}"]
        out += [f"     - {c}" for c in counts]
    # Spares of each kind about the places where the change lands
    if anchors:
        out += ["", "Spares of each kind within reach of the places where the change lands:", "",
                ".. list-table::", "   :header-rows: 1", "", "   * - Place", "     - Instance", "     - Reach",
                "     - Clusters", "     - Spares"]
        for name, inst in anchors.items():
            if inst not in places:
                sys.exit(f"metal_terms: no instance {inst} for anchor {name}")
            ax, ay, _ = places[inst]
            for reach in args.reach:
                near = collections.Counter()
                clusters = set()
                for kind, items in spares.items():
                    for spare, x, y in items:
                        if abs(x - ax) + abs(y - ay) <= reach:
                            near[kind] += 1
                            clusters.add(spare.split("_")[1])
                out += [f"   * - {name}", f"     - ``{inst}``", f"     - {reach:g} um", f"     - {len(clusters)}",
                        "     - " + " ".join(f"{k}:{near[k]}" for k in sorted(spares))]
                print(f"metal terms: {name}: {len(clusters)} clusters within {reach:g} um, "
                      + " ".join(f"{k}:{near[k]}" for k in sorted(spares)))
    open(args.report, "w").write("\n".join(out) + "\n")
    print(f"metal terms: {len(found)} of {len(terms)} terms found as nets; wrote {args.report}, "
          f"{args.proof_net} and {args.proof_ref}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
