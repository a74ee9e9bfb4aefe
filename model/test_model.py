"""Reference model checks. With --perturb NAME one model constant is changed and the checks must fail."""

import argparse
import filecmp
import pathlib
import struct
import sys
import tempfile

import numpy as np

import gen_cases
import lde_model as model

MAX = model.INT32_MAX
MIN = model.INT32_MIN


def code_of(value):
    return model.fp8_from_float(value)


def run_values(logits, latents):
    codes, dithers = model.softmax_codes(logits)
    return model.value_pass(np.asarray(latents, np.uint8), codes, dithers), codes


def test_fp8_decode():
    values = model.fp8_value(np.arange(256))
    assert values[0x38] == 1.0 and values[0x01] == 2.0**-9 and values[0x08] == 2.0**-6
    assert values[0x7E] == 448.0 and values[0xFE] == -448.0 and values[0x7F] == 480.0
    assert values[0x80] == 0.0
    assert np.array_equal(model.fp8_q14(np.arange(256)), (values * 2**14).astype(np.int64))
    return "256 codes, 0x7F decodes as 480"


def nearest_code(accumulator):
    # Brute force over the finite codes up to 448, ties to the even code
    candidates = np.arange(0x7F)
    distances = np.abs(model.fp8_q14(candidates) - abs(accumulator))
    best = candidates[distances == distances.min()]
    code = int(best[best % 2 == 0][0]) if len(best) > 1 else int(best[0])
    return code | (0x80 if accumulator < 0 and code else 0)


def test_requantize():
    rng = np.random.default_rng(1)
    magnitudes = model.fp8_q14(np.arange(0x7F))
    edges = np.concatenate([(magnitudes[:-1] + magnitudes[1:]) // 2, magnitudes])
    samples = np.concatenate([edges - 1, edges, edges + 1, rng.integers(model.INT24_MIN, model.INT24_MAX, 20000)])
    samples = np.concatenate([samples, -samples, [model.INT24_MAX, model.INT24_MIN, 0]])
    for accumulator in samples:
        assert model.requantize(accumulator) == nearest_code(accumulator), hex(int(accumulator))
    assert model.requantize(-16) == 0x00 and model.requantize(48) == 0x02
    assert model.requantize(model.INT24_MAX) == 0x7E and model.requantize(model.INT24_MIN) == 0xFE
    return f"{len(samples)} values against nearest-even search"


def bf16_reference(value):
    # Round the exact double to 7 stored fraction bits, ties to even
    bits = struct.unpack("<Q", struct.pack("<d", float(value)))[0]
    bits += (1 << 44) - 1 + ((bits >> 45) & 1)
    sign, exponent, fraction = bits >> 63, (bits >> 52) & 0x7FF, (bits >> 45) & 0x7F
    return 0 if value == 0 else (sign << 15) | ((exponent - 1023 + 127) << 7) | fraction


def test_bf16():
    rng = np.random.default_rng(2)
    samples = [int(v) for v in rng.integers(MIN, MAX, 20000, endpoint=True)]
    samples += [int(v) >> s for v in rng.integers(MIN, MAX, 2000) for s in range(0, 31, 3)]
    samples += [0, 1, -1, MAX, MIN, 257 << 3, 259 << 3, 255, 511]
    for value in samples:
        assert model.bf16(value) == bf16_reference(value * 2.0**-16), value
    assert model.bf16(1) == 0x3780 and model.bf16(MAX) == 0x4700 and model.bf16(MIN) == 0xC700
    return f"{len(samples)} values against double rounding"


def test_softmax_against_float():
    # Tolerance: 2^-8 absolute on the accumulator for latents of standard deviation 1
    tolerance = 2.0**-8
    rng = np.random.default_rng(3)
    worst_output = 0.0
    worst_prob = 0.0
    for tokens in [64, 128, 300, 700, 1024, 1500, 2048]:
        for spread in [0.5, 1.5, 3.0]:
            logits = np.round(rng.normal(0.0, spread, tokens) * 256).astype(np.int64)
            latents = gen_cases.random_fp8(rng, (tokens, 64), 1.0)
            accumulators, codes = run_values(logits, latents)
            scores = logits / 256.0
            weights = np.exp(scores - scores.max())
            reference = (weights / weights.sum()) @ model.fp8_value(latents)
            worst_output = max(worst_output, np.abs(accumulators / 2**14 - reference).max())

            running = np.maximum.accumulate(scores)
            totals = np.array([np.exp(scores[:t + 1] - running[t]).sum() for t in range(tokens)])
            exact = np.exp(scores - running) / totals
            probs = np.array([model.prob_value(code) for code in codes])
            shown = exact > 2.0**-30
            worst_prob = max(worst_prob, (np.abs(probs - exact) / exact)[shown].max())
    assert worst_output <= tolerance, f"output error {worst_output:.2e}"
    assert worst_prob <= 2.0**-6, f"p' relative error {worst_prob:.2e}"
    return f"output error {worst_output:.2e} (limit {tolerance:.2e}), p' relative error {worst_prob:.2e} (limit 2^-6)"


def test_underflow():
    tokens = 16384
    logits = np.full(tokens, round(-11.25 * 256), np.int64)
    logits[0] = 0
    latents = np.full((tokens, 1), code_of(256.0), np.uint8)
    latents[0] = 0
    far, _ = run_values(logits, latents)
    far_value = far[0] / 2**14
    mass = (tokens - 1) * np.exp(-11.25)
    expected = 256.0 * mass / (1.0 + mass)
    assert abs(far_value - expected) <= 0.01 * expected, f"far tokens: {far_value:.4f}, expected {expected:.4f}"

    latents = np.zeros((4096, 1), np.uint8)
    latents[2048:] = code_of(2.0**-5)
    equal, _ = run_values(np.zeros(4096, np.int64), latents)
    # The dither noise has a standard deviation of about 10 LSB here, so the limit is 40 LSB
    assert abs(int(equal[0]) - 256) <= 40, f"equal scores: {equal[0]} LSB, expected 256"
    equal_value = equal[0] / 2**14
    return f"far tokens {far_value:.4f} (float {expected:.4f}), equal scores {equal_value:.6f} = {equal[0]} LSB (2^-6 = 256)"


def test_flat_heads():
    rng = np.random.default_rng(4)
    for code, value in [(code_of(8.0), 8.0), (0x7E, 448.0)]:
        for tokens in [256, 640]:
            latents = np.full((tokens, model.DIMS), code, np.uint8)
            for query in [np.zeros(model.DIMS, np.uint8), gen_cases.random_queries(rng, 1)[0]]:
                head = model.HeadResult(query, np.zeros((64, model.DIMS), np.uint8), latents)
                assert np.all(head.accumulators == int(value * 2**14)), (value, tokens)
                assert np.all(head.requantized == code), (value, tokens)
    return "8.0 and 448 exact at 256 and 640 tokens"


def test_ring_limits():
    shard0 = model.SHARD_DIMS[0]
    query = np.zeros(model.DIMS, np.uint8)
    latent = np.zeros((2, model.DIMS), np.uint8)
    query[shard0] = 0x7E
    latent[0, shard0] = 0x7E
    latent[1, shard0] = 0xFE
    partials = model.logit_partials(query, latent)
    assert list(partials[0]) == [MAX, MIN] and all(np.all(p == 0) for p in partials[1:])

    ordered = [np.array([MAX]), np.array([MAX]), np.array([MIN])] + [np.array([0])] * 5
    assert model.ring(ordered)[0] == -1
    assert model.ring([np.array([MIN]), np.array([-5])] + [np.array([3])] * 6)[0] == MIN + 18

    assert model.products([0x81], [0x04])[0] == -1
    assert model.products([0x83], [0x03])[0] == -2
    assert model.products([0x01], [0x01])[0] == 0
    tiny = np.zeros((1, model.DIMS), np.uint8)
    tiny[0, 0] = 0x81
    negative_query = np.zeros(model.DIMS, np.uint8)
    negative_query[0] = 0x04
    assert model.logit_partials(negative_query, tiny)[0][0] == -1

    wuv = np.zeros((3, model.DIMS), np.uint8)
    requantized = np.zeros(model.DIMS, np.uint8)
    requantized[shard0] = 0x7E
    requantized[model.SHARD_DIMS[1][0]] = 0x04
    wuv[0, shard0] = 0x7E
    wuv[1, shard0] = 0xFE
    wuv[2, model.SHARD_DIMS[1][0]] = 0x01
    outputs = model.ring(model.output_partials(wuv, requantized))
    assert list(outputs) == [MAX, MIN, 1]
    assert [model.bf16(v) for v in outputs] == [0x4700, 0xC700, 0x3780]

    assert model.softmax_codes([MIN, MAX])[0] == [0x0000, 0x0000]
    assert model.softmax_codes([MAX, MIN])[0] == [0x0000, model.PROB_ZERO]
    accumulators, _ = run_values([MAX, MIN], [[0x38], [0xB8]])
    assert accumulators[0] == 2**14
    return "logit and output saturation, ring order, 33-bit difference, smallest product and output"


def test_stream_layout():
    step = gen_cases.random_step(5, 300, 2)
    for tokens, heads in [(300, 2), (200, 2), (1, 1)]:
        stream = model.step_stream(tokens, heads, step["queries"], step["wuvs"], step["latents"][:tokens])
        pages = -(-tokens // 128)
        page_heads = heads if tokens > 256 else 1
        assert len(stream) == heads * (16 + 1024) + page_heads * 16 * tokens
        kinds = [kind for kind, _, _ in stream]
        assert kinds[:16] == [model.QUERY] * 16 and kinds[16:1040] == [model.WUV] * 1024
        assert sum(last for _, last, _ in stream) == heads * 2 + page_heads * pages

    stream = model.step_stream(300, 2, step["queries"], step["wuvs"], step["latents"])
    data = [beat[2].to_bytes(32, "little") for beat in stream]
    assert data[3][5] == step["queries"][0][32 * 3 + 5]
    assert data[16 + 16 * 7 + 9][31] == step["wuvs"][0][7][32 * 9 + 31]
    page2 = 1040 + 16 * 256
    assert data[page2 + 16 * 10 + 15][0] == step["latents"][266][480]
    assert stream[page2 - 1][1] == 1 and stream[page2 + 16 * 44 - 1][1] == 1
    assert model.step_command(300, 2) == 0x1000412B
    return "packet order, sizes, tlast and byte positions"


def test_cases_current():
    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch)
        gen_cases.generate(scratch, report=lambda line: None)
        fresh = sorted(path.relative_to(scratch) for path in scratch.glob("*/*.hex"))
        stale = [str(name) for name in fresh if not (gen_cases.CASES_DIR / name).is_file()
                 or not filecmp.cmp(scratch / name, gen_cases.CASES_DIR / name, shallow=False)]
    assert not stale, "tests/cases differs from the model: " + " ".join(stale)
    return f"{len(fresh)} files match"


PERTURBATIONS = {
    "dither": ("LFSR_SEED", 0),
    "sum": ("SUM_FRACTION_BITS", 16),
    "log2e": ("LOG2E_Q14", 23400),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--perturb", choices=sorted(PERTURBATIONS))
    arguments = parser.parse_args()
    if arguments.perturb:
        name, value = PERTURBATIONS[arguments.perturb]
        setattr(model, name, value)
        print(f"perturbed: {name} = {value}")

    tests = [value for key, value in globals().items() if key.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            print(f"PASS {test.__name__}: {test()}")
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
