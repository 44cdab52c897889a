Removal at the reset synchronizer in the scan modes
===================================================

The clean run at commit b6a843e left three removal misses in ``shift`` and
``capture``, the same in both modes (sign-off, ``timing/shift/ss_100C_1v60/hold.rpt``)::

    Startpoint: rst_n (input port clocked by scan_clk)
    Endpoint: u_reset_sync.first_stage$_DFF_PN0_
              (removal check against rising-edge clock scan_clk)
      2.6230 ^ input external delay
      2.6579 ^ rst_n (in)
      2.8830 ^ input5537/X (sky130_fd_sc_hd__buf_6)
      2.8962 ^ u_reset_sync.first_stage$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrbp_1)
      ...
      2.8363 ^ u_reset_sync.first_stage$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrbp_1)
      0.6577    3.5440   library removal time
                        -0.6478   slack (VIOLATED)

The second stage missed by the same amount, and ``cfg_coefficients[13]``,
the first register behind the test-mode bypass multiplexer, by 0.083 ns.

Diagnosis
---------

In the scan modes the limits time ``rst_n`` as a tester input on
``scan_clk`` with 0 ns of hold, counted from the registers' mean clock
arrival (2.62 ns at ss). ``rst_n`` reached the synchronizer through its port
buffer alone, 0.27 ns later, while the synchronizer's leaf was 0.21 ns later
than the mean and the scan flop asks 0.66 ns of removal. The functional mode
does not see the check, because there ``rst_n`` is asynchronous, bounded by
one pixel clock and released through the synchronizer. The flow's repair
works in the functional mode, so it never saw the miss.

Fix
---

The placement stage (``flow/ipp/place.tcl``) finds the port buffer of
``rst_n`` and puts one ``sky130_fd_sc_hd__dlygate4sd3_1`` behind it, in
front of all three of its loads: both synchronizer stages and the bypass
multiplexer. Its delay, read with ``report_dcalc`` on the clean run's
database, is 1.14 ns at ss, 0.60 ns at tt and 0.42 ns at ff, against misses
of 0.648, 0.297 and 0.186 ns. The functional bound of 12.0 ns on ``rst_n``
had 3.56 ns of slack at the synchronizer in the clean run.

Result
------

The clean run at commit 42d3d73 still missed by 0.688 ns at ss, -0.341 ns
at tt and -0.215 ns at ff on the two synchronizer flops. The cell was in
``3_place.odb`` (``reset_delay6466``) and gone from ``4_cts.odb``: the
clock tree stage's setup repair, which starts with 1,674 failing endpoints
before the tree's latency is balanced, removed one buffer
(``RSZ-0059 Removed 1 buffers``), and that was the delay cell. The
multiplexer branch passed without it in that layout.

From commit 38f4462 the placement stage puts the cell in front of the two
synchronizer flops alone and marks it dont_touch, which the resizer honours.
The placement and clock tree stages were run again at commit 3c5cb8f from
that run's global placement. The cell was in place, marked, and still there
after the clock tree stage's repair (``reset_delay6466``, between
``net6169`` and ``reset_delayed6458``), and the removal check at the
synchronizer's first stage in the ``shift`` constraints, on placement
estimates, read::

    u_reset_sync.first_stage$_DFF_PN0_/RESET_B    3.94    4.67    0.72 (MET)    slow
    u_reset_sync.first_stage$_DFF_PN0_/RESET_B    1.53    1.86    0.33 (MET)    fast

Clean run at 1a63c79
--------------------

``make signoff THREADS=8 CORES=0-7`` in a fresh clone at commit 1a63c79
(1 hour 21 minutes) kept the cell through every stage, and removal passes
in every mode and corner. The worst removal in the scan modes is now at
ordinary registers behind the test-mode bypass, and the functional bound on
``rst_n`` still holds::

    removal/shift/ss_100C_1v60     0.36768 ns, rst_n to register_value[15]$_DFFE_PN0P_/RESET_B
    removal/shift/ff_n40C_1v95     0.15417 ns, rst_n to u_decoder.in_frame$_DFFE_PN0P_/RESET_B
    recovery/func/ss_100C_1v60     2.2874 ns, rst_n to u_reset_sync.second_stage$_DFF_PN0_/RESET_B

.. list-table::
   :header-rows: 1

   * - Removal in shift and capture
     - 42d3d73 (cell removed by CTS)
     - 1a63c79 (cell dont_touch)
   * - ss_100C_1v60
     - -0.688 ns
     - +0.368 ns
   * - tt_025C_1v80
     - -0.341 ns
     - +0.231 ns
   * - ff_n40C_1v95
     - -0.215 ns
     - +0.154 ns

The same run failed sign-off's grid check on the cell itself::

    fail pins: 4 supply pins are on no net of their kind (global_connect ties cells
    that were added late): reset_delay6466/VGND, reset_delay6466/VNB, reset_delay6466/VPB,
    reset_delay6466/VPWR

and the IR check could not count its current. ``global_connect`` leaves a
dont_touch cell alone (``ODB-0383 reset_delay6466 is marked do not touch and
will be skipped in global connections``), and the placement stage marked
the cell before it connected the supplies. LVS passed, since the cell's
rails abut the row's. From commit 95094c3 the stage runs ``global_connect``
right after the insertion, which a query on that run's ``3_place.odb``
showed to tie ``VPWR`` to ``VDD``.
