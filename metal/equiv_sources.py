#!/usr/bin/env python3
"""Release 2.3 equivalence sources"""

import argparse
import hashlib
import pathlib
import re
import shutil
import sys

# Module file of each instance whose registers can be masked
INSTANCE_FILES = {"u_regs": "csb_regs.sv"}

# Each channel's mask goes last in the branch that takes a request, just above this line
CHANNELS = {
    "read": ("      end else if (axil_rready) begin\n", "axil_araddr"),
    "write": ("      end else if (axil_bready) begin\n", "axil_awaddr"),
}

REGISTER = re.compile(r"^(\w+)\.(\w+)\[(\d+)(?::(\d+))?\]$")


def fail(message):
    sys.exit(f"equiv_sources: {message}")


def read_points(path):
    points = {"edited": [], "new": [], "masked": []}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "edited" and len(words) == 2:
            points["edited"].append(words[1])
        elif kind == "new" and len(words) == 2 and REGISTER.match(words[1]):
            instance, register, high, low = REGISTER.match(words[1]).groups()
            low = high if low is None else low
            points["new"].append({
                "point": words[1], "instance": instance, "register": register,
                "high": int(high), "low": int(low), "channel": "-", "address": None,
            })
        elif kind == "masked" and len(words) == 4 and words[2] in CHANNELS:
            match = REGISTER.match(words[1])
            address = int(words[3], 0)
            if not match or address % 4 or address > 0xFC:
                fail(f"{path}:{number}: expected 'masked INSTANCE.REGISTER[HIGH:LOW] read|write ADDRESS'")
            instance, register, high, low = match.groups()
            low = high if low is None else low
            points["masked"].append({
                "point": words[1], "instance": instance, "register": register,
                "high": int(high), "low": int(low), "channel": words[2], "address": address,
            })
        else:
            fail(f"{path}:{number}: unknown line '{line.strip()}'")
    return points


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def compare(old_files, new_files, edited, out):
    """Pair the two source lists by name and order; only the edited files may differ."""
    old_names = [pathlib.Path(name).name for name in old_files]
    new_names = [pathlib.Path(name).name for name in new_files]
    if old_names != new_names:
        fail(f"the source lists differ in names or order: {old_names} against {new_names}")
    unknown = sorted(set(edited) - set(old_names))
    if unknown:
        fail(f"edited files that are no source: {unknown}")
    rows = ["file\tstatus\told_sha256\tnew_sha256"]
    faults = []
    for name, old, new in zip(old_names, old_files, new_files):
        old_digest, new_digest = digest(pathlib.Path(old)), digest(pathlib.Path(new))
        same = pathlib.Path(old).read_bytes() == pathlib.Path(new).read_bytes()
        if name in edited:
            status = "edited" if not same else "unchanged, but listed as edited"
        else:
            status = "same" if same else "differs, but not listed as edited"
        if status not in ("same", "edited"):
            faults.append(f"{name}: {status}")
        rows.append(f"{name}\t{status}\t{old_digest}\t{new_digest}")
    out.write_text("\n".join(rows) + "\n")
    for fault in faults:
        print(f"equiv_sources: {fault}")
    if faults:
        fail(f"the sources are not as listed, see {out}")
    print(f"equiv_sources: {len(old_names) - len(edited)} sources the same text in both releases,"
          f" {len(edited)} edited ({', '.join(edited)})")


def mask_lines(point):
    """Hold the point's bits at 0 where its word is taken, in the same text for both releases."""
    anchor, address_port = CHANNELS[point["channel"]]
    word = point["address"] >> 2
    high, low = point["high"], point["low"]
    bits = f"[{high}]" if high == low else f"[{high}:{low}]"
    width = high - low + 1
    return (f"        if ({address_port}[7:2] == 6'h{word:02x}) {point['register']}{bits} <= {width}'d0;\n",
            anchor)


def write_variant(folder, sources, masks, label):
    """Copy one release's sources into folder and apply the masks; return the file list."""
    folder.mkdir(parents=True)
    files = []
    for source in sources:
        source = pathlib.Path(source)
        target = folder / source.name
        shutil.copyfile(source, target)
        files.append(str(target))
    for point in masks:
        name = INSTANCE_FILES.get(point["instance"])
        if name is None:
            fail(f"no module file known for {point['instance']}")
        target = folder / name
        text = target.read_text()
        line, anchor = mask_lines(point)
        if text.count(anchor) != 1:
            fail(f"the {point['channel']} anchor stands {text.count(anchor)} times in {target}, not once")
        if f"{point['register']} <=" not in text:
            fail(f"{point['register']} is not assigned in {target}")
        target.write_text(text.replace(anchor, line + anchor))
    (folder.parent / f"files_{label}.txt").write_text("\n".join(files) + "\n")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--old", nargs="+", required=True, help="release 2.1 sources in design order")
    parser.add_argument("--new", nargs="+", required=True, help="release 2.3 sources in design order")
    args = parser.parse_args()

    points = read_points(args.points)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Compare the two releases' sources
    compare(args.old, args.new, points["edited"], work / "sources.tsv")

    # List the points for the verdict
    rows = ["kind\tpoint\tinstance\tregister\thigh\tlow\tchannel\taddress"]
    for kind in ("new", "masked"):
        for point in points[kind]:
            address = "-" if point["address"] is None else f"{point['address']:#04x}"
            rows.append("\t".join([kind, point["point"], point["instance"], point["register"], str(point["high"]),
                                   str(point["low"]), point["channel"], address]))
    (work / "points.tsv").write_text("\n".join(rows) + "\n")

    # Write every variant: no mask, every mask, and every mask but one
    variants = [("plain", "plain", [], "-"), ("masked", "masked", points["masked"], "-")]
    for point in points["masked"]:
        bits = f"{point['high']}" if point["high"] == point["low"] else f"{point['high']}_{point['low']}"
        name = f"open.{point['register']}_{bits}_at_{point['address']:#04x}"
        variants.append((name, "open", [other for other in points["masked"] if other is not point], point["point"]))
    rows = ["variant\tkind\tmasks\topen_point"]
    for name, kind, masks, open_point in variants:
        folder = work / name
        if folder.exists():
            shutil.rmtree(folder)
        for label, sources in (("2.1", args.old), ("2.3", args.new)):
            write_variant(folder / f"rtl_{label}", sources, masks, label)
        rows.append(f"{name}\t{kind}\t{len(masks)}\t{open_point}")
        print(f"equiv_sources: {name}: {len(masks)} of {len(points['masked'])} masks in both releases")
    (work / "variants.tsv").write_text("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
