#!/usr/bin/env python3
"""Engine LEF for chip integration: write_abstract_lef's signal pins, M8 and M9 supply pins, M1 to M7 obstructed."""
import argparse
import re
import sys
from collections import defaultdict

OBSTRUCTED = [f"M{layer}" for layer in range(1, 8)]
SUPPLY_LAYERS = ("M8", "M9")
USE = {"POWER": "POWER", "GROUND": "GROUND"}

parser = argparse.ArgumentParser()
parser.add_argument("raw", help="LEF from write_abstract_lef")
parser.add_argument("shapes", help="supply shapes: net, type, layer and box in microns, one a line")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.raw).read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.MULTILINE | re.DOTALL)
if not macro:
    sys.exit(f"abstract: no MACRO in {args.raw}")
name, body = macro.group(1), macro.group(2)

# Supply straps from the database
supplies = defaultdict(lambda: defaultdict(list))
kinds = {}
for line in open(args.shapes):
    fields = line.split()
    if len(fields) != 7:
        sys.exit(f"abstract: unreadable supply shape '{line.strip()}'")
    net, kind, layer = fields[:3]
    supplies[net][layer].append(tuple(float(value) for value in fields[3:]))
    kinds[net] = kind
for net in ("VDD", "VSS"):
    missing = [layer for layer in SUPPLY_LAYERS if not supplies[net][layer]]
    if missing:
        sys.exit(f"abstract: {net} has no shapes on {', '.join(missing)}")

# Header, signal pins and obstructions of the raw abstract
pins = re.findall(r"^  PIN (\S+)\n.*?^  END \1\n", body, re.MULTILINE | re.DOTALL)
blocks = {pin: re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", body,
                         re.MULTILINE | re.DOTALL).group(0) for pin in pins}
header = body[:body.index("  PIN ")]
signals = [blocks[pin] for pin in pins if "USE SIGNAL" in blocks[pin] or "USE CLOCK" in blocks[pin]]
dropped = [pin for pin in pins if pin not in supplies and blocks[pin] not in signals]
if dropped:
    sys.exit(f"abstract: pins of unknown use {', '.join(dropped)}")
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.MULTILINE | re.DOTALL)
if not obstruction:
    sys.exit("abstract: no OBS in the raw abstract")
obstructed = {}
for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", obstruction.group(1)):
    obstructed[layer] = rects
missing = [layer for layer in OBSTRUCTED if layer not in obstructed]
if missing:
    sys.exit(f"abstract: no obstruction on {', '.join(missing)}")

# Supply pins rewritten from the straps. write_abstract_lef gives them on
# every layer of the grid's pins and with edge slivers, but the chip
# connects only at M8 and M9, and M1 to M7 are obstructed anyway.
supply_pins = []
for net in sorted(supplies):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {USE[kinds[net]]} ;", "    PORT"]
    for layer in SUPPLY_LAYERS:
        lines.append(f"      LAYER {layer} ;")
        for box in sorted(set(supplies[net][layer])):
            lines.append("        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box))
    lines += ["    END", f"  END {net}", ""]
    supply_pins.append("\n".join(lines))

lines = ["  OBS"]
for layer in OBSTRUCTED:
    lines.append(f"    LAYER {layer} ;")
    lines.append(obstructed[layer].rstrip("\n"))
lines += ["  END", ""]

output = (text[:macro.start()] + f"MACRO {name}\n" + header + "".join(signals) + "".join(supply_pins)
          + "\n".join(lines) + f"END {name}\n" + text[macro.end():])
open(args.output, "w").write(output)
print(f"abstract: {len(signals)} signal pins, supply pins "
      + ", ".join(f"{net} {sum(len(boxes) for boxes in supplies[net].values())} shapes" for net in sorted(supplies))
      + f", obstructions on {OBSTRUCTED[0]}-{OBSTRUCTED[-1]}")
