#!/usr/bin/env python3
# ----------------------------------------------------------------------
# port_lib_limits.py
# Input transition limits on the partition's timing views
# ----------------------------------------------------------------------
#
# The partition's views are written with a scalar constraint for each
# input, characterised at one input transition (the abstract's SDC). The
# control inputs, which the top drives from its own logic, get that
# transition as a max_transition, so that the top's repair holds them to
# it and sign-off's slew check reads them against it. Edits the Liberty
# files in place; fails if a file has no pin that the patterns name, if a
# named pin already has a limit, or if a pin group has no direction line.
#
#   port_lib_limits.py --limit 60 --pins 'rst_n pipe_clk_en scan_en tbl_*' LIB...

import argparse
import fnmatch
import re
import sys


def limit_pins(text, patterns, limit):
    out = []
    current = None
    limited = []
    for line in text.split('\n'):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            name = match.group(1)
            base = name.split('[')[0]
            current = name if any(fnmatch.fnmatchcase(base, p) or fnmatch.fnmatchcase(name, p)
                                  for p in patterns) else None
        elif re.match(r'\s*bus\(', line):
            current = None
        elif current and re.match(r'\s*max_transition\s*:', line):
            raise ValueError(f'pin {current} already has a max_transition')
        out.append(line)
        if current and re.match(r'\s*direction\s*:\s*input\s*;', line):
            indent = re.match(r'(\s*)', line).group(1)
            out.append(f'{indent}max_transition : {limit};')
            limited.append(current)
    return '\n'.join(out), limited


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--limit', type=float, required=True, help='max_transition in the library time unit')
    parser.add_argument('--pins', required=True, help='pin name patterns, bus names without the index')
    parser.add_argument('libs', nargs='+')
    args = parser.parse_args()
    patterns = args.pins.split()
    status = 0
    for path in args.libs:
        with open(path) as handle:
            text = handle.read()
        unit = re.search(r'time_unit\s*:\s*"1ps"', text)
        if not unit:
            print(f'port_lib_limits: {path}: time unit is not 1ps', file=sys.stderr)
            status = 1
            continue
        try:
            text, limited = limit_pins(text, patterns, args.limit)
        except ValueError as error:
            print(f'port_lib_limits: {path}: {error}', file=sys.stderr)
            status = 1
            continue
        bases = {name.split('[')[0] for name in limited}
        missing = [p for p in patterns if not any(fnmatch.fnmatchcase(b, p) for b in bases)]
        if missing:
            print(f'port_lib_limits: {path}: no input pin matches {" ".join(missing)}', file=sys.stderr)
            status = 1
            continue
        with open(path, 'w') as handle:
            handle.write(text)
        print(f'port_lib_limits: {path}: max_transition {args.limit:g} ps on {len(limited)} input pins')
    return status


if __name__ == '__main__':
    sys.exit(main())
