# Incremental detailed route

# Take the wires off every signal net whose global route passes within
# reach of a box
proc reroute_clear_near {box reach} {
    global block
    set grow [flow_dbu $reach]
    set x_min [expr {[$box xMin] - $grow}]
    set y_min [expr {[$box yMin] - $grow}]
    set x_max [expr {[$box xMax] + $grow}]
    set y_max [expr {[$box yMax] + $grow}]
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        foreach guide [$net getGuides] {
            set guide_box [$guide getBox]
            if {[$guide_box xMin] <= $x_max && [$guide_box xMax] >= $x_min &&
                [$guide_box yMin] <= $y_max && [$guide_box yMax] >= $y_min} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
                break
            }
        }
    }
    return $cleared
}

# Nets named in the router's marker report
proc reroute_marker_nets {report} {
    set nets {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS} && $name ni $nets} {
                lappend nets $name
            }
        }
    }
    close $channel
    return $nets
}

# Nets of the markers that the router's checker finds on the wires as they
# are, above li1. The router's report after a route can hold markers on the
# edges of its 48.3 um tiles that the wires do not have, and the checker
# finds li1 markers inside cells on every routed database, the full route's
# included, where sign-off's deck finds none.
proc reroute_checked_nets {report} {
    drt::check_drc -output_file $report
    set nets {}
    set count 0
    set sources {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^violation type} $line]} {
            set sources {}
        } elseif {[regexp {^\s*srcs:} $line]} {
            set sources [regexp -all -inline {net:(\S+)} $line]
        } elseif {[regexp {on Layer (\S+)} $line -> layer] && $layer ne "li1"} {
            incr count
            foreach {all name} $sources {
                if {$name ni {VDD VSS} && $name ni $nets} {
                    lappend nets $name
                }
            }
        }
    }
    close $channel
    puts "reroute: the checker finds $count markers above li1"
    return $nets
}

# Route the nets that have no wires and keep the others. The router can
# stop on a pin that has no access point inside its window (DRT-1231), on
# a net whose kept wire reaches the pin where the new access points do not.
# That net loses its wire, and if the same pin stops the router again, the
# nets around it too, wider on each try. Where the checker then finds
# markers, their nets lose their wires and are routed again once.
proc route_changed {route_args report} {
    global block
    set reaches {2.0 8.0 24.0}
    set stopped {}
    set marker_rounds 0
    while {1} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args -output_drc $report} message]
        set router_log [utl::teeStringEnd]
        if {$failed} {
            set pin [lindex [regexp -inline {DRT-1231\] Pin (\S+) does not have access point} $router_log] 1]
            if {$pin eq "" || ![llength $reaches]} {
                error $message
            }
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$pin ni $stopped} {
                lappend stopped $pin
                set net [$iterm getNet]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                puts "reroute: no access point at $pin, its net [$net getName] routed again"
                continue
            }
            set reach [lindex $reaches 0]
            set reaches [lrange $reaches 1 end]
            set cleared [reroute_clear_near [$iterm getBBox] $reach]
            puts "reroute: no access point at $pin again, $cleared nets within $reach um routed again"
            continue
        }
        puts "reroute: the router reports [llength [reroute_marker_nets $report]] nets with markers"
        set marked [reroute_checked_nets $report.checked]
        if {![llength $marked]} {
            return
        }
        if {$marker_rounds == 1} {
            break
        }
        incr marker_rounds
        foreach name $marked {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "reroute: markers on [llength $marked] nets, routing them again"
    }

    # Route the whole block again where the markers stay, as the full route
    # does, since the router then moves every wire
    puts "reroute: markers left on [llength $marked] nets, routing every net again"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$route_args -output_drc $report
}
