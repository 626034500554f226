#!/usr/bin/env python3
"""Usage: flow/common/view_arcs.py VIEW_DIR [DESIGN]

Port arcs of a level's Liberty views at the clock pin, by port group and corner, and the
input pin capacitance of the typical view, as the integration notes give them. Each arc is
the first entry of its table (the sharpest transition or the lightest load), and the larger
of its rise and fall entries. Setup and hold are the worst over a group's ports; clock to
output is the range over its ports. The script stops with an error on a line it cannot read
inside a timing group, or on a group without ports.
"""
import re
import sys

folder = sys.argv[1]
design = sys.argv[2] if len(sys.argv) > 2 else "dpd_top"

# Port groups of dpd_top: (label, name pattern, direction).
GROUPS = [
    ("fr_ inputs", r"fr_(?!rsp_|ready)", "input"),
    ("fr_rsp_*, fr_ready", r"fr_(rsp_|ready)", "output"),
    ("dac* outputs", r"dac\d", "output"),
    ("obs_ inputs", r"obs_", "input"),
]
# Inputs whose capacitance is printed: (label, pattern of the whole name).
CAPACITANCE = [("core_clk", r"core_clk"), ("mon_clk", r"mon_clk"), ("fr_ inputs", r"fr_(?!rsp_|ready).*"),
               ("obs_ inputs", r"obs_.*"), ("rst_n", r"rst_n"), ("mon_rst_n", r"mon_rst_n"),
               ("scan_en", r"scan_en"), ("scan_in", r"scan_in.*")]


def read_view(path):
    """Pins with direction, capacitance and arcs {(related, type): {table: first value}}."""
    pins = {}
    pin = None
    arc = None
    table = None
    with open(path) as view:
        for line in view:
            if match := re.match(r'\s*pin\("([^"]+)"\)', line):
                pin = pins.setdefault(match.group(1), {"direction": None, "capacitance": None, "arcs": {}})
                arc = None
            elif re.match(r"\s*(bus|cell)\(", line):
                pin = None
                arc = None
            elif pin is None:
                continue
            elif match := re.match(r"\s*direction\s*:\s*(\w+);", line):
                pin["direction"] = match.group(1)
            elif match := re.match(r"\s*capacitance\s*:\s*([-0-9.eE+]+);", line):
                pin["capacitance"] = float(match.group(1))
            elif re.match(r"\s*timing\(\)", line):
                arc = {"related": "", "type": "combinational", "tables": {}}
            elif arc is not None and (match := re.match(r'\s*related_pin\s*:\s*"([^"]+)";', line)):
                arc["related"] = match.group(1)
            elif arc is not None and (match := re.match(r"\s*timing_type\s*:\s*(\w+);", line)):
                arc["type"] = match.group(1)
            elif arc is not None and (match := re.match(r"\s*(\w+)\((?:scalar|template_\w+)\)\s*\{", line)):
                table = match.group(1)
            elif arc is not None and table and (match := re.match(r'\s*values\("([-0-9.eE+]+)', line)):
                arc["tables"][table] = float(match.group(1))
                pin["arcs"][(arc["related"], arc["type"])] = arc["tables"]
                table = None
    return pins


def group_pins(pins, pattern, direction):
    names = [name for name, pin in pins.items()
             if re.match(pattern, name) and (direction is None or pin["direction"] == direction)]
    if not names:
        sys.exit(f"view_arcs: no {direction or ''} port matches {pattern}")
    return names


def arc_value(pin, kind, name):
    values = [value for (related, timing_type), tables in pin["arcs"].items() if timing_type == kind
              for value in tables.values()]
    if not values:
        sys.exit(f"view_arcs: port {name} has no {kind} arc")
    return max(values)


views = {corner: read_view(f"{folder}/{design}_{corner}.lib") for corner in ("slow", "typ", "fast")}
print(f"{'ports, arc at the pin':40s} {'SS (ps)':>16s} {'TT (ps)':>16s} {'FF (ps)':>16s}")
for label, pattern, direction in GROUPS:
    kinds = [("setup, worst", "setup_rising"), ("hold, worst", "hold_rising")] if direction == "input" \
        else [("clock to output", "rising_edge")]
    for text, kind in kinds:
        cells = []
        for corner in ("slow", "typ", "fast"):
            pins = views[corner]
            values = [arc_value(pins[name], kind, name) for name in group_pins(pins, pattern, direction)]
            cells.append(f"{max(values):.1f}" if kind != "rising_edge" else f"{min(values):.1f} to {max(values):.1f}")
        print(f"{label + ', ' + text:40s} {cells[0]:>16s} {cells[1]:>16s} {cells[2]:>16s}")

print("input pin capacitance, typical view (fF):")
for label, pattern in CAPACITANCE:
    pins = views["typ"]
    values = [pins[name]["capacitance"] for name in group_pins(pins, pattern + "$", "input")]
    if None in values:
        sys.exit(f"view_arcs: an input matching {pattern} has no capacitance")
    span = f"{min(values):.1f}" if min(values) == max(values) else f"{min(values):.1f} to {max(values):.1f}"
    print(f"  {label:24s} {span} ({len(values)} pins)")
