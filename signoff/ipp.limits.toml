# Tegu-IPP image preprocessing pipeline, level "ipp": the limits that the
# specification fixes. Paths, macro views, modes and lists that follow the
# implementation belong in signoff/ipp.toml, which includes this file.

kind = "block"
kit = "sky130hd"

# Planned-size setting at twice the estimate of about 37,000 cells, since
# synthesis settings alone move the count by half. The count itself is brought
# near 37,000 by the kernel width chosen at the first synthesis.
cells = 74000

# Slow corner for setup (ss, 1.60 V, 100 C), fast corner for hold, and the
# typical corner for power and IR drop.
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
# Static drop on each supply rail: the block's half of the 2% that it shares
# with the chip's grid, fed at the met5 strap ends on the west and east edges.
ir_drop_pct = 1.0

[routing]
top_layer = "met4"         # signals on met1 to met4
top_supply_layer = "met5"  # met5 is the chip's power grid

[power]
# Each SRAM is taken as 8 mW at full load, on top of what its typical-only
# Liberty states.
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0 }

[timing]
max_delay_ns = 12.0        # longest bound on an asynchronous input: one pixel clock

# Pixel clock, functional mode.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

# Scan test clock, 25 MHz, asynchronous to the pixel clock.
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# Input stream from the detector interface.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_4"

# Output stream to the compressor.
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 4.8]
load_ff = 30.0

# Every other port in functional mode: clocks, reset, scan ports.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30.0

# Tester budgets in the scan modes, on the 40 ns scan clock.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30.0

# Throughput: one pixel per clock into the window. The bench prints
# 'FIGURE window_pixels_per_kclk N' for frames whose lines arrive back to back.
[[goal]]
figure = "bench_min_window_pixels_per_kclk"
min = 1000

# Latency: the clocks beyond two line times from the bottom-right pixel of a
# 2x2 bin entering to that bin's output, the largest over all bins of a run
# ('FIGURE bin_latency_excess_clks N').
[[goal]]
figure = "bench_max_bin_latency_excess_clks"
max = 19

# Outline, fixed at RTL freeze: the frozen netlist's cells and the eight
# macros at 45% starting utilization, 1.6:1, give a die of 3,049.8 x 1,906.7 um.
[[goal]]
figure = "die_area_um2"
max = 5816000
