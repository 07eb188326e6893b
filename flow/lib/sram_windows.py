#!/usr/bin/env python3
# ============================================================================
# sram_windows.py : SRAM clock advance window per macro
# ============================================================================

"""Derive each macro's advance window from the own clock check's reports.

An advance larger by d clocks the macro earlier by d, which costs its input
setup slack about 1.05 d (the late derate on the diverging clock path). An
advance smaller by d costs its input hold and read setup slack the same.
Each end is where the worst of those slacks reaches zero."""

import argparse
import math
import re
import sys

DERATE = 1.05

ADVANCE = re.compile(r"^sram  (\S+)/[AB]_CLK\s+(\w+) latency \S+ ns, advance (-?[\d.]+) ns")
PATHS = re.compile(r"^sram  paths (\S+)\s+(\w+) input setup (\S+) ns, input hold (\S+) ns, read setup (\S+) ns")


def read_report(path):
    advances = {}
    slacks = {}
    with open(path) as report:
        for line in report:
            match = ADVANCE.match(line)
            if match:
                macro, corner, advance = match.group(1), match.group(2), float(match.group(3))
                advances.setdefault(macro, []).append(advance)
                continue
            match = PATHS.match(line)
            if match:
                macro = match.group(1)
                values = [float(value) for value in match.group(3, 4, 5) if value != "none"]
                if len(values) != 3:
                    sys.exit(f"sram_windows: {path}: {macro} lacks a path slack")
                slacks[macro] = values
    if not advances or set(advances) != set(slacks):
        sys.exit(f"sram_windows: {path}: advance and path lines do not name the same macros")
    return advances, slacks


def window(advances, slacks):
    setup, hold, read = slacks
    low = min(advances) - min(hold, read) / DERATE
    high = max(advances) + setup / DERATE
    return math.ceil(low * 100) / 100, math.floor(high * 100) / 100


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True, help="check_clocks report at the slow corner")
    parser.add_argument("--fast", required=True, help="check_clocks report at the fast corner")
    arguments = parser.parse_args()

    corners = {"slow": read_report(arguments.slow), "fast": read_report(arguments.fast)}
    macros = sorted(corners["slow"][0])
    if macros != sorted(corners["fast"][0]):
        sys.exit("sram_windows: the two reports name different macros")

    closed = 0
    print(f"{'macro':<40} {'corner':<6} {'advance':>15} {'setup':>7} {'hold':>7} {'read':>7} {'window':>13}")
    entries = []
    for macro in macros:
        entry = []
        for corner, (advances, slacks) in corners.items():
            low, high = window(advances[macro], slacks[macro])
            spread = f"{min(advances[macro]):.3f}-{max(advances[macro]):.3f}"
            print(f"{macro:<40} {corner:<6} {spread:>15} {slacks[macro][0]:>7.3f} {slacks[macro][1]:>7.3f} "
                  f"{slacks[macro][2]:>7.3f} {low:>6.2f}-{high:<6.2f}{'  closed' if low > high else ''}")
            closed += low > high
            entry.append(f"{corner} {{{low:.2f} {high:.2f}}}")
        entries.append(f"  {macro:<36} {{{' '.join(entry)}}}")
    print("\nset sram_windows {\n" + "\n".join(entries) + "\n}")
    return 1 if closed else 0


if __name__ == "__main__":
    sys.exit(main())
