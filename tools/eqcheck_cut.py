#!/usr/bin/env python3
"""Cut points for an equivalence job of a changed RTL against an older netlist"""

import argparse
import pathlib
import re

INVERTER = "INVx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"

REF_CELL = re.compile(r"^  \\\$(\w+)\s+#\((.*?)\)\s+(\S+)\s+\((.*?)\n  \);\n", re.M | re.S)
NET_CELL = re.compile(r"^  (\w+) (\\\S+|\w+) +\((.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?:,|\s*$)", re.S)


def port_name(kind, register):
    return f"eco_{kind}_" + re.sub(r"\W", "_", register)


def read_points(path):
    points = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in ("changed", "new"):
            raise SystemExit(f"eqcheck_cut: {path}:{number}: expected 'changed NAME' or 'new NAME'")
        points.append((words[0], words[1]))
    return points


def add_ports(text, declarations):
    """Append ports to the header of the first module and declare them below it."""
    header_end = text.index(");")
    names = [name for _, _, name in declarations]
    text = text[:header_end] + ", " + ", ".join(names) + text[header_end:]
    body_start = text.index(");") + 2
    lines = "".join(f"\n  {direction} [{width - 1}:0] {name};" for direction, width, name in declarations)
    return text[:body_start] + lines + text[body_start:]


def cut_reference(text, points, expose):
    """Replace each point's flop cell of the reference by an input, and show its next state where asked."""
    widths = {}
    ports = []
    for kind, register in points:
        found = []
        for match in REF_CELL.finditer(text):
            cell_type, parameters, _, pins = match.groups()
            if "dff" not in cell_type:
                continue
            pin_map = dict(PIN.findall(pins))
            if pin_map.get("Q", "").strip() == f"\\{register}":
                found.append((match, parameters, pin_map))
        if len(found) != 1:
            raise SystemExit(f"eqcheck_cut: {len(found)} flop cells of the reference drive {register}")
        match, parameters, pin_map = found[0]
        if set(pin_map) != {"CLK", "D", "Q"}:
            raise SystemExit(f"eqcheck_cut: the flop of {register} has pins {sorted(pin_map)}, expected CLK, D and Q")
        width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", parameters).group(1))
        widths[register] = width
        cut = port_name("cut", register)
        replacement = f"  assign \\{register}  = {cut};\n"
        ports.append(("input", width, cut))
        if register in expose:
            shown = port_name("next", register)
            replacement += f"  assign {shown} = {pin_map['D'].strip()};\n"
            ports.append(("output", width, shown))
        text = text[:match.start()] + replacement + text[match.end():]
        print(f"eqcheck_cut: reference {kind} {register} [{width}] cut at {match.group(3)}")
    return add_ports(text, ports), widths


def read_register_record(path):
    record = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        source, fate, instance, pin, polarity = line.split("\t")[:5]
        record[source] = (fate, instance, pin, polarity)
    return record


def cut_netlist(text, points, expose, widths, record):
    """Replace each point's flops of the netlist by the same inputs as in the reference."""
    cells = {match.group(2).lstrip("\\"): match for match in NET_CELL.finditer(text)}
    removed = []
    added = []
    ports = []
    for kind, register in points:
        width = widths[register]
        bits = [register] if width == 1 else [f"{register}[{i}]" for i in range(width)]
        present = [bit for bit in bits if bit in record]
        if kind == "new":
            if present:
                raise SystemExit(f"eqcheck_cut: {register} is listed as new but the netlist has {present[0]}")
            ports.append(("input", width, port_name("cut", register)))
            print(f"eqcheck_cut: netlist new {register} [{width}] absent, its input left unread")
            continue
        if present != bits:
            raise SystemExit(f"eqcheck_cut: the netlist has {len(present)} of the {width} bits of {register}")
        cut = port_name("cut", register)
        shown = port_name("next", register)
        ports.append(("input", width, cut))
        if register in expose:
            ports.append(("output", width, shown))
        for index, bit in enumerate(bits):
            fate, instance, pin, polarity = record[bit]
            if fate != "kept" or instance not in cells:
                raise SystemExit(f"eqcheck_cut: {bit} is {fate} as {instance}, not a flop of the netlist")
            match = cells[instance]
            pin_map = {name: net.strip() for name, net in PIN.findall(match.group(3))}
            if not match.group(1).startswith("DFF") or pin not in pin_map or "D" not in pin_map:
                raise SystemExit(f"eqcheck_cut: {instance} ({match.group(1)}) is not a flop with D and {pin}")
            source = f"{cut}[{index}]"
            if polarity == "inverted":
                added.append(f"  {INVERTER} \\eco_cut.{bit}  (\n    .A({source}),\n    .Y({pin_map[pin]})\n  );\n")
            else:
                added.append(f"  {BUFFER} \\eco_cut.{bit}  (\n    .A({source}),\n    .Y({pin_map[pin]})\n  );\n")
            if register in expose:
                added.append(f"  {BUFFER} \\eco_next.{bit}  (\n    .A({pin_map['D']}),\n    .Y({shown}[{index}])\n  );\n")
            removed.append(match)
        print(f"eqcheck_cut: netlist {kind} {register} [{width}] cut at {len(bits)} flops")
    for match in sorted(removed, key=lambda m: m.start(), reverse=True):
        text = text[:match.start()] + text[match.end():]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(added) + text[end:]
    return add_ports(text, ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--registers", required=True, help="register record of the netlist's synthesis")
    parser.add_argument("--expose", action="append", default=[], help="register whose next state becomes an output")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    points = read_points(args.points)
    names = {register for _, register in points}
    changed = {register for kind, register in points if kind == "changed"}
    for register in args.expose:
        if register not in changed:
            raise SystemExit(f"eqcheck_cut: {register} is not a changed point and can't be shown")

    # Cut the reference first, which gives the widths
    reference = work / "ref" / "ref.v"
    text, widths = cut_reference(reference.read_text(), points, set(args.expose))
    reference.write_text(text)

    # Cut the netlist at the same registers
    netlist = work / "net" / "pembina_csb.v"
    record = read_register_record(args.registers)
    netlist.write_text(cut_netlist(netlist.read_text(), points, set(args.expose), widths, record))

    # List the cuts for the reader of the result
    rows = ["kind\tregister\twidth\tinput\toutput"]
    for kind, register in points:
        shown = port_name("next", register) if register in args.expose else "-"
        rows.append(f"{kind}\t{register}\t{widths[register]}\t{port_name('cut', register)}\t{shown}")
    (work / "cuts.tsv").write_text("\n".join(rows) + "\n")
    print(f"eqcheck_cut: {len(names)} registers cut, {len(args.expose)} shown, in {work}")


if __name__ == "__main__":
    main()
