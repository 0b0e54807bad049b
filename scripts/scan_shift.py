#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains traced and shifted in the flat netlist
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 12
WINDOW = 64
MARKERS = (5, 13, 30, 47)

failures = []


def fail(message):
    failures.append(message)
    print("FAIL scan-shift: %s" % message)


def give_up(message):
    print("FAIL scan-shift: %s" % message)
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def bits(expression, widths):
    """Net bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in split_concat(expression[1:-1]) for bit in bits(part, widths)]
    if expression == "":
        return []
    name = plain(expression)
    if name in widths and widths[name] > 1 and not expression.startswith("\\"):
        return ["%s[%d]" % (name, index) for index in reversed(range(widths[name]))]
    return [name]


def split_concat(text):
    parts = []
    current = ""
    escaped = False
    for char in text:
        if char == "\\":
            escaped = True
        elif char in " \n" and escaped:
            escaped = False
        elif char == "," and not escaped:
            parts.append(current)
            current = ""
            continue
        current += char
    parts.append(current)
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}


def read_netlist(text, modules):
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        module = Module(match.group(1))
        body = match.group(2)
        for direction, msb, lsb, name in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
            width = int(msb) - int(lsb) + 1 if msb else 1
            module.widths[plain(name)] = width
            if direction != "wire":
                for index in range(width):
                    module.ports["%s[%d]" % (plain(name), index) if msb else plain(name)] = direction
        for statement in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            kind, name, connections = statement.groups()
            if kind in ("input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\n)*?)\)\s*(?:,|$)", connections, re.S):
                pins[pin] = expression
            module.instances[plain(name)] = (kind, pins)
        for target, source in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", body, re.M):
            module.aliases.setdefault(plain(source), []).append(plain(target))
        modules[module.name] = module


def cell_directions(text):
    directions = {}
    for name, header in re.findall(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        directions[name] = dict((pin, direction) for direction, pin in re.findall(r"(input|output)\s+(?:wire|logic)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header))
    return directions


def index_loads(module, modules, directions):
    for name, (kind, pins) in module.instances.items():
        for pin, expression in pins.items():
            if kind in modules:
                child = modules[kind]
                width = child.widths.get(pin, 1)
                nets = bits(expression, module.widths)
                for position, net in enumerate(nets):
                    child_pin = "%s[%d]" % (pin, width - 1 - position) if width > 1 else pin
                    if child.ports.get(child_pin) == "input":
                        module.loads.setdefault(net, []).append((name, child_pin))
            elif directions.get(kind, {}).get(pin) == "input":
                for net in bits(expression, module.widths):
                    module.loads.setdefault(net, []).append((name, pin))


def pin_net(module, instance, pin):
    kind, pins = module.instances[instance]
    base, _, index = pin.partition("[")
    nets = bits(pins.get(base, ""), module.widths)
    if not index:
        return nets[0] if nets else None
    width = len(nets)
    position = width - 1 - int(index[:-1])
    return nets[position] if 0 <= position < width else None


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
def next_link(module, modules, net, path):
    """Scan loads reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, parity = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if module.ports.get(current) == "output" and current.startswith("scan_out"):
            found.append(("port", current, parity))
        for alias in module.aliases.get(current, []):
            frontier.append((alias, parity))
        for instance, pin in module.loads.get(current, []):
            kind = module.instances[instance][0]
            if kind in modules:
                if pin.startswith("scan_in"):
                    found.append(("block", (instance, pin), parity))
            elif kind.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, parity))
            elif re.match(r"(BUF|HB)", kind) and pin == "A":
                frontier.append((pin_net(module, instance, "Y"), parity))
            elif re.match(r"(INV|CKINV)", kind) and pin == "A":
                frontier.append((pin_net(module, instance, "Y"), parity ^ 1))
    if len(found) != 1:
        what = ", ".join(str(entry[1]) for entry in found) or "nothing"
        raise ValueError("%s: net %s reaches %s" % (path.rstrip("/") or module.name, net, what))
    return found[0]


def trace(module, modules, start, path):
    """Flops from an input port net to a scan_out port, with the inversion parity."""
    flops = []
    parity = 0
    net = start
    for _ in range(1000000):
        kind, target, inversion = next_link(module, modules, net, path)
        parity ^= inversion
        if kind == "port":
            return flops, target, parity
        if kind == "flop":
            flops.append(path + target)
            parity ^= 1
            net = pin_net(module, target, "QN")
        else:
            instance, pin = target
            child = modules[module.instances[instance][0]]
            inner, out_pin, inner_parity = trace(child, modules, pin, path + instance + "/")
            flops += inner
            parity ^= inner_parity
            net = pin_net(module, instance, out_pin)
        if net is None:
            raise ValueError("%s: chain ends on an open output" % (path.rstrip("/") or module.name))
    raise ValueError("%s: chain does not end" % (path.rstrip("/") or module.name))


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if not line.startswith(" "):
            scan_in, scan_out, clock, count = line.split()
            current = chains.setdefault(scan_in, {"out": scan_out, "clock": clock, "count": int(count), "flops": []})
        else:
            current["flops"].append(line.strip().replace("\\", ""))
    return chains


# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
def pattern_bit(chain, cycle):
    background = (cycle >> 1) & 1
    marker = cycle in [position + chain for position in MARKERS]
    return background ^ int(marker)


def lags(response, chain, cycles):
    """Lags and parities at which the pattern window comes back."""
    sent = [pattern_bit(chain, cycle) for cycle in range(WINDOW)]
    returned = [line[CHAINS - 1 - chain] for line in response]
    found = []
    for lag in range(cycles - WINDOW + 1):
        window = returned[lag:lag + WINDOW]
        for parity in (0, 1):
            if all(window[i] == str(sent[i] ^ parity) for i in range(WINDOW)):
                found.append((lag, parity))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--chains", nargs="+", required=True, help="LEVEL=scan_chains.txt")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="wpq_top")
    options = parser.parse_args()
    started = time.time()
    out = Path(options.out)

    modules = {}
    for path in options.netlists:
        if not Path(path).is_file():
            give_up("%s is missing" % path)
        read_netlist(Path(path).read_text(), modules)
    directions = cell_directions(Path(options.cells).read_text())
    for module in modules.values():
        index_loads(module, modules, directions)
    if options.top not in modules:
        give_up("no module %s in the netlists" % options.top)

    lists = {}
    for entry in options.chains:
        level, path = entry.split("=")
        if not Path(path).is_file():
            give_up("%s is missing" % path)
        lists[level] = read_chains(path)

    # chains traced through the hierarchy
    top = modules[options.top]
    expected = {}
    for chain in range(CHAINS):
        scan_in = "scan_in[%d]" % chain
        try:
            flops, scan_out, parity = trace(top, modules, scan_in, "")
        except ValueError as error:
            fail("%s cannot be traced (%s)" % (scan_in, error))
            continue
        if scan_out != "scan_out[%d]" % chain:
            fail("%s leaves at %s" % (scan_in, scan_out))
        listed = None
        blocks = {flop.rpartition("/")[0] for flop in flops}
        if len(blocks) != 1:
            fail("%s runs through %d instances (%s)" % (scan_in, len(blocks), " ".join(sorted(blocks))))
            continue
        block = blocks.pop()
        level = top.instances[block][0] if block else options.top
        names = [flop.rpartition("/")[2] for flop in flops]
        for listed_in, listed_chain in lists.get(level, {}).items():
            if listed_chain["flops"] and listed_chain["flops"][0] == names[0]:
                listed = listed_chain
        if listed is None:
            fail("%s starts at %s, which begins no chain of %s" % (scan_in, flops[0] if flops else "no flop", level))
            continue
        if len(flops) != listed["count"] or names != listed["flops"]:
            first = next((i for i, (a, b) in enumerate(zip(names, listed["flops"])) if a != b), min(len(names), len(listed["flops"])))
            fail("%s traces %d flops in %s, the stitch list has %d (first difference at link %d)"
                 % (scan_in, len(flops), level, listed["count"], first))
        expected[chain] = (listed["count"], parity, level, block or options.top, listed["clock"])
        print("scan-shift: %-11s %-13s %-8s %5d flops traced, %s" % (
            scan_in, block or options.top, listed["clock"], len(flops), "inverting" if parity else "not inverting"))

    # shift the pattern through every chain
    longest = max([entry["count"] for chains in lists.values() for entry in chains.values()])
    cycles = longest + WINDOW + 8
    pattern = out / "pattern.mem"
    response = out / "response.txt"
    with open(pattern, "w") as text:
        for cycle in range(cycles):
            text.write("".join(str(pattern_bit(chain, cycle)) for chain in reversed(range(CHAINS))) + "\n")
    response.unlink(missing_ok=True)
    command = [options.simulator, "+cycles=%d" % cycles, "+pattern=%s" % pattern, "+response=%s" % response]
    try:
        simulated = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        give_up("simulation did not run (%s)" % error)
    (out / "simulation.log").write_text(simulated.stdout)
    if simulated.returncode != 0 or not response.is_file():
        give_up("simulation failed (exit %d), see %s" % (simulated.returncode, out / "simulation.log"))
    lines = response.read_text().split()
    if len(lines) != cycles:
        give_up("%d of %d response cycles written" % (len(lines), cycles))

    for chain in range(CHAINS):
        found = lags(lines, chain, cycles)
        if chain not in expected:
            seen = ", ".join("%d cycles%s" % (lag, " inverted" if inverted else "") for lag, inverted in found) or "never"
            fail("scan_in[%d] untraced, pattern returned %s" % (chain, seen))
            continue
        length, parity, level, block, clock = expected[chain]
        if found != [(length, parity)]:
            seen = ", ".join("%d cycles%s" % (lag, " inverted" if inverted else "") for lag, inverted in found) or "never"
            fail("scan_in[%d] through %s: pattern expected after %d cycles%s, returned %s"
                 % (chain, block, length, " inverted" if parity else "", seen))
        else:
            print("PASS scan-shift: scan_in[%d] -> scan_out[%d] through %s on %s, %d cycles%s"
                  % (chain, chain, block, clock, length, ", inverted" if parity else ""))

    print("scan-shift: %d cycles at 10 ns, %.1f s" % (cycles, time.time() - started))
    print("SCAN SHIFT %s" % ("FAIL: %d" % len(failures) if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
