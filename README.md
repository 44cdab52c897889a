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

This is release 1.1, built by one `make signoff THREADS=8` in a fresh clone
at commit b5165d4 with an empty `build/`, which rebuilt the base revision and
the ECO revision eco1 from the sources. That run gave:

    SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_eco1: 31 passed; not applicable: rebuilt, levels, faults

and every own check of both revisions passed, eco1's instance count among
them (288 changed instances against 300). The release bars on the same
build gave the same two verdicts. Both revisions are signed off.

Two earlier runs of release 1.1 are kept as history in
`runs/signoff_clean.rst`. The run at commit a1b5040 built the same databases,
byte for byte, but eco1 was open on its record there, because
`runs/signoff.csv` still held an earlier eco1's figures. The run at commit
9ea6b80 built the same base revision but an eco1 of 967 changed instances.

## Targets and results

Every figure below comes from that run at commit b5165d4
(`runs/signoff_clean.rst`), where the figures of the earlier runs and of
release 1.0 also stand.

| Target | Limit | Base revision | eco1 | Run |
| --- | --- | --- | --- | --- |
| Pixel clock setup, func, ss_100C_1v60, 5% OCV, 0.36 ns uncertainty | 12.0 ns | WNS +0.296 ns | +0.218 ns | `runs/signoff_clean.rst` |
| Setup, func, tt / ff | 12.0 ns | +3.741 / +4.417 ns | +3.722 / +4.417 ns | `runs/signoff_clean.rst` |
| Hold, func, ss / tt / ff, 0.05 ns uncertainty | 0 ns | +0.468 / +0.164 / +0.072 ns | +0.468 / +0.166 / +0.074 ns | `runs/signoff_clean.rst` |
| Setup and recovery in shift / capture, ss | 0 ns | +25.591 / +18.291 ns | +25.557 / +18.268 ns | `runs/signoff_clean.rst` |
| Hold and removal in shift and capture, ss / ff | 0 ns | +0.316 / +0.072 ns | +0.324 / +0.074 ns | `runs/signoff_clean.rst` |
| `scan_en` to 5,360 scan and test enables, capture, setup / hold at ss and ff | 8.0 ns tester budget | +18.245 / +0.709 ns, +26.824 / +0.170 ns | in sign-off's capture figures | `make scan-enable-timing` |
| SRAM reads at ss (derate 1.958), data-pin hold at ff | 0 ns | +2.843 ns (fails at derate 8.3), +0.167 ns | not run | `make sram-timing` |
| Substitution paths (gather registers), setup at ss / hold at ff | 2 ns kept at ss | +4.344 / +0.285 ns | +0.220 / +0.325 ns | `make eco1-timing` |
| Clock insertion delay, registers and macros, ss | 3.5 ns | 2.971 ns | 3.009 ns (tree frozen) | `make clock-report` |
| Clock skew, registers and macros, ss / tt / ff | 0.6 ns | 0.430 / 0.273 / 0.198 ns | 0.441 / 0.272 / 0.200 ns | `make clock-report` |
| Clock-pin slew at tt (sign-off) | 150 ps | 141.6 ps | 141.6 ps | `runs/signoff_clean.rst` |
| Port registers from the mean clock arrival (sign-off) | 0.5 ns | 0.241 ns | 0.229 ns | `runs/signoff_clean.rst` |
| SRAM address and control pin transition | 0.10 ns | 0.076 ns at ss | 0.076 ns | `make clock-report` |
| Slew, capacitance and fanout (sign-off) | Liberty, 1.5 ns | pass | pass | `runs/signoff_clean.rst` |
| Antenna ratio (sign-off) | kit rules | pass | pass (23 diodes added) | `runs/eco1.rst` |
| Throughput into the window | at least 1000 pixels per 1000 clocks | 1000 | 1000 | bench `test=workload` |
| Bin latency beyond two line times, from the pixel on the input to the word on the output | at most 19 clocks | 16 | 16 | bench, every binning run (its `bin_latency_excess_clks`, 15, counts from the edge that takes the pixel to the edge that sends the word) |
| Cells (planned 37,000, ceiling 74,000) | `KERNEL_W` nearest 37,000 | 33,632 after synthesis at `KERNEL_W` = 5, 37,994 placed | | `runs/kernel_width.rst` |
| ECO size | at most 300 cells added or moved | | 288 instances changed (169 logic, 96 buffers, 23 diodes; sign-off's `eco1_cells`, which leaves the diodes out, reads 265) | `make eco1-cells`, `runs/eco1.rst` |
| Outline (die area goal) | 1.6:1, 45% utilization, at most 5,816,000 um2 | 3,049.8 x 1,906.7 um, 5,815,115 um2, 47.3% routed | frozen | `runs/signoff_clean.rst` |
| met5 supply straps | the chip's grid | 27.2 um pitch per net, one phase, symmetric about the centre line | frozen | `doc/integration.rst` |
| Pin sides | west, east, south | as required | frozen | `make check-floorplan` |
| Signal routing layers | met1 to met4 | met1 to met4, 0 routing violations | met1 to met4, 0 routing violations | `runs/signoff_clean.rst` |
| Static IR drop per rail, fed at the met5 strap ends | 1% (the block's half of 2%) | 0.209% VDD, 0.214% VSS (estimate) | 0.213% VDD, 0.218% VSS (estimate) | `runs/signoff_clean.rst` |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | `runs/signoff_clean.rst` |
| Scan | 8 chains, full scan | 8 chains, the longest 622 flops, shift simulated | 8 chains, shift simulated | `make scan-shift` |
| Control outputs after reset, four-state | never unknown | none unknown in RTL and netlist | none unknown in RTL and netlist | `make four-state` |

The IR drop and every path through an SRAM rest on the SRAM's typical-only
Liberty and 8 mW per macro, so they are estimates. The SRAM's delays take the
kit cells' corner ratio (1.78 at ss, 0.68 at ff against tt) and 10% each way,
and `make sram-timing` gives each SRAM path group's slack and the derate at
which it would fail. Coverage (100% of lines, 99.46% of branches) and
mutants (29 of 30, 19 of 20) are judged in CI and in the same sign-off run.
The two surviving mutants are proved equal to the original by
`make mutant-proof` (`runs/mutants.rst`).

## Releases

| Release | Commit of the run | Verdicts | Why a new release |
| --- | --- | --- | --- |
| 1.0 | 51ace74 | SIGNOFF PASS ipp and ipp_eco1, own checks passing (eco1 later counted at 793 changed instances) | first release of both revisions |
| 1.1 | b5165d4 | SIGNOFF PASS ipp and ipp_eco1 in the run and on the release bars, every own check passing | the findings below |

Release 1.0 stays buildable at its commit. The hand-off views of release 1.1
were built by `make views` and `make eco1-views` at commit b5165d4 on the
final databases of the release run, and read back by `make check-views` for
both revisions (GDS, LEF, netlist, SPEF at three corners, Liberty for each
mode at each corner, SDC for each mode).

## Changes since release 1.0

Release 1.1 answers the findings of reading 1.0 as a chip integrator would
(`doc/design_review.rst`, review of release 1.0):

| Change | Reason |
| --- | --- |
| met5 straps at one pitch and phase over the whole die, `VDD` on the centre line | the rows' separate offsets broke the pitch at each row edge, and a copy mirrored about x put `VDD` on `VSS` positions, so no chip grid could meet both copies |
| `scan_en` timed in the capture mode | both scan modes held it by case analysis, so its tree to 5,360 scan and test enables was never timed |
| SRAM derate scaled by the kit cells' corner ratios, and `make sram-timing` | the former 10% rested on another macro's views at 1.8 V and 25 C |
| scan-mode Liberty per corner, and hand-off SDCs in ports, clocks and numbers | the chip could not time the scan ports, and the SDCs counted from an internal clock pin |
| `make eco1-cells`, counting every changed instance by kind | sign-off's `eco1_cells` leaves out the antenna diodes, so 1.0 read 282 where eco1 changed 793 instances |
| eco1's far multiplexer inputs widened to `mux2_8`, and its long nets guided as a met3 trunk on the driver's row with a met4 drop at each far load | met2 and met3 runs at the far inputs met their driver only through met4, and their antenna diodes took eco1 to 793 changed instances in 1.0 and 967 in the first run of 1.1 |
| eco1's resize stage buffers every unchanged net that the new wires' coupling pushes over its slew or load limit | an `xor2_1` beside the new trunks reached 51 fF of the 46 fF allowed |
| eco1's gather registers traced from the macros, and the splice stops on a missing one | a fixed index formula would have spliced a wrongly named bus silently |
| the floorplan check's chain tracer steps over antenna diodes | a diode that eco1's route put on a `scan_in` net stopped the tracer |
| records renewed from this run, older figures marked with their run | figures of different runs disagreed |

## Open

- `scan_en` meets its budget by 18.2 ns at ss, but its tree is the chain of
  up to nine `buf_16` that placement's `repair_design` built for slew and
  load, and no repair in the flow times it.
- The SRAM derate rests on the kit cells' corner ratios measured on this
  block's clock tree, and the macro's setup and hold values are used as its
  typical view gives them. The data pins' hold at ff holds by 0.167 ns and
  would fail if the macro needed 0.111 ns of hold there.
- eco1's incremental route reroutes 225 nets that it was not asked to (11
  clock nets among them), which sign-off's `nets_rerouted` (662) counts.
  Its detailed route starts from 7,881 markers where the new wires meet the
  old ones and rips up nets in the marked regions, and 212 of the 225 lie
  within 50 um of a change, but which marker moved each net was not traced.
- The new wires' coupling onto unchanged nets is repaired only where a net
  breaks its slew or load limit. On the same frozen tree, eco1's insertion
  at ss reads 3.009 ns against the base's 2.971 ns, because two of eco1's
  long source nets run beside branch nets of the east clock column and add
  31 and 23 fF to them (`runs/eco1.rst`, Clock insertion on the frozen
  tree). The insertion and skew stay within their limits.

- No test exercises the release window of `rst_n` after an edge, because
  RTL simulation has no delays. The window is read from the layout
  (`runs/reset_release.rst`), and the model still treats a release less
  than 1 ns before an edge as uncertain.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `ipp` |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the generator of the cases |
| `tests/` | the model's own tests, the generated cases and the checks' bad inputs (`tests/cases/`) |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`) |
| `eco/` | the RTL patch of eco1 |
| `flow/` | the Tcl flow: `lib/` for the shared procedures, `ipp/` for the block and eco1 |
| `scripts/` | the project's own checks and the flow's scripts |
| `signoff/` | the sign-off configurations, their locked limits and the pending list |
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
the hand-off views (GDS, LEF, netlist, SPEF per corner, Liberty per mode and
corner, SDC per mode) in `build/ipp/handoff`, which `make check-views` reads
back, and `make eco1-views` the same for the ECO revision. `make signoff`
rebuilds both revisions and runs the whole sign-off of each with the
project's own checks (among them `make sram-timing`, `make
scan-enable-timing` and, for eco1, `make eco1-cells`). `make record` writes
the figures of both to `runs/signoff.csv` for the run that this README
quotes, and `make release` runs the release bars of both. Each stage is
rebuilt only when the content of its inputs changes. On 8 threads
`make signoff` took 2 hours 6 minutes for both revisions in the release run,
1 hour 23 minutes of it for the base revision.
