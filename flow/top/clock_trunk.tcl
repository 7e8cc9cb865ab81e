# ============================================================================
# clock_trunk.tcl: H-tree from the clock port to the column taps
# ============================================================================

# Sourced by cts.tcl once the placed design and its timing are loaded, with
# block and db set. It leaves the tap nets in trunk_taps (column index or
# west, and net), and the slices' clock pins, taken off the clock, in
# trunk_slice_pins.

proc trunk_microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

# ============================================================================
# Positions
# ============================================================================
# The trunk runs along the free rows between the memory fences and the
# slice row. Taps stand in the channels, at the height of the slices' clock
# pins, and the west strip gets a tap of its own beside tap 0.
set taps [clock_taps]
set slice_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        set slice_bottom [expr {min($slice_bottom, [lindex [trunk_microns [$inst getBBox]] 1])}]
    }
}
set fence_top 0.0
set west_box {}
foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
        lassign [trunk_microns $box] x0 y0 x1 y1
        if {[string match mem_* [$group getName]]} { set fence_top [expr {max($fence_top, $y1)}] }
        if {[$group getName] eq "west"} { set west_box [list $x0 $y0 $x1 $y1] }
    }
}
set trunk_y [expr {($fence_top + $slice_bottom) / 2}]
lassign $west_box west_x0 - west_x1
lassign [dict get $taps 0] - tap_y
set west_tap [list [expr {($west_x0 + $west_x1) / 2}] $tap_y]

# ============================================================================
# Buffers
# ============================================================================
# Every buffer of the trunk is placed where the H-tree puts it and fixed
# once legal, and no later step may size it or touch its nets. Branch
# buffers (below) are placed the same way but left to the later steps.
set trunk_insts {}
set trunk_nets  {}

proc trunk_buffer {name master location input} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lassign $location x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Each junction stands midway between the outer taps of its branch, so that
# both halves of every branch are equally long.
proc trunk_branch {columns input level} {
    global block taps trunk_y clock_trunk_buffer clock_tap_buffer trunk_nets trunk_insts
    set names {8 root 4 half 2 pair}
    if {[llength $columns] == 1} {
        set column [lindex $columns 0]
        set net [trunk_buffer clock_tap_$column $clock_tap_buffer [dict get $taps $column] $input]
        lappend trunk_insts [$block findInst clock_tap_$column]
        return [list $column $net]
    }
    set xs [lmap column $columns { lindex [dict get $taps $column] 0 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set name clock_[dict get $names [llength $columns]]
    if {$level ne ""} { append name _$level }
    set net [trunk_buffer $name $clock_trunk_buffer [list $x $trunk_y] $input]
    lappend trunk_insts [$block findInst $name]
    lappend trunk_nets $net
    set half [expr {[llength $columns] / 2}]
    set index [expr {$level eq "" ? 0 : 2 * $level}]
    return [concat \
        [trunk_branch [lrange $columns 0 $half-1] $net $index] \
        [trunk_branch [lrange $columns $half end] $net [expr {$index + 1}]]]
}

# Gates are told from registers while the clock still reaches them.
set clock_net [[$block findBTerm $clock_port] getNet]
set sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
    lappend sinks $iterm
    if {[clock_driver [$iterm getInst]]} { dict set gates [[$iterm getInst] getName] 1 }
}
foreach iterm $sinks { $iterm disconnect }
lappend trunk_nets $clock_net

set trunk_taps [trunk_branch [lsort -integer [dict keys $taps]] $clock_net ""]

# The west tap hangs on tap 0's input, so tap 0 drives no more than the
# other taps do.
set pair_net [[[$block findInst clock_tap_0] findITerm A] getNet]
dict set trunk_taps west [trunk_buffer clock_tap_west $clock_tap_buffer $west_tap $pair_net]
lappend trunk_insts [$block findInst clock_tap_west]
[$block findGroup west] addInst [$block findInst clock_tap_west]

# ============================================================================
# Sinks
# ============================================================================
# Registers and gates go to the tap of their fence: the memory, result,
# link and slice stages to their column's tap, the west fence to the west
# tap. The few outside any fence go to the nearest tap. The slices' pins
# are kept apart and hung on their taps once the tree is balanced.
proc nearest_tap {inst} {
    global taps west_tap
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set best west
    set distance [expr {abs($x - [lindex $west_tap 0]) + abs($y - [lindex $west_tap 1])}]
    dict for {column tap} $taps {
        lassign $tap tap_x tap_y
        if {abs($x - $tap_x) + abs($y - $tap_y) < $distance} {
            set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
            set best $column
        }
    }
    return $best
}

set trunk_slice_pins {}
set counts {}
set free {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $slice_master} {
        regexp {u_slice_(\d+)$} [$inst getName] -> column
        dict set trunk_slice_pins $column $iterm
        continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && [regexp {^(mem|res|link|stage)_(\d+)$} [$group getName] -> - column]} {
        set tap $column
    } elseif {$group ne "NULL" && [$group getName] eq "west"} {
        set tap west
    } else {
        set tap [nearest_tap $inst]
    }
    if {$group ne "NULL" && ![dict exists $gates [$inst getName]]} {
        dict lappend free [$group getName] [list $tap $iterm]
    } else {
        $iterm connect [dict get $trunk_taps $tap]
    }
    dict incr counts $tap
}
dict for {tap count} $counts {
    puts "trunk: tap $tap drives $count registers and gates"
}

# The registers of a fence that no gate feeds get a branch buffer of their
# own, which the tree treats as it treats a gate. Left on the column's tree
# with the gates, they spread over 30 ps and came out up to 25 ps early.
dict for {name entries} $free {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
        lassign [[[lindex $entry 1] getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set location [list [ord::dbu_to_microns [expr {round($sum_x / [llength $entries])}]] \
                       [ord::dbu_to_microns [expr {round($sum_y / [llength $entries])}]]]
    set tap [lindex $entries 0 0]
    set net [trunk_buffer clock_branch_$name $clock_branch_buffer $location [dict get $trunk_taps $tap]]
    [$block findGroup $name] addInst [$block findInst clock_branch_$name]
    foreach entry $entries { [lindex $entry 1] connect $net }
}

# ============================================================================
# Legal places and routing rule
# ============================================================================
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}

# The trunk nets are wide and spaced, because their wire is common to every
# register and its resistance sets the tree's latency.
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
}

foreach inst $trunk_insts {
    lassign [$inst getLocation] x y
    puts [format "trunk: %-18s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
