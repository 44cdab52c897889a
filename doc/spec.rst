Tegu-IPP specification
======================

Tegu-IPP is the image preprocessing pipeline of a radiation-tolerant payload
processor. The chip places the block ``ipp`` twice, once for each
focal-plane output. It is one flat block in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, clocked at 12.0 ns (83.3 MHz).
What is seen at its ports and registers is given in the interface document
(Tegu-IPP interface). This document describes how the block is built.

Units and pipeline
------------------

The units follow the data from west to east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - Packet decoder and registers
     - ``ipp_decoder``, ``ipp_registers``
     - input register, pixel and packet separation, row and column counters,
       shadow and active registers, table writes, error counters, trailer
   * - Defect substitution
     - ``ipp_defect``
     - reading ahead of the sorted defect list, matching and substitution
   * - Column correction
     - ``ipp_column``
     - offset, gain and clamp from the column tables
   * - Line buffers and window
     - ``ipp_line_buffer``, ``ipp_window``
     - four line buffers, gather stage, write-back chain, end-of-frame
       advances, borders
   * - Convolution
     - ``ipp_convolution``, ``ipp_multiplier``
     - 5 x ``KERNEL_W`` products, carry-save tree, round, shift and clamp
   * - Binning, stride and crop
     - ``ipp_binning``
     - 2x2 binning with the row sums in memory, stride, crop, output
       register and trailer
   * - Wrappers
     - ``ipp_sram``, ``ipp_secded_encoder``, ``ipp_secded_decoder``,
       ``ipp_clock_gate``, ``ipp_clock_mux``, ``ipp_reset_sync``
     - memories with their code and test bypass, clock gate, clock
       multiplexer, reset synchronizer

``KERNEL_W`` is the number of kernel columns, odd, from 3 to 7. None of the
three values changes the throughput.

Window advance
~~~~~~~~~~~~~~

The window advances at most once a clock. Every pixel that reaches the line
buffers advances it by one column. The output centred h = (``KERNEL_W``-1)/2
columns to the left of the new column is then complete, except at the end of
a line, where h more advances are owed before the last h outputs of the line
are complete. When lines arrive back to back, the first h columns of the
next line pay this debt, and the border substitutes the columns that lie
beyond the line. In a clock without a pixel the window advances on its own
while advances are owed and the next line has not begun. Once the next
line's first column has arrived, only that line's columns pay the rest,
because an advance of its own would put an empty column inside the new
line. After the last line of a frame, the line buffers
generate two more lines of W columns (rows H and H+1) from their contents,
followed by the h owed advances, so that the frame's last rows complete
without waiting for the next frame. The frame gap of 2W + 128 clocks leaves
room for these advances, the pipeline and the trailer.

Line buffers
~~~~~~~~~~~~

Buffer k holds row r-k-1 while the window takes row r. For each column pair
all four buffers are read at the same word in one clock, and their decoded
words meet in one register stage, the gather stage, each with its
uncorrectable bit and its row-in-frame bit. Buffer 0 is then written with the
pair of the current row, and buffer k with the word that buffer k-1 gave to
the gather stage, so whatever the window sees also moves down the chain.

A buffer is read at most once every two clocks, because a read serves two
pixels. When a write falls in the same clock as a read, the write is held in
a one-word register for one clock, which never holds a read.

The row-in-frame bit of buffer k is set when k < r <= H+k. The buffer's word
is decoded, counted and flagged only then. Outside that range the buffer
holds rows of an earlier frame, power-up contents or the filler of rows H
and H+1, and the border replaces those rows.

Memory code
-----------

Each memory word is a (32,26) extended Hamming code. Bits 0 to 25 of the
stored word hold the data bits d0 to d25, bits 26 to 30 the check bits c0 to
c4, and bit 31 the overall parity.

Data bit j has the j-th value of the sequence of 5-bit numbers from 3 to 31
that are not powers of two, in ascending order (d0 has 3, d1 has 5, d2 has
6, d3 has 7, d4 has 9, and d25 has 31). Check bit ci is the exclusive OR of
the data bits whose value has bit i set. The parity bit makes the exclusive
OR of all 32 bits zero.

To decode, the syndrome s is the stored check bits XOR the check bits
computed from the stored data, and q is the exclusive OR of all 32 stored
bits.

.. list-table::
   :header-rows: 1

   * - q
     - s
     - Result
   * - 0
     - 0
     - no error
   * - 1
     - 0
     - the parity bit is wrong: corrected
   * - 1
     - 2^i
     - check bit ci is wrong: corrected
   * - 1
     - value of dj
     - data bit j is inverted: corrected
   * - 0
     - not 0
     - uncorrectable

Each memory's 26 data bits are packed as follows.

.. list-table::
   :header-rows: 1

   * - Memory
     - Data bits
   * - line buffers
     - ``[11:0]`` even pixel, ``[12]`` its flag, ``[24:13]`` odd pixel,
       ``[25]`` its flag
   * - column tables
     - ``[12:0]`` even column, ``[25:13]`` odd column
   * - defect list
     - ``[9:0]`` column, ``[19:10]`` row, ``[25:20]`` zero
   * - binning row sums
     - ``[12:0]`` pair sum, ``[13]`` flag, ``[25:14]`` zero

Latency
-------

The latency bound is two line times plus 19 clocks, from the bottom-right
pixel of a 2x2 bin entering to that bin's output. Two line times are spent
waiting for the rows below the window centre. The clocks are counted from
the clock in which the pixel is on the input to the clock in which the word
is on the output (Tegu-IPP interface, Output stream), and are budgeted as
follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clocks
   * - Input register
     - 1
   * - Defect substitution, including the wait for the right neighbour
     - 2
   * - Column correction
     - 2
   * - Gather stage and border select
     - 2
   * - Wait for the columns right of the window centre
     - (``KERNEL_W``-1)/2
   * - Multipliers
     - 2
   * - Adder tree
     - 2
   * - Round, shift and clamp
     - 1
   * - Binning
     - 1
   * - Stride, crop and output register
     - 1
   * - Total with ``KERNEL_W`` = 3, 5 and 7
     - 15, 16 and 17

The memory reads are issued early enough that they add no latency.

Clocks, reset and test
----------------------

``clk`` and ``scan_clk`` meet at the clock multiplexer ``ipp_clock_mux`` at
the west edge, selected by ``test_mode``. ``test_mode`` must only change
while both clocks are stopped. One tree drives every register and the eight
macro clock pins. Clock gates (``ipp_clock_gate``, cell
``sky130_fd_sc_hd__sdlclkp_4``) sit on the window advance, on the
convolution stage enables and on the binning enables, and their test enable
is ``scan_en``.

``rst_n`` is asserted asynchronously and released through the two-flop
synchronizer ``ipp_reset_sync``, which ``test_mode`` bypasses. The
``scan_clk`` domain holds no state of its own, so ``rst_n`` is the only
reset. Its minimum length is two periods of ``clk``. Every control register
has an asynchronous reset, so the length only has to cover the release of
the synchronizer, whose two stages are both cleared by the assertion.

In the scan modes the constraints time ``rst_n`` like any other input on
the scan clock, with 0 ns of hold counted from the mean clock arrival at the
registers. That arrival comes 2.815 ns after the edge at the block's
``scan_clk`` pin at ss and 1.051 ns at ff, so the tester must hold
``rst_n`` after the edge at the pin until that arrival (Tegu-IPP
integration, Test mode and scan). The synchronizer's clock
arrives later than the mean, and through its port buffer alone ``rst_n``
would reach the synchronizer's flops inside their removal time.
The placement stage therefore puts one delay cell
(``sky130_fd_sc_hd__dlygate4sd3_1``, 1.27 ns at ss and 0.46 ns at ff) in
front of the synchronizer's two flops and marks it dont_touch, so that the
later timing repair keeps it. The functional bound of one pixel clock on
``rst_n`` keeps more than 2 ns of slack with it.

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
     - 0 at the capture edge

In ``capture`` the constraints leave ``scan_en`` free, so its fall after the
last shift is timed on the tester's budget to every scan enable and clock
gate test enable, together with the capture paths.

The flow replaces every flip-flop with a scan flip-flop and stitches eight
chains by placement, none ending on the first stage of the reset
synchronizer. The stitcher fills the chains in turn up to the shortest
possible shift, so with 4,971 flops seven chains hold 622 and the last 617.
The shift time is that of a split into exactly equal chains. In test mode each memory wrapper deselects its macro and
loads its capture register from the write data register, so the logic on both
sides of the macro is observable and controllable.

ECO provision
-------------

The revision eco1 is the block's one functional ECO. It replaces the two
pixels of a line-buffer word with an uncorrectable error by the same two
columns of the adjacent line, which the neighbouring buffer returns in the
same clock. The base revision passes such pixels flagged. Both revisions have
the same ports, registers, counts and output timing, and they differ only in
the pixels that an uncorrectable line-buffer word gives to the window and to
the write-back. eco1 is built from a patch to a copy of the RTL (see RTL
freeze).

Substitution
~~~~~~~~~~~~

At row counter r, for column pair p, buffer k returns row r-k-1 at word p,
and all four buffers are read in the same clock. Only a word whose
row-in-frame bit is set (k < r <= H+k) takes part, either as a bad word or
as a replacement. A word with an uncorrectable error is replaced from the
first usable neighbour in this order.

.. list-table::
   :header-rows: 1

   * - Buffer with the uncorrectable word
     - Replacement taken from
   * - ``u_lb0``
     - ``u_lb1``
   * - ``u_lb1``
     - ``u_lb0``, or ``u_lb2`` when ``u_lb0`` is unusable
   * - ``u_lb2``
     - ``u_lb1``, or ``u_lb3`` when ``u_lb1`` is unusable
   * - ``u_lb3``
     - ``u_lb2``

A neighbour is usable when its row-in-frame bit is set and its own word has
no uncorrectable error. A corrected single-bit error leaves it usable. The
replacement is the neighbour's decoded word as a whole, that is both 13-bit
pixels with their value and flag bits. The replaced pixels therefore carry
the flags of the neighbour's pixels and are unflagged unless those pixels
were already flagged. The stored value bits of the bad word are dropped. A
neighbour with an uncorrectable word is never used, even where it has a
usable neighbour itself, so when ``u_lb1`` and ``u_lb2`` are both
uncorrectable, ``u_lb1`` can only take ``u_lb0`` and ``u_lb2`` only
``u_lb3``.

With no usable neighbour, both pixels pass flagged with their value bits as
stored, as in the base revision.

For a bad word of row y = r-k-1, a replacement from buffer k+1 is row y-1
and one from buffer k-1 is row y+1, in both cases with the pixels that were
written into the neighbour, including any replacement made earlier in the
chain.

Window and write-back
~~~~~~~~~~~~~~~~~~~~~

The window and the write-back chain both take the word after the
substitution. The window row that buffer k supplies holds the replacement,
and so does every border row that replicates or mirrors it. Buffer k+1 is
written with the replacement (for k < 3) with fresh check bits, so the
replaced pixels keep it for the rest of the frame. Row y therefore reaches
the window with its stored pixels through the input and buffers 0 to k-1,
and with the replacement through buffers k to 3. An unreplaced bad word
moves down the chain flagged, as in the base revision.

Gaps between or within lines make no difference. The four words of a column
pair are always read in one clock, and a write that meets a read is held for
a clock with the word after the substitution.

Counts
~~~~~~

The bad word is counted once, when it is read, in the uncorrectable count of
its own buffer in the trailer, whether or not it is replaced. The
neighbour's read is counted in its own buffer's counts as in the base
revision, and the replacement adds no count. Every trailer count is the same
in both revisions.

Row-in-frame rule and injection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the row-in-frame bit stops at k < r <= H+k, the filler of rows H and
H+1 is never usable, so it can never enter an output unflagged. At r = H+1
``u_lb0`` returns the filler of row H, so a bad word in ``u_lb1`` then takes
``u_lb2`` (row H-2). At the top of the frame the lower bound applies in the
same way. At r = 1 ``u_lb1`` holds no row of the frame, so a bad word in
``u_lb0`` passes flagged, and at r = 2 a bad word in ``u_lb1`` can only take
``u_lb0``.

The injection registers act as in the base revision. A double-bit injection
into buffer k at word p, applied to its write at row counter r
(k <= r <= H-1+k and r <= H), makes that word uncorrectable when it is read
at r+1 with row r-k, and the rules above then decide its replacement. A
single-bit injection is corrected and replaces nothing. The four words that
are read together were written together in one clock, and an injection
alters one memory's word, so two uncorrectable words in one read cannot be
made through the ports. A testbench must alter the stored words to show a
neighbour with an uncorrectable error of its own.

Implementation
~~~~~~~~~~~~~~

The base revision already registers each buffer's uncorrectable bit and
row-in-frame bit at the gather stage, keeps 2 ns of setup slack on the
gather paths, and keeps placement room around the line-buffer decoders. The
multiplexers of eco1 sit between the gather registers and both the border
select and the write-back data, so no register is added or renamed. Each
buffer needs 26 two-input multiplexers for its word, and ``u_lb1`` and
``u_lb2`` another 26 each to pick between their two neighbours, which gives
about 156 multiplexers and their select gates, within the 300 cells allowed.

Nothing in the base revision reads the row-in-frame bit of ``u_lb3``, so
synthesis removes its flop. eco1 rebuilds that bit from the bit of ``u_lb2``
and the border select's row-3 flag (``gather_top_second``), because the two
bits differ only at r = 3. This keeps the patch free of new flops.

The registers whose inputs change are the window's newest column, the
write-hold registers of buffers 1 to 3, and the write-data registers of
``u_lb1`` to ``u_lb3``. Their fan-in cones also hold the border select and
the encoders of the three buffers, so the cell count above holds only when
the layout ECO inserts the multiplexers between the gather registers and
their existing loads. Copying the re-synthesized cones would move several
times as many cells.

Floorplan and power grid
------------------------

The outline, the macro rows, the channels, the pins and the power grid are
derived in the floorplan document (Tegu-IPP floorplan). In short, the die is
3,049.80 by 1,906.72 um at 45.0% utilization for the netlist of
``KERNEL_W`` = 5, the eight macros stand in two rows of four flush with the
north and south core edges with their port 0 pins facing the 1,052 um band
between them, and the logic fills the band in data-flow order from west to
east. The met5 straps are the block's supply pins, at one pitch and phase
symmetric about the die's centre line, fed only at the west and east edges,
and the block's share of the static drop is 1% on each rail.

Timing budgets
--------------

The slow corner is ss, 1.60 V, 100 C, and the fast corner ff, 1.95 V, -40 C.
Every corner carries 5% derates, early and late, on cells and nets. The
SRAM macros have only a typical view (1.80 V, 25 C), so their delays are
scaled to the corner by the ratio that the kit's cells show on this block's
clock tree (1.78 at ss and 0.68 at ff against tt) and then take 10% each
way. The scale only widens the 10%, so the SRAM's late derate is 1.958 at
ss and 1.10 elsewhere, and its early derate 0.612 at ff and 0.90 elsewhere.
The macro's setup and hold values are used as the view gives them, and
``make sram-timing`` reports the derate or value at which each group of
SRAM paths would fail. Setup uncertainty is 0.36 ns and hold uncertainty
0.05 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - register to register
     - 12.0 ns, less 0.36 ns of uncertainty and the derates
   * - macro read to capture register
     - about 4.8 ns from the data after the falling edge to the next rising
       edge, so the capture registers stand next to the data pins
   * - input port to the first register
     - 12.0 ns less the 5.4 ns input delay
   * - last register to output port
     - 12.0 ns less the 4.8 ns output delay
   * - scan ports in ``shift`` and ``capture``
     - 8.0 ns input and output delay on the 40 ns scan clock, with
       ``scan_en`` timed in ``capture`` to every scan enable and clock gate
       test enable
   * - SRAM address and control pins
     - 0.10 ns maximum transition

The port delays count from the mean clock arrival at the registers. Both
neighbours balance their trees to 3.5 ns, and the stream budgets assume it.
Where this block's mean arrival L is earlier, an input really arrives
3.5 - L later than the budget counted from this block's edge, and an output
may change before the compressor's edge. The functional constraints therefore
add max(0, N - L) to the input delay for setup and subtract it from the
output delay for hold, where N is the neighbours' insertion at the corner:
3.5 ns at the slow corner, scaled by 0.70 at the typical and 0.55 at the fast
corner, because their trees are built of cell stages like this one (this
block's own tree scales by 0.55 and 0.36). This only tightens the budgets.

No kit cell drives an SRAM address pin within the Liberty's 0.04 ns limit, so
the flow repairs those drivers to 0.10 ns from a run-time copy of the Liberty
that states 0.10 ns, and the pins are listed with their reason in the
sign-off configuration. OpenSTA takes no transition limit on a pin, so the
sign-off constraints hold the whole block to 1.5 ns, and the project's own
clock report checks the 0.10 ns at every SRAM address and control pin.

At the first placement the worst setup slack at the slow corner had to be
within 5% of the period (-0.6 ns). The gather stage keeps at least 2 ns of
setup slack on its paths into the window and into the write-back, because the
ECO adds its multiplexers there.

Clock tree
----------

The clock enters at the west edge in the middle of the band and passes the
clock multiplexer. Every register and macro clock pin is then reached through
the same seven cells: two trunk stages, a column node, a half node, a quarter
node and a tap, all inverters, and last a leaf buffer, a clock gate or a
macro buffer. The first trunk stage stands beside the multiplexer and drives
the band's centre line to the middle of the block, where the second drives
the two eastern columns. The two western columns hang on the first stage
behind a pad inverter, which keeps the number of inversions even on every
path and stands in for most of the second stage's delay. Inverters are used
because a clkinv_16 at ss takes 0.16 to 0.24 ns less than a clkbuf_16 on the
same load of 0.1 to 0.3 pF, and six such stages lie on every path.

Inside each macro column the loads are split by count into a north and a
south half, and each half into four quarters. A quarter node drives as many
taps as its loads need, at about 10 loads a tap. Free registers are grouped
under leaves (clkbuf_16), and each clock gate is cloned for every group of
its registers, so that the gate drives its registers directly and gated
registers see as many stages as free ones. The clones share the enable and
the test enable. A group is split until its load, pin capacitance and a
Steiner estimate of its wire at 0.2 fF/um, is within 0.110 pF for a leaf
and 0.038 pF for a gate, which gives about 130 ps of clock-pin slew at tt
against the limit of 150 ps. Each macro clock pin has a clkbuf_8 beside it.

The tree is then balanced on its own delays, level by level from the column
nodes down. A cell whose sinks see the clock more than 0.15 ns before the
latest sink gets the next smaller cell, as long as its sinks stay ahead of
the latest one and its slew stays within 0.45 ns at ss in the distribution
and 0.20 ns at the last stage. A smaller cell can be faster on a light load,
because it loads its own driver less, so a swap is kept only where its sinks
see the clock later than before. The balancing only slows early branches,
so it never adds insertion delay. A branch past the smallest buffer gets a
clock delay buffer (clkdlybuf4s15 to clkdlybuf4s50).

The placement estimate of the wires is not exact, so the ECO stage balances
the routed tree once more on the extracted wires. It first gives the latest
branches a larger cell where the estimate chose a smaller one, and then
slows the early branches as above. There the clock gates keep their cells,
because a new gate cell moves its pins and its scan enable net, which has
about 100 pins across the convolution, would be routed again.

The limits are 3.5 ns of insertion delay and 0.6 ns of skew at every corner,
over every register and macro clock pin. A clock gate's clock pin is a point
inside the tree, one stage ahead of its registers, and its timing against
the enable is the gating check, so the clock report lists the gates' arrivals
apart. The plan's stage budget of 3.1 ns at ss assumed 1.5 mm trunk stages.
Built that way, the tree reached 3.93 ns at ss, because each long stage drove
about 0.3 pF at 0.46 ns of slew and the taps and gates took 0.2 to 0.3 ns
more than budgeted, so the tree above replaced it (see the design review).

RTL freeze
----------

The RTL is frozen at the revision that shortened the column correction and
convolution sum stages. The first routed run met setup in functional mode at
every corner with it, and its remaining misses lie in the clock tree, the
constraints of the scan modes and the routing, none of which needs an RTL
change. A later change of the RTL needs a reason from a report, a review
finding or a failing test, and the functional ECO is applied as a patch to a
copy of the sources, so that the frozen revision still rebuilds.
