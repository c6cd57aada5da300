# Scan chain table

import argparse
import hashlib
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
AND_GATE = re.compile(r"sg13g2_and2_")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_")


class TraceError(Exception):
    pass


def relative(path):
    name = os.path.relpath(path)
    return path if name.startswith("..") else name


# Read pin directions of the kit's cells and memories
def read_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return directions


# Read the flat netlist into ports, instances and nets
def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    aliases = []
    position = 0

    def expression(end):
        nonlocal position
        nets = []
        while tokens[position] not in end:
            token = tokens[position]
            position += 1
            if token in "{},":
                continue
            if "'" in token or token.isdigit():
                nets.append(None)
                continue
            name = token[1:] if token.startswith("\\") else token
            while tokens[position] == "[":
                end_bracket = tokens.index("]", position)
                name += "".join(tokens[position:end_bracket + 1])
                position = end_bracket + 1
            nets.append(name)
        return nets

    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "module":
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            break
        elif token in ("input", "output", "inout", "wire"):
            low = high = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                name = tokens[position]
                position += 1
                if name == ",":
                    continue
                name = name[1:] if name.startswith("\\") else name
                if token == "wire":
                    continue
                if high is None:
                    ports[name] = token
                else:
                    for bit in range(min(low, high), max(low, high) + 1):
                        ports[f"{name}[{bit}]"] = token
            position += 1
        elif token == "assign":
            left = expression("=")
            position += 1
            right = expression(";")
            position += 1
            aliases.extend(zip(left, right))
        else:
            name = tokens[position]
            name = name[1:] if name.startswith("\\") else name
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                pins[pin] = expression(")")
                position += 1
            position += 2
            instances[name] = (token, pins)
    return ports, instances, aliases


class Netlist:
    def __init__(self, ports, instances, aliases, directions):
        self.ports = ports
        self.instances = instances
        self.directions = directions
        self.parent = {}
        for left, right in aliases:
            if left and right:
                self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in instances.items():
            for pin, nets in pins.items():
                direction = directions.get(master, {}).get(pin)
                for net in nets:
                    if net is None:
                        continue
                    net = self.find(net)
                    if direction == "OUTPUT":
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.port_net = {port: self.find(port) for port in ports}
        self.net_port = {net: port for port, net in self.port_net.items()}

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [None])
        return self.find(nets[0]) if len(nets) == 1 and nets[0] else None

    def master(self, instance):
        return self.instances[instance][0]

    # Nets that carry a port's value through buffers and inverter pairs
    def copies(self, port):
        found = set()
        stack = [(self.port_net[port], 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net is None or (net, parity) in seen:
                continue
            seen.add((net, parity))
            if parity == 0:
                found.add(net)
            for instance, pin in self.loads.get(net, []):
                master = self.master(instance)
                if BUFFER.match(master) and pin == "A":
                    stack.append((self.net(instance, "X"), parity))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((self.net(instance, "Y"), 1 - parity))
        return found


# Follow a clock pin back to its port in shift mode
def clock_source(netlist, net, scan_enable, cache):
    walked = []
    parity = 0
    while net not in cache:
        walked.append((net, parity))
        port = netlist.net_port.get(net)
        if port and netlist.ports[port] == "input":
            cache[net] = (port, 0)
            break
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise TraceError(f"clock net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        master = netlist.master(instance)
        if BUFFER.match(master):
            net = netlist.net(instance, "A")
        elif INVERTER.match(master):
            net = netlist.net(instance, "A")
            parity ^= 1
        elif CLOCK_GATE.match(master):
            if netlist.net(instance, "SCE") not in scan_enable:
                raise TraceError(f"clock gate {instance} is not opened by scan_en")
            net = netlist.net(instance, "CLK")
        else:
            raise TraceError(f"clock net {net} is driven by {instance} ({master})")
        if net is None:
            raise TraceError(f"clock path through {instance} is open")
    port, tail = cache[net]
    for walked_net, walked_parity in walked:
        cache[walked_net] = (port, tail ^ parity ^ walked_parity)
    return cache[walked[0][0]] if walked else cache[net]


# Find the scan inputs and chain ends that a net reaches in shift mode
def next_stops(netlist, net, scan_mode):
    stops = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        port = netlist.net_port.get(net, "")
        if port.startswith("scan_out[") and netlist.ports[port] == "output":
            stops.append(("port", port, parity))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.master(instance)
            if SCAN_FLOP.match(master) and pin == "SCD":
                stops.append(("flop", instance, parity))
            elif BUFFER.match(master) and pin == "A":
                stack.append((netlist.net(instance, "X"), parity))
            elif INVERTER.match(master) and pin == "A":
                stack.append((netlist.net(instance, "Y"), 1 - parity))
            elif AND_GATE.match(master) and pin in ("A", "B"):
                other = netlist.net(instance, "B" if pin == "A" else "A")
                if other in scan_mode:
                    stack.append((netlist.net(instance, "X"), parity))
    return stops


def trace_chains(netlist):
    scan_mode = netlist.copies("scan_mode")
    scan_enable = netlist.copies("scan_en")
    flops = sorted(name for name, (master, pins) in netlist.instances.items() if SCAN_FLOP.match(master))
    inputs = sorted((name for name in netlist.ports if name.startswith("scan_in[")),
                    key=lambda name: int(name[8:-1]))
    if not inputs:
        raise TraceError("the netlist has no scan_in port")
    clocks = {}
    chained = {}
    chains = []
    for scan_in in inputs:
        net = netlist.port_net[scan_in]
        members = []
        parity = 0
        while True:
            stops = next_stops(netlist, net, scan_mode)
            after = members[-1] if members else scan_in
            if len(stops) != 1:
                found = ", ".join(stop[1] for stop in stops) or "nothing"
                raise TraceError(f"chain from {scan_in}: {after} reaches {found} instead of one flop or scan output")
            kind, name, step = stops[0]
            parity ^= step
            if kind == "port":
                scan_out = name
                break
            if name in chained:
                raise TraceError(f"chain from {scan_in}: {name} is on the chain from {chained[name]} already")
            chained[name] = scan_in
            members.append(name)
            net = netlist.net(name, "Q")
            if net is None:
                raise TraceError(f"chain from {scan_in}: {name} has no Q net")
        sources = {clock_source(netlist, netlist.net(flop, "CLK"), scan_enable, clocks) for flop in members}
        if len(sources) != 1:
            raise TraceError(f"chain from {scan_in}: its flops have the clocks {sorted(sources)}")
        clock, inverted = sources.pop()
        if inverted:
            raise TraceError(f"chain from {scan_in}: its flops take the falling edge of {clock}")
        chains.append({"in": scan_in, "out": scan_out, "clock": clock, "length": len(members),
                       "inverted": parity == 1})
        print(f"scan_chains: {scan_in} to {scan_out} on {clock}, {len(members)} flops", flush=True)
    missing = [flop for flop in flops if flop not in chained]
    if missing:
        raise TraceError(f"{len(missing)} scan flops are on no chain, {missing[0]} among them")
    outputs = [chain["out"] for chain in chains]
    if len(set(outputs)) != len(outputs):
        raise TraceError("two chains end on one scan output")
    return chains, len(flops)


def write_table(path, source, digest, chains):
    total = sum(chain["length"] for chain in chains)
    inverted = [chain["in"] for chain in chains if chain["inverted"]]
    lines = [
        f".. Generated by scripts/scan_chains.py from {source} (sha256 {digest[:16]}). Do not edit.",
        "",
        "===========",
        "Scan chains",
        "===========",
        "",
        f"The block's scan flops form {len(chains)} chains in the routed netlist. Each chain",
        "was traced from its scan input to its scan output with ``scan_mode`` and",
        "``scan_en`` high, through the buffers and delay cells that timing repair",
        "inserted. The clock is the port whose tree reaches the chain's flops through",
        "the opened clock gates, and every flop shifts on its rising edge.",
        "",
    ]
    if inverted:
        lines += ["The chains from " + ", ".join(f"``{name}``" for name in inverted)
                  + " invert their data between scan input and scan output.", ""]
    else:
        lines += ["No chain inverts its data between scan input and scan output.", ""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 12 18 18 26 26",
        "",
        "   * - Chain",
        "     - Clock",
        "     - Flops",
        "     - Scan input",
        "     - Scan output",
    ]
    for number, chain in enumerate(chains):
        lines += [
            f"   * - {number}",
            f"     - ``{chain['clock']}``",
            f"     - {chain['length']:,}",
            f"     - ``{chain['in']}``",
            f"     - ``{chain['out']}``",
        ]
    lines += [
        "   * - Total",
        "     -",
        f"     - {total:,}",
        "     -",
        "     -",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return total


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[], required=True)
    arguments = parser.parse_args()

    print(f"scan_chains: reading {arguments.netlist}", flush=True)
    with open(arguments.netlist, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    directions = read_directions(arguments.lef)
    ports, instances, aliases = read_netlist(arguments.netlist)
    unknown = sorted({master for master, pins in instances.values() if master not in directions})
    if unknown:
        print(f"scan_chains: FAIL no LEF for {', '.join(unknown)}")
        return 1
    netlist = Netlist(ports, instances, aliases, directions)
    try:
        chains, flops = trace_chains(netlist)
    except TraceError as error:
        print(f"scan_chains: FAIL {error}")
        return 1
    total = write_table(arguments.output, relative(arguments.netlist), digest, chains)
    print(f"scan_chains: {len(chains)} chains, {total} of {flops} scan flops, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
