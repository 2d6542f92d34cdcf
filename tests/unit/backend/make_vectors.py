#!/usr/bin/env python3
# Scale and demapper vectors for the back-end unit testbenches

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import fulton_model as fm  # noqa: E402

DEMAP_NPRB = [1, 3, 27, 243, 270]


def signed_hex(value, bits):
    return f"{value & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def scale_cases(rng):
    # edge biases: clamps, zero, exact boundaries, full range
    cases = []
    for nprb in (1, 2, 5, 243, 270):
        for mean in (-1, 0, 1, 2, 32765, 32766, 32767, 32768):
            cases.append((nprb, mean * nprb, 32767))
            cases.append((nprb, mean * nprb, 0))
    cases.append((1, -(1 << 24), 12345))
    cases.append((1, (1 << 24) - 1, 32767))
    cases.append((270, -(1 << 24), 1))
    cases.append((270, (1 << 24) - 1, 32767))
    for nprb in (2, 4, 270):
        for offset in (-1, 0, 1):
            # means that sit on a rounding boundary
            cases.append((nprb, 1000 * nprb + nprb // 2 + offset, 20000))

    # random sums and amplitudes
    for _ in range(400):
        nprb = int(rng.choice(fm.ALLOWED_NPRB))
        mean = int(rng.integers(-200, 33000))
        spread = int(rng.integers(-nprb, nprb + 1))
        total = max(min(mean * nprb + spread, (1 << 24) - 1), -(1 << 24))
        cases.append((nprb, total, int(rng.integers(0, 32768))))
    for _ in range(100):
        nprb = int(rng.choice(fm.ALLOWED_NPRB))
        cases.append((nprb, int(rng.integers(-(1 << 24), 1 << 24)), int(rng.integers(0, 32768))))
    return cases


def write_scale(path, rng):
    cases = scale_cases(rng)
    pairs = []
    for index in range(0, len(cases) - 1, 2):
        pairs.append((cases[index], cases[index + 1]))
    with open(path, "w") as out:
        out.write(f"{len(pairs):x}\n")
        for first, second in pairs:
            nprb = first[0]
            layers = [first, (nprb, second[1], second[2])]
            expected = [fm.scale(total, nprb, amplitude) for _, total, amplitude in layers]
            fields = [f"{nprb:03x}"]
            fields += [signed_hex(total, 25) for _, total, _ in layers]
            fields += [f"{amplitude:04x}" for _, _, amplitude in layers]
            fields += [f"{result['gain']:07x}" for result in expected]
            fields += [f"{result['unit']:04x}" for result in expected]
            fields.append(f"{expected[0]['error'] | (expected[1]['error'] << 1):x}")
            out.write(" ".join(fields) + "\n")
    return len(pairs)


def demap_case(rng, nprb, modulation, style):
    m = 12 * nprb
    shifts = fm.default_shifts(nprb)
    shift_register = fm.shift_field(shifts)

    # equalized samples, then the model's IDFT in buffer order
    level = 6000 if style != "loud" else 30000
    x_re = np.clip(np.round(rng.normal(0, level, m)), -32768, 32767).astype(np.int64)
    x_im = np.clip(np.round(rng.normal(0, level, m)), -32768, 32767).astype(np.int64)
    buf_re, buf_im = fm.idft_buffer(x_re, x_im, nprb, shift_register)

    if style == "clamp_high":
        total, amplitude = 32767 * nprb, 32767
    elif style == "clamp_low":
        total, amplitude = -nprb, 32767
    elif style == "small":
        total, amplitude = 100 * nprb, 3
    else:
        total = int(rng.integers(1000, 30000)) * nprb + int(rng.integers(-nprb, nprb + 1))
        amplitude = int(rng.integers(2000, 32768))
    scaled = fm.scale(total, nprb, amplitude)

    position = fm.digit_reversed_position(nprb)
    llrs = fm.demap(buf_re[position], buf_im[position], modulation, scaled["gain"], scaled["unit"])
    beats = fm.pack_llrs(llrs)

    # whole half, unused words filled with noise
    words = rng.integers(0, 1 << 32, size=4096, dtype=np.int64)
    words[:m] = fm.join_sample(buf_re, buf_im)
    return scaled, words, beats


def write_demap(directory, rng):
    styles = ["normal", "clamp_high", "small", "loud", "clamp_low"]
    count = 0
    for nprb in DEMAP_NPRB:
        for modulation in range(4):
            style = styles[(count + nprb) % len(styles)]
            scaled, words, beats = demap_case(rng, nprb, modulation, style)
            path = os.path.join(directory, f"demap_{count:02d}.hex")
            with open(path, "w") as out:
                layer = count % 2
                out.write(f"{nprb:03x} {modulation:x} {scaled['gain']:07x} {scaled['unit']:04x} "
                          f"{layer:x} {len(beats):04x}\n")
                for word in range(512):
                    lanes = words[8 * word:8 * word + 8]
                    out.write("".join(f"{int(lane):08x}" for lane in reversed(lanes)) + "\n")
                for index, beat in enumerate(beats):
                    last = 1 if index == len(beats) - 1 else 0
                    out.write(f"{last:x}{int(beat):012x}\n")
            print(f"make_vectors: demap case {count} NPRB {nprb} "
                  f"{fm.MODULATION_NAMES[modulation]} {style}: {len(beats)} beats")
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    pairs = write_scale(os.path.join(args.directory, "scale.hex"), rng)
    print(f"make_vectors: {pairs} scale pairs")
    cases = write_demap(args.directory, rng)
    with open(os.path.join(args.directory, "demap_count.hex"), "w") as out:
        out.write(f"{cases:x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
