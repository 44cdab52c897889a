# Clock tree balancing

# Latest rising arrival of the clock at the sinks below a cell of the tree
proc stage_arrival {name} {
    global block
    set latest 0.0
    set net [[[$block findInst $name] findITerm [stage_output $name]] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match *__diode* $master]} {
            continue
        }
        if {[regexp {__(clkbuf|clkdlybuf|clkinv|sdlclkp)} $master]} {
            set latest [expr {max($latest, [stage_arrival [$load getName]])}]
            continue
        }
        set paths [[lindex [[sta::find_pin [$iterm getName]] vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set latest [expr {max($latest, [[$paths next] arrival] * 1e9)}]
        }
        $paths finish
    }
    return $latest
}

proc stage_output {name} {
    global block
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
}

proc stage_slew {name} {
    return [get_property [sta::find_pin "$name/[stage_output $name]"] slew_max]
}

# Balance one level of the tree. A cell whose sinks see the clock well
# before the latest one steps down its chain of smaller cells, one step a
# round. A step that passes the latest sink or the slew limit is taken back
# and the cell stays there. A smaller cell can be faster on a light load,
# since it loads its own driver less, so a cell that ends no later than it
# started gets its first cell back.
proc balance {names slew_limit} {
    global block clock_balance_rounds clock_balance_margin clock_smaller clock_balance_refresh
    set stepped {}
    set first {}
    set settled {}
    set latest 0.0
    for {set round 0} {$round <= $clock_balance_rounds} {incr round} {
        # Estimate the wires again where they are estimated, since their
        # reduced models belong to the old cells
        eval $clock_balance_refresh
        sta::worst_slack_cmd max
        set arrivals [dict create]
        foreach name $names {
            dict set arrivals $name [stage_arrival $name]
        }
        set restored 0
        dict for {name master} $stepped {
            if {[dict get $arrivals $name] > $latest || [stage_slew $name] > $slew_limit} {
                replace_cell $name $master
                lappend settled $name
                incr restored
            }
        }
        if {$restored} {
            eval $clock_balance_refresh
            sta::worst_slack_cmd max
            foreach name [dict keys $stepped] {
                dict set arrivals $name [stage_arrival $name]
            }
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
        set stepped {}
        if {$round < $clock_balance_rounds} {
            dict for {name arrival} $arrivals {
                set master [[[$block findInst $name] getMaster] getName]
                if {$arrival < $latest - $clock_balance_margin && $name ni $settled
                        && [dict exists $clock_smaller $master]} {
                    if {![dict exists $first $name]} {
                        dict set first $name [list $master $arrival]
                    }
                    replace_cell $name [dict get $clock_smaller $master]
                    dict set stepped $name $master
                }
            }
        }
        puts "clock: balance round $round, sinks from [format %.3f $earliest] to [format %.3f $latest] ns,\
            $restored taken back, [dict size $stepped] stepped down"
        if {![dict size $stepped]} {
            break
        }
    }

    # Give back the first cell where the steps did not delay the branch
    set given_back 0
    dict for {name change} $first {
        lassign $change master arrival
        if {[dict get $arrivals $name] <= $arrival} {
            replace_cell $name $master
            incr given_back
        }
    }
    if {$given_back} {
        eval $clock_balance_refresh
        puts "clock: $given_back cells given back their first cell"
    }
}

# Give the cells on the latest branches the next larger cell again, where a
# smaller one was chosen on estimated wires, and keep it where their sinks
# see the clock earlier
proc speed_up {names} {
    global block clock_balance_rounds clock_balance_margin clock_smaller clock_balance_refresh
    set larger [dict create]
    dict for {big small} $clock_smaller {
        dict set larger $small $big
    }
    for {set round 0} {$round < $clock_balance_rounds} {incr round} {
        eval $clock_balance_refresh
        sta::worst_slack_cmd max
        set arrivals [dict create]
        foreach name $names {
            dict set arrivals $name [stage_arrival $name]
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set changed {}
        dict for {name arrival} $arrivals {
            set master [[[$block findInst $name] getMaster] getName]
            if {$arrival > $latest - $clock_balance_margin / 2 && [dict exists $larger $master]} {
                replace_cell $name [dict get $larger $master]
                dict set changed $name [list $master $arrival]
            }
        }
        if {![dict size $changed]} {
            break
        }
        eval $clock_balance_refresh
        sta::worst_slack_cmd max
        set kept 0
        dict for {name change} $changed {
            lassign $change master before
            if {[stage_arrival $name] >= $before} {
                replace_cell $name $master
            } else {
                incr kept
            }
        }
        puts "clock: speed-up round $round, latest sink [format %.3f $latest] ns, $kept of [dict size $changed] made larger"
        if {!$kept} {
            break
        }
    }
}
