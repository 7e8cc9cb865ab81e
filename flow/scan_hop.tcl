# ============================================================================
# scan_hop.tcl: shift timing of chain 0's lockup latch hop
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "scan hop: $name is not set"
    }
    return $::env($name)
}

proc input_file {path name} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "scan hop: $name ($path) is missing or empty"
    }
    return $path
}

set netlist  [input_file [setting HOP_NETLIST] HOP_NETLIST]
set sdc_file [input_file [setting HOP_SDC] HOP_SDC]
set out_dir  [setting HOP_OUT]
file mkdir $out_dir
set_thread_count [setting TIMING_THREADS]

# ============================================================================
# Design
# ============================================================================
# The slow corner alone, with ideal clocks. The check is of the relation
# between launch and capture, and the sign-off judges the slack.
foreach file [kit_liberty SS] { read_liberty $file }
if {[info exists ::env(HOP_SLICE_LIB)] && $::env(HOP_SLICE_LIB) ne ""} {
    read_liberty [input_file $::env(HOP_SLICE_LIB) HOP_SLICE_LIB]
}
read_verilog $netlist
link_design sge_top
read_sdc $sdc_file

# ============================================================================
# Chain 0 up to its first core flop
# ============================================================================
set latch_names [lmap cell [all_registers -level_sensitive] { get_full_name $cell }]

# Input pins that a net reaches through buffers and inverters
proc reached_pins {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        set name [get_full_name $current]
        if {$name in $seen} continue
        lappend seen $name
        foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {[llength $next]} { lappend nets $next }
                }
            } else {
                lappend found $pin
            }
        }
    }
    return $found
}

# The one scan input or lockup latch input that the net reaches, as
# {kind cell pin}
proc next_element {net from} {
    set elements {}
    foreach pin [reached_pins $net] {
        set cell [get_cells -of_objects $pin]
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name eq "SI"} {
            lappend elements [list flop $cell $pin]
        } elseif {$pin_name eq "D" && [get_full_name $cell] in $::latch_names} {
            lappend elements [list latch $cell $pin]
        } elseif {[string match scan_in* $pin_name]} {
            lappend elements [list block $cell $pin]
        }
    }
    if {[llength $elements] != 1} {
        error "scan hop: $from reaches [llength $elements] scan inputs, not one"
    }
    return [lindex $elements 0]
}

proc output_net {cell} {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} {
        error "scan hop: [get_full_name $cell] has [llength $outputs] outputs, not one"
    }
    set net [get_nets -quiet -of_objects $outputs]
    if {![llength $net]} { error "scan hop: the output of [get_full_name $cell] drives no net" }
    return $net
}

set scan_in [get_ports -quiet {scan_in[0]}]
if {![llength $scan_in]} { error "scan hop: the netlist has no port scan_in\[0\]" }
set net [get_nets -quiet -of_objects $scan_in]
if {![llength $net] || ![llength [reached_pins $net]]} {
    error "scan hop: scan_in\[0\] drives nothing, so chain 0 is not stitched in $netlist"
}

set apb_flops 0
set from "scan_in\[0\]"
while 1 {
    lassign [next_element $net $from] kind cell pin
    set from [get_full_name $cell]
    if {$kind eq "latch"} break
    if {$kind eq "block"} { error "scan hop: chain 0 enters $from before any lockup latch" }
    incr apb_flops
    if {$apb_flops > 100000} { error "scan hop: chain 0 does not end" }
    set net [output_net $cell]
}
set latch $cell

lassign [next_element [output_net $latch] $from] kind head head_pin
if {$kind ne "flop"} {
    error "scan hop: the lockup latch $from feeds a $kind, not a flop"
}

set channel [open $out_dir/chain.txt w]
puts $channel "apb_flops $apb_flops"
puts $channel "latch [get_full_name $latch]"
puts $channel "head [get_full_name $head]"
close $channel

# ============================================================================
# Reports
# ============================================================================
proc write_report {file command} {
    with_output_to_variable text $command
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# The first timing update can warn, so it runs ahead of the reports and
# its warnings stay in the log.
report_worst_slack -max
report_worst_slack -min

write_report $out_dir/clocks.rpt [list report_clock_properties]
foreach {check delay} {setup max hold min} {
    write_report $out_dir/$check.rpt \
        [list report_checks -path_delay $delay -from $latch -to $head_pin -format full -digits 3]
}
puts "scan hop: [get_full_name $latch] to [get_full_name $head_pin], after $apb_flops flops"
