# Test controls that the modes hold by case analysis

# Each clock switch passes the side named, and the gate of the other side is held closed.
proc hold_clock_switches {side} {
    foreach switch {u_core_switch u_apb_switch} {
        if {$side eq "tck"} {
            # Functional clock gate of the switch closed, so TCK is the root of the tree
            set_case_analysis 0 [get_pins $switch.u_func_gate/GCLK]
        } else {
            # TCK gate of the switch closed, so the functional clock is the root of the tree
            set_case_analysis 0 [get_pins $switch.u_tck_gate/GCLK]
        }
    }
}

# Output pins of registers, with the level that holds their stored value.
# Flops of the netlist have only QN, where the stored value shows inverted.
# The router names its tie cells after the flop they serve, so a pattern can
# also match a tie cell; only Q and QN pins are taken.
proc stored_value_pins {value patterns} {
    set found {}
    foreach pin [get_pins -of_objects [get_cells $patterns] -filter "direction == output"] {
        set name [get_property $pin name]
        if {$name ni {Q QN}} {
            continue
        }
        lappend found [expr {$name eq "QN" ? !$value : $value}] $pin
    }
    return $found
}

# The select flop in each macro wrapper gives the macro pins to MBIST when it holds 1.
proc hold_mbist_select {value} {
    set selects {
        u_bank_array.g_bank[*].u_bank.sel_q*
        u_tag_pipe.g_way[*].u_tag_ram.sel_q*
        u_lookup_queue.g_half[*].u_queue_ram.sel_q*
    }
    foreach {level pin} [stored_value_pins $value $selects] {
        # MBIST select of a macro wrapper, held for the mode
        set_case_analysis $level $pin
    }
}

# WS_BYPASS in the WIR, no wrapper shift and no TCK request to the clock switches.
# The function needs WS_BYPASS, where the wrapper cells pass the pins, and the scan and MBIST
# modes start from the same state (trst_n or Test-Logic-Reset leaves it).
proc hold_wrapper_bypass {} {
    set controls {
        u_wrapper.wir[*]*
        u_wrapper.wbr_shift*
        u_wrapper.tck_select*
        u_wrapper.tck_pass*
    }
    foreach {level pin} [stored_value_pins 0 $controls] {
        # Wrapper instruction and its decoded controls held at WS_BYPASS for the mode
        set_case_analysis $level $pin
    }
}
