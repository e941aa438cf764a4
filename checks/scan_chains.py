#!/usr/bin/env python3

import argparse
import json
import os
import random
import re
import sys

REPEATERS = ("BUF", "INV", "HB", "CKINV", "CKBUF")
INVERTERS = ("INV", "CKINV")
MAX_REPEATERS = 12
MARGIN_CYCLES = 100

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\[\s*-?\d+\s*:\s*-?\d+\s*\])|([().,;{}=])")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.alias = {}

    def root(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b:
            self.alias[a] = b

    def bits(self, name):
        """The bit names of a port or net as written, most significant first."""
        if name in self.ports and self.ports[name][1]:
            msb, lsb = self.ports[name][1]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def build(self):
        self.loads = {}
        self.pin_net = {}
        for cell, name, pins in self.instances:
            for pin, net in pins.items():
                net = self.root(net)
                self.pin_net[(name, pin)] = net
                self.loads.setdefault(net, []).append((cell, name, pin))
        self.cell_of = {name: cell for cell, name, _ in self.instances}


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, constant, width, mark = match.groups()
        if escaped is not None:
            yield escaped
        else:
            yield word or constant or (width and width.replace(" ", "")) or mark


def connection_bits(parts, module):
    """Bits of a connection, most significant first."""
    if not parts:
        return []
    if parts[0] == "{":
        bits = []
        for part in " ".join(parts[1:-1]).split(" , "):
            bits += connection_bits(part.split(" "), module)
        return bits
    return module.bits(parts[0])


def read_netlist(path, modules):
    with open(path) as stream:
        words = list(tokens(stream.read()))
    position = 0
    module = None

    def statement():
        nonlocal position
        start = position
        while words[position] != ";":
            position += 1
        position += 1
        return words[start:position - 1]

    while position < len(words):
        if words[position] == "module":
            head = statement()
            module = Module(head[1])
            modules[module.name] = module
            continue
        if words[position] == "endmodule":
            position += 1
            module = None
            continue
        body = statement()
        kind = body[0]
        if kind in ("input", "output", "inout", "wire"):
            width = None
            names = body[1:]
            if names and names[0].startswith("["):
                msb, lsb = (int(v) for v in names[0][1:-1].split(":"))
                width = (msb, lsb)
                names = names[1:]
            if kind != "wire":
                for name in names:
                    if name != ",":
                        module.ports[name] = (kind, width)
            continue
        if kind == "assign":
            equals = body.index("=")
            left = connection_bits(body[1:equals], module)
            right = connection_bits(body[equals + 1:], module)
            for a, b in zip(left, right):
                module.join(a, b)
            continue
        cell, name = body[0], body[1]
        pins = {}
        depth = 0
        pin = None
        connection = []
        for word in body[3:-1]:
            if word == "." and depth == 0:
                pin = None
                continue
            if pin is None:
                pin = word
                continue
            if word == "(":
                depth += 1
                if depth == 1:
                    connection = []
                    continue
            if word == ")":
                depth -= 1
                if depth == 0:
                    pins[pin] = list(connection)
                    continue
            if depth >= 1:
                connection.append(word)
        module.instances.append((cell, name, pins))


def expand(modules):
    """Connections as single bits, once every module's ports are known."""
    for module in modules.values():
        expanded = []
        for cell, name, pins in module.instances:
            flat = {}
            for pin, parts in pins.items():
                bits = connection_bits(parts, module)
                if cell in modules:
                    flat.update(zip(modules[cell].bits(pin), bits))
                elif bits:
                    flat[pin] = bits[0]
            expanded.append((cell, name, flat))
        module.instances = expanded


def master_of(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.traced = {}

    def stops(self, module, net, budget, inversions):
        """Chain elements reached from a net over repeaters: (kind, instance, pin, inversions)."""
        found = []
        for cell, name, pin in module.loads.get(net, []):
            master = master_of(cell)
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, pin, inversions))
            elif cell in self.modules and pin.startswith("scan_in["):
                found.append(("block", name, pin, inversions))
            elif budget and pin == "A" and master.startswith(REPEATERS):
                following = module.pin_net.get((name, "Y"))
                if following is not None:
                    found += self.stops(module, following, budget - 1, inversions + master.startswith(INVERTERS))
        for port in module.bits("scan_out"):
            if module.root(port) == net:
                found.append(("port", port, int(port[9:-1]), inversions))
        return found

    @staticmethod
    def tied_spare(module, name):
        """A spare flop with D, SI and SE all on its own cluster's tie net, which holds a constant and joins no chain."""
        match = re.match(r"spare_(r\d+c\d+)_", name)
        if not match:
            return False
        tie = module.root(f"spare_{match.group(1)}_tie_lo")
        return all(module.pin_net.get((name, pin)) == tie for pin in ("D", "SI", "SE"))

    def trace(self, name):
        """Each chain of a module: its scan_out bit, flop count, inversions and the blocks it passes."""
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        module.build()
        chains = {}
        problems = []
        on_chain = set()
        ports = module.bits("scan_in")
        for index in range(len(ports)):
            port = f"scan_in[{index}]"
            net = module.root(port)
            flops, inversions, blocks = 0, 0, []
            seen = set()
            while True:
                found = self.stops(module, net, MAX_REPEATERS, 0)
                if len(found) != 1:
                    what = "reaches nothing" if not found else f"forks to {', '.join(f[1] for f in found[:4])}"
                    problems.append(f"chain {index} {what} after {flops} flops (net {net})")
                    chains[index] = None
                    break
                kind, element, pin, passed = found[0]
                inversions += passed
                if kind == "port":
                    chains[index] = {"out": pin, "flops": flops, "inversions": inversions, "blocks": blocks}
                    break
                if element in seen:
                    problems.append(f"chain {index} loops at {element}")
                    chains[index] = None
                    break
                seen.add(element)
                if kind == "flop":
                    flops += 1
                    inversions += 1
                    on_chain.add(element)
                    net = module.pin_net.get((element, "QN"))
                else:
                    inner_index = int(re.search(r"\[(\d+)\]", pin).group(1))
                    inner = self.trace(module.cell_of[element])["chains"].get(inner_index)
                    if inner is None:
                        problems.append(f"chain {index} enters {element} on a chain that could not be traced")
                        chains[index] = None
                        break
                    flops += inner["flops"]
                    inversions += inner["inversions"]
                    blocks.append(element)
                    net = module.pin_net.get((element, f"scan_out[{inner['out']}]"))
                if net is None:
                    problems.append(f"chain {index} stops at an unconnected output of {element}")
                    chains[index] = None
                    break
        scan_flops = {name for cell, name, _ in module.instances if master_of(cell).startswith("SDFH")}
        spares = {name for name in scan_flops if self.tied_spare(module, name)}
        scan_flops -= spares
        result = {"chains": chains, "problems": problems, "scan_flops": len(scan_flops),
                  "off_chain": sorted(scan_flops - on_chain), "spares": len(spares)}
        self.traced[name] = result
        return result


def prepare(args):
    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    expand(modules)
    if args.top not in modules:
        print(f"FAIL scan shift: no module {args.top} in {', '.join(args.netlist)}")
        sys.exit(1)
    top = modules[args.top]
    tracer = Chains(modules)
    result = tracer.trace(args.top)
    lengths = [c["flops"] for c in result["chains"].values() if c]
    cycles = (max(lengths) if lengths else 0) + MARGIN_CYCLES
    width = len(top.bits("scan_in"))

    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "patterns.txt"), "w") as stream:
        for row in patterns:
            stream.write("".join(str(bit) for bit in reversed(row)) + "\n")

    clocks = [name for name in ("clk", "apb_pclk") if name in top.ports]
    connections = [f".{name}({name})" for name in clocks + ["scan_en", "scan_in", "scan_out"]]
    samples = os.path.join(os.path.abspath(args.out), "samples.txt")
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        *[f"  logic {name} = 1'b0;" for name in clocks],
        "  logic scan_en = 1'b1;",
        f"  logic [{width - 1}:0] scan_in;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer samples;",
        "",
        f"  {args.top} dut ({', '.join(connections)});",
        "",
        "  initial begin",
        f"    $readmemb(\"{os.path.join(os.path.abspath(args.out), 'patterns.txt')}\", pattern);",
        f"    samples = $fopen(\"{samples}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #4;",
        "      $fdisplay(samples, \"%0d %b %b\", cycle, scan_in, scan_out);",
        "      #1;",
        *[f"      {name} = 1'b1;" for name in clocks],
        "      #5;",
        *[f"      {name} = 1'b0;" for name in clocks],
        "    end",
        "    $fclose(samples);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    with open(os.path.join(args.out, "chains.json"), "w") as stream:
        json.dump({"top": args.top, "netlists": args.source or args.netlist, "cycles": cycles, "width": width,
                   "modules": tracer.traced}, stream, indent=1)
    print(f"scan shift: {width} chains traced in {args.top}, {cycles} shift cycles")


def measured_delay(inputs, outputs, chain, width):
    """The shift delay in cycles and the inversion at which the chain's output follows its input, or None."""
    column = width - 1 - chain
    cycles = len(outputs)
    for delay in range(0, cycles - MARGIN_CYCLES // 2):
        for inverted in (0, 1):
            if all(outputs[t][column] in "01" and int(outputs[t][column]) == int(inputs[t - delay][column]) ^ inverted
                   for t in range(delay, cycles)):
                return delay, inverted
    return None


def judge(args):
    with open(os.path.join(args.out, "chains.json")) as stream:
        plan = json.load(stream)
    inputs, outputs = [], []
    samples = os.path.join(args.out, "samples.txt")
    if not os.path.exists(samples):
        print(f"FAIL scan shift: the simulation left no samples ({samples})")
        sys.exit(1)
    with open(samples) as stream:
        for line in stream:
            _, given, seen = line.split()
            inputs.append(given)
            outputs.append(seen.lower())
    if len(outputs) != plan["cycles"]:
        print(f"FAIL scan shift: {len(outputs)} of {plan['cycles']} cycles simulated")
        sys.exit(1)

    top = plan["modules"][plan["top"]]
    failures = list(top["problems"])
    for name, traced in plan["modules"].items():
        print(f"{name}: {traced['spares']} spare flops left out, each tied on its cluster's tie net")
        if traced["off_chain"]:
            failures.append(f"{name}: {len(traced['off_chain'])} of {traced['scan_flops']} scan flops on no chain, "
                            f"such as {traced['off_chain'][0]}")
    blocks = sorted({b for chain in top["chains"].values() if chain for b in chain["blocks"]})

    print(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'shift':>6} {'inverted':>8}  through")
    lengths = []
    for index in sorted(top["chains"], key=int):
        chain = top["chains"][index]
        if chain is None:
            continue
        found = measured_delay(inputs, outputs, int(index), plan["width"])
        expected = (chain["flops"], chain["inversions"] % 2)
        shift, inverted = found if found else ("none", "-")
        print(f"{index:>5} {chain['flops']:>6} {chain['inversions']:>10} {shift:>6} {inverted:>8}  "
              f"{' '.join(chain['blocks']) or plan['top']}")
        lengths.append(chain["flops"])
        if found != expected:
            failures.append(f"chain {index} should shift in {expected[0]} cycles{' inverted' if expected[1] else ''}, "
                            f"and {'follows its input in none' if not found else f'does in {shift}' + (' inverted' if inverted else '')}")
        if chain["out"] != int(index):
            failures.append(f"chain {index} leaves on scan_out[{chain['out']}]")
        if blocks and int(index) < 2 * len(blocks) and chain["blocks"] != [f"u_tile_{int(index) // 2}"]:
            failures.append(f"chain {index} runs through {chain['blocks']}, not u_tile_{int(index) // 2}")

    for failure in failures:
        print(f"  {failure}")
    count = len(top["chains"])
    span = f"{min(lengths)} to {max(lengths)} flops" if lengths else "no chain traced"
    if failures:
        print(f"FAIL scan shift: {len(failures)} faults on {count} chains of {plan['top']} ({span})")
        sys.exit(1)
    print(f"PASS scan shift: {count} chains of {plan['top']} shift as traced ({span}, "
          f"{sum(lengths)} flops) from {', '.join(plan['netlists'])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--source", action="append", help="database that a netlist was written from")
    parser.add_argument("netlist", nargs="*")
    args = parser.parse_intermixed_args()
    if args.step == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
