# Clock tree measurement of ipp

source flow/ipp/setup.tcl
source flow/ipp/setup_layout.tcl
source flow/lib/flow.tcl
set corner $::env(CLOCK_CORNER)
set corner_files {
    ss {sky130_fd_sc_hd__ss_100C_1v60 slow}
    tt {sky130_fd_sc_hd__tt_025C_1v80 typical}
    ff {sky130_fd_sc_hd__ff_n40C_1v95 fast}
}
lassign [dict get $corner_files $corner] corner_lib_name ::sdc_role

# Load one corner, with the extracted parasitics where given
read_db $::env(CLOCK_DB)
define_corners $corner
read_liberty -corner $corner $kit_lib_dir/$corner_lib_name.lib
read_liberty -corner $corner $sram_lib
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
    read_spef -corner $corner $spef
} else {
    flow_set_rc
    estimate_parasitics -placement
}
set ::clock_tree_built 1
flow_read_sdc $flow_mode
sta::worst_slack_cmd max
set block [ord::get_db_block]

proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

# Latest arrival of one edge of the clock at a pin
proc edge_arrival {pin edge} {
    set worst ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {$worst eq "" || [$path arrival] > $worst} {
            set worst [$path arrival]
        }
    }
    $paths finish
    return $worst
}

proc slew_of {pin} {
    return [format %.4f [get_property $pin slew_max]]
}

proc timer_pin {iterm} {
    return [sta::find_pin [$iterm getName]]
}

# Walk the tree from the multiplexer output through buffers and clock gates
set mux {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_mux_master} {
        set mux [$iterm getInst]
    }
}
puts "measure: corner $corner, root [$mux getName]"
set nets [list [[$mux findITerm X] getNet]]
set tree_pins [list [$mux findITerm X]]
set sink_count 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        lappend tree_pins $iterm
        if {$name eq $sram_master} {
            set kind macro
        } elseif {[string match $clock_gate_pattern $name]} {
            set kind gate
            lappend nets [[$inst findITerm GCLK] getNet]
            lappend tree_pins [$inst findITerm GCLK]
        } elseif {[string match *__diode* $name]} {
            continue
        } elseif {[regexp {__(clkbuf|clkdlybuf|clkinv|buf|inv)} $name]} {
            set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            lappend nets [$output getNet]
            lappend tree_pins $output
            continue
        } else {
            set kind register
        }
        incr sink_count
    }
}
puts "measure: $sink_count sinks, [llength $tree_pins] tree pins"

# Print every sink's arrival and every tree pin's slew
set channel [open $::env(CLOCK_OUT) w]
foreach iterm $tree_pins {
    set pin [timer_pin $iterm]
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    set kind node
    if {[$iterm isInputSignal]} {
        if {$name eq $sram_master} {
            set kind macro
        } elseif {[string match $clock_gate_pattern $name] && [[$iterm getMTerm] getName] eq "CLK"} {
            set kind gate
        } elseif {[string match *__diode* $name]} {
            set kind diode
        } elseif {![regexp {__(clkbuf|clkdlybuf|clkinv|buf|inv)} $name] && ![string match $clock_gate_pattern $name]} {
            set kind register
        }
    }
    # Inside the tree, take the edge that becomes the sinks' rising edge,
    # which is the earlier one behind an odd number of inverters.
    set arrival [edge_arrival $pin rise]
    if {$kind in {node diode}} {
        set fall [edge_arrival $pin fall]
        if {$arrival eq "" || ($fall ne "" && $fall < $arrival)} {
            set arrival $fall
        }
    }
    if {$arrival eq ""} {
        puts $channel "unclocked\t[$iterm getName]"
        continue
    }
    puts $channel "$kind\t[$iterm getName]\t[ns $arrival]\t[slew_of $pin]\t$name"
}

# Print the transition at the SRAM address and control pins
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp $sram_control_pins [[$iterm getMTerm] getName]]} {
            puts $channel "sram\t[$iterm getName]\t[slew_of [timer_pin $iterm]]"
        }
    }
}
close $channel
puts "measure: wrote $::env(CLOCK_OUT)"
