#!/usr/bin/env python3
# ----------------------------------------------------------------------
# channel_wires.py
# Top wires in the column channels
# ----------------------------------------------------------------------

"""Counts the routed top nets with a wire in each column channel.

Run as: channel_wires.py --def TOP.def --lef PARTITION.lef
"""

import argparse
import collections
import re
import sys

# The channel counts with the strip inside each partition edge that the
# partition's abstract leaves free
INSIDE_UM = 1.08
MAX_GAP_UM = 5.0


def stop(message):
    print(f"channel_wires: {message}")
    print("CHANNEL WIRES FAIL")
    sys.exit(1)


def partition_size(lef_path, macro):
    try:
        text = open(lef_path).read()
    except OSError as error:
        stop(f"cannot read {lef_path}: {error}")
    match = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        stop(f"no SIZE of {macro} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="hre_port")
    args = parser.parse_args()

    width_um, height_um = partition_size(args.lef, args.macro)
    try:
        text = open(args.def_path).read()
    except OSError as error:
        stop(f"cannot read {args.def_path}: {error}")

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        stop("no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))

    # Partitions; a mirrored instance keeps its box
    partitions = []
    pattern = (r"-\s+(\S+)\s+" + re.escape(args.macro) +
               r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for match in re.finditer(pattern, text):
        x, y = int(match.group(2)), int(match.group(3))
        if match.group(4) in ("N", "S", "FN", "FS"):
            box = (x, y, x + round(width_um * dbu), y + round(height_um * dbu))
        else:
            box = (x, y, x + round(height_um * dbu), y + round(width_um * dbu))
        partitions.append((match.group(1), box))
    if len(partitions) < 2:
        stop(f"{len(partitions)} instances of {args.macro}, need two or more")

    # Column channels: gaps between partitions of one row
    inside = round(INSIDE_UM * dbu)
    channels = []
    for west_name, west in partitions:
        for east_name, east in partitions:
            gap = east[0] - west[2]
            if west[1] == east[1] and 0 < gap <= MAX_GAP_UM * dbu:
                channels.append((f"{west_name}|{east_name}",
                                 (west[2] - inside, west[1], east[0] + inside, west[3])))
    if not channels:
        stop("no column channel between partitions")

    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        stop("no NETS section")

    segment_pattern = re.compile(
        r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:\+\s+\S+\s+\S+\s+)*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)")
    point_pattern = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
    in_channel = collections.defaultdict(set)
    layers = collections.defaultdict(collections.Counter)
    m7_over = collections.Counter()
    nets = 0
    for block in text[start:end].split(";"):
        name_match = re.match(r"\s*-\s+(\S+)", block)
        if not name_match:
            continue
        nets += 1
        name = name_match.group(1)
        for segment in segment_pattern.finditer(block):
            layer = segment.group(1)
            xs, ys = [], []
            last_x = last_y = None
            for x, y in point_pattern.findall(segment.group(2)):
                last_x = last_x if x == "*" else int(x)
                last_y = last_y if y == "*" else int(y)
                xs.append(last_x)
                ys.append(last_y)
            if len(xs) < 2:
                continue
            x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
            for channel, box in channels:
                if x1 > box[0] and x0 < box[2] and y1 > box[1] and y0 < box[3]:
                    if name not in in_channel[channel]:
                        layers[channel][layer] += 1
                    in_channel[channel].add(name)
            if layer == "M7":
                for partition, box in partitions:
                    if x0 < box[2] and x1 > box[0] and y0 < box[3] - inside and y1 > box[1] + inside:
                        m7_over[partition] += 1
    if nets == 0:
        stop("no nets in the NETS section")

    print(f"channel_wires: {nets} nets, {len(channels)} column channels")
    total = 0
    for channel, box in channels:
        count = len(in_channel[channel])
        total += count
        layer_text = ", ".join(f"{layer} {number}" for layer, number in sorted(layers[channel].items()))
        print(f"channel {channel:<18} {count:4d} nets{'  (' + layer_text + ')' if layer_text else ''}")
        for name in sorted(in_channel[channel])[:5]:
            print(f"    {name}")
    for partition, _ in partitions:
        print(f"M7 over {partition:<10} {m7_over[partition]:4d} segments")
    if total:
        print(f"CHANNEL WIRES FAIL: {total} nets in the column channels")
        sys.exit(1)
    print("CHANNEL WIRES PASS")


if __name__ == "__main__":
    main()
