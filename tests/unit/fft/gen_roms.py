#!/usr/bin/env python3

import argparse
import math


def round_away(value):
    # round half away from zero, as the specification asks (Python's round() is half-even)
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddles():
    rows = []
    for m in range(64):
        angle = 2.0 * math.pi * m / 128.0
        rows.append((round_away(511.0 * math.cos(angle)), -round_away(511.0 * math.sin(angle))))
    return rows


def quarter_sine():
    # specification, Dechirp: Q[j] = round(2047 sin(2 pi j / 256)), 12-bit signed, 0..2047
    return [round_away(2047.0 * math.sin(2.0 * math.pi * j / 256.0)) for j in range(65)]


def literal(width, value):
    if value < 0:
        return f"-{width}'sd{-value}"
    return f"{width}'sd{value}"


def main():
    parser = argparse.ArgumentParser(
        description="print the case items of the twiddle ROM (rim_fft_twiddle) or of the "
                    "quarter-wave phasor ROM (rim_dechirp)")
    parser.add_argument("table", choices=["twiddle", "phasor"])
    args = parser.parse_args()

    if args.table == "twiddle":
        for m, (wr, wi) in enumerate(twiddles()):
            print(f"      6'd{m}: tw = {{{literal(10, wi)}, {literal(10, wr)}}};")
    else:
        for j, q in enumerate(quarter_sine()):
            print(f"      7'd{j}: quarter_sine = 11'd{q};")


if __name__ == "__main__":
    main()
