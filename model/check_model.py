#!/usr/bin/env python3
"""Checks of the reference model against itself and against floating point."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fhgw_model as model  # noqa: E402

failures = []
checks = []


def check(condition, message):
    checks.append(message)
    if not condition:
        failures.append(message)
        print("FAIL", message)


def stream_of(values):
    order = [model.bitrev11(position) for position in range(model.NFFT)]
    return [values[b][0] for b in order], [values[b][1] for b in order]


def fft_error(real, imag, values, gain):
    reference = np.fft.ifft(np.array([complex(a, b) for a, b in values])) * gain
    return np.abs((real + 1j * imag) - reference).max()


def main():
    rng = random.Random(3)

    # rounding, saturation, bit reversal
    check(model.rnd(5, 1) == 3 and model.rnd(-5, 1) == -2 and model.rnd(-6, 2) == -1,
          "rnd rounds half up")
    check(model.sat(40000, 16) == 32767 and model.sat(-40000, 16) == -32768, "sat clamps")
    check(model.bitrev11(1) == 1024 and model.bitrev11(2) == 512, "bitrev11")

    # points share one scale, the odd grid with csf
    check(model.point(0b00, 0, 1) == (8, 8) and model.point(0b11, 0, 1) == (-8, -8), "QPSK points")
    levels = sorted({model.point(index, 3, 1)[0] for index in range(256)})
    check(levels == list(range(-15, 16, 2)), "256-QAM levels -15 to 15")
    check(model.point(0xF0 | 0b0110, 1, 0) == (2 * 1 * 4, 2 * -2 * 4), "16-QAM ignores high index bits")

    # numpy transform against the plain-integer one
    for scale in (0x7FF, 0x000, 0x2A5, 0x01F):
        values = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.NFFT)]
        real, imag = model.ifft(*stream_of(values), scale)
        reference = model.ifft_reference(list(zip(*stream_of(values))), scale)
        check(all(int(real[n]) == reference[n][0] and int(imag[n]) == reference[n][1]
                  for n in range(model.NFFT)), "numpy and integer transforms agree, scale %03x" % scale)

    # all scale bits: the inverse DFT divided by 2,048, within rounding
    values = [(rng.randint(-8000, 8000), rng.randint(-8000, 8000)) for _ in range(model.NFFT)]
    real, imag = model.ifft(*stream_of(values), 0x7FF)
    error = fft_error(real, imag, values, 1)
    check(error < 8, "scaled transform within 8 LSB of numpy's ifft (%.2f)" % error)

    # no scale bits and small inputs: the inverse DFT times 2,048, within twiddle rounding
    values = [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(model.NFFT)]
    real, imag = model.ifft(*stream_of(values), 0)
    error = fft_error(real, imag, values, model.NFFT)
    check(error < 64, "unscaled transform within 64 LSB of numpy's ifft (%.2f)" % error)

    # the comparison above must fail on a wrong transform
    values = [(rng.randint(-8000, 8000), rng.randint(-8000, 8000)) for _ in range(model.NFFT)]
    real, imag = model.ifft(*stream_of(values), 0x7FF)
    check(fft_error(real, -imag, values, 1) > 100, "a conjugated output fails the comparison")

    # a scaled butterfly of 32767 and -32768 saturates to 32767
    stream = [32767, -32768] + [0] * (model.NFFT - 2)
    real, imag = model.ifft(stream, [0] * model.NFFT, 0x001, stages=1)
    check(int(real[1]) == 32767 and int(real[0]) == 0,
          "scaled butterfly saturates at 32767 (%d)" % int(real[1]))

    # twiddles: no table entry sits near a rounding edge
    margin = 1.0
    for size in (16, 64, 256, 2048):
        for exponent in range(size):
            for value in (np.cos, np.sin):
                scaled = 32768 * float(value(2 * np.pi * exponent / size)) + 0.5
                margin = min(margin, abs(scaled - round(scaled)))
    check(margin > 1e-6, "twiddle rounding margin %.2e" % margin)

    # egress
    out = model.egress(np.array([32767, -32768, 3, -3]), np.array([0, 1, -1, 2]))
    check(list(out[0]) == [16383, -16384, 2, -1] and list(out[1]) == [0, 1, 0, 1], "egress rounding")

    print("%d passed, %d failed" % (len(checks) - len(failures), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
