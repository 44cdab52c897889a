# Tegu-IPP reference model

KERNEL_W = 5

MEMORIES = ("u_lb0", "u_lb1", "u_lb2", "u_lb3",
            "u_col_offset", "u_col_gain", "u_defect", "u_bin_sum")
LB0, LB1, LB2, LB3, COL_OFFSET, COL_GAIN, DEFECT, BIN_SUM = range(8)
WORDS = 512

# Word types and packet kinds
TYPE_PIXEL = 0x0
TYPE_FLAGGED = 0x1
TYPE_HEADER = 0xC
TYPE_TRAILER = 0xE
KIND_REGISTERS = 0x0
KIND_DEFECTS = 0x1
KIND_OFFSETS = 0x2
KIND_GAINS = 0x3

# Register addresses
WIDTH = 0x00
HEIGHT = 0x01
CONTROL = 0x02
SHIFT = 0x03
CROP_X0 = 0x04
CROP_X1 = 0x05
CROP_Y0 = 0x06
CROP_Y1 = 0x07
INJECT_TARGET = 0x08
INJECT_BITS = 0x09
COEF_BASE = 0x40

REPLICATE, MIRROR, ZERO = 0, 1, 2

# Revisions. In eco1 an uncorrectable line-buffer word takes the words of the
# first usable buffer in its row of this table.
BASE, ECO1 = "base", "eco1"
REVISIONS = (BASE, ECO1)
ECO1_NEIGHBOURS = ((LB1,), (LB0, LB2), (LB1, LB3), (LB2,))

# Trailer layout
TRAILER_WORDS = 21
LINE_LENGTH, FRAMING, PACKET, DROPPED = range(4)

# Timing rules of the input stream
GAP_EXTRA = 128
PACKET_SETTLE = 16
SYNC_DROPPED_EDGES = 2

# An event within 8 clocks before the trailer's first word may land in either
# trailer. The trailer follows the reads of rows H and H+1, which take 2W
# clocks after the last pixel, and it ends inside the 2W + 128 gap, so the
# model refuses events in this window (clocks after the last pixel, W being
# the frame's width).
EARLY_MARGIN = 16
LATE_MARGIN = 112

# Nominal clocks of the memory writes that an injection can take. A write is
# placed at the input clock of the column that completes it, and the rows H
# and H+1 follow the last pixel back to back. The pipeline puts the real write
# up to 19 clocks later, so the model refuses an injection register write or
# start of frame closer than this to a write of the injected word. A defect
# list packet must also wait this long after the last pixel, because the
# frame's last matches may still be reading the list.
TIMING_MARGIN = 48

# A release of rst_n this close before an edge may miss that edge.
PERIOD_PS = 12000
RELEASE_CLOSE_PS = 1000


class StimulusError(Exception):
    pass


# SEC-DED code

DATA_CODES = tuple(value for value in range(3, 32) if value & (value - 1))
DATA_MASK = (1 << 26) - 1
OK, CORRECTED, UNCORRECTABLE = 0, 1, 2


def check_bits(data):
    check = 0
    for bit, code in enumerate(DATA_CODES):
        if (data >> bit) & 1:
            check ^= code
    return check


def encode(data):
    data &= DATA_MASK
    word = data | (check_bits(data) << 26)
    parity = bin(word).count("1") & 1
    return word | (parity << 31)


def decode(word):
    data = word & DATA_MASK
    syndrome = ((word >> 26) & 0x1F) ^ check_bits(data)
    parity = bin(word).count("1") & 1
    if parity == 0:
        return data, (OK if syndrome == 0 else UNCORRECTABLE)
    if syndrome in DATA_CODES:
        data ^= 1 << DATA_CODES.index(syndrome)
    return data, CORRECTED


def flip_mask(bits_register):
    first = bits_register & 0x1F
    second = (bits_register >> 5) & 0x1F
    mask = 1 << first
    if (bits_register >> 10) & 1:
        mask ^= 1 << second
    return mask


# Upsets flip bits of a stored word right after its n-th write, counted from the
# case's first reset as the testbench's SRAM model counts them. A case lists them
# one a line: unit, word address, write number and bit mask, in hex.

def upset_lines(upsets):
    for memory, address, write, mask in upsets:
        yield "%s %x %x %08x" % (MEMORIES[memory], address, write, mask)


def read_upsets(lines):
    upsets = []
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in MEMORIES:
            raise StimulusError("not an upset: %r" % line)
        address, write, mask = (int(field, 16) for field in fields[1:])
        upsets.append((MEMORIES.index(fields[0]), address, write, mask))
    return upsets


def describe_outcome(outcome):
    counter, buffer, row, pair, status, source = outcome
    text = "r = %d, row %d of %s, word %d: " % (counter, row, MEMORIES[buffer], pair)
    if status == OK:
        return text + "no error"
    if status == CORRECTED:
        return text + "corrected"
    if source is None:
        return text + "uncorrectable, passed flagged"
    return text + "uncorrectable, replaced from %s (row %d)" % (MEMORIES[source],
                                                                counter - 1 - source)


# Word packing

def pack_pixels(even, even_flag, odd, odd_flag):
    return (even & 0xFFF) | (int(even_flag) << 12) | ((odd & 0xFFF) << 13) | (int(odd_flag) << 25)


def pack_columns(even, odd):
    return (even & 0x1FFF) | ((odd & 0x1FFF) << 13)


def pack_defect(row, column):
    return (column & 0x3FF) | ((row & 0x3FF) << 10)


def pack_bin_sum(pair_sum, flag):
    return (pair_sum & 0x1FFF) | (int(flag) << 13)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# Registers

def reset_registers(kernel_w):
    registers = {WIDTH: 1024, HEIGHT: 1024, CONTROL: 0, SHIFT: 0,
                 CROP_X0: 0, CROP_X1: 1023, CROP_Y0: 0, CROP_Y1: 1023}
    for row in range(5):
        for column in range(kernel_w):
            registers[COEF_BASE + 8 * row + column] = 0
    registers[COEF_BASE + 8 * 2 + (kernel_w - 1) // 2] = 1
    return registers


def is_register(address, kernel_w):
    if address in (WIDTH, HEIGHT, CONTROL, SHIFT, CROP_X0, CROP_X1, CROP_Y0, CROP_Y1):
        return True
    offset = address - COEF_BASE
    return 0 <= offset < 40 and offset % 8 < kernel_w


class Settings:
    def __init__(self, registers, kernel_w):
        self.kernel_w = kernel_w
        self.width = clamp(registers[WIDTH] & 0x7FE, 16, 1024)
        self.height = clamp(registers[HEIGHT] & 0x7FF, 8, 1024)
        control = registers[CONTROL]
        self.border = control & 3
        if self.border == 3:
            self.border = ZERO
        self.binning = bool((control >> 2) & 1)
        self.stride_x = (1, 2, 4, 4)[(control >> 3) & 3]
        self.stride_y = (1, 2, 4, 4)[(control >> 5) & 3]
        self.correction = bool((control >> 7) & 1)
        self.shift = registers[SHIFT] & 0xF
        self.crop = tuple(registers[address] & 0x3FF
                          for address in (CROP_X0, CROP_X1, CROP_Y0, CROP_Y1))
        self.coef = [[signed(registers[COEF_BASE + 8 * row + column], 10)
                      for column in range(kernel_w)] for row in range(5)]

    def full_view(self):
        x0, x1, y0, y1 = self.crop
        return (not self.binning and self.stride_x == 1 and self.stride_y == 1
                and x0 == 0 and y0 == 0 and x1 >= self.width - 1 and y1 >= self.height - 1)


# Frame processing

def map_index(index, size, border):
    if 0 <= index < size:
        return index
    if border == REPLICATE:
        return 0 if index < 0 else size - 1
    if border == MIRROR:
        return -index if index < 0 else 2 * (size - 1) - index
    return None


def read_defects(words, length, width, height, counts):
    held = []
    pointer = 0

    def fetch():
        nonlocal pointer
        while pointer < length:
            data, status = decode(words[pointer])
            pointer += 1
            tally(counts, DEFECT, status)
            if status != UNCORRECTABLE:
                held.append(((data >> 10) & 0x3FF, data & 0x3FF))
                return

    while len(held) < 4 and pointer < length:
        fetch()

    matched = []
    while len(matched) < len(held):
        entry = held[len(matched)]
        if entry[0] >= height or entry[1] >= width:
            break
        if matched and entry <= matched[-1]:
            break
        matched.append(entry)
        fetch()
    return set(matched)


def tally(counts, memory, status):
    if status == CORRECTED:
        counts[memory][0] += 1
    elif status == UNCORRECTABLE:
        counts[memory][1] += 1


def substitute_defects(pixels, matched, width):
    result = [list(row) for row in pixels]
    for row, column in sorted(matched):
        source = pixels[row]
        target = result[row]
        left = target[column - 1] if column > 0 else None
        right = None
        if column < width - 1 and (row, column + 1) not in matched:
            right = source[column + 1]
        if left is not None and right is not None:
            target[column] = (left + right) >> 1
        elif left is not None:
            target[column] = left
        elif right is not None:
            target[column] = right
    return result


def correct_columns(values, settings, offset_words, gain_words, counts):
    width, height = settings.width, settings.height
    flags = [[False] * width for _ in range(height)]
    if not settings.correction:
        return values, flags
    result = [list(row) for row in values]
    for pair in range(width // 2):
        if offset_words[pair] is None or gain_words[pair] is None:
            raise StimulusError("column table word %d read before it was written" % pair)
        offsets, offset_status = decode(offset_words[pair])
        gains, gain_status = decode(gain_words[pair])
        for _ in range(height):
            tally(counts, COL_OFFSET, offset_status)
            tally(counts, COL_GAIN, gain_status)
        bad = UNCORRECTABLE in (offset_status, gain_status)
        for half in range(2):
            column = 2 * pair + half
            offset = signed(offsets >> (13 * half), 13)
            gain = (gains >> (13 * half)) & 0x1FFF
            for row in range(height):
                if bad:
                    flags[row][column] = True
                else:
                    pixel = values[row][column]
                    result[row][column] = clamp(((pixel - offset) * gain + 1024) >> 11, 0, 4095)
    return result, flags


# A row reaches the window through the input (path -1) or through buffers 0 to k
# (path k). An uncorrectable word changes its pixels from the buffer that returned
# it on, so each window row takes its value and flag from its own path. Buffer
# k at row counter r is written with row r-k, and that word is read and counted
# at row counter r+1, together with the other three buffers' words of that pair.
#
# Each altered word leaves an outcome (read counter, buffer, row, pair, status,
# source), where source is the buffer that gave the replacement, or None.
class LineBuffers:
    def __init__(self, values, flags, injections, counts, revision=BASE):
        self.values = values
        self.flags = flags
        self.altered = {}
        self.cache = {}
        self.outcomes = []
        height = len(values)

        # Merge an injection and an upset of the same write into one mask
        masks = {}
        for buffer, counter, pair, mask in injections:
            masks[(buffer, counter, pair)] = masks.get((buffer, counter, pair), 0) ^ mask
        reads = {}
        for (buffer, counter, pair), mask in masks.items():
            reads.setdefault(counter + 1, []).append((buffer, counter, pair, mask))

        for counter in sorted(reads):
            # Decode every injected word of this read first, so that a neighbour's
            # own error is known before any replacement is chosen.
            bad = {}
            decoded = []
            for buffer, _, pair, mask in sorted(reads[counter]):
                row = counter - 1 - buffer
                even, even_flag = self.pixel(row, 2 * pair, buffer - 1)
                odd, odd_flag = self.pixel(row, 2 * pair + 1, buffer - 1)
                stored = encode(pack_pixels(even, even_flag, odd, odd_flag)) ^ mask
                data, status = decode(stored)
                tally(counts, buffer, status)
                decoded.append((buffer, row, pair, status))
                if status == UNCORRECTABLE:
                    raw = stored & DATA_MASK
                    bad[(buffer, row, pair)] = ((raw & 0xFFF, True), ((raw >> 13) & 0xFFF, True))

            # Choose each bad word's pixels before any of them is stored
            changes = {}
            sources = {}
            for (buffer, row, pair), stored_pixels in bad.items():
                changes[(buffer, row, pair)] = stored_pixels
                if revision != ECO1:
                    continue
                for neighbour in ECO1_NEIGHBOURS[buffer]:
                    neighbour_row = counter - 1 - neighbour
                    in_frame = neighbour < counter <= height + neighbour
                    if in_frame and (neighbour, neighbour_row, pair) not in bad:
                        changes[(buffer, row, pair)] = (
                            self.pixel(neighbour_row, 2 * pair, neighbour),
                            self.pixel(neighbour_row, 2 * pair + 1, neighbour))
                        sources[(buffer, row, pair)] = neighbour
                        break
            self.altered.update(changes)
            self.cache.clear()
            for buffer, row, pair, status in decoded:
                self.outcomes.append((counter, buffer, row, pair, status,
                                      sources.get((buffer, row, pair))))

    def pixel(self, row, column, path):
        value, flag = self.values[row][column], self.flags[row][column]
        for buffer in range(path + 1):
            change = self.altered.get((buffer, row, column // 2))
            if change:
                value, flag = change[column & 1]
        return value, flag

    def row(self, row, path):
        key = (row, path)
        if key not in self.cache:
            width = len(self.values[row])
            if not any(buffer <= path and altered_row == row
                       for buffer, altered_row, _ in self.altered):
                self.cache[key] = (self.values[row], self.flags[row])
            else:
                pixels = [self.pixel(row, column, path) for column in range(width)]
                self.cache[key] = ([p[0] for p in pixels], [p[1] for p in pixels])
        return self.cache[key]


def convolve(settings, buffers):
    width, height = settings.width, settings.height
    kernel_w = settings.kernel_w
    half = (kernel_w - 1) // 2
    border = settings.border
    rounding = (1 << (settings.shift - 1)) if settings.shift else 0
    column_maps = [[map_index(x - half + j, width, border) for j in range(kernel_w)]
                   for x in range(width)]
    outputs = []
    out_flags = []
    for y in range(height):
        window = []
        for i in range(5):
            source = map_index(y - 2 + i, height, border)
            if source is None:
                window.append(None)
                continue
            position = source - (y - 2)
            path = 3 - position if position < 4 else -1
            window.append(buffers.row(source, path))
        row_out = []
        row_flags = []
        for x in range(width):
            total = 0
            flagged = False
            columns = column_maps[x]
            for i in range(5):
                if window[i] is None:
                    continue
                values, flags = window[i]
                coefs = settings.coef[i]
                for j in range(kernel_w):
                    column = columns[j]
                    if column is None:
                        continue
                    total += coefs[j] * values[column]
                    flagged = flagged or flags[column]
            row_out.append(clamp((total + rounding) >> settings.shift, 0, 4095))
            row_flags.append(flagged)
        outputs.append(row_out)
        out_flags.append(row_flags)
    return outputs, out_flags


def bin_pixels(settings, outputs, flags, injections, counts):
    width, height = settings.width, settings.height
    masks = {(pair_row, column): mask for pair_row, column, mask in injections}
    binned, binned_flags, sources = [], [], []
    for y in range(height // 2):
        row_out, row_flags, row_sources = [], [], []
        for x in range(width // 2):
            top = 2 * y
            bottom = top + 1
            left = 2 * x
            right = left + 1
            stored = encode(pack_bin_sum(outputs[top][left] + outputs[top][right],
                                         flags[top][left] or flags[top][right]))
            stored ^= masks.get((y, x), 0)
            data, status = decode(stored)
            tally(counts, BIN_SUM, status)
            if status == UNCORRECTABLE:
                data = stored & DATA_MASK
            pair_sum = data & 0x1FFF
            flag = bool((data >> 13) & 1) or status == UNCORRECTABLE
            row_out.append((pair_sum + outputs[bottom][left] + outputs[bottom][right] + 2) >> 2)
            row_flags.append(flag or flags[bottom][left] or flags[bottom][right])
            row_sources.append((right, bottom))
        binned.append(row_out)
        binned_flags.append(row_flags)
        sources.append(row_sources)
    return binned, binned_flags, sources


def select_output(settings, values, flags, sources):
    x0, x1, y0, y1 = settings.crop
    words = []
    rows = []
    for y in range(0, len(values), settings.stride_y):
        row = []
        new_y = y // settings.stride_y
        if not y0 <= new_y <= y1:
            continue
        for x in range(0, len(values[y]), settings.stride_x):
            new_x = x // settings.stride_x
            if x0 <= new_x <= x1:
                row.append((values[y][x], flags[y][x], sources[y][x] if sources else None))
        if row:
            rows.append(row)
    for row_index, row in enumerate(rows):
        for column_index, (value, flag, source) in enumerate(row):
            data = ((TYPE_FLAGGED if flag else TYPE_PIXEL) << 12) | value
            user = row_index == 0 and column_index == 0
            last = column_index == len(row) - 1
            words.append((data, user, last, source))
    return words


def process_frame(settings, pixels, defect_words=(), defect_length=0,
                  offset_words=None, gain_words=None, lb_injections=(), bin_injections=(),
                  revision=BASE, outcomes=None):
    counts = [[0, 0] for _ in MEMORIES]
    matched = read_defects(defect_words, defect_length, settings.width, settings.height, counts)
    values = substitute_defects(pixels, matched, settings.width)
    values, flags = correct_columns(values, settings, offset_words, gain_words, counts)
    buffers = LineBuffers(values, flags, lb_injections, counts, revision)
    if outcomes is not None:
        outcomes.extend(buffers.outcomes)
    outputs, out_flags = convolve(settings, buffers)
    sources = None
    if settings.binning:
        outputs, out_flags, sources = bin_pixels(settings, outputs, out_flags, bin_injections,
                                                 counts)
    return select_output(settings, outputs, out_flags, sources), counts


# Stream model

class Frame:
    def __init__(self, settings, start_edge):
        self.settings = settings
        self.width = settings.width
        self.height = settings.height
        self.pixels = [[None] * self.width for _ in range(self.height)]
        self.indices = [[None] * self.width for _ in range(self.height)]
        self.edges = [[None] * self.width for _ in range(self.height)]
        self.row = 0
        self.column = 0
        self.previous_edge = start_edge - 1
        self.last_edge = None
        self.back_to_back = True
        self.lb_injections = []
        self.bin_injections = []
        self.idle_upsets = []
        self.armings = []
        self.defect_words = []
        self.defect_length = 0
        self.offset_words = []
        self.gain_words = []

    # Nominal write clocks

    def clock(self, row, column):
        # Columns beyond the line are the owed advances, taken in idle clocks
        # until the next line begins and then by that line's first columns.
        width, height = self.width, self.height
        if row >= height:
            return self.last_edge + 1 + (row - height) * width + column
        if column < width:
            return self.edges[row][column]
        owed = column - width + 1
        end = self.edges[row][width - 1]
        if row + 1 == height:
            return end + owed
        idle = self.edges[row + 1][0] - end - 1
        if owed <= idle:
            return end + owed
        return self.edges[row + 1][owed - idle - 1]

    def writes(self, target):
        # Give the clock, the row counter (or bin row) and whether the write takes
        # an injection, for every write of the target word in this frame.
        memory, address = (target >> 12) & 7, target & 0x1FF
        if address >= self.width // 2:
            return []
        if memory <= LB3:
            return [(self.clock(counter, 2 * address + 1), counter,
                     memory <= counter <= min(self.height - 1 + memory, self.height))
                    for counter in range(self.height + 2)]
        if memory == BIN_SUM and self.settings.binning:
            half = (self.settings.kernel_w - 1) // 2
            return [(self.clock(2 * pair_row + 2, 2 * address + 1 + half), pair_row, True)
                    for pair_row in range(self.height // 2)]
        return []

    def first_write(self, target):
        memory, address = (target >> 12) & 7, target & 0x1FF
        if address >= self.width // 2:
            return None
        if memory <= LB3:
            return memory
        if memory == BIN_SUM and self.settings.binning:
            return 0
        return None

    def take(self, target, bits, counter):
        memory, address = (target >> 12) & 7, target & 0x1FF
        mask = flip_mask(bits)
        if memory <= LB3:
            self.lb_injections.append((memory, counter, address, mask))
        else:
            self.bin_injections.append((counter, address, mask))


class Model:
    def __init__(self, kernel_w=KERNEL_W, revision=BASE, upsets=()):
        if revision not in REVISIONS:
            raise ValueError("unknown revision %r" % revision)
        self.kernel_w = kernel_w
        self.revision = revision
        for memory, address, write, mask in upsets:
            if memory > LB3:
                raise StimulusError("the model takes upsets in the line buffers only, not in %s"
                                    % MEMORIES[memory])
            if not 0 <= address < WORDS or write < 1 or not 0 < mask < 1 << 32:
                raise StimulusError("upset %r is out of range" % ((memory, address, write, mask),))
        self.upsets = list(upsets)
        self.line_writes = [[0] * WORDS for _ in range(LB3 + 1)]
        self.upset_outcomes = []
        self.offset_words = [None] * WORDS
        self.gain_words = [None] * WORDS
        self.defect_words = [None] * WORDS
        self.expected = []
        self.edge = 0
        self.word_index = 0
        self.accept_from = 0
        self.uncertain_edge = None
        self.frames_done = 0
        self.frames_dropped = 0
        self.pending = None
        self.clear_state()

    def clear_state(self):
        self.shadow = reset_registers(self.kernel_w)
        self.inject_target = 0
        self.inject_bits = 0
        self.armed = False
        self.armed_at = None
        self.inject_event = None
        self.defect_length = 0
        self.counts = [[0, 0] for _ in MEMORIES]
        self.errors = [0, 0, 0, 0]
        self.frame_number = 0
        self.frame = None
        self.dropping = False
        self.packet = None
        self.last_pixel_edge = None
        self.last_width = None
        self.last_packet_edge = None

    # Timing hazards

    def hazard(self, what):
        pending = self.pending
        if pending and pending["early"] < self.edge < pending["late"]:
            raise StimulusError("%s at clock %d lands between the last pixel (clock %d) and "
                                "the trailer of frame %d" % (what, self.edge, pending["last"],
                                                             pending["number"]))

    def settle(self):
        if self.pending and self.edge >= self.pending["late"]:
            self.finish_trailer()

    def count_error(self, kind):
        self.hazard("a protocol error")
        self.errors[kind] += 1

    def check_margin(self, frame, target, clock):
        for write, _, _ in frame.writes(target):
            if abs(write - clock) < TIMING_MARGIN:
                raise StimulusError("an injection register write at clock %d is %d clocks from "
                                    "a write of its word at clock %d"
                                    % (clock, abs(write - clock), write))

    # Records

    def run(self, records):
        for record in records:
            kind = record[0]
            if kind == "W":
                _, idle, data, user, last = record
                self.edge += idle + 1
                index = self.word_index
                self.word_index += 1
                if self.edge == self.uncertain_edge:
                    raise StimulusError("word at clock %d may or may not be the first after "
                                        "reset" % self.edge)
                if self.edge >= self.accept_from:
                    self.settle()
                    self.take(data, user, last, index)
            elif kind == "I":
                self.edge += record[1]
            elif kind == "R":
                self.reset(record[1], record[2])
            elif kind == "E":
                self.edge += record[1]
                if self.frame:
                    raise StimulusError("stimulus ends inside a frame")
                if self.pending:
                    if self.edge < self.pending["late"] + TRAILER_WORDS:
                        raise StimulusError("drain too short for the last trailer")
                    self.finish_trailer()
                self.check_upsets_counted("the stimulus ends")
                self.expected.append(("E",))
        return self.expected

    def reset(self, clocks, release_ps):
        self.edge += 1
        self.settle()
        if self.pending:
            self.cut_trailer()
        if self.frame:
            self.check_upsets_counted("a reset at clock %d cuts a frame" % self.edge)
            self.expected.extend(("P",) + word for word in self.partial_words())
        self.expected.append(("R",))
        self.clear_state()
        self.edge += clocks - 1
        self.accept_from = self.edge + 1 + SYNC_DROPPED_EDGES
        self.uncertain_edge = None
        if PERIOD_PS - release_ps % PERIOD_PS < RELEASE_CLOSE_PS:
            self.uncertain_edge = self.accept_from
            self.accept_from += 1

    # Input words

    def take(self, data, user, last, index):
        if self.packet:
            self.packet_word(data, last)
            return
        word_type = data >> 12
        if word_type == TYPE_PIXEL:
            self.pixel(data & 0xFFF, user, last, index)
        elif word_type == TYPE_HEADER:
            self.header(data, last)
        else:
            self.count_error(PACKET)

    def pixel(self, value, user, last, index):
        frame = self.frame
        if frame is None:
            if user:
                self.start_frame()
                frame = self.frame
            if frame is None:
                if not self.dropping:
                    self.count_error(FRAMING)
                return
        elif user:
            self.count_error(FRAMING)

        if self.edge != frame.previous_edge + 1:
            frame.back_to_back = False
        frame.previous_edge = self.edge
        frame.pixels[frame.row][frame.column] = value
        frame.indices[frame.row][frame.column] = index
        frame.edges[frame.row][frame.column] = self.edge
        if bool(last) != (frame.column == frame.width - 1):
            self.count_error(LINE_LENGTH)
        frame.column += 1
        if frame.column == frame.width:
            frame.column = 0
            frame.row += 1
            if frame.row == frame.height:
                self.end_frame()

    def start_frame(self):
        too_soon = (self.last_pixel_edge is not None
                    and self.edge - self.last_pixel_edge < 2 * self.last_width + GAP_EXTRA)
        too_soon = too_soon or (self.last_packet_edge is not None
                                and self.edge - self.last_packet_edge < PACKET_SETTLE)
        if too_soon:
            self.count_error(DROPPED)
            self.dropping = True
            self.frames_dropped += 1
            return
        self.dropping = False
        settings = Settings(self.shadow, self.kernel_w)
        if settings.correction:
            for pair in range(settings.width // 2):
                if self.offset_words[pair] is None or self.gain_words[pair] is None:
                    raise StimulusError("frame at clock %d reads column table words that were "
                                        "never written" % self.edge)
        frame = Frame(settings, self.edge)
        frame.defect_words = list(self.defect_words)
        frame.defect_length = self.defect_length
        frame.offset_words = list(self.offset_words)
        frame.gain_words = list(self.gain_words)
        if self.armed:
            counter = frame.first_write(self.inject_target)
            if counter is not None:
                frame.take(self.inject_target, self.inject_bits, counter)
                frame.armings.append((self.inject_target, self.inject_event))
                self.armed = False
        self.frame = frame

    def end_frame(self):
        frame = self.frame
        self.frame = None
        frame.last_edge = self.edge
        for target, clock in frame.armings:
            self.check_margin(frame, target, clock)
        self.last_pixel_edge = self.edge
        self.last_width = frame.width
        self.pending = {"frame": frame, "last": self.edge, "number": self.frame_number,
                        "early": self.edge + 2 * frame.width - EARLY_MARGIN,
                        "late": self.edge + 2 * frame.width + LATE_MARGIN}

    def close_frame(self, before):
        frame = self.pending["frame"]
        self.take_injection(before)
        if before is not None:
            self.check_upsets_counted("a reset at clock %d cuts frame %d"
                                      % (before, self.frame_number))
        upsets = self.frame_upsets(frame)
        outcomes = []
        words, counts = process_frame(frame.settings, frame.pixels, frame.defect_words,
                                      frame.defect_length, frame.offset_words, frame.gain_words,
                                      frame.lb_injections + [upset[1] for upset in upsets],
                                      frame.bin_injections, self.revision, outcomes)
        for upset, injection in upsets:
            buffer, counter, pair, _ = injection
            found = [outcome for outcome in outcomes
                     if outcome[:2] == (counter + 1, buffer) and outcome[3] == pair]
            self.upset_outcomes.append((upset, self.frame_number, counter, found[0]))
        for upset, counter in frame.idle_upsets:
            self.upset_outcomes.append((upset, self.frame_number, counter, None))
        measure = 0
        if frame.back_to_back:
            if frame.settings.full_view():
                measure |= 1
            if frame.settings.binning:
                measure |= 2
        self.expected.append(("F", frame.width, frame.height, measure))
        for data, user, last, source in words:
            reference = 0
            if source is not None:
                reference = frame.indices[source[1]][source[0]] + 1
            self.expected.append(("X", data, int(user) | (int(last) << 1), reference))
        for memory in range(len(MEMORIES)):
            for kind in range(2):
                self.counts[memory][kind] += counts[memory][kind]

    def finish_trailer(self, before=None):
        self.close_frame(before)
        words = [(TYPE_TRAILER << 12) | (self.frame_number & 0xFFF)]
        for memory in range(len(MEMORIES)):
            words.extend(min(count, 0xFFFF) for count in self.counts[memory])
        words.extend(min(count, 0xFFFF) for count in self.errors)
        for position, word in enumerate(words):
            last = position == len(words) - 1
            self.expected.append(("X", word, (int(last) << 1) | 4, 0))
        self.counts = [[0, 0] for _ in MEMORIES]
        self.errors = [0, 0, 0, 0]
        self.frame_number += 1
        self.frames_done += 1
        self.pending = None

    def cut_trailer(self):
        # A reset between the last pixel and the trailer may cut the frame's last rows or its
        # trailer, so the whole frame becomes a prefix.
        start = len(self.expected)
        self.finish_trailer(self.edge)
        self.expected[start:] = [("P",) + record[1:] if record[0] == "X" else record
                                 for record in self.expected[start:]]

    def partial_words(self):
        frame = self.frame
        results = []
        for fill in (0, 4095, 0x5A5):
            pixels = [[fill if value is None else value for value in row] for row in frame.pixels]
            words, _ = process_frame(frame.settings, pixels, frame.defect_words,
                                     frame.defect_length, frame.offset_words, frame.gain_words,
                                     frame.lb_injections, frame.bin_injections, self.revision)
            results.append([(data, int(user) | (int(last) << 1), 0)
                            for data, user, last, _ in words])
        common = 0
        while all(common < len(words) for words in results) and \
                all(words[common] == results[0][common] for words in results):
            common += 1
        return results[0][:common]

    # Upsets

    def frame_upsets(self, frame):
        # Give the upsets of the frame's line-buffer writes as injections. Each read of a
        # column pair, rows 0 to H+1, is followed by a write of every buffer. A write
        # whose word is not read again in the frame changes nothing that is seen, and
        # its upset is kept apart with its row counter.
        found = []
        frame.idle_upsets = []
        rows = frame.height + 2
        for upset in self.upsets:
            memory, address, write, mask = upset
            if address >= frame.width // 2:
                continue
            counter = write - self.line_writes[memory][address] - 1
            if not 0 <= counter < rows:
                continue
            if memory <= counter <= min(frame.height - 1 + memory, frame.height):
                found.append((upset, (memory, counter, address, mask)))
            else:
                frame.idle_upsets.append((upset, counter))
        for writes in self.line_writes:
            for address in range(frame.width // 2):
                writes[address] += rows
        return found

    def check_upsets_counted(self, what):
        # A cut frame leaves the number of line-buffer writes open.
        for memory, address, write, _ in self.upsets:
            if write > self.line_writes[memory][address]:
                raise StimulusError("%s before the upset of %s word %d at write %d"
                                    % (what, MEMORIES[memory], address, write))

    # Injections

    def take_injection(self, before):
        # Let the frame that is finishing take the armed injection with its first
        # qualifying write after the arming, if that comes before the clock given.
        pending = self.pending
        if not (self.armed and pending):
            return
        frame = pending["frame"]
        for clock, counter, taken in frame.writes(self.inject_target):
            if taken and clock > self.armed_at and (before is None or clock < before):
                frame.take(self.inject_target, self.inject_bits, counter)
                self.armed = False
                return

    def write_injection(self, address, value):
        self.take_injection(self.edge)
        if self.armed and self.pending:
            self.check_margin(self.pending["frame"], self.inject_target, self.edge)
        if address == INJECT_TARGET:
            self.inject_target = value
            self.armed = bool(value >> 15)
            self.armed_at = self.edge
        else:
            self.inject_bits = value
        if self.armed and self.pending:
            self.check_margin(self.pending["frame"], self.inject_target, self.edge)
        self.inject_event = self.edge

    def apply_injection(self, memory, address, word):
        if self.armed and (self.inject_target >> 12) & 7 == memory \
                and self.inject_target & 0x1FF == address:
            self.armed = False
            word ^= flip_mask(self.inject_bits)
        return word

    # Packets

    def header(self, data, last):
        kind = (data >> 8) & 0xF
        packet = {"kind": kind, "words": [], "drop": False}
        if self.frame is not None or kind > KIND_GAINS:
            self.count_error(PACKET)
            packet["drop"] = True
        elif kind == KIND_DEFECTS and self.pending \
                and self.edge < self.pending["last"] + TIMING_MARGIN:
            raise StimulusError("a defect list packet at clock %d comes less than %d clocks "
                                "after the last pixel (clock %d)"
                                % (self.edge, TIMING_MARGIN, self.pending["last"]))
        self.packet = packet
        if last:
            self.end_packet()

    def packet_word(self, data, last):
        packet = self.packet
        if not packet["drop"]:
            words = packet["words"]
            words.append(data)
            count = len(words)
            if packet["kind"] == KIND_REGISTERS and count % 2 == 0:
                self.write_register(words[-2] & 0xFF, data)
            elif packet["kind"] == KIND_DEFECTS and count % 2 == 0 and count <= 2 * WORDS:
                entry = count // 2 - 1
                self.defect_words[entry] = self.apply_injection(
                    DEFECT, entry, encode(pack_defect(words[-2], data)))
            elif packet["kind"] in (KIND_OFFSETS, KIND_GAINS) and count % 2 == 0 \
                    and count <= 2 * WORDS:
                self.write_table(packet["kind"], count // 2 - 1, words[-2], data)
        if last:
            self.end_packet()

    def end_packet(self):
        packet = self.packet
        self.packet = None
        self.last_packet_edge = self.edge
        if packet["drop"]:
            return
        count = len(packet["words"])
        kind = packet["kind"]
        if kind == KIND_REGISTERS:
            if count % 2:
                self.count_error(PACKET)
        elif kind == KIND_DEFECTS:
            if count % 2 or count > 2 * WORDS:
                self.count_error(PACKET)
            self.defect_length = min(count, 2 * WORDS) // 2
        else:
            if count > 2 * WORDS:
                self.count_error(PACKET)
            elif count % 2:
                self.write_table(kind, count // 2, packet["words"][-1], 0)

    def write_table(self, kind, pair, even, odd):
        memory = COL_OFFSET if kind == KIND_OFFSETS else COL_GAIN
        word = self.apply_injection(memory, pair, encode(pack_columns(even, odd)))
        if memory == COL_OFFSET:
            self.offset_words[pair] = word
        else:
            self.gain_words[pair] = word

    def write_register(self, address, value):
        if address in (INJECT_TARGET, INJECT_BITS):
            self.write_injection(address, value)
        elif is_register(address, self.kernel_w):
            self.shadow[address] = value
