# ============================================================================
# macro_mw.py : macro power that sign-off adds, from configurations
# ============================================================================
import sys
import tomllib
from pathlib import Path


def tables(path, seen):
    if path in seen:
        return
    seen.add(path)
    with open(path, "rb") as source:
        config = tomllib.load(source)
    include = config.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        yield from tables(Path(name), seen)
    yield path, config.get("power", {}).get("macro_mw", {})


def main(paths):
    powers = {}
    seen = set()
    for path in paths:
        for source, table in tables(Path(path), seen):
            for master, milliwatts in table.items():
                if powers.get(master, milliwatts) != milliwatts:
                    sys.exit(f"macro_mw: {master} is {powers[master]} and {milliwatts} mW ({source})")
                powers[master] = milliwatts
    print(" ".join(f"{master} {milliwatts}" for master, milliwatts in sorted(powers.items())))


if __name__ == "__main__":
    main(sys.argv[1:])
