# ============================================================================
# cut_chain.py : tie one scan input low in a netlist copy
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The middle scan flop of the netlist loses its chain input.
flops = list(re.finditer(r"sg13g2_sdfrbpq?_\d\s+\S+\s*\((.*?)\);", text, re.S))
if not flops:
    sys.exit("cut_chain: no scan flop in " + source)
flop = flops[len(flops) // 2]
body = flop.group(1)
cut = re.sub(r"\.SCD\(([^()]*)\)", ".SCD(1'b0)", body, count=1)
if cut == body:
    sys.exit("cut_chain: the flop has no SCD connection")
open(target, "w").write(text[:flop.start(1)] + cut + text[flop.end(1):])
print("cut_chain: SCD of", flop.group(0).split()[1], "tied low")
