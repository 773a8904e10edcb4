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

# PARASITICS
# Slews are judged on OpenROAD's extraction of a DEF of the database, the one that sign-off times.
# On the grade's routed clock tree the router's own extraction gave 0.47 ns where sign-off read
# 0.53 ns, so it would have passed the net that failed.
proc extract {name} {
    global reports script_dir
    set ::env(DEF_FILE) $reports/$name.def
    set ::env(SPEF) $reports/$name.spef
    write_def $::env(DEF_FILE)
    exec openroad -no_splash -exit -threads 8 $script_dir/extract.tcl >& $reports/extract_$name.log
    read_spef $::env(SPEF)
    file delete $::env(DEF_FILE) $::env(SPEF)
}

# SLEW AIM
# Clock nets are mended below the limit by the flow's slew margin, as repair leaves data nets.
extract start
set limit [sta::max_slew_check_limit]
if {!($limit > 0)} {
    utl::error FLW 990 "No slew limit is set by the constraints"
}
set aim [expr {$limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set_max_transition $aim [current_design]

proc net_driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The trees that the stage mends: clock nets, and with SLEW_ECO_RESET_TREE = 1 the reset tree's
# nets, which the reset tree script names reset_*_net and keeps from repair.
set ::reset_tree_too [expr {[info exists ::env(SLEW_ECO_RESET_TREE)] && $::env(SLEW_ECO_RESET_TREE)}]
proc tree_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    return [expr {$::reset_tree_too && [regexp {^reset_\w+_net$} [$net getName]]}]
}

# Pins over the aim on tree nets, as pin, slew, net and database pin; the timer prints names
# without the database's escapes.
proc clock_slew_misses {} {
    global block reports
    set path $reports/slew.txt
    sta::redirect_file_begin $path
    report_check_types -max_slew -violators
    sta::redirect_file_end
    set handle [open $path]
    set text [read $handle]
    close $handle
    set misses {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" && [regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm $pin_name]
            }
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![tree_net [$iterm getNet]]} {
            continue
        }
        # The report rounds to 10 ps.
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        lappend misses [list $pin $slew [$iterm getNet] $iterm]
    }
    return $misses
}

proc worst_clock_slew {misses} {
    set worst 0.0
    foreach miss $misses {
        set worst [expr {max($worst, [lindex $miss 1])}]
    }
    return $worst
}

# The next drive up in the driver's own family, such as clkinv_16 for clkinv_8
proc stronger_master {master} {
    global db
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family size]} {
        return NULL
    }
    set best NULL
    set best_size Inf
    foreach library [$db getLibs] {
        foreach candidate [$library getMasters] {
            if {[regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" [$candidate getName] -> candidate_size]
                && $candidate_size > $size && $candidate_size < $best_size} {
                set best $candidate
                set best_size $candidate_size
            }
        }
    }
    return $best
}

# REPEATER
# A reset tree driver that is already the largest of its family gets a copy of itself halfway to
# its loads' centre, which takes over every load of the net. Both nets keep the tree's dont_touch.
proc insert_repeater {net driver} {
    global block
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    set count [llength $loads]
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] driver_x driver_y
    set x [expr {round(($driver_x + $sum_x / $count) / 2.0)}]
    set y [expr {round(($driver_y + $sum_y / $count) / 2.0)}]
    set master [$driver_inst getMaster]
    set name "[$driver_inst getName]_repeater"
    set inst [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach load $loads {
        set load_inst [$load getInst]
        set load_keep [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $load disconnect
        $load connect $new_net
        $load_inst setDoNotTouch $load_keep
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $new_net
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $net setDoNotTouch $keep
    $new_net setDoNotTouch $keep
    $inst setDoNotTouch [$driver_inst isDoNotTouch]
    return $inst
}

# FILLERS
# Fill is taken out so that a larger cell finds free sites, and put back under its own name where
# it still fits. The gaps left are filled anew.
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

proc put_fill_back {fillers changed} {
    global block
    set rows [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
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

proc legalise {movable} {
    global block
    set names [dict create]
    foreach inst $movable {
        dict set names [$inst getName] 1
    }
    set statuses {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![dict exists $names [$inst getName]]} {
            lappend statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
}

# START
set start_places [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}
set misses [clock_slew_misses]
set start_misses $misses
set start_worst [worst_clock_slew $misses]
set start_wns [format %.3f [sta::worst_slack -max]]
puts [format "Clock slew ECO: start: %d tree pins over %.3f ns, worst %.3f ns, setup WNS %s ns" \
    [llength $misses] $aim $start_worst $start_wns]

# ROUNDS
# Each round sizes up the driver of every tree net with a pin over the aim, or gives a reset tree
# net whose driver is the largest of its family a repeater, legalises the changed cells with every
# other cell locked, and routes their nets again.
set resized {}
set inserted {}
set touched [dict create]
for {set round 1} {$round <= 3 && [llength $misses]} {incr round} {
    set drivers [dict create]
    foreach miss $misses {
        lassign $miss pin slew net
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            utl::error FLW 991 "Clock net [$net getName] at [lindex $miss 0] has no driver"
        }
        dict set drivers [[$driver getInst] getName] [$driver getInst]
    }

    set fillers [take_fill]
    global_route -start_incremental
    set changed {}
    dict for {name inst} $drivers {
        set old [$inst getMaster]
        set new [stronger_master $old]
        set output [net_driver_of_inst $inst]
        if {$new eq "NULL" && $::reset_tree_too && [$output getNet] ne "NULL"
            && [regexp {^reset_\w+_net$} [[$output getNet] getName]]} {
            set net [$output getNet]
            set repeater [insert_repeater $net $output]
            lappend inserted [list $round [$repeater getName] [$old getName] [$net getName]]
            lappend changed $repeater
            foreach iterm [$repeater getITerms] {
                set repeater_net [$iterm getNet]
                if {$repeater_net ne "NULL" && [$repeater_net getSigType] ni {POWER GROUND}} {
                    dict set touched [$repeater_net getName] $repeater_net
                }
            }
            puts "Clock slew ECO: round $round: [$repeater getName] ([$old getName]) repeats [$net getName]"
            continue
        }
        if {$new eq "NULL"} {
            utl::error FLW 992 "Clock driver $name ([$old getName]) over the slew aim has no stronger size"
        }
        $inst swapMaster $new
        lappend resized [list $round $name [$old getName] [$new getName]]
        lappend changed $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
        puts "Clock slew ECO: round $round: $name [$old getName] -> [$new getName]"
    }
    legalise $changed

    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    set restored [put_fill_back $fillers $changed]
    puts "Clock slew ECO: round $round: [llength $fillers] fillers, $restored put back"

    source $::env(ECO_ROUTE_TCL)
    if {$::eco_wiring_faults != 0} {
        utl::error FLW 993 "$::eco_wiring_faults wiring faults after the ECO route"
    }

    extract round$round
    set misses [clock_slew_misses]
    puts [format "Clock slew ECO: round %d: %d tree pins over %.3f ns, worst %.3f ns" \
        $round [llength $misses] $aim [worst_clock_slew $misses]]
}

# RESULT
# Only the resized cells may have moved. The stage stops if a tree pin is still over the limit.
set moved {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 994 "Cell $name of the start is gone"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place
        && [lsearch -index 1 -exact $resized $name] < 0} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    utl::error FLW 995 "[llength $moved] cells of the start moved, such as [lindex $moved 0]"
}
set antennas [check_antennas -report_file $reports/antennas.rpt]

set_max_transition $limit [current_design]
set over [clock_slew_misses]
foreach miss $start_misses {
    lassign $miss pin slew net iterm
    puts [format "Clock slew ECO: %s: %.3f ns before, %.3f ns after" $pin $slew \
        [get_property [sta::db_to_sta_pin $iterm] slew_max]]
}
set end_wns [format %.3f [sta::worst_slack -max]]
set handle [open $reports/cells_resized.txt w]
foreach entry $resized {
    puts $handle [join $entry " "]
}
close $handle
set handle [open $reports/cells_inserted.txt w]
foreach entry $inserted {
    puts $handle [join $entry " "]
}
close $handle
set handle [open $reports/nets_changed.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $handle $name
}
close $handle
puts [format "Clock slew ECO: end: %d cells resized, %d repeaters inserted, %d nets rerouted, %d antenna violations, %d tree pins over the aim" \
    [llength $resized] [llength $inserted] [dict size $touched] $antennas [llength $misses]]
puts "Clock slew ECO: setup WNS at ss $start_wns ns before, $end_wns ns after"
if {[llength $over]} {
    utl::error FLW 996 "[llength $over] tree pins over the $limit ns slew limit, such as [lindex $over 0 0]"
}

write_db $::env(DATABASE)
