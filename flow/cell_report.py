#!/usr/bin/env python3
# ============================================================================
# cell_report.py : cell counts of a mapped netlist
# ============================================================================

import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")

masters = collections.Counter()
for line in Path(sys.argv[1]).read_text().splitlines():
    if match := INSTANCE.match(line):
        masters[match[1]] += 1

cells = {name: count for name, count in masters.items() if "_ASAP7_" in name}
blocks = {name: count for name, count in masters.items() if "_ASAP7_" not in name}


def total(pattern):
    return sum(count for name, count in cells.items() if re.match(pattern, name))


every = sum(cells.values())
buffers = total(r"(BUF|HB)")
ties = total(r"TIE")
flops = total(r"(DFF|SDF)")
reset_flops = total(r"DFFASR")
gates = total(r"ICG")
slvt = sum(count for name, count in cells.items() if name.endswith("_SL"))

# summary
rows = [
    ("cells", every),
    ("logic cells (buffers and ties aside)", every - buffers - ties),
    ("flops", flops),
    ("  of them asynchronous reset", reset_flops),
    ("clock gates", gates),
    ("buffers", buffers),
    ("ties", ties),
    ("SLVT cells", slvt),
    ("SLVT share %", f"{100.0 * slvt / every:.1f}" if every else "0.0"),
]
rows += [(f"block {name}", count) for name, count in sorted(blocks.items())]
for label, value in rows:
    print(f"{label:40s} {value}")
