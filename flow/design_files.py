#!/usr/bin/env python3
# ============================================================================
# design_files.py : RTL sources of one level for synthesis
# ============================================================================

import json
import sys
from pathlib import Path

MACRO_MODELS = {"fakeregfile_64x64.sv"}

level = sys.argv[1]
design = Path("design.json") if level == "wpq_top" else Path(f"designs/{level}.json")

# design files when written, else every source under rtl/
if design.is_file():
    files = json.loads(design.read_text())["files"]
else:
    every = sorted(str(path) for path in Path("rtl").rglob("*.sv"))
    files = [name for name in every if name.endswith("_pkg.sv")] + [name for name in every if not name.endswith("_pkg.sv")]

# macros are black boxes from their Liberty
print(" ".join(name for name in files if Path(name).name not in MACRO_MODELS))
