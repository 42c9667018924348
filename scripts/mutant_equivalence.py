#!/usr/bin/env python3
"""Exhaustive comparison of the strength-1 delta of vdec_dbf_edge.sv with the
rounding constant of the negative clip test replaced.

Synthesis keeps the constant +4 of delta_low as a four-bit signed operand, so
inverting its bit 3 gives -4. The script evaluates the delta and its negation
as the RTL forms them, in ten-bit and five-bit two's complement, for every
difference q0 - p0 and p1 - q1 of eight-bit samples and every value of the
four-bit clip input, and counts the operand sets where the replaced constant
changes either output. It exits 0 when there are none and 1 otherwise.
"""
import argparse
import sys


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def delta(weighted, clip, low_constant):
    delta_sum = signed(weighted + 4, 10)
    delta_high = signed(weighted - 8 * clip - 4, 10)
    delta_low = signed(weighted + 8 * clip + low_constant, 10)
    if delta_high >= 0:
        return signed(clip, 5), signed(-clip, 5)
    if delta_low < 0:
        return signed(-clip, 5), signed(clip, 5)
    return signed(delta_sum >> 3, 5), signed(-(delta_sum >> 3), 5)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--constant", type=int, default=-4,
                        help="the replaced rounding constant of delta_low (default -4)")
    arguments = parser.parse_args()

    differences = 0
    first = None
    for q0_p0 in range(-255, 256):
        for p1_q1 in range(-255, 256):
            weighted = signed(3 * q0_p0 + p1_q1, 10)
            for clip in range(16):
                if delta(weighted, clip, 4) != delta(weighted, clip, arguments.constant):
                    differences += 1
                    first = first or (q0_p0, p1_q1, clip)
    checked = 511 * 511 * 16
    if differences:
        q0_p0, p1_q1, clip = first
        print(f"mutant-equivalence: constant {arguments.constant}: {differences} of {checked} operand sets differ, "
              f"first at q0 - p0 = {q0_p0}, p1 - q1 = {p1_q1}, clip {clip}")
        return 1
    print(f"mutant-equivalence: constant {arguments.constant}: no difference in {checked} operand sets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
