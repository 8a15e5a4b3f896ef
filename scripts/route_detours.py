#!/usr/bin/env python3
import re
import sys

# PARSE
# Pin positions are the cells' origins, so a macro pin counts at the
# macro's corner. The excess is length over 1.2 x HPWL + 20 um.
origins = {}
nets = []
section = None
net = None
for line in open(sys.argv[1]):
    text = line.strip()
    if text.startswith("COMPONENTS"):
        section = "components"
    elif text.startswith("NETS"):
        section = "nets"
    elif text.startswith("END "):
        section = None
    elif section == "components" and text.startswith("- "):
        match = re.match(r"- (\S+) \S+ .*\( (-?\d+) (-?\d+) \)", text)
        if match:
            origins[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    elif section == "nets":
        if text.startswith("- "):
            net = {"name": text.split()[1], "cells": [], "length": 0}
            nets.append(net)
        if net is None:
            continue
        routed = re.split(r"\+ ROUTED|\bNEW\b", text)
        for pin in re.findall(r"\( (\S+) (\S+) \)", routed[0]):
            if not re.match(r"-?\d+$|\*$", pin[0]):
                net["cells"].append(pin[0].replace("\\", ""))
        for segment in routed[1:]:
            previous = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                net["length"] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point

# SUMMARY
rows = []
for net in nets:
    points = [origins[cell] for cell in net["cells"] if cell in origins]
    if len(points) < 2:
        continue
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000
    length = net["length"] / 1000
    rows.append((length - 1.2 * hpwl - 20, length, hpwl, net["name"]))
if not rows:
    sys.exit("no routed nets found")
rows.sort(reverse=True)
total = sum(row[1] for row in rows)
excess = sum(row[0] for row in rows if row[0] > 0)
print(f"{len(rows)} nets, {total:.0f} um routed, {excess:.0f} um over 1.2 x HPWL + 20 um")
for bound in (200, 500, 1000):
    print(f"excess over {bound} um: {sum(1 for row in rows if row[0] > bound)} nets")
for row in rows[:10]:
    print(f"{row[3]}: {row[1]:.0f} um routed, pin box {row[2]:.0f} um")
