#!/usr/bin/env python3
# Database netlist as Verilog

import re
import sys


# Escape every name, so that bus bits and dotted instance names pass as they are
def name(text):
    return "\\" + text + " "


ports = []
instances = []
for line in open(sys.argv[1]):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "I":
        pins = []
        instances.append((fields[1], fields[2], pins))
    elif fields[0] == "P":
        pins.append((fields[1], fields[2]))
    elif fields[0] == "B":
        ports.append(fields[1:])

out = sys.stdout
out.write("module netlist (" + ", ".join(name(port[0]) for port in ports) + ");\n")
for port, direction, *net in ports:
    out.write(f"  {'input' if direction == 'INPUT' else 'output'} {name(port)};\n")

# Join each port to its net where the two are named apart
for port, direction, *net in ports:
    if net and net[0] != port:
        if direction == "INPUT":
            out.write(f"  assign {name(net[0])}= {name(port)};\n")
        else:
            out.write(f"  assign {name(port)}= {name(net[0])};\n")

# Write a bus pin (a macro's address or data) as one concatenation, bit 0 last
for instance, master, pins in instances:
    connections = []
    buses = {}
    for pin, net in pins:
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = net
        else:
            connections.append(f".{pin}({name(net)})")
    for bus, bits in buses.items():
        if sorted(bits) != list(range(len(bits))):
            sys.exit(f"{instance} pin {bus} has bits missing")
        connections.append(f".{bus}({{" + ", ".join(name(bits[bit]) for bit in reversed(range(len(bits)))) + "})")
    out.write(f"  {master} {name(instance)}(" + ", ".join(connections) + ");\n")
out.write("endmodule\n")
print(f"wrote {len(instances)} instances and {len(ports)} ports", file=sys.stderr)
