set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]

# GROUP
set group_cells {}
set group_size 1
foreach {kind master count} $::env(SPARE_GROUP) {
    if {[$db findMaster $master] eq "NULL"} {
        utl::error FLW 970 "Spare cell master $master not found"
    }
    lappend group_cells $kind $master $count
    incr group_size $count
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set clock_net [[$block findBTerm clk] getNet]

# LOGIC AND BAND
# The logic is every standard cell but the placer's own repair cells and the physical cells.
set macros {}
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE" && [$inst getSourceType] ne "TIMING"} {
        incr logic
    }
}
if {[llength $macros] != 8} {
    utl::error FLW 971 "Expected 8 macros, found [llength $macros]"
}
set band_top [tcl::mathfunc::min {*}[lmap macro $macros {expr {[[$macro getBBox] yMin] - $halo}}]]

# UNITS
# A named cell belongs to the unit that its name starts with. Every other cell takes the unit of the
# nearest named cell that its output reaches, else of the nearest one that drives it. Clock, reset
# and scan pins are not followed, because their trees would fall to whichever unit they reach first.
set control_pins {CLK GATE RESET_B SET_B SCE SCD DE}
set unit [dict create]
set frontier {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [regexp {^([^.]+)\.} [$inst getName] -> prefix]} {
        dict set unit [$inst getId] $prefix
        lappend frontier $inst
    }
}
set named $frontier

set driver [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set driver [$net getId] [$iterm getInst]
        }
    }
}

while {[llength $frontier]} {
    set following {}
    foreach inst $frontier {
        set name [dict get $unit [$inst getId]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $control_pins} {
                continue
            }
            if {![dict exists $driver [$net getId]]} {
                continue
            }
            set source [dict get $driver [$net getId]]
            if {[[$source getMaster] getType] eq "CORE" && ![dict exists $unit [$source getId]]} {
                dict set unit [$source getId] $name
                lappend following $source
            }
        }
    }
    set frontier $following
}

set frontier $named
while {[llength $frontier]} {
    set following {}
    foreach inst $frontier {
        set name [dict get $unit [$inst getId]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach load [$net getITerms] {
                set target [$load getInst]
                if {[[$target getMaster] getType] eq "CORE" && ![dict exists $unit [$target getId]]} {
                    dict set unit [$target getId] $name
                    lappend following $target
                }
            }
        }
    }
    set frontier $following
}

# BAND CELLS BY UNIT
set band_cells [dict create]
set band_registers [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $unit [$inst getId]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$y < $band_top} {
        dict lappend band_cells [dict get $unit [$inst getId]] [list $x $y]
        if {[[$inst getMaster] isSequential]} {
            dict lappend band_registers [dict get $unit [$inst getId]] [list $x $y]
        }
    }
}

# COUNT
# Groups come to SPARE_SHARE_PCT of the logic's cells. Every macro gets one beside its read clock
# driver, each unit in SPARE_EXTRA_UNITS gets SPARE_EXTRA_GROUPS more, and the band's units share
# the rest by their cell count (largest remainder).
set total [expr {round($::env(SPARE_SHARE_PCT) / 100.0 * $logic / $group_size)}]
set extra [dict create]
foreach name $::env(SPARE_EXTRA_UNITS) {
    if {[dict exists $band_cells $name]} {
        dict set extra $name $::env(SPARE_EXTRA_GROUPS)
    }
}
set shared [expr {$total - [llength $macros] - [tcl::mathop::+ 0 {*}[dict values $extra]] - $::env(SPARE_READ_GROUPS)}]
if {$shared < 1} {
    utl::error FLW 972 "$total spare groups leave none for the band after the macros and extra groups"
}

set band_total 0
dict for {name cells} $band_cells {
    incr band_total [llength $cells]
}
set groups [dict create]
set remainders {}
set given 0
dict for {name cells} $band_cells {
    set quota [expr {double($shared) * [llength $cells] / $band_total}]
    dict set groups $name [expr {int($quota)}]
    incr given [expr {int($quota)}]
    lappend remainders [list $name [expr {$quota - int($quota)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$shared - $given - 1}]] {
    dict incr groups [lindex $entry 0]
}

# PLACES IN THE BAND
# A unit's band cells are cut into parts of equal count, one a group, so that groups follow the
# unit's density. The extra groups follow the unit's registers in the same way, because a fix most
# often reads or changes registers. Each group stands on the cell nearest its part's centre.
proc split_evenly {points parts} {
    if {$parts <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first_parts [expr {$parts / 2}]
    set cut [expr {round(double([llength $sorted]) * $first_parts / $parts)}]
    return [concat [split_evenly [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
                   [split_evenly [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

set parts {}
dict for {name count} $groups {
    if {$count > 0} {
        lappend parts {*}[lmap part [split_evenly [dict get $band_cells $name] $count] {list $name $part}]
    }
}
dict for {name count} $extra {
    if {![dict exists $band_registers $name]} {
        utl::error FLW 974 "Unit $name has no registers in the band for its extra spare groups"
    }
    lappend parts {*}[lmap part [split_evenly [dict get $band_registers $name] $count] {list $name $part}]
    dict incr groups $name $count
}

set sites {}
foreach entry $parts {
    lassign $entry name part
    set centre_x [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / double([llength $part])}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / double([llength $part])}]
    set best {}
    set best_distance Inf
    foreach point $part {
        set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    lappend sites [list $name {*}$best]
}

# PLACES BY THE READ DATA REGISTER
# A fix that adds a readable register ends at the read data register's inputs, so groups stand
# north of that register, one each side of its centre, where it sits on the south edge.
set read_x 0
set read_y 0
set read_count 0
foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_READ_REGISTER)* [$inst getName]]} {
        lassign [$inst getLocation] x y
        set read_x [expr {$read_x + $x}]
        set read_y [expr {$read_y + $y}]
        incr read_count
    }
}
if {$read_count == 0} {
    utl::error FLW 975 "No register named $::env(SPARE_READ_REGISTER) for the read data register's spare groups"
}
set read_x [expr {$read_x / $read_count}]
set read_y [expr {$read_y / $read_count + round(25 * $dbu)}]
set read_step [expr {round(35 * $dbu)}]
for {set index 0} {$index < $::env(SPARE_READ_GROUPS)} {incr index} {
    set side [expr {$index % 2 ? 1 : -1}]
    set reach [expr {($index / 2 + 1) * $read_step}]
    lappend sites [list read_data [expr {$read_x + $side * $reach}] $read_y]
}

# PLACES IN THE CHANNELS
# The tree puts each macro clock driver 4 um outside the halo in front of its pin (cts_pre.tcl). The
# group stands 20 um farther out and 20 um along the edge towards the macro's middle, so that it
# keeps clear of the driver and of the address drivers beside it.
set out [expr {$halo + round(24 * $dbu)}]
set along [expr {round(20 * $dbu)}]
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set iterm [$macro findITerm clk1]
    if {$iterm eq "NULL"} {
        utl::error FLW 973 "Macro [$macro getName] has no clk1 pin"
    }
    set box [$macro getBBox]
    set shape [$iterm getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        [expr {$x - [$box xMin]}] west \
        [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south \
        [expr {[$box yMax] - $y}] north]
    set step_x [expr {$middle_x > $x ? $along : -$along}]
    set step_y [expr {$middle_y > $y ? $along : -$along}]
    switch [lindex [lsort -integer -stride 2 -index 0 $distances] 1] {
        west  {set x [expr {[$box xMin] - $out}]; incr y $step_y}
        east  {set x [expr {[$box xMax] + $out}]; incr y $step_y}
        south {set y [expr {[$box yMin] - $out}]; incr x $step_x}
        north {set y [expr {[$box yMax] + $out}]; incr x $step_x}
    }
    lappend sites [list [string map {.u_macro {}} [$macro getName]] $x $y]
}

# INSERTION
# Every input but the clock is tied low, which holds each flop in reset, and every output is left
# open. Flop clocks join clk before the tree is built, so that the tree balances them with the other
# registers. The flops stay free of dont_touch until the tree is built (cts_post.tcl), because the
# tree builder cannot connect a dont_touch register.
set row_width [expr {30 * $dbu}]

# In the low-power revision each group's flops sit behind a clock gate that is held shut, so they
# draw no clock power. An ECO opens it in metal by moving GATE to the tie cell's high output.
set spare_gate_master NULL
if {[info exists ::env(SPARE_CLOCK_GATE)]} {
    set spare_gate_master [$db findMaster $::env(SPARE_CLOCK_GATE)]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fixed_cells {}
set fixed_nets {}
set inserted [dict create]
set index 0
foreach site $sites {
    lassign $site region site_x site_y
    set prefix spare_g$index
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    dict incr inserted [$tie_master getName]
    set low [odb::dbNet_create $block ${prefix}_lo]
    [$tie findITerm LO] connect $low
    lappend fixed_cells ${prefix}_tie
    lappend fixed_nets ${prefix}_lo

    set members [list $tie]
    set flop_clock $clock_net
    if {$spare_gate_master ne "NULL"} {
        set gate [odb::dbInst_create $block $spare_gate_master ${prefix}_clock_gate]
        set flop_clock [odb::dbNet_create $block ${prefix}_clk]
        $flop_clock setSigType CLOCK
        [$gate findITerm CLK] connect $clock_net
        [$gate findITerm GATE] connect $low
        [$gate findITerm SCE] connect $low
        [$gate findITerm GCLK] connect $flop_clock
        dict incr inserted [$spare_gate_master getName]
        lappend members $gate
    }
    foreach {kind master count} $group_cells {
        for {set member 0} {$member < $count} {incr member} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind$member]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $flop_clock
                } else {
                    $iterm connect $low
                }
            }
            if {![[$inst getMaster] isSequential]} {
                lappend fixed_cells [$inst getName]
            }
            dict incr inserted $master
            lappend members $inst
        }
    }

    # Rows of about 30 um around the site, with the tie cell in the middle
    set members [linsert [lrange $members 1 end] [expr {[llength $members] / 2}] $tie]
    set widths [lmap inst $members {[$inst getMaster] getWidth}]
    set rows [expr {int(ceil([tcl::mathop::+ {*}$widths] / double($row_width)))}]
    set x [expr {$site_x - $row_width / 2}]
    set y [expr {$site_y - $rows * $row_height / 2}]
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $site_x + $row_width / 2} {
            set x [expr {$site_x - $row_width / 2}]
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
    }
    puts [format "Spare group %s: %s at (%.1f, %.1f) um" $prefix $region \
        [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]]
    incr index
}

set_dont_touch [get_cells $fixed_cells]
set_dont_touch [get_nets $fixed_nets]

# SUMMARY
puts "Spare cells: $logic logic cells, $total groups of $group_size cells, [llength $macros] in the channels"
dict for {name count} $groups {
    set bonus [expr {[dict exists $extra $name] ? [dict get $extra $name] : 0}]
    set cells [llength [dict get $band_cells $name]]
    puts [format "Spare cells: %-18s %6d band cells, %2d groups (%d extra)" $name $cells $count $bonus]
}
dict for {key count} $inserted {
    puts "Spare cells: $count $key"
}
