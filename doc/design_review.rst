Design review
=============

The plan of the block was reviewed against the requirements before design
work began, and a second set of cases was worked through the plan later. The
clock tree, which replaced the planned one after the first routed run, was
reviewed on its own. Each
row gives the failing case, its severity, the fix now in the specification
and the run that covers it. Bench runs are named as the testbench prints them
(``test=NAME``), and flow runs by their record under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - W = 16, lines back to back: the window advanced on its own for two
       columns after each line, in the clocks of the next line's first
       pixels, so pixels were lost or each line took W + 2 clocks (889
       pixels per 1000 clocks)
     - high
     - The window advances at most once a clock, on its own only in a clock
       without a pixel, and the next line's first columns pay the owed
       advances.
     - ``test=workload`` (W = 16 and W = 1024, both figures within their
       goals)
   * - R2
     - First frame after power-up: never-written line-buffer words decode as
       about 1,000 corrected and 990 uncorrectable errors
     - high
     - A line-buffer word is decoded, counted and flagged only when its row
       lies in the frame, and a table word only while the table is enabled.
     - ``test=memories`` (first frame after reset, and a W = 1024 frame
       after a W = 16 frame, with clean trailers); mutant runs start the
       memories at all ones, and gate simulation from random contents
   * - R3
     - A table packet ending one clock before the start of frame races the
       first table reads
     - high
     - The last word of a packet must come at least 16 clocks before the
       start of frame. A later start of frame drops the frame and counts it.
     - ``test=gaps`` (packets ending 16 and 15 clocks before the start of
       frame)
   * - R4
     - No cell meets the SRAM's 0.04 ns transition limit at its address
       pins, and repair stops
     - high
     - 0.10 ns in the SDC, the pins under ``[[timing.macro_pin]]``, a
       run-time Liberty copy without the limit, ``wmask0`` tied high, the
       drivers registered in the memory wrapper next to the pins
     - ``runs/place.rst`` (repair clean on the SRAM pins) and
       ``make clock-report`` (0.097 ns at ss on the routed block)
   * - R5
     - An uncorrectable word replaced at the window input but written
       flagged into the next buffer, and neighbour words outside the frame
     - medium
     - The gather stage feeds both the window and the write-back, with each
       word's uncorrectable and row-in-frame bits registered beside it. The
       neighbour order is fixed in the specification (ECO provision).
     - ``test=memories`` for the base revision. In eco1,
       ``test=eco_double,revision=eco1`` (double errors in each buffer at
       the frame top and mid-frame, one buffer hit twice in a frame, the
       same word hit in two neighbouring buffers) and
       ``test=eco_neighbours,revision=eco1`` (both neighbours unusable,
       an error in the word that would supply the replacement)
   * - R6
     - A crop of rows 0 to 99 at H = 1024 sent the trailer early, so later
       errors moved into the next frame's trailer
     - medium
     - The trailer follows the last advance of the window and the decoding
       of every word the frame read.
     - ``test=row500``
   * - R7
     - The first accepted word after reset could not be seen at the ports
     - medium
     - The interface states that words on e1 and e2 are dropped and the
       word on e3 is taken (e2 when ``rst_n`` rises shortly after an edge,
       which may then count).
     - ``test=reset``
   * - R8
     - The IR budget was given whole to the block and fed on every met5
       strap
     - medium
     - The block keeps 1% of the 2%, and the analysis is fed only at the
       met5 strap ends on the west and east edges.
     - ``runs/signoff.rst``: 0.212% on VDD and 0.210% on VSS, fed only at
       the strap ends
   * - R9
     - The clock tree reached 3.5 ns of insertion at the slow corner
     - medium
     - The plan budgeted the tree by stage to 3.1 ns, with at most two trunk
       stages and one leaf level under each gate. Built that way, it reached
       3.93 ns, so it was replaced by the inverter tree of the specification
       (Clock tree), reviewed below.
     - ``make clock-report`` on the final database of each release run
       (README); 2.894 ns at ss in the first clean run, commit 7ea0a52
       (``runs/clock_tree.rst``)
   * - R10
     - The cell ceiling of 74,000 lets synthesis hold 111,000 cells, and
       insertion delay and skew have no goal in the sign-off limits
     - medium
     - No change to the limits. ``KERNEL_W`` is chosen at the first
       synthesis to bring the count near 37,000, and an own script measures
       insertion delay and skew over every register and macro clock pin.
     - ``runs/kernel_width.rst``; ``make clock-report`` at every corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An odd gap between lines puts a line-buffer write in the clock of the
       next line's first read, and one access is lost
     - high
     - A write that meets a read waits one clock in a write register. A
       buffer is read at most every second clock, so the next clock is
       free.
     - ``test=gaps`` (odd gaps between and within lines)
   * - S2
     - The stream budgets leave out the neighbours' 3.5 ns clock insertion,
       which hides an output hold failure and makes input setup optimistic
     - medium
     - The functional constraints add max(0, 3.5 - L) to the input delay
       and subtract it from the output delay, with L this block's mean
       clock arrival at each corner and the neighbours' 3.5 ns scaled by
       corner (Timing budgets in the specification).
     - sign-off setup and output hold in ``func`` (``runs/signoff.rst``)
   * - S3
     - The row-in-frame rule had no upper bound, so the filler of rows H and
       H+1 counted as in the frame
     - medium
     - The bit is set only for k < r <= H+k.
     - The upper bound cannot be seen at the ports of the base revision,
       because the filler that ``u_lb0`` returns at row H+1 was written one
       row earlier with fresh check bits and the border replaces that row.
       It is checked in the ECO revision, where the filler would otherwise
       become a replacement, by ``test=eco_neighbours,revision=eco1`` at
       r = H+1. The lower bound is covered by ``test=memories`` from the
       power-up contents.
   * - S4
     - The ECO did not say which neighbour gives the replacement for
       ``u_lb1`` and ``u_lb2``
     - medium
     - The order is fixed in the specification (ECO provision).
     - ``test=eco_double,revision=eco1`` (``u_lb1`` takes ``u_lb0`` and
       ``u_lb2`` takes ``u_lb1`` while the other neighbour is usable) and
       ``test=eco_neighbours,revision=eco1`` (``u_lb1`` falls back to
       ``u_lb2`` and ``u_lb2`` to ``u_lb3``); the model's tests show that
       the reversed order changes both runs' expected output
   * - S5
     - The counts were copied before the last binning reads were decoded,
       and the defect list read ahead for the next frame was counted in the
       current one
     - medium
     - The counts are copied after the last word of the frame is decoded.
       The reading ahead starts after the trailer, and a restart discards
       the counts of the words read before it.
     - ``test=memories`` (a double error in the row sums of row H-2,
       counted in its own trailer), ``test=defects`` (a list packet in the
       gap restarts the reading ahead)
   * - S6
     - An injection into ``u_lb1`` to ``u_lb3`` was spent on a write of a
       row outside the frame and never reached the decoder
     - medium
     - For a line buffer, only a write that carries a row of the frame takes
       the injection.
     - ``test=memories``

Clock tree review
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tree's skew of 0.57 ns at ss was measured on placement estimates,
       30 ps under the limit, while the first tree's skew rose by 0.26 ns
       from its estimate to the routed wires
     - high
     - Leaves and gate clones are sized by load and the balancing keeps
       only swaps that delay their branch, which brings the skew to 0.43 ns
       on the estimates. The routed tree still read 0.69 ns, so the ECO
       stage balances it again on the extracted wires.
     - ``make clock-report`` on the final database of each release run
       (README); 0.463 / 0.298 / 0.219 ns at ss / tt / ff in the first
       clean run, commit 7ea0a52 (``runs/clock_tree.rst``)
   * - C2
     - A macro branch buffer on 8.6 fF is faster as clkbuf_2 than as
       clkbuf_4, so the balancing made it earlier while calling it balanced
     - medium
     - A smaller cell is kept only where its sinks see the clock later
       than before.
     - the clock stage's balancing lines and the macro column of
       ``make clock-report``
   * - C3
     - Ten sdfxtp_1 in two rows 50 um apart met the rule of 10 registers
       within 100 um but loaded the gate with 49.5 fF (157 ps at tt)
     - medium
     - Leaves and clones are formed by estimated load, 0.110 pF on a
       clkbuf_16 and 0.038 pF on an sdlclkp_4.
     - sign-off clock-pin slew at tt on the routed block
   * - C4
     - Two ECO flops added to the clone that holds the latest sink raise
       the skew by about 33 ps, and a clone at 136 ps of slew has room for
       only one
     - medium
     - Not built in the base revision. The ECO script must put each new
       flop on the leaf with the most room and report that leaf's slew and
       the skew.
     - the ECO revision's clock checks
   * - C5
     - The specification left the gates' clock pins out of the skew while
       the review and the run record still counted them (0.77 ns)
     - low
     - Skew is taken over register and macro clock pins, since a gate's
       clock pin lies one stage up the tree and is timed by the gating
       check. The gates' arrivals are printed apart.
     - ``make clock-report``


Review of release 1.0
---------------------

Release 1.0 was read as a chip integrator reads a hand-off. Its findings
led to release 1.1, and each row names the check or run that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - eco1 added 282 logic cells and 511 antenna diodes, 793 instances
       against at most 300 added or moved, while sign-off's
       ``eco1_cells`` left the diodes out
     - high
     - ``scripts/eco_count.py`` counts every instance that the ECO adds,
       moves, resizes or removes, by kind, and fails above 300. The
       diodes came from met2 and met3 runs at the far multiplexer inputs
       that met their driver only through met4. The far inputs are widened
       to ``mux2_8``, and each long net is guided as a met3 trunk along its
       driver's row with a met4 drop at each far load, so that the loads
       meet their wires on met4 (``runs/eco1.rst``)
     - ``make eco1-cells`` (own check of ``make signoff-eco1``, 288 in
       the release run), ``make eco1-cells-bad``
   * - V2
     - The south row, the band and the north row had met5 straps at their
       own offsets, so the 27.2 um pitch broke at each row edge, and a copy
       mirrored about x put ``VDD`` straps on ``VSS`` positions
     - high
     - One pitch and phase over the whole die, ``VDD`` on the centre line,
       so the pattern is symmetric about it and one chip grid meets both
       copies in any orientation
     - ``make power-sources`` and sign-off's ``grid`` and ``ir`` on the
       release run; the strap table of the integration guide
   * - V3
     - Both scan modes held ``scan_en`` by case analysis, so its tree to
       every scan enable and clock gate test enable was never timed
     - medium
     - The capture mode leaves ``scan_en`` free and times it on the
       tester's 8.0 ns budget
     - sign-off's ``slack`` in ``capture``, ``make scan-enable-timing``
       and ``make scan-enable-timing-bad``
   * - V4
     - The SRAM's 10% derate rests on the kit's own SS and FF views of
       another macro at 1.8 V and 25 C, not on 1.60 V and 100 C, where the
       kit's cells on this block are 1.78 times slower than at tt
     - medium
     - The SRAM's delays are scaled by the kit cells' ratios (1.78 at ss,
       0.68 at ff) and then take 10% each way, and each SRAM path group
       reports the derate at which it would fail
     - ``make sram-timing`` (own check of ``make signoff``) and
       ``make sram-timing-bad``
   * - V5
     - The hand-off Liberty covered the functional mode only, and the
       hand-off SDCs counted their port delays from an internal clock pin
     - medium
     - Liberty of the shift and capture modes at each corner, and SDCs in
       ports, clocks and numbers with the insertion they assume written
       out
     - ``make check-views`` and ``make check-views-bad`` on both revisions
   * - V6
     - The ECO script mapped the substitution's ports onto gather
       registers by a fixed index formula and passed over a net that it
       could not find
     - medium
     - The word registers are traced from the line-buffer macros and the
       selects found by name, and the script stops on a missing, doubled
       or miscounted register
     - ``make eco1-splice-bad``
   * - V7
     - Records disagreed on the clock tree, the outline and the mean
       clock arrival
     - low
     - Every figure names its run, the ones that the release 1.1 run
       replaces are refreshed, and the rest are marked as history
     - the README's table and ``runs/signoff_clean.rst``
