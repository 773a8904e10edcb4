import argparse
import os
import sys


# HOST CLOCKS
# A host clock of 19.9 ns slides through every phase of an 11.111 ns core clock, and within a few
# thousand cycles one of its edges meets a core edge to the picosecond, which the model refuses. The
# default host period is therefore 72/41 core periods (19.51 ns at 11.111 ns), whose edges keep 41
# phases 271 ps apart, each at least 135 ps from a core edge. The locked runs keep 1.5 core periods.
# The sliding host clock of the register run is 20.008 ns, a whole number of 41 ps steps, so that
# its edges take all 271 phases of an 11.111 ns core clock 41 ps apart and stay 12 ps from a core
# edge. At 20.1 ns one of them meets a core edge within 1 ps before the run ends. The workload runs
# on that clock too, from an offset of 100 ps, because power is signed off with the host clock at its
# own period. So do both cases of the tracking run (burst_early, then tracking), whose power is taken
# as well. Sign-off's power check measures the host clock over the whole run, so the first case must
# not run faster either.
def set_clocks(gen_cases, period_ps):
    if 144 * period_ps % 41:
        sys.exit(f"a host period of 72/41 clk periods is no whole number of half ps at {period_ps} ps")
    if period_ps % 271:
        sys.exit(f"a sliding host clock in steps of 1/271 clk period is no whole number of ps at {period_ps} ps")
    step = period_ps // 271
    gen_cases.SLIDING_HALF_PS = 2 * step * round(20000 / step)
    half = 144 * period_ps // 41
    offset = period_ps // 82
    gen_cases.PERIOD_PS = period_ps
    gen_cases.HOST_HALF_PS = half
    gen_cases.HOST_OFFSET_PS = offset
    gen_cases.LOCKED_HALF_PS = 3 * period_ps
    for function in (gen_cases.host_fall_time, gen_cases.host_edge, gen_cases.core_cycle):
        function.__defaults__ = (half, offset)
    gen_cases.workload = at_host_clock(gen_cases, gen_cases.workload, gen_cases.SLIDING_HALF_PS, 100)


def at_host_clock(gen_cases, build, half, offset):
    def built(*args, **kwargs):
        kept = gen_cases.HOST_HALF_PS, gen_cases.HOST_OFFSET_PS
        gen_cases.HOST_HALF_PS, gen_cases.HOST_OFFSET_PS = half, offset
        try:
            return build(*args, **kwargs)
        finally:
            gen_cases.HOST_HALF_PS, gen_cases.HOST_OFFSET_PS = kept
    return built


def slide_tracking_run(gen_cases, gen_cases_final):
    for name in ("burst_early", "tracking"):
        build, finish = gen_cases_final.CASES[name]
        build = at_host_clock(gen_cases, build, gen_cases.SLIDING_HALF_PS, 100)
        setattr(gen_cases_final, name, build)
        gen_cases_final.CASES[name] = (build, finish)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    arguments = parser.parse_args()
    tests = os.path.join(os.getcwd(), "tests")
    sys.path.insert(0, tests)
    sys.path.insert(0, os.getcwd())
    import gen_cases
    set_clocks(gen_cases, arguments.period_ps)
    import gen_cases_final
    slide_tracking_run(gen_cases, gen_cases_final)
    sys.argv = [sys.argv[0]] + arguments.names
    gen_cases_final.main()


if __name__ == "__main__":
    main()
