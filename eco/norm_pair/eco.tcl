set script_dir [file dirname [info script]]
set reports $::env(ECO_REPORTS)
file mkdir $reports

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(START_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# FIGURES
# The band is the core below the lowest macro halo. Its density counts every cell whose middle lies
# in it, physical cells aside, and the taps, as the floorplan check does.
set physical {__(tapvpwrvgnd|fill|decap|fakediode)_}
set band_top Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin] - round($::env(SRAM_HALO) * $dbu))}]
    }
}
set core [$block getCoreArea]
set band_area [expr {double([$core dx]) * ($band_top - [$core yMin])}]
set band_limit [exec python3 -c "import sys; sys.path.insert(0, sys.argv\[1\]); import check_floorplan;\
    print(check_floorplan.BAND_DENSITY_MAX_PCT)" [file normalize $script_dir/../../scripts]]

proc band_cells_area {} {
    global block band_top physical
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} {
            continue
        }
        set name [$master getName]
        lassign [$inst getLocation] x y
        set size [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[string match *tapvpwrvgnd* $name]} {
            if {$y < $band_top} {
                set area [expr {$area + $size}]
            }
        } elseif {![regexp $physical $name] && $y + [$master getHeight] / 2.0 < $band_top} {
            set area [expr {$area + $size}]
        }
    }
    return $area
}

proc logic_cell_count {} {
    global block physical
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK" && ![regexp $physical [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc signal_net_count {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

proc setup_figures {} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    set spef $::env(ECO_REPORTS)/extracted.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    return [list [format %.3f [sta::worst_slack -max]] [format %.3f [sta::total_negative_slack -max]]]
}

set before [dict create cells [logic_cell_count] nets [signal_net_count] \
    band_pct [format %.3f [expr {100.0 * [band_cells_area] / $band_area}]]]
lassign [setup_figures] wns tns
dict set before wns_ss $wns
dict set before tns_ss $tns
puts "ECO: before: [dict get $before cells] cells, [dict get $before nets] nets,\
    band density [dict get $before band_pct]%, setup ss WNS $wns TNS $tns ns"

# PATCH
# The new netlist's changed cones are matched against the database by simulation of their leaves,
# and what the database lacks is written as a change file.
source $script_dir/dump_design.tcl
dump_design $block $reports/start_design.tsv
set change $reports/change.tcl
exec python3 $script_dir/cone_patch.py --netlist $::env(ECO_NETLIST) --design $reports/start_design.tsv \
    {*}[concat {*}[lmap library $::env(SLOW_LIB_FILES) {list --liberty $library}]] \
    --register {u_reg_bank.rdata_hold*} --register {*.u_normalizer.gain_peak*} \
    --register {*.u_normalizer.g_next_peak*} --tcl $change --report $reports/cone_patch.txt >@ stdout
file delete $reports/start_design.tsv

# FILLERS
# Fill is taken out so that new cells find free sites, and put back afterwards under its own name
# where it still fits. The gaps left are filled anew.
proc take_fill {} {
    global block
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    return $fillers
}

proc put_fill_back {fillers} {
    global block start_cells
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && [$inst isPlaced]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set restored 0
    foreach filler $fillers {
        lassign $filler name master x y orient
        set right [expr {$x + [$master getWidth]}]
        set clear 1
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr restored
        }
    }
    filler_placement -prefix FILLER_ECO_ [lsort -unique [lmap filler $fillers {[lindex $filler 1] getName}]]
    global_connect
    return $restored
}

# EDITS
set touched [dict create]
set added {}
set flops {}

# A touched net keeps its starting pins, so that one whose pins end as they began is not rerouted.
set start_pins [dict create]
proc pin_set {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc touch {net} {
    global touched start_pins
    if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        dict set start_pins [$net getName] [pin_set $net]
    }
}

set forced [dict create]
proc settle_touched {} {
    global touched start_pins forced
    dict for {name net} $touched {
        if {[dict exists $forced $name]} {
            continue
        }
        if {[catch {$net getName}] || [pin_set $net] eq [dict get $start_pins $name]} {
            dict unset touched $name
        }
    }
}

# Reset, scan enable and spare nets are dont_touch for repair, which also bars these edits.
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 941 "[[$inst getMaster] getName] has no pin $pin"
    }
    set old [$iterm getNet]
    set held {}
    foreach changed [list $old $net] {
        if {$changed ne "NULL" && [$changed isDoNotTouch]} {
            $changed setDoNotTouch 0
            lappend held $changed
        }
    }
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    touch $net
    $iterm connect $net
    foreach changed $held {
        $changed setDoNotTouch 1
    }
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_np_net* $name]} {
            utl::error FLW 942 "The change names net $name, which the database lacks"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# New gates take the smallest drive of their function, and repair sizes them where a net needs more.
set smallest [dict create]
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(sky130_fd_sc_hd__\w+?)_([0-9]+)$} [$master getName] -> base drive]} {
            if {![dict exists $smallest $base] || [$master getWidth] < [[dict get $smallest $base] getWidth]} {
                dict set smallest $base $master
            }
        }
    }
}

proc eco_cell {name master_name pins} {
    global block smallest added
    regexp {^(.+)_[0-9]+$} $master_name -> base
    set inst [odb::dbInst_create $block [dict get $smallest $base] $name]
    foreach {pin net_name} $pins {
        connect_pin $inst $pin [find_net $net_name]
    }
    lappend added $inst
}

# A new register is the scan flop of its kind and drive, as the swap after the floorplan makes it.
# Clock and reset go to their trees' leaves once it is placed.
set tree_roots [dict create]
proc eco_flop {name master_name pins} {
    global block db added flops tree_roots
    regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $master_name -> kind drive
    set scan_master NULL
    foreach size [list $drive 2 1] {
        set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
        if {$scan_master ne "NULL"} {
            break
        }
    }
    if {$scan_master eq "NULL"} {
        utl::error FLW 943 "No scan flop for $master_name ($name)"
    }
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net_name} $pins {
        if {$pin eq "Q"} {
            set net [odb::dbNet_create $block $net_name]
            connect_pin $inst Q $net
        } elseif {$pin in {CLK RESET_B}} {
            dict set tree_roots $name $pin [find_net $net_name]
        } else {
            connect_pin $inst $pin [find_net $net_name]
        }
    }
    lappend added $inst
    lappend flops $inst
}

proc eco_pin {inst_name pin net_name} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 944 "The change names cell $inst_name, which the database lacks"
    }
    connect_pin $inst $pin [find_net $net_name]
}

set start_cells [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}

# Every cell of the start must end where it began.
proc moved_cells {} {
    global block start_places
    set moved {}
    dict for {name place} $start_places {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            lappend moved $name
        }
    }
    return $moved
}

set fillers [take_fill]
global_route -start_incremental
source $change
if {![llength $added]} {
    utl::error FLW 945 "The change adds no cell"
}

# PLACES
# Places are the means of the places of neighbours. Clock, reset and scan pins and nets of over 30
# pins do not count.
set control_pins {CLK RESET_B SET_B SCD SCE}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set neighbours [dict create]
foreach inst $added {
    set fixed_loads {}
    set fixed_drivers {}
    set moving_loads {}
    set moving_drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || $pin in $control_pins || [$net getSigType] in {POWER GROUND}
            || [llength [$net getITerms]] > 30} {
            continue
        }
        if {$inst in $flops && $pin ne "D"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || (![$iterm isOutputSignal] && ![$other isOutputSignal])} {
                continue
            }
            set side [expr {[$iterm isOutputSignal] ? "loads" : "drivers"}]
            if {[dict exists $start_cells [$cell getName]]} {
                lappend fixed_$side [center $cell]
            } else {
                lappend moving_$side $cell
            }
        }
    }
    if {$inst in $flops} {
        foreach other [[dict get $tree_roots [$inst getName] CLK] getITerms] {
            if {[$other isOutputSignal]} {
                lappend fixed_drivers [center [$other getInst]]
            }
        }
    }
    dict set neighbours [$inst getName] [list $fixed_loads $moving_loads $fixed_drivers $moving_drivers]
}

# A gate stands by its loads where it has any, else by its drivers, so that the long wire, if any,
# is on its input. A flop stands by its D gate and its clock gate.
set spots [dict create]
foreach inst $added {
    dict set spots [$inst getName] [center $inst]
}
for {set round 0} {$round < 50} {incr round} {
    foreach inst $added {
        lassign [dict get $neighbours [$inst getName]] fixed_loads moving_loads fixed_drivers moving_drivers
        if {$inst in $flops} {
            set points [concat $fixed_drivers [lmap cell $moving_drivers {dict get $spots [$cell getName]}]]
        } elseif {[llength $fixed_loads]} {
            set points $fixed_loads
        } elseif {[llength $moving_loads]} {
            set points [lmap cell $moving_loads {dict get $spots [$cell getName]}]
        } else {
            set points [concat $fixed_drivers [lmap cell $moving_drivers {dict get $spots [$cell getName]}]]
        }
        if {![llength $points]} {
            continue
        }
        set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
        set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
        dict set spots [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# BAND ROOM
# Where the band cannot take the new cells and still keep room for the buffers that repair may add,
# the new flops, which are most of the area, stand in rows just above the band, in the channel
# between the macro halos nearest to them. The band is full there and the channel nearly empty.
set band_margin [expr {300.0 * $dbu * $dbu}]
set band_start [band_cells_area]
set new_area 0.0
foreach inst $added {
    set new_area [expr {$new_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set outside {}
if {$band_start + $new_area + $band_margin > $band_limit / 100.0 * $band_area && [llength $flops]} {
    set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
    set probe_y [expr {$band_top + 2 * $halo}]
    set edges [list [$core xMin]]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
        set box [$inst getBBox]
        if {[$box yMin] <= $probe_y && [$box yMax] >= $probe_y} {
            lappend edges [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]
        }
    }
    lappend edges [$core xMax]
    set flop_x [expr {[tcl::mathop::+ {*}[lmap inst $flops {lindex [dict get $spots [$inst getName]] 0}]] / [llength $flops]}]
    set channel {}
    foreach {left right} $edges {
        set inside [expr {min(max($flop_x, $left), $right)}]
        if {$right - $left > 20 * $dbu && ($channel eq "" || abs($inside - $flop_x) < [lindex $channel 2])} {
            set channel [list $left $right [expr {abs($inside - $flop_x)}]]
        }
    }
    lassign $channel left right
    set rows [lsort -integer [lmap row [$block getRows] {
        set box [$row getBBox]
        expr {[$box yMin] >= $band_top && [$box xMin] <= $left + $dbu && [$box xMax] >= $right - $dbu ? [$box yMin] : [continue]}
    }]]
    set rows [lsort -unique -integer $rows]
    # A gate whose every load goes above the band goes with them, beside its load, so that fewer
    # nets cross the channel's mouth.
    set group [dict create]
    foreach inst $flops {
        dict set group [$inst getName] $inst
    }
    set private [dict create]
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst $added {
            if {[dict exists $group [$inst getName]]} {
                continue
            }
            set loads {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach load [[$iterm getNet] getITerms] {
                        if {[$load getInst] ne $inst} {
                            lappend loads [$load getInst]
                        }
                    }
                }
            }
            if {[llength $loads] && [llength [lmap load $loads {expr {[dict exists $group [$load getName]] ? [continue] : $load}}]] == 0} {
                dict set group [$inst getName] $inst
                dict lappend private [[lindex $loads 0] getName] $inst
                set grown 1
            }
        }
    }
    set sequence {}
    foreach inst [lsort -command {apply {{a b} {
            global spots
            expr {[lindex [dict get $spots [$a getName]] 0] < [lindex [dict get $spots [$b getName]] 0] ? -1 : 1}}}} $flops] {
        set stack [list $inst]
        set members {}
        while {[llength $stack]} {
            set member [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set members [linsert $members 0 $member]
            if {[dict exists $private [$member getName]]} {
                lappend stack {*}[dict get $private [$member getName]]
            }
        }
        lappend sequence {*}$members
    }
    # The channel is already crossed by many wires, so the cells are spread thinly: every second
    # row, each filled to half its width, from the row next to the band upwards.
    set used_width [expr {($right - $left) / 2}]
    set gap [expr {round(1.38 * $dbu)}]
    set row_index 0
    set filled 0
    set row_members {}
    set placed_rows {}
    foreach inst $sequence {
        set width [[$inst getMaster] getWidth]
        if {$filled + $width > $used_width} {
            lappend placed_rows $row_members
            set row_members {}
            set filled 0
        }
        lappend row_members $inst
        incr filled [expr {$width + $gap}]
    }
    lappend placed_rows $row_members
    foreach members $placed_rows {
        if {$row_index >= [llength $rows]} {
            utl::error FLW 949 "The channel above the band has no room left for [$inst getName]"
        }
        set total [tcl::mathop::+ 0 {*}[lmap inst $members {[$inst getMaster] getWidth}]]
        set spacing [expr {($right - $left - $total) / ([llength $members] + 1)}]
        set x [expr {$left + $spacing}]
        foreach inst $members {
            set width [[$inst getMaster] getWidth]
            dict set spots [$inst getName] [list [expr {$x + $width / 2.0}] \
                [expr {[lindex $rows $row_index] + [[$inst getMaster] getHeight] / 2.0}]]
            set x [expr {$x + $width + $spacing}]
            set new_area [expr {$new_area - double($width) * [[$inst getMaster] getHeight]}]
            lappend outside $inst
        }
        incr row_index 2
    }
}

foreach inst $added {
    lassign [dict get $spots [$inst getName]] x y
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Only the given cells move: every other cell is locked while the placer legalises.
proc legalise {movable} {
    global block
    set statuses {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && $inst ni $movable} {
            lappend statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
}
legalise $added
set left_outside [llength [lmap inst $outside {expr {[lindex [center $inst] 1] >= $band_top ? $inst : [continue]}}]]
puts "ECO: [llength $added] cells placed, [llength $outside] of them above the band ($left_outside stayed there)"

# NEAREST COPIES
# The change names the head net of each existing signal. A new gate reads the copy of it, behind the
# existing buffers and inverter pairs, whose driver stands nearest.
proc buffer_copies {root} {
    set nets [list [list $root 0]]
    set seen [list $root]
    set index 0
    while {$index < [llength $nets]} {
        lassign [lindex $nets $index] net parity
        incr index
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]
                || ![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $master -> kind]} {
                continue
            }
            set output [[$inst findITerm [expr {[string match *inv $kind] ? "Y" : "X"}]] getNet]
            if {$output ne "NULL" && $output ni $seen && [$output getSigType] eq "SIGNAL"} {
                lappend seen $output
                lappend nets [list $output [expr {($parity + [string match *inv $kind]) % 2}]]
            }
        }
    }
    return [lmap entry $nets {expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]}}]
}

set moved_inputs 0
foreach inst $added {
    if {$inst in $flops} {
        continue
    }
    set spot [center $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [string match eco_np_* [$net getName]] || [$net isDoNotTouch]} {
            continue
        }
        set best $net
        set best_distance Inf
        foreach copy [buffer_copies $net] {
            set driver [net_driver $copy]
            if {$driver ne "NULL" && [distance [center [$driver getInst]] $spot] < $best_distance} {
                set best $copy
                set best_distance [distance [center [$driver getInst]] $spot]
            }
        }
        if {$best ne $net} {
            connect_pin $inst [[$iterm getMTerm] getName] $best
            incr moved_inputs
        }
    }
}
puts "ECO: $moved_inputs inputs of new gates moved to a nearer buffered copy of their net"

# CLOCK AND RESET LEAVES
# A new flop takes its clock from the nearest leaf buffer of its clock gate's tree, and its reset
# from the reset tree's leaf that the nearest register on the same tree uses.
proc tree_nets {root} {
    set nets [list $root]
    set index 0
    while {$index < [llength $nets]} {
        set net [lindex $nets $index]
        incr index
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc nearest_leaf {inst pin} {
    global tree_roots start_cells
    set spot [center $inst]
    set root [dict get $tree_roots [$inst getName] $pin]
    set best ""
    set best_distance Inf
    foreach net [tree_nets $root] {
        set has_sink 0
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin && $cell ne $inst
                && [dict exists $start_cells [$cell getName]]} {
                set has_sink 1
                if {$pin eq "RESET_B" && [distance [center $cell] $spot] < $best_distance} {
                    set best $net
                    set best_distance [distance [center $cell] $spot]
                }
            }
        }
        set driver [net_driver $net]
        if {$pin eq "CLK" && $has_sink && $driver ne "NULL" && [distance [center [$driver getInst]] $spot] < $best_distance} {
            set best $net
            set best_distance [distance [center [$driver getInst]] $spot]
        }
    }
    if {$best eq ""} {
        utl::error FLW 946 "No leaf of [$root getName] for [$inst getName]/$pin"
    }
    return [list $best $best_distance]
}

# Flops farther than 50 um from every leaf of their clock share a new leaf, a copy of the nearest
# leaf driver on the same branch net, placed among them, so that no existing leaf gains a long wire
# and the clock keeps its slew. A leaf buffer copied from a plain buffer keeps the polarity.
set leaf_reach [expr {50 * $dbu}]
set far_flops [dict create]
foreach inst $flops {
    lassign [nearest_leaf $inst CLK] leaf gap
    if {$gap > $leaf_reach} {
        dict lappend far_flops [$leaf getName] $inst
    }
}
set new_leaves [dict create]
set leaf_index 0
dict for {leaf_name members} $far_flops {
    set leaf [$block findNet $leaf_name]
    set driver [[net_driver $leaf] getInst]
    set root [dict get $tree_roots [[lindex $members 0] getName] CLK]
    set key [$root getName]
    if {![dict exists $new_leaves $key]} {
        set buffer [odb::dbInst_create $block [$driver getMaster] eco_np_clock_leaf$leaf_index]
        set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
        set branch [$input getNet]
        set branch_driver [net_driver $branch]
        if {$branch_driver eq "NULL" || ![regexp {__(clk)?(buf|inv)_[0-9]+$} [[[$branch_driver getInst] getMaster] getName]]} {
            # A leaf straight behind its clock gate gets the new leaf behind it, because the gate
            # is too weak for a second long branch.
            set branch $leaf
        }
        connect_pin $buffer [[$input getMTerm] getName] $branch
        set output_pin [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}}] 0]
        set output [odb::dbNet_create $block eco_np_clock_leaf${leaf_index}_net]
        $output setSigType CLOCK
        connect_pin $buffer $output_pin $output
        dict set new_leaves $key [list $buffer $output {}]
        lappend added $buffer
        incr leaf_index
    }
    lassign [dict get $new_leaves $key] buffer output clocked
    dict set new_leaves $key [list $buffer $output [concat $clocked $members]]
}
dict for {key entry} $new_leaves {
    lassign $entry buffer output members
    set x [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [center $inst] 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [center $inst] 1}]] / [llength $members]}]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    foreach inst $members {
        connect_pin $inst CLK $output
        dict set tree_roots [$inst getName] CLK_DONE 1
    }
    puts [format "Leaf: %s (%s) for %d flops" [$buffer getName] [[$buffer getMaster] getName] [llength $members]]
}
if {[dict size $new_leaves]} {
    legalise [lmap entry [dict values $new_leaves] {lindex $entry 0}]
}

foreach inst $flops {
    foreach pin {CLK RESET_B} {
        if {$pin eq "CLK" && [dict exists $tree_roots [$inst getName] CLK_DONE]} {
            continue
        }
        lassign [nearest_leaf $inst $pin] best best_distance
        connect_pin $inst $pin $best
        puts [format "Leaf: %s/%s on %s, %.0f um" [$inst getName] $pin [$best getName] [expr {$best_distance / double($dbu)}]]
    }
}

# SCAN
# A new flop joins the chain in front of the nearest chain flop on its clock leaf, or else the
# nearest one of the same clock, so the chain's end stays where it is. Its scan enable comes from the
# nearest scan enable buffer.
set enable_drivers {}
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]] && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend enable_drivers $inst
    }
}
set chain_flops {}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && ![string match spare_* [$inst getName]]
        && [dict exists $start_cells [$inst getName]]} {
        lappend chain_flops $inst
    }
}
foreach inst $flops {
    set spot [center $inst]
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_root [lindex [tree_nets $clock_net] 0]
    set best ""
    set best_rank {2 Inf}
    foreach other $chain_flops {
        set other_clock [[$other findITerm CLK] getNet]
        if {$other_clock eq "NULL" || [string match *host_clk* [$other_clock getName]]} {
            continue
        }
        set gap [distance [center $other] $spot]
        set rank [list [expr {$other_clock eq $clock_net ? 0 : 1}] $gap]
        if {[lindex $rank 0] < [lindex $best_rank 0] || ([lindex $rank 0] == [lindex $best_rank 0] && $gap < [lindex $best_rank 1])} {
            set best $other
            set best_rank $rank
        }
    }
    if {$best eq ""} {
        utl::error FLW 947 "No chain flop to stitch [$inst getName] in front of"
    }
    connect_pin $inst SCD [[$best findITerm SCD] getNet]
    connect_pin $best SCD [[$inst findITerm Q] getNet]
    lappend chain_flops $inst
    puts [format "Scan: %s in front of %s (%s leaf), %.0f um" [$inst getName] [$best getName] \
        [expr {[lindex $best_rank 0] == 0 ? "same" : "other"}] [expr {[lindex $best_rank 1] / double($dbu)}]]
}

# SCAN ENABLE
# A new flop within 50 um of a scan enable leaf joins it. The others get leaves of their own, copies
# of the nearest leaf on the same branch, one for every 12 flops as the tree's leaves have, and held
# by dont_touch like the rest of the tree.
set enable_leaves [lmap driver $enable_drivers {
    set sinks [lmap iterm [[[$driver findITerm X] getNet] getITerms] {expr {[[$iterm getMTerm] getName] eq "SCE" ? $iterm : [continue]}}]
    expr {[llength $sinks] ? $driver : [continue]}
}]
proc nearest_of {cells spot} {
    set nearest ""
    set nearest_distance Inf
    foreach cell $cells {
        if {[distance [center $cell] $spot] < $nearest_distance} {
            set nearest $cell
            set nearest_distance [distance [center $cell] $spot]
        }
    }
    return [list $nearest $nearest_distance]
}
set far_flops {}
foreach inst $flops {
    lassign [nearest_of $enable_leaves [center $inst]] leaf gap
    if {$gap <= 50 * $dbu} {
        connect_pin $inst SCE [[$leaf findITerm X] getNet]
    } else {
        lappend far_flops $inst
    }
}
set far_flops [lsort -command {apply {{a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : $ax > $bx ? 1 : 0)}}}} $far_flops]
set groups [expr {([llength $far_flops] + 11) / 12}]
set enable_cells {}
for {set index 0} {$index < $groups} {incr index} {
    set first [expr {$index * [llength $far_flops] / $groups}]
    set last [expr {($index + 1) * [llength $far_flops] / $groups - 1}]
    set members [lrange $far_flops $first $last]
    set x [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [center $inst] 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [center $inst] 1}]] / [llength $members]}]
    set model [lindex [nearest_of $enable_leaves [list $x $y]] 0]
    set leaf [odb::dbInst_create $block [$model getMaster] eco_np_scan_enable$index]
    connect_pin $leaf A [[$model findITerm A] getNet]
    set output [odb::dbNet_create $block eco_np_scan_enable${index}_net]
    connect_pin $leaf X $output
    foreach inst $members {
        connect_pin $inst SCE $output
    }
    $leaf setLocation [expr {round($x)}] [expr {round($y)}]
    $leaf setPlacementStatus PLACED
    $leaf setDoNotTouch 1
    $output setDoNotTouch 1
    lappend enable_cells $leaf
    lappend added $leaf
    puts [format "Scan enable: %s beside %d flops, fed like %s" [$leaf getName] [llength $members] [$model getName]]
}
if {[llength $enable_cells]} {
    legalise $enable_cells
}

# SWEEP
# Gates whose every load went with the change are removed, down their fan-in.
set removed {}
set pending [dict values $touched]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
        continue
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]
        || ![dict exists $start_cells [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND} && $input ne $net} {
            touch $input
            lappend pending $input
        }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[center $inst]]
    set net_name [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset touched $net_name
}

# GLOBAL ROUTE
# Overflow is judged against the flow's own layer adjustments.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.2

proc end_global_route {report} {
    global touched
    settle_touched
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    file delete $report
    global_route -end_incremental -congestion_report_file $report
    set edges 0
    if {[file exists $report]} {
        set handle [open $report]
        set edges [regexp -all -line {^violation type:} [read $handle]]
        close $handle
    }
    return $edges
}
set overflow [end_global_route $reports/congestion.rpt]
puts "ECO: overflow after incremental global route: $overflow gcell edges"

# REPAIR
# Slew, capacitance and fanout are judged on the changed nets. Repair runs with every cell of the
# start and every net that the change left alone held by dont_touch, so that only the changed nets
# are buffered and only new cells sized. The start's cells then keep their places.
proc limit_misses {} {
    global block reports
    set path $reports/limits.txt
    sta::redirect_file_begin $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
    set handle [open $path]
    set text [read $handle]
    close $handle
    set nets [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
        # The timer prints names without the database's escapes.
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" && [regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm $pin_name]
            }
        }
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        } else {
            dict set nets $pin NULL
        }
    }
    return $nets
}

proc changed_misses {misses} {
    global touched
    return [lmap name [dict keys $misses] {expr {[dict exists $touched $name] ? $name : [continue]}}]
}

set repair_cells {}
set resized {}
proc repair_changed {} {
    global block reports touched forced start_cells start_places added repair_cells resized
    set held_cells {}
    set held_nets {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] && [dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] && ![dict exists $touched [$net getName]]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    # Repair shifts neighbours to make room for its buffers, dont_touch or not: the start's cells
    # are locked through it, and any that still moved go back before the buffers are legalised.
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]] && [$inst isPlaced]} {
            lappend locked $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    repair_design -slew_margin 10
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
    foreach name [moved_cells] {
        lassign [dict get $start_places $name] x y orient
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
    }
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    # Every net on a buffer or a resized cell of this repair is routed anew. Their pins are first
    # seen after the repair, so they are forced past the check for unchanged pins.
    set buffers {}
    set sized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend buffers $inst
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend sized $inst
            lappend resized [list $name [dict get $masters $name] [[$inst getMaster] getName]]
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                touch $net
                dict set forced [$net getName] 1
            }
        }
    }
    lappend repair_cells {*}$buffers
    lappend added {*}$buffers
    legalise [concat $buffers $sized]
    set overflow [end_global_route $reports/congestion.rpt]
    puts "ECO: repair added [llength $buffers] buffers and resized [llength $sized] cells;\
        overflow after its incremental global route: $overflow gcell edges"
    return $overflow
}

# The changed nets are judged on their global routes and repaired ahead of the detailed route, so
# that the router runs once. Each detailed route moves unchanged neighbours to make way.
estimate_parasitics -global_routing
set misses [limit_misses]
set changed_misses [changed_misses $misses]
puts "ECO: limit misses on the global routes: [dict size $misses], [llength $changed_misses] of them on changed nets"
if {[llength $changed_misses]} {
    set overflow [repair_changed]
}

set restored [put_fill_back $fillers]
puts "ECO: [llength $fillers] fillers, $restored put back, [expr {[llength $fillers] - $restored}] gave way to new cells"

# ROUTE
# The router takes the changed nets, whose wires are gone. Antennas that it leaves are repaired and
# the nets routed again.
proc route_changed {} {
    global reports block
    source $::env(ECO_ROUTE_TCL)
    set antennas [check_antennas -report_file $reports/antennas.rpt]
    for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
        set known [lmap inst [$block getInsts] {$inst getName}]
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        set diodes [lmap inst [$block getInsts] {expr {[$inst getName] in $known ? [continue] : $inst}}]
        legalise $diodes
        foreach inst $diodes {
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
        source $::env(ECO_ROUTE_TCL)
        set antennas [check_antennas -report_file $reports/antennas.rpt]
    }
    if {$::eco_wiring_faults != 0} {
        utl::error FLW 948 "$::eco_wiring_faults wiring faults after the ECO route"
    }
    return $antennas
}
set antennas [route_changed]

# SECOND REPAIR
# Misses that only the extracted wires show are repaired as before, at the cost of a second route.
lassign [setup_figures] wns tns
set misses [limit_misses]
set changed_misses [changed_misses $misses]
puts "ECO: limit misses after the route: [dict size $misses], [llength $changed_misses] of them on changed nets"
if {[llength $changed_misses]} {
    set fillers [take_fill]
    set overflow [repair_changed]
    put_fill_back $fillers
    set antennas [route_changed]
    lassign [setup_figures] wns tns
    set misses [limit_misses]
    set changed_misses [changed_misses $misses]
}

# REPORTS
set after [dict create cells [logic_cell_count] nets [signal_net_count] \
    band_pct [format %.3f [expr {100.0 * [band_cells_area] / $band_area}]]]
dict set after wns_ss $wns
dict set after tns_ss $tns

set moved [moved_cells]
if {[llength $moved]} {
    utl::error FLW 999 "[llength $moved] cells of the start moved, such as [lindex $moved 0]"
}

set handle [open $reports/cells_added.txt w]
foreach inst $added {
    lassign [center $inst] x y
    puts $handle [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $handle
set handle [open $reports/cells_removed.txt w]
foreach entry $removed {
    lassign $entry name master x y
    puts $handle [format "%s %s %.2f %.2f" $name $master [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $handle
set handle [open $reports/cells_resized.txt w]
foreach entry $resized {
    puts $handle [join $entry " "]
}
close $handle
set handle [open $reports/nets_changed.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $handle $name
}
close $handle
set inside 0.0
set above 0.0
foreach inst $added {
    set size [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
    if {[lindex [center $inst] 1] < $band_top} {
        set inside [expr {$inside + $size}]
    } else {
        set above [expr {$above + $size}]
    }
}
dict set before overflow_edges -
dict set after overflow_edges $overflow
set handle [open $reports/figures.txt w]
puts $handle "figure before after"
foreach key {cells nets band_pct wns_ss tns_ss overflow_edges} {
    puts $handle "$key [dict get $before $key] [dict get $after $key]"
}
close $handle

puts "ECO: cells added [llength $added] ([llength $flops] flops, [llength $repair_cells] repair buffers), removed [llength $removed],\
    resized [llength $resized] (new cells only), moved [llength $moved]"
puts "ECO: nets rerouted [dict size $touched], antenna violations left $antennas,\
    limit misses [dict size $misses] ([llength $changed_misses] on changed nets), overflow $overflow gcell edges"
puts [format "ECO: free sites taken: %.0f um2 in the band, %.0f um2 above it in the channel" $inside $above]
puts "ECO: band density [dict get $before band_pct]% before, [dict get $after band_pct]% after, limit $band_limit%"
puts "ECO: cells [dict get $before cells] -> [dict get $after cells], nets [dict get $before nets] -> [dict get $after nets]"
puts "ECO: setup ss WNS [dict get $before wns_ss] -> [dict get $after wns_ss] ns, TNS [dict get $before tns_ss] -> [dict get $after tns_ss] ns"

write_db $::env(DATABASE)
write_def $::env(DEF_FILE)
