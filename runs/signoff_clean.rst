Sign-off from a clean checkout
==============================

Release 1.1 run at b5165d4
--------------------------

``make signoff THREADS=8 CORES=7-14 SIDE_CORES=12-14`` was run once in a
fresh clone at commit b5165d4, with an empty ``build/``, and nothing was
pulled during the run. Its flow is that of commit a1b5040, and
``runs/signoff.csv`` holds eco1's figures from the run at a1b5040 below, so
the pending list was empty. The run rebuilt both revisions from the RTL,
signed off each with its own checks and ended after 2 hours 6 minutes with
exit status 0::

    SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: clock-report passed
    signoff: check-floorplan passed
    signoff: scan-shift passed
    signoff: four-state passed
    signoff: sram-timing passed
    signoff: scan-enable-timing passed
    signoff: revision eco1
    SIGNOFF PASS ipp_eco1: 31 passed; not applicable: rebuilt, levels, faults
    signoff-eco1: eco1-clock-report passed
    signoff-eco1: eco1-check-floorplan passed
    signoff-eco1: eco1-scan-shift passed
    signoff-eco1: eco1-four-state passed
    signoff-eco1: eco1-cells passed

The final databases and DEF files of both revisions are the same, byte for
byte, as those of the run at a1b5040 (equal MD5 sums of ``6_final.odb``,
``6_final.def``, ``6_eco1_timing.odb`` and ``6_eco1_timing.def``). The two
sign-off reports differ only in run times, log paths and the RTL
simulation's time, and in eco1's record check, which was open there and
passes here. Every figure given for the run at a1b5040 below is therefore
also this run's. The own checks printed the same tables, among them::

    corner  sinks   min ns  mean ns   max ns  skew ns      macro ns       gate ns  clock slew ns  SRAM pin ns
    ss       4979    2.541    2.794    2.971    0.430  2.813-2.912   2.195-2.523          0.434        0.076
    ss       4979    2.567    2.808    3.009    0.441  2.825-2.976   2.218-2.538          0.437        0.076

    eco_count: logic           169        0        0        0      169
    eco_count: buffers          96        0        0        0       96
    eco_count: diodes           23        0        0        0       23
    eco_count: 288 instances changed, limit 300: PASS

The first clock line is the base's and the second eco1's.

After the base's sign-off had started, its release bar, ``make views`` and
``make check-views`` ran on cores 0 to 6, and after eco1's had started, its
release bar, ``make eco1-views`` and ``make check-views`` for eco1. Apart
from these and a few short file comparisons, nothing else ran during the
run. The release bars gave::

    SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_eco1: 31 passed; not applicable: rebuilt, levels, faults

in about 21 minutes each on 5 threads, and every view of both revisions was read
back. After the run, on the same build and commit, ``make eco1-timing`` read
setup +4.344 ns (base) and +0.220 ns (eco1) at ss and hold +0.285 ns and
+0.325 ns at ff on the substitution paths, and ``make sram-timing-bad``,
``make scan-enable-timing-bad``, ``make eco1-cells-bad`` (592 changed
instances on its doctored copy), ``make eco1-splice-bad`` and ``make
check-views-bad`` (LEF, Liberty and SDC) each failed as it must.

Stage times, from the stage files:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (h:mm:ss)
   * - synthesis
     - 0:00:23
   * - floorplan and power grid
     - 0:00:07
   * - global placement, scan replacement and stitching
     - 0:05:48
   * - detailed placement
     - 0:00:38
   * - clock tree
     - 0:03:07
   * - global route
     - 0:02:42
   * - detailed route, with its extraction
     - 0:24:40
   * - first ECO round, with its extraction
     - 0:15:50
   * - second ECO round
     - 0:06:56
   * - fill, GDS and extraction at three corners
     - 0:00:43
   * - signoff, base revision
     - 0:19:52
   * - own checks, base revision
     - 0:02:38
   * - base revision, whole
     - 1:23:24
   * - eco1 patch, splice, repair, guided route, antenna rounds, extraction
     - 0:15:42
   * - eco1 resize and load buffers against the routed wires, GDS and extraction
     - 0:04:26
   * - eco1 synthesis and signoff
     - 0:20:08
   * - own checks, eco1
     - 0:02:01
   * - both revisions
     - 2:05:41

Earlier run of release 1.1 at a1b5040
-------------------------------------

This run was superseded by the one at b5165d4 above, because eco1 was open
on its record in it. Its databases are the same as those of the later run,
so its figures below hold for release 1.1.

``make signoff THREADS=8 CORES=7-14 SIDE_CORES=12-14`` was run once in a
fresh clone at commit a1b5040, with an empty ``build/``, and nothing was
pulled during the run. It rebuilt the base revision from the RTL, signed it
off with the project's own checks, then patched the RTL, built eco1 on the
base revision's final database and signed that off with its own checks. It
ended after 2 hours 13 minutes with exit status 0::

    SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: clock-report passed
    signoff: check-floorplan passed
    signoff: scan-shift passed
    signoff: four-state passed
    signoff: sram-timing passed
    signoff: scan-enable-timing passed
    signoff: revision eco1
    SIGNOFF OPEN ipp_eco1 (not signed off): 30 passed; open: record; not applicable: rebuilt, levels, faults
    signoff-eco1: eco1-clock-report passed
    signoff-eco1: eco1-check-floorplan passed
    signoff-eco1: eco1-scan-shift passed
    signoff-eco1: eco1-four-state passed
    signoff-eco1: eco1-cells passed

The base revision's final database and DEF are the same, byte for byte, as
those of the earlier run at 9ea6b80 (equal MD5 sums), and every figure of
its sign-off report is the same but the RTL simulation's run time. The base
figures of that run's sections below therefore hold for this run, and
``runs/signoff.csv`` kept its base rows. eco1 was open only on its record,
since ``runs/signoff.csv`` held the figures of the earlier eco1 (sign-off's
``eco1_cells`` 286 there).

On the same build, ``signoff run --record`` renewed eco1's rows of
``runs/signoff.csv``. It ran in a second checkout at the same commit with
the record row taken off the pending list, on cores 0 to 4 alongside the
run's own eco1 sign-off, and ended with SIGNOFF PASS ipp_eco1 (30 passed,
20 minutes). The release bars were then run for both (section Release
bars). ``make views``, ``make eco1-views`` and ``make check-views``
built and read back the hand-off views of both final databases, and ``make
eco1-timing`` gave the substitution paths' slack. On the same build and
commit, ``make sram-timing-bad``, ``make scan-enable-timing-bad``, ``make
eco1-cells-bad`` (592 changed instances on its doctored copy) and ``make
eco1-splice-bad`` each failed as it must, and ``make check-views-bad``
failed on its bad LEF, Liberty and SDC.

Stage times
~~~~~~~~~~~

Times are read from the stage files. Local CI, then the base revision's
release bars and hand-off views, and from the start of eco1's sign-off its
record run, views and ``make eco1-timing`` ran on cores 0 to 6 during the
run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (h:mm:ss)
   * - synthesis
     - 0:00:26
   * - floorplan and power grid
     - 0:00:09
   * - global placement, scan replacement and stitching
     - 0:07:12
   * - detailed placement
     - 0:00:52
   * - clock tree
     - 0:03:59
   * - global route
     - 0:03:07
   * - detailed route, with its extraction
     - 0:26:34
   * - first ECO round, with its extraction
     - 0:16:33
   * - second ECO round
     - 0:07:07
   * - fill, GDS and extraction at three corners
     - 0:00:40
   * - signoff, base revision
     - 0:21:28
   * - own checks, base revision
     - 0:02:45
   * - base revision, whole
     - 1:30:52
   * - eco1 patch, splice, repair, guided route, antenna rounds, extraction
     - 0:15:40
   * - eco1 resize and load buffers against the routed wires, GDS and extraction
     - 0:04:19
   * - eco1 synthesis and signoff
     - 0:19:56
   * - own checks, eco1
     - 0:01:54
   * - both revisions
     - 2:12:40

eco1
~~~~

eco1 was built by the splice of ``runs/eco1.rst`` (wide far inputs, long
nets guided as a met3 trunk with met4 drops, load buffers in the resize
stage). Figures from the eco1 part of this run, beside those of the earlier
run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run at 9ea6b80
     - This run
   * - Logic cells, buffers, diodes added
     - 169, 117, 681
     - 169, 96, 23
   * - Changed instances (``make eco1-cells``, at most 300)
     - 967
     - **288**
   * - Sign-off's ``eco1_cells`` (no diodes)
     - 286
     - 265
   * - Nets rerouted (sign-off's ``nets_rerouted``)
     - 1,044
     - 662
   * - Of those, rerouted with the same pins, unasked
     - 646
     - 225 (11 clock nets)
   * - Unchanged nets buffered against coupling
     - none
     - 1 (``_10586_``)
   * - Substitution paths, setup at ss / hold at ff (``make eco1-timing``)
     - +0.213 / +0.345 ns
     - +0.220 / +0.325 ns
   * - Clock insertion at ss, skew at ss / tt / ff (``make eco1-clock-report``)
     - 2.981, 0.428 / 0.271 / 0.199 ns
     - 3.009, 0.441 / 0.272 / 0.200 ns
   * - Static IR drop, ``VDD`` / ``VSS`` (estimate)
     - 0.212% / 0.217%
     - 0.213% / 0.218%
   * - Power on the workload (estimate)
     - 122.3 mW
     - 122.4 mW
   * - Cell area
     - 377,628 um2
     - 377,098 um2
   * - DRC, LVS, routing, antenna, frozen
     - clean
     - clean

The project's comparison of the two databases finds 663 nets whose wires
differ: 265 new nets, 113 existing nets of added cells, 59 nets that gave
up loads, 1 net given a diode and nothing else, and the 225 nets rerouted
with the same pins (212 within 50 um of a change, 2 farther and 11 clock
nets). Sign-off's own count reads one less.

Worst slack of eco1 from sign-off's own extraction, as for the base in the
section Slack of the earlier run:

.. list-table::
   :header-rows: 1

   * - Mode
     - ss setup / hold (ns)
     - tt setup / hold (ns)
     - ff setup / hold (ns)
   * - func
     - +0.218 / +0.468
     - +3.722 / +0.166
     - +4.417 / +0.074
   * - shift
     - +25.557 / +0.324
     - +28.522 / +0.166
     - +29.581 / +0.074
   * - capture
     - +18.268 / +0.324
     - +24.250 / +0.166
     - +26.796 / +0.074

Release bars
~~~~~~~~~~~~

The release bars were run on the build of the run by the same commands as
``make release`` (``signoff run signoff/NAME.toml -j N --out
build/release/NAME --release``)::

    SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_eco1: 31 passed; not applicable: rebuilt, levels, faults

The base's run started once its final database was written, on cores 0 to
4 while the run signed off the base on cores 7 to 14, and took 20 minutes on
5 threads. eco1's ran in the second checkout after its record, on cores 7
to 14 with 8 threads once the run had ended, and took 19 minutes. Nothing
stood in the pending list for either.

Earlier run of release 1.1 at 9ea6b80
-------------------------------------

This run was superseded by the runs at a1b5040 and b5165d4 above, because its eco1
changed 967 instances. Its base revision is the same, bit for bit, so its
base figures below hold for release 1.1.

``make signoff THREADS=8 CORES=7-14 SIDE_CORES=12-14`` was run once in a
fresh clone at commit 9ea6b80, with an empty ``build/``, and nothing was
pulled during the run. It rebuilt the base revision from the RTL on the new
met5 grid and constraints, signed it off with the project's own checks, then
patched the RTL, built eco1 on the base revision's final database and signed
that off with its own checks. It ended after 2 hours 30 minutes with exit
status 2::

    SIGNOFF OPEN ipp (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults
    signoff: clock-report passed
    signoff: check-floorplan passed
    signoff: scan-shift passed
    signoff: four-state passed
    signoff: sram-timing passed
    signoff: scan-enable-timing passed
    signoff: revision eco1
    SIGNOFF OPEN ipp_eco1 (not signed off): 30 passed; open: record; not applicable: rebuilt, levels, faults
    signoff-eco1: eco1-clock-report passed
    signoff-eco1: eco1-scan-shift passed
    signoff-eco1: eco1-four-state passed
    signoff-eco1: eco1-cells failed and is pending
    signoff-eco1: failed and not pending: eco1-check-floorplan

The record checks were open as listed, since ``runs/signoff.csv`` still held
release 1.0's figures, which the new constraints move (42,863 timed
endpoints in place of 37,539, 8 exceptions in place of 9).
``eco1-check-floorplan`` failed on its own fault: eco1's route put an
antenna diode (``ANTENNA_2346``) on the net between ``scan_in[2]`` and its
buffer ``wire6819``, and the check's chain tracer stopped at the diode and
counted 7 chains, where ``eco1-scan-shift`` had shifted through all 8.
Commit 24b18d1 makes the tracer skip diodes, and ``make
eco1-check-floorplan`` on the same build then passed with 8 chains. The
check was not run again inside a whole ``make signoff``.

On the same build, ``signoff run --record`` renewed both revisions' rows of
``runs/signoff.csv``, and the release bars were then run for both (section
Release bars). ``make views``, ``make eco1-views`` and ``make check-views``
at commit a475232, which changes only the hand-off scripts and documents
since 9ea6b80, built and read back the hand-off views of both final
databases. ``make eco1-timing`` gave the substitution paths' slack. On the
same build and commit, ``make sram-timing-bad``, ``make
scan-enable-timing-bad``, ``make eco1-cells-bad`` (1,271 changed instances
on its doctored copy) and ``make eco1-splice-bad`` each failed as it must,
and ``make check-views-bad`` failed on its bad LEF, Liberty and SDC.

Stage times
~~~~~~~~~~~

Times are read from the stage files. Two other builds shared the machine on
cores 0 to 6 during the run, so the times are not comparable to a quiet
machine's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (h:mm:ss)
   * - synthesis
     - 0:00:18
   * - floorplan and power grid
     - 0:00:06
   * - global placement, scan replacement and stitching
     - 0:06:45
   * - detailed placement
     - 0:00:40
   * - clock tree
     - 0:03:17
   * - global route
     - 0:03:15
   * - detailed route, with its extraction
     - 0:27:08
   * - first ECO round, with its extraction
     - 0:16:14
   * - second ECO round
     - 0:06:46
   * - fill, GDS and extraction at three corners
     - 0:00:50
   * - signoff, base revision
     - 0:19:30
   * - own checks, base revision
     - 0:02:13
   * - base revision, whole
     - 1:27:02
   * - eco1 patch, splice, repair, route, antenna rounds, extraction
     - 0:26:30
   * - eco1 resize against the routed wires, GDS and extraction
     - 0:12:23
   * - eco1 synthesis and signoff
     - 0:22:13
   * - own checks, eco1
     - 0:01:57
   * - both revisions
     - 2:30:05

Slack
~~~~~

Worst slack from sign-off's own extraction, with 5% OCV, the SRAM derate of
the specification and the uncertainty of the limits. Hold includes removal
where that is worse. The capture mode now times ``scan_en``, whose paths set
its worst setup slack.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Base setup (ns)
     - Base hold (ns)
     - eco1 setup (ns)
     - eco1 hold (ns)
   * - func
     - ss_100C_1v60
     - +0.296
     - +0.468
     - +0.212
     - +0.467
   * - func
     - tt_025C_1v80
     - +3.741
     - +0.164
     - +3.741
     - +0.164
   * - func
     - ff_n40C_1v95
     - +4.417
     - +0.072
     - +4.417
     - +0.073
   * - shift
     - ss_100C_1v60
     - +25.591
     - +0.316
     - +25.592
     - +0.320
   * - shift
     - tt_025C_1v80
     - +28.541
     - +0.164
     - +28.541
     - +0.164
   * - shift
     - ff_n40C_1v95
     - +29.592
     - +0.072
     - +29.592
     - +0.073
   * - capture
     - ss_100C_1v60
     - +18.291
     - +0.316
     - +18.219
     - +0.320
   * - capture
     - tt_025C_1v80
     - +24.259
     - +0.164
     - +24.222
     - +0.164
   * - capture
     - ff_n40C_1v95
     - +26.800
     - +0.072
     - +26.775
     - +0.073

``make scan-enable-timing`` on the base reads ``scan_en`` to its 5,360 scan
and test enable pins at +18.245 ns setup and +0.709 ns hold at ss, and
+26.824 ns and +0.170 ns at ff. The tree that placement's ``repair_design``
built for slew and load meets the tester's budget by that much, but it is a
chain of up to nine ``buf_16`` stages (about 10.8 ns at ss), and no repair
in the flow times it.

SRAM paths
~~~~~~~~~~

``make sram-timing`` on the base, each corner in a session of its own. The
derate is the constraint's, and the last column gives the SRAM derate (on
its read arc, or on its setup or hold value at the pins) at which the
first of the group's 20 worst paths would fail. A hold value below zero
fails at no derate, so those rows give the hold value at which the worst
path would fail instead.

.. list-table::
   :header-rows: 1

   * - Group
     - Slack at ss (ns)
     - Fails at (ss)
     - Slack at ff (ns)
     - Fails at (ff)
   * - reads, setup (late derate 1.958 at ss, 1.10 at ff)
     - +2.843
     - derate 8.30
     - +4.543
     - derate 11.06
   * - reads, hold (early derate 0.90 at ss, 0.612 at ff)
     - +6.814
     - none
     - +6.341
     - none
   * - address pins, setup
     - +5.953
     - derate 58.8
     - +9.753
     - derate 95.7
   * - address pins, hold
     - +1.360
     - hold value +1.304 ns
     - +0.473
     - hold value +0.417 ns
   * - data pins, setup
     - +9.145
     - derate 89.8
     - +10.731
     - derate 105.2
   * - data pins, hold
     - +0.467
     - hold value +0.411 ns
     - +0.167
     - hold value +0.111 ns
   * - control pins, setup
     - +6.644
     - derate 65.5
     - +9.932
     - derate 97.4
   * - control pins, hold
     - +1.329
     - hold value +1.272 ns
     - +0.427
     - hold value +0.371 ns

The macro's setup value is 0.103 ns and its hold value -0.056 ns in the
typical view. The data pins' hold at ff is the tightest SRAM figure: it
fails if the macro's real hold requirement at ff is 0.111 ns or more.

Clocks and layout
~~~~~~~~~~~~~~~~~

The project's clock report (``make clock-report``; insertion is the latest
arrival at a register or macro clock pin with the 5% late derate, the mean
is over the same 4,979 pins, skew is their spread):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, base / eco1 (ns)
     - Mean, base / eco1 (ns)
     - Skew, base / eco1 (ns)
     - SRAM pin transition (ns)
   * - ss
     - 2.971 / 2.981
     - 2.794 / 2.798
     - 0.430 / 0.428
     - 0.076
   * - tt
     - 1.671 / 1.673
     - 1.562 / 1.563
     - 0.273 / 0.271
     - 0.047
   * - ff
     - 1.134 / 1.138
     - 1.049 / 1.050
     - 0.198 / 0.199
     - 0.035

The port budgets count from a different mean: the one that the constraints
measure, over the register clock pins alone, midway between early and late
arrival. It reads 2.662 ns for ``clk`` at ss in ``func`` and 2.818 ns for
``scan_clk`` in the scan modes (sign-off's ``clock_arrival`` figures). Sign-off
reads a clock-pin slew of 141.6 ps at tt (at most 150) and port registers
within 0.241 ns of the mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - eco1
   * - Static IR drop, ``VDD`` / ``VSS`` (estimate)
     - 0.209% / 0.214%
     - 0.212% / 0.217%
   * - Power (estimate)
     - 121.6 mW
     - 122.3 mW
   * - Cells after synthesis
     - 33,632
     - 33,923 (patched RTL)
   * - Die
     - 3,049.80 x 1,906.72 um, 5,815,115 um2
     - frozen
   * - Utilization, routed
     - 47.33%
     - 47.46%
   * - DRC, LVS, routing, antenna
     - clean
     - clean

The IR analysis is fed at the 138 ``VDD`` and 140 ``VSS`` strap ends of
the new grid. The drop moved from 0.216% and 0.217% in release 1.0 to
0.209% and 0.214%.

eco1 in this run
~~~~~~~~~~~~~~~~

The splice of this run is release 1.0's method with the register lookup by
trace. It added 286 logic cells (169 for the substitution, 117 buffers) and
its antenna rounds 681 diodes, so ``make eco1-cells`` counts 967 changed
instances against 300 and fails. Sign-off's ``eco1_cells`` reads 286, since
it leaves the diodes out, and ``nets_rerouted`` reads 1,044: the splice's
398 nets (286 new, 112 existing nets of added cells) and 646 nets that the
incremental route rerouted without being asked, among them 33 clock nets
and the ``scan_in[2]`` net above. The resize stage found no cell to resize.
The better method of ``runs/eco1.rst`` (wide inputs at the far end of the
long wires) came after this run had started, so this run does not carry
it (see that record).

Release bars
~~~~~~~~~~~~

The release bars were run on the build of the run, with the renewed
``runs/signoff.csv`` and the pending list holding only ``eco1-cells``, by
the same commands as ``make release``
(``signoff run signoff/NAME.toml -j N --out build/release/NAME --release``)::

    SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_eco1: 31 passed; not applicable: rebuilt, levels, faults

The base took 21 minutes on 7 threads and eco1 22 minutes on 8. The sign-off
command passes eco1 because its goal ``eco1_cells`` (286) counts no diodes,
while the project's own count, 967, fails and stands in the pending list.
The ``--record`` run of the base, made while the pending list still held its
record row, ended with SIGNOFF FAIL on that row alone ("nothing fails under
the pending row ipp:record: remove the row") after writing the figures.


Release 1.0 run at 51ace74
--------------------------

``make signoff THREADS=8 CORES=7-14 SIDE_CORES=12-14`` was run once in a
fresh clone at commit 51ace74, with an empty ``build/``, and nothing was
pulled during the run. It rebuilt the base revision from the RTL, signed it
off with the project's own checks, then patched the RTL, built eco1 on the
base revision's final database and signed that off with its own checks.
It ended with exit status 0 after 2 hours 31 minutes::

    SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: clock-report passed
    signoff: check-floorplan passed
    signoff: scan-shift passed
    signoff: four-state passed
    signoff: revision eco1
    SIGNOFF PASS ipp_eco1: 31 passed; not applicable: rebuilt, levels, faults
    signoff-eco1: eco1-clock-report passed
    signoff-eco1: eco1-check-floorplan passed
    signoff-eco1: eco1-scan-shift passed
    signoff-eco1: eco1-four-state passed

The lock and record checks passed in both, since the clone stood beside
the project's folder and ``runs/signoff.csv`` already held the figures of
the earlier runs (below), which this run repeated to the last digit. On the
same build, ``make release`` then ran ``signoff run --release`` for both
revisions (section Release bars). ``make views``, ``make eco1-views``
and ``make check-views`` on both final databases built and read back the
hand-off views, and ``make eco1-timing`` gave the substitution paths'
slack.

Stage times
~~~~~~~~~~~

Times are read from the stage files. No other build shared the machine
during the run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (h:mm:ss)
   * - synthesis
     - 0:00:35
   * - floorplan and power grid
     - 0:00:09
   * - global placement, scan replacement and stitching
     - 0:07:42
   * - detailed placement
     - 0:01:10
   * - clock tree
     - 0:04:06
   * - global route
     - 0:04:04
   * - detailed route, with its extraction
     - 0:27:07
   * - first ECO round, with its extraction
     - 0:13:29
   * - second ECO round, with its extraction
     - 0:09:23
   * - fill, GDS and extraction at three corners
     - 0:00:47
   * - signoff, base revision
     - 0:21:51
   * - own checks, base revision
     - 0:01:26
   * - base revision, whole
     - 1:31:56
   * - eco1 patch, splice, repair, route, six antenna rounds, extraction
     - 0:29:22
   * - eco1 resize against the routed wires, GDS and extraction
     - 0:07:58
   * - signoff, eco1
     - 0:20:18
   * - own checks, eco1
     - 0:04:57
   * - both revisions
     - 2:30:54

The base revision's ECO rounds rerouted 373 and 56 nets incrementally.
Each route stopped once or twice on DRT-1231 at a register's ``RESET_B``
that the round had not touched, and the library's routine rerouted that
pin's net and went on. After the second round the router reported no net
with markers, and the checker on the saved wires found none above li1.

Slack, base revision
~~~~~~~~~~~~~~~~~~~~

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
~~~~~~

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
~~~~~~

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
~~~~~~~~~~~~~

The eco1 stage logs read::

    eco1: 261 loads moved onto 108 substituted nets
    eco1: 254 cells added, 0 dead cells swept
    eco1: 366 new nets repaired, 282 cells added
    eco1: 282 cells and 511 diodes added, 0 moved, 0 removed, 394 nets rerouted
    eco1_resize: 7 added cells resized, 24 nets rerouted

eco1 adds no flop, so no clock leaf or scan chain changed, and the scan
shift check traced the same eight chains (seven of 622 flops and one of
617). The substitution paths, from ``make eco1-timing`` on the extracted
wires of both final databases::

    6_final setup slack 3.489 ns at u_line_buffer.u_lb2.macro_data_in[31]$_DFFE_PP_/D
    6_final hold slack 0.286 ns at u_line_buffer.hold_in_frame[1]$_DFFE_PP_/D
    6_eco1_timing setup slack 0.157 ns at u_line_buffer.u_lb2.macro_data_in[31]$_DFFE_PP_/D
    6_eco1_timing hold slack 0.341 ns at u_line_buffer.hold_in_frame[1]$_DFFE_PP_/D

Worst slack from sign-off's own extraction:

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
(estimates, as for the base).

The project's clock report on eco1 reads insertion 2.974 / 1.676 / 1.133 ns
and skew 0.440 / 0.279 / 0.194 ns at ss / tt / ff, within 6 ps of the base.

Release bars
~~~~~~~~~~~~

``make release THREADS=8 CORES=7-14`` in the same clone at 51ace74, on the
build of the run, ran ``signoff run --release`` for each revision with the
lock and the goals included::

    SIGNOFF PASS ipp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ipp_eco1: 31 passed; not applicable: rebuilt, levels, faults

Each of the two runs took about 19 minutes.

Earlier run at e200bae
~~~~~~~~~~~~~~~~~~~~~~

The same command at commit e200bae gave every figure above for the base
revision, but ``SIGNOFF OPEN ipp`` with only the record check open, since
``runs/signoff.csv`` then held the removal miss of the run at 42d3d73::

    fail hold_slack_ns: 0.092223, recorded as -0.68756 (within 0.24)

``signoff run signoff/ipp.toml --record`` on that build wrote the file
committed at 57122d8. The eco1 part of that run, with the eco1 script of
e200bae, was stopped during its route, because builds on the side had
shown that script's antenna rounds to diverge. eco1 was then built on the
run's base database with the scripts of commit 4d15e39 and signed off in a
clone at 81fd6dd (``runs/eco1.rst``), and release 1.0 was first declared at
e7987d0 on those builds. The run at 51ace74 above replaces that pieced
build: it makes both revisions in one run at one commit.

The removal miss and the two antenna nets of the run at 42d3d73 are closed
(``runs/reset_removal.rst``, ``runs/eco_route.rst``). The run at 1a63c79
had passed them too, but failed the grid and IR checks on the reset delay
cell's unconnected supplies, which commit 95094c3 fixed.
