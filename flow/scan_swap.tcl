set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 920 "Port scan_en drives no net"
}

# FLOP SWAP
# Every flip-flop becomes the scan flop of the same kind and drive. Its scan enable joins scan_en
# now; the scan data pins stay open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $master -> kind drive]} {
        continue
    }
    set scan_master NULL
    foreach size [list $drive 2 1] {
        set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
        if {$scan_master ne "NULL"} {
            break
        }
    }
    if {$scan_master eq "NULL"} {
        utl::error FLW 921 "No scan flop for $master ([$inst getName])"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flip-flops swapped for scan flops"

# The swap makes new instances, and the timer drops every exception that named the old ones.
# Reading the constraints again restores them before the floorplan's SDC is written.
read_sdc $::env(CONSTRAINTS_SDC)
