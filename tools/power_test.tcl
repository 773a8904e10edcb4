# WORKLOAD POWER OF THE ROUTER
# Placement and repair in this session price the power of a simulation of the ports, glitches
# included, as well as area and timing. The setting ends with the session.
proc price_workload_power {vcd scope} {
    set_power_test -input_vcd $vcd -scope $scope
}
