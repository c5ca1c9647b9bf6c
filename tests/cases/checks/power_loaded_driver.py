#!/usr/bin/env python3
"""Add a driver with two loads and no parasitics to a power run's STA log."""
import re
import sys

DRIVER = "u_parser/u_apply_gate/u_icg/GCLK"

text = open(sys.argv[1]).read()
match = re.search(r"Found (\d+) unannotated drivers\.\n", text)
if not match:
    sys.exit(f"{sys.argv[1]}: no parasitic annotation report")
count = int(match.group(1)) + 1
text = text[:match.start()] + f"Found {count} unannotated drivers.\n {DRIVER}\n" + text[match.end():]
text += f"power: unannotated driver {DRIVER} loads 2\n"
open(sys.argv[2], "w").write(text)
