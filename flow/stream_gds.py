"""Pembina-CSB GDS stream-out"""

import argparse
import re
import subprocess
import sys

import klayout.db as kdb


def read_settings(path):
    names = ["TECH_LEF", "SC_LEFS", "MACRO_LEFS", "KLAYOUT_TECH", "GDS_FILES", "GDS_ALLOW_EMPTY", "DESIGN_NAME"]
    script = f"source {path}\n" + "".join(f'puts "{name}\\t[join ${name} \\x1f]"\n' for name in names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value.split("\x1f") if "\x1f" in value or name.endswith("S") else value
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)

    # Take the layer map from the platform's technology and the LEF files from the flow's own list
    technology = kdb.Technology()
    technology.load(settings["KLAYOUT_TECH"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [settings["TECH_LEF"]] + settings["SC_LEFS"] + settings["MACRO_LEFS"]
    config.read_lef_with_def = False

    # Hand the reader the cells' own layouts, so that each macro takes its drawn view
    cell_layouts = []
    for path in settings["GDS_FILES"]:
        cell_layout = kdb.Layout()
        cell_layout.read(path)
        cell_layouts.append(cell_layout)
        print(f"gds: read {cell_layout.cells()} cells from {path}")
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Check every used cell for a drawing
    allowed = re.compile(settings["GDS_ALLOW_EMPTY"])
    empty = []
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if cell.is_empty() and cell.child_cells() == 0:
            empty.append(cell.name)
    missing = [name for name in empty if not allowed.fullmatch(name)]
    print(f"gds: {len(empty)} empty cells, {len(missing)} of them not allowed")
    for name in sorted(missing):
        print(f"gds: no layout for {name}")
    if missing:
        sys.exit(1)

    layout.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
