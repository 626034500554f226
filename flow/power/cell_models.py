#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!+\-]+|[{}();:,\n]')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def parse_groups(text):
    # Each group becomes (kind, arguments, attributes, subgroups).
    root = ("root", [], {}, [])
    stack = [root]
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "\n":
            index += 1
            continue
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            value_end = index + 2
            while value_end < len(tokens) and tokens[value_end] not in (";", "}", "\n"):
                value_end += 1
            stack[-1][2][token] = " ".join(tokens[index + 2:value_end]).strip('"')
            index = value_end + (tokens[value_end] == ";")
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word not in (",", "\n")]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        index += 1
    return root


def expression(text):
    # Liberty operators: ! or postfix ' for not, * or & for and, + or | for or, ^ for xor.
    text = text.strip().strip('"')
    text = re.sub(r"([A-Za-z0-9_]+)'", r"(~\1)", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if text in ("1", "0"):
        return "1'b" + text
    return text


def cell_model(cell):
    _, arguments, attributes, groups = cell
    name = arguments[0]
    pins = [group for group in groups if group[0] == "pin"]
    ports = [pin for pin in pins if pin[2].get("direction") in ("input", "output")]
    lines = []
    names = ", ".join(pin[1][0] for pin in ports)
    lines.append(f"module {name} ({names});")
    for pin in ports:
        lines.append(f"  {pin[2]['direction']} {pin[1][0]};")

    registers = [group for group in groups if group[0] in ("ff", "latch")]
    for register in registers:
        state, inverse = register[1]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        settings = register[2]
        if register[0] == "ff":
            clock = settings["clocked_on"]
            edge = "negedge" if clock.startswith("!") else "posedge"
            clock = clock.lstrip("!")
            events = [f"{edge} {clock}"]
            resets = []
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if key in settings:
                    condition = settings[key]
                    active_low = condition.startswith("!")
                    signal = condition.lstrip("!")
                    events.append(f"{'negedge' if active_low else 'posedge'} {signal}")
                    resets.append((expression(condition), value))
            lines.append(f"  always @({' or '.join(events)})")
            branch = "if"
            for condition, value in resets:
                lines.append(f"    {branch} ({condition}) {state} <= {value};")
                branch = "else if"
            prefix = "    else " if resets else "    "
            lines.append(f"{prefix}{state} <= {expression(settings['next_state'])};")
        else:
            lines.append("  always_latch")
            lines.append(f"    if ({expression(settings['enable'])}) {state} = {expression(settings['data_in'])};")

    gating = attributes.get("clock_gating_integrated_cell", "")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate style {gating} has no model")
        roles = {}
        for pin in pins:
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if pin[2].get(role) == "true":
                    roles[role] = pin[1][0]
        latch = next(pin[1][0] for pin in pins if pin[2].get("direction") == "internal")
        enable = roles["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in roles:
            enable = f"{enable} | {roles['clock_gate_test_pin']}"
        lines.append(f"  reg {latch};")
        lines.append("  always_latch")
        lines.append(f"    if (!{roles['clock_gate_clock_pin']}) {latch} = {enable};")

    for pin in ports:
        if pin[2]["direction"] != "output":
            continue
        function = pin[2].get("function") or pin[2].get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin[1][0]} has no function")
        lines.append(f"  assign {pin[1][0]} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--empty", action="append", default=[], help="a physical-only cell, as an empty module")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    models = {}
    for path in options.liberty:
        library = parse_groups(read_text(path))
        for group in library[3]:
            for cell in group[3]:
                if cell[0] == "cell" and cell[1][0] not in models:
                    models[cell[1][0]] = cell_model(cell)
    for name in options.empty:
        models.setdefault(name, f"module {name};\nendmodule")

    with open(options.out, "w") as handle:
        handle.write("// verilator lint_off UNUSEDSIGNAL\n")
        for name in sorted(models):
            handle.write(models[name] + "\n\n")
    print(f"{len(models)} cell models in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
