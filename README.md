# Tegu-IPP

Tegu-IPP is the image preprocessing pipeline of a radiation-tolerant payload
processor, hardened as one flat block `ipp` in sky130hd with eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, clocked at 12.0 ns (83.3 MHz).
It takes one 12-bit pixel per clock on an AXI4-Stream without `tready`,
substitutes defective pixels from a sorted list, applies a per-column offset
and gain, filters the image with a 5 x 5 kernel of 10-bit coefficients over
four line buffers, bins, strides and crops the result, and sends it to the
compressor on a matching stream. Configuration arrives in-band as packets
between frames, every memory word carries SEC-DED, and a trailer after each
frame reports the memory and protocol errors.

![Routed layout of ipp](runs/ipp_layout.png)

The routed layout from `make layout-image`: the SRAM macros in grey, the logic
cells in blue, and the signal wiring on met1 and met2 in green, met3 in orange
and met4 in red. Fill, taps and the power grid are left out.

The block is **not signed off**. `make signoff` from a clean checkout gives
SIGNOFF OPEN: every check passes but two, scan-mode removal at the reset
synchronizer's three flops and the slew and load of one buffer that the ECO
stage added, and both stand with their figures in `signoff/pending`.

## Targets and results

Figures come from `make signoff` in a fresh clone at commit b6a843e
(`runs/signoff_clean.rst`, `runs/clock_tree.rst`), except where a run is
named.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Pixel clock setup, func, ss_100C_1v60, 5% OCV, 0.36 ns uncertainty | 12.0 ns | WNS +0.340 ns | `runs/signoff_clean.rst` |
| Hold, func, ff_n40C_1v95, 0.05 ns uncertainty | 0 ns | WNS +0.070 ns | `runs/signoff_clean.rst` |
| Setup and recovery in shift and capture, ss (25 MHz scan clock) | 0 ns | +25.770 ns | `runs/signoff_clean.rst` |
| Hold and removal in shift and capture, ss / ff | 0 ns | **-0.648 / -0.186 ns** at the reset synchronizer, pending | `runs/signoff_clean.rst` |
| Setup at the first placement | -0.60 ns or better | +0.957 ns | `runs/runs.csv` (clean run placement) |
| Clock insertion delay, registers and macros, ss | 3.5 ns | 2.894 ns | `make clock-report` |
| Clock skew, registers and macros, ss / tt / ff | 0.6 ns | 0.463 / 0.298 / 0.219 ns | `make clock-report` |
| Clock-pin slew at tt (sign-off) | 150 ps | 134.7 ps | `runs/signoff_clean.rst` |
| Port registers from the mean clock arrival, ss (sign-off) | 0.5 ns | 0.289 ns | `runs/signoff_clean.rst` |
| SRAM address and control pin transition | 0.10 ns | 0.090 ns at ss | `make clock-report` |
| Slew and capacitance (sign-off) | Liberty, 1.5 ns | **one net over** (4.08 ns, 224 fF), pending | `runs/signoff_clean.rst` |
| Throughput into the window | at least 1000 pixels per 1000 clocks | 1000 | bench `test=workload` |
| Bin latency beyond two line times | at most 19 clocks | 15 | bench, every binning run |
| Cells (planned 37,000, ceiling 74,000) | `KERNEL_W` nearest 37,000 | 33,632 after synthesis at `KERNEL_W` = 5 | `runs/kernel_width.rst` |
| Outline | 1.6:1, 45% utilization | 3,049.8 x 1,906.7 um, 45.0% at the start, 47.3% routed | `make check-floorplan` |
| Pin sides | west, east, south | as required | `make check-floorplan` |
| Signal routing layers | met1 to met4 | met1 to met4, no overflow, 0 router violations | `runs/signoff_clean.rst` |
| Static IR drop per rail, fed at the met5 strap ends | 1% (the block's half of 2%) | 0.225% VDD, 0.223% VSS (estimate) | `runs/signoff_clean.rst` |
| DRC and LVS | clean | 0 markers, LVS clean | `runs/signoff_clean.rst` |
| Scan | 8 chains, full scan | 8 chains, the longest 622 flops, shift simulated | `make scan-shift` |
| Control outputs after reset, four-state | never unknown | none unknown in RTL and netlist | `make four-state` |

The IR drop and every path through an SRAM rest on the SRAM's typical-only
Liberty and 8 mW per macro, so they are estimates. Coverage (100% of lines,
99.5% of branches) and mutants (29 of 30, 19 of 20) are judged in CI and in
the same sign-off run. The two surviving mutants are proved equal to the
original by `make mutant-proof` (`runs/mutants.rst`).

## Status

Closed: the specification, the reference model, the RTL at full size (frozen;
see the specification), the testbench with its eleven runs, the constraints
of the three modes, synthesis, floorplan, power grid, scan, placement, the
clock tree, routing with two ECO rounds, GDS and the hand-off views. In the
clean run, equivalence, the RTL match, gate-level simulation, crossings,
clocks, antenna, power grid, IR drop, DRC and LVS pass.

Open, each in `signoff/pending`: removal in the scan modes at the reset
synchronizer's flops, which `rst_n` reaches through one buffer while the
scan clock arrives 2.8 ns after the tester's edge, so that branch needs a
delay cell; and one net whose `clkbuf_1` the ECO's repair chose before the
net had parasitics. The functional ECO revision has not been started.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `ipp` |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the generator of the cases |
| `tests/` | the model's own tests and the generated cases (`tests/cases/`) |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`) |
| `flow/` | the Tcl flow: `lib/` for the shared procedures, `ipp/` for the block |
| `scripts/` | the project's own checks and the flow's scripts in Python |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | the interface, the specification, the floorplan, the integration guide and the design review |
| `runs/` | the table of runs, their records and the layout picture |

## Building and testing

The project needs the installed EDA tools (Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Magic, Netgen), the
sky130A PDK with its SRAM macros under `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off. `build/` holds every result and is
not part of the repository.

The test command is

    make ci

It runs the testbench, mutants and coverage on the RTL through `signoff`,
the model's own tests, the flow through global placement with its gate in
every mode, the early sign-off on that database, and the project's floorplan,
scan shift and four-state checks, each also shown to fail on a bad input. It
takes about 11 minutes on 8 cores.

`make final` builds the routed database and GDS from the RTL, `make views`
the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per
mode) in `build/ipp/handoff`, which `make check-views` reads back, and
`make signoff` rebuilds everything and runs the whole sign-off with the
project's own checks. Each stage is rebuilt only when the content of its
inputs changes. The stages of the clean run add up to about two and a
half hours on 8 threads, most of it in detailed routing, which the ECO stage
repeats in each of its two rounds when the incremental route stops.
