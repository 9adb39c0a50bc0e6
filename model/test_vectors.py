# -----------------------------------------------------------------------------
# test_vectors.py : checks of the rev A1 test vectors
# -----------------------------------------------------------------------------
from pathlib import Path

import numpy as np

import demod_model as m
import gen_vectors as v

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def test_respin_file_is_current():
    words = v.encode(v.run_epochs("respin"), v.REVISION["respin"])
    lines = (CASES / "respin.hex").read_text().splitlines()
    assert lines[0].startswith("// respin.hex")
    assert [int(line, 16) for line in lines[1:]] == [word & 0xFFFFFFFF for word in words]


def test_packet_bit_in_beat_words():
    assert v.beat_word(v.invert_packet(1)) == (1 << 22) | ((0x200 | m.ADDR_INVERT) << 10) | 1
    assert v.beat_word(m.Beat(0, -1, -1, 1, 1)) == (3 << 20) | 0xFFFFF


def test_respin_inversion_is_seen():
    epochs = v.run_epochs("respin")
    for epoch in epochs:
        if not any(beat.type for beat in epoch.beats):
            continue
        a1 = m.run_channel(epoch.beats, rev="a1")
        a0 = m.run_channel(epoch.beats, rev="a0")
        changed = [w for w in a1.windows if not np.array_equal(a1.windows[w], a0.windows[w])]
        assert len(changed) >= 3
        if epoch.beats is not faulted_epoch(epochs).beats:
            assert a1.framing_errors == 0 and a1.symbols_written == sum(1 for b in epoch.beats if b.type == 0) // 2


def test_with_inversion_places_packets():
    beats = v.cpm_beats(10, 5)
    placed = v.with_inversion(beats, {0: 1, 5: 0}, [(0, 2)])
    assert len(placed) == 22
    assert placed[0] == v.invert_packet(1) and placed[6] == v.invert_packet(0)
    assert placed[1].q == min(-beats[0].q, m.INPUT_MAX) and placed[7] == beats[5]


def per_sample_result(beats):
    """The epoch with each write applied from the next sample beat, by hand."""
    samples = []
    invert = 0
    for beat in beats:
        if beat.type:
            invert = m.invert_write(beat)
            continue
        samples.append(beat._replace(q=-beat.q - 1) if invert else beat)
    return m.run_channel(samples)


def test_respin_writes_between_samples_are_seen():
    inverted = [epoch for epoch in v.run_epochs("respin") if any(beat.type for beat in epoch.beats)]
    assert [epoch.channel for epoch in inverted] == [0, 1, 0]
    for epoch in inverted:
        beats = epoch.beats
        between = [n for n in range(1, len(beats) - 1)
                   if beats[n].type and beats[n - 1].sym and not beats[n + 1].type and not beats[n + 1].sym]
        assert between
        a1 = m.run_channel(beats, rev="a1")
        by_sample = per_sample_result(beats)
        changed = [w for w in a1.windows if not np.array_equal(a1.windows[w], by_sample.windows[w])]
        slots = [sum(1 for beat in beats[:n] if not beat.type and beat.sym) - 1 for n in between]
        assert all(any(64 * w <= slot < 64 * w + m.SPAN for w in changed) for slot in slots)


# -----------------------------------------------------------------------------
# Framing faults in an inverted epoch
# -----------------------------------------------------------------------------


def faulted_epoch(epochs):
    found = [epoch for epoch in epochs if any(beat.type for beat in epoch.beats) and not epoch.clean
             and m.run_channel(epoch.beats, rev="a1").framing_errors]
    assert len(found) == 1
    return found[0]


def written_value(beats, symbol, sample):
    """INVERT written right ahead of a sample of a symbol, or None."""
    n = v.symbol_start(beats, symbol) + sample
    return m.invert_write(beats[n]) if beats[n].type else None


def test_respin_faults_fall_in_an_inverted_epoch():
    epochs = v.run_epochs("respin")
    epoch = faulted_epoch(epochs)
    beats = epoch.beats
    assert epoch.channel == 0 and epoch is epochs[-2] and epochs[-1].channel == 1

    # Lost second sample and orphan while set, a clear between a symbol's
    # samples with an orphan after it, a set after a lone first sample
    lost = v.symbol_start(beats, 250)
    assert beats[lost + 1].sym and not beats[lost + 1].type
    orphan = v.symbol_start(beats, 400) + 2
    assert beats[orphan] == beats[orphan - 1] and not beats[orphan].sym
    assert written_value(beats, 99, 1) == 1
    assert written_value(beats, 460, 1) == 0 and beats[v.symbol_start(beats, 460) + 3] == beats[v.symbol_start(beats, 460) + 2]
    assert written_value(beats, 520, 1) == 1 and beats[v.symbol_start(beats, 520) + 2].sym

    result = m.run_channel(beats, rev="a1")
    assert result.framing_errors == 4 and result.symbols_written == v.FAULTED_SYMBOLS - 2
    assert {w for w, llr in result.windows.items() if isinstance(llr, str)} == v.FAULTED_SKIPPED
    symbols = v.cpm_symbols(v.FAULTED_SYMBOLS, 1215)
    decoded = len(result.windows) - len(v.FAULTED_SKIPPED)
    assert m.bit_errors(symbols, result.windows) == (0, 128 * decoded)


def test_respin_faulted_epoch_against_a_hand_conjugated_stream():
    """Every sample-buffer word equals that of the samples conjugated by hand
    over the symbols that INVERT covers, and the windows that hold symbols 99
    and 460 fail the per-sample rule."""
    beats = faulted_epoch(v.run_epochs("respin")).beats
    result = m.run_channel(beats, rev="a1")
    symbol = -1
    by_hand = []
    for beat in beats:
        if beat.type:
            continue
        symbol += beat.sym
        covered = any(first <= symbol < last for first, last in v.FAULTED_INVERTED)
        by_hand.append(beat._replace(q=m.conjugate_q(beat.q)) if covered else beat)
    expected = m.run_channel(by_hand)
    assert result.words == expected.words
    assert all(np.array_equal(result.windows[w], expected.windows[w]) for w in result.windows)

    by_sample = per_sample_result(beats)
    changed = {w for w in result.windows if not np.array_equal(result.windows[w], by_sample.windows[w])}
    assert {1, 6} <= changed and not changed & v.FAULTED_SKIPPED


def test_respin_plain_channel_beside_the_faults():
    epochs = v.run_epochs("respin")
    plain = epochs[-1]
    assert not any(beat.type for beat in plain.beats)
    result = m.run_channel(plain.beats, rev="a1")
    assert result.framing_errors == 0 and len(result.windows) == 11
    assert m.bit_errors(v.cpm_symbols(v.FAULTED_SYMBOLS, 1216), result.windows) == (0, 128 * 11)
