#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf")
PLAIN_STORAGE = re.compile(r"^sky130_fd_sc_hd__(df[a-z]*|edf[a-z]*|dlx[a-z]*|dlr[a-z]*|lpflow_inputisolatch)_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|probe_p)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            yield token[1:]
        else:
            yield token


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            words = list(tokens_of(strip_comments(handle.read())))
        position = 0
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            module, position = parse_module(words, position + 1)
            modules[module.name] = module
    return modules


def parse_range(words, position):
    if words[position] != "[":
        return None, position
    msb = int(words[position + 1])
    lsb = int(words[position + 3])
    return (msb, lsb), position + 5


def statement(words, position):
    end = position
    while words[end] != ";":
        end += 1
    return words[position:end], end + 1


def parse_module(words, position):
    module = Module(words[position])
    header, position = statement(words, position + 1)
    module.ports = [word for word in header if word not in "(),"]
    while words[position] != "endmodule":
        keyword = words[position]
        body, position = statement(words, position)
        if keyword in ("input", "output", "inout", "wire"):
            bits, cursor = parse_range(body, 1)
            for name in body[cursor:]:
                if name == ",":
                    continue
                if bits:
                    module.widths[name] = bits
                if keyword != "wire":
                    module.directions[name] = keyword
        elif keyword == "assign":
            split = body.index("=")
            module.assigns.append((body[1:split], body[split + 1:]))
        elif keyword in ("supply0", "supply1", "tri", "reg", "parameter", "localparam", "`timescale"):
            continue
        else:
            module.instances.append(parse_instance(body))
    return module, position + 1


def parse_instance(body):
    master = body[0]
    cursor = 1
    if body[cursor] == "#":
        depth = 0
        while True:
            if body[cursor] == "(":
                depth += 1
            elif body[cursor] == ")":
                depth -= 1
                if depth == 0:
                    break
            cursor += 1
        cursor += 1
    name = body[cursor]
    connections = {}
    cursor += 2
    while cursor < len(body):
        if body[cursor] != ".":
            cursor += 1
            continue
        pin = body[cursor + 1]
        depth = 0
        start = cursor + 2
        end = start
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        connections[pin] = body[start + 1:end]
        cursor = end + 1
    return master, name, connections


def constant_bits(word):
    size, value = word.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(size), "0")[-int(size):]
    return ["'" + bit.lower() for bit in bits]


def expression_bits(module, words):
    """Nets of an expression, MSB first, with constants as "'0" and "'1"."""
    bits = []
    cursor = 0
    while cursor < len(words):
        word = words[cursor]
        if word in "{},":
            cursor += 1
            continue
        if "'" in word:
            bits.extend(constant_bits(word))
            cursor += 1
            continue
        if cursor + 1 < len(words) and words[cursor + 1] == "[":
            if words[cursor + 3] == ":":
                msb, lsb = int(words[cursor + 2]), int(words[cursor + 4])
                cursor += 6
            else:
                msb = lsb = int(words[cursor + 2])
                cursor += 4
            step = -1 if msb >= lsb else 1
            bits.extend(f"{word}[{index}]" for index in range(msb, lsb + step, step))
            continue
        if word in module.widths:
            msb, lsb = module.widths[word]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{word}[{index}]" for index in range(msb, lsb + step, step))
        else:
            bits.append(word)
        cursor += 1
    return bits


def port_bits(module, port):
    if port in module.widths:
        msb, lsb = module.widths[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
    return [port]


class Design:
    """Instance tree of the netlist modules, with the loads of every net."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = top
        self.loads = {}
        self.output_ports = {}
        self.instance_pins = {}
        self.cell_outputs = {}
        for module in modules.values():
            self.index_module(module)

    def index_module(self, module):
        loads = {}
        pins = {}
        for master, name, connections in module.instances:
            child = self.modules.get(master)
            if child is None:
                for pin in ("X", "Y", "Q"):
                    if pin in connections:
                        nets = expression_bits(module, connections[pin])
                        self.cell_outputs[(module.name, name, pin)] = nets[0] if nets else None
            for pin, words in connections.items():
                nets = expression_bits(module, words)
                if child is not None:
                    child_bits = port_bits(child, pin)
                    if len(child_bits) != len(nets):
                        raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(child_bits)} bits, "
                                           f"connection has {len(nets)}")
                    for child_bit, net in zip(child_bits, nets):
                        pins[(name, child_bit)] = net
                        if child.directions.get(pin) == "input":
                            loads.setdefault(net, []).append((name, master, child_bit))
                elif pin not in CELL_OUTPUTS:
                    for net in nets:
                        loads.setdefault(net, []).append((name, master, pin))
        for left, right in module.assigns:
            targets = expression_bits(module, left)
            sources = expression_bits(module, right)
            for target, source in zip(targets, sources):
                loads.setdefault(source, []).append((None, "assign", target))
        outputs = set()
        for port, direction in module.directions.items():
            if direction == "output":
                outputs.update(port_bits(module, port))
        self.loads[module.name] = loads
        self.output_ports[module.name] = outputs
        self.instance_pins[module.name] = pins

    def successors(self, path, net, inverted):
        """Scan flops and top-level ports reached from a net through buffers, inverters and hierarchy.

        path is a tuple of (module, instance) pairs from the top down to the module that holds net."""
        found = []
        pending = [(path, net, inverted)]
        seen = set()
        while pending:
            path, net, inverted = pending.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            module_name = path[-1][0]
            for instance, master, pin in self.loads[module_name].get(net, []):
                if master == "assign":
                    pending.append((path, pin, inverted))
                elif master in self.modules:
                    pending.append((path + ((master, instance),), pin, inverted))
                elif SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", path, instance, master, inverted))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((path, self.output_net(module_name, instance, "X"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((path, self.output_net(module_name, instance, "Y"), not inverted))
            if net in self.output_ports[module_name]:
                if len(path) == 1:
                    if net.startswith("scan_out["):
                        found.append(("port", path, net, None, inverted))
                else:
                    parent = path[-2][0]
                    instance = path[-1][1]
                    outer = self.instance_pins[parent].get((instance, net))
                    if outer is not None:
                        pending.append((path[:-1], outer, inverted))
        return found

    def output_net(self, module_name, instance, pin):
        return self.cell_outputs.get((module_name, instance, pin))

    def all_flops(self, path=None):
        if path is None:
            path = ((self.top, None),)
        module = self.modules[path[-1][0]]
        flops = []
        plain = []
        for master, name, connections in module.instances:
            if master in self.modules:
                child_flops, child_plain = self.all_flops(path + ((master, name),))
                flops.extend(child_flops)
                plain.extend(child_plain)
            elif SCAN_FLOP.match(master):
                flops.append((path, name))
            elif PLAIN_STORAGE.match(master):
                plain.append((path, name))
        return flops, plain


def instance_name(path, name):
    return "/".join([step[1] for step in path[1:]] + [name])


def trace_chain(design, port):
    path = ((design.top, None),)
    net = port
    inverted = False
    members = []
    visited = set()
    while True:
        found = design.successors(path, net, inverted)
        flops = [item for item in found if item[0] == "flop"]
        ports = [item for item in found if item[0] == "port"]
        where = instance_name(members[-1][0], members[-1][1]) if members else port
        if len(flops) + len(ports) == 0:
            raise NetlistError(f"{port}: chain ends after {where} ({len(members)} flops) without reaching a scan_out port")
        if len(flops) + len(ports) > 1:
            names = [instance_name(item[1], item[2]) if item[0] == "flop" else item[2] for item in found]
            raise NetlistError(f"{port}: chain forks after {where}, into {', '.join(sorted(names)[:6])}")
        if ports:
            return members, ports[0][2], ports[0][4]
        kind, flop_path, flop, master, inverted = flops[0]
        key = (flop_path, flop)
        if key in visited:
            raise NetlistError(f"{port}: chain loops back to {instance_name(flop_path, flop)}")
        visited.add(key)
        members.append(key)
        net = design.output_net(flop_path[-1][0], flop, "Q")
        path = flop_path
        if net is None:
            raise NetlistError(f"{port}: {instance_name(flop_path, flop)} has no Q net")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a gate-level netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, default=3500)
    parser.add_argument("--out", required=True, help="chain file for the testbench: index, flops, inversion")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    failed = False
    try:
        design = Design(read_netlist(arguments.netlists), arguments.top)
        flops, plain = design.all_flops()
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"scan trace: cannot read the netlist: {error}")
        print("SCAN TRACE FAIL")
        return 1

    on_chain = set()
    rows = []
    for chain in range(arguments.chains):
        port_in = f"scan_in[{chain}]"
        try:
            members, port_out, inverted = trace_chain(design, port_in)
        except NetlistError as error:
            print(f"chain {chain:2d} FAIL  {error}")
            failed = True
            continue
        expected_out = f"scan_out[{chain}]"
        verdict = "pass"
        remark = ""
        if port_out != expected_out:
            verdict, remark = "FAIL", f" (ends at {port_out}, not {expected_out})"
        elif len(members) > arguments.max_length:
            verdict, remark = "FAIL", f" (over {arguments.max_length})"
        elif len(members) == 0:
            verdict, remark = "FAIL", " (no flops)"
        if verdict == "FAIL":
            failed = True
        first = instance_name(*members[0]) if members else "-"
        last = instance_name(*members[-1]) if members else "-"
        print(f"chain {chain:2d} {verdict:4s}  {len(members):5d} flops  inverted {int(inverted)}  "
              f"{first} .. {last}{remark}")
        on_chain.update(members)
        rows.append(f"{chain} {len(members)} {int(inverted)}")

    off_chain = [flop for flop in flops if flop not in on_chain]
    verdict = "FAIL" if off_chain or plain else "pass"
    print(f"flops    {verdict:4s}  {len(flops)} scan flops, {len(on_chain)} on the chains, {len(off_chain)} off every chain, "
          f"{len(plain)} flops and latches without scan")
    for path, name in off_chain[:10]:
        print(f"  off every chain: {instance_name(path, name)}")
    for path, name in plain[:10]:
        print(f"  without scan: {instance_name(path, name)}")
    if off_chain or plain:
        failed = True

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("SCAN TRACE FAIL" if failed else "SCAN TRACE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
