run,date,commit,revision,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,std_cell_area_um2,utilization_pct,note
001,2026-12-22,976a5da,base,synthesis,-2.82,-384.95,,,,277666,,ORDER = 3: 28212 cells; slacks before repair with fan-out wires
001,2026-12-22,976a5da,base (ORDER = 2),synthesis,-2.98,-410.92,,,,251906,,ORDER = 2: 25840 cells; not taken
002,2026-12-22,976a5da,base,global placement,-0.12,-0.15,,273,,277666,24.6,first outline 2340.48 x 1961.12; band density 33.7%
003,2026-12-22,8661ee8,base,routed,0.70,0.00,,610,0,,24.6,flow's final report; global route overflow before the incremental passes; detailed route 0 violations
003,2026-12-22,8661ee8,base,sign-off,0.78,0.00,0.108,,0,387250,24.6,whole sign-off run (configuration of 1cd96ed); electrical failed on scan enable slew; DRC and LVS clean
