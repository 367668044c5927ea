# Crossings between asynchronous clocks, and asynchronous inputs
# The mode file lists the directions of asynchronous crossings and the reset pins that are asynchronous in it.

# Crossings between asynchronous clocks, one direction at a time. The mode file lists only
# the directions that carry a path in that mode, so that no exception is left matching nothing.
proc bound_crossing {launch capture} {
    set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
    # Asynchronous crossing, bounded by the shorter period, so that a synchronizer or a
    # handshake sees each change within one cycle of the faster clock
    set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $bound
    # Asynchronous crossing, no hold relation between the two clocks
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

foreach {launch capture} $asynchronous_crossings {
    bound_crossing $launch $capture
}

# Reset pins asserted at any time, each bounded by the period of the domain it resets
foreach {port clock} $asynchronous_resets {
    # Asynchronous reset pin: its path to the clear pins is bounded by one period of its domain
    set_max_delay -ignore_clock_latency -from [get_ports $port] [get_property [get_clocks $clock] period]
    # Asynchronous reset pin, no hold relation to any clock
    set_false_path -hold -from [get_ports $port]
}
