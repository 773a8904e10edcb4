foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# CONSTRAINTS
check_setup -verbose
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $::env(SETUP_REPORT)
set handle [open $::env(SETUP_REPORT)]
foreach line [split [read $handle] \n] {
    if {[regexp {unclocked register/latch pins} $line]} {
        continue
    }
    if {[string match Warning* $line] || [string match Error* $line]} {
        lappend failures $line
    }
}
close $handle

# UNCLOCKED REGISTERS
# In the low-power layouts each spare group's flops sit behind a clock gate that is held shut, so
# their clock pins carry no clock. Those pins alone may be unclocked.
set unclocked_report [file rootname $::env(SETUP_REPORT)]_unclocked.txt
check_setup -verbose -no_clock > $unclocked_report
set handle [open $unclocked_report]
set listing 0
set spare_pins 0
foreach line [split [read $handle] \n] {
    if {[regexp {unclocked register/latch pins} $line]} {
        set listing 1
        continue
    }
    if {!$listing} {
        continue
    }
    if {![string match " *" $line] || [string trim $line] eq ""} {
        set listing 0
        continue
    }
    set pin [string trim $line]
    set behind_gate 0
    if {[regexp {^(spare_g[0-9]+)_ff[0-9]+/CLK$} $pin -> group]} {
        set inst [$block findInst [lindex [split $pin /] 0]]
        set gate [$block findInst ${group}_clock_gate]
        if {$inst ne "NULL" && $gate ne "NULL" && [[$inst findITerm CLK] getNet] eq [[$gate findITerm GCLK] getNet]} {
            set behind_gate 1
        }
    }
    if {$behind_gate} {
        incr spare_pins
    } else {
        lappend failures "unclocked register pin $pin"
    }
}
close $handle
puts "Spare flop clock pins behind held-shut gates: $spare_pins"

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend failures "$name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {$name_a < $name_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend failures "$name_a overlaps $name_b"
        }
    }
}
puts "Macros: [llength $macros]"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$unconnected > 0} {
    lappend failures "$unconnected unconnected supply pins"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# VERDICT
foreach failure $failures {
    puts "PLACE CHECK FAIL: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "PLACE CHECK PASS"
