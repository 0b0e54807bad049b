# ============================================================================
# power_sources.py : bump feed points into the top's sign-off file
# ============================================================================

import argparse

import config_block

BEGIN = "# --- feed points, written by flow/power_sources.py from the power-grid stage ---"
END = "# --- end of feed points ---"


def block_text(points_file):
    points = {}
    with open(points_file) as source:
        for line in source:
            net, layer, x, y = line.split()
            points.setdefault(net, []).append('["%s", %s, %s]' % (layer, x, y))
    lines = []
    for net in sorted(points):
        lines.append("sources.%s = [" % net)
        lines.extend("  %s," % point for point in points[net])
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true")
    options = parser.parse_args()

    config_block.update(options.config, BEGIN, END, block_text(options.points), options.check,
                        "power_sources", options.points)


if __name__ == "__main__":
    main()
