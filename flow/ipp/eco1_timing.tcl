# Gather-stage slack of ipp, before and after eco1

source flow/ipp/setup.tcl
source flow/lib/flow.tcl

set stage_dir $::env(TIMING_DIR)
set stage $::env(TIMING_STAGE)
set report_file $::env(TIMING_REPORT)

# Open the stage with its extracted wires
read_db $stage_dir/$stage.odb
flow_read_corners
set ::clock_tree_built 1
set ::sdc_corner(max) slow
set ::sdc_corner(min) fast
flow_read_sdc $flow_mode
read_spef -corner slow $stage_dir/${stage}_ss.spef
read_spef -corner fast $stage_dir/${stage}_ff.spef
puts "eco1: read $stage with its parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Find the gather registers that the substitution reads
set gather {}
set gather_names {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^u_line_buffer\.(flagged_word|gather_word|gather_uncorrectable|gather_in_frame|gather_top_second)[^.]*\$_DFF} \
            $name]} {
        set instance [sta::find_instance $name]
        lappend gather $instance
        dict set gather_names [get_full_name $instance] 1
    }
}
puts "eco1: [llength $gather] gather registers"

# Report the worst path from them into the logic, which is setup at ss and
# hold at ff. The scan chain's hops and each register's hold loop through
# its own enable are left out, since the substitution is on neither. Paths
# are listed a few at a time, because a long list of setup paths, or one
# limited to a corner, took over 20 minutes.
set channel [open $report_file w]
foreach {kind check} {max setup min hold} {
    set worst {}
    foreach count {1 20 300} {
        foreach path [find_timing_paths -from $gather -path_delay $kind -group_path_count $count \
                -endpoint_path_count 1 -sort_by_slack] {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {![string match */SCD $endpoint] && ![dict exists $gather_names [file dirname $endpoint]]} {
                set worst $path
                break
            }
        }
        if {$worst ne ""} {
            break
        }
    }
    if {$worst eq ""} {
        error "eco1: no $check path from the gather registers into the logic"
    }
    set line [format "%s %s slack %.3f ns at %s" $stage $check [get_property $worst slack] $endpoint]
    puts "eco1: $line"
    puts $channel $line
    report_checks -from $gather -to [get_property $worst endpoint] -path_delay $kind -format full -digits 3 \
        -fields {slew capacitance}
}
close $channel
