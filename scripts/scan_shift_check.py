#!/usr/bin/env python3
"""Scan shift simulation of the layout netlist"""

import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import defaultdict

FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACRO_MODELS = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeregfile_128x64.sv"]
BENCH = "tb/csb_scan_tb.sv"
CHAINS = 8


def log(text):
    print(f"scan_shift: {text}", flush=True)


# Netlist

def write_netlist(args, netlist):
    script = os.path.join(args.work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write("source flow/settings.tcl\n"
                  "read_lef $TECH_LEF\n"
                  "foreach lef [concat $SC_LEFS $MACRO_LEFS] { read_lef $lef }\n"
                  "foreach lib $LIB_FILES { read_liberty $lib }\n"
                  f"read_def {args.def_file}\n"
                  f"write_verilog {netlist}\n")
    log(f"writing {netlist} from {args.def_file}")
    with open(os.path.join(args.work, "write_netlist.log"), "w") as out:
        code = subprocess.call(args.openroad.split() + ["-no_init", "-no_splash", "-exit", "-threads", "1", script],
                               stdout=out, stderr=subprocess.STDOUT)
    if code != 0 or not os.path.exists(netlist):
        raise SystemExit(f"scan_shift: FAIL: writing the netlist ended with {code}")


def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            aliases.append((clean_name(left), clean_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"scan_shift: FAIL: unparsed netlist statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            if not net.startswith("{") and net:
                pins[pin] = clean_name(net)
        instances[clean_name(name)] = (master, pins)
    return instances, aliases


def net_groups(aliases):
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in aliases:
        parent[root(left)] = root(right)
    return root


def trace_chains(instances, aliases):
    root = net_groups(aliases)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q"):
                loads[root(net)].append((name, pin))

    # Follow a net through buffers and inverters to the scan inputs and the scan output it reaches
    def next_flops(net, out_net):
        found, ends, seen = [], [], {net}
        frontier = [(net, 0)]
        while frontier:
            current, parity = frontier.pop()
            if current == out_net:
                ends.append(parity)
            for name, pin in loads[current]:
                master = instances[name][0]
                if pin == "SI" and master.startswith("SDF"):
                    found.append((name, parity))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    out = root(instances[name][1].get("Y", ""))
                    if out and out not in seen:
                        seen.add(out)
                        frontier.append((out, parity ^ master.startswith("INV")))
        return found, ends

    results = {}
    for chain in range(CHAINS):
        net = root(f"scan_in[{chain}]")
        out_net = root(f"scan_out[{chain}]")
        order, inverters, problem = [], 0, None
        while True:
            found, ends = next_flops(net, out_net)
            if ends and not found:
                inverters += ends[0]
                break
            if len(found) != 1 or ends:
                problem = (f"after {len(order)} flops the net {net} reaches {len(found)} scan inputs"
                           f"{' and scan_out' if ends else ''}")
                break
            name, parity = found[0]
            inverters += parity
            order.append(name)
            if len(order) > 100000:
                problem = "the chain loops"
                break
            net = root(instances[name][1].get("QN", ""))
        results[chain] = (order, inverters, problem)
    return results


# Cell models from Liberty

def liberty_files(lib_dir, flavour):
    paths = []
    for name in sorted(os.listdir(lib_dir)):
        if re.match(rf"asap7sc7p5t_({'|'.join(FAMILIES)})_{flavour}_SS_nldm_\d+\.lib(\.gz)?$", name):
            paths.append(os.path.join(lib_dir, name))
    return paths


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    with opener(path, "rt") as text:
        for line in text:
            stripped = line.strip()
            group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "state": [], "kind": None, "attrs": {}} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and len(stack) == 3 and kind in ("pin", "ff", "latch", "statetable"):
                    if kind == "pin":
                        cell["pins"][name] = {}
                    else:
                        cell["state"].append((kind, [n.strip() for n in name.split(",")], {}))
                if re.sub(r'"[^"]*"', "", stripped).count("}"):
                    stack.pop()
                continue
            closes = re.sub(r'"[^"]*"', "", stripped).count("}")
            if closes:
                del stack[len(stack) - closes:]
                continue
            attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;", stripped)
            if not attribute or cell is None:
                continue
            key, value = attribute.group(1), attribute.group(2).strip('"')
            if len(stack) == 2:
                cell["attrs"][key] = value
            elif len(stack) == 3 and stack[-1][0] == "pin":
                cell["pins"][stack[-1][1]][key] = value
            elif len(stack) == 3 and stack[-1][0] in ("ff", "latch"):
                cell["state"][-1][2][key] = value


def expression(text):
    if "'" in text:
        raise ValueError(f"postfix negation in {text}")
    text = text.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    text = re.sub(r"([\w)])\s+(?=[\w(!])", r"\1 & ", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, cell):
    pins = cell["pins"]
    inputs = [p for p, a in pins.items() if a.get("direction") == "input"]
    outputs = [p for p, a in pins.items() if a.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {p};" for p in inputs] + [f"  output {p};" for p in outputs]
    gating = cell["attrs"].get("clock_gating_integrated_cell")
    if gating:
        if not gating.startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate of kind {gating}")
        clock = [p for p, a in pins.items() if a.get("clock_gate_clock_pin") == "true"][0]
        enables = [p for p, a in pins.items() if a.get("clock_gate_enable_pin") == "true"
                   or a.get("clock_gate_test_pin") == "true"]
        out = [p for p, a in pins.items() if a.get("clock_gate_out_pin") == "true"][0]
        lines += ["  reg enable_latched;",
                  f"  always @* if (!{clock}) enable_latched = {' | '.join(enables)};",
                  f"  assign {out} = {clock} & enable_latched;"]
    else:
        for kind, names, attrs in cell["state"]:
            lines.append(f"  reg {names[0]};")
            if len(names) > 1:
                lines.append(f"  wire {names[1]} = ~{names[0]};")
            if kind == "ff":
                if set(attrs) - {"clocked_on", "next_state", "power_down_function"}:
                    raise ValueError(f"{name}: flop with {sorted(attrs)}")
                clock = attrs["clocked_on"]
                if not re.fullmatch(r"\w+", clock):
                    raise ValueError(f"{name}: clocked on {clock}")
                lines.append(f"  always @(posedge {clock}) {names[0]} <= {expression(attrs['next_state'])};")
            elif kind == "latch":
                if set(attrs) - {"enable", "data_in", "power_down_function"}:
                    raise ValueError(f"{name}: latch with {sorted(attrs)}")
                lines.append(f"  always @* if ({expression(attrs['enable'])}) {names[0]} = "
                             f"{expression(attrs['data_in'])};")
            else:
                raise ValueError(f"{name}: state table")
        for pin in outputs:
            function = pins[pin].get("function")
            if function is None:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(args, instances, path):
    masters = defaultdict(int)
    for master, pins in instances.values():
        masters[master] += 1
    macros = {"fakeram7_256x256", "fakeregfile_128x64"}
    by_flavour = defaultdict(set)
    empty = []
    for master in masters:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if master in macros:
            continue
        if not match:
            raise SystemExit(f"scan_shift: FAIL: no model for {master}")
        by_flavour[match.group(1)].add(master)
    cells = {}
    for flavour, wanted in sorted(by_flavour.items()):
        for lib in liberty_files(args.lib_dir, FLAVOURS[flavour]):
            read_liberty(lib, wanted, cells)
    blocks = ["// Cell models written from the kit's SS Liberty by scripts/scan_shift_check.py", ""]
    for master in sorted(m for s in by_flavour.values() for m in s):
        if master not in cells or not cells[master]["pins"]:
            used = [n for n, (m, pins) in instances.items() if m == master and pins]
            if used:
                raise SystemExit(f"scan_shift: FAIL: {master} is not in the Liberty and {used[0]} is connected")
            blocks.append(f"module {master};\nendmodule")
            empty.append(master)
            continue
        try:
            blocks.append(cell_model(master, cells[master]))
        except (ValueError, KeyError, IndexError) as fault:
            raise SystemExit(f"scan_shift: FAIL: no model for {master}: {fault}")
    open(path, "w").write("\n\n".join(blocks) + "\n")
    log(f"wrote {len(blocks) - 2} cell models to {path}, {len(empty)} of them for cells without pins")


# Chain file

def read_chain_file(path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4:
            raise SystemExit(f"scan_shift: FAIL: unparsed line in {path}: {line.strip()}")
        chains[int(words[0])] = (int(words[1]), words[2].replace("\\", ""), words[3].replace("\\", ""))
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"scan_shift: FAIL: {path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    for name in ("sim.log", "sim.rc", "files.f", "plusargs.txt", "cells.v", "netlist.v"):
        if os.path.exists(os.path.join(args.work, name)):
            os.remove(os.path.join(args.work, name))
    chains = read_chain_file(args.chains)
    netlist = os.path.join(args.work, "netlist.v")
    write_netlist(args, netlist)
    instances, aliases = read_netlist(netlist)
    log(f"read {len(instances)} instances")

    # Trace each chain through the netlist
    failures = 0
    traced = trace_chains(instances, aliases)
    for chain in range(CHAINS):
        length, head, tail = chains[chain]
        order, inverters, problem = traced[chain]
        if problem:
            log(f"FAIL: chain {chain}: {problem}")
            failures += 1
            continue
        agrees = len(order) == length and order[0] == head and order[-1] == tail
        log(f"{'pass' if agrees else 'FAIL'}: chain {chain} traced through {len(order)} flops "
            f"and {inverters} inverters, {length} in {args.chains}")
        failures += not agrees

    # Write the simulation inputs
    models = os.path.join(args.work, "cells.v")
    write_models(args, instances, models)
    with open(os.path.join(args.work, "files.f"), "w") as out:
        out.write("\n".join([os.path.abspath(models)] + [os.path.abspath(p) for p in MACRO_MODELS]
                            + [os.path.abspath(netlist), os.path.abspath(BENCH)]) + "\n")
    with open(os.path.join(args.work, "plusargs.txt"), "w") as out:
        out.write(" ".join(f"+length{c}={chains[c][0]}" for c in range(CHAINS)) + "\n")
    log(f"wrote {args.work}/files.f and plusargs.txt")
    if failures:
        log(f"FAIL: {failures} chains disagree with {args.chains}")
    return 1 if failures else 0


def judge(args):
    path = os.path.join(args.work, "sim.log")
    rc_path = os.path.join(args.work, "sim.rc")
    if not os.path.exists(path) or not os.path.exists(rc_path):
        log(f"FAIL: no simulation log or exit code in {args.work}")
        return 1
    code = int(open(rc_path).read().strip() or 1)
    prepare_path = os.path.join(args.work, "prepare.rc")
    prepared = int(open(prepare_path).read().strip() or 1) if os.path.exists(prepare_path) else 1
    if prepared != 0:
        log(f"FAIL: the preparing step ended with {prepared}")
    passed = {}
    verdict = None
    for line in open(path):
        match = re.match(r"scan: chain (\d+) length (\d+) checked (\d+) mismatches (\d+)", line)
        if match:
            chain, length, checked, mismatches = (int(v) for v in match.groups())
            passed[chain] = checked > 0 and mismatches == 0
            log(f"{'pass' if passed[chain] else 'FAIL'}: chain {chain}, {length} flops, "
                f"{checked} bits checked, {mismatches} wrong")
        elif line.startswith("SCAN "):
            verdict = line.split()[1]
    missing = [c for c in range(CHAINS) if c not in passed]
    if missing:
        log(f"FAIL: no result for chains {missing}")
    ok = prepared == 0 and code == 0 and verdict == "PASS" and not missing and all(passed.values())
    log(f"{'pass' if ok else 'FAIL'}: simulator exit {code}, verdict {verdict}, see {path}")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--chains", default="build/layout/scan_chains.txt")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()
    if args.step == "prepare":
        if not args.def_file or not os.path.exists(args.def_file):
            log(f"FAIL: no layout {args.def_file}")
            return 1
        return prepare(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
