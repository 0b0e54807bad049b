# ============================================================================
# config_block.py : generated block inside a sign-off file
# ============================================================================

import sys


def update(config, begin, end, body, check, label, source_name):
    """Replaces the lines between begin and end, or with check compares them."""
    with open(config) as source:
        text = source.read()
    if begin not in text or end not in text:
        sys.exit("%s: %s has no generated block" % (label, config))
    head, rest = text.split(begin, 1)
    tail = rest.split(end, 1)[1].lstrip("\n")
    updated = head + begin + "\n" + body + end + "\n" + tail

    if check:
        if updated != text:
            sys.exit("%s: the block in %s differs from %s" % (label, config, source_name))
        print("%s: %s matches %s" % (label, config, source_name))
        return
    with open(config, "w") as target:
        target.write(updated)
