from .fixed import to_signed

POINTS = 2048
WORDS = 256
BANKS = 4


def digit(n, p):
    """Radix-4 digit p of a point index: d0 = n[10:9] down to d4 = n[2:1]."""
    return (n >> (9 - 2 * p)) & 3


def bank(n):
    return sum(digit(n, p) for p in range(5)) % BANKS


def address(n):
    return n >> 3


def compose(digits, low_bit):
    n = low_bit
    for p, value in enumerate(digits):
        n |= value << (9 - 2 * p)
    return n


def digit_reversed(k):
    """Position of frequency k in the forward transform's output."""
    digits = [(k >> (2 * p)) & 3 for p in range(5)]
    return compose(digits, k >> 10)


# BEATS
def radix4_beat(p, beat):
    """Points of beat `beat` of a radix-4 pass on digit p, as two butterflies (n[0] = 0, 1)."""
    others = [(beat >> (6 - 2 * r)) & 3 for r in range(4)]
    butterflies = []
    for low_bit in (0, 1):
        points = []
        for q in range(4):
            digits = others[:p] + [q] + others[p:]
            points.append(compose(digits, low_bit))
        butterflies.append(points)
    return butterflies


def radix2_beat(beat):
    """Points of beat `beat` of a radix-2 pass, as four pairs (n, n ^ 1)."""
    return [(n, n + 1) for n in range(beat * 8, beat * 8 + 8, 2)]


def beat_words(points):
    """Bank and word address of every word a beat touches, by bank."""
    words = {}
    for n in points:
        words.setdefault(bank(n), set()).add(address(n))
    return words


# WORD PACKING
def pack_tbank_word(pair):
    """Two points (n even, n + 1) of 12-bit I/Q into one 48-bit word."""
    word = 0
    for slot, (real, imag) in enumerate(pair):
        word |= ((real & 0xFFF) | ((imag & 0xFFF) << 12)) << (24 * slot)
    return word


def unpack_tbank_word(word):

    return [(to_signed(word >> (24 * slot), 12), to_signed(word >> (24 * slot + 12), 12))
            for slot in (0, 1)]


def tbank_images(real, imag):
    """The four 256-word transform bank images of 2,048 points."""
    images = [[0] * WORDS for _ in range(BANKS)]
    for n in range(0, POINTS, 2):
        pair = [(int(real[n]), int(imag[n])), (int(real[n + 1]), int(imag[n + 1]))]
        images[bank(n)][address(n)] = pack_tbank_word(pair)
    return images


def points_from_tbanks(images):
    real = [0] * POINTS
    imag = [0] * POINTS
    for n in range(0, POINTS, 2):
        for slot, (value_r, value_i) in enumerate(unpack_tbank_word(images[bank(n)][address(n)])):
            real[n + slot], imag[n + slot] = value_r, value_i
    return real, imag


def sbank_select(n):
    return (n >> 2) & 1


def sbank_images(real, imag):
    """The two 256-word spectrum bank images; point n[1:0] = k sits at bits 16k + 15 : 16k."""
    images = [[0] * WORDS for _ in range(2)]
    for n in range(POINTS):
        lane = n & 3
        images[sbank_select(n)][address(n)] |= (
            (int(real[n]) & 0xFF) | ((int(imag[n]) & 0xFF) << 8)) << (16 * lane)
    return images


def points_from_sbanks(images):

    real = [0] * POINTS
    imag = [0] * POINTS
    for n in range(POINTS):
        word = images[sbank_select(n)][address(n)] >> (16 * (n & 3))
        real[n], imag[n] = to_signed(word, 8), to_signed(word >> 8, 8)
    return real, imag
