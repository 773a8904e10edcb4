#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time

import yaml

HERE = os.path.dirname(os.path.abspath(__file__))

OUTCOMES = {
    0: "proved",
    1: "not equivalent",
    2: "no answer",
    3: "refused",
    4: "refused",
    5: "could not run",
}

# Job keys that let something off, with the values that do not
PERMISSIVE = {
    "registers": ["paired"],
    "mode": ["strict"],
    "reset_cycles": [],
    "constants": [],
    "settle_ticks": [],
    "settle_on": ["named"],
    "unset_registers": ["fixed", "coupled", "unseen"],
    "golden_x": ["free"],
    "race": ["free"],
    "initial_values": ["refuse"],
    "three_state": ["refuse"],
    "polarity": ["same"],
    "cloned_gates": ["refuse"],
    "clock_gates": ["as_cells"],
    "control_rule": ["on"],
    "ports": ["any"],
    "clears": ["at_once"],
    "logic_that_cancels": ["refuse"],
    "crossings": ["refused"],
    "clock_groups": [],
    "quasi_static": [],
    "unreset": ["refuse"],
    "unread": ["refuse"],
    "coarse_cells": [False, "false"],
    "ignored_cells": [],
    "supply_pins": [],
}

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
SRAM_MODEL = os.path.join(HERE, "sram_cycle_model.sv")
SYNTH_UNIT = os.path.join(HERE, "synth_unit.tcl")
DONT_USE = ["sky130_fd_sc_hd__probe_p_*", "sky130_fd_sc_hd__probec_p_*", "sky130_fd_sc_hd__lpflow_*"]


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def design_files(repo, design_json):
    with open(os.path.join(repo, design_json)) as handle:
        return [os.path.join(repo, name) for name in json.load(handle)["files"]]


# PORTS AND BOUNDARY WRAPPERS
def module_ports(files, out_json, log):
    if run(["gatesyn", "ports", "-o", out_json] + files, log) != 0:
        sys.exit(f"port listing failed, see {log}")
    with open(out_json) as handle:
        modules = json.load(handle)["modules"]
    return {name: {port: (body["direction"], len(body["bits"])) for port, body in module["ports"].items()}
            for name, module in modules.items()}


def side_nets(members, ports):
    outputs = {}
    inputs = {}
    for member in members:
        for port, (direction, width) in ports[member].items():
            target = outputs if direction == "output" else inputs
            target[port] = width
    return inputs, outputs


def boundary(members, golden_ports, candidate_ports):
    sides = [side_nets(members, golden_ports), side_nets(members, candidate_ports)]
    inputs = {}
    for side_inputs, side_outputs in sides:
        for port, width in side_inputs.items():
            if port not in side_outputs:
                inputs[port] = width
    outputs = {port: width for port, width in sides[0][1].items() if port in sides[1][1]}
    for port in inputs:
        if port in outputs:
            sys.exit(f"{port} is an input of the group in one revision and an output in the other")
    for port, width in list(inputs.items()) + list(outputs.items()):
        for side_inputs, side_outputs in sides:
            other = side_inputs.get(port, side_outputs.get(port, width))
            if other != width:
                sys.exit(f"{port} is {width} bits wide in one revision and {other} in the other")
    left_out = sorted(set(sides[0][1]) ^ set(sides[1][1]))
    return inputs, outputs, left_out


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_wrapper(path, name, members, ports, parameters, inputs, outputs):
    side_inputs, side_outputs = side_nets(members, ports)
    lines = [f"module {name} ("]
    declarations = [f"    input  logic {vector(width)}{port}" for port, width in inputs.items()]
    declarations += [f"    output logic {vector(width)}{port}" for port, width in outputs.items()]
    lines.append(",\n".join(declarations))
    lines.append(");")
    for port, width in side_outputs.items():
        if port not in outputs:
            lines.append(f"    logic {vector(width)}{port};")
    for member in members:
        values = parameters.get(member, {})
        settings = ""
        if values:
            settings = " #(" + ", ".join(f".{key}({value})" for key, value in values.items()) + ")"
        connections = ",\n".join(f"        .{port} ({port})" for port in ports[member])
        lines.append(f"    {member}{settings} u_{member} (\n{connections}\n    );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# REFERENCE AND NETLIST
def build_unit(unit, spec, config, work, libraries, threads, repo):
    os.makedirs(work, exist_ok=True)
    top = f"seq_{unit}"
    members = spec["members"]
    parameters = spec.get("parameters", {})
    golden_files = design_files(repo, config["golden"])
    candidate_files = design_files(repo, config["candidate"])
    if spec.get("sram") == "model":
        golden_files.append(SRAM_MODEL)
        candidate_files.append(SRAM_MODEL)
    golden_ports = module_ports(golden_files, os.path.join(work, "golden_ports.json"),
                                os.path.join(work, "golden_ports.log"))
    candidate_ports = module_ports(candidate_files, os.path.join(work, "candidate_ports.json"),
                                   os.path.join(work, "candidate_ports.log"))
    inputs, outputs, left_out = boundary(members, golden_ports, candidate_ports)
    write_wrapper(os.path.join(work, "golden_top.sv"), top, members, golden_ports, parameters, inputs, outputs)
    write_wrapper(os.path.join(work, "candidate_top.sv"), top, members, candidate_ports, parameters, inputs,
                  outputs)

    library_flags = []
    for library in libraries:
        library_flags += ["--lib", library]
    status = run(["gatesyn", "ref", "--top", top] + library_flags + ["-o", os.path.join(work, "golden.v")]
                 + golden_files + [os.path.join(work, "golden_top.sv")], os.path.join(work, "golden.log"))
    if status != 0:
        return f"reference failed, see {unit}/work/golden.log", left_out

    # The gatesyn flags follow tools/synth.tcl, so that registers keep their names for mode strict. The
    # SRAM's cycle model is built from registers. The period is the candidate revision's core clock. With
    # keep_equal_registers the script also keeps registers that are equal to others or constant, as the
    # revision's own synthesis does.
    period = str(config.get("period_ps", 13333))
    if config.get("keep_equal_registers"):
        file_list = os.path.join(work, "candidate_files.txt")
        with open(file_list, "w") as handle:
            handle.write("\n".join(candidate_files + [os.path.join(work, "candidate_top.sv")]) + "\n")
        status = run(["gatesyn", SYNTH_UNIT, top, os.path.join(work, "candidate.v"), os.path.join(work, "stages"),
                      str(threads), period, file_list] + libraries, os.path.join(work, "candidate.log"))
        if status != 0:
            return f"synthesis failed, see {unit}/work/candidate.log", left_out
        return None, left_out

    dont_use = []
    for pattern in DONT_USE:
        dont_use += ["--dont-use", pattern]
    status = run(["gatesyn", "--top", top] + library_flags + dont_use
                 + ["--registers", "keep", "--mem-max-bits", "16384", "--same-polarity", "--provable", "--period", period, "--threads", str(threads),
                    "--stages", os.path.join(work, "stages"), "-o", os.path.join(work, "candidate.v")]
                 + candidate_files + [os.path.join(work, "candidate_top.sv")],
                 os.path.join(work, "candidate.log"))
    if status != 0:
        return f"synthesis failed, see {unit}/work/candidate.log", left_out
    return None, left_out


# JOB FILES
def job_keys(unit, spec, mode, config, libraries, wall, threads):
    top = f"seq_{unit}"
    keys = {
        "input_paths": [["work/golden.v", "work/golden.v.boxes"], ["work/candidate.v", "work/golden.v.boxes"]],
        "verilog_design1_top": top,
        "verilog_design2_top": top,
        "liberty_files": ["work/" + os.path.basename(library) for library in libraries],
    }
    keys.update(config["common"])
    keys.update(config["modes"][mode])
    keys["clock"] = spec.get("clock", ["clk"])
    keys["constants"] = spec.get("constants", {"scan_en": 0})
    if not keys["constants"]:
        del keys["constants"]
    if keys.get("mode") in ("twoway", "reset", "replace"):
        keys["reset"] = spec.get("reset", {"rst_n": 0})
        keys["reset_cycles"] = spec.get("reset_cycles", 1)
    keys.update(spec.get("keys", {}))
    keys.update({
        "hints": ["work/stages"],
        "threads": threads,
        "budget_wall_s": wall,
        "report_json": f"{mode}.json",
        "log_file": f"{mode}.log",
        "trace_vcd": f"{mode}.vcd",
    })
    return keys


def job_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, str):
        return f"'{value}'"
    if isinstance(value, list):
        return "[" + ", ".join(job_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{" + ", ".join(f"{name}: {job_value(item)}" for name, item in value.items()) + "}"
    return str(value)


def write_job(path, keys):
    with open(path, "w") as handle:
        for key, value in keys.items():
            if key == "input_paths":
                handle.write(f"{key}:\n" + "".join(f"  - {job_value(item)}\n" for item in value))
            else:
                handle.write(f"{key}: {job_value(value)}\n")


def let_off(keys):
    named = []
    for key, strict_values in PERMISSIVE.items():
        if key not in keys or keys[key] in strict_values:
            continue
        value = keys[key]
        if isinstance(value, dict):
            value = ", ".join(f"{name}={level}" for name, level in value.items())
        elif isinstance(value, bool):
            value = job_value(value)
        named.append(f"{key}: {value}")
    if keys.get("mode") not in (None, "strict") and "registers" not in keys:
        named.insert(0, "registers: free")
    return named


# TRACES
def read_vcd(path):
    names = {}
    scope = []
    frames = []
    values = {}
    with open(path) as handle:
        header = True
        for line in handle:
            words = line.split()
            if not words:
                continue
            if header:
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    names.setdefault(words[3], []).append((scope[-1], words[4]))
                elif words[0] == "$enddefinitions":
                    header = False
                continue
            if words[0].startswith("#"):
                if frames or values:
                    frames.append(dict(values))
                continue
            if words[0][0] in "bB":
                value, code = words[0][1:], words[1]
            else:
                value, code = words[0][0], words[0][1:]
            for name in names.get(code, []):
                values[name] = value
    frames.append(dict(values))
    return frames


def bus_value(frame, scope, port, width):
    if width == 1:
        return frame.get((scope, port), frame.get((scope, f"{port}[0]"), "?"))
    bits = [frame.get((scope, f"{port}[{index}]"), "?") for index in reversed(range(width))]
    if "?" in bits or "x" in bits:
        return "".join(bits)
    return hex(int("".join(bits), 2))


def trace_summary(unit_dir, mode, report, inputs):
    differences = report.get("comparison", {}).get("differences", [])
    if not differences:
        return "no trace in the report"
    first = differences[0]
    point = first.get("golden") or first.get("candidate")
    summary = f"{point} in frame {first.get('frames')}"
    vcd = os.path.join(unit_dir, f"{mode}.vcd")
    if not os.path.exists(vcd):
        return summary + ", no waves"
    frames = read_vcd(vcd)
    point_width = 1
    rows = []
    for index, frame in enumerate(frames):
        cells = [f"{port}={bus_value(frame, 'golden', port, width)}" for port, width in inputs.items()]
        golden = bus_value(frame, "golden", point, point_width)
        candidate = bus_value(frame, "candidate", point, point_width)
        rows.append(f"{index:3d}  {point}: golden {golden} candidate {candidate}  " + " ".join(cells))
    with open(os.path.join(unit_dir, f"{mode}.trace.txt"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    return summary + f", {len(frames)} frames in {mode}.trace.txt"


# TABLE
def write_summary(out, rows):
    header = ["Unit", "Mode", "Keys that let something off", "Wall (s)", "Exit", "Outcome", "Time (s)",
              "Expected", "Note"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(name.ljust(width) for name, width in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    with open(os.path.join(out, "summary.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "summary.tsv"), "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--cell-lib", default=os.path.join(KIT, "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib"))
    parser.add_argument("--wall", type=int, default=300)
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--units", nargs="*")
    parser.add_argument("--jobs", default=os.path.join(HERE, "jobs.yaml"))
    args = parser.parse_args()

    repo = os.path.dirname(os.path.dirname(HERE))
    with open(args.jobs) as handle:
        config = yaml.safe_load(handle)

    # eqcheck refuses paths through a link, so it runs in the real folder.
    out = os.path.realpath(args.out)
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)

    rows = []
    for unit, spec in config["units"].items():
        if args.units and unit not in args.units:
            continue
        unit_dir = os.path.join(out, unit)
        work = os.path.join(unit_dir, "work")
        os.makedirs(work)
        # A unit with the SRAM's cycle model reads no SRAM Liberty, which would make the macro a box.
        libraries = []
        sources = [(args.cell_lib, "cells.lib")]
        if spec.get("sram") != "model":
            sources.append((args.sram_lib, "sram.lib"))
        for library, name in sources:
            shutil.copy(library, os.path.join(work, name))
            libraries.append(os.path.join(work, name))
        wall = spec.get("budget", args.wall)
        expect = spec.get("expect", "proved")
        expected = "not equivalent" if expect == "differs" else "proved"

        start = time.monotonic()
        failure, left_out = build_unit(unit, spec, config, work, libraries, args.threads, repo)
        note = spec.get("boundary", "")
        if left_out:
            note += f" (not compared: {', '.join(left_out)})"
        for mode in spec.get("modes", config.get("unit_modes", list(config["modes"]))):
            keys = job_keys(unit, spec, mode, config, libraries, wall, args.threads)
            write_job(os.path.join(unit_dir, f"{mode}.yaml"), keys)
            offs = "; ".join(let_off(keys))
            if failure:
                rows.append([unit, mode, offs, wall, "-", "could not run", 0, expected, failure])
                continue

            # The checker gets a minute beyond its own budget to write its report before it is stopped.
            start = time.monotonic()
            with open(os.path.join(unit_dir, f"{mode}.out"), "w") as handle:
                try:
                    status = subprocess.run(["eqcheck", "--config", f"{mode}.yaml"], cwd=unit_dir, stdout=handle,
                                            stderr=subprocess.STDOUT, timeout=wall + 60).returncode
                except subprocess.TimeoutExpired:
                    status = None
            seconds = round(time.monotonic() - start, 1)
            outcome = OUTCOMES.get(status, "did not finish")
            detail = note
            report_path = os.path.join(unit_dir, f"{mode}.json")
            report = {}
            if os.path.exists(report_path):
                with open(report_path) as handle:
                    report = json.load(handle)
                if report.get("exit_code") != status:
                    outcome = "did not finish"
                    detail = f"the report's exit code {report.get('exit_code')} is not the run's {status}"
            elif status is not None:
                outcome = "did not finish"
                detail = "no report"
            if status == 1 and report:
                inputs = {}
                with open(os.path.join(work, "golden_top.sv")) as handle:
                    for line in handle:
                        words = line.replace(",", "").split()
                        if len(words) == 4 and words[0] == "input":
                            inputs[words[3]] = int(words[2][1:].split(":")[0]) + 1
                        elif len(words) == 3 and words[0] == "input":
                            inputs[words[2]] = 1
                detail = trace_summary(unit_dir, mode, report, inputs) + "; " + note
            elif status in (2, 3, 4, 5) and report:
                detail = (report.get("why") or report.get("verdict", "")) + "; " + note
            rows.append([unit, mode, offs, wall, "-" if status is None else status, outcome, seconds, expected,
                         detail])
            print(f"{unit} {mode}: {outcome} ({seconds} s)", flush=True)

    write_summary(out, rows)
    missed = [row for row in rows if row[5] != row[7]]
    if missed:
        print(f"FAIL  {len(missed)} of {len(rows)} jobs did not end as expected")
        sys.exit(1)
    print(f"PASS  {len(rows)} jobs ended as expected")


if __name__ == "__main__":
    main()
