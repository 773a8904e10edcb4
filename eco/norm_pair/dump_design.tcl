# Writes the block's cells, connections and ports as tab-separated lines for the cone matcher.
proc dump_design {block path} {
    set out [open $path w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        puts $out [join [list I [$inst getName] [$master getName] [$master getType] $x $y [$master getWidth] \
            [$master getHeight] [$inst getPlacementStatus] [$inst isDoNotTouch]] "\t"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
            puts $out [join [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName] $direction] "\t"]
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            puts $out [join [list B [$bterm getName] [$net getName] [$bterm getIoType]] "\t"]
        }
    }
    close $out
}
