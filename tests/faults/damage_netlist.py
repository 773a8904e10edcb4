#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402


def verilog_name(name):
    return name if name.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name}"


def replace_file(path, text):
    temporary = f"{path}.damaged"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def reconnect(text, instance, pin, net):
    # Instance names end with a space in the netlist, escaped or not.
    start = text.find(f" {instance} ")
    if start < 0:
        sys.exit(f"no instance {instance}")
    end = text.index(");", start)
    body = text[start:end]
    changed, count = re.subn(rf"\.{pin}\(\s*(?:\\\S+\s|[^()\s]+)\s*\)", lambda _: f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"{instance} has no pin {pin}")
    return text[:start] + changed + text[end:]


def chain_flop(netlist, chain, position):
    instances, loads = scan_shift.read_netlist(netlist)
    flops = scan_shift.trace_chains(instances, loads)[chain]["flops"]
    if position + 1 >= len(flops):
        sys.exit(f"chain {chain} has {len(flops)} flops")
    return instances, flops[position], flops[position + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    damages = parser.add_subparsers(dest="damage", required=True)
    for name in ("open-chain", "cut-scan-enable", "skip-flop"):
        damage = damages.add_parser(name)
        damage.add_argument("chain", type=int)
        damage.add_argument("position", type=int)
    tie = damages.add_parser("tie-reset")
    tie.add_argument("instance")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if args.damage == "tie-reset":
        instance = verilog_name(args.instance)
        text = reconnect(text, instance, "RESET_B", "1'b1")
        print(f"tied RESET_B of {instance} high")
    else:
        instances, flop, following = chain_flop(args.netlist, args.chain, args.position)
        if args.damage == "open-chain":
            text = reconnect(text, flop, "SCD", "1'b0")
            print(f"tied SCD of {flop} low, flop {args.position} of chain {args.chain}")
        elif args.damage == "cut-scan-enable":
            text = reconnect(text, flop, "SCE", "1'b0")
            print(f"tied SCE of {flop} low, flop {args.position} of chain {args.chain}")
        else:
            # The next flop takes the scan data that this one had, so the chain is still whole but
            # one flop shorter.
            scan_data = instances[flop][1]["SCD"]
            text = reconnect(text, following, "SCD", f"{scan_data} " if scan_data.startswith("\\") else scan_data)
            text = reconnect(text, flop, "SCD", "1'b0")
            print(f"took {flop}, flop {args.position} of chain {args.chain}, off the chain")
    replace_file(args.netlist, text)


if __name__ == "__main__":
    main()
