# run,change from the row above (side trials name their base),sign-off folder,breakdown
017,final revision of release 1.1,/var/cache/cpa_engine/release12_build/signoff/cpa_engine-final,/var/cache/cpa_engine/power_breakdown/final_017.csv
019a,SRAM port clock gates,/var/cache/cpa_engine/so_lp_a,/var/cache/cpa_engine/power_breakdown/lp_a.csv
019b,placement's repair left to the post-placement repair,/var/cache/cpa_engine/so_lp_b,/var/cache/cpa_engine/power_breakdown/lp_b.csv
019e,port gates placed by their macros and spare flops behind shut gates,/var/cache/cpa_engine/so_lp_e,/var/cache/cpa_engine/power_breakdown/lp_e.csv
019f,idle SRAM ports held at zero,/var/cache/cpa_engine/so_lp_f,/var/cache/cpa_engine/power_breakdown/lp_f.csv
019g,write deselect cycle and read data and holding registers gated,/var/cache/cpa_engine/so_lp_g,/var/cache/cpa_engine/power_breakdown/lp_g.csv
019i,placement's repair on again,/var/cache/cpa_engine/so_lp_i,/var/cache/cpa_engine/power_breakdown/lp_i.csv
019m,reset tree kept whole (four threads),/var/cache/cpa_engine/so_lp_m,/var/cache/cpa_engine/power_breakdown/lp_m.csv
019p,router prices the workload's power,/var/cache/cpa_engine/so_lp_p,/var/cache/cpa_engine/power_breakdown/lp_p.csv
019s,idle datapath stages gated,/var/cache/cpa_engine/so_lp_main3,/var/cache/cpa_engine/power_breakdown/lp_main3.csv
019t,reset bypass mux at drive 4 and downsizing after global routing,/var/cache/cpa_engine/so_lp_main6,/var/cache/cpa_engine/power_breakdown/lp_main6.csv
019h,side trial on 019g: placement density 0.65,/var/cache/cpa_engine/so_lp_h,/var/cache/cpa_engine/power_breakdown/lp_h.csv
019j,side trial on 019g: router prices the workload's power,/var/cache/cpa_engine/so_lp_j,/var/cache/cpa_engine/power_breakdown/lp_j.csv
019k,side trial on 019i: router's power recovery after global routing,/var/cache/cpa_engine/so_lp_k,/var/cache/cpa_engine/power_breakdown/lp_k.csv
019l,side trial on 019i: clock tree of clkbuf_8 and clkbuf_4,/var/cache/cpa_engine/so_lp_l,/var/cache/cpa_engine/power_breakdown/lp_l.csv
019n,side trial on 019m: repairs spend slack for area and power,/var/cache/cpa_engine/so_lp_n,/var/cache/cpa_engine/power_breakdown/lp_n.csv
019o,side trial on 019m: registers placed by their clock,/var/cache/cpa_engine/so_lp_o,/var/cache/cpa_engine/power_breakdown/lp_o.csv
019q,side trial on 019m: no repair on global routes,/var/cache/cpa_engine/so_lp_q,/var/cache/cpa_engine/power_breakdown/lp_q.csv
