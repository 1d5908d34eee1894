#!/usr/bin/env python3
# Clock wire layers and parasitics

import os
import re
import sys
from collections import defaultdict

if len(sys.argv) != 3:
    sys.exit("usage: clock_wire_rc.py ROUTED.def EXTRACTED.spef")
def_path, spef_path = sys.argv[1:]

# Read the routed clock nets and their length on each layer
print(f"reading {def_path}")
dbu = None
clock_nets = {}
in_nets = False
text = []
with open(def_path) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets:
            text.append(line)
            if line.rstrip().endswith(";"):
                net = " ".join(text)
                text = []
                if "+ USE CLOCK" not in net:
                    continue
                name = net.split()[1].replace("\\", "")
                lengths = defaultdict(float)
                for segment in re.split(r"\+ ROUTED|\bNEW\b", net)[1:]:
                    layer = segment.split()[0]
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
                    x = y = None
                    for point_x, point_y in points:
                        next_x = x if point_x == "*" else float(point_x)
                        next_y = y if point_y == "*" else float(point_y)
                        if x is not None:
                            lengths[layer] += abs(next_x - x) + abs(next_y - y)
                        x, y = next_x, next_y
                clock_nets[name] = lengths
if dbu is None or not clock_nets:
    sys.exit("FAIL: no units or no clock nets in the DEF")
print(f"{len(clock_nets)} clock nets")

# Read each clock net's extracted capacitance and resistance
print(f"reading {spef_path}")
names = {}
extracted = {}
section = None
current = None
with open(spef_path) as handle:
    for line in handle:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1].replace("\\", "")
                continue
            if line.strip():
                section = None
        if line.startswith("*D_NET"):
            fields = line.split()
            name = names.get(fields[1], fields[1].replace("\\", ""))
            current = name if name in clock_nets else None
            if current:
                extracted[current] = [float(fields[2]), 0.0]
            section = None
        elif current and line.startswith("*RES"):
            section = "res"
        elif current and line.startswith("*"):
            section = None
        elif current and section == "res":
            fields = line.split()
            if len(fields) == 4:
                extracted[current][1] += float(fields[3])
missing = sorted(set(clock_nets) - set(extracted))
if missing:
    sys.exit(f"FAIL: {len(missing)} clock nets have no parasitics, first {missing[0]}")

# Sum the routed length by layer, for the tree's inner nets and its leaf nets
# A leaf net reaches register or memory clock pins (clknet_leaf_*, memory_tap_*_net).
# The platform's layer values (kohm/um and fF/um) are those of the flow's estimates.
set_rc = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/setRC.tcl")
kit_rc = {}
with open(set_rc) as handle:
    for line in handle:
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            kit_rc[match[1]] = (1000 * float(match[2]), float(match[3]))
if not kit_rc:
    sys.exit(f"FAIL: no layer values in {set_rc}")
for kind in ("trunk", "leaf"):
    layer_length = defaultdict(float)
    cap = 0.0
    res = 0.0
    for name, lengths in clock_nets.items():
        leaf = "leaf" in name or (name.startswith("memory_tap_") and name.endswith("_net"))
        if leaf != (kind == "leaf"):
            continue
        for layer, value in lengths.items():
            layer_length[layer] += value / dbu
        cap += extracted[name][0]
        res += extracted[name][1]
    total = sum(layer_length.values())
    if total <= 0:
        sys.exit(f"FAIL: no routed {kind} nets")
    print(f"\n{kind} nets, routed clock wire by layer")
    print(f"{'layer':6} {'um':>10} {'share':>7}")
    for layer in sorted(layer_length):
        print(f"{layer:6} {layer_length[layer]:10.1f} {100 * layer_length[layer] / total:6.1f}%")
    kit_res = sum(kit_rc.get(layer, (0, 0))[0] * length for layer, length in layer_length.items()) / total
    kit_cap = sum(kit_rc.get(layer, (0, 0))[1] * length for layer, length in layer_length.items()) / total
    print(f"kit layer values by share: {kit_res:.1f} ohm/um, {kit_cap:.4f} fF/um")
    print(f"extracted per routed um:   {res / total:.1f} ohm/um (vias included), {1000 * cap / total:.4f} fF/um")
