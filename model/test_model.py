#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-test of the detector reference model
# ============================================================================

import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dill_det_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# ----------------------------------------------------------------------------
# Saturation and metrics
# ----------------------------------------------------------------------------

@test
def saturation_limits():
    for function, low, high in ((model.sat5, -16, 15), (model.sat6, -32, 31), (model.sat8, -128, 127)):
        check(function(high) == high and function(high + 1) == high, f"{function.__name__} high")
        check(function(low) == low and function(low - 1) == low, f"{function.__name__} low")
        check(function(10 ** 6) == high and function(-10 ** 6) == low, f"{function.__name__} far")


@test
def metric_shift_rounds_down():
    # z = 64 * (i0 - q1) with the other coefficients zero
    coefficients = (64,) + (0,) * 7
    cases = {0: 0, 63: 0, 64: 1, -1: -1, -64: -1, -65: -2, 511: 7}
    for difference, metric in cases.items():
        got = model.branch_metrics(coefficients, difference, 0, 0, 0)[0]
        check(got == metric, f"i0 - q1 = {difference}: {got}")


@test
def metric_extremes():
    low = (-128,) * 8
    z = model.correlations(low, -512, -512, -512, 511)
    check(z == (262016,) * 4, f"largest z {z}")
    check(model.branch_metrics(low, -512, -512, -512, 511) == (15,) * 4, "positive clamp")
    check(model.branch_metrics(low, 511, 511, 511, -512) == (-16,) * 4, "negative clamp")
    mixed = (127, -128, 0, 0, 16, 0, 0, 16)
    metrics = model.branch_metrics(mixed, 256, 0, 0, 0)
    check(metrics == (7, 0, 1, 0), f"mixed {metrics}")


@test
def step_word_layout():
    word = model.pack_step((-16, 15, -1, 1))
    check(word == 0b00001_11111_01111_10000, f"{word:05x}")
    check(model.unpack_step(word) == (-16, 15, -1, 1), "round trip")


@test
def metric_word_layout():
    check(model.pack_metrics((0, 1, 2, 3)) == 0x030201, "state s at bits 8s-1 to 8s-8")
    check(model.unpack_metrics(0x80FF7F) == (0, 127, -1, -128), "signed states")


# ----------------------------------------------------------------------------
# Control words
# ----------------------------------------------------------------------------

def control(settings, opcode, value):
    return model.apply_control(settings, model.control_payload(opcode, value))


@test
def control_ranges():
    reset = model.Settings()
    check(reset == model.Settings(8, 64, (0,) * 8, 0), "reset values")
    for value, accepted in ((0, False), (1, True), (15, True), (16, False), (0x101, False)):
        settings, outcome = control(reset, model.OPCODE_PASSES, value)
        check((outcome == "accepted") == accepted, f"P {value}: {outcome}")
        check(settings.passes == (value if accepted else 8), f"P {value} kept")
    for value, accepted in ((15, False), (16, True), (96, True), (97, False), (0x80 | 64, False)):
        settings, outcome = control(reset, model.OPCODE_WINDOW, value)
        check((outcome == "accepted") == accepted, f"W {value}: {outcome}")
        check(settings.window == (value if accepted else 64), f"W {value} kept")
    for value, accepted in ((8191, True), (8192, False), (0x8000, False)):
        settings, outcome = control(reset, model.OPCODE_SEED, value)
        check((outcome == "accepted") == accepted and settings.seed == (value if accepted else 0),
              f"seed {value}")


@test
def control_coefficients_and_opcodes():
    settings, outcome = control(model.Settings(), model.OPCODE_COEFFICIENT, 7 << 8 | 0x80)
    check(outcome == "accepted" and settings.coefficients == (0,) * 7 + (-128,), "c(7) = -128")
    settings, outcome = control(settings, model.OPCODE_COEFFICIENT, 0x0800 | 0x7F)
    check(outcome == "rejected" and settings.coefficients[0] == 0, "reserved bit 11")
    for opcode in range(6, 16):
        after, outcome = control(settings, opcode, 0)
        check(outcome == "rejected" and after == settings, f"opcode {opcode}")
    check(control(settings, model.OPCODE_FRAME, 0x1234)[1] == "frame", "frame start")
    check(control(settings, model.OPCODE_CLEAR, 0xFFFF)[1] == "clear", "clear status")


@test
def snapshot_at_frame_start():
    words = [1 << 20 | model.control_payload(model.OPCODE_WINDOW, 32),
             1 << 20 | model.control_payload(model.OPCODE_FRAME, 0)]
    for index in range(model.SAMPLES):
        if index == 100:
            words.append(1 << 20 | model.control_payload(model.OPCODE_WINDOW, 80))
        words.append(model.sample_word(0, index % 512, -1))
    words.append(model.sample_word(0, 5, 5))
    words.append(1 << 20 | model.control_payload(model.OPCODE_FRAME, 0))
    words.extend(model.sample_word(0, 0, 0) for _ in range(10))
    words.append(1 << 20 | model.control_payload(model.OPCODE_FRAME, 0))
    words.extend(model.sample_word(0, 1, 1) for _ in range(model.SAMPLES))
    codewords, settings = model.receive(words)
    check(len(codewords) == 2, f"{len(codewords)} codewords")
    check(codewords[0].settings.window == 32 and settings.window == 80, "snapshot kept")
    check(codewords[0].samples[1] == (1, -1) and codewords[0].last_index == model.SAMPLES + 2,
          "control word not counted as a sample")
    check(codewords[1].settings.window == 80 and codewords[1].samples[0] == (1, 1),
          "abandoned codeword and stray sample skipped")


# ----------------------------------------------------------------------------
# Recursions
# ----------------------------------------------------------------------------

@test
def normalization_to_state_zero():
    check(model.normalize([10, 20, -130, 300]) == (0, 10, -128, 127), "subtract and clamp")
    generator = random.Random(1)
    for _ in range(200):
        alpha = (0,) + tuple(generator.randint(-128, 127) for _ in range(3))
        metrics = tuple(generator.randint(-16, 15) for _ in range(4))
        llr = generator.randint(-32, 31)
        for result in (model.forward_step(alpha, metrics, llr), model.backward_step(alpha, metrics, llr)):
            check(result[0] == 0 and all(-128 <= value <= 127 for value in result), f"{result}")


@test
def sat8_reached():
    # states 1 and 3 at 127 lift state 0 by 142 while state 1 sinks to -16
    alpha = model.forward_step((0, 127, -128, 127), (15, -16, -16, -16), 0)
    check(alpha == (0, -128, -31, -127), f"forward {alpha}")
    beta = model.backward_step((0, 127, -128, 127), (15, -16, -16, -16), 0)
    check(-128 in beta, f"backward {beta}")


@test
def window_splitting():
    for window in range(16, 97):
        spans = model.windows(window)
        check(len(spans) == -(-512 // window), f"W {window} count")
        check(spans[0][0] == 0 and spans[-1][1] == 512, f"W {window} ends")
        check(all(a[1] == b[0] for a, b in zip(spans, spans[1:])), f"W {window} contiguous")
        check(all(end - first == window for first, end in spans[:-1]), f"W {window} length")
    check(model.windows(96)[-1] == (480, 512), "W 96 last window of 32")
    check(model.windows(17)[-1] == (510, 512), "W 17 last window of 2")
    check(len(model.windows(64)) == 8 and model.windows(64)[-1] == (448, 512), "W 64 even")


def brute_force(metrics, apriori, alpha_in, beta_in):
    """Max-log LLRs by enumerating every start state and bit sequence."""
    length = len(metrics)
    best = [[None, None] for _ in range(length)]
    for start in range(4):
        for bits in itertools.product((0, 1), repeat=length):
            phase = start
            total = alpha_in[start]
            for k, u in enumerate(bits):
                total += metrics[k][(phase + u) % 4] + (apriori[k] if u else 0)
                phase = (phase + 2 * u - 1) % 4
            total += beta_in[phase]
            for k, u in enumerate(bits):
                if best[k][u] is None or total > best[k][u]:
                    best[k][u] = total
    return [model.sat6(one - zero - apriori[k]) for k, (zero, one) in enumerate(best)]


@test
def recursion_against_enumeration():
    generator = random.Random(2)
    length = 9
    for trial in range(6):
        metrics = [tuple(generator.randint(-8, 7) for _ in range(4)) for _ in range(length)]
        apriori = [generator.randint(-8, 7) for _ in range(length)]
        alpha_in = (0,) + tuple(generator.randint(-20, 20) for _ in range(3))
        beta_in = (0,) + tuple(generator.randint(-20, 20) for _ in range(3))
        expected = brute_force(metrics, apriori, alpha_in, beta_in)
        got = model.recursions(metrics, apriori, length, alpha_in, beta_in)["extrinsic"]
        check(got == expected, f"trial {trial}: {got} against {expected}")
        check(any(expected), f"trial {trial}: all zero")


def full_length(metrics, apriori, alpha_in, beta_in):
    """Forward-backward over the whole quarter without windows."""
    length = len(metrics)

    def branch(k, phase, u):
        return metrics[k][(phase + u) % 4] + (apriori[k] if u else 0)

    def norm(values):
        return [0] + [max(-128, min(127, values[s] - values[0])) for s in (1, 2, 3)]

    alpha = [list(alpha_in)]
    for k in range(length):
        previous = alpha[-1]
        values = []
        for next_state in range(4):
            values.append(max(previous[(next_state - 1) % 4] + branch(k, (next_state - 1) % 4, 1),
                              previous[(next_state + 1) % 4] + branch(k, (next_state + 1) % 4, 0)))
        alpha.append(norm(values))

    beta = [None] * length + [list(beta_in)]
    for k in range(length - 1, -1, -1):
        values = []
        for state in range(4):
            values.append(max(branch(k, state, 1) + beta[k + 1][(state + 1) % 4],
                              branch(k, state, 0) + beta[k + 1][(state - 1) % 4]))
        beta[k] = norm(values)

    extrinsic = []
    for k in range(length):
        best = []
        for u in (0, 1):
            best.append(max(alpha[k][phase] + metrics[k][(phase + u) % 4]
                            + beta[k + 1][(phase + 2 * u - 1) % 4] for phase in range(4)))
        extrinsic.append(max(-32, min(31, best[1] - best[0])))
    return extrinsic


def strong_quarter(seed):
    generator = random.Random(seed)
    metrics = []
    phase = 0
    for _ in range(model.STEPS):
        u = generator.getrandbits(1)
        sent = (phase + u) % 4
        phase = (phase + 2 * u - 1) % 4
        metrics.append(tuple(12 if w == sent else generator.randint(-16, 4) for w in range(4)))
    apriori = [generator.randint(-32, 31) for _ in range(model.STEPS)]
    return metrics, apriori


def mismatches(first, second):
    return sum(1 for x, y in zip(first, second) if x != y)


@test
def windowed_against_full_length():
    # the last window starts from B_in, as the full-length recursion does, so
    # it agrees exactly; earlier windows train from zero and agree better as
    # W grows, which shows that the windows are applied
    alpha_in = (0, -40, 25, 7)
    beta_in = (0, 12, -90, 33)
    for seed in (3, 4, 5):
        metrics, apriori = strong_quarter(seed)
        reference = full_length(metrics, apriori, alpha_in, beta_in)
        check(len(set(reference)) > 20, f"quarter {seed} too uniform to compare")
        counts = {}
        for window in (16, 17, 40, 64, 96):
            trace = model.recursions(metrics, apriori, window, alpha_in, beta_in)
            counts[window] = mismatches(trace["extrinsic"], reference)
            last = model.windows(window)[-1][0]
            tail = mismatches(trace["extrinsic"][last:], reference[last:])
            check(tail == 0, f"quarter {seed}, W {window}: {tail} steps of the last window differ")
        check(counts[16] > 0, f"quarter {seed}: W 16 agrees everywhere")
        check(counts[96] < counts[16], f"quarter {seed}: W 96 no closer than W 16 {counts}")


@test
def planted_wrong_input_is_flagged():
    metrics, apriori = strong_quarter(3)
    reference = full_length(metrics, apriori, model.ZERO_METRICS, model.ZERO_METRICS)
    wrong = list(apriori)
    wrong[200] = -wrong[200] - 1
    got = model.recursions(metrics, wrong, 64, model.ZERO_METRICS, model.ZERO_METRICS)["extrinsic"]
    check(mismatches(got, reference) > 0, "a flipped a-priori LLR went unnoticed")


@test
def engine_pass_boundaries():
    metrics, apriori = strong_quarter(4)
    steps = [model.pack_step(m) for m in metrics]
    alpha_in = model.pack_metrics((0, 5, -7, 100))
    beta_in = model.pack_metrics((0, -3, 64, -128))
    extrinsic, alpha_out, beta_out = model.engine_pass(steps, apriori, 64, alpha_in, beta_in)
    trace = model.engine_trace(steps, apriori, 64, alpha_in, beta_in)
    check(trace["alpha"][0] == model.unpack_metrics(alpha_in), "A(0) = A_in")
    check(trace["training"][-1] == model.unpack_metrics(beta_in), "last window from B_in")
    check(alpha_out == model.pack_metrics(trace["alpha"][512]), "A(512) out")
    check(beta_out == model.pack_metrics(trace["beta"][0]), "B(0) out")
    check(extrinsic == trace["extrinsic"], "E out")


@test
def codeword_ends_ignore_outer_boundaries():
    generator = random.Random(5)
    steps = [generator.getrandbits(20) for _ in range(model.BITS)]
    apriori = [generator.randint(-32, 31) for _ in range(model.BITS)]
    _, boundaries = model.codeword_pass(steps, apriori, 48, None)
    first, _ = model.codeword_pass(steps, apriori, 48, boundaries)
    changed = list(boundaries)
    changed[3] = (0x123456, changed[3][1])
    changed[0] = (changed[0][0], 0x654321)
    second, _ = model.codeword_pass(steps, apriori, 48, changed)
    check(first == second, "A(512) of engine 3 or B(0) of engine 0 was used")
    changed[1] = (0x7F7F7F, changed[1][1])
    third, _ = model.codeword_pass(steps, apriori, 48, changed)
    check(third[1024:1536] != first[1024:1536], "A(512) of engine 1 does not reach engine 2")
    changed[2] = (changed[2][0], 0x808080)
    fourth, _ = model.codeword_pass(steps, apriori, 48, changed)
    check(fourth[:512] == third[:512], "B(0) of engine 2 reached engine 0")
    check(fourth[512:1024] != third[512:1024], "B(0) of engine 2 does not reach engine 1")


# ----------------------------------------------------------------------------
# Interleaver and exchange
# ----------------------------------------------------------------------------

@test
def word_map_permutes_every_multiplier():
    for high in range(64):
        for offset in (0, 1, 77, 127):
            seed = high << 7 | offset
            mapping = model.word_map(seed)
            check(sorted(mapping) == list(range(128)), f"seed {seed:04x}")
            check(mapping[0] == offset and mapping[1] == (2 * high + 1 + offset) % 128, f"seed {seed:04x} a, b")


@test
def inverse_word_map():
    for seed in range(0, 8192, 7):
        mapping = model.word_map(seed)
        inverse = model.inverse_word_map(seed)
        check(all(inverse[mapping[n]] == n for n in range(128)), f"seed {seed:04x}")


@test
def beat_order():
    identity = model.beat_positions(0)
    for t in (0, 1, 5, 255):
        for j in range(8):
            natural = 512 * (j // 2) + 4 * (2 * (t // 4) + j % 2) + t % 4
            check(identity[t][j] == natural, f"seed 0, beat {t}, LLR {j}")
    for seed in (0, 1, 0x1A5B, 8191):
        flat = [p for beat in model.beat_positions(seed) for p in beat]
        check(sorted(flat) == list(range(model.BITS)), f"seed {seed:04x} not a permutation")
    positions = model.beat_positions(8191)
    inverse = model.inverse_word_map(8191)
    check(positions[6][3] == 512 + 4 * inverse[3] + 2, "beat 6, LLR 3, seed 1FFF")


@test
def interleave_round_trip():
    generator = random.Random(6)
    llrs = [generator.randint(-32, 31) for _ in range(model.BITS)]
    for seed in (0, 0x0C31, 8191):
        beats = model.interleave(llrs, seed)
        packed = [model.pack_beat(beat) for beat in beats]
        check(all(word >> 48 == 0 for word in packed), "beat wider than 48 bits")
        back = model.deinterleave([model.unpack_beat(word) for word in packed], seed)
        check(back == llrs, f"seed {seed:04x}")
    check(model.pack_beat([-1, 0, 0, 0, 0, 0, 0, 31]) == 31 << 42 | 0x3F, "LLR j at bits 6j+5 to 6j")


@test
def decoder_rule():
    cases = {31: 31, 20: 30, 3: 4, 1: 1, 0: 0, -1: -2, -2: -3, -21: -32, -32: -32}
    for llr, reply in cases.items():
        check(model.decoder_reply(llr) == reply, f"{llr}: {model.decoder_reply(llr)}")


# ----------------------------------------------------------------------------
# Memory layout
# ----------------------------------------------------------------------------

@test
def ring_layout():
    check(model.ring_location(0, 0) == (0, 0), "slot 0 step 0")
    check(model.ring_location(1, 0) == (170, 2), "slot 1 step 0 shares word 170")
    check(model.ring_location(2, 511) == (511, 2), "last step")
    check(model.ring_macro(170) == (0, 85) and model.ring_macro(511) == (1, 255), "even and odd macro")
    check(model.llr_address(1, 1, 0, 0x0005) == 0x185, "address {slot, kind, m(n)}")
    check(model.alpha_address(64, 130) == 2 and model.alpha_address(96, 100) == 0x84, "alpha_ram halves")


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

@test
def committed_cases_match_model():
    folder = os.path.join(ROOT, "tests", "cases")
    names = sorted(name for name in os.listdir(folder) if os.path.isdir(os.path.join(folder, name)))
    check(names, "no cases")
    for name in names:
        words = model.read_hex(os.path.join(folder, name, "samples.hex"))
        meta = model.read_hex(os.path.join(folder, name, "meta.hex"))
        expected = model.read_hex(os.path.join(folder, name, "ext.hex"))
        codewords, _ = model.receive(words)
        beats = []
        for index, codeword in enumerate(codewords):
            row = meta[1 + 4 * index: 5 + 4 * index]
            check(row[0] + row[1] == codeword.last_index + 1, f"{name}: segment {index} ends")
            check(row[2:] == [codeword.settings.passes, codeword.settings.window],
                  f"{name}: segment {index} P and W")
            for stream in model.codeword_streams(codeword.samples, codeword.settings):
                beats.extend(stream)
        check(meta[0] in (len(codewords), len(codewords) + 1), f"{name}: segment count")
        check(beats == expected, f"{name}: ext.hex differs from the model")


@test
def cases_carry_information():
    # a trellis with a complement symmetry gives all-zero LLRs from unknown
    # boundaries; every pass of every committed case must hold nonzero beats
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for case in sorted(os.listdir(folder)):
        path = os.path.join(folder, case, "ext.hex")
        if not os.path.isfile(path):
            continue
        with open(path) as lines:
            beats = [line.strip() for line in lines if line.strip() and not line.startswith("//")]
        check(beats and len(beats) % 256 == 0, f"{case}: {len(beats)} beats")
        for number in range(len(beats) // 256):
            stream = beats[256 * number:256 * number + 256]
            check(any(int(beat, 16) for beat in stream), f"{case}: stream {number} all zero")


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
        except AssertionError as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
