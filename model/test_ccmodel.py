import os
import random
import re
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import ccmodel as cc


def bypassed():
    return cc.Registers()


def enabled(*units):
    regs = cc.Registers()
    control = cc.CONTROL_RESET
    for unit in units:
        control &= ~(1 << cc.CONTROL_BITS.index(unit))
    regs.write(cc.ADDR_CONTROL, control)
    return regs


def sync_clamp(code):
    return min(max(code, 16), 4079)


ID_BY_SEGMENTS = {8: 0x4343_0003, 16: 0x4343_1003}


@pytest.fixture
def seg16():
    kept = cc.SEGMENTS
    cc.set_segments(16)
    yield
    cc.set_segments(kept)


def model_segments(environment):
    command = [sys.executable, '-c', 'import ccmodel; print(ccmodel.SEGMENTS, hex(ccmodel.ID_VALUE))']
    result = subprocess.run(command, env=environment, cwd=Path(cc.__file__).parent, capture_output=True, text=True,
                            check=True)
    return result.stdout.split()


# PACKAGE AND LEVELS
def test_sizes_follow_package():
    text = (Path(cc.__file__).resolve().parent.parent / 'rtl' / 'cc_pkg.sv').read_text()
    assert re.search(r'localparam int SEGMENTS = `CC_SEGMENTS;', text)
    assert cc.PACKAGE_SEGMENTS == int(re.search(r'`define CC_SEGMENTS (\d+)', text).group(1)) == 8
    assert cc.LATENCY == int(re.search(r'LATENCY = (\d+);', text).group(1)) == 39


def test_segments_from_package_or_environment():
    environment = {key: value for key, value in os.environ.items() if key != 'CC_SEGMENTS'}
    assert model_segments(environment) == ['8', '0x43430003']
    assert model_segments(dict(environment, CC_SEGMENTS='16')) == ['16', '0x43431003']


def test_id_follows_package():
    text = (Path(cc.__file__).resolve().parent.parent / 'rtl' / 'cc_pkg.sv').read_text()
    match = re.search(r"ID_VALUE = \(SEGMENTS == 16\) \? 32'h([0-9A-Fa-f_]+) : 32'h([0-9A-Fa-f_]+);", text)
    assert match
    assert int(match.group(1).replace('_', ''), 16) == cc.id_value(16)
    assert int(match.group(2).replace('_', ''), 16) == cc.id_value(8)


def test_levels_only():
    with pytest.raises(ValueError):
        cc.set_segments(12)
    with pytest.raises(ValueError):
        cc.Registers(segments=32)


@pytest.mark.parametrize('segments', [8, 16])
def test_id_and_config_per_level(segments):
    regs = cc.Registers(segments=segments)
    assert regs.read(cc.ADDR_ID) == ID_BY_SEGMENTS[segments]
    assert regs.read(cc.ADDR_CONFIG) == segments | 39 << 8
    assert regs.copy().read(cc.ADDR_ID) == ID_BY_SEGMENTS[segments]


def test_set_segments(seg16):
    assert cc.SEGMENTS == 16 and cc.ID_VALUE == 0x4343_1003
    regs = cc.Registers()
    assert regs.read(cc.ADDR_CONFIG) == 16 | 39 << 8
    assert len(regs.tables[0]) == 16
    assert len(cc.fit_curve('hlg', 'gamma')) == 16


# REGISTER MAP
def test_reset_values():
    regs = cc.Registers()
    expected = {
        cc.ADDR_ID: ID_BY_SEGMENTS[cc.SEGMENTS],
        cc.ADDR_ERRORS: 0,
        cc.ADDR_CONFIG: cc.SEGMENTS | 39 << 8,
        cc.ADDR_CONTROL: 0xBF,
        cc.ADDR_LUMA_LO: 0, cc.ADDR_LUMA_HI: 0, cc.ADDR_LUMA_SOFT: 0,
        cc.ADDR_SAT_LO: 0, cc.ADDR_SAT_HI: 0, cc.ADDR_SAT_SOFT: 0,
        cc.ADDR_HUE_SIN: 0, cc.ADDR_HUE_WIDTH: 0, cc.ADDR_HUE_SOFT: 0,
        cc.ADDR_WINDOW_ENABLE: 0,
        cc.ADDR_CLIP_LO: 16, cc.ADDR_CLIP_HI: 4079,
    }
    for channel in range(3):
        expected[cc.ADDR_NORM_BLACK + channel] = 0
        expected[cc.ADDR_NORM_GAIN + channel] = 4096
        expected[cc.ADDR_LIFT + channel] = 0
        expected[cc.ADDR_GAIN + channel] = 4096
        expected[cc.ADDR_SEC_LIFT + channel] = 0
        expected[cc.ADDR_SEC_GAIN + channel] = 4096
    for row in range(3):
        for column in range(3):
            expected[cc.ADDR_MATRIX + 3 * row + column] = 4096 if row == column else 0
    for addr, value in expected.items():
        assert regs.read(addr) == value, hex(addr)
    assert not regs.error('bad_address')


def test_hue_axis_resets_to_zero():
    assert cc.Registers().read(cc.ADDR_HUE_COS) == 0
    assert cc.Registers().read(cc.ADDR_HUE_SIN) == 0


def test_width_rules():
    regs = cc.Registers()
    regs.write(cc.ADDR_LIFT, 0x1234_5678)
    assert regs.read(cc.ADDR_LIFT) == 0x5678
    regs.write(cc.ADDR_LIFT, 0x0000_8000)
    assert regs.read(cc.ADDR_LIFT) == 0xFFFF_8000
    regs.write(cc.ADDR_NORM_BLACK, 0xFFFF_FFFF)
    assert regs.read(cc.ADDR_NORM_BLACK) == 0xFFF
    regs.write(cc.ADDR_MATRIX, 0x2000)
    assert regs.read(cc.ADDR_MATRIX) == 0xFFFF_E000
    regs.write(cc.ADDR_CONTROL, 0x1FF)
    assert regs.read(cc.ADDR_CONTROL) == 0xFF
    regs.write(cc.segment_address(5, cc.SEGMENTS - 1), 0xFFFF_8001)
    assert regs.read(cc.segment_address(5, cc.SEGMENTS - 1)) == 0x3_8001
    assert regs.tables[5][cc.SEGMENTS - 1]['start'] == -32767
    assert regs.tables[5][cc.SEGMENTS - 1]['shift'] == 3


def test_address_faults_and_read_only():
    regs = cc.Registers()
    assert regs.read(0x0023) == 0
    assert regs.error('bad_address')
    regs.write(cc.ADDR_ERRORS, 1 << 4)
    assert not regs.error('bad_address')
    assert regs.write(cc.ADDR_ID, 0) == cc.STATUS_ADDRESS_FAULT
    assert regs.read(cc.ADDR_ID) == ID_BY_SEGMENTS[cc.SEGMENTS]
    assert regs.write(cc.segment_address(0, cc.SEGMENTS), 0) == cc.STATUS_ADDRESS_FAULT
    assert regs.write(cc.segment_address(6, 0), 0) == cc.STATUS_ADDRESS_FAULT
    assert regs.write(cc.segment_address(0, 0, 3), 0) == 0


# FROZEN SHADOW REGISTERS
def flagged(*names):
    regs = cc.Registers()
    for name in names:
        regs.raw[cc.ADDR_ERRORS] |= 1 << cc.ERROR_BITS.index(name)
    return regs


def test_errors_clear_taken_while_frozen():
    regs = flagged('lattice_refused', 'commit_aborted', 'commit_refused')
    mask = 1 << cc.ERROR_BITS.index('lattice_refused') | 1 << cc.ERROR_BITS.index('commit_refused')
    assert regs.write(cc.ADDR_ERRORS, mask | 0xFFFF_FF80, frozen=True) == 0
    assert regs.read(cc.ADDR_ERRORS) == 1 << cc.ERROR_BITS.index('commit_aborted')
    assert not regs.error('write_refused')


def test_errors_clear_of_write_refused_while_frozen():
    regs = flagged('write_refused', 'bad_packet')
    assert regs.write(cc.ADDR_ERRORS, 1 << cc.ERROR_BITS.index('write_refused'), frozen=True) == 0
    assert regs.read(cc.ADDR_ERRORS) == 1 << cc.ERROR_BITS.index('bad_packet')


@pytest.mark.parametrize('name', ['CONTROL', 'NORM_BLACK', 'NORM_GAIN', 'LIFT', 'GAIN', 'MATRIX', 'LUMA_LO',
                                  'WINDOW_ENABLE', 'SEC_LIFT', 'SEC_GAIN', 'CLIP_LO', 'CLIP_HI'])
def test_shadow_write_refused_while_frozen(name):
    regs = cc.Registers()
    base, count = cc.FIELD_BY_NAME[name][:2]
    before = regs.read(base + count - 1)
    assert regs.write(base + count - 1, before ^ 0x5, frozen=True) == cc.STATUS_WRITE_REFUSED
    assert regs.read(base + count - 1) == before
    assert regs.error('write_refused')
    assert regs.write(base + count - 1, before ^ 0x5) == 0
    assert regs.read(base + count - 1) != before


def test_segment_write_refused_while_frozen():
    regs = cc.Registers()
    addr = cc.segment_address(4, cc.SEGMENTS - 1, 2)
    assert regs.write(addr, 77, frozen=True) == cc.STATUS_WRITE_REFUSED
    assert regs.read(addr) is None
    assert regs.error('write_refused')


def test_read_only_and_missing_while_frozen():
    regs = cc.Registers()
    for addr in (cc.ADDR_ID, cc.ADDR_STATUS, cc.ADDR_CONFIG, cc.ADDR_LATTICE_READ_DATA, 0x0004,
                 cc.segment_address(0, cc.SEGMENTS)):
        assert regs.write(addr, 0, frozen=True) == cc.STATUS_ADDRESS_FAULT
    assert regs.read(cc.ADDR_ERRORS) == 1 << cc.ERROR_BITS.index('bad_address')


def test_segment_addresses_per_level():
    base, derivative = cc.Registers(segments=8), cc.Registers(segments=16)
    for curve_index in range(cc.CURVES):
        for segment in range(8, 16):
            addr = cc.segment_address(curve_index, segment, 2)
            assert base.write(addr, 5) == cc.STATUS_ADDRESS_FAULT
            assert derivative.write(addr, 5) == 0
            assert derivative.read(addr) == 5
        assert derivative.write(cc.segment_address(curve_index, 16), 0) == cc.STATUS_ADDRESS_FAULT
        assert derivative.write(cc.segment_address(curve_index, 31, 3), 0) == cc.STATUS_ADDRESS_FAULT
    assert derivative.read(cc.segment_address(5, 15, 3)) is None


def test_reset_keeps_tables():
    regs = cc.Registers()
    assert regs.read(cc.segment_address(1, 2, 1)) is None
    regs.write(cc.segment_address(1, 2, 1), 1234)
    regs.write(cc.ADDR_CONTROL, 0)
    regs.reset()
    assert regs.read(cc.segment_address(1, 2, 1)) == 1234
    assert regs.read(cc.ADDR_CONTROL) == 0xBF


# BYPASS AND CLIP
def test_bypass_identity_every_code():
    regs, lattice = bypassed(), cc.Lattice()
    for code in range(4096):
        assert cc.process_pixel(regs, lattice, (code, 4095 - code, code ^ 0x555)) == \
            (sync_clamp(code), sync_clamp(4095 - code), sync_clamp(code ^ 0x555))


def test_sync_codes_clamped_with_open_range():
    regs = cc.Registers()
    regs.write(cc.ADDR_CONTROL, cc.CONTROL_RESET & ~0x80)
    regs.write(cc.ADDR_CLIP_LO, 0)
    regs.write(cc.ADDR_CLIP_HI, 4095)
    assert cc.process_pixel(regs, cc.Lattice(), (0, 15, 4095)) == (16, 16, 4079)
    assert cc.process_pixel(regs, cc.Lattice(), (16, 4079, 4080)) == (16, 4079, 4079)


def test_programmed_range():
    regs = cc.Registers()
    regs.write(cc.ADDR_CONTROL, cc.CONTROL_RESET & ~0x80)
    regs.write(cc.ADDR_CLIP_LO, 64)
    regs.write(cc.ADDR_CLIP_HI, 940)
    assert cc.process_pixel(regs, cc.Lattice(), (20, 500, 1000)) == (64, 500, 940)


# RANGE NORMALIZATION
def test_narrow_range_normalization():
    regs = enabled('norm_bypass')
    for channel in range(3):
        regs.write(cc.ADDR_NORM_BLACK + channel, 256)
        regs.write(cc.ADDR_NORM_GAIN + channel, 4788)
    assert cc.normalize(3760, 256, 4788) == 16384
    assert cc.normalize(64, 256, 4788) == -898
    assert cc.process_pixel(regs, cc.Lattice(), (2008, 256, 64)) == (2048, 16, 16)


# SEGMENT CURVES
def hand_table():
    table = [{'start': 0, 'shift': 3, 'base': 0, 'slope': 4096, 'curve': 0},
             {'start': 0, 'shift': 2, 'base': 100, 'slope': 8192, 'curve': 4096},
             {'start': 20000, 'shift': 0, 'base': 500, 'slope': 2048, 'curve': 0},
             {'start': 24000, 'shift': 0, 'base': 0, 'slope': 3, 'curve': -1}]
    table += [{'start': 32767, 'shift': 0, 'base': 0, 'slope': 0, 'curve': 0}] * (cc.SEGMENTS - 4)
    return table


def test_segment_hand_cases():
    table = hand_table()
    assert cc.evaluate_curve(table, 4000) == 2344
    assert cc.evaluate_curve(table, 0) == 100
    assert cc.evaluate_curve(table, -56) == -7
    assert cc.evaluate_curve(table, -32768) == -4096
    assert cc.evaluate_curve(table, 20000) == 500
    assert cc.evaluate_curve(table, 20001) == 501
    assert cc.evaluate_curve(table, 26048) == 1
    assert cc.evaluate_curve(table, 32767) == 0


def test_linearizer_in_pipeline():
    regs = enabled('linearizer_bypass')
    for curve_index in range(3):
        regs.load_curve(curve_index, hand_table())
    assert cc.process_pixel(regs, cc.Lattice(), (1000, 0, 1)) == (586, 25, 26)


def test_array_evaluator_matches_scalar():
    table = cc.fit_curve('hlg', 'gamma', cc.SEGMENTS)
    xs = list(range(-32768, 32768, 7)) + [32767]
    assert list(cc.evaluate_curve_array(table, xs)) == [cc.evaluate_curve(table, x) for x in xs]


def test_curve_registers_round_trip():
    table = cc.fit_curve('bt1886', 'linearize', cc.SEGMENTS)
    regs = cc.Registers()
    regs.load_curve(4, table)
    assert regs.curve_table(4) == table


def test_curve_registers_check_level():
    with pytest.raises(ValueError):
        cc.Registers(segments=16).load_curve(0, cc.fit_curve('pq', 'gamma', 8))
    with pytest.raises(ValueError):
        cc.curve_registers(0, cc.fit_curve('pq', 'gamma', 16), 8)


@pytest.mark.parametrize('kind', ['pq', 'hlg', 'bt1886'])
@pytest.mark.parametrize('direction', ['linearize', 'gamma'])
def test_widened_table_keeps_every_output(kind, direction):
    table = cc.fit_curve(kind, direction, 8)
    wide = cc.widen_table(table, 16)
    assert len(wide) == 16 and wide[:8] == table
    assert all(entry['start'] == 32767 and entry['slope'] == 0 and entry['curve'] == 0 for entry in wide[8:])
    xs = np.arange(-32768, 32768)
    assert np.array_equal(cc.evaluate_curve_array(wide, xs), cc.evaluate_curve_array(table, xs))


def test_widened_tables_in_pipeline():
    base = cc.Registers(segments=8)
    base.write(cc.ADDR_CONTROL, cc.CONTROL_RESET & ~0x16)
    base.write(cc.ADDR_LIFT, 30000)
    derivative = cc.Registers(segments=16)
    derivative.raw = dict(base.raw)
    for curve_index, (kind, direction) in enumerate([('pq', 'linearize'), ('hlg', 'linearize'),
                                                     ('bt1886', 'linearize'), ('pq', 'gamma'), ('hlg', 'gamma'),
                                                     ('bt1886', 'gamma')]):
        table = cc.fit_curve(kind, direction, 8)
        base.load_curve(curve_index, table)
        derivative.load_curve(curve_index, cc.widen_table(table, 16))
    lattice = cc.Lattice()
    rng = random.Random(16)
    for _ in range(500):
        rgb = tuple(rng.randrange(4096) for _ in range(3))
        assert cc.process_pixel(derivative, lattice, rgb) == cc.process_pixel(base, lattice, rgb)


@pytest.mark.parametrize('segments', [8, 16])
@pytest.mark.parametrize('kind', ['pq', 'hlg', 'bt1886'])
@pytest.mark.parametrize('direction', ['linearize', 'gamma'])
def test_fitted_curve_shape(kind, direction, segments):
    table = cc.fit_curve(kind, direction, segments)
    assert len(table) == segments
    assert table[0]['curve'] == 0 and table[0]['slope'] >= 0 and table[0]['base'] <= 0
    assert table[1]['start'] == 0
    for entry in table:
        for name in ('start', 'base', 'slope', 'curve'):
            assert -32768 <= entry[name] <= 32767
        assert 0 <= entry['shift'] <= 3
    y = cc.evaluate_curve_array(table, np.arange(-32768, 32768))
    assert np.all(np.diff(y) >= 0)


def test_bt1886_linearizer_bound():
    table = cc.fit_curve('bt1886', 'linearize', cc.SEGMENTS)
    xs = np.arange(0, 16385)
    error = np.abs(cc.evaluate_curve_array(table, xs) - cc.exact_curve('bt1886', 'linearize', xs))
    assert error.max() < 1.7


@pytest.mark.parametrize('kind', ['pq', 'hlg', 'bt1886'])
def test_gamma_closer_at_16(kind):
    xs = np.arange(0, 16385)
    exact = cc.exact_curve(kind, 'gamma', xs)
    worst = {segments: np.abs(cc.evaluate_curve_array(cc.fit_curve(kind, 'gamma', segments), xs) - exact).max()
             for segments in (8, 16)}
    assert worst[16] < 0.4 * worst[8]


# LIFT AND GAIN
def test_lift_gain():
    regs = enabled('lift_gain_bypass')
    for channel in range(3):
        regs.write(cc.ADDR_GAIN + channel, 8192)
        regs.write(cc.ADDR_LIFT + channel, -400 & 0xFFFF)
    assert cc.process_pixel(regs, cc.Lattice(), (1000, 100, 3000)) == (1900, 100, 4079)


# BALANCE MATRIX
def test_known_matrix():
    regs = enabled('matrix_bypass')
    for k, value in enumerate((2048, 2048, 0, 0, 4096, 0, 1024, 0, 3072)):
        regs.write(cc.ADDR_MATRIX + k, value)
    assert cc.process_pixel(regs, cc.Lattice(), (1000, 2000, 3000)) == (1500, 2000, 2500)


def test_negative_matrix_clips_to_black():
    regs = enabled('matrix_bypass')
    regs.write(cc.ADDR_MATRIX + 8, -4096 & 0xFFFF)
    assert cc.process_pixel(regs, cc.Lattice(), (1000, 2000, 3000)) == (1000, 2000, 16)


# KEY AND SECONDARY
def test_luma_key_blend():
    regs = enabled('key_bypass')
    regs.write(cc.ADDR_WINDOW_ENABLE, 1)
    regs.write(cc.ADDR_LUMA_LO, 3000)
    regs.write(cc.ADDR_LUMA_HI, 5000)
    regs.write(cc.ADDR_LUMA_SOFT, 64)
    for channel in range(3):
        regs.write(cc.ADDR_SEC_GAIN + channel, 2048)
    assert cc.process_pixel(regs, cc.Lattice(), (1000, 1000, 1000)) == (970, 970, 970)


def test_key_outside_window_passes():
    regs = enabled('key_bypass')
    regs.write(cc.ADDR_WINDOW_ENABLE, 1)
    regs.write(cc.ADDR_LUMA_LO, 3000)
    regs.write(cc.ADDR_LUMA_HI, 5000)
    regs.write(cc.ADDR_LUMA_SOFT, 64)
    for channel in range(3):
        regs.write(cc.ADDR_SEC_GAIN + channel, 2048)
    assert cc.process_pixel(regs, cc.Lattice(), (2000, 2000, 2000)) == (2000, 2000, 2000)


def test_open_windows_apply_full_secondary():
    regs = enabled('key_bypass')
    for channel in range(3):
        regs.write(cc.ADDR_SEC_LIFT + channel, 400)
    assert cc.process_pixel(regs, cc.Lattice(), (1000, 2000, 3000)) == (1100, 2100, 3100)


def test_saturation_window():
    regs = enabled('key_bypass')
    regs.write(cc.ADDR_WINDOW_ENABLE, 2)
    regs.write(cc.ADDR_SAT_LO, 1000)
    regs.write(cc.ADDR_SAT_HI, 3000)
    regs.write(cc.ADDR_SAT_SOFT, 16)
    for channel in range(3):
        regs.write(cc.ADDR_SEC_LIFT + channel, 4096)
    assert cc.process_pixel(regs, cc.Lattice(), (1500, 1000, 1000)) == (1512, 1012, 1012)


@pytest.mark.parametrize('hue_sin, expected', [(4095, (1507, 1007, 1007)), (-4095, (1500, 1000, 1000))])
def test_hue_window(hue_sin, expected):
    regs = enabled('key_bypass')
    regs.write(cc.ADDR_WINDOW_ENABLE, 4)
    regs.write(cc.ADDR_HUE_COS, 0)
    regs.write(cc.ADDR_HUE_SIN, hue_sin & 0x1FFF)
    regs.write(cc.ADDR_HUE_WIDTH, 4096)
    regs.write(cc.ADDR_HUE_SOFT, 8)
    for channel in range(3):
        regs.write(cc.ADDR_SEC_LIFT + channel, 4096)
    assert cc.process_pixel(regs, cc.Lattice(), (1500, 1000, 1000)) == expected


# 3D LUT
def test_identity_lattice():
    regs = enabled()
    regs.write(cc.ADDR_CONTROL, cc.CONTROL_RESET | 0x40)
    lattice = cc.Lattice.identity()
    for code in range(0, 4096, 5):
        rgb = (code, (code * 7) % 4096, 4095 - code)
        assert cc.process_pixel(regs, lattice, rgb) == tuple(sync_clamp(c) for c in rgb)


def test_known_lattice():
    regs = cc.Registers()
    regs.write(cc.ADDR_CONTROL, cc.CONTROL_RESET | 0x40)
    lattice = cc.Lattice.from_function(lambda r, g, b: (0, 0, 0))
    lattice.set_node(1, 1, 1, (4096, 4096, 4096))
    lattice.set_node(2, 1, 1, (8000, 0, 0))
    # v = (1792, 1536, 1280): corners (1,1,1), (2,1,1), (2,2,1), (2,2,2) with weights 256 each
    assert cc.process_pixel(regs, lattice, (448, 384, 320)) == (3024, 1024, 1024)


def test_lattice_channel_swap():
    regs = cc.Registers()
    regs.write(cc.ADDR_CONTROL, cc.CONTROL_RESET | 0x40)
    lattice = cc.Lattice.from_function(lambda r, g, b: (256 * b, 256 * g, 256 * r))
    assert cc.process_pixel(regs, lattice, (1000, 1000, 3000)) == (3000, 1000, 1000)
    assert cc.process_pixel(regs, lattice, (4095, 0, 0)) == (16, 16, 4079)


# LATTICE PACKING
def test_node_placement():
    lattice = cc.Lattice()
    lattice.set_node(0, 0, 0, (1, 2, 3))
    lattice.set_node(0, 0, 2, (4, 5, 6))
    lattice.set_node(0, 0, 4, (7, 8, 8191))
    assert lattice.word(0, 0) == (1 << 26 | 2 << 13 | 3) | (4 << 26 | 5 << 13 | 6) << 39 | \
        (7 << 26 | 8 << 13 | 8191) << 78
    lattice.set_node(16, 16, 16, (8191, 0, 1))
    assert lattice.word(0, 242) == (8191 << 26 | 1) << 78
    lattice.set_node(15, 3, 9, (1, 1, 1))
    assert lattice.word(7, (7 * 9 + 1) * 3 + 1) == (1 << 26 | 1 << 13 | 1) << 39


def test_lattice_word_round_trip():
    rng = random.Random(7)
    source = cc.Lattice.from_function(lambda r, g, b: tuple(rng.randrange(8192) for _ in range(3)))
    copy = cc.Lattice()
    for klass in range(8):
        for word_index in range(cc.BANK_WORDS):
            payload = cc.lattice_payload(source.word(klass, word_index))
            payload[3] |= 0xFFE0_0000
            copy.set_word(klass, word_index, cc.lattice_value(payload))
    for r in range(17):
        for g in range(17):
            for b in range(17):
                assert copy.node(r, g, b) == source.node(r, g, b)
    assert all(copy.word(k, w) == source.word(k, w) for k in range(8) for w in range(256))


def test_class_sizes():
    used = {}
    for r in range(17):
        for g in range(17):
            for b in range(17):
                klass, word_index, slot = cc.node_location(r, g, b)
                assert (klass, word_index, slot) not in used
                used[(klass, word_index, slot)] = (r, g, b)
    assert max(word_index for _, word_index, _ in used) == 242
    assert sum(1 for klass, _, _ in used if klass == 0) == 729


# RING PACKETS
def test_header_fields():
    word = cc.header(cc.OP_LATTICE_WRITE, 3, 4, cc.lattice_address(5, 200, 1))
    assert word == 0x2304_15C8
    assert cc.split_header(word | 1 << 31) == {'response': True, 'op': 2, 'hop': 3, 'length': 4, 'addr': 0x15C8}
