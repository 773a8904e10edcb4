foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# CUT RESISTANCE
# The platform's technology LEF gives the cuts no resistance, so the extraction would take every via
# as a short. Each cut layer takes the resistance of the kit's nominal technology LEF, as in sign-off.
set handle [open $::env(NOMINAL_TECH_LEF)]
set nominal [read $handle]
close $handle
set tech [ord::get_db_tech]
set cuts 0
foreach {all layer body} [regexp -all -inline -line {^LAYER (\S+)\n((?:(?!^END ).*\n)*?)^END \1} $nominal] {
    if {![regexp {TYPE CUT ;} $body] || ![regexp {RESISTANCE ([0-9.]+) ;} $body -> ohms]} {
        continue
    }
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
        error "cut layer $layer of $::env(NOMINAL_TECH_LEF) is not in the technology LEF"
    }
    $cut setResistance $ohms
    puts "Cut $layer: $ohms ohm"
    incr cuts
}
if {$cuts == 0} {
    error "$::env(NOMINAL_TECH_LEF) gives no cut layer a resistance"
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
