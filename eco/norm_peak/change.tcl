# NORM_PEAK at 0x54: the peak of |I|+|Q| that the gain in use was divided from, in [15:0].
# Nets are named as the final revision's routed database names them.
set normalizer g_normalizer.u_normalizer

proc register_pin {name pin} {
    return "pin:$name/$pin"
}

# LOAD OF G_NEXT
# Synthesis names the net that loads g_next, so the change stops unless the named net comes from a
# cell that reads divide_busy, as the and3 of divide_busy, the last count and a nonzero peak does.
proc check_g_next_load {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 986 "No net $name, which the change takes for the load of g_next"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach input [[$iterm getInst] getITerms] {
            set input_net [$input getNet]
            if {[$input isInputSignal] && $input_net ne "NULL"
                && [string match "*u_normalizer.divide_busy" [$input_net getName]]} {
                return
            }
        }
    }
    utl::error FLW 986 "Net $name does not come from a cell that reads divide_busy, so it is not the load of g_next"
}
check_g_next_load _05301_

# G_NEXT_PEAK
# Loaded with divide_peak where g_next is loaded and ENABLE is set. _05301_ is the load of g_next.
eco_net peak_load
eco_cell peak_load [list \
    a21o [list A1 [register_pin {u_reg_bank.norm_enable$_DFFE_PP0P_} Q] A2 _05301_ X peak_load] \
    o21a [list A1 [register_pin {u_reg_bank.norm_enable$_DFFE_PP0P_} Q] B1 _05301_ X peak_load]]
eco_net peak_load_fanout
eco_cell peak_load_fanout {buf {A peak_load X peak_load_fanout}} [list [register_pin "$normalizer.divide_peak\[8\]\$_DFFE_PP0P_" Q]]

for {set bit 0} {$bit < 17} {incr bit} {
    set divide_peak "$normalizer.divide_peak\[$bit\]\$_DFFE_PP0P_"
    eco_net g_next_peak_d$bit
    eco_net g_next_peak$bit
    eco_cell g_next_peak_mux$bit [list mux2 [list A0 g_next_peak$bit A1 [register_pin $divide_peak Q] \
        S peak_load_fanout X g_next_peak_d$bit]] [list [register_pin $divide_peak Q]]
    eco_cell g_next_peak_reg$bit [list flop [list D g_next_peak_d$bit Q g_next_peak$bit \
        RESET_B [register_pin $divide_peak RESET_B]]] g_next_peak_mux$bit
}

# READ SELECT
# Word 0x15 of a taken read: the held address and write flag, the synchronized request and the
# acknowledge, as the read data register's own enable. The first gates of the decode stand between
# the bits that they read, which the layout spreads over up to 220 um, and the rest west of the read
# data register, whose neighbours take the read cells.
proc address {bit} {
    return [register_pin "u_reg_port.addr_hold\[$bit\]\$_DFFE_PP_" Q]
}
set write [register_pin {u_reg_port.we_hold$_DFFE_PP_} Q]
set request [register_pin {u_reg_bank.u_req_sync.sync_q$_DFF_PP0_} Q]
set acknowledge [register_pin {u_reg_bank.ack_level$_DFF_PP0_} Q]
set select_side at:430,70

eco_net clear_7_5
eco_cell clear_7_5 [list nor2 [list A [address 7] B [address 5] Y clear_7_5]]
eco_net clear_3_write
eco_cell clear_3_write [list nor2 [list A [address 3] B $write Y clear_3_write]]
eco_net set_6_4_n
eco_cell set_6_4_n [list nand2 [list A [address 6] B [address 4] Y set_6_4_n]] [list [address 6]]
eco_net set_2_request_n
eco_cell set_2_request_n [list nand2 [list A [address 2] B $request Y set_2_request_n]] $select_side
eco_net ones
eco_cell ones {nor2 {A set_6_4_n B set_2_request_n Y ones}} $select_side
eco_net zeros_n
eco_cell zeros_n {nand2 {A clear_7_5 B clear_3_write Y zeros_n}} $select_side
eco_net zeros
eco_cell zeros [list nor2 [list A zeros_n B $acknowledge Y zeros]] $select_side
eco_net select
eco_cell select {a21o {A1 ones A2 zeros X select} o21a {A1 ones B1 zeros X select}} $select_side
eco_net select_low
eco_cell select_low {buf {A select X select_low}} $select_side
eco_net select_high
eco_cell select_high {buf {A select X select_high}} $select_side

# READ DATA
# Word 0x15 reads 0 in the final revision, so the peak is ORed into the read data register's input,
# behind the select.
for {set bit 0} {$bit < 16} {incr bit} {
    set hold "u_reg_bank.rdata_hold\[$bit\]\$_DFFE_PP_"
    set select [expr {$bit < 8 ? "select_low" : "select_high"}]
    eco_net read$bit
    eco_net gain_peak$bit
    eco_cell read$bit [list \
        a21o [list A1 $select A2 gain_peak$bit B1 [register_pin $hold D] X read$bit] \
        mux2 [list S $select A1 gain_peak$bit A0 [register_pin $hold D] X read$bit]] [list driver:[register_pin $hold D]]
    eco_pin $hold D read$bit
}

# GAIN_PEAK
# Loaded at every wrap, as the gain is, with the saturated g_next_peak while en_active, else 0. It
# stands by g_next_peak, and a buf_8 of its group carries each bit to the read data register.
eco_net wrap
eco_cell wrap [list \
    a21o [list A1 [register_pin {u_farrow.a0_valid$_DFF_PP0_} Q] A2 [register_pin {u_farrow.a0_wrap$_DFF_PP0_} Q] X wrap] \
    o21a [list A1 [register_pin {u_farrow.a0_valid$_DFF_PP0_} Q] B1 [register_pin {u_farrow.a0_wrap$_DFF_PP0_} Q] X wrap]]
eco_net wrap_fanout
eco_cell wrap_fanout {buf {A wrap X wrap_fanout}} g_next_peak_reg8
eco_net active_fanout
eco_cell active_fanout [list buf [list A [register_pin {u_rate_loop.en_active$_DFFE_PP0P_} Q] X active_fanout]] \
    g_next_peak_reg8
eco_net peak_top_fanout
eco_cell peak_top_fanout {buf {A g_next_peak16 X peak_top_fanout}} g_next_peak_reg8

for {set bit 0} {$bit < 16} {incr bit} {
    eco_net gain_peak_in$bit
    eco_net gain_peak_d$bit
    eco_net gain_peak_near$bit
    eco_cell gain_peak_saturate$bit [list o21a [list A1 g_next_peak$bit A2 peak_top_fanout B1 active_fanout \
        X gain_peak_in$bit]] g_next_peak_reg$bit
    eco_cell gain_peak_mux$bit [list mux2 [list A0 gain_peak_near$bit A1 gain_peak_in$bit S wrap_fanout \
        X gain_peak_d$bit]] gain_peak_saturate$bit
    eco_cell gain_peak_reg$bit [list flop [list D gain_peak_d$bit Q gain_peak_near$bit \
        RESET_B [register_pin "$normalizer.gain\[0\]\$_DFF_PP0_" RESET_B]]] gain_peak_mux$bit
    eco_cell gain_peak_drive$bit [list buf [list A gain_peak_near$bit X gain_peak$bit]] gain_peak_reg$bit
}
