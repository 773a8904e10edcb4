import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

FIELD = re.compile(r"(\w+)=(-?\d+)")
SHOWN_STIMULUS = ("writes", "reads", "cut", "grid_gain_crossings", "carrier_gain_crossings", "period_zero_writes",
                  "period_crossings", "run_writes", "stop_writes", "loop_resets", "core_resets", "host_resets",
                  "stalls")
SHOWN_ACTIVITY = ("run_cycles", "run_starts", "run_stops", "normalized_runs", "gain_changes", "pages", "slips", "overruns",
                  "refusals")


def fields(line):
    return {key: int(value) for key, value in FIELD.findall(line)}


def run_seed(binary, seed, cycles, folder, plusargs, seconds):
    log = os.path.join(folder, f"seed_{seed}.log")
    command = [binary, f"+seed={seed}", f"+cycles={cycles}"] + plusargs
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return dict(seed=seed, log=log, status=status, seconds=time.time() - start)


def judge(result, cycles):
    with open(result["log"], errors="replace") as handle:
        lines = handle.read().splitlines()
    summary = {}
    for name in ("SEED", "STIMULUS", "ACTIVITY", "GATES"):
        found = [line for line in lines if line.startswith(f"LOCKSTEP {name} ")]
        summary[name] = fields(found[-1]) if found else None
    verdicts = [line.split()[2] for line in lines if line.startswith("LOCKSTEP RESULT ")]
    result["mismatch_lines"] = [line for line in lines if line.startswith("LOCKSTEP MISMATCH")]
    result["summary"] = summary

    # A run passes only with its own verdict, every cycle compared, no mismatch and a clean exit.
    problems = []
    if result["status"] != 0:
        problems.append(f"exit {result['status']}")
    if any(value is None for value in summary.values()):
        problems.append("no report")
    if verdicts != ["PASS"]:
        problems.append(f"verdict {verdicts[-1] if verdicts else 'missing'}")
    seed_fields = summary["SEED"] or {}
    if seed_fields.get("mismatches", 0) or result["mismatch_lines"]:
        problems.append(f"{seed_fields.get('mismatches', len(result['mismatch_lines']))} mismatches")
    if seed_fields.get("compared") != cycles or seed_fields.get("completed") != 1:
        problems.append(f"{seed_fields.get('compared', 0)} of {cycles} cycles compared")
    result["problems"] = problems
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("folder")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--plusarg", action="append", default=[], help="passed to every run")
    parser.add_argument("--label", default="LOCKSTEP")
    parser.add_argument("--expect-mismatch", action="store_true",
                        help="pass only if a seed reports a mismatch and every seed reports")
    args = parser.parse_args()

    if not os.access(args.binary, os.X_OK):
        sys.exit(f"{args.binary} is missing")
    os.makedirs(args.folder, exist_ok=True)

    # About 80,000 core cycles a second, so the limit leaves a margin of ten.
    seconds = 60 + args.cycles // 8000
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        results = list(pool.map(lambda seed: run_seed(args.binary, seed, args.cycles, args.folder, args.plusarg,
                                                      seconds), args.seeds))
    results = [judge(result, args.cycles) for result in results]

    # TABLE
    for result in results:
        seed = result["summary"]["SEED"] or {}
        stimulus = result["summary"]["STIMULUS"] or {}
        activity = result["summary"]["ACTIVITY"] or {}
        verdict = "FAIL " + ", ".join(result["problems"]) if result["problems"] else "pass"
        print(f"seed {result['seed']}: {verdict}, {seed.get('compared', 0)} core and {seed.get('host_compared', 0)} "
              f"host cycles compared in {result['seconds']:.0f} s")
        print("  " + " ".join(f"{key}={stimulus.get(key, '?')}" for key in SHOWN_STIMULUS))
        print("  " + " ".join(f"{key}={activity.get(key, '?')}" for key in SHOWN_ACTIVITY))
        for line in result["mismatch_lines"][:3]:
            print("  " + line)

    failed = [result for result in results if result["problems"]]
    compared = sum((result["summary"]["SEED"] or {}).get("compared", 0) for result in results)
    host_compared = sum((result["summary"]["SEED"] or {}).get("host_compared", 0) for result in results)
    seeds = len(results)

    if args.expect_mismatch:
        reported = [result for result in results if all(result["summary"].values())]
        caught = [result for result in results if result["mismatch_lines"]]
        if caught and len(reported) == seeds:
            print(f"{args.label} FAULT CAUGHT by {len(caught)} of {seeds} seeds "
                  f"({' '.join(str(result['seed']) for result in caught)})")
            return 0
        print(f"{args.label} FAULT MISSED: {len(caught)} of {seeds} seeds saw a mismatch, {len(reported)} reported")
        return 1

    if failed:
        print(f"{args.label} FAIL seeds={seeds} failed={' '.join(str(result['seed']) for result in failed)} "
              f"cycles={compared}")
        return 1
    print(f"{args.label} PASS seeds={seeds} cycles={compared} host_cycles={host_compared}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
