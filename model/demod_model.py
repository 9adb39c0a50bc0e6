# -----------------------------------------------------------------------------
# demod_model.py : bit-exact reference of the demodulator data path
# -----------------------------------------------------------------------------
from collections import namedtuple
from dataclasses import dataclass, field

import numpy as np

import gen_tables as t

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
AMPLITUDE   = t.AMPLITUDE
INPUT_MIN   = -(1 << (t.INPUT_BITS - 1))
INPUT_MAX   = (1 << (t.INPUT_BITS - 1)) - 1
WINDOW      = 64
FORWARD_WU  = 16
BACKWARD_WU = 32
SPAN        = FORWARD_WU + WINDOW + BACKWARD_WU
LLR_MIN     = -(1 << (t.LLR_BITS - 1))
LLR_MAX     = (1 << (t.LLR_BITS - 1)) - 1
MODULUS     = 1 << t.METRIC_BITS

# Revisions and the rev A1 register
REVISIONS   = ("a0", "a1")
ADDR_INVERT = 0x2

DETILT_COS = np.array(t.DETILT_COS, dtype=np.int64)
DETILT_SIN = np.array(t.DETILT_SIN, dtype=np.int64)
MF_COS     = np.array(t.MF_COS, dtype=np.int64)
MF_SIN     = np.array(t.MF_SIN, dtype=np.int64)
BM_COS     = np.array(t.BM_COS, dtype=np.int64)
BM_SIN     = np.array(t.BM_SIN, dtype=np.int64)

STATES  = np.arange(t.STATES)
SYMBOLS = np.arange(4)
BIT1    = SYMBOLS >> 1
BIT0    = SYMBOLS & 1

Beat = namedtuple("Beat", "type i q sym idx")


def slot_index(slots):
    return np.asarray(slots) % 2


def slot_k(slots):
    return np.where(slot_index(slots) == 1, t.INDEX_K[1], t.INDEX_K[0])


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------


def modulate(symbols, first_slot=0, amplitude=AMPLITUDE, ebn0_db=None, seed=0, phase_offset=0.0):
    """CPM samples of symbols (u in 0..3) taking slots first_slot, first_slot+1, ...

    The modulator starts at a slot that is a multiple of 4 at or before
    first_slot - 2 and fills the slots before first_slot with seeded random
    symbols, so the phase reference agrees with the de-tilt of section 3.2.
    Returns signed 10-bit samples [N, 2, 2] (slot, sample h, I/Q), rounded and
    saturated. ebn0_db adds complex white noise (Eb/N0 over 2 bits per symbol).
    """
    symbols = np.asarray(symbols, dtype=np.int64)
    rng = np.random.default_rng(seed)
    origin = 4 * ((first_slot - 2) // 4)
    preamble = rng.integers(0, 4, first_slot - origin)
    postamble = rng.integers(0, 4, 1)
    u = np.concatenate([preamble, symbols, postamble])
    slots = origin + np.arange(len(u))
    a = 2 * u - 3
    weight = slot_k(slots) / t.STATES * a

    # Complete symbols count pi h a, partial ones 2 pi h a q(t)
    settled = np.concatenate([[0.0], np.cumsum(np.pi * weight)])
    count = len(symbols)
    n = first_slot - origin + np.arange(count)
    tau = np.array(t.SAMPLE_TIME)
    q = np.vectorize(t.phase_pulse)
    phase = np.empty((count, 2))
    for h in range(2):
        phase[:, h] = (settled[n - 1]
                       + 2 * np.pi * weight[n - 1] * q(2.0 + tau[h])
                       + 2 * np.pi * weight[n] * q(1.0 + tau[h])
                       + 2 * np.pi * weight[n + 1] * q(tau[h]))
    phase = np.mod(phase + phase_offset, 2 * np.pi)

    signal = amplitude * np.exp(1j * phase)
    if ebn0_db is not None:
        sigma = amplitude / np.sqrt(2 * 10 ** (ebn0_db / 10))
        signal = signal + sigma * (rng.standard_normal(signal.shape) + 1j * rng.standard_normal(signal.shape))
    samples = np.stack([np.rint(signal.real), np.rint(signal.imag)], axis=-1)
    return np.clip(samples, INPUT_MIN, INPUT_MAX).astype(np.int64)


def sample_beats(samples, first_slot=0):
    """Input beats of consecutive symbols numbered from first_slot, two per symbol.

    The first sample carries the index N mod 2 in idx and the second the pair
    bit floor(N/2) mod 2.
    """
    beats = []
    for j, symbol in enumerate(samples):
        number = first_slot + j
        beats.append(Beat(0, int(symbol[0, 0]), int(symbol[0, 1]), 1, number % 2))
        beats.append(Beat(0, int(symbol[1, 0]), int(symbol[1, 1]), 0, (number >> 1) % 2))
    return beats


# -----------------------------------------------------------------------------
# De-tilt and matched filters
# -----------------------------------------------------------------------------


def saturate(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def detilt_phase(slots):
    """Phase index p [N, 2] of both samples of each slot."""
    slots = np.asarray(slots, dtype=np.int64)
    base = t.DT_PAIR_STEP * (slots // 2)
    offset = np.array(t.DT_PHASE, dtype=np.int64)[slots % 2]
    return (base[:, None] + offset) % 64


def detilt(samples, slots):
    """y = sat10(round(x (c + js) / 2^DT_SHIFT)) for samples [N, 2, 2]."""
    p = detilt_phase(slots)
    c = DETILT_COS[p]
    s = DETILT_SIN[p]
    xi = samples[..., 0]
    xq = samples[..., 1]
    yi = round_shift(xi * c - xq * s, t.DT_SHIFT)
    yq = round_shift(xi * s + xq * c, t.DT_SHIFT)
    y = np.stack([yi, yq], axis=-1)
    return saturate(y, INPUT_MIN, INPUT_MAX)


def matched_filter(detilted, slots):
    """z_u = sat127(round(sum_h y_h (C + jS) / 2^MF_SHIFT)), returns [N, 4, 2]."""
    index = slot_index(slots)
    c = MF_COS[index]
    s = MF_SIN[index]
    yi = detilted[:, None, :, 0]
    yq = detilted[:, None, :, 1]
    zi = round_shift(np.sum(yi * c - yq * s, axis=2), t.MF_SHIFT)
    zq = round_shift(np.sum(yi * s + yq * c, axis=2), t.MF_SHIFT)
    z = np.stack([zi, zq], axis=-1)
    return saturate(z, -t.MF_LIMIT, t.MF_LIMIT)


def front_end(samples, slots):
    """Matched-filter outputs [N, 4, 2] of input samples [N, 2, 2]."""
    return matched_filter(detilt(samples, slots), slots)


def pack_word(z):
    """64-bit sample-buffer word of one slot: bits 16u+15:16u+8 Re, 16u+7:16u Im."""
    word = 0
    for u in range(4):
        word |= (int(z[u][0]) & 0xFF) << (16 * u + 8)
        word |= (int(z[u][1]) & 0xFF) << (16 * u)
    return word


def unpack_word(word):
    z = np.zeros((4, 2), dtype=np.int64)
    for u in range(4):
        for part, position in ((0, 16 * u + 8), (1, 16 * u)):
            value = (word >> position) & 0xFF
            z[u, part] = value - 256 if value >= 128 else value
    return z


# -----------------------------------------------------------------------------
# Branch metrics
# -----------------------------------------------------------------------------


def branch_metrics(z):
    """gamma [N, 16, 4] (state phi, symbol u), unsigned 0..31."""
    zi = z[..., 0][:, None, :]
    zq = z[..., 1][:, None, :]
    c = BM_COS[None, :, None]
    s = BM_SIN[None, :, None]
    re = zi * c + zq * s
    im = zq * c - zi * s
    raw = np.concatenate([re, im, -re, -im], axis=1)
    gamma = (raw + t.BM_OFFSET) >> t.BM_SHIFT
    return saturate(gamma, 0, t.BM_MAX)


# -----------------------------------------------------------------------------
# Forward-backward
# -----------------------------------------------------------------------------


def modulo_max(candidates):
    """Maximum over the last axis by pairwise modulo comparison, as the ACS does.

    a beats b when (a - b) mod 256 lies in 0..127, and the first candidate that
    beats every other is taken. Raises if no candidate does, which happens only
    when the spread bound is broken.
    """
    difference = (candidates[..., :, None] - candidates[..., None, :]) % MODULUS
    wins = np.all(difference < MODULUS // 2, axis=-1)
    if not np.all(np.any(wins, axis=-1)):
        raise ArithmeticError("modulo metric spread exceeded")
    choice = np.argmax(wins, axis=-1)
    return np.take_along_axis(candidates, choice[..., None], axis=-1)[..., 0]


def signed_metric(value):
    return (value + MODULUS // 2) % MODULUS - MODULUS // 2


@dataclass
class MetricStats:
    """Worst spread of a metric set and worst ACS candidate difference seen."""
    spread: int = 0
    candidate_difference: int = 0
    steps: int = 0


def acs_step(metrics, gamma, k, stats=None, exact=None):
    """One radix-4 step: out(s) = max_u metrics(s - k u) + gamma(s - k u, u), modulo 256.

    metrics [W, 16] modulo values, gamma [W, 16, 4] the branch metric added to
    candidate u of state s. exact, when given, is the same recursion in unbounded
    integers, used to check the modulo result and the bounds.
    """
    predecessor = (STATES[:, None] - k * SYMBOLS[None, :]) % t.STATES
    candidates = (metrics[:, predecessor] + gamma) % MODULUS
    result = modulo_max(candidates)
    if exact is None:
        return result, None
    exact_candidates = exact[:, predecessor] + gamma
    exact_result = exact_candidates.max(axis=-1)
    if not np.array_equal(result, exact_result % MODULUS):
        raise ArithmeticError("modulo maximum differs from the true maximum")
    stats.spread = max(stats.spread, int((exact_result.max(axis=1) - exact_result.min(axis=1)).max()))
    stats.candidate_difference = max(stats.candidate_difference,
                                     int((exact_candidates.max(axis=(1, 2)) - exact_candidates.min(axis=(1, 2))).max()))
    stats.steps += 1
    return result, exact_result


def decode_windows(gamma_span, stats=None):
    """LLRs of windows from their branch metrics.

    gamma_span [W, 112, 16, 4] holds the branch metrics of slots 64w .. 64w+111
    of each window (64w is even, so step j has index j mod 2). Returns int
    array [W, 64, 2] of (LLR1, LLR0) for slots 64w+16 .. 64w+79, saturated to
    6 bits but not clipped. With stats (a MetricStats), the recursions also run
    in unbounded integers, every modulo maximum is checked against the true one
    and the worst spread and candidate difference are recorded.
    """
    gamma_span = np.asarray(gamma_span, dtype=np.int64)
    count = gamma_span.shape[0]
    k = [t.INDEX_K[j % 2] for j in range(SPAN)]
    check = stats is not None

    # Forward, alpha_{64w} = 0
    alpha = np.zeros((count, t.STATES), dtype=np.int64)
    exact = alpha.copy() if check else None
    stored = np.zeros((count, WINDOW, t.STATES), dtype=np.int64)
    for j in range(FORWARD_WU + WINDOW):
        if j >= FORWARD_WU:
            stored[:, j - FORWARD_WU] = alpha
        predecessor = (STATES[:, None] - k[j] * SYMBOLS[None, :]) % t.STATES
        gamma = gamma_span[:, j][:, predecessor, SYMBOLS[None, :]]
        alpha, exact = acs_step(alpha, gamma, k[j], stats, exact)

    # Backward on negated labels, beta'_{64w+112} = 0
    negate = (-STATES) % t.STATES
    beta = np.zeros((count, t.STATES), dtype=np.int64)
    exact = beta.copy() if check else None
    llr = np.zeros((count, WINDOW, 2), dtype=np.int64)
    for j in range(SPAN - 1, FORWARD_WU - 1, -1):
        if j < FORWARD_WU + WINDOW:
            llr[:, j - FORWARD_WU] = symbol_llr(stored[:, j - FORWARD_WU], beta[:, negate], gamma_span[:, j], k[j])
        beta, exact = acs_step(beta, gamma_span[:, j][:, negate], k[j], stats, exact)
    return llr


def symbol_llr(alpha, beta, gamma, k):
    """(LLR1, LLR0) [W, 2] from alpha_n, beta_{n+1} (true labels) and gamma_n."""
    a = signed_metric(alpha - alpha[:, :1])
    b = signed_metric(beta - beta[:, :1])
    successor = (STATES[:, None] + k * SYMBOLS[None, :]) % t.STATES
    branch = a[:, :, None] + gamma + b[:, successor]
    best = branch.max(axis=1)
    result = []
    for bit in (BIT1, BIT0):
        one = best[:, bit == 1].max(axis=1)
        zero = best[:, bit == 0].max(axis=1)
        result.append(saturate((one - zero) >> t.LLR_SHIFT, LLR_MIN, LLR_MAX))
    return np.stack(result, axis=-1)


def revision(rev):
    """The revision name, a0 or a1, in either case."""
    name = str(rev).lower()
    if name not in REVISIONS:
        raise ValueError(f"unknown revision {rev}")
    return name


def clip_llr(values, level, rev="a0"):
    """Output clip: [-(L+1), L] in rev A0, [-L, L] in rev A1, L in 1..31."""
    if not 1 <= level <= 31:
        raise ValueError("clip level out of range")
    low = -level if revision(rev) == "a1" else -(level + 1)
    return saturate(np.asarray(values), low, level)


def conjugate_q(q):
    """Rev A1 inversion: the one's complement of a signed 10-bit Q, -Q - 1."""
    return -int(q) - 1


def invert_write(beat):
    """The INVERT value that a packet beat writes, or None."""
    kind, i, q, _, _ = beat
    if not kind or not (int(i) >> 9) & 1 or int(i) & 0xF != ADDR_INVERT:
        return None
    return int(q) & 1


def hard_decisions(llr):
    """Symbols from (LLR1, LLR0) pairs, -1 where either LLR is 0."""
    llr = np.asarray(llr)
    u = 2 * (llr[..., 0] > 0) + (llr[..., 1] > 0)
    return np.where(np.any(llr == 0, axis=-1), -1, u)


def decode_stream(samples, first_slot=0, stats=None):
    """Decode consecutive slots without breaks, returns {window: [64, 2] LLRs}."""
    count = len(samples)
    slots = first_slot + np.arange(count)
    gamma = branch_metrics(front_end(np.asarray(samples), slots))
    windows = []
    w = 0
    while 64 * w + SPAN <= first_slot + count:
        if 64 * w >= first_slot:
            windows.append(w)
        w += 1
    if not windows:
        return {}
    starts = np.array([64 * w - first_slot for w in windows])
    span = gamma[starts[:, None] + np.arange(SPAN)]
    llr = decode_windows(span, stats)
    return dict(zip(windows, llr))


# -----------------------------------------------------------------------------
# Channel rules
# -----------------------------------------------------------------------------
WRITTEN   = "written"
EMPTY     = "empty"
DISCARDED = "discarded"
SKIPPED   = "skipped"


@dataclass
class ChannelResult:
    """Outcome of one epoch of a channel.

    windows maps each ready window w to SKIPPED or an int array [64, 2] of
    (LLR1, LLR0) for slots 64w+16 .. 64w+79, before the clip. words maps each
    written slot to its 64-bit sample-buffer word, and written_at to the
    position in beats of its second sample. slot_state lists every slot below
    count as WRITTEN, EMPTY or DISCARDED.
    """
    windows: dict = field(default_factory=dict)
    words: dict = field(default_factory=dict)
    written_at: dict = field(default_factory=dict)
    slot_state: list = field(default_factory=list)
    count: int = 0
    symbols_written: int = 0
    symbols_discarded: int = 0
    framing_errors: int = 0
    windows_skipped: int = 0


def run_channel(beats, discarded=(), stats=None, rev="a0", invert=0):
    """Apply the pairing, count and window rules to one epoch of a channel.

    beats is the channel's sequence of input beats from a channel start
    (anything with fields type, i, q, sym, idx in that order, such as Beat).
    Packets (type 1) are passed over, except in rev a1 a write of INVERT,
    which inverts Q of every later symbol while set. A symbol's second sample
    takes the inversion of its first, so that a write between them applies
    from the next symbol. invert is the value at the start. discarded lists the slots whose symbol was discarded because
    the buffer was full. A new epoch (enable or core reset) is a new call. A
    lost second sample of the epoch's first symbol leaves no empty slot, and
    the next symbol starts the count again.
    """
    inverting = revision(rev) == "a1"
    invert = int(invert) if inverting else 0
    result = ChannelResult()
    state = {}
    discarded = set(discarded)
    received = {}
    first_of_epoch = False
    started = False
    count = None
    pending = None

    def leave_empty(slot):
        state[slot] = EMPTY

    def take_slot(idx):
        nonlocal count
        if count is None:
            count = idx
        elif idx != count % 2:
            leave_empty(count)
            count += 1
            result.framing_errors += 1
        slot = count
        count += 1
        return slot

    for position, beat in enumerate(beats):
        kind, i, q, sym, idx = beat
        if kind:
            written = invert_write(beat) if inverting else None
            if written is not None:
                invert = written
            continue
        if sym:
            if pending is not None:
                result.framing_errors += 1
                if first_of_epoch:
                    count = None
                else:
                    leave_empty(pending[0])
            first_of_epoch = count is None
            started = True
            if invert:
                q = conjugate_q(q)
            pending = (take_slot(idx), (i, q), invert)
        elif pending is not None:
            slot, first, inverted = pending
            pending = None
            if inverted:
                q = conjugate_q(q)

            # Pair break: the first sample was de-tilted for the wrong pair
            if idx != (slot >> 1) % 2:
                for empty in range(slot, slot + 3):
                    leave_empty(empty)
                count = slot + 3
                if not first_of_epoch:
                    result.framing_errors += 1
                first_of_epoch = False
                continue

            first_of_epoch = False
            if slot in discarded:
                state[slot] = DISCARDED
                result.symbols_discarded += 1
                continue
            received[slot] = (first, (i, q))
            result.written_at[slot] = position
            state[slot] = WRITTEN
            result.symbols_written += 1
        elif started:
            result.framing_errors += 1

    # A symbol still waiting for its second sample is not counted
    if count is None:
        count = 0
    if pending is not None:
        count = 0 if first_of_epoch else pending[0]
    result.count = count
    result.slot_state = [state.get(slot, EMPTY) for slot in range(count)]

    written = np.array(sorted(received), dtype=np.int64)
    z = np.zeros((0, 4, 2), dtype=np.int64)
    if len(written):
        z = front_end(np.array([received[slot] for slot in written], dtype=np.int64), written)
    for slot, value in zip(written, z):
        result.words[int(slot)] = pack_word(value)

    ready = []
    w = 0
    while 64 * w + SPAN <= count:
        span = result.slot_state[64 * w:64 * w + SPAN]
        if all(s == WRITTEN for s in span):
            ready.append(w)
        else:
            result.windows[w] = SKIPPED
            result.windows_skipped += 1
        w += 1
    if ready:
        gamma = branch_metrics(z)
        position = {int(slot): j for j, slot in enumerate(written)}
        span = np.array([[gamma[position[64 * w + j]] for j in range(SPAN)] for w in ready])
        for w, llr in zip(ready, decode_windows(span, stats)):
            result.windows[w] = llr
    return result


# -----------------------------------------------------------------------------
# Output stream and markers
# -----------------------------------------------------------------------------
MARKER_COUNT_MAX = 2047
MARKER_RESTART   = 1 << 11

OutputBeat = namedtuple("OutputBeat", "type chan first data")


def marker_word(count, restart):
    """llr_data of a marker: bit 11 restart, bits 10:0 the saturated skip count."""
    if count > MARKER_COUNT_MAX:
        count = MARKER_COUNT_MAX
        restart = True
    return (MARKER_RESTART if restart else 0) | count


def unsent_windows(count):
    """Windows whose span has started at count slots but is not complete."""
    return [w for w in range(count // 64 + 1) if 64 * w < count < 64 * w + SPAN]


def epoch_events(result, epoch=0, dropped=(), disabled=True):
    """Events of one epoch of a channel, in channel order, for channel_output.

    Windows are named (epoch, w). dropped lists ready windows that a disable
    removed from the queue before dispatch. With disabled, the epoch ends by a
    disable, which skips the windows whose span has started but is not
    complete.
    """
    events = []
    if result.count:
        events.append(("epoch",))
    for w in sorted(result.windows):
        if isinstance(result.windows[w], str) or w in dropped:
            events.append(("skip", (epoch, w)))
        else:
            events.append(("window", (epoch, w)))
    if disabled:
        events += [("skip", (epoch, w)) for w in unsent_windows(result.count)]
    return events


def channel_output(events, chan):
    """Marker of each window sent on one channel, from its events in order.

    events holds ("epoch",) at an epoch's first slot, ("skip", w) for a window
    counted in WINDOWS_SKIPPED, ("window", w) for a window whose first beat is
    sent, ("cut",) when the last window sent was cut by a reset of the LLR
    FIFO, ("fifo_reset",) for any reset of the LLR FIFO, and ("core_reset",).
    Returns [(w, marker)], where marker is the OutputBeat that precedes window
    w, or None when the window follows the previous one directly.
    """
    count = 0
    restart = False
    sent = []
    for event in events:
        kind = event[0]
        if kind in ("epoch", "fifo_reset"):
            restart = True
        elif kind in ("skip", "cut"):
            count += 1
        elif kind == "core_reset":
            count = 0
            restart = True
        elif kind == "window":
            marker = None
            if count or restart:
                marker = OutputBeat(1, chan, 1, marker_word(count, restart))
            sent.append((event[1], marker))
            count = 0
            restart = False
        else:
            raise ValueError(f"unknown event {kind}")
    return sent


def window_beats(llr, chan, level=31, rev="a0"):
    """The 64 LLR beats of a window, clipped, as OutputBeat."""
    clipped = clip_llr(llr, level, rev)
    return [OutputBeat(0, chan, int(j == 0), ((int(a) & 0x3F) << 6) | (int(b) & 0x3F))
            for j, (a, b) in enumerate(clipped)]


def output_stream(results, chan, level=31, rev="a0"):
    """Beats of one channel after a core reset, for epochs that each end by a
    disable and lose no window at the merge."""
    events = [("core_reset",)]
    windows = {}
    for n, result in enumerate(results):
        events += epoch_events(result, n)
        windows.update({(n, w): llr for w, llr in result.windows.items()})
    beats = []
    for key, marker in channel_output(events, chan):
        if marker is not None:
            beats.append(marker)
        beats += window_beats(windows[key], chan, level, rev)
    return beats


# -----------------------------------------------------------------------------
# Error count
# -----------------------------------------------------------------------------


def bit_errors(symbols, windows, first_slot=0):
    """Bit errors and bits over decoded windows, an LLR of 0 counting as an error."""
    symbols = np.asarray(symbols)
    errors = 0
    bits = 0
    for w, llr in windows.items():
        if isinstance(llr, str):
            continue
        sent = symbols[64 * w + FORWARD_WU + np.arange(WINDOW) - first_slot]
        for column, bit in ((0, sent >> 1), (1, sent & 1)):
            wrong = (llr[:, column] > 0) != (bit == 1)
            errors += int(np.sum(wrong | (llr[:, column] == 0)))
        bits += 2 * WINDOW
    return errors, bits


def ber_table(ebn0_list=(6.0, 8.0, 10.0), count=20000, seed=1):
    """[(Eb/N0 dB, errors, bits)] over count random symbols per point."""
    rows = []
    for ebn0 in ebn0_list:
        rng = np.random.default_rng(seed)
        symbols = rng.integers(0, 4, count)
        samples = modulate(symbols, ebn0_db=ebn0, seed=seed)
        errors, bits = bit_errors(symbols, decode_stream(samples))
        rows.append((ebn0, errors, bits))
    return rows


if __name__ == "__main__":
    print(f"{'Eb/N0 (dB)':>10}  {'errors':>7}  {'bits':>7}  {'BER':>9}")
    for ebn0, errors, bits in ber_table((6.0, 8.0, 10.0, 12.0), count=40000):
        print(f"{ebn0:10.1f}  {errors:7d}  {bits:7d}  {errors / bits:9.2e}")
