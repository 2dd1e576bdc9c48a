#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_REGISTER = re.compile(r"^SDFH")
PLAIN_REGISTER = re.compile(r"^(DFF|DHL|DLL)")
SYNCHRONIZER_FIRST = re.compile(r"(^|[./])meta($|[$\[._])")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LOCKUP_LATCH = re.compile(r"^DLL")
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


class ChainError(Exception):
    pass


# lockup latches met on the chains, which are no unscanned registers
chained_latches = set()


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.directions = {}
        self.instances = {}
        self.loads = {}
        self.aliases = []

    def width(self, port):
        msb, lsb, _ = self.ports[port]
        return abs(msb - lsb) + 1

    def bits(self, port):
        msb, lsb, bus = self.ports[port]
        if not bus:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


def split_connection(module_of, master, pin, text):
    """Bits of a connection, most significant first, as nets of the parent."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    child = module_of.get(master)
    if child and pin in child.ports and child.ports[pin][2]:
        return [f"{text}[{i}]" for i in range(child.width(pin) - 1, -1, -1)]
    return [net_name(text)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            for statement in match.group(3).split(";"):
                statement = " ".join(statement.split())
                if not statement:
                    continue
                declaration = DECLARATION.match(statement)
                if declaration:
                    direction, msb, lsb, names = declaration.groups()
                    for name in names.split(","):
                        module.ports[net_name(name)] = (int(msb or 0), int(lsb or 0), msb is not None)
                        module.directions[net_name(name)] = direction
                    continue
                if statement.startswith(("wire ", "wire[", "reg ", "supply")):
                    continue
                if statement.startswith("assign "):
                    left, right = statement[len("assign "):].split("=", 1)
                    module.aliases.append((net_name(right), net_name(left)))
                    continue
                instance = INSTANCE.match(statement)
                if not instance:
                    continue
                master, name, body = instance.groups()
                module.instances[net_name(name)] = (master, {pin: text for pin, text in CONNECTION.findall(body)})
            modules[module.name] = module
    for module in modules.values():
        for name, (master, pins) in module.instances.items():
            for pin, text in pins.items():
                for position, bit in enumerate(split_connection(modules, master, pin, text)):
                    module.loads.setdefault(bit, []).append((name, pin, position))
        for right, left in module.aliases:
            module.loads.setdefault(right, []).append((None, left, 0))
    return modules


def child_bit(modules, master, pin, position):
    child = modules[master]
    return child.bits(pin)[position]


def output_net(modules, module, name, pin, bit_index=None):
    master, pins = module.instances[name]
    bits = split_connection(modules, master, pin, pins[pin])
    if bit_index is None:
        return bits[0]
    return bits[len(bits) - 1 - bit_index]


def next_stops(modules, module, net):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    stops = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inverted = pending.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        if re.fullmatch(r"scan_out\[\d+\]", current):
            stops.append(("port", current, inverted))
        for name, pin, position in module.loads.get(current, []):
            if name is None:
                pending.append((pin, inverted))
                continue
            master = module.instances[name][0]
            if SCAN_REGISTER.match(master) and pin == "SI":
                stops.append(("register", name, inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                following = output_net(modules, module, name, "Y")
                pending.append((following, inverted ^ bool(INVERTER.match(master))))
            elif LOCKUP_LATCH.match(master) and pin == "D":
                # a lockup latch passes the bit on in the same cycle
                chained_latches.add(name)
                pending.append((output_net(modules, module, name, "Q"), inverted))
            elif master in modules and pin == "scan_in":
                stops.append(("block", (name, child_bit(modules, master, pin, position)), inverted))
    return stops


def trace(modules, module, chain, memo):
    key = (module.name, chain)
    if key in memo:
        return memo[key]
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    registers = []
    visited = set()
    while True:
        stops = next_stops(modules, module, net)
        if len(stops) != 1:
            where = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            raise ChainError(f"{module.name} chain {chain}: net {net} after {length} registers reaches {where}")
        kind, target, inverted = stops[0]
        inversions += inverted
        if kind == "port":
            end = int(re.search(r"\[(\d+)\]", target).group(1))
            if end != chain:
                raise ChainError(f"{module.name} chain {chain} ends at {target}")
            memo[key] = (length, inversions % 2, registers)
            return memo[key]
        if kind == "register":
            if target in visited:
                raise ChainError(f"{module.name} chain {chain} loops at {target}")
            visited.add(target)
            registers.append(target)
            length += 1
            inversions += 1
            net = output_net(modules, module, target, "QN")
        else:
            name, bit = target
            child = modules[module.instances[name][0]]
            child_chain = int(re.search(r"\[(\d+)\]", bit).group(1))
            child_length, child_inversions, _ = trace(modules, child, child_chain, memo)
            length += child_length
            inversions += child_inversions
            net = output_net(modules, module, name, "scan_out", child_chain)


def scan_registers(module):
    return {name for name, (master, _) in module.instances.items() if SCAN_REGISTER.match(master)}


def plain_registers(module):
    return {name for name, (master, _) in module.instances.items() if PLAIN_REGISTER.match(master)}


def write_wrapper(path, module, chains, clocks):
    lines = [
        "module scan_shift_dut (",
        "  input  logic scan_clock,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} u_block (",
    ]
    connections = []
    for port, (msb, lsb, bus) in module.ports.items():
        width = abs(msb - lsb) + 1
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port in clocks:
            connections.append(f"    .{port}(scan_clock)")
        elif port in ("scan_en", "test_mode") or re.search(r"rst_n", port):
            connections.append(f"    .{port}(1'b1)")
        elif module.directions[port] == "input":
            connections.append(f"    .{port}({width}'d0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", default="scan_clk", help="inputs that carry the scan clock")
    parser.add_argument("--lengths", help="chain file for the bench")
    parser.add_argument("--wrapper", help="bench wrapper around the netlist")
    parser.add_argument("--hold-register", type=int, metavar="CHAIN",
                        help="copy the first netlist with scan_en tied low at the middle register of CHAIN")
    parser.add_argument("--broken", help="where that copy goes")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
    top = modules[arguments.top]

    memo = {}
    results = []
    try:
        for chain in range(arguments.chains):
            results.append(trace(modules, top, chain, memo))
        for name in {name for name, _ in memo}:
            module = modules[name]
            chained = set()
            for (owner, _), (_, _, registers) in memo.items():
                if owner == name:
                    chained.update(registers)
            missing = scan_registers(module) - chained
            if missing:
                example = sorted(missing)[0]
                raise ChainError(f"{name}: {len(missing)} scan registers on no chain, such as {example}")
            plain = plain_registers(module)
            unscanned = sorted(register for register in plain
                               if not SYNCHRONIZER_FIRST.search(register) and register not in chained_latches)
            if unscanned:
                raise ChainError(f"{name}: {len(unscanned)} registers without scan, such as {unscanned[0]}")
            latches = len(plain & chained_latches)
            print(f"{name}: {len(plain) - latches} synchronizer first stages left off the chains, {latches} lockup latches on them")
    except ChainError as error:
        sys.exit(f"broken chain: {error}")

    for chain, (length, inversions, _) in enumerate(results):
        print(f"chain {chain}: {length} registers, {'inverting' if inversions else 'not inverting'}")
    print(f"{len(results)} chains, {sum(result[0] for result in results)} registers")

    if arguments.lengths:
        with open(arguments.lengths, "w") as out:
            for length, inversions, _ in results:
                out.write(f"{(inversions << 31) | length:08x}\n")
    if arguments.wrapper:
        write_wrapper(arguments.wrapper, top, arguments.chains, arguments.clocks.split(","))
    if arguments.hold_register is not None:
        registers = results[arguments.hold_register][2]
        if not registers:
            sys.exit(f"chain {arguments.hold_register} has no register of {arguments.top}")
        victim = registers[len(registers) // 2]
        text = open(arguments.netlists[0]).read()
        escaped = re.escape("\\" + victim) if not re.fullmatch(r"\w+", victim) else re.escape(victim)
        match = re.search(escaped + r"\s*\(([^;]*?)\.SE\(([^()]*)\)", text)
        if not match:
            sys.exit(f"cannot find the scan enable of {victim}")
        text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
        with open(arguments.broken, "w") as out:
            out.write(text)
        print(f"scan_en tied low at {victim}, register {len(registers) // 2} of chain {arguments.hold_register}")


if __name__ == "__main__":
    main()
