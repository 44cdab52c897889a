Reset release window and bin latency on release 1.1
===================================================

The interface gave the first word after a functional reset on e3, or on e4
when ``rst_n`` rises less than 1 ns before an edge. On the layout of release
1.1 the uncertain window lies after the edge instead. The integration guide
also let the tester release ``rst_n`` with its ``scan_clk`` edge in the scan
modes, which the scan models do not allow. Both were read on that layout.

Layout
------

``make spef THREADS=8 CORES=7-14 SIDE_CORES=12-14`` was run in a fresh clone
at commit 155aa45, whose sources and flow are those of the release run at
b5165d4, with an empty ``build/``. It took 1 hour 18 minutes. The MD5 sum of
its ``6_final.odb`` is 0667453f1979230a34ca3f97fc315176. No sum of the
release run's database was kept, so the two are compared by their figures.
``signoff run signoff/ipp.toml --only corners,parasitics,slack,clocks`` on
that database passed and gave the release run's figures::

    PASS  slack        72 of 72 items passed, 186 s
    figures: period_ns=12 setup_slack_ns=0.29558 hold_slack_ns=0.072245

The hand-off SDC of the shift mode, built with ``make`` on the same
database, reads ``mean arrival of scan_clk 2.815 ns at ss, 1.051 ns at
ff``, and the scan models give ``rst_n`` an input hold of 2.08812, 1.11119
and 0.73147 ns at ss, tt and ff, as in the release views.

Functional release
------------------

The synchronizer's first flop sets on the first edge at which the release
meets its recovery time and misses its removal time. The window was read in
one OpenSTA session for each corner, with the database, the corner's
parasitics and these constraints (``rst_n`` at 0 ns after the edge at the
pins, the derates of the limits, no uncertainty)::

    source flow/ipp/setup.tcl
    read_db $build_dir/6_final.odb
    read_liberty $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty $sram_lib
    read_spef $build_dir/6_final_ss.spef
    create_clock -name clk -period 12.0 [get_ports clk]
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports test_mode]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_input_delay 0.0 -clock clk [get_ports rst_n]
    set first [get_pins -hierarchical {u_reset_sync.first_stage*/RESET_B}]
    report_checks -from [get_ports rst_n] -to $first -path_delay max -format full_clock_expanded
    report_checks -from [get_ports rst_n] -to $first -path_delay min -format full_clock_expanded

The removal check at ss::

    0.274    0.297 ^ input6158/X (sky130_fd_sc_hd__buf_4)
    1.202    1.499 ^ reset_delay6455/X (sky130_fd_sc_hd__dlygate4sd3_1)
    0.001    1.500 ^ u_reset_sync.first_stage$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrbp_1)
    ...
    0.004    2.851 ^ u_reset_sync.first_stage$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrbp_1)
    0.703    3.555   library removal time
            -2.055   slack (VIOLATED)

The recovery check at ss reads the clock at 2.577 ns, ``rst_n`` at 1.658 ns
and a recovery time of -0.370 ns, with 13.289 ns of slack to the next edge.
A release t after the edge therefore counts that edge for t below
13.289 - 12 = 1.29 ns and does not for t above 2.06 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Window after the edge (ns)
   * - ss_100C_1v60
     - 1.29 to 2.06
   * - tt_025C_1v80
     - 0.72 to 1.12
   * - ff_n40C_1v95
     - 0.45 to 0.72

The interface now states the window as one bound of 2.1 ns after an edge,
in which the first word comes on e2 or e3. A release before an edge always
counts that edge. The delay cell reads 1.328 ns late at ss here and in
sign-off's functional setup report (``reset_delay6455/X``), that is
1.27 ns without the derate at ss and 0.46 ns at ff, against the 1.14 and
0.42 ns that the specification had kept from the clean run at b6a843e
(``runs/reset_removal.rst``).

Scan modes
----------

Sign-off's removal in ``shift`` and ``capture`` on the same database is
+0.316 ns at ss and +0.135 ns at ff (``u_substitution.pending_value[4]``),
and +0.408 ns and +0.181 ns at the synchronizer's first flop. These checks
count ``rst_n`` from the mean clock arrival, so they hold only when the
tester keeps ``rst_n`` after the edge at the pin until that arrival, 2.815 ns
at ss and 1.051 ns at ff. The scan models' input hold of ``rst_n`` (2.088 and
0.731 ns) is shorter than that arrival by more than the removal slack.

Bin latency
-----------

The bench's ``bin_latency_excess_clks`` counts from the edge that takes a
bin's bottom-right pixel to the edge that sends the bin's word, and reads 15
at ``KERNEL_W`` = 5. The interface and the specification count from the
clock in which the pixel is on the input to the clock in which the word is
on the output, which is one clock more. A copy of the bench that printed,
for every bin, its output edge against the input edge of the pixel in the
same column two lines below was run, outside the repository, on six binned
frames (16 x 8 and 64 x 10, lines back to back, with 0 to 11 idle clocks
between lines, and with random idle clocks between lines) at ``KERNEL_W``
= 3, 5 and 7. Every bin read 14, 15 and 16 edges, that is 15, 16 and 17
clocks, the same with and without idle clocks. Idle clocks within a line
were not tried.

Not checked
-----------

RTL simulation has no delays, so no test exercises the release window. The
model still refuses a word on the third edge after a release less than 1 ns
before an edge, and the reset case leaves that word idle, which the window
no longer asks for. No case releases ``rst_n`` less than 2.1 ns after an
edge.
