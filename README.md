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

Both revisions are signed off, and this is release 1.0 at commit
51ace74. `make signoff` in a fresh clone at that commit, with an empty
`build/`, rebuilt the base revision and the ECO revision eco1 from the
sources and gave SIGNOFF PASS for both, with the project's own checks
passing on each. `signoff run --release` then passed for both on that
build. `signoff/pending` is empty.

    SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_eco1: 31 passed; not applicable: rebuilt, levels, faults

## Targets and results

Every figure below comes from that run at commit 51ace74
(`runs/signoff_clean.rst`), whose base and eco1 figures equal those of
the earlier runs to the last digit.

| Target | Limit | Base revision | eco1 | Run |
| --- | --- | --- | --- | --- |
| Pixel clock setup, func, ss_100C_1v60, 5% OCV, 0.36 ns uncertainty | 12.0 ns | WNS +0.366 ns | +0.157 ns | `runs/signoff_clean.rst` |
| Setup, func, tt / ff | 12.0 ns | +3.487 / +4.191 ns | +3.487 / +4.191 ns | `runs/signoff_clean.rst` |
| Hold, func, ss / tt / ff, 0.05 ns uncertainty | 0 ns | +0.396 / +0.187 / +0.092 ns | +0.434 / +0.188 / +0.092 ns | `runs/signoff_clean.rst` |
| Setup and recovery in shift and capture, ss | 0 ns | +25.660 ns | +25.665 ns | `runs/signoff_clean.rst` |
| Hold and removal in shift and capture, ss / ff | 0 ns | +0.368 / +0.092 ns | +0.371 / +0.092 ns | `runs/reset_removal.rst` |
| Substitution paths (gather registers), setup at ss / hold at ff | 2 ns kept at ss | +3.489 / +0.286 ns | +0.157 / +0.341 ns | `make eco1-timing` |
| Clock insertion delay, registers and macros, ss | 3.5 ns | 2.968 ns | tree frozen | `make clock-report` |
| Clock skew, registers and macros, ss / tt / ff | 0.6 ns | 0.440 / 0.277 / 0.191 ns | tree frozen | `make clock-report` |
| Clock-pin slew at tt (sign-off) | 150 ps | 136.6 ps | 136.6 ps | `runs/signoff_clean.rst` |
| Port registers from the mean clock arrival, ss (sign-off) | 0.5 ns | 0.095 ns | 0.100 ns | `runs/signoff_clean.rst` |
| SRAM address and control pin transition | 0.10 ns | 0.076 ns at ss | unchanged | `make clock-report` |
| Slew, capacitance and fanout (sign-off) | Liberty, 1.5 ns | pass | pass | `runs/signoff_clean.rst` |
| Antenna ratio (sign-off) | kit rules | pass | pass (511 diodes added) | `runs/eco1.rst` |
| Throughput into the window | at least 1000 pixels per 1000 clocks | 1000 | 1000 | bench `test=workload` |
| Bin latency beyond two line times | at most 19 clocks | 15 | 15 | bench, every binning run |
| Cells (planned 37,000, ceiling 74,000) | `KERNEL_W` nearest 37,000 | 33,632 after synthesis at `KERNEL_W` = 5, 38,072 placed | 282 added, 0 moved, 0 removed (at most 300 added or moved) | `runs/kernel_width.rst` |
| Outline (die area goal) | 1.6:1, 45% utilization, at most 5,816,000 um2 | 3,049.8 x 1,906.7 um, 5,815,115 um2, 47.3% routed | frozen | `runs/signoff_clean.rst` |
| Pin sides | west, east, south | as required | frozen | `make check-floorplan` |
| Signal routing layers | met1 to met4 | met1 to met4, 0 routing violations | met1 to met4, 0 routing violations | `runs/signoff_clean.rst` |
| Static IR drop per rail, fed at the met5 strap ends | 1% (the block's half of 2%) | 0.216% VDD, 0.217% VSS (estimate) | 0.219% VDD, 0.220% VSS (estimate) | `runs/signoff_clean.rst` |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | `runs/signoff_clean.rst` |
| Scan | 8 chains, full scan | 8 chains, the longest 622 flops, shift simulated | 8 chains, shift simulated | `make scan-shift` |
| Control outputs after reset, four-state | never unknown | none unknown in RTL and netlist | none unknown in RTL and netlist | `make four-state` |

The IR drop and every path through an SRAM rest on the SRAM's typical-only
Liberty and 8 mW per macro, so they are estimates. Coverage (100% of lines,
99.46% of branches) and mutants (29 of 30, 19 of 20) are judged in CI and in
the same sign-off run. The two surviving mutants are proved equal to the
original by `make mutant-proof` (`runs/mutants.rst`).

## Status

Closed in both revisions: the specification, the reference model, the RTL
at full size (frozen; eco1 is a patch in `eco/`), the testbench with its
eleven runs and eco1's twelve, the constraints of the three modes,
synthesis, floorplan, power grid, scan, placement at a target density of
0.45 (`runs/congestion.rst`), the clock tree, routing with two ECO rounds,
GDS and the hand-off views (`doc/integration.rst`). Every sign-off check
passes, with the lock, and the project's own checks (clock report,
floorplan and pins, scan shift through all eight chains, four-state) pass
on both revisions.

The ECO revision eco1 replaces the two pixels of a line-buffer word with an
uncorrectable error by the same columns of the neighbouring buffer. It adds
282 cells (169 for the substitution, 85 source buffers at the gather
registers and 28 repair buffers) and 511 antenna diodes, and moves and
removes none, so the goal of at most 300 cells added or moved reads 282.
It adds no flop, so no clock leaf or scan chain changes. Equivalence with
the patched netlist and the frozen placement, clock tree, pins, outline,
ports and met5 grid pass (`runs/eco1.rst`).

The hand-off views of both revisions were built by `make views` and
`make eco1-views` on the final databases of the run at 51ace74 and read
back by `make check-views` (LEF, and Liberty at each corner).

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
`make eco1-views` the same for the ECO revision. `make signoff` rebuilds
both revisions and runs the whole sign-off of each with the project's own
checks, `make record` writes the figures of both to `runs/signoff.csv` for
the run that this README quotes, and `make release` runs the release bars
of both. Each stage is rebuilt only when the content of its inputs changes.
On 8 threads `make signoff` takes 2 hours 31 minutes for both
revisions, 1 hour 32 minutes of it for the base revision
(`runs/signoff_clean.rst`).
