"""Hand-worked checks of the reference model, and of the committed vector cases."""

import copy
import filecmp
import os
import re
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import ppr_model as m  # noqa: E402


def word(base, delta):
    return (base & 0xFFFF) << 16 | (delta & 0xFFFF)


def coeff(values):
    return sum(v << (4 * k) for k, v in enumerate(values))


def block_with(config, tables=None, taps=5):
    """A block with channel config {channel: [six values]} and table words {(lane, word): data}.

    The hand-worked cases below are worked for five taps unless they say otherwise."""
    ppr = m.Ppr(taps=taps)
    for channel, values in config.items():
        for index, value in enumerate(values):
            assert ppr.write(m.config_address(channel, index), value) == m.OKAY
    for (lane, address), data in (tables or {}).items():
        assert ppr.write(m.table_address_of(lane, address), data) == m.OKAY
    return ppr


def samples(values):
    row = [0] * m.CHANNELS
    for channel, value in values.items():
        row[channel] = value
    return row


# Filter

def test_impulse_per_tap():
    coefficients = [3, 5, 7, 11, 13]
    outputs = []
    for n in range(6):
        history = [100 if k == n else 0 for k in range(5)]
        outputs.append(m.fir(history, coefficients, 1))
    assert outputs == [150, 250, 350, 550, 650, 0]


def test_fir_shift_truncates_towards_minus_infinity():
    assert m.fir([3], [1], 1) == 1
    assert m.fir([7], [1], 2) == 1
    assert m.fir([-7], [1], 2) == 0
    assert m.fir([-1], [1], 0) == 0


def history_with_sum(total):
    """Five differences of at most 4095 whose sum with [15, 15, 15, 15, 1] is total."""
    quotient, remainder = divmod(total, 15)
    parts = [min(4095, max(0, quotient - 4095 * k)) for k in range(4)]
    return parts + [remainder]


WIDE = [15, 15, 15, 15, 1]


@pytest.mark.parametrize("shift", [0, 1, 2, 3])
def test_fir_clamps(shift):
    top = 16383 << shift
    step = 1 << shift
    assert m.fir(history_with_sum(top), WIDE, shift) == 16383
    assert m.fir(history_with_sum(top - step), WIDE, shift) == 16382
    assert m.fir(history_with_sum(top + step - 1), WIDE, shift) == 16383
    assert m.fir(history_with_sum(top + step), WIDE, shift) == 16383
    assert m.fir(history_with_sum(step), WIDE, shift) == 1
    assert m.fir(history_with_sum(step - 1), WIDE, shift) == 0
    assert m.fir([-1, 0, 0, 0, 0], WIDE, shift) == 0
    assert m.fir([-4095, 0, 0, 0, 0], WIDE, shift) == 0


def test_fir_clamp_values_per_shift():
    # 15 * 4095 * 5 = 307125
    assert [m.fir([4095] * 5, [15] * 5, s) for s in range(4)] == [16383] * 4
    # 15 * 4095 = 61425: 61425, 30712, 15356, 7678
    assert [m.fir([4095], [15], s) for s in range(4)] == [16383, 16383, 15356, 7678]


def test_coefficient_fields():
    assert m.coefficients_of(0x54321, 5) == [1, 2, 3, 4, 5]
    assert m.coefficients_of(0xFEDCBA, 6) == [10, 11, 12, 13, 14, 15]


# Peak finder

def test_peak_rule_edges():
    assert m.peak_decision(100, 101, 101, 100) is True
    assert m.peak_decision(101, 101, 50, 0) is False
    assert m.peak_decision(100, 200, 201, 0) is False
    assert m.peak_decision(100, 200, 150, 201) is False
    assert m.peak_decision(100, 200, 150, 200) is True
    assert m.peak_decision(100, 200, 150, 199) is True
    assert m.peak_decision(100, 200, 150, 200, armed=False) is False
    assert m.peak_decision(100, 200, 150, 0, armed=False) is False


def test_peak_threshold_extremes():
    assert m.peak_decision(16382, 16383, 16383, 16383) is True
    assert m.peak_decision(0, 16382, 0, 16383) is False
    # y is never negative, so at threshold 0 a crossing at 0 cannot rise and 1 is the least peak
    assert m.peak_decision(0, 0, 0, 0) is False
    assert m.peak_decision(0, 1, 1, 0) is True


# Saturation unit

def test_saturation_assignment_to_the_crossing_itself():
    assert m.saturation_detection(4095, 3001, 2001, 3000, 2000) == (1, 1000)


def test_saturation_t1_boundary_goes_to_next_crossing():
    assert m.saturation_detection(4095, 3000, 2001, 3000, 2000) == (2, 999)


def test_saturation_t2_boundary_goes_to_next_crossing():
    assert m.saturation_detection(4095, 3001, 2000, 3000, 2000) == (2, 1001)


def test_saturation_slope_clamps():
    assert m.saturation_detection(4095, 2000, 3000, 0, 0) == (1, 0)
    assert m.saturation_detection(4095, 4094, 0, 4093, 0) == (2, 4094)


def test_saturation_needs_first_4095_and_arming():
    assert m.saturation_detection(4095, 4095, 3000, 0, 0) is None
    assert m.saturation_detection(4094, 3000, 2000, 0, 0) is None
    assert m.saturation_detection(4095, 3000, 2000, 0, 0, armed=False) is None


# Table and interpolation

def test_table_address_per_slot():
    # y = 4660 = 36 * 128 + 52
    assert m.table_address(0, False, 4660, 0) == (36, 52)
    assert m.table_address(1, False, 4660, 0) == (164, 52)
    assert m.table_address(2, False, 4660, 0) == (292, 52)
    assert m.table_address(2, False, 16383, 0) == (383, 127)
    # slope 1000 = 7 * 128 + 104
    assert m.table_address(0, True, 4660, 1000) == (391, 104)
    assert m.table_address(1, True, 0, 1000) == (423, 104)
    assert m.table_address(2, True, 0, 4094) == (479, 126)


def test_interpolation_rounds_half_up():
    assert m.interpolate(word(1000, 1), 64) == 1001
    assert m.interpolate(word(1000, 3), 64) == 1002
    assert m.interpolate(word(1000, -1), 64) == 1000
    assert m.interpolate(word(1000, -3), 64) == 999
    assert m.interpolate(word(1000, 1), 63) == 1000
    assert m.interpolate(word(1000, -1), 65) == 999
    # -32768 * 64 / 128 = -16384 exactly
    assert m.interpolate(word(20000, -32768), 64) == 3616


def test_interpolation_clamps():
    assert m.interpolate(word(10, -32768), 127) == 0
    assert m.interpolate(word(0, -2), 64) == 0
    assert m.interpolate(word(0xFFFF, 0x7FFF), 127) == 4095
    assert m.interpolate(word(0x8000, 0), 0) == 4095
    # 129 * 127 = 16383, (16383 + 64) >> 7 = 128
    assert m.interpolate(word(3967, 129), 127) == 4095
    assert m.interpolate(word(3967, 128), 127) == 4094


def test_word_packing():
    assert m.output_word(True, True, 0xABC) == 0x3ABC
    assert m.pack_trig_data([0] * 17 + [0x2001]) == 0x2001 << (14 * 17)
    assert m.pack_adc_data([5] + [0] * 17) == 5
    assert m.unpack_adc_data(0xABC << 12)[1] == 0xABC


# Register map

def test_identifier_and_reset_values():
    ppr = m.Ppr(taps=5)
    assert ppr.read(m.ID_ADDRESS) == (m.OKAY, 0x50520105)
    assert m.Ppr(taps=6).read(m.ID_ADDRESS) == (m.OKAY, 0x50520106)
    for address in (0x4, 0x8, 0xC, 0x10, 0x400, 0x634):
        assert ppr.read(address) == (m.OKAY, 0)


@pytest.mark.parametrize("address", [0x0014, 0x03FC, 0x0418, 0x041C, 0x0640, 0x3FFC,
                                     0x7000, 0x7FFC])
def test_unmapped_addresses(address):
    ppr = m.Ppr()
    assert ppr.read(address) == (m.ERROR, 0)
    assert ppr.write(address, 1) == m.ERROR


def test_read_only_writes():
    ppr = m.Ppr(taps=5)
    for address in (m.ID_ADDRESS, m.LANE_STATUS_ADDRESS, m.CROSSING_COUNT_ADDRESS):
        assert ppr.write(address, 0xFFFFFFFF) == m.ERROR
    assert ppr.read(m.ID_ADDRESS) == (m.OKAY, 0x50520105)
    assert ppr.read(m.LANE_STATUS_ADDRESS) == (m.OKAY, 0)


def test_size_and_alignment():
    ppr = m.Ppr()
    assert ppr.write(0x0404, 7, size=0) == m.ERROR
    assert ppr.write(0x0404, 7, size=1) == m.ERROR
    assert ppr.read(0x0404, size=3) == (m.ERROR, 0)
    assert ppr.write(0x0406, 7) == m.ERROR
    assert ppr.read(0x4001) == (m.ERROR, 0)
    assert ppr.read(0x0404) == (m.OKAY, 0)


def test_register_widths():
    ppr = m.Ppr(taps=5)
    expected = [0xFFF, 0xFFFFF, 0x3, 0x3FFF, 0xFFF, 0xFFF]
    for index, value in enumerate(expected):
        assert ppr.write(0x0400 + 0x20 * 17 + 4 * index, 0xFFFFFFFF) == m.OKAY
        assert ppr.read(0x0620 + 4 * index) == (m.OKAY, value)
    assert ppr.write(m.LANE_ENABLE_ADDRESS, 0xFFFFFFC1) == m.OKAY
    assert ppr.read(m.LANE_ENABLE_ADDRESS) == (m.OKAY, 0x01)


def test_table_access_rules():
    ppr = m.Ppr()
    assert ppr.write(0x4800 + 4 * 100, 0xCAFE0001) == m.OKAY
    assert ppr.read(0x4800 + 4 * 100) == (m.OKAY, 0xCAFE0001)

    # Enabled lane 1, before any strobe
    assert ppr.write(m.LANE_ENABLE_ADDRESS, 0x02) == m.OKAY
    assert ppr.write(0x4800 + 4 * 100, 0) == m.ERROR
    assert ppr.read(0x4800 + 4 * 100) == (m.ERROR, 0)
    assert ppr.write(0x4000, 5) == m.OKAY

    # Running lane with its enable already cleared
    ppr.strobe([0] * 18)
    assert ppr.read(m.LANE_STATUS_ADDRESS) == (m.OKAY, 0x02)
    assert ppr.write(m.LANE_ENABLE_ADDRESS, 0) == m.OKAY
    assert ppr.read(m.LANE_STATUS_ADDRESS) == (m.OKAY, 0x02)
    assert ppr.write(0x4800, 1) == m.ERROR

    # Drained after 12 cycles
    ppr.strobe([0] * 18, 3)
    ppr.strobe([0] * 18, 12)
    assert ppr.read(m.LANE_STATUS_ADDRESS) == (m.OKAY, 0)
    assert ppr.write(0x4800 + 4 * 100, 0x00010002) == m.OKAY
    assert ppr.read(0x4800 + 4 * 100) == (m.OKAY, 0x00010002)


def test_configuration_of_running_lane_is_refused():
    ppr = m.Ppr()
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x04)
    assert ppr.write(m.config_address(7, m.SHIFT), 2) == m.OKAY
    ppr.strobe([0] * 18)
    assert ppr.write(m.config_address(5, m.SHIFT), 1) == m.OKAY
    with pytest.raises(m.ScriptError):
        ppr.write(m.config_address(7, m.SHIFT), 3)
    assert ppr.read(m.config_address(7, m.SHIFT)) == (m.OKAY, 2)


def test_status_is_write_one_to_clear():
    ppr = m.Ppr()
    ppr.strobe([0] * 18)
    assert ppr.strobe([0] * 18, 2) is None
    assert ppr.read(m.STATUS_ADDRESS) == (m.OKAY, 1)
    assert ppr.write(m.STATUS_ADDRESS, 0) == m.OKAY
    assert ppr.read(m.STATUS_ADDRESS) == (m.OKAY, 1)
    assert ppr.write(m.STATUS_ADDRESS, 0xFFFFFFFF) == m.OKAY
    assert ppr.read(m.STATUS_ADDRESS) == (m.OKAY, 0)


# Whole block

ONE_HOT_CHANNEL = [0, 1, 0, 0, 0, 0]
LINEAR_LOW_WORDS = {(0, w): word(w * 128, 128) for w in range(4)}


def test_impulse_through_slot_one():
    # Channel 1: c2 = 9, shift 2, pedestal 100; impulse of 40 at crossing 8
    config = {1: [100, coeff([0, 0, 9, 0, 0]), 2, 0, 4095, 4095]}
    tables = {(0, 128): word(0, 128)}
    ppr = block_with(config, tables)
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
    outputs = []
    for n in range(14):
        outputs.append(ppr.strobe(samples({1: 140 if n == 8 else 100})))
    # y[10] = 9 * 40 >> 2 = 90, decided with sample 11
    for n, words in enumerate(outputs):
        assert words[1] == (0x1000 | 90 if n == 11 else 0)
        assert words[0] == 0 and words[2] == 0
    assert ppr.read(m.CROSSING_COUNT_ADDRESS) == (m.OKAY, 14)


def test_peak_arming_after_enable():
    # Channel 0: y = x. A bump at crossing 4 is decided with sample 5, before arming.
    config = {0: [0, coeff([1, 0, 0, 0, 0]), 0, 0, 4095, 4095]}
    for bump, flagged in ((4, False), (5, True)):
        ppr = block_with(config, LINEAR_LOW_WORDS)
        ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
        outputs = [ppr.strobe(samples({0: 10 if n == bump else 0})) for n in range(9)]
        expected = [0] * 9
        if flagged:
            expected[bump + 1] = 0x1000 | 10
        assert [words[0] for words in outputs] == expected


def test_peak_at_threshold_16383():
    # Channel 0: y = 15 x[n] + x[n-1], so 3 then 1092 gives 16383 and 2 then 1092 gives 16382.
    # 4094 alone gives 61410, which clamps to 16383.
    config = {0: [0, coeff([15, 1, 0, 0, 0]), 0, 16383, 4095, 4095]}
    # y = 16383 reads word 127 with fraction 127: 1000 + (128 * 127 + 64) >> 7 = 1127
    ppr = block_with(config, {(0, 127): word(1000, 128)})
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
    stream = [0] * 6 + [3, 1092, 0, 0, 2, 1092, 0, 0, 0, 4094, 0, 0]
    outputs = [ppr.strobe(samples({0: x}))[0] for x in stream]
    expected = [0] * len(stream)
    expected[8] = expected[16] = 0x1000 | 1127
    assert outputs == expected


def test_peak_at_threshold_0():
    # Channel 0: y = x. The flat 0 before the bump is never a peak, the bump of 1 is.
    config = {0: [0, coeff([1, 0, 0, 0, 0]), 0, 0, 4095, 4095]}
    ppr = block_with(config, LINEAR_LOW_WORDS)
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
    outputs = [ppr.strobe(samples({0: x}))[0] for x in [0] * 7 + [1, 0, 0, 0]]
    assert outputs == [0] * 8 + [0x1000 | 1, 0, 0]


def test_flat_input_after_enable_gives_no_peak():
    # Flat 100, c = 15 each, shift 3: y = 187, 375, 562, 750, 937, 937, ...
    config = {0: [0, coeff([15] * 5), 3, 500, 4095, 4095]}
    ppr = block_with(config)
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
    outputs = [ppr.strobe(samples({0: 100})) for _ in range(12)]
    assert all(words[0] == 0 for words in outputs)


def test_saturation_not_armed_right_after_enable():
    config = {0: [0, 0, 0, 16383, 0, 0]}
    ppr = block_with(config, {(0, 384): word(0, 0)})
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
    outputs = [ppr.strobe(samples({0: x})) for x in (100, 4095, 4095, 50, 4095, 4095, 0, 0)]
    # Only the 4095 at sample 4 counts: x[3] = 50 > 0 and x[2] = 4095 > 0, so crossing 4,
    # decided with sample 5. Slope clamp(50 - 4095) = 0, so word 384 with fraction 0.
    assert [words[0] for words in outputs] == [0, 0, 0, 0, 0, 0x2000, 0, 0]


def test_saturation_state_machine():
    # Channel 2 (slot 2): T1 = 3600, T2 = 2000
    config = {2: [0, 0, 0, 16383, 3600, 2000]}
    tables = {(0, 448 + 3): word(1000, 0), (0, 448): word(2000, 0)}
    ppr = block_with(config, tables)
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
    stream = [100, 100, 3000, 3500, 4095, 3900, 4095, 2500, 100]
    outputs = [ppr.strobe(samples({2: x}))[2] for x in stream]
    # Sample 4: 3500 is not above 3600, so crossing 5 with slope 500 (word 451, fraction 116)
    # Sample 6: 3900 > 3600 and 4095 > 2000, so crossing 6 with slope 0 (word 448)
    assert outputs == [0, 0, 0, 0, 0, 0, 0x2000 | 1000, 0x2000 | 2000, 0]


def test_peak_and_saturation_on_one_crossing():
    # Channel 0: y = x - 400, T1 3000, T2 2000, threshold 200
    config = {0: [400, coeff([1, 0, 0, 0, 0]), 0, 200, 3000, 2000]}
    # slope 500 = 3 * 128 + 116: word 387, base 1000, delta -128 gives 1000 - 116 = 884
    tables = {(0, 387): word(1000, -128)}
    ppr = block_with(config, tables)
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
    stream = [400] * 7 + [3000, 3500, 4095, 4095, 1000, 400]
    outputs = [ppr.strobe(samples({0: x}))[0] for x in stream]
    assert outputs == [0] * 10 + [0x3000 | 884, 0, 0]


def test_disabled_lane_words_are_zero_and_arming_restarts():
    config = {3: [0, coeff([1, 0, 0, 0, 0]), 0, 0, 4095, 4095]}
    tables = {(1, 0): word(0, 128)}
    ppr = block_with(config, tables)
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x02)
    first = [ppr.strobe(samples({3: x}))[3] for x in (0, 0, 0, 0, 0, 0, 0, 20)]
    assert first == [0] * 8

    # The disabling strobe would have decided the peak at crossing 7
    ppr.write(m.LANE_ENABLE_ADDRESS, 0)
    words = ppr.strobe(samples({3: 0}), 3)
    assert words == [0] * 18
    with pytest.raises(m.ScriptError):
        ppr.read(m.LANE_STATUS_ADDRESS)
    ppr.strobe(samples({3: 0}), 12)
    assert ppr.read(m.LANE_STATUS_ADDRESS) == (m.OKAY, 0)

    # Re-enabled, a bump at crossing 3 is not armed and leaves nothing
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x02)
    again = [ppr.strobe(samples({3: x}))[3] for x in (0, 0, 0, 30, 0, 0, 0, 0, 0)]
    assert again == [0] * 9
    assert ppr.read(m.CROSSING_COUNT_ADDRESS) == (m.OKAY, 19)


def test_enable_takes_effect_at_next_strobe_after_drain():
    ppr = m.Ppr()
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x20)
    assert ppr.read(m.LANE_STATUS_ADDRESS) == (m.OKAY, 0)
    ppr.strobe([0] * 18)
    assert ppr.read(m.LANE_STATUS_ADDRESS) == (m.OKAY, 0x20)
    ppr.write(m.LANE_ENABLE_ADDRESS, 0)
    ppr.strobe([0] * 18, 3)
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x20)
    # Still draining 3 cycles after the disable, so the timing decides: refused
    with pytest.raises(m.ScriptError):
        ppr.strobe([0] * 18, 3)


def copy_of(ppr):
    return copy.deepcopy(ppr)


@pytest.mark.parametrize("gap, state", [(12, m.DRAIN), (13, m.IDLE)])
def test_strobe_twelve_cycles_after_disable_still_sees_drain(gap, state):
    ppr = m.Ppr()
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
    ppr.strobe([0] * 18)
    ppr.write(m.LANE_ENABLE_ADDRESS, 0)
    ppr.strobe([0] * 18, 3)
    ppr.strobe([0] * 18, gap)
    assert ppr.lanes[0].state == state


def test_enable_during_drain_waits_for_idle():
    ppr = m.Ppr()
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
    ppr.strobe([0] * 18)
    ppr.write(m.LANE_ENABLE_ADDRESS, 0)
    ppr.strobe([0] * 18, 3)
    for _ in range(3):
        ppr.strobe([0] * 18, 3)
    # 9 cycles since the disabling strobe with exact timing: still draining
    assert ppr.lanes[0].state == m.DRAIN
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
    with pytest.raises(m.ScriptError):
        m.Ppr.strobe(copy_of(ppr), [0] * 18, 3)
    assert ppr.lanes[0].state == m.DRAIN
    # At least 13 cycles by the next strobe, so the lane is idle there and starts again
    ppr.strobe([0] * 18, 4)
    assert ppr.lanes[0].state == m.RUN
    assert ppr.read(m.LANE_STATUS_ADDRESS) == (m.OKAY, 0x01)


def test_early_strobe():
    config = {0: [0, coeff([1, 0, 0, 0, 0]), 0, 0, 4095, 4095]}
    ppr = block_with(config, LINEAR_LOW_WORDS)
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
    for _ in range(8):
        assert ppr.strobe(samples({0: 0}), 3) is not None
    # An early strobe's bump of 50 is ignored, and its two cycles count towards the next
    assert ppr.strobe(samples({0: 50}), 2) is None
    assert ppr.read(m.STATUS_ADDRESS) == (m.OKAY, 1)
    assert ppr.read(m.CROSSING_COUNT_ADDRESS) == (m.OKAY, 8)
    outputs = []
    outputs.append(ppr.strobe(samples({0: 0}), 2))
    outputs.append(ppr.strobe(samples({0: 0}), 3))
    assert [words[0] for words in outputs] == [0, 0]
    assert ppr.strobe(samples({0: 0}), 1) is None
    assert ppr.strobe(samples({0: 0}), 1) is None
    assert ppr.strobe(samples({0: 0}), 1) is not None
    assert ppr.read(m.CROSSING_COUNT_ADDRESS) == (m.OKAY, 11)


def test_early_strobe_after_ahb_op_is_refused():
    ppr = m.Ppr()
    ppr.strobe([0] * 18)
    ppr.read(m.STATUS_ADDRESS)
    with pytest.raises(m.ScriptError):
        ppr.strobe([0] * 18, 2)


def test_crossing_count_runs_with_lanes_idle_and_wraps():
    ppr = m.Ppr()
    for _ in range(5):
        assert ppr.strobe([4095] * 18) == [0] * 18
    assert ppr.read(m.CROSSING_COUNT_ADDRESS) == (m.OKAY, 5)
    ppr.crossing_count = 0xFFFFFFFF
    ppr.strobe([0] * 18)
    assert ppr.read(m.CROSSING_COUNT_ADDRESS) == (m.OKAY, 0)


def test_compute_reset_refuses_transfers_and_strobes():
    ppr = m.Ppr()
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x3F)
    ppr.write(0x0400, 0x123)
    ppr.strobe([0] * 18)
    ppr.reset(held=True)
    assert ppr.read(m.ID_ADDRESS) == (m.ERROR, 0)
    assert ppr.write(0x0400, 1) == m.ERROR
    assert ppr.strobe([0] * 18) is None
    ppr.release()
    assert ppr.read(m.CROSSING_COUNT_ADDRESS) == (m.OKAY, 0)
    assert ppr.read(m.STATUS_ADDRESS) == (m.OKAY, 0)
    assert ppr.read(m.LANE_ENABLE_ADDRESS) == (m.OKAY, 0)
    assert ppr.read(m.LANE_STATUS_ADDRESS) == (m.OKAY, 0)
    assert ppr.read(0x0400) == (m.OKAY, 0)


def test_unwritten_table_word_is_refused():
    config = {0: [0, coeff([1, 0, 0, 0, 0]), 0, 0, 4095, 4095]}
    ppr = block_with(config)
    ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
    for n in range(6):
        ppr.strobe(samples({0: 0}))
    ppr.strobe(samples({0: 10}))
    with pytest.raises(m.ScriptError):
        ppr.strobe(samples({0: 0}))


# Committed cases

def test_generator_reproduces_committed_cases(tmp_path):
    committed = os.path.join(HERE, "cases")
    result = subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"),
                             "--out", str(tmp_path), "--quiet"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    produced = sorted(os.listdir(tmp_path))
    assert produced == sorted(os.listdir(committed))
    assert len(produced) == 14
    match, mismatch, errors = filecmp.cmpfiles(committed, str(tmp_path), produced, shallow=False)
    assert mismatch == [] and errors == []


def test_case_file_format():
    committed = os.path.join(HERE, "cases")
    for name in sorted(os.listdir(committed)):
        with open(os.path.join(committed, name)) as handle:
            lines = handle.read().splitlines()
        assert lines[0].startswith("// generated by tests/gen_cases.py")
        assert all(len(line) == 64 and int(line, 16) >= 0 for line in lines[1:])
        if name.endswith(".exp.hex"):
            assert lines[-1] == "f" * 64
        else:
            assert lines[-1] == "0" * 64


def test_default_taps_matches_the_package():
    package = open(os.path.join(HERE, "..", "rtl", "ppr_pkg.sv")).read()
    taps = int(re.search(r"parameter int TAPS = (\d+);", package).group(1))
    assert m.TAPS_DEFAULT == taps


def test_peak_arming_with_four_taps():
    # Channel 0: y = x. A bump at crossing 3 is decided with sample 4, one short of arming.
    config = {0: [0, coeff([1, 0, 0, 0]), 0, 0, 4095, 4095]}
    for bump, flagged in ((3, False), (4, True)):
        ppr = block_with(config, LINEAR_LOW_WORDS, taps=4)
        ppr.write(m.LANE_ENABLE_ADDRESS, 0x01)
        outputs = [ppr.strobe(samples({0: 10 if n == bump else 0})) for n in range(8)]
        peaks = [n for n, words in enumerate(outputs) if words[0] & 0x1000]
        assert peaks == ([bump + 1] if flagged else [])
