"""Deliberate test bug: move one shape of a pin in a LEF abstract, in place.

python3 tests/faults/damage_lef.py LEF PIN DX DY moves the first RECT of PIN by DX, DY um.
"""

import re
import sys


def main():
    path, pin, dx, dy = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    with open(path) as lef:
        lines = lef.readlines()
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in re.findall(r"[-0-9.]+", line)[:4])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x0 + dx:.2f} {y0 + dy:.2f} {x1 + dx:.2f} {y1 + dy:.2f} ;\n"
            with open(path, "w") as lef:
                lef.writelines(lines)
            print(f"moved {pin} {x0} {y0} {x1} {y1} by {dx} {dy} in {path}")
            return 0
        elif inside and words[:2] == ["END", pin]:
            break
    print(f"no RECT of pin {pin} in {path}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
