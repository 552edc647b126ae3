#!/usr/bin/env python3
"""Writes the testbench's scenario files into tests/cases from the reference model."""

import argparse
import os
import random
import sys
from collections import OrderedDict
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import txf_model as txf

# Record format
OP_END = 0
OP_FILL = 1
OP_REQUEST = 2
OP_FENCE = 3
OP_SHIFT = 332
RECORD_DIGITS = 84
SLOTS = 256

MAX_RECORDS = 2000
MAX_FILE_BYTES = 1 << 20
WORKLOAD_REQUESTS = 1200

SCENARIOS = ("workload", "conflicts", "fills", "modes", "random")
DEFAULT_OUT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# Records

def fill_record(slot, row, data):
    return (OP_FILL << OP_SHIFT) | (slot << 136) | (row << 128) | data


def request_record(request):
    return (OP_REQUEST << OP_SHIFT) | txf.pack_request(request)


def parse_record(record):
    """(op, fields) of one record: fill (slot, row, data), request Request, else None."""
    op = record >> OP_SHIFT
    if op == OP_FILL:
        return op, ((record >> 136) & 0xFF, (record >> 128) & 3, record & ((1 << 128) - 1))
    if op == OP_REQUEST:
        return op, txf.unpack_request(record & ((1 << txf.REQUEST_BITS) - 1))
    return op, None


# Textures

MASK64 = (1 << 64) - 1


def mix(*values):
    state = 0x9E3779B97F4A7C15
    for value in values:
        state = ((state ^ (value & MASK64)) * 0xBF58476D1CE4E5B9) & MASK64
        state ^= state >> 29
        state = (state * 0x94D049BB133111EB) & MASK64
        state ^= state >> 32
    return state


@dataclass(frozen=True)
class Texture:
    name: str
    width: int
    height: int
    kind: str = "noise"      # noise, white, black or binary (every word 0 or all ones)
    seed: int = 0

    def texel(self, x, y):
        if self.kind == "white":
            return 0xFFFFFFFF
        if self.kind == "black":
            return 0
        value = mix(self.seed, x, y)
        if self.kind == "binary":
            return 0xFFFFFFFF if value & 1 else 0
        return value & 0xFFFFFFFF

    def beat(self, line_x, line_y, row):
        data = 0
        for bank in range(txf.BANKS):
            data |= self.texel(4 * line_x + bank, 4 * line_y + row) << (32 * bank)
        return data


@dataclass(frozen=True)
class LevelSpec:
    texture: Texture
    base_x: int
    base_y: int
    frac_x: int = 0
    frac_y: int = 0
    wrap_x: int = txf.WRAP_REPEAT
    wrap_y: int = txf.WRAP_REPEAT
    kernel: int = txf.KERNEL_CATMULL_ROM
    format: int = txf.FORMAT_RGBA8

    def level(self, slots):
        # A base outside its range gives an unspecified pixel
        axes = ((self.base_x, self.wrap_x, self.texture.width), (self.base_y, self.wrap_y, self.texture.height))
        for base, mode, size in axes:
            if base not in txf.base_range(mode, size):
                raise AssertionError(f"base {base} outside its range for wrap {mode}, size {size}")
        return txf.Level(
            base_x=self.base_x,
            base_y=self.base_y,
            size_x=self.texture.width,
            size_y=self.texture.height,
            frac_x=self.frac_x,
            frac_y=self.frac_y,
            slots=slots,
            wrap_x=self.wrap_x,
            wrap_y=self.wrap_y,
            kernel=self.kernel,
            format=self.format,
        )

    def grid_lines(self):
        """Line key of every grid entry the footprint reads."""
        probe = self.level([0] * txf.GRID)
        columns = probe.axis_x().line_of_entry
        rows = probe.axis_y().line_of_entry
        return {
            3 * entry_y + entry_x: (self.texture, line_x, line_y)
            for entry_y, line_y in rows.items()
            for entry_x, line_x in columns.items()
        }

    def passes(self):
        probe = self.level([0] * txf.GRID)
        return probe.axis_x().passes * probe.axis_y().passes


# Stream of operations

class Stream:
    """Builds one scenario: fills, fences and requests, with the expected results.

    A slot named by a request since the last fence is refilled only behind a new fence, so
    the results do not depend on when the bench returns pixels. Unused grid entries also
    count as naming their slot.
    """

    def __init__(self, name, slots=range(SLOTS), victim="lru", unused="first", seed=0):
        self.name = name
        self.records = []
        self.expected = []
        self.pass_counts = []
        self.memory = {}
        self.resident = {}
        self.owner = {}
        self.free = list(slots)
        self.recent = OrderedDict()
        self.named = set()
        self.last_named = set()
        self.pending = OrderedDict()
        self.victim = victim
        self.unused = unused
        self.random = random.Random(seed)
        self.frozen = False

    # Fences and fills

    def fence(self):
        if self.records and self.records[-1] >> OP_SHIFT == OP_FENCE:
            return
        self.records.append(OP_FENCE << OP_SHIFT)
        self.named.clear()

    def emit_beat(self, slot, row, data):
        if slot in self.named:
            raise AssertionError(f"{self.name}: refill of slot {slot} without a fence")
        txf.fill_beat(self.memory, slot, row, data)
        self.records.append(fill_record(slot, row, data))

    def choose_victim(self, keep):
        candidates = [
            slot for slot in self.recent
            if self.owner[slot] not in keep and self.owner[slot] not in self.pending
        ]
        if not candidates:
            raise AssertionError(f"{self.name}: no slot left to refill")
        if self.victim == "last":
            latest = [slot for slot in candidates if slot in self.last_named]
            if latest:
                return latest[-1]
        return candidates[0]

    def reserve(self, key, keep=()):
        """Gives the line a slot and queues its four beats."""
        if self.frozen:
            raise AssertionError(f"{self.name}: line {key[1:]} of {key[0].name} was not preloaded")
        if self.free:
            slot = self.free.pop(0)
        else:
            slot = self.choose_victim(set(keep) | {key})
            del self.resident[self.owner[slot]]
            if slot in self.named:
                self.fence()
        self.resident[key] = slot
        self.owner[slot] = key
        self.recent[slot] = None
        self.recent.move_to_end(slot)
        texture, line_x, line_y = key
        self.pending[key] = [(slot, row, texture.beat(line_x, line_y, row)) for row in range(4)]
        return slot

    def flush(self, key):
        for beat in self.pending.pop(key, []):
            self.emit_beat(*beat)

    def emit_pending(self, count):
        """Emits up to count queued beats, oldest line first."""
        while count > 0 and self.pending:
            key = next(iter(self.pending))
            beats = self.pending[key]
            self.emit_beat(*beats.pop(0))
            count -= 1
            if not beats:
                del self.pending[key]

    def load(self, key, keep=()):
        if key in self.resident:
            self.recent.move_to_end(self.resident[key])
        else:
            self.reserve(key, keep)
        self.flush(key)
        return self.resident[key]

    def preload(self, keys):
        for key in keys:
            self.load(key)
        self.frozen = True

    # Requests

    def spare_slot(self, used):
        if self.unused == "first":
            return used[0]
        ready = sorted(slot for key, slot in self.resident.items() if key not in self.pending)
        return self.random.choice(ready)

    def request(self, specs, blend):
        grids = [spec.grid_lines() for spec in specs]
        keep = {key for grid in grids for key in grid.values()}
        for grid in grids:
            for key in grid.values():
                self.load(key, keep)

        levels = []
        for spec, grid in zip(specs, grids):
            slots = [self.resident[grid[entry]] if entry in grid else None for entry in range(txf.GRID)]
            used = [slot for slot in slots if slot is not None]
            slots = [self.spare_slot(used) if slot is None else slot for slot in slots]
            levels.append(spec.level(slots))
        request = txf.Request(levels=tuple(levels), blend=blend)

        trace = txf.trace_request(request, self.memory)
        self.records.append(request_record(request))
        self.expected.append(trace.res_data)
        self.pass_counts.append(trace.pass_counts())
        self.last_named = {slot for level in levels for slot in level.slots}
        self.named |= self.last_named
        for slot in sorted(self.last_named):
            self.recent.move_to_end(slot)
        return trace

    # Output

    def write(self, directory):
        records = self.records + [OP_END << OP_SHIFT]
        if len(records) > MAX_RECORDS:
            raise AssertionError(f"{self.name}: {len(records)} records, limit {MAX_RECORDS}")
        files = {
            "ops": "".join(f"{record:0{RECORD_DIGITS}x}\n" for record in records),
            "exp": "".join(f"{value:016x}\n" for value in self.expected),
            "pass": "".join(f"{counts[0]:x}{counts[1]:x}\n" for counts in self.pass_counts),
        }
        for suffix, text in files.items():
            if len(text) >= MAX_FILE_BYTES:
                raise AssertionError(f"{self.name}.{suffix} is {len(text)} bytes")
            with open(os.path.join(directory, f"{self.name}.{suffix}"), "w") as handle:
                handle.write(text)


# Helpers for scenarios

FRACTION_EDGES = (0, 1, 127, 128, 255)
BLEND_EDGES = (0, 1, 128, 255)


def random_base(rng, mode, size):
    bases = txf.base_range(mode, size)
    return rng.randrange(bases.start, bases.stop)


def edge_bases(mode, size):
    """Bases at the ends of the range and around the edges of the texture."""
    bases = txf.base_range(mode, size)
    candidates = {bases.start, bases.start + 1, bases.stop - 2, bases.stop - 1, -1, 0, 1, size - 2, size - 1, size}
    return sorted(base for base in candidates if base in bases)


def random_spec(rng, texture, wrap_x=None, wrap_y=None, base_x=None, base_y=None):
    wrap_x = rng.randrange(4) if wrap_x is None else wrap_x
    wrap_y = rng.randrange(4) if wrap_y is None else wrap_y
    return LevelSpec(
        texture=texture,
        base_x=random_base(rng, wrap_x, texture.width) if base_x is None else base_x,
        base_y=random_base(rng, wrap_y, texture.height) if base_y is None else base_y,
        frac_x=rng.randrange(256),
        frac_y=rng.randrange(256),
        wrap_x=wrap_x,
        wrap_y=wrap_y,
        kernel=rng.randrange(2),
        format=rng.randrange(2),
    )


# Scenarios

def workload():
    """Preload, then conflict-free requests with one pass per level."""
    rng = random.Random(1101)
    level0 = [
        Texture("work_a", 32, 32, seed=11),
        Texture("work_c", 20, 12, seed=13),
        Texture("work_e", 18, 10, seed=15),
    ]
    level1 = [
        Texture("work_b", 16, 16, seed=12),
        Texture("work_d", 24, 16, seed=14),
    ]

    def one_pass_spec(textures):
        while True:
            spec = random_spec(rng, rng.choice(textures))
            if spec.passes() == 1:
                return spec

    pairs = [
        ((one_pass_spec(level0), one_pass_spec(level1)), rng.randrange(256))
        for _ in range(WORKLOAD_REQUESTS)
    ]

    stream = Stream("workload")
    keys = []
    for specs, _ in pairs:
        for spec in specs:
            keys += [key for key in spec.grid_lines().values() if key not in keys]
    keys.sort(key=lambda key: (key[0].name, key[2], key[1]))
    stream.preload(keys)
    for specs, blend in pairs:
        stream.request(specs, blend)
    return stream


def conflicts():
    """Footprints on repeat seams in x, y and both, and the other modes at the same edges."""
    rng = random.Random(2202)
    cases = []
    for size in (5, 6, 9, 10, 13, 50):
        texture = Texture(f"seam_{size}", size, size, seed=200 + size)
        seam = [base for base in range(size) if txf.plan_axis(base, size, txf.WRAP_REPEAT, 0, 0).passes == 2]
        inner = [base for base in range(size) if base not in seam and (base < 6 or base >= size - 6)]
        for base_x in seam:
            cases.append(random_spec(rng, texture, 0, 0, base_x, rng.choice(inner)))
            cases.append(random_spec(rng, texture, 0, 0, rng.choice(inner), base_x))
            for base_y in seam:
                cases.append(random_spec(rng, texture, 0, 0, base_x, base_y))
        for mode in (txf.WRAP_MIRROR, txf.WRAP_CLAMP, 3):
            bases = edge_bases(mode, size)
            for base in bases:
                cases.append(random_spec(rng, texture, mode, mode, base, rng.choice(bases)))
        for base in seam:
            other = rng.choice((txf.WRAP_MIRROR, txf.WRAP_CLAMP, 3))
            cases.append(random_spec(rng, texture, 0, other, base, rng.choice(edge_bases(other, size))))
            cases.append(random_spec(rng, texture, other, 0, rng.choice(edge_bases(other, size)), base))

    stream = Stream("conflicts")
    order = list(range(len(cases)))
    rng.shuffle(order)
    for first in range(len(cases)):
        second = order[first]
        stream.request((cases[first], cases[second]), rng.randrange(256))
    return stream


def fills():
    """Fills on other slots between requests, then refills of in-use slots behind fences."""
    rng = random.Random(3303)
    stream = Stream("fills", slots=range(0, 96))

    # Walk with fills interleaved
    walk = Texture("fill_walk", 64, 32, seed=31)
    coarse = Texture("fill_coarse", 32, 16, seed=32)
    specs = []
    for base_y in (5, 18):
        for base_x in range(2, 62, 2):
            specs.append((
                LevelSpec(walk, base_x, base_y, rng.randrange(256), rng.randrange(256), 0, 2, rng.randrange(2), 0),
                LevelSpec(coarse, base_x // 2, base_y // 2, rng.randrange(256), rng.randrange(256), 2, 1, rng.randrange(2), 1),
            ))
    lookahead = 3
    for index, pair in enumerate(specs):
        for ahead in specs[index:index + lookahead + 1]:
            keep = {key for spec in ahead for key in spec.grid_lines().values()}
            for spec in ahead:
                for key in spec.grid_lines().values():
                    if key not in stream.resident:
                        stream.reserve(key, keep)
        stream.request(pair, rng.randrange(256))
        stream.emit_pending(rng.choice((1, 2, 3)))

    # Refills right behind the fence after the last request naming the slot
    stream.fence()
    stream.recent.clear()
    stream.free = list(range(96, 106))
    stream.victim = "last"
    first = Texture("fill_first", 12, 12, seed=33)
    second = Texture("fill_second", 12, 12, seed=34)
    white = Texture("fill_white", 12, 12, kind="white")
    for _ in range(90):
        textures = rng.sample((first, second, white), 2)
        stream.request(
            (random_spec(rng, textures[0], rng.choice((1, 2)), rng.choice((1, 2))),
             random_spec(rng, textures[1], rng.choice((1, 2)), rng.choice((1, 2)))),
            rng.randrange(256),
        )
    return stream


def modes():
    """Every wrap mode, kernel and format, the size and base extremes and the examples."""
    rng = random.Random(4404)
    cases = []
    sizes = (1, 2, 3, 4, 5, 16384)
    rotation = 0

    # Wrap, size and base ends, each axis
    for mode in range(4):
        for size in sizes:
            for base in edge_bases(mode, size):
                for axis in ("x", "y"):
                    other = sizes[rotation % len(sizes)]
                    other_mode = (mode + rotation) % 4
                    texture = Texture(
                        f"mode_{size}_{other}" if axis == "x" else f"mode_{other}_{size}",
                        size if axis == "x" else other,
                        other if axis == "x" else size,
                        seed=500,
                    )
                    other_base = rng.choice(edge_bases(other_mode, other))
                    spec = LevelSpec(
                        texture=texture,
                        base_x=base if axis == "x" else other_base,
                        base_y=other_base if axis == "x" else base,
                        frac_x=FRACTION_EDGES[rotation % 5],
                        frac_y=FRACTION_EDGES[(rotation // 5) % 5],
                        wrap_x=mode if axis == "x" else other_mode,
                        wrap_y=other_mode if axis == "x" else mode,
                        kernel=rotation % 2,
                        format=(rotation // 2) % 2,
                    )
                    cases.append(spec)
                    rotation += 1

    # Kernels, formats and fractions
    texture = Texture("mode_16384", 16384, 16384, seed=416)
    for kernel in range(2):
        for texel_format in range(2):
            for frac_x in FRACTION_EDGES:
                for frac_y in FRACTION_EDGES:
                    cases.append(LevelSpec(texture, 8191, 8190, frac_x, frac_y, 0, 0, kernel, texel_format))
    cases.append(LevelSpec(texture, 4096, 4097, 64, 64, 1, 1, txf.KERNEL_CATMULL_ROM, 0))
    cases.append(LevelSpec(texture, 4096, 4097, 0, 0, 1, 1, txf.KERNEL_BSPLINE, 1))

    # Table examples of the lines and entries, on one axis and the other
    for mode, size, base in ((0, 50, 47), (0, 5, 3), (1, 49, 47), (2, 20, -2)):
        example = Texture(f"example_{size}", size, size, seed=600 + size)
        cases.append(LevelSpec(example, base, size // 2, 64, 128, mode, mode, 0, 0))
        cases.append(LevelSpec(example, size // 2, base, 128, 64, mode, mode, 1, 1))

    stream = Stream("modes")
    blend_index = 0
    for index in range(0, len(cases) - 1, 2):
        stream.request((cases[index], cases[index + 1]), BLEND_EDGES[blend_index % 4])
        blend_index += 1

    # Constant white texture on a repeat seam, split and not split
    white = Texture("white_50", 50, 50, kind="white")
    for texel_format in range(2):
        for kernel in range(2):
            for base_x, base_y in ((46, 46), (47, 46), (46, 47), (47, 47)):
                spec = LevelSpec(white, base_x, base_y, 64, 64, 0, 0, kernel, texel_format)
                for blend_weight in BLEND_EDGES:
                    stream.request((spec, spec), blend_weight)

    # Blend weights on two different levels
    low = Texture("blend_low", 8, 8, kind="black")
    for blend_weight in BLEND_EDGES:
        for texel_format in range(2):
            stream.request(
                (LevelSpec(low, 3, 3, 0, 0, 0, 0, 0, texel_format),
                 LevelSpec(white, 20, 20, 0, 0, 0, 0, 0, texel_format)),
                blend_weight,
            )
            stream.request(
                (LevelSpec(white, 20, 20, 128, 128, 0, 0, 1, texel_format),
                 LevelSpec(low, 3, 3, 128, 128, 0, 0, 1, texel_format)),
                blend_weight,
            )
    return stream


def random_scenario():
    """Seeded mix of modes, sizes, textures, fills, fences and unused grid entries."""
    rng = random.Random(5505)
    stream = Stream("random", victim="lru", unused="random", seed=5506)
    stream.free = list(range(0, SLOTS, 3)) + list(range(1, SLOTS, 3))
    textures = []
    for index in range(14):
        size_x = rng.choice((1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 13, 17, 50, 16384))
        size_y = rng.choice((1, 2, 3, 5, 6, 8, 9, 12, 13, 14, 50, 16384))
        kind = rng.choice(("noise", "noise", "noise", "binary", "white", "black"))
        textures.append(Texture(f"random_{index}", size_x, size_y, kind, seed=700 + index))

    def window_base(mode, size):
        # Large textures stay near their edges so that lines are reused.
        if size < 64:
            return random_base(rng, mode, size)
        return rng.choice(edge_bases(mode, size))

    while len(stream.records) < MAX_RECORDS - 80:
        specs = []
        for _ in range(2):
            texture = rng.choice(textures)
            wrap_x = rng.randrange(4)
            wrap_y = rng.randrange(4)
            spec = random_spec(
                rng, texture, wrap_x, wrap_y,
                window_base(wrap_x, texture.width), window_base(wrap_y, texture.height),
            )
            if rng.random() < 0.3:
                spec = LevelSpec(
                    spec.texture, spec.base_x, spec.base_y,
                    rng.choice(FRACTION_EDGES), rng.choice(FRACTION_EDGES),
                    spec.wrap_x, spec.wrap_y, spec.kernel, spec.format,
                )
            specs.append(spec)
        blend_weight = rng.choice(BLEND_EDGES) if rng.random() < 0.3 else rng.randrange(256)
        stream.request(specs, blend_weight)
        if rng.random() < 0.05:
            stream.fence()
    return stream


BUILDERS = {
    "workload": workload,
    "conflicts": conflicts,
    "fills": fills,
    "modes": modes,
    "random": random_scenario,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=DEFAULT_OUT, help="directory for the case files")
    parser.add_argument("scenarios", nargs="*", default=list(SCENARIOS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.scenarios:
        stream = BUILDERS[name]()
        stream.write(arguments.out)
        fills_count = sum(1 for record in stream.records if record >> OP_SHIFT == OP_FILL)
        fences = sum(1 for record in stream.records if record >> OP_SHIFT == OP_FENCE)
        print(f"{name}: {len(stream.expected)} requests, {fills_count} fill beats, {fences} fences")


if __name__ == "__main__":
    main()
