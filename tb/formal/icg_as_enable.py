#!/usr/bin/env python3
"""Model each clock gate of a flattened RTLIL design as an enable.

Reads RTLIL written after proc, flatten and opt_clean, in which the kit's
clock-gating cell ICGx1_ASAP7_75t_R is a black box. Every $dff clocked by a
gate's GCLK becomes a $dffe on the gate's CLK, enabled by ENA | SE: the cell
latches ENA | SE while CLK is low, so a register behind it loads at a rising
edge exactly when that value is 1 just before the edge, which is what a
$dffe samples in a one-clock model. The gate cells and the black box are
removed. Stops with an error on anything else clocked by or reading GCLK, on
any other register type clocked by it, and on a gate with no register.

usage: icg_as_enable.py IN.il OUT.il
"""

import re
import sys

ICG = "\\ICGx1_ASAP7_75t_R"


def fail(msg):
    sys.exit("icg_as_enable: " + msg)


def parse_cells(lines):
    """Return (start, end, type, name, {port: sig}) for each cell line range."""
    cells = []
    i = 0
    while i < len(lines):
        m = re.match(r"^(\s*)cell (\S+) (\S+)\s*$", lines[i])
        if m:
            start = i
            conns = {}
            i += 1
            while not re.match(r"^\s*end\s*$", lines[i]):
                c = re.match(r"^\s*connect (\S+) (.+?)\s*$", lines[i])
                if c:
                    conns[c.group(1)] = c.group(2)
                i += 1
            cells.append((start, i, m.group(2), m.group(3), conns))
        i += 1
    return cells


def main():
    if len(sys.argv) != 3:
        fail("usage: icg_as_enable.py IN.il OUT.il")
    lines = open(sys.argv[1]).read().split("\n")

    # the black box module itself
    out = []
    skip = False
    for line in lines:
        if re.match(r"^module " + re.escape(ICG) + r"\s*$", line):
            skip = True
            while out and out[-1].startswith("attribute "):
                out.pop()
        if not skip:
            out.append(line)
        elif re.match(r"^end\s*$", line):
            skip = False
    lines = out

    modules = [i for i, l in enumerate(lines) if l.startswith("module ")]
    if len(modules) != 1:
        fail("expected one flattened module, found %d" % len(modules))

    module_end = [i for i, l in enumerate(lines) if i > modules[0] and re.match(r"^end\s*$", l)][0]
    cells = parse_cells(lines)
    gates = [c for c in cells if c[2] == ICG]
    if not gates:
        fail("no clock gate found")
    gclk = {}
    for n, (_, _, _, name, conns) in enumerate(gates):
        for port in ("\\CLK", "\\ENA", "\\SE", "\\GCLK"):
            if port not in conns:
                fail("gate %s has no %s" % (name, port))
        if conns["\\GCLK"] in gclk:
            fail("two gates drive %s" % conns["\\GCLK"])
        gclk[conns["\\GCLK"]] = (n, conns)

    used = {n: 0 for n in range(len(gates))}
    edits = {}
    for start, end, ctype, name, conns in cells:
        if ctype == ICG:
            continue
        for port, sig in conns.items():
            for g in gclk:
                if re.search(re.escape(g) + r"(\s|$|\})", sig + " "):
                    if ctype != "$dff" or port != "\\CLK" or sig != g:
                        fail("%s %s reads gated clock %s on %s" % (ctype, name, g, port))
        if ctype == "$dff" and conns.get("\\CLK") in gclk:
            n, gconns = gclk[conns["\\CLK"]]
            used[n] += 1
            edits[start] = (end, n, gconns)
    for n, count in used.items():
        if count == 0:
            fail("gate %s clocks no register" % gates[n][3])

    # A module connection may only alias a gated clock to a wire that no
    # cell reads (the gate's own port wire); such aliases are dropped.
    read_sigs = " ".join(sig for c in cells for sig in c[4].values()) + " "
    dropped = set()
    for i, line in enumerate(lines):
        c = re.match(r"^  connect (\\\S+) (\\\S+)\s*$", line)
        if c and (c.group(1) in gclk or c.group(2) in gclk):
            other = c.group(2) if c.group(1) in gclk else c.group(1)
            if re.search(re.escape(other) + r"(\s|\})", read_sigs):
                fail("gated clock aliased to %s, which a cell reads" % other)
            dropped.add(i)
            continue
        c = re.match(r"^\s*connect (.+)$", line)
        if c and not line.startswith("    connect"):
            for g in gclk:
                if re.search(re.escape(g) + r"(\s|$|\})", c.group(1) + " "):
                    fail("module connection reads gated clock %s" % g)

    result = []
    gate_lines = set()
    for start, end, ctype, _, _ in gates:
        gate_lines.update(range(start, end + 1))
    i = 0
    while i < len(lines):
        if i in gate_lines or i in dropped:
            i += 1
            continue
        if i in edits:
            end, n, gconns = edits[i]
            block = lines[i:end + 1]
            indent = re.match(r"^(\s*)", block[0]).group(1)
            head = block[0].replace("cell $dff ", "cell $dffe ", 1)
            body = []
            for line in block[1:-1]:
                if re.match(r"^\s*connect \\CLK ", line):
                    line = indent + "  connect \\CLK " + gconns["\\CLK"]
                body.append(line)
            body.append(indent + "  parameter \\EN_POLARITY 1'1")
            body.append(indent + "  connect \\EN \\icg_enable_%d" % n)
            # parameters must precede connections in RTLIL
            params = [l for l in body if re.match(r"^\s*parameter ", l)]
            rest = [l for l in body if not re.match(r"^\s*parameter ", l)]
            result.append(head)
            result.extend(params + rest)
            result.append(block[-1])
            i = end + 1
            continue
        if i == modules[0]:
            result.append(lines[i])
            for n in range(len(gates)):
                result.append("  wire \\icg_enable_%d" % n)
            i += 1
            continue
        if i == module_end:
            # the enables read wires declared anywhere, so they go at the end
            for n, (_, _, _, name, conns) in enumerate(gates):
                result.append("  cell $or $icg_enable_or_%d" % n)
                result.append("    parameter \\A_SIGNED 0")
                result.append("    parameter \\A_WIDTH 1")
                result.append("    parameter \\B_SIGNED 0")
                result.append("    parameter \\B_WIDTH 1")
                result.append("    parameter \\Y_WIDTH 1")
                result.append("    connect \\A " + conns["\\ENA"])
                result.append("    connect \\B " + conns["\\SE"])
                result.append("    connect \\Y \\icg_enable_%d" % n)
                result.append("  end")
        result.append(lines[i])
        i += 1

    open(sys.argv[2], "w").write("\n".join(result))
    print("icg_as_enable: %d gates, %d registers modelled as enables"
          % (len(gates), sum(used.values())))


if __name__ == "__main__":
    main()
