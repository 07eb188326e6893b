#!/usr/bin/env python3
# ============================================================================
# hold_endpoints.py : hold endpoints near zero slack, by kind
# ============================================================================

import argparse
import collections
import pathlib
import sys


def kind(endpoint, startpoint):
    if "u_macro/" in startpoint:
        return "SRAM output"
    if "u_macro/" in endpoint:
        return "SRAM input (address, bank select, data)"
    if endpoint.endswith("/SCD"):
        return "scan shift"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off's timing folder of one mode")
    parser.add_argument("--below", type=float, default=0.02)
    args = parser.parse_args()

    corners = sorted(path for path in pathlib.Path(args.timing).iterdir() if (path / "sta.tsv").is_file())
    if not corners:
        sys.exit(f"hold_endpoints: FAIL, no sta.tsv under {args.timing}")

    for corner in corners:
        counts = collections.Counter()
        worst = {}
        endpoints = 0
        for line in (corner / "sta.tsv").read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1:3] != ["min", "hold"]:
                continue
            if len(fields) < 7:
                sys.exit(f"hold_endpoints: FAIL, unread line in {corner}/sta.tsv: {line}")
            endpoints += 1
            slack = float(fields[4])
            if slack >= args.below:
                continue
            name = kind(fields[5], fields[6])
            counts[name] += 1
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, fields[5])
        if not endpoints:
            sys.exit(f"hold_endpoints: FAIL, no hold endpoint in {corner}/sta.tsv")
        total = sum(counts.values())
        print(f"hold_endpoints: {corner.name}: {total} of {endpoints} endpoints below {args.below:+.3f} ns")
        for name, count in counts.most_common():
            slack, endpoint = worst[name]
            print(f"hold_endpoints: {corner.name}:   {name:40s} {count:5d}, worst {slack:+.3f} ns at {endpoint}")


if __name__ == "__main__":
    main()
