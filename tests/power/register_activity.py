#!/usr/bin/env python3

import re
import sys

FLOP_CELL = re.compile(r"^\s*(?:SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+\s+(\\\S+|\S+)")
LEAF = re.compile(r"^([A-Za-z_][\w$]*)((?:\[\d+\])*)$")
FIGURE = re.compile(r"^FIGURE (\w+) (\d+)$")


def fail(message):
    print(f"register activity: {message}", file=sys.stderr)
    sys.exit(1)


def read_windows(log_name):
    figures = {}
    with open(log_name) as log:
        for line in log:
            match = FIGURE.match(line.strip())
            if match:
                figures[match.group(1)] = int(match.group(2))
    windows = []
    for name in ("workload", "idle"):
        start = figures.get(f"{name}_start_ns")
        end = figures.get(f"{name}_end_ns")
        if start is None or end is None or end <= start:
            fail(f"no {name} window in {log_name}")
        windows.append((name, start * 1000, end * 1000))
    return windows


def read_flops(netlist_name):
    flops = []
    with open(netlist_name) as netlist:
        for line in netlist:
            match = FLOP_CELL.match(line)
            if match:
                flops.append(match.group(1).lstrip("\\"))
    if not flops:
        fail(f"no flops in {netlist_name}")
    return flops


def read_header(dump):
    """Every variable of the dump, as {(scope path, name): (code, msb, lsb)}."""
    stack = []
    variables = {}
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            code = words[3]
            name = words[4]
            msb = lsb = 0
            if words[5] != "$end":
                bounds = words[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            variables[(".".join(stack), name)] = (code, msb, lsb)
        elif words[0] == "$enddefinitions":
            return variables
    fail("the dump has no $enddefinitions")


def pair_flops(flops, variables, scope):
    """Map each flop to (code, position from the right of the dumped value).

    Synthesis keeps every register under its RTL name, with the cell type appended.
    """
    pairs = {}
    for flop in flops:
        base = re.sub(r"\$_\w+_$", "", flop)
        path, _, leaf = base.rpartition(".")
        path = f"{scope}.{path}" if path else scope
        match = LEAF.match(leaf)
        if not match:
            continue
        name = match.group(1)
        indices = [int(index) for index in re.findall(r"\d+", match.group(2))]
        found = None
        if not indices and (path, name) in variables:
            found = (variables[(path, name)], None)
        elif len(indices) == 1 and (path, name) in variables:
            found = (variables[(path, name)], indices[0])
        elif len(indices) == 2 and (path, f"{name}[{indices[0]}]") in variables:
            found = (variables[(path, f"{name}[{indices[0]}]")], indices[1])
        if found is None:
            continue
        (code, msb, lsb), bit = found
        if bit is None:
            if msb != lsb:
                continue
            position = 0
        elif msb >= lsb and lsb <= bit <= msb:
            position = bit - lsb
        elif msb < lsb and msb <= bit <= lsb:
            position = lsb - bit
        else:
            continue
        pairs[flop] = (code, position)
    return pairs


def overlap(first, last, start, end):
    return max(0, min(last, end) - max(first, start))


def count(dump, keys, windows):
    watched = {}
    for code, position in keys:
        watched.setdefault(code, set()).add(position)
    value = {code: 0 for code in watched}
    since = {code: {position: 0 for position in positions} for code, positions in watched.items()}
    toggles = {(code, position): [0] * len(windows) for code, positions in watched.items() for position in positions}
    high = {(code, position): [0] * len(windows) for code, positions in watched.items() for position in positions}
    time = 0

    def change(code, new):
        old = value[code]
        flipped = old ^ new
        if not flipped:
            return
        for position in watched[code]:
            if flipped >> position & 1:
                key = (code, position)
                if old >> position & 1:
                    for index, (_, start, end) in enumerate(windows):
                        high[key][index] += overlap(since[code][position], time, start, end)
                for index, (_, start, end) in enumerate(windows):
                    if start < time <= end:
                        toggles[key][index] += 1
                since[code][position] = time
        value[code] = new

    for line in dump:
        head = line[:1]
        if head == "#":
            time = int(line[1:])
        elif head == "b":
            bits, code = line[1:].split()
            if code in watched:
                change(code, int(bits.replace("x", "0").replace("z", "0"), 2))
        elif head in "01xz" and head:
            code = line[1:].strip()
            if code in watched:
                change(code, 1 if head == "1" else 0)

    for code, positions in watched.items():
        for position in positions:
            if value[code] >> position & 1:
                for index, (_, start, end) in enumerate(windows):
                    high[(code, position)][index] += overlap(since[code][position], end, start, end)
    return toggles, high


def main():
    if len(sys.argv) < 5:
        fail("usage: register_activity.py DUMP LOG OUTPUT LEVEL... with LEVEL as PREFIX=SCOPE=NETLIST")
    dump_name, log_name, output_name = sys.argv[1:4]
    levels = []
    for argument in sys.argv[4:]:
        fields = argument.split("=")
        if len(fields) != 3:
            fail(f"a level is PREFIX=SCOPE=NETLIST, not {argument}")
        levels.append(fields)
    windows = read_windows(log_name)

    netlists = {}
    for _, _, netlist_name in levels:
        if netlist_name not in netlists:
            netlists[netlist_name] = read_flops(netlist_name)

    with open(dump_name) as dump:
        variables = read_header(dump)
        scopes = {path for path, _ in variables}
        # Each level is named in the output by the instance path that the flat netlist gives its cells.
        pairs = {}
        counts = []
        for prefix, scope, netlist_name in levels:
            if scope not in scopes:
                fail(f"the dump has no scope {scope}")
            flops = netlists[netlist_name]
            level_pairs = pair_flops(flops, variables, scope)
            for flop, key in level_pairs.items():
                pairs[prefix + flop] = key
            counts.append((prefix.rstrip("/") or "top", len(level_pairs), len(flops)))
        if not pairs:
            fail("no flop of the netlists pairs with a signal of the dump")
        toggles, high = count(dump, set(pairs.values()), windows)

    with open(output_name, "w") as output:
        for name, start, end in windows:
            output.write(f"window {name} {start} {end}\n")
        for level, paired, flops in counts:
            output.write(f"level {level} {paired} {flops}\n")
        for flop, key in sorted(pairs.items()):
            figures = " ".join(f"{toggles[key][index]} {high[key][index]}" for index in range(len(windows)))
            output.write(f"flop {flop} {figures}\n")
    for level, paired, flops in counts:
        print(f"register activity: {level}, {paired} of {flops} flops paired with the dump")


if __name__ == "__main__":
    main()
