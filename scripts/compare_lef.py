"""Check that two LEF abstracts of the block have the same outline, signal pins and supply pins."""

import argparse
import sys

OUTLINE_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
            "TAPERRULE")
SHAPE_KEYS = ("RECT", "POLYGON", "VIA")
SHOWN = 10


class LefError(Exception):
    pass


def statements(path):
    """Yield (line number, words) for each statement, without comments or the closing semicolon."""
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                yield number, line.rstrip(";").split()


def read_macro(path):
    macros = {}
    macro = pin = port = layer = None
    in_obs = False
    for number, words in statements(path):
        key = words[0]
        where = f"{path}:{number}"
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "outline": {}, "pins": {}, "antenna": {}}
                macros[words[1]] = macro
            continue
        if in_obs:
            if key == "END":
                in_obs = False
            continue
        if pin is None:
            if key in OUTLINE_KEYS:
                macro["outline"][key] = " ".join(words[1:])
            elif key == "PIN":
                pin = {"name": words[1], "attributes": {}, "ports": []}
            elif key == "OBS":
                in_obs = True
            elif key == "END" and words[1:] == [macro["name"]]:
                macro = None
            elif key == "PROPERTY":
                continue
            else:
                raise LefError(f"{where}: unexpected statement in MACRO: {' '.join(words)}")
            continue
        if port is not None:
            if key == "LAYER":
                layer = words[1]
            elif key in SHAPE_KEYS:
                if layer is None and key != "VIA":
                    raise LefError(f"{where}: shape before any LAYER")
                port.append((layer, key, tuple(round(float(word), 4) if _number(word) else word for word in words[1:])))
            elif key == "END":
                pin["ports"].append(tuple(sorted(port)))
                port = layer = None
            elif key == "CLASS":
                port.append(("CLASS", words[1], ()))
            else:
                raise LefError(f"{where}: unexpected statement in PORT: {' '.join(words)}")
            continue
        if key == "PORT":
            port = []
        elif key in PIN_KEYS:
            pin["attributes"][key] = " ".join(words[1:])
        elif key.startswith("ANTENNA"):
            macro["antenna"].setdefault(pin["name"], []).append(" ".join(words))
        elif key == "PROPERTY":
            continue
        elif key == "END":
            if words[1:] != [pin["name"]]:
                raise LefError(f"{where}: END {' '.join(words[1:])} closes PIN {pin['name']}")
            pin["ports"].sort()
            macro["pins"][pin["name"]] = pin
            pin = None
        else:
            raise LefError(f"{where}: unexpected statement in PIN {pin['name']}: {' '.join(words)}")
    if macro is not None:
        raise LefError(f"{path}: MACRO {macro['name']} is not closed")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected one")
    macro = next(iter(macros.values()))
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no pins")
    return macro


def _number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def is_supply(pin):
    return pin["attributes"].get("USE") in ("POWER", "GROUND")


def shape_count(pin):
    return sum(len([item for item in port if item[0] != "CLASS"]) for port in pin["ports"])


def describe(pin):
    attributes = ", ".join(f"{key} {value}" for key, value in sorted(pin["attributes"].items()))
    return f"{attributes}; {shape_count(pin)} shapes"


def differences(reference, candidate, names):
    found = []
    for name in names:
        first, second = reference.get(name), candidate.get(name)
        if first is None or second is None:
            found.append(f"{name}: only in the {'reference' if second is None else 'candidate'}")
        elif first["attributes"] != second["attributes"]:
            found.append(f"{name}: {describe(first)} against {describe(second)}")
        elif first["ports"] != second["ports"]:
            moved = sorted(set(sum(first["ports"], ())) ^ set(sum(second["ports"], ())))
            shown = "; ".join(f"{layer} {kind} {' '.join(map(str, coords))}" for layer, kind, coords in moved[:2])
            found.append(f"{name}: shapes differ ({shown})")
    return found


def verdict(label, problems, text):
    print(f"{'FAIL' if problems else 'PASS'}  {label:<14} {text}")
    for problem in problems[:SHOWN]:
        print(f"      {problem}")
    if len(problems) > SHOWN:
        print(f"      and {len(problems) - SHOWN} more")
    return bool(problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the base revision")
    parser.add_argument("candidate", help="LEF of the revision that must fit the same place")
    args = parser.parse_args()

    try:
        reference = read_macro(args.reference)
        candidate = read_macro(args.candidate)
    except (OSError, LefError, IndexError, ValueError) as error:
        print(f"FAIL  read           {error}")
        return 1

    failed = False
    outline = [f"{key}: {reference['outline'].get(key)} against {candidate['outline'].get(key)}"
               for key in OUTLINE_KEYS if reference["outline"].get(key) != candidate["outline"].get(key)]
    if reference["name"] != candidate["name"]:
        outline.insert(0, f"MACRO {reference['name']} against {candidate['name']}")
    failed |= verdict("outline", outline, f"MACRO {reference['name']}, SIZE {reference['outline'].get('SIZE')}")

    signal = sorted({name for macro in (reference, candidate) for name, pin in macro["pins"].items()
                     if not is_supply(pin)})
    problems = differences(reference["pins"], candidate["pins"], signal)
    failed |= verdict("signal pins", problems,
                      f"{len(signal) - len(problems)} of {len(signal)} alike in direction, use, layer and shapes")

    supply = sorted({name for macro in (reference, candidate) for name, pin in macro["pins"].items() if is_supply(pin)})
    problems = differences(reference["pins"], candidate["pins"], supply)
    if not supply:
        problems.append("no pin with USE POWER or GROUND")
    text = ", ".join(f"{name} {reference['pins'][name]['attributes'].get('USE', '?').lower()} "
                     f"{shape_count(reference['pins'][name])} shapes" for name in supply if name in reference["pins"])
    failed |= verdict("supply pins", problems, text)

    antenna = sorted(name for name in set(reference["antenna"]) | set(candidate["antenna"])
                     if reference["antenna"].get(name) != candidate["antenna"].get(name))
    print(f"      antenna figures differ on {len(antenna)} pins; they follow each revision's wiring and are not compared")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
