#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_vectors.py : testbench vectors from the reference model
# -----------------------------------------------------------------------------
# Generates tests/cases/<run>.hex, one file for each testbench run, from the
# reference model. Run from the repository root:
#   python3 model/gen_vectors.py            (all runs)
#   python3 model/gen_vectors.py traffic    (one run)
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import demod_model as model  # noqa: E402

MAGIC      = 0x444D4431
CASES      = Path(__file__).resolve().parent.parent / "tests" / "cases"
FLAG_CLEAN = 1
FLAG_GAP   = 2


# -----------------------------------------------------------------------------
# Epoch streams
# -----------------------------------------------------------------------------
class Epoch:
    def __init__(self, channel, beats, part_ends=(), clean=False, gap=None):
        self.channel = channel
        self.beats = list(beats)
        self.part_ends = sorted(set(list(part_ends) + [len(self.beats)]))
        self.clean = clean
        self.gap = gap

    def flags(self):
        flags = FLAG_CLEAN if self.clean else 0
        if self.gap is not None:
            flags |= FLAG_GAP | (self.gap << 16)
        return flags


def cpm_symbols(count, seed):
    return np.random.default_rng(seed).integers(0, 4, count)


def cpm_beats(count, seed, first_slot=0, amplitude=model.AMPLITUDE, ebn0_db=9.0, edits=None, lead_orphan=False,
              packets=None, conjugated=()):
    """Input beats of count random symbols, with framing faults at chosen symbols.

    edits maps a symbol number to one of: 'lost_symbol' (both beats left out,
    so the next index repeats), 'lost_second' (second sample left out),
    'double_sym' (sym also set on the second sample), 'orphan' (an extra
    second sample follows the symbol). packets maps (symbol, sample) to an
    INVERT value, written ahead of that sample of the symbol (0 first, 1
    second), or after the first when the second is lost. The symbols in the
    ranges of conjugated arrive with Q negated.
    """
    symbols = cpm_symbols(count, seed)
    samples = model.modulate(symbols, first_slot, amplitude=amplitude, ebn0_db=ebn0_db, seed=seed + 1)
    for first, last in conjugated:
        samples[first:last, :, 1] = np.minimum(-samples[first:last, :, 1], model.INPUT_MAX)
    edits = edits or {}
    packets = packets or {}
    beats = []
    if lead_orphan:
        beats.append(model.Beat(0, int(samples[0, 1, 0]), int(samples[0, 1, 1]), 0, 0))
    for j, pair in enumerate(samples):
        number = first_slot + j
        first = model.Beat(0, int(pair[0, 0]), int(pair[0, 1]), 1, number % 2)
        second = model.Beat(0, int(pair[1, 0]), int(pair[1, 1]), 0, (number >> 1) % 2)
        kind = edits.get(j)
        if (j, 0) in packets:
            beats.append(invert_packet(packets[j, 0]))
        if kind == "lost_symbol":
            continue
        beats.append(first)
        if (j, 1) in packets:
            beats.append(invert_packet(packets[j, 1]))
        if kind == "lost_second":
            continue
        if kind == "double_sym":
            second = second._replace(sym=1)
        beats.append(second)
        if kind == "orphan":
            beats.append(second)
    return beats


def full_scale_beats(count, seed):
    """Symbols driven past full scale, so that inputs sit at -512 and +511."""
    beats = cpm_beats(count, seed, amplitude=900, ebn0_db=None)
    rng = np.random.default_rng(seed + 7)
    corner = rng.random(len(beats)) < 0.1
    result = []
    for beat, hard in zip(beats, corner):
        if hard:
            beat = beat._replace(i=-512 if beat.i < 0 else 511, q=-512 if beat.q < 0 else 511)
        result.append(beat)
    return result


def invert_packet(value):
    return model.Beat(1, 0x200 | model.ADDR_INVERT, value, 0, 0)


def with_inversion(beats, writes, conjugated=()):
    """beats with INVERT writes placed ahead of the given beats, as {beat: value}.

    The beats of the symbols in the ranges of conjugated arrive with Q negated,
    as from a down-converter with a high-side LO.
    """
    flipped = set()
    for first, last in conjugated:
        flipped.update(range(2 * first, 2 * last))
    result = []
    for n, beat in enumerate(beats):
        if n in writes:
            result.append(invert_packet(writes[n]))
        result.append(beat._replace(q=min(-beat.q, model.INPUT_MAX)) if n in flipped else beat)
    return result


def clean_epoch(channel, count, seed, part_symbols=(), gap=None, **options):
    if gap is None:
        return Epoch(channel, cpm_beats(count, seed, **options), [2 * n for n in part_symbols], clean=True)
    beats = cpm_beats(count, seed, edits={gap: "lost_symbol"}, **options)
    return Epoch(channel, beats, gap=gap)


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# Every epoch is consumed in list order by its channel. Lengths are in symbols
# and follow the run's sequence in tb/demod_tb.sv.
def run_epochs(name):
    if name == "traffic":
        return [clean_epoch(0, 700, 101, part_symbols=[330]),
                clean_epoch(1, 700, 102, part_symbols=[300], ebn0_db=12.0)]
    if name == "backpressure":
        return [clean_epoch(0, 760, 201), clean_epoch(1, 760, 202, ebn0_db=6.0)]
    if name == "overflow":
        # The index breaks fall while the buffer already protects a window.
        # The last two epochs fill at the nominal and at a random pace.
        return [clean_epoch(0, 1800, 301), clean_epoch(0, 1800, 302),
                clean_epoch(0, 1800, 303, gap=500), clean_epoch(1, 1800, 304, gap=700),
                clean_epoch(0, 1800, 305), clean_epoch(0, 1800, 306)]
    if name == "disable":
        # Both disables fall between the two samples of a symbol
        first = cpm_beats(306, 401)
        second = cpm_beats(360, 403, lead_orphan=True)
        third = cpm_beats(620, 402)
        fourth = cpm_beats(300, 404)
        # Channel 1 then builds a backlog, channel 0 stops with windows queued
        # among it and starts again before the backlog has cleared
        return [Epoch(0, first[:-1], [600]), Epoch(0, second),
                Epoch(1, third[:-1], [400]), Epoch(1, fourth),
                clean_epoch(1, 1000, 405), clean_epoch(0, 304, 406), clean_epoch(0, 300, 407)]
    if name == "framing":
        # Slots 559 (channel 0) and 367 and 495 (channel 1) are left empty, each
        # the last slot of a window span. Both channels lose two symbols, so
        # that a pair break reports slot 239, the last of window 2's span,
        # itself (channel 0) or in its gap (channel 1). Channel 1 starts on
        # symbol 3, whose pair bit drops it.
        ch0 = cpm_beats(720, 501, lead_orphan=True,
                        edits={150: "lost_symbol", 237: "lost_symbol", 238: "lost_symbol",
                               330: "double_sym", 555: "lost_second", 600: "orphan"})
        ch1 = cpm_beats(640, 502, first_slot=3,
                        edits={235: "lost_symbol", 236: "lost_symbol", 364: "lost_second", 492: "lost_symbol"})
        return [Epoch(0, ch0, [len(ch0) // 2]), Epoch(1, ch1)]
    if name == "saturate":
        return [Epoch(0, full_scale_beats(560, 601)), Epoch(1, full_scale_beats(560, 602))]
    if name in ("reset_core", "reset_dec"):
        # Back-to-back pulses cut rounds 4 to 7 of reset_core and rounds 1
        # and 2 of reset_dec, and the last round of each decodes after them
        seed = 700 if name == "reset_core" else 800
        counts = [260] * 9 if name == "reset_core" else [1200, 260, 260, 260]
        epochs = []
        for r, count in enumerate(counts):
            epochs.append(Epoch(0, cpm_beats(count, seed + 10 * r, lead_orphan=True)))
            epochs.append(Epoch(1, cpm_beats(count, seed + 10 * r + 1, lead_orphan=True)))
        return epochs
    if name == "testmode":
        return [Epoch(0, cpm_beats(300, 1001)), Epoch(1, cpm_beats(300, 1002)),
                Epoch(0, cpm_beats(300, 1003, lead_orphan=True)), Epoch(1, cpm_beats(300, 1004, lead_orphan=True))]
    if name == "workload":
        return [clean_epoch(0, 2500, 901, part_symbols=[900]),
                clean_epoch(1, 2500, 902, part_symbols=[900])]
    if name == "respin":
        return respin_epochs()
    raise KeyError(name)


# Rev A1 run. Full-scale epochs carry one clip level per window, 1 to 16 on
# channel 0 and 17 to 31 on channel 1, and every window holds an LLR below the
# negative limit of its level. Channel 0 then sets INVERT ahead of symbol 150,
# clears it ahead of symbol 330, and sets and clears it between the two samples
# of symbols 451 and 560, while channel 1 runs plain. Last, channel 1 sets it
# ahead of its first beat, clears it ahead of symbol 200 and sets it between
# the samples of symbol 350, at the full sample rate, while channel 0 runs plain.
# A write between samples applies from the next symbol, so the down-converter's
# conjugated stretches start and end there and decode without a bit error.
# Then channel 0 sets INVERT between the samples of symbol 99, loses the second
# sample of symbol 250 and gets an orphan after symbol 400 while inverted,
# clears it between the samples of symbol 460, which an orphan follows, and
# sets it after the lone first sample of symbol 520. Channel 1 runs plain
# alongside.
CLIP_LEVELS = ([level for level in range(1, 17)], [level for level in range(17, 32)])


def respin_epochs():
    epochs = []
    for channel, seed in ((0, 1201), (1, 1202)):
        levels = CLIP_LEVELS[channel]
        beats = full_scale_beats(model.SPAN + 64 * (len(levels) - 1), seed)
        result = model.run_channel(beats, rev="a1")
        for w, level in enumerate(levels):
            assert result.windows[w].min() < -level and result.windows[w].max() >= level
        epochs.append(Epoch(channel, beats, clean=True))

    first = with_inversion(cpm_beats(700, 1211), {300: 1, 660: 0, 903: 1, 1121: 0}, [(150, 330), (452, 561)])
    plain = cpm_beats(700, 1212)
    epochs += [Epoch(0, first, [501]), Epoch(1, plain, [500])]
    result = model.run_channel(first, rev="a1")
    assert not np.array_equal(result.windows[3], model.run_channel(first).windows[3])
    assert model.bit_errors(cpm_symbols(700, 1211), result.windows)[0] == 0

    second = with_inversion(cpm_beats(500, 1213), {0: 1, 400: 0, 701: 1}, [(0, 200), (351, 500)])
    epochs += [Epoch(0, cpm_beats(500, 1214)), Epoch(1, second, [401])]
    assert model.bit_errors(cpm_symbols(500, 1213), model.run_channel(second, rev="a1").windows)[0] == 0

    faulted = cpm_beats(FAULTED_SYMBOLS, 1215, ebn0_db=12.0, edits=FAULTED_EDITS, packets=FAULTED_WRITES,
                        conjugated=FAULTED_INVERTED)
    plain = cpm_beats(FAULTED_SYMBOLS, 1216, ebn0_db=12.0)
    epochs += [Epoch(0, faulted, [symbol_start(faulted, 300)]), Epoch(1, plain, [600])]
    result = model.run_channel(faulted, rev="a1")
    skipped = {w for w, llr in result.windows.items() if isinstance(llr, str)}
    assert skipped == FAULTED_SKIPPED and result.framing_errors == len(FAULTED_EDITS)
    assert model.bit_errors(cpm_symbols(FAULTED_SYMBOLS, 1215), result.windows)[0] == 0
    return epochs


def symbol_start(beats, symbol):
    """Position of the first sample of a symbol, counted by sym beats."""
    starts = [n for n, beat in enumerate(beats) if not beat.type and beat.sym]
    return starts[symbol]


# Framing faults and writes of channel 0's last rev A1 epoch. The lost second
# samples skip the windows whose span holds slot 250 or 520.
FAULTED_SYMBOLS  = 760
FAULTED_EDITS    = {250: "lost_second", 400: "orphan", 460: "orphan", 520: "lost_second"}
FAULTED_WRITES   = {(99, 1): 1, (460, 1): 0, (520, 1): 1}
FAULTED_INVERTED = [(100, 461), (521, FAULTED_SYMBOLS)]
FAULTED_SKIPPED  = {3, 7, 8}


RUNS = ["traffic", "backpressure", "overflow", "disable", "framing", "saturate",
        "reset_core", "reset_dec", "testmode", "workload", "respin"]

# Runs of rev A1 alone, whose vectors follow its rules
REVISION = {"respin": "a1"}


# -----------------------------------------------------------------------------
# File
# -----------------------------------------------------------------------------
# A file holds one 32-bit word per line, in hexadecimal, after a comment line,
# laid out as follows.
#   header        4 words   magic 0x444d4431, epoch count, word count, marker
#                           address
#   epoch table   8 words   channel, flags, beat address, beat count,
#                           window address, window count, part address, part count
#   part table    4 words   end beat, symbols written, framing errors, slot count
#   beats         1 word    bit 22 packet, bit 21 idx, bit 20 sym, bits 19:10 I,
#                           bits 9:0 Q
#   windows      65 words   bit 31 delivered (not skipped), bits 30:16 the beat
#                           that makes the window ready and bits 15:0 the window
#                           number, then 64 words of LLR1 (11:6) and LLR0 (5:0)
#   markers       1 word    for each window row in order, bit 31 set when a
#                           marker precedes the window, bits 11:0 its llr_data
# The part figures are cumulative from the epoch start, as the channel counters
# see them once the beats up to the part's end have been applied. Flag bit 0
# marks a clean epoch, in which symbol n is beats 2n and 2n+1 and takes slot n.
# Flag bit 1 marks one that lost the symbol of the slot in bits 31:16, so that
# the symbols after it take slot n + 1. The markers are those of the epoch
# played alone after a core reset. A bench adds the skips and restarts that
# its own sequence causes (disables, drops, resets and discards).


def beat_word(beat):
    return (((beat.type & 1) << 22) | ((beat.idx & 1) << 21) | ((beat.sym & 1) << 20)
            | ((beat.i & 0x3FF) << 10) | (beat.q & 0x3FF))


def pair_word(pair):
    return ((int(pair[0]) & 0x3F) << 6) | (int(pair[1]) & 0x3F)


def ready_beats(result):
    """For each window, the beat that completes the first symbol at or past its span."""
    slots = sorted(result.written_at)
    ready = []
    for w in range(len(result.windows)):
        slot = next(slot for slot in slots if slot >= 64 * w + model.SPAN - 1)
        ready.append(result.written_at[slot])
    return ready


def encode(epochs, rev="a0"):
    tables = []
    beats = []
    windows = []
    parts = []
    markers = []
    for epoch in epochs:
        result = model.run_channel(epoch.beats, rev=rev)
        part_rows = []
        for end in epoch.part_ends:
            figures = result if end == len(epoch.beats) else model.run_channel(epoch.beats[:end], rev=rev)
            part_rows.append([end, figures.symbols_written, figures.framing_errors, figures.count])
        window_rows = []
        for w, ready in enumerate(ready_beats(result)):
            llr = result.windows[w]
            if isinstance(llr, str):
                window_rows.append([(ready << 16) | w] + [0] * 64)
            else:
                window_rows.append([(1 << 31) | (ready << 16) | w] + [pair_word(pair) for pair in llr])
        sent = dict(model.channel_output([("core_reset",)] + model.epoch_events(result, disabled=False), epoch.channel))
        for w in range(len(window_rows)):
            marker = sent.get((0, w))
            markers.append(0 if marker is None else (1 << 31) | marker.data)
        tables.append([epoch, len(beats), len(windows), len(parts), len(epoch.beats), len(window_rows), len(part_rows)])
        beats += [beat_word(beat) for beat in epoch.beats]
        windows += window_rows
        parts += part_rows

    epoch_base = 4
    part_base = epoch_base + 8 * len(epochs)
    beat_base = part_base + 4 * len(parts)
    window_base = beat_base + len(beats)
    marker_base = window_base + 65 * len(windows)
    total = marker_base + len(markers)
    words = [MAGIC, len(epochs), total, marker_base]
    for epoch, beat_at, window_at, part_at, beat_count, window_count, part_count in tables:
        words += [epoch.channel, epoch.flags(),
                  beat_base + beat_at, beat_count,
                  window_base + 65 * window_at, window_count,
                  part_base + 4 * part_at, part_count]
    for row in parts:
        words += row
    words += beats
    for row in windows:
        words += row
    words += markers
    assert len(words) == total
    return words


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("runs", nargs="*", default=RUNS)
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.runs:
        words = encode(run_epochs(name), REVISION.get(name, "a0"))
        text = f"// {name}.hex, generated by model/gen_vectors.py\n"
        text += "".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words)
        (args.out / f"{name}.hex").write_text(text)
        print(f"{name}: {len(words)} words")


if __name__ == "__main__":
    main()
