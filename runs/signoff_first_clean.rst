First sign-off from a clean checkout
====================================

``make signoff`` was run in a fresh clone of the repository, with an empty
``build/``, on 8 threads. The clone was taken at commit 930bbe7 and brought
forward with ``git pull`` seven times, mostly after a run had shown a fault
in a stage script, and ``make signoff`` was started again. Each stage was
rebuilt from the first one whose inputs had changed, as the content stamps
decided: synthesis, floorplan and placement ran once, at 930bbe7, and every
stage from the clock tree on ran last at commit 7ea0a52. The final
``make signoff`` ran at commit b6a843e, which changed only the pending list,
and rebuilt nothing. The verdict::

    SIGNOFF OPEN ipp (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks that ``make signoff`` runs after the command all
passed: the clock report, the floorplan check, the scan shift through all
eight chains of the final netlist, and the four-state simulation. The lock
check had nothing to compare in the clone, and ``signoff lock`` passes in the
project's own checkout.

The faults that the five restarts fixed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Fault
     - Fix
   * - clock tree
     - The first inverter tree, built on the old placement, still had 0.57 ns
       of skew on placement estimates.
     - Leaves and gate clones sized by load, balancing that keeps only the
       swaps that delay a branch (``runs/clock_tree.rst``).
   * - ECO
     - The incremental detailed route stopped on DRT-1231, a reset pin of a
       register that the round had not touched.
     - A stop takes every signal wire off and routes the block again on
       the global route's guides. Both rounds needed it, at about 20
       minutes each.
   * - clock tree
     - Every clock net carried its cell's name, and the SPEF reader dropped
       their parasitics (STA-1652), so the routed tree read 1 ns short.
     - Clock nets are named after their cell with ``_clock`` added.
   * - ECO
     - The western column's registers came out 0.35 ns early on the routed
       wires.
     - The ECO balances the tree again on the extracted wires.

Slack
-----

Worst slack from sign-off's own extraction, with 5% OCV and the uncertainty
of the limits. Recovery and removal are included in the setup and hold
columns where they are worse.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Worst setup path
   * - func
     - ss_100C_1v60
     - +0.340
     - +0.380
     - ``decoded_row[4]`` to ``u_substitution.held_entry[0][8]``
   * - func
     - tt_025C_1v80
     - +3.369
     - +0.165
     - ``scan_in[2]`` to ``u_line_buffer.generate_active`` (SCD)
   * - func
     - ff_n40C_1v95
     - +4.427
     - +0.070
     - ``u_col_offset`` ``dout0[0]`` to ``u_correction.offset_word[0]``
   * - shift and capture
     - ss_100C_1v60
     - +25.770
     - **-0.648** (removal)
     - ``m_axis_tdata[6]`` output
   * - shift and capture
     - tt_025C_1v80
     - +28.691
     - **-0.297** (removal)
     - ``m_axis_tdata[6]`` output
   * - shift and capture
     - ff_n40C_1v95
     - +29.657
     - **-0.186** (removal)
     - ``m_axis_tdata[6]`` output

The worst hold path in every mode is ``s_axis_tdata[0]`` to
``decoded_value[0]`` (+0.070 ns in func at ff). The scan modes now time
``rst_n`` as a tester input on the 8.0 ns budget, and recovery passes with
28.0 ns at ss, against -3.159 ns under the earlier 12.0 ns bound. Removal
fails at the reset synchronizer's flops alone::

    fail removal/shift/ss_100C_1v60: -0.64778 ns (at least 0), rst_n to u_reset_sync.first_stage$_DFF_PN0_/RESET_B; 3 of 1806 endpoints miss

``rst_n`` reaches those flops through one port buffer (2.90 ns after the
tester's edge), while the scan clock reaches them at 2.84 ns and an
sdfrbp_1 asks 0.66 ns of removal at ss. The other 1,803 reset pins lie
behind the bypass multiplexer and the reset tree and pass. A delay cell of
about 1 ns at ss on the branch to the synchronizer fixes it, and costs
nothing in func, where ``rst_n`` has its 12.0 ns bound to those pins alone.

Clocks
------

signoff's clock check passes in every mode: clock-pin slew at tt 134.7 ps
(at most 150), port registers within 0.289 ns of the mean at ss (at most
0.5), spread over registers 0.442 ns. The project's clock report on the same
database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, latest (ns)
     - Mean (ns)
     - Skew, registers and macros (ns)
     - Gate clock pins (ns)
     - SRAM pin transition (ns)
   * - ss
     - 2.894
     - 2.735
     - 0.463
     - 2.152 to 2.451
     - 0.090
   * - tt
     - 1.629
     - 1.540
     - 0.298
     - 1.224 to 1.405
     - 0.056
   * - ff
     - 1.106
     - 1.040
     - 0.219
     - 0.827 to 0.960
     - 0.041

Electrical
----------

One net is over. The second ECO round's ``repair_design`` put a clkbuf_1
(``wire6370``) behind the port buffer ``input5561`` to drive 27 loads, at a
time when the new net had no parasitics, and the antenna repair after it
added diodes on the same net::

    slew/func/ss_100C_1v60: 28 pins over; worst ANTENNA_2406/DIODE 4.08 ns (at most 1.5)
    capacitance/func/ss_100C_1v60: 1 pins over; worst wire6370/X 224 fF (at most 81.49)

The ECO should repair slew and capacitance once more on placement estimates
of the nets it made, after the SPEF-based timing repair.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3,049.80 x 1,906.72 um (5.815 mm\ :sup:`2`), 45.0% at the start
   * - Cells placed (with taps, fill aside)
     - 37,900, 369,325 um\ :sup:`2` of cells
   * - Utilization, routed
     - 47.3%
   * - Wire
     - 1.85 m on met1 to met4, 288,546 vias, 0 router violations
   * - DRC
     - 0 markers (236 KLayout rules)
   * - LVS
     - clean, 466,398 instances and 37,891 nets compared
   * - IR drop, fed at the met5 strap ends
     - 0.225% on VDD (4.06 mV), 0.223% on VSS (4.02 mV)
   * - Power on the workload (estimate)
     - 121.3 mW, 82.6 mW of it in the SRAMs, 12.8 mW in the clock

The second ECO round's router ended with 431 markers of its own (368 met1
shorts and 63 spacing markers, near ``u_col_offset``), which it did not clear
in 64 iterations. Sign-off's routing check, the kit's DRC deck and LVS found
none in the final database and GDS, and the markers were not examined
further.

The IR drop, the power and every path through an SRAM rest on the SRAM's
typical-only Liberty and 8 mW per macro, so they are estimates.

Next
----

A delay cell on ``rst_n``'s branch to the reset synchronizer, and a last
slew and capacitance repair in the ECO on estimated wires of the new nets.
The clock tree stage keeps its own copy of the balancing procedures, which
``flow/lib/balance.tcl`` now holds in a newer form for the ECO, and should
source that file at its next rebuild.
