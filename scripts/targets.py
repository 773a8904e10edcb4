#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

import check_floorplan
import scan_shift

ASPECT_RANGE = (1.15, 1.25)
WIDE_ASPECT_RANGE = (2.4, 2.6)
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
STRAP_LAYERS = {"met4", "met5"}
RAIL_LAYERS = {"met1"}
WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)(?:\s+\d+)?\s+(?:\+\s+SHAPE\s+(\w+)\s+)?\(\s*[-\d*]+\s+[-\d*]+\s*\)"
                  r"(?:\s+[-\d]+)?\s+(\(|RECT)")
SPECIAL_WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+\(\s*[-\d*]+\s+[-\d*]+\s*\)\s+\(")


def wire_layers(text):
    # Via entries ("NEW li1 ( x y ) L1M1_PR") name their bottom layer and carry no wire, so only
    # segments between two points and pin patches count.
    signal = {}
    body = check_floorplan.section(text, "NETS")
    for layer, _, kind in WIRE.findall(body):
        signal[layer] = signal.get(layer, 0) + 1
    supply = {}
    for layer, width, shape in SPECIAL_WIRE.findall(check_floorplan.section(text, "SPECIALNETS")):
        if int(width) > 0 and shape in ("STRIPE", "RING", "FOLLOWPIN", "COREWIRE"):
            supply.setdefault(shape, {}).setdefault(layer, 0)
            supply[shape][layer] += 1
    return signal, supply


def check_outline(design, report, wide=False):
    low, high = WIDE_ASPECT_RANGE if wide else ASPECT_RANGE
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    ratio = width / height if height > 0 else 0.0
    report.figure("outline_um", f"{width:.2f} x {height:.2f}, {ratio:.3f}:1",
                  width > height and low <= ratio <= high, f"long side south, {low} to {high}")


def check_layers(text, report):
    signal, supply = wire_layers(text)
    report.figure("signal_wire_layers", " ".join(f"{layer}:{count}" for layer, count in sorted(signal.items())),
                  bool(signal) and set(signal) <= SIGNAL_LAYERS, "met1 to met4")
    straps = supply.get("STRIPE", {})
    rails = supply.get("FOLLOWPIN", {})
    report.figure("supply_straps", " ".join(f"{layer}:{count}" for layer, count in sorted(straps.items())),
                  set(straps) == STRAP_LAYERS, "met4 and met5")
    report.figure("supply_rails", " ".join(f"{layer}:{count}" for layer, count in sorted(rails.items())),
                  set(rails) == RAIL_LAYERS, "met1")
    other = {shape: layers for shape, layers in supply.items() if shape not in ("STRIPE", "FOLLOWPIN")}
    report.figure("supply_other_shapes", " ".join(f"{shape}:{sorted(layers)}" for shape, layers in other.items())
                  or "none", not other)


def read_lef_inputs(paths):
    inputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), re.S | re.M)
            inputs[match.group(1)] = {name for name, body in pins if re.search(r"DIRECTION\s+INPUT", body)
                                      and not re.search(r"USE\s+(POWER|GROUND)", body)}
    return inputs


def read_used_spares(path):
    # The spares that an ECO took into use, from its report
    if not path:
        return set()
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "spare" not in rows[0]:
        raise check_floorplan.Unreadable(f"{path} lists no spares")
    return {row["spare"] for row in rows}


def check_spares(design, settings, inputs, report, used=frozenset()):
    # Every spare group must be in the final layout as inserted: each cell of the mix with its own
    # master, every input but the clock on its group's tie cell and every output open. A spare that
    # an ECO took into use keeps its master, and its wiring is the ECO's.
    for key in ("SPARE_GROUP", "SPARE_TIE_CELL"):
        if key not in settings:
            raise check_floorplan.Unreadable(f"the settings do not set {key}")
    mix = settings["SPARE_GROUP"].split()
    if not mix or len(mix) % 3:
        raise check_floorplan.Unreadable("SPARE_GROUP is not a list of kind, cell and count")
    unknown = [master for master in mix[1::3] if master not in inputs]
    if unknown:
        raise check_floorplan.Unreadable(f"no LEF gives the pins of {unknown[0]}")
    components = design["components"]
    nets = design["nets"]
    connections = {}
    for net_name, net in nets.items():
        for instance, pin in net["pins"]:
            connections.setdefault(instance, {})[pin] = net_name

    gate_master = settings.get("SPARE_CLOCK_GATE")
    if gate_master and gate_master not in inputs:
        raise check_floorplan.Unreadable(f"no LEF gives the pins of {gate_master}")

    groups = sorted({int(match.group(1)) for match in map(re.compile(r"spare_g(\d+)_").match, components) if match})
    broken = []
    for group in groups:
        prefix = f"spare_g{group}_"
        wanted = {f"{prefix}tie": settings["SPARE_TIE_CELL"]}
        for kind, master, count in zip(mix[0::3], mix[1::3], mix[2::3]):
            wanted.update({f"{prefix}{kind}{index}": master for index in range(int(count))})
        # With a spare clock gate, the group's flops take their clock from it and nothing else does
        gate = f"{prefix}clock_gate"
        gated_clock = None
        if gate_master:
            wanted[gate] = gate_master
            gated_clock = connections.get(gate, {}).get("GCLK")
        found = {name: component["master"] for name, component in components.items() if name.startswith(prefix)}
        # The tree builder sizes the spare clock gate with the clock cells, so any drive of it will do
        if gate_master and re.sub(r"_\d+$", "", found.get(gate, "")) == re.sub(r"_\d+$", "", gate_master):
            wanted[gate] = found[gate]
            if found[gate] not in inputs:
                raise check_floorplan.Unreadable(f"no LEF gives the pins of {found[gate]}")
        problems = [f"{name} is {found.get(name, 'missing')}" for name, master in wanted.items()
                    if found.get(name) != master]
        problems += [f"{name} is not in the mix" for name in found if name not in wanted]

        tie_net = connections.get(f"{prefix}tie", {}).get("LO")
        drivers = [pin for pin in nets.get(tie_net, {"pins": []})["pins"]
                   if pin[0] == "PIN" or pin[1] in scan_shift.OUTPUT_PINS]
        if drivers != [(f"{prefix}tie", "LO")]:
            problems.append(f"{prefix}tie does not drive its group alone")
        for name, master in wanted.items():
            if found.get(name) != master or name in used:
                continue
            for pin, net in connections.get(name, {}).items():
                if pin == "CLK" and gated_clock and name != gate:
                    if net != gated_clock:
                        problems.append(f"{name}/CLK is not behind {gate}")
                elif pin == "CLK":
                    if net == tie_net or len(nets[net]["pins"]) < 2:
                        problems.append(f"{name}/CLK is not on a clock net")
                elif name == gate and pin == "GCLK":
                    strangers = [f"{instance}/{load}" for instance, load in nets[net]["pins"]
                                 if (instance, load) != (gate, "GCLK")
                                 and not (instance.startswith(prefix) and load == "CLK")]
                    if strangers:
                        problems.append(f"{gate}/GCLK drives {strangers[0]}")
                elif pin in inputs[master]:
                    if net != tie_net:
                        problems.append(f"{name}/{pin} is on {net}, not its tie cell")
                elif net != tie_net and len(nets[net]["pins"]) > 1:
                    problems.append(f"{name}/{pin} drives {net}")
            missing = inputs[master] - set(connections.get(name, {}))
            if missing:
                problems.append(f"{name}/{sorted(missing)[0]} is open")
        if problems:
            broken.append(problems[0])
    cells = sum(1 for name in components if name.startswith("spare_"))
    unknown = sorted(used - set(components))
    if unknown:
        broken.append(f"{unknown[0]} is in use but not in the layout")
    report.figure("spare_groups", f"{len(groups)} groups, {cells} cells, {len(used)} in use, {len(broken)} broken",
                  bool(groups) and not broken, " ".join(broken[:2]))


def check_chains(netlist, report):
    instances, loads = scan_shift.read_netlist(netlist)
    chains = scan_shift.trace_chains(instances, loads)
    complete = [chain for chain in chains if chain["complete"] and not chain["inversions"] % 2]
    flops = {name for name, (master, _) in instances.items() if scan_shift.SCAN_FLOP.search(master)}
    chained = {flop for chain in chains for flop in chain["flops"]}
    spares = scan_shift.netlist_spares(instances, loads, flops - chained)
    first_stage = [chain["flops"][-1] for chain in chains if chain["flops"] and "meta_q" in chain["flops"][-1]]
    lengths = " ".join(str(len(chain["flops"])) for chain in chains)
    report.figure("scan_chains", f"{len(complete)} complete, lengths {lengths}", len(complete) == scan_shift.CHAINS,
                  f"need {scan_shift.CHAINS}")
    left_out = sorted(flops - chained - spares)
    report.figure("scan_flops_on_chains", f"{len(chained)} of {len(flops)}, {len(spares)} tied spares off them",
                  bool(flops) and not left_out, " ".join(left_out[:3]))
    report.figure("chains_ending_on_first_stage", len(first_stage), not first_stage)


class SelectedReport(check_floorplan.Report):
    """Judges only the named targets, and prints every other one as not judged."""

    def __init__(self, names):
        super().__init__()
        self.names = set(names)
        self.seen = set()
        self.skipped = []

    def figure(self, name, value, passed, limit=""):
        self.seen.add(name)
        if name in self.names:
            super().figure(name, value, passed, limit)
        else:
            self.skipped.append(name)
            print(f"SKIP  {name:32s} {value}  not judged (--only)")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("final_netlist")
    parser.add_argument("--netlist", default=os.path.join(root, "build", "synth", "cpa_engine.v"))
    parser.add_argument("--max-utilization", type=float, default=check_floorplan.UTILIZATION_MAX_PCT)
    parser.add_argument("--settings", default=os.path.join(root, "flow", "config.mk"))
    parser.add_argument("--pin-order", default=os.path.join(root, "flow", "pin_order.csv"))
    parser.add_argument("--lef", action="append",
                        default=[os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
                                 os.path.join(root, "build", "flow", "views", f"{check_floorplan.SRAM}.lef")])
    parser.add_argument("--eco-used", help="the ECO's table of spares taken into use")
    parser.add_argument("--only", action="append", default=[], metavar="NAME",
                        help="judge only the named targets; the others are printed as not judged")
    args = parser.parse_args()

    report = SelectedReport(args.only) if args.only else check_floorplan.Report()
    try:
        with open(args.def_file) as handle:
            text = handle.read()
        settings = check_floorplan.read_settings(args.settings)
        sizes = check_floorplan.read_lef_sizes(args.lef)
        design = check_floorplan.read_def(args.def_file)
        netlist_area = check_floorplan.netlist_cell_area(args.netlist, sizes)
        check_outline(design, report, check_floorplan.wide_layout(settings))
        check_floorplan.check_area(design, settings, sizes, netlist_area, report, args.max_utilization)
        check_floorplan.check_pins(design, args.pin_order, report)
        check_layers(text, report)
        check_spares(design, settings, read_lef_inputs(args.lef), report, read_used_spares(args.eco_used))
        check_chains(args.final_netlist, report)
    except (OSError, check_floorplan.Unreadable, scan_shift.Unreadable, AttributeError, KeyError, ValueError) as error:
        print(f"FAIL  cannot read the final design: {error}")
        return 2

    if args.only:
        for name in args.only:
            if name not in report.seen:
                report.misses += 1
                print(f"FAIL  {name:32s} no such target")
        print(f"TARGETS {'PASS' if report.misses == 0 else 'FAIL'} ({report.misses} missed; only "
              f"{', '.join(args.only)} judged, {len(report.skipped)} not judged)")
    else:
        print(f"TARGETS {'PASS' if report.misses == 0 else 'FAIL'} ({report.misses} missed)")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
