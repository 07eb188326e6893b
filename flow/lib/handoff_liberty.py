#!/usr/bin/env python3
# ============================================================================
# handoff_liberty.py : supply pins and outline area of a timing model
# ============================================================================
# usage: handoff_liberty.py RAW_LIB LEF OUTPUT_LIB

import re
import sys

raw_lib, lef, output = sys.argv[1:4]


def fail(message):
    sys.exit(f"handoff_liberty: {message}")


with open(lef) as channel:
    lef_text = channel.read()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef_text)
if not size:
    fail(f"{lef} gives no SIZE")
area = float(size.group(1)) * float(size.group(2))
supplies = dict(re.findall(r"PIN (\S+)\n\s+DIRECTION INOUT ;\n\s+USE (POWER|GROUND) ;", lef_text))
if sorted(supplies.values()) != ["GROUND", "POWER"]:
    fail(f"{lef} should have one power and one ground pin, not {supplies}")

with open(raw_lib) as channel:
    text = channel.read()

voltage = re.search(r"nom_voltage\s*:\s*([\d.]+);", text)
if not voltage:
    fail(f"{raw_lib} gives no nom_voltage")

# write_timing_model gives the summed cell area without its semicolon.
text, count = re.subn(r"(\n\s*)area : [\d.]+ *;?\n", rf"\1area : {area:.3f};\n", text, count=1)
if count != 1:
    fail(f"{raw_lib} has no cell area")

# The supply ports come out as plain inputs, and become pg_pins.
maps = []
for name, use in supplies.items():
    kind = "primary_power" if use == "POWER" else "primary_ground"
    level = voltage.group(1) if use == "POWER" else "0.0"
    maps.append(f"  voltage_map ({name}, {level});")
    pg_pin = (f'\\1pg_pin("{name}") {{\n'
              f"\\1  voltage_name : {name};\n"
              f"\\1  pg_type : {kind};\n"
              f"\\1}}\n")
    text, count = re.subn(rf'( *)pin\("{re.escape(name)}"\) \{{\n[^{{}}]*?\}}\n', pg_pin, text)
    if count != 1:
        fail(f"{raw_lib} has {count} pins named {name}")

text = text.replace(voltage.group(0), voltage.group(0) + "\n" + "\n".join(maps), 1)

with open(output, "w") as channel:
    channel.write(text)
print(f"handoff_liberty: area {area:.0f} um2, pg_pins {', '.join(supplies)}, written to {output}")
