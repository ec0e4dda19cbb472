from .fixed import (SAMPLE_BITS, SPECTRUM_BITS, TWIDDLE_IMAG, TWIDDLE_REAL, TWIDDLE_SCALE,
                    round_shift, saturate)
from .layout import (address, bank, pack_tbank_word, radix2_beat, radix4_beat, sbank_select,
                     to_signed, unpack_tbank_word)


def _read(images, points):
    values = {}
    for n in points:
        word = images[bank(n)][address(n)]
        values[n] = unpack_tbank_word(word)[n & 1]
    return values


def _write(images, values):
    for n in sorted(values):
        if n & 1 == 0:
            images[bank(n)][address(n)] = pack_tbank_word([values[n], values[n + 1]])


def _times_twiddle(value, k, conjugate):
    real, imag = value
    if k == 0:
        return TWIDDLE_SCALE * real, TWIDDLE_SCALE * imag
    wr, wi = TWIDDLE_REAL[k], TWIDDLE_IMAG[k]
    if conjugate:
        wi = -wi
    return real * wr - imag * wi, real * wi + imag * wr


def _times_j(value, sign):
    real, imag = value
    return (-sign * imag, sign * real)


def _add(*values):
    return sum(v[0] for v in values), sum(v[1] for v in values)


def _negate(value):
    return -value[0], -value[1]


def _round9(value):
    return tuple(saturate(round_shift(part, 9), SAMPLE_BITS) for part in value)


def _butterfly(x, sign):
    """Radix-4 DFT; sign -1 for the forward kernel and +1 for the inverse."""
    x0, x1, x2, x3 = x
    return [_add(x0, x1, x2, x3),
            _add(x0, _times_j(x1, sign), _negate(x2), _times_j(x3, -sign)),
            _add(x0, _negate(x1), x2, _negate(x3)),
            _add(x0, _times_j(x1, -sign), _negate(x2), _times_j(x3, sign))]


def radix4_pass(images, p, inverse):
    quarter = 1 << (9 - 2 * p)
    for beat in range(256):
        butterflies = radix4_beat(p, beat)
        values = _read(images, [n for points in butterflies for n in points])
        results = {}
        for points in butterflies:
            exponents = [(q * (points[0] % quarter) * 4 ** p) % 2048 for q in range(4)]
            x = [values[n] for n in points]
            if inverse:
                y = _butterfly([_times_twiddle(v, k, True) for v, k in zip(x, exponents)], 1)
                out = [_round9(v) for v in y]
            else:
                y = _butterfly(x, -1)
                out = [_round9(_times_twiddle(v, k, False)) for v, k in zip(y, exponents)]
            results.update(zip(points, out))
        _write(images, results)


def _pair(x0, x1, shift):
    return (tuple(saturate(round_shift(a + b, shift), SAMPLE_BITS) for a, b in zip(x0, x1)),
            tuple(saturate(round_shift(a - b, shift), SAMPLE_BITS) for a, b in zip(x0, x1)))


def forward_radix2_pass(images, spectrum=None):
    for beat in range(256):
        for even, odd in radix2_beat(beat):
            values = _read(images, (even, odd))
            results = _pair(values[even], values[odd], 1)
            if spectrum is None:
                _write(images, dict(zip((even, odd), results)))
                continue
            for n, (real, imag) in zip((even, odd), results):
                real = saturate(real, SPECTRUM_BITS)
                imag = saturate(imag, SPECTRUM_BITS)
                lane = 16 * (n & 3)
                word = spectrum[sbank_select(n)][address(n)] & ~(0xFFFF << lane)
                spectrum[sbank_select(n)][address(n)] = word | (
                    ((real & 0xFF) | ((imag & 0xFF) << 8)) << lane)


def multiply_pass(images, spectrum):
    for beat in range(256):
        for even, odd in radix2_beat(beat):
            values = _read(images, (even, odd))
            z = []
            for n in (even, odd):
                word = spectrum[sbank_select(n)][address(n)] >> (16 * (n & 3))
                code_real, code_imag = to_signed(word, 8), to_signed(word >> 8, 8)
                real, imag = values[n]
                z.append((real * code_real + imag * code_imag, imag * code_real - real * code_imag))
            _write(images, dict(zip((even, odd), _pair(z[0], z[1], 3))))


def code_spectrum_banked(images):
    spectrum = [[0] * 256 for _ in range(2)]
    for p in range(5):
        radix4_pass(images, p, False)
    forward_radix2_pass(images, spectrum)
    return spectrum


def search_banked(images, spectrum):
    for p in range(5):
        radix4_pass(images, p, False)
    forward_radix2_pass(images)
    multiply_pass(images, spectrum)
    for p in (4, 3, 2, 1, 0):
        radix4_pass(images, p, True)
