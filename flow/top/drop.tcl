# ============================================================================
# drop.tcl: top static drop with slice pin currents
# ============================================================================

source [file join [file dirname [info script]] .. kit.tcl]
set_thread_count 4

set database  $::env(DROP_DB)
set out_dir   $::env(DROP_DIR)
set limit_pct $::env(DROP_LIMIT_PCT)
set supply    0.7
source $::env(DROP_INPUTS)

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Layer resistance
# ============================================================================
# The technology LEF gives no resistance. Metal takes the kit's RC table at
# the layer's default width, in ohm per square, and each cut its resistance.
# M8 and M9 are missing there and take the extraction rules' values.
set rc_file [open $kit_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set per_um [dict create M8 8.4e-3 M9 8.9e-3]
foreach {- layer kohm} [regexp -all -inline {set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)} $rc_text] {
    dict set per_um $layer $kohm
}
foreach {- via kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $rc_text] {
    [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
}
dict for {layer kohm} $per_um {
    set tech_layer [$tech findLayer $layer]
    set width [expr {double([$tech_layer getWidth]) / $dbu}]
    $tech_layer setResistance [expr {$kohm * 1000.0 * $width}]
}

# ============================================================================
# Loads
# ============================================================================
# A slice's current enters at its pins where its own analysis drew it, so
# each point becomes a small load of the pin's layer there. The slice
# instance itself draws nothing.
set lef_file $out_dir/pin_load.lef
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net {VDD VSS} {
    set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    puts $lef "MACRO pin_load_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.12 BY 0.12 ;"
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;\n        RECT 0 0 0.12 0.12 ;\n    END\n  END $net"
    puts $lef "END pin_load_$net"
}
puts $lef "END LIBRARY"
close $lef
read_lef $lef_file

foreach net_name {VDD VSS} {
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
}

set loads [dict create {*}$drop_loads]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sge_slice"} {
        lappend slices $inst
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $loads $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $loads $name]
    }
}
if {[llength $slices] == 0} { error "drop: the database holds no slice" }

set half [expr {round(0.06 * $dbu)}]
set count 0
foreach net_name {VDD VSS} {
    set net    [$block findNet $net_name]
    set master [[ord::get_db] findMaster pin_load_$net_name]
    foreach slice $slices {
        set transform [$slice getTransform]
        foreach point $drop_pins($net_name) {
            lassign $point x y amps
            set place [odb::new_Point [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
            $transform apply $place
            set load [odb::dbInst_create $block $master "pin_load_[incr count]"]
            $load setLocation [expr {[$place getX] - $half}] [expr {[$place getY] - $half}]
            $load setPlacementStatus PLACED
            [$load findITerm $net_name] connect $net
            set_pdnsim_inst_power -inst [$load getName] -power [expr {$amps * $supply}]
        }
    }
}
puts "drop: [llength $slices] slices, $count pin loads"

# ============================================================================
# Feed points and analysis
# ============================================================================
# Each feed point is a square of its strap's width on the strap, and the
# analysis feeds the net there alone, so the net's pins become wires.
proc strap_under {net layer x y} {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $box
            }
        }
    }
    return ""
}

set failed 0
foreach net_name {VDD VSS} {
    set net  [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $net ${net_name}_feed] }
    set pin [odb::dbBPin_create $port]
    foreach feed $drop_feeds($net_name) {
        lassign $feed layer fx fy
        set x [expr {round($fx * $dbu)}]
        set y [expr {round($fy * $dbu)}]
        set strap [strap_under $net $layer $x $y]
        if {$strap eq ""} { error "drop: feed point $feed lies on no $layer strap of $net_name" }
        set width [expr {min([$strap getDX], [$strap getDY])}]
        set x0 [expr {min(max($x - $width / 2, [$strap xMin]), [$strap xMax] - $width)}]
        set y0 [expr {min(max($y - $width / 2, [$strap yMin]), [$strap yMax] - $width)}]
        odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $width}]
    }
    $pin setPlacementStatus FIRM

    analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv

    # Worst top cell and worst slice pin
    set worst(cell) {0.0 none}
    set worst(pin)  {0.0 none}
    set csv [open $out_dir/$net_name.voltage.csv]
    gets $csv
    set rows 0
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] name - - x y volts
        if {[string match u_slice_* $name]} continue
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        set kind [expr {[string match pin_load_* $name] ? "pin" : "cell"}]
        if {$drop > [lindex $worst($kind) 0]} { set worst($kind) [list $drop "$name ($x, $y)"] }
        incr rows
    }
    close $csv
    if {$rows == 0} { error "drop: no voltages for $net_name" }
    foreach kind {cell pin} {
        lassign $worst($kind) drop where
        set pct [expr {100.0 * $drop / $supply}]
        set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} { set failed 1 }
        puts [format "drop: %s worst %s %.2f mV %.2f%% (limit %.1f%%) %s at %s" \
            $net_name $kind [expr {$drop * 1e3}] $pct $limit_pct $verdict $where]
    }
}

puts [expr {$failed ? "drop: FAIL" : "drop: PASS"}]
if {$failed} { exit 1 }
