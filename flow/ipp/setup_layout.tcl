# Clock tree, routing and finishing settings for ipp

# Clock tree
set clock_mux_master sky130_fd_sc_hd__mux2_4
set clock_gate_pattern *dlclkp*

# Trunk and distribution use inverters, which at ss take about 0.12 ns less
# than a clkbuf_16 on the same wire. Every path passes six of them.
set clock_trunk_cell sky130_fd_sc_hd__clkinv_16
set clock_pad_cell sky130_fd_sc_hd__clkinv_4

# Each column splits into north and south halves and each half into four
# quarters. A quarter's node drives as many taps as its loads need, at
# about 10 loads a tap. Cells from the column node down to the tap.
set clock_column_fanouts {2 4 1}
set clock_column_cells {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__clkinv_16}
set clock_tap_loads 10

# Leaves and gate clones are sized by load, pin capacitance and estimated
# wire, for about 130 ps of clock-pin slew at tt: 0.110 pF on a clkbuf_16
# leaf and 0.038 pF on an sdlclkp_4. Wire is taken at 0.2 fF/um.
set clock_leaf_cell sky130_fd_sc_hd__clkbuf_16
set clock_leaf_load 0.110
set clock_gate_load 0.038
set clock_wire_capacitance 0.0002
set clock_macro_leaf_cell sky130_fd_sc_hd__clkbuf_8

# Taps and last stages whose sinks see the clock more than the margin
# before the latest sink get the next smaller cell, and a leaf past the
# smallest buffer a clock delay buffer. A last stage keeps its
# slew under 0.20 ns at ss, which is about 0.13 ns at tt, and a tap under
# 0.45 ns.
set clock_balance_rounds 8
set clock_balance_margin 0.15
set clock_balance_slew 0.20
set clock_balance_tap_slew 0.45
set clock_smaller {
    sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2
    sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1
}

# Timing repair after the tree
set hold_margin 0.10

# Global and detailed routing
set route_adjustments {met1 0.3 met2 0.25 met3 0.2 met4 0.15}
set diode_master sky130_fd_sc_hd__diode_2
set antenna_rounds 3

# Finishing
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# SRAM pins held to the run-time Liberty's transition limit, with a buffer
# beside the macro edge where the driver is too far away
set sram_control_pins {^(addr0|addr1|wmask0)\[|^(csb0|csb1|web0)$}
set sram_pin_transition 0.10
set sram_pin_buffer sky130_fd_sc_hd__buf_8
set sram_pin_buffer_offset 6.0
