#!/usr/bin/env python3
"""Clock report of a placed or routed layout"""

import argparse
import json
import math
import os
import re
import statistics
import subprocess
import sys

CLASSES = [
    ("core_register", "Registers on clk_core"),
    ("data_bank", "Data bank clock pins (clk)"),
    ("index_macro", "Index macro clock pins (rclk, wclk)"),
    ("gate_input", "Memory clock gate inputs (CLK)"),
    ("reg_register", "Registers on clk_reg"),
    ("core_spare", "Spare flops on clk_core"),
    ("reg_spare", "Spare flops on clk_reg"),
]
CORE_CLASSES = ("core_register", "data_bank", "index_macro", "core_spare")
SRAM_CLASSES = ("data_bank", "index_macro")
SPARE_CLASSES = ("core_spare", "reg_spare")

CORE_LATENCY_PS = 350.0
REG_LATENCY_PS = 420.0
CORE_SKEW_PS = 80.0
PLAN_OFFSET_PS = (15.0, 50.0)
PLAN_REGISTER_SPREAD_PS = 20.0
PLAN_PORT_SPREAD_PS = 15.0
SIGNOFF_TOLERANCE_PS = 1.0
SIGNOFF_CLOCKS = {"clk_core": "core_register", "clk_reg": "reg_register"}
SIGNOFF_SPARES = {"clk_core": "core_spare", "clk_reg": "reg_spare"}
REG_CLOCK_GATE = "u_clock_reset.u_reg_clock_gate.u_icg"
GATE_NAMES = {"clk": "u_clock_gate", "rclk": "u_read_gate", "wclk": "u_write_gate"}


def run_corner(args, corner, work):
    out = os.path.join(work, f"sinks_{corner}.txt")
    log = os.path.join(work, f"clock_{corner}.log")
    env = dict(os.environ, DEF=args.def_file, CORNER=corner, OUT=out, SDC=" ".join(args.sdc),
               SPEF=getattr(args, f"spef_{corner}") or "")
    if os.path.exists(out):
        os.remove(out)
    command = args.openroad.split() + ["-no_init", "-no_splash", "-exit", "-threads", "1", args.tcl]
    print(f"clock_report: timing the {corner} corner, log {log}", flush=True)
    return subprocess.Popen(command, env=env, stdout=open(log, "w"), stderr=subprocess.STDOUT), out, log


def read_sinks(path):
    header, sinks = {}, {name: [] for name, _ in CLASSES}
    sinks["spare_flop"] = []
    drivers, gates, port_registers = {}, {}, set()
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "sink":
            early, late = float(words[3]), float(words[4])
            sinks[words[1]].append((words[2], (early + late) / 2.0))
        elif words[0] == "driver":
            drivers[words[1]] = (words[2], words[3], int(words[4]))
        elif words[0] == "gate":
            gates[words[1]] = (words[2], words[3:])
        elif words[0] == "port_register":
            port_registers.add(words[1])
        else:
            header[words[0]] = " ".join(words[1:])
    return header, sinks, drivers, gates, port_registers


def def_clock_nets(path):
    """Masters and pin nets of a DEF, enough to trace a clock net to its root"""
    text = open(path).read()
    masters, pin_net, members = {}, {}, {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section or not nets:
        raise ValueError(f"no COMPONENTS or NETS section in {path}")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]
    for entry in nets.group(1).split(";"):
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0].split(None, 2)
        if len(head) < 2 or head[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2] if len(head) > 2 else "")
        members[head[1]] = pins
        for instance, pin in pins:
            pin_net[(instance, pin)] = head[1]
    return masters, pin_net, members


def spare_clocks(nets, names):
    """The clock of each spare flop, traced from its CLK net through clock buffers and gates"""
    masters, pin_net, members = nets
    clocks, faults = {}, []
    for name in names:
        instance = name.rsplit("/", 1)[0]
        net, seen, root = pin_net.get((instance, "CLK")), set(), None
        while net is not None and net not in seen and root is None:
            seen.add(net)
            drivers = [(i, p) for i, p in members.get(net, [])
                       if (i == "PIN" and p == "clk_core")
                       or (p == "GCLK" and masters.get(i, "").startswith("ICG"))
                       or (p == "Y" and masters.get(i, "").startswith(("BUF", "INV", "CKINV")))]
            if len(drivers) != 1:
                break
            driver, pin = drivers[0]
            if driver == "PIN":
                root = "clk_core"
            elif driver == REG_CLOCK_GATE:
                root = "clk_reg"
            else:
                net = pin_net.get((driver, "CLK" if pin == "GCLK" else "A"))
        if root is None:
            faults.append(f"the clock of {name} can't be traced, it stops at net {net}")
        clocks[name] = root
    return clocks, faults


def judge_gates(drivers, gates):
    """Each memory pin's gate, and the faults of the memory clock gates"""
    faults, pin_gates = [], {}
    for gate, (master, loads) in sorted(gates.items()):
        if len(loads) != 1 or loads[0] not in drivers:
            faults.append(f"memory clock gate {gate} ({master}) drives {len(loads)} pins "
                          f"({', '.join(loads) or 'none'}), not one memory clock pin")
    for pin, (driver, master, count) in sorted(drivers.items()):
        instance, pin_name = pin.rsplit("/", 1)
        expected = f"{instance.rsplit('.', 1)[0]}.{GATE_NAMES.get(pin_name, 'unknown_gate')}.u_icg"
        if count != 1:
            faults.append(f"memory clock pin {pin} has {count} drivers, not one clock gate")
        elif driver not in gates and master.startswith("ICG"):
            faults.append(f"memory clock pin {pin} is driven by {driver} ({master}), which the run does not list "
                          "among the memory clock gates")
        elif driver not in gates:
            faults.append(f"memory clock pin {pin} is driven by {driver} ({master}), not by a clock gate")
        elif driver != expected:
            faults.append(f"memory clock pin {pin} is driven by the gate {driver}, not by {expected}")
        else:
            pin_gates[pin] = driver
    return pin_gates, faults


def gate_rows(sinks, pin_gates, gates, register_mean):
    """Rows of the gate table of one corner, and the delays through the gates"""
    inputs = dict(sinks["gate_input"])
    pins = dict(sinks["data_bank"] + sinks["index_macro"])
    rows, delays = [], []
    for pin, gate in sorted(pin_gates.items()):
        start, end = inputs.get(f"{gate}/CLK"), pins.get(pin)
        if start is None or end is None or not math.isfinite(start) or not math.isfinite(end):
            raise ValueError(f"no arrival at {gate}/CLK or at {pin}")
        delays.append(end - start)
        rows.append([pin, gate, gates[gate][0], f"{start:.1f}", f"{end:.1f}", f"{end - start:.1f}",
                     f"{register_mean - end:.1f}"])
    return rows, delays


def port_register_gap(sinks, port_registers):
    """Largest distance of a port register from the mean of the registers on its clock"""
    counts, gap = {}, 0.0
    found = set()
    for name in SIGNOFF_CLOCKS.values():
        times = {pin.rsplit("/", 1)[0]: t for pin, t in sinks[name]}
        mean = statistics.fmean(times.values())
        ports = [times[cell] for cell in port_registers if cell in times]
        if not ports:
            raise ValueError(f"no port register among the {name} sinks")
        counts[name] = len(ports)
        found |= port_registers & set(times)
        gap = max(gap, max(abs(t - mean) for t in ports))
    lost = sorted(port_registers - found)
    if lost:
        raise ValueError(f"{len(lost)} port registers are not register sinks, the first {lost[0]}")
    return gap, counts


def class_figures(pins):
    times = [t for _, t in pins]
    latest = max(pins, key=lambda p: p[1])
    earliest = min(pins, key=lambda p: p[1])
    return {"count": len(times), "min": min(times), "mean": statistics.fmean(times), "max": max(times),
            "spread": max(times) - min(times), "latest": latest, "earliest": earliest}


def table(rows, header):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)) for r in rows]
    lines.append(rule)
    return lines


def read_signoff(folder, corner):
    """Register arrivals and figures of a sign-off run at one corner, in ps"""
    label = "SS" if corner == "slow" else "FF"
    report = os.path.join(folder, "report.json")
    sinks_file = os.path.join(folder, "timing", "func", label, "sta.tsv")
    figures = json.load(open(report))["figures"]
    means = {clock: figures[f"clock_arrival_{clock}_func_{label}_ns"] * 1000.0 for clock in SIGNOFF_CLOCKS}
    sinks = {clock: {} for clock in SIGNOFF_CLOCKS}
    for line in open(sinks_file):
        words = line.rstrip("\n").split("\t")
        if words[0] == "sink" and words[1] in sinks:
            sinks[words[1]][words[2]] = float(words[3]) * 1000.0
    for clock, pins in sinks.items():
        if not pins:
            raise ValueError(f"no {clock} sinks in {sinks_file}")
    return figures, means, sinks


def compare_signoff(folder, results):
    """Rows comparing this report's registers with the sign-off run's, and the faults"""
    rows, faults = [], []
    for corner in ("slow", "fast"):
        label = "SS" if corner == "slow" else "FF"
        figures, means, signoff_sinks = read_signoff(folder, corner)
        sinks = results[corner][1]
        spared = any(sinks[name] for name in SPARE_CLASSES)
        for clock, name in SIGNOFF_CLOCKS.items():
            ours = dict(sinks[name] + sinks[SIGNOFF_SPARES[clock]])
            theirs = signoff_sinks[clock]
            common = sorted(set(ours) & set(theirs))
            only_ours, only_theirs = len(set(ours) - set(theirs)), len(set(theirs) - set(ours))
            mean = statistics.fmean(ours.values())
            worst = max((abs(ours[pin] - theirs[pin]) for pin in common), default=float("inf"))
            gap = abs(mean - means[clock])
            kind = "registers and spare flops" if spared else "registers"
            rows.append([f"{clock} {kind}, {label}", f"{len(common)} ({only_ours}, {only_theirs})",
                         f"{mean:.3f}", f"{means[clock]:.3f}", f"{gap:.3f}", f"{worst:.3f}"])
            if only_ours or only_theirs:
                faults.append(f"{clock} at {label}: {only_ours} registers only here, {only_theirs} only in sign-off")
            if gap > SIGNOFF_TOLERANCE_PS or worst > SIGNOFF_TOLERANCE_PS:
                faults.append(f"{clock} at {label}: mean {gap:.3f} ps and a register {worst:.3f} ps from sign-off")
    spreads = []
    for corner in ("slow", "fast"):
        times = [t for name in ("core_register", "core_spare") for _, t in results[corner][1][name]]
        spreads.append(max(times) - min(times))
    return rows, faults, figures, max(spreads)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", nargs="+",
                        default=["constraints/grade_1125mhz.sdc", "constraints/pembina_csb_func.sdc"],
                        help="the speed grade's period file, then the functional constraints")
    parser.add_argument("--spef-slow", default=None)
    parser.add_argument("--spef-fast", default=None)
    parser.add_argument("--work", default="build/checks/clock")
    parser.add_argument("--report", default="build/checks/clock_report.rst")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl"))
    parser.add_argument("--signoff", default=None, help="sign-off run of the same layout to compare with")
    parser.add_argument("--jobs", type=int, choices=(1, 2), default=2)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Time both corners side by side
    if not os.path.exists(args.def_file):
        print(f"clock_report: FAIL: no layout {args.def_file}")
        return 1
    if args.signoff and not os.path.exists(os.path.join(args.signoff, "report.json")):
        print(f"clock_report: FAIL: no sign-off report in {args.signoff}")
        return 1
    results = {}
    jobs = []
    for corner in ("slow", "fast"):
        jobs.append((corner, *run_corner(args, corner, args.work)))
        if args.jobs == 1:
            jobs[-1][1].wait()
    for corner, process, out, log in jobs:
        code = process.wait()
        if code != 0 or not os.path.exists(out):
            print(f"clock_report: FAIL: the {corner} corner run ended with {code}, see {log}")
            return 1
        results[corner] = read_sinks(out)
        print(f"clock_report: {corner} corner read", flush=True)

    failures = []
    lines = ["Clock report", "============", ""]
    header = results["slow"][0]
    slow_rc = header.get("parasitics", "unknown")
    fast_rc = results["fast"][0].get("parasitics", "unknown")
    parasitics = slow_rc if slow_rc == fast_rc else f"{slow_rc} at SS and {fast_rc} at FF"
    lines += [f"This report was made from ``{args.def_file}`` ({header.get('cells', '?')} instances) "
              f"with the functional constraints and the SS and FF Liberty. Parasitics were {parasitics}.", ""]

    # Report an ideal clock and stop
    if any(results[c][0].get("tree") != "1" for c in results):
        text = (f"The layout has no clock tree yet: the clk_core port drives {header.get('direct')} register and "
                "memory clock pins directly. Clocks are ideal, so no insertion delay, skew or offset is measured, "
                "and the report fails.")
        lines += [text, ""]
        open(args.report, "w").write("\n".join(lines))
        print(f"clock_report: FAIL: no clock tree in {args.def_file}, clocks ideal, nothing measured")
        print(f"clock_report: wrote {args.report}")
        return 1

    # Tell gated memory clock pins from buffered ones
    # Any memory clock gate, found by name or as a driver, makes the layout a gated one, in which
    # every memory pin must hang on its own gate. The structure is the same at both corners.
    header, sinks, drivers, gates, port_registers = results["slow"]
    memory_count = len(sinks["data_bank"]) + len(sinks["index_macro"])
    for corner in ("slow", "fast"):
        listed = len(results[corner][2])
        if listed != memory_count:
            print(f"clock_report: FAIL: the {corner} corner run lists the driver of {listed} of the "
                  f"{memory_count} memory clock pins")
            return 1
    if results["fast"][2:] != results["slow"][2:]:
        print("clock_report: FAIL: the corner runs differ in the memory clock drivers, gates or port registers")
        return 1
    gated = bool(gates) or any(master.startswith("ICG") for _, master, _ in drivers.values())
    classes = CLASSES if gated else [c for c in CLASSES if c[0] != "gate_input"]

    # Sort the spare flops by the clock that reaches them
    # Every spare flop of the layout must be a sink, since the timing run leaves out a flop whose
    # clock pin no clock reaches.
    spare_names = {pin for pin, _ in results["slow"][1]["spare_flop"]}
    spared = bool(spare_names)
    if spare_names != {pin for pin, _ in results["fast"][1]["spare_flop"]}:
        print("clock_report: FAIL: the corner runs differ in the spare flops")
        return 1
    try:
        nets = def_clock_nets(args.def_file)
    except (OSError, ValueError) as error:
        print(f"clock_report: FAIL: can't read the nets of {args.def_file}: {error}")
        return 1
    masters, pin_net, _ = nets
    in_layout = {f"{cell}/CLK" for cell, pin in pin_net if pin == "CLK" and cell.startswith("spare_")}
    in_layout |= {f"{cell}/CLK" for cell, master in masters.items()
                  if cell.startswith("spare_") and master.startswith(("SDF", "DFF", "ASYNC_DFF"))}
    unclocked = sorted(in_layout - spare_names)
    for name in unclocked:
        print(f"clock_report: FAIL: the spare flop {name.rsplit('/', 1)[0]} is a sink of neither clock")
    if unclocked:
        print(f"clock_report: FAIL: {len(unclocked)} spare flops without a clock, no report written")
        return 1
    if spared:
        spare_clock, trace_faults = spare_clocks(nets, sorted(spare_names))
        for fault in trace_faults:
            print(f"clock_report: FAIL: {fault}")
        if trace_faults:
            print(f"clock_report: FAIL: {len(trace_faults)} spare flops without a traced clock, no report written")
            return 1
        for corner in ("slow", "fast"):
            sinks = results[corner][1]
            for pin, arrival in sinks["spare_flop"]:
                sinks["core_spare" if spare_clock[pin] == "clk_core" else "reg_spare"].append((pin, arrival))
        counts = {clock: sum(1 for c in spare_clock.values() if c == clock) for clock in SIGNOFF_CLOCKS}
        print(f"clock_report: {len(spare_names)} spare flops, {counts['clk_core']} on clk_core and "
              f"{counts['clk_reg']} on clk_reg", flush=True)
    classes = [c for c in classes if c[0] not in SPARE_CLASSES or results["slow"][1][c[0]]]
    if gated:
        pin_gates, gate_faults = judge_gates(drivers, gates)
        for fault in gate_faults:
            print(f"clock_report: FAIL: {fault}")
        if gate_faults:
            print(f"clock_report: FAIL: {len(gate_faults)} memory clock gate faults, no report written")
            return 1
        print(f"clock_report: each of the {memory_count} memory clock pins has its own clock gate")
    else:
        print("clock_report: no gate drives a memory clock pin, they are driven by buffers")

    lines += ["Every arrival is the mean of the early and late arrival of the rising edge at the pin, "
              "counted from the clk_core port, so the 5% derates cancel. "
              "The memories have a typical view only, so every figure that includes them is an estimate.", ""]
    if gated:
        judged = "the registers, the spare flops and the memory clock pins" if spared else \
            "the registers and the memory clock pins only"
        lines += ["Each memory clock pin is driven by its own clock gate, placed next to the pin. The gates' "
                  "CLK inputs form a sink class of their own, which the limits leave out, so the insertion "
                  f"and skew limits judge {judged}.", ""]
    if spared:
        lines += ["The spare flops (cells named spare_*) are sinks of their clocks like the registers. Each is "
                  "counted on the clock that its CLK net leads back to in the layout, so the insertion and skew "
                  "figures of all clk_core sinks, the clk_reg insertion figure and the comparison with sign-off "
                  "include them. They are listed on lines of their own. The mean register arrival, the memory "
                  "clock offsets and the plan figures are taken over the registers alone. A spare flop on a "
                  "clock gate's input leaf is clocked about a gate delay ahead of the registers around it.", ""]
    figures = {}
    for corner in ("slow", "fast"):
        sinks = results[corner][1]
        empty = [name for name, _ in classes if not sinks[name]]
        if empty:
            print(f"clock_report: FAIL: {corner} corner found no sinks of class {', '.join(empty)}")
            return 1
        per_class = {name: class_figures(sinks[name]) for name, _ in classes}
        core_pins = [p for name in CORE_CLASSES for p in sinks[name]]
        core = class_figures(core_pins)
        register_mean = per_class["core_register"]["mean"]
        offsets = {name: [register_mean - t for _, t in sinks[name]] for name in SRAM_CLASSES}
        all_offsets = offsets["data_bank"] + offsets["index_macro"]
        register_gap = max(abs(t - register_mean) for _, t in sinks["core_register"])
        figures[corner] = (per_class, core, offsets, all_offsets, register_gap)

        label = "SS" if corner == "slow" else "FF"
        lines += [f"{label} corner", "-" * (len(label) + 7), ""]
        rows = []
        for name, title in classes:
            f = per_class[name]
            rows.append([title, f["count"], f"{f['min']:.1f}", f"{f['mean']:.1f}", f"{f['max']:.1f}",
                         f"{f['spread']:.1f}"])
        rows.append(["All clk_core sinks", core["count"], f"{core['min']:.1f}", f"{core['mean']:.1f}",
                     f"{core['max']:.1f}", f"{core['spread']:.1f}"])
        lines += table(rows, ["Sink class", "Pins", "Min (ps)", "Mean (ps)", "Max (ps)", "Skew (ps)"]) + [""]

        rows = [[title, f"{min(offsets[name]):.1f}", f"{max(offsets[name]):.1f}"]
                for name, title in CLASSES if name in SRAM_CLASSES]
        lines += ["Offsets of the memory clock pins ahead of the mean register arrival "
                  f"({register_mean:.1f} ps). A positive offset means the pin is clocked earlier.", ""]
        lines += table(rows, ["Sink class", "Least offset (ps)", "Greatest offset (ps)"]) + [""]

        rows = []
        for name, title in classes:
            f = per_class[name]
            rows.append([title, f["earliest"][0], f"{f['earliest'][1]:.1f}", f["latest"][0], f"{f['latest'][1]:.1f}"])
        lines += table(rows, ["Sink class", "Earliest pin", "Arrival (ps)", "Latest pin", "Arrival (ps)"]) + [""]

        # Tabulate each memory pin with its gate
        if gated:
            try:
                rows, delays = gate_rows(sinks, pin_gates, gates, register_mean)
            except ValueError as error:
                print(f"clock_report: FAIL: {corner} corner gate table: {error}")
                return 1
            lines += [f"Memory clock gates at {label}. The gate delay runs from the gate's CLK input to its memory "
                      "pin, wire included, and the offset is the pin's lead on the mean register arrival.", ""]
            lines += table(rows, ["Memory clock pin", "Gate", "Cell", "Gate CLK (ps)", "Memory pin (ps)",
                                  "Gate delay (ps)", "Offset (ps)"]) + [""]
            inputs = per_class["gate_input"]
            print(f"clock_report: {label}: {len(rows)} memory clock gates, CLK inputs at {inputs['min']:.1f} to "
                  f"{inputs['max']:.1f} ps, gate delays {min(delays):.1f} to {max(delays):.1f} ps", flush=True)

    # Judge the specification's limits at both corners
    rows = []
    for corner in ("slow", "fast"):
        per_class, core, offsets, all_offsets, register_gap = figures[corner]
        label = "SS" if corner == "slow" else "FF"
        checks = [
            (f"insertion delay, clk_core sinks, {label}", core["max"], CORE_LATENCY_PS),
            (f"insertion delay, clk_reg sinks, {label}",
             max(per_class[name]["max"] for name in ("reg_register", "reg_spare") if name in per_class),
             REG_LATENCY_PS),
            (f"skew, all clk_core sinks, {label}", core["spread"], CORE_SKEW_PS),
        ]
        for text, value, limit in checks:
            met = value <= limit
            rows.append([text, f"{value:.1f}", f"at most {limit:.0f}", "met" if met else "MISSED"])
            print(f"clock_report: {'pass' if met else 'FAIL'}: {text} {value:.1f} ps, limit {limit:.0f} ps")
            if not met:
                failures.append(text)

    # Compare the plan's offsets at SS, which do not decide the check
    per_class, core, offsets, all_offsets, register_gap = figures["slow"]
    low, high = min(all_offsets), max(all_offsets)
    plan_rows = [
        ["memory clock pins ahead of the mean register, SS", f"{low:.1f} to {high:.1f}",
         f"{PLAN_OFFSET_PS[0]:.0f} to {PLAN_OFFSET_PS[1]:.0f}",
         "met" if PLAN_OFFSET_PS[0] <= low and high <= PLAN_OFFSET_PS[1] else "missed"],
        ["registers from their mean, SS", f"{register_gap:.1f}", f"at most {PLAN_REGISTER_SPREAD_PS:.0f}",
         "met" if register_gap <= PLAN_REGISTER_SPREAD_PS else "missed"],
    ]

    # Add the port registers where the memory pins are gated
    # The reports of the buffered releases belong to their sign-off records and keep their rows.
    plan_text = ""
    if gated:
        try:
            port_gap, port_counts = port_register_gap(results["slow"][1], port_registers)
        except ValueError as error:
            print(f"clock_report: FAIL: port registers: {error}")
            return 1
        plan_rows.append(["port registers from their mean, SS", f"{port_gap:.1f}",
                          f"at most {PLAN_PORT_SPREAD_PS:.0f}", "met" if port_gap <= PLAN_PORT_SPREAD_PS else "missed"])
        plan_text = (" A port register is one whose data input (D, or SI of a scan register) is reached from an "
                     "input port, or whose output reaches an output port, through logic only. The trace follows "
                     "the timing arcs of the functional constraints and stops at the test controls that they hold. "
                     f"This layout has {port_counts['core_register']} port registers on clk_core and "
                     f"{port_counts['reg_register']} on clk_reg, and each is measured from the mean of the "
                     "registers on its clock, from which the port delays count.")
    for row in plan_rows:
        print(f"clock_report: plan: {row[0]} {row[1]} ps, plan {row[2]} ps, {row[3]}")

    # Compare the registers with the sign-off run of the same layout
    if args.signoff:
        try:
            compare_rows, compare_faults, signoff_figures, spread = compare_signoff(args.signoff, results)
        except (OSError, KeyError, ValueError) as error:
            print(f"clock_report: FAIL: can't read the sign-off run {args.signoff}: {error}")
            return 1
        lines += ["Sign-off", "--------", "",
                  f"The register arrivals are compared pin by pin with the sign-off run in ``{args.signoff}``, "
                  "which times the same layout with the same parasitics in one session a corner. The pins column "
                  "gives the registers found in both, and in brackets those found only here and only in sign-off. "
                  "Sign-off counts no memory clock pin among its sinks, so the memory classes are not compared. "
                  "Sign-off prints each arrival in ns to six digits, so 0.001 ps is the closest agreement that can be "
                  "read. It reads the layout from a database and clock gate views whose clock arc has no state "
                  "condition, where this report reads the DEF and the platform's views. In mode func no gate's "
                  "enable is held, so neither difference moves an arrival.", ""]
        lines += table(compare_rows, ["Registers", "Pins", "Mean here (ps)", "Mean in sign-off (ps)",
                                      "Mean apart (ps)", "Largest pin apart (ps)"]) + [""]
        skew = signoff_figures.get("clock_skew_ns")
        latency = signoff_figures.get("clock_latency_ns")
        if skew is None or latency is None:
            print(f"clock_report: FAIL: the sign-off run {args.signoff} gives no clock_skew_ns or clock_latency_ns")
            return 1
        if spared:
            core_sinks = results["slow"][1]["core_register"] + results["slow"][1]["core_spare"]
            lines += [f"Sign-off counts the spare flops among its registers, so they are compared with the "
                      f"registers of their clock. It gives a clock latency of {latency * 1000:.1f} ps and a "
                      f"register skew of {skew * 1000:.1f} ps, against a mean of "
                      f"{statistics.fmean(t for _, t in core_sinks):.1f} ps and a largest spread of "
                      f"{spread:.1f} ps over the clk_core registers and spare flops here.", ""]
        else:
            lines += [f"Sign-off gives a clock latency of {latency * 1000:.1f} ps and a register skew of "
                      f"{skew * 1000:.1f} ps, against a mean of {figures['slow'][0]['core_register']['mean']:.1f} ps "
                      f"and a largest clk_core register spread of {spread:.1f} ps here.", ""]
        for fault in compare_faults:
            print(f"clock_report: FAIL: sign-off differs: {fault}")
        for row in compare_rows:
            print(f"clock_report: sign-off: {row[0]}, {row[1]} pins, mean {row[2]} ps here, {row[3]} ps in sign-off, "
                  f"largest pin {row[5]} ps apart")
        failures += compare_faults
    else:
        lines += ["Sign-off", "--------", "", "No sign-off run was given, so this report was not compared with one.", ""]

    lines += ["Limits", "------", "",
              "The specification's limits hold at both corners and decide the check.", ""]
    lines += table(rows, ["Figure", "Value (ps)", "Limit (ps)", "Result"]) + [""]
    lines += ["Plan", "----", "",
              "The plan sets the memory clock pins early, for the memories' read paths and input hold, and "
              "keeps the registers close to their mean, for the skew limit. These figures are reported only "
              "and do not decide the check." + plan_text, ""]
    lines += table(plan_rows, ["Figure", "Value (ps)", "Plan (ps)", "Result"]) + [""]
    open(args.report, "w").write("\n".join(lines))
    print(f"clock_report: wrote {args.report}")
    if failures:
        print(f"clock_report: FAIL: {len(failures)} faults, limits and sign-off comparison")
        return 1
    print(f"clock_report: pass: {len(rows)} limits met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
