#!/usr/bin/env python3
"""Floorplan and scan check"""

import os
import re
import sys

# Run under OpenROAD's Python, which has the database reader
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", *sys.argv])

UTILIZATION_BAND = (52.0, 56.0)
ASPECT_BAND = (1.45, 1.55)
CHAIN_LIMIT = 700
CHAINS = 32
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}}
ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]

failures = 0


def item(ok, text):
    global failures
    print(f"{'ok  ' if ok else 'FAIL'} {text}")
    if not ok:
        failures += 1


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def area(inst, units):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / units / units


def settings():
    values = {}
    with open("flow/settings.tcl") as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def pin_box(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def main():
    if len(sys.argv) < 2:
        print("usage: check_floorplan.py PLACED.odb [FLOORPLAN.odb]")
        return 2
    placed_path = sys.argv[1]
    floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(placed_path), "scan.odb")
    flow = settings()
    halo = float(flow["macro_halo"])

    print(f"reading {placed_path}")
    block = read(placed_path)
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()

    # Utilization before placement, with scan flops and taps
    print(f"reading {floorplan_path}")
    floorplan = read(floorplan_path)
    fp_core = floorplan.getCoreArea()
    fp_units = floorplan.getDbUnitsPerMicron()
    used = sum(area(inst, fp_units) for inst in floorplan.getInsts())
    utilization = 100.0 * used / (fp_core.dx() / fp_units * fp_core.dy() / fp_units)
    low, high = UTILIZATION_BAND
    item(low <= utilization <= high, f"utilization {utilization:.1f}% before placement (band {low} to {high}%)")

    aspect = core.dy() / core.dx()
    item(ASPECT_BAND[0] <= aspect <= ASPECT_BAND[1], f"core aspect {aspect:.3f} (band {ASPECT_BAND[0]} to {ASPECT_BAND[1]})")

    # Macros inside the core, apart, on the grid and upright
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    item(len(macros) >= 10, f"{len(macros)} macros")
    boxes = []
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        inside = core.xMin() <= box.xMin() and core.yMin() <= box.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
        item(inside, f"{name} inside the core")
        item(inst.getOrient() in ("R0", "MY"), f"{name} orientation {inst.getOrient()}")
        on_grid = (box.xMin() - core.xMin()) % 54 == 0 and (box.yMin() - core.yMin()) % 270 == 0
        item(on_grid, f"{name} on the site and row grid")
        for other_name, other in boxes:
            if box.xMin() < other.xMax() and other.xMin() < box.xMax() and box.yMin() < other.yMax() and other.yMin() < box.yMax():
                item(False, f"{name} overlaps {other_name}")
        boxes.append((name, box))

    # Keep-outs: no row within the halo, and a sparse channel at the pins
    margin = round(halo * units) - 1
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for inst in macros:
        box = inst.getBBox()
        crossed = []
        for row in block.getRows():
            row_box = row.getBBox()
            if row_box.xMin() < box.xMax() + margin and box.xMin() - margin < row_box.xMax() and row_box.yMin() < box.yMax() + margin and box.yMin() - margin < row_box.yMax():
                crossed.append(row.getName())
        item(not crossed, f"{inst.getName()} keep-out of {halo} um free of rows")
        pin_x = box.xMin() if inst.getOrient() == "R0" else box.xMax()
        channel = any(abs(blockage.xMax() - pin_x) <= 1 or abs(blockage.xMin() - pin_x) <= 1 for blockage in blockages if blockage.yMin() <= box.yMin() and blockage.yMax() >= box.yMax())
        item(channel, f"{inst.getName()} pin channel kept free")

    # Pins on their edges and layers
    height = die.dy()
    width = die.dx()
    signal_pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signal_pins:
        name = bterm.getName()
        box = pin_box(bterm)
        if box is None:
            item(False, f"pin {name} is not placed")
            continue
        layer = box.getTechLayer().getName()
        centre_x = (box.xMin() + box.xMax()) // 2
        centre_y = (box.yMin() + box.yMax()) // 2
        if box.xMin() <= die.xMin():
            edge = "west"
        elif box.xMax() >= die.xMax():
            edge = "east"
        elif box.yMax() >= die.yMax():
            edge = "north"
        else:
            edge = "south"
        prefix = name.split("_")[0]
        wanted = {"site": "west", "result": "west", "link": "east"}.get(prefix, "north")
        ok = edge == wanted and layer in EDGE_LAYERS.get(edge, set())
        if ok and prefix == "result":
            ok = centre_y < 0.3 * height
        if ok and prefix == "site":
            ok = 0.25 * height < centre_y < 0.85 * height
        if ok and prefix == "clk":
            ok = abs(centre_x - width / 2) < 0.05 * width
        if ok and prefix == "link":
            bit = int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0
            per_port = {"data": 64, "class": 6, "tag": 5}.get(name.split("_")[2].split("[")[0], 1)
            port = bit // per_port
            top = height * (1 - port / 8)
            bottom = height * (1 - (port + 1) / 8)
            ok = bottom <= centre_y <= top
        if not ok:
            item(False, f"pin {name} on the {edge} edge, {layer}")
    item(True, f"{len(signal_pins)} pins checked against their edges and layers")

    # Scan flops swapped and chains within their limit
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    item(not plain, f"no plain flops left ({len(plain)} found)")
    for chain in range(CHAINS):
        length, last, clocks = trace_chain(block, chain)
        ends_well = last is None or not re.search(r"stage1(\[\d+\])?($|\$)", last)
        item(0 < length <= CHAIN_LIMIT and ends_well and len(clocks) == 1,
             f"chain {chain}: {length} flops, clocks {sorted(clocks)}, last {last}")

    # Routing layers in the flow and in the layout
    used_layers = [flow["min_routing_layer"], flow["max_routing_layer"], flow["min_clock_routing_layer"]]
    item(all(layer in ROUTING_LAYERS for layer in used_layers) and flow["max_routing_layer"] == "M7",
         f"routing layers {flow['min_routing_layer']} to {flow['max_routing_layer']} in the flow")
    high_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer and layer.getName() not in ROUTING_LAYERS and layer.getType() == "ROUTING":
                    high_layers.add(layer.getName())
    item(not high_layers, f"power grid within M1 to M7 (above: {sorted(high_layers)})")

    print("PASS" if failures == 0 else f"FAIL ({failures} items)")
    return 0 if failures == 0 else 1


def clock_source(iterm):
    """Follow a clock pin back through buffers, inverters and gates to its port."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def trace_chain(block, chain):
    """Walk chain k from scan_in[k] through SI and QN to scan_out[k]."""
    start = block.findBTerm(f"scan_in[{chain}]")
    net = start.getNet() if start else None
    length = 0
    last = None
    clocks = set()
    seen = set()
    while net is not None and length <= 10 * CHAIN_LIMIT:
        following = None
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() not in seen:
                following = iterm.getInst()
                break
        if following is None:
            break
        seen.add(following.getName())
        length += 1
        last = following.getName()
        clocks.add(clock_source(following.findITerm("CLK")))
        net = following.findITerm("QN").getNet()
    end = block.findBTerm(f"scan_out[{chain}]")
    if end is None or end.getNet() is None or (net is not None and end.getNet().getName() != net.getName()):
        return -1, last, clocks
    return length, last, clocks


if __name__ == "__main__":
    sys.exit(main())
