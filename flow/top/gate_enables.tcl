# ============================================================================
# gate_enables.tcl: input paths into clock gate enables, ahead of delay cells
# ============================================================================
# A clock gate stands at the top of its gated branch and so clocks earlier
# than the registers behind it, by about 150 ps at SS at the memory
# stages. An input port that reaches a gate's enable therefore has that
# much less time, while the delay cells on the same port's path are set
# for hold at the registers, which clock later. A gate enable that misses
# the setup margin takes the first logic cell of its path from ahead of
# the delay cells, where the early gate still meets hold. The move is kept
# only where hold through that cell meets the hold margin at each corner,
# and is undone otherwise. A buffer or delay cell changes no logic, so the
# netlist stays equivalent.

proc gate_enable_delay_cell {inst} {
    string match HB* [[$inst getMaster] getName]
}

proc gate_enable_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match HB* $name] || [string match BUF* $name]}
}

# Worst slack through or to a pin, for one corner; empty with no path
proc gate_enable_slack {option pin delay corner} {
    set path [lindex [find_timing_paths $option $pin -path_delay $delay -corner $corner -group_path_count 1] 0]
    if {$path eq ""} { return "" }
    return [get_property $path slack]
}

# Returns the number of paths moved ahead of their delay cells, and adds
# the nets that lost or gained a pin to ::gate_enable_nets.
proc tap_gate_enables {setup_margin hold_margin} {
    set block [ord::get_db_block]
    set moved 0
    set tried 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set ena [$inst findITerm ENA]
        if {$ena eq "NULL" || [$ena getNet] eq "NULL"} continue
        set ena_pin [get_pins [timing_name [$inst getName]/ENA]]
        set path [lindex [find_timing_paths -to $ena_pin -path_delay max -corner SS -group_path_count 1] 0]
        if {$path eq "" || [get_property $path slack] >= $setup_margin} continue
        set before [get_property $path slack]

        # Cells along the path, in order, with the pin by which the path
        # enters each
        set entered {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} continue
            set cell [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$cell eq "NULL"} continue
            lappend entered [list $cell [get_full_name $pin]]
        }
        # The first logic cell after a run of buffers that holds at least one
        # delay cell, and the delay cells of that run
        set delays {}
        set logic_pin ""
        foreach item $entered {
            lassign $item cell pin_name
            if {[gate_enable_buffer $cell]} {
                if {[gate_enable_delay_cell $cell]} { lappend delays $cell }
                continue
            }
            if {[llength $delays]} { set logic_pin $pin_name }
            break
        }
        if {$logic_pin eq ""} continue
        incr tried
        regexp {^(.*)/([^/]+)$} $logic_pin - cell_name term_name
        set iterm [[$block findInst $cell_name] findITerm $term_name]
        set logic [get_pins [timing_name $logic_pin]]
        set old_net [$iterm getNet]

        # The logic cell's input steps back one delay cell at a time, from the
        # last, for as long as hold through it meets the margin, and stops
        # once setup meets its own.
        set kept_net $old_net
        set kept_setup $before
        set skipped {}
        foreach delay [lreverse $delays] {
            $iterm disconnect
            $iterm connect [[$delay findITerm A] getNet]
            set held 1
            set holds {}
            foreach corner {SS FF} {
                set hold [gate_enable_slack -through $logic min $corner]
                lappend holds $hold
                if {$hold eq "" || $hold < $hold_margin} { set held 0 }
            }
            set setup [gate_enable_slack -to $ena_pin max SS]
            if {!$held || $setup eq ""} {
                puts "gate enables: $logic_pin not ahead of [$delay getName], hold $holds ps"
                break
            }
            set kept_net   [$iterm getNet]
            set kept_setup $setup
            lappend skipped [$delay getName]
            if {$setup >= $setup_margin} break
        }
        $iterm disconnect
        $iterm connect $kept_net
        if {$kept_net eq $old_net} {
            puts [format "gate enables: %s left behind its delay cells, setup %.1f ps" $logic_pin $before]
            continue
        }
        lappend ::gate_enable_nets [$old_net getName] [$kept_net getName]
        puts [format "gate enables: %s moved ahead of %s, setup at %s %.1f to %.1f ps" \
            $logic_pin [join $skipped ", "] [$inst getName] $before $kept_setup]
        incr moved
    }
    puts "gate enables: $moved of $tried enable paths moved ahead of their delay cells"
    return $moved
}
