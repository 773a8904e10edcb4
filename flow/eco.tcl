read_db $::env(START_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SPARE KINDS
# A change file names spares by kind. Each kind is one master family of the spare plan.
set spare_kinds {
    inv   {^sky130_fd_sc_hd__inv_[0-9]+$}
    nand2 {^sky130_fd_sc_hd__nand2_[0-9]+$}
    nor2  {^sky130_fd_sc_hd__nor2_[0-9]+$}
    a21o  {^sky130_fd_sc_hd__a21o_[0-9]+$}
    o21a  {^sky130_fd_sc_hd__o21a_[0-9]+$}
    mux2  {^sky130_fd_sc_hd__mux2_[0-9]+$}
    buf   {^sky130_fd_sc_hd__buf_[0-9]+$}
    flop  {^sky130_fd_sc_hd__sdfrtp_[0-9]+$}
}

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A spare is free while every input is on a tie cell and no output has a load.
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 0
            }
        } elseif {[[$iterm getMTerm] getName] ne "CLK" && ![tie_net $net]} {
            return 0
        }
    }
    return 1
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    foreach {kind pattern} $spare_kinds {
        if {[regexp $pattern $master] && [free_spare $inst]} {
            dict lappend free $kind $inst
        }
    }
}
foreach {kind pattern} $spare_kinds {
    set count [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
    puts [format "Free spares: %-5s %4d" $kind $count]
}

# CHANGE FILE COMMANDS
# A net is named as an existing net, as pin:INSTANCE/PIN for the net on that pin, or as a new net
# declared by eco_net. Every net whose pins change is rerouted.
set new_nets {}
set touched {}
set used {}
set connected {}
set instance_count [llength [$block getInsts]]

proc eco_net {name} {
    global block new_nets
    set net [odb::dbNet_create $block eco_$name]
    if {$net eq "NULL"} {
        utl::error FLW 971 "ECO net eco_$name exists already"
    }
    dict set new_nets $name $net
}

proc find_net {ref} {
    global block new_nets
    if {[dict exists $new_nets $ref]} {
        return [dict get $new_nets $ref]
    }
    if {[regexp {^pin:(.+)/([^/]+)$} $ref -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            utl::error FLW 972 "ECO reference $ref names no connected pin"
        }
        return [[$inst findITerm $pin] getNet]
    }
    set net [$block findNet $ref]
    if {$net eq "NULL"} {
        utl::error FLW 973 "ECO reference $ref names no net"
    }
    return $net
}

proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# Anchors are the placed instances on a cell's nets, other than free spares and tie cells: the
# driver of an existing net and the instance of a pin: reference, or what the change has already
# put on a new net.
proc anchors {ref net} {
    global new_nets
    set points {}
    if {[regexp {^pin:(.+)/([^/]+)$} $ref -> inst_name pin]} {
        lappend points [center [[ord::get_db_block] findInst $inst_name]]
    } elseif {[dict exists $new_nets $ref]} {
        foreach iterm [$net getITerms] {
            lappend points [center [$iterm getInst]]
        }
    } else {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend points [center [$iterm getInst]]
            }
        }
    }
    return $points
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 974 "[[$inst getMaster] getName] has no pin $pin"
    }
    # Spares, reset and scan enable nets are dont_touch for repair, which also bars these edits.
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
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
    $iterm connect $net
    touch $net
    global connected
    lappend connected $iterm
    foreach changed $held {
        $changed setDoNotTouch 1
    }
    $inst setDoNotTouch $inst_held
}

# Each cell may be made from one of several kinds, each with its own pins. The nearest free spare
# of any of them is taken.
# near, where given, lists the ECO cells, pin: references, driver:pin: references (the driver of the
# net on that pin) or at:X,Y points (um) that the cell should stand by, in place of the instances on
# its nets.
proc eco_cell {name choices {near {}}} {
    global free used dbu block
    set points {}
    set resolved {}
    foreach {kind connections} $choices {
        foreach {pin ref} $connections {
            set net [find_net $ref]
            dict lappend resolved $kind $pin $net
            if {$kind eq [lindex $choices 0] && ![llength $near]} {
                lappend points {*}[anchors $ref $net]
            }
        }
    }
    foreach ref $near {
        if {[regexp {^at:([0-9.]+),([0-9.]+)$} $ref -> x_um y_um]} {
            lappend points [list [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}]]
            continue
        }
        if {[regexp {^driver:pin:(.+)/([^/]+)$} $ref -> inst_name pin]} {
            set inst [[net_driver [[[$block findInst $inst_name] findITerm $pin] getNet]] getInst]
        } elseif {[regexp {^pin:(.+)/[^/]+$} $ref -> inst_name]} {
            set inst [$block findInst $inst_name]
        } else {
            set inst ""
            foreach entry $used {
                if {[lindex $entry 0] eq $ref} {
                    set inst [lindex $entry 2]
                }
            }
        }
        if {$inst eq "" || $inst eq "NULL"} {
            utl::error FLW 983 "ECO cell $name stands near $ref, which is not placed"
        }
        lappend points [center $inst]
    }
    if {![llength $points]} {
        utl::error FLW 975 "ECO cell $name has no placed neighbour to stand near"
    }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set best ""
    set best_kind ""
    set best_distance Inf
    foreach {kind connections} $choices {
        if {![dict exists $free $kind]} {
            continue
        }
        foreach inst [dict get $free $kind] {
            lassign [center $inst] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_kind $kind
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 976 "No free spare of kind [dict keys $choices] is left for $name"
    }
    dict set free $best_kind [lsearch -all -inline -not -exact [dict get $free $best_kind] $best]
    foreach {pin net} [dict get $resolved $best_kind] {
        connect_pin $best $pin $net
    }
    lappend used [list $name $best_kind $best [expr {$best_distance / double($dbu)}] $x $y]
    return $best
}

proc eco_pin {inst_name pin ref} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 977 "ECO names no instance $inst_name"
    }
    connect_pin $inst $pin [find_net $ref]
}

# EDITS
global_route -start_incremental
source $::env(CHANGE)

# RESET
# A flop that the change uses takes its reset from the leaf of the reset tree that the nearest
# register on the same tree uses, so that no leaf gains a long branch.
proc tree_root {net} {
    set seen {}
    while {$net ne "NULL" && [lsearch $seen $net] < 0} {
        lappend seen $net
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

set leaves {}
foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [string match spare_* [$inst getName]] || [$reset getNet] eq "NULL"} {
        continue
    }
    dict lappend leaves [[tree_root [$reset getNet]] getName] [list [center $inst] [$reset getNet]]
}
foreach entry $used {
    lassign $entry name kind spare
    if {$kind ne "flop"} {
        continue
    }
    set root [[tree_root [[$spare findITerm RESET_B] getNet]] getName]
    if {![dict exists $leaves $root]} {
        continue
    }
    set spot [center $spare]
    set best ""
    set best_distance Inf
    foreach leaf [dict get $leaves $root] {
        set gap [expr {abs([lindex $leaf 0 0] - [lindex $spot 0]) + abs([lindex $leaf 0 1] - [lindex $spot 1])}]
        if {$gap < $best_distance} {
            set best [lindex $leaf 1]
            set best_distance $gap
        }
    }
    if {$best ne [[$spare findITerm RESET_B] getNet]} {
        connect_pin $spare RESET_B $best
    }
}

# SCAN
# A spare flop that the change uses joins the scan chain in front of the nearest chain flop, one on
# the same clock leaf whose own scan input comes from a flop on that leaf too where there is one
# within 80 um, so that no shift path gains skew. Its scan enable comes from the nearest scan enable
# buffer.
proc chain_source {net} {
    set seen {}
    while {$net ne "NULL" && [lsearch $seen $net] < 0} {
        lappend seen $net
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[regexp {__s[e]?df} [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![regexp {__(buf|clkbuf|dlygate)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

set enable_drivers {}
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend enable_drivers $inst
        }
    }
}
foreach entry $used {
    lassign $entry name kind spare
    if {$kind ne "flop"} {
        continue
    }
    lassign [center $spare] spare_x spare_y
    set clock_net [[$spare findITerm CLK] getNet]
    set best ""
    set best_distance Inf
    set best_rank 2
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"
            || [[$inst findITerm SCD] getNet] eq "NULL"} {
            continue
        }
        lassign [center $inst] x y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$best ne "" && $distance >= $best_distance && ($best_rank == 0 || $distance > 80 * $dbu)} {
            continue
        }
        # Only chains of the same clock, because the host clock's chain shifts on its own
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [string match *host_clk [$clock getName]] != [string match *host_clk [$clock_net getName]]} {
            continue
        }
        set source [chain_source [[$inst findITerm SCD] getNet]]
        if {$source eq "NULL"} {
            continue
        }
        set same_leaf [expr {[[$inst findITerm CLK] getNet] eq $clock_net && [[$source findITerm CLK] getNet] eq $clock_net}]
        set rank [expr {$distance <= 80 * $dbu && $same_leaf ? 0 : 1}]
        if {$rank < $best_rank || ($rank == $best_rank && $distance < $best_distance)} {
            set best $inst
            set best_distance $distance
            set best_rank $rank
        }
    }
    if {$best eq ""} {
        utl::error FLW 978 "No chain flop to stitch $name in front of"
    }
    set scan_in [[$best findITerm SCD] getNet]
    set spare_out [[$spare findITerm Q] getNet]
    if {$spare_out eq "NULL"} {
        utl::error FLW 979 "ECO flop $name has no output net"
    }
    connect_pin $spare SCD $scan_in
    connect_pin $best SCD $spare_out
    set nearest ""
    set nearest_distance Inf
    foreach driver $enable_drivers {
        lassign [center $driver] x y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    connect_pin $spare SCE [[$nearest findITerm X] getNet]
    puts [format "Scan: %s (%s) in front of %s, %.0f um away" $name [$spare getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}

# REACH
# At ss the spares of drive 2 meet the 0.5 ns slew limit over about 150 um of wire (a nor2 over
# 70), a buf_8 over about 400 um with eight loads, and the design's own drive 1 cells over 80 um.
# Every input pin that the change joined to a net whose driver stands farther away is fed through
# a chain of free spares that pass the value on (buf_8, a21o through B1 and mux2 through A0, their
# other inputs tied low), each within its driver's reach of the one before. The copies of a net are
# shared by nearby pins, up to a few pins a copy.
# A design net already carries wire to its own loads, so its driver reaches a pin only while the
# half-perimeter of the net's pins, the new one included, stays within the reach. The nets behind
# the design's own buffers and inverter pairs carry the same value and serve as copies. Design cells
# of drive 2 get the drive 2 spares' 150 um, and those of drive 4 and more 250 um. A design net's
# own loads count against its limit of eight, as a buf_8's do.
set repeater_pins {buf {A X} a21o {B1 X} mux2 {A0 X}}
set reach_um {buf 400 nor2 70 nand2 150 inv 150 a21o 150 o21a 150 mux2 150 flop 150 existing 80
    existing_x2 150 existing_x4 250}
set copy_loads {buf 8 nor2 2 nand2 4 inv 4 a21o 4 o21a 4 mux2 4 flop 4 existing 8 existing_x2 8 existing_x4 8}
set copies {}
set chain_count 0
set design_copy_count 0

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_kind {inst} {
    global free_kind_of reach_um
    set name [$inst getName]
    if {[dict exists $free_kind_of $name] && [dict exists $reach_um [dict get $free_kind_of $name]]} {
        return [dict get $free_kind_of $name]
    }
    if {![regexp {_([0-9]+)$} [[$inst getMaster] getName] -> drive] || $drive < 2} {
        return existing
    }
    return [expr {$drive < 4 ? "existing_x2" : "existing_x4"}]
}

# Kinds of the spares, for their reach as drivers
set free_kind_of {}
foreach entry $used {
    dict set free_kind_of [[lindex $entry 2] getName] [lindex $entry 1]
}

# Nets behind the design's own buffers and inverter pairs, which carry the root's value
proc buffer_copies {root} {
    set nets [list [list $root 0]]
    set seen [list $root]
    set index 0
    while {$index < [llength $nets]} {
        lassign [lindex $nets $index] net parity
        incr index
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]
                || ![regexp {__(?:clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
                continue
            }
            set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
            if {$output ne "NULL" && $output ni $seen && [$output getSigType] eq "SIGNAL"} {
                lappend seen $output
                lappend nets [list $output [expr {($parity + ($kind eq "inv")) % 2}]]
            }
        }
    }
    return [lmap entry $nets {expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]}}]
}

proc grow {box point} {
    lassign $point x y
    if {![llength $box]} {
        return [list $x $y $x $y 1]
    }
    lassign $box left bottom right top pins
    return [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}] \
        [expr {$pins + 1}]]
}

# The box of a design net's pins that stay where they are, and their count
proc pin_box {net} {
    global pins_to_feed
    set box {}
    foreach iterm [$net getITerms] {
        if {$iterm ni $pins_to_feed} {
            set box [grow $box [center [$iterm getInst]]]
        }
    }
    return $box
}

# Wire that a copy needs to take in a point: from its driver for a spare's copy, and the half-perimeter
# of its pins with the point for a design net
proc span {copy point} {
    lassign $copy net driver_point kind loads box
    if {![llength $box]} {
        return [distance $driver_point $point]
    }
    lassign [grow $box $point] left bottom right top
    return [expr {$right - $left + $top - $bottom}]
}

proc add_load {copy point} {
    lassign $copy net driver_point kind loads box
    if {[llength $box]} {
        set box [grow $box $point]
    }
    return [list $net $driver_point $kind [expr {$loads + 1}] $box]
}

proc feed {iterm} {
    global copies reach_um copy_loads dbu free repeater_pins used chain_count free_kind_of block design_copy_count
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [tie_net $net]} {
        return
    }
    set target [center [$iterm getInst]]
    set key [$net getName]
    if {![dict exists $copies $key]} {
        if {[dict exists $free_kind_of [[$driver getInst] getName]]} {
            dict set copies $key [list [list $net [center [$driver getInst]] [driver_kind [$driver getInst]] 0 {}]]
        } else {
            set entries {}
            foreach copy_net [buffer_copies $net] {
                set copy_driver [[net_driver $copy_net] getInst]
                set box [pin_box $copy_net]
                lappend entries [list $copy_net [center $copy_driver] [driver_kind $copy_driver] [expr {[lindex $box 4] - 1}] $box]
            }
            dict set copies $key $entries
        }
    }

    # The nearest copy in reach with room for a pin
    set best -1
    set best_distance Inf
    set index 0
    foreach copy [dict get $copies $key] {
        lassign $copy copy_net point kind loads box
        set gap [distance $point $target]
        # A spare's copy shares its loads within half its reach, so that its wire stays within reach.
        set limit [expr {[dict get $reach_um $kind] * $dbu / ([llength $box] ? 1 : 2)}]
        if {[span $copy $target] <= $limit && $loads < [dict get $copy_loads $kind] && $gap < $best_distance} {
            set best $index
            set best_distance $gap
        }
        incr index
    }
    if {$best >= 0} {
        set copy [lindex [dict get $copies $key] $best]
        if {[lindex $copy 0] ne $net} {
            connect_pin [$iterm getInst] [[$iterm getMTerm] getName] [lindex $copy 0]
            if {[llength [lindex $copy 4]]} {
                incr design_copy_count
            }
        }
        dict set copies $key [lreplace [dict get $copies $key] $best $best [add_load $copy $target]]
        return
    }

    # Otherwise a chain from the copy nearest the pin, passing over design nets that are full
    set start 0
    set start_rank 2
    set start_distance Inf
    set index 0
    foreach copy [dict get $copies $key] {
        lassign $copy copy_net point kind loads box
        set gap [distance $point $target]
        set rank [expr {[llength $box] && $loads >= [dict get $copy_loads $kind]}]
        if {$rank < $start_rank || ($rank == $start_rank && $gap < $start_distance)} {
            set start $index
            set start_rank $rank
            set start_distance $gap
        }
        incr index
    }
    set copy [lindex [dict get $copies $key] $start]
    while {1} {
        lassign $copy copy_net point kind loads box
        set reach [expr {[dict get $reach_um $kind] * $dbu}]
        if {[span $copy $target] <= $reach && $loads < [dict get $copy_loads $kind]} {
            break
        }
        set choice ""
        set choice_left Inf
        foreach {repeater_kind pins} $repeater_pins {
            if {![dict exists $free $repeater_kind]} {
                continue
            }
            foreach spare [dict get $free $repeater_kind] {
                set spot [center $spare]
                set left [distance $spot $target]
                # A repeater of drive 2 is taken only for the last step, which it can make alone.
                if {$repeater_kind ne "buf" && $left > [dict get $reach_um $repeater_kind] * $dbu} {
                    continue
                }
                if {[span $copy $spot] <= $reach && $left < $choice_left
                    && ($left < [distance $point $target] || $loads >= [dict get $copy_loads $kind])} {
                    set choice $spare
                    set choice_kind $repeater_kind
                    set choice_left $left
                }
            }
        }
        # With none in reach, the nearest spare that gets closer is taken, and sign-off judges the slew.
        if {$choice eq ""} {
            set choice_gap Inf
            foreach {repeater_kind pins} {buf {A X}} {
                if {![dict exists $free $repeater_kind]} {
                    continue
                }
                foreach spare [dict get $free $repeater_kind] {
                    set spot [center $spare]
                    set gap [distance $point $spot]
                    if {[distance $spot $target] < [distance $point $target] && $gap < $choice_gap
                        && $gap < [distance $point $target]} {
                        set choice $spare
                        set choice_kind $repeater_kind
                        set choice_gap $gap
                        set choice_left [distance $spot $target]
                    }
                }
            }
            if {$choice ne ""} {
                utl::warn FLW 985 [format "Repeater for %s stands %.0f um from its driver, beyond reach" \
                    [$net getName] [expr {$choice_gap / double($dbu)}]]
            }
        }
        if {$choice eq ""} {
            utl::warn FLW 984 [format "No free spare carries %s nearer to %s, which takes it %.0f um away" \
                [$net getName] [[$iterm getInst] getName] [expr {[distance $point $target] / double($dbu)}]]
            break
        }
        dict set free $choice_kind [lsearch -all -inline -not -exact [dict get $free $choice_kind] $choice]
        lassign [dict get $repeater_pins $choice_kind] in out
        set copy_name [$net getName]_reach$chain_count
        incr chain_count
        set new [odb::dbNet_create $block eco_$copy_name]
        connect_pin $choice $in $copy_net
        connect_pin $choice $out $new
        lappend used [list reach_$copy_name $choice_kind $choice 0]
        dict set free_kind_of [$choice getName] $choice_kind
        set copies_list [dict get $copies $key]
        set copies_list [lreplace $copies_list $start $start [add_load $copy [center $choice]]]
        lappend copies_list [list $new [center $choice] $choice_kind 0 {}]
        set start [expr {[llength $copies_list] - 1}]
        dict set copies $key $copies_list
        set copy [lindex $copies_list $start]
    }
    if {$copy_net ne $net} {
        connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $copy_net
        if {[llength $box]} {
            incr design_copy_count
        }
    }
    set copies_list [dict get $copies $key]
    dict set copies $key [lreplace $copies_list $start $start [add_load $copy $target]]
}

set pins_to_feed {}
foreach iterm $connected {
    # Scan pins keep their direct wires, which the stitching keeps short: the chain checks trace
    # chains through buffers only.
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD}} {
        lappend pins_to_feed $iterm
    }
}
foreach iterm $pins_to_feed {
    feed $iterm
}
puts "Reach: $chain_count repeaters, $design_copy_count inputs on a buffered copy of their net"

# REROUTE
# The wires of every net whose pins changed are removed, and the router gives them new ones. Cells,
# fill and taps stay where they are, so antennas must be cured with metal alone.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
source $::env(ECO_ROUTE_TCL)
set faults $::eco_wiring_faults

# RESULT
# The stage stops if the change added a cell or left a wiring fault.
if {[llength [$block getInsts]] != $instance_count} {
    utl::error FLW 980 "The ECO changed the cell count from $instance_count to [llength [$block getInsts]]"
}
if {$faults != 0} {
    utl::error FLW 981 "$faults wiring faults after the ECO route"
}

set report [open $::env(ECO_REPORTS)/spares_used.csv w]
puts $report "function,kind,spare,master,x_um,y_um,distance_um"
foreach entry $used {
    lassign $entry name kind spare distance
    lassign [center $spare] x y
    puts $report [format "%s,%s,%s,%s,%.2f,%.2f,%.1f" $name $kind [$spare getName] [[$spare getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
close $report
set report [open $::env(ECO_REPORTS)/nets_changed.txt w]
dict for {name net} $touched {
    puts $report $name
}
close $report
puts "ECO: [llength $used] spares used, [dict size $touched] nets with changed pins"

write_db $::env(DATABASE)
write_def $::env(DEF_FILE)
