#!/usr/bin/env python3
# Tegu-IPP test case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ipp_model as m  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RELEASE_PS = 3000


class Stimulus:
    def __init__(self):
        self.records = []
        self.edge = 0
        self.last_pixel = None
        self.last_width = 16
        self.last_packet = None
        self.last_inject = None
        self.widest = 16
        self.upsets = []
        self.line_writes = [0] * m.WORDS
        self.reset(4)

    # Clocks and words

    def word(self, data, user=False, last=False, idle=0):
        self.records.append(("W", idle, data & 0xFFFF, int(bool(user)), int(bool(last))))
        self.edge += idle + 1

    def idle(self, clocks):
        if clocks > 0:
            self.records.append(("I", clocks))
            self.edge += clocks

    def next_word_at(self, edge):
        if edge - 1 < self.edge:
            raise m.StimulusError("clock %d is already past" % edge)
        self.idle(edge - 1 - self.edge)

    def reset(self, clocks, release_ps=RELEASE_PS, words_on_release=False):
        self.records.append(("R", clocks, release_ps))
        self.edge += clocks
        self.last_pixel = None
        self.last_packet = None
        self.last_inject = None
        if not words_on_release:
            self.idle(m.SYNC_DROPPED_EDGES + int(release_close(release_ps)))

    # Packets

    def packet(self, kind, payload=(), idle=0):
        payload = list(payload)
        self.word(0xC000 | (kind << 8), last=not payload, idle=idle)
        for position, value in enumerate(payload):
            self.word(value, last=position == len(payload) - 1)
        self.last_packet = self.edge

    def registers(self, writes):
        payload = []
        for address, value in writes:
            payload += [address, value]
        self.packet(m.KIND_REGISTERS, payload)

    def defects(self, entries):
        payload = []
        for row, column in entries:
            payload += [row, column]
        self.packet(m.KIND_DEFECTS, payload)

    def table(self, kind, values):
        self.packet(kind, [value & 0x1FFF for value in values])

    def inject(self, memory, address, first_bit, second_bit=None):
        bits = first_bit
        if second_bit is not None:
            bits |= (second_bit << 5) | (1 << 10)
        self.registers([(m.INJECT_BITS, bits),
                        (m.INJECT_TARGET, 0x8000 | (memory << 12) | address)])
        self.last_inject = self.edge

    def upset(self, memory, address, row, first_bit, second_bit=None):
        # Alter the line-buffer word of this row in the next frame, after its write at
        # row counter row + memory. Every frame writes each word of its width once for
        # each of the rows 0 to H+1.
        mask = 1 << first_bit
        if second_bit is not None:
            mask |= 1 << second_bit
        write = self.line_writes[address] + row + memory + 1
        self.upsets.append((memory, address, write, mask))

    # Frames

    def frame(self, pixels, idle=None, accepted=True):
        height, width = len(pixels), len(pixels[0])
        if accepted:
            for address in range(width // 2):
                self.line_writes[address] += height + 2
        for row in range(height):
            for column in range(width):
                gap = idle(row, column) if idle else 0
                self.word(pixels[row][column], user=row == 0 and column == 0,
                          last=column == width - 1, idle=gap)
        if accepted:
            self.last_pixel = self.edge
            self.last_width = width
            self.widest = max(self.widest, width)

    def settle(self):
        # Let the trailer of the last frame go before an event that it must not count.
        if self.last_pixel is not None:
            self.next_word_at(max(self.edge + 1,
                                  self.last_pixel + 2 * self.last_width + m.LATE_MARGIN))

    def ready(self, extra=0):
        # Idle until a start of frame is allowed on the next clock.
        edge = self.edge + 1
        if self.last_pixel is not None:
            edge = max(edge, self.last_pixel + 2 * self.last_width + m.GAP_EXTRA)
        if self.last_packet is not None:
            edge = max(edge, self.last_packet + m.PACKET_SETTLE)
        if self.last_inject is not None:
            edge = max(edge, self.last_inject + m.TIMING_MARGIN)
        self.next_word_at(edge + extra)

    def after_last_pixel(self, clocks):
        # Place the next word this many clocks after the last pixel of the frame.
        self.next_word_at(self.last_pixel + clocks)

    def end(self):
        self.records.append(("E", 4 * self.widest + 400))


def release_close(release_ps):
    return m.PERIOD_PS - release_ps % m.PERIOD_PS < m.RELEASE_CLOSE_PS


def image(rng, width, height, style="random"):
    if style == "random":
        return [[rng.randrange(4096) for _ in range(width)] for _ in range(height)]
    if style == "scene":
        return [[(97 * x + 389 * y + rng.randrange(200)) % 4096 for x in range(width)]
                for y in range(height)]
    if style == "ramp":
        return [[(x * 16 + y * 256) % 4096 for x in range(width)] for y in range(height)]
    raise ValueError(style)


def control(border=m.REPLICATE, binning=False, stride_x=0, stride_y=0, correction=False):
    return (border | (int(binning) << 2) | (stride_x << 3) | (stride_y << 5)
            | (int(correction) << 7))


def geometry(width, height, ctrl=0, shift=0, crop=(0, 1023, 0, 1023)):
    return [(m.WIDTH, width), (m.HEIGHT, height), (m.CONTROL, ctrl), (m.SHIFT, shift),
            (m.CROP_X0, crop[0]), (m.CROP_X1, crop[1]),
            (m.CROP_Y0, crop[2]), (m.CROP_Y1, crop[3])]


def kernel_writes(kernel, kernel_w, rng=None):
    writes = []
    for row in range(5):
        for column in range(8):
            if column < kernel_w:
                value = kernel[row][column]
            elif rng:
                value = rng.randrange(1024)
            else:
                continue
            writes.append((m.COEF_BASE + 8 * row + column, value & 0x3FF))
    return writes


def identity(kernel_w):
    kernel = [[0] * kernel_w for _ in range(5)]
    kernel[2][(kernel_w - 1) // 2] = 1
    return kernel


def smooth_kernel(kernel_w):
    weights = [1, 4, 6, 4, 1]
    columns = [weights[abs(c - (kernel_w - 1) // 2) + 2] if abs(c - (kernel_w - 1) // 2) <= 2
               else 1 for c in range(kernel_w)]
    return [[weights[r] * columns[c] for c in range(kernel_w)] for r in range(5)]


def random_kernel(rng, kernel_w, low=-64, high=96):
    return [[rng.randint(low, high) for _ in range(kernel_w)] for _ in range(5)]


def balanced_kernel(rng, kernel_w, shift=6):
    # Signed taps whose sum is 2^shift, so that most outputs stay off the clamp and a
    # wrong row in any kernel row shows in the value.
    kernel = random_kernel(rng, kernel_w, -8, 12)
    centre = (kernel_w - 1) // 2
    kernel[2][centre] += (1 << shift) - sum(map(sum, kernel))
    return kernel


def wide_kernel(rng, kernel_w):
    # Full 10-bit coefficients, so that the clamp is reached at both ends.
    return [[rng.choice((-512, 511, rng.randint(-512, 511))) for _ in range(kernel_w)]
            for _ in range(5)]


def sharpen_kernel(kernel_w):
    kernel = [[0] * kernel_w for _ in range(5)]
    centre = (kernel_w - 1) // 2
    kernel[2][centre] = 40
    for row, column in ((1, centre), (3, centre), (2, centre - 1), (2, centre + 1)):
        kernel[row][column] = -6
    kernel[0][0] = 3
    kernel[4][kernel_w - 1] = -2
    return kernel


def reset_tail(st, rng, kw):
    # Cut a frame with a reset, then check the first frame after it
    st.settle()
    st.registers(geometry(16, 8, control(rng.choice((m.REPLICATE, m.MIRROR, m.ZERO))), shift=6)
                 + kernel_writes(random_kernel(rng, kw, -20, 60), kw))
    st.ready()
    pixels = image(rng, 16, 8)
    stop = rng.randrange(16 * 2, 16 * 7)
    for index in range(stop):
        row, column = divmod(index, 16)
        st.word(pixels[row][column], user=index == 0, last=column == 15)
    st.reset(rng.choice((2, 3, 4)), rng.choice((RELEASE_PS, 9000)))
    st.registers(geometry(16, 8, control(m.MIRROR), shift=5) + kernel_writes(sharpen_kernel(kw), kw))
    st.ready()
    st.frame(image(rng, 16, 8))
    st.settle()


# Runs

def run_workload(st, rng, kw):
    width, height = 1024, 8
    offsets = [rng.randint(-60, 60) for _ in range(width)]
    gains = [rng.randint(0x700, 0x900) for _ in range(width)]
    st.table(m.KIND_OFFSETS, offsets)
    st.table(m.KIND_GAINS, gains)
    entries = sorted({(rng.randrange(height), rng.randrange(width)) for _ in range(24)})
    st.defects(entries)
    st.registers(geometry(width, height, control(m.MIRROR, correction=True), shift=6)
                 + kernel_writes(smooth_kernel(kw), kw))
    st.ready()
    for _ in range(2):
        st.frame(image(rng, width, height, "scene"))
        st.ready()

    st.registers(geometry(16, 16, control(m.REPLICATE, correction=True), shift=5)
                 + kernel_writes(sharpen_kernel(kw), kw))
    st.ready()
    st.frame(image(rng, 16, 16, "scene"))
    st.ready()
    st.frame(image(rng, 16, 16))
    st.registers([(m.CONTROL, control(m.REPLICATE, binning=True, correction=True))])
    st.ready()
    st.frame(image(rng, 16, 16, "scene"))

    st.registers(geometry(width, height, control(m.ZERO, binning=True, correction=True), shift=6)
                 + kernel_writes(smooth_kernel(kw), kw))
    st.ready()
    st.frame(image(rng, width, height, "scene"))
    st.settle()


def run_borders(st, rng, kw):
    st.registers([(m.WIDTH, 16), (m.HEIGHT, 8)])
    st.ready()
    st.frame(image(rng, 16, 8))

    cases = [(m.REPLICATE, 8, random_kernel(rng, kw), 5),
             (m.MIRROR, 9, random_kernel(rng, kw), 6),
             (m.ZERO, 11, random_kernel(rng, kw), 4),
             (3, 8, random_kernel(rng, kw), 7),
             (m.MIRROR, 12, wide_kernel(rng, kw), 9),
             (m.REPLICATE, 10, wide_kernel(rng, kw), 0),
             (m.ZERO, 8, wide_kernel(rng, kw), 15)]
    for border, height, kernel, shift in cases:
        st.settle()
        st.registers(geometry(16, height, control(border), shift)
                     + kernel_writes(kernel, kw, rng))
        st.ready()
        st.frame(image(rng, 16, height))

    # Clamp the sizes, ignore unknown addresses and take the later of two writes
    st.settle()
    st.registers([(m.WIDTH, 17), (m.HEIGHT, 3), (m.CONTROL, control(m.MIRROR)), (m.SHIFT, 2),
                  (0x0A, 0xFFFF), (0x3F, 0x1234), (0x68, 0x3FF), (0xFF, 0x0001), (0x10, 0x55)]
                 + kernel_writes(random_kernel(rng, kw, -20, 40), kw, rng))
    st.registers([(m.SHIFT, 6), (m.WIDTH, 0x7FE & 14)])
    st.ready()
    st.frame(image(rng, 16, 8))
    st.settle()
    st.registers([(m.WIDTH, 0x0813), (m.HEIGHT, 0x0809), (m.SHIFT, 0x00F3)])
    st.ready()
    st.frame(image(rng, 18, 9))
    st.settle()
    reset_tail(st, rng, kw)


def run_defects(st, rng, kw):
    width, height = 16, 8
    ident = kernel_writes(identity(kw), kw)
    st.registers(geometry(width, height) + ident)

    # Match defects at the line ends, side by side and up to an unsorted entry
    st.defects([(0, 0), (0, 15), (1, 3), (1, 4), (2, 7), (2, 8), (2, 9), (3, 0), (3, 1),
                (4, 14), (4, 15), (5, 5), (5, 2), (6, 6)])
    st.ready()
    st.frame(image(rng, width, height))

    # Stop matching at an entry outside the frame, then at a repeated entry
    st.settle()
    st.defects([(1, 1), (2, 5), (3, 20), (4, 4)])
    st.ready()
    st.frame(image(rng, width, height))
    st.settle()
    st.defects([(0, 8), (2, 2), (2, 2), (3, 3)])
    st.ready()
    st.frame(image(rng, width, height))

    # Filter the substituted pixels, and keep two pairs of an odd payload
    st.settle()
    st.registers([(m.CONTROL, control(m.MIRROR)), (m.SHIFT, 6)]
                 + kernel_writes(smooth_kernel(kw), kw))
    st.packet(m.KIND_DEFECTS, [1, 0, 6, 15, 7])
    st.ready()
    st.frame(image(rng, width, height))

    # Empty the list
    st.settle()
    st.registers([(m.CONTROL, 0), (m.SHIFT, 0)] + ident)
    st.packet(m.KIND_DEFECTS, [])
    st.ready()
    st.frame(image(rng, width, height))

    # Count an entry's error in each frame that reads it
    listing = [(0, 2), (1, 6), (2, 9), (3, 1), (4, 12), (5, 5), (6, 10), (7, 7)]
    st.settle()
    st.inject(m.DEFECT, 1, 4)
    st.defects(listing)
    st.ready()
    st.frame(image(rng, width, height))
    st.ready()
    st.frame(image(rng, width, height))

    # Restart the reading ahead with a packet, which discards what it had counted
    st.settle()
    st.idle(40)
    st.inject(m.DEFECT, 1, 17)
    st.defects(listing)
    st.ready()
    st.frame(image(rng, width, height))

    # Drop an uncorrectable entry
    st.settle()
    st.inject(m.DEFECT, 2, 26, 28)
    st.defects(listing)
    st.ready()
    st.frame(image(rng, width, height))

    # Compare with the last entry that was not dropped, not with the dropped one
    for listing, dropped in (([(0, 2), (5, 5), (3, 1), (4, 4), (6, 6)], 1),
                             ([(4, 4), (0, 0), (2, 2), (5, 5)], 1)):
        st.settle()
        st.inject(m.DEFECT, dropped, 15, 24)
        st.defects(listing)
        st.ready()
        st.frame(image(rng, width, height))

    # Read four entries beyond the matched ones, and no more
    stopped = [(0, 4), (0, 3), (1, 1), (2, 2), (3, 3), (4, 4), (5, 5)]
    st.settle()
    st.inject(m.DEFECT, 4, 10)
    st.defects(stopped)
    st.ready()
    st.frame(image(rng, width, height))
    st.settle()
    st.inject(m.DEFECT, 5, 30, 31)
    st.defects(stopped)
    st.ready()
    st.frame(image(rng, width, height))

    # Replace a list while the reading ahead of the one before is still in flight
    for pause in range(8):
        st.settle()
        st.defects([(0, 3), (1, 5), (2, 7), (3, 9), (4, 11)])
        st.idle(pause)
        st.defects([] if pause % 2 else [(5, 6)])
        st.ready()
        st.frame(image(rng, width, height))

    # Send a new list after the last pixel, before the trailer, and then across it.
    # The entry beyond the short list keeps a double error, which the trailer of
    # the frame before the new list must not count.
    wide = 48
    listing = [(0, 3), (1, 5), (2, 7), (3, 9), (4, 11)]
    st.settle()
    st.registers([(m.WIDTH, wide)])
    st.inject(m.DEFECT, 5, 12, 22)
    st.defects(listing + [(5, 13)])
    st.ready()
    st.frame(image(rng, wide, height))
    st.settle()
    st.defects(listing)
    st.ready()
    st.frame(image(rng, wide, height))
    st.after_last_pixel(m.TIMING_MARGIN)
    st.defects([(1, 1), (2, 40)])
    st.ready()
    st.frame(image(rng, wide, height))
    st.after_last_pixel(m.TIMING_MARGIN)
    st.defects([(row // 12, 4 * (row % 12) + 1) for row in range(60)])
    st.ready()
    st.frame(image(rng, wide, height))
    st.settle()
    reset_tail(st, rng, kw)


def run_tables(st, rng, kw):
    width, height = 16, 8
    offsets = [-4096, 4095, 0, 100, -100, 2000, -2000, 50, 4000, -4000, 7, -7, 300, 0, 12, -1]
    gains = [0x0800, 0x1FFF, 0x0000, 0x1000, 0x0400, 0x1FFF, 0x0FFF, 0x0801,
             0x1800, 0x0001, 0x0800, 0x17FF, 0x0C00, 0x1FFF, 0x0200, 0x0A00]
    pixels = [[rng.choice((0, 4095, rng.randrange(4096))) for _ in range(width)]
              for _ in range(height)]
    st.table(m.KIND_OFFSETS, offsets)
    st.table(m.KIND_GAINS, gains)
    st.registers(geometry(width, height, control(correction=True)) + kernel_writes(identity(kw), kw))
    st.ready()
    st.frame(pixels)

    # Keep the later columns after short packets, and clear the odd column of an even end
    st.settle()
    st.table(m.KIND_OFFSETS, [10, 20, 30, 40, 50])
    st.table(m.KIND_GAINS, [0x0900, 0x0700, 0x0A00])
    st.ready()
    st.frame(image(rng, width, height))

    # Count table errors on every row
    st.settle()
    st.inject(m.COL_OFFSET, 3, 5)
    st.table(m.KIND_OFFSETS, offsets)
    st.inject(m.COL_GAIN, 5, 27, 29)
    st.table(m.KIND_GAINS, gains)
    st.registers([(m.CONTROL, control(m.MIRROR, correction=True)), (m.SHIFT, 5)]
                 + kernel_writes(sharpen_kernel(kw), kw))
    st.ready()
    st.frame(image(rng, width, height))
    st.settle()
    st.inject(m.COL_GAIN, 0, 31)
    st.table(m.KIND_GAINS, gains[:3])
    st.inject(m.COL_OFFSET, 7, 20, 3)
    st.registers([(m.HEIGHT, 9)])
    st.ready()
    st.frame(image(rng, width, 9))

    # Turn the correction off, so that the tables are not read
    st.settle()
    st.registers([(m.CONTROL, control(m.MIRROR))])
    st.ready()
    st.frame(image(rng, width, 9))

    # Ignore the words beyond 1024. The offset injection armed above lands in this packet.
    st.settle()
    st.table(m.KIND_OFFSETS, [rng.randint(-300, 300) for _ in range(1030)])
    st.table(m.KIND_GAINS, [rng.randint(0x600, 0xA00) for _ in range(1025)])
    st.registers([(m.CONTROL, control(m.REPLICATE, correction=True)), (m.HEIGHT, 8)])
    st.ready()
    st.frame(image(rng, width, height))

    # Reset, then correct with the tables written before it
    st.settle()
    st.reset(2)
    st.registers(geometry(width, height, control(m.MIRROR, correction=True))
                 + kernel_writes(identity(kw), kw))
    st.ready()
    st.frame(image(rng, width, height))
    st.settle()
    reset_tail(st, rng, kw)


def run_memories(st, rng, kw):
    st.registers(geometry(16, 8, control(m.MIRROR), shift=6) + kernel_writes(smooth_kernel(kw), kw))
    st.ready()
    st.frame(image(rng, 16, 8))

    # Follow a narrow frame with a wide one at the narrow frame's gap
    st.registers([(m.WIDTH, 0x7FF), (m.HEIGHT, 0)])
    st.ready()
    st.frame(image(rng, 1024, 8, "scene"))
    st.settle()

    # Inject single and double errors into each line buffer
    plans = [(m.LB0, 2, (3,), m.REPLICATE), (m.LB0, 5, (26, 30), m.MIRROR),
             (m.LB1, 0, (14,), m.MIRROR), (m.LB1, 4, (27, 31), m.REPLICATE),
             (m.LB2, 7, (31,), m.ZERO), (m.LB2, 3, (28, 29), m.MIRROR),
             (m.LB3, 6, (25,), m.REPLICATE), (m.LB3, 1, (26, 27), m.MIRROR)]
    st.registers(geometry(16, 8, control(m.MIRROR), shift=6)
                 + kernel_writes(smooth_kernel(kw), kw))
    for memory, address, bits, border in plans:
        st.settle()
        st.inject(memory, address, *bits)
        st.registers([(m.CONTROL, control(border))])
        st.ready()
        st.frame(image(rng, 16, 8))

    # Inject into the binning row sums
    for address, bits in ((1, (9,)), (3, (26, 29))):
        st.settle()
        st.inject(m.BIN_SUM, address, *bits)
        st.registers([(m.CONTROL, control(m.MIRROR, binning=True))])
        st.ready()
        st.frame(image(rng, 16, 8))

    # Replace an armed injection with a second write
    st.settle()
    st.inject(m.LB0, 2, 26, 27)
    st.inject(m.LB1, 3, 28, 30)
    st.registers([(m.CONTROL, control(m.REPLICATE))])
    st.ready()
    st.frame(image(rng, 16, 8))

    # Hold injections until their word is written
    st.settle()
    st.inject(m.LB2, 12, 29, 30)
    st.ready()
    st.frame(image(rng, 16, 8))
    st.settle()
    st.registers([(m.WIDTH, 32)])
    st.ready()
    st.frame(image(rng, 32, 8))
    st.settle()
    st.inject(m.BIN_SUM, 2, 27, 28)
    st.registers([(m.WIDTH, 16), (m.CONTROL, control(m.ZERO))])
    st.ready()
    st.frame(image(rng, 16, 8))
    st.settle()
    st.registers([(m.CONTROL, control(m.ZERO, binning=True))])
    st.ready()
    st.frame(image(rng, 16, 8))

    # Arm injections after the last pixel, for the writes of rows H and H+1. The
    # frames are wide enough to keep every write 48 clocks from the arming, and
    # the crop keeps the files small.
    wide = 112
    st.settle()
    st.registers(geometry(wide, 8, control(m.MIRROR), shift=8, crop=(0, 1023, 0, 1)))
    st.ready()
    st.frame(image(rng, wide, 8, "scene"))
    st.after_last_pixel(1)
    st.inject(m.LB1, 30, 7)

    st.settle()
    st.registers([(m.CROP_X0, 48), (m.CROP_X1, 71), (m.CROP_Y1, 1023)])
    st.ready()
    st.frame(image(rng, wide, 8, "scene"))
    st.after_last_pixel(1)
    st.inject(m.LB1, 28, 3, 20)

    # Arm between the writes at r = H and r = H+1, so that the next frame takes it
    st.settle()
    st.registers([(m.CROP_X0, 0), (m.CROP_X1, 23)])
    st.ready()
    st.frame(image(rng, wide, 8, "scene"))
    st.after_last_pixel(60)
    st.inject(m.LB2, 4, 10, 12)

    st.settle()
    st.ready()
    st.frame(image(rng, wide, 8, "scene"))
    st.after_last_pixel(68)
    st.inject(m.LB3, 10, 5)

    # Hit the row sums of the last bin row, then skip the unpaired last row of an odd H
    st.settle()
    st.registers([(m.CONTROL, control(m.MIRROR, binning=True)), (m.CROP_X0, 24),
                  (m.CROP_X1, 39)])
    st.ready()
    st.frame(image(rng, wide, 8, "scene"))
    st.after_last_pixel(1)
    st.inject(m.BIN_SUM, 30, 2, 9)

    st.settle()
    st.registers([(m.HEIGHT, 9), (m.CROP_X0, 0), (m.CROP_X1, 15)])
    st.ready()
    st.frame(image(rng, wide, 9, "scene"))
    st.after_last_pixel(1)
    st.inject(m.BIN_SUM, 4, 3, 11)

    # Hit the last bin of the last bin row, whose sum completes in row H+1
    st.settle()
    st.registers([(m.HEIGHT, 8), (m.CROP_X1, 1023)])
    st.ready()
    st.frame(image(rng, wide, 8, "scene"))
    st.after_last_pixel(40)
    st.inject(m.BIN_SUM, wide // 2 - 1, 1, 8)

    # Take u_lb3 at r = H, then pass u_lb0 by at r = H and r = H+1
    st.settle()
    st.registers([(m.CONTROL, control(m.REPLICATE)), (m.CROP_X0, 48), (m.CROP_X1, 71)])
    st.ready()
    st.frame(image(rng, wide, 8, "scene"))
    st.after_last_pixel(1)
    st.inject(m.LB3, 30, 6, 19)

    st.settle()
    st.ready()
    st.frame(image(rng, wide, 8, "scene"))
    st.after_last_pixel(1)
    st.inject(m.LB0, 31, 0, 24)

    st.settle()
    st.ready()
    st.frame(image(rng, wide, 8, "scene"))
    st.after_last_pixel(1)
    st.inject(m.LB2, 28, 17)
    st.settle()
    reset_tail(st, rng, kw)


def run_row500(st, rng, kw):
    width, height = 16, 501
    st.inject(m.COL_OFFSET, 2, 11)
    st.table(m.KIND_OFFSETS, [rng.randint(-80, 80) for _ in range(width)])
    st.inject(m.COL_GAIN, 6, 26, 31)
    st.table(m.KIND_GAINS, [rng.randint(0x780, 0x880) for _ in range(width)])

    # The entry read after the match at row 500 holds a single error.
    st.inject(m.DEFECT, 8, 6)
    st.defects([(0, 3), (100, 5), (200, 7), (300, 9), (500, 2), (500, 4), (500, 8),
                (500, 10), (500, 12)])
    st.registers(geometry(width, height, control(m.REPLICATE, binning=True, correction=True),
                          shift=6, crop=(0, 1023, 0, 99))
                 + kernel_writes(smooth_kernel(kw), kw))
    st.ready()
    st.frame(image(rng, width, height, "scene"))
    st.settle()
    reset_tail(st, rng, kw)


def run_protocol(st, rng, kw):
    width, height = 16, 8
    st.registers(geometry(width, height, control(m.MIRROR), shift=5)
                 + kernel_writes(sharpen_kernel(kw), kw))
    st.ready()

    # Break the rules inside a frame
    pixels = image(rng, width, height)
    for row in range(height):
        for column in range(width):
            first = row == 0 and column == 0
            last = column == width - 1
            if (row, column) == (1, 5) or (row, column) == (2, 15):
                last = not last
            user = first or (row, column) == (3, 4)
            if (row, column) == (4, 6):
                st.registers([(m.SHIFT, 1), (m.CONTROL, control(m.ZERO))])
            if (row, column) == (5, 9):
                st.packet(m.KIND_REGISTERS)
            if (row, column) == (6, 2):
                st.word(0x5123)
            if (row, column) == (7, 11):
                st.packet(m.KIND_DEFECTS, [0, 1])
            st.word(pixels[row][column], user=user, last=last)
    st.last_pixel = st.edge
    st.last_width = width

    # Break the rules between frames
    st.settle()
    st.word(0x0123)
    st.word(0x0456, last=True)
    st.packet(0x7, [1, 2, 3])
    st.packet(0xF)
    st.packet(m.KIND_REGISTERS, [m.SHIFT, 3, m.CONTROL])
    st.word(0x9ABC, idle=3)
    st.packet(m.KIND_DEFECTS, [1, 2, 3, 4, 5])
    st.ready()
    st.frame(image(rng, width, height))

    st.settle()
    listing = [(0, 1), (2, 14)] + [(8 + index // 16, index % 16) for index in range(511)]
    payload = []
    for row, column in listing:
        payload += [row, column]
    st.packet(m.KIND_DEFECTS, payload)
    st.table(m.KIND_OFFSETS, [rng.randint(-100, 100) for _ in range(1027)])
    st.table(m.KIND_GAINS, [rng.randint(0x700, 0x900) for _ in range(16)])
    st.registers([(m.CONTROL, control(m.REPLICATE, correction=True))])
    st.ready()
    st.frame(image(rng, width, height))

    # Break the rules just after the last pixel, which counts in that frame's trailer
    st.after_last_pixel(1)
    st.word(0x5123)
    st.word(0x0042)
    st.packet(m.KIND_REGISTERS, [m.SHIFT])
    st.word(0x0043, user=True, last=True)
    st.settle()
    st.ready()
    st.frame(image(rng, width, height))
    st.settle()
    reset_tail(st, rng, kw)


def run_gaps(st, rng, kw):
    width, height = 16, 8
    st.registers(geometry(width, height, control(m.MIRROR), shift=6)
                 + kernel_writes(smooth_kernel(kw), kw))
    st.ready()
    st.frame(image(rng, width, height))

    # Send a gap just long enough, then one clock short
    st.ready()
    st.frame(image(rng, width, height))
    st.ready(extra=-1)
    st.frame(image(rng, width, height), accepted=False)

    # Start a frame soon after the dropped one, which does not restart the gap count
    st.next_word_at(st.edge + 20)
    st.frame(image(rng, width, height))

    # Reject a second start of frame inside a dropped frame
    st.ready(extra=-15)
    for index in range(12):
        st.word(rng.randrange(4096), user=index in (0, 8))
    st.ready()
    st.frame(image(rng, width, height))

    # Send packets in the gap, the last one ending 16 clocks before the start of frame
    st.registers([(m.SHIFT, 7)])
    st.settle()
    st.table(m.KIND_OFFSETS, [rng.randint(-50, 50) for _ in range(width)])
    st.table(m.KIND_GAINS, [rng.randint(0x700, 0x900) for _ in range(width)])
    st.defects([(1, 1), (3, 8), (6, 14)])
    st.registers([(m.CONTROL, control(m.REPLICATE, correction=True))])
    st.ready()
    st.frame(image(rng, width, height))

    # End a packet 15 clocks before the start of frame, which drops the frame
    st.settle()
    st.idle(30)
    st.registers([(m.SHIFT, 4), (m.CONTROL, control(m.ZERO))])
    st.idle(m.PACKET_SETTLE - 2)
    st.frame(image(rng, width, height), accepted=False)
    st.ready()
    st.frame(image(rng, width, height))

    # End a table packet 16 clocks before the start of frame, then 15 clocks before
    st.settle()
    st.registers([(m.CONTROL, control(m.MIRROR, correction=True)), (m.SHIFT, 6)])
    st.table(m.KIND_OFFSETS, [rng.randint(-400, 400) for _ in range(width)])
    st.ready()
    st.frame(image(rng, width, height))
    st.settle()
    st.table(m.KIND_GAINS, [rng.randint(0x500, 0xB00) for _ in range(width)])
    st.idle(m.PACKET_SETTLE - 2)
    st.frame(image(rng, width, height), accepted=False)
    st.ready()
    st.frame(image(rng, width, height))

    # Leave odd gaps between lines, then within lines too, so that writes meet reads
    between = (0, 1, 3, 5, 7, 1, 3, 5, 1)
    st.settle()
    st.ready()
    st.frame(image(rng, width, height), idle=lambda row, column: between[row] if column == 0 else 0)
    st.settle()
    st.registers([(m.CONTROL, control(m.REPLICATE))])
    st.ready()
    st.frame(image(rng, width, height),
             idle=lambda row, column: (1, 3)[(row + column) % 2] if column % 3 == 1 or
             (column == 0 and row) else 0)
    st.settle()
    reset_tail(st, rng, kw)


def run_reset(st, rng, kw):
    width, height = 16, 8
    st.defects([(0, 5), (2, 2), (4, 9)])
    st.registers(geometry(width, height, control(m.MIRROR, stride_x=1), shift=5,
                          crop=(1, 6, 0, 6)) + kernel_writes(sharpen_kernel(kw), kw))
    st.ready()
    st.frame(image(rng, width, height))

    # Reset for two clocks in mid-frame, with words on e1 and e2 that must be dropped
    st.settle()
    st.word(0x0777)
    st.inject(m.LB0, 100, 26, 27)
    st.ready()
    pixels = image(rng, width, height)
    for row in range(6):
        for column in range(width):
            st.word(pixels[row][column], user=row == 0 and column == 0, last=column == width - 1)
    st.reset(2, words_on_release=True)
    st.word(0x0ABC, user=True, last=True)
    st.word(0x0DEF, user=True)
    st.registers([(m.HEIGHT, 8)])
    st.ready()
    st.frame(image(rng, 1024, 8, "scene"))

    # Reset in mid-frame with a late release and stray words on e1 and e2
    st.settle()
    st.registers(geometry(width, height, control(m.ZERO, binning=True), shift=4)
                 + kernel_writes(random_kernel(rng, kw, -10, 30), kw))
    st.ready()
    pixels = image(rng, width, height)
    for row in range(height):
        for column in range(width):
            if (row, column) == (5, 3):
                break
            st.word(pixels[row][column], user=row == 0 and column == 0, last=column == width - 1)
        else:
            continue
        break
    st.reset(5, 9000, words_on_release=True)
    st.word(0x7001)
    st.word(0x0002, last=True)
    st.registers([(m.WIDTH, width), (m.HEIGHT, height)])
    st.ready()
    st.frame(image(rng, width, height))

    # Release 0.3 ns before an edge, which may count as e1 or not. The words on
    # that edge and the next are dropped either way, and the one after is left
    # idle because it is e3 in one case and e2 in the other.
    st.settle()
    st.reset(2, m.PERIOD_PS - 300, words_on_release=True)
    st.word(0x5001)
    st.word(0x0ABC, user=True, last=True)
    st.idle(1)
    st.registers(geometry(width, height, control(m.MIRROR), shift=5)
                 + kernel_writes(sharpen_kernel(kw), kw))
    st.ready()
    st.frame(image(rng, width, height))

    # Reset in mid-packet, so that the next header starts a new packet
    st.settle()
    st.word(0xC000 | (m.KIND_OFFSETS << 8))
    for value in range(5):
        st.word(100 * value)
    st.reset(3)
    st.registers(geometry(width, height, control(m.REPLICATE), shift=4)
                 + kernel_writes(smooth_kernel(kw), kw))
    st.ready()
    st.frame(image(rng, width, height))

    # Reset while the trailer may be leaving
    st.next_word_at(st.last_pixel + 2 * width + 40)
    st.reset(2)
    st.registers(geometry(width, height))
    st.ready()
    st.frame(image(rng, width, height))

    # Sweep the reset across the end of a frame, one clock at a time
    for delay in range(1, 2 * width + 48):
        st.next_word_at(st.last_pixel + delay)
        st.reset(2)
        ctrl = control(rng.choice((m.REPLICATE, m.MIRROR, m.ZERO)), binning=delay % 2 == 1,
                       stride_x=rng.choice((0, 1)))
        st.registers(geometry(width, height, ctrl, shift=5)
                     + kernel_writes(random_kernel(rng, kw, -10, 40), kw))
        st.ready()
        st.frame(image(rng, width, height))
    st.settle()


def run_stride(st, rng, kw):
    width, height = 16, 12
    st.registers(geometry(width, height, shift=6) + kernel_writes(smooth_kernel(kw), kw))

    def odd_gaps(row, column):
        if column == 0:
            return rng.choice((0, 1, 3, 5)) if row else 0
        return rng.choice((0, 0, 1, 3))

    plans = [(1, 0, False, (0, 1023, 0, 1023)), (2, 0, False, (0, 1023, 0, 1023)),
             (0, 1, False, (0, 1023, 0, 1023)), (0, 2, False, (0, 1023, 0, 1023)),
             (3, 3, False, (0, 1023, 0, 1023)), (1, 1, True, (0, 1023, 0, 1023)),
             (0, 0, True, (1, 5, 1, 3)), (1, 0, True, (0, 2, 2, 40)),
             (0, 0, False, (3, 12, 2, 9)), (0, 0, False, (9, 4, 0, 1023)),
             (0, 0, True, (0, 1023, 0, 1023))]
    for stride_x, stride_y, binning, crop in plans:
        st.settle()
        st.registers([(m.CONTROL, control(m.MIRROR, binning, stride_x, stride_y)),
                      (m.CROP_X0, crop[0]), (m.CROP_X1, crop[1]),
                      (m.CROP_Y0, crop[2]), (m.CROP_Y1, crop[3])])
        st.ready()
        st.frame(image(rng, width, height), idle=odd_gaps)

    # Send lines back to back for the latency figure
    st.settle()
    st.registers([(m.CONTROL, control(m.REPLICATE, binning=True, stride_x=1)),
                  (m.CROP_X0, 0), (m.CROP_X1, 1023), (m.CROP_Y0, 1), (m.CROP_Y1, 1023)])
    st.ready()
    st.frame(image(rng, width, height))
    st.settle()
    reset_tail(st, rng, kw)


def run_sequence(st, rng, kw):
    # Load tables wide enough for every frame of the run
    st.table(m.KIND_OFFSETS, [rng.randint(-200, 200) for _ in range(32)])
    st.table(m.KIND_GAINS, [rng.randint(0x600, 0xA00) for _ in range(32)])

    # Run more than 128 frames with random settings and no reset
    for number in range(140):
        width = rng.choice((16, 16, 16, 18, 20, 24, 32))
        height = rng.choice((8, 8, 9, 10, 11))
        crop = (0, 1023, 0, 1023)
        if rng.random() < 0.3:
            crop = (rng.randrange(4), rng.randrange(2, 20), rng.randrange(3), rng.randrange(1, 12))
        ctrl = control(rng.randrange(4), rng.random() < 0.3, rng.randrange(4) * (rng.random() < 0.3),
                       rng.randrange(4) * (rng.random() < 0.3), rng.random() < 0.4)
        shift = rng.randrange(16)
        scale = 1 << max(shift - 3, 0)
        writes = geometry(width, height, ctrl, shift, crop)
        writes += kernel_writes(random_kernel(rng, kw, -4 * scale, 6 * scale), kw)
        if number % 9 == 4:
            st.settle()
            entries = sorted({(rng.randrange(height), rng.randrange(width)) for _ in range(6)})
            if rng.random() < 0.3:
                entries.insert(rng.randrange(len(entries)), (rng.randrange(12), rng.randrange(40)))
            st.defects(entries)
        if number % 11 == 7:
            st.settle()
            memory = rng.choice((m.LB0, m.LB1, m.LB2, m.LB3, m.BIN_SUM))
            bits = rng.choice(((rng.randrange(32),), (26 + rng.randrange(3), 29 + rng.randrange(3))))
            st.inject(memory, rng.randrange(width // 2), *bits)
        st.registers(writes)
        st.ready()
        gaps = None
        if rng.random() < 0.3:
            gaps = lambda row, column: rng.choice((0, 0, 0, 1, 2))
        st.frame(image(rng, width, height), idle=gaps)
    st.settle()


def run_eco_double(st, rng, kw):
    width, height = 16, 8
    st.registers(geometry(width, height, control(m.MIRROR), shift=6)
                 + kernel_writes(balanced_kernel(rng, kw), kw))
    st.ready()
    st.frame(image(rng, width, height))

    # Put a double error into each buffer at the frame top
    plans = [(m.LB0, 3, (26, 30), m.MIRROR), (m.LB0, 0, (4, 19), m.REPLICATE),
             (m.LB1, 0, (3, 17), m.REPLICATE), (m.LB1, 5, (12, 25), m.MIRROR),
             (m.LB1, 7, (28, 31), m.ZERO), (m.LB2, 4, (0, 24), m.MIRROR),
             (m.LB2, 7, (13, 29), m.REPLICATE), (m.LB2, 0, (11, 12), m.ZERO),
             (m.LB3, 2, (27, 31), m.REPLICATE), (m.LB3, 6, (10, 23), m.MIRROR),
             (m.LB3, 0, (1, 30), m.ZERO)]
    for memory, address, bits, border in plans:
        st.settle()
        st.inject(memory, address, *bits)
        st.registers([(m.CONTROL, control(border))]
                     + kernel_writes(balanced_kernel(rng, kw), kw))
        st.ready()
        st.frame(image(rng, width, height))

    # Correct a single error in each buffer, which replaces nothing
    for memory, address, bit in ((m.LB0, 1, 12), (m.LB1, 6, 30), (m.LB2, 2, 25), (m.LB3, 7, 0)):
        st.settle()
        st.inject(memory, address, bit)
        st.ready()
        st.frame(image(rng, width, height))

    # Replace from a neighbour whose pixels the offset table flagged
    offsets = [rng.randint(-50, 50) for _ in range(width)]
    gains = [rng.randint(0x700, 0x900) for _ in range(width)]
    st.settle()
    st.inject(m.COL_OFFSET, 5, 3, 9)
    st.table(m.KIND_OFFSETS, offsets)
    st.table(m.KIND_GAINS, gains)
    st.inject(m.LB1, 5, 2, 14)
    st.registers([(m.CONTROL, control(m.MIRROR, correction=True))])
    st.ready()
    st.frame(image(rng, width, height))
    for memory, address, bits in ((m.LB3, 5, (9, 21)), (m.LB2, 4, (16, 29))):
        st.settle()
        st.inject(memory, address, *bits)
        st.ready()
        st.frame(image(rng, width, height))
    st.settle()
    st.registers([(m.CONTROL, control(m.MIRROR))])

    # Leave odd gaps between lines, then within lines too, so that writes meet reads
    between = (0, 1, 3, 5, 7, 1, 3, 5)
    gap_plans = [(m.LB1, 2, (5, 6), lambda row, column: between[row] if column == 0 else 0),
                 (m.LB2, 3, (20, 30), lambda row, column: between[row] if column == 0 else 0),
                 (m.LB3, 1, (7, 18), lambda row, column: (1, 3)[(row + column) % 2]
                  if column % 3 == 1 or (column == 0 and row) else 0),
                 (m.LB1, 6, (0, 31), lambda row, column: (1, 3)[(row + column) % 2]
                  if column % 3 == 1 or (column == 0 and row) else 0),
                 (m.LB0, 4, (15, 27), lambda row, column: 1 if column % 2 else 0)]
    for memory, address, bits, gaps in gap_plans:
        st.settle()
        st.inject(memory, address, *bits)
        st.ready()
        st.frame(image(rng, width, height), idle=gaps)

    # Keep the figures with a bad word in the frame: bins, then the full view, lines back to back
    st.settle()
    st.inject(m.LB2, 6, 2, 8)
    st.registers([(m.CONTROL, control(m.REPLICATE, binning=True))])
    st.ready()
    st.frame(image(rng, width, height))
    st.settle()
    st.inject(m.LB1, 1, 19, 24)
    st.registers([(m.CONTROL, control(m.MIRROR))])
    st.ready()
    st.frame(image(rng, width, height))

    # Hit one buffer twice in a frame, at the top and at r = H, then the same word of
    # two neighbouring buffers. The crop keeps the files small.
    wide = 112
    st.settle()
    st.registers(geometry(wide, height, control(m.MIRROR), shift=6, crop=(40, 71, 0, 1023))
                 + kernel_writes(balanced_kernel(rng, kw), kw))
    for (top, top_word, top_bits), (closing, closing_word, closing_bits) in (
            ((m.LB2, 24, (3, 15)), (m.LB2, 30, (8, 22))),
            ((m.LB1, 29, (6, 20)), (m.LB2, 29, (9, 27))),
            ((m.LB3, 27, (14, 31)), (m.LB2, 27, (1, 2)))):
        st.settle()
        st.inject(top, top_word, *top_bits)
        st.ready()
        st.frame(image(rng, wide, height, "scene"))
        st.after_last_pixel(1)
        st.inject(closing, closing_word, *closing_bits)

    # Alter stored words in mid-frame, rows 1 to H-4, which the injection cannot reach.
    # u_lb0 takes u_lb1, and u_lb1 and u_lb2 have both neighbours usable, so they must
    # take the row below (u_lb0 and u_lb1).
    st.settle()
    st.registers(geometry(width, height, control(m.MIRROR), shift=6)
                 + kernel_writes(balanced_kernel(rng, kw), kw))
    mid_frame = [(m.MIRROR, None, [(m.LB0, 3, 2, (6, 21)), (m.LB1, 6, 1, (0, 25))]),
                 (m.REPLICATE, None, [(m.LB1, 2, 3, (17, 30)), (m.LB2, 5, 1, (9, 10))]),
                 (m.ZERO, None, [(m.LB2, 0, 4, (26, 31)), (m.LB3, 7, 2, (3, 14))]),
                 (m.MIRROR, lambda row, column: 1 if column % 2 else 0,
                  [(m.LB3, 1, 1, (11, 24)), (m.LB0, 4, 4, (2, 19)), (m.LB2, 6, 3, (5,))])]
    for border, gaps, upsets in mid_frame:
        st.settle()
        for memory, address, row, bits in upsets:
            st.upset(memory, address, row, *bits)
        st.registers([(m.CONTROL, control(border))]
                     + kernel_writes(balanced_kernel(rng, kw), kw))
        st.ready()
        st.frame(image(rng, width, height), idle=gaps)
    st.settle()
    reset_tail(st, rng, kw)


def run_eco_neighbours(st, rng, kw):
    width, height = 16, 8
    st.registers(geometry(width, height, control(m.MIRROR), shift=6)
                 + kernel_writes(balanced_kernel(rng, kw), kw))

    # Take u_lb0 for u_lb1 and u_lb1 for u_lb2 at the frame top, on the same word
    for address, bits, border in ((3, (6, 19), m.MIRROR), (0, (2, 28), m.REPLICATE),
                                  (7, (12, 13), m.ZERO)):
        for memory in (m.LB1, m.LB2):
            st.settle()
            st.inject(memory, address, *bits)
            st.registers([(m.CONTROL, control(border))]
                         + kernel_writes(balanced_kernel(rng, kw), kw))
            st.ready()
            st.frame(image(rng, width, height))

    # Arm after the last pixel for the writes at r = H, read at r = H+1. u_lb0 then
    # holds the filler of row H, so u_lb1 falls back to u_lb2, while u_lb2 takes
    # u_lb1 and u_lb3 takes u_lb2. Words 26 to 33 of a 112-pixel line keep 48 clocks
    # between the arming and every write of the word.
    wide = 112
    plans = [(8, m.MIRROR, m.LB1, 28, (4, 17)), (8, m.MIRROR, m.LB2, 28, (4, 17)),
             (8, m.MIRROR, m.LB3, 28, (4, 17)), (9, m.REPLICATE, m.LB1, 31, (26, 27)),
             (12, m.ZERO, m.LB1, 26, (0, 13)), (12, m.ZERO, m.LB2, 33, (12, 25)),
             (10, m.REPLICATE, m.LB3, 32, (5, 30)), (8, m.ZERO, m.LB1, 30, (7, 8))]
    for number, (height, border, memory, address, bits) in enumerate(plans):
        first = max(2 * address - 8, 0)
        st.settle()
        st.registers(geometry(wide, height, control(border), shift=6,
                              crop=(first, first + 15, height - 4, 1023))
                     + kernel_writes(balanced_kernel(rng, kw), kw))
        st.ready()
        gaps = None
        if number % 2:
            gaps = lambda row, column: (1, 3)[(row + column) % 2] if column % 5 == 2 else 0
        st.frame(image(rng, wide, height, "scene"), idle=gaps)
        st.after_last_pixel(1)
        st.inject(memory, address, *bits)

    # Fall back to a neighbour whose pixels the gain table flagged
    offsets = [rng.randint(-50, 50) for _ in range(wide)]
    gains = [rng.randint(0x700, 0x900) for _ in range(wide)]
    st.settle()
    st.table(m.KIND_OFFSETS, offsets)
    st.inject(m.COL_GAIN, 29, 5, 18)
    st.table(m.KIND_GAINS, gains)
    st.registers(geometry(wide, 8, control(m.MIRROR, correction=True), shift=6,
                          crop=(48, 67, 4, 1023)))
    for memory in (m.LB1, m.LB2):
        st.settle()
        st.ready()
        st.frame(image(rng, wide, 8, "scene"))
        st.after_last_pixel(1)
        st.inject(memory, 29, 10, 24)

    # Keep the figures with a fallback in the frame: bins, then the full view
    st.settle()
    st.registers(geometry(wide, 8, control(m.REPLICATE, binning=True), shift=6)
                 + kernel_writes(balanced_kernel(rng, kw), kw))
    st.ready()
    st.frame(image(rng, wide, 8, "scene"))
    st.after_last_pixel(1)
    st.inject(m.LB1, 32, 3, 4)
    st.settle()
    st.registers([(m.CONTROL, control(m.MIRROR))])
    st.ready()
    st.frame(image(rng, wide, 8, "scene"))
    st.after_last_pixel(1)
    st.inject(m.LB1, 27, 21, 22)

    # Make several words of one read bad, which the ports cannot. A neighbour with
    # its own error is skipped, so u_lb1 and u_lb2 fall back to u_lb2 and u_lb3, and
    # a word with no usable neighbour passes flagged. A corrected neighbour is used.
    st.settle()
    st.registers(geometry(width, height, control(m.MIRROR), shift=6)
                 + kernel_writes(balanced_kernel(rng, kw), kw))
    together = [(m.MIRROR, None, 5, [(3, [(m.LB0, (4, 22)), (m.LB1, (8, 30))]),
                                     (6, [(m.LB1, (1, 15)), (m.LB2, (20, 26))])]),
                (m.REPLICATE, None, 6, [(2, [(m.LB2, (0, 27)), (m.LB3, (12, 18))]),
                                        (5, [(m.LB1, (7, 23)), (m.LB0, (16,))])]),
                (m.ZERO, None, 5, [(1, [(m.LB0, (9, 11)), (m.LB1, (2, 31)), (m.LB2, (14, 24))]),
                                   (4, [(m.LB1, (5, 28)), (m.LB2, (3, 19)), (m.LB3, (10, 29))])]),
                (m.MIRROR, lambda row, column: (1, 3)[(row + column) % 2] if column % 3 == 1 else 0,
                 6, [(7, [(m.LB0, (6, 13)), (m.LB1, (21, 25)), (m.LB2, (1, 8)),
                          (m.LB3, (17, 30))]),
                     (0, [(m.LB2, (4, 12)), (m.LB1, (26,)), (m.LB3, (0, 23))])])]
    for border, gaps, read, words in together:
        st.settle()
        for address, upsets in words:
            for memory, bits in upsets:
                st.upset(memory, address, read - 1 - memory, *bits)
        st.registers([(m.CONTROL, control(border))]
                     + kernel_writes(balanced_kernel(rng, kw), kw))
        st.ready()
        st.frame(image(rng, width, height), idle=gaps)
    st.settle()
    reset_tail(st, rng, kw)


RUNS = [("workload", run_workload), ("borders", run_borders), ("defects", run_defects),
        ("tables", run_tables), ("memories", run_memories), ("row500", run_row500),
        ("protocol", run_protocol), ("gaps", run_gaps), ("reset", run_reset),
        ("stride", run_stride), ("sequence", run_sequence)]

# eco1 writes the base runs whose expectations change and its own runs. The model's
# tests check that every other base run expects the same words in both revisions.
ECO1_RUNS = [("memories", run_memories), ("sequence", run_sequence),
             ("eco_double", run_eco_double), ("eco_neighbours", run_eco_neighbours)]
MEASURED_RUNS = ("workload", "eco_double", "eco_neighbours")


# Files

def stimulus_lines(records):
    for record in records:
        kind = record[0]
        if kind == "W":
            _, idle, data, user, last = record
            yield "W %x %04x %x" % (idle, data, user | (last << 1))
        elif kind == "I":
            yield "I %x" % record[1]
        elif kind == "R":
            yield "R %x %x" % (record[1], record[2])
        elif kind == "E":
            yield "E %x" % record[1]


def expected_lines(expected, throughput):
    for record in expected:
        kind = record[0]
        if kind == "F":
            measure = record[3] if throughput else record[3] & ~1
            yield "F %x %x %x" % (record[1], record[2], measure)
        elif kind == "X":
            yield "X %04x %x %x" % record[1:]
        elif kind == "P":
            yield "P %04x %x" % record[1:3]
        else:
            yield kind


def summarize(expected):
    frames = sum(1 for record in expected if record[0] == "F")
    words = [record for record in expected if record[0] == "X"]
    trailers = []
    current = []
    for _, data, flags, _ in words:
        if flags & 4:
            current.append(data)
            if flags & 2:
                trailers.append(current)
                current = []
    return frames, trailers


def generate(name, build, kernel_w, out_dir, command, revision=m.BASE, stimulus_file=True):
    rng = random.Random(name)
    stimulus = Stimulus()
    build(stimulus, rng, kernel_w)
    stimulus.end()
    model = m.Model(kernel_w, revision, stimulus.upsets)
    expected = model.run(stimulus.records)
    header = "# generated by %s; do not edit" % command
    if stimulus_file:
        with open(os.path.join(out_dir, name + ".stim"), "w") as handle:
            handle.write(header + "\n")
            handle.write("# kernel_w %d\n" % kernel_w)
            handle.writelines(line + "\n" for line in stimulus_lines(stimulus.records))
    elif stimulus.upsets:
        raise m.StimulusError("%s has upsets but takes the base stimulus" % name)
    if stimulus.upsets:
        with open(os.path.join(out_dir, name + ".upsets"), "w") as handle:
            handle.write(header + "\n")
            handle.writelines(line + "\n" for line in m.upset_lines(stimulus.upsets))
    with open(os.path.join(out_dir, name + ".expect"), "w") as handle:
        handle.write(header + "\n")
        handle.write("# kernel_w %d\n" % kernel_w)
        # Only these runs' frames give the throughput figure.
        lines = expected_lines(expected, name in MEASURED_RUNS)
        handle.writelines(line + "\n" for line in lines)
    frames, trailers = summarize(expected)
    print("%-9s %6d clocks, %2d frames, %d dropped" % (name, stimulus.edge, frames,
                                                      model.frames_dropped))
    for trailer in trailers:
        nonzero = ["%s=%d" % (label, value) for label, value in zip(trailer_labels(), trailer[1:])
                   if value]
        print("          trailer %03x %s" % (trailer[0] & 0xFFF, " ".join(nonzero) or "clean"))
    for upset, frame, counter, outcome in model.upset_outcomes:
        memory, address, write, mask = upset
        text = "not read in the frame" if outcome is None else m.describe_outcome(outcome)
        print("          upset %s %x write %d bits %08x, frame %d: %s"
              % (m.MEMORIES[memory], address, write, mask, frame, text))
    return stimulus.edge


def trailer_labels():
    labels = []
    for memory in m.MEMORIES:
        labels += [memory + ".corrected", memory + ".uncorrectable"]
    return labels + ["line_length", "framing", "packet", "dropped"]


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the ipp testbench.")
    parser.add_argument("--kernel-width", type=int, default=m.KERNEL_W, choices=range(3, 8))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--revision", default=m.BASE, choices=m.REVISIONS,
                        help="expect this revision's output; eco1 writes to tests/cases/eco1")
    args = parser.parse_args()

    command = "python3 model/gen_cases.py"
    if args.kernel_width != m.KERNEL_W:
        command += " --kernel-width %d" % args.kernel_width
    runs = RUNS
    out = args.out
    if args.revision != m.BASE:
        command += " --revision %s" % args.revision
        runs = ECO1_RUNS
        if out == parser.get_default("out"):
            out = os.path.join(out, args.revision)
    os.makedirs(out, exist_ok=True)
    total = 0
    for name, build in runs:
        if args.only and name not in args.only:
            continue
        # A revision takes the base stimulus of a base run, so only the expectations are written.
        own_stimulus = args.revision == m.BASE or name not in {run for run, _ in RUNS}
        total += generate(name, build, args.kernel_width, out, command, args.revision,
                          own_stimulus)
    print("total %d clocks" % total)


if __name__ == "__main__":
    main()
