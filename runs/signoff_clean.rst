Sign-off from a clean checkout
==============================

``make signoff THREADS=8 CORES=7-14 SIDE_CORES=12-14`` was run once in a
fresh clone at commit e200bae, with an empty ``build/``, and nothing was
pulled during the run. Its base revision is the one that this record and
the README quote. The verdict of the base revision and its own checks::

    SIGNOFF OPEN ipp (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults
    signoff: clock-report passed
    signoff: check-floorplan passed
    signoff: scan-shift passed
    signoff: four-state passed

Every check passed but the record check, which compares with
``runs/signoff.csv``. That file then held the run at 42d3d73, whose worst
hold figure was the removal miss of -0.688 ns, and the run read +0.092 ns::

    fail hold_slack_ns: 0.092223, recorded as -0.68756 (within 0.24)

The pending list named only that row, as the run was started to be
recorded. ``signoff run signoff/ipp.toml --record`` was then run on the same
build in the same clone, and its ``runs/signoff.csv`` was committed at
57122d8. In a clone at that commit whose ``build/ipp`` is the same build
(no stage input differs from e200bae), the release bars passed::

    signoff run signoff/ipp.toml --release
    SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed in both runs, since the clones stood beside the
project's folder.

The removal miss and the two antenna nets of the run at 42d3d73 are closed
(``runs/reset_removal.rst``, ``runs/eco_route.rst``). The run at 1a63c79
had passed them too, but failed the grid and IR checks on the delay cell's
unconnected supplies, which commit 95094c3 fixed. Apart from those four
supply pins, the base revision's database at e200bae equals that of
1a63c79, and every sign-off figure of the two runs is the same.

Stage times
-----------

The run shared the machine with eco1 builds on the other cores, which
slowed global placement and the detailed route by about a third against
the run at 1a63c79 (6:01 and 24:55 there).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (h:mm:ss)
   * - synthesis
     - 0:00:25
   * - floorplan and power grid
     - 0:00:08
   * - global placement, scan replacement and stitching
     - 0:08:23
   * - detailed placement
     - 0:00:48
   * - clock tree
     - 0:04:06
   * - global route
     - 0:03:30
   * - detailed route
     - 0:31:45
   * - first ECO round, with its extraction
     - 0:15:02
   * - second ECO round, with its extraction
     - 0:10:35
   * - fill, GDS and extraction at three corners
     - 0:00:51
   * - signoff
     - 0:22:13
   * - the own checks
     - 0:01:22
   * - base revision, whole
     - 1:39:08

The ECO rounds rerouted 373 and 56 nets incrementally. Each route stopped
once or twice on DRT-1231 at a register's ``RESET_B`` that the round had
not touched, and the library's routine rerouted that pin's net and went
on. The router then reported 468 nets with markers in the first round and
none in the second, and the checker on the saved wires found none above
li1 in either.

Slack
-----

Worst slack from sign-off's own extraction, with 5% OCV and the
uncertainty of the limits. Recovery and removal are included where they
are worse.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss_100C_1v60
     - +0.366
     - +0.396
   * - func
     - tt_025C_1v80
     - +3.487
     - +0.187
   * - func
     - ff_n40C_1v95
     - +4.191
     - +0.092
   * - shift and capture
     - ss_100C_1v60
     - +25.660
     - +0.368 (removal)
   * - shift and capture
     - tt_025C_1v80
     - +28.675
     - +0.187
   * - shift and capture
     - ff_n40C_1v95
     - +29.658
     - +0.092

The functional recovery of ``rst_n`` at the synchronizer reads +2.287 ns at
ss against its bound of one 12.0 ns clock.

Clocks
------

signoff's clock check passes in every mode: clock-pin slew at tt 136.6 ps
(at most 150), port registers within 0.095 ns of the mean at ss in
``func`` (at most 0.5) and within 0.165 ns in the scan modes (at most
1.2). The project's clock report on the same database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, latest (ns)
     - Mean (ns)
     - Skew, registers and macros (ns)
     - Gate clock pins (ns)
     - SRAM pin transition (ns)
   * - ss
     - 2.968
     - 2.779
     - 0.440
     - 2.216 to 2.510
     - 0.076
   * - tt
     - 1.671
     - 1.561
     - 0.277
     - 1.247 to 1.446
     - 0.046
   * - ff
     - 1.129
     - 1.051
     - 0.191
     - 0.847 to 0.986
     - 0.035

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3,049.80 x 1,906.72 um (5,815,115 um\ :sup:`2`, goal at most
       5,816,000), 45.0% at the start
   * - Cells
     - 33,632 after synthesis, 38,072 placed with taps (fill aside),
       371,108 um\ :sup:`2`
   * - Utilization, routed
     - 47.3%
   * - Wire
     - 1.95 m on met1 to met4, 292,551 vias, 0 routing violations
   * - DRC
     - 0 markers (236 KLayout rules)
   * - LVS
     - clean, 465,643 instances, 38,014 nets and 61 ports compared
   * - IR drop, fed at the met5 strap ends
     - 0.216% on VDD (3.89 mV), 0.217% on VSS (3.90 mV)
   * - Power on the workload (estimate)
     - 121.5 mW, 82.6 mW of it in the SRAMs, 13.0 mW in the clock

The bench (15 items), coverage (100% of lines, 99.46% of branches),
mutants (29 of 30, 19 of 20), equivalence, crossings, gate-level
simulation, power grid and the goals (throughput 1000, latency excess 15,
die area) pass.

The IR drop, the power and every path through an SRAM rest on the SRAM's
typical-only Liberty and 8 mW per macro, so they are estimates.

Revision eco1
-------------

The eco1 part of the same ``make signoff`` started at 02:14 with the eco1
script of e200bae and was stopped during its route, because builds on the
side had shown that script's antenna rounds to diverge. eco1 was then built
on this run's base database (``build/ipp`` of the clone, unchanged) by
``make eco1-layout THREADS=8`` with the scripts of commit 4d15e39, and
signed off in a clone at commit 81fd6dd with ``signoff run
signoff/ipp_eco1.toml --record``::

    SIGNOFF FAIL ipp_eco1 (not signed off): 30 passed; failed: record

The record check failed only on its pending row, which the run made
obsolete by writing the eco1 figures, and commit e7987d0 empties the
pending list. The own checks on eco1 (``make eco1-clock-report
eco1-check-floorplan eco1-check-floorplan-bad eco1-scan-shift
eco1-four-state eco1-timing``) all passed.

.. list-table::
   :header-rows: 1

   * - Stage (eco1)
     - Time (h:mm:ss)
   * - splice, repair, legalization, route and six antenna rounds
     - 0:28:54
   * - resize against the routed wires, with its route
     - 0:08:36
   * - signoff
     - 0:22:36

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss_100C_1v60
     - +0.157
     - +0.434
   * - func
     - tt_025C_1v80
     - +3.487
     - +0.188
   * - func
     - ff_n40C_1v95
     - +4.191
     - +0.092
   * - shift and capture
     - ss_100C_1v60
     - +25.665
     - +0.371 (removal)
   * - shift and capture
     - tt_025C_1v80
     - +28.677
     - +0.188
   * - shift and capture
     - ff_n40C_1v95
     - +29.659
     - +0.092

Cells: 282 added, 0 moved, 0 removed (``eco1_cells`` 282, at most 300),
511 antenna diodes, which sign-off does not count; 38,865 placed,
377,618 um\ :sup:`2`, 47.5% routed. Wire 2.10 m, 297,336 vias, 0 routing
violations, DRC 0 markers, LVS clean (466,034 instances, 38,296 nets).
IR drop 0.219% on VDD (3.94 mV) and 0.220% on VSS (3.95 mV), power 122.2 mW
(estimates, as for the base). The clock insertion at ss is 2.974 ns and
the skew 0.440 ns, within a few ps of the base's.
