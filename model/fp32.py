# Bit-exact FP32 arithmetic of the engine
"""FP32 operations as the engine performs them.

Every value is a 32-bit integer holding the FP32 encoding. Inputs that are FP32
subnormals read as zeros of their sign. Each result is rounded once to nearest
even with an unbounded exponent, then a magnitude below 2^-126 becomes a zero of
the same sign and a magnitude of 2^128 or more becomes infinity. Every NaN result
is the canonical 0x7FC00000. The arithmetic is done on Python integers, because
a float32 library rounds subnormal results differently.
"""

POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
CANONICAL_NAN = 0x7FC00000
NEGATIVE_ZERO = 0x80000000

SIGNIFICAND_BITS = 24


def _unpack(value):
    """('nan',), ('inf', sign), ('zero', sign) or ('number', sign, significand, exponent)."""
    sign = (value >> 31) & 1
    exponent = (value >> 23) & 0xFF
    fraction = value & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan",) if fraction else ("inf", sign)
    if exponent == 0:
        return ("zero", sign)
    return ("number", sign, fraction | (1 << 23), exponent - 127 - 23)


def _pack(sign, significand, exponent):
    """Round sign x significand x 2^exponent (significand > 0) to FP32."""
    length = significand.bit_length()
    if length > SIGNIFICAND_BITS:
        shift = length - SIGNIFICAND_BITS
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << SIGNIFICAND_BITS:
            kept >>= 1
            shift += 1
        significand = kept
        exponent += shift
    else:
        significand <<= SIGNIFICAND_BITS - length
        exponent -= SIGNIFICAND_BITS - length
    leading = exponent + SIGNIFICAND_BITS - 1
    if leading < -126:
        return sign << 31
    if leading > 127:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | ((leading + 127) << 23) | (significand - (1 << 23))


def multiply(a, b):
    x = _unpack(a)
    y = _unpack(b)
    if x[0] == "nan" or y[0] == "nan":
        return CANONICAL_NAN
    sign = x[1] ^ y[1]
    if x[0] == "inf" or y[0] == "inf":
        if x[0] == "zero" or y[0] == "zero":
            return CANONICAL_NAN
        return (sign << 31) | POSITIVE_INFINITY
    if x[0] == "zero" or y[0] == "zero":
        return sign << 31
    return _pack(sign, x[2] * y[2], x[3] + y[3])


def add(a, b):
    x = _unpack(a)
    y = _unpack(b)
    if x[0] == "nan" or y[0] == "nan":
        return CANONICAL_NAN
    if x[0] == "inf" and y[0] == "inf":
        return CANONICAL_NAN if x[1] != y[1] else a
    if x[0] == "inf":
        return a
    if y[0] == "inf":
        return b
    if x[0] == "zero" and y[0] == "zero":
        return NEGATIVE_ZERO if x[1] and y[1] else 0
    if x[0] == "zero":
        return b
    if y[0] == "zero":
        return a
    exponent = min(x[3], y[3])
    total = (-1) ** x[1] * (x[2] << (x[3] - exponent)) + (-1) ** y[1] * (y[2] << (y[3] - exponent))
    if total == 0:
        return 0
    return _pack(1 if total < 0 else 0, abs(total), exponent)


def from_fp16(half):
    """Exact FP16 to FP32; an FP16 subnormal reads as a zero of its sign."""
    sign = (half >> 15) & 1
    exponent = (half >> 10) & 0x1F
    fraction = half & 0x3FF
    if exponent == 0x1F:
        return CANONICAL_NAN if fraction else (sign << 31) | POSITIVE_INFINITY
    if exponent == 0:
        return sign << 31
    return (sign << 31) | ((exponent - 15 + 127) << 23) | (fraction << 13)


def from_integer(number):
    """Exact FP32 of an integer of at most 24 bits; zero is +0."""
    if number == 0:
        return 0
    return _pack(1 if number < 0 else 0, abs(number), 0)


def is_nan(value):
    """Whether the encoding is a NaN, of either sign."""
    return (value >> 23) & 0xFF == 0xFF and value & 0x7FFFFF != 0


def flush(value):
    """A subnormal reads as a zero of its sign."""
    return value & 0x80000000 if (value >> 23) & 0xFF == 0 else value


def order(value):
    """Unsigned key with the engine's order of FP32 values (-0 below +0)."""
    value &= 0xFFFFFFFF
    return (~value & 0xFFFFFFFF) if value >> 31 else value | 0x80000000


def to_float(value):
    """The value as a Python float, for printing and range checks."""
    x = _unpack(value)
    if x[0] == "nan":
        return float("nan")
    if x[0] == "inf":
        return float("-inf") if x[1] else float("inf")
    if x[0] == "zero":
        return -0.0 if x[1] else 0.0
    return (-1) ** x[1] * x[2] * 2.0 ** x[3]


def from_float(number):
    """FP32 encoding of a Python float, rounded to nearest even (no flush)."""
    import struct
    return struct.unpack("<I", struct.pack("<f", number))[0]
