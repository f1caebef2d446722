#!/usr/bin/env python3
# Tangerine-PDAF reference model

import argparse
import dataclasses
import re
import sys
from pathlib import Path

RING_SLOTS = 20
MAX_LENSES = 1024
SHIFT_LIMIT = 32767
ID_CODE = 0x504441

# Register addresses
CTRL = 0x00
STATUS = 0x01
FRAME = 0x02
ORIGIN = 0x03
BLOCKS = 0x04
EDGE = 0x05
MU = 0x06
ID = 0x07

# STATUS bits
REFUSED = 1 << 0
SHORT_LINE = 1 << 1
LONG_LINE = 1 << 2
EARLY_FRAME = 1 << 3
RUNNING = 1 << 8
BUSY = 1 << 9
STICKY = REFUSED | SHORT_LINE | LONG_LINE | EARLY_FRAME

# Record flags
REJECT_X = 1 << 42
REJECT_Y = 1 << 43
END_X = 1 << 44
END_Y = 1 << 45
SATURATED = 1 << 46
INVALID = 1 << 47
VOID = 1 << 48
FLAG_NAMES = (("REJECT_X", REJECT_X), ("REJECT_Y", REJECT_Y), ("END_X", END_X),
              ("END_Y", END_Y), ("SATURATED", SATURATED), ("INVALID", INVALID),
              ("VOID", VOID))
PARTIAL_MASK = ((1 << 64) - 1) & ~((1 << 47) - 1)

# Command opcodes
OP_BEAT = 0
OP_WRITE = 1
OP_READ = 2
OP_DRAIN = 3
OP_IDLE = 4
OP_MARKER = 5
OP_OUTPUT = 6
OP_STALLED = 7
OP_POST = 8
OP_END = 15

# Expected-record word bits
EXP_LAST = 1 << 64
EXP_PARTIAL = 1 << 65
EXP_MARKER = 1 << 66
EXP_END = (1 << 80) - 1

# Frame line parities whose bottom pair the ECO exchanges before storing
ECO_LINES = (1,)


class ModelError(Exception):
    pass


@dataclasses.dataclass
class Settings:
    w: int = 1024
    h: int = 16
    x0: int = 12
    y0: int = 4
    bx: int = 1
    by: int = 1
    k: int = 16
    p: int = 2
    mu: int = 8


# Staged register fields: name, lowest bit, width
FIELDS = {
    FRAME: (("w", 0, 11), ("h", 16, 12)),
    ORIGIN: (("x0", 0, 10), ("y0", 16, 12)),
    BLOCKS: (("bx", 0, 6), ("by", 16, 9)),
    EDGE: (("k", 0, 8), ("p", 8, 4)),
    MU: (("mu", 0, 16),),
}


def register_value(settings, address):
    value = 0
    for name, low, width in FIELDS[address]:
        value |= (getattr(settings, name) & ((1 << width) - 1)) << low
    return value


def settings_legal(settings, h_range):
    s = settings
    return (s.x0 >= h_range and s.x0 % 4 == 0
            and s.x0 + 16 * s.bx + h_range <= s.w <= MAX_LENSES
            and s.y0 >= 4 and s.y0 + 8 * s.by + 4 <= s.h
            and s.bx >= 1 and s.by >= 1)


# Arithmetic

def truncating_divide(numerator, divisor):
    quotient = abs(numerator) // abs(divisor)
    return quotient if (numerator < 0) == (divisor < 0) else -quotient


def sad_lanes(rows, x_start, h_range):
    horizontal = []
    for d in range(-h_range, h_range + 1):
        total = 0
        for r in range(4, 12):
            left = rows[r].left[x_start:x_start + 16]
            right = rows[r].right[x_start + d:x_start + d + 16]
            total += sum(abs(a - b) for a, b in zip(left, right))
        horizontal.append(total)
    vertical = []
    for d in range(-4, 5):
        total = 0
        for r in range(4, 12):
            top = rows[r].top[x_start:x_start + 16]
            bottom = rows[r + d].bottom[x_start:x_start + 16]
            total += sum(abs(a - b) for a, b in zip(top, bottom))
        vertical.append(total)
    return horizontal, vertical


def sub_lens(a, b):
    difference = a - b
    fraction = abs(difference) * 128 // (a + b)
    return fraction if difference >= 0 else -fraction


def minimum_search(sums, lowest):
    index = 0
    for i in range(1, len(sums)):
        # Keep the earlier index on a tie
        if sums[i] < sums[index]:
            index = i
    at_end = index == 0 or index == len(sums) - 1
    if at_end:
        fraction = 0
    else:
        a = sums[index - 1] - sums[index]
        b = sums[index + 1] - sums[index]
        fraction = sub_lens(a, b)
    return lowest + index, fraction, at_end


def gradient_tensor(rows, x_start):
    jxx = jxy = jyy = 0
    for r in range(4, 12):
        above = rows[r - 1].intensity
        line = rows[r].intensity
        below = rows[r + 1].intensity
        for x in range(x_start, x_start + 16):
            ix = line[x + 1] - line[x - 1]
            iy = below[x] - above[x]
            jxx += ix * ix
            jxy += ix * iy
            jyy += iy * iy
    return jxx, jxy, jyy


def scale_tensor(jxx, jxy, jyy):
    a = jxx >> 11
    c = jyy >> 11
    bxy = abs(jxy) >> 11
    if jxy < 0:
        bxy = -bxy
    return a, c, bxy


def clamped_quotient(numerator, divisor):
    if divisor <= 0:
        return 0, True
    quotient = truncating_divide(numerator, divisor)
    if quotient > SHIFT_LIMIT:
        return SHIFT_LIMIT, True
    if quotient < -SHIFT_LIMIT:
        return -SHIFT_LIMIT, True
    return quotient, False


def solve(a, c, bxy, dx, dy, k, p, mu):
    # Edge test
    tr = a + c
    det = max(0, a * c - bxy * bxy)
    edge = tr * tr > k * det
    reject_x = edge and (a << p) < c
    reject_y = edge and (c << p) < a

    # Regularized solve
    if reject_x:
        ux = 0
        uy, saturated = clamped_quotient(c * dy, c + mu)
    elif reject_y:
        uy = 0
        ux, saturated = clamped_quotient(a * dx, a + mu)
    else:
        r1 = a * dx + bxy * dy
        r2 = bxy * dx + c * dy
        divisor = (a + mu) * (c + mu) - bxy * bxy
        ux, saturated_x = clamped_quotient((c + mu) * r1 - bxy * r2, divisor)
        uy, saturated_y = clamped_quotient((a + mu) * r2 - bxy * r1, divisor)
        saturated = saturated_x or saturated_y
    return ux, uy, reject_x, reject_y, saturated


def measure_block(rows, x_start, h_range, k, p, mu):
    horizontal, vertical = sad_lanes(rows, x_start, h_range)
    mx, fx, end_x = minimum_search(horizontal, -h_range)
    my, fy, end_y = minimum_search(vertical, -4)
    dx = 256 * mx + fx
    dy = 256 * my + fy
    a, c, bxy = scale_tensor(*gradient_tensor(rows, x_start))
    ux, uy, reject_x, reject_y, saturated = solve(a, c, bxy, dx, dy, k, p, mu)
    flags = 0
    flags |= REJECT_X if reject_x else 0
    flags |= REJECT_Y if reject_y else 0
    flags |= END_X if end_x else 0
    flags |= END_Y if end_y else 0
    flags |= SATURATED if saturated else 0
    return dict(sh=horizontal, sv=vertical, mx=mx, my=my, fx=fx, fy=fy, dx=dx, dy=dy,
                a=a, c=c, bxy=bxy, ux=ux, uy=uy, confidence=min(1023, a + c), flags=flags)


def pack_record(block_x, block_y, ux=0, uy=0, confidence=0, flags=0):
    return ((ux & 0xFFFF) | (uy & 0xFFFF) << 16 | (confidence & 0x3FF) << 32 | flags
            | (block_x & 0x3F) << 49 | (block_y & 0x1FF) << 55)


# Revised sensor part

def exchange_bottom(data):
    # Bottom left [23:16] and bottom right [31:24] trade places
    return data & 0xFFFF | (data >> 24 & 0xFF) << 16 | (data >> 16 & 0xFF) << 24


def revised_part(commands, parities=ECO_LINES):
    # The sensor counts frame lines from its own tuser beat, whether or not
    # the engine is enabled, and lines before the first frame count from 0
    revised = []
    line = 0
    for command in commands:
        if command[0] != OP_BEAT:
            revised.append(command)
            continue
        _, data, last, user = command
        if user:
            line = 0
        if line % 2 in parities:
            data = exchange_bottom(data)
        revised.append((OP_BEAT, data, last, user))
        line += last
    return revised


# Line buffer contents

class Row:
    def __init__(self, words, short):
        self.short = short
        top_left = [w & 0xFF for w in words]
        top_right = [(w >> 8) & 0xFF for w in words]
        bottom_left = [(w >> 16) & 0xFF for w in words]
        bottom_right = [(w >> 24) & 0xFF for w in words]
        self.left = [a + b for a, b in zip(top_left, bottom_left)]
        self.right = [a + b for a, b in zip(top_right, bottom_right)]
        self.top = [a + b for a, b in zip(top_left, top_right)]
        self.bottom = [a + b for a, b in zip(bottom_left, bottom_right)]
        self.intensity = [a + b for a, b in zip(self.left, self.right)]


class Frame:
    def __init__(self, number, settings, start_wp):
        self.number = number
        self.settings = settings
        self.start_wp = start_wp
        self.base = start_wp % RING_SLOTS
        self.rows_total = 8 * settings.by + 8
        self.rows = []
        self.slots = []
        self.rows_claimed = 0
        self.next_block_row = 0
        self.closed = False


class Engine:
    def __init__(self, h_range=8, exchange=()):
        if not 6 <= h_range <= 12:
            raise ModelError(f"H_RANGE {h_range} is outside 6 to 12")
        self.h_range = h_range
        self.exchange = frozenset(exchange)
        self.staged = Settings()
        self.committed = Settings()
        self.enable = False
        self.status = 0
        self.unknown = 0
        self.settled = True
        self.seen_start = False
        self.disable_cut = False

        # Input state
        self.frame = None
        self.frame_count = 0
        self.line = 0
        self.lens = 0
        self.words = []
        self.loose = 0

        # Ring state
        self.wp = 0
        self.slot_short = [False] * RING_SLOTS
        self.slot_owner = [None] * RING_SLOTS

        # Output
        self.output = []
        self.trace = []
        self.drain_open = False

    # Status events

    def event(self, bit, certain=True):
        if certain:
            self.status |= bit
            self.unknown &= ~bit
        elif not self.status & bit:
            self.unknown |= bit

    # Output

    def emit(self, word, last, partial=False):
        if self.drain_open:
            raise ModelError("a record follows a drain in the same segment, so the drain would never end")
        self.output.append(("record", word, last, partial))

    # Register port

    def write(self, address, data):
        if address == CTRL:
            if data & 2:
                if settings_legal(self.staged, self.h_range):
                    self.committed = dataclasses.replace(self.staged)
                    self.set_enable(data & 1)
                else:
                    self.event(REFUSED)
                    self.set_enable(0)
            else:
                self.set_enable(data & 1)
        elif address == STATUS:
            self.status &= ~(data & STICKY)
            self.unknown &= ~(data & STICKY)
        elif address in FIELDS:
            for name, low, width in FIELDS[address]:
                setattr(self.staged, name, (data >> low) & ((1 << width) - 1))

    def read(self, address):
        defined = 0xFFFFFFFF
        if address == CTRL:
            value = int(self.enable)
        elif address == STATUS:
            value = self.status & STICKY
            if self.enable and self.seen_start:
                value |= RUNNING
            undefined = self.unknown
            if not self.settled:
                undefined |= SHORT_LINE | LONG_LINE | EARLY_FRAME | RUNNING | BUSY

                # An open frame holds its descriptor in the queue
                if self.frame is not None and not self.frame.closed:
                    value |= BUSY
                    undefined &= ~BUSY
            defined &= ~undefined
        elif address in FIELDS:
            value = register_value(self.staged, address)
        elif address == ID:
            value = ID_CODE << 8 | self.h_range
        else:
            value = 0
        return value & defined, defined

    def set_enable(self, value):
        if value and not self.enable:
            self.enable = True
            self.drop_loose_line()
        elif not value and self.enable:
            self.enable = False
            frame = self.frame
            if frame is not None:
                if self.lens:
                    self.cut_line()
                if not frame.closed:
                    self.close_frame(cut=True)
                    self.disable_cut = True
            self.frame = None
            self.seen_start = False
            self.drop_loose_line()

    # Input

    def beat(self, data, last, user):
        self.settled = False
        if self.enable and user:
            self.start_frame()
        if self.frame is None:
            self.loose_lens(last)
        else:
            self.frame_lens(data, last)

    def drop_loose_line(self):
        if self.loose and self.loose < self.committed.w:
            self.event(SHORT_LINE, certain=False)
        self.loose = 0

    def loose_lens(self, last):
        # Leave the status events of lines outside a frame undefined
        self.loose += 1
        if self.loose == self.committed.w + 1:
            self.event(LONG_LINE, certain=False)
        if last:
            self.drop_loose_line()

    def start_frame(self):
        frame = self.frame
        if frame is not None:
            if self.lens:
                self.cut_line()
            if not frame.closed:
                self.event(EARLY_FRAME)
                self.close_frame(cut=True)
        else:
            self.drop_loose_line()
            if self.disable_cut:
                self.event(EARLY_FRAME, certain=False)
        self.disable_cut = False
        self.frame = Frame(self.frame_count, dataclasses.replace(self.committed), self.wp)
        self.frame_count += 1
        self.seen_start = True
        self.line = 0
        self.lens = 0
        self.words = []

    def stored_row(self):
        frame = self.frame
        row = self.line - (frame.settings.y0 - 4)
        if frame.closed or not 0 <= row < frame.rows_total:
            return None
        return row

    def frame_lens(self, data, last):
        frame = self.frame
        row = self.stored_row()
        if row is not None:
            if self.lens == 0:
                self.claim(frame, row)
            if self.lens < MAX_LENSES:
                if self.line % 2 in self.exchange:
                    data = exchange_bottom(data)
                self.words.append(data)
        self.lens += 1
        if self.lens == frame.settings.w + 1:
            self.event(LONG_LINE, certain=row is not None)
        if last:
            self.end_line()

    def claim(self, frame, row):
        slot = self.wp % RING_SLOTS
        if slot != (frame.base + row) % RING_SLOTS:
            raise ModelError(f"frame {frame.number} row {row} claimed slot {slot} off its base {frame.base}")
        frame.slots.append(slot)
        frame.rows_claimed += 1
        self.slot_owner[slot] = (frame.number, row)
        self.wp = (self.wp + 1) % (2 * RING_SLOTS)

    def end_line(self):
        frame = self.frame
        row = self.stored_row()
        short = self.lens < frame.settings.w
        if short:
            self.event(SHORT_LINE, certain=row is not None)
        if row is not None:
            if row != len(frame.rows):
                raise ModelError(f"frame {frame.number} stored row {row} out of order")
            self.slot_short[frame.slots[row]] = short
            frame.rows.append(Row(self.words, short))
            self.run_block_rows(frame)
            if len(frame.rows) == frame.rows_total:
                self.close_frame(cut=False)
        self.words = []
        self.line += 1
        self.lens = 0

    def cut_line(self):
        # A line cut by a frame start or a disable keeps its claimed slot but
        # never completes its row, so no block row can use it
        frame = self.frame
        row = self.stored_row()
        if self.lens < frame.settings.w:
            self.event(SHORT_LINE, certain=row is not None)
        self.words = []
        self.lens = 0

    def close_frame(self, cut):
        frame = self.frame
        frame.closed = True
        if self.wp != (frame.start_wp + frame.rows_claimed) % (2 * RING_SLOTS):
            raise ModelError(f"frame {frame.number} ends with wp {self.wp} off its claimed rows")

        # Round wp up so the next frame starts on a multiple of 4
        self.wp = (self.wp + 3) // 4 * 4 % (2 * RING_SLOTS)
        if cut and frame.next_block_row > 0:
            self.emit(VOID, last=True)
            self.trace.append(dict(frame=frame.number, void=True))

    # Sequencer and block arithmetic

    def run_block_rows(self, frame):
        settings = frame.settings
        while frame.next_block_row < settings.by and len(frame.rows) >= 8 * frame.next_block_row + 16:
            self.block_row(frame, frame.next_block_row)
            frame.next_block_row += 1

    def block_row(self, frame, j):
        settings = frame.settings

        # Select the 16 slots through the rotation
        rot_sel = ((frame.base + 8 * j) % RING_SLOTS) // 4
        slots = [r % 4 + 4 * ((rot_sel + r // 4) % 5) for r in range(16)]
        for r, slot in enumerate(slots):
            if self.slot_owner[slot] != (frame.number, 8 * j + r):
                raise ModelError(f"frame {frame.number} block row {j} reads slot {slot} of another row")

        # OR the short bits into INVALID
        invalid = any(self.slot_short[slot] for slot in slots)
        rows = frame.rows[8 * j:8 * j + 16]
        if invalid != any(row.short for row in rows):
            raise ModelError(f"frame {frame.number} block row {j} short bits disagree with its rows")

        for bx in range(settings.bx):
            last = j == settings.by - 1 and bx == settings.bx - 1
            if invalid:
                self.emit(pack_record(bx, j, flags=INVALID), last, partial=True)
                self.trace.append(dict(frame=frame.number, bx=bx, by=j, invalid=True))
                continue
            result = measure_block(rows, settings.x0 + 16 * bx, self.h_range,
                                   settings.k, settings.p, settings.mu)
            word = pack_record(bx, j, result["ux"], result["uy"], result["confidence"], result["flags"])
            self.emit(word, last)
            result.update(frame=frame.number, bx=bx, by=j, invalid=False, word=word)
            self.trace.append(result)

    # Command stream

    def execute(self, commands):
        filled = []
        for number, command in enumerate(commands, 1):
            op = command[0]
            if op == OP_BEAT:
                self.beat(*command[1:])
            elif op in (OP_WRITE, OP_POST):
                self.write(command[1], command[2])
            elif op == OP_READ:
                command = self.check_read(number, *command[1:])
            elif op == OP_DRAIN:
                self.require_idle(number, "drain")
                self.settled = True
                self.drain_open = True
            elif op == OP_MARKER:
                self.require_idle(number, "segment marker")
                self.output.append(("marker",))
                self.drain_open = False
            elif op == OP_END:
                if number != len(commands):
                    raise ModelError(f"command {number}: end of stream before the last command")
                self.drain_open = False
            elif op not in (OP_IDLE, OP_OUTPUT, OP_STALLED):
                raise ModelError(f"command {number}: unknown opcode {op}")
            filled.append(command)
        if not commands or commands[-1][0] != OP_END:
            raise ModelError("the stream has no end command")
        return filled

    def require_idle(self, number, what):
        if self.frame is not None and not self.frame.closed:
            raise ModelError(f"command {number}: {what} while frame {self.frame.number} is still open")

    def check_read(self, number, address, mask, expected):
        value, defined = self.read(address)
        if mask is None:
            mask = defined
        elif mask & ~defined:
            raise ModelError(f"command {number}: read of 0x{address:02x} checks bits 0x{mask & ~defined:08x}"
                             " whose value is not defined here")
        if expected is not None and expected != value & mask:
            raise ModelError(f"command {number}: read of 0x{address:02x} expects 0x{expected:08x},"
                             f" model gives 0x{value & mask:08x} under mask 0x{mask:08x}")
        return (OP_READ, address, mask, value & mask)


# File formats

def encode_command(command):
    op = command[0]
    if op == OP_BEAT:
        data, last, user = command[1:]
        word = data | last << 32 | user << 33
    elif op in (OP_WRITE, OP_POST):
        word = command[1] << 64 | command[2]
    elif op == OP_READ:
        word = command[1] << 64 | command[2] << 32 | command[3]
    elif op in (OP_IDLE, OP_OUTPUT):
        word = command[1]
    else:
        word = 0
    return f"{op << 92 | word:024x}"


def decode_command(word):
    op = word >> 92
    if op == OP_BEAT:
        return (op, word & 0xFFFFFFFF, (word >> 32) & 1, (word >> 33) & 1)
    if op in (OP_WRITE, OP_POST):
        return (op, (word >> 64) & 0xFF, word & 0xFFFFFFFF)
    if op == OP_READ:
        return (op, (word >> 64) & 0xFF, (word >> 32) & 0xFFFFFFFF, word & 0xFFFFFFFF)
    if op == OP_IDLE:
        return (op, word & 0xFFFFFFFF)
    if op == OP_OUTPUT:
        return (op, word & 1)
    return (op,)


def hex_words(path):
    words = []
    for text in Path(path).read_text().splitlines():
        text = text.split("//")[0].strip()
        if text:
            words.append(int(text.replace("_", ""), 16))
    return words


def header_fields(path):
    first = Path(path).read_text().split("\n", 1)[0]
    case = re.search(r"case (\S+),", first)
    h_range = re.search(r"H_RANGE (\d+)", first)
    return (case.group(1) if case else Path(path).name.split(".")[0],
            int(h_range.group(1)) if h_range else None)


def stim_header(case, h_range):
    return f"// generated by model/gen_cases.py: case {case}, H_RANGE {h_range}, command stream"


def exp_header(case, h_range, source="expected records from model/pdaf_model.py"):
    return f"// generated by model/gen_cases.py: case {case}, H_RANGE {h_range}, {source}"


ECO_REVISED_SOURCE = "records of the ECO for the revised part, from model/pdaf_model.py --eco"
ECO_ORIGINAL_SOURCE = "records of the ECO for the original part, from model/pdaf_model.py --eco"


def stim_text(case, h_range, commands):
    return "\n".join([stim_header(case, h_range)] + [encode_command(c) for c in commands]) + "\n"


def exp_text(case, h_range, output, source=None):
    lines = [exp_header(case, h_range, source) if source else exp_header(case, h_range)]
    for entry in output:
        if entry[0] == "marker":
            word = EXP_MARKER
        else:
            _, data, last, partial = entry
            word = data & (PARTIAL_MASK if partial else (1 << 64) - 1)
            word |= EXP_LAST if last else 0
            word |= EXP_PARTIAL if partial else 0
        lines.append(f"{word:020x}")
    lines.append(f"{EXP_END:020x}")
    return "\n".join(lines) + "\n"


# Revised beats over a command stream, for $readmemh: an @ line gives the
# index of the command that the next word replaces, and each word is one beat
# in 9 hex digits

def overlay_text(case, h_range, base, revised, base_name):
    lines = [f"// generated by model/gen_cases.py: case {case}, H_RANGE {h_range},"
             f" revised part's beats over {base_name}"]
    expected_index = None
    for index, (old, new) in enumerate(zip(base, revised)):
        if old == new:
            continue
        if new[0] != OP_BEAT or old[0] != OP_BEAT:
            raise ModelError(f"case {case}: command {index} changes and is not a beat")
        if index != expected_index:
            lines.append(f"@{index:x}")
        _, data, last, user = new
        lines.append(f"{data | last << 32 | user << 33:09x}")
        expected_index = index + 1
    return "\n".join(lines) + "\n"


def overlay_words(path):
    words = {}
    address = 0
    for text in Path(path).read_text().splitlines():
        text = text.split("//")[0].strip()
        if not text:
            continue
        if text.startswith("@"):
            address = int(text[1:], 16)
            continue
        words[address] = int(text.replace("_", ""), 16)
        address += 1
    return words


def apply_overlay(commands, words):
    commands = list(commands)
    for index, word in words.items():
        if index >= len(commands) or commands[index][0] != OP_BEAT:
            raise ModelError(f"overlay word at command {index} does not replace a beat")
        commands[index] = decode_command(word)
    return commands


def run_stim(path, h_range=None, overlay=None, revised=False, exchange=(), source=None):
    case, header_range = header_fields(path)
    h_range = h_range or header_range
    if h_range is None:
        raise ModelError(f"{path}: no H_RANGE in the first line, give --h-range")
    commands = [decode_command(w) for w in hex_words(path)]
    if overlay:
        commands = apply_overlay(commands, overlay_words(overlay))
    if revised:
        commands = revised_part(commands)
    engine = Engine(h_range, exchange)
    engine.execute(commands)
    return engine, exp_text(case, h_range, engine.output, source)


# Record comparison

def expected_records(path):
    records = []
    for word in hex_words(path):
        if word == EXP_END or word & EXP_MARKER:
            continue
        records.append((word & ((1 << 64) - 1), bool(word & EXP_LAST), bool(word & EXP_PARTIAL)))
    return records


def observed_records(path):
    # Accept either the 80-bit expected layout or "TLAST DATA" per line
    records = []
    for text in Path(path).read_text().splitlines():
        fields = text.split("//")[0].split()
        if len(fields) == 1:
            word = int(fields[0].replace("_", ""), 16)
            if word == EXP_END or word & EXP_MARKER:
                continue
            records.append((word & ((1 << 64) - 1), bool(word & EXP_LAST)))
        elif len(fields) == 2:
            records.append((int(fields[1].replace("_", ""), 16), fields[0] == "1"))
    return records


def compare_records(expected, observed):
    mismatches = []
    for index, ((want, want_last, partial), (got, got_last)) in enumerate(zip(expected, observed)):
        mask = PARTIAL_MASK if partial else (1 << 64) - 1
        if (want ^ got) & mask or want_last != got_last:
            mismatches.append(f"record {index}: expected {describe(want, want_last, partial)},"
                              f" got {describe(got, got_last)}")
    if len(expected) != len(observed):
        mismatches.append(f"expected {len(expected)} records, got {len(observed)}")
    return mismatches


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def describe(word, last=False, partial=False):
    flags = [name for name, bit in FLAG_NAMES if word & bit]
    text = f"({(word >> 49) & 0x3F},{(word >> 55) & 0x1FF})"
    if not partial:
        text += (f" x {signed16(word & 0xFFFF)} y {signed16((word >> 16) & 0xFFFF)}"
                 f" conf {(word >> 32) & 0x3FF}")
    if flags:
        text += " " + "|".join(flags)
    if last:
        text += " tlast"
    return f"{word:016x} {text}"


# Self-test

class SelfTest:
    def __init__(self):
        self.failures = 0

    def check(self, name, got, want):
        passed = got == want
        print(f"  {'ok  ' if passed else 'FAIL'} {name}: got {got}, want {want}")
        self.failures += not passed

    def must_fail(self, name, passed):
        # A deliberately wrong expectation has to be caught
        print(f"  {'ok  ' if not passed else 'FAIL'} {name}: the wrong expectation was "
              f"{'caught' if not passed else 'accepted'}")
        if passed:
            self.failures += 1


def lens_rows(top_left, top_right, bottom_left, bottom_right):
    rows = []
    for line in range(16):
        words = []
        for x in range(48):
            values = [max(0, min(255, f(x, line)))
                      for f in (top_left, top_right, bottom_left, bottom_right)]
            words.append(values[0] | values[1] << 8 | values[2] << 16 | values[3] << 24)
        rows.append(Row(words, False))
    return rows


def selftest(cases_folder):
    test = SelfTest()

    print("sub-lens fit and tie rule")
    test.check("f for a=600 b=200", sub_lens(600, 200), 64)
    test.check("f for a=200 b=700", sub_lens(200, 700), -71)
    test.check("f for a=5 b=0", sub_lens(5, 0), 128)
    test.check("tied minimum", minimum_search([9, 5, 3, 3, 7], -2), (0, 128, False))
    test.check("flat sums", minimum_search([4, 4, 4], -1), (-1, 0, True))
    test.check("minimum at the upper end", minimum_search([9, 8, 2], -1), (1, 0, True))

    print("edge test and solve")
    test.check("general solve", solve(100, 50, 20, 300, -100, 16, 2, 8), (273, -77, False, False, False))
    test.check("REJECT_Y solve", solve(1000, 10, 0, 256, 999, 16, 2, 8), (253, 0, False, True, False))
    test.check("REJECT_X solve", solve(10, 1000, 0, 999, -256, 16, 2, 8), (0, -253, True, False, False))
    test.check("tr^2 equal to K det is no edge", solve(2, 2, 0, 0, 0, 4, 0, 0)[2:4], (False, False))
    test.check("flat block with MU 0", solve(0, 0, 0, -2048, -1024, 16, 2, 0), (0, 0, False, False, True))
    test.check("clamp high", clamped_quotient(10 ** 8, 3), (SHIFT_LIMIT, True))
    test.check("clamp -32768", clamped_quotient(-32768 * 5, 5), (-SHIFT_LIMIT, True))
    test.check("largest quotient kept", clamped_quotient(32767 * 3, 3), (32767, False))
    test.check("quotient truncates toward zero", truncating_divide(-452000, 5864), -77)

    # Horizontal ramps: L = 8x and R = 8x - 16, so SH[d] = 1024 |d - 2| and SV is flat
    print("hand-computed block A (horizontal shift of 2 lenses)")
    rows = lens_rows(lambda x, y: 4 * x, lambda x, y: 4 * x - 8,
                     lambda x, y: 4 * x, lambda x, y: 4 * x - 8)
    block = measure_block(rows, 16, 8, 16, 2, 8)
    test.check("SH", block["sh"], [1024 * abs(d - 2) for d in range(-8, 9)])
    test.check("SV", block["sv"], [0] * 9)
    test.check("mx, fx, my, fy", (block["mx"], block["fx"], block["my"], block["fy"]), (2, 0, -4, 0))
    test.check("a, c, bxy", (block["a"], block["c"], block["bxy"]), (64, 0, 0))
    word = pack_record(0, 0, block["ux"], block["uy"], block["confidence"], block["flags"])
    test.check("record", f"{word:016x}", "00002840000001c7")
    test.must_fail("block A with its SAD minimum expected at d = 3", block["mx"] == 3)

    # Vertical ramps: T = 12 y + 40 and B = 12 y + 28, so SV[d] = 1536 |d - 1|
    print("hand-computed block B (vertical shift of 1 line)")
    rows = lens_rows(lambda x, y: 6 * y + 20, lambda x, y: 6 * y + 20,
                     lambda x, y: 6 * y + 14, lambda x, y: 6 * y + 14)
    block = measure_block(rows, 16, 8, 16, 2, 8)
    test.check("SV", block["sv"], [1536 * abs(d - 1) for d in range(-4, 5)])
    test.check("SH", block["sh"], [0] * 17)
    test.check("mx, my", (block["mx"], block["my"]), (-8, 1))
    test.check("a, c, bxy", (block["a"], block["c"], block["bxy"]), (0, 144, 0))
    word = pack_record(0, 0, block["ux"], block["uy"], block["confidence"], block["flags"])
    test.check("record", f"{word:016x}", "0000149000f20000")

    # Shift of 1.25 lenses: SH[0..2] = 1280, 256, 768, so f = floor(512 * 128 / 1536)
    print("hand-computed block C (sub-lens fit)")
    rows = lens_rows(lambda x, y: 4 * x, lambda x, y: 4 * x - 5,
                     lambda x, y: 4 * x, lambda x, y: 4 * x - 5)
    block = measure_block(rows, 16, 8, 16, 2, 8)
    test.check("SH[-1..3]", block["sh"][7:12], [2304, 1280, 256, 768, 1792])
    test.check("dx", block["dx"], 298)
    test.check("SHIFT_X", block["ux"], 64 * 298 // 72)

    print("record compare")
    block_a = 0x00002840000001C7
    partial = pack_record(3, 1, flags=INVALID)
    expected = [(block_a, True, False), (partial, False, True)]
    test.check("same records, junk below bit 47 of the partial one",
               compare_records(expected, [(block_a, True), (partial | 0x1234, False)]), [])
    test.must_fail("record with bit 5 flipped",
                   not compare_records(expected, [(block_a ^ 0x20, True), (partial, False)]))
    test.must_fail("partial record with BLOCK_X changed",
                   not compare_records(expected, [(block_a, True), (pack_record(2, 1, flags=INVALID), False)]))
    test.must_fail("tlast missing", not compare_records(expected, [(block_a, False), (partial, False)]))
    test.must_fail("record missing", not compare_records(expected, [(block_a, True)]))

    print("command stream")
    stream_checks(test)

    print("revised part")
    revised_checks(test)

    print("committed cases recomputed from their stimulus")
    stims = sorted(Path(cases_folder).glob("*.stim.hex"))
    if not stims:
        print(f"  FAIL no cases in {cases_folder}")
        test.failures += 1
    for stim in stims:
        exp = stim.with_name(stim.name.replace(".stim.hex", ".exp.hex"))
        try:
            _, text = run_stim(stim)
            same = exp.exists() and exp.read_text() == text
        except ModelError as error:
            print(f"  FAIL {stim.name}: {error}")
            test.failures += 1
            continue
        test.check(stim.name, "identical" if same else "different", "identical")

    eco_case_checks(test, Path(cases_folder))

    print(f"self-test {'passed' if not test.failures else 'FAILED'}: {test.failures} failures")
    return test.failures == 0


def frame_commands(rows, width, short_line=None):
    commands = []
    for line, row in enumerate(rows):
        length = width if line != short_line else width // 2
        for x in range(length):
            commands.append((OP_BEAT, row[x], int(x == length - 1), int(line == 0 and x == 0)))
    return commands


def stream_checks(test):
    # Frame of block A at W = 48, BY = 1, with one more frame cut after 17 rows at BY = 2
    words = [[(4 * x) | max(0, 4 * x - 8) << 8 | (4 * x) << 16 | max(0, 4 * x - 8) << 24
              for x in range(48)] for _ in range(32)]
    setup = [(OP_WRITE, FRAME, 24 << 16 | 48), (OP_WRITE, ORIGIN, 4 << 16 | 16),
             (OP_WRITE, BLOCKS, 1 << 16 | 1), (OP_WRITE, CTRL, 3)]
    commands = setup + frame_commands(words[:16], 48)
    commands += [(OP_WRITE, BLOCKS, 2 << 16 | 1), (OP_WRITE, CTRL, 3)]
    commands += frame_commands(words[:17], 48)
    commands += frame_commands(words[:24], 48, short_line=20)
    commands += [(OP_DRAIN,), (OP_READ, STATUS, None, None), (OP_END,)]
    engine = Engine(8)
    filled = engine.execute(commands)
    records = [(f"{word:016x}", last, partial) for _, word, last, partial in engine.output]
    test.check("records", len(records), 5)
    test.check("full frame record", records[0], ("00002840000001c7", True, False))
    test.check("cut frame block row 0", records[1], ("00002840000001c7", False, False))
    test.check("void record", records[2], ("0001000000000000", True, False))
    test.check("short line in row 20", [r[1:] for r in records[3:]], [(False, False), (True, True)])
    test.check("INVALID only in block row 1",
               [bool(int(r[0], 16) & INVALID) for r in records[3:]], [False, True])
    test.check("STATUS after drain", [f"{v:08x}" for v in filled[-2][2:]], ["ffffffff", "0000010a"])

    # A read expecting the wrong value is reported
    wrong = setup + [(OP_READ, CTRL, 0xFFFFFFFF, 0), (OP_END,)]
    try:
        Engine(8).execute(wrong)
        caught = False
    except ModelError as error:
        caught = "expects" in str(error)
    test.must_fail("CTRL read expecting ENABLE = 0 after enabling", not caught)

    # A commit after a frame's first beat acts from the next frame on. MU = 64
    # turns SHIFT_X of block A from 455 into 256.
    frame = frame_commands(words[:16], 48)
    commit = [(OP_WRITE, MU, 64), (OP_POST, CTRL, 3)]
    late = (setup + [(OP_OUTPUT, 0)] + frame[:1] + commit + [(OP_STALLED,), (OP_OUTPUT, 1)] + frame[1:]
            + frame + [(OP_DRAIN,), (OP_END,)])
    engine = Engine(8)
    engine.execute(late)
    test.check("SHIFT_X with a commit after the first beat, then in the next frame",
               [entry[1] & 0xFFFF for entry in engine.output], [455, 256])
    early = setup + commit + frame + [(OP_DRAIN,), (OP_END,)]
    engine = Engine(8)
    engine.execute(early)
    test.check("SHIFT_X with the commit before the first beat", [entry[1] & 0xFFFF for entry in engine.output], [256])
    for command in ((OP_OUTPUT, 0), (OP_OUTPUT, 1), (OP_STALLED,), (OP_POST, CTRL, 3)):
        test.check(f"opcode {command[0]} encoded and decoded", decode_command(int(encode_command(command), 16)),
                   command)


def revised_checks(test):
    test.check("bottom pair exchanged", f"{exchange_bottom(0x44332211):08x}", "33442211")

    # Two frames, the second starting in the middle of line 1 of the first
    beats = [(OP_BEAT, 0x44332211, x == 1, int(line == 0 and x == 0))
             for line in range(3) for x in range(2)]
    beats.insert(3, (OP_BEAT, 0xDDCCBBAA, 0, 1))
    beats += [(OP_BEAT, 0x88776655, 1, 0)]
    changed = [old != new for old, new in zip(beats, revised_part(beats))]
    test.check("beats exchanged", changed, [False, False, True, False, False, True, True, False])
    test.must_fail("exchange on even lines taken for the revised part",
                   revised_part(beats, parities=(0,)) == revised_part(beats))

    # The ECO on the revised part gives the original part's records
    words = [[(4 * x) | max(0, 4 * x - 8) << 8 | (3 * x + y) << 16 | max(0, 5 * x - 8) << 24
              for x in range(48)] for y in range(16)]
    commands = [(OP_WRITE, FRAME, 16 << 16 | 48), (OP_WRITE, ORIGIN, 4 << 16 | 16),
                (OP_WRITE, BLOCKS, 1 << 16 | 1), (OP_WRITE, CTRL, 3)]
    commands += frame_commands(words, 48) + [(OP_DRAIN,), (OP_END,)]
    original = Engine(8)
    original.execute(commands)
    eco = Engine(8, ECO_LINES)
    eco.execute(revised_part(commands))
    frozen = Engine(8)
    frozen.execute(revised_part(commands))
    test.check("ECO on the revised part gives the original part's records", eco.output == original.output, True)
    test.must_fail("frozen design on the revised part", frozen.output == original.output)


def case_records(engine):
    return [entry for entry in engine.output if entry[0] == "record"]


def eco_case_checks(test, cases_folder):
    # Every ECO case is a base stream of the original part with the revised
    # part's beats as an overlay. The base of a frozen case is in the cases
    # folder, that of a case written for the ECO alone beside its overlay.
    print("ECO cases recomputed from their stimulus")
    folder = cases_folder / "eco"
    overlays = sorted(folder.glob("*.revised.hex"))
    if not overlays:
        print(f"  FAIL no ECO cases in {folder}")
        test.failures += 1
        return
    differing = {"no exchange": 0, "exchange on even lines": 0, "exchange on every line": 0}
    for overlay in overlays:
        name = overlay.name.split(".")[0]
        base = folder / f"{name}.stim.hex"
        if not base.exists():
            base = cases_folder / f"{name}.stim.hex"
        try:
            _, h_range = header_fields(base)
            commands = [decode_command(w) for w in hex_words(base)]
            revised = apply_overlay(commands, overlay_words(overlay))
            test.check(f"{overlay.name} is the revised part of {base.name}",
                       revised == revised_part(commands), True)

            original = Engine(h_range)
            original.execute(commands)
            eco = Engine(h_range, ECO_LINES)
            eco.execute(revised)
            text = exp_text(name, h_range, eco.output, ECO_REVISED_SOURCE)
            exp = folder / f"{name}.exp.hex"
            test.check(exp.name, "identical" if exp.exists() and exp.read_text() == text else "different",
                       "identical")
            test.check(f"{name}: ECO on the revised part gives the original part's records",
                       eco.output == original.output, True)

            # A wrong select must show in the records of some case
            for label, exchange in (("no exchange", ()), ("exchange on even lines", (0,)),
                                    ("exchange on every line", (0, 1))):
                wrong = Engine(h_range, exchange)
                wrong.execute(revised)
                differing[label] += case_records(wrong) != case_records(eco)

            # Original part fed to the ECO, for the cases that have such a run
            exp = folder / f"{name}.original.exp.hex"
            if exp.exists():
                swapped = Engine(h_range, ECO_LINES)
                swapped.execute(commands)
                text = exp_text(name, h_range, swapped.output, ECO_ORIGINAL_SOURCE)
                test.check(exp.name, "identical" if exp.read_text() == text else "different", "identical")
                test.must_fail(f"{name}: original part's records taken for the ECO's on the original part",
                               case_records(swapped) == case_records(original))
                for exchange in ((0,), (0, 1)):
                    wrong = Engine(h_range, exchange)
                    wrong.execute(commands)
                    test.must_fail(f"{name}: exchange on lines {exchange} taken for the ECO's",
                                   case_records(wrong) == case_records(swapped))
        except ModelError as error:
            print(f"  FAIL {overlay.name}: {error}")
            test.failures += 1
    for label, count in differing.items():
        print(f"  {label}: other records in {count} of {len(overlays)} cases")
        test.must_fail(f"{label} taken for the ECO in every case", count == 0)


# Command line

def main():
    parser = argparse.ArgumentParser(description="Tangerine-PDAF reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--cases", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"),
                        help="folder of cases that the self-test recomputes")
    commands = parser.add_subparsers(dest="command")
    run = commands.add_parser("run", help="compute the expected records of a command stream")
    run.add_argument("stim")
    run.add_argument("-o", "--output", help="expected-record file to write")
    run.add_argument("--check", help="expected-record file that must match")
    run.add_argument("--h-range", type=int, help="H_RANGE, when the first line does not give it")
    run.add_argument("--overlay", help="revised beats to load over the stimulus, as the ECO bench does")
    run.add_argument("--revised", action="store_true",
                     help="feed the revised part's input: bottom pair exchanged on odd frame lines")
    run.add_argument("--eco", action="store_true",
                     help="model the ECO, which exchanges the bottom pair back on odd frame lines")
    compare = commands.add_parser("compare", help="compare observed records with expected ones")
    compare.add_argument("expected")
    compare.add_argument("observed")
    show = commands.add_parser("show", help="print the records of an expected-record file")
    show.add_argument("expected")
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest(args.cases) else 1
    if args.command is None:
        parser.error("give --selftest or a command")

    if args.command == "show":
        for index, (word, last, partial) in enumerate(expected_records(args.expected)):
            print(f"{index:6d} {describe(word, last, partial)}{' (partial)' if partial else ''}")
        return 0

    if args.command == "compare":
        mismatches = compare_records(expected_records(args.expected), observed_records(args.observed))
        for text in mismatches[:20]:
            print(text)
        print(f"{'MISMATCH' if mismatches else 'match'}: {len(mismatches)} differences")
        return 1 if mismatches else 0

    source = None
    if args.eco:
        source = ECO_REVISED_SOURCE if args.overlay or args.revised else ECO_ORIGINAL_SOURCE
    try:
        engine, text = run_stim(args.stim, args.h_range, args.overlay, args.revised,
                                ECO_LINES if args.eco else (), source)
    except ModelError as error:
        print(f"{args.stim}: {error}")
        return 1
    records = sum(1 for entry in engine.output if entry[0] == "record")
    print(f"{args.stim}: {records} records")
    if args.output:
        Path(args.output).write_text(text)
    if args.check:
        if Path(args.check).read_text() != text:
            print(f"{args.check} differs from the model")
            return 1
        print(f"{args.check} matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
