#!/usr/bin/env python3
import argparse
import itertools
import random
import re
import sys
import zlib
from collections import defaultdict

BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv)_\d+$")
TIE = re.compile(r"__conb_\d+$")
SPARE = re.compile(r"^spare_")


class Unreadable(Exception):
    pass


# LIBERTY
# Each cell's pin directions, the function of each output, and whether it holds state.
def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        pins = {}
        for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=^\s*pin\s*\(|\Z)', body, re.S | re.M):
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin.group(2))
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        for bus in re.finditer(r'^\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{.*?direction\s*:\s*"?(\w+)"?', body, re.S | re.M):
            pins.setdefault(bus.group(1), (bus.group(2), None))
        state = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body, re.M))
        cells[match.group(1)] = {"pins": pins, "state": state}
    if not cells:
        raise Unreadable(f"{path} holds no cells")
    return cells


def direction(library, master, pin):
    pins = library[master]["pins"]
    return pins.get(pin, pins.get(pin.split("[")[0], ("input", None)))[0]


# A function works on whole signatures at once, one bit a pattern. Liberty's operators have
# Python's precedence, and the result is masked to the pattern count.
def compile_function(expression):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    python = expression.replace("!", "~")
    return names, eval("lambda " + ", ".join(names + ["mask"]) + ": (" + python + ") & mask")


# NETLISTS
# The new netlist is the synthesis tool's flat Verilog. Its names are turned into the database's,
# where an escaped name keeps its brackets behind a backslash.
def database_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_verilog(path, library):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise Unreadable(f"{path} holds no module")
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    for match in re.finditer(r"^\s*(sky130_\w+)\s+" + identifier + r"\s*\((.*?)\)\s*;", body, re.S | re.M):
        master, name, connections = match.groups()
        if master not in library:
            raise Unreadable(f"{path}: no Liberty cell {master} for {name}")
        pins = {}
        for pin, bus, net in re.findall(r"\.(\w+)\s*\(\s*(?:\{([^}]*)\}|(\\\S+\s|[^\s(){}]+))\s*\)", connections):
            if bus:
                bits = [bit.strip() for bit in re.findall(r"\\\S+\s|[^\s,]+", bus)]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = database_name(bit)
            else:
                pins[pin] = database_name(net.strip())
        instances[database_name(name)] = {"master": master, "pins": pins}
    if not instances:
        raise Unreadable(f"{path} holds no cells")
    return ports, instances


def read_dump(path):
    instances = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                instances[fields[1]] = {"master": fields[2], "type": fields[3], "x": int(fields[4]), "y": int(fields[5]),
                                        "pins": {}, "outputs": set()}
            elif fields[0] == "P":
                instances[fields[1]]["pins"][fields[2]] = fields[3]
                if fields[4] == "out":
                    instances[fields[1]]["outputs"].add(fields[2])
            elif fields[0] == "B":
                ports[fields[1]] = (fields[2], fields[3])
    if not instances:
        raise Unreadable(f"{path} holds no cells")
    return ports, instances


class Netlist:
    def __init__(self, instances, library, outputs):
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, instance in instances.items():
            for pin, net in instance["pins"].items():
                if pin in outputs(instance):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.instances[name]["master"]


# SIGNATURES
# Every net gets its value under the same random patterns of the leaves: ports, register and
# clock gate outputs and macro outputs, which have one name in both netlists. Nets of equal
# signature are taken as one function of the leaves; sign-off's equivalence check proves the result.
class Simulator:
    def __init__(self, netlist, library, port_of, patterns):
        self.netlist = netlist
        self.library = library
        self.port_of = port_of
        self.mask = (1 << patterns) - 1
        self.patterns = patterns
        self.values = {}
        self.compiled = {}

    def leaf_value(self, key):
        generator = random.Random(zlib.crc32(key.encode()))
        return generator.getrandbits(self.patterns)

    def leaf_key(self, net):
        # The leaf's name, or None for a net that combinational logic drives
        if net in self.port_of:
            return "port:" + self.port_of[net]
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "open:" + net
        name, pin = driver
        master = self.netlist.master(name)
        if master not in self.library or self.library[master]["state"] or not self.function(master, pin):
            return f"{name}/{pin}"
        return None

    def function(self, master, pin):
        if (master, pin) not in self.compiled:
            expression = self.library[master]["pins"].get(pin, (None, None))[1]
            self.compiled[(master, pin)] = compile_function(expression) if expression else None
        return self.compiled[(master, pin)]

    def value(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            key = self.leaf_key(net)
            if key is not None:
                self.values[net] = self.leaf_value(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[net]
            instance = self.netlist.instances[name]
            names, function = self.function(instance["master"], pin)
            missing = [instance["pins"][input_pin] for input_pin in names
                       if instance["pins"].get(input_pin) is not None and instance["pins"][input_pin] not in self.values]
            if missing:
                if len(stack) > 4 * len(self.netlist.driver):
                    raise Unreadable(f"a loop of combinational logic runs through {net}")
                stack.extend(missing)
                continue
            arguments = []
            for input_pin in names:
                if input_pin not in instance["pins"]:
                    raise Unreadable(f"{name}/{input_pin} is open")
                arguments.append(self.values[instance["pins"][input_pin]])
            self.values[net] = function(*arguments, self.mask)
            stack.pop()
        return self.values[start]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the new synthesized netlist")
    parser.add_argument("--design", required=True, help="the database's cells and connections")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--register", action="append", required=True,
                        help="a changed register's name pattern in the new netlist (* is a wildcard)")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--prefix", default="eco_np")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        library = {}
        for path in args.liberty:
            library.update(read_liberty(path))
        new_ports, new_instances = read_verilog(args.netlist, library)
        old_ports, old_instances = read_dump(args.design)
    except (OSError, Unreadable) as error:
        print(f"cone_patch: {error}", file=sys.stderr)
        return 2

    new = Netlist(new_instances, library,
                  lambda instance: {pin for pin in instance["pins"] if direction(library, instance["master"], pin) == "output"})
    old = Netlist(old_instances, library, lambda instance: instance["outputs"])
    new_sim = Simulator(new, library, {name: name for name, kind in new_ports.items() if kind == "input"}, args.patterns)
    old_sim = Simulator(old, library, {net: name for name, (net, kind) in old_ports.items() if kind == "INPUT"},
                        args.patterns)
    mask = old_sim.mask

    # EXISTING NETS BY SIGNATURE
    # Each signature names a leaf where it can, else a gate's net ahead of an inverter's, and never
    # a buffer's, a spare's or a tie cell's net. A constant maps onto no net.
    existing = {}
    try:
        ranked = []
        for net, (name, pin) in old.driver.items():
            master = old.master(name)
            if SPARE.match(name) or TIE.search(master) or BUFFER.search(master) or master not in library:
                continue
            rank = 0 if old_sim.leaf_key(net) is not None else 2 if INVERTER.search(master) else 1
            ranked.append((rank, net))
        for rank, net in sorted(ranked):
            value = old_sim.value(net)
            if value not in (0, mask):
                existing.setdefault(value, net)
        for name, (net, kind) in old_ports.items():
            if kind == "INPUT":
                existing[old_sim.value(net)] = net
    except Unreadable as error:
        print(f"cone_patch: {error}", file=sys.stderr)
        return 2

    # CHANGED REGISTERS
    patterns = [re.compile("^" + ".*".join(map(re.escape, pattern.split("*"))) + "$") for pattern in args.register]
    registers = sorted(name for name, instance in new_instances.items()
                       if library[instance["master"]]["state"] and any(p.match(name) for p in patterns))
    if not registers:
        print("cone_patch: no register matches the patterns", file=sys.stderr)
        return 2
    new_flops = {name: new_instances[name] for name in registers if name not in old_instances}
    flop_outputs = {new_instances[name]["pins"]["Q"]: name for name in new_flops}
    # A new flop's output is a leaf of its own, which the database lacks.
    for net in flop_outputs:
        new_sim.values[net] = new_sim.leaf_value("new:" + net)

    mapped = {}
    created = []
    counter = itertools.count()
    reused = set()

    def add_cell(master, connections, source):
        index = next(counter)
        cell = f"{args.prefix}_cell{index}"
        created.append((cell, master, connections, source))
        return cell, index

    def map_net(start):
        # From a register pin towards the leaves. A net whose function the database has already is
        # taken from there; otherwise its gate is copied, after its inputs.
        stack = [start]
        while stack:
            net = stack[-1]
            if net in mapped:
                stack.pop()
                continue
            value = new_sim.value(net)
            if net in flop_outputs:
                mapped[net] = net
            elif value == 0 or value == mask:
                cell, index = add_cell("sky130_fd_sc_hd__conb_1", {}, "constant")
                mapped[net] = f"{args.prefix}_net{index}"
                created[-1][2]["HI" if value else "LO"] = mapped[net]
            elif value in existing:
                mapped[net] = existing[value]
                reused.add(net)
            elif (value ^ mask) in existing:
                cell, index = add_cell("sky130_fd_sc_hd__inv_1", {}, "complement")
                mapped[net] = f"{args.prefix}_net{index}"
                created[-1][2].update({"A": existing[value ^ mask], "Y": mapped[net]})
                existing[value] = mapped[net]
            else:
                name, pin = new.driver[net]
                instance = new_instances[name]
                master = instance["master"]
                if library[master]["state"]:
                    raise Unreadable(f"{name} is a register that the database lacks and the patterns leave out")
                inputs = {input_pin: input_net for input_pin, input_net in instance["pins"].items()
                          if direction(library, master, input_pin) != "output"}
                pending = [input_net for input_net in inputs.values() if input_net not in mapped]
                if pending:
                    stack.extend(pending)
                    continue
                connections = {input_pin: mapped[input_net] for input_pin, input_net in inputs.items()}
                cell, index = add_cell(master, connections, name)
                for output_pin, output_net in instance["pins"].items():
                    if output_pin in inputs:
                        continue
                    mapped[output_net] = f"{args.prefix}_net{index}" + ("" if output_pin in ("X", "Y") else "_" + output_pin)
                    connections[output_pin] = mapped[output_net]
                    existing.setdefault(new_sim.value(output_net), mapped[output_net])
            stack.pop()

    data_pins = ("D", "DE", "SET_B", "RESET_B")

    def cone_leaves(start):
        leaves = set()
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in flop_outputs or new_sim.leaf_key(net) is not None:
                leaves.add(net)
                continue
            name, _ = new.driver[net]
            master = new.master(name)
            stack.extend(input_net for input_pin, input_net in new_instances[name]["pins"].items()
                         if direction(library, master, input_pin) != "output")
        return leaves

    # DIFFERENCE PATCH
    # Where the new function only adds ones to the old, it is the old net OR'd with a cube of the
    # new cone's leaves: the smallest cube that holds every added pattern, with each literal dropped
    # that the new function does not need. The old logic then stays, and the cube's common part is
    # shared by every register that needs it.
    def added_cube(new_net, old_value):
        new_value = new_sim.value(new_net)
        added = new_value ^ old_value
        if added == 0 or added & old_value or old_value & ~new_value & mask:
            return None
        literals = []
        for leaf_net in sorted(cone_leaves(new_net)):
            value = new_sim.value(leaf_net)
            if value & added == added:
                literals.append((leaf_net, True))
            elif ~value & added & mask == added:
                literals.append((leaf_net, False))

        def product(chosen):
            result = mask
            for leaf_net, positive in chosen:
                value = new_sim.value(leaf_net)
                result &= value if positive else ~value & mask
            return result

        if product(literals) & ~new_value & mask:
            return None
        for literal in list(literals):
            trial = [other for other in literals if other != literal]
            if trial and not product(trial) & ~new_value & mask:
                literals = trial
        if old_value | product(literals) != new_value:
            return None
        return literals

    # A product of literals from gates of up to four inputs. Each part of it that the database has
    # already is taken from there.
    and_cells = {(4, 0): ("and4", "ABCD", ""), (3, 1): ("and4b", "BCD", "A_N"), (2, 2): ("and4bb", "CD", "A_NB_N"),
                 (1, 3): ("nor4b", "D_N", "ABC"), (0, 4): ("nor4", "", "ABCD"), (3, 0): ("and3", "ABC", ""),
                 (2, 1): ("and3b", "BC", "A_N"), (1, 2): ("nor3b", "C_N", "AB"), (0, 3): ("nor3", "", "ABC"),
                 (2, 0): ("and2", "AB", ""), (1, 1): ("nor2b", "B_N", "A"), (0, 2): ("nor2", "", "AB")}

    def pin_names(letters):
        return re.findall(r"[A-Z](?:_N)?", letters)

    def build_product(literals):
        value = mask
        for leaf_net, positive in literals:
            leaf = new_sim.value(leaf_net)
            value &= leaf if positive else ~leaf & mask
        if value in existing:
            return existing[value]
        if len(literals) == 1:
            leaf_net, positive = literals[0]
            map_net(leaf_net)
            if positive:
                return mapped[leaf_net]
            cell, index = add_cell("sky130_fd_sc_hd__inv_1", {"A": mapped[leaf_net]}, "patch")
        else:
            groups = [literals[offset:offset + 4] for offset in range(0, len(literals), 4)] if len(literals) > 4 else [literals]
            if len(groups) > 1:
                parts = [(build_product(group), True) for group in groups]
                connections = dict(zip("ABCD", (net for net, _ in parts)))
                cell, index = add_cell(f"sky130_fd_sc_hd__and{len(parts)}_1", connections, "patch")
            else:
                positives = [leaf_net for leaf_net, positive in literals if positive]
                negatives = [leaf_net for leaf_net, positive in literals if not positive]
                kind, true_pins, false_pins = and_cells[(len(positives), len(negatives))]
                connections = {}
                for pin, leaf_net in zip(pin_names(true_pins), positives):
                    map_net(leaf_net)
                    connections[pin] = mapped[leaf_net]
                for pin, leaf_net in zip(pin_names(false_pins), negatives):
                    map_net(leaf_net)
                    connections[pin] = mapped[leaf_net]
                # An inverted pin of a nor takes the positive literal, and a true pin the negative one.
                if kind.startswith("nor"):
                    connections = {}
                    for pin, leaf_net in zip(pin_names(false_pins), negatives):
                        connections[pin] = mapped[leaf_net]
                    for pin, leaf_net in zip(pin_names(true_pins), positives):
                        connections[pin] = mapped[leaf_net]
                cell, index = add_cell(f"sky130_fd_sc_hd__{kind}_1", connections, "patch")
        output = f"{args.prefix}_net{index}"
        created[-1][2]["Y" if "nor" in created[-1][1] or "inv" in created[-1][1] else "X"] = output
        existing[value] = output
        return output

    reconnect = []
    unchanged = []
    cubes = {}
    try:
        for name in registers:
            instance = new_instances[name]
            if name in new_flops:
                for pin in data_pins:
                    if pin in instance["pins"]:
                        map_net(instance["pins"][pin])
                continue
            old_instance = old_instances[name]
            changed = False
            for pin in ("D", "DE"):
                if pin not in instance["pins"]:
                    continue
                old_value = old_sim.value(old_instance["pins"][pin])
                if new_sim.value(instance["pins"][pin]) != old_value:
                    changed = True
                    cube = added_cube(instance["pins"][pin], old_value)
                    if cube is not None:
                        cubes[(name, pin)] = cube
                    else:
                        map_net(instance["pins"][pin])
                        reconnect.append((name, pin, mapped[instance["pins"][pin]]))
            if not changed:
                unchanged.append(name)

        if cubes:
            shared = set.intersection(*(set(cube) for cube in cubes.values()))
            select = build_product(sorted(shared)) if shared else None
            for (name, pin), cube in sorted(cubes.items()):
                old_net = old_instances[name]["pins"][pin]
                rest = [literal for literal in cube if literal not in shared]
                if not rest:
                    cell, index = add_cell("sky130_fd_sc_hd__or2_1", {"A": select, "B": old_net}, "patch")
                else:
                    value_net = build_product(sorted(rest))
                    if select is None:
                        cell, index = add_cell("sky130_fd_sc_hd__or2_1", {"A": value_net, "B": old_net}, "patch")
                    else:
                        cell, index = add_cell("sky130_fd_sc_hd__a21o_1",
                                               {"A1": select, "A2": value_net, "B1": old_net}, "patch")
                output = f"{args.prefix}_net{index}"
                created[-1][2]["X"] = output
                reconnect.append((name, pin, output))
    except Unreadable as error:
        print(f"cone_patch: {error}", file=sys.stderr)
        return 2

    # CHANGE FILE
    def word(value):
        return "{" + value + "}"

    def pin_list(pins):
        return "{" + " ".join(f"{pin} {word(net)}" for pin, net in sorted(pins.items())) + "}"

    # New flops come first, because new gates read their outputs.
    with open(args.tcl, "w") as out:
        for name, instance in sorted(new_flops.items()):
            pins = {pin: mapped[net] for pin, net in instance["pins"].items() if pin in data_pins}
            pins["CLK"] = old_clock(old_instances, new_instances, instance)
            pins["Q"] = instance["pins"]["Q"]
            out.write(f"eco_flop {word(name)} {instance['master']} {pin_list(pins)}\n")
        for cell, master, connections, source in created:
            out.write(f"eco_cell {cell} {master} {pin_list(connections)}\n")
        for name, pin, net in reconnect:
            out.write(f"eco_pin {word(name)} {pin} {word(net)}\n")

    cone_gates = set()
    for name in registers:
        if name in new_flops or any(entry[0] == name for entry in reconnect):
            cone_gates |= cone(new, name, library)
    with open(args.report, "w") as out:
        out.write(f"registers\t{len(registers)}\nnew_flops\t{len(new_flops)}\nreconnected_pins\t{len(reconnect)}\n")
        out.write(f"unchanged_registers\t{len(unchanged)}\ncone_gates\t{len(cone_gates)}\n")
        out.write(f"new_gates\t{len(created)}\nnets_found_in_database\t{len(reused)}\n")
        for name in unchanged:
            out.write(f"unchanged\t{name}\n")
        for name, pin, net in reconnect:
            out.write(f"reconnected\t{name}/{pin}\t{net}\n")
        for cell, master, connections, source in created:
            out.write(f"new_gate\t{cell}\t{master}\t{source}\n")
    print(f"cone_patch: {len(registers)} registers, {len(new_flops)} new flops, {len(reconnect)} pins reconnected, "
          f"{len(unchanged)} registers unchanged; {len(cone_gates)} gates in the changed cones, {len(created)} of them "
          f"new, {len(reused)} nets found in the database")
    return 0


def old_clock(old_instances, new_instances, instance):
    # The clock gate that drives the new flop in the new netlist drives its tree in the database.
    clock = instance["pins"]["CLK"]
    for name, other in new_instances.items():
        if other["pins"].get("GCLK") == clock and name in old_instances:
            return old_instances[name]["pins"]["GCLK"]
    raise Unreadable(f"no clock gate of the database drives {clock}")


def cone(netlist, register, library):
    gates = set()
    stack = [net for pin, net in netlist.instances[register]["pins"].items() if pin in ("D", "DE")]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        name = driver[0]
        master = netlist.master(name)
        if library[master]["state"] or TIE.search(master):
            continue
        if not BUFFER.search(master):
            gates.add(name)
        stack.extend(net for pin, net in netlist.instances[name]["pins"].items()
                     if direction(library, master, pin) != "output")
    return gates


if __name__ == "__main__":
    sys.exit(main())
