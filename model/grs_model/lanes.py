from .fixed import fits_signed, fits_unsigned, rne_shift, saturate
from .logtable import G

ELEMENTS = 16


def log2_fixed(value):
    """L(x) in units of 2**-12."""
    if value <= 0:
        # only reached with T = 0 and an orthogonal pulse; a zero leading-one position is taken
        return 0
    exponent = value.bit_length() - 1
    if exponent >= 18:
        mantissa = (value >> (exponent - 18)) & 0x3FFFF
    else:
        mantissa = (value << (18 - exponent)) & 0x3FFFF
    index = mantissa >> 12
    fraction = mantissa & 0xFFF
    step = rne_shift((G[index + 1] - G[index]) * fraction, 12)
    return 4096 * exponent + G[index] + step


def score(power, centroid_norm):
    value = log2_fixed(power) - log2_fixed(centroid_norm)
    assert fits_signed(value, 20)
    return value


def rotate(element, quarter_turns):
    i, q = element
    if quarter_turns == 1:
        return (-q, i)
    if quarter_turns == 2:
        return (-i, -q)
    if quarter_turns == 3:
        return (q, -i)
    return (i, q)


def quadrant(real, imag):
    if abs(real) >= abs(imag):
        return 0 if real >= 0 else 2
    return 1 if imag > 0 else 3


def move(centroid, signature, quarter_turns):
    updated = []
    for c, s in zip(centroid, signature):
        r = rotate(s, quarter_turns)
        updated.append(tuple(saturate(cc + rne_shift(16 * rr - cc, 3), 16) for cc, rr in zip(c, r)))
    return updated


def claim(signature):
    return [(16 * i, 16 * q) for i, q in signature]


def norm(vector):
    return sum(i * i + q * q for i, q in vector)


class Comparison:
    __slots__ = ("real", "imag", "power", "centroid_norm", "match", "score", "quadrant")


def compare(signature, centroid, scaled_signature_norm, signature_norm, valid):
    """scaled_signature_norm is T |s|^2, formed once per pulse."""
    real = 0
    imag = 0
    for (si, sq), (ci, cq) in zip(signature, centroid):
        real += si * ci + sq * cq
        imag += si * cq - sq * ci
    result = Comparison()
    result.real = real
    result.imag = imag
    result.power = real * real + imag * imag
    result.centroid_norm = norm(centroid)
    threshold = scaled_signature_norm * result.centroid_norm
    assert fits_signed(real, 33) and fits_signed(imag, 33)
    assert fits_unsigned(result.power, 66)
    assert fits_unsigned(result.centroid_norm, 36)
    assert fits_unsigned(threshold, 80)
    result.match = (valid and signature_norm > 0 and result.centroid_norm > 0
                    and (result.power << 16) >= threshold)
    result.score = score(result.power, result.centroid_norm)
    result.quadrant = quadrant(real, imag)
    return result
