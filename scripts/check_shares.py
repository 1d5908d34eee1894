#!/usr/bin/env python3
"""Hold-buffer, SLVT and utilization shares"""

import argparse
import os
import re
import shutil
import subprocess
import sys

# Run under OpenROAD's Python, which has the database reader
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", *sys.argv])

HOLD_SHARE_LIMIT = 8.0
SLVT_SHARE_LIMIT = 28.0
UTILIZATION_BAND = (53.0, 55.0)

# Buffers that repair hold: repair_timing -hold names its own hold1, hold2 and
# so on, and the skew_hold stage names the scan-in buffers it inserts
# hold_scan_in_1, hold_scan_in_2 and so on
HOLD_NAME = re.compile(r"^(hold\d+|hold_scan_in_\d+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")
DELAY_OR_BUFFER = re.compile(r"^(BUF|HB\d)")

failures = 0
failed_items = []


def item(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures += 1
        failed_items.append(text)


def read(path):
    if not os.path.isfile(path):
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def area(inst, units):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / units / units


def has_clock_tree(block):
    """A clock port that drives a buffer or inverter shows a built tree."""
    for name in ("clk_core", "clk_fab", "clk_link"):
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            continue
        for iterm in bterm.getNet().getITerms():
            if re.match(r"^(BUF|INV|CKINV|HB\d)", iterm.getInst().getMaster().getName()):
                return True
    return False


def hold_share(path, before_path):
    print(f"== hold buffers in {path}")
    database = read(path)
    if database is None:
        item(False, f"hold-buffer share: {path} is missing")
        return
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    if not has_clock_tree(block):
        item(False, "hold-buffer share: the database has no clock tree, so hold repair has not run on it")
        return

    cell_area = 0.0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and not PHYSICAL_ONLY.match(inst.getMaster().getName()):
            cell_area += area(inst, units)

    if before_path:
        print(f"method: cells in this database and not in {before_path}, that are buffers or delay cells")
        before = read(before_path)
        if before is None:
            item(False, f"hold-buffer share: {before_path} is missing")
            return
        earlier = {inst.getName() for inst in before.getChip().getBlock().getInsts()}
        hold = [inst for inst in block.getInsts()
                if inst.getName() not in earlier and DELAY_OR_BUFFER.match(inst.getMaster().getName())]
    else:
        print("method: cells named hold<N> (repair_timing -hold) or hold_scan_in_<N> (the skew_hold stage)")
        hold = [inst for inst in block.getInsts() if HOLD_NAME.match(inst.getName())]

    hold_area = sum(area(inst, units) for inst in hold)
    scan_in = sum(1 for inst in hold if inst.getName().startswith("hold_scan_in_"))
    print(f"  named hold<N> {len(hold) - scan_in}, named hold_scan_in_<N> {scan_in}")
    masters = {}
    for inst in hold:
        masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
    for name, count in sorted(masters.items(), key=lambda entry: -entry[1]):
        print(f"  {name:28s} {count:6d}")
    share = 100.0 * hold_area / cell_area if cell_area else 100.0
    print(f"hold buffers {len(hold)}, {hold_area:.1f} um2 of {cell_area:.1f} um2 of standard cells "
          "(taps, fill and decap excluded)")
    item(share < HOLD_SHARE_LIMIT, f"hold-buffer share {share:.2f}% (limit under {HOLD_SHARE_LIMIT:.0f}%)")


def slvt_share(path):
    print(f"== threshold voltages in {path}")
    database = read(path)
    if database is None:
        item(False, f"SLVT share: {path} is missing")
        return
    block = database.getChip().getBlock()
    counts = {"L": 0, "R": 0, "SL": 0}
    others = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock() or PHYSICAL_ONLY.match(name):
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if match:
            counts[match.group(1)] += 1
        else:
            others += 1
    total = sum(counts.values()) + others
    if total == 0:
        item(False, "SLVT share: the database has no standard cells")
        return
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"  {label:5s} {counts[flavour]:7d}  {100.0 * counts[flavour] / total:5.1f}%")
    print(f"instances counted {total} (macros, taps, fill and decap excluded)")
    share = 100.0 * counts["SL"] / total
    item(share <= SLVT_SHARE_LIMIT, f"SLVT share {share:.2f}% of instances (limit {SLVT_SHARE_LIMIT:.0f}%)")


def utilization(path):
    print(f"== utilization in {path}")
    database = read(path)
    if database is None:
        item(False, f"utilization: {path} is missing")
        return
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}
    cells = taps = macros = growth = 0.0
    plain_flops = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock():
            macros += area(inst, units)
        elif name.startswith("TAPCELL"):
            taps += area(inst, units)
        elif not PHYSICAL_ONLY.match(name):
            cells += area(inst, units)

            # Count a plain flop at the size of the scan flop that will replace it
            match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
            if match and f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" in masters:
                twin = masters[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"]
                growth += (twin.getWidth() * twin.getHeight() - inst.getMaster().getWidth() * inst.getMaster().getHeight()) / units / units
                plain_flops += 1
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units / units
    if core_area == 0 or taps == 0:
        item(False, "utilization: the database has no core or no taps, so it is not a floorplan")
        return
    print(f"  standard cells {cells:10.1f} um2")
    print(f"  scan growth    {growth:10.1f} um2 ({plain_flops} plain flops counted as scan flops)")
    print(f"  taps           {taps:10.1f} um2")
    print(f"  macros         {macros:10.1f} um2")
    print(f"  core           {core_area:10.1f} um2 ({core.dx() / units:.2f} x {core.dy() / units:.2f} um)")
    share = 100.0 * (cells + growth + taps + macros) / core_area
    low, high = UTILIZATION_BAND
    item(low <= share <= high, f"utilization {share:.2f}% (target 54%, accepted {low:.0f}% to {high:.0f}%)")


def plant(source, target, kind):
    """Write a copy of a database with one share pushed past its limit."""
    database = read(source)
    if database is None:
        print(f"FAIL: {source} is missing")
        sys.exit(1)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    library_masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not PHYSICAL_ONLY.match(inst.getMaster().getName())]
    cell_area = sum(area(inst, units) for inst in cells)

    if kind in ("hold", "hold_scan_in"):
        # Add unconnected hold buffers of 9% of the cell area, under one of the two names
        buffer = library_masters["HB1xp67_ASAP7_75t_R"]
        size = buffer.getWidth() * buffer.getHeight() / units / units
        prefix = "hold" if kind == "hold" else "hold_scan_in_"
        for index in range(int(0.09 * cell_area / size) + 1):
            odb.dbInst_create(block, buffer, f"{prefix}{900000 + index}")
    elif kind == "slvt":
        # Move 30% of the cells to SLVT
        for inst in cells[: int(0.3 * len(cells))]:
            name = re.sub(r"_ASAP7_75t_(L|R)$", "_ASAP7_75t_SL", inst.getMaster().getName())
            if name in library_masters:
                inst.swapMaster(library_masters[name])
    elif kind == "utilization":
        # Add cells of 3% of the core area
        buffer = library_masters["BUFx2_ASAP7_75t_R"]
        core = block.getCoreArea()
        size = buffer.getWidth() * buffer.getHeight()
        for index in range(int(0.03 * core.dx() * core.dy() / size) + 1):
            odb.dbInst_create(block, buffer, f"selftest_fill{index}")
    odb.write_db(database, target)


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer, SLVT and utilization shares")
    parser.add_argument("--floorplan", help="database at the floorplan, with taps and macros")
    parser.add_argument("--final", help="database after hold repair")
    parser.add_argument("--before-hold", help="database just before hold repair, for the difference method")
    parser.add_argument("--selftest", action="store_true", help="plant each share past its limit and expect FAIL")
    arguments = parser.parse_args(sys.argv[1:])

    if not arguments.floorplan or not arguments.final:
        print("FAIL: give --floorplan and --final databases")
        sys.exit(1)

    if arguments.selftest:
        global failures
        work = "build/shares/selftest"
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        caught = 0
        for kind, source, check in (("hold", arguments.final, hold_share),
                                    ("hold_scan_in", arguments.final, hold_share),
                                    ("slvt", arguments.final, slvt_share),
                                    ("utilization", arguments.floorplan, utilization)):
            copy = f"{work}/{kind}.odb"
            print(f"== self-test: {kind} pushed past its limit in {copy}")
            plant(source, copy, kind)
            failures = 0
            failed_items.clear()
            if check is hold_share:
                check(copy, None)
            else:
                check(copy)

            # Count only a failure of the share itself, not of a missing input
            if any(re.match(r"^(hold-buffer share|SLVT share|utilization) \d", text) for text in failed_items):
                caught += 1
                print(f"self-test caught the {kind} share")
            else:
                print(f"self-test missed the {kind} share")
        print("PASS" if caught == 4 else "FAIL")
        sys.exit(0 if caught == 4 else 1)

    hold_share(arguments.final, arguments.before_hold)
    slvt_share(arguments.final)
    utilization(arguments.floorplan)
    print("PASS" if failures == 0 else f"FAIL: {failures} of 3 shares")
    sys.exit(1 if failures else 0)


main()
