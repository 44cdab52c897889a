Layout ECO of eco1
==================

The eco1 layout starts from the base revision's final database and splices
the line-buffer substitution between the gather registers and their loads,
then resizes the spliced cells against the routed wires. You build it with
``make eco1-layout`` once the base has its final database and parasitics,
and you sign it off with ``make signoff-eco1``. The sections below follow
the builds in order, from the first ones on earlier bases to the guided
long nets on the release 1.1 base, which bring eco1 within its 300 changed
instances and sign off in release 1.1 (the section Guided long nets).

Splice
------

``flow/ipp/eco1_logic.tcl`` cuts the substitution out of the patched
``ipp_line_buffer.sv`` and maps it alone to sky130hd cells at ss. The base
netlist ORs each uncorrectable bit into the flag bits 12 and 25 after the
gather registers, and that OR stays. The substitution therefore reads the
registers' own word in place of ``flagged_word``, and it gives the OR a new
flag, ``flag_kept`` (the uncorrectable bit cleared where the word is
replaced). Synthesis flattened ``flagged_word`` with buffer 0 in the top
bits, so word k bit i is ``flagged_word[(3 - k) * 26 + i]``, which was
confirmed by tracing each register back to its macro.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - ``mux2_1``
     - 156
   * - select and usable gates
     - 13
   * - ``buf_2`` on the six selects that drive a whole word
     - 18
   * - Total added
     - 187

``flow/ipp/eco1.tcl`` moves the logic loads of the 104 word nets and the four
uncorrectable nets onto the new nets. The scan chain's SCD pins, diodes and
each register's hold loop through its enable stay on the register, and a
buffer that feeds both kinds stays and gives up only its logic loads. The
first version moved the hold loops too (316 loads), and sign-off's
equivalence then failed on 108 registers. With the loop kept, 261 loads move
and equivalence passes.

The new cells start at the centre of the cells they connect to and are
legalized with every other cell locked. Legalization displaced them by 27.5
um at most, and no unchanged cell moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 187
   * - Cells moved
     - 0
   * - Cells removed
     - 0
   * - Nets to route (nets of the new cells)
     - 299

Routing
-------

The route was run with ``make eco1-layout CORES=8-11 THREADS=4`` at commit
5c4dd69, on the first splice (316 loads moved). The library's incremental
route stopped twice on DRT-1231 at registers that the ECO did not touch,
and rerouted each pin's net::

    [ERROR DRT-1231] Pin u_registers.count\[3\]$_DFF_PN0_/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_registers.trailer_word\[113\]$_DFFE_PN0P_/RESET_B does not have access point

It then ended at 3,709 markers after 64 iterations. Rerouting the 861 marked
nets and then every signal net gave the same 3,709 markers in a report of
the same size, and check_antennas then found 123 nets (208 pins). The run was
stopped there, about 65 minutes in, because another full route and the
antenna rounds did not fit the time left.

.. list-table::
   :header-rows: 1

   * - Marker
     - Count
   * - Short
     - 3,220
   * - Metal spacing
     - 485
   * - Cut spacing
     - 2
   * - Cut short
     - 2

Of the markers, 2,377 involve a net of the ECO, 1,277 only untouched nets and
55 a supply net. They lie between x = 1,108 and 2,513 um and y = 452 and
1,477 um, which is the area between the four buffers' gather registers that
the new nets cross. About 1,640 sit on a 48.3 um (7 gcell) grid, where the
router also reports false markers. The cause of the rest is not known.
Because a full route converged to the identical marker set, the global
route's guides for the new nets are the first suspect. The incremental
global route reported nothing, and its congestion was not checked.

Slack of the substitution paths
-------------------------------

``flow/ipp/eco1_timing.tcl`` reports the worst path from the gather
registers into the logic, leaving out the scan hops and each register's own
enable loop. It was run on the base with its extracted wires at commit
60326de (``make eco1-timing`` runs it on both revisions).

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - eco1
     - Path (base)
   * - Setup at ss
     - +4.312 ns
     - not measured
     - ``gather_in_frame[2]`` to ``u_lb3.macro_data_in[17]``
   * - Hold at ff
     - +0.276 ns
     - not measured
     - ``flagged_word[33]`` to ``hold_data[3][7]``

Note that ``gather_in_frame[2]`` already drives its wire at 1.04 ns of slew,
and eco1 adds the usable gates of buffers 2 and 3 to it.

Sign-off
--------

The whole sign-off did not run. ``equiv`` and ``frozen`` were run on the
placed, unrouted database of the corrected splice, with a copy of
``signoff/ipp_eco1.toml`` that names it (``signoff run ... --only
equiv,frozen``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equiv
     - PASS, 6 of 6 items, against the patched RTL's netlist with
       ``scan_en`` = 0
   * - frozen
     - FAIL, 7 of 8 items. Placement, clock tree, pins, pin order, outline,
       ports and met5 are unchanged. The entry ``except = ["eco1_*"]``
       matched no change, because added cells break none of the kept
       kinds, so it was taken out of the configuration.

The frozen figures were ``cells_added=187 cells_removed=0 cells_resized=0
cells_moved=0``, so the goal ``eco1_cells`` (added plus moved, at most 300)
would read 187. A ``make signoff-eco1`` started without the layout passed
design, bench, coverage, mutants and size, and every check that reads the
layout failed for want of ``build/ipp_eco1/6_eco1.odb``.

Open
----

- The detailed route of the new nets, with its antenna repair. Check the
  incremental global route's congestion along the new nets first.
- The eco1 layout, GDS, parasitics, hand-off views, slack after the ECO
  and the whole ``make signoff-eco1`` with the own checks.
- The splice was made on the base before commit 42d3d73. It must be run
  again on the base that the current flow builds.

Route judged by the checker, and sign-off
-----------------------------------------

With the library's routine judging a route by the router's checker on the
saved wires (commit a121f51) and the fill padding cleared (commit ed1c3f7),
``make eco1-layout THREADS=4 CORES=8-11`` ran through on the same earlier
base. The incremental route of the 299 nets stopped twice on DRT-1231 and
passed with one net each; the router then reported 541 nets with markers,
on which the checker found none above li1. Three antenna rounds added 174
diodes (84, 20 and 3 nets) and left one net. The ECO script counts 361
cells with the diodes; sign-off counts 187 added, 0 moved, 0 removed and 0
resized, and the goal of at most 300 passes.

``make signoff-eco1 THREADS=4 CORES=8-11`` on that build::

    SIGNOFF FAIL ipp_eco1 (not signed off): 26 passed; failed: antenna, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equiv, frozen (placement, clock tree, pins, pin order, outline, ports, met5), goals
     - pass
   * - bench (12 runs), coverage, mutants, gate-level simulation
     - pass
   * - DRC (236 rules), LVS, routing, IR drop (0.227%)
     - pass
   * - setup, func, ss
     - -6.898 ns, ``gather_in_frame[2]`` to ``u_lb2.macro_data_in[31]``, 239 endpoints
   * - setup, func, tt / ff
     - +2.549 / +4.427 ns
   * - hold, func, ss / tt / ff
     - +0.390 / +0.170 / +0.073 ns
   * - removal in the scan modes
     - -0.637 ns at ss, the base's miss
   * - slew and capacitance
     - 816 pins over at ss, worst ``eco1_089/Y`` 6.4 ns, ``eco1_222/Y`` 182 fF
   * - antenna
     - ``u_line_buffer.flagged_word[0]`` on met1 at ``eco1_087/A1``, ratio 522
   * - record
     - no row for ``ipp_eco1`` in ``runs/signoff.csv``

The setup and slew misses have one cause. The substitution's selects and
usable bits (``eco1_089``, ``eco1_222`` and their kind) each drive up to 52
multiplexers across all four buffers' gather registers through a single
small gate, and the script repairs neither slew nor timing on the nets that
it makes. A ``repair_design`` and ``repair_timing`` on the ECO's own nets,
with every other net held, is the next step, and it must keep the cell
count under 300.

Of the own checks, the scan shift (8 chains) and the four-state simulation
pass on eco1. The floorplan check fails, because it was written for a
placed database and reads the filled, routed one wrongly (91.6% density
beside the line-buffer pins with the fill, every net off the routing
layers, 7 chain starts). The clock report was not reached.

Repair of the new nets
----------------------

The script now repairs the 299 new nets on placement
estimates before legalizing, with every other net held dont_touch and the
flop and clock gate cells kept. On the same earlier base,
``make eco1-layout`` then inserted 257 buffers in 120 nets, resized 23
cells and added 2 more buffers in the setup repair (445 cells in all), routed
557 nets incrementally (the checker found no marker above li1) and left no
antenna net after one round of 2 diodes. ``make signoff-eco1 THREADS=8
CORES=0-7`` on that build::

    SIGNOFF FAIL ipp_eco1 (not signed off): 26 passed; failed: slack, electrical, goals, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the repair
     - With the repair
   * - setup, func, ss / tt / ff
     - -6.898 / +2.549 / +4.427 ns
     - -0.415 / +3.358 / +4.427 ns (3 endpoints, ``gather_uncorrectable[1]`` to ``u_lb3.macro_data_in[27]``)
   * - hold, func, ss / tt / ff
     - +0.390 / +0.170 / +0.073 ns
     - +0.390 / +0.170 / +0.073 ns
   * - slew and capacitance on the ECO's nets
     - 816 pins over at ss
     - none; only the earlier base's own ``wire6370``, which the base at 42d3d73 no longer has
   * - antenna
     - 1 net
     - pass
   * - cells added (goal at most 300)
     - 187
     - **445**

The repair closes the slew and nearly closes setup, but its buffers take
the ECO over the 300 cells allowed. The multiplexers start at the centre of
the cells they connect, so each select reaches across a whole buffer's
registers. Placing each multiplexer at its gather register and sizing the
select drivers before buffering is the next step, and the ECO must then be
built on the base of a passing clean run.

Multiplexers at their registers
-------------------------------

The gather registers of the four buffers stand in four clusters near their
macros, about 500 to 800 um apart: buffer 0 near (1,250, 1,400) um, buffer 1
between (1,740, 880) and (1,750, 1,320) um, buffer 2 near (1,790, 500) um and
buffer 3 near (2,400, 460) um. Each word's own logic loads stand beside its
registers. The substitution therefore needs 156 wires between clusters, and
a multiplexer placed at the centre of its pins drives one of them from the
middle, which is why the repair needed 258 buffers.

From commit d66a762 the script places each multiplexer by its role. A word's
own multiplexer stands at that word's register, since its other input and
its loads are there. The neighbour choice of word 1 stands at word 0's
register and that of word 2 at word 3's, so that one input is local and the
multiplexer drives the long wire to the word that it serves. A register
whose new loads lie more than 100 um away drives them through one buffer at
the register. The other gates start at the centre of their pins. After the
repair of the new nets, unchanged cells that the repair resized get their
own cell back, and the new cells alone are sized for 0.5 ns of setup margin.

The first build of this kind (commit d66a762 less the last two changes, on
the base at 42d3d73, ``THREADS=4``) added 85 ``buf_6`` source buffers and 35
repair buffers, 292 cells in all, and ``signoff run signoff/ipp_eco1.toml``
on it read::

    FAIL  antenna      6 nets break an antenna rule: ... eco1_source6865 on met3
                       at eco1_078/A0 (ratio 13351.81, at most 6959.96) and 3 more
    OPEN  electrical   55 pins over; worst ANTENNA_2846/DIODE 1.579 ns (at most 1.5)
    OPEN  slack        setup/func/ss_100C_1v60: -0.37895 ns, u_line_buffer.gather_in_frame[2]
                       to u_line_buffer.u_lb2.macro_data_in[31]; 1 of 10686 endpoints miss
    FAIL  frozen       placement: 1 changes: _52484_ (was 1747.54 527.68 R0, is 1749.38 530.4 MX)

with 292 cells added, 0 removed, 4 resized and 1 moved (``eco1_cells`` 293,
at most 300), and equivalence, bench, coverage, mutants, DRC, LVS and IR
drop passing. The three antenna rounds had left 83, 33, 16 and then 6 nets,
with 1,455 diodes in all, which sign-off does not count as added cells.

Each miss had its own cause:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Change
   * - slew on the source buffers' nets
     - a ``buf_6`` drives 1 to 2 mm of wire, and the diodes came after the repair
     - ``buf_16`` source buffers, slew margin 30% in the repair
   * - setup, 0.379 ns at ss
     - placement estimates read 0.45 ns better than the routed wires
     - a sizing pass on the new cells alone with 0.5 ns of setup margin
   * - frozen placement
     - the repair upsized ``_52484_``, and legalization moved and flipped it
     - unchanged cells get their own cell back after the repair
   * - antenna
     - each round of diodes and rerouting left about half of the nets before
     - up to six antenna rounds in the ECO script

The second build (commit d66a762, ``THREADS=3``, same base) added 85
``buf_16`` source buffers and 28 repair buffers, 282 cells and 1,368 diodes,
moved and resized no unchanged cell, and rerouted 394 nets. Its sign-off
passed frozen, goals, slew and load. Setup missed by 0.091 ns at ss on the
same endpoint, through the select and then the line buffer's check-bit
tree into ``u_lb2.macro_data_in[31]``, and two source buffers' nets stayed
over the met3 ratio after six rounds (89, 25, 15, 5, 2 and 2 nets)::

    fail nets: 2 nets break an antenna rule: eco1_source6860 on met3 at eco1_083/A0
    (ratio 14438.67, at most 9937.52), eco1_source6872 on met3 at eco1_071/A0
    (ratio 14386.86, at most 12024.08)

On that path the new cells take 3.7 ns, the select's ``a21boi_4`` and the
``mux2_2`` alone 1.9 ns, so commit 99d2773 sizes the new cells for 1.0 ns of
margin on estimates. The antenna repair widens its margin by 20 points each
round, since the two nets only needed more diode area than a 10% margin
asks. Two tries at repairing on the incremental global route, as the base
flow's global route stage does, were stopped. With diodes
(``-iterations 5 -ratio_margin 30``) the repair inserted 1,257, 591, 508 and
329 diodes in its first four iterations (GRT-0121 warns that it reads the
detailed routes). With jumpers alone (``-jumper_only``) the detailed route
stopped on DRT-1231 at six new pins and one existing pin, and one pass
stood at 187,805 markers at 80%.

On the closed base
------------------

The base of the clean run at e200bae was then used. Its eco1 part, with the
script of that commit, was stopped during its route, since later builds had
shown its antenna repair to diverge. Built from the same base:

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - commit e3ecc91, ``THREADS=8``
     - sizing margin 1.0 ns, antenna margin +20 points a round
     - stopped after five antenna rounds at 79, 36, 8, 16 and 26 nets
   * - commit aee42a4, ``THREADS=8``
     - the 83 multiplexers on source buffers' nets widened to ``mux2_4``,
       antenna margin 10%
     - 282 cells and 511 diodes added, 0 moved, 0 removed, 394 nets
       rerouted; antenna rounds at 55, 20, 4, 2, 2, 2 and then 0 nets;
       sign-off passed every check but setup, -0.047 ns at ss
       (``gather_uncorrectable[0]`` to ``u_lb2.macro_data_in[31]``)

On that path the spliced ``mux2_1`` of word 1 (``eco1_145``) took 1.46 ns
to drive 68 fF of routed wire, which the placement estimates had put far
lower. Commit 4d15e39 adds a stage of its own, ``flow/ipp/eco1_resize.tcl``,
that opens the routed splice with its extracted wires, reads the same
-0.047 ns as sign-off, and sizes only the spliced cells with every other
cell dont_touch and locked. It resized seven (six multiplexers to
``mux2_2`` or ``mux2_4`` and one repair buffer to ``buf_12``), moved them by
5.4 um at most, and rerouted their 24 nets incrementally with no antenna
net left. Its database ``6_eco1_timing`` is eco1's final database.

Its sign-off passed every check, with setup at ss +0.157 ns and the goal
``eco1_cells`` at 282 (282 added, 0 moved, 0 removed); the figures per mode
and corner stand in the record Sign-off from a clean checkout
(``runs/signoff_clean.rst``, section Revision eco1). The substitution paths
read, with ``make eco1-timing`` on the extracted wires::

    6_final setup slack 3.489 ns at u_line_buffer.u_lb2.macro_data_in[31]$_DFFE_PP_/D
    6_final hold slack 0.286 ns at u_line_buffer.hold_in_frame[1]$_DFFE_PP_/D
    6_eco1_timing setup slack 0.157 ns at u_line_buffer.u_lb2.macro_data_in[31]$_DFFE_PP_/D
    6_eco1_timing hold slack 0.341 ns at u_line_buffer.hold_in_frame[1]$_DFFE_PP_/D

so the change took 3.33 ns of the gather stage's slack at ss, more than the
2 ns that the plan kept for it, and the stage keeps 0.157 ns. eco1 adds no
flop, so no clock leaf or scan chain changed.

``make signoff`` in a fresh clone at commit 51ace74 then built eco1 again
on a base revision rebuilt in the same run, with the same scripts. Its stage
logs, the substitution paths' slack and every sign-off figure came out
equal to the build above, and it gave SIGNOFF PASS ipp_eco1
(``runs/signoff_clean.rst``).

Register lookup
---------------

The splice no longer takes the gather registers from the index formula of
the section Splice. ``flow/ipp/eco1.tcl`` traces each word register from its
line-buffer macro instead. Output ``dout0[i]`` of macro ``u_lb<k>`` reaches
one register first, the decoder's input ``read_word[i]``, and that register
reaches one other register through the fewest gates, which is word k bit i.
Buffers count as no gate. The syndrome reaches the other data registers of
the word only through the parity tree, several gates deeper. The select
registers are found by the names that they share with the substitution's
ports.

.. list-table::
   :header-rows: 1

   * - Registers
     - Found by
     - Count
   * - ``gather_word``, 4 words of 26 bits
     - trace from the four line-buffer macros
     - 104
   * - ``gather_uncorrectable[0:3]``, ``gather_in_frame[0:2]``,
       ``gather_top_second``
     - name
     - 8

The splice stops with an ``eco1:`` error when a register or its net is
missing or is found twice, when a count differs from the table, or when the
substitution reads other gather ports than these 112. A net missing at the
source buffers now stops it too. The formula's ``gather_in_frame[3]``, which
has no register in the base and no reader in the substitution, was skipped
there before. The map is written to ``reports/6_eco1.registers.txt``.

At commit 7f60262, ``make eco1-layout THREADS=2 CORES=4-5`` on the base of
release 1.0 wrote a map that is equal, line for line, to the formula's map,
which a one-off script (not committed) dumped from the same
``6_final.odb`` as port, driving register and net: 112 equal lines. On a copy
of that base with the names and nets of ``flagged_word[78]`` and
``flagged_word[52]`` swapped, the trace still gave each port its own
register (``gather_word[0]`` on the register now named
``flagged_word[52]``), where the formula would have read bit 0 of word 1
in place of bit 0 of word 0.

``make eco1-splice-bad`` renames ``gather_in_frame[1]`` and its net in a copy
of the base and passes only when the splice stops on it. At commit 18c6f8b
it printed::

    eco1: the substitution reads 112 gather ports
    eco1: 104 word registers traced from 4 line-buffer macros
    Error: eco1.tcl, 188 eco1: 0 registers named u_line_buffer.gather_in_frame[1], not one
    eco1-splice-bad: the splice stopped on the renamed register as it must

The splice as it stood at commit cb57017, run by hand on the same copy,
stopped only at ``ODB-0440`` when it connected a substitution pin to the
missing net. That log has no lookup error, so the target would fail on it.

The run of ``make eco1-layout`` was stopped in the detailed route after
about 16 minutes, because the 1.0 build's route took 218 minutes of CPU
time, which is close to two hours on two cores. ``6_eco1.changes.txt`` was
therefore not rebuilt and not compared with release 1.0's. Up to the start
of the detailed route, the run's log equals the 1.0 build's log apart from
the three new lookup lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Lookup by trace
   * - Loads moved onto 108 substituted nets
     - 261
     - 261
   * - Substitution cells created
     - 169
     - 169
   * - Multiplexers placed at their registers
     - 156
     - 156
   * - Source buffers
     - 85
     - 85
   * - Cells added after the repair
     - 282
     - 282
   * - Estimated worst slack, max and min
     - 0.434 ns, 0.074 ns
     - 0.434 ns, 0.074 ns
   * - Nets to route
     - 394
     - 394

Instance count
--------------

Sign-off's goal ``eco1_cells`` is the sum of the cells added and moved,
and it leaves out the antenna diodes that eco1's route inserts.
``make eco1-cells`` counts every instance that eco1 changed. It runs ``scripts/eco_count.py``, which
matches the instances of the base's ``6_final`` and eco1's
``6_eco1_timing`` by name and counts each one added, moved (location or
orientation), resized (master) or removed, by kind. Fill and taps are
reported apart and not counted. The check fails above 300, and it also
fails when a database cannot be read or a master is of no known kind. It is
one of eco1's own checks, so ``make signoff-eco1`` now runs it.

On the build of release 1.0 (commit 51ace74), ``make eco1-cells`` at commit
2acf8f2 gave::

    793 instances changed, limit 300: FAIL

.. list-table::
   :header-rows: 1

   * - Kind
     - Added
     - Moved
     - Resized
     - Removed
   * - logic
     - 169
     - 0
     - 0
     - 0
   * - buffers (85 ``buf_16`` source buffers, 28 repair buffers)
     - 113
     - 0
     - 0
     - 0
   * - antenna diodes
     - 511
     - 0
     - 0
     - 0
   * - ties and macros
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 793
     - 0
     - 0
     - 0

The taps are unchanged (44,810). Each ECO stage takes the fill out and
places it again under new names, so the fill figures (382,753 in the base,
382,351 in eco1) say nothing about single cells. The seven cells that the
resize stage sized are counted as added, since the base has none of them.
The same script run from the splice to the resize stage reads 7 resized
(6 logic, 1 buffer) and nothing else, at the same commit::

    openroad -python -exit scripts/eco_count.py --base build/ipp_eco1/6_eco1.odb \
        --eco build/ipp_eco1/6_eco1_timing.odb --out build/ipp_eco1/owncheck/eco_count_resize.txt

``make eco1-cells-bad`` adds 301 cells to a copy of eco1's database and
moves, resizes and removes one cell each. The check fails on that copy and
names all 304 changes, at the same commit and on the same build.

The ECO therefore changes 793 instances, not the 282 that ``eco1_cells``
reads. The check fails on eco1 as released, and ``make signoff-eco1``
reports it as failed unless it is listed as pending.

Nets whose routing differs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The splice reports 394 nets rerouted and the resize 24. Sign-off's frozen
check gives ``nets_rerouted`` 1,092 (``signoff run signoff/ipp_eco1.toml
--only frozen`` on the same build). The script compares the shapes of each
net's wires and special wires between the two databases and finds the same
1,092 nets:

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Routed at whose request
   * - new nets
     - 282
     - the splice
   * - existing nets with a pin of an added cell
     - 112
     - the splice
   * - nets that gave up loads to the substituted nets
     - 56
     - none, the splice does not take their wires off
   * - nets given antenna diodes and nothing else
     - 4
     - the antenna repair
   * - signal nets with the same pins, within 50 um of a changed cell
     - 579
     - none, except ``net5254``
   * - signal nets with the same pins, farther away
     - 23
     - none, except ``net5230``
   * - clock nets with the same pins
     - 36
     - none
   * - supply nets
     - 0
     - none
   * - Total
     - 1,092
     -

The first two classes are the splice's 394 nets, and the resize's 24 lie
among them. The 511 diodes sit on 73 signal nets, 67 of them new. The library's
incremental route takes the wires off ``net5230`` in both stages and off
``net5254`` in the resize, because their ``RESET_B`` pins stopped the router
with DRT-1231. The other 636 nets with the same pins, 36 clock nets among
them, were rerouted by the incremental detailed route without being asked.
Their cause was not traced in the router's log. The pins of VDD and VSS
change with the fill and the diodes, but their special wires are
unchanged. Between the splice and the resize stage alone (the command
above), 40 nets differ: the 24 nets of the resized cells, 14 nearby nets
(``net5254`` among them), ``net5230`` and ``clock_leaf_141_clock``.

Antenna cause and instance count
--------------------------------

The ECO count now takes in every added, moved, removed or resized instance,
diodes included, and fill and tap cells left out. The eco1 of release 1.0
counts 282 logic cells and 511 diodes, 793 in all, against 300 allowed. Its
antenna rounds had found 55, 20, 4, 2, 2, 2 and then 0 nets.

To find the cause, the 511 diodes were taken off the release splice
(``6_eco1.odb``) and ``check_antennas -verbose`` was run on its wires. It
found 38 pins on 35 nets, of two kinds::

    eco1_source6944  eco1_156/A0 (mux2_4)  met4  partial side-area ratio 5610.86  required 4025.60
    eco1_source6928  eco1_186/A0 (mux2_4)  met3  partial side-area ratio 2864     required 400.00

In 18 pins the wire reaches the driver's diffusion, and a buf_16 output
(3.564 um2) allows a ratio of 4,026. These wires climb to met4 for 600 to
950 um between clusters, and the checker charges that met4 to the one
``mux2_4`` input (0.2475 um2) at its far end, which gave ratios of 4,151 to
6,176. A diode adds only about 174 to the allowed ratio, so the source
buffers' 48 wires took 404 of the diodes, up to 32 on one wire, and each
round found new violations on the nets that it had rerouted. In
the other 20 pins the input sees a met2 or met3 run that reaches the driver
only through met4, and no diffusion at all, so 400 is allowed (62 um of
met3 on a ``mux2_4`` input).

The attempts below were built on the base at ``build/ipp`` with the
``flow/ipp/eco1.tcl`` of each commit, run directly with the environment of
the Makefile's recipe (``openroad -threads 2``), two at a time on
``taskset -c 0-1`` and ``2-3``, each in its own build folder. A count
compares every instance of a database with the base's by name, cell,
location and orientation, with fill and tap cells left out.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Logic cells
     - Diodes
     - Antenna rounds (nets)
     - Count
   * - release 1.0
     - 83 multiplexers widened to ``mux2_4`` after the repair
     - 282
     - 511
     - 55, 20, 4, 2, 2, 2, 0
     - 793
   * - 1, commit 8b029da
     - every multiplexer with a data input driven from more than 100 um
       away widened to ``mux2_8`` (0.492 um2), 129 cells
     - 282
     - 102
     - 41, 12, 0
     - 384
   * - 2, commit 17689d4
     - as 1, and the neighbour choice of word 2 placed at word 3's
       registers, which needs 25 fewer source buffers (60); 154 widened
     - 275
     - 80
     - 39, 7, 0
     - 355
   * - 2, rerun, commit df34e45
     - as 2, with the widening before the repair of the new nets
     - 260
     - 105
     - 45, 8, 0
     - 365

Wider inputs removed the first kind. On build 2, with its 80 diodes taken
off again, ``check_antennas`` found 18 pins on 15 nets, all of the second
kind (13 on met3, 4 on met2, 1 on met1), for example::

    eco1_source6933  eco1_139/A1 (mux2_8)  met3  partial side-area ratio 2202  required 400.00

so such an input now takes one or two diodes. Build 2 needed 18 more
repair buffers than build 1, because the repair saw the neighbour choices
of word 2 still as ``mux2_1`` cells driving 600 um to word 2. The rerun
widens them first and saves 15 of those buffers, but its route left 25 more
diodes, 79 against 57 on the source buffers' wires and 9 against 8 on the
multiplexers' own, so the difference lies in the route and not in the
change.

Jumpers could not remove the second kind. The global router's jumper
(``repair_antennas -jumper_only``) bridges a run two layers up, which for
met3 is the frozen met5, and met4 carries a supply strap every 13.6 um, so
no met4 jumper crosses a met3 run in its own direction. A test on 13 nets of
build 2 (not a build) rewrote their global-route guides so that each long
met2 run crossed a met4 bridge two gcells from the pin, and each met3 run
stepped a row aside through a short vertical met4 hop. The detailed router
routed the 13 nets without markers but kept its met2 and met3 paths through
the gaps, since it treats guides as a cost and not as a bound, and the
checker found the same 16 pins.

Timing was measured on build 2 after ``flow/ipp/eco1_resize.tcl`` and
extraction (``flow/ipp/eco1_timing.tcl``)::

    6_eco1_timing setup slack -0.064 ns at u_line_buffer.u_lb2.macro_data_in[31]$_DFFE_PP_/D
    6_eco1_timing hold slack 0.321 ns at u_line_buffer.hold_in_frame[2]$_DFFE_PP_/D

On that path the select of the neighbour choice of word 1 (``eco1_141``, a
``nor2b_4``, already the largest cell) drives 26 ``mux2_8`` select inputs
with 1.0 ns of slew, and the resize stage could only upsize one buffer. A
resize stage that may insert buffers (commit 914b06a, reverted in 56abef6)
stopped on RSZ-0074 on a base net, whose global route the incremental
router had not kept. The rerun of build 2 repairs the new nets with the
wide multiplexers in place and reads +0.080 ns of setup and +0.321 ns of
hold on its routed splice, which the resize stage left unchanged (0 cells
resized, 0 nets rerouted, no diode added).

``signoff run signoff/ipp_eco1.toml --only
antenna,frozen,goals,routing,slack,electrical --out build/so_b`` on build 2
(its files copied into ``build/ipp_eco1``)::

    PASS  frozen       7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    FAIL  slack        setup/func/ss_100C_1v60: -0.064131 ns, gather_uncorrectable[0] to u_lb2.macro_data_in[31]

Its goal ``eco1_cells`` read 275, since the sign-off's own count leaves the
diodes out, and the other goals failed for want of the figures of checks
that were not run.

The rerun of build 2 was copied into ``build/ipp_eco1`` and judged the same
way (``--out build/so_c``)::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        72 of 72 items passed
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=0.079056 hold_slack_ns=0.092221 eco1_cells=260

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Rerun of build 2 (commit df34e45)
   * - Logic cells added
     - 282
     - 260
   * - Diodes added
     - 511
     - 105
   * - Cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - Changed instances (at most 300)
     - 793
     - **365**
   * - Nets rerouted
     - 394
     - 372
   * - Substitution paths, setup at ss / hold at ff
     - +0.157 / +0.341 ns
     - +0.080 / +0.321 ns
   * - Antenna, frozen, routing, electrical, slack
     - pass
     - pass

None of the builds reaches 300. The rerun of build 2 is the best one that
also meets timing, and build 2 itself counts 355 but misses setup by 0.064
ns. What limits both is the second kind of violation. The 260 logic cells
leave 40 instances for diodes, but the first check of each route found 42
to 54 pins and later rounds 7 to 12 more. On build 2, 16 of the 18 pins
that needed diodes were far multiplexer inputs on a met2 or met3 run of 140
to 680 um that meets the driver only through met4, where a ``mux2_8`` input
allows 123 um. No wider multiplexer is in the kit, a jumper over met3 needs
met5, and the detailed router does not follow gaps in the guides, so each
of these inputs still takes a diode. The lever that is left is fewer wires
between clusters, by making the substitution where both words already
meet, in the patched RTL. That was not tried.

``signoff run signoff/ipp_eco1.toml --only equiv,placement,drc,lvs --out
build/so_c2`` on the same files passed equiv (6 items), placement (4), DRC
(3) and LVS (10). Not run on the new eco1: the rest of ``make
signoff-eco1`` (gate-level simulation, IR drop, the record and the own
checks among them) and ``make eco1-layout`` through its stamps, since the
builds ran the scripts directly. ``build/ipp_eco1`` holds the rerun's
files, and its stamps still name the release scripts, so the next ``make
eco1-layout`` builds it again.

On the release 1.1 base
~~~~~~~~~~~~~~~~~~~~~~~

The release run (``make signoff`` at commit 9ea6b80, ``runs/signoff_clean.rst``)
started before these builds ended, so it built eco1 with release 1.0's
method and the register lookup by trace. On its new base that eco1 counts
967 changed instances (169 logic cells, 117 buffers, 681 diodes; ``make
eco1-cells``), more than the 793 of release 1.0, because its antenna rounds
added 681 diodes where 1.0's added 511.

The method of commit df34e45, merged at 158f466, was then built on the
release run's base with ``make eco1-layout THREADS=4 CORES=0-3`` in a
separate checkout at 158f466, through the stamps, and counted with
``scripts/eco_count.py`` and timed with ``make eco1-timing``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run (method of 1.0)
     - Commit 158f466
   * - Logic cells, buffers, diodes added
     - 169, 117, 681
     - 169, 95, 107
   * - Changed instances (at most 300)
     - 967
     - 371
   * - Nets rerouted by the splice
     - 398
     - 376
   * - Substitution paths, setup at ss (base +4.344 ns)
     - +0.213 ns
     - +0.255 ns
   * - Substitution paths, hold at ff (base +0.285 ns)
     - +0.345 ns
     - +0.326 ns

The repository's eco1 is therefore at 371 changed instances on the release
1.1 base, still over 300. That build has not been through sign-off, and it
is not part of release 1.1.

Guided long nets
~~~~~~~~~~~~~~~~

With the 107 diodes taken off the build of commit 158f466 on the release
base, ``check_antennas -verbose`` found 33 pins on 28 nets. Every one is
held to the ratio of 400 that applies when no diffusion is connected, on
met3 (26 layer checks), met2 (8) and met1 (2), with partial side-area
ratios from 438 to 2,329. Each is a run at the load's end that meets the
driver only through met4. In a typical case, the source buffer of a word-1
bit (``eco1_source6851``) stands at (1,761, 1,134) um and drives
multiplexers at word 0, (1,259, 1,433) um, and at word 3, (2,481, 473) um.
The router took met4 south from the buffer and then about 680 um of met3
east into the word-3 input::

    eco1_source6851  eco1_121/A1 (mux2_8)  met3  partial side-area ratio 2329.22  required 400.00

Two routings were then built on the release base, each from the splice of
commit 158f466 with one change, run directly with the Makefile recipe's
environment (``openroad -threads 4`` on cores 0-3 and ``-threads 3`` on
cores 4-6) and counted with ``scripts/eco_count.py``:

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Antenna rounds (nets)
     - Diodes
     - Count
   * - commit 158f466
     - none
     - 50, 11, 0
     - 107
     - 371
   * - lower layers, not committed
     - the changed nets routed on met1 to met3
     - 52, 9, 1, 0
     - 103
     - 367
   * - guided, commit 1b96657
     - a met3 trunk on the driver's row and a met4 drop at each far load
     - 6, 3, 0
     - 23
     - **287**

For the lower layers, ``set_routing_layers -signal met1-met3`` before the
incremental global route did not hold for the nets that it routed, and 187
met4 guides came back, so the script moved them to met2. The route then had
the same fault one layer down, with long met2 runs at the loads that
reached the driver only through met3.

The guided build replaces, after the incremental global route, the guides
of every new net with a load more than 100 um from its driver (188 nets).
The new guides are a met3 trunk three gcells tall along the driver's row
and a met4 drop three gcells wide in each far load's column. When met3 is
etched, the far loads are not yet connected to the trunk. When met4 is
etched, the whole net is connected to the driver's diffusion, and a
``mux2_8`` input behind a ``buf_16`` is then allowed a ratio of 4,026. The
first antenna check then found 6 nets instead of 50.

``flow/ipp/eco1_resize.tcl``, extraction and ``flow/ipp/eco1_timing.tcl``
on the guided build (cores 0-6, ``-threads 4``)::

    eco1_resize: 2 added cells resized, 3 nets rerouted
    6_eco1_timing setup slack 0.220 ns at u_line_buffer.u_lb2.macro_data_in[31]$_DFFE_PP_/D
    6_eco1_timing hold slack 0.325 ns at u_line_buffer.hold_in_frame[2]$_DFFE_PP_/D

Its count is 287 changed instances (169 logic cells, 95 buffers, 23
diodes), within the 300 allowed. ``signoff run signoff/ipp_eco1.toml --only
antenna,frozen,routing,slack,electrical,goals,drc,lvs`` on that build passed
antenna, frozen, routing, slack, DRC and LVS. Goals failed for want of the
figures of the checks left out, and electrical failed on one net that eco1
does not change::

    fail slew/func/ss_100C_1v60: 2 pins over; worst _52972_/X 1.623 ns (at most 1.486), _52974_/A2 1.623 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst _52972_/X 50.95 fF (at most 45.79)

The ``xor2_1`` drives a 152 um met3 run of the write-back into ``u_lb3``
along y = 475 um, which is also the row of word 2's source buffers and so
of their trunks east to word 3. Its route kept the base's path but for one
met1 jog, and its extracted load grew from 36.4 fF in the base to 49.2 fF,
nearly all of it coupling to the new trunks on the neighbouring tracks. The
same net read 43.1 fF in release 1.1's eco1 and 45.9 fF in the build of
commit 158f466. Routing that net again gave the same path and the same
load.

The resize stage now reads the limit violations off the extracted wires and
buffers every net of an unchanged driver among them, with a ``buf_4`` at
the driver that takes over all the loads (commit a1b5040). On the guided
build it buffered that one net, whose driver then sees 2.2 fF::

    eco1_resize: 1 unchanged nets over their limits buffered: _10586_
    eco1_resize: 2 added cells resized, 1 cells added, 5 nets rerouted

The same checks but DRC and LVS, run again on the result (``-threads 3``
for the resize stage), then passed, goals aside, with setup +0.218 ns, hold
+0.074 ns and ``eco1_cells`` 265, and
``flow/ipp/eco1_timing.tcl`` read +0.220 ns of setup and +0.325 ns of hold
on the substitution paths, as before. The count is 288.

The release run at commit a1b5040 built eco1 this way with 8 threads
(``runs/signoff_clean.rst``). Its antenna rounds found 6, 3 and 0 nets, as
here, its resize stage buffered the same net, and ``make eco1-cells`` counted
the same 288 changed instances (169 logic cells, 96 buffers, 23 diodes).
``make eco1-timing`` read +0.220 ns of setup at ss and +0.325 ns of hold at
ff on the substitution paths, against +4.344 ns and +0.285 ns in the base.

Where both words meet
~~~~~~~~~~~~~~~~~~~~~

The third candidate, making the substitution where both words already meet,
was examined on the release base's placement and not built. The gather
registers of the four words stand at median positions of (1,250, 1,414),
(1,750, 1,114), (1,764, 471) and (2,395, 476) um. Each word's loads stand
within about 400 um of its own registers. They are the column select of
its window row, the hold register of the next buffer's write-back and the
first gate of that write-back. The four words meet only at the window's border logic near
(1,300, 1,000) um, and there as 13-bit halves after the column select. The
write-back of word k needs the whole substituted word at word k's own
registers. A substitution at the window would therefore take 78
multiplexers there, while the write-back would still need 130 of its own
(words 0 to 2 and both neighbour choices), with the same long wires between
the words.

Clock insertion on the frozen tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

eco1 changes no cell of the clock tree, yet its latest insertion at ss
reads 3.009 ns against the base's 2.971 ns. The per-pin tables of
``make clock-report`` and ``make eco1-clock-report`` (``clock_ss.tsv`` of
each revision) were compared pin by pin on the build of the release run at
commit b5165d4, together with the extracted ss parasitics of both
revisions.

The difference starts at the output of ``clock_column_3_121``, the
``clkinv_8`` under the second trunk stage that feeds the east column's
branches, and grows along the branch to the base's latest leaves there.
Neither branch net is among the 11 clock nets that the ECO's route changed.
Their load grew from coupling to eco1's source nets, the ``buf_16`` driven
neighbour-word wires of the guided long nets, which run on the
neighbouring tracks::

    net                          total ss (fF)    coupling (fF)    main new neighbour
    clock_column_3_121_clock      63.6 -> 79.7     2.4 -> 34.7      eco1_source6874, 31.0 fF
    clock_column_3_0_111_clock    98.2 -> 112.7    7.1 -> 35.7      eco1_source6849, 22.6 fF

.. list-table::
   :header-rows: 1

   * - Pin on the path to ``u_registers.count[233]``
     - Base (ns)
     - eco1 (ns)
   * - ``clock_column_3_121/Y``
     - 1.718
     - 1.745
   * - ``clock_column_3_0_111/Y``
     - 1.961
     - 2.011
   * - ``clock_column_3_0_1_0_105/Y``
     - 2.582
     - 2.653
   * - ``clock_leaf_180/X``
     - 2.926
     - 3.004
   * - ``u_registers.count[233]`` clock pin (latest sink of eco1)
     - 2.931
     - 3.009

The base's own latest sink, ``u_convolution.g_tap[12].u_multiplier.product_sum[17]``,
moves from 2.971 to 2.992 ns under the same coupling. The insertion stays
within its 3.5 ns limit and the skew at ss within 0.6 ns (0.441 ns), so no
change was made. A later ECO that must keep the tree's figures can give its
long nets a spacing rule on the tracks next to the clock branches.
