#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bus_table.py
# Bus delay table from the flat interfaces logs
# ----------------------------------------------------------------------

"""Run as: bus_table.py [--slow func-slow.log] [--fast func-fast.log]"""

import argparse
import re
import sys

COLUMNS = 4

# Bus of flat_interfaces.tcl, row label
ROWS = [
    ("rx_north_to_processing",     "rx(2c), die pin to u_port(2c)"),
    ("rx_north_to_station",        "rx(2c+1), die pin to F1"),
    ("rx_station_to_processing",   "rx(2c+1), F1 to u_port(2c+1)"),
    ("core_processing_to_station", "core(2c), u_port(2c) to F1"),
    ("core_station_to_south",      "core(2c), F1 to die pin"),
    ("core_processing_to_south",   "core(2c+1) to die pin"),
    ("table_access",               "table access, station to pins"),
    ("table_read_data",            "read data, pins to station"),
    ("events",                     "events, pins to registers"),
]

HEADINGS = ["Bus", "Segment, slow corner", "Setup, slow", "Hold, fast"]

SECTION = re.compile(r"^=== (\w[\w ]*), (setup|hold), mode (\S+), corner (\S+) ===$")
BUS = re.compile(r"^BUS (\S+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\S.*$")


def stop(message):
    print(f"bus_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_buses(path, corner):
    """Slack and segment by check, bus and column"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")

    names = {bus for bus, _ in ROWS}
    found = {"setup": {}, "hold": {}}
    section = None
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        if line.startswith("INTERFACES FAIL"):
            stop(f"{where}: {line}")
        heading = SECTION.match(line)
        if heading:
            section = None
            if heading.group(1) == "Buses":
                if heading.group(3) != "func" or heading.group(4) != corner:
                    stop(f"{where}: mode {heading.group(3)} corner {heading.group(4)}, "
                         f"func {corner} expected")
                section = found[heading.group(2)]
            continue
        if not line.startswith("BUS"):
            continue

        match = BUS.match(line)
        if match is None:
            stop(f"{where}: cannot parse '{line}'")
        if section is None:
            stop(f"{where}: BUS line outside a bus section")
        bus, column = match.group(1), int(match.group(2))
        if bus not in names:
            stop(f"{where}: unknown bus {bus}")
        if column >= COLUMNS:
            stop(f"{where}: column {column} of {bus}, only 0 to {COLUMNS - 1} exist")
        if (bus, column) in section:
            stop(f"{where}: {bus} column {column} given twice")
        section[(bus, column)] = (float(match.group(3)), float(match.group(4)))
    return found


def columns_of(found, check, bus, path):
    values = []
    for column in range(COLUMNS):
        if (bus, column) not in found[check]:
            stop(f"{path}: no {check} figure for {bus} column {column}")
        values.append(found[check][(bus, column)])
    return values


def slack_text(value):
    return f"{value:+.1f} ps"


def main():
    parser = argparse.ArgumentParser(description="Bus delay table of the bus plan, in RST")
    parser.add_argument("--slow", default="build/flat/interfaces/func-slow.log")
    parser.add_argument("--fast", default="build/flat/interfaces/func-fast.log")
    args = parser.parse_args()

    slow = read_buses(args.slow, "slow")
    fast = read_buses(args.fast, "fast")

    # Segment and setup from the setup paths, hold from the hold paths
    rows = []
    for bus, label in ROWS:
        setup = columns_of(slow, "setup", bus, args.slow)
        hold = columns_of(fast, "hold", bus, args.fast)
        segments = [segment for _, segment in setup]
        if min(segments) == max(segments):
            segment = f"{min(segments):.1f} ps"
        else:
            segment = f"{min(segments):.1f} to {max(segments):.1f} ps"
        rows.append([label, segment,
                     slack_text(min(slack for slack, _ in setup)),
                     slack_text(min(slack for slack, _ in hold))])

    # RST simple table
    widths = [max(len(row[index]) for row in rows + [HEADINGS]) for index in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(HEADINGS, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
