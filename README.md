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

The block is **not signed off**, and release 1.0 has not been made. The
last `make signoff` from a clean checkout, at commit 42d3d73, gives SIGNOFF
FAIL: every check passes but removal in the scan modes at the reset
synchronizer's two flops (pending), two nets over the antenna ratio after
the ECO stage (pending), the record check, which `make record` then
renewed, and the electrical check, only because two pending rows of the
earlier run had nothing left under them (the rows are removed). The ECO revision eco1 is built and simulated but its layout is not
closed. Each miss stands with its figure in `signoff/pending`.

## Targets and results

Figures come from `make signoff` in a fresh clone at commit 42d3d73
(`runs/signoff_clean.rst`), except where a run is named. The eco1 column
comes from the eco1 layout on the earlier base at commit b6a843e
(`runs/eco1.rst`).

| Target | Limit | Base revision | eco1 | Run |
| --- | --- | --- | --- | --- |
| Pixel clock setup, func, ss_100C_1v60, 5% OCV, 0.36 ns uncertainty | 12.0 ns | WNS +0.350 ns | **-0.415 ns** after the repair of its nets (-6.898 without) | `runs/signoff_clean.rst` |
| Hold, func, ff_n40C_1v95, 0.05 ns uncertainty | 0 ns | WNS +0.065 ns | passes | `runs/signoff_clean.rst` |
| Setup and recovery in shift and capture, ss (25 MHz scan clock) | 0 ns | +25.698 ns | passes | `runs/signoff_clean.rst` |
| Hold and removal in shift and capture, ss / ff | 0 ns | **-0.688 / -0.215 ns** at the reset synchronizer, pending | **-0.637 / -0.182 ns**, the same flops | `runs/reset_removal.rst` |
| Setup at the first placement | -0.60 ns or better | +0.474 ns | | `runs/runs.csv` |
| Clock insertion delay, registers and macros, ss | 3.5 ns | 3.003 ns | tree frozen | `make clock-report` |
| Clock skew, registers and macros, ss / tt / ff | 0.6 ns | 0.454 / 0.266 / 0.186 ns | tree frozen | `make clock-report` |
| Clock-pin slew at tt (sign-off) | 150 ps | 131.2 ps | passes | `runs/signoff_clean.rst` |
| Port registers from the mean clock arrival, ss (sign-off) | 0.5 ns | 0.173 ns | passes | `runs/signoff_clean.rst` |
| SRAM address and control pin transition | 0.10 ns | 0.076 ns at ss | | `make clock-report` |
| Slew and capacitance (sign-off) | Liberty, 1.5 ns | pass | pass on the ECO's nets (816 pins over without the repair) | `runs/eco_electrical.rst` |
| Antenna ratio (sign-off) | kit rules | **2 nets over** on met2, pending | pass | `runs/eco_route.rst` |
| Throughput into the window | at least 1000 pixels per 1000 clocks | 1000 | 1000 | bench `test=workload` |
| Bin latency beyond two line times | at most 19 clocks | 15 | 15 | bench, every binning run |
| Cells (planned 37,000, ceiling 74,000) | `KERNEL_W` nearest 37,000 | 33,632 after synthesis at `KERNEL_W` = 5 | **445 added** with the repair's buffers (187 without), 0 moved; at most 300 | `runs/kernel_width.rst` |
| Outline (die area goal) | 1.6:1, 45% utilization, at most 5,816,000 um2 | 3,049.8 x 1,906.7 um, 5,815,115 um2, 47.4% routed | frozen | `runs/signoff_clean.rst` |
| Pin sides | west, east, south | as required | frozen | `make check-floorplan` |
| Signal routing layers | met1 to met4 | met1 to met4, 0 routing violations | same | `runs/signoff_clean.rst` |
| Static IR drop per rail, fed at the met5 strap ends | 1% (the block's half of 2%) | 0.216% VDD, 0.217% VSS (estimate) | passes | `runs/signoff_clean.rst` |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | `runs/signoff_clean.rst` |
| Scan | 8 chains, full scan | 8 chains, the longest 622 flops, shift simulated | 8 chains shift; the floorplan check, made for a placed database, misreads the filled one | `make scan-shift` |
| Control outputs after reset, four-state | never unknown | none unknown in RTL and netlist | | `make four-state` |

The IR drop and every path through an SRAM rest on the SRAM's typical-only
Liberty and 8 mW per macro, so they are estimates. Coverage (100% of lines,
99.46% of branches) and mutants (29 of 30, 19 of 20) are judged in CI and in
the same sign-off run. The two surviving mutants are proved equal to the
original by `make mutant-proof` (`runs/mutants.rst`).

## Status

Closed: the specification, the reference model, the RTL at full size (frozen;
see the specification), the testbench with its eleven runs, the constraints
of the three modes, synthesis, floorplan, power grid, scan, placement at a
target density of 0.45 (`runs/congestion.rst`), the clock tree, routing with
two ECO rounds, GDS and the hand-off views. In the clean run, equivalence,
the RTL match, gate-level simulation, crossings, clocks, slew and load,
power grid, IR drop, DRC and LVS pass.

Open in the base revision: removal in the scan modes at the synchronizer,
whose delay cell the clock tree stage's repair removed (from commit 38f4462
it is dont_touch, not yet through a whole run), and two antenna nets left
by the ECO stage's last routes.

The ECO revision eco1 replaces the two pixels of a line-buffer word with an
uncorrectable error by the same columns of the neighbouring buffer. Its
patch (`eco/`), model, twelve bench runs (with soft errors in the
testbench's SRAM model), the layout script that splices 187 cells at the
gather registers (`flow/ipp/eco1.tcl`), its sign-off configuration and its
make targets are in place. Its equivalence with the patched netlist and the
frozen check pass. The repair of its own nets leaves setup 0.415 ns short at
ss and takes it to 445 cells, over the 300 allowed, and it has not been built
on the base of commit 42d3d73.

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
project's own checks, and `make record` writes its figures to
`runs/signoff.csv` for the run that this README quotes. `make eco1-layout`
and `make signoff-eco1` build and sign off the ECO revision on the base's
final database. Each stage is rebuilt only when the content of its inputs
changes. The clean run at 42d3d73 took 3 hours 39 minutes on 8 threads, 2
hours 47 minutes of it in the two ECO rounds (`runs/signoff_clean.rst`).
