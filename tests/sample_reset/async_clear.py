#!/usr/bin/env python3
# ============================================================================
# async_clear.py : fault copy of the RTL for the sample reset check
# ============================================================================
# usage: async_clear.py OUT_DIR FILE...
# Copies the RTL files into OUT_DIR, and in the copies of dill_det.sv and
# sample_fifo.sv lets the sample reset pin clear the sample domain's input
# registers and lost mark asynchronously, as the design did before their
# clear was synchronous. Exits 2 if a substitution finds nothing to change.

import os
import sys

SUBSTITUTIONS = {
    "dill_det.sv": [
        ("assign sample_reset_s = test_mode ? ~sample_rst_n : ~sample_reset_s_sync_n;",
         "assign sample_reset_s = ~sample_rst_n;"),
    ],
    "sample_fifo.sv": [
        ("always_ff @(posedge sample_clk) begin\n    if (in_clear) begin",
         "always_ff @(posedge sample_clk or posedge in_clear) begin\n    if (in_clear) begin"),
        ("always_ff @(posedge sample_clk) begin\n    if (in_clear || wr_clear) begin",
         "always_ff @(posedge sample_clk or posedge in_clear) begin\n    if (in_clear) begin\n      lost_pending <= 1'b0;\n    end else if (wr_clear) begin"),
    ],
}


def main():
    out_dir, files = sys.argv[1], sys.argv[2:]
    done = set()
    for path in files:
        name = os.path.basename(path)
        with open(path) as handle:
            text = handle.read()
        for old, new in SUBSTITUTIONS.get(name, []):
            if text.count(old) != 1:
                print(f"async_clear: {path} does not hold one copy of: {old!r}", file=sys.stderr)
                sys.exit(2)
            text = text.replace(old, new)
            done.add((name, old))
        with open(os.path.join(out_dir, name), "w") as handle:
            handle.write(text)
    wanted = {(name, old) for name, subs in SUBSTITUTIONS.items() for old, _ in subs}
    if done != wanted:
        print("async_clear: not every substitution was made", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
