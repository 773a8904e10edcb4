#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

KIT_VERILOG = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODEL = "tb/sram_model.sv"
HARNESS = "scripts/register_activity_tb.sv"
HARNESS_TOP = "register_activity_tb"
DUT_SCOPE = "register_activity_tb.bench.dut"
GATE_CELL = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
FLOP_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
MUX_TYPES = {"$mux", "$pmux", "$bwmux"}
MUX_DEPTH = 24


class Failure(Exception):
    pass


# REGISTERS FROM THE RTL
def elaborate(design, out_dir):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_VERILOG)
    netlist = os.path.join(out_dir, "registers.json")
    script = "; ".join([
        f"read_verilog -lib {kit}/sky130_fd_sc_hd__blackbox.v",
        f"read_verilog -sv -lib {SRAM_MODEL}",
        f"read_slang --top {design['top']} " + " ".join(design["files"]),
        f"hierarchy -top {design['top']}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ])
    log = os.path.join(out_dir, "yosys.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure(f"the RTL did not elaborate (exit {status}), see {log}")
    with open(netlist) as handle:
        return json.load(handle)["modules"][design["top"]]


def module_of(source, cache={}):
    path = source.split(":")[0]
    if path not in cache:
        with open(path) as handle:
            found = re.search(r"^\s*module\s+(\w+)", handle.read(), re.M)
        cache[path] = found.group(1) if found else "?"
    return cache[path]


def register_groups(module):
    drivers = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][port]):
                    drivers[bit] = (name, port, index)
    port_bits = {bit: name for name, port in module["ports"].items() for bit in port["bits"]}

    def feeds_back(bit, target, depth):
        # True when bit reaches the flop's own output through muxes only, so the flop can hold.
        if bit == target:
            return True
        if depth == 0 or bit not in drivers:
            return False
        name, port, index = drivers[bit]
        cell = module["cells"][name]
        if cell["type"] not in MUX_TYPES or port != "Y":
            return False
        sources = [cell["connections"]["A"][index]]
        width = len(cell["connections"]["Y"])
        data = cell["connections"]["B"]
        sources += [data[offset + index] for offset in range(0, len(data), width)]
        return any(feeds_back(source, target, depth - 1) for source in sources)

    def clock_root(bit):
        gates = []
        while bit in drivers:
            name, port, _ = drivers[bit]
            cell = module["cells"][name]
            if not GATE_CELL.match(cell["type"]) or port != "GCLK":
                raise Failure(f"a register clock is driven by {name} ({cell['type']}), not a port or a clock gate")
            gates.append(".".join(cell["attributes"]["hdlname"].split()[:-1]))
            bit = cell["connections"]["CLK"][0]
        if bit not in port_bits:
            raise Failure(f"a register clock bit {bit} has no driver and is no port")
        return port_bits[bit], gates

    groups = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        if not name.startswith("$driver$"):
            raise Failure(f"flop cell {name} is not named after its variable")
        variable = re.sub(r"(\[\d+\])+$", "", name[len("$driver$"):])
        connections = cell["connections"]
        clock, gates = clock_root(connections["CLK"][0])
        holds = bool(gates) or "EN" in connections or all(
            feeds_back(data, output, MUX_DEPTH) for data, output in zip(connections["D"], connections["Q"]))
        group = groups.setdefault(variable, {
            "module": module_of(cell["attributes"]["src"]), "bits": 0, "holds": True,
            "clock": clock, "gate": gates[0] if gates else None})
        group["bits"] += len(connections["Q"])
        group["holds"] = group["holds"] and holds
        if group["clock"] != clock or group["gate"] != (gates[0] if gates else None):
            raise Failure(f"{variable} has flops on more than one clock")
    if not groups:
        raise Failure("the RTL has no registers")
    gates = {".".join(cell["attributes"]["hdlname"].split()[:-1]): clock_root(cell["connections"]["CLK"][0])[0]
             for cell in module["cells"].values() if GATE_CELL.match(cell["type"])}
    return groups, gates


# WORKLOAD SIMULATION
def simulate(design, plusargs, out_dir):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_VERILOG)
    config = os.path.join(out_dir, "trace.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        handle.write(f'tracing_off -scope "{HARNESS_TOP}.bench"\n')
        handle.write(f'tracing_on -scope "{DUT_SCOPE}*"\n')
    binary = os.path.join(out_dir, "sim")
    command = ["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-j", "8",
               "--top-module", HARNESS_TOP, "--Mdir", os.path.join(out_dir, "obj"), "-o", "../sim",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "-v", f"{kit}/primitives.v", "-v", f"{kit}/sky130_fd_sc_hd.v",
               config] + design["bench"]["files"] + design["files"] + [SRAM_MODEL, HARNESS]
    log = os.path.join(out_dir, "build.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure(f"the harness did not build (exit {status}), see {log}")

    dump = os.path.join(out_dir, "workload.vcd")
    period = design["clocks"][0]["period_ns"]
    log = os.path.join(out_dir, "sim.log")
    with open(log, "w") as handle:
        status = subprocess.run([binary] + plusargs.split() + [f"+period_ns={period}", f"+dump={dump}"],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        verdicts = [line.strip() for line in handle if line.startswith("BENCH ")]
    if status != 0 or verdicts[-1:] != ["BENCH PASS"]:
        raise Failure(f"the workload run did not pass (exit {status}, {verdicts[-1:] or 'no verdict'}), see {log}")
    return dump


# ACTIVITY
def count_activity(dump, groups, gates):
    scope = []
    watched = defaultdict(list)     # id -> groups
    clock_ids = {}
    gate_ids = {}
    with open(dump) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                path = ".".join(scope)
                identifier, reference = words[3], words[4]
                if not path.startswith(DUT_SCOPE):
                    continue
                local = path[len(DUT_SCOPE) + 1:]
                base = re.sub(r"\[.*", "", reference)
                name = f"{local}.{base}" if local else base
                if name in groups:
                    watched[identifier].append(name)
                if path == DUT_SCOPE and base in ("clk", "host_clk"):
                    clock_ids[identifier] = base
                if local in gates and base == "gated_clk":
                    gate_ids[identifier] = local
            elif words[0] == "$enddefinitions":
                break
        missing = sorted(set(groups) - {name for names in watched.values() for name in names})
        if missing:
            raise Failure(f"the dump has no signal for {', '.join(missing)}")
        if sorted(clock_ids.values()) != ["clk", "host_clk"]:
            raise Failure("the dump has no clk or host_clk at the engine's ports")

        values = {}
        loads = defaultdict(int)
        last_load = {}
        edges = defaultdict(int)
        time = 0
        for line in handle:
            if line[0] == "#":
                time = int(line[1:])
                continue
            if line[0] in "bBrR":
                value, identifier = line[1:].split()
            elif line[0] in "01xXzZ":
                value, identifier = line[0], line[1:].strip()
            else:
                continue
            previous = values.get(identifier)
            values[identifier] = value
            if time == 0 or previous is None or previous == value:
                continue
            for name in watched.get(identifier, ()):
                if last_load.get(name) != time:
                    last_load[name] = time
                    loads[name] += 1
            if value == "1" and previous == "0":
                if identifier in clock_ids:
                    edges[clock_ids[identifier]] += 1
                if identifier in gate_ids:
                    edges[gate_ids[identifier]] += 1
    if edges["clk"] == 0:
        raise Failure("clk never rose in the dump")
    return loads, edges


# REPORT
def report(groups, gates, loads, edges, run):
    cycles = edges["clk"]
    lines = ["generated by scripts/register_activity.py",
             f"run {run}: {cycles} clk cycles, {edges['host_clk']} host_clk cycles",
             "loads: clock edges at which a register takes a new value, per 1,000 clk cycles (host_clk registers too)",
             "",
             f"{'register':44s} {'module':13s} {'clock':8s} {'bits':>5s} {'enable':6s} {'loads/1k':>9s}  gate"]
    order = sorted(groups, key=lambda name: (-groups[name]["bits"], name))
    for name in order:
        group = groups[name]
        rate = 1000.0 * loads.get(name, 0) / cycles
        lines.append(f"{name:44s} {group['module']:13s} {group['clock']:8s} {group['bits']:5d} "
                     f"{'yes' if group['holds'] else 'no':6s} {rate:9.2f}  {group['gate'] or 'no'}")

    total = sum(group["bits"] for group in groups.values())
    gated = sum(group["bits"] for group in groups.values() if group["gate"])
    lines += ["",
              f"flops {total}, behind a clock gate {gated} ({100.0 * gated / total:.1f}%)"]
    for clock in sorted({group["clock"] for group in groups.values()}):
        bits = sum(group["bits"] for group in groups.values() if group["clock"] == clock)
        behind = sum(group["bits"] for group in groups.values() if group["clock"] == clock and group["gate"])
        lines.append(f"  {clock}: {bits} flops, {behind} behind a gate")

    lines += ["", f"{'clock gate':44s} {'clock':8s} {'flops':>5s} {'opens/1k':>9s}"]
    for gate in sorted(gates):
        bits = sum(group["bits"] for group in groups.values() if group["gate"] == gate)
        rate = 1000.0 * edges.get(gate, 0) / cycles
        lines.append(f"{gate:44s} {gates[gate]:8s} {bits:5d} {rate:9.2f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/cpa_engine_lp.json")
    parser.add_argument("--run", help="the bench run's plusargs (default: the run named *workload*)")
    parser.add_argument("--out", default="build/register_activity")
    parser.add_argument("--vcd", help="count an existing dump of the run instead of simulating")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        runs = design["bench"]["plusargs"]
        run = args.run or next((entry for entry in runs if "workload" in entry), None)
        if run is None:
            raise Failure(f"{args.design} has no workload run")
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on PATH")
        os.makedirs(args.out, exist_ok=True)

        groups, gates = register_groups(elaborate(design, args.out))
        dump = args.vcd or simulate(design, run, args.out)
        loads, edges = count_activity(dump, groups, gates)
        text = report(groups, gates, loads, edges, run)
    except (Failure, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"register activity: {error}", file=sys.stderr)
        return 1

    with open(os.path.join(args.out, "register_activity.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
