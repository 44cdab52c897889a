# Block settings for ipp

set design_top ipp
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ipp"}]
set report_dir $build_dir/reports

# Views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lef $build_dir/views/$sram_master.lef
set sram_lib $build_dir/views/${sram_master}_TT_1p8V_25C.lib

# Corners: ss for setup, ff for hold, loaded together
set corners {slow fast}
set corner_lib(slow) $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(fast) $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Mode that drives optimization
set flow_mode func
set modes {func shift capture}

# Outline
set site_name unithd
set target_utilization 0.45
set aspect_ratio 1.6
set core_margin 10.0

# Macros, west to east in each row
set macro_rows {
    north {orient R0 instances {u_defect u_lb0 u_lb1 u_bin_sum}}
    south {orient MX instances {u_col_offset u_col_gain u_lb2 u_lb3}}
}
set channel_width 80.0
set macro_halo 3.0

# Channel blockages keep the pin ends free for the capture flops and the
# address and control drivers, and the outer ends free for the port 1 ties.
set channel_pin_reach 210.0
set channel_tie_reach 30.0

# Band beside the line-buffer pins, held below this density so that the ECO
# finds room. The placer's target density holds it, since the legalizer
# takes a partial blockage for a full one.
set eco_density 0.60
set eco_band_depth 60.0

# Pins by edge
set pin_edges {
    west  {clk scan_clk rst_n s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}
    east  {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}
    south {scan_en test_mode scan_in* scan_out*}
}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Routing
set signal_layers {met1 met4}
set clock_layers {met3 met4}

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap5_width_band 1.6
set strap5_width_macro 4.8
set strap5_pitch 27.2

# Placement. The convolution's multipliers and adder tree pack to the
# target density, and at 0.60 their global routing filled 3,010 gcells to
# 90% or more. At 0.45 it fills 1,869 and detailed routing takes 31% less
# processor time, with the band below the ECO's 0.60.
set place_density 0.45

# Static IR drop, with each SRAM at full load
set supply_volts 1.8
set sram_power_mw 8.0

# Scan
set scan_chains 8
set reset_sync_pattern *reset_sync*

# Tie cells get one site of padding each side against npc.2
set tie_master sky130_fd_sc_hd__conb_1
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Threads
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
