#!/usr/bin/env python3
# Fulton-EQ reference model

import math
import os
import sys

# Pin numpy to one thread before it loads.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

# Every intermediate fits in int64: the widest is the demapper product G t
# (25 + 20 bits) and the twiddle products (2 x 26 bits), so no object arrays.

# allocation lengths
ALLOWED_NPRB = sorted(2**a * 3**b * 5**c
                      for a in range(9) for b in range(6) for c in range(4)
                      if 2**a * 3**b * 5**c <= 270)

SEED_WORDS = 256
MODULATION_BITS = {0: 1, 1: 2, 2: 3, 3: 4}
MODULATION_NAMES = {0: "QPSK", 1: "16QAM", 2: "64QAM", 3: "256QAM"}


def round_shift(value, shift):
    # Round half up by shift bits, on ints or int64 arrays.
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def nearest(value):
    return math.floor(value + 0.5)


def complex_product(a_re, a_im, b_re, b_im):
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


# Sample formats

def split_sample(word):
    # Split a 32-bit {I, Q} word into signed parts.
    word = np.asarray(word, dtype=np.int64)
    real = (word >> 16) & 0xFFFF
    imag = word & 0xFFFF
    return real - ((real & 0x8000) << 1), imag - ((imag & 0x8000) << 1)


def join_sample(real, imag):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


# Equalizer

def mac_lane(y_re, y_im, w_re, w_im):
    """One layer of the MAC lane.

    y_re, y_im: (subcarriers, 4) antenna samples.
    w_re, w_im: (subcarriers, 4) the active set's weights for this layer.
    Returns the rounded, saturated I and Q of every subcarrier.
    """
    y_re = np.asarray(y_re, dtype=np.int64)
    y_im = np.asarray(y_im, dtype=np.int64)
    w_re = np.asarray(w_re, dtype=np.int64)
    w_im = np.asarray(w_im, dtype=np.int64)

    # exact complex sum over antennas
    acc_re = (w_re * y_re - w_im * y_im).sum(axis=-1)
    acc_im = (w_re * y_im + w_im * y_re).sum(axis=-1)

    # round by 15, sat16
    return saturate(round_shift(acc_re, 15), 16), saturate(round_shift(acc_im, 15), 16)


def bias_sum(biases):
    # Exact sum of one layer's per-PRB bias.
    return int(np.sum(np.asarray(biases, dtype=np.int64)))


# IDFT pass list

def pass_radices(nprb):
    # Radix 5s, then 3s, then 4s, then one 2 if the power of two is odd.
    if nprb not in ALLOWED_NPRB:
        raise ValueError(f"NPRB {nprb} is not an allowed length")
    m = 12 * nprb
    radices = []
    for radix in (5, 3):
        while m % radix == 0:
            radices.append(radix)
            m //= radix
    twos = 0
    while m % 2 == 0:
        twos += 1
        m //= 2
    radices += [4] * (twos // 2)
    if twos % 2:
        radices.append(2)
    return radices


def pass_list(nprb):
    """Passes of one allocation as (radix, sub-length L, stride S)."""
    m = 12 * nprb
    passes = []
    length = m
    for radix in pass_radices(nprb):
        passes.append((radix, length, length // radix))
        length //= radix
    return passes


def sub_lengths():
    # Every sub-length L that the allowed allocations reach, ascending.
    found = set()
    for nprb in ALLOWED_NPRB:
        for _, length, _ in pass_list(nprb):
            found.add(length)
    return sorted(found)


def shift_field(shifts):
    # Pack per-pass shifts into the SHIFT register value.
    value = 0
    for p, shift in enumerate(shifts):
        value |= (shift & 3) << (2 * p)
    return value


def shift_list(shift_register, passes):
    return [(shift_register >> (2 * p)) & 3 for p in range(passes)]


def default_shifts(nprb, level=1.0):
    """Shift of each pass that holds the signal near a target level.

    level is the input's RMS over the target's. A pass of radix r raises the
    RMS of noise-like data by sqrt(r), and each pass shifts by the rounded
    log2 of its excess over the target (0 to 3). At level 1 the output stays
    near the input's level.
    """
    shifts = []
    excess = math.log2(level)
    for radix in pass_radices(nprb):
        excess += 0.5 * math.log2(radix)
        shift = min(max(nearest(excess), 0), 3)
        shifts.append(shift)
        excess -= shift
    return shifts


# Butterfly constants

def butterfly_constant(radix, exponent):
    angle = 2 * math.pi * exponent / radix
    return nearest(math.cos(angle) * 2**17), nearest(math.sin(angle) * 2**17)


def butterfly_matrix(radix):
    # C_r(m k mod r) for outputs m (rows) and inputs k (columns).
    real = np.zeros((radix, radix), dtype=np.int64)
    imag = np.zeros((radix, radix), dtype=np.int64)
    for m in range(radix):
        for k in range(radix):
            real[m, k], imag[m, k] = butterfly_constant(radix, (m * k) % radix)
    return real, imag


# Seed table

def seed_word(length, power):
    # W^power of sub-length L, cos and sin to 24 fractional bits.
    angle = 2 * math.pi * power / length
    cosine = nearest(math.cos(angle) * 2**24)
    sine = nearest(math.sin(angle) * 2**24)
    return ((cosine & 0xFFFFFFFF) << 32) | (sine & 0xFFFFFFFF)


def seed_table():
    # Four words per sub-length (W^1 to W^4), words 252 to 255 zero.
    table = []
    for length in sub_lengths():
        for power in range(1, 5):
            table.append(seed_word(length, power))
    table += [0] * (SEED_WORDS - len(table))
    return table


def seed_parts(word):
    cosine = (word >> 32) & 0xFFFFFFFF
    sine = word & 0xFFFFFFFF
    cosine -= (cosine & 0x80000000) << 1
    sine -= (sine & 0x80000000) << 1
    return cosine, sine


def write_seeds(path, table=None):
    table = seed_table() if table is None else table
    with open(path, "w") as out:
        for word in table:
            out.write(f"{word:016x}\n")


# Twiddle generator

_SUB_LENGTH_INDEX = None
_TWIDDLE_CACHE = {}


def seed_index(length):
    global _SUB_LENGTH_INDEX
    if _SUB_LENGTH_INDEX is None:
        _SUB_LENGTH_INDEX = {value: i for i, value in enumerate(sub_lengths())}
    return _SUB_LENGTH_INDEX[length]


def rotation_sequence(table, length, count):
    """b_0 to b_(count-1) of sub-length L, as Python ints."""
    base = 4 * seed_index(length)

    # seeds
    b_re = [1 << 24]
    b_im = [0]
    for word in table[base:base + 3]:
        cosine, sine = seed_parts(word)
        b_re.append(cosine)
        b_im.append(sine)
    step_re, step_im = seed_parts(table[base + 3])

    # four interleaved streams, each stepping by W^4
    for j in range(4, count):
        re, im = complex_product(b_re[j - 4], b_im[j - 4], step_re, step_im)
        b_re.append(round_shift(re, 24))
        b_im.append(round_shift(im, 24))
    return b_re[:count], b_im[:count]


def twiddles(table, length, radix):
    """tw_m for j = 0 to S-1 and m = 0 to r-1, as (r, S) int64 arrays, Q2.16."""
    key = (tuple(table), length, radix)
    if key in _TWIDDLE_CACHE:
        return _TWIDDLE_CACHE[key]
    stride = length // radix
    b_re, b_im = rotation_sequence(table, length, stride)
    p1_re = np.array(b_re, dtype=np.int64)
    p1_im = np.array(b_im, dtype=np.int64)

    # powers of b_j
    re, im = complex_product(p1_re, p1_im, p1_re, p1_im)
    p2_re, p2_im = round_shift(re, 24), round_shift(im, 24)
    re, im = complex_product(p2_re, p2_im, p1_re, p1_im)
    p3_re, p3_im = round_shift(re, 24), round_shift(im, 24)
    re, im = complex_product(p2_re, p2_im, p2_re, p2_im)
    p4_re, p4_im = round_shift(re, 24), round_shift(im, 24)
    powers = [(p1_re, p1_im), (p2_re, p2_im), (p3_re, p3_im), (p4_re, p4_im)]

    # round to Q2.16, tw_0 = 1
    tw_re = np.zeros((radix, stride), dtype=np.int64)
    tw_im = np.zeros((radix, stride), dtype=np.int64)
    tw_re[0, :] = 1 << 16
    for m in range(1, radix):
        tw_re[m] = round_shift(powers[m - 1][0], 8)
        tw_im[m] = round_shift(powers[m - 1][1], 8)
    _TWIDDLE_CACHE[key] = (tw_re, tw_im)
    return tw_re, tw_im


# IDFT

def idft_pass(x_re, x_im, radix, length, shift, table):
    """One in-place DIF pass over the whole symbol (int64 arrays of M)."""
    stride = length // radix
    blocks = x_re.size // length
    c_re, c_im = butterfly_matrix(radix)
    tw_re, tw_im = twiddles(table, length, radix)

    # u_k = x[bL + j + kS] as (block, k, j)
    u_re = x_re.reshape(blocks, radix, stride)
    u_im = x_im.reshape(blocks, radix, stride)

    # butterfly, 17 fractional bits
    v_re = np.zeros_like(u_re)
    v_im = np.zeros_like(u_im)
    for m in range(radix):
        for k in range(radix):
            re, im = complex_product(u_re[:, k, :], u_im[:, k, :], c_re[m, k], c_im[m, k])
            v_re[:, m, :] += re
            v_im[:, m, :] += im

    # round to 2 fractional bits
    v_re = round_shift(v_re, 15)
    v_im = round_shift(v_im, 15)

    # twiddle, 18 fractional bits
    y_re, y_im = complex_product(v_re, v_im, tw_re[None, :, :], tw_im[None, :, :])

    # shift, round, sat16
    z_re = saturate(round_shift(y_re, 18 + shift), 16)
    z_im = saturate(round_shift(y_im, 18 + shift), 16)

    # store at x[bL + j + mS]
    return z_re.reshape(-1), z_im.reshape(-1)


def idft_buffer(x_re, x_im, nprb, shift_register, table=None):
    """IDFT as the engine leaves it, in digit-reversed order."""
    table = seed_table() if table is None else table
    x_re = np.array(x_re, dtype=np.int64)
    x_im = np.array(x_im, dtype=np.int64)
    passes = pass_list(nprb)
    shifts = shift_list(shift_register, len(passes))
    for (radix, length, _), shift in zip(passes, shifts):
        x_re, x_im = idft_pass(x_re, x_im, radix, length, shift, table)
    return x_re, x_im


def digit_reversed_position(nprb):
    """Buffer position of X[k] for k = 0 to M-1."""
    m = 12 * nprb
    k = np.arange(m, dtype=np.int64)
    position = np.zeros(m, dtype=np.int64)
    for radix, _, stride in pass_list(nprb):
        position += (k % radix) * stride
        k //= radix
    return position


def idft(x_re, x_im, nprb, shift_register, table=None):
    """IDFT in natural order, X[k] for k = 0 to M-1."""
    buf_re, buf_im = idft_buffer(x_re, x_im, nprb, shift_register, table)
    position = digit_reversed_position(nprb)
    return buf_re[position], buf_im[position]


# Scale

def scale(bias_total, nprb, amplitude):
    """Mean bias U, gain G, threshold unit A and the bias error bit."""
    mean = (2 * bias_total + nprb) // (2 * nprb)

    # clamp mean bias
    error = 0
    if mean <= 0:
        mean = 1
        error = 1
    elif mean >= 32767:
        mean = 32766
        error = 1

    complement = 32768 - mean
    gain = (amplitude * 2**11 + complement) // (2 * complement)
    unit = (mean * amplitude + 2**14) >> 15
    return {"mean": mean, "gain": gain, "unit": unit, "error": error}


# Demapper

def demap(x_re, x_im, modulation, gain, unit):
    """LLRs of one layer's symbol, in stream order, as an int64 array."""
    q = MODULATION_BITS[modulation]
    samples = len(x_re)
    llrs = np.zeros((samples, 2 * q), dtype=np.int64)
    for axis, values in enumerate((x_re, x_im)):
        t = np.asarray(values, dtype=np.int64)
        for level in range(q):
            # fold toward the next threshold
            if level > 0:
                t = unit * 2**(q - level) - np.abs(t)
            llrs[:, 2 * level + axis] = saturate(round_shift(gain * t, 22), 6)
    return llrs.reshape(-1)


def pack_llrs(llrs):
    # Eight LLRs a beat, value 8t+i in bits 6i+5:6i of beat t.
    llrs = np.asarray(llrs, dtype=np.int64)
    if llrs.size % 8:
        raise ValueError("LLR count is not a multiple of 8")
    lanes = (llrs & 0x3F).reshape(-1, 8)
    beats = np.zeros(lanes.shape[0], dtype=np.int64)
    for lane in range(8):
        beats |= lanes[:, lane] << (6 * lane)
    return beats


# Whole symbol

def process_symbol(bins, weights, biases, nprb, shift_register, layers, table=None):
    """Run one symbol from bins to LLR beats.

    bins: (M, 4) 32-bit antenna words. weights: (layers, NPRB, 4) 32-bit
    weight words. biases: (layers, NPRB) signed bias values. layers: list of
    (modulation, amplitude) per layer. Returns a dict per layer with the
    equalized samples, the buffer after the IDFT, the scale and the beats.
    """
    table = seed_table() if table is None else table
    m = 12 * nprb
    y_re, y_im = split_sample(np.asarray(bins).reshape(m, 4))
    results = []
    for layer, (modulation, amplitude) in enumerate(layers):
        w_re, w_im = split_sample(np.repeat(np.asarray(weights[layer]), 12, axis=0))
        eq_re, eq_im = mac_lane(y_re, y_im, w_re, w_im)
        buf_re, buf_im = idft_buffer(eq_re, eq_im, nprb, shift_register, table)
        position = digit_reversed_position(nprb)
        total = bias_sum(biases[layer])
        scaled = scale(total, nprb, amplitude)
        llrs = demap(buf_re[position], buf_im[position], modulation,
                     scaled["gain"], scaled["unit"])
        results.append({
            "equalized": join_sample(eq_re, eq_im),
            "buffer": join_sample(buf_re, buf_im),
            "bias_sum": total,
            "scale": scaled,
            "llrs": llrs,
            "beats": pack_llrs(llrs),
        })
    return results


# Weight sets around dropped symbols

class WeightSets:
    """The next weight set and the tags being discarded, event by event.

    Call the methods in the order the block sees the events within a cycle:
    bin_sym or drop first, then set_done. Tags are 0 to 15.
    """

    def __init__(self):
        self.next_tag = None
        self.discard = set()

    def drop(self, tags, weight_error=False):
        # Every drop discards its symbol's sets, and a weight error also empties the next set.
        self.discard |= set(tags)
        if weight_error or self.next_tag in self.discard:
            self.next_tag = None

    def bin_sym(self, dropped=(), weight_error=False):
        # A bin_sym that passes the spacing check ends the discard, except for what it drops itself.
        # Every bin_sym of a configured core that starts no symbol drops its own tag, also while
        # the core is disabled, where it is judged for spacing but raises no error.
        self.discard = set()
        self.drop(dropped, weight_error)

    def set_done(self, tag):
        # The third beat of a set is taken. Returns whether the set is kept.
        if tag in self.discard:
            return False
        self.next_tag = tag
        return True

    def swap(self):
        self.next_tag = None


# Configuration after a core reset

def core_applies(core_configured, launched_unconfigured):
    """Whether the core applies a configuration transfer.

    A configured core applies every transfer. After a core reset it applies only
    a transfer that the APB side launched while it saw the core unconfigured, so
    a commit in flight at the reset is acknowledged without being applied and
    the replay of the master copy follows. Seed words are always applied.
    """
    return core_configured or launched_unconfigured


# Command line

USAGE = """usage: fulton_model.py COMMAND
  seeds OUT.hex     write the seed table, 256 lines of 16 hex digits
  passes            list the passes and default shifts of every allocation
  sqnr              IDFT SQNR against floating point for every allocation
  twiddle           twiddle error of every sub-length
  selftest [FAULT]  run the model's checks (FAULT injects a known error)"""


def main(argv):
    if len(argv) < 2:
        print(USAGE)
        return 2
    command = argv[1]
    if command == "seeds" and len(argv) == 3:
        write_seeds(argv[2])
        print(f"seeds: {SEED_WORDS} words written to {argv[2]}")
        return 0
    import model_checks
    if command == "passes":
        return model_checks.print_passes()
    if command == "sqnr":
        return model_checks.print_sqnr()
    if command == "twiddle":
        return model_checks.print_twiddle_error()
    if command == "selftest":
        return model_checks.selftest(argv[2] if len(argv) > 2 else None)
    print(USAGE)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
