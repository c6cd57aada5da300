#!/usr/bin/env python3
# Unknown nets of a power run

import fnmatch
import re
import sys

# Registers each run leaves unknown by design
# Only registers without a reset may be named, by their output net or instance name, or with "*" every register
# without a reset. An unknown value can start only at a register of the run's groups, and a net can be unknown
# only while an input of its driver is. The run's bound is the share of net time that this allows, and a net
# that is unknown for longer fails the run, as does any other register, clock gate or memory whose output is
# unknown at all.
WEIGHT_READ = ["u_weight_port.read_addr_q*", "u_weight_port.flag1_q", "u_weight_port.forward1_q",
               "u_weight_port.slot1_q", "u_weight_port.select1_q*", "u_weight_port.bank2_q",
               "u_weight_port.word2_q*", "u_weight_port.rdata_q*", "u_wgt_bank.rdata_q*"]
TRAFFIC = [
    ("eigenvector read data", ["u_eig_bank.rdata_q*"],
     "loaded by the first read of the eigenvector bank, which a solve makes only for a bin that holds an "
     "eigenvector"),
    ("second sample buffer read data", ["u_smp_buf1.rdata_q*"],
     "loaded by the first read of the second sample buffer"),
    ("weight write buffer", ["u_weight_port.g_entry*", "u_weight_port.g_slot*"],
     "loaded by the first weight push"),
    ("eigenvector norm", ["u_solver.u_regfile.g_real[[]4[]].*"],
     "written by the first solve whose eigenvector norm is above FLOOR"),
    ("weight read pipeline", WEIGHT_READ,
     "loaded by the first weight read"),
]
GROUPS = {
    "workload": TRAFFIC,
    "partial": TRAFFIC,
    "idle": [
        ("registers without a reset", ["*"], "no frame has loaded any since power-up"),
    ],
    "idle_after": TRAFFIC[:1],
    "memtest": [
        ("registers without a reset", ["*"], "no frame has loaded any since power-up, and the test loads only "
         "the memories' read data registers"),
    ],
}

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def is_output(outputs, master, pin):
    return pin.split("[")[0] in outputs[master]


def fail(message):
    print(f"unknown nets: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# Read pin directions and the sequential cells of the Liberty files
def read_libraries(paths):
    outputs = {}
    functions = {}
    sequential = set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*(?:[^{}]*?)direction\s*:\s*\"?(\w+)", block)
            buses = re.findall(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", block)
            outputs[name] = {pin for pin, direction in pins + buses if direction == "output"}
            for pin, function in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"",
                                            block):
                functions[(name, pin)] = function
            if re.search(r"\b(ff|latch|ff_bank|memory)\s*\(", block) or "clock_gating_integrated_cell" in block:
                sequential.add(name)
    if not outputs:
        fail("no cells in the Liberty files")
    return outputs, functions, sequential


# Evaluate a Liberty function in three states, with None for unknown
def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            value = unary()
            return None if value is None else not value
        if token == "(":
            value = either()
            take()
            return value
        if token in ("0", "1"):
            return token == "1"
        return values[token]

    def both():
        value = unary()
        while peek() == "*":
            take()
            other = unary()
            value = False if value is False or other is False else (None if None in (value, other) else True)
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            other = both()
            value = None if None in (value, other) else value != other
        return value

    def either():
        value = differ()
        while peek() == "+":
            take()
            other = differ()
            value = True if value is True or other is True else (None if None in (value, other) else False)
        return value

    return either()


# Read the cells of the flat netlist with their pins' nets
def read_netlist(path, outputs):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    body = text.split(");", 1)[1] if ");" in text else ""
    cells = []
    for match in CELL.finditer(body):
        master, instance, pins = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        if master not in outputs:
            fail(f"{path}: cell {master} of {instance} is in no Liberty file")
        connections = {}
        for pin, net in PIN.findall(pins):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for position, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
            elif net:
                connections[pin] = plain(net)
        cells.append((master, instance, connections))
    if not cells:
        fail(f"{path}: no cells")
    return cells


# Read the unknown time of each net under the scope
def read_activity(path, scope):
    duration = None
    nets = {}
    levels = {}
    times = {}
    path_now = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE "):
                path_now.append(line.split()[1])
            elif line.strip() == "(NET":
                path_now.append(None)
            elif line.strip() == ")" and path_now:
                path_now.pop()
            elif path_now == scope + [None]:
                match = NET.match(line.strip())
                if not match:
                    fail(f"{path}: unreadable net line '{line.strip()}'")
                name = plain(match.group(1))
                nets[name] = int(match.group(4))
                times[name] = (int(match.group(2)), int(match.group(3)))
                if match.group(4) == "0" and match.group(5) == "0":
                    levels[name] = match.group(3) != "0"
    if duration is None or not nets:
        fail(f"{path}: no duration or no nets under {'/'.join(scope)}")
    return duration, nets, levels, times


def main(argv):
    if len(argv) < 7:
        print("usage: unknown_nets.py RUN NETLIST ACTIVITY SCOPE RESULT LIBERTY...")
        sys.exit(2)
    run, netlist, activity, scope, result, libraries = (argv[1], argv[2], argv[3], argv[4].split("/"), argv[5],
                                                        argv[6:])
    if run not in GROUPS:
        fail(f"no groups for run {run}")
    print(f"unknown nets: {run} run, netlist {netlist}")
    outputs, functions, sequential = read_libraries(libraries)
    cells = read_netlist(netlist, outputs)
    duration, unknown, levels, spans = read_activity(activity, scope)

    # Find the drivers and loads of each net
    driver = {}
    loads = {}
    for index, (master, instance, connections) in enumerate(cells):
        for pin, net in connections.items():
            if is_output(outputs, master, pin):
                driver[net] = index
            else:
                loads.setdefault(net, []).append(index)

    # Find the registers without a reset, whose reset pin stays high
    # Repair shares the tie cells through buffers and inverters, so the level is traced back to the tie.
    def constant(net):
        inverted = False
        for _ in range(len(cells)):
            source = driver.get(net)
            if source is None:
                return None
            master, _, connections = cells[source]
            if master.startswith("sg13g2_tiehi"):
                return not inverted
            if master.startswith("sg13g2_tielo"):
                return inverted
            if not re.match(r"sg13g2_(buf|inv|dlygate)", master) or "A" not in connections:
                return None
            inverted ^= master.startswith("sg13g2_inv")
            net = connections["A"]
        return None

    registers = [i for i, (master, _, connections) in enumerate(cells)
                 if master in sequential and "RESET_B" in connections]
    unreset = {i for i in registers if constant(cells[i][2]["RESET_B"]) is True}
    print(f"unknown nets: {len(registers)} registers, {len(unreset)} without a reset")

    # Collect each group's registers
    def output_nets(index):
        master, _, connections = cells[index]
        return [net for pin, net in connections.items() if is_output(outputs, master, pin)]

    grouped = set()
    rows = []
    for name, patterns, reason in GROUPS[run]:
        members = set()
        for index in registers:
            names = [cells[index][1]] + output_nets(index)
            if any(fnmatch.fnmatchcase(n, p) for n in names for p in patterns):
                members.add(index)
        reset = members - unreset if patterns != ["*"] else set()
        members &= unreset
        if not members:
            fail(f"group {name} of run {run} matches no register without a reset")
        if reset:
            fail(f"group {name} of run {run} holds {len(reset)} registers with a reset, such as "
                 f"{cells[min(reset)][1]}")
        times = [unknown.get(net, 0) for index in members for net in output_nets(index)]
        share = 100.0 * sum(times) / (len(unknown) * duration)
        print(f"unknown nets: group {name}: {len(members)} registers, {sum(1 for t in times if t)} unknown for "
              f"up to {100.0 * max(times) / duration:.2f}% of the window, {share:.3f}% of net time; {reason}")
        rows.append(f"group {name}|{len(members)}|{100.0 * max(times) / duration:.2f}|{share:.4f}|{reason}")
        grouped |= members

    # Allow each net the unknown time of its driver's inputs
    # Every unknown value of these windows lasts from the window's start until its register is first loaded, so
    # a net may be unknown for as long as the longest-unknown input that can pass its driver.
    missing = sorted(net for net in driver if net not in unknown)
    if missing:
        fail(f"{len(missing)} nets of the netlist are not in the activity file, such as {missing[0]}")

    # Bound the time an unknown input can reach the output
    # The input passes only while the other inputs let it through. Where every such setting needs one level on
    # an input, the time that input spends at that level (or unknown) bounds it too.
    def passing_time(master, pin, connections):
        inputs = {name: net for name, net in connections.items() if not is_output(outputs, master, name)}
        function = functions.get((master, pin))
        total = 0
        longest = 0
        for candidate, net in inputs.items():
            time = unknown.get(net, 0)
            if not time:
                continue
            longest = max(longest, time)
            if function is None:
                total += time
                continue
            varying = [name for name, other in inputs.items() if name != candidate and other not in levels]
            values = {name: levels[other] for name, other in inputs.items() if other in levels}
            values[candidate] = None
            settings = []
            for choice in range(1 << len(varying)):
                values.update({name: bool(choice >> bit & 1) for bit, name in enumerate(varying)})
                if evaluate(function, values) is None:
                    settings.append({name: values[name] for name in varying})
            if not settings:
                continue
            for name in varying:
                seen = {setting[name] for setting in settings}
                if len(seen) == 1:
                    low, high = spans[inputs[name]]
                    time = min(time, (high if seen.pop() else low) + unknown[inputs[name]])
            total += time
        return min(longest, total)

    allowed = {}
    for net in unknown:
        source = driver.get(net)
        if source is None:
            allowed[net] = 0
            continue
        master, _, connections = cells[source]
        if source in grouped:
            allowed[net] = unknown[net]
        elif master in sequential or not outputs[master]:
            allowed[net] = 0
        else:
            pin = next(name for name, other in connections.items() if other == net and is_output(outputs, master, name))
            allowed[net] = passing_time(master, pin, connections)

    # Compare with the unknown nets of the window
    bound = 100.0 * sum(allowed.values()) / (len(unknown) * duration)
    share = 100.0 * sum(unknown.values()) / (len(unknown) * duration)
    outside = sorted(net for net, time in unknown.items() if time > allowed[net])
    for net in outside[:20]:
        source = driver.get(net)
        where = f"driven by {cells[source][1]} ({cells[source][0]})" if source is not None else "with no driver"
        print(f"unknown nets: outside the groups: {net}, unknown for {100.0 * unknown[net] / duration:.3f}% "
              f"of the window, {where}")
    print(f"unknown nets: {run} nets unknown for {share:.3f}% of the window over {len(unknown)} nets, "
          f"{'within' if share <= bound else 'above'} the groups' bound of {bound:.3f}%")
    if outside:
        fail(f"{len(outside)} nets unknown longer than the groups of run {run} allow")
    if share > bound:
        fail(f"{share:.3f}% of net time unknown, bound {bound:.3f}%")
    with open(result, "w") as handle:
        handle.write(f"run {run}\nnetlist {netlist}\nshare {share:.4f}\nbound {bound:.4f}\n")
        handle.write("".join(row + "\n" for row in rows))
    print(f"unknown nets: PASS {run}, written to {result}")


if __name__ == "__main__":
    main(sys.argv)
