try:
    from . import etrk_atan2_table as table
except ImportError:
    import etrk_atan2_table as table

HALF_CIRCLE = 32768
QUARTER_CIRCLE = 16384
NORMAL_BITS = 12


def _octant(u, v):
    path = 0
    for level in range(table.DEPTH):
        node = table.SPLITS[level].get(path)
        branch = 0
        if node is not None:
            axis, threshold = node
            branch = int((v if axis else u) >= threshold)
        path = (path << 1) | branch

    centre_u, centre_v, c00, c10, c01, c20, c11, c02 = table.PATCHES[path]
    du = u - centre_u
    dv = v - centre_v
    slope_u = c10 + ((c20 * du + c11 * dv) >> table.QUADRATIC_SHIFT)
    slope_v = c01 + ((c02 * dv) >> table.QUADRATIC_SHIFT)
    total = c00 + ((du * slope_u + dv * slope_v) >> table.LINEAR_SHIFT)
    return min(max(total >> table.FRACTION_BITS, 0), table.OCTANT)


def atan2(i: int, q: int) -> int:
    """Angle of i + jq, 65536 to the circle, for signed 24-bit i and q."""
    if not (-(1 << 23) <= i < (1 << 23) and -(1 << 23) <= q < (1 << 23)):
        raise ValueError("atan2 takes signed 24-bit parts")
    if i == 0 and q == 0:
        return 0

    # first octant
    magnitude_i = abs(i)
    magnitude_q = abs(q)
    swap = magnitude_q > magnitude_i
    u = magnitude_q if swap else magnitude_i
    v = magnitude_i if swap else magnitude_q

    # u into [2048, 4095]
    length = u.bit_length()
    if length < NORMAL_BITS:
        u <<= NORMAL_BITS - length
        v <<= NORMAL_BITS - length
    else:
        u >>= length - NORMAL_BITS
        v >>= length - NORMAL_BITS

    # octant restore
    angle = _octant(u, v)
    if swap:
        angle = QUARTER_CIRCLE - angle
    if i < 0:
        angle = HALF_CIRCLE - angle
    if q < 0:
        angle = -angle
    return angle & 0xFFFF


def nq(num: int, den: int) -> int:
    """Normalized quotient of the specification's Notation, in 1/256."""
    if den < 0:
        raise ValueError("nq takes an unsigned denominator")
    shift = max(0, den.bit_length() - 16)
    n = abs(num) >> shift
    d = den >> shift
    if d == 0:
        return 0
    quotient = min(128, (256 * n) // d)
    return -quotient if num < 0 else quotient


def norm24(i: int, q: int) -> tuple:
    """Shift both parts right (floor) by the fewest bits that fit both in signed 24 bits."""
    shift = 0
    while not all(-(1 << 23) <= part >> shift < (1 << 23) for part in (i, q)):
        shift += 1
    return (i >> shift, q >> shift)
