import functools
import math
import os
import re
from pathlib import Path

import numpy as np


# PACKAGE CONSTANTS
PACKAGE = Path(__file__).resolve().parent.parent / 'rtl' / 'cc_pkg.sv'


def package_value(name, path=PACKAGE):
    match = re.search(r'localparam\s+int\s+%s\s*=\s*(\d+)\s*;' % name, Path(path).read_text())
    if match is None:
        raise ValueError('%s: no localparam int %s' % (path, name))
    return int(match.group(1))


def package_define(name, path=PACKAGE):
    match = re.search(r'`define\s+%s\s+(\d+)\s*$' % name, Path(path).read_text(), re.MULTILINE)
    if match is None:
        raise ValueError('%s: no `define %s' % (path, name))
    return int(match.group(1))


LATENCY = package_value('LATENCY')
CURVES = 6
ONE = 16384
CODE_MAX = 4095
NODE_MAX = 8191
INPUT_MAX = 32767
NODE_W = 13
NODE_BITS = 3 * NODE_W
LATTICE_POINTS = 17
LATTICE_WORD_W = 3 * NODE_BITS
LATTICE_WORD_MASK = (1 << LATTICE_WORD_W) - 1
BANK_WORDS = 256

# LEVELS
# color_corrector has 8 segments a curve and color_corrector_seg16 has 16. The package's default gives the count
# unless CC_SEGMENTS is set in the environment or set_segments() picks the other level.
ID_VARIANTS = {8: 0x00, 16: 0x10}
ID_REVISION = 0x03


def id_value(segments):
    if segments not in ID_VARIANTS:
        raise ValueError('no level has %r segments' % (segments,))
    return 0x4343_0000 | ID_VARIANTS[segments] << 8 | ID_REVISION


def set_segments(segments):
    """Make segments the count of new register sets, tables and fits."""
    global SEGMENTS, ID_VALUE
    ID_VALUE = id_value(segments)
    SEGMENTS = segments


PACKAGE_SEGMENTS = package_define('CC_SEGMENTS')
set_segments(int(os.environ.get('CC_SEGMENTS', PACKAGE_SEGMENTS)))


# ARITHMETIC HELPERS
def sat16(value):
    return min(max(value, -32768), 32767)


def clamp(value, low, high):
    return min(max(value, low), high)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# RING PACKETS
OP_REG_WRITE = 0
OP_REG_READ = 1
OP_LATTICE_WRITE = 2
OP_LATTICE_READ = 3
OP_COMMIT_AT_FRAME = 4
OP_COMMIT_AT_ONCE = 5

STATUS_ADDRESS_FAULT = 1 << 0
STATUS_WRITE_REFUSED = 1 << 1
STATUS_REFUSED = 1 << 2
STATUS_PACKET_FAULT = 1 << 3


def header(op, hop, length, addr, response=False):
    return (int(response) << 31) | ((op & 7) << 28) | ((hop & 15) << 24) | ((length & 255) << 16) | (addr & 0xFFFF)


def split_header(word):
    return {'response': bool(word >> 31 & 1), 'op': word >> 28 & 7, 'hop': word >> 24 & 15,
            'length': word >> 16 & 255, 'addr': word & 0xFFFF}


def lattice_payload(value):
    value &= LATTICE_WORD_MASK
    return [value >> (32 * k) & 0xFFFF_FFFF for k in range(4)]


def lattice_value(payload):
    value = sum((word & 0xFFFF_FFFF) << (32 * k) for k, word in enumerate(payload))
    return value & LATTICE_WORD_MASK


def lattice_address(klass, word_index, lane=0):
    return (lane & 1) << 12 | (klass & 7) << 8 | (word_index & 255)


# REGISTER MAP
ADDR_ID = 0x0000
ADDR_STATUS = 0x0001
ADDR_ERRORS = 0x0002
ADDR_CONFIG = 0x0003
ADDR_CONTROL = 0x0010
ADDR_NORM_BLACK = 0x0020
ADDR_NORM_GAIN = 0x0024
ADDR_LIFT = 0x0030
ADDR_GAIN = 0x0034
ADDR_MATRIX = 0x0040
ADDR_LUMA_LO = 0x0050
ADDR_LUMA_HI = 0x0051
ADDR_LUMA_SOFT = 0x0052
ADDR_SAT_LO = 0x0053
ADDR_SAT_HI = 0x0054
ADDR_SAT_SOFT = 0x0055
ADDR_HUE_COS = 0x0056
ADDR_HUE_SIN = 0x0057
ADDR_HUE_WIDTH = 0x0058
ADDR_HUE_SOFT = 0x0059
ADDR_WINDOW_ENABLE = 0x005A
ADDR_SEC_LIFT = 0x0060
ADDR_SEC_GAIN = 0x0064
ADDR_CLIP_LO = 0x0070
ADDR_CLIP_HI = 0x0071
ADDR_LATTICE_READ_DATA = 0x0080
ADDR_CURVES = 0x1000

CONTROL_RESET = 0xBF
CONTROL_BITS = ('norm_bypass', 'linearizer_bypass', 'lift_gain_bypass', 'matrix_bypass', 'gamma_bypass',
                'key_bypass', 'lattice_enable', 'clip_range_bypass')

ERROR_BITS = ('write_refused', 'lattice_refused', 'lattice_dropped', 'commit_aborted', 'bad_address',
              'bad_packet', 'commit_refused')

STATUS_BITS = ('commit_pending', 'core_ready', 'lattice_enabled', 'lattice_read_valid', 'lattice_busy',
               'defaults_pending')

# name, address, count, width, signed, reset value, access
FIELDS = (
    ('ID', ADDR_ID, 1, 32, False, None, 'ro'),
    ('STATUS', ADDR_STATUS, 1, 6, False, None, 'ro'),
    ('ERRORS', ADDR_ERRORS, 1, 7, False, 0, 'w1c'),
    ('CONFIG', ADDR_CONFIG, 1, 16, False, None, 'ro'),
    ('CONTROL', ADDR_CONTROL, 1, 8, False, CONTROL_RESET, 'rw'),
    ('NORM_BLACK', ADDR_NORM_BLACK, 3, 12, False, 0, 'rw'),
    ('NORM_GAIN', ADDR_NORM_GAIN, 3, 13, False, 4096, 'rw'),
    ('LIFT', ADDR_LIFT, 3, 16, True, 0, 'rw'),
    ('GAIN', ADDR_GAIN, 3, 14, False, 4096, 'rw'),
    ('MATRIX', ADDR_MATRIX, 9, 14, True, (4096, 0, 0, 0, 4096, 0, 0, 0, 4096), 'rw'),
    ('LUMA_LO', ADDR_LUMA_LO, 1, 16, True, 0, 'rw'),
    ('LUMA_HI', ADDR_LUMA_HI, 1, 16, True, 0, 'rw'),
    ('LUMA_SOFT', ADDR_LUMA_SOFT, 1, 12, False, 0, 'rw'),
    ('SAT_LO', ADDR_SAT_LO, 1, 15, False, 0, 'rw'),
    ('SAT_HI', ADDR_SAT_HI, 1, 15, False, 0, 'rw'),
    ('SAT_SOFT', ADDR_SAT_SOFT, 1, 12, False, 0, 'rw'),
    ('HUE_COS', ADDR_HUE_COS, 1, 13, True, 0, 'rw'),
    ('HUE_SIN', ADDR_HUE_SIN, 1, 13, True, 0, 'rw'),
    ('HUE_WIDTH', ADDR_HUE_WIDTH, 1, 13, False, 0, 'rw'),
    ('HUE_SOFT', ADDR_HUE_SOFT, 1, 12, False, 0, 'rw'),
    ('WINDOW_ENABLE', ADDR_WINDOW_ENABLE, 1, 3, False, 0, 'rw'),
    ('SEC_LIFT', ADDR_SEC_LIFT, 3, 16, True, 0, 'rw'),
    ('SEC_GAIN', ADDR_SEC_GAIN, 3, 14, False, 4096, 'rw'),
    ('CLIP_LO', ADDR_CLIP_LO, 1, 12, False, 16, 'rw'),
    ('CLIP_HI', ADDR_CLIP_HI, 1, 12, False, 4079, 'rw'),
    ('LATTICE_READ_DATA', ADDR_LATTICE_READ_DATA, 4, 32, False, None, 'ro'),
)

FIELD_BY_NAME = {name: (base, count, width, signed, access) for name, base, count, width, signed, _, access in FIELDS}
SEGMENT_FIELDS = ('start', 'base', 'slope', 'curve')


def segment_address(curve_index, segment, field=0):
    return ADDR_CURVES + 0x80 * curve_index + 4 * segment + field


class Registers:
    def __init__(self, segments=None):
        self.segments = SEGMENTS if segments is None else segments
        self.id_value = id_value(self.segments)
        self.by_address = {}
        for name, base, count, width, signed, reset, access in FIELDS:
            for index in range(count):
                self.by_address[base + index] = (name, index, width, signed, reset, access)
        self.raw = {}
        self.tables = [[dict.fromkeys(('start', 'shift', 'base', 'slope', 'curve')) for _ in range(self.segments)]
                       for _ in range(CURVES)]
        self.complete = set()
        self.status = 0
        self.lattice_read_data = 0
        self.reset()

    def reset(self):
        for name, base, count, width, signed, reset, access in FIELDS:
            if reset is None:
                continue
            values = reset if isinstance(reset, tuple) else (reset,) * count
            for index, value in enumerate(values):
                self.raw[base + index] = value & ((1 << width) - 1)
        self.status &= ~(1 << STATUS_BITS.index('lattice_read_valid'))

    def copy(self):
        other = Registers.__new__(Registers)
        other.segments = self.segments
        other.id_value = self.id_value
        other.by_address = self.by_address
        other.raw = dict(self.raw)
        other.tables = [[dict(segment) for segment in table] for table in self.tables]
        other.complete = set(self.complete)
        other.status = self.status
        other.lattice_read_data = self.lattice_read_data
        return other

    # ADDRESS DECODE
    def segment_of(self, addr):
        offset = addr - ADDR_CURVES
        if 0 <= offset < 0x80 * CURVES and (offset & 0x7F) // 4 < self.segments:
            return offset // 0x80, (offset & 0x7F) // 4, offset & 3
        return None

    def exists(self, addr):
        return addr in self.by_address or self.segment_of(addr) is not None

    def writable(self, addr):
        if addr in self.by_address:
            return self.by_address[addr][5] != 'ro'
        return self.segment_of(addr) is not None

    # RING ACCESS
    def write(self, addr, value, frozen=False):
        """Write one ring payload word, with frozen set while a commit or the defaults are pending. Returns the
        status mask bits it causes (address fault, write refused or 0)."""
        value &= 0xFFFF_FFFF
        if not self.writable(addr):
            self.raw[ADDR_ERRORS] |= 1 << ERROR_BITS.index('bad_address')
            return STATUS_ADDRESS_FAULT
        # ERRORS holds no shadow value, so its clear is taken while the shadow registers are frozen.
        if frozen and addr != ADDR_ERRORS:
            self.raw[ADDR_ERRORS] |= 1 << ERROR_BITS.index('write_refused')
            return STATUS_WRITE_REFUSED
        located = self.segment_of(addr)
        if located is not None:
            curve_index, segment, field = located
            entry = self.tables[curve_index][segment]
            self.complete.discard(curve_index)
            if field == 0:
                entry['start'] = to_signed(value, 16)
                entry['shift'] = value >> 16 & 3
            else:
                entry[SEGMENT_FIELDS[field]] = to_signed(value, 16)
            return 0
        name, index, width, signed, reset, access = self.by_address[addr]
        if access == 'w1c':
            self.raw[addr] &= ~value
        else:
            self.raw[addr] = value & ((1 << width) - 1)
        return 0

    def read(self, addr):
        """Read one register as the ring returns it. Undefined segment fields read as None."""
        if not self.exists(addr):
            self.raw[ADDR_ERRORS] |= 1 << ERROR_BITS.index('bad_address')
            return 0
        located = self.segment_of(addr)
        if located is not None:
            curve_index, segment, field = located
            entry = self.tables[curve_index][segment]
            if field == 0:
                if entry['start'] is None:
                    return None
                return entry['shift'] << 16 | (entry['start'] & 0xFFFF)
            value = entry[SEGMENT_FIELDS[field]]
            return None if value is None else value & 0xFFFF_FFFF
        name, index, width, signed, reset, access = self.by_address[addr]
        if name == 'ID':
            return self.id_value
        if name == 'STATUS':
            return self.status & 0x3F
        if name == 'CONFIG':
            return self.segments | LATENCY << 8
        if name == 'LATTICE_READ_DATA':
            return self.lattice_read_data >> (32 * index) & 0xFFFF_FFFF
        value = self.raw[addr]
        if signed:
            value = to_signed(value, width)
        return value & 0xFFFF_FFFF

    # DECODED VALUES
    def get(self, name, index=0):
        base, count, width, signed, access = FIELD_BY_NAME[name]
        if not 0 <= index < count:
            raise IndexError('%s has %d registers' % (name, count))
        if access == 'ro':
            value = self.read(base + index)
        else:
            value = self.raw[base + index]
        return to_signed(value, width) if signed else value

    def set(self, name, value, index=0):
        base, count = FIELD_BY_NAME[name][:2]
        if not 0 <= index < count:
            raise IndexError('%s has %d registers' % (name, count))
        return self.write(base + index, value)

    def control(self, bit_name):
        return bool(self.raw[ADDR_CONTROL] >> CONTROL_BITS.index(bit_name) & 1)

    def error(self, bit_name):
        return bool(self.raw[ADDR_ERRORS] >> ERROR_BITS.index(bit_name) & 1)

    def load_curve(self, curve_index, table):
        for addr, value in curve_registers(curve_index, table, self.segments):
            self.write(addr, value)

    def curve_table(self, curve_index):
        table = self.tables[curve_index]
        if curve_index not in self.complete:
            for segment, entry in enumerate(table):
                if any(value is None for value in entry.values()):
                    raise ValueError('curve %d segment %d is not written' % (curve_index, segment))
            self.complete.add(curve_index)
        return table


def curve_registers(curve_index, table, segments=None):
    segments = SEGMENTS if segments is None else segments
    if len(table) != segments:
        raise ValueError('table has %d segments, the level has %d' % (len(table), segments))
    writes = []
    for segment, entry in enumerate(table):
        addr = segment_address(curve_index, segment)
        writes.append((addr, (entry['shift'] & 3) << 16 | (entry['start'] & 0xFFFF)))
        writes.append((addr + 1, entry['base'] & 0xFFFF))
        writes.append((addr + 2, entry['slope'] & 0xFFFF))
        writes.append((addr + 3, entry['curve'] & 0xFFFF))
    return writes


# LATTICE
def node_location(r, g, b):
    klass = 4 * (r % 2) + 2 * (g % 2) + b % 2
    word_index = ((r // 2) * 9 + g // 2) * 3 + (b // 2) // 3
    return klass, word_index, (b // 2) % 3


class _either:
    """Method that builds a new Lattice when called on the class and fills the lattice in place on an instance."""

    def __init__(self, function):
        self.function = function

    def __get__(self, instance, owner):
        target = instance

        def bound(*args, **kwargs):
            lattice = owner() if target is None else target
            self.function(lattice, *args, **kwargs)
            return lattice
        bound.__doc__ = self.function.__doc__
        return bound


class Lattice:
    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(8)]

    def copy(self):
        other = Lattice()
        other.banks = [list(bank) for bank in self.banks]
        return other

    def node(self, r, g, b):
        klass, word_index, slot = node_location(r, g, b)
        packed = self.banks[klass][word_index] >> (NODE_BITS * slot)
        return (packed >> 2 * NODE_W & NODE_MAX, packed >> NODE_W & NODE_MAX, packed & NODE_MAX)

    def set_node(self, r, g, b, rgb):
        for component in rgb:
            if not 0 <= component <= NODE_MAX:
                raise ValueError('node component %r is not u13' % (component,))
        klass, word_index, slot = node_location(r, g, b)
        packed = rgb[0] << 2 * NODE_W | rgb[1] << NODE_W | rgb[2]
        shift = NODE_BITS * slot
        word = self.banks[klass][word_index] & ~(((1 << NODE_BITS) - 1) << shift)
        self.banks[klass][word_index] = word | packed << shift

    def word(self, klass, word_index):
        return self.banks[klass][word_index]

    def set_word(self, klass, word_index, value):
        self.banks[klass][word_index] = value & LATTICE_WORD_MASK

    @_either
    def from_function(self, fn):
        """fn(r, g, b) takes node indices 0 .. 16 and gives the node's (R, G, B) in u13, 1.0 = 4096."""
        for r in range(LATTICE_POINTS):
            for g in range(LATTICE_POINTS):
                for b in range(LATTICE_POINTS):
                    self.set_node(r, g, b, tuple(int(component) for component in fn(r, g, b)))

    @_either
    def identity(self):
        self.from_function(lambda r, g, b: (256 * r, 256 * g, 256 * b))


# SEGMENT CURVE EVALUATION
def select_segment(table, x):
    for index in range(len(table) - 1, 0, -1):
        if x >= table[index]['start']:
            return index
    return 0


def evaluate_segment(entry, x):
    t = x - entry['start']
    u = clamp(t >> entry['shift'], -4096, 4095)
    q = (entry['curve'] * u) >> 12
    r = entry['slope'] + q
    return sat16(entry['base'] + ((r * u + 2048) >> 12))


def evaluate_curve(table, x):
    return evaluate_segment(table[select_segment(table, x)], x)


def widen_table(table, segments):
    """The table padded to segments with the same output at every input. Only the top input reaches the added
    segments, because they all start there, and each gives the table's value at that input."""
    top = evaluate_curve(table, INPUT_MAX)
    padding = {'start': INPUT_MAX, 'shift': 0, 'base': top, 'slope': 0, 'curve': 0}
    return [dict(entry) for entry in table] + [dict(padding) for _ in range(segments - len(table))]


def evaluate_curve_array(table, xs):
    xs = np.asarray(xs, dtype=np.int64)
    starts = np.array([entry['start'] for entry in table], dtype=np.int64)
    index = np.zeros(xs.shape, dtype=np.int64)
    for segment in range(1, len(table)):
        index = np.where(xs >= starts[segment], segment, index)
    field = {name: np.array([entry[name] for entry in table], dtype=np.int64)[index]
             for name in ('start', 'shift', 'base', 'slope', 'curve')}
    u = np.clip((xs - field['start']) >> field['shift'], -4096, 4095)
    q = (field['curve'] * u) >> 12
    r = field['slope'] + q
    return np.clip(field['base'] + ((r * u + 2048) >> 12), -32768, 32767)


# PIXEL UNITS
def normalize(code, black, gain):
    return sat16(((code - black) * gain + 512) >> 10)


def lift_gain(x, gain, lift):
    return sat16(((x * gain + 2048) >> 12) + lift)


def balance_matrix(coef, y):
    return [sat16((coef[3 * o] * y[0] + coef[3 * o + 1] * y[1] + coef[3 * o + 2] * y[2] + 2048) >> 12)
            for o in range(3)]


def window(edge, soft):
    return clamp((clamp(edge, -8192, 8191) * soft) >> 8, 0, 4096)


def key_differences(x):
    luma = (1076 * x[0] + 2777 * x[1] + 243 * x[2] + 2048) >> 12
    return luma, x[2] - luma, x[0] - luma


def key_secondary(regs, x):
    luma, u, v = key_differences(x)
    chroma = min(max(abs(u), abs(v)) + (min(abs(u), abs(v)) >> 1), 32767)
    hue_cos = regs.get('HUE_COS')
    hue_sin = regs.get('HUE_SIN')
    p = (u * hue_cos + v * hue_sin) >> 12
    q = (v * hue_cos - u * hue_sin) >> 12
    enable = regs.get('WINDOW_ENABLE')

    w_luma = 4096
    if enable & 1:
        edge = min(luma - regs.get('LUMA_LO'), regs.get('LUMA_HI') - luma)
        w_luma = window(edge, regs.get('LUMA_SOFT'))
    w_sat = 4096
    if enable & 2:
        edge = min(chroma - regs.get('SAT_LO'), regs.get('SAT_HI') - chroma)
        w_sat = window(edge, regs.get('SAT_SOFT'))
    w_hue = 4096
    if enable & 4:
        edge = ((p * regs.get('HUE_WIDTH')) >> 12) - abs(q)
        w_hue = window(edge, regs.get('HUE_SOFT'))
    key = (((w_luma * w_sat + 2048) >> 12) * w_hue + 2048) >> 12

    out = []
    for channel in range(3):
        s = lift_gain(x[channel], regs.get('SEC_GAIN', channel), regs.get('SEC_LIFT', channel))
        out.append(sat16(x[channel] + ((key * (s - x[channel]) + 2048) >> 12)))
    return out


def interpolate(lattice, v):
    vc = [clamp(value, 0, 16383) for value in v]
    idx = [value >> 10 for value in vc]
    frac = [value & 1023 for value in vc]
    order = sorted(range(3), key=lambda channel: -frac[channel])
    f1, f2, f3 = (frac[channel] for channel in order)

    corner0 = list(idx)
    corner1 = list(corner0)
    corner1[order[0]] += 1
    corner2 = list(corner1)
    corner2[order[1]] += 1
    corner3 = [value + 1 for value in idx]
    nodes = [lattice.node(*corner) for corner in (corner0, corner1, corner2, corner3)]
    weights = (1024 - f1, f1 - f2, f2 - f3, f3)
    return [(sum(weight * node[component] for weight, node in zip(weights, nodes)) + 128) >> 8
            for component in range(3)]


def output_clip(v, bypass, low, high):
    c1 = clamp((v + 2) >> 2, 0, 4095)
    c2 = c1 if bypass else min(max(c1, low), high)
    return min(max(c2, 16), 4079)


# PIXEL PIPELINE
def process_pixel(regs, lattice, rgb):
    codes = [int(code) for code in rgb]
    for code in codes:
        if not 0 <= code <= CODE_MAX:
            raise ValueError('input code %r is not u12' % (code,))

    if regs.control('norm_bypass'):
        x = [4 * code for code in codes]
    else:
        x = [normalize(codes[c], regs.get('NORM_BLACK', c), regs.get('NORM_GAIN', c)) for c in range(3)]

    if not regs.control('linearizer_bypass'):
        x = [evaluate_curve(regs.curve_table(c), x[c]) for c in range(3)]

    if not regs.control('lift_gain_bypass'):
        x = [lift_gain(x[c], regs.get('GAIN', c), regs.get('LIFT', c)) for c in range(3)]

    if not regs.control('matrix_bypass'):
        x = balance_matrix([regs.get('MATRIX', k) for k in range(9)], x)

    if not regs.control('gamma_bypass'):
        x = [evaluate_curve(regs.curve_table(3 + c), x[c]) for c in range(3)]

    if not regs.control('key_bypass'):
        x = key_secondary(regs, x)

    if regs.control('lattice_enable'):
        x = interpolate(lattice, x)

    bypass = regs.control('clip_range_bypass')
    low, high = regs.get('CLIP_LO'), regs.get('CLIP_HI')
    return tuple(output_clip(value, bypass, low, high) for value in x)


# TRANSFER FUNCTIONS
PQ_M1 = 2610 / 16384
PQ_M2 = 2523 / 4096 * 128
PQ_C1 = 3424 / 4096
PQ_C2 = 2413 / 4096 * 32
PQ_C3 = 2392 / 4096 * 32
HLG_A = 0.17883277
HLG_B = 1 - 4 * HLG_A
HLG_C = 0.5 - HLG_A * math.log(4 * HLG_A)
BT1886_GAMMA = 2.4


def pq_eotf(signal):
    signal = np.clip(np.asarray(signal, dtype=float), 0, None)
    power = signal ** (1 / PQ_M2)
    with np.errstate(divide='ignore', invalid='ignore'):
        ratio = np.maximum(power - PQ_C1, 0) / (PQ_C2 - PQ_C3 * power)
        light = np.where(ratio >= 0, ratio, np.inf) ** (1 / PQ_M1)
    return light


def pq_inverse_eotf(light):
    power = np.clip(np.asarray(light, dtype=float), 0, None) ** PQ_M1
    return ((PQ_C1 + PQ_C2 * power) / (1 + PQ_C3 * power)) ** PQ_M2


def hlg_oetf(light):
    light = np.clip(np.asarray(light, dtype=float), 0, None)
    with np.errstate(divide='ignore', invalid='ignore'):
        log_part = HLG_A * np.log(np.maximum(12 * light - HLG_B, 1e-300)) + HLG_C
    return np.where(light <= 1 / 12, np.sqrt(3 * light), log_part)


def hlg_inverse_oetf(signal):
    signal = np.clip(np.asarray(signal, dtype=float), 0, None)
    return np.where(signal <= 0.5, signal * signal / 3, (np.exp((signal - HLG_C) / HLG_A) + HLG_B) / 12)


def bt1886_eotf(signal):
    return np.clip(np.asarray(signal, dtype=float), 0, None) ** BT1886_GAMMA


def bt1886_inverse_eotf(light):
    return np.clip(np.asarray(light, dtype=float), 0, None) ** (1 / BT1886_GAMMA)


TRANSFER = {
    ('pq', 'linearize'): pq_eotf,
    ('pq', 'gamma'): pq_inverse_eotf,
    ('hlg', 'linearize'): hlg_inverse_oetf,
    ('hlg', 'gamma'): hlg_oetf,
    ('bt1886', 'linearize'): bt1886_eotf,
    ('bt1886', 'gamma'): bt1886_inverse_eotf,
}


def exact_curve(kind, direction, xs):
    """The exact curve in LSBs (1.0 = 16384) at the integer inputs xs."""
    return TRANSFER[(kind, direction)](np.asarray(xs, dtype=float) / ONE) * ONE


# CURVE FITTING
COEFFICIENT_MIN = -32768
COEFFICIENT_MAX = 32767
FIT_END = ONE + 1
U_MAX = 4095
WEIGHTINGS = ('uniform', 'chebyshev')


def segment_shift(length):
    shift = 0
    while length > 4096 << shift:
        shift += 1
    if shift > 3:
        raise ValueError('segment of %d inputs is longer than 4096 << 3' % length)
    return shift


def fit_polynomial(f, target, weights=None, f_end=None):
    """Least squares base + slope f + curve f^2 with the slope in 0 .. 32767, the curvature in s16 and, with
    f_end, a slope of zero or more up to f_end. The base is then centred on the residual."""
    columns = np.stack([np.ones_like(f), f, f * f], axis=1)
    if f_end is not None:
        columns = np.concatenate([columns, np.stack([np.ones_like(f), f, f * f / (-2 * f_end)], axis=1)], axis=1)
    columns_w = columns if weights is None else columns * weights[:, None]
    target_w = target if weights is None else target * weights
    bounds = {1: (0, COEFFICIENT_MAX), 2: (COEFFICIENT_MIN, COEFFICIENT_MAX), 4: (0, COEFFICIENT_MAX)}

    def solve(used):
        fixed = {}
        while True:
            free = [k for k in used if k not in fixed]
            reduced = target_w - sum(columns_w[:, k] * value for k, value in fixed.items())
            chosen = columns_w[:, free]
            gram = chosen.T @ chosen
            if np.linalg.cond(gram) < 1e12:
                solved = np.linalg.solve(gram, chosen.T @ reduced)
            else:
                solved = np.linalg.lstsq(chosen, reduced, rcond=None)[0]
            solution = dict(zip(free, solved))
            solution.update(fixed)
            clamped = {k: min(max(solution[k], bounds[k][0]), bounds[k][1]) for k in free if k in bounds}
            clamped = {k: value for k, value in clamped.items() if value != solution[k]}
            if not clamped:
                return solution
            worst = max(clamped, key=lambda k: abs(solution[k] - clamped[k]))
            fixed[worst] = clamped[worst]

    solution = solve([0, 1, 2])
    coefficients = np.array([solution[0], solution[1], solution[2]])
    if f_end is not None and coefficients[1] + 2 * coefficients[2] * f_end < 0:
        solution = solve([3, 4])
        coefficients = np.array([solution[3], solution[4], solution[4] / (-2 * f_end)])
    residual = target - columns[:, 1] * coefficients[1] - columns[:, 2] * coefficients[2]
    coefficients[0] = (residual.max() + residual.min()) / 2
    return coefficients, (residual.max() - residual.min()) / 2


def fit_segment(target, start, end, last=False, shift=None, weighting='uniform', lawson=0):
    """Continuous fit of [start, end). The last segment must stay monotonic up to the end of its u range."""
    shift = segment_shift(end - start) if shift is None else shift
    xs = np.arange(start, end)
    u = (xs - start) >> shift
    f = u / 4096.0
    f_end = U_MAX / 4096.0 if last else (u[-1] / 4096.0 if u[-1] else None)
    values = target[xs]
    weights = None
    if weighting == 'chebyshev' and len(xs) > 3:
        position = 2 * (xs - start) / (end - 1 - start) - 1
        weights = (1.0 - position * position + 1.0 / len(xs)) ** -0.25
    coefficients, error = fit_polynomial(f, values, weights, f_end)

    # Lawson iterations towards the minimax fit
    if lawson and len(xs) > 3:
        columns = np.stack([np.ones_like(f), f, f * f], axis=1)
        weights = np.full(len(f), 1.0 / len(f))
        best = (error, coefficients)
        for _ in range(lawson):
            weights = weights * (np.abs(values - columns @ coefficients) + 1e-9)
            weights /= weights.sum()
            coefficients, error = fit_polynomial(f, values, np.sqrt(weights), f_end)
            if error < best[0]:
                best = (error, coefficients)
        error, coefficients = best
    return shift, coefficients, error


def longest_segment(target, start, limit, weighting):
    """The largest end below FIT_END such that [start, end) fits within limit LSBs."""
    low, high = start + 1, min(FIT_END - 1, start + (4096 << 3))
    if fit_segment(target, start, high, weighting=weighting)[2] <= limit:
        return high
    while high - low > 1:
        middle = (low + high) // 2
        if fit_segment(target, start, middle, weighting=weighting)[2] <= limit:
            low = middle
        else:
            high = middle
    return low


def partition(target, count, limit, top, weighting):
    """Greedy starts for count segments within limit LSBs, or None."""
    starts = [0]
    while True:
        start = starts[-1]
        if FIT_END - start <= 4096 << 3 and \
                fit_segment(target, start, FIT_END, last=not top, weighting=weighting)[2] <= limit:
            return starts
        if len(starts) == count:
            return None
        starts.append(longest_segment(target, start, limit, weighting))


def best_partition(target, count, top, weighting):
    low, high = 0.0, 4096.0
    starts = partition(target, count, high, top, weighting)
    while high - low > max(0.002 * high, 0.01):
        middle = (low + high) / 2
        trial = partition(target, count, middle, top, weighting)
        if trial is None:
            low = middle
        else:
            high, starts = middle, trial

    while len(starts) < count:
        bounds = starts + [FIT_END]
        widest = max(range(len(starts)), key=lambda k: bounds[k + 1] - bounds[k])
        starts.insert(widest + 1, (bounds[widest] + bounds[widest + 1]) // 2)
    return starts


def segment_offsets(u, slopes, curves):
    r = slopes[:, None] + ((curves[:, None] * u[None, :]) >> 12)
    return (r * u[None, :] + 2048) >> 12


class SegmentSearch:
    """Integer coefficients of one segment, scored bit-exactly against the exact curve."""

    # The curvature term is floored before it multiplies u, so a concave segment whose slope is below one LSB
    # per u step can fall by one LSB. Every candidate is therefore checked for monotonicity over its u range.

    def __init__(self, target, start, end, last, shift=None):
        self.shift = segment_shift(end - start) if shift is None else shift
        xs = np.arange(start, end)
        self.values = target[xs]
        self.u = np.minimum((xs - start) >> self.shift, U_MAX)
        self.u_check = np.arange(U_MAX + 1 if last else self.u[-1] + 1)

    def score(self, slopes, curves, base_floor):
        slopes = np.asarray(slopes, dtype=np.int64)
        curves = np.asarray(curves, dtype=np.int64)
        residual = self.values[None, :] - segment_offsets(self.u, slopes, curves)
        high, low = residual.max(axis=1), residual.min(axis=1)
        base = np.clip(np.rint((high + low) / 2), max(base_floor, COEFFICIENT_MIN), COEFFICIENT_MAX)
        error = np.maximum(high - base, base - low)
        monotonic = np.all(np.diff(segment_offsets(self.u_check, slopes, curves), axis=1) >= 0, axis=1)
        in_range = (slopes >= 0) & (slopes <= COEFFICIENT_MAX) & (curves >= COEFFICIENT_MIN) & \
            (curves <= COEFFICIENT_MAX)
        error = np.where(monotonic & in_range, error, np.inf)
        return error, base.astype(np.int64)

    def search(self, slope, curve, base_floor):
        slope = int(min(max(slope, 0), COEFFICIENT_MAX))
        curve = int(min(max(curve, COEFFICIENT_MIN), COEFFICIENT_MAX))
        error, base = self.score([slope], [curve], base_floor)
        raise_by = 1
        while not np.isfinite(error[0]) and curve < COEFFICIENT_MAX:
            curve = min(curve + raise_by, COEFFICIENT_MAX)
            raise_by *= 2
            error, base = self.score([slope], [curve], base_floor)
        best = (float(error[0]), slope, curve, int(base[0]))

        steps = np.array([(ds, dc) for ds in range(-2, 3) for dc in range(-2, 3) if ds or dc])
        step = 4096
        while step >= 1:
            slopes = best[1] + steps[:, 0] * step
            curves = best[2] + steps[:, 1] * step
            error, base = self.score(slopes, curves, base_floor)
            k = int(np.argmin(error))
            if error[k] < best[0]:
                best = (float(error[k]), int(slopes[k]), int(curves[k]), int(base[k]))
            else:
                step //= 2
        return best

    def end_value(self, base, slope, curve):
        offset = segment_offsets(self.u[-1:], np.array([slope]), np.array([curve]))[0, 0]
        return sat16(base + int(offset))


def fit_table(target, starts, top=False):
    bounds = list(starts) + [FIT_END]
    table = [None]
    errors = []
    floor = COEFFICIENT_MIN
    for index, start in enumerate(starts):
        end = bounds[index + 1]
        last = index == len(starts) - 1 and not top
        candidates = []
        for shift in range(segment_shift(end - start), 4):
            search = SegmentSearch(target, start, end, last, shift)
            _, coefficients, _ = fit_segment(target, start, end, last=last, shift=shift, lawson=20)
            candidates.append(search.search(round(coefficients[1]), round(coefficients[2]), floor) + (search,))
        error, slope, curve, base, search = min(candidates, key=lambda candidate: candidate[0])
        table.append({'start': int(start), 'shift': search.shift, 'base': base, 'slope': slope, 'curve': curve})
        errors.append(error)
        floor = search.end_value(base, slope, curve)

    if top:
        step = target[ONE] - target[ONE - 1]
        slope = int(min(round(step * 8 * 4096), COEFFICIENT_MAX))
        base = int(min(max(floor, round(target[ONE] + step)), COEFFICIENT_MAX))
        table.append({'start': FIT_END, 'shift': 3, 'base': base, 'slope': slope, 'curve': 0})

    black = min(0, table[1]['base'])
    table[0] = {'start': 0, 'shift': 3, 'base': black, 'slope': 0, 'curve': 0}
    return table, errors


def fit_curve(kind, direction, segments=None):
    segments = SEGMENTS if segments is None else segments
    return [dict(entry) for entry in _fit_curve(kind, direction, segments)]


@functools.lru_cache(maxsize=None)
def _fit_curve(kind, direction, segments):
    if (kind, direction) not in TRANSFER:
        raise ValueError('no curve %r %r' % (kind, direction))
    if not 2 <= segments <= 32:
        raise ValueError('segments must be 2 to 32')
    target = exact_curve(kind, direction, np.arange(FIT_END))

    # A concave fit cannot stay monotonic across the unused top of its u range, so the gamma curves also
    # try the top segment reserved for inputs above 1.0 and keep whichever fits better.
    tops = (False, True) if direction == 'gamma' and segments >= 3 else (False,)
    best = None
    for top in tops:
        count = segments - 2 if top else segments - 1
        for weighting in WEIGHTINGS:
            starts = best_partition(target, count, top, weighting)
            table, errors = fit_table(target, starts, top)
            if best is None or max(errors) < best[0]:
                best = (max(errors), table)
    return tuple(best[1])
