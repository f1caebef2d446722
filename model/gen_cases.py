#!/usr/bin/env python3
# Tangerine-PDAF test cases

import argparse
import dataclasses
import sys
from collections import Counter
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pdaf_model as model

MARGIN = 16
FULL_MASK = 0xFFFFFFFF


def ceil4(value):
    return (value + 3) // 4 * 4


def widest_window(h_range, width):
    x0 = ceil4(h_range)
    return x0, min(63, (width - x0 - h_range) // 16)


def geometry(w, h, x0, y0, bx, by, k=16, p=2, mu=8):
    return model.Settings(w=w, h=h, x0=x0, y0=y0, bx=bx, by=by, k=k, p=p, mu=mu)


# Scenes

def smooth_texture(random, lines, width):
    # Blur integer noise twice with the binomial kernel, so values stay exact on every host
    noise = random.randint(0, 256, size=(lines + 2 * MARGIN + 8, width + 2 * MARGIN + 8)).astype(np.int64)
    for _ in range(2):
        noise = noise[:, :-4] + 4 * noise[:, 1:-3] + 6 * noise[:, 2:-2] + 4 * noise[:, 3:-1] + noise[:, 4:]
        noise = noise[:-4] + 4 * noise[1:-3] + 6 * noise[2:-2] + 4 * noise[3:-1] + noise[4:]
    return noise - 255 * 65536 // 2


def contrast_profile(random, width):
    # Gain in 1/16 steps, a triangle wave from 6 to 64 across the line
    period = 160 + 16 * random.randint(0, 8)
    phase = (np.arange(width + 2 * MARGIN) + random.randint(0, period)) % period
    return 6 + np.minimum(phase, period - phase) * 116 // period


def texture_scene(random, lines, width, gain=None):
    texture = smooth_texture(random, lines, width)
    if gain is None:
        gain = contrast_profile(random, width)[None, :]
    return 2048 + texture * gain // 65536


def sample(scene, px, py):
    # Bilinear sample in 1/256 lens; the scene is in 1/16 of a code
    ix, fx = px >> 8, px & 255
    iy, fy = py >> 8, py & 255
    top = scene[iy, ix] * (256 - fx) + scene[iy, ix + 1] * fx
    bottom = scene[iy + 1, ix] * (256 - fx) + scene[iy + 1, ix + 1] * fx
    return (top * (256 - fy) + bottom * fy + (1 << 19)) >> 20


def phase_image(scene, shift_x, shift_y, random=None, noise=0):
    # Left pair at +s/2, right pair at -s/2, top pair at +t/2, bottom pair at -t/2
    lines, width = shift_x.shape
    base_x = (np.arange(width)[None, :] + MARGIN) * 256
    base_y = (np.arange(lines)[:, None] + MARGIN) * 256
    half_x = shift_x // 2
    half_y = shift_y // 2
    planes = [sample(scene, base_x + half_x, base_y + half_y),
              sample(scene, base_x - half_x, base_y + half_y),
              sample(scene, base_x + half_x, base_y - half_y),
              sample(scene, base_x - half_x, base_y - half_y)]
    image = np.stack(planes, axis=-1)
    if noise:
        image = image + random.randint(-noise, noise + 1, size=image.shape)
    return np.clip(image, 0, 255)


def block_map(values, settings, lines):
    # Spread per-block values over every lens, nearest block outside the window
    rows = np.clip((np.arange(lines) - settings.y0) // 8, 0, settings.by - 1)
    columns = np.clip((np.arange(settings.w) - settings.x0) // 16, 0, settings.bx - 1)
    return values[rows[:, None], columns[None, :]]


def random_shifts(random, settings, h_range):
    shape = (settings.by, settings.bx)
    shift_x = 2 * random.randint(-(h_range - 1) * 128, (h_range - 1) * 128 + 1, size=shape)
    shift_y = 2 * random.randint(-448, 449, size=shape)

    # Put a few blocks past the search range
    far_x = random.randint(0, 100, size=shape) < 6
    far_y = random.randint(0, 100, size=shape) < 6
    shift_x[far_x] = (256 * h_range + 128) * (2 * random.randint(0, 2, size=shape)[far_x] - 1)
    shift_y[far_y] = 1152 * (2 * random.randint(0, 2, size=shape)[far_y] - 1)
    return shift_x, shift_y


def textured_frame(random, settings, h_range, noise=2):
    lines = settings.h
    shift_x, shift_y = random_shifts(random, settings, h_range)
    scene = texture_scene(random, lines, settings.w)
    image = phase_image(scene, block_map(shift_x, settings, lines), block_map(shift_y, settings, lines),
                        random, noise)
    return image, shift_x, shift_y


def lens_words(image):
    image = image.astype(np.int64)
    words = image[..., 0] | image[..., 1] << 8 | image[..., 2] << 16 | image[..., 3] << 24
    return [row.tolist() for row in words]


# Command streams

class Stream:
    def __init__(self):
        self.commands = []
        self.beats = 0

    def write(self, address, data):
        self.commands.append((model.OP_WRITE, address, data))

    def read(self, address, mask=None):
        self.commands.append((model.OP_READ, address, mask, None))

    def configure(self, settings):
        for address in (model.FRAME, model.ORIGIN, model.BLOCKS, model.EDGE, model.MU):
            self.write(address, model.register_value(settings, address))

    def commit(self, settings, enable=1):
        self.configure(settings)
        self.write(model.CTRL, 2 | enable)

    def line(self, words, first=False, last=True):
        for x, data in enumerate(words):
            end = int(last and x == len(words) - 1)
            self.commands.append((model.OP_BEAT, data, end, int(first and x == 0)))
        self.beats += len(words)

    def frame(self, rows, first=True):
        for number, words in enumerate(rows):
            self.line(words, first=first and number == 0)

    def idle(self, cycles):
        self.commands.append((model.OP_IDLE, cycles))

    def hold_output(self, held=True):
        self.commands.append((model.OP_OUTPUT, int(not held)))

    def stalled(self):
        self.commands.append((model.OP_STALLED,))

    def post(self, address, data):
        self.commands.append((model.OP_POST, address, data))

    def segment(self):
        self.commands.append((model.OP_DRAIN,))
        self.commands.append((model.OP_MARKER,))

    def finish(self):
        self.commands.append((model.OP_DRAIN,))
        self.read(model.STATUS)
        self.commands.append((model.OP_END,))


class Case:
    def __init__(self):
        self.stream = Stream()
        self.expectations = []
        self.truth = {}

    def expect(self, text, test):
        self.expectations.append((text, test))


def records(engine):
    return [entry[1:] for entry in engine.output if entry[0] == "record"]


def blocks_of(engine, frame):
    return {(item["bx"], item["by"]): item for item in engine.trace
            if item["frame"] == frame and not item.get("void")}


def expect_layout(case, layout):
    # Expected frames in order: (block rows that run, blocks per row, void record)
    count = sum(rows * columns + int(void) for rows, columns, void in layout)
    voids = sum(int(void) for _, _, void in layout)
    case.expect(f"{count} records", lambda engine: len(records(engine)) == count)
    case.expect(f"{voids} void records",
                lambda engine: sum(r[0] == model.VOID for r in records(engine)) == voids)
    lasts = sum(1 for rows, _, _ in layout if rows)
    case.expect(f"{lasts} records with tlast", lambda engine: sum(r[1] for r in records(engine)) == lasts)


# Cases

def case_workload(h_range):
    case = Case()
    x0, bx = widest_window(h_range, 1024)
    settings = geometry(1024, 4 + 16 + 4, x0, 4, bx, 2)
    random = np.random.RandomState(1001)
    case.stream.commit(settings)
    case.stream.read(model.STATUS)
    for frame in range(4):
        image, shift_x, shift_y = textured_frame(random, settings, h_range)
        case.truth[frame] = (shift_x, shift_y)
        case.stream.frame(lens_words(image))
    case.stream.finish()
    expect_layout(case, [(2, bx, False)] * 4)
    case.expect("no INVALID", lambda engine: not any(r[2] for r in records(engine)))
    case.expect("at least 2 H_RANGE - 1 distinct mx",
                lambda engine: len({b["mx"] for b in engine.trace}) >= 2 * h_range - 1)
    case.expect("mx = 0 in under a quarter of the blocks",
                lambda engine: 4 * sum(b["mx"] == 0 for b in engine.trace) < len(engine.trace))
    case.expect("dx within half a lens of the scene shift in 80% of the inner blocks",
                lambda engine: shift_accuracy(case, engine)[0] >= 0.8)
    return case


def shift_accuracy(case, engine, axis=0):
    inner = close = 0
    limit = 256 * (engine.h_range - 1) if axis == 0 else 256 * 3
    for block in engine.trace:
        true_shift = int(case.truth[block["frame"]][axis][block["by"], block["bx"]])
        if block["invalid"] or abs(true_shift) > limit:
            continue
        inner += 1
        close += abs(block["dy" if axis else "dx"] - true_shift) <= 128
    return (close / inner if inner else 0.0), inner


def case_backpressure(h_range):
    case = Case()
    settings = geometry(256, 6 + 24 + 6, 16, 6, 14, 3)
    random = np.random.RandomState(1002)
    case.stream.commit(settings)
    for _ in range(3):
        image, _, _ = textured_frame(random, settings, h_range)
        case.stream.frame(lens_words(image))
    case.stream.finish()
    expect_layout(case, [(3, 14, False)] * 3)
    return case


def case_registers(h_range):
    case = Case()
    stream = case.stream
    random = np.random.RandomState(1003)

    # Check reset values
    for address in (model.ID, model.CTRL, model.STATUS, model.FRAME, model.ORIGIN, model.BLOCKS,
                    model.EDGE, model.MU, 0x08, 0xFF):
        stream.read(address, FULL_MASK)

    # Write unlisted and read-only addresses
    stream.write(0x08, 0xFFFFFFFF)
    stream.write(model.ID, 0)
    stream.read(0x08, FULL_MASK)
    stream.read(model.ID, FULL_MASK)

    # Read back every staged field written with ones
    for address in (model.FRAME, model.ORIGIN, model.BLOCKS, model.EDGE, model.MU):
        stream.write(address, 0xFFFFFFFF)
        stream.read(address, FULL_MASK)

    # Commit set A without enabling
    set_a = geometry(128, 16, 16, 4, 6, 1, k=20, p=3, mu=12)
    stream.commit(set_a, enable=0)
    stream.read(model.STATUS)
    stream.read(model.CTRL)

    # Break each geometry rule alone
    base = geometry(256, 20, 16, 4, 4, 1, k=30, p=1, mu=5)
    broken = [
        dataclasses.replace(base, x0=4 * ((h_range - 1) // 4)),
        dataclasses.replace(base, x0=18),
        dataclasses.replace(base, w=base.x0 + 16 * base.bx + h_range - 1),
        dataclasses.replace(base, w=1028),
        dataclasses.replace(base, y0=3),
        dataclasses.replace(base, h=base.y0 + 8 * base.by + 3),
        dataclasses.replace(base, bx=0),
        dataclasses.replace(base, by=0),
    ]
    for number, settings in enumerate(broken):
        stream.commit(settings)
        stream.read(model.STATUS, model.REFUSED)
        stream.read(model.CTRL)
        if number == 0:
            stream.write(model.STATUS, 0)
            stream.read(model.STATUS, model.REFUSED)
            stream.write(model.STATUS, ~model.REFUSED & 0xFFFFFFFF)
            stream.read(model.STATUS, model.REFUSED)
        stream.write(model.STATUS, model.REFUSED)
        stream.read(model.STATUS, model.REFUSED)

    # Send a frame while disabled
    image, _, _ = textured_frame(random, set_a, h_range)
    stream.frame(lens_words(image))
    stream.segment()
    stream.read(model.STATUS)

    # Enable without commit, two lines before the first frame start
    stream.write(model.CTRL, 1)
    stream.read(model.CTRL)
    stream.read(model.STATUS)
    image, _, _ = textured_frame(random, set_a, h_range)
    stream.frame(lens_words(image)[:2], first=False)
    image, _, _ = textured_frame(random, set_a, h_range)

    # Read BUSY while the frame is still arriving
    stream.frame(lens_words(image)[:6])
    stream.read(model.STATUS, model.BUSY)
    stream.frame(lens_words(image)[6:], first=False)
    stream.segment()
    stream.read(model.STATUS)

    # Commit a set on every boundary of the rules
    x0 = ceil4(h_range)
    set_b = geometry(x0 + 16 * 6 + h_range, 4 + 8 + 4, x0, 4, 6, 1, k=8, p=4, mu=2)
    stream.commit(set_b)
    stream.read(model.STATUS)
    for address in (model.FRAME, model.ORIGIN, model.BLOCKS, model.EDGE, model.MU):
        stream.read(address, FULL_MASK)
    image, _, _ = textured_frame(random, set_b, h_range)
    stream.frame(lens_words(image))
    stream.segment()
    stream.read(model.STATUS)
    stream.write(model.CTRL, 0)
    stream.finish()

    expect_layout(case, [(1, 6, False), (1, 6, False)])
    return case


def case_malformed(h_range):
    case = Case()
    stream = case.stream
    random = np.random.RandomState(1004)
    settings = geometry(128, 36, 16, 4, 6, 3)
    small = dataclasses.replace(settings, h=16, by=1)
    stream.commit(settings)
    stream.read(model.STATUS)

    def rows():
        image, _, _ = textured_frame(random, settings, h_range)
        return lens_words(image)

    def long_line(words, length=1100):
        return words + random.randint(0, 1 << 32, size=length - len(words), dtype=np.int64).tolist()

    # Lines before the first frame start: full, short, long and an unfinished one
    lines = rows()
    stream.line(lines[0])
    stream.line(lines[1][:50])
    stream.line(long_line(lines[2]))
    stream.line(lines[3][:40], last=False)

    # Frames cut after 10 and after 30 stored rows
    stream.frame(rows()[:10])
    stream.frame(rows()[:30])

    # Full frame with a gap inside row 5, a stored line of over 2,048 lenses, then two lines past the window
    lines = rows()
    lines[12] = long_line(lines[12], 2100)
    stream.frame(lines[:5])
    stream.line(lines[5][:50], last=False)
    stream.idle(37)
    stream.line(lines[5][50:])
    stream.frame(lines[6:34], first=False)
    stream.segment()
    stream.read(model.STATUS)
    stream.write(model.STATUS, 0xF)
    stream.read(model.STATUS)

    # Frame start in the middle of stored row 20
    lines = rows()
    stream.frame(lines[:20])
    stream.line(lines[20][:60], last=False)

    # Full frame with short and long lines past the window
    lines = rows()
    stream.frame(lines[:32])
    stream.line(lines[32][:30])
    stream.line(long_line(lines[33]))
    stream.line(lines[34])
    stream.segment()
    stream.read(model.STATUS)
    stream.write(model.STATUS, 0xF)

    # Normal frames
    stream.commit(small)
    for _ in range(2):
        image, _, _ = textured_frame(random, small, h_range)
        stream.frame(lens_words(image))
    stream.finish()

    expect_layout(case, [(0, 6, False), (2, 6, True), (3, 6, False), (1, 6, True), (3, 6, False),
                         (1, 6, False), (1, 6, False)])
    return case


def case_settings(h_range):
    case = Case()
    stream = case.stream
    random = np.random.RandomState(1005)
    x0, bx = widest_window(h_range, 1024)
    first = geometry(1024, 4 + 16 + 4, x0, 4, bx, 2)
    moved = dataclasses.replace(first, x0=520, bx=30, k=40, p=3, mu=24)
    lower = dataclasses.replace(first, y0=5, h=5 + 16 + 4, k=10, p=1, mu=4)
    stream.commit(first)

    # Commit a moved window between two frames
    image, _, _ = textured_frame(random, first, h_range)
    stream.frame(lens_words(image))
    stream.commit(moved)

    # Commit Y0 + 1 after four lines of a frame, for the next frame only
    image, _, _ = textured_frame(random, moved, h_range)
    lines = lens_words(image)
    stream.frame(lines[:4])
    stream.commit(lower)
    for address in (model.FRAME, model.ORIGIN, model.BLOCKS, model.EDGE, model.MU):
        stream.read(address, FULL_MASK)
    stream.frame(lines[4:], first=False)
    image, _, _ = textured_frame(random, lower, h_range)
    stream.frame(lens_words(image))
    stream.finish()

    expect_layout(case, [(2, bx, False), (2, 30, False), (2, bx, False)])
    case.expect("the second frame keeps its own window",
                lambda engine: max(b["bx"] for b in blocks_of(engine, 1).values()) == 29)
    return case


def case_narrow(h_range):
    case = Case()
    width = 1022
    east = (width - h_range) // 4 * 4
    bx = min(63, (east - ceil4(h_range)) // 16)
    settings = geometry(width, 16, east - 16 * bx, 4, bx, 1)
    random = np.random.RandomState(1006)
    case.stream.commit(settings)
    for _ in range(2):
        image, _, _ = textured_frame(random, settings, h_range)
        case.stream.frame(lens_words(image))
    case.stream.finish()
    expect_layout(case, [(1, bx, False)] * 2)
    return case


def case_cut(h_range):
    case = Case()
    stream = case.stream
    random = np.random.RandomState(1007)
    x0, bx = widest_window(h_range, 1024)
    tall = geometry(1024, 4 + 80 + 4, x0, 4, bx, 10)
    short = dataclasses.replace(tall, h=4 + 16 + 4, by=2)
    fill_random = np.random.RandomState(1013)
    fill_x0 = ceil4(h_range)
    fill = geometry(fill_x0 + 16 * 6 + h_range, 4 + 16 + 4, fill_x0, 4, 6, 2)

    def fill_ring():
        # With the engine drained, a frame whose output is held fills the
        # ring: its first block row of six blocks can't end while the output
        # is held, so no slot is released. The 20 slots take 20 stored rows,
        # and the first beat of the 21st must wait with s_axis_tready at 0.
        # A cut that released more or fewer slots than it claimed moves that
        # point.
        stream.segment()
        stream.commit(fill)
        image, _, _ = textured_frame(fill_random, fill, h_range)
        rows = lens_words(image)
        stream.hold_output()
        stream.frame(rows[:20])
        stream.line(rows[20][:1], first=False, last=False)
        stream.idle(200)
        stream.stalled()
        stream.hold_output(False)
        stream.line(rows[20][1:])
        stream.frame(rows[21:], first=False)

    stream.commit(tall)

    # Cut by a frame start after 30 stored rows, in block row 2
    image, _, _ = textured_frame(random, tall, h_range)
    stream.frame(lens_words(image)[:30])
    stream.commit(short)
    image, _, _ = textured_frame(random, short, h_range)
    stream.frame(lens_words(image))
    fill_ring()
    stream.commit(short)

    # Cut by clearing ENABLE after 20 stored rows, in block row 1
    image, _, _ = textured_frame(random, short, h_range)
    stream.frame(lens_words(image)[:20])
    stream.write(model.CTRL, 0)
    stream.segment()
    stream.read(model.STATUS)
    stream.write(model.STATUS, 0xF)
    stream.write(model.CTRL, 1)
    stream.read(model.STATUS)
    image, _, _ = textured_frame(random, short, h_range)
    stream.frame(lens_words(image))
    fill_ring()
    stream.finish()

    expect_layout(case, [(2, bx, True), (2, bx, False), (2, 6, False),
                         (1, bx, True), (2, bx, False), (2, 6, False)])
    return case


def case_short(h_range):
    case = Case()
    stream = case.stream
    random = np.random.RandomState(1008)
    x0 = ceil4(h_range)
    bx = (576 - x0 - h_range) // 16
    settings = geometry(576, 4 + 16 + 4, x0, 4, bx, 2)
    stream.commit(settings)

    # Stored row 5 ends at lens 511
    image, _, _ = textured_frame(random, settings, h_range)
    lines = lens_words(image)
    lines[5] = lines[5][:512]
    stream.frame(lines)
    for _ in range(2):
        image, _, _ = textured_frame(random, settings, h_range)
        stream.frame(lens_words(image))
    stream.finish()

    expect_layout(case, [(2, bx, False)] * 3)
    case.expect("INVALID on block row 0 of the first frame only",
                lambda engine: [b["invalid"] for b in engine.trace] == [True] * bx + [False] * (5 * bx))
    return case


def edge_scene(settings, h_range):
    # Bands of three block columns: flat, vertical edges, horizontal edge, diagonal edges,
    # period-6 stripes and texture shifted past the search range
    lines = settings.h
    y = np.arange(lines + 2 * MARGIN + 2)[:, None] - MARGIN
    x = np.arange(settings.w + 2 * MARGIN + 2)[None, :] - MARGIN
    band = np.clip((x - settings.x0) // 48, 0, 5) + 0 * y
    low, high = 60 * 16, 190 * 16
    patterns = [
        np.full(band.shape, 110 * 16),
        np.where((x - settings.x0 - 8) % 32 < 16, high, low) + 0 * y,
        np.where(y >= settings.y0 + 4, high, low) + 0 * x,
        np.where((x + y - settings.x0) % 32 < 16, high, low),
        np.where(x % 6 < 3, high, low) + 0 * y,
    ]
    texture = texture_scene(np.random.RandomState(1009), lines, settings.w, gain=48)
    patterns.append(np.pad(texture, ((0, 2), (0, 2)), mode="edge"))
    scene = np.choose(band, patterns)

    # Shifts per band in 1/256 lens
    shifts = [(0, 0), (640, 256), (0, 448), (384, -256), (256, 0), (256 * h_range + 128, 1152)]
    columns = np.clip((np.arange(settings.w) - settings.x0) // 48, 0, 5)
    shift_x = np.array([shifts[c][0] for c in columns])[None, :].repeat(lines, axis=0)
    shift_y = np.array([shifts[c][1] for c in columns])[None, :].repeat(lines, axis=0)
    image = phase_image(scene, shift_x, shift_y)

    # Left and right pairs differ by a constant in the flat band
    flat = columns == 0
    image[:, flat, 0] = image[:, flat, 2] = 100
    image[:, flat, 1] = image[:, flat, 3] = 120
    return image


def case_edges(h_range):
    case = Case()
    stream = case.stream
    settings = geometry(320, 16, 16, 4, 18, 1)
    rows = lens_words(edge_scene(settings, h_range))
    variants = [settings,
                dataclasses.replace(settings, mu=0),
                dataclasses.replace(settings, k=255, p=0),
                dataclasses.replace(settings, k=2, p=5, mu=300)]
    for variant in variants:
        stream.commit(variant)
        stream.frame(rows)

    # One block whose x quotient alone leaves 16 bits
    stream.commit(geometry(48, 16, 16, 4, 1, 1, k=16, p=15, mu=1))
    stream.frame(lens_words(saturating_ramp()))
    stream.finish()

    expect_layout(case, [(1, 18, False)] * 4 + [(1, 1, False)])
    tie = min(d for d in range(-h_range, h_range + 1) if d % 6 == 1)

    rejects = model.REJECT_X | model.REJECT_Y
    ends = model.END_X | model.END_Y

    def block(engine, frame, bx):
        return blocks_of(engine, frame)[(bx, 0)]

    case.expect("flat blocks: END_X and END_Y, zero shift and confidence",
                lambda engine: all(block(engine, 0, bx)["word"] & ((1 << 47) - 1) == ends for bx in (0, 1)))
    case.expect("flat block with MU = 0 is SATURATED",
                lambda engine: block(engine, 1, 1)["flags"] & model.SATURATED != 0)
    case.expect("vertical edges remove the vertical axis",
                lambda engine: block(engine, 0, 4)["flags"] & rejects == model.REJECT_Y)
    case.expect("vertical edges shifted by 2.5 lenses give dx within 1/4 lens of 640",
                lambda engine: abs(block(engine, 0, 4)["dx"] - 640) <= 64)
    case.expect("horizontal edge shifted by 1.75 lines gives dy within 1/4 line of 448",
                lambda engine: abs(block(engine, 0, 7)["dy"] - 448) <= 64)
    case.expect("horizontal edge removes the horizontal axis",
                lambda engine: block(engine, 0, 7)["flags"] & rejects == model.REJECT_X)
    case.expect("diagonal edges keep both axes",
                lambda engine: block(engine, 0, 10)["flags"] & rejects == 0)
    case.expect(f"period-6 stripes: the lowest tied shift {tie} wins",
                lambda engine: block(engine, 0, 13)["mx"] == tie)
    case.expect("texture past the range sets END_X and END_Y",
                lambda engine: block(engine, 0, 16)["flags"] & ends == ends)
    case.expect("steep ramp saturates SHIFT_X alone",
                lambda engine: block(engine, 4, 0)["word"] & 0xFFFF == 0x8001
                and block(engine, 4, 0)["flags"] & model.SATURATED != 0)
    return case


def saturating_ramp():
    # A steep ramp whose right sums are the left sums five lenses back gives
    # a = 2, c = 134, bxy = 20 and D = 5, so ux leaves the 16-bit range
    lines, width = 16, 48
    image = np.zeros((lines, width, 4), dtype=np.int64)
    for y in range(lines):
        left = [0] * width
        for x in range(width):
            intensity = 160 + (69 * (x - 15) + 464 * (y - 3)) // 20
            right = (intensity - 9) // 2 if x < 5 else left[x - 5]
            left[x] = intensity - right
            image[y, x] = [(left[x] + 1) // 2, right // 2, left[x] // 2, (right + 1) // 2]
    if image.min() < 0 or image.max() > 255:
        raise ValueError("saturating ramp leaves the 8-bit range")
    return image


def case_reset(h_range):
    case = Case()
    stream = case.stream
    random = np.random.RandomState(1010)
    base = geometry(128, 4 + 16 + 4, 16, 4, 6, 2)
    segments = [(base, 1), (dataclasses.replace(base, k=24, p=1, mu=16), 2),
                (dataclasses.replace(base, k=12, p=3, mu=2), 1)]
    for number, (settings, frames) in enumerate(segments):
        stream.write(model.CTRL, 0)
        stream.write(model.STATUS, 0xF)
        stream.commit(settings)
        stream.read(model.STATUS)
        for frame in range(frames):
            if frame:
                stream.idle(300)
            image, _, _ = textured_frame(random, settings, h_range)
            stream.frame(lens_words(image))
        if number < len(segments) - 1:
            stream.segment()
    stream.finish()
    expect_layout(case, [(2, 6, False)] * 4)
    case.expect("three segments", lambda engine: sum(e[0] == "marker" for e in engine.output) == 2)
    return case


def case_commit_wait(h_range):
    # Frame C starts while frames A and B fill the frame queue, so its first
    # beat waits with s_axis_tready at 0 behind A's held records. A commit
    # while it waits, or in the cycles around its first beat, must leave it
    # with the settings from before.
    case = Case()
    stream = case.stream
    random = np.random.RandomState(1011)
    x0 = ceil4(h_range)
    first = geometry(x0 + 16 * 6 + h_range, 16, x0, 4, 6, 1, k=3, p=2, mu=0)
    edge = dataclasses.replace(first, k=200, p=11, mu=60000)
    window = dataclasses.replace(first, h=17, x0=x0 + 4, y0=5, bx=5)

    def rows(settings):
        image, _, _ = textured_frame(random, settings, h_range)
        return lens_words(image)

    def stage(settings):
        for address in (model.EDGE, model.MU):
            stream.write(address, model.register_value(settings, address))

    def fill_queue(a, b):
        # Three of A's records fill the output, so A stays in the engine. B
        # leaves one row of the line buffer free, so C's first beat is taken.
        stream.hold_output()
        stream.frame(a)
        stream.frame(b[:2])
        stream.line(b[2][:4], last=False)

    def first_beat(c):
        stream.line(c[0][:1], first=True, last=False)

    def rest(c):
        stream.line(c[0][1:])
        stream.frame(c[1:], first=False)

    # Commit K, P and MU while C waits, then another window
    waiting = []
    for settings in (edge, window):
        stream.commit(first)
        a, b, c, d = rows(first), rows(first), rows(first), rows(settings)
        fill_queue(a, b)
        first_beat(c)
        stream.idle(4000)
        stream.stalled()
        if settings is edge:
            stage(edge)
            stream.write(model.CTRL, 3)
        else:
            stream.commit(window)
        stream.hold_output(False)
        rest(c)
        stream.frame(d)
        stream.segment()
        waiting.append(c)

    # Pairs for the timed commits, after and before the first beat, of a
    # frame that starts at once and of one that waits
    start_rows = rows(first)
    a, b, c = rows(first), rows(first), rows(first)
    for wait in (False, True):
        for late in (True, False):
            stream.commit(first)
            stage(edge)
            if wait:
                fill_queue(a, b)
            if not late:
                stream.post(model.CTRL, 3)
            first_beat(c if wait else start_rows)
            if late:
                stream.post(model.CTRL, 3)
            if wait:
                stream.stalled()
                stream.hold_output(False)
            rest(c if wait else start_rows)
            if wait and not late:
                stream.finish()
            else:
                stream.segment()

    held = [(1, 6, False), (0, 6, False)]
    expect_layout(case, held + [(1, 6, False)] * 2 + held + [(1, 6, False), (1, 5, False)]
                  + [(1, 6, False)] * 2 + (held + [(1, 6, False)]) * 2)
    case.expect("six segments", lambda engine: sum(e[0] == "marker" for e in engine.output) == 5)

    def words(engine, frame):
        return [b["word"] for b in blocks_of(engine, frame).values()]

    def alone(settings, lines):
        engine = model.Engine(h_range)
        alone_stream = Stream()
        alone_stream.commit(settings)
        alone_stream.frame(lines)
        alone_stream.write(model.CTRL, 0)
        alone_stream.finish()
        engine.execute(alone_stream.commands)
        return engine

    case.expect("frame C of segment 0 has the records of its first beat's settings",
                lambda engine: words(engine, 2) == words(alone(first, waiting[0]), 0))
    case.expect("frame C of segment 0 differs in every block under K, P and MU of the commit",
                lambda engine: all(x != y for x, y in zip(words(engine, 2), words(alone(edge, waiting[0]), 0))))
    case.expect("frame C of segment 1 has the records of its first beat's window",
                lambda engine: words(engine, 6) == words(alone(first, waiting[1]), 0))
    case.expect("frame C of segment 1 sends no record under the committed window",
                lambda engine: not records(alone(window, waiting[1])))
    case.expect("the next frame takes each commit",
                lambda engine: len(words(engine, 3)) == 6 and len(words(engine, 7)) == 5)
    case.expect("the timed pairs differ in every block",
                lambda engine: all(len(words(engine, frame)) == 6 for frame in (8, 9, 12, 15))
                and all(x != y for x, y in zip(words(engine, 8), words(engine, 9)))
                and all(x != y for x, y in zip(words(engine, 12), words(engine, 15))))
    return case


# ECO cases

def marked(image):
    # Mark every lens for the bench's check of the words written to the line
    # SRAMs: bit 0 of TL is the frame line's parity, BL lies in 64 to 127 and
    # BR in 128 to 191, so an exchanged pair shows in bits 23:22 and 31:30
    lines = np.arange(image.shape[0])[:, None]
    image = image.copy()
    image[..., 0] = image[..., 0] & 0xFE | lines & 1
    image[..., 2] = 64 + image[..., 2] // 4
    image[..., 3] = 128 + image[..., 3] // 4
    return image


def eco_window(h_range, y0, by):
    # Narrow frames whose window ends on the frame's last line
    x0 = ceil4(h_range)
    return geometry(96, y0 + 8 * by + 4, x0, y0, (96 - x0 - h_range) // 16, by)


def case_parity(h_range):
    case = Case()
    stream = case.stream
    random = np.random.RandomState(1101)

    def rows(settings):
        image, _, _ = textured_frame(random, settings, h_range)
        return lens_words(marked(image))

    # Back-to-back frames at Y0 4, 5, 4, 6, 7, 5, 4, each committed in the
    # middle of the one before. The last one follows a frame of 17 lines and
    # its line 0 is a single lens, stored in a word of its own while the line
    # count still holds 17.
    windows = [eco_window(h_range, y0, by) for y0, by in ((4, 1), (5, 1), (4, 1), (6, 2), (7, 2), (5, 1), (4, 2))]
    stream.commit(windows[0])
    for number, settings in enumerate(windows):
        lines = rows(settings)
        if number == len(windows) - 1:
            lines[0] = lines[0][:1]
        stream.frame(lines[:6])
        if number + 1 < len(windows):
            stream.commit(windows[number + 1])
        stream.frame(lines[6:], first=False)
    bx = windows[0].bx

    # Frame line 19 ends at lens 60, so only block row 1 reads a short line
    settings = eco_window(h_range, 5, 2)
    stream.commit(settings)
    lines = rows(settings)
    lines[19] = lines[19][:61]
    stream.frame(lines)

    # Cut by a frame start inside line 17, the next frame at Y0 = 4
    lines = rows(settings)
    stream.frame(lines[:8])
    stream.commit(eco_window(h_range, 4, 2))
    stream.frame(lines[8:17], first=False)
    stream.line(lines[17][:40], last=False)
    stream.frame(rows(eco_window(h_range, 4, 2)))

    # Cut by clearing ENABLE after 21 lines, then a frame at Y0 = 7
    stream.frame(rows(eco_window(h_range, 4, 2))[:21])
    stream.write(model.CTRL, 0)
    stream.segment()
    stream.read(model.STATUS)
    stream.write(model.STATUS, 0xF)
    stream.commit(eco_window(h_range, 7, 1))
    stream.read(model.STATUS)
    stream.frame(rows(eco_window(h_range, 7, 1)))
    stream.finish()

    expect_layout(case, [(1, bx, False)] * 3 + [(2, bx, False)] * 2 + [(1, bx, False)] + [(2, bx, False)] * 2
                  + [(1, bx, True), (2, bx, False), (1, bx, True), (1, bx, False)])
    case.expect("INVALID on block row 0 after the one-lens line and block row 1 after the short line",
                lambda engine: [b["by"] for b in engine.trace if b.get("invalid")] == [0] * bx + [1] * bx)
    return case


def case_reset_frame(h_range):
    case = Case()
    stream = case.stream
    random = np.random.RandomState(1102)
    windows = [eco_window(h_range, y0, by) for y0, by in ((5, 2), (7, 1), (4, 2), (6, 1))]
    for number, settings in enumerate(windows):
        stream.write(model.CTRL, 0)
        stream.write(model.STATUS, 0xF)
        stream.commit(settings)
        stream.read(model.STATUS)
        image, _, _ = textured_frame(random, settings, h_range)
        stream.frame(lens_words(marked(image)))
        if number < len(windows) - 1:
            stream.segment()
    stream.finish()
    expect_layout(case, [(settings.by, settings.bx, False) for settings in windows])
    case.expect("four segments", lambda engine: sum(e[0] == "marker" for e in engine.output) == 3)
    return case


def case_threshold(h_range):
    # K = 4 and P = 0 put the edge test of most textured blocks between K and
    # K + 1, so that one bit of the K or P that a frame descriptor holds
    # changes their records. Two frames fill both descriptor entries.
    case = Case()
    random = np.random.RandomState(1103)
    settings = dataclasses.replace(eco_window(h_range, 4, 2), k=4, p=0)
    frames = [lens_words(marked(textured_frame(random, settings, h_range)[0])) for _ in range(2)]

    def stream_of(variant):
        stream = Stream()
        stream.commit(variant)
        for rows in frames:
            stream.frame(rows)
        stream.finish()
        return stream

    case.stream = stream_of(settings)
    expect_layout(case, [(2, settings.bx, False)] * 2)
    for variant in (dataclasses.replace(settings, k=5), dataclasses.replace(settings, p=1)):
        engine = model.Engine(h_range)
        engine.execute(stream_of(variant).commands)
        case.expect(f"K = {variant.k} and P = {variant.p} change records of both frames",
                    lambda own, other=engine: all(
                        [b["word"] for b in blocks_of(own, frame).values()]
                        != [b["word"] for b in blocks_of(other, frame).values()] for frame in (0, 1)))
    return case


# Cases whose base stream is written for the ECO alone, and whether the
# bench also feeds them to the ECO from the original part
ECO_CASES = {
    "parity": (case_parity, True),
    "reset_frame": (case_reset_frame, False),
    "threshold": (case_threshold, False),
}


CASES = {
    "workload": case_workload,
    "backpressure": case_backpressure,
    "registers": case_registers,
    "malformed": case_malformed,
    "settings": case_settings,
    "narrow": case_narrow,
    "cut": case_cut,
    "short": case_short,
    "edges": case_edges,
    "reset": case_reset,
    "commit_wait": case_commit_wait,
}


# Summary

def histogram(values, low, high):
    counts = Counter(values)
    return " ".join(f"{v}:{counts[v]}" for v in range(low, high + 1))


def summarize(case, engine):
    words = records(engine)
    flag_counts = {name: sum(1 for word, _, _ in words if word & bit) for name, bit in model.FLAG_NAMES}
    markers = sum(1 for entry in engine.output if entry[0] == "marker")
    print(f"  {case.stream.beats} beats, {len(case.stream.commands)} commands, {len(words)} records,"
          f" {sum(r[1] for r in words)} with tlast, {markers} segment markers")
    print("  flags: " + ", ".join(f"{name} {count}" for name, count in flag_counts.items()))
    if case.truth:
        blocks = [b for b in engine.trace if "mx" in b]
        print(f"  mx: {histogram([b['mx'] for b in blocks], -engine.h_range, engine.h_range)}")
        print(f"  my: {histogram([b['my'] for b in blocks], -4, 4)}")
        share, inner = shift_accuracy(case, engine)
        print(f"  dx within half a lens of the scene shift: {share:.1%} of {inner} inner blocks")
        share, inner = shift_accuracy(case, engine, axis=1)
        print(f"  dy within half a line of the scene shift: {share:.1%} of {inner} inner blocks")
        confidence = sorted(b["confidence"] for b in blocks)
        print(f"  confidence: min {confidence[0]}, median {confidence[len(confidence) // 2]},"
              f" max {confidence[-1]}")


def main():
    parser = argparse.ArgumentParser(description="Write the Tangerine-PDAF test cases")
    parser.add_argument("--h-range", type=int, default=8)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", help="cases to write, all by default")
    args = parser.parse_args()
    if not 6 <= args.h_range <= 12:
        parser.error("H_RANGE must be 6 to 12")
    unknown = set(args.cases) - set(CASES) - set(ECO_CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}; the cases are"
                     f" {', '.join(list(CASES) + list(ECO_CASES))}")

    out = Path(args.out)
    eco_out = out / "eco"
    eco_out.mkdir(parents=True, exist_ok=True)
    failures = 0
    total_beats = 0
    for name in args.cases or list(CASES) + list(ECO_CASES):
        print(f"case {name}, H_RANGE {args.h_range}")
        own_base = name in ECO_CASES
        case = ECO_CASES[name][0](args.h_range) if own_base else CASES[name](args.h_range)
        engine = model.Engine(args.h_range)
        try:
            commands = engine.execute(case.stream.commands)
        except model.ModelError as error:
            print(f"  FAIL {error}")
            failures += 1
            continue
        if own_base:
            (eco_out / f"{name}.stim.hex").write_text(model.stim_text(name, args.h_range, commands))
        else:
            (out / f"{name}.stim.hex").write_text(model.stim_text(name, args.h_range, commands))
            (out / f"{name}.exp.hex").write_text(model.exp_text(name, args.h_range, engine.output))
        summarize(case, engine)
        for text, test in case.expectations:
            passed = test(engine)
            failures += not passed
            print(f"  {'ok  ' if passed else 'FAIL'} {text}")
        failures += write_eco_case(eco_out, name, args.h_range, commands, engine,
                                   own_base and ECO_CASES[name][1])
        total_beats += case.stream.beats
    print(f"{total_beats} beats in all, {failures} failures")
    return 1 if failures else 0


def write_eco_case(folder, name, h_range, commands, engine, original_run):
    # Revised part's beats over the base stream, and the records the ECO must give for them
    base_name = f"{name}.stim.hex" if (folder / f"{name}.stim.hex").exists() else f"../{name}.stim.hex"
    revised = model.revised_part(commands)
    eco = model.Engine(h_range, model.ECO_LINES)
    eco.execute(revised)
    (folder / f"{name}.revised.hex").write_text(model.overlay_text(name, h_range, commands, revised, base_name))
    (folder / f"{name}.exp.hex").write_text(model.exp_text(name, h_range, eco.output, model.ECO_REVISED_SOURCE))
    changed = sum(old != new for old, new in zip(commands, revised))
    same = eco.output == engine.output
    print(f"  ECO: {changed} beats exchanged in the revised part")
    print(f"  {'ok  ' if same else 'FAIL'} ECO on the revised part gives the original part's records")
    failures = not same

    # Original part fed to the ECO
    if original_run:
        swapped = model.Engine(h_range, model.ECO_LINES)
        swapped.execute(commands)
        (folder / f"{name}.original.exp.hex").write_text(
            model.exp_text(name, h_range, swapped.output, model.ECO_ORIGINAL_SOURCE))
        differ = sum(a != b for a, b in zip(records(swapped), records(engine)))
        print(f"  ECO on the original part: {differ} of {len(records(engine))} records differ from the"
              " original part's")
        failures += differ == 0
    return failures


if __name__ == "__main__":
    sys.exit(main())
