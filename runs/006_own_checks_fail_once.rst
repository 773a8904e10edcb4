Run 006: the project's own checks, each on a bad input
======================================================

Each of the project's own checks was fed a damaged copy of a file from the
base revision's build, whose clean checks give the figures of run 005, and
had to fail on it. The faults are kept as ``[[fault]]`` entries in the base
revision's sign-off configuration, so every whole run plants them again. Each
one damages a copy of a built file with a small script from tests/faults/ and
then runs the check through a make target of the section "OWN CHECKS ON
BUILT FILES", which reads the built files as they are and has no build steps
as prerequisites. The floorplan check reads a placed DEF that its target
writes from the placed database when none is newer.

We ran::

    signoff run signoff/cpa_engine.toml --only faults --out /var/cache/cpa_engine/faults_base -v

which gave::

    PASS  faults       9 of 9 items passed, 28 s
    SIGNOFF PARTIAL cpa_engine (not signed off): 1 passed; ...

Faults
------

Every command passed on a clean copy and exited with 2 on the damaged one.
The times are for the damage and the check of one fault, run by hand. Sign-off
took 28 s for all nine with their clean runs.

============================ ============================================ ===================== ======
fault                        damage                                       check                 time
============================ ============================================ ===================== ======
floorplan_pin_on_north_edge  rd_valid moved to the north edge             check_floorplan.py    3.3 s
floorplan_strap_on_met3      a met3 stripe added to VDD                   check_floorplan.py    3.2 s
floorplan_macro_moved        u_sram_p1_q_lo moved 5 um north              check_floorplan.py    3.0 s
scan_chain_open              SCD of flop 200 of chain 2 tied low          scan shift            1.6 s
scan_enable_cut              SCE of flop 200 of chain 2 tied low          scan shift            3.2 s
scan_chain_shortened         flop 200 of chain 2 bypassed                 scan shift            2.0 s
reset_tied_off               RESET_B of u_drain.buffer_count[0] tied high four-state reset      1.2 s
late_port_register_clock     400 kOhm (13.7 Ohm clean) in the wire to     clock spread, ss      3.2 s
                             the clock pin of u_drain.buffer_count[0]
targets_strap_on_met3        a met3 stripe added to VDD in the final DEF  targets.py            9.8 s
============================ ============================================ ===================== ======

The lines that each check printed::

    FAIL  pins_on_south_edge               217 of 218
    FAIL  grid_layers                      met1 met3 met4 met5  met1 rails, met4 and met5 straps
    FAIL  sram_rows                        3 rows of [3, 1, 4]
    FAIL  sram_top_edges_on_grid           u_accumulator.u_sram_p1_q_lo.u_macro  0.8 um above a multiple of 6.9 um
    FAIL  scan chain 2: 200 flops on clk, not traced to its scan_out
    FAIL  scan chain 2: 0 of 468 bits out after 460 cycles at 40 ns (0 wrong, 468 unknown, first miss at bit 0)
    FAIL  scan flops on chains: 3760 of 3761, off every chain: \u_reg_bank.grid_kp[4]$_DFFE_PP0P_
    FAIL  rd_valid     X in 400 of 400 samples after release, first at 66.7 ns
    FAIL  rd_last      X in 400 of 400 samples after release, first at 66.7 ns
    FAIL  ss_100C_1v60 clk port registers    345 registers, insertion 2.641 ns mean (2.557 to 3.269), spread 711 ps, worst 628 ps from mean, limit 500 ps
    FAIL  supply_straps                    met3:1 met4:200 met5:18  met4 and met5

The clock fault was sized against the limit. The clean register sits 82 ps
from the mean, and with 200 and 300 kOhm in its clock wire it sat 291 and
459 ps from it and passed, so the check turns at the 500 ps limit and not
above it.

Weakness found in the scan shift check
--------------------------------------

The scan shift check passed on the shortened chain. It takes each chain's
length from the netlist, so a chain that skips a flop still shifts its own
length correctly, and the flop that was left out was tested by nothing. Only
the targets check, which counts the flops on chains, would have caught it.
scan_shift.py now also fails where a scan flop is on no chain, before the
simulation starts.

================= ====================================== ======================================
netlist           before                                 after
================= ====================================== ======================================
clean             SCAN SHIFT PASS (0 chains missed)      PASS  scan flops on chains: 3761 of 3761
chain 2 shortened SCAN SHIFT PASS (0 chains missed),     FAIL  scan flops on chains: 3760 of 3761
                  chain 2 shifts 467 of 467 bits
================= ====================================== ======================================

The final revision's routed netlist gives 3993 of 3993 with the new line.

Not run
-------

- The faults run on the base revision only. The final revision's checks are
  the same scripts on other files, and its configuration has no faults.
- The clock spread fault is planted at ss_100C_1v60 only. The check at
  ff_n40C_1v95 is the same script with the other corner's SPEF.
- ``--release`` takes no ``--only``, so the faults were not run in release
  mode on their own. None is marked release-only.
- check_floorplan.py is meant for the placed DEF. On the routed DEF it loses
  chains 1 and 3 at bufinv_8 cells that repair put in after placement, which
  its chain walk does not follow. The targets check, which reads the routed
  netlist, follows them.
