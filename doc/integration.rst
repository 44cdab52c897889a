Tegu-IPP integration
====================

The chip places the block ``ipp`` twice, once for each focal-plane output.
Each copy is a hard macro of 3,049.80 by 1,906.72 um in sky130hd. Its signal
pins lie on the west, east and south edges, its signal wiring stays on met1
to met4, and its supply comes in on met5 straps that your grid feeds at the
west and east edges. This guide tells you how to place and connect it. What
the ports do is given in the interface document (Tegu-IPP interface), and
how the block is built in the specification (Tegu-IPP specification).

Unless another run is named, the figures come from ``make signoff`` in a
clean checkout at commit b5165d4, the run of release 1.1, which built both
revisions, as recorded in the run record Sign-off from a clean checkout
(``runs/signoff_clean.rst``). Pin positions and Liberty figures come from
``make views``, ``make eco1-views`` and ``make check-views`` at the same
commit on the final databases of that run.

Placement
---------

The abstract (``ipp.lef``) has obstructions on met1 to met5 from the south
edge up to 9.0 um below the north edge, above the last met5 strap, so your
router must not cross the block on any metal. The met5 straps are the
block's supply pins and are placed at fixed heights above the block's origin
(see Power), so your met5 grid has to line up with them in whichever
orientation you place each copy.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um from the block's origin)
   * - West
     - ``scan_clk``, ``clk``
     - met3
     - y = 952.34 and 954.38, beside the clock multiplexer
   * - West
     - ``s_axis_tdata[15:0]``, ``s_axis_tlast``, ``s_axis_tuser``,
       ``s_axis_tvalid``, ``rst_n``
     - met3
     - y = 974.78 to 1,013.54
   * - East
     - ``m_axis_tdata[15:0]``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``m_axis_tvalid``
     - met3
     - y = 933.98 to 970.70
   * - South
     - ``scan_in[7:0]``, ``test_mode``, ``scan_en``, ``scan_out[7:0]``
     - met2
     - x = 1,492.01 to 1,535.71, between ``u_col_gain`` and ``u_lb2``

Each port has a buffer inside the block. The block was closed with each
input driven by a ``sky130_fd_sc_hd__buf_4`` and each output loaded with
30 fF.

Timing budgets
--------------

The budgets are the time that the block leaves to the logic and wires
outside it. They count from the clock edge at the mean arrival of the
block's registers and are the same at all corners, apart from the
adjustment for the neighbours' clock trees described under Clocks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Outside the block, latest
     - Outside the block, earliest
   * - ``s_axis_*`` (from the detector interface)
     - ``func``
     - 5.4 ns after the edge
     - 0.0 ns
   * - ``m_axis_*`` (to the compressor)
     - ``func``
     - 4.8 ns before the next edge
     - 0.0 ns
   * - ``scan_clk``, ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``func`` (idle)
     - 5.4 ns in, 4.8 ns out
     - 0.0 ns
   * - ``rst_n``
     - ``func``
     - 5.4 ns after the edge, and at most 12.0 ns to the reset synchronizer
     - no hold check
   * - every port, ``rst_n`` included
     - ``shift``, ``capture``
     - 8.0 ns in and out, on the 40.0 ns scan clock
     - 0.0 ns

Clocks
------

``clk`` is the pixel clock of 12.0 ns (83.3 MHz), and ``scan_clk`` is the
scan clock of 40.0 ns, asynchronous to ``clk``. Both enter at the middle of
the west edge and meet at the block's clock multiplexer, where ``test_mode``
selects one of them. The block's tree reaches each register and macro clock
pin through seven cells.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, latest (ns)
     - Mean arrival at the registers (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 2.971
     - 2.662
     - 0.430
   * - tt_025C_1v80
     - 1.671
     - 1.490
     - 0.273
   * - ff_n40C_1v95
     - 1.134
     - 1.002
     - 0.198

The latest insertion and the skew come from the project's clock report,
over the 4,979 clock pins of the registers and the macros with the 5% late
derate. The mean arrival is the one that the functional constraints measure
and count the port budgets from: over the register clock pins alone, each
taken midway between its early and late arrival. The clock report's own
mean over registers and macros is later (2.794 ns at ss), because it takes
the late arrival and includes the macros.

Both neighbours balance their trees to 3.5 ns at ss, and the stream budgets
assume it. Their insertion is taken as 3.5 ns at ss, 2.45 ns at tt and
1.925 ns at ff, because their trees are built of cell stages like this one.
The block's mean arrival is earlier, so its functional constraints take the
difference out of its budgets. An input may then arrive 5.4 + 0.85 = 6.25 ns
after the block's edge at ss, and an output must hold for 0.92 ns after the
block's edge at ff, since the compressor's edge comes that much later. The
block met both.

For this to hold, you must bring ``clk`` to the clock pins of both copies and
of both neighbours with the same delay from the chip's clock source. Do not
add delay in front of the block's ``clk`` to match the neighbours, because
the constraints have already counted the difference. If a neighbour's tree
comes out at other than 3.5 ns, time the stream interfaces again at the top
with the hand-off Liberty.

Reset
-----

``rst_n`` is active low and is asserted asynchronously. It must stay low for
at least two periods of ``clk``, and ``clk`` must run during that time. The
output stream is idle (``m_axis_tvalid`` low) from the clock in which
``rst_n`` falls. The release passes the block's two-flop synchronizer, and
the interface document (Reset) gives the edge at which the first word is
taken. A release shortly after an edge may still count that edge, within a
window that follows from the layout. Counted from the edge at the block's
pins, with the 5% derates, the clock reaches the synchronizer's first flop
and ``rst_n`` reaches its reset pin as follows. The recovery time is
negative, so a release that reaches the flop shortly after its clock still
counts.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock at the flop (ns)
     - ``rst_n`` at the flop (ns)
     - Recovery / removal (ns)
     - Window after the edge (ns)
   * - ss_100C_1v60
     - 2.577 to 2.851
     - 1.500 to 1.658
     - -0.370 / 0.703
     - 1.29 to 2.06
   * - tt_025C_1v80
     - 1.418 to 1.568
     - 0.795 to 0.878
     - -0.182 / 0.349
     - 0.72 to 1.12
   * - ff_n40C_1v95
     - 0.946 to 1.046
     - 0.543 to 0.600
     - -0.103 / 0.213
     - 0.45 to 0.72

A release before the window counts the edge, and one after it does not. The
interface's bound of 2.1 ns covers every corner. The figures come from
OpenSTA on the base revision's final database and parasitics, rebuilt from
the sources of the release run (``runs/reset_release.rst``).

Test mode and scan
------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - ``clk``
     - 0
     - 0
   * - ``shift``
     - ``scan_clk``
     - 1
     - 1
   * - ``capture``
     - ``scan_clk``
     - 1
     - 0

``test_mode`` must only change while both clocks are stopped. It selects
``scan_clk``, takes ``rst_n`` past the reset synchronizer straight to every
flop, and deselects the eight SRAMs, whose wrappers then load their capture
registers from their write data registers. The memories themselves are not
tested through the chains.

The block holds eight chains, from ``scan_in[i]`` to ``scan_out[i]``, over
its 4,971 flops. Seven chains hold 622 flops and the last 617, so a load
takes 622 cycles of ``scan_clk`` (24.9 us at 40 ns).

Note that ``scan_out`` is not constant in functional mode. Each
``scan_out[i]`` is driven by a ``buf_4`` from the last flop of its chain, so
it follows that flop's functional state while the block runs. Keep
``test_mode`` and ``scan_en`` low in functional operation, and drive
``scan_in`` to a fixed level.

In both scan modes the 0.0 ns hold budget of ``rst_n``, like that of every
other input, counts from the mean clock arrival at the registers, which is
2.815 ns after the ``scan_clk`` edge at the block's pin at ss and 1.051 ns
at ff. Your test program must therefore hold ``rst_n`` after the
``scan_clk`` edge at the block's pin until that arrival, as the 0.0 ns
budget asks of every input, for example by changing it on the falling edge
of ``scan_clk``. Removal then holds by 0.316 ns at ss and 0.135 ns at ff
over every flop. The scan models' input hold of ``rst_n`` is shorter and is
not the figure to program.

Power
-----

The met5 straps run east to west across the whole block at one pitch and
phase. A strap lies every 13.6 um, ``VDD`` and ``VSS`` in turn, so each net
has one strap in every 27.2 um. A ``VDD`` strap lies on the block's
horizontal centre line, 953.36 um above its origin, and strap n lies at
953.36 + 13.6 n um, ``VDD`` for even n and ``VSS`` for odd n. The straps
are 4.8 um wide over the two macro rows and 1.6 um over the band between
them, because each macro row draws 32 mW from its four SRAMs. The pins of
the abstract are these straps with their ends at the west and east edges.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps over the south row (centre y, um)
     - Straps over the band (centre y, um)
     - Straps over the north row (centre y, um)
   * - ``VDD``
     - 15, from 28.56 to 409.36
     - 39, from 436.56 to 1,470.16
     - 15, from 1,497.36 to 1,878.16
   * - ``VSS``
     - 16, from 14.96 to 422.96
     - 38, from 450.16 to 1,456.56
     - 16, from 1,483.76 to 1,891.76

Because the pattern is symmetric about the centre line, a copy mirrored
about x (MX or R180) has every strap of each net where an unmirrored copy
has one of the same net, and mirroring about y (MY) moves no strap. One grid
at 27.2 um therefore meets both copies in any of the four orientations,
provided that each copy's centre line lies on one of your ``VDD`` straps,
which puts the two centre lines a whole number of pitches apart. Match the
strap widths of the table where your straps join the block's ends.

Your met5 grid must meet every strap at both its west and its east end. The
block's IR analysis is fed at those points, 138 for ``VDD`` and 140 for
``VSS``, and nowhere else, so a strap that you feed at one end only, or not
at all, voids the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Static IR drop on ``VDD``
     - 1% (the block's half of the chip's 2%)
     - 0.209% (3.76 mV)
   * - Static IR drop on ``VSS``
     - 1%
     - 0.214% (3.85 mV)
   * - Power on the workload (``test=workload``, ``func``, tt, 12.0 ns)
     - none
     - 121.6 mW, of which 82.6 mW in the SRAMs and 13.1 mW in the clock

At 1.8 V the workload draws about 68 mA per copy.

What rests on the SRAM model
----------------------------

The SRAM macro has a Liberty at tt (1.8 V, 25 C) only. The block is timed at
ss and ff with that view, its delays scaled by the ratio that the kit's own
cells show on this block's clock tree between the corner and tt (2.968 and
1.129 ns of latest insertion at ss and ff over 1.671 ns at tt, release 1.0's
run: 1.78 and 0.68) and then derated by 10% each way. The scale only ever
widens the 10%, so the macro's late derate is 1.958 at ss and 1.10 at tt and
ff, and its early derate 0.612 at ff and 0.90 at ss and tt. Its setup and
hold values are taken as the view gives them. Every path through an SRAM is
therefore an estimate at those corners. ``make sram-timing`` gives each
group's slack and the derate or macro value at which it would fail, the
tightest being the data pins' hold at ff, which holds by 0.167 ns and would
fail if the macro needed 0.111 ns of hold there (``runs/signoff_clean.rst``). The power above,
and the IR drop with each SRAM taken at 8 mW, rest on the same view. The
drivers of the SRAM address and control pins were repaired to 0.10 ns of
transition instead of the 0.04 ns that the Liberty asks, which no kit cell
meets. The stream ports are registered at the block's edge, so no arc of the
hand-off Liberty passes through an SRAM.

Hand-off views
--------------

``make views`` writes the views of one revision into ``$(BUILD)/handoff``
from its final database, and ``make check-views`` reads them back.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ipp.gds``
     - the layout, with the cells and the SRAM macros
   * - ``ipp.lef``
     - outline, signal pins, ``VDD`` and ``VSS`` pins with their met5 straps,
       obstructions on met1 to met5 up to 9.0 um below the north edge
   * - ``ipp.v``
     - the final netlist, without fill and taps
   * - ``ipp_ss.lib``, ``ipp_tt.lib``, ``ipp_ff.lib``
     - timing model of the functional mode at each corner
   * - ``ipp_shift_ss.lib``, ``ipp_shift_tt.lib``, ``ipp_shift_ff.lib``
     - timing model of the scan shift mode at each corner
   * - ``ipp_capture_ss.lib``, ``ipp_capture_tt.lib``, ``ipp_capture_ff.lib``
     - timing model of the scan capture mode at each corner
   * - ``ipp_ss.spef``, ``ipp_tt.spef``, ``ipp_ff.spef``
     - parasitics extracted with the maximum, nominal and minimum rules
   * - ``ipp_func.sdc``, ``ipp_shift.sdc``, ``ipp_capture.sdc``
     - the constraints of each mode on ports and clocks alone, with every
       value resolved on the routed block

Each Liberty file was written in an OpenROAD session with only its corner
loaded, from its mode's constraints without the port driving cell,
because the chip adds its drivers. The block's insertion delay is in the
clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path``, so you must
propagate the clocks at the top. With an ideal clock, OpenSTA takes that
insertion out of the clock to output arcs, and in a session with several
corners it took the insertion of all corners from the first model read.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock insertion (ns)
     - Input setup (ns)
     - Input hold (ns)
     - Clock to output (ns)
   * - ss
     - 2.38 to 2.94
     - -0.698 to -0.294
     - 1.133 to 1.290
     - 7.530 to 8.377
   * - tt
     - 1.31 to 1.69
     - -0.520 to -0.288
     - 0.676 to 0.770
     - 4.028 to 4.414
   * - ff
     - 0.88 to 1.12
     - -0.379 to -0.232
     - 0.448 to 0.502
     - 2.689 to 2.934

The input checks and the clock to output delays count from the edge at the
block's ``clk`` pin, with the block's insertion included. The scan-mode
models count from the edge at ``scan_clk`` in the same way. In shift they
time ``scan_in``, ``rst_n`` and ``scan_out``, and in capture the stream
ports, ``rst_n``, ``scan_en`` and ``scan_out``. ``scan_en`` is timed in
capture, whose SDC leaves it free, and held high in shift. The figures below
come from ``make views`` and ``make check-views`` on the base's final
database of the run named above.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Input setup (ns)
     - Input hold (ns)
     - Clock to output (ns)
   * - ``shift``
     - ss / tt / ff
     - -1.351 to 0.416 / -0.799 to 0.310 / -0.575 to 0.209
     - 1.111 to 2.088 / 0.625 to 1.111 / 0.427 to 0.731
     - 4.187 to 5.702 / 2.286 to 3.076 / 1.520 to 2.015
   * - ``capture``
     - ss / tt / ff
     - -0.855 to 9.643 / -0.603 to 5.318 / -0.432 to 3.461
     - 1.291 to 2.088 / 0.758 to 1.111 / 0.501 to 0.731
     - 4.187 to 8.535 / 2.286 to 4.497 / 1.520 to 2.987

The largest input setup of the capture model, 9.6 ns at ss, is
``scan_en``'s. Its tree reaches 5,360 scan and test enable pins through up
to nine buffer stages, so your tester must settle ``scan_en`` that long
before the capture edge at the block's ``scan_clk`` pin, which the 8.0 ns
budget on the 40 ns scan clock leaves room for.

The SDC files name only ports and clocks, so you can read them with the
netlist and the kit's Liberty alone. The budgets under Timing budgets count
from the mean clock arrival at the block's registers, so each file sets its
port delays at the clock port with that insertion added to an input budget
and taken from an output budget. The ``-max`` values assume the insertion
at ss and the ``-min`` values the insertion at ff, so you check setup with
them at ss and hold at ff. At tt or ss the ``-min`` values show hold
failures that the block does not have, because its insertion there is
larger. Each file states both insertions as
``block_insertion_ss`` and ``block_insertion_ff`` and gives the budget above
every delay.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Insertion at ss, base / eco1 (ns)
     - Insertion at ff, base / eco1 (ns)
   * - ``func``
     - ``clk``
     - 2.660 / 2.673
     - 0.999 / 1.002
   * - ``shift``, ``capture``
     - ``scan_clk``
     - 2.815 / 2.828
     - 1.051 / 1.054

The port driving cell (``buf_4``) appears as the input transition that it
gives each port, rounded up to 10 ps at ss and down at ff, without its
delay. Two constraints of the block are left out and noted at the end of
each file. The case analysis on the SRAMs' port 1 clock is not needed,
because the netlist ties those pins low, but ``check_setup`` lists the eight
pins as unclocked. The SRAM cell delays carry the derates of the section
What rests on the SRAM model in the block's sign-off (1.958 late with setup
at ss, 0.612 early with hold at ff), each file's note gives the values, and
you must apply the same derates in your constraints.

For the base revision you run

::

    make views
    make check-views

and for the ECO revision you run

::

    make eco1-views
    make check-views BUILD=build/ipp_eco1 HANDOFF_STAGE=6_eco1_timing

A final database under another name than ``6_final`` gets its SPEF and GDS
from the same targets. ``make check-views`` reads the LEF in OpenROAD, each
Liberty in an OpenSTA session of its own with ff faster than tt and tt
faster than ss in every mode, and each SDC in plain OpenSTA with ``ipp.v``
and the kit's Liberty. The SDC check fails on ``source``,
``-reference_pin``, an object that OpenSTA can't find, or a ``check_setup``
warning other than the tied SRAM clocks. ``make check-views-bad`` shows the
check failing on a LEF without ``VDD``, on a fast Liberty that carries the
slow corner's delays and on an SDC with a ``-reference_pin`` line.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Build folder
     - Function
   * - base
     - ``build/ipp``
     - as given in the interface document
   * - eco1
     - ``build/ipp_eco1``
     - replaces the two pixels of a line-buffer word with an uncorrectable
       error by the same columns of the neighbouring buffer, and passes them
       flagged as in the base revision when no neighbour is usable

The ECO revision keeps the base revision's pins, outline and power grid, so
both copies fit the same place in your floorplan and take the same met5
grid. Its netlist, GDS, SPEF and Liberty differ, and you must take all of
them from the same revision. Its clock tree is the base revision's, and
its timing figures differ from those above only in the line buffer's
paths, as the table shows.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1
   * - Worst setup, ``func``, ss / tt / ff (ns)
     - +0.296 / +3.741 / +4.417
     - +0.218 / +3.722 / +4.417
   * - Worst hold, ``func``, ss / tt / ff (ns)
     - +0.468 / +0.164 / +0.072
     - +0.468 / +0.166 / +0.074
   * - Liberty clock to output, ss / tt / ff (ns)
     - 7.530 to 8.377 / 4.028 to 4.414 / 2.689 to 2.934
     - 7.575 to 8.423 / 4.051 to 4.437 / 2.703 to 2.948
   * - Static IR drop, ``VDD`` / ``VSS``
     - 0.209% / 0.214%
     - 0.213% / 0.218%
   * - Power on the workload (estimate)
     - 121.6 mW
     - 122.4 mW

The eco1 figures come from the eco1 part of the same run, built on that
run's base database (``runs/eco1.rst``), and from ``make eco1-views`` and
``make check-views`` on its final database.
