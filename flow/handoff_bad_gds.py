"""Bad copies of a hand-off GDS"""

import argparse
import sys

import klayout.db as kdb

from handoff_gds_pins import layer_map


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move-pin", default=None, help="port whose pin shapes and label move in y")
    parser.add_argument("--move-um", type=float, default=2.0)
    parser.add_argument("--shrink-um", type=float, default=0.0, help="move the outline's top edge down")
    args = parser.parse_args()

    purposes = layer_map(args.lyt)
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    step = round(args.move_um / layout.dbu)
    changed = 0

    # Shrink the outline
    if args.shrink_um > 0.0:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if purposes.get((info.layer, info.datatype), (None, None))[0] != "DIEAREA":
                continue
            for shape in list(top.shapes(index).each()):
                if shape.is_text():
                    continue
                box = shape.bbox()
                shape.box = kdb.Box(box.left, box.bottom, box.right, box.top - round(args.shrink_um / layout.dbu))
                print(f"bad gds: outline top moved down by {args.shrink_um} um")
                changed += 1

    # Move one port's label and the pin shapes under it
    if args.move_pin:
        labels = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            name, purpose = purposes.get((info.layer, info.datatype), (None, None))
            if purpose != "LABEL":
                continue
            for shape in top.shapes(index).each():
                if shape.is_text() and shape.text.string == args.move_pin:
                    labels.append((name, shape))
        for metal, label in labels:
            point = kdb.Point(label.text.x, label.text.y)
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if purposes.get((info.layer, info.datatype)) != (metal, "PIN"):
                    continue
                for shape in list(top.shapes(index).each()):
                    if not shape.is_text() and shape.bbox().contains(point):
                        shape.transform(kdb.Trans(0, step))
                        print(f"bad gds: pin shape of {args.move_pin} on {metal} moved by {args.move_um} um")
                        changed += 1
            label.transform(kdb.Trans(0, step))
        if not labels:
            print(f"bad gds: FAIL: no label {args.move_pin}")
            return 1

    if changed == 0:
        print("bad gds: FAIL: nothing changed")
        return 1
    layout.write(args.out)
    print(f"bad gds: wrote {args.out}, {changed} shapes changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
