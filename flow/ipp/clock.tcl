# Clock tree of ipp

source flow/ipp/setup.tcl
source flow/ipp/setup_layout.tcl
source flow/lib/flow.tcl
set_thread_count $threads

flow_open 3_place
flow_read_sdc $flow_mode
# Free scan_en and test_mode, as in placement, so that the shift paths
# through the scan multiplexers get hold repair in this mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
set block [ord::get_db_block]

# Find the clock multiplexer behind the clk port
set mux {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_mux_master} {
        set mux [$iterm getInst]
    }
}
if {$mux eq ""} {
    error "clock: no $clock_mux_master on the clk port"
}
set root_net [[$mux findITerm X] getNet]
puts "clock: root [$mux getName] drives [$root_net getName]"

# Sort the sinks into registers, clock gates and macro clock pins
set sinks {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $sram_master} {
        set kind macro
    } elseif {[string match $clock_gate_pattern [$master getName]]} {
        set kind gate
    } else {
        set kind register
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $kind [$iterm getName] [flow_um $x] [flow_um $y] [[$iterm getInst] getName] $iterm]
}
foreach kind {register gate macro} {
    puts "clock: [llength [lsearch -all -index 0 $sinks $kind]] ${kind}s on [$root_net getName]"
}

proc lsum {values} {
    return [tcl::mathop::+ 0.0 {*}$values]
}

proc centroid {list} {
    set x 0.0
    set y 0.0
    foreach sink $list {
        set x [expr {$x + [lindex $sink 2]}]
        set y [expr {$y + [lindex $sink 3]}]
    }
    return [list [expr {$x / [llength $list]}] [expr {$y / [llength $list]}]]
}

# Insert one buffer or inverter between the root net and some of its
# loads, and return its input as a load of the level above. insert_buffer
# takes no inverter, so the cell and its net are made here. The net must not
# share the cell's name, or a SPEF reader takes its nodes for the cell's
# pins and drops its parasitics.
proc clock_buffer {cell list location name} {
    global root_net block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $input connect $root_net
    foreach sink $list {
        set pin [lindex $sink 5]
        $pin disconnect
        $pin connect $net
    }
    lassign $location x y
    $inst setLocation [flow_dbu $x] [flow_dbu $y]
    $inst setPlacementStatus PLACED
    return [list buffer $name $x $y $name $input]
}

# Split a set of sinks in two by count, across the longer side of their
# bounding box, the first part taking the given share
proc bisect {list {share 0.5}} {
    set xs [lmap sink $list {lindex $sink 2}]
    set ys [lmap sink $list {lindex $sink 3}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 2 : 3}] $list]
    set first [expr {max(1, min([llength $sorted] - 1, int(round([llength $sorted] * $share))))}]
    return [list [lrange $sorted 0 [expr {$first - 1}]] [lrange $sorted $first end]]
}

# Estimate the load of a group of sinks: their pin capacitance and a
# Steiner wire of about the half perimeter, longer for more sinks
proc group_load {list} {
    global clock_wire_capacitance pin_capacitance
    set capacitance 0.0
    foreach sink $list {
        set iterm [lindex $sink 5]
        set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $pin_capacitance $key]} {
            dict set pin_capacitance $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
        }
        set capacitance [expr {$capacitance + [dict get $pin_capacitance $key]}]
    }
    set xs [lmap sink $list {lindex $sink 2}]
    set ys [lmap sink $list {lindex $sink 3}]
    set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set steiner [expr {$half_perimeter * (1.0 + 0.06 * max(0, [llength $list] - 3))}]
    return [expr {$capacitance + $steiner * $clock_wire_capacitance}]
}

# Cut sinks into compact groups whose load is within a budget
proc cluster {list budget} {
    if {[llength $list] <= 1 || [group_load $list] <= $budget} {
        return [list $list]
    }
    set groups {}
    foreach half [bisect $list] {
        lappend groups {*}[cluster $half $budget]
    }
    return $groups
}

# Split sinks into a given number of parts of about equal count
proc split_parts {list parts} {
    if {$parts <= 1 || [llength $list] <= 1} {
        return [list $list]
    }
    set first_parts [expr {$parts / 2}]
    lassign [bisect $list [expr {double($first_parts) / $parts}]] first second
    return [concat [split_parts $first $first_parts] [split_parts $second [expr {$parts - $first_parts}]]]
}

proc net_registers {net} {
    set members {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend members [list register [$iterm getName] [flow_um $x] [flow_um $y] [[$iterm getInst] getName] $iterm]
        }
    }
    return $members
}

# Clone a clock gate for each further group of its registers, so that every
# gate drives a few nearby registers directly. The clones share the enable
# and the test enable, and equivalence takes them as the same enable.
proc clone_gate {gate budget} {
    global block
    set gate_net [[$gate findITerm GCLK] getNet]
    set groups [cluster [net_registers $gate_net] $budget]
    set gates [list $gate]
    set index 0
    foreach group $groups {
        lassign [centroid $group] x y
        if {$index == 0} {
            set target $gate
        } else {
            set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    [$target findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set clone_net [odb::dbNet_create $block "[$gate_net getName]_clone_$index"]
            $clone_net setSigType CLOCK
            [$target findITerm GCLK] connect $clone_net
            foreach register $group {
                set pin [lindex $register 5]
                $pin disconnect
                $pin connect $clone_net
            }
            lappend gates $target
        }
        $target setLocation [flow_dbu $x] [flow_dbu $y]
        $target setPlacementStatus PLACED
        incr index
    }
    return $gates
}

# Build the distribution above a set of loads, one level for each fanout
# in the list and a level of taps below them, each tap serving about the
# same number of loads. Return the inputs that the level above must drive.
proc build_levels {loads fanouts cells name {level 0}} {
    global node_count clock_tap_loads level_cells
    if {![llength $fanouts]} {
        set taps [expr {int(ceil(double([llength $loads]) / $clock_tap_loads))}]
        return [lmap group [split_parts $loads $taps] {
            incr node_count
            dict lappend level_cells $level ${name}_$node_count
            clock_buffer [lindex $cells 0] $group [centroid $group] ${name}_$node_count
        }]
    }
    set children {}
    set index 0
    foreach part [split_parts $loads [lindex $fanouts 0]] {
        lappend children {*}[build_levels $part [lrange $fanouts 1 end] [lrange $cells 1 end] ${name}_$index \
            [expr {$level + 1}]]
        incr index
    }
    incr node_count
    dict lappend level_cells $level ${name}_$node_count
    return [list [clock_buffer [lindex $cells 0] $children [centroid $children] ${name}_$node_count]]
}

# Clone the clock gates, each clone's clock pin a load of the distribution
set pin_capacitance [dict create]
set loads {}
set last_stage {}
set gate_count 0
foreach sink [lsearch -all -inline -index 0 $sinks gate] {
    foreach gate [clone_gate [[lindex $sink 5] getInst] $clock_gate_load] {
        lassign [$gate getLocation] x y
        set clock_pin [$gate findITerm CLK]
        lappend loads [list gate [$clock_pin getName] [flow_um $x] [flow_um $y] [$gate getName] $clock_pin]
        lappend last_stage [$gate getName]
        incr gate_count
    }
}
global_connect
puts "clock: $gate_count clock gates after cloning"

# Free registers in compact leaves
set leaf_count 0
foreach group [cluster [lsearch -all -inline -index 0 $sinks register] $clock_leaf_load] {
    lappend loads [clock_buffer $clock_leaf_cell $group [centroid $group] clock_leaf_$leaf_count]
    lappend last_stage clock_leaf_$leaf_count
    incr leaf_count
}
puts "clock: $leaf_count leaf buffers"

# One buffer beside each macro clock pin, level with the gates and leaves
set macro_count 0
foreach sink [lsearch -all -inline -index 0 $sinks macro] {
    set pin_box [[lindex $sink 5] getBBox]
    set pin_location [list [expr {[flow_um [$pin_box xMin]] - 8.0}] [flow_um [$pin_box yMin]]]
    lappend loads [clock_buffer $clock_macro_leaf_cell [list $sink] $pin_location clock_macro_$macro_count]
    lappend last_stage clock_macro_$macro_count
    incr macro_count
}

# Column of the band that a load lies in, from the macro columns
set column_starts {}
foreach leaf [dict get $macro_rows north instances] {
    lappend column_starts [flow_um [[[flow_find_macro $leaf] getBBox] xMin]]
}
set column_starts [lsort -real $column_starts]

proc column_of {x} {
    global column_starts channel_width
    set column 0
    foreach start [lrange $column_starts 1 end] {
        if {$x >= $start - $channel_width / 2.0} {
            incr column
        }
    }
    return $column
}

# Distribution of each column: north and south halves, their quarters and
# the taps
set node_count 0
set level_cells [dict create]
set column_nodes {}
for {set column 0} {$column < [llength $column_starts]} {incr column} {
    set members {}
    foreach load $loads {
        if {[column_of [lindex $load 2]] == $column} {
            lappend members $load
        }
    }
    lappend column_nodes {*}[build_levels $members $clock_column_fanouts $clock_column_cells clock_column_$column]
}
puts "clock: $node_count distribution cells over [llength $loads] loads"

# Trunk from the multiplexer along the band's centre line. The second
# stage stands at the middle and drives the eastern columns. The western
# columns hang on the first stage behind a pad inverter, which keeps the
# number of inversions even on every path and makes up most of the second
# stage's delay.
lassign [$mux getLocation] mux_x mux_y
set middle_x [expr {[lsum [lmap node $column_nodes {lindex $node 2}]] / [llength $column_nodes]}]
set centre_y [expr {[lsum [lmap node $column_nodes {lindex $node 3}]] / [llength $column_nodes]}]
set east_nodes [lmap node $column_nodes {expr {[lindex $node 2] >= $middle_x ? [list $node] : [continue]}}]
set east_nodes [lmap node $east_nodes {lindex $node 0}]
set trunk_loads [list [clock_buffer $clock_trunk_cell $east_nodes [list $middle_x $centre_y] clock_trunk_1]]
set pad_count 0
foreach node $column_nodes {
    if {[lindex $node 2] < $middle_x} {
        lappend trunk_loads [clock_buffer $clock_pad_cell [list $node] [list [lindex $node 2] $centre_y] \
            clock_pad_$pad_count]
        incr pad_count
    }
}
clock_buffer $clock_trunk_cell $trunk_loads [list [expr {[flow_um $mux_x] + 10.0}] $centre_y] clock_trunk_0
puts "clock: trunk from [format %.0f [flow_um $mux_x]] um to [format %.0f $middle_x] um, [llength $east_nodes] columns east of the middle"

# Legalize the tree
global_connect
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
flow_save 4_1_tree

# Read the constraints again, so that the port budgets follow the tree, and
# name the corner behind each side: setup at the slow one, hold at the fast
# one.
set ::clock_tree_built 1
set ::sdc_corner(max) slow
set ::sdc_corner(min) fast
flow_read_sdc $flow_mode
estimate_parasitics -placement

# Balance on placement estimates, made again after each change of cells
source flow/lib/balance.tcl
set clock_balance_refresh {estimate_parasitics -placement}

# Balance the distribution from the column nodes down to the taps, then the
# leaves, gates and macro buffers below them. Smaller last stages load
# their taps less, so the taps are balanced once more.
set levels [lsort -integer [dict keys $level_cells]]
foreach level $levels {
    balance [dict get $level_cells $level] $clock_balance_tap_slew
}
balance $last_stage $clock_balance_slew
balance [dict get $level_cells [lindex $levels end]] $clock_balance_tap_slew

# Read the constraints again, since the mean arrival moved
flow_read_sdc $flow_mode
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup, then hold with a margin
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin $hold_margin -max_utilization 70

# Legalize
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose
optimize_mirroring

global_connect
estimate_parasitics -placement
flow_report 4_cts
flow_save 4_cts
