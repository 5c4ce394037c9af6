#!/usr/bin/env python3
"""GDS layer XOR"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

HELD_CLASSES = ("base", "layout")


class InputError(Exception):
    pass


def say(text):
    print(f"gds_xor: {text}", flush=True)


def read_settings(path):
    names = ["TECH_LEF", "SC_LEFS", "MACRO_LEFS", "KLAYOUT_TECH"]
    script = f"source {path}\n" + "".join(f'puts "{name}\\t[join ${name} \\x1f]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"can't read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value.split("\x1f") if name.endswith("LEFS") else value
    return settings


def lef_layers(path):
    """Layers of a technology LEF in their order, with their types"""
    text = re.sub(r'"[^"]*"', " ", open(path).read())
    words = re.sub(r"#[^\n]*", " ", text).split()
    layers, index = [], 0
    blocks = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")
    while index < len(words):
        word = words[index]
        if word in blocks and index + 1 < len(words):
            name = words[index + 1]
            end = index + 2
            while end + 1 < len(words) and not (words[end] == "END" and words[end + 1] == name):
                end += 1
            if word == "LAYER":
                body = words[index + 2:end]
                kind = body[body.index("TYPE") + 1] if "TYPE" in body else "NONE"
                layers.append((name, kind))
            index = end + 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            while index + 1 < len(words) and not (words[index] == "END" and words[index + 1] == word):
                index += 1
            index += 2
        else:
            index += 1
    return layers


def kit_names(technology_path):
    """Layer names of the kit: the display properties, then the layer map of the LEF/DEF reader"""
    root = ElementTree.parse(technology_path).getroot()
    names = {}
    properties_file = root.findtext("layer-properties_file")
    if properties_file:
        path = os.path.join(os.path.dirname(technology_path), properties_file)
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and label:
                names[(int(source.group(1)), int(source.group(2)))] = label
    layer_map = root.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def reader_layers(settings, work):
    """Numbers that the DEF reader gives the layers it draws outside the kit's map

    The stream-out reads the DEF with the platform's reader settings and the flow's LEF files,
    and a layer without a number in the map takes the next free one. A small DEF with a die
    area, a placement blockage and a region is read the same way to learn those numbers.
    """
    technology = kdb.Technology()
    technology.load(settings["KLAYOUT_TECH"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [settings["TECH_LEF"]] + settings["SC_LEFS"] + settings["MACRO_LEFS"]
    config.read_lef_with_def = False
    units = round(1.0 / config.dbu)
    probe = os.path.join(work, "probe.def")
    with open(probe, "w") as out:
        out.write(f"VERSION 5.8 ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS {units} ;\n"
                  f"DIEAREA ( 0 0 ) ( {10 * units} {10 * units} ) ;\n"
                  f"REGIONS 1 ;\n  - probe ( 0 0 ) ( {units} {units} ) ;\nEND REGIONS\n"
                  f"BLOCKAGES 1 ;\n  - PLACEMENT RECT ( 0 0 ) ( {units} {units} ) ;\nEND BLOCKAGES\nEND DESIGN\n")
    layout = kdb.Layout()
    layout.read(probe, options)
    made = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name:
            made[(info.layer, info.datatype)] = info.name
    marks = {config.cell_outline_layer, config.placement_blockage_layer, config.region_layer}
    return made, marks


def classify(layers, names, made, marks, stack, first_metal):
    """Class of every layer: base, metal, layout or unknown, and the reason"""
    order = {name.upper(): position for position, (name, _) in enumerate(stack)}
    first = order[first_metal.upper()]
    classes = {}
    for key in layers:
        name = names.get(key)
        if name is None and key in made:
            classes[key] = (made[key], "layout", "drawn by the DEF reader outside the kit's layer map")
            continue
        if name is None:
            classes[key] = ("", "unknown", "named neither by the kit nor by the DEF reader")
            continue
        base_name = re.split(r"[\s.]", name)[0].upper()
        if base_name in (mark.upper() for mark in marks):
            classes[key] = (name, "layout", "drawn by the DEF reader from the layout")
        elif base_name not in order:
            classes[key] = (name, "base", "a layer of the kit that the technology LEF does not name")
        elif order[base_name] < first:
            classes[key] = (name, "base", f"below {first_metal} in the technology LEF")
        else:
            classes[key] = (name, "metal", f"{first_metal} or above in the technology LEF")
    return classes


def read_gds(path):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class AreaReceiver(kdb.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.polygons = 0
        self.box = kdb.Box()

    def put(self, ix, iy, tile, result, dbu, clip):
        region = result & kdb.Region(tile) if clip else result
        if not region.is_empty():
            self.area += region.area()
            self.polygons += region.count()
            self.box += region.bbox()


def texts(top, index):
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = kdb.Shapes.STexts
    found = set()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files of one block")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report")
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, choices=(1, 2, 3, 4), default=4)
    args = parser.parse_args()
    start = time.time()

    # Read the technology and the kit's layer names
    try:
        settings = read_settings(args.settings)
        stack = lef_layers(settings["TECH_LEF"])
        routing = [name for name, kind in stack if kind == "ROUTING"]
        if not routing:
            raise InputError(f"no ROUTING layer in {settings['TECH_LEF']}")
        names = kit_names(settings["KLAYOUT_TECH"])
        with tempfile.TemporaryDirectory() as work:
            made, marks = reader_layers(settings, work)
    except (OSError, InputError, RuntimeError, ElementTree.ParseError, KeyError) as error:
        say(f"FAIL: can't read the technology: {error}")
        return 2
    first_metal = routing[0]
    below = [name for name, _ in stack[:[n for n, _ in stack].index(first_metal)]]
    say(f"first routing metal {first_metal} in {settings['TECH_LEF']}, "
        f"below it {' '.join(below)}")
    say(f"{len(names)} layers named by {settings['KLAYOUT_TECH']} and its layer properties, "
        f"{len(made)} drawn by the DEF reader ({', '.join(f'{n} {l}/{d}' for (l, d), n in sorted(made.items()))})")

    # Read both layouts
    layouts = []
    for path in (args.reference, args.candidate):
        say(f"reading {path}")
        try:
            layout, top = read_gds(path)
        except InputError as error:
            say(f"FAIL: {error}")
            return 2
        layouts.append((path, md5(path), layout, top))
        say(f"{path}: top cell {top.name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
            f"dbu {layout.dbu:g} um")
    (_, _, layout_a, top_a), (_, _, layout_b, top_b) = layouts
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        say(f"FAIL: the database units differ, {layout_a.dbu:g} and {layout_b.dbu:g} um")
        return 2
    if top_a.name != top_b.name:
        say(f"note: the top cells differ in name, {top_a.name} and {top_b.name}")

    # Class every layer of either file
    keys = set()
    for layout in (layout_a, layout_b):
        keys |= {(layout.get_info(i).layer, layout.get_info(i).datatype) for i in layout.layer_indexes()}
    keys = sorted(keys)
    classes = classify(keys, names, made, marks, stack, first_metal)
    unknown = [key for key in keys if classes[key][1] == "unknown"]
    counts = {kind: sum(1 for key in keys if classes[key][1] == kind) for kind in ("base", "metal", "layout")}
    say(f"{len(keys)} layers: {counts['base']} base, {counts['metal']} metal, {counts['layout']} layout, "
        f"{len(unknown)} unknown")

    # XOR each layer in tiles, flat
    processor = kdb.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    receivers = {}
    script = []
    for number, key in enumerate(keys):
        index_a = layout_a.layer(*key)
        index_b = layout_b.layer(*key)
        processor.input(f"a{number}", layout_a, top_a.cell_index(), index_a)
        processor.input(f"b{number}", layout_b, top_b.cell_index(), index_b)
        receivers[key] = AreaReceiver()
        processor.output(f"o{number}", receivers[key])
        script.append(f"_output(o{number}, a{number} ^ b{number}, true)")
    processor.queue(";".join(script))
    box = top_a.bbox() + top_b.bbox()
    tiles = max(1, round(box.width() * layout_a.dbu / args.tile)) * max(1, round(box.height() * layout_a.dbu / args.tile))
    say(f"XOR of {len(keys)} layers over {box.width() * layout_a.dbu:.1f} x {box.height() * layout_a.dbu:.1f} um, "
        f"about {tiles} tiles of {args.tile:g} um on {args.threads} threads")
    processor.execute("gds xor")
    say(f"XOR done, {time.time() - start:.0f} s from the start")

    # Compare the texts of each layer, which the XOR leaves out
    text_gaps = {}
    for key in keys:
        apart = texts(top_a, layout_a.layer(*key)) ^ texts(top_b, layout_b.layer(*key))
        box = kdb.Box()
        for _, x, y in apart:
            box += kdb.Point(x, y)
        text_gaps[key] = (len(apart), box)

    # Judge the layers
    square = layout_a.dbu * layout_a.dbu
    rows, held, metal = [], [], []
    for key in keys:
        name, kind, _ = classes[key]
        receiver = receivers[key]
        gap, text_box = text_gaps[key]
        if receiver.area == 0 and gap == 0:
            continue
        area = receiver.area * square
        where = (receiver.box + text_box).to_dtype(layout_a.dbu)
        place = f"{where.left:.3f},{where.bottom:.3f} to {where.right:.3f},{where.top:.3f}"
        layer = f"{key[0]}/{key[1]}"
        say(f"{'differs' if kind == 'metal' else 'FAIL'}: {layer} {name or '(no name)'} ({kind}): "
            f"XOR {area:.4f} um2 in {receiver.polygons} polygons, {gap} texts apart, within {place}")
        rows.append([layer, name or "-", kind, f"{area:.4f}", receiver.polygons, gap, place])
        if kind == "metal":
            metal.append(f"{layer} {name}")
        elif kind in HELD_CLASSES:
            held.append(f"{layer} {name}")
    for key in unknown:
        say(f"FAIL: {key[0]}/{key[1]} can't be classed, it is {classes[key][2]}")

    faults = []
    if held:
        faults.append(f"{len(held)} layers below {first_metal} or outside the metal stack differ: {', '.join(held)}")
    if unknown:
        faults.append(f"{len(unknown)} layers can't be classed: {', '.join(f'{l}/{d}' for l, d in unknown)}")
    if faults:
        text = "FAIL: " + ", and ".join(faults)
    elif metal:
        text = f"PASS: only metal layers differ, {len(metal)} of them: {', '.join(metal)}"
    else:
        text = "PASS: no layer differs"
    say(text)

    # Write the report
    if args.report:
        (path_a, md5_a, _, _), (path_b, md5_b, _, _) = layouts
        lines = ["GDS layer XOR", "=============", "",
                 f"The layout ``{path_b}`` (MD5 ``{md5_b}``) is compared with ``{path_a}`` (MD5 ``{md5_a}``), "
                 f"top cell ``{top_a.name}``, layer by layer. Each layer is flattened and XORed in tiles of "
                 f"{args.tile:g} um, and its texts are compared by string and place.", "",
                 f"The first routing layer of the technology LEF ``{settings['TECH_LEF']}`` is {first_metal}. "
                 f"Every layer below it ({', '.join(below)} in the LEF), every layer of the kit that the LEF "
                 "does not name and every layer that the DEF reader draws from the layout (die area, placement "
                 "blockages, regions) must be equal. The metal layers, from "
                 f"{first_metal} up, may differ. A layer that can't be classed fails.", ""]
        lines += ["Layers that differ", "------------------", ""]
        if rows:
            lines += rst_table(["Layer", "Name", "Class", "XOR area (um2)", "XOR polygons", "Texts apart",
                                "Within (um)"], rows) + [""]
            lines += ["XOR polygons are counted per tile, so a polygon cut by a tile edge counts more than once.", ""]
        else:
            lines += ["No layer differs.", ""]
        lines += ["Layer classes", "-------------", ""]
        lines += rst_table(["Layer", "Name", "Class", "Reason"],
                           [[f"{l}/{d}", classes[(l, d)][0] or "-", classes[(l, d)][1], classes[(l, d)][2]]
                            for l, d in keys]) + [""]
        lines += ["Verdict", "-------", "", text, ""]
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as out:
            out.write("\n".join(lines))
        say(f"wrote {args.report}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
