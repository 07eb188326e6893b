#!/usr/bin/env python3
# ============================================================================
# dill_det_model.py : bit-exact reference model of the detector
# ============================================================================
"""Bit-exact model of dill_det.

Run as a script, it reads a samples.hex file and prints the expected
extrinsic beats in the ext.hex format of tests/cases.
"""

import dataclasses
import sys

STEPS = 512
ENGINES = 4
BITS = STEPS * ENGINES
SAMPLES = 2 * BITS
BEATS = 256
WORDS = 128

WINDOW_MIN = 16
WINDOW_MAX = 96
PASSES_MIN = 1
PASSES_MAX = 15


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return low if value < low else high if value > high else value


def sat5(value):
    return saturate(value, 5)


def sat6(value):
    return saturate(value, 6)


def sat8(value):
    return saturate(value, 8)


# ----------------------------------------------------------------------------
# Settings and control words
# ----------------------------------------------------------------------------

OPCODE_FRAME = 0
OPCODE_PASSES = 1
OPCODE_WINDOW = 2
OPCODE_COEFFICIENT = 3
OPCODE_SEED = 4
OPCODE_CLEAR = 5


@dataclasses.dataclass(frozen=True)
class Settings:
    passes: int = 8
    window: int = 64
    coefficients: tuple = (0,) * 8
    seed: int = 0


def control_payload(opcode, value):
    return (opcode & 0xF) << 16 | (value & 0xFFFF)


def apply_control(settings, payload):
    """Return (settings, outcome); outcome is frame, clear, accepted or rejected.

    A rejected word leaves the settings as they were.
    """
    opcode = (payload >> 16) & 0xF
    value = payload & 0xFFFF

    if opcode == OPCODE_FRAME:
        return settings, "frame"
    if opcode == OPCODE_CLEAR:
        return settings, "clear"

    if opcode == OPCODE_PASSES:
        if value >> 4 == 0 and PASSES_MIN <= value <= PASSES_MAX:
            return dataclasses.replace(settings, passes=value), "accepted"
    elif opcode == OPCODE_WINDOW:
        if value >> 7 == 0 and WINDOW_MIN <= value <= WINDOW_MAX:
            return dataclasses.replace(settings, window=value), "accepted"
    elif opcode == OPCODE_COEFFICIENT:
        if value >> 11 == 0:
            index = (value >> 8) & 7
            coefficients = list(settings.coefficients)
            coefficients[index] = to_signed(value, 8)
            return dataclasses.replace(settings, coefficients=tuple(coefficients)), "accepted"
    elif opcode == OPCODE_SEED:
        if value >> 13 == 0:
            return dataclasses.replace(settings, seed=value), "accepted"

    return settings, "rejected"


# ----------------------------------------------------------------------------
# Channel metrics
# ----------------------------------------------------------------------------

def correlations(coefficients, i0, q0, i1, q1):
    return tuple(coefficients[2 * w] * (i0 - q1) + coefficients[2 * w + 1] * (q0 + i1)
                 for w in range(4))


def branch_metrics(coefficients, i0, q0, i1, q1):
    return tuple(sat5(z >> 12) for z in correlations(coefficients, i0, q0, i1, q1))


def pack_step(metrics):
    word = 0
    for w, metric in enumerate(metrics):
        word |= to_unsigned(metric, 5) << (5 * w)
    return word


def unpack_step(word):
    return tuple(to_signed(word >> (5 * w), 5) for w in range(4))


def step_words(coefficients, samples):
    """Step words of a codeword from its 4096 (i, q) samples."""
    words = []
    for k in range(len(samples) // 2):
        i0, q0 = samples[2 * k]
        i1, q1 = samples[2 * k + 1]
        words.append(pack_step(branch_metrics(coefficients, i0, q0, i1, q1)))
    return words


# ----------------------------------------------------------------------------
# Trellis
# ----------------------------------------------------------------------------

def next_state(state, u):
    return (state + (1 if u else 3)) % 4


def waveform(state, u):
    return (state + u) % 4


# (state, input bit, next state, waveform); the state is the phase in quarter turns
BRANCHES = tuple((state, u, next_state(state, u), waveform(state, u))
                 for state in range(4) for u in (0, 1))

ZERO_METRICS = (0, 0, 0, 0)


def normalize(full):
    return (0,) + tuple(sat8(full[s] - full[0]) for s in (1, 2, 3))


def pack_metrics(metrics):
    return (to_unsigned(metrics[1], 8)
            | to_unsigned(metrics[2], 8) << 8
            | to_unsigned(metrics[3], 8) << 16)


def unpack_metrics(word):
    return (0, to_signed(word, 8), to_signed(word >> 8, 8), to_signed(word >> 16, 8))


def forward_step(alpha, metrics, llr):
    full = [None] * 4
    for state, u, next_state, w in BRANCHES:
        value = alpha[state] + metrics[w] + (llr if u else 0)
        if full[next_state] is None or value > full[next_state]:
            full[next_state] = value
    return normalize(full)


def backward_step(beta_next, metrics, llr):
    full = [None] * 4
    for state, u, next_state, w in BRANCHES:
        value = metrics[w] + (llr if u else 0) + beta_next[next_state]
        if full[state] is None or value > full[state]:
            full[state] = value
    return normalize(full)


def extrinsic_llr(alpha, metrics, beta_next):
    best = [None, None]
    for state, u, next_state, w in BRANCHES:
        value = alpha[state] + metrics[w] + beta_next[next_state]
        if best[u] is None or value > best[u]:
            best[u] = value
    return sat6(best[1] - best[0])


# ----------------------------------------------------------------------------
# Windows and one engine's pass
# ----------------------------------------------------------------------------

def windows(window, length=STEPS):
    """(first, end) step ranges of the windows, end exclusive."""
    return [(first, min(first + window, length)) for first in range(0, length, window)]


def recursions(metrics, apriori, window, alpha_in, beta_in):
    """Forward, training and backward recursions over any number of steps.

    Metrics and boundaries are 4-tuples with state 0 at index 0.
    """
    length = len(metrics)
    alpha = [alpha_in]
    for k in range(length):
        alpha.append(forward_step(alpha[k], metrics[k], apriori[k]))

    spans = windows(window, length)
    last = len(spans) - 1

    # training over window j+1 gives the start of backward window j
    start = [None] * len(spans)
    start[last] = beta_in
    for j in range(last):
        first, end = spans[j + 1]
        beta = beta_in if j + 1 == last else ZERO_METRICS
        for k in range(end - 1, first - 1, -1):
            beta = backward_step(beta, metrics[k], apriori[k])
        start[j] = beta

    # backward with extrinsic, beta[k] is B(k)
    beta = [None] * length + [beta_in]
    extrinsic = [0] * length
    for j, (first, end) in enumerate(spans):
        current = start[j]
        for k in range(end - 1, first - 1, -1):
            extrinsic[k] = extrinsic_llr(alpha[k], metrics[k], current)
            current = backward_step(current, metrics[k], apriori[k])
            beta[k] = current

    return {"alpha": alpha, "beta": beta, "training": start, "extrinsic": extrinsic}


def engine_trace(steps, apriori, window, alpha_in=0, beta_in=0):
    """One engine's pass with every internal metric, for unit checks.

    steps are 20-bit step words, apriori signed 6-bit LLRs, alpha_in and
    beta_in the packed 24-bit boundary words. beta[k] is B(k) as the
    backward recursion computed it, with beta[jW] of window j taken from
    the recursion of window j (B at the window end is in training[j-1]).
    """
    metrics = [unpack_step(word) for word in steps]
    return recursions(metrics, list(apriori), window,
                      unpack_metrics(alpha_in), unpack_metrics(beta_in))


def engine_pass(steps, apriori, window, alpha_in=0, beta_in=0):
    """Return (E(0..511), A(512), B(0)) of one engine; boundaries packed."""
    trace = engine_trace(steps, apriori, window, alpha_in, beta_in)
    return (trace["extrinsic"],
            pack_metrics(trace["alpha"][-1]),
            pack_metrics(trace["beta"][0]))


# ----------------------------------------------------------------------------
# Interleaver and beats
# ----------------------------------------------------------------------------

def interleaver_parameters(seed):
    multiplier = 2 * ((seed >> 7) & 0x3F) + 1
    offset = seed & 0x7F
    return multiplier, offset


def word_map(seed):
    """m(n) for n = 0 to 127: address of natural word n in its bank."""
    multiplier, offset = interleaver_parameters(seed)
    return [(multiplier * n + offset) % WORDS for n in range(WORDS)]


def inverse_word_map(seed):
    inverse = [0] * WORDS
    for n, address in enumerate(word_map(seed)):
        inverse[address] = n
    return inverse


def beat_positions(seed):
    """Natural bit of LLR j of beat t, as positions[t][j]."""
    inverse = inverse_word_map(seed)
    positions = []
    for t in range(BEATS):
        block, lane = divmod(t, 4)
        positions.append([STEPS * (j // 2) + 4 * inverse[2 * block + j % 2] + lane
                          for j in range(8)])
    return positions


def interleave(llrs, seed):
    return [[llrs[p] for p in beat] for beat in beat_positions(seed)]


def deinterleave(beats, seed):
    llrs = [None] * BITS
    for beat, positions in zip(beats, beat_positions(seed)):
        for value, p in zip(beat, positions):
            llrs[p] = value
    return llrs


def pack_beat(llrs):
    word = 0
    for j, llr in enumerate(llrs):
        word |= to_unsigned(llr, 6) << (6 * j)
    return word


def unpack_beat(word):
    return [to_signed(word >> (6 * j), 6) for j in range(8)]


def decoder_reply(llr):
    """A-priori LLR that the bench's decoder returns for an extrinsic LLR."""
    return sat6(llr + (llr >> 1))


# ----------------------------------------------------------------------------
# Memory layout
# ----------------------------------------------------------------------------

def ring_location(slot, step):
    """(word, lane) of a step of a metric slot in an engine's cm_ram ring."""
    return divmod(STEPS * slot + step, 3)


def ring_macro(word):
    """(macro, address) of a ring word: even words in macro 0."""
    return word % 2, word // 2


def llr_address(slot, kind, natural_word, seed):
    """llr_ram address of a natural word; kind 0 a-priori, 1 extrinsic."""
    return slot << 8 | kind << 7 | word_map(seed)[natural_word]


def alpha_address(window, step):
    """alpha_ram address of an engine step: {j mod 2, step - jW}."""
    j = step // window
    return (j % 2) << 7 | (step - j * window)


def alpha_word(llr, metrics_word):
    return to_unsigned(llr, 6) << 24 | metrics_word


# ----------------------------------------------------------------------------
# Codeword passes
# ----------------------------------------------------------------------------

def codeword_pass(steps, apriori, window, boundaries):
    """One pass over 2048 bits; boundaries is a list of (A(512), B(0)) per
    engine from the codeword's previous pass, or None in its first pass.
    Returns the natural-order extrinsic LLRs and the new boundaries."""
    extrinsic = []
    result = []
    for e in range(ENGINES):
        alpha_in = 0
        beta_in = 0
        if boundaries is not None:
            if e > 0:
                alpha_in = boundaries[e - 1][0]
            if e < ENGINES - 1:
                beta_in = boundaries[e + 1][1]
        part = slice(STEPS * e, STEPS * (e + 1))
        llrs, alpha_out, beta_out = engine_pass(steps[part], apriori[part], window,
                                                alpha_in, beta_in)
        extrinsic.extend(llrs)
        result.append((alpha_out, beta_out))
    return extrinsic, result


def codeword_streams(samples, settings):
    """Extrinsic beats of every pass of a codeword, as lists of 256 words."""
    steps = step_words(settings.coefficients, samples)
    apriori = [0] * BITS
    boundaries = None
    streams = []
    for _ in range(settings.passes):
        extrinsic, boundaries = codeword_pass(steps, apriori, settings.window, boundaries)
        beats = interleave(extrinsic, settings.seed)
        streams.append([pack_beat(beat) for beat in beats])

        # decoder model, position by position in the stream
        replies = [[decoder_reply(llr) for llr in beat] for beat in beats]
        apriori = deinterleave(replies, settings.seed)
    return streams


# ----------------------------------------------------------------------------
# Sample stream
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Codeword:
    settings: Settings
    frame_index: int
    samples: list = dataclasses.field(default_factory=list)
    last_index: int = -1


def sample_word(control, i, q):
    return (control & 1) << 20 | to_unsigned(i, 10) << 10 | to_unsigned(q, 10)


def split_word(word):
    """(control, i, q) of a 21-bit input word; a control word's payload is word & 0xFFFFF."""
    return (word >> 20) & 1, to_signed(word >> 10, 10), to_signed(word, 10)


def receive(words, settings=None):
    """Codewords completed by a word stream, and the settings at its end.

    A frame start inside a codeword abandons it, and data samples outside
    a codeword are discarded, as the detector does.
    """
    settings = settings or Settings()
    codewords = []
    current = None
    for index, word in enumerate(words):
        control, i, q = split_word(word)
        if control:
            settings, outcome = apply_control(settings, word & 0xFFFFF)
            if outcome == "frame":
                current = Codeword(settings, index)
            continue
        if current is None:
            continue
        current.samples.append((i, q))
        if len(current.samples) == SAMPLES:
            current.last_index = index
            codewords.append(current)
            current = None
    return codewords, settings


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def main(arguments):
    if len(arguments) != 1:
        print("usage: dill_det_model.py SAMPLES_HEX", file=sys.stderr)
        return 2
    codewords, _ = receive(read_hex(arguments[0]))
    for codeword in codewords:
        for stream in codeword_streams(codeword.samples, codeword.settings):
            for beat in stream:
                print(f"{beat:012x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
