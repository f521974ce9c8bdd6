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


def read_header(dump, scope):
    """Variables under scope, as {(path, name): (code, msb, lsb)}."""
    stack = []
    variables = {}
    target = scope.split(".")
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and stack[: len(target)] == target:
            code = words[3]
            name = words[4]
            msb = lsb = 0
            if words[5] != "$end":
                bounds = words[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            path = ".".join(stack[len(target):])
            variables[(path, name)] = (code, msb, lsb)
        elif words[0] == "$enddefinitions":
            return variables
    fail("the dump has no $enddefinitions")


def pair_flops(flops, variables):
    """Map each flop to (code, position from the right of the dumped value).

    Synthesis keeps every register under its RTL name, with the cell type appended.
    """
    pairs = {}
    for flop in flops:
        base = re.sub(r"\$_\w+_$", "", flop)
        path, _, leaf = base.rpartition(".")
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


def count(dump, pairs, windows):
    watched = {}
    for code, position in pairs.values():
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
    if len(sys.argv) != 6:
        fail("usage: register_activity.py DUMP LOG NETLIST SCOPE OUTPUT")
    dump_name, log_name, netlist_name, scope, output_name = sys.argv[1:]
    windows = read_windows(log_name)
    flops = read_flops(netlist_name)
    with open(dump_name) as dump:
        variables = read_header(dump, scope)
        if not variables:
            fail(f"the dump has no scope {scope}")
        pairs = pair_flops(flops, variables)
        if not pairs:
            fail("no flop of the netlist pairs with a signal of the dump")
        toggles, high = count(dump, pairs, windows)

    with open(output_name, "w") as output:
        for name, start, end in windows:
            output.write(f"window {name} {start} {end}\n")
        for flop, key in sorted(pairs.items()):
            figures = " ".join(f"{toggles[key][index]} {high[key][index]}" for index in range(len(windows)))
            output.write(f"flop {flop} {figures}\n")
    print(f"register activity: {len(pairs)} of {len(flops)} flops paired with the dump")


if __name__ == "__main__":
    main()
