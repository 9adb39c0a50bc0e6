# -----------------------------------------------------------------------------
# test_model.py : checks of the data-path reference model
# -----------------------------------------------------------------------------
from pathlib import Path

import numpy as np
import pytest

import demod_model as m
import gen_tables as t

REPOSITORY = Path(__file__).resolve().parent.parent


def random_symbols(count, seed):
    return np.random.default_rng(seed).integers(0, 4, count)


def spans_holding(slot, count):
    return {w for w in range(count // 64) if 64 * w <= slot < 64 * w + m.SPAN}


# -----------------------------------------------------------------------------
# Constants package
# -----------------------------------------------------------------------------


def test_package_matches_generator():
    text = (REPOSITORY / "rtl" / "demod_tables_pkg.sv").read_text()
    assert text == t.package_text()


def test_tables_in_range():
    for table in (t.DETILT_COS, t.DETILT_SIN):
        assert min(table) >= -127 and max(table) <= 127
    flat = np.array([t.MF_COS, t.MF_SIN])
    assert flat.min() >= -127 and flat.max() <= 127
    largest = t.MF_LIMIT * max(c + s for c, s in zip(t.BM_COS, t.BM_SIN))
    assert (largest + t.BM_OFFSET) >> t.BM_SHIFT == t.BM_MAX


# -----------------------------------------------------------------------------
# Decoding
# -----------------------------------------------------------------------------


def test_noise_free_zero_errors():
    symbols = random_symbols(20480, seed=11)
    windows = m.decode_stream(m.modulate(symbols, seed=11))
    errors, bits = m.bit_errors(symbols, windows)
    assert bits >= 2 * 20000 - 2 * 192
    assert errors == 0


def test_error_count_sees_a_bad_window():
    symbols = random_symbols(640, seed=12)
    windows = m.decode_stream(m.modulate(symbols, seed=12))
    windows[3] = windows[3].copy()
    windows[3][5, 1] = 0
    assert m.bit_errors(symbols, windows)[0] == 1


def test_start_on_index_one():
    symbols = random_symbols(1279, seed=13)
    beats = m.sample_beats(m.modulate(symbols, first_slot=1, seed=13), first_slot=1)
    result = m.run_channel(beats)
    assert result.slot_state[0] == m.EMPTY
    assert result.count == 1280
    assert result.windows[0] == m.SKIPPED
    assert result.windows_skipped == 1
    assert result.framing_errors == 0
    decoded = {w: llr for w, llr in result.windows.items() if w > 0}
    assert len(decoded) == 18
    assert m.bit_errors(symbols, decoded, first_slot=1) == (0, 18 * 128)


def test_breaks_mid_stream():
    symbols = random_symbols(1600, seed=14)
    beats = m.sample_beats(m.modulate(symbols, seed=14))

    # Symbol 500 lost whole, so symbol 501 repeats idx 1; symbol 900 loses its second sample
    beats = beats[:1000] + beats[1002:1801] + beats[1802:]
    result = m.run_channel(beats)
    assert result.framing_errors == 2
    assert result.slot_state[500] == m.EMPTY
    assert result.slot_state[900] == m.EMPTY
    assert result.count == 1600

    broken = spans_holding(500, 1600) | spans_holding(900, 1600)
    skipped = {w for w, llr in result.windows.items() if isinstance(llr, str)}
    assert skipped == broken
    decoded = {w: llr for w, llr in result.windows.items() if w not in broken}
    assert max(decoded) > max(broken)
    assert m.bit_errors(symbols, decoded) == (0, 128 * len(decoded))


def test_first_symbol_loses_second_sample():
    symbols = random_symbols(640, seed=21)
    beats = m.sample_beats(m.modulate(symbols, seed=21))
    result = m.run_channel(beats[:1] + beats[2:])
    assert result.framing_errors == 1
    assert result.slot_state[:2] == [m.EMPTY, m.WRITTEN]
    assert result.windows[0] == m.SKIPPED
    decoded = {w: llr for w, llr in result.windows.items() if w > 0}
    assert len(decoded) == 8
    assert m.bit_errors(symbols, decoded) == (0, 128 * 8)


def test_discarded_slot_and_orphans():
    symbols = random_symbols(640, seed=15)
    beats = m.sample_beats(m.modulate(symbols, seed=15))
    orphan = m.Beat(0, 0, 0, 0, 0)
    packet = m.Beat(1, 0x200, 0, 1, 1)
    beats = [orphan] + beats[:300] + [packet, orphan] + beats[300:]
    result = m.run_channel(beats, discarded=[400])
    assert result.framing_errors == 1
    assert result.symbols_discarded == 1
    assert result.symbols_written == 639
    assert result.slot_state[400] == m.DISCARDED
    skipped = {w for w, llr in result.windows.items() if isinstance(llr, str)}
    assert skipped == spans_holding(400, 640)
    decoded = {w: llr for w, llr in result.windows.items() if w not in skipped}
    assert m.bit_errors(symbols, decoded) == (0, 128 * len(decoded))


def test_saturating_input():
    symbols = random_symbols(4096, seed=16)
    samples = m.modulate(symbols, amplitude=640, seed=16)
    assert samples.min() == m.INPUT_MIN and samples.max() == m.INPUT_MAX
    z = m.front_end(samples, np.arange(len(symbols)))
    assert z.min() == -t.MF_LIMIT and z.max() == t.MF_LIMIT
    assert np.mean(np.abs(z) == t.MF_LIMIT) > 0.05
    errors, bits = m.bit_errors(symbols, m.decode_stream(samples))
    assert bits > 0 and errors == 0


def test_ber_falls_with_snr():
    rows = m.ber_table((6.0, 9.0, 12.0), count=8192, seed=17)
    rates = [errors / bits for _, errors, bits in rows]
    assert 0.02 < rates[0] < 0.2
    assert rates[0] > rates[1] > rates[2]
    assert rates[2] < 2e-3


def test_clip():
    values = np.arange(m.LLR_MIN, m.LLR_MAX + 1)
    a0 = m.clip_llr(values, 7, "a0")
    a1 = m.clip_llr(values, 7, "a1")
    assert a0.min() == -8 and a0.max() == 7
    assert a1.min() == -7 and a1.max() == 7
    assert np.array_equal(m.clip_llr(values, 31, "a0"), values)
    assert np.array_equal(a0[values == 3], [3])
    with pytest.raises(ValueError):
        m.clip_llr(values, 0)


@pytest.mark.parametrize("level", range(1, 32))
def test_clip_by_revision(level):
    values = np.arange(m.LLR_MIN, m.LLR_MAX + 1)
    a0 = m.clip_llr(values, level, "a0")
    a1 = m.clip_llr(values, level, "A1")
    assert a0.min() == -(level + 1) and a0.max() == level
    assert a1.min() == -level and a1.max() == level
    assert np.array_equal(a0 == a1, values > -(level + 1))
    assert m.clip_llr(values, level).min() == a0.min()


def test_unknown_revision():
    with pytest.raises(ValueError):
        m.clip_llr([0], 5, "b0")
    with pytest.raises(ValueError):
        m.run_channel([], rev="a2")


def test_word_packing():
    z = np.array([[-127, 127], [0, -1], [5, -5], [100, -100]])
    word = m.pack_word(z)
    assert (word >> 8) & 0xFF == 0x81
    assert word & 0xFF == 0x7F
    assert np.array_equal(m.unpack_word(word), z)


# -----------------------------------------------------------------------------
# Modulo metrics
# -----------------------------------------------------------------------------


def test_modulo_compare_equals_true_max():
    rng = np.random.default_rng(18)
    base = rng.integers(0, 100000, size=(20000, 1))
    exact = base + rng.integers(0, 94, size=(20000, 4))
    assert np.array_equal(m.modulo_max(exact % 256), exact.max(axis=1) % 256)


def test_modulo_compare_fails_beyond_bound():
    exact = np.array([[0, 130, 60, 10]])
    with pytest.raises(ArithmeticError):
        m.modulo_max(exact % 256)


@pytest.mark.parametrize("case", ["extreme", "noisy", "saturated"])
def test_metric_spread_bound(case):
    stats = m.MetricStats()
    if case == "extreme":
        rng = np.random.default_rng(19)
        gamma = 31 * rng.integers(0, 2, size=(64, m.SPAN, 16, 4))
        m.decode_windows(gamma, stats)
    else:
        symbols = random_symbols(20480, seed=20)
        if case == "noisy":
            samples = m.modulate(symbols, ebn0_db=2.0, seed=20)
        else:
            samples = m.modulate(symbols, amplitude=2000, ebn0_db=6.0, seed=20)
        m.decode_stream(samples, stats=stats)
    assert stats.steps == m.SPAN + m.WINDOW
    assert stats.spread <= 62
    assert stats.candidate_difference <= 93


def test_metric_check_fails_on_wide_metrics():
    gamma = np.zeros((1, m.SPAN, 16, 4), dtype=np.int64)
    gamma[0, :, 0, 0] = 200
    with pytest.raises(ArithmeticError):
        m.decode_windows(gamma, m.MetricStats())


# -----------------------------------------------------------------------------
# Markers
# -----------------------------------------------------------------------------


def markers_of(events, chan=0):
    return {key: marker for key, marker in m.channel_output(events, chan)}


def test_marker_word():
    assert m.marker_word(0, True) == 0x800
    assert m.marker_word(5, False) == 5
    assert m.marker_word(2047, False) == 0x7FF
    assert m.marker_word(2048, False) == 0xFFF
    assert m.marker_word(3000, True) == 0xFFF


def test_marker_after_lost_sample():
    symbols = random_symbols(1300, seed=31)
    beats = m.sample_beats(m.modulate(symbols, seed=31))
    result = m.run_channel(beats[:2001] + beats[2002:])
    skipped = {w for w, llr in result.windows.items() if isinstance(llr, str)}
    assert skipped == {14, 15}
    markers = markers_of([("core_reset",)] + m.epoch_events(result, disabled=False), chan=1)
    assert markers[(0, 0)] == m.OutputBeat(1, 1, 1, 0x800)
    assert markers[(0, 16)] == m.OutputBeat(1, 1, 1, 2)
    assert all(markers[(0, w)] is None for w in range(1, 14))
    assert markers[(0, 17)] is None


def test_marker_after_start_on_index_one():
    symbols = random_symbols(400, seed=32)
    beats = m.sample_beats(m.modulate(symbols, first_slot=1, seed=32), first_slot=1)
    result = m.run_channel(beats)
    markers = markers_of(m.epoch_events(result, disabled=False))
    assert markers[(0, 1)].data == 0x801
    assert markers[(0, 2)] is None


def test_marker_counts_a_stall():
    symbols = random_symbols(2600, seed=33)
    beats = m.sample_beats(m.modulate(symbols, seed=33))
    result = m.run_channel(beats, discarded=range(900, 2000))
    skipped = sorted(w for w, llr in result.windows.items() if isinstance(llr, str))
    assert skipped == list(range(13, 32))
    markers = markers_of(m.epoch_events(result, disabled=False))
    assert markers[(0, 32)].data == len(skipped)


def test_marker_saturates():
    events = [("window", 0)] + [("skip", w) for w in range(1, 2048)] + [("window", 2048)]
    assert markers_of(events)[2048].data == 2047
    events = [("window", 0)] + [("skip", w) for w in range(1, 2049)] + [("window", 2049)]
    assert markers_of(events)[2049].data == 0xFFF


def test_marker_after_disable_and_drop():
    first = m.run_channel(m.sample_beats(m.modulate(random_symbols(300, seed=34), seed=34)))
    second = m.run_channel(m.sample_beats(m.modulate(random_symbols(300, seed=35), seed=35)))
    assert m.unsent_windows(300) == [3, 4]
    events = m.epoch_events(first, 0, dropped={2}) + m.epoch_events(second, 1)
    markers = markers_of(events)
    assert (0, 2) not in markers
    assert markers[(1, 0)].data == 0x800 | 3
    assert markers[(1, 1)] is None


def test_marker_after_fifo_reset():
    events = [("window", 0), ("window", 1), ("fifo_reset",), ("cut",), ("window", 2),
              ("fifo_reset",), ("window", 3), ("window", 4)]
    markers = markers_of(events)
    assert markers[0] is None and markers[1] is None
    assert markers[2].data == 0x801
    assert markers[3].data == 0x800
    assert markers[4] is None


def test_output_stream_places_markers():
    symbols = random_symbols(700, seed=36)
    beats = m.sample_beats(m.modulate(symbols, seed=36))
    result = m.run_channel(beats[:801] + beats[802:])
    delivered = [w for w, llr in result.windows.items() if not isinstance(llr, str)]
    stream = m.output_stream([result], chan=0, level=7)
    markers = [n for n, beat in enumerate(stream) if beat.type == 1]
    assert len(stream) == 64 * len(delivered) + len(markers)
    assert all(stream[n].first == 1 and stream[n + 1].first == 1 for n in markers)
    assert [stream[n].data for n in markers] == [0x800, 2]
    llr = [beat for beat in stream if beat.type == 0]
    assert sum(beat.first for beat in llr) == len(delivered)
    values = np.array([[(b.data >> 6) - 64 * (b.data >> 11), (b.data & 63) - 64 * ((b.data >> 5) & 1)] for b in llr])
    assert values.min() >= -8 and values.max() <= 7


# -----------------------------------------------------------------------------
# Rev A1 spectral inversion
# -----------------------------------------------------------------------------


def invert_packet(value):
    return m.Beat(1, 0x200 | m.ADDR_INVERT, value, 0, 0)


def conjugated(beats, first, last=None):
    """beats with Q inverted on the sample beats first .. last - 1, by hand."""
    last = len(beats) if last is None else last
    return [b._replace(q=-b.q - 1) if first <= n < last else b for n, b in enumerate(beats)]


def without_packets(beats):
    return [b for b in beats if b.type == 0]


def same_windows(a, b):
    if a.windows.keys() != b.windows.keys():
        return False
    return all(np.array_equal(a.windows[w], b.windows[w]) for w in a.windows)


def test_conjugate_q_is_ones_complement():
    for q in (-512, -1, 0, 1, 200, 511):
        assert m.conjugate_q(q) == ~q
        assert m.conjugate_q(q) & 0x3FF == (q & 0x3FF) ^ 0x3FF
        assert m.INPUT_MIN <= m.conjugate_q(q) <= m.INPUT_MAX


def test_invert_write_decoding():
    assert m.invert_write(invert_packet(1)) == 1
    assert m.invert_write(invert_packet(0)) == 0
    assert m.invert_write(m.Beat(1, 0x200 | m.ADDR_INVERT, 0x3FE, 0, 0)) == 0
    assert m.invert_write(m.Beat(1, m.ADDR_INVERT, 1, 0, 0)) is None
    assert m.invert_write(m.Beat(1, 0x201, 1, 0, 0)) is None
    assert m.invert_write(m.Beat(0, 0x202, 1, 1, 0)) is None


def test_rev_a0_ignores_inversion():
    beats = m.sample_beats(m.modulate(random_symbols(400, seed=41), seed=41, ebn0_db=9.0))
    with_packet = beats[:100] + [invert_packet(1)] + beats[100:]
    plain = m.run_channel(beats)
    assert same_windows(m.run_channel(with_packet, rev="a0"), plain)
    assert same_windows(m.run_channel(beats, rev="a0", invert=1), plain)
    assert not same_windows(m.run_channel(with_packet, rev="a1"), plain)


def test_high_side_lo_decodes_when_inverted():
    symbols = random_symbols(1280, seed=42)
    samples = m.modulate(symbols, seed=42)
    samples[..., 1] = -samples[..., 1]
    beats = m.sample_beats(samples)
    inverted = m.run_channel([invert_packet(1)] + beats, rev="a1")
    assert m.bit_errors(symbols, inverted.windows) == (0, 128 * len(inverted.windows))
    assert m.bit_errors(symbols, m.run_channel(beats, rev="a1").windows)[0] > 1000
    assert same_windows(m.run_channel(beats, rev="a1", invert=1), inverted)


def next_symbol_beat(position):
    return position + position % 2


@pytest.mark.parametrize("position", [1, 200, 201, 202, 203])
def test_inversion_starts_at_the_next_symbol(position):
    """A write ahead of beat position inverts from the first symbol that starts at
    or after it, whether it falls between symbols (even) or between a symbol's
    samples (odd)."""
    beats = m.sample_beats(m.modulate(random_symbols(500, seed=43), seed=43, ebn0_db=9.0))
    packet_set = [invert_packet(1)]
    packet_clear = [invert_packet(0)]
    played = beats[:position] + packet_set + beats[position:600] + packet_clear + beats[600:]
    expected = m.run_channel(conjugated(beats, next_symbol_beat(position), 600))
    result = m.run_channel(played, rev="a1")
    assert result.words == expected.words
    assert same_windows(result, expected)
    assert result.framing_errors == 0 and result.symbols_written == 500


def test_write_between_samples_keeps_the_symbol():
    symbols = random_symbols(640, seed=44)
    samples = m.modulate(symbols, seed=44, ebn0_db=12.0)
    samples[151:401, :, 1] = -samples[151:401, :, 1]
    beats = m.sample_beats(samples)
    played = beats[:301] + [invert_packet(1)] + beats[301:801] + [invert_packet(0)] + beats[801:]
    result = m.run_channel(played, rev="a1")
    plain = m.run_channel(beats)
    inverted = m.run_channel(conjugated(beats, 0))

    # Both samples of symbols 150 and 400 keep the value held at their first
    assert result.words[150] == plain.words[150] != inverted.words[150]
    assert result.words[151] == inverted.words[151] != plain.words[151]
    assert result.words[400] == inverted.words[400] != plain.words[400]
    assert result.words[401] == plain.words[401] != inverted.words[401]

    expected = m.run_channel(conjugated(beats, 302, 802))
    assert result.words == expected.words
    assert same_windows(result, expected)
    assert m.bit_errors(symbols, result.windows) == (0, 128 * len(result.windows))


def test_write_beside_framing_faults():
    """Symbol 100 loses its second sample after a set, and a clear falls between
    the samples of symbol 200, which an orphan follows."""
    beats = m.sample_beats(m.modulate(random_symbols(400, seed=45), seed=45, ebn0_db=9.0))
    played = (beats[:201] + [invert_packet(1)] + beats[202:401] + [invert_packet(0)]
              + beats[401:402] + [beats[401]] + beats[402:])
    result = m.run_channel(played, rev="a1")
    expected = m.run_channel(conjugated(without_packets(played), 201, 401))
    assert result.words == expected.words
    assert same_windows(result, expected)
    assert 100 not in result.words and 200 in result.words
    assert result.framing_errors == 2 and result.symbols_written == 399
