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

# Find the gather registers that the substitution reads
set gather {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_line_buffer\.(flagged_word|gather_word|gather_uncorrectable|gather_in_frame|gather_top_second)[^.]*\$_DFF} \
            [$inst getName]]} {
        lappend gather [sta::find_instance [$inst getName]]
    }
}
puts "eco1: [llength $gather] gather registers"

# Report the worst path into the logic of each kind, leaving out the scan
# chain's own hops
set channel [open $report_file w]
foreach {kind corner} {max slow min fast} {
    set worst {}
    foreach path [find_timing_paths -from $gather -path_delay $kind -corner $corner -group_path_count 2000 \
            -endpoint_path_count 1 -sort_by_slack] {
        if {![string match */SCD [get_full_name [get_property $path endpoint]]]} {
            set worst $path
            break
        }
    }
    if {$worst eq ""} {
        error "eco1: no $kind path from the gather registers"
    }
    set line [format "%s %s slack %.3f ns at %s" $stage [expr {$kind eq "max" ? "setup" : "hold"}] \
        [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    puts "eco1: $line"
    puts $channel $line
}
close $channel
report_checks -from $gather -path_delay max -corner slow -format full -digits 3 -fields {slew capacitance}
