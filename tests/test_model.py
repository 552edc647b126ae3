"""Checks of the reference model against the specification, and of the generated cases."""

import filecmp
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import txf_model as txf  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
WHITE = 0xFFFFFFFF
KERNELS = (txf.KERNEL_CATMULL_ROM, txf.KERNEL_BSPLINE)
FORMATS = (txf.FORMAT_RGBA8, txf.FORMAT_RGB10A2)


# Helpers

def make_level(texel, base_x, base_y, size_x, size_y, frac_x=0, frac_y=0,
               wrap_x=0, wrap_y=0, kernel=0, texel_format=0, memory=None, first_slot=0):
    """A level whose grid entries get slots first_slot and up, filled from texel(x, y)."""
    probe = txf.Level(base_x, base_y, size_x, size_y, frac_x, frac_y, [0] * 9, wrap_x, wrap_y, kernel, texel_format)
    columns = probe.axis_x().line_of_entry
    rows = probe.axis_y().line_of_entry
    slots = [first_slot + entry for entry in range(txf.GRID)]
    for entry_y, line_y in rows.items():
        for entry_x, line_x in columns.items():
            slot = slots[3 * entry_y + entry_x]
            for row in range(4):
                data = 0
                for bank in range(4):
                    data |= texel(4 * line_x + bank, 4 * line_y + row) << (32 * bank)
                txf.fill_beat(memory, slot, row, data)
    probe.slots = slots
    return probe


def direct_level_value(level, texel):
    """V of one level straight from the footprint, with no passes, banks or slots."""
    x = level.axis_x()
    y = level.axis_y()
    values = []
    for c in range(txf.CHANNELS):
        total = 0
        for j in range(txf.TAPS):
            row = sum(
                x.weights[i] * txf.unpack_texel(texel(x.coords[i], y.coords[j]), level.format)[c]
                for i in range(txf.TAPS)
            )
            total += y.weights[j] * (row >> 4)
        values.append(total)
    return values


def noise(seed):
    return lambda x, y: gen_cases.mix(seed, x, y) & 0xFFFFFFFF


# Weights

def test_weight_examples():
    assert txf.WEIGHTS[txf.KERNEL_CATMULL_ROM][64] == (-72, 888, 232, -24)
    assert txf.WEIGHTS[txf.KERNEL_BSPLINE][0] == (171, 682, 171, 0)


@pytest.mark.parametrize("kernel", KERNELS)
def test_weights_sum_to_one_and_fit(kernel):
    for fraction in range(256):
        weights = txf.WEIGHTS[kernel][fraction]
        assert sum(weights) == 1024, fraction
        for mask in range(1, 16):
            subset = sum(weights[i] for i in range(4) if mask >> i & 1)
            assert txf.fits_signed(subset, txf.WEIGHT_BITS), (fraction, mask)


def exact_weights(kernel, fraction):
    t = fraction / 256
    if kernel == txf.KERNEL_CATMULL_ROM:
        basis = (-t * (1 - t) ** 2, 2 - 5 * t ** 2 + 3 * t ** 3, t + 4 * t ** 2 - 3 * t ** 3, -t ** 2 * (1 - t))
        return [1024 * value / 2 for value in basis]
    basis = ((1 - t) ** 3, 3 * t ** 3 - 6 * t ** 2 + 4, -3 * t ** 3 + 3 * t ** 2 + 3 * t + 1, t ** 3)
    return [1024 * value / 6 for value in basis]


@pytest.mark.parametrize("kernel", KERNELS)
def test_weights_follow_the_kernel(kernel):
    # Three weights are rounded to nearest, and w1 takes their three errors.
    for fraction in range(256):
        for index, (weight, exact) in enumerate(zip(txf.WEIGHTS[kernel][fraction], exact_weights(kernel, fraction))):
            limit = 1.5 if index == 1 else 0.5
            assert abs(weight - exact) <= limit, (fraction, index, weight, exact)


# Wrap, lines and entries

def test_wrap_values():
    assert [txf.wrap(txf.WRAP_REPEAT, t, 5) for t in (-1, 0, 4, 5, 6)] == [4, 0, 4, 0, 1]
    assert [txf.wrap(txf.WRAP_MIRROR, t, 49) for t in (-1, 0, 48, 49, 50, 97, 98, 99)] == [0, 0, 48, 48, 47, 0, 0, 1]
    assert [txf.wrap(txf.WRAP_CLAMP, t, 20) for t in (-3, 0, 19, 22)] == [0, 0, 19, 19]
    assert [txf.wrap(3, t, 20) for t in (-3, 0, 19, 22)] == [0, 0, 19, 19]
    assert [txf.wrap(txf.WRAP_MIRROR, t, 16384) for t in (32766, 32767, 32768, 32769)] == [1, 0, 0, 1]


# Lines, banks and slots table: mode, size, base, lines by tap, entries by tap
TABLE = (
    (txf.WRAP_REPEAT, 50, 47, [11, 12, 12, 0], [0, 1, 1, 2]),
    (txf.WRAP_REPEAT, 5, 3, [0, 1, 0, 0], [0, 1, 0, 0]),
    (txf.WRAP_MIRROR, 49, 47, [11, 12, 12, 11], [0, 1, 1, 0]),
    (txf.WRAP_CLAMP, 20, -2, [0, 0, 0, 0], [0, 0, 0, 0]),
)


@pytest.mark.parametrize("mode, size, base, lines, entries", TABLE)
def test_table_entries_from_lines(mode, size, base, lines, entries):
    assert txf.grid_entries(lines) == entries


@pytest.mark.parametrize("mode, size, base, lines, entries", TABLE)
def test_table_lines_from_base(mode, size, base, lines, entries):
    axis = txf.plan_axis(base, size, mode, 0, 0)
    assert axis.lines == lines
    assert axis.entries == entries


def test_entries_of_a_seam_footprint():
    # Taps 47, 48, 49 and 0 of width 50 (base 47)
    axis = txf.plan_axis(47, 50, txf.WRAP_REPEAT, 0, 0)
    assert axis.coords == [47, 48, 49, 0]
    assert axis.lines == [11, 12, 12, 0]
    assert axis.entries == [0, 1, 1, 2]
    assert axis.subpass == [0, 0, 0, 1]


def axis_cases(modes, sizes):
    for mode in modes:
        for size in sizes:
            for base in txf.base_range(mode, size):
                yield mode, size, base, txf.plan_axis(base, size, mode, 0, 0)


def test_deferred_taps_never_conflict():
    checked = 0
    for mode, size, base, axis in axis_cases((txf.WRAP_REPEAT,), range(1, 81)):
        deferred = [i for i in range(4) if axis.subpass[i] == 1]
        lanes = [axis.lanes[i] for i in deferred]
        assert len(set(lanes)) == len(lanes), (size, base, axis.coords)
        for subpass in (0, 1):
            served = [i for i in range(4) if axis.subpass[i] == subpass]
            for i in served:
                for j in served:
                    if axis.lanes[i] == axis.lanes[j]:
                        assert axis.lines[i] == axis.lines[j], (size, base, axis.coords)
        checked += 1
    assert checked == sum(range(1, 81))


def test_only_repeat_defers():
    for mode, size, base, axis in axis_cases((txf.WRAP_MIRROR, txf.WRAP_CLAMP, 3), range(1, 81)):
        assert axis.passes == 1, (mode, size, base)
    repeat_splits = [(size, base) for _, size, base, axis in axis_cases((txf.WRAP_REPEAT,), range(1, 81)) if axis.passes == 2]
    assert repeat_splits
    assert all(size % 4 != 0 for size, _ in repeat_splits)


def test_at_most_three_lines_per_axis():
    for mode, size, base, axis in axis_cases(range(4), range(1, 81)):
        assert len(set(axis.lines)) <= 3, (mode, size, base, axis.lines)
        assert max(axis.entries) == len(set(axis.lines)) - 1


# Passes

def test_pass_commands_of_a_split_x_seam():
    # Size 5, base 3: taps 3, 4, 0, 1 in banks 3, 0, 0, 1, tap 2 deferred
    memory = {}
    level = make_level(noise(1), 3, 0, 5, 8, frac_x=64, frac_y=0, memory=memory, first_slot=20)
    assert level.slots == list(range(20, 29))
    passes = txf.level_passes(level, 1, 77)
    assert [(p.y_subpass, p.x_subpass, p.carry, p.last) for p in passes] == [(0, 0, False, False), (0, 1, True, True)]
    first, second = passes
    assert first.tap_bank == [3, 0, 0, 1]
    assert first.weight == [-72, 888, 0, -24]
    assert second.weight == [0, 0, 232, 0]

    # Catmull-Rom f = 0 puts 1024 on tap 1 (y = 1, slice 1)
    assert [command.weight for command in first.slices] == [0, 1024, 0, 0]
    assert [command.read for command in first.slices] == [0b1011] * 4
    assert first.slices[1].addr == [21, 20, 0, 20]
    assert second.slices[1].read == 0b0001
    assert second.slices[1].addr == [20, 0, 0, 0]
    assert first.slices[0].read == 0b1011
    assert first.slices[0].weight == 0

    ports = first.cmd_ports(1)
    assert ports["cmd_read"] == 0b1011
    assert ports["cmd_addr"] == (20 << 24) | (20 << 8) | 21
    assert ports["cmd_tap_bank"] == 0b01000011
    assert ports["cmd_weight"] == ((0xFE8 << 36) | (0 << 24) | (888 << 12) | 0xFB8)
    assert ports["cmd_carry"] == 0
    assert second.cmd_ports(1)["cmd_carry"] == 1
    assert first.pass_ports() == {"pass_weight": 1024 << 12, "pass_level": 1, "pass_last": 0, "pass_blend": 77}


def test_pass_order_of_a_four_pass_level():
    memory = {}
    level = make_level(noise(2), 4, 4, 5, 5, 64, 64, memory=memory)
    passes = txf.level_passes(level)
    assert [(p.y_subpass, p.x_subpass) for p in passes] == [(0, 0), (0, 1), (1, 0), (1, 1)]
    assert [p.carry for p in passes] == [False, True, False, True]
    assert [p.last for p in passes] == [False, False, False, True]
    assert [p.number for p in passes] == [0, 1, 2, 3]


def test_clamped_row_weights_add():
    memory = {}
    level = make_level(noise(3), -1, -1, 20, 20, 0, 64, wrap_x=txf.WRAP_CLAMP, wrap_y=txf.WRAP_CLAMP, memory=memory)
    (only,) = txf.level_passes(level)
    weights = txf.WEIGHTS[0][64]
    assert [command.weight for command in only.slices] == [weights[0] + weights[1], weights[2], weights[3], 0]
    assert [command.read for command in only.slices] == [0b0111, 0b0111, 0b0111, 0]


def test_every_tap_pair_served_once():
    rng = random.Random(7)
    for _ in range(2000):
        size_x = rng.randrange(1, 40)
        size_y = rng.randrange(1, 40)
        wrap_x = rng.randrange(4)
        wrap_y = rng.randrange(4)
        level = txf.Level(
            gen_cases.random_base(rng, wrap_x, size_x), gen_cases.random_base(rng, wrap_y, size_y),
            size_x, size_y, rng.randrange(256), rng.randrange(256), list(range(9)), wrap_x, wrap_y,
        )
        x = level.axis_x()
        y = level.axis_y()
        passes = txf.level_passes(level)
        assert len(passes) == x.passes * y.passes
        pairs = [
            (i, j) for command in passes for i in range(4) for j in range(4)
            if x.subpass[i] == command.x_subpass and y.subpass[j] == command.y_subpass
        ]
        assert sorted(pairs) == [(i, j) for i in range(4) for j in range(4)]


# Texels and result

def test_texel_unpack():
    assert txf.unpack_texel(0xFF80_4000, txf.FORMAT_RGBA8) == [0, 0x101, 0x202, 1023]
    assert txf.unpack_texel(WHITE, txf.FORMAT_RGBA8) == [1023] * 4
    word = (2 << 30) | (1023 << 20) | (512 << 10) | 1
    assert txf.unpack_texel(word, txf.FORMAT_RGB10A2) == [1, 512, 1023, 682]
    assert txf.unpack_texel(1 << 30, txf.FORMAT_RGB10A2)[3] == 341
    assert txf.unpack_texel(WHITE, txf.FORMAT_RGB10A2) == [1023] * 4


def test_row_sum_residual():
    assert txf.row_sum(-1, 0) == (-1, 15)
    assert txf.row_sum(33, 15) == (3, 0)
    slice_model = txf.Slice()
    command = txf.Pass(0, 0, 0, 0, False, False, txf.FORMAT_RGB10A2, 0, [0, 1, 2, 3], [-24, 0, 0, 0], [])
    first = slice_model.run(command, [5, 5, 5, 5])
    assert first.products == [-120, 0, 0, 0]
    assert first.rsum == [-8, 0, 0, 0]
    assert first.residual_out == [8, 0, 0, 0]
    command.carry = True
    command.weight = [0, 3, 0, 0]
    second = slice_model.run(command, [5, 5, 5, 5])
    assert second.residual_in == [8, 0, 0, 0]
    assert second.rsum == [1, 0, 0, 0]
    assert second.residual_out == [7, 0, 0, 0]


def test_result_rounding_and_replication():
    assert txf.quantize(-1) == 0
    assert txf.quantize((1 << 17) - 1) == 0
    assert txf.quantize(1 << 17) == 1
    assert txf.quantize(1 << 40) == 65472
    assert [txf.replicate(q) for q in (0, 1023, 1024, 65472)] == [0, 1023, 1025, 65535]
    assert txf.blend(100, 300, 128) == 256 * 100 + 200 * 128


# Request port

def test_request_packing():
    level0 = txf.Level(-2, 32767, 16384, 1, 255, 1, list(range(1, 10)), 1, 2, 1, 0)
    level1 = txf.Level(5, -32768, 7, 50, 0, 128, [255] * 9, 3, 0, 0, 1)
    request = txf.Request((level0, level1), 200)
    word = txf.pack_request(request)
    assert word >> 316 == 0
    assert word >> 300 == 0xFFFE
    assert (word >> 284) & 0xFFFF == 32767
    assert (word >> 270) & 0x3FFF == 16383
    assert (word >> 256) & 0x3FFF == 0
    assert (word >> 248) & 0xFF == 255
    assert (word >> 240) & 0xFF == 1
    assert (word >> 168) & 0xFF == 1
    assert (word >> 232) & 0xFF == 9
    assert (word >> 166) & 3 == 1
    assert (word >> 164) & 3 == 2
    assert (word >> 163) & 1 == 1
    assert (word >> 162) & 1 == 0
    assert (word >> 146) & 0xFFFF == 5
    assert word & 1 << 8
    assert word & 0xFF == 200
    assert txf.unpack_request(word) == request


# Whole filter

def test_white_seam_split_matches_unsplit():
    # Width 50: base 46 reads taps 46 to 49 in one pass, base 47 reads 47, 48, 49 and 0 in two
    white = lambda x, y: WHITE  # noqa: E731
    seen = set()
    for kernel in KERNELS:
        for texel_format in FORMATS:
            for base_x in (46, 47):
                for base_y in (46, 47):
                    memory = {}
                    level = make_level(white, base_x, base_y, 50, 50, 64, 64, 0, 0, kernel, texel_format, memory)
                    for blend_weight in (0, 128, 255):
                        trace = txf.trace_request(txf.Request((level, level), blend_weight), memory)
                        assert trace.result == [0xFFFF] * 4, (kernel, texel_format, base_x, base_y)
                        assert trace.res_data == (1 << 64) - 1
                    seen.add(trace.pass_counts()[0])
    assert seen == {1, 2, 4}


def random_level(rng, memory, first_slot, texel):
    size_x = rng.choice((1, 2, 3, 4, 5, 6, 9, 10, 13, 50, 16384, rng.randrange(1, 70)))
    size_y = rng.choice((1, 2, 3, 4, 5, 6, 9, 10, 13, 50, 16384, rng.randrange(1, 70)))
    wrap_x = rng.randrange(4)
    wrap_y = rng.randrange(4)
    return make_level(
        texel,
        gen_cases.random_base(rng, wrap_x, size_x), gen_cases.random_base(rng, wrap_y, size_y),
        size_x, size_y, rng.randrange(256), rng.randrange(256), wrap_x, wrap_y,
        rng.randrange(2), rng.randrange(2), memory, first_slot,
    )


def test_passes_match_direct_sum():
    rng = random.Random(11)
    split = 0
    for index in range(1500):
        texel = noise(index)
        memory = {}
        levels = (random_level(rng, memory, 0, texel), random_level(rng, memory, 9, texel))
        trace = txf.trace_request(txf.Request(levels, rng.randrange(256)), memory)
        for level, value in zip(levels, trace.level_values):
            assert value == direct_level_value(level, texel)
        split += max(trace.pass_counts()) > 1
    assert split > 50


def seam_request(memory, texel, size, kernel, frac, texel_format=0):
    seam = [base for base in range(size) if txf.plan_axis(base, size, 0, 0, 0).passes == 2]
    level = make_level(texel, seam[0], seam[-1], size, size, frac, frac, 0, 0, kernel, texel_format, memory)
    return txf.Request((level, level), 0)


def check_ranges(trace):
    for record in trace.passes:
        for command, result in zip(record.command.slices, record.slices):
            if command.weight != 0:
                for value in result.rsum:
                    assert txf.fits_signed(value, txf.RSUM_BITS), value
    for values in trace.level_values:
        for value in values:
            assert txf.fits_signed(value, txf.LEVEL_VALUE_BITS), value


def extreme_texture(pattern_x, pattern_y):
    """Texel at (x, y) is all ones where both signs agree, else zero, on a 4 x 4 repeat."""
    return lambda x, y: WHITE if (pattern_x[x % 4] == pattern_y[y % 4]) else 0


def test_row_sum_and_level_value_ranges():
    # Extremes: texels 1023 where the product is positive, 0 elsewhere, over every fraction
    largest_rsum = 0
    largest_level = 0
    for kernel in KERNELS:
        for frac_x in range(256):
            for frac_y in sorted(set(range(0, 256, 8)) | {127, 128, 129, 255}):
                wx = txf.WEIGHTS[kernel][frac_x]
                wy = txf.WEIGHTS[kernel][frac_y]
                for sign in (1, -1):
                    pattern_x = [weight * sign > 0 for weight in wx]
                    pattern_y = [weight > 0 for weight in wy]
                    texel = extreme_texture(pattern_x, pattern_y)
                    memory = {}
                    level = make_level(texel, 0, 0, 4, 4, frac_x, frac_y, 0, 0, kernel, 1, memory)
                    trace = txf.trace_request(txf.Request((level, level), 0), memory)
                    check_ranges(trace)
                    largest_rsum = max(largest_rsum, max(abs(v) for r in trace.passes[0].slices for v in r.rsum))
                    largest_level = max(largest_level, max(abs(v) for v in trace.level_values[0]))
    assert largest_rsum > 1 << 16
    assert largest_level > 1 << 26

    # Random textures and footprints, seams included
    rng = random.Random(13)
    for index in range(600):
        texel = rng.choice((noise(index), lambda x, y: WHITE, lambda x, y: 0, extreme_texture(
            [rng.random() < 0.5 for _ in range(4)], [rng.random() < 0.5 for _ in range(4)])))
        memory = {}
        if index % 3 == 0:
            request = seam_request(memory, texel, rng.choice((5, 6, 9, 10, 13, 50)), rng.randrange(2), rng.randrange(256), rng.randrange(2))
        else:
            request = txf.Request((random_level(rng, memory, 0, texel), random_level(rng, memory, 9, texel)), rng.randrange(256))
        check_ranges(txf.trace_request(request, memory))


def test_result_covers_both_ends():
    memory = {}
    black = make_level(lambda x, y: 0, 3, 3, 8, 8, 100, 200, memory=memory, first_slot=0)
    white = make_level(lambda x, y: WHITE, 3, 3, 8, 8, 100, 200, memory=memory, first_slot=100)
    for texel_format in FORMATS:
        black.format = white.format = texel_format
        assert txf.filter_request(txf.Request((black, white), 0), memory) == 0
        assert txf.filter_request(txf.Request((white, black), 0), memory) == (1 << 64) - 1
        assert txf.filter_request(txf.Request((black, white), 128), memory) == 0x7FFF_7FFF_7FFF_7FFF


def test_unfilled_read_is_an_error():
    memory = {}
    level = make_level(noise(5), 4, 4, 16, 16, memory=memory)
    del memory[(3, 3, 0)]
    with pytest.raises(KeyError):
        txf.filter_request(txf.Request((level, level), 0), memory)


# Generated cases

def read_scenario(name):
    with open(os.path.join(CASES, f"{name}.ops")) as handle:
        records = [int(line, 16) for line in handle.read().split()]
    with open(os.path.join(CASES, f"{name}.exp")) as handle:
        expected = [int(line, 16) for line in handle.read().split()]
    with open(os.path.join(CASES, f"{name}.pass")) as handle:
        passes = [(int(line[0], 16), int(line[1], 16)) for line in handle.read().split()]
    return records, expected, passes


def test_cases_are_current(tmp_path):
    for name in gen_cases.SCENARIOS:
        gen_cases.BUILDERS[name]().write(str(tmp_path))
    names = sorted(os.listdir(tmp_path))
    assert len(names) == 3 * len(gen_cases.SCENARIOS)
    for name in names:
        assert filecmp.cmp(tmp_path / name, os.path.join(CASES, name), shallow=False), name


@pytest.mark.parametrize("name", gen_cases.SCENARIOS)
def test_case_stream_is_legal_and_matches_model(name):
    records, expected, passes = read_scenario(name)
    for suffix in ("ops", "exp", "pass"):
        assert os.path.getsize(os.path.join(CASES, f"{name}.{suffix}")) < 1 << 20
    assert len(records) <= gen_cases.MAX_RECORDS
    assert records[-1] == 0
    assert all(record >> 332 != 0 for record in records[:-1])
    assert all(len(line) == 84 for line in open(os.path.join(CASES, f"{name}.ops")).read().split())

    memory = {}
    named = set()
    results = []
    for record in records[:-1]:
        op, fields = gen_cases.parse_record(record)
        if op == gen_cases.OP_FILL:
            slot, row, data = fields
            assert record >> 144 & ((1 << 188) - 1) == 0 and record >> 130 & 0x3F == 0
            assert slot not in named, f"slot {slot} refilled while in use"
            txf.fill_beat(memory, slot, row, data)
        elif op == gen_cases.OP_REQUEST:
            assert record >> 316 & 0xFFFF == 0
            for level in fields.levels:
                assert level.base_x in txf.base_range(level.wrap_x, level.size_x)
                assert level.base_y in txf.base_range(level.wrap_y, level.size_y)
            trace = txf.trace_request(fields, memory)
            results.append((trace.res_data, tuple(trace.pass_counts())))
            named |= {slot for level in fields.levels for slot in level.slots}
        else:
            assert op == gen_cases.OP_FENCE
            named.clear()
    assert [value for value, _ in results] == expected
    assert [counts for _, counts in results] == passes


def scenario_requests(name):
    records, _, _ = read_scenario(name)
    return [fields for op, fields in map(gen_cases.parse_record, records) if op == gen_cases.OP_REQUEST]


def test_workload_scenario():
    records, _, passes = read_scenario("workload")
    ops = [record >> 332 for record in records]
    first_request = ops.index(gen_cases.OP_REQUEST)
    assert gen_cases.OP_FILL not in ops[first_request:]
    assert gen_cases.OP_FENCE not in ops
    assert len(passes) >= 1100
    assert set(passes) == {(1, 1)}


def test_conflicts_scenario():
    requests = scenario_requests("conflicts")
    seen = set()
    for request in requests:
        for level in request.levels:
            x = level.axis_x()
            y = level.axis_y()
            seen.add((level.size_x, "x", x.passes, y.passes, level.wrap_x))
            seen.add((level.size_y, "y", x.passes, y.passes, level.wrap_y))
            seen.add((level.size_x, level.wrap_x))
            seen.add((level.size_y, level.wrap_y))
    for size in (5, 6, 9, 10, 13, 50):
        assert (size, "x", 2, 1, 0) in seen, size
        assert (size, "y", 1, 2, 0) in seen, size
        assert (size, "x", 2, 2, 0) in seen, size
        for mode in range(4):
            assert (size, mode) in seen, (size, mode)


def test_fills_scenario():
    records, _, _ = read_scenario("fills")
    ops = [record >> 332 for record in records]

    # Fills between requests with no fence
    interleaved = sum(
        1 for index in range(1, len(ops) - 1)
        if ops[index] == gen_cases.OP_FILL and ops[index - 1] == gen_cases.OP_REQUEST
        and gen_cases.OP_REQUEST in ops[index + 1:index + 4]
    )
    assert interleaved >= 20

    # A refill of a slot named by the request just before the fence
    behind = 0
    for index in range(1, len(ops) - 1):
        if ops[index] == gen_cases.OP_FENCE and ops[index - 1] == gen_cases.OP_REQUEST and ops[index + 1] == gen_cases.OP_FILL:
            _, request = gen_cases.parse_record(records[index - 1])
            slot = gen_cases.parse_record(records[index + 1])[1][0]
            behind += slot in {s for level in request.levels for s in level.slots}
    assert behind >= 20


def test_modes_scenario():
    requests = scenario_requests("modes")
    levels = [level for request in requests for level in request.levels]
    assert {level.wrap_x for level in levels} == {0, 1, 2, 3}
    assert {level.wrap_y for level in levels} == {0, 1, 2, 3}
    assert {level.kernel for level in levels} == {0, 1}
    assert {level.format for level in levels} == {0, 1}
    for size in (1, 2, 3, 4, 5, 16384):
        for mode in range(4):
            bases = txf.base_range(mode, size)
            ends = {bases.start, bases.stop - 1}
            assert ends <= {level.base_x for level in levels if level.size_x == size and level.wrap_x == mode}, (size, mode)
            assert ends <= {level.base_y for level in levels if level.size_y == size and level.wrap_y == mode}, (size, mode)
    for fraction in (0, 1, 127, 128, 255):
        assert any(level.frac_x == fraction for level in levels)
        assert any(level.frac_y == fraction for level in levels)
    assert {0, 1, 128, 255} <= {request.blend for request in requests}
    examples = {(level.kernel, level.frac_x) for level in levels}
    assert (txf.KERNEL_CATMULL_ROM, 64) in examples and (txf.KERNEL_BSPLINE, 0) in examples
    white_seam = [
        request for request in requests
        if request.levels[0].size_x == 50 and request.levels[0].format == txf.FORMAT_RGB10A2
        and request.levels[0].axis_x().passes == 2 and request.levels[0].frac_x == 64
    ]
    assert white_seam


def test_random_scenario():
    requests = scenario_requests("random")
    records, _, passes = read_scenario("random")
    assert len(requests) >= 300
    assert {counts for counts in passes} >= {(1, 1), (2, 1), (1, 2)}
    assert any(record >> 332 == gen_cases.OP_FENCE for record in records)
    levels = [level for request in requests for level in request.levels]
    assert {level.wrap_x for level in levels} == {0, 1, 2, 3}
    assert {level.kernel for level in levels} == {0, 1}
    assert {level.format for level in levels} == {0, 1}
