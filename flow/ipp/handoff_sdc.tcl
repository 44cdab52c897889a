# Hand-off constraints of one ipp mode

source flow/ipp/setup.tcl
source flow/lib/flow.tcl
set stage $::env(HANDOFF_STAGE)
set out_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
file mkdir $out_dir

# Load the routed block at both sign-off corners
read_db $build_dir/$stage.odb
flow_read_corners
read_spef -corner slow $build_dir/${stage}_ss.spef
read_spef -corner fast $build_dir/${stage}_ff.spef

# Read the mode as the sign-off reads it. The port budgets follow the mean
# clock arrival, so setup takes it from the slow corner and hold from the fast.
set ::clock_tree_built 1
set ::sdc_corner(max) slow
set ::sdc_corner(min) fast
flow_read_sdc $mode

# Write it with every value resolved, so that it needs no other file
write_sdc -no_timestamp $out_dir/${design_top}_$mode.sdc
puts "handoff: wrote $out_dir/${design_top}_$mode.sdc"
