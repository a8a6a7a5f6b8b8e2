#!/usr/bin/env python3
# Copy of a flat netlist with each macro clock pin behind a new clock gate
#
# netlist_clock_gates.py IN OUT MACRO GATE SCAN_ENABLE CLOCK_PIN:ENABLE_PIN:NAME ..

import re
import sys

if len(sys.argv) < 7:
    sys.exit("usage: netlist_clock_gates.py IN OUT MACRO GATE SCAN_ENABLE CLOCK_PIN:ENABLE_PIN:NAME ..")
source, target, macro, gate, scan_enable = sys.argv[1:6]
ports = [argument.split(":") for argument in sys.argv[6:]]
if any(len(port) != 3 for port in ports):
    sys.exit("netlist_clock_gates: each port is CLOCK_PIN:ENABLE_PIN:NAME")
text = open(source).read()
gates = []


def pin_net(instance, body, pin):
    match = re.search(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", body)
    if not match:
        sys.exit(f"netlist_clock_gates: {instance} has no pin {pin}")
    return match.group(1).strip()


def insert(match):
    indent, instance, body = match.group(1), match.group(2), match.group(3)
    name = instance.lstrip("\\")
    scope = name.rsplit(".", 1)[0] + "." if "." in name else ""
    added = ""
    for clock_pin, enable_pin, gate_name in ports:
        clock = pin_net(instance, body, clock_pin)
        enable = pin_net(instance, body, enable_pin)
        gated = f"\\{scope}{gate_name}.gclk "
        body = re.sub(r"\." + re.escape(clock_pin) + r"\s*\([^()]*\)", lambda _: f".{clock_pin}({gated})", body)
        added += (f"\n  wire {gated};\n"
                  f"  {gate} \\{scope}{gate_name}.u_icg  (\n"
                  f"    .CLK({clock}),\n    .ENA({enable}),\n    .SE({scan_enable}),\n    .GCLK({gated})\n  );")
        gates.append(f"{scope}{gate_name}.u_icg")
    return added + f"\n{indent}{macro} {instance} ({body});"


text, count = re.subn(r"^([ \t]*)" + re.escape(macro) + r"\s+(\S+)\s*\((.*?)\);", insert, text, flags=re.M | re.S)
if not count:
    sys.exit(f"netlist_clock_gates: no instance of {macro}")
open(target, "w").write(text)
print(f"netlist_clock_gates: {len(gates)} gates on {count} instances of {macro}: {' '.join(gates)}")
