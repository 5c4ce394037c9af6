"""Pembina-CSB pin shapes and outline of a GDS"""

import argparse
import re
import sys

import klayout.db as kdb


def layer_map(lyt_path):
    text = open(lyt_path).read()
    purposes = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.?(PIN|LABEL)? : (\d+)/(\d+)'", text):
        purposes[(int(layer), int(datatype))] = (name, purpose or "DRAWING")
    return purposes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layer purposes from the platform's layer map
    purposes = layer_map(args.lyt)
    if not any(purpose == "PIN" for _, purpose in purposes.values()):
        print(f"gds pins: FAIL: no pin layers in {args.lyt}")
        return 1

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    nm = layout.dbu * 1000.0
    lines = [f"top {top.name}"]

    # List the outline, the pin shapes and the labels of the top cell
    counts = {"outline": 0, "shape": 0, "label": 0}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name, purpose = purposes.get((info.layer, info.datatype), (None, None))
        if name is None:
            continue
        for shape in top.shapes(index).each():
            if name == "DIEAREA" and not shape.is_text():
                box = shape.bbox()
                kind = "outline"
            elif purpose == "PIN" and not shape.is_text():
                if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
                    print(f"gds pins: FAIL: a pin shape on {name} is no rectangle")
                    return 1
                box = shape.bbox()
                kind = "shape"
            elif purpose == "LABEL" and shape.is_text():
                text = shape.text
                lines.append(f"label {text.string} {name} {round(text.x * nm)} {round(text.y * nm)}")
                counts["label"] += 1
                continue
            else:
                continue
            lines.append(f"{kind} {name} {round(box.left * nm)} {round(box.bottom * nm)} "
                         f"{round(box.right * nm)} {round(box.top * nm)}")
            counts[kind] += 1

    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"gds pins: read {args.gds}, top cell {top.name}, {counts['outline']} outline, "
          f"{counts['shape']} pin shapes, {counts['label']} labels, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
