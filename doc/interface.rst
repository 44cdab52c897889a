Tegu-IPP interface
==================

The block ``ipp`` takes one 12-bit pixel per clock from the detector
interface, corrects it, filters it with a 5 x ``KERNEL_W`` kernel, bins,
strides and crops the result, and sends it to the compressor. Both streams
are AXI4-Stream without ``tready``. Configuration arrives in-band on the input
stream as packets between frames, and after each frame the block sends a
trailer packet with the frame's memory and protocol error counts. This
document gives what you can see at the ports, fully enough to build a
testbench and a reference model from. The implementation is described in the
specification.

The block has two revisions. The base revision is built from the frozen RTL,
and the functional revision eco1 from a patch to it. They differ only in the
pixels of a line-buffer word with an uncorrectable error (see Memory errors),
and everything else in this document holds for both.

Ports
-----

Every signal is synchronous to the rising edge of ``clk`` except ``rst_n``,
``test_mode`` and the scan ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - pixel clock, 12.0 ns
   * - ``scan_clk``
     - in
     - 1
     - scan test clock, 40.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously
   * - ``s_axis_tdata``
     - in
     - 16
     - input word
   * - ``s_axis_tvalid``
     - in
     - 1
     - input word valid
   * - ``s_axis_tuser``
     - in
     - 1
     - start of frame, on the first pixel of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - last pixel of a line, or last word of a packet
   * - ``m_axis_tdata``
     - out
     - 16
     - output word
   * - ``m_axis_tvalid``
     - out
     - 1
     - output word valid
   * - ``m_axis_tuser``
     - out
     - 1
     - first pixel of an output frame
   * - ``m_axis_tlast``
     - out
     - 1
     - last pixel of an output line, or last word of the trailer
   * - ``test_mode``
     - in
     - 1
     - selects ``scan_clk`` and bypasses the reset synchronizer and the
       memories; 0 in normal operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in normal operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs; 0 in the RTL, driven by the chains after scan
       insertion

Neither stream has ``tready``. The block takes every input word on which
``s_axis_tvalid`` is high, and the compressor must take every output word.

Word types
----------

The word type is ``tdata[15:12]``.

.. list-table::
   :header-rows: 1

   * - Type
     - Stream
     - Meaning
   * - 0x0
     - input
     - pixel, value in ``tdata[11:0]``
   * - 0xC
     - input
     - header of a configuration packet
   * - 0x0
     - output
     - pixel, value in ``tdata[11:0]``
   * - 0x1
     - output
     - flagged pixel: an uncorrectable memory error reached it
   * - 0xE
     - output
     - header of the trailer packet

An input word of any other type outside a packet is ignored and counted as a
packet error. Inside a packet the type field of payload words is not
examined.

Frames
------

A frame is H lines of W pixels, where W and H are the active values of the
``WIDTH`` and ``HEIGHT`` registers. W is even, from 16 to 1024, and H runs
from 8 to 1024. The first pixel of a frame carries ``tuser`` and the last
pixel of every line carries ``tlast``. Pixels within a line may arrive on
every clock or with idle clocks between them, and lines may follow each other
with no idle clock.

The first pixel of a frame must come at least 2W + 128 clocks after the last
pixel of the frame before, where W is the width of the earlier frame (a
start of frame may be on clock t + 2W + 128 for a last pixel on clock t).
Configuration packets may arrive in this gap, but the last word of a packet
must come at least 16 clocks before the next start of frame (the start of
frame may be on clock t + 16 for a last word on clock t).

The block counts columns and rows itself. A frame starts when a start of
frame is accepted and ends when its pixel at column W-1 of row H-1 is taken.
The frame's geometry follows this count, whatever ``tlast`` and ``tuser`` say
inside the frame (see Protocol errors).

Register writes take effect at the next accepted start of frame, when every
register is copied to the active set that the frame uses. The error injection
registers are the exception and act at once.

Packets
-------

A packet is a header word followed by payload words. Its last word, which
may be the header itself, carries ``tlast``. The kind of packet is
``tdata[11:8]`` of the header, and ``tdata[7:0]`` of the header is ignored.

.. list-table::
   :header-rows: 1

   * - Kind
     - Packet
     - Payload
   * - 0x0
     - register write
     - pairs of words: register address in ``tdata[7:0]``, then the 16-bit
       value, any number of pairs
   * - 0x1
     - defect list
     - pairs of words: row in ``tdata[9:0]``, then column in ``tdata[9:0]``,
       up to 512 pairs
   * - 0x2
     - column offsets
     - one word per column from column 0: offset in ``tdata[12:0]``, two's
       complement, up to 1024 words
   * - 0x3
     - column gains
     - one word per column from column 0: gain in ``tdata[12:0]``, unsigned
       Q2.11 (0x0800 is 1.0), up to 1024 words

Bits of a payload word outside its field are ignored. A defect list packet
replaces the whole list. The list holds the complete pairs of the packet, in
order, and a packet without payload empties it.

Offsets and gains are stored in column pairs, with columns 2j and 2j+1 in one
word. A table packet writes words 0 to n-1 of its table. If it ends on an
even column 2j, column 2j+1 of that word is written as zero. Columns beyond
the end of the packet keep their values.

Table packets write the memories while they arrive. Because the block no
longer reads the tables once a frame's last pixel has passed the column
correction, the write can never meet a read of the same frame. If
``CONTROL[7]`` is set before the column tables have been written after
power-up, the correction uses their power-up contents and counts their
errors.

Registers
---------

Addresses are those of the register write packet. Writes to other addresses
are ignored, and so are the bits of a value that lie in no field.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
   * - 0x00
     - ``WIDTH``
     - ``[10:0]`` W; bit 0 is ignored, and values outside 16 to 1024 are
       taken as the nearest limit
     - 1024
   * - 0x01
     - ``HEIGHT``
     - ``[10:0]`` H; values outside 8 to 1024 are taken as the nearest limit
     - 1024
   * - 0x02
     - ``CONTROL``
     - ``[1:0]`` border mode, ``[2]`` binning enable, ``[4:3]`` horizontal
       stride, ``[6:5]`` vertical stride, ``[7]`` column correction enable
     - 0
   * - 0x03
     - ``SHIFT``
     - ``[3:0]`` right shift of the convolution sum
     - 0
   * - 0x04
     - ``CROP_X0``
     - ``[9:0]`` first output column kept
     - 0
   * - 0x05
     - ``CROP_X1``
     - ``[9:0]`` last output column kept
     - 1023
   * - 0x06
     - ``CROP_Y0``
     - ``[9:0]`` first output row kept
     - 0
   * - 0x07
     - ``CROP_Y1``
     - ``[9:0]`` last output row kept
     - 1023
   * - 0x08
     - ``INJECT_TARGET``
     - ``[15]`` arm, ``[14:12]`` memory, ``[8:0]`` word address
     - 0
   * - 0x09
     - ``INJECT_BITS``
     - ``[4:0]`` first bit, ``[9:5]`` second bit, ``[10]`` flip the second
       bit too (a bit named twice is not flipped, so the word is written
       unchanged)
     - 0
   * - 0x40 + 8r + c
     - ``COEF_r_c``
     - ``[9:0]`` coefficient of kernel row r (0 to 4, top first) and column c
       (0 to ``KERNEL_W``-1, left first), two's complement; columns from
       ``KERNEL_W`` to 7 are ignored
     - 1 for r = 2 and c = (``KERNEL_W``-1)/2, else 0

The border modes are 0 (replicate), 1 (mirror), 2 (zero) and 3 (zero). A
stride code of 0, 1 or 2 keeps every first, second or fourth pixel, and code
3 is taken as 2. With the reset values the block passes the image through
unchanged, apart from the column correction, which is off.

Processing
----------

Pixels pass through defect substitution, column correction, the convolution,
binning, the stride and the crop, in that order.

Defect substitution
~~~~~~~~~~~~~~~~~~~

The defect list holds up to 512 coordinates (row, column), sorted in
ascending order of row and then column. A pixel whose coordinates match an
entry is replaced by the mean of its row neighbours. Let ``in[c]`` be the
input pixels of a row and ``out[c]`` the result. For a defect at column c:

* the left value is ``out[c-1]``, so a defect's replacement is used by the
  defect to its right, and it exists when c > 0;
* the right value is ``in[c+1]``, and it exists when c < W-1 and pixel c+1
  is not a defect;
* with both values the result is ``(left + right) >> 1``, with one value it
  is that value, and with neither the pixel passes unchanged.

Matching stops for the rest of the frame at an entry that is not greater
than the entry before it, or that lies outside the frame, so that entry and
every later one match nothing in that frame. An entry with an uncorrectable
error is dropped from the list, and the comparison is then with the last
entry before it that was not dropped.

Column correction
~~~~~~~~~~~~~~~~~

With ``CONTROL[7]`` set, pixel p of column c becomes
``clamp(((p - offset[c]) * gain[c] + 1024) >> 11, 0, 4095)``, where the
shift is arithmetic. With the bit clear, pixels pass unchanged and the tables
are not read.

Borders and window
~~~~~~~~~~~~~~~~~~

The output at (x, y) is computed from the window of rows y-2 to y+2 and
columns x-h to x+h, where h = (``KERNEL_W``-1)/2. A window position outside
the frame takes its value from inside it, by the border mode, separately for
the row and the column:

* replicate: the nearest edge pixel (column -1 takes column 0, and column W
  takes column W-1);
* mirror: the reflection about the edge pixel, which is not repeated
  (column -1 takes column 1, column -2 takes column 2, and column W takes
  column W-2);
* zero: the value 0, unflagged.

A replicated or mirrored pixel carries the flag of the pixel that it copies.

Convolution
~~~~~~~~~~~

The sum is S = sum over r and c of ``COEF_r_c`` times the window pixel at
row y-2+r and column x-h+c. The output is
``clamp((S + R) >> SHIFT, 0, 4095)``, with an arithmetic shift and
R = 2^(SHIFT-1) for a non-zero shift, else 0. An output is flagged when any
of the 5 x ``KERNEL_W`` pixels of its window is flagged. There is one output
for every input pixel, W x H for each frame.

Binning, stride and crop
~~~~~~~~~~~~~~~~~~~~~~~~

With binning enabled, the outputs (2X, 2Y), (2X+1, 2Y), (2X, 2Y+1) and
(2X+1, 2Y+1) become one pixel (X, Y) of value ``(a + b + c + d + 2) >> 2``,
flagged when any of the four is flagged. For an odd H the last row has no
partner and gives no binned pixel. Without binning, pixels pass unchanged.

The stride then keeps the pixels whose column is a multiple of the
horizontal stride and whose row is a multiple of the vertical stride, and
numbers them again from 0. The crop keeps the pixels of these new
coordinates that lie from ``CROP_X0`` to ``CROP_X1`` and from ``CROP_Y0`` to
``CROP_Y1``, inclusive, and does not renumber them.

Output stream
-------------

The kept pixels leave in raster order, at most one a clock. The first kept
pixel of a frame carries ``tuser``, and the last kept pixel of each output
row carries ``tlast``. A crop that keeps nothing gives no pixel. The trailer
follows the last kept pixel.

Each output row leaves while the block takes the input row two lines below
the row's centre. The latency of a 2x2 bin is counted from the clock in
which its bottom-right pixel is on the input to the clock in which the bin's
word is on the output, less two line times. It is 16 clocks with
``KERNEL_W`` = 5 (15 with 3, 17 with 7), within the bound of 19. When lines
arrive back to back, a line time is W clocks. With idle clocks between
lines, the two line times are counted from the bottom-right pixel to the
pixel in the same column two lines below.

Trailer
-------

After each frame the block sends a trailer of 21 words on consecutive clocks,
without ``tuser``, with ``tlast`` on the last word. It follows the last kept
pixel of the frame and the decoding of every memory word that the frame read,
whatever the crop, stride and binning settings. The counts are copied and
cleared when the trailer starts, so each frame's trailer holds the events
since the previous trailer. An event at the ports more than 8 clocks before
the trailer's first word is in that trailer, and one after the first word is
in the next. For an event in between, either trailer is allowed.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - 0xE000 plus the frame number modulo 4096 (0 for the first frame after
       reset)
   * - 1 to 16
     - for each memory in the order ``u_lb0``, ``u_lb1``, ``u_lb2``,
       ``u_lb3``, ``u_col_offset``, ``u_col_gain``, ``u_defect``,
       ``u_bin_sum``: the corrected count, then the uncorrectable count
   * - 17
     - line length errors
   * - 18
     - framing errors
   * - 19
     - packet errors
   * - 20
     - dropped frames

Every count is 16 bits and stops at 65535.

Memory errors
-------------

Every memory word holds 26 data bits in a (32,26) extended Hamming code. A
single-bit error is corrected and counted as corrected, and a double-bit
error is counted as uncorrectable. The code is given in the specification, so
that a model can compute stored words bit for bit.

The block counts each read in which it decodes a word, as follows.

.. list-table::
   :header-rows: 1

   * - Memory
     - Words read and counted
     - Effect of an uncorrectable word
   * - ``u_lb0`` to ``u_lb3``
     - one read of each buffer for each column pair of each of the rows 0 to
       H+1 of the window; buffer k returns row r-k-1 while the window
       takes row r, and its word is counted only when that row lies in the
       frame (k < r <= H+k)
     - base: both pixels of the word are flagged, with the value bits as
       stored; eco1: both pixels are replaced by the same columns of the
       adjacent line, or flagged as in the base revision when no
       neighbouring buffer has a usable word
   * - ``u_col_offset``, ``u_col_gain``
     - one read for each column pair of each row, while ``CONTROL[7]`` is set
     - both pixels of the column pair pass uncorrected and flagged
   * - ``u_defect``
     - see below
     - the entry matches nothing and is dropped
   * - ``u_bin_sum``
     - with binning on, one read for each bin of each odd row
     - the bin is flagged, with the pair sum as stored

The defect list is read ahead of the pixels. Before a frame, the block reads
from entry 0 until it holds four entries without an uncorrectable error, or
the list ends, and while the frame runs it reads one more entry for each one
matched. So for a frame that matches M entries, the words read are those
from entry 0 up to the (M+4)-th entry without an uncorrectable error, or the
whole list. Their errors are counted in that frame's trailer. The reading
ahead for a frame starts after the trailer of the frame before, or after the
last word of a defect list packet that ends later, and a restart discards
the counts of the words read before it. A defect list packet that ends before
the trailer takes effect at the trailer.

A line-buffer word is written with fresh check bits by the block itself, so
an error in a line buffer is counted once, when that word is read, but a
flag set there stays with its pixels for the rest of the frame. Note that a
pixel is flagged only in the rows of the window that came through the
flagged word.

In eco1 the word that buffer k returns at row counter r holds row
y = r-k-1, and its neighbours hold rows y-1 (buffer k+1) and y+1
(buffer k-1) at the same columns. An uncorrectable word is replaced by a
neighbour's word in the order that the specification fixes (ECO provision).
A neighbour is usable when its row lies in the frame by the rule above and
its own word has no uncorrectable error, so the filler of rows H and H+1 is
never used. The two replaced pixels take the neighbour's values and flags,
so they are unflagged unless the neighbour's pixels were flagged. Like a
flag in the base revision, the replacement stays with its pixels for the
rest of the frame. The window rows that reach row y through the input and
buffers 0 to k-1 have its stored pixels, and those that come through
buffers k to 3 have the replacement. The counts are the same in both
revisions, so the bad word is still counted as uncorrectable in its own
buffer's trailer count.

Error injection
---------------

``INJECT_TARGET`` and ``INJECT_BITS`` flip one or two bits of the 32-bit
stored word of the next write to the chosen word of the chosen memory.
Memory numbers follow the trailer order: 0 to 3 for ``u_lb0`` to ``u_lb3``,
4 ``u_col_offset``, 5 ``u_col_gain``, 6 ``u_defect`` and 7 ``u_bin_sum``.
The word address is the column pair for the line buffers and the tables, the
entry number for the defect list and the bin column for the row sums. Bits 0
to 25 of a stored word are its data, 26 to 30 its check bits and 31 its
overall parity. The injection is armed when ``INJECT_TARGET[15]`` is written
as 1 and disarms itself once applied. Writing the register again replaces an
armed injection. The bits act as they are written, not at the start of frame.

For a line buffer only a write that carries a row of the frame and is read
again in the frame is taken: buffer k at a row counter r with
k <= r <= H-1+k and r <= H. The word is then read and counted at the next
row. An injection armed after a frame's last pixel and before its trailer
may take a qualifying write of that frame or wait for one of the next frame,
and either is allowed. For a table or the defect list, the write comes from
the next packet that writes the word. For the row sums, it is the next write
of the bin column, which happens in an even row that has a partner row, with
binning on. The last row of an odd H writes no row sums.

Protocol errors
---------------

The block never stops on a protocol error. Each error is counted in the next
trailer, and the block goes on as follows.

.. list-table::
   :header-rows: 1

   * - Error
     - Count
     - Outcome
   * - ``tlast`` on a pixel that is not the last of its line, or missing on
       the last
     - line length, once for each such pixel
     - the pixel is taken at its counted position
   * - ``tuser`` on a pixel inside a frame
     - framing
     - the pixel is taken as the next pixel of the frame
   * - a pixel outside a frame without ``tuser``
     - framing, once for each such pixel
     - the pixel is dropped
   * - a start of frame less than 2W + 128 clocks after the last pixel of
       the frame before, or less than 16 clocks after the last word of a
       packet
     - dropped frames
     - that pixel and every pixel up to the next accepted start of frame are
       dropped without a framing count, and the active registers are not
       updated. A packet in that time is taken as one between frames.
   * - a packet header inside a frame
     - packet, once for the packet
     - the packet is dropped up to its ``tlast``
   * - a packet of an unknown kind
     - packet, once for the packet
     - the packet is dropped
   * - a register write packet with an odd number of payload words, or a
       defect list with an odd number or more than 1024
     - packet
     - the incomplete pair and the words beyond 1024 are ignored
   * - a table packet of more than 1024 payload words
     - packet
     - the words beyond 1024 are ignored
   * - a word of a type other than 0x0 and 0xC outside a packet
     - packet, once for each such word
     - the word is ignored

Each rejected start of frame counts one dropped frame, also one that comes
while an earlier frame is being dropped. The pixels of a dropped frame do not
start the gap count again, so the next start of frame is measured from the
last pixel of the last accepted frame. Any other malformed packet counts one
packet error. For the trailer's 8-clock window, a dropped packet (inside a
frame, or of an unknown kind) counts at its header, and any other malformed
packet at its last word.

Reset
-----

``rst_n`` low resets the block at once. It must stay low for at least two
periods of ``clk``, and ``clk`` must run during that time. Reset clears
every register to its reset value, clears the counters and the frame number,
empties the defect list, and ends any frame, packet or trailer in progress,
so the output stream is idle (``m_axis_tvalid`` low) from the clock in which
``rst_n`` falls. Reset does not clear the memories. A line-buffer or row-sum
word is used only after the block has written it again, and the column
tables keep their contents and serve the correction as they stand when
``CONTROL[7]`` is set. After reset the first start of frame needs no gap.

``rst_n`` is released through a two-stage synchronizer. Let e1 be the first
rising edge of ``clk`` after ``rst_n`` rises, both seen at the block's pins.
Words sampled on e1 and e2 are dropped, and the first word taken is the one
on e3. When ``rst_n`` rises less than 2.1 ns after an edge, that edge may
count, so the first word is taken on e2 or e3.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a register write and the start of frame that follows it
     - the write takes effect at that start of frame when its value word
       comes before the start of frame, which the 16-clock rule ensures
   * - two writes to one register in a frame gap
     - the later value is used
   * - a table packet and the frame before it
     - the frame uses the old table, since the packet can only start after
       the frame's last pixel
   * - a line-buffer read and the write of the same buffer in one clock
     - the read goes first and the write follows in the next clock, which
       never holds a read, so every gap between lines or pixels is safe
   * - a defect list packet and the reading ahead
     - the reading ahead stops at the header and starts again from entry 0
       after the last write
   * - an injection and a second write of the injection registers before it
       is applied
     - the second write replaces the first
