Sign-off from a clean checkout
==============================

``make signoff THREADS=8 CORES=0-7 SIDE_CORES=12-14`` was run once in a
fresh clone at commit 42d3d73, with an empty ``build/``, and nothing was
pulled during the run. ``make record`` was then run in the same clone on the
same build, which wrote ``runs/signoff.csv``. The verdicts::

    make signoff: SIGNOFF FAIL ipp (not signed off): 25 passed; failed: antenna, electrical, record; open: slack; not applicable: lock, frozen, rebuilt, levels, faults
    make record:  SIGNOFF FAIL ipp (not signed off): 25 passed; failed: antenna, electrical; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks that ``make signoff`` runs after the command all
passed: the clock report, the floorplan check, the scan shift through all
eight chains of the final netlist, and the four-state simulation.

What failed:

- slack, open on its pending rows. Removal in ``shift`` and ``capture`` at the
  reset synchronizer's two flops, -0.688 ns at ss. The delay cell that the
  placement stage put in front of them was taken out again by the clock tree
  stage's setup repair (``RSZ-0059 Removed 1 buffers``), so the path was as
  before. From commit 38f4462 the cell stands in front of the synchronizer
  alone and is marked dont_touch (``runs/reset_removal.rst``).
- electrical, only because two pending rows had nothing left under them:
  the slew and load miss of the earlier run is gone
  (``runs/eco_electrical.rst``). The rows are removed.
- antenna, two nets on met2 over the ratio of 400 (``_06006_`` at 588,
  ``net5286`` at 1,675). The second ECO round ended its three antenna rounds
  with them, and each of its routes had routed the whole block again after
  the router's end-of-route report (``runs/eco_route.rst``).
- record, in the ``make signoff`` run only: the wire length had grown 5.7%
  with the lower placement density, against the earlier record.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (h:mm:ss)
   * - synthesis
     - 0:00:22
   * - floorplan and power grid
     - 0:00:06
   * - global placement, scan replacement and stitching
     - 0:04:27
   * - detailed placement
     - 0:00:31
   * - clock tree
     - 0:03:18
   * - global route
     - 0:02:31
   * - detailed route
     - 0:20:29
   * - first ECO round, with its extraction
     - 1:25:45
   * - second ECO round, with its extraction
     - 1:20:58
   * - fill, GDS and extraction at three corners
     - 0:00:44
   * - signoff and the own checks
     - 0:19:35
   * - whole ``make signoff``
     - 3:39:12

The two ECO rounds took most of the run, because the routine at this
commit chased the router's end-of-route markers: each route of a round
ended with the same count whether it was incremental or of the whole
block (1,349 in the first round), and the checker on the saved wires found
none of them. The routine at commit a121f51 judges a route by that checker.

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
     - +0.350
     - +0.419
   * - func
     - tt_025C_1v80
     - +3.537
     - +0.149
   * - func
     - ff_n40C_1v95
     - +4.230
     - +0.065
   * - shift and capture
     - ss_100C_1v60
     - +25.698
     - **-0.688** (removal)
   * - shift and capture
     - tt_025C_1v80
     - +28.659
     - **-0.341** (removal)
   * - shift and capture
     - ff_n40C_1v95
     - +29.645
     - **-0.215** (removal)

Clocks
------

signoff's clock check passes in every mode: clock-pin slew at tt 131.2 ps
(at most 150), port registers within 0.173 ns of the mean at ss (at most
0.5). The project's clock report on the same database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, latest (ns)
     - Mean (ns)
     - Skew, registers and macros (ns)
     - Gate clock pins (ns)
     - SRAM pin transition (ns)
   * - ss
     - 3.003
     - 2.786
     - 0.454
     - 2.236 to 2.474
     - 0.076
   * - tt
     - 1.671
     - 1.563
     - 0.266
     - 1.256 to 1.418
     - 0.046
   * - ff
     - 1.131
     - 1.053
     - 0.186
     - 0.855 to 0.966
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
     - 33,632 after synthesis, 38,295 placed with taps (fill aside),
       372,011 um\ :sup:`2`
   * - Utilization, routed
     - 47.4%
   * - Wire
     - 1.95 m on met1 to met4, 292,002 vias, 0 routing violations
   * - DRC
     - 0 markers (236 KLayout rules)
   * - LVS
     - clean, 465,795 instances, 38,030 nets and 61 ports compared
   * - IR drop, fed at the met5 strap ends
     - 0.216% on VDD (3.89 mV), 0.217% on VSS (3.90 mV)
   * - Power on the workload (estimate)
     - 121.5 mW, 82.6 mW of it in the SRAMs, 13.0 mW in the clock

The bench (15 items), coverage (100% of lines, 99.46% of branches),
mutants (29 of 30, 19 of 20), equivalence, crossings, gate-level
simulation, power grid and the goals (throughput 1000, latency excess 15,
die area) pass. The lock check has nothing to compare in a clone outside
the project's folder, and ``signoff lock`` passes in the project's checkout.

The IR drop, the power and every path through an SRAM rest on the SRAM's
typical-only Liberty and 8 mW per macro, so they are estimates.

Not run
-------

No whole run has been made at commit 38f4462 or later, so the dont_touch
delay cell and the ECO routine that judges routes by the checker have not
been through the flow together. The earlier clean run at commit b6a843e is
in ``runs/runs.csv``.
