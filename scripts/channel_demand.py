#!/usr/bin/env python3
"""Nets along each channel of the two macro rows, from global route guides.

usage: channel_demand.py GUIDES MACROS

GUIDES is the file that write_guides gives, MACROS the macro and core boxes
that scripts/channel_demand.tcl writes. For each of the six channels of each
row it counts the nets whose north-south guides cross the channel at its
middle and at its mouth on the band, and gives the width that the larger
count needs at the track density of flow/geometry.tcl.
"""
import collections
import sys

COLUMN_TRACKS = 2.39
NORTH_SOUTH = {"met2", "met4"}


def boxes(path):
    macros = []
    core = None
    for line in open(path):
        fields = line.split()
        if fields[0] == "core":
            core = list(map(int, fields[1:5]))
        else:
            macros.append(list(map(int, fields[1:5])))
    if core is None or len(macros) != 10:
        sys.exit(f"channel_demand: {path} must hold the core and ten macros")
    return core, macros


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    core, macros = boxes(sys.argv[2])
    middle_y = (core[1] + core[3]) // 2
    rows = {"south": sorted(m for m in macros if m[3] < middle_y),
            "north": sorted(m for m in macros if m[1] > middle_y)}
    if len(rows["south"]) != 5 or len(rows["north"]) != 5:
        sys.exit("channel_demand: expected two rows of five macros")

    # two cuts across each channel: its middle and its mouth on the band
    cuts = []
    for row, members in rows.items():
        y0 = max(m[1] for m in members)
        y1 = min(m[3] for m in members)
        mouth = y1 - 1000 if row == "south" else y0 + 1000
        xs = [core[0]] + [x for m in members for x in (m[0], m[2])] + [core[2]]
        for channel in range(6):
            low, high = xs[2 * channel], xs[2 * channel + 1]
            cuts.append((row, channel, low, high, (y0 + y1) // 2, mouth))

    middle = collections.defaultdict(set)
    mouth = collections.defaultdict(set)
    net = None
    guides = 0
    for line in open(sys.argv[1]):
        fields = line.split()
        if not fields or fields[0] in ("(", ")"):
            continue
        if len(fields) == 1:
            net = fields[0]
            continue
        guides += 1
        x0, y0, x1, y1 = map(int, fields[:4])
        if fields[4] not in NORTH_SOUTH:
            continue
        for index, (row, channel, low, high, cut_middle, cut_mouth) in enumerate(cuts):
            if x1 <= low or x0 >= high:
                continue
            if y0 < cut_middle < y1:
                middle[index].add(net)
            if y0 < cut_mouth < y1:
                mouth[index].add(net)
    if not guides or not (middle or mouth):
        sys.exit("channel_demand: no guide crosses any channel")

    print(f"{'row':<6} {'channel':>7} {'width um':>9} {'middle':>7} {'mouth':>6} {'needs um':>9}")
    for index, (row, channel, low, high, cut_middle, cut_mouth) in enumerate(cuts):
        nets = max(len(middle[index]), len(mouth[index]))
        print(f"{row:<6} {channel:7d} {(high - low) / 1000:9.2f} {len(middle[index]):7d} "
              f"{len(mouth[index]):6d} {nets / COLUMN_TRACKS:9.1f}")


main()
