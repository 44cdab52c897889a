# Hand-off LEF check of ipp

source flow/ipp/setup.tcl
set view_dir $::env(CHECK_VIEWS_DIR)
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "check_lef: ok   $message"
    } else {
        puts "check_lef: FAIL $message"
        incr failures
    }
}

# Read the abstract back
read_lef $tech_lef
read_lef $view_dir/$design_top.lef
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
    puts "check_lef: FAIL no macro $design_top in $view_dir/$design_top.lef"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
puts "check_lef: $design_top is [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um"

# List the ports of the hand-off netlist, which are declared ahead of its wires
set channel [open $view_dir/$design_top.v r]
set netlist_ports {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction msb lsb name]} {
        continue
    }
    if {$msb eq ""} {
        lappend netlist_ports $name
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend netlist_ports "$name\[$bit\]"
        }
    }
}
close $channel
if {![llength $netlist_ports]} {
    puts "check_lef: FAIL no port declarations in $view_dir/$design_top.v"
    exit 1
}

# Find the edge that a box touches
proc box_edge {box width height} {
    set edges {}
    if {[$box xMin] == 0} { lappend edges west }
    if {[$box xMax] == $width} { lappend edges east }
    if {[$box yMin] == 0} { lappend edges south }
    if {[$box yMax] == $height} { lappend edges north }
    return $edges
}

# Check each signal pin on its edge and layer
set signal_pins {}
set edge_counts {west 0 east 0 south 0}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend signal_pins $name
    set wanted {}
    dict for {edge patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend wanted $edge
                break
            }
        }
    }
    if {[llength $wanted] != 1} {
        check 0 "$name is assigned to [llength $wanted] edges"
        continue
    }
    set edge [lindex $wanted 0]
    set layer [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend found "[[$box getTechLayer] getName] [box_edge $box $width $height]"
        }
    }
    if {[llength $found] == 1 && [lindex $found 0] eq "$layer $edge"} {
        dict incr edge_counts $edge
    } else {
        check 0 "$name has shapes {$found}, not one $layer shape on the $edge edge"
    }
}
dict for {edge count} $edge_counts {
    check {$count > 0} "$count signal pins on the $edge edge, on their layer"
}
check {[lsort $signal_pins] eq [lsort $netlist_ports]} \
    "the [llength $signal_pins] signal pins are the [llength $netlist_ports] ports of the netlist"

# Check the supply pins on met5, reaching both the west and the east edge
foreach {net_name use} [list $power_net POWER $ground_net GROUND] {
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} {
        check 0 "$net_name is a pin"
        continue
    }
    set boxes 0
    set strap_ends {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "met5"} {
                continue
            }
            incr boxes
            lappend strap_ends {*}[box_edge $box $width $height]
        }
    }
    check {[$mterm getSigType] eq $use} "$net_name is used as [$mterm getSigType]"
    check {$boxes > 0 && "west" in $strap_ends && "east" in $strap_ends} \
        "$net_name has $boxes met5 shapes, reaching the edges {[lsort -unique $strap_ends]}"
}

# Check that the obstructions cover the signal layers
set covered {}
foreach box [$master getObstructions] {
    lappend covered [[$box getTechLayer] getName]
}
foreach layer {met1 met2 met3 met4 met5} {
    check {$layer in $covered} "obstruction on $layer"
}

if {$failures} {
    puts "check_lef: $failures failures"
    exit 1
}
puts "check_lef: passed"
