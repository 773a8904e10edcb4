# TREE BALANCE
# The builder's first tree can leave one branch late (216 ps of estimated skew on the final
# revision, against 78 ps on the base). Rounds judged by skew alone even it out, and no skew is
# spent on data paths.
source $::env(CLOCK_TREE_TOOL_TCL)
balance_clock_tree

# CLOCK GATE ENABLES
# The tree builder moves each clock gate next to its registers, which took the drain's buffer gate
# from the band into the gap between the macro rows, over 1 mm from the scan enable buffer that
# placement gave it (0.65 ns of slew at SCE). Every scan enable buffer carries scan_en, so each gate
# takes its test enable from the nearest one instead. The scan enable nets are dont_touch, so that
# mark is lifted for the move. Spare clock gates keep their test enable on the tie cell.
set block [ord::get_db_block]
set enable_drivers {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$enable getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match scan_enable_* [[$iterm getInst] getName]]} {
            dict set enable_drivers [[$iterm getInst] getName] $iterm
        }
    }
}
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set enable [$inst findITerm SCE]
    lassign [$enable getAvgXY] found gate_x gate_y
    set nearest NULL
    set nearest_distance Inf
    if {[dict size $enable_drivers] == 0} {
        utl::error FLW 962 "No scan enable buffer found for clock gate [$inst getName]"
    }
    dict for {name driver} $enable_drivers {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    set old_net [$enable getNet]
    set new_net [$nearest getNet]
    $old_net setDoNotTouch 0
    $new_net setDoNotTouch 0
    $enable disconnect
    $enable connect $new_net
    $old_net setDoNotTouch 1
    $new_net setDoNotTouch 1
    puts [format "Clock gate %s: test enable from %s, %.0f um away" [$inst getName] \
        [[$nearest getInst] getName] [expr {$nearest_distance / double([$block getDefUnits])}]]
}

# CLOCK TRUNK
# The trunk is every net of the clk tree that feeds only other cells of the tree. It runs on met3 and
# met4 at twice the width and spacing of those layers, which halves its resistance and keeps the
# long runs up the channels clear of coupling. Leaf nets keep the default rule and layers, because
# they reach register pins on met1. The walk stops at the clock gates, whose branches are local.
create_ndr -name CLOCK_TRUNK -width {met3:met4 *2} -spacing {met3:met4 *2}
set rule [$block findNonDefaultRule CLOCK_TRUNK]
set trunk {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set tree_loads 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
            incr tree_loads
            set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
            lappend pending [$output getNet]
        }
    }
    if {$loads > 0 && $tree_loads == $loads} {
        $net setNonDefaultRule $rule
        lappend trunk [$net getName]
    }
}
keep_nets_on_layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $trunk]
puts "Clock trunk: [llength $trunk] nets on $::env(CLOCK_TRUNK_LAYERS) with CLOCK_TRUNK"

# SPARE FLOPS
# The tree builder cannot connect a dont_touch register or clock gate, so the spare flops and their
# gates are marked only now, before timing repair. The other spare cells were marked when they were
# inserted.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ([[$inst getMaster] isSequential] || [string match *_clock_gate [$inst getName]])} {
        lappend spare_flops [$inst getName]
    }
}
set_dont_touch [get_cells $spare_flops]
puts "Spare flops: [llength $spare_flops] set dont_touch"

# REPAIR
# Port budgets count from the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose
