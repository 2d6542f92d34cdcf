#!/usr/bin/env python3
# IDFT unit bench vectors
#
# Writes the inputs and expected results of the IDFT unit benches from the
# reference model. Nothing it writes is committed.

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import fulton_model as fm  # noqa: E402

SMOKE_LENGTHS = [12, 24, 36, 60, 324, 2916, 3240, 3072, 1500, 2160]


def hex18(value):
    return f"{int(value) & 0x3FFFF:05x}"


def write_twiddles(path, rng):
    # every sub-length with every radix that uses it, two blocks and a bit
    table = fm.seed_table()
    cases = set()
    for nprb in fm.ALLOWED_NPRB:
        for radix, length, stride in fm.pass_list(nprb):
            cases.add((length, radix, stride))
    with open(path, "w") as out:
        for length, radix, stride in sorted(cases):
            tw_re, tw_im = fm.twiddles(table, length, radix)
            count = min(2 * stride + 3, 600)
            out.write(f"{length} {radix} {stride} {count}\n")
            for n in range(count):
                j = n % stride
                parts = []
                for m in range(1, 5):
                    if m < radix:
                        parts += [hex18(tw_re[m, j]), hex18(tw_im[m, j])]
                    else:
                        parts += ["00000", "00000"]
                out.write(" ".join(parts) + "\n")
    print(f"make_vectors: {len(cases)} twiddle cases written to {path}")


def write_cases(path, lengths, rng, shift_register):
    table = fm.seed_table()
    with open(path, "w") as out:
        for m in lengths:
            nprb = m // 12
            if nprb not in fm.ALLOWED_NPRB or 12 * nprb != m:
                raise SystemExit(f"make_vectors: {m} is not an allowed length")
            x_re = rng.integers(-32768, 32768, m)
            x_im = rng.integers(-32768, 32768, m)
            shifts = fm.default_shifts(nprb) if shift_register is None else None
            value = fm.shift_field(shifts) if shifts is not None else shift_register
            y_re, y_im = fm.idft_buffer(x_re, x_im, nprb, value, table)
            words_in = fm.join_sample(x_re, x_im)
            words_out = fm.join_sample(y_re, y_im)
            out.write(f"{nprb} {value}\n")
            for n in range(m):
                out.write(f"{int(words_in[n]):08x} {int(words_out[n]):08x}\n")
    print(f"make_vectors: {len(lengths)} IDFT cases written to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["seeds", "twiddles", "cases"])
    parser.add_argument("out")
    parser.add_argument("lengths", nargs="*", help="M values, 'smoke' or 'all'")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shift", type=lambda s: int(s, 0), default=None,
                        help="SHIFT register value (default: the model's default shifts)")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    if args.what == "seeds":
        fm.write_seeds(args.out)
        print(f"make_vectors: seed table written to {args.out}")
    elif args.what == "twiddles":
        write_twiddles(args.out, rng)
    else:
        lengths = []
        for item in args.lengths or ["smoke"]:
            if item == "smoke":
                lengths += SMOKE_LENGTHS
            elif item == "all":
                lengths += [12 * n for n in fm.ALLOWED_NPRB]
            else:
                lengths.append(int(item))
        write_cases(args.out, lengths, rng, args.shift)
    return 0


if __name__ == "__main__":
    sys.exit(main())
