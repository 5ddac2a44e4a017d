"""Trace the scan chains of a level's netlist and write the shift bench's chain table and extra cell models.

Usage: scan_chains.py OUTPUT_DIR CELL_MODELS TOP_NETLIST [PARTITION_NETLIST ...]
"""
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
REPEATER = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICGx")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []                     # (master, name, {pin: [bits]})
        self.aliases = []                       # (bit, bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(bin(int(d, 16))[2:].zfill(4) if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "d":
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(bin(int(d, 8))[2:].zfill(3) for d in digits)
    bits = bits.zfill(int(size))[-int(size):]
    return [f"'{bit}" for bit in bits]


def parse(path, modules):
    stream = tokens(Path(path).read_text())
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise SystemExit(f"{path}: expected {expected!r}, found {token!r} near token {position}")
        position += 1
        return token

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if position < len(stream) and stream[position] == "[":
            take("[")
            high = int(take())
            if stream[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(name_of(take()))
        modules[module.name] = module
        if stream[position] == "(":
            take("(")
            while stream[position] != ")":
                token = take()
                if token != ",":
                    module.ports.append(name_of(token))
            take(")")
        take(";")
        while stream[position] != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire", "reg"):
                declared_range = None
                if stream[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    declared_range = (msb, lsb)
                while True:
                    name = name_of(take())
                    if declared_range:
                        module.ranges[name] = declared_range
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.aliases += list(zip(left, right))
            elif word in ("always", "initial", "function", "task", "supply0", "supply1"):
                raise SystemExit(f"{path}: {module.name} is not a structural netlist ({word})")
            else:
                master = word
                if stream[position] == "#":
                    raise SystemExit(f"{path}: parameterized instance of {master}")
                instance = name_of(take())
                take("(")
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        take(",")
                        continue
                    take(".")
                    pin = name_of(take())
                    take("(")
                    pins[pin] = expression(module) if stream[position] != ")" else []
                    take(")")
                take(")")
                take(";")
                module.instances.append((master, instance, pins))
        take("endmodule")


def cell_directions(path):
    """Pin directions of the cell models: {master: {pin: direction}}."""
    directions = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if match:
            current = directions.setdefault(match.group(1), {})
            continue
        match = re.match(r"\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", line)
        if match and current is not None:
            current[match.group(2)] = match.group(1)
    return directions


class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.traced = {}

    def trace(self, module_name):
        """{chain: (length, inverted, end, flops)} of a module's scan_in bits."""
        if module_name in self.traced:
            return self.traced[module_name]
        module = self.modules[module_name]
        parent = {}

        def root(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            parent[root(left)] = root(right)

        loads = {}
        for master, instance, pins in module.instances:
            for pin, bits in pins.items():
                if master in self.modules:
                    names = self.modules[master].bits(pin)
                    if len(names) != len(bits):
                        raise SystemExit(f"{module_name}/{instance}.{pin}: {len(bits)} bits for {len(names)}")
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                for name, bit in zip(names, bits):
                    loads.setdefault(root(bit), []).append((master, instance, name, pins))

        outputs = {root(bit): bit for bit in module.bits("scan_out")} if "scan_out" in module.ranges else {}
        scan_inputs = [bit for bit in module.bits("scan_in")] if "scan_in" in module.ranges else []
        # Chain continuations of a net behind repeaters: scan inputs of flops and
        # partitions, and output ports, each with the inversion on the way.
        def continuations(net):
            found = []
            pending = [(net, 0)]
            visited = set()
            while pending:
                net, parity = pending.pop()
                if net in visited:
                    continue
                visited.add(net)
                if net in outputs:
                    found.append(("port", outputs[net], parity))
                for master, instance, pin, pins in loads.get(net, []):
                    if REPEATER.match(master) and pin == "A":
                        pending.append((root(pins["Y"][0]), parity ^ master.startswith("INV")))
                    elif SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", (master, instance, pins), parity))
                    elif master in self.modules and pin.startswith("scan_in["):
                        found.append(("partition", (master, instance, pin, pins), parity))
            return found

        result = {}
        for start in scan_inputs:
            chain = int(re.search(r"\[(\d+)\]$", start).group(1))
            net = root(start)
            length = 0
            inverted = 0
            flops = []
            seen = set()
            ending = None
            while ending is None:
                steps = continuations(net)
                if len(steps) > 1:
                    ending = f"fork into {len(steps)} loads after {length} flops"
                    break
                if not steps:
                    ending = f"break after {length} flops"
                    break
                kind, step, parity = steps[0]
                inverted ^= parity
                if kind == "port":
                    ending = step
                    break
                if step[1] in seen:
                    ending = f"loop at {step[1]}"
                    break
                seen.add(step[1])
                if kind == "flop":
                    master, instance, pins = step
                    length += 1
                    inverted ^= 1
                    flops.append(f"{module_name}/{instance}")
                    if not pins.get("QN"):
                        ending = f"{instance} has no QN net"
                        break
                    net = root(pins["QN"][0])
                else:
                    master, instance, pin, pins = step
                    inner = self.trace(master)[int(re.search(r"\[(\d+)\]$", pin).group(1))]
                    inner_length, inner_inverted, inner_end, inner_flops = inner
                    if not inner_end.startswith("scan_out["):
                        ending = f"{instance}: {inner_end}"
                        break
                    length += inner_length
                    inverted ^= inner_inverted
                    flops += [f"{instance}/{flop}" for flop in inner_flops]
                    names = self.modules[master].bits("scan_out")
                    net = root(pins["scan_out"][names.index(inner_end)])
            result[chain] = (length, inverted, ending, flops)
        self.traced[module_name] = result
        return result

    def scan_flop_count(self, module_name):
        count = 0
        for master, _, _ in self.modules[module_name].instances:
            if SCAN_FLOP.match(master):
                count += 1
            elif master in self.modules:
                count += self.scan_flop_count(master)
        return count


def masters_used(modules, name, found):
    for master, _, pins in modules[name].instances:
        if master in modules:
            masters_used(modules, master, found)
        else:
            found.setdefault(master, 0)
            found[master] = max(found[master], len(pins))
    return found


def main():
    output = Path(sys.argv[1])
    directions = cell_directions(sys.argv[2])
    modules = {}
    for netlist in sys.argv[3:]:
        parse(netlist, modules)
    with open(sys.argv[3]) as handle:
        top = re.search(r"^\s*module\s+(\S+)", handle.read(), re.M).group(1)
    output.mkdir(parents=True, exist_ok=True)

    # CELL MODELS
    # Clock gates and physical cells have no model from Liberty. SRAMs come from their RTL.
    extras = []
    missing = []
    for master, pin_count in sorted(masters_used(modules, top, {}).items()):
        if master in directions or master.startswith("fakeram"):
            continue
        if CLOCK_GATE.match(master):
            extras.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                          "  reg enable;\n"
                          "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                          "  assign GCLK = CLK & enable;\nendmodule\n")
        elif pin_count == 0:
            extras.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise SystemExit(f"no simulation model for {', '.join(missing)}")
    (output / "extra_cells.v").write_text("// Generated by tb/scan/scan_chains.py.\n" + "".join(extras))

    # CHAINS
    chains = Chains(modules)
    table = chains.trace(top)
    if not table:
        raise SystemExit(f"{top} has no scan_in port")
    on_chains = sum(len(entry[3]) for entry in table.values())
    distinct = len({flop for entry in table.values() for flop in entry[3]})
    total = chains.scan_flop_count(top)
    count = max(table) + 1
    lines = ["// Generated by tb/scan/scan_chains.py.",
             f"localparam int CHAINS = {count};",
             f"localparam int LONGEST = {max(entry[0] for entry in table.values())};"]
    lines.append("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(table[c][0]) for c in range(count)) + "};")
    lines.append("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(table[c][1]) for c in range(count)) + "};")
    lines.append("localparam int SCAN_OUT [CHAINS] = '{" + ", ".join(
        re.search(r"\[(\d+)\]$", table[c][2]).group(1) if table[c][2].startswith("scan_out[") else "-1"
        for c in range(count)) + "};")
    (output / "chains.svh").write_text("\n".join(lines) + "\n")

    # TESTBENCH TOP
    module = modules[top]
    connections = []
    for port in module.ports:
        if module.directions.get(port) != "input":
            continue
        if port.startswith("clk"):
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port.startswith("rst"):
            connections.append(f".{port}(1'b1)")
    connections.append(".scan_out(scan_out)")
    (output / "dut.svh").write_text("// Generated by tb/scan/scan_chains.py.\n"
                                    f"{top} dut ({', '.join(connections)});\n")

    # REPORT
    for chain in range(count):
        length, inverted, ending, _ = table[chain]
        print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}, ends at {ending}")
    print(f"{top}: {count} chains, {on_chains} flops on chains ({distinct} distinct), {total} scan flops in the netlist")
    bad = [chain for chain in range(count) if not table[chain][2].startswith("scan_out[")]
    if bad or distinct != on_chains or on_chains != total:
        print(f"TRACE FAIL: chains {bad} do not end at a scan output, or flops are missing or repeated")
        sys.exit(1)


if __name__ == "__main__":
    main()
