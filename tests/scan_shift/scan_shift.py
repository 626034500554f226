#!/usr/bin/env python3
import argparse
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
STD_CELL = re.compile(r"^\w+_ASAP7_75t_\w+$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}

PREFIX_BITS = "0011" * 4
COMPARED_BITS = 160
SHIFT_TAG = "SO "


# NETLIST
def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_names(text):
    names = []
    current = ""
    escaped = False
    for char in text:
        if escaped:
            if char.isspace():
                escaped = False
            current += char
        elif char == "\\":
            escaped = True
            current += char
        elif char == ",":
            names.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        names.append(current)
    return [net_name(name) for name in names]


def connections(body):
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        open_paren = body.find("(", start)
        pin = body[start + 1:open_paren].strip()
        index = open_paren + 1
        escaped = False
        while index < len(body):
            char = body[index]
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == ")":
                break
            index += 1
        pins[pin] = body[open_paren + 1:index].strip()
        position = index + 1


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = {}

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expand(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            result = []
            for item in split_names(text.strip("{}")):
                result += self.expand(item)
            return result
        name = net_name(text)
        part = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if part:
            msb, lsb = int(part.group(2)), int(part.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{part.group(1)}[{bit}]" for bit in range(msb, lsb + step, step)]
        return self.bits(name)

    def input_bits(self):
        return {bit for name, (direction, _) in self.ports.items() if direction == "input"
                for bit in self.bits(name)}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(net_name(match.group(1)))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in KEYWORDS:
                rest = words[1] if len(words) > 1 else ""
                if keyword == "assign":
                    left, right = rest.split("=", 1)
                    for target, source in zip(module.expand(left), module.expand(right)):
                        module.assigns[target] = source
                    continue
                rest = re.sub(r"^(wire|reg|signed)\s+", "", rest)
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = split_names(width.group(3) if width else rest)
                for name in names:
                    if width:
                        module.vectors[name] = (int(width.group(1)), int(width.group(2)))
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = (keyword, width is not None)
                continue
            header = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not header:
                continue
            module.instances[net_name(header.group(2))] = (header.group(1), connections(header.group(3)))
        modules[module.name] = module
    return modules


class Design:
    """One module with its drivers, and the chains traced in the modules below it."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.inputs = module.input_bits()
        self.drivers = {}
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            block = blocks.get(cell)
            expanded = {}
            for pin, value in pins.items():
                nets = module.expand(value)
                if block is not None and pin in block.module.vectors:
                    pin_bits = block.module.bits(pin)
                    for pin_bit, net in zip(pin_bits, nets):
                        expanded[pin_bit] = net
                elif nets:
                    expanded[pin] = nets[0]
            self.pins[name] = (cell, expanded)
            for pin, net in expanded.items():
                if block is not None:
                    port = re.sub(r"\[\d+\]$", "", pin)
                    is_output = block.module.ports.get(port, ("input",))[0] == "output"
                else:
                    is_output = STD_CELL.match(cell) and pin in OUTPUT_PINS
                if is_output:
                    self.drivers[net] = (name, pin)
        self.traces = {}

    def trace_back(self, net):
        inverters = 0
        for _ in range(10000):
            if net in self.inputs:
                return ("port", net, inverters)
            if re.fullmatch(r"\d*'[bh][0-9a-fA-FxzXZ]+", net):
                return ("constant", net, inverters)
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            if net not in self.drivers:
                return ("undriven", net, inverters)
            instance, pin = self.drivers[net]
            cell, pins = self.pins[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverters += 1 if INVERTER.match(cell) else 0
                net = pins.get("A", "")
                continue
            return ("pin", (instance, pin), inverters)
        return ("loop", net, inverters)

    def trace_chain(self, out_bit):
        """Walks back from one scan_out bit to the scan_in bit that feeds it."""
        result = {"source": None, "flops": [], "segments": [], "inverters": 0, "error": None}
        net = out_bit
        seen = set()
        while True:
            kind, where, inverters = self.trace_back(net)
            result["inverters"] += inverters
            if kind == "port":
                if re.fullmatch(r"scan_in\[\d+\]|scan_in", where):
                    result["source"] = where
                else:
                    result["error"] = f"reaches input {where}"
                break
            if kind != "pin":
                result["error"] = f"{kind} net {where}"
                break
            instance, pin = where
            if instance in seen:
                result["error"] = f"loops at {instance}"
                break
            seen.add(instance)
            cell, pins = self.pins[instance]
            if SCAN_FLOP.match(cell) and pin == "QN":
                result["flops"].append(instance)
                result["segments"].append(("flop", instance))
                net = pins.get("SI", "")
                continue
            block = self.blocks.get(cell)
            port = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if block is not None and port:
                inner = block.chain(pin)
                if inner["error"] or inner["source"] is None:
                    result["error"] = f"{instance}/{pin}: {inner['error']}"
                    break
                result["segments"].append(("block", instance, int(port.group(1)), len(inner["flops"])))
                result["flops"] += [f"{instance}/{flop}" for flop in reversed(inner["flops"])]
                result["inverters"] += inner["inverters"]
                net = pins.get(inner["source"], "")
                continue
            result["error"] = f"driven by {cell} {instance}/{pin}"
            break
        result["flops"].reverse()
        result["segments"].reverse()
        return result

    def chain(self, out_bit):
        if out_bit not in self.traces:
            self.traces[out_bit] = self.trace_chain(out_bit)
        return self.traces[out_bit]

    def scan_flops(self):
        return {name for name, (cell, _) in self.pins.items() if SCAN_FLOP.match(cell)}

    def enable_faults(self):
        """Scan flops, clock gates and blocks whose shift enable does not come straight from scan_en."""
        faults = []
        for name, (cell, pins) in self.pins.items():
            if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell):
                pin = "SE"
            elif cell in self.blocks:
                pin = "scan_en"
            else:
                continue
            if self.trace_back(pins.get(pin, "")) != ("port", "scan_en", 0):
                faults.append(f"{name}/{pin}")
        return faults

    def plain_flops(self):
        return {name for name, (cell, _) in self.pins.items() if PLAIN_FLOP.match(cell)}


# CHAIN LIST
def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)", line)
            if header:
                current = int(header.group(1))
                chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
            elif line.strip() and current is not None:
                chains[current]["flops"].append(line.strip().replace("\\", ""))
    return chains


def compare_order(listed, traced):
    if listed == traced:
        return None
    for stage, (expected, found) in enumerate(zip(listed, traced)):
        if expected != found:
            return f"stage {stage} is {found} in the netlist and {expected} in the list"
    return f"the netlist has {len(traced)} stages and the list {len(listed)}"


# EXPECTATIONS
def expected_chains(args):
    """Returns, for each scan_in and scan_out bit, the list's length and the netlist's findings."""
    library = read_netlist(args.tile_netlist)
    if "dpd_tile" not in library:
        sys.exit(f"no module dpd_tile in {args.tile_netlist}")
    tile = Design(library["dpd_tile"], {})
    tile_list = read_chains(args.tile_chains)

    if args.level == "tile":
        design, chain_list = tile, tile_list
    else:
        top_library = read_netlist(args.top_netlist)
        if "dpd_top" not in top_library:
            sys.exit(f"no module dpd_top in {args.top_netlist}")
        design = Design(top_library["dpd_top"], {"dpd_tile": tile})
        chain_list = read_chains(args.top_chains)

    rows = {}
    for bit in range(len(design.module.bits("scan_out"))):
        if design is not tile and bit not in chain_list and bit < args.tiles * len(tile_list):
            lane, inner = divmod(bit, len(tile_list))
            rows[bit] = {"listed": tile_list.get(inner), "block": (args.tile_instance % lane, inner)}
        else:
            rows[bit] = {"listed": chain_list.get(bit)}

    owned = set()
    for bit, row in rows.items():
        problems = []
        listed = row["listed"]
        trace = design.chain(f"scan_out[{bit}]")
        row["netlist"] = len(trace["flops"])
        if listed is None:
            problems.append("no chain is listed for this bit")
        elif listed["length"] != len(listed["flops"]):
            problems.append(f"the list names {len(listed['flops'])} flops under length {listed['length']}")
        if trace["error"]:
            problems.append(f"netlist: {trace['error']}")
        elif trace["source"] != f"scan_in[{bit}]":
            problems.append(f"netlist: fed from {trace['source']}")
        owned.update(trace["flops"])
        if trace["inverters"] % 2:
            problems.append(f"netlist: {trace['inverters']} inverters on the path")
        if listed is not None and not trace["error"]:
            if "block" in row:
                expected = [("block",) + row["block"] + (listed["length"],)]
                if trace["segments"] != expected:
                    found = ", ".join(f"{item[1]}/scan_out[{item[2]}]" if item[0] == "block" else item[1]
                                      for item in trace["segments"][:3])
                    problems.append(f"netlist: passes through {found or 'no flop'}")
                else:
                    inner = tile.chain(f"scan_out[{row['block'][1]}]")
                    mismatch = compare_order(listed["flops"], inner["flops"])
                    if mismatch:
                        problems.append(f"netlist: {mismatch}")
            else:
                mismatch = compare_order(listed["flops"], trace["flops"])
                if mismatch:
                    problems.append(f"netlist: {mismatch}")
        row["length"] = listed["length"] if listed else row["netlist"]
        row["problems"] = problems

    stray = design.scan_flops() - owned
    enables = design.enable_faults()
    if design is not tile:
        tile_owned = set()
        for out_bit in tile.module.bits("scan_out"):
            tile_owned.update(tile.chain(out_bit)["flops"])
        stray |= {f"dpd_tile/{name}" for name in tile.scan_flops() - tile_owned}
        enables += [f"dpd_tile/{name}" for name in tile.enable_faults()]
    faults = []
    if stray:
        faults.append(f"{len(stray)} scan flops are on no chain, first {sorted(stray)[0]}")
    if enables:
        faults.append(f"{len(enables)} shift enables do not come from scan_en, first {enables[0]}")
    return design, rows, faults


# PATTERN
def patterns(rows, cycles):
    streams = {}
    for bit in rows:
        generator = random.Random(f"scan shift {bit}")
        bits = [int(char) for char in PREFIX_BITS]
        bits += [generator.getrandbits(1) for _ in range(cycles - len(bits))]
        streams[bit] = bits
    return streams


def prepare(args):
    design, rows, faults = expected_chains(args)
    cycles = max(row["length"] for row in rows.values()) + COMPARED_BITS
    streams = patterns(rows, cycles)
    width = len(rows)
    with open(f"{args.work}/pattern.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[bit][cycle]) for bit in reversed(range(width))) + "\n")

    clocks = args.clocks.split(",")
    resets = args.resets.split(",")
    lines = [f"  {design.module.name} dut ("]
    items = []
    for name, (direction, _) in design.module.ports.items():
        if name in ("scan_in", "scan_out", "scan_en"):
            items.append(f"    .{name}({name})")
        elif direction != "input":
            items.append(f"    .{name}()")
        elif name in clocks:
            items.append(f"    .{name}(shift_clock)")
        elif name in resets:
            items.append(f"    .{name}('1)")
        else:
            items.append(f"    .{name}('0)")
    lines.append(",\n".join(items))
    lines.append("  );")
    with open(f"{args.work}/dut.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(f"{args.work}/expected.txt", "w") as handle:
        handle.write(f"cycles {cycles}\n")
        for bit, row in sorted(rows.items()):
            listed = row["listed"]["length"] if row["listed"] else "none"
            handle.write(f"bit {bit} listed {listed} netlist {row['netlist']} length {row['length']}"
                         f" problems {'|'.join(row['problems'])}\n")
        for fault in faults:
            handle.write(f"fault {fault}\n")
    print(f"{width} chains, {cycles} shift cycles, "
          f"{len(design.plain_flops())} flops and latches without scan at the {args.level}")
    return 0


# CHECK
def read_expected(path):
    rows = {}
    faults = []
    cycles = 0
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split(" ", 9)
            if words[0] == "cycles":
                cycles = int(words[1])
            elif words[0] == "bit":
                problems = words[9] if len(words) > 9 else ""
                rows[int(words[1])] = {"listed": words[3], "netlist": int(words[5]), "length": int(words[7]),
                                       "problems": [item for item in problems.split("|") if item]}
            elif words[0] == "fault":
                faults.append(line.rstrip("\n").split(" ", 1)[1])
    return rows, faults, cycles


def explain(out_value, out_known, streams, own, cycles):
    """Finds a scan_in bit, stage count and polarity that account for every known scan_out bit."""
    full = (1 << cycles) - 1
    for source in [own] + [bit for bit in streams if bit != own]:
        bits = streams[source]
        value = sum(bit << cycle for cycle, bit in enumerate(bits))
        for stages in range(cycles - 32):
            window = full & ~((1 << stages) - 1) & out_known
            shifted = (value << stages) & full
            for inverted in (0, 1):
                predicted = shifted ^ (full if inverted else 0)
                wrong = bin((predicted ^ out_value) & window).count("1")
                if wrong == 0 and bin(window).count("1") >= 32:
                    return source, stages, inverted
    return None


def check(args):
    rows, faults, cycles = read_expected(f"{args.work}/expected.txt")
    width = len(rows)
    streams = patterns(rows, cycles)
    samples = []
    with open(args.log) as handle:
        for line in handle:
            if line.startswith(SHIFT_TAG):
                samples.append(line[len(SHIFT_TAG):].strip())
    failed = False
    if len(samples) != cycles or any(len(sample) != width for sample in samples):
        print(f"the simulation printed {len(samples)} of {cycles} samples")
        failed = True

    for bit, row in sorted(rows.items()):
        problems = list(row["problems"])
        length = row["length"]
        inverted = length % 2
        out_value = 0
        out_known = 0
        for cycle, sample in enumerate(samples):
            char = sample[width - 1 - bit] if len(sample) == width else "x"
            if char in "01":
                out_known |= 1 << cycle
                out_value |= int(char) << cycle
        wrong = 0
        unknown = 0
        for cycle in range(length, cycles):
            expected = streams[bit][cycle - length] ^ inverted
            if not out_known >> cycle & 1:
                unknown += 1
            elif (out_value >> cycle & 1) != expected:
                wrong += 1
        compared = cycles - length
        if wrong or unknown or len(samples) != cycles:
            found = explain(out_value, out_known, streams, bit, len(samples)) if samples else None
            detail = f"shift: {wrong} wrong and {unknown} unknown of {compared} bits"
            if found:
                source, stages, polarity = found
                detail += (f", scan_out follows scan_in[{source}] after {stages} stages"
                           f"{' inverted' if polarity else ''}")
            else:
                detail += ", no stage count explains scan_out"
            problems.append(detail)
        verdict = "FAIL" if problems else "PASS"
        failed |= bool(problems)
        line = (f"chain {bit:2d}  listed {row['listed']:>5}  netlist {row['netlist']:5d}  "
                f"expected {length:5d} {'inverting' if inverted else 'non-inverting':13s}  "
                f"compared {compared:4d} bits  {verdict}")
        if problems:
            line += "  " + "; ".join(problems)
        print(line)

    for fault in faults:
        failed = True
        print(fault)
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


# FAULTS FOR THE SELF-TEST
def plant_faults(args):
    """Skips one stage, swaps two chains' inputs and ties one stage to zero."""
    chains = read_chains(args.tile_chains)
    with open(args.tile_netlist) as handle:
        text = handle.read()

    def si_of(flop):
        pattern = re.compile(r"(SDF\w+\s+\\?" + re.escape(flop) + r"\s*\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"no SI pin found on {flop}")
        return match

    def set_si(flop, net):
        nonlocal text
        match = si_of(flop)
        text = text[:match.start(2)] + net + text[match.end(2):]

    skip_chain, swap_chains, stuck_chain = args.skip, args.swap, args.stuck
    stage = len(chains[skip_chain]["flops"]) // 2
    skipped = chains[skip_chain]["flops"][stage]
    following = chains[skip_chain]["flops"][stage + 1]
    set_si(following, si_of(skipped).group(2))

    first_a = chains[swap_chains[0]]["flops"][0]
    first_b = chains[swap_chains[1]]["flops"][0]
    net_a, net_b = si_of(first_a).group(2), si_of(first_b).group(2)
    set_si(first_a, net_b)
    set_si(first_b, net_a)

    stuck = chains[stuck_chain]["flops"][len(chains[stuck_chain]["flops"]) // 3]
    set_si(stuck, "1'b0")

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"chain {skip_chain}: {following} now skips {skipped}")
    print(f"chains {swap_chains[0]} and {swap_chains[1]}: first stages swap their inputs")
    print(f"chain {stuck_chain}: {stuck} shifts in a constant zero")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "check", "plant"])
    parser.add_argument("--level", choices=["tile", "top"], default="tile")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--tile-instance", default="gen_tile[%d].u_tile")
    parser.add_argument("--clocks", default="clk")
    parser.add_argument("--resets", default="rst_n")
    parser.add_argument("--work")
    parser.add_argument("--log")
    parser.add_argument("--out")
    parser.add_argument("--skip", type=int, default=3)
    parser.add_argument("--swap", type=int, nargs=2, default=[1, 4])
    parser.add_argument("--stuck", type=int, default=5)
    args = parser.parse_args()
    if args.step == "prepare":
        return prepare(args)
    if args.step == "check":
        return check(args)
    return plant_faults(args)


if __name__ == "__main__":
    sys.exit(main())
