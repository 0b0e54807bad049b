#!/usr/bin/env python3
# ============================================================================
# stamp.py : content hash of a stage's inputs
# ============================================================================

import argparse
import hashlib
import json
import os
import sys
from pathlib import Path

# Digests are cached by size and date, so unchanged kit files are read once.
CACHE = Path("build/.stamp_cache.json")


def file_digest(path, cache):
    status = path.stat()
    key = str(path)
    mark = [status.st_size, status.st_mtime_ns]
    known = cache.get(key)
    if known and known[0] == mark:
        return known[1]
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    cache[key] = [mark, digest.hexdigest()]
    return cache[key][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    args = parser.parse_args()

    try:
        cache = json.loads(CACHE.read_text())
    except (OSError, ValueError):
        cache = {}

    lines = []
    for name in sorted(set(args.files)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        lines.append(f"{file_digest(path, cache)}  {name}")
    lines += [f"setting  {item}" for item in args.settings]
    text = "\n".join(lines) + "\n"

    CACHE.parent.mkdir(parents=True, exist_ok=True)
    scratch = CACHE.with_suffix(f".{os.getpid()}")
    scratch.write_text(json.dumps(cache))
    scratch.replace(CACHE)

    # The stamp keeps its date while the content is unchanged, so make redoes
    # a stage only when an input's content changes, not its date.
    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
