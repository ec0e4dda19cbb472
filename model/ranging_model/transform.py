import numpy as np

from .fixed import (POINTS, SAMPLE_BITS, SPECTRUM_BITS, TWIDDLE_IMAG_ARRAY, TWIDDLE_REAL_ARRAY,
                    TWIDDLE_SCALE, round_shift, saturate)

FORWARD_DIGITS = (0, 1, 2, 3, 4)
INVERSE_DIGITS = (4, 3, 2, 1, 0)


def twiddle_exponents(p):
    """k = (q j 4^p) mod 2048 for q = 0..3 and j = 0..Q-1."""
    quarter = 1 << (9 - 2 * p)
    q = np.arange(4).reshape(4, 1)
    j = np.arange(quarter).reshape(1, quarter)
    return (q * j * (4 ** p)) % POINTS


def twiddle(real, imag, k, conjugate=False):
    """Multiply by W_k (or its conjugate) at scale 128; k = 0 is multiplied by exactly 128."""
    wr = TWIDDLE_REAL_ARRAY[k]
    wi = TWIDDLE_IMAG_ARRAY[k]
    if conjugate:
        wi = -wi
    out_real = real * wr - imag * wi
    out_imag = real * wi + imag * wr
    bypass = k == 0
    out_real = np.where(bypass, TWIDDLE_SCALE * real, out_real)
    out_imag = np.where(bypass, TWIDDLE_SCALE * imag, out_imag)
    return out_real, out_imag


def _split(real, imag, p):
    quarter = 1 << (9 - 2 * p)
    shape = (POINTS // (4 * quarter), 4, quarter)
    return real.reshape(shape), imag.reshape(shape)


def forward_radix4(real, imag, p, counts=None):
    xr, xi = _split(real, imag, p)
    x0r, x1r, x2r, x3r = (xr[:, q, :] for q in range(4))
    x0i, x1i, x2i, x3i = (xi[:, q, :] for q in range(4))
    yr = np.stack([x0r + x1r + x2r + x3r,
                   x0r + x1i - x2r - x3i,
                   x0r - x1r + x2r - x3r,
                   x0r - x1i - x2r + x3i], axis=1)
    yi = np.stack([x0i + x1i + x2i + x3i,
                   x0i - x1r - x2i + x3r,
                   x0i - x1i + x2i - x3i,
                   x0i + x1r - x2i - x3r], axis=1)
    pr, pi = twiddle(yr, yi, twiddle_exponents(p))
    stage = f"forward d{p}"
    return (saturate(round_shift(pr, 9), SAMPLE_BITS, counts, stage).reshape(POINTS),
            saturate(round_shift(pi, 9), SAMPLE_BITS, counts, stage).reshape(POINTS))


def forward_radix2(real, imag, counts=None, stage="forward radix-2"):
    x0r, x1r = real[0::2], real[1::2]
    x0i, x1i = imag[0::2], imag[1::2]
    out_real = np.empty_like(real)
    out_imag = np.empty_like(imag)
    out_real[0::2] = saturate(round_shift(x0r + x1r, 1), SAMPLE_BITS, counts, stage)
    out_real[1::2] = saturate(round_shift(x0r - x1r, 1), SAMPLE_BITS, counts, stage)
    out_imag[0::2] = saturate(round_shift(x0i + x1i, 1), SAMPLE_BITS, counts, stage)
    out_imag[1::2] = saturate(round_shift(x0i - x1i, 1), SAMPLE_BITS, counts, stage)
    return out_real, out_imag


def forward(real, imag, counts=None):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    for p in FORWARD_DIGITS:
        real, imag = forward_radix4(real, imag, p, counts)
    return forward_radix2(real, imag, counts)


def code_spectrum(real, imag, counts=None):
    """Forward transform of the code, each part of the radix-2 result saturated to 8 bits."""
    real, imag = forward(real, imag, counts)
    return (saturate(real, SPECTRUM_BITS, counts, "code spectrum"),
            saturate(imag, SPECTRUM_BITS, counts, "code spectrum"))


def multiply_radix2(real, imag, code_real, code_imag, counts=None):
    """z = X conj(C) exactly, then (z0 + z1 + 4) >> 3 to n and (z0 - z1 + 4) >> 3 to n ^ 1."""
    zr = real * code_real + imag * code_imag
    zi = imag * code_real - real * code_imag
    return _fold_pairs(zr, zi, counts)


def _fold_pairs(zr, zi, counts=None):
    stage = "multiply"
    out_real = np.empty_like(zr)
    out_imag = np.empty_like(zi)
    out_real[0::2] = saturate(round_shift(zr[0::2] + zr[1::2], 3), SAMPLE_BITS, counts, stage)
    out_real[1::2] = saturate(round_shift(zr[0::2] - zr[1::2], 3), SAMPLE_BITS, counts, stage)
    out_imag[0::2] = saturate(round_shift(zi[0::2] + zi[1::2], 3), SAMPLE_BITS, counts, stage)
    out_imag[1::2] = saturate(round_shift(zi[0::2] - zi[1::2], 3), SAMPLE_BITS, counts, stage)
    return out_real, out_imag


def inverse_radix4(real, imag, p, counts=None):
    xr, xi = _split(real, imag, p)
    tr, ti = twiddle(xr, xi, twiddle_exponents(p)[np.newaxis, :, :], conjugate=True)
    t0r, t1r, t2r, t3r = (tr[:, q, :] for q in range(4))
    t0i, t1i, t2i, t3i = (ti[:, q, :] for q in range(4))
    yr = np.stack([t0r + t1r + t2r + t3r,
                   t0r - t1i - t2r + t3i,
                   t0r - t1r + t2r - t3r,
                   t0r + t1i - t2r - t3i], axis=1)
    yi = np.stack([t0i + t1i + t2i + t3i,
                   t0i + t1r - t2i - t3r,
                   t0i - t1i + t2i - t3i,
                   t0i - t1r - t2i + t3r], axis=1)
    stage = f"inverse d{p}"
    return (saturate(round_shift(yr, 9), SAMPLE_BITS, counts, stage).reshape(POINTS),
            saturate(round_shift(yi, 9), SAMPLE_BITS, counts, stage).reshape(POINTS))


def correlate(real, imag, code_real, code_imag, counts=None):
    """Forward transform of the capture, multiply pass and inverse radix-4 passes."""
    real, imag = forward(real, imag, counts)
    real, imag = multiply_radix2(real, imag, np.asarray(code_real, dtype=np.int64),
                                 np.asarray(code_imag, dtype=np.int64), counts)
    for p in INVERSE_DIGITS:
        real, imag = inverse_radix4(real, imag, p, counts)
    return real, imag
