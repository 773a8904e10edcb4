#!/usr/bin/env python3
import argparse
import re
import sys

CONTROL = ["rd_valid", "rd_last", "reg_ack"] + [f"scan_out[{index}]" for index in range(9)]
STROBED = {"rd_data": "rd_valid", "reg_rdata": "reg_ack"}
MIN_SAMPLES = 200


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    args = parser.parse_args()
    try:
        with open(args.log) as handle:
            log = handle.read()
    except OSError as error:
        print(f"FAIL  four-state reset: cannot read {error.filename}")
        return 2
    if "RESET X DONE" not in log:
        print("FAIL  four-state reset: the simulation did not finish (no verdict in its log)")
        return 2

    results = {}
    for name, samples, unknown, first in re.findall(
            r"^SIGNAL (\S+) samples (\d+) unknown (\d+) first_ns (-?[\d.]+)$", log, re.M):
        results[name] = (int(samples), int(unknown), float(first))
    misses = 0
    for name in CONTROL + list(STROBED):
        if name not in results:
            print(f"FAIL  {name:12s} no result in the log")
            misses += 1
            continue
        samples, unknown, first = results[name]
        passed = samples >= MIN_SAMPLES and unknown == 0
        misses += not passed
        what = f"X with {STROBED[name]} high" if name in STROBED else "X"
        detail = f", first at {first:.1f} ns" if unknown else ""
        print(f"{'PASS' if passed else 'FAIL'}  {name:12s} {what} in {unknown} of {samples} samples after release{detail}")
    idle = re.search(r"^IDLE rd_data_unknown (\d+) reg_rdata_unknown (\d+)$", log, re.M)
    if idle:
        print(f"      rd_data X while rd_valid low: {idle.group(1)} samples; "
              f"reg_rdata X while reg_ack low: {idle.group(2)} samples (data, allowed)")
    print(f"FOUR-STATE RESET {'PASS' if misses == 0 else 'FAIL'} ({misses} outputs missed)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
