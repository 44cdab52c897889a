# Detailed placement of ipp

source flow/ipp/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

flow_open 3_1_place_gp
flow_read_sdc $flow_mode
# Free scan_en and test_mode, which the functional mode holds low, so that
# their nets get buffered, and keep them out of the functional timing, since
# they are static here and timed on scan_clk in the scan modes.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design

# Delay rst_n to the reset synchronizer's flops. In the scan modes rst_n is
# a tester input held 0 ns after the edge, the scan clock reaches the
# synchronizer 2.8 ns after the registers' mean, and its flops ask 0.66 ns
# of removal at ss. A dlygate4sd3_1 adds 1.14 ns at ss and 0.42 ns at ff.
# It is marked dont_touch, because the clock tree stage's timing
# repair took it out as a buffer.
set reset_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set block [ord::get_db_block]
set reset_net {}
set reset_loads {}
foreach inst [$block getInsts] {
    if {[string match $reset_sync_pattern [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
        set reset_net [[$inst findITerm RESET_B] getNet]
        lappend reset_loads [sta::find_pin "[$inst getName]/RESET_B"]
    }
}
if {[llength $reset_loads] != 2} {
    error "place: found [llength $reset_loads] reset synchronizer flops, not 2"
}
insert_buffer -buffer_cell $reset_delay_cell -net [sta::find_net [$reset_net getName]] \
    -load_pins $reset_loads -buffer_name reset_delay -net_name reset_delayed

# Tie its supplies first, since global_connect leaves a dont_touch cell alone
global_connect
foreach inst [$block getInsts] {
    if {[string match reset_delay* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "place: rst_n delayed by $reset_delay_cell to the synchronizer"

# Legalize, with room beside each tie cell
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose
optimize_mirroring

global_connect
estimate_parasitics -placement
flow_report 3_place
flow_save 3_place
