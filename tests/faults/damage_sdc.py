"""Deliberate test bug: shift one port delay of a hand-off SDC, in place.

python3 tests/faults/damage_sdc.py SDC TEXT DELTA adds DELTA ns to the -max value of the first
set_input_delay or set_output_delay line that contains TEXT.
"""

import re
import sys


def main():
    path, text, delta = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(path) as sdc:
        lines = sdc.readlines()
    for index, line in enumerate(lines):
        if text in line and re.match(r"\s*set_(input|output)_delay\b.*\s-max\s", line):
            value = re.search(r"-max\s+([-0-9.]+)", line)
            changed = float(value.group(1)) + delta
            lines[index] = line[:value.start(1)] + f"{changed:.6f}" + line[value.end(1):]
            with open(path, "w") as sdc:
                sdc.writelines(lines)
            print(f"changed -max {value.group(1)} to {changed:.6f} in {path}: {line.strip()}")
            return 0
    print(f"no port delay with -max contains {text!r} in {path}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
