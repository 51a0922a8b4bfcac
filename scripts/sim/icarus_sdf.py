#!/usr/bin/env python3
"""Netlist and SDF for Icarus"""

import re
import sys


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", lambda m: "__" if m.group(0) == "." else "_", name)


def stop(message):
    sys.exit(f"icarus_sdf: {message}")


def arc_senses(liberty):
    """Map (cell, output pin, related pin) to a sense: +, -, rise, fall or x."""
    senses = {}
    cell = pin = related = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*related_pin\s*:\s*"?([\w]+)"?', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'\s*timing_(sense|type)\s*:\s*"?([\w]+)"?', line)
        if match and cell and pin and related:
            value = match.group(2)
            key = (cell, pin, related)
            if value == "positive_unate":
                sense = "+"
            elif value == "negative_unate":
                sense = "-"
            elif value == "rising_edge":
                sense = "rise"
            elif value == "falling_edge":
                sense = "fall"
            elif value == "non_unate":
                sense = "x"
            else:
                continue
            old = senses.get(key)
            if old is None or old == sense or sense in ("rise", "fall"):
                senses[key] = sense
            elif old not in ("rise", "fall"):
                senses[key] = "x"
    return senses


def triplet(text):
    """A delay value '(a:b:c)' or '()' as a list of three floats or None."""
    inner = text.strip()[1:-1].strip()
    if not inner:
        return None
    parts = inner.split(":")
    if len(parts) != 3:
        stop(f"unexpected delay value {text}")
    return [float(p) for p in parts]


def show(values):
    if values is None:
        return "()"
    return "(" + ":".join(f"{v:.4f}" for v in values) + ")"


def add(values, extra):
    if values is None:
        return None
    return [v + e for v, e in zip(values, extra)]


def main():
    if len(sys.argv) != 6:
        stop("usage: icarus_sdf.py NETLIST SDF LIBERTY NETLIST_OUT SDF_OUT")
    netlist_in, sdf_in, liberty, netlist_out, sdf_out = sys.argv[1:]

    # Make escaped names plain, because Icarus finds no escaped name such as
    # \u_clocks.u_test_mux.u_nand_out in an SDF file. A dot becomes a double
    # underscore and any other special character one underscore. Cells
    # without signal pins are left out, since each cell slows the annotation.
    text = open(netlist_in).read()
    text, dropped_cells = re.subn(r"\n\s*[\w$]+\s+\\?\S+\s*\(\s*\);", "", text)
    escaped = set(re.findall(r"\\(\S+)\s", text))
    ordinary = set(re.findall(r"(?<![\\\w$])[A-Za-z_][A-Za-z0-9_$]*", re.sub(r"\\\S+\s", " ", text)))
    names = {}
    taken = set(ordinary)
    for name in sorted(escaped):
        new = plain(name)
        if new in taken:
            stop(f"{name} and another name both become {new}")
        taken.add(new)
        names[name] = new
    text = re.sub(r"\\(\S+)(\s)", lambda m: names[m.group(1)] + m.group(2), text)
    open(netlist_out, "w").write(text)

    def instance(escaped_name):
        name = re.sub(r"\\(.)", r"\1", escaped_name)
        if name in names:
            return names[name]
        if name in ordinary:
            return name
        stop(f"SDF instance {name} is not in the netlist")

    # Split the SDF into its header, the top cell's wires and the cells
    sdf = open(sdf_in).read().rstrip()
    if not sdf.endswith(")"):
        stop("the SDF does not end with a closing parenthesis")
    blocks = re.split(r"\n(?= \(CELL\n)", sdf[:-1].rstrip())
    header = blocks[0]
    cells = blocks[1:]
    if not cells or '(CELLTYPE "trk")' not in cells[0]:
        stop("the SDF does not start with the top cell")

    # Give the header's values a typical value too
    header = re.sub(r"(-?[\d.]+)::(-?[\d.]+)", r"\1:\1:\2", header)

    # Collect each wire delay by the pin that it ends on. Icarus looks every
    # name up by a linear search of the top scope, which makes the 150,000
    # INTERCONNECT entries of the block take about an hour, so each wire delay
    # is added to the arcs of the cell that the wire drives instead.
    wires = {}
    for match in re.finditer(r"\(INTERCONNECT (\S+) (\S+) (\([^)]*\))(?: (\([^)]*\)))?\)", cells[0]):
        sink = re.split(r"(?<!\\)/", match.group(2))
        rise = triplet(match.group(3))
        fall = triplet(match.group(4)) if match.group(4) else rise
        if rise is None or fall is None:
            stop(f"wire delay without a value: {match.group(0)}")
        key = (instance("/".join(sink[:-1])), sink[-1]) if len(sink) > 1 else ("", sink[0])
        wires[key] = (rise, fall)

    # Add the wire delays to the arcs of the cells they drive, with the sense
    # of each arc from the corner's Liberty. A wire delay that ends on a pin
    # without an arc (data, scan and enable pins, macro pins and output ports)
    # is dropped, and the largest dropped one is printed. Timing checks are
    # left out, since Icarus does not apply them.
    senses = arc_senses(liberty)
    used = set()
    out = [header, "\n"]
    skipped = 0
    for block in cells[1:]:
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', block).group(1)
        match = re.search(r"\(INSTANCE (\S+)\)", block)
        name = instance(match.group(1))
        if not celltype.startswith("sky130_fd_sc_hd__"):
            skipped += 1
            continue
        block = block[:match.start(1)] + name + block[match.end(1):]
        block = re.sub(r"\n  \(TIMINGCHECK\n.*?\n  \)", "", block, flags=re.S)

        def fold(iopath):
            edge, source, sink = iopath.group(2), iopath.group(3), iopath.group(4)
            rise = triplet(iopath.group(5))
            fall = triplet(iopath.group(6))
            wire = wires.get((name, source))
            if wire is None:
                return iopath.group(0)
            used.add((name, source))
            sense = senses.get((celltype, sink, source), "x")
            if edge == "posedge":
                sense = "rise"
            elif edge == "negedge":
                sense = "fall"
            if sense == "+":
                rise, fall = add(rise, wire[0]), add(fall, wire[1])
            elif sense == "-":
                rise, fall = add(rise, wire[1]), add(fall, wire[0])
            elif sense == "rise":
                rise, fall = add(rise, wire[0]), add(fall, wire[0])
            elif sense == "fall":
                rise, fall = add(rise, wire[1]), add(fall, wire[1])
            else:
                worst = [max(r, f) for r, f in zip(*wire)]
                rise, fall = add(rise, worst), add(fall, worst)
            return f"{iopath.group(1)}{show(rise)} {show(fall)})"

        block = re.sub(r"(\(IOPATH (?:\((posedge|negedge) )?(\S+?)\)? (\S+) )(\([^)]*\)) (\([^)]*\))\)",
                       fold, block)
        out.append(block)
        out.append("\n")
    out.append(")\n")
    open(sdf_out, "w").write("".join(out))

    # Account for every wire delay
    left = [key for key in wires if key not in used]
    largest = max((max(max(wires[key][0]), max(wires[key][1])), key) for key in left) if left else (0.0, None)
    print(f"icarus_sdf: {len(names)} names made plain, {dropped_cells} cells without signal pins left out")
    print(f"icarus_sdf: {len(used)} of {len(wires)} wire delays added to cell arcs, {len(left)} dropped"
          f" (largest {largest[0]:.4f} ns at {largest[1]}), {skipped} macro cells without timing")


if __name__ == "__main__":
    main()
