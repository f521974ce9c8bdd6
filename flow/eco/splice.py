"""Splice the touched nets' new wiring into the patched DEF, and count wire and vias by layer.

usage: splice.py PATCHED_DEF ROUTED_DEF TOUCHED_LIST BASE_DEF OUT_DEF OUT_TABLE

Every other line of the patched DEF is kept as it is. The table gives, for the touched nets, the wire length in um
and the via count by layer in the base and after the change.
"""
import collections
import re
import sys


def net_entries(path, names):
    """The NETS entries of the named nets, each as its lines."""
    entries = {}
    name = None
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                lines = []
            if name is None:
                continue
            lines.append(line)
            if line.rstrip().endswith(";"):
                if name in names:
                    entries[name] = lines
                name = None
    return entries


def usage(lines, units):
    """Wire length in um and vias by layer of one net's routing."""
    counts = collections.Counter()
    for line in lines:
        match = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)", line)
        if not match:
            continue
        layer, rest = match.groups()
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
        if len(points) >= 2:
            (x1, y1), (x2, y2) = points[0], points[1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            counts[layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
        via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", rest.strip())
        if via and via.group(1) != "RECT":
            counts[via.group(1)] += 1
    return counts


def main():
    patched, routed, touched, base, out_def, out_table = sys.argv[1:7]
    names = set(open(touched).read().split())
    new = net_entries(routed, names)
    missing = names - set(new)
    if missing:
        sys.exit("splice: the routed DEF lacks %s" % " ".join(sorted(missing)))
    # a net left with one pin, such as an inverter whose register moved to a spare, keeps no wiring
    unrouted = [name for name, lines in new.items()
                if not any("ROUTED" in line for line in lines) and len(re.findall(r"\( \S+ \S+ \)", "".join(lines))) > 1]
    if unrouted:
        sys.exit("splice: no wiring for %s" % " ".join(sorted(unrouted)))

    replaced = set()
    with open(patched) as source, open(out_def, "w") as target:
        inside = False
        skipping = False
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and not skipping:
                match = re.match(r"\s*- (\S+)", line)
                if match and match.group(1) in names:
                    target.writelines(new[match.group(1)])
                    replaced.add(match.group(1))
                    skipping = not line.rstrip().endswith(";")
                    continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            target.write(line)
    if replaced != names:
        sys.exit("splice: the patched DEF lacks %s" % " ".join(sorted(names - replaced)))

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(patched).read(4096)).group(1))
    before = collections.Counter()
    for lines in net_entries(base, names).values():
        before.update(usage(lines, units))
    after = collections.Counter()
    for lines in new.values():
        after.update(usage(lines, units))
    with open(out_table, "w") as table:
        table.write("layer\tbase\tchange\n")
        for layer in sorted(set(before) | set(after), key=lambda name: (not name.startswith("M"), name)):
            table.write("%s\t%g\t%g\n" % (layer, round(before[layer], 3), round(after[layer], 3)))
    print("spliced %d nets into %s" % (len(replaced), out_def))


main()
