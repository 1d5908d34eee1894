#!/usr/bin/env python3
# Clock schedule page

import argparse
import re
import sys
import textwrap
import tkinter

CORNERS = ("slow", "fast")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Source the schedule in a Tcl interpreter of its own
def read_schedule(path):
    interpreter = tkinter.Tcl()
    try:
        interpreter.eval(f"source {{{path}}}")
        nominal = float(interpreter.getvar("clock_nominal"))
        fields = interpreter.splitlist(interpreter.getvar("clock_schedule"))
    except (tkinter.TclError, ValueError) as error:
        fail(f"{path} does not give clock_nominal and clock_schedule ({error})")
    if not fields or len(fields) % 5:
        fail(f"{path} has {len(fields)} fields in clock_schedule, not five a row")
    groups = []
    for start in range(0, len(fields), 5):
        name, clock, patterns, intended, reason = fields[start:start + 5]
        try:
            intended = float(intended)
        except ValueError:
            fail(f"{path}: group {name} has no number for its arrival ({intended})")
        groups.append({
            "name": name,
            "clock": clock,
            "patterns": list(interpreter.splitlist(patterns)),
            "intended": intended,
            "reason": " ".join(reason.split()),
        })
    names = [group["name"] for group in groups]
    if len(set(names)) != len(names):
        fail(f"{path} names a group twice")
    return nominal, groups


# Split a key=value line, or give None when its keys differ
def parse_fields(line, keys):
    fields = dict(item.split("=", 1) for item in line.split()[1:] if "=" in item)
    if sorted(fields) != sorted(keys) or len(line.split()) != len(keys) + 1:
        return None
    return fields


# Collect the limits, register means and group arrivals of each corner
def read_checks(path):
    line_keys = {
        "limits": ["corner", "cap", "tolerance", "offset"],
        "registers": ["corner", "clock", "sinks", "mean", "earliest", "latest"],
        "arrival": ["corner", "group", "clock", "pins", "intended", "earliest", "latest"],
    }
    figures = {"cap", "tolerance", "offset", "mean", "earliest", "latest", "intended"}
    corners = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the clock checks ({error})")
    for line_number, line in enumerate(lines, 1):
        heading = re.match(r"^== (\w+) corner$", line)
        if heading:
            current = heading.group(1)
            continue
        parasitics = re.match(r"^parasitics (from (\S+)|estimated from (\w+))$", line)
        if parasitics and current in corners:
            corners[current]["parasitics"] = "extracted" if parasitics.group(2) else f"estimated from {parasitics.group(3)}"
            continue
        kind = line.split(" ", 1)[0]
        if kind not in line_keys:
            continue
        fields = parse_fields(line, line_keys[kind])
        if fields is None:
            fail(f"{path}:{line_number}: cannot parse '{line}'")
        # Convert the figures
        try:
            for key in figures & set(fields):
                fields[key] = float(fields[key])
            if "pins" in fields:
                fields["pins"] = int(fields["pins"])
            if "sinks" in fields:
                fields["sinks"] = int(fields["sinks"])
        except ValueError:
            fail(f"{path}:{line_number}: a figure is not a number in '{line}'")
        corner = fields["corner"]
        if corner not in CORNERS or corner != current:
            fail(f"{path}:{line_number}: {corner} corner figures outside the '== {corner} corner' section")
        if kind == "limits":
            if corner in corners:
                fail(f"{path}:{line_number}: a second run of the {corner} corner")
            corners[corner] = {"limits": fields, "registers": {}, "arrivals": {}, "parasitics": None}
            continue
        if corner not in corners:
            fail(f"{path}:{line_number}: {kind} before the {corner} corner's limits")
        found = corners[corner]["registers" if kind == "registers" else "arrivals"]
        key = fields["clock"] if kind == "registers" else fields["group"]
        if key in found:
            fail(f"{path}:{line_number}: {key} twice at the {corner} corner")
        found[key] = fields
    # Require both corners with their parasitics
    for corner in CORNERS:
        if corner not in corners:
            fail(f"{path} has no run at the {corner} corner")
        if corners[corner]["parasitics"] is None:
            fail(f"{path} does not say where the {corner} corner's parasitics came from")
    return corners


def number(value):
    return f"{value:.1f}"


def signed(value):
    return "0.0" if abs(value) < 0.05 else f"{value:+.1f}"


def paragraph(text):
    return textwrap.wrap(text, width=79, break_on_hyphens=False, break_long_words=False) + [""]


def table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the clock schedule page from the schedule and the clock checks.")
    parser.add_argument("--run", required=True, help="run whose checks are given, for example r11")
    parser.add_argument("--clocks", required=True, help="output of scripts/check_clocks.tcl at both corners")
    parser.add_argument("--schedule", default="constraints/clock_schedule.tcl")
    parser.add_argument("--output", default="doc/clock_schedule.rst")
    arguments = parser.parse_args()

    # Read the schedule and the checks
    nominal, groups = read_schedule(arguments.schedule)
    print(f"schedule {arguments.schedule}: {len(groups)} groups, nominal {nominal:g} ps")
    corners = read_checks(arguments.clocks)
    for corner, data in corners.items():
        print(f"checks {arguments.clocks}, {corner} corner: {len(data['arrivals'])} groups, "
              f"{len(data['registers'])} clocks, parasitics {data['parasitics']}")

    # Match every group at both corners
    limits = corners["slow"]["limits"]
    if any(corners["fast"]["limits"][key] != limits[key] for key in ("cap", "tolerance", "offset")):
        fail("the two corners were checked against different limits")
    names = {group["name"] for group in groups}
    for corner, data in corners.items():
        for extra in sorted(set(data["arrivals"]) - names):
            fail(f"the checks report group {extra} at the {corner} corner, which the schedule does not hold")
        for group in groups:
            found = data["arrivals"].get(group["name"])
            if found is None:
                fail(f"group {group['name']} is missing from the checks at the {corner} corner")
            if found["clock"] != group["clock"] or found["intended"] != group["intended"]:
                fail(f"group {group['name']} was checked as {found['clock']} at {found['intended']:g} ps, "
                     f"the schedule gives {group['clock']} at {group['intended']:g} ps")
            if found["pins"] < 1:
                fail(f"group {group['name']} has no pins at the {corner} corner")
            if group["clock"] not in data["registers"]:
                fail(f"the checks give no register arrival of {group['clock']} at the {corner} corner")

    # Judge the offsets
    schedule_rows = []
    offsets_passed = 0
    for group in groups:
        offset = group["intended"] - nominal
        passed = abs(offset) <= limits["offset"] and group["intended"] <= limits["cap"] and group["reason"] != ""
        offsets_passed += passed
        result = "pass" if passed else "fail"
        print(f"{result.upper()} {group['name']} offset {signed(offset)} ps, intended {number(group['intended'])} ps")
        schedule_rows.append([
            f"``{group['name']}``",
            group["clock"],
            ", ".join(f"``{pattern}``" for pattern in group["patterns"]),
            number(group["intended"]),
            signed(offset),
            group["reason"],
            result,
        ])

    # Judge the routed arrivals
    slow_registers = corners["slow"]["registers"]
    fast_registers = corners["fast"]["registers"]
    arrival_rows = []
    arrivals_passed = 0
    for group in groups:
        slow = corners["slow"]["arrivals"][group["name"]]
        fast = corners["fast"]["arrivals"][group["name"]]
        slow_error = max(abs(slow["earliest"] - group["intended"]), abs(slow["latest"] - group["intended"]))
        scale = fast_registers[group["clock"]]["mean"] / slow_registers[group["clock"]]["mean"]
        reference = fast_registers[group["clock"]]["mean"] + (group["intended"] - nominal) * scale
        fast_error = max(abs(fast["earliest"] - reference), abs(fast["latest"] - reference))
        passed = slow_error <= limits["tolerance"]
        arrivals_passed += passed
        result = "pass" if passed else "fail"
        print(f"{result.upper()} {group['name']} at SS {number(slow['earliest'])} to {number(slow['latest'])} ps, "
              f"error {number(slow_error)} ps, at FF error {number(fast_error)} ps against {number(reference)} ps")
        arrival_rows.append([
            f"``{group['name']}``",
            str(slow["pins"]),
            number(slow["earliest"]),
            number(slow["latest"]),
            number(slow_error),
            number(fast["earliest"]),
            number(fast["latest"]),
            number(reference),
            number(fast_error),
            result,
        ])

    # Register trees that the FF reference scales from
    clocks = sorted({group["clock"] for group in groups})
    register_rows = []
    for clock in clocks:
        register_rows.append([
            clock,
            str(slow_registers[clock]["sinks"]),
            number(slow_registers[clock]["mean"]),
            number(fast_registers[clock]["mean"]),
            f"{fast_registers[clock]['mean'] / slow_registers[clock]['mean']:.3f}",
        ])

    # Write the page
    run = arguments.run
    parasitics = corners["slow"]["parasitics"]
    parasitics_text = ("with the extracted parasitics of SS and FF" if parasitics == "extracted"
                       else f"with parasitics {parasitics} at SS and FF")
    title = "Queenfish-HRE clock schedule"
    lines = [
        f".. Generated by scripts/schedule_table.py from {arguments.schedule} and the clock checks of {run}.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    lines += paragraph(
        "The clock schedule places groups of clock pins on their trees at intended arrivals, given at the "
        f"slow corner (SS) against the nominal {nominal:g} ps of every register tree. The memories' clock pins "
        "are hung on the register tree with an offset, and the registers around them stay at nominal as the "
        "reference. Clock tree synthesis builds to these arrivals, and the trim after routing corrects them "
        "on the extracted parasitics.")
    lines += paragraph(
        f"This page is generated by scripts/schedule_table.py from the schedule in {arguments.schedule} and "
        f"from the output of scripts/check_clocks.tcl on {run}'s routed database, read {parasitics_text}. "
        "You regenerate it from the next run's final database and sign-off parasitics as follows::")
    lines += [
        "   make check-clocks CLOCK_DATABASE=build/flow/skew_hold.odb \\",
        "       CLOCK_SPEF_DIR=build/signoff/queenfish_hre/parasitics | tee clocks.log",
        "   python3 scripts/schedule_table.py --run RUN --clocks clocks.log",
        "",
    ]
    lines += ["Schedule", "========", ""]
    lines += paragraph(
        f"An offset passes when it lies within {limits['offset']:g} ps of nominal and the intended arrival "
        f"is at most the {limits['cap']:g} ps cap on insertion delay.")
    lines += table(
        "Scheduled groups",
        [14, 8, 26, 8, 8, 28, 8],
        ["Group", "Clock", "Pins", "Intended at SS (ps)", "Offset (ps)", "Reason", "Result"],
        schedule_rows,
    )
    lines += ["Routed arrivals", "===============", ""]
    lines += paragraph(
        f"A group passes when its earliest and latest arrival at SS both lie within {limits['tolerance']:g} ps "
        "of its intended arrival. The error is the larger of the two distances.")
    lines += paragraph(
        "The schedule gives no FF arrivals, so the FF error is measured against a reference scaled from the "
        "register tree. The reference is the mean register arrival of the group's clock at FF plus the "
        "group's offset, scaled by the ratio of that clock's mean register arrival at FF to the one at SS. "
        "The FF figures are reported and not judged.")
    lines += table(
        f"Routed arrivals, {run} (ps)",
        [14, 6, 8, 8, 8, 8, 8, 8, 8, 8],
        ["Group", "Pins", "SS earliest", "SS latest", "SS error", "FF earliest", "FF latest",
         "FF reference", "FF error", "Result"],
        arrival_rows,
    )
    lines += paragraph("The mean register arrivals that give the scale are these.")
    lines += table(
        f"Register trees, {run}",
        [20, 20, 20, 20, 20],
        ["Clock", "Sinks at nominal", "Mean at SS (ps)", "Mean at FF (ps)", "Scale"],
        register_rows,
    )
    missed = [row[0] for row in arrival_rows if row[-1] == "fail"]
    summary = f"In {run}, {offsets_passed} of {len(groups)} offsets and {arrivals_passed} of {len(groups)} routed groups pass."
    if missed:
        names = missed[0] if len(missed) == 1 else f"{', '.join(missed[:-1])} and {missed[-1]}"
        summary += f" The routed arrivals of {names} miss at SS."
    lines += paragraph(summary)

    with open(arguments.output, "w") as page:
        page.write("\n".join(lines))
    print(f"{offsets_passed} of {len(groups)} offsets and {arrivals_passed} of {len(groups)} routed groups pass")
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
