# Fulton-EQ model checks

import math

import fulton_model as fm
import numpy as np

# Worst IDFT SQNR over the 53 allocations from `fulton_model.py sqnr`,
# rounded down. It is the specification's bound for the model.
SQNR_BOUND_DB = 68.0

# QPSK test input per part, -18 dBFS complex RMS
SQNR_LEVEL = 2896

# worst accepted twiddle error, Q2.16 LSB
TWIDDLE_BOUND_LSB = 2.0

# as listed under "Seed table" in the interface
DOCUMENTED_SUB_LENGTHS = [
    2, 4, 8, 12, 16, 24, 32, 36, 48, 60, 64, 72, 96, 108, 120, 128, 144,
    180, 192, 216, 240, 256, 288, 300, 324, 360, 384, 432, 480, 512, 540,
    576, 600, 648, 720, 768, 864, 900, 960, 972, 1024, 1080, 1152, 1200,
    1296, 1440, 1500, 1536, 1620, 1728, 1800, 1920, 1944, 2160, 2304,
    2400, 2592, 2700, 2880, 2916, 3000, 3072, 3240]

# as listed under "Butterfly constants" in the interface
DOCUMENTED_CONSTANTS = {
    2: [(131072, 0), (-131072, 0)],
    3: [(131072, 0), (-65536, 113512), (-65536, -113512)],
    4: [(131072, 0), (0, 131072), (-131072, 0), (0, -131072)],
    5: [(131072, 0), (40503, 124657), (-106039, 77042), (-106039, -77042),
        (40503, -124657)],
}


def print_passes():
    print(f"{'NPRB':>5} {'M':>5}  passes (radix/L)                              shifts  SHIFT")
    for nprb in fm.ALLOWED_NPRB:
        passes = " ".join(f"{radix}/{length}" for radix, length, _ in fm.pass_list(nprb))
        shifts = fm.default_shifts(nprb)
        print(f"{nprb:5d} {12 * nprb:5d}  {passes:44s}  {''.join(map(str, shifts)):7s} "
              f"0x{fm.shift_field(shifts):04x}")
    return 0


# SQNR

def qpsk_input(nprb, level):
    rng = np.random.default_rng(1000 + nprb)
    m = 12 * nprb
    x_re = level * (1 - 2 * rng.integers(0, 2, m))
    x_im = level * (1 - 2 * rng.integers(0, 2, m))
    return x_re.astype(np.int64), x_im.astype(np.int64)


def exact_idft(x_re, x_im, total_shift):
    # X[k] = sum x[n] exp(+2 pi i n k / M) / 2^(sum of shifts)
    x = x_re.astype(float) + 1j * x_im.astype(float)
    return np.fft.ifft(x) * x.size / 2.0**total_shift


def idft_sqnr(nprb, level=SQNR_LEVEL, idft=None, shifts=None):
    """SQNR in dB of the natural-order model output, and its peak in dBFS."""
    idft = fm.idft if idft is None else idft
    shifts = fm.default_shifts(nprb) if shifts is None else shifts
    x_re, x_im = qpsk_input(nprb, level)
    out_re, out_im = idft(x_re, x_im, nprb, fm.shift_field(shifts))
    reference = exact_idft(x_re, x_im, sum(shifts))
    error = out_re + 1j * out_im - reference
    sqnr = 10 * math.log10(np.sum(np.abs(reference)**2) / max(np.sum(np.abs(error)**2), 1e-30))
    peak = max(np.max(np.abs(out_re)), np.max(np.abs(out_im)))
    return sqnr, 20 * math.log10(max(peak, 1) / 32768)


def print_sqnr():
    print(f"IDFT SQNR, QPSK input at {SQNR_LEVEL} per part, default shifts")
    print(f"{'NPRB':>5} {'M':>5} {'shifts':>8} {'SQNR dB':>8} {'peak dBFS':>10}")
    worst = None
    for nprb in fm.ALLOWED_NPRB:
        shifts = fm.default_shifts(nprb)
        sqnr, peak = idft_sqnr(nprb)
        print(f"{nprb:5d} {12 * nprb:5d} {''.join(map(str, shifts)):>8} {sqnr:8.2f} {peak:10.2f}")
        if worst is None or sqnr < worst[1]:
            worst = (nprb, sqnr)
    print(f"worst: NPRB {worst[0]} (M = {12 * worst[0]}) at {worst[1]:.2f} dB")
    return 0


# Twiddle error

def twiddle_error(length, radix, table):
    # Largest |tw - exact| of one pass, in Q2.16 LSB.
    tw_re, tw_im = fm.twiddles(table, length, radix)
    stride = length // radix
    j = np.arange(stride)
    worst = 0.0
    for m in range(radix):
        exact = np.exp(2j * np.pi * j * m / length) * 2**16
        worst = max(worst, float(np.max(np.abs(tw_re[m] + 1j * tw_im[m] - exact))))
    return worst


def twiddle_errors(table=None):
    table = fm.seed_table() if table is None else table
    used = set()
    for nprb in fm.ALLOWED_NPRB:
        for radix, length, _ in fm.pass_list(nprb):
            used.add((length, radix))
    return {key: twiddle_error(key[0], key[1], table) for key in sorted(used)}


def print_twiddle_error():
    print("twiddle error |tw - exact| per sub-length and radix, Q2.16 LSB")
    errors = twiddle_errors()
    for (length, radix), error in errors.items():
        print(f"L {length:5d} radix {radix}  steps {math.ceil(length // radix / 4):4d}  {error:.3f}")
    (length, radix), error = max(errors.items(), key=lambda item: item[1])
    print(f"worst: L {length} radix {radix} at {error:.3f} LSB")
    return 0


# Self-test

def nr_points(modulation):
    """Axis levels of the NR Gray mapping with their bits c_0 to c_(q-1).

    The level is (1-2c_0)(2^(q-1) - (1-2c_1)(2^(q-2) - ... (2 - (1-2c_(q-1))))).
    """
    q = fm.MODULATION_BITS[modulation]
    points = []
    for code in range(2**q):
        bits = [(code >> (q - 1 - i)) & 1 for i in range(q)]
        level = 1 - 2 * bits[q - 1]
        for i in range(q - 2, -1, -1):
            level = (1 - 2 * bits[i]) * (2**(q - 1 - i) - level)
        points.append((level, bits))
    return points


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail=""):
        status = "PASS" if ok else "FAIL"
        print(f"{status} {name}" + (f"  {detail}" if detail else ""), flush=True)
        if not ok:
            self.failures += 1


def check_tables(checker):
    checker.check("53 allocation lengths", len(fm.ALLOWED_NPRB) == 53, f"{len(fm.ALLOWED_NPRB)} found")
    derived = fm.sub_lengths()
    checker.check("sub-length list equals the documented list", derived == DOCUMENTED_SUB_LENGTHS,
                  f"{len(derived)} derived")
    checker.check("pass count at most 7", max(len(fm.pass_list(n)) for n in fm.ALLOWED_NPRB) <= 7)
    for radix, constants in DOCUMENTED_CONSTANTS.items():
        derived = [fm.butterfly_constant(radix, e) for e in range(radix)]
        checker.check(f"radix {radix} butterfly constants", derived == constants)
    table = fm.seed_table()
    checker.check("seed table has 256 words, 252 to 255 zero",
                  len(table) == 256 and table[252:] == [0] * 4)
    cosine, sine = fm.seed_parts(table[4 * fm.seed_index(3240)])
    exact = np.exp(2j * np.pi / 3240) * 2**24
    checker.check("seed W^1 of L 3240", (cosine, sine) == (round(exact.real), round(exact.imag)),
                  f"({cosine}, {sine})")


def check_idft(checker, idft):
    worst = None
    for nprb in fm.ALLOWED_NPRB:
        position = fm.digit_reversed_position(nprb)
        if not np.array_equal(np.sort(position), np.arange(12 * nprb)):
            checker.check(f"digit-reversed order of NPRB {nprb} is a permutation", False)
        sqnr, _ = idft_sqnr(nprb, idft=idft)
        if worst is None or sqnr < worst[1]:
            worst = (nprb, sqnr)
        if sqnr < SQNR_BOUND_DB:
            checker.check(f"IDFT NPRB {nprb} natural order against numpy", False, f"{sqnr:.2f} dB")
    checker.check(f"IDFT natural order against numpy, all 53 lengths, bound {SQNR_BOUND_DB} dB",
                  worst[1] >= SQNR_BOUND_DB, f"worst NPRB {worst[0]} at {worst[1]:.2f} dB")

    # impulse at n = 1 gives exp(+2 pi i k / M), so order and sign show at once
    for nprb in (1, 9, 27, 243, 270):
        m = 12 * nprb
        shifts = fm.default_shifts(nprb)
        x_re = np.zeros(m, dtype=np.int64)
        x_im = np.zeros(m, dtype=np.int64)
        x_re[1] = 16384 * 2**sum(shifts) // 64
        out_re, out_im = idft(x_re, x_im, nprb, fm.shift_field(shifts))
        exact = 256 * np.exp(2j * np.pi * np.arange(m) / m)
        error = float(np.max(np.abs(out_re + 1j * out_im - exact)))
        checker.check(f"impulse response of NPRB {nprb}", error < 4, f"max error {error:.2f} LSB")


def literal_pass(x, radix, length, shift, table):
    """One pass written step by step as the interface gives it, on Python ints."""
    stride = length // radix
    tw_re, tw_im = fm.twiddles(table, length, radix)
    constants = [fm.butterfly_constant(radix, e) for e in range(radix)]
    x = list(x)
    for b in range(len(x) // length):
        for j in range(stride):
            u = [x[b * length + j + k * stride] for k in range(radix)]
            for m in range(radix):
                v_re = v_im = 0
                for k in range(radix):
                    c_re, c_im = constants[(m * k) % radix]
                    v_re += u[k][0] * c_re - u[k][1] * c_im
                    v_im += u[k][0] * c_im + u[k][1] * c_re
                v_re = (v_re + 2**14) // 2**15
                v_im = (v_im + 2**14) // 2**15
                t_re, t_im = int(tw_re[m, j]), int(tw_im[m, j])
                y_re = v_re * t_re - v_im * t_im
                y_im = v_re * t_im + v_im * t_re
                z_re = max(-32768, min(32767, (y_re + 2**(17 + shift)) // 2**(18 + shift)))
                z_im = max(-32768, min(32767, (y_im + 2**(17 + shift)) // 2**(18 + shift)))
                x[b * length + j + m * stride] = (z_re, z_im)
    return x


def check_literal(checker):
    # vectorized passes against the step-by-step loop, bit for bit, with saturation
    table = fm.seed_table()
    rng = np.random.default_rng(11)
    for nprb, largest_shift in ((1, 1), (3, 1), (5, 1), (10, 1), (27, 1), (10, 3), (27, 3), (45, 3)):
        m = 12 * nprb
        x_re = rng.integers(-32768, 32768, m)
        x_im = rng.integers(-32768, 32768, m)
        shifts = [int(s) for s in rng.integers(0, largest_shift + 1, 7)]
        out_re, out_im = fm.idft_buffer(x_re, x_im, nprb, fm.shift_field(shifts), table)
        x = [(int(a), int(b)) for a, b in zip(x_re, x_im)]
        for (radix, length, _), shift in zip(fm.pass_list(nprb), shifts):
            x = literal_pass(x, radix, length, shift, table)
        same = x == [(int(a), int(b)) for a, b in zip(out_re, out_im)]
        checker.check(f"IDFT passes of NPRB {nprb} equal the step-by-step loop", same,
                      f"SHIFT 0x{fm.shift_field(shifts):04x}")


def check_twiddles(checker):
    errors = twiddle_errors()
    (length, radix), worst = max(errors.items(), key=lambda item: item[1])
    checker.check(f"twiddle error at most {TWIDDLE_BOUND_LSB} LSB", worst <= TWIDDLE_BOUND_LSB,
                  f"worst L {length} radix {radix} at {worst:.3f} LSB")


def check_mac(checker):
    rng = np.random.default_rng(7)
    y_re = rng.integers(-32768, 32768, (500, 4))
    y_im = rng.integers(-32768, 32768, (500, 4))
    w_re = rng.integers(-8192, 8192, (500, 4))
    w_im = rng.integers(-8192, 8192, (500, 4))
    out_re, out_im = fm.mac_lane(y_re, y_im, w_re, w_im)
    exact = ((w_re + 1j * w_im) * (y_re + 1j * y_im)).sum(axis=1) / 2**15
    limited = np.clip(exact.real, -32768, 32767) + 1j * np.clip(exact.imag, -32768, 32767)
    error = np.max(np.abs(out_re + 1j * out_im - limited))
    checker.check("MAC lane against complex float", error <= 0.75, f"max error {error:.3f} LSB")

    # full-scale products saturate
    full = np.full((1, 4), -32768)
    out_re, out_im = fm.mac_lane(full, full + 65535, full, np.zeros((1, 4)))
    checker.check("MAC lane saturates", (out_re[0], out_im[0]) == (32767, -32768))


def check_scale(checker):
    cases = [
        # (B, NPRB, D) -> (U, G, A, error)
        ((0, 10, 20000), (1, 625, 1, 1)),
        ((-5, 1, 20000), (1, 625, 1, 1)),
        ((32767 * 10, 10, 20000), (32766, 10240000, 19999, 1)),
        ((10, 10, 20000), (1, 625, 1, 0)),
        ((32766 * 3, 3, 20000), (32766, 10240000, 19999, 0)),
        ((16384 * 5 + 2, 5, 1000), (16384, 63, 500, 0)),
    ]
    ok = True
    for (total, nprb, amplitude), expected in cases:
        got = fm.scale(total, nprb, amplitude)
        got = (got["mean"], got["gain"], got["unit"], got["error"])
        if got != expected:
            ok = False
            print(f"  scale({total}, {nprb}, {amplitude}) = {got}, expected {expected}")
    checker.check("scale clamps and divisions", ok)


def check_demapper(checker):
    # noise-free points at mean bias 1/2, hard decisions against NR Gray bits
    scaled = fm.scale(16384, 1, 16000)
    for modulation in range(4):
        q = fm.MODULATION_BITS[modulation]
        points = nr_points(modulation)
        ok = True
        for i_level, i_bits in points:
            for q_level, q_bits in points:
                x_re = np.array([i_level * scaled["unit"]])
                x_im = np.array([q_level * scaled["unit"]])
                llrs = fm.demap(x_re, x_im, modulation, scaled["gain"], scaled["unit"])
                expected = [bit for pair in zip(i_bits, q_bits) for bit in pair]
                decided = [int(llr < 0) for llr in llrs]
                if decided != expected or np.any(llrs == 0):
                    ok = False
        checker.check(f"{fm.MODULATION_NAMES[modulation]} hard decisions equal NR Gray bits",
                      ok, f"{4**q} points")

    beats = fm.pack_llrs(np.array([1, -1, 2, -2, 31, -32, 0, 5]))
    expected = 0
    for lane, value in enumerate([1, -1, 2, -2, 31, -32, 0, 5]):
        expected |= (value & 0x3F) << (6 * lane)
    checker.check("LLR packing, lane i in bits 6i+5:6i", int(beats[0]) == expected,
                  f"0x{int(beats[0]):012x}")


# Known faults, to show that the checks can fail

def swapped_idft_buffer(original):
    # first two passes run in the wrong order, digit order left as it was
    def faulty(x_re, x_im, nprb, shift_register, table=None):
        table = fm.seed_table() if table is None else table
        x_re = np.array(x_re, dtype=np.int64)
        x_im = np.array(x_im, dtype=np.int64)
        radices = fm.pass_radices(nprb)
        if len(radices) > 2 and 12 * nprb // radices[1] in fm.sub_lengths():
            radices[0], radices[1] = radices[1], radices[0]
        shifts = fm.shift_list(shift_register, len(radices))
        length = 12 * nprb
        for radix, shift in zip(radices, shifts):
            x_re, x_im = fm.idft_pass(x_re, x_im, radix, length, shift, table)
            length //= radix
        return x_re, x_im
    return faulty


def natural_digit_order(nprb):
    # digits weighted from the last pass instead of the first
    k = np.arange(12 * nprb, dtype=np.int64)
    position = np.zeros(12 * nprb, dtype=np.int64)
    weight = 1
    for radix, _, _ in fm.pass_list(nprb):
        position += (k % radix) * weight
        k //= radix
        weight *= radix
    return position


def demap_q_first(original):
    def faulty(x_re, x_im, modulation, gain, unit):
        return original(x_im, x_re, modulation, gain, unit)
    return faulty


def truncating_shift(original):
    return lambda value, shift: value >> shift


def doubled_limit(original):
    return sorted(2**a * 3**b * 5**c for a in range(10) for b in range(7) for c in range(5)
                  if 2**a * 3**b * 5**c <= 540)


def half_scale_constant(original):
    return lambda radix, exponent: tuple(part // 2 for part in original(radix, exponent))


def reversed_seed_order(original):
    def faulty():
        table = original()
        for base in range(0, 252, 4):
            table[base:base + 4] = table[base:base + 4][::-1]
        return table
    return faulty


def reversed_lanes(original):
    return lambda llrs: original(np.asarray(llrs).reshape(-1, 8)[:, ::-1].reshape(-1))


def no_saturation(original):
    return lambda value, bits: value


def unclamped_scale(original):
    def faulty(bias_total, nprb, amplitude):
        mean = (2 * bias_total + nprb) // (2 * nprb)
        complement = 32768 - mean
        return {"mean": mean, "gain": (amplitude * 2**11 + complement) // (2 * complement),
                "unit": (mean * amplitude + 2**14) >> 15, "error": 0}
    return faulty


FAULTS = {
    "truncate": ("round_shift", truncating_shift),
    "no-saturation": ("saturate", no_saturation),
    "allocation-limit": ("ALLOWED_NPRB", doubled_limit),
    "constant-scale": ("butterfly_constant", half_scale_constant),
    "seed-order": ("seed_table", reversed_seed_order),
    "no-clamp": ("scale", unclamped_scale),
    "lane-order": ("pack_llrs", reversed_lanes),
    "swap-passes": ("idft_buffer", swapped_idft_buffer),
    "digit-order": ("digit_reversed_position", lambda original: natural_digit_order),
    "llr-order": ("demap", demap_q_first),
}


def selftest(fault=None):
    if fault is not None:
        if fault not in FAULTS:
            print(f"unknown fault {fault}, choose from {', '.join(FAULTS)}")
            return 2
        name, make = FAULTS[fault]
        setattr(fm, name, make(getattr(fm, name)))
        fm._TWIDDLE_CACHE.clear()
        fm._SUB_LENGTH_INDEX = None
        print(f"fault injected: {fault}")

    checker = Checker()
    check_tables(checker)
    check_mac(checker)
    check_idft(checker, fm.idft)
    check_literal(checker)
    check_twiddles(checker)
    check_scale(checker)
    check_demapper(checker)
    print(f"selftest: {checker.failures} failure(s)")
    return 1 if checker.failures else 0
