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
    assert [epoch.channel for epoch in inverted] == [0, 1]
    for epoch in inverted:
        beats = epoch.beats
        between = [n for n in range(1, len(beats) - 1)
                   if beats[n].type and beats[n - 1].sym and not beats[n + 1].type and not beats[n + 1].sym]
        assert between
        a1 = m.run_channel(beats, rev="a1")
        by_sample = per_sample_result(beats)
        changed = [w for w in a1.windows if not np.array_equal(a1.windows[w], by_sample.windows[w])]
        slots = [sum(1 for beat in beats[:n] if not beat.type) // 2 for n in between]
        assert all(any(64 * w <= slot < 64 * w + m.SPAN for w in changed) for slot in slots)
