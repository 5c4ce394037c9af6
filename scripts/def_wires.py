#!/usr/bin/env python3
"""Hold and release the wires of a routed DEF around a metal-only change"""

import argparse
import sys


def sections(path):
    """Lines of the file, and for each line the section it lies in"""
    section = None
    for line in open(path):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and words[-1] == ";":
            section = words[0]
        elif line.startswith("END "):
            section = None
        yield section, line


def items(path, wanted):
    """Name -> text of each item of one section"""
    found, name, text = {}, None, []
    for section, line in sections(path):
        if section != wanted:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name, text = stripped.split()[1], [stripped]
        elif name:
            text.append(stripped)
        if name and stripped.endswith(";"):
            found[name] = " ".join(text)
            name = None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("hold", "release"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="nets that gained or lost a pin, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--start", help="DEF of the start layout, compared after release")
    args = parser.parse_args()
    changed = set(open(args.nets).read().split())

    # Hold: every wire of a net that kept its pins becomes FIXED, so the router cannot move it
    held = 0
    with open(args.out, "w") as out:
        net = None
        for section, line in sections(args.def_file):
            if section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                if args.mode == "hold":
                    if stripped.startswith("+ FIXED"):
                        sys.exit(f"def_wires: FAIL: {net} is already FIXED in {args.def_file}")
                    if stripped.startswith("+ ROUTED") and net not in changed:
                        line = line.replace("+ ROUTED", "+ FIXED", 1)
                        held += 1
                elif stripped.startswith("+ FIXED"):
                    line = line.replace("+ FIXED", "+ ROUTED", 1)
                    held += 1
            out.write(line)
    verb = "held" if args.mode == "hold" else "released"
    print(f"def wires: {held} nets {verb}, {len(changed)} nets left to the router; wrote {args.out}")

    # Release: every cell and every other net as in the start layout
    if args.mode == "release" and args.start:
        status = 0
        before, after = items(args.start, "COMPONENTS"), items(args.out, "COMPONENTS")
        moved = [name for name in before if before[name] != after.get(name)]
        added = [name for name in after if name not in before]
        print(f"def wires: {len(after)} cells, {len(added)} added, {len(moved)} moved, resized or removed")
        for name in (added + moved)[:10]:
            print(f"def wires: FAIL: cell {name} differs from the start")
        if added or moved:
            status = 1
        before, after = items(args.start, "NETS"), items(args.out, "NETS")
        rerouted = [name for name in before if name not in changed and before[name] != after.get(name)]
        unlisted = [name for name in after if name not in before and name not in changed]
        print(f"def wires: {len(rerouted)} other nets changed, {len(unlisted)} new nets not in the list")
        for name in (rerouted + unlisted)[:10]:
            print(f"def wires: FAIL: net {name} differs from the start")
        if rerouted or unlisted:
            status = 1
        return status
    return 0


if __name__ == "__main__":
    sys.exit(main())
