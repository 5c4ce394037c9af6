#!/usr/bin/env python3
"""Limits of two sign-off runs side by side"""

import argparse
import json
import re
import sys

BOUND = re.compile(r"^(?P<value>.*?)\s*\((?P<bound>at (?:most|least) [^)]*)\)")


def log(text):
    print(f"limit table: {text}", flush=True)


def read_items(path):
    report = json.load(open(path))
    items = {}
    for check, result in report["checks"].items():
        for item in result.get("items", []):
            match = BOUND.match(item.get("text", ""))
            if match:
                items[(check, item["name"])] = (match.group("bound"), match.group("value"), item["status"])
    return report, items


def cell(text):
    return text.replace("|", "/").replace("`", "'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="report.json of the first release")
    parser.add_argument("--after", required=True, help="report.json of the second release")
    parser.add_argument("--names", nargs=2, default=["1.0", "1.1"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, items_before = read_items(args.before)
    after, items_after = read_items(args.after)
    log(f"{len(items_before)} items with a limit in {args.before}, {len(items_after)} in {args.after}")
    if not items_before or not items_after:
        log("FAIL: a run has no item with a limit")
        return 1

    # Pair the items and keep every one that either run judged against a limit
    keys = sorted(set(items_before) | set(items_after))
    failed = 0
    lines = [
        ".. Written by scripts/limit_table.py from the report.json of each sign-off run.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Check and item",
        "     - Limit",
        f"     - Release {args.names[0]}",
        f"     - Release {args.names[1]}",
    ]
    for key in keys:
        bound_before, value_before, status_before = items_before.get(key, ("", "not judged", "none"))
        bound_after, value_after, status_after = items_after.get(key, ("", "not judged", "none"))
        bound = bound_after or bound_before
        if bound_before and bound_after and bound_before != bound_after:
            bound = f"{bound_before} / {bound_after}"
        for status in (status_before, status_after):
            if status not in ("pass", "none"):
                failed += 1
        lines += [
            f"   * - ``{key[0]}`` {cell(key[1])}",
            f"     - {cell(bound)}",
            f"     - {cell(value_before)}" + ("" if status_before in ("pass", "none") else f" ({status_before})"),
            f"     - {cell(value_after)}" + ("" if status_after in ("pass", "none") else f" ({status_after})"),
        ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    log(f"wrote {len(keys)} rows to {args.out}, {failed} not passing")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
