#!/usr/bin/env python3
"""Global route overflow by region of the ring floorplan.

usage: overflow_regions.py CONGESTION REGIONS
       overflow_regions.py --drc DRC_REPORT REGIONS

CONGESTION is the congestion report that global route writes (one marker a
congested gcell), REGIONS the boxes that scripts/regions.tcl writes. With
--drc the markers of a detailed route's violation report are counted
instead, by region and by kind. Each
marker counts for the region that holds its centre: over a macro first, then
the core region, a leg, a gap of a stack, a strip under or over a centre
macro, or a column between a stack and the die edge. A marker outside every
region (in the die margin) counts as "margin". The router writes at most
20,000 markers, so the totals can fall short of the overflow in its log; the
count of markers read is printed to show it.
"""
import collections
import re
import sys

MARKER = re.compile(r"violation type: (\w+) congestion")
COMMENT = re.compile(r"capacity:(\d+) usage:(\d+) overflow:(\d+)")
BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
ORDER = ("over macros", "core", "legs", "gaps", "strips", "columns", "margin")


def read_regions(path):
    regions = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6:
            sys.exit(f"overflow_regions: {path}:{number}: unparsed line: {line.strip()}")
        kind, name = fields[0], fields[1]
        box = [float(v) for v in fields[2:6]]
        regions.append(("over macros" if kind == "macro" else kind, name, box))
    kinds = collections.Counter(kind for kind, _, _ in regions)
    if kinds["over macros"] != 12 or kinds["core"] != 1 or kinds["legs"] != 4 or kinds["gaps"] != 12:
        sys.exit(f"overflow_regions: {path} must hold twelve macros, the core, four legs and twelve gaps")
    return regions


def region(x, y, regions):
    for kind in ORDER[:-1]:
        for name, box in ((n, b) for k, n, b in regions if k == kind):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return kind, name
    return "margin", "margin"


DRC_MARKER = re.compile(r"violation type: (.+)$")
DRC_BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")


def drc_main(report, regions):
    totals = collections.Counter()
    parts = collections.Counter()
    kinds = collections.Counter()
    kind_name = None
    markers = 0
    for line in open(report):
        found = DRC_MARKER.search(line)
        if found:
            kind_name = found.group(1).strip()
            continue
        found = DRC_BOX.search(line)
        if found:
            if kind_name is None:
                sys.exit(f"overflow_regions: unparsed marker before: {line.strip()}")
            x0, y0, x1, y1 = map(float, found.groups()[:4])
            kind, name = region((x0 + x1) / 2, (y0 + y1) / 2, regions)
            totals[kind] += 1
            parts[f"{kind} {name}"] += 1
            kinds[f"{kind_name} on {found.group(5)}"] += 1
            markers += 1
            kind_name = None
    if markers == 0:
        sys.exit("overflow_regions: no violation marker in the report")
    print(f"{'region':18} {'markers':>8}")
    for name in ORDER:
        print(f"{name:18} {totals[name]:8d}")
    print(f"markers read: {markers}")
    print()
    print(f"{'part':18} {'markers':>8}")
    for key, count in parts.most_common(15):
        print(f"{key:18} {count:8d}")
    print()
    print(f"{'kind':40} {'markers':>8}")
    for key, count in kinds.most_common(10):
        print(f"{key:40} {count:8d}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--drc":
        drc_main(sys.argv[2], read_regions(sys.argv[3]))
        return
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    regions = read_regions(sys.argv[2])
    totals = collections.defaultdict(lambda: [0, 0, 0])
    parts = collections.defaultdict(lambda: [0, 0, 0])
    direction = None
    overflow = None
    markers = 0
    for line in open(sys.argv[1]):
        found = MARKER.search(line)
        if found:
            direction = found.group(1)
            overflow = None
            continue
        found = COMMENT.search(line)
        if found:
            overflow = int(found.group(3))
            continue
        found = BOX.search(line)
        if found:
            if direction is None or overflow is None:
                sys.exit(f"overflow_regions: unparsed marker before: {line.strip()}")
            x0, y0, x1, y1 = map(float, found.groups())
            kind, name = region((x0 + x1) / 2, (y0 + y1) / 2, regions)
            index = 0 if direction == "Horizontal" else 1
            for table, key in ((totals, kind), (parts, f"{kind} {name}")):
                table[key][index] += overflow
                table[key][2] += 1
            markers += 1
            direction = None
    if markers == 0:
        sys.exit("overflow_regions: no congestion marker in the report")
    print(f"{'region':18} {'horizontal':>10} {'vertical':>10} {'gcells':>8}")
    whole = [0, 0, 0]
    for name in ORDER:
        h, v, n = totals[name]
        whole = [whole[0] + h, whole[1] + v, whole[2] + n]
        print(f"{name:18} {h:10d} {v:10d} {n:8d}")
    print(f"{'total':18} {whole[0]:10d} {whole[1]:10d} {whole[2]:8d}")
    print(f"markers read: {markers}")
    print()
    print(f"{'part':18} {'horizontal':>10} {'vertical':>10} {'gcells':>8}")
    for key in sorted(parts, key=lambda k: -(parts[k][0] + parts[k][1]))[:15]:
        h, v, n = parts[key]
        print(f"{key:18} {h:10d} {v:10d} {n:8d}")


if __name__ == "__main__":
    main()
