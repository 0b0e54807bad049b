# ============================================================================
# power_sources.py : bump feed points into the top's sign-off file
# ============================================================================

import argparse
import sys

BEGIN = "# --- feed points, written by flow/power_sources.py from the power-grid stage ---"
END = "# --- end of feed points ---"


def block_text(points_file):
    points = {}
    with open(points_file) as source:
        for line in source:
            net, layer, x, y = line.split()
            points.setdefault(net, []).append('["%s", %s, %s]' % (layer, x, y))
    lines = [BEGIN]
    for net in sorted(points):
        lines.append("sources.%s = [" % net)
        lines.extend("  %s," % point for point in points[net])
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true")
    options = parser.parse_args()

    with open(options.config) as source:
        text = source.read()
    if BEGIN not in text or END not in text:
        sys.exit("power_sources: %s has no feed-point block" % options.config)
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1].lstrip("\n")
    updated = head + block_text(options.points) + tail

    if options.check:
        if updated != text:
            sys.exit("power_sources: the feed points in %s differ from %s" % (options.config, options.points))
        print("power_sources: %s matches %s" % (options.config, options.points))
        return
    with open(options.config, "w") as target:
        target.write(updated)


if __name__ == "__main__":
    main()
