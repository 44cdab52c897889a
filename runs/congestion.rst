Placement density of the convolution
====================================

The congestion map of the clean run's global route (commit b6a843e, the
placement target density at 0.60) showed one hot area: the window and the
convolution's multipliers and adder tree, packed in the middle of the band at
the placer's target density, while the eastern third of the band was nearly
empty. The map's figure is the routing usage of a gcell, the power rails
and straps included, so an empty part of the band reads about 50%.

The detailed route spent most of its time in its first four iterations,
about 24 processor minutes each out of 1 hour 49 minutes in all. The
markers of the second ECO round lay elsewhere, at the top edge of
``u_col_offset`` (``runs/eco_route.rst``), so they do not tie to this area.

A run was taken from the same netlist and floorplan with the target density
at 0.45 and every other setting of commit 42d3d73, through global route and
the first detailed route, on four threads. Its usage was read from the
global route's heat map (``gui::dump_heatmap``) over the band's gcells.

.. list-table::
   :header-rows: 1

   * - Figure
     - density 0.60 (clean run)
     - density 0.45
   * - band gcells at 80% or more
     - 7,346
     - 5,976
   * - band gcells at 90% or more
     - 3,010
     - 1,869
   * - band gcells at 100%
     - 593
     - 499
   * - global route demand on met1 / met2 / met3
     - 106,872 / 79,423 / 55,975
     - 119,721 / 87,168 / 51,743
   * - worst setup slack after the first global route, ss
     - -0.324 ns
     - -0.555 ns
   * - worst setup / hold slack after the global route's repair
     - +0.026 / +0.105 ns
     - +0.026 / +0.102 ns
   * - detailed route, violations after iterations 0 to 3
     - 26,367 / 15,085 / 14,411 / 2,559
     - 24,122 / 15,034 / 13,713 / 2,373
   * - detailed route, processor time of iterations 0 to 3
     - 24.2 / 23.2 / 27.2 / 24.6 min
     - 17.4 / 17.9 / 16.9 / 17.1 min
   * - detailed route, processor time in all
     - 1 h 49 min (8 threads, 16 min)
     - 1 h 15 min (4 threads, 20 min)

The lower target spreads the cluster over about a third more area. The wires
grow by about a tenth on met1 and met2, and the first global route's slack
is 0.23 ns worse, which the repair after it recovers in full. The detailed
route takes 31% less processor time for the same number of violations, so
the density was the cause of the time, and the flow places at 0.45 from
commit 42d3d73. The band beside the line-buffer pins stays under the ECO's
0.60, which the floorplan check measures.

Not done: the gather stage's slack at the global route was not measured in
either run, because a query over its 142 registers did not finish in the
time given. On the routed database of the earlier clean run (0.60), with
extracted wires, the worst path from the gather registers into the logic
has +4.312 ns at ss (``make eco1-timing``, ``runs/eco1.rst``); at 0.45 it
has not been read.
