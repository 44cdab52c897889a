# Hand-off abstract and netlist of ipp

source flow/ipp/setup.tcl
source flow/ipp/setup_layout.tcl
source flow/lib/flow.tcl
set stage $::env(HANDOFF_STAGE)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

read_db $build_dir/$stage.odb

# Check the supply pins before writing them
set block [ord::get_db_block]
foreach net_name [list $power_net $ground_net] {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        error "handoff: $net_name has no pin shapes in $stage"
    }
}

# Write the abstract, and the netlist without fill and taps, which have no
# signal pins and do not appear in the SPEF
write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef
write_verilog -remove_cells [list {*}$fill_masters $tap_master] $out_dir/$design_top.v
puts "handoff: wrote $out_dir/$design_top.lef and $out_dir/$design_top.v from $stage"
