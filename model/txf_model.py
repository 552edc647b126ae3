"""Bit-exact reference model of the Lucuma-TXF cubic texture filter."""

from dataclasses import dataclass, field

# Sizes
TAPS = 4
SLICES = 4
BANKS = 4
CHANNELS = 4
GRID = 9
LEVELS = 2

# Field codes
WRAP_REPEAT = 0
WRAP_MIRROR = 1
WRAP_CLAMP = 2
KERNEL_CATMULL_ROM = 0
KERNEL_BSPLINE = 1
FORMAT_RGBA8 = 0
FORMAT_RGB10A2 = 1

# Widths
COORD_BITS = 16
SIZE_BITS = 14
FRACTION_BITS = 8
SLOT_BITS = 8
WEIGHT_BITS = 12
RSUM_BITS = 18
RESIDUAL_BITS = 4
LEVEL_VALUE_BITS = 30
RESULT_BITS = 16
BLEND_BITS = 8
TEXEL_BITS = 32
REQUEST_BITS = 316

MAX_SIZE = 1 << SIZE_BITS
RESULT_CLAMP = 65472


# Bit fields

def to_unsigned(value, width):
    if not -(1 << (width - 1)) <= value < (1 << width):
        raise ValueError(f"{value} does not fit {width} bits")
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def pack(values, width):
    """Element k of values in bits [width*k + width-1 : width*k]."""
    word = 0
    for index, value in enumerate(values):
        word |= to_unsigned(value, width) << (width * index)
    return word


def unpack(word, width, count, signed=False):
    values = [(word >> (width * index)) & ((1 << width) - 1) for index in range(count)]
    if signed:
        values = [to_signed(value, width) for value in values]
    return values


# Weights

def rnd(numerator, denominator):
    return (numerator + denominator // 2) // denominator


def kernel_weights(kernel, fraction):
    s = fraction
    u = 256 - s
    if kernel == KERNEL_CATMULL_ROM:
        denominator = 1 << 15
        w0 = rnd(-s * u * u, denominator)
        w2 = rnd(s * (65536 + 1024 * s - 3 * s * s), denominator)
        w3 = rnd(-s * s * u, denominator)
    else:
        denominator = 3 << 15
        w0 = rnd(u ** 3, denominator)
        w2 = rnd(-3 * s ** 3 + 768 * s * s + 196608 * s + (1 << 24), denominator)
        w3 = rnd(s ** 3, denominator)
    w1 = 1024 - w0 - w2 - w3
    return (w0, w1, w2, w3)


WEIGHTS = {
    kernel: tuple(kernel_weights(kernel, fraction) for fraction in range(256))
    for kernel in (KERNEL_CATMULL_ROM, KERNEL_BSPLINE)
}


# Tap wrap

def wrap(mode, t, size):
    if mode == WRAP_REPEAT:
        return t % size
    if mode == WRAP_MIRROR:
        m = t % (2 * size)
        return m if m < size else 2 * size - 1 - m
    return min(max(t, 0), size - 1)


def base_range(mode, size):
    """Bases for which the pixel is specified, as a range object."""
    if mode == WRAP_REPEAT:
        return range(0, size)
    if mode == WRAP_MIRROR:
        return range(0, 2 * size)
    return range(-2, size + 1)


# Lines, entries and sub-passes

def grid_entries(lines):
    entries = []
    for index, line in enumerate(lines):
        earlier = [entries[j] for j in range(index) if lines[j] == line]
        entries.append(earlier[0] if earlier else max(entries, default=-1) + 1)
    return entries


def subpasses(lines, lanes):
    """Sub-pass of each tap: 1 for a deferred tap, else 0."""
    return [
        int(any(lanes[j] == lanes[i] and lines[j] != lines[i] for j in range(i)))
        for i in range(len(lines))
    ]


@dataclass
class Axis:
    """One axis of one level: taps in order 0 to 3."""
    taps: list
    coords: list
    lines: list
    lanes: list       # bank (x) or slice (y) of each tap
    entries: list
    subpass: list
    weights: tuple

    @property
    def passes(self):
        return 1 + max(self.subpass)

    @property
    def line_of_entry(self):
        return {entry: line for entry, line in zip(self.entries, self.lines)}


def plan_axis(base, size, mode, kernel, fraction):
    taps = [base + i for i in range(TAPS)]
    coords = [wrap(mode, t, size) for t in taps]
    lines = [coord >> 2 for coord in coords]
    lanes = [coord & 3 for coord in coords]
    return Axis(
        taps=taps,
        coords=coords,
        lines=lines,
        lanes=lanes,
        entries=grid_entries(lines),
        subpass=subpasses(lines, lanes),
        weights=WEIGHTS[kernel][fraction],
    )


# Request

@dataclass
class Level:
    base_x: int
    base_y: int
    size_x: int          # texels, 1 to 16,384 (the port carries the size less one)
    size_y: int
    frac_x: int
    frac_y: int
    slots: list          # slot of grid entry 3 e_y + e_x, entry g in req_slots bits [8g+7:8g]
    wrap_x: int = WRAP_REPEAT
    wrap_y: int = WRAP_REPEAT
    kernel: int = KERNEL_CATMULL_ROM
    format: int = FORMAT_RGBA8

    def axis_x(self):
        return plan_axis(self.base_x, self.size_x, self.wrap_x, self.kernel, self.frac_x)

    def axis_y(self):
        return plan_axis(self.base_y, self.size_y, self.wrap_y, self.kernel, self.frac_y)


@dataclass
class Request:
    levels: tuple
    blend: int


# Fields of one level in port order, first most significant
LEVEL_FIELDS = (
    ("base_x", COORD_BITS),
    ("base_y", COORD_BITS),
    ("size_x", SIZE_BITS),
    ("size_y", SIZE_BITS),
    ("frac_x", FRACTION_BITS),
    ("frac_y", FRACTION_BITS),
    ("slots", GRID * SLOT_BITS),
    ("wrap_x", 2),
    ("wrap_y", 2),
    ("kernel", 1),
    ("format", 1),
)


def level_field_values(level):
    return {
        "base_x": to_unsigned(level.base_x, COORD_BITS),
        "base_y": to_unsigned(level.base_y, COORD_BITS),
        "size_x": level.size_x - 1,
        "size_y": level.size_y - 1,
        "frac_x": level.frac_x,
        "frac_y": level.frac_y,
        "slots": pack(level.slots, SLOT_BITS),
        "wrap_x": level.wrap_x,
        "wrap_y": level.wrap_y,
        "kernel": level.kernel,
        "format": level.format,
    }


def pack_request(request):
    word = 0
    for level in request.levels:
        values = level_field_values(level)
        for name, width in LEVEL_FIELDS:
            if not 0 <= values[name] < (1 << width):
                raise ValueError(f"req_{name} = {values[name]} does not fit {width} bits")
            word = (word << width) | values[name]
    if not 0 <= request.blend < (1 << BLEND_BITS):
        raise ValueError(f"req_blend = {request.blend} does not fit {BLEND_BITS} bits")
    return (word << BLEND_BITS) | request.blend


def unpack_request(word):
    if not 0 <= word < (1 << REQUEST_BITS):
        raise ValueError("request wider than 316 bits")
    blend = word & ((1 << BLEND_BITS) - 1)
    position = REQUEST_BITS
    levels = []
    for _ in range(LEVELS):
        values = {}
        for name, width in LEVEL_FIELDS:
            position -= width
            values[name] = (word >> position) & ((1 << width) - 1)
        levels.append(Level(
            base_x=to_signed(values["base_x"], COORD_BITS),
            base_y=to_signed(values["base_y"], COORD_BITS),
            size_x=values["size_x"] + 1,
            size_y=values["size_y"] + 1,
            frac_x=values["frac_x"],
            frac_y=values["frac_y"],
            slots=unpack(values["slots"], SLOT_BITS, GRID),
            wrap_x=values["wrap_x"],
            wrap_y=values["wrap_y"],
            kernel=values["kernel"],
            format=values["format"],
        ))
    return Request(levels=tuple(levels), blend=blend)


# Passes

@dataclass
class SliceCommand:
    read: int            # cmd_read, bit b for bank b
    addr: list           # cmd_addr of each bank, 0 where the bank is not read
    weight: int          # pass_weight of this slice
    row: object = None   # wrapped y of the row read, None when the slice has no row in this pass


@dataclass
class Pass:
    level: int
    number: int          # 0 to 3 within the level, in issue order
    y_subpass: int
    x_subpass: int
    last: bool
    carry: bool
    format: int
    blend: int
    tap_bank: list       # cmd_tap_bank of each tap
    weight: list         # cmd_weight of each tap, 0 for taps not served
    slices: list         # SliceCommand of each slice

    def cmd_ports(self, slice_index):
        """What the top drives on u_sliceN's cmd_ port for this pass."""
        command = self.slices[slice_index]
        return {
            "cmd_valid": 1,
            "cmd_read": command.read,
            "cmd_addr": pack(command.addr, SLOT_BITS),
            "cmd_tap_bank": pack(self.tap_bank, 2),
            "cmd_weight": pack(self.weight, WEIGHT_BITS),
            "cmd_format": self.format,
            "cmd_carry": int(self.carry),
        }

    def pass_ports(self):
        """What the top drives on the combine's pass_ port for this pass."""
        return {
            "pass_weight": pack([command.weight for command in self.slices], WEIGHT_BITS),
            "pass_level": self.level,
            "pass_last": int(self.last),
            "pass_blend": self.blend,
        }


def slice_command(level, x, y, x_subpass, y_subpass, slice_index):
    rows = [j for j in range(TAPS) if y.subpass[j] == y_subpass and y.lanes[j] == slice_index]
    if not rows:
        return SliceCommand(read=0, addr=[0] * BANKS, weight=0)

    # Two taps of one row share a line, so one entry
    entry_y = y.entries[rows[0]]
    read = 0
    addr = [0] * BANKS
    for i in range(TAPS):
        if x.subpass[i] != x_subpass:
            continue
        bank = x.lanes[i]
        slot = level.slots[3 * entry_y + x.entries[i]]
        if read >> bank & 1 and addr[bank] != slot:
            raise AssertionError(f"bank {bank} of slice {slice_index} read at two slots in one pass")
        read |= 1 << bank
        addr[bank] = slot

    return SliceCommand(
        read=read,
        addr=addr,
        weight=sum(y.weights[j] for j in rows),
        row=y.coords[rows[0]],
    )


def level_passes(level, level_index=0, blend=0):
    x = level.axis_x()
    y = level.axis_y()
    passes = []
    for y_subpass in range(y.passes):
        for x_subpass in range(x.passes):
            passes.append(Pass(
                level=level_index,
                number=len(passes),
                y_subpass=y_subpass,
                x_subpass=x_subpass,
                last=False,
                carry=x_subpass == 1,
                format=level.format,
                blend=blend,
                tap_bank=list(x.lanes),
                weight=[x.weights[i] if x.subpass[i] == x_subpass else 0 for i in range(TAPS)],
                slices=[slice_command(level, x, y, x_subpass, y_subpass, s) for s in range(SLICES)],
            ))
    passes[-1].last = True
    return passes


def request_passes(request):
    """Every pass of a request in issue order, level 0 first."""
    passes = []
    for index, level in enumerate(request.levels):
        passes += level_passes(level, index, request.blend)
    return passes


# Memory

def fill_beat(memory, slot, row, data):
    """Writes a 128-bit fill beat into a memory image keyed by (slice, bank, slot)."""
    for bank in range(BANKS):
        memory[(row, bank, slot)] = (data >> (TEXEL_BITS * bank)) & 0xFFFFFFFF


def read_banks(memory, slice_index, command):
    """Words read by the slice's banks in one pass, None for banks not read."""
    words = []
    for bank in range(BANKS):
        if not command.read >> bank & 1:
            words.append(None)
            continue
        key = (slice_index, bank, command.addr[bank])
        if key not in memory:
            raise KeyError(f"slice {slice_index} bank {bank} slot {command.addr[bank]} was never filled")
        words.append(memory[key])
    return words


# Texels

def unpack_texel(word, texel_format):
    if texel_format == FORMAT_RGBA8:
        channels = [(word >> (8 * c)) & 0xFF for c in range(CHANNELS)]
        return [(value << 2) | (value >> 6) for value in channels]
    alpha = (word >> 30) & 3
    return [word & 1023, (word >> 10) & 1023, (word >> 20) & 1023, alpha * 0b0101010101]


# Row sums

def row_sum(products, residual_in):
    total = products + residual_in
    return total >> 4, total & 15


@dataclass
class SliceResult:
    words: list          # bank words read, None where not read
    codes: list          # codes[i][c] of the texel at tap i, None when its bank was not read
    products: list       # P of each channel
    residual_in: list
    rsum: list           # row sum of each channel, 18-bit signed
    residual_out: list

    def rsum_data(self):
        return pack(self.rsum, RSUM_BITS)


class Slice:
    """A slice's arithmetic and its residual register, which lasts across passes and fills.

    A tap with a nonzero weight on a bank that was not read (a slice with no row in the pass)
    sees whatever the bank last held, so its row sum and residual are unknown here (None).
    They meet a pass_weight of zero.
    """

    def __init__(self):
        self.residual = [0] * CHANNELS

    def run(self, command, words):
        codes = [
            None if words[bank] is None else unpack_texel(words[bank], command.format)
            for bank in command.tap_bank
        ]
        known = all(codes[i] is not None for i in range(TAPS) if command.weight[i] != 0)

        products = []
        residual_in = []
        rsum = []
        residual_out = []
        for c in range(CHANNELS):
            carried = self.residual[c] if command.carry else 0
            if known and carried is not None:
                total = sum(command.weight[i] * codes[i][c] for i in range(TAPS) if command.weight[i] != 0)
                value, residual = row_sum(total, carried)
            else:
                total = value = residual = None
            products.append(total)
            residual_in.append(carried)
            rsum.append(value)
            residual_out.append(residual)

        self.residual = residual_out
        return SliceResult(words, codes, products, residual_in, rsum, residual_out)


# Combine

def vertical_sum(rsums, pass_weights):
    """Sum over slices of row sum times pass_weight for each channel, units of 2^-16 code."""
    sums = []
    for c in range(CHANNELS):
        total = 0
        for rsum, weight in zip(rsums, pass_weights):
            if weight != 0:
                total += rsum[c] * weight
        sums.append(total)
    return sums


def blend(value0, value1, weight):
    return 256 * value0 + (value1 - value0) * weight


def quantize(blended):
    q = (blended + (1 << 17)) >> 18
    return min(max(q, 0), RESULT_CLAMP)


def replicate(q):
    return q + (q >> 10)


# Whole request

@dataclass
class PassTrace:
    command: Pass
    slices: list         # SliceResult of each slice
    vertical: list       # this pass's vertical sum of each channel


@dataclass
class RequestTrace:
    request: Request
    passes: list = field(default_factory=list)
    level_values: list = field(default_factory=list)   # V of each level and channel
    blended: list = field(default_factory=list)
    quantized: list = field(default_factory=list)
    result: list = field(default_factory=list)

    @property
    def res_data(self):
        return pack(self.result, RESULT_BITS)

    def pass_counts(self):
        return [sum(1 for p in self.passes if p.command.level == index) for index in range(LEVELS)]


def trace_request(request, memory, slices=None):
    """Filters one request stage by stage. Pass slices to keep residuals across requests."""
    if slices is None:
        slices = [Slice() for _ in range(SLICES)]
    trace = RequestTrace(request)
    level_values = [[0] * CHANNELS for _ in range(LEVELS)]

    for command in request_passes(request):
        results = [
            slices[s].run(command, read_banks(memory, s, command.slices[s]))
            for s in range(SLICES)
        ]
        vertical = vertical_sum(
            [result.rsum for result in results],
            [slice_command.weight for slice_command in command.slices],
        )
        for c in range(CHANNELS):
            level_values[command.level][c] += vertical[c]
        trace.passes.append(PassTrace(command, results, vertical))

    trace.level_values = level_values
    trace.blended = [blend(level_values[0][c], level_values[1][c], request.blend) for c in range(CHANNELS)]
    trace.quantized = [quantize(value) for value in trace.blended]
    trace.result = [replicate(q) for q in trace.quantized]
    return trace


def filter_request(request, memory):
    """res_data of one request, channel c in bits [16c+15:16c]."""
    return trace_request(request, memory).res_data


def describe(trace):
    """Readable listing of a trace, for debugging a mismatch."""
    lines = []
    for index, level in enumerate(trace.request.levels):
        x = level.axis_x()
        y = level.axis_y()
        lines.append(f"level {index}: x coords {x.coords} entries {x.entries} subpass {x.subpass} weights {x.weights}")
        lines.append(f"         y coords {y.coords} entries {y.entries} subpass {y.subpass} weights {y.weights}")
    for record in trace.passes:
        command = record.command
        lines.append(
            f"pass level {command.level} ({command.y_subpass},{command.x_subpass}) carry {int(command.carry)}"
            f" last {int(command.last)} tap_bank {command.tap_bank} weight {command.weight}"
        )
        for s, (slice_command, result) in enumerate(zip(command.slices, record.slices)):
            lines.append(
                f"  slice {s} row {slice_command.row} read {slice_command.read:04b} addr {slice_command.addr}"
                f" pass_weight {slice_command.weight} rsum {result.rsum} residual {result.residual_out}"
            )
        lines.append(f"  vertical {record.vertical}")
    lines.append(f"level values {trace.level_values}")
    lines.append(f"blended {trace.blended} quantized {trace.quantized}")
    lines.append(f"res_data {trace.res_data:016x}")
    return "\n".join(lines)
