"""Bit-exact reference of the Thrift-LDE decode step, in integers as the RTL computes it."""

import math

import numpy as np

SHARDS = 8
DIMS = 512
OUTPUTS = 64
BEAT_VALUES = 32
PAGE_TOKENS = 128
RESIDENT_TOKENS = 256

INT32_MIN = -2**31
INT32_MAX = 2**31 - 1
INT24_MIN = -2**23
INT24_MAX = 2**23 - 1

LOG2E_Q14 = 23637
# The running sum keeps 32 fraction bits. With 16, a token more than about 11 below the maximum adds
# nothing to it, and 16,383 such tokens at -11.25 read 49.2 instead of 45.0
SUM_FRACTION_BITS = 32
LFSR_SEED = 0xACE1
LFSR_TAPS = 0xB400
PROB_ZERO = 0xF800
FP8_MAX_CODE = 0x7E

QUERY = 1
WUV = 2
PAGE = 3
OP_STEP = 1
OP_CLEAR = 2


def _exp_table():
    table = []
    for f in range(256):
        exact = 32768 * 2.0 ** (-f / 256)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6
        table.append(math.floor(exact + 0.5))
    return table


EXP_TABLE = _exp_table()


def shard_dims(shard):
    # Local dimension 32h + v of shard k is value v of beat k + 8h
    return np.r_[32 * shard:32 * shard + 32, 256 + 32 * shard:256 + 32 * shard + 32]


SHARD_DIMS = [shard_dims(k) for k in range(SHARDS)]


# FP8 E4M3

def fp8_fields(codes):
    codes = np.asarray(codes, dtype=np.int64)
    sign = codes >> 7
    exponent = (codes >> 3) & 15
    fraction = codes & 7
    mantissa = np.where(exponent != 0, 8 + fraction, fraction)
    return sign, mantissa, np.maximum(exponent, 1)


def fp8_value(codes):
    sign, mantissa, exponent = fp8_fields(codes)
    return np.where(sign == 1, -1.0, 1.0) * mantissa * np.exp2(exponent - 10.0)


def fp8_q14(codes):
    sign, mantissa, exponent = fp8_fields(codes)
    magnitude = mantissa << (exponent + 4)
    return np.where(sign == 1, -magnitude, magnitude)


def round_shift_even(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def requantize(accumulator):
    accumulator = int(accumulator)
    magnitude = abs(accumulator)
    shift = max(magnitude.bit_length() - 4, 5)
    mantissa = round_shift_even(magnitude, shift)
    if mantissa == 16:
        mantissa = 8
        shift += 1
    if mantissa == 0:
        return 0x00
    exponent = shift - 4 if mantissa >= 8 else 0
    if exponent > 15 or (exponent == 15 and mantissa > 14):
        code = FP8_MAX_CODE
    elif exponent == 0:
        code = mantissa
    else:
        code = (exponent << 3) | (mantissa - 8)
    return code | (0x80 if accumulator < 0 else 0)


def fp8_from_float(value):
    # Test data only: it rounds twice (to Q10.14, then to FP8), so a rare value lands one code off
    fixed = int(round(float(value) * 2**14))
    return requantize(min(max(fixed, INT24_MIN), INT24_MAX))


# Dot array and ring

def sat32(values):
    return np.clip(values, INT32_MIN, INT32_MAX)


def products(a, b):
    sign_a, mantissa_a, exponent_a = fp8_fields(a)
    sign_b, mantissa_b, exponent_b = fp8_fields(b)
    shift = exponent_a + exponent_b - 4
    magnitude = mantissa_a * mantissa_b
    magnitude = np.where(shift >= 0, magnitude << np.maximum(shift, 0), magnitude >> np.maximum(-shift, 0))
    return np.where((sign_a ^ sign_b) == 1, -magnitude, magnitude)


def shard_sums(product_matrix):
    return [product_matrix[..., dims].sum(axis=-1) for dims in SHARD_DIMS]


def ring(partials):
    total = partials[0]
    for partial in partials[1:]:
        total = sat32(total + partial)
    return total


def logit_partials(query, latents):
    product_matrix = products(np.asarray(latents), np.asarray(query)[None, :])
    return [sat32(s >> 8) for s in shard_sums(product_matrix)]


def output_partials(wuv, requantized):
    product_matrix = products(np.asarray(wuv), np.asarray(requantized)[None, :])
    return [sat32(s) for s in shard_sums(product_matrix)]


# Online softmax

def exp_neg(difference):
    clamped = max(difference, -8192)
    u = ((-clamped) * LOG2E_Q14) >> 14
    return EXP_TABLE[u & 255], u >> 8


def lfsr_next(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def softmax_codes(logits):
    codes = []
    dithers = []
    state = LFSR_SEED
    for index, logit in enumerate(logits):
        logit = int(logit)
        if index == 0:
            maximum = logit
            total = 1 << SUM_FRACTION_BITS
            code = 0x0000
        else:
            new_maximum = max(maximum, logit)
            p_table, p_shift = exp_neg(logit - new_maximum)
            r_table, r_shift = exp_neg(maximum - new_maximum)
            total = ((total * r_table) >> (15 + r_shift)) + ((p_table << (SUM_FRACTION_BITS - 15)) >> p_shift)
            assert 1 << SUM_FRACTION_BITS <= total < 1 << (SUM_FRACTION_BITS + 15)
            length = total.bit_length()
            normalized = total >> (length - 16)
            quotient = p_table * 8192 // normalized
            extra = 2 if quotient >= 8192 else 1 if quotient >= 4096 else 0
            exponent = length + p_shift - SUM_FRACTION_BITS + 1 - extra
            code = PROB_ZERO if exponent > 30 else (exponent << 11) | ((quotient >> extra) - 2048)
            maximum = new_maximum
        codes.append(code)
        dithers.append(state)
        state = lfsr_next(state)
    return codes, dithers


def prob_value(code):
    exponent = code >> 11
    return 0.0 if exponent == 31 else (2048 + (code & 2047)) * 2.0 ** -(11 + exponent)


# Value array

def value_pass(latents, codes, dithers):
    targets = fp8_q14(latents)
    accumulator = np.zeros(targets.shape[1], dtype=np.int64)
    for target, code, dither in zip(targets, codes, dithers):
        exponent = code >> 11
        if exponent == 31:
            continue
        scale = 2048 + (code & 2047)
        shift = 11 + exponent
        offset = dither >> (16 - shift) if shift <= 16 else dither << (shift - 16)
        increment = (scale * (target - accumulator) + offset) >> shift
        accumulator = np.clip(accumulator + increment, INT24_MIN, INT24_MAX)
    return accumulator


# BF16 output

def bf16(value):
    value = int(value)
    if value == 0:
        return 0x0000
    magnitude = abs(value)
    shift = magnitude.bit_length() - 8
    mantissa = round_shift_even(magnitude, shift)
    if mantissa == 256:
        mantissa = 128
        shift += 1
    code = ((shift + 118) << 7) | (mantissa - 128)
    return code | (0x8000 if value < 0 else 0)


def bf16_value(code):
    sign = -1.0 if code & 0x8000 else 1.0
    exponent = (code >> 7) & 255
    if exponent == 0:
        return 0.0
    return sign * (128 + (code & 127)) * 2.0 ** (exponent - 134)


def output_beats(outputs):
    beats = []
    for beat in range(8):
        data = 0
        for lane in range(8):
            data |= bf16(outputs[8 * beat + lane]) << (16 * lane)
        beats.append((int(beat == 7), data))
    return beats


# Head and step

class HeadResult:
    def __init__(self, query, wuv, latents):
        self.logits = ring(logit_partials(query, latents))
        self.codes, self.dithers = softmax_codes(self.logits)
        self.accumulators = value_pass(latents, self.codes, self.dithers)
        self.requantized = np.array([requantize(a) for a in self.accumulators], dtype=np.uint8)
        self.outputs = ring(output_partials(wuv, self.requantized))
        self.beats = output_beats(self.outputs)


def run_heads(queries, wuvs, latents):
    return [HeadResult(query, wuv, latents) for query, wuv in zip(queries, wuvs)]


def run_step(tokens, heads, queries, wuvs, latents):
    assert 1 <= tokens <= 16384 and 1 <= heads <= 256
    assert len(latents) == tokens and len(queries) == heads and len(wuvs) == heads
    return [beat for head in run_heads(queries, wuvs, latents) for beat in head.beats]


# Fill stream

def pack_values(values):
    return int.from_bytes(bytes(np.asarray(values, dtype=np.uint8)), "little")


def packet(kind, rows):
    rows = np.asarray(rows, dtype=np.uint8).reshape(-1, BEAT_VALUES)
    last = len(rows) - 1
    return [(kind, int(index == last), pack_values(row)) for index, row in enumerate(rows)]


def page_packets(latents):
    latents = np.asarray(latents)
    pages = math.ceil(len(latents) / PAGE_TOKENS)
    return [beat for page in range(pages)
            for beat in packet(PAGE, latents[PAGE_TOKENS * page:PAGE_TOKENS * (page + 1)])]


def step_stream(tokens, heads, queries, wuvs, latents):
    stream = []
    for head in range(heads):
        stream += packet(QUERY, queries[head])
        stream += packet(WUV, wuvs[head])
        if tokens > RESIDENT_TOKENS or head == 0:
            stream += page_packets(latents[:tokens])
    return stream


def step_command(tokens, heads):
    return (OP_STEP << 28) | ((heads - 1) << 14) | (tokens - 1)
