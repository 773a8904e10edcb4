#!/usr/bin/env python3
import argparse
import os
import re
import sys


def replace_file(path, text):
    temporary = f"{path}.damaged"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def section_span(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;.*?^END\s+{name}", text, re.S | re.M)
    if not match:
        sys.exit(f"the DEF has no {name} section")
    return match.start(), match.end()


def die_area(text):
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    return [int(value) for value in match.groups()]


def pin_north(text, pin):
    start, end = section_span(text, "PINS")
    pins = text[start:end]
    statement = re.search(rf"^\s*-\s+{re.escape(pin)}\s.*?;", pins, re.S | re.M)
    if not statement:
        sys.exit(f"no pin {pin}")
    top = die_area(text)[3]
    moved = re.sub(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+N\b",
                   lambda match: f"{match.group(1)} ( {match.group(2)} {top - 500} ) S", statement.group(0))
    if moved == statement.group(0):
        sys.exit(f"pin {pin} is not placed on the south edge")
    print(f"moved pin {pin} to the north edge")
    return text[:start] + pins[:statement.start()] + moved + pins[statement.end():] + text[end:]


def strap(text, net, layer):
    start, end = section_span(text, "SPECIALNETS")
    nets = text[start:end]
    statement = re.search(rf"^\s*-\s+{re.escape(net)}\s.*?(?=\s*;\s*$)", nets, re.S | re.M)
    if not statement:
        sys.exit(f"no special net {net}")
    left, bottom, right, top = die_area(text)
    middle = (bottom + top) // 2
    added = f"\n      NEW {layer} 1600 + SHAPE STRIPE ( {left + 10000} {middle} ) ( {right - 10000} {middle} )"
    print(f"added a {layer} strap to {net} at y = {middle / 1000:.1f} um")
    return text[:start] + nets[:statement.end()] + added + nets[statement.end():] + text[end:]


def move(text, instance, dx_um, dy_um):
    start, end = section_span(text, "COMPONENTS")
    components = text[start:end]
    pattern = re.compile(rf"(^\s*-\s+{re.escape(instance)}\s+\S+.*?\b(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)",
                         re.S | re.M)
    match = pattern.search(components)
    if not match:
        sys.exit(f"no placed instance {instance}")
    x = int(match.group(2)) + round(dx_um * 1000)
    y = int(match.group(3)) + round(dy_um * 1000)
    print(f"moved {instance} by ({dx_um:g}, {dy_um:g}) um to ({x / 1000:g}, {y / 1000:g})")
    components = components[:match.start()] + f"{match.group(1)}{x} {y}" + components[match.end():]
    return text[:start] + components + text[end:]


def net_with(nets, instance, pin):
    match = re.search(rf"^\s*-\s+(\S+)\s[^;]*?\(\s*{re.escape(instance)}\s+{pin}\s*\)", nets, re.S | re.M)
    if not match:
        sys.exit(f"no net on {instance}/{pin}")
    return match.group(1)


def spare_clock(text, group):
    # The group's first flop is taken off its gate and put on the free-running clock
    start, end = section_span(text, "NETS")
    nets = text[start:end]
    flop = f"spare_g{group}_ff0"
    free_running = net_with(nets, f"spare_g{group}_clock_gate", "CLK")
    pin = f"( {flop} CLK )"
    if pin not in nets:
        sys.exit(f"no pin {flop}/CLK")
    nets = nets.replace(f" {pin}", "", 1)
    statement = re.search(rf"^\s*-\s+{re.escape(free_running)}\s", nets, re.M)
    nets = nets[:statement.end()] + f"{pin} " + nets[statement.end():]
    print(f"moved {flop}/CLK to {free_running}")
    return text[:start] + nets + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    damages = parser.add_subparsers(dest="damage", required=True)
    north = damages.add_parser("pin-north")
    north.add_argument("pin")
    stripe = damages.add_parser("strap")
    stripe.add_argument("net")
    stripe.add_argument("layer")
    shift = damages.add_parser("move")
    shift.add_argument("instance")
    shift.add_argument("dx_um", type=float)
    shift.add_argument("dy_um", type=float)
    clock = damages.add_parser("spare-clock")
    clock.add_argument("group", type=int)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    if args.damage == "pin-north":
        text = pin_north(text, args.pin)
    elif args.damage == "strap":
        text = strap(text, args.net, args.layer)
    elif args.damage == "spare-clock":
        text = spare_clock(text, args.group)
    else:
        text = move(text, args.instance, args.dx_um, args.dy_um)
    replace_file(args.def_file, text)


if __name__ == "__main__":
    main()
