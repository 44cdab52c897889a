# Fill and final database of ipp

source flow/ipp/setup.tcl
source flow/ipp/setup_layout.tcl
source flow/lib/flow.tcl
set_thread_count $threads

read_db $build_dir/5_4_eco.odb

# Fill the rows
filler_placement $fill_masters
global_connect
check_placement -verbose
report_design_area

flow_save 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
