#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = []
    position = 0

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += expression()
                token = tokens[position]
                position += 1
                if token == "}":
                    return bits
        position += 1
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))
            return ["1'b" + bit for bit in digits[2:].zfill(int(width))[-int(width):]]
        name = net_name(token)
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            position += 3
            return [f"{name}[{index}]"]
        width = module.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(net_name(tokens[position + 1]))
            modules.append(module)
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = net_name(tokens[position])
                if width:
                    module.widths[name] = width
                if token != "wire":
                    module.ports[name] = token
                position += 1
                if tokens[position] == ";":
                    break
                position += 1
            position += 1
            continue
        if token == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            module.aliases += list(zip(left, right))
            continue
        master = token
        name = net_name(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = net_name(tokens[position + 1])
            position += 3
            bits = [] if tokens[position] == ")" else expression()
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        position += 2
        module.instances[name] = (master, pins)
    return modules


class Netlist:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = {}
        for name, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(find(net), []).append((name, pin))
        self.output_ports = {}
        for port, direction in module.ports.items():
            if direction != "output":
                continue
            width = module.widths.get(port)
            bits = [port] if not width else [f"{port}[{i}]" for i in range(min(width), max(width) + 1)]
            for bit in bits:
                self.output_ports.setdefault(find(bit), []).append(bit)

    # next chain element after a net, through buffers and inverters
    def follow(self, net, invert):
        found = []
        pending = [(self.find(net), invert)]
        seen = set()
        while pending:
            net, invert = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, invert))
            for name, pin in self.loads.get(net, []):
                master, pins = self.module.instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, invert))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), invert))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.find(pins["Y"]), invert))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.find(pins["Y"]), invert ^ 1))
        return found

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        flops = []
        length = 0
        invert = 0
        while True:
            found = self.follow(net, invert)
            if len(found) != 1:
                where = flops[-1] if flops else net
                listing = ", ".join(str(item[1]) for item in found) or "nothing"
                raise SystemExit(f"scan_chains: chain {chain} forks or stops after {where}: {listing}")
            kind, target, invert = found[0]
            if kind == "port":
                return length, invert, target, flops
            if kind == "flop":
                if target in flops:
                    raise SystemExit(f"scan_chains: chain {chain} loops at {target}")
                flops.append(target)
                length += 1
                invert ^= 1
                net = self.module.instances[target][1]["QN"]
                continue
            name, pin = target
            master, pins = self.module.instances[name]
            index = int(pin[len("scan_in["):-1])
            block_length, block_invert = self.blocks[master][index]
            flops.append(f"{name}/chain{index}")
            length += block_length
            invert ^= block_invert
            net = pins[f"scan_out[{index}]"]


def chain_ports(module):
    width = module.widths.get("scan_in")
    if not width:
        raise SystemExit(f"scan_chains: {module.name} has no scan_in bus")
    return list(range(min(width), max(width) + 1))


def chains(arguments):
    blocks = {}
    for item in arguments.block:
        name, path = item.split("=", 1)
        block = next(m for m in parse(path) if m.name == name)
        netlist = Netlist(block, {})
        blocks[name] = {}
        for chain in chain_ports(block):
            length, invert, end, _ = netlist.trace(chain)
            if end != f"scan_out[{chain}]":
                raise SystemExit(f"scan_chains: {name} chain {chain} ends at {end}")
            blocks[name][chain] = (length, invert)

    module = parse(arguments.netlist)[0]
    netlist = Netlist(module, blocks)
    on_chain = set()
    lines = []
    failed = False
    for chain in chain_ports(module):
        length, invert, end, flops = netlist.trace(chain)
        if end != f"scan_out[{chain}]":
            print(f"scan_chains: chain {chain} ends at {end}", file=sys.stderr)
            failed = True
        on_chain.update(flops)
        lines.append(f"{chain} {length} {invert}")
        print(f"chain {chain} length {length} inverting {invert} elements {len(flops)}")
    scan_flops = {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
    missing = sorted(scan_flops - on_chain)
    if missing:
        print(f"scan_chains: {len(missing)} scan flops on no chain, first {missing[0]}", file=sys.stderr)
        failed = True
    print(f"{module.name}: {len(scan_flops)} scan flops, {len(lines)} chains")
    if failed:
        sys.exit(1)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) else "\\" + name + " "


def break_chain(arguments):
    module = parse(arguments.netlist)[0]
    _, _, _, flops = Netlist(module, {}).trace(arguments.chain)
    flops = [flop for flop in flops if "/chain" not in flop]
    if len(flops) < 3:
        raise SystemExit(f"scan_chains: chain {arguments.chain} has too few flops to break")
    middle = len(flops) // 2
    source = ""
    if arguments.mode == "bypass":
        source = verilog_name(module.instances[flops[middle - 1]][1]["SI"])
    with open(arguments.netlist) as handle:
        text = handle.read()
    start = re.search(r"\s" + re.escape(verilog_name(flops[middle])) + r"\s*\(", text).start()
    end = text.index(";", start)
    rewritten, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({source})", text[start:end])
    if count != 1:
        raise SystemExit(f"scan_chains: no SI pin on {flops[middle]}")
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + rewritten + text[end:])
    print(f"chain {arguments.chain} flop {middle} of {len(flops)}: {flops[middle]} SI ({source.strip() or 'open'})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("chains", help="chain table: scan port, flops, inversion")
    table.add_argument("netlist")
    table.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                       help="hard block whose own chains join the ports of its instances")
    table.add_argument("--out", required=True)
    table.set_defaults(run=chains)
    broken = commands.add_parser("break", help="copy of a netlist with one chain cut in the middle")
    broken.add_argument("netlist")
    broken.add_argument("chain", type=int)
    broken.add_argument("out")
    broken.add_argument("--mode", choices=("bypass", "open"), default="bypass")
    broken.set_defaults(run=break_chain)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
