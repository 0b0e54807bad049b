# ============================================================================
# eco_frozen_except.py : removed and moved cells into the ECO's frozen table
# ============================================================================

import argparse
import json

import config_block

BEGIN = "# --- removed and moved cells, written by flow/eco_frozen_except.py from the patch ---"
END = "# --- end of removed and moved cells ---"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("config")
    parser.add_argument("--moved", nargs="*", default=[], help="lists of resized cells that moved")
    parser.add_argument("--check", action="store_true")
    options = parser.parse_args()

    with open(options.patch) as source:
        names = set(json.load(source)["remove_cells"])
    # The moved lists hold the database's names, whose brackets are escaped
    # (g_entry\[0\]...); sign-off names the cells without the escapes, and a
    # TOML string takes no lone backslash.
    for path in options.moved:
        with open(path) as source:
            names.update(line.strip().replace("\\", "") for line in source if line.strip())
    body = "".join('  "%s",\n' % name for name in sorted(names))
    config_block.update(options.config, BEGIN, END, body, options.check, "eco_frozen_except", options.patch)


if __name__ == "__main__":
    main()
