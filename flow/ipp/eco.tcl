# Timing ECO of the routed ipp

source flow/ipp/setup.tcl
source flow/ipp/setup_layout.tcl
source flow/lib/flow.tcl
set_thread_count $threads

# Each round starts from the database before it and that database's
# extracted wires, since the wires of cells added in a round are known only
# once they are routed.
set from_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_route"}]
set to_stage [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]
flow_open $from_stage
set ::clock_tree_built 1
set ::sdc_corner(max) slow
set ::sdc_corner(min) fast
flow_read_sdc $flow_mode
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
file mkdir $report_dir

# Read the routed wires' parasitics, max RC for setup and min RC for hold
read_spef -corner slow $build_dir/${from_stage}_ss.spef
read_spef -corner fast $build_dir/${from_stage}_ff.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Note where every cell stands, to find the nets that the repair touches
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Balance the clock tree on the extracted wires. Speed up the latest
# branches first, then slow the early ones from the column nodes and pads
# down to the taps, then the leaves and macro buffers and the taps again.
# The clock gates keep the cells of the tree stage, because a new gate cell
# moves its pins and so reroutes its scan enable net, which has over 100
# pins in the densest part of the band.
source flow/lib/balance.tcl
set clock_balance_refresh {}
set clock_levels [dict create]
set clock_last {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_pad_* $name]} {
        dict lappend clock_levels 0 $name
    } elseif {[regexp {^clock_column((?:_[0-9]+)+)$} $name -> path]} {
        dict lappend clock_levels [expr {[llength [split [string trim $path _] _]] - 2}] $name
    } elseif {[regexp {^clock_(leaf|macro)_} $name]} {
        lappend clock_last $name
    }
}

# Hold test_mode and scan_en low meanwhile, since the clock multiplexer's
# select would otherwise bring the port's delay into the clock arrivals
set_case_analysis 0 [get_ports {scan_en test_mode}]
set clock_level_list [lsort -integer [dict keys $clock_levels]]
speed_up [concat {*}[dict values $clock_levels] $clock_last]
foreach level $clock_level_list {
    balance [dict get $clock_levels $level] $clock_balance_tap_slew
}
balance $clock_last $clock_balance_slew
balance [dict get $clock_levels [lindex $clock_level_list end]] $clock_balance_tap_slew
unset_case_analysis [get_ports {scan_en test_mode}]

# Start an incremental route, so that the router follows every change
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

# Buffer each SRAM output whose loads lie far from it, beside the macro. The
# pin allows 27.6 fF, about 100 um of wire, and the resizer sizes no macro.
set sram_output_reach 80.0
set output_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set reach 0
        set loads {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            lassign [[$term getInst] getLocation] x y
            set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
            lappend loads [sta::find_pin [$term getName]]
        }
        if {[flow_um $reach] <= $sram_output_reach} {
            continue
        }
        set x [flow_um $pin_x]
        set y [flow_um $pin_y]
        set y [expr {[$pin_box yMin] == [$macro_box yMin] ? $y - $sram_pin_buffer_offset : $y + $sram_pin_buffer_offset}]
        insert_buffer -buffer_cell $sram_pin_buffer -net [sta::find_net [$net getName]] -load_pins $loads \
            -location [list $x $y] -buffer_name sram_output_buffer -net_name sram_output
        incr output_buffers
    }
}
puts "eco: $output_buffers SRAM outputs buffered"

# Repair with a margin, since sign-off's extraction reads a little higher.
# Flops and clock gates keep their cells, for the same reason as above.
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sdlclkp*}
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin [expr {$hold_margin / 2}] -max_utilization 70

# Repair the round's own nets again on placement estimates. A net that the
# repair made has no extracted wire, so its slew and load read as if it had
# none. Every other net keeps its extracted wire and is held meanwhile.
proc changed_nets {skipped_types} {
    global block before
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni $skipped_types} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}
set own_nets [changed_nets {POWER GROUND CLOCK}]
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $own_nets [$net getName]]} {
        lappend held_nets [sta::find_net [$net getName]]
    }
}
set_dont_touch $held_nets
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
unset_dont_touch $held_nets
puts "eco: [dict size $own_nets] nets of this round repaired on estimates"

# Legalize only the new and resized cells, the new ones a site apart from
# the rest, and leave every other cell where it was routed
set locked {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $name
    } elseif {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters $tie_master -left 1 -right 1
if {[llength $added]} {
    set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $added] cells added"

# Take the wires off every net whose cells were added, moved or resized, so
# that the router draws them afresh
set touched [changed_nets {POWER GROUND}]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets and repair their antennas
source flow/lib/reroute.tcl
set route_args [list -verbose 1]
set route_report $report_dir/$to_stage.drc.rpt
route_changed $route_args $route_report
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $diode_master -ratio_margin 10
    route_changed $route_args $route_report
}
check_antennas -report_file $report_dir/$to_stage.antenna.rpt

global_connect
flow_report $to_stage
flow_save $to_stage
