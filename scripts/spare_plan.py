#!/usr/bin/env python3
"""Spare cluster places"""

import argparse
import sys
from collections import defaultdict


def read_layout(path):
    layout = {"registers": [], "free": [], "zones": defaultdict(list), "recipe": [], "row_height": None}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "register":
                layout["registers"].append((words[1], int(words[2]), int(words[3])))
            elif words[0] == "free":
                x0, y, x1 = (int(v) for v in words[1:4])
                layout["free"].append((y, x0, x1, words[4]))
            elif words[0] == "zone":
                layout["zones"][words[1]].append(words[2])
            elif words[0] == "recipe":
                layout["recipe"].append((words[1], words[2], int(words[3])))
            elif words[0] == "site":
                layout["site"] = int(words[1])
                layout["row_height"] = int(words[2])
                layout["dbu"] = int(words[3])
            else:
                raise ValueError
        except (ValueError, IndexError):
            sys.exit(f"spare plan: FAIL: cannot read line {number} of {path}: {line.rstrip()}")
    for key in ("registers", "free", "recipe", "row_height"):
        if not layout[key]:
            sys.exit(f"spare plan: FAIL: {path} gives no {key}")
    return layout


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Rows:
    """Free stretches of the rows, taken from the fill"""

    def __init__(self, free, site):
        self.site = site
        self.rows = defaultdict(list)
        for y, x0, x1, orient in sorted(free):
            stretches = self.rows[y]
            if stretches and stretches[-1][1] == x0 and stretches[-1][2] == orient:
                stretches[-1][1] = x1
            else:
                stretches.append([x0, x1, orient])
        self.row_ys = sorted(self.rows)

    def free_length(self, box):
        x0, y0, x1, y1 = box
        area = 0
        for y in self.row_ys:
            if y0 <= y < y1:
                for a, b, _ in self.rows[y]:
                    area += max(0, min(b, x1) - max(a, x0))
        return area

    def best_place(self, width, point, height, span):
        """Nearest free place for a cell of this width, its centre measured to the point"""
        best = None
        px, py = point
        for y in self.row_ys:
            dy = abs(y + height // 2 - py)
            if dy > span:
                continue
            for index, (a, b, orient) in enumerate(self.rows[y]):
                if b - a < width:
                    continue
                x = min(max(px - width // 2, a), b - width)
                x = a + ((x - a) // self.site) * self.site
                cost = dy + abs(x + width // 2 - px)
                if best is None or cost < best[0]:
                    best = (cost, y, index, x, orient)
        return best

    def take(self, y, index, x, width):
        a, b, orient = self.rows[y][index]
        pieces = []
        if x > a:
            pieces.append([a, x, orient])
        if x + width < b:
            pieces.append([x + width, b, orient])
        self.rows[y][index:index + 1] = pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="registers, free sites and the recipe, written by the stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, required=True, help="reach of the rules, um")
    parser.add_argument("--plan-reach", type=float, required=True, help="reach of a cluster's anchor, um")
    parser.add_argument("--bin", type=float, default=2.5)
    parser.add_argument("--zone-clusters", action="append", default=[], metavar="ZONE=COUNT")
    parser.add_argument("--clock-zone", default="", help="zone whose clusters must reach all its registers")
    args = parser.parse_args()

    layout = read_layout(args.layout)
    dbu = layout["dbu"]
    registers = layout["registers"]
    zones = layout["zones"]
    recipe = layout["recipe"]
    height = layout["row_height"]
    rows = Rows(layout["free"], layout["site"])
    reach = round(args.reach * dbu)
    plan_reach = round(args.plan_reach * dbu)
    cluster_width = sum(width for _, _, width in recipe)
    cluster_area = cluster_width * height
    zone_counts = {}
    for item in args.zone_clusters:
        zone, count = item.split("=")
        if zone not in zones:
            sys.exit(f"spare plan: FAIL: no zone {zone}")
        zone_counts[zone] = int(count)

    def zone_of(name):
        for zone, prefixes in zones.items():
            if any(name.startswith(prefix) for prefix in prefixes):
                return zone
        return ""

    zone_names = [zone_of(name) for name, _, _ in registers]
    points = [(x, y) for _, x, y in registers]
    print(f"spare plan: {len(registers)} registers, {sum(len(r) for r in rows.rows.values())} free stretches, "
          f"a cluster of {len(recipe)} cells takes {cluster_area / dbu / dbu:.2f} um2")

    # Candidate anchors on a grid, where the bin and its neighbours hold twice a cluster's width free
    size = round(args.bin * dbu)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    anchors = []
    for gx in range(min(xs) // size, max(xs) // size + 1):
        for gy in range(min(ys) // size, max(ys) // size + 1):
            box = (gx * size - size, gy * size - size, gx * size + 2 * size, gy * size + 2 * size)
            if rows.free_length(box) >= 2 * cluster_width:
                anchors.append((gx * size + size // 2, gy * size + size // 2))
    by_row = defaultdict(list)
    for index, (x, y) in enumerate(points):
        by_row[y // size].append(index)

    def near(point, radius):
        found = []
        for row in range((point[1] - radius) // size - 1, (point[1] + radius) // size + 2):
            for index in by_row.get(row, ()):
                if distance(points[index], point) <= radius:
                    found.append(index)
        return found

    covers = {anchor: near(anchor, plan_reach) for anchor in anchors}
    print(f"spare plan: {len(anchors)} anchors on a {args.bin} um grid")

    # Lay out one cluster around its anchor, biggest cells first
    clusters = []

    def lay_out(anchor, zone):
        cells = []
        for role, master, width in sorted(recipe, key=lambda item: -item[2]):
            place = rows.best_place(width, anchor, height, 6 * height)
            if place is None:
                return None
            _, y, index, x, orient = place
            rows.take(y, index, x, width)
            cells.append((role, master, x, y, orient, (x + width // 2, y + height // 2)))
        clusters.append({"zone": zone, "anchor": anchor, "cells": cells})
        return cells

    def complete_reach(cluster, point):
        return max(distance(cell[5], point) for cell in cluster["cells"])

    # Clusters of the clock zone, each one in reach of every register of the zone
    if args.clock_zone:
        members = [i for i, zone in enumerate(zone_names) if zone == args.clock_zone]
        if not members:
            sys.exit(f"spare plan: FAIL: zone {args.clock_zone} has no registers")
        fitting = sorted((max(distance(points[i], anchor) for i in members), anchor) for anchor in anchors)
        wanted = zone_counts.get(args.clock_zone, 0)
        for worst, anchor in fitting:
            if not wanted:
                break
            cluster_count = len(clusters)
            if lay_out(anchor, args.clock_zone) is None:
                continue
            cluster = clusters[-1]
            if max(complete_reach(cluster, points[i]) for i in members) > reach:
                sys.exit(f"spare plan: FAIL: cluster {cluster_count} of {args.clock_zone} is out of reach "
                         f"of its zone's registers")
            wanted -= 1
        if wanted:
            sys.exit(f"spare plan: FAIL: no room for {wanted} clusters of {args.clock_zone}")
        print(f"spare plan: {zone_counts[args.clock_zone]} clusters in reach of all {len(members)} registers "
              f"of {args.clock_zone}")

    # Cover each register as often as its zone asks, counting complete clusters in reach
    need = [zone_counts.get(zone, 1) if zone != args.clock_zone else 1 for zone in zone_names]

    def count_cluster(cluster, sign):
        for index in near(cluster["anchor"], reach + 10 * height):
            if complete_reach(cluster, points[index]) <= reach:
                need[index] -= sign

    for cluster in clusters:
        count_cluster(cluster, 1)
    rounds = 0
    while any(n > 0 for n in need):
        best_anchor, best_gain = None, 0
        for anchor in anchors:
            gain = sum(1 for index in covers[anchor] if need[index] > 0)
            if gain > best_gain:
                best_anchor, best_gain = anchor, gain
        if best_anchor is None:
            rounds += 1
            if rounds > 3:
                left = [registers[i][0] for i, n in enumerate(need) if n > 0]
                sys.exit(f"spare plan: FAIL: {len(left)} registers out of reach, first {left[:5]}")
            # Anchors whose own cells fell out of reach: try the registers' own places
            anchors.extend(points[i] for i, n in enumerate(need) if n > 0)
            for anchor in anchors:
                covers.setdefault(anchor, near(anchor, plan_reach))
            continue
        zone_count = defaultdict(int)
        for index in covers[best_anchor]:
            if need[index] > 0:
                zone_count[zone_names[index] or "-"] += 1
        zone = max(zone_count, key=zone_count.get)
        if lay_out(best_anchor, zone) is None:
            anchors.remove(best_anchor)
            continue
        count_cluster(clusters[-1], 1)
        # The bin loses the room that the cluster took
        box = (best_anchor[0] - size, best_anchor[1] - size, best_anchor[0] + size, best_anchor[1] + size)
        if rows.free_length(box) < 2 * cluster_width:
            anchors.remove(best_anchor)

    # Report each zone's figures from the cells' own places
    per_zone = defaultdict(int)
    for cluster in clusters:
        per_zone[cluster["zone"]] += 1
    worst = max(min(complete_reach(c, p) for c in clusters if distance(c["anchor"], p) <= 2 * reach)
                for p in points)
    print(f"spare plan: {len(clusters)} clusters, {len(clusters) * len(recipe)} cells, "
          + ", ".join(f"{z} {n}" for z, n in sorted(per_zone.items()))
          + f", worst register {worst / dbu:.2f} um from its nearest complete cluster")

    with open(args.out, "w") as out:
        out.write("# generated by scripts/spare_plan.py: cluster zone role master x y orient (dbu)\n")
        for number, cluster in enumerate(clusters):
            for role, master, x, y, orient, _ in cluster["cells"]:
                out.write(f"{number} {cluster['zone']} {role} {master} {x} {y} {orient}\n")


if __name__ == "__main__":
    main()
