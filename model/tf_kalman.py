# ============================================================================
# tf_kalman.py
# Integer Kalman update and hypothesis record
# ============================================================================
"""Bit-exact arithmetic of one fitting lane.

Every value is a Python integer and every ``>>`` is a floor shift, as the
datasheet's ``>>>``. Intermediate sums and products are unbounded here. The
hardware must carry them wide enough that only the named saturations limit
a result.

Parameters are passed as a mapping from the names of interface section 2.1
to the 16-bit register values. Only P_XT is read as signed. The lane's
MISS_PEN input is 12 bits wide, so its low 12 bits are used.
"""

# ----------------------------------------------------------------------------
# Parameters
# ----------------------------------------------------------------------------

PARAM_NAMES = (
    "VDRIFT", "V_HIT", "P_X", "P_S", "P_T", "P_XT",
    "SEED_D", "MISS_PEN", "MIN_HITS", "CAND_MAX", "DUP_DX", "DUP_DS",
)

DEFAULT_PARAMS = {
    "VDRIFT":   17164,
    "V_HIT":    256,
    "P_X":      5461,
    "P_S":      4096,
    "P_T":      5461,
    "P_XT":     5400,
    "SEED_D":   128,
    "MISS_PEN": 64,
    "MIN_HITS": 6,
    "CAND_MAX": 8,
    "DUP_DX":   256,
    "DUP_DS":   32,
}

SIGNED_PARAMS = frozenset({"P_XT"})

# state update rounds to nearest
ROUND_HALF = 1 << 14


def param(params, name):
    """Register value of one parameter, as the engine reads it."""
    raw = DEFAULT_PARAMS[name] if params is None else params.get(name, DEFAULT_PARAMS[name])
    raw &= 0xFFFF
    if name in SIGNED_PARAMS:
        return to_signed(raw, 16)
    return raw


# ----------------------------------------------------------------------------
# Saturation and field helpers
# ----------------------------------------------------------------------------

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat14(value):
    return saturate(value, 14)


def sat12(value):
    return saturate(value, 12)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def xw_local(layer, wire):
    """Wire position in an engine's local frame, pu."""
    return 512 * wire + 256 + 256 * (layer & 1)


# ----------------------------------------------------------------------------
# Packed covariance terms
# ----------------------------------------------------------------------------

def pack_diag(value):
    """10-bit code {e, m} of a diagonal term."""
    v = min(max(value, 0), 32767)
    if v < 64:
        return v
    e = v.bit_length() - 6
    m = (v >> (e - 1)) - 64
    return (e << 6) | m


def unpack_diag(code):
    e = (code >> 6) & 0xF
    m = code & 0x3F
    if e == 0:
        return m
    return (64 + m) << (e - 1)


def pack_offdiag(value):
    """10-bit code {sign, e, m} of an off-diagonal term."""
    a = min(abs(value), 32767)
    if a < 32:
        e = 0
        m = a
    else:
        e = a.bit_length() - 5
        m = (a >> (e - 1)) - 32
    sign = 1 if value < 0 and a != 0 else 0
    return (sign << 9) | (e << 5) | m


def unpack_offdiag(code):
    sign = (code >> 9) & 1
    e = (code >> 5) & 0xF
    m = code & 0x1F
    magnitude = m if e == 0 else (32 + m) << (e - 1)
    return -magnitude if sign else magnitude


DIAG_TERMS    = ("c00", "c11", "c22")
OFFDIAG_TERMS = ("c01", "c02", "c12")


def unpack_covariance(fields):
    """Values of the six terms from a record's packed codes."""
    cov = {name: unpack_diag(fields[name]) for name in DIAG_TERMS}
    cov.update({name: unpack_offdiag(fields[name]) for name in OFFDIAG_TERMS})
    return cov


def pack_covariance(cov):
    codes = {name: pack_diag(cov[name]) for name in DIAG_TERMS}
    codes.update({name: pack_offdiag(cov[name]) for name in OFFDIAG_TERMS})
    return codes


# ----------------------------------------------------------------------------
# Hypothesis record
# ----------------------------------------------------------------------------

# The covariance fields hold packed codes, not values.
RECORD_FIELDS = (
    # name    lsb  width  signed
    ("x",     112, 16,    True),
    ("s",     100, 12,    True),
    ("t",      86, 14,    True),
    ("c00",    76, 10,    False),
    ("c11",    66, 10,    False),
    ("c22",    56, 10,    False),
    ("c01",    46, 10,    False),
    ("c02",    36, 10,    False),
    ("c12",    26, 10,    False),
    ("chi2",   14, 12,    False),
    ("lat",     6,  8,    False),
    ("hits",    2,  4,    False),
)


def pack_record(fields):
    """128-bit record from a field mapping. A value that does not fit raises."""
    record = 0
    for name, lsb, width, signed in RECORD_FIELDS:
        value = fields[name]
        if signed:
            low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
        else:
            low, high = 0, (1 << width) - 1
        if not low <= value <= high:
            raise ValueError(f"record field {name} = {value} does not fit {width} bits")
        record |= (value & ((1 << width) - 1)) << lsb
    return record


def unpack_record(record):
    """Field mapping from a 128-bit record. Bits 1:0 are ignored."""
    if not 0 <= record < (1 << 128):
        raise ValueError("record is not a 128-bit unsigned integer")
    fields = {}
    for name, lsb, width, signed in RECORD_FIELDS:
        value = (record >> lsb) & ((1 << width) - 1)
        fields[name] = to_signed(value, width) if signed else value
    return fields


# ----------------------------------------------------------------------------
# Drift distance and reciprocal
# ----------------------------------------------------------------------------

def dm(td, vdrift):
    """Drift distance in pu of a window-relative time td (signed 16 bits)."""
    if not -32768 <= td <= 32767:
        raise ValueError(f"td = {td} is not a signed 16-bit value")
    return (td * vdrift) >> 15


RECIP = tuple((1 << 31) // (32768 + 512 * i + 256) for i in range(64))


def reciprocal(S):
    """(y1, sh) with 1/S close to y1 * 2^-(31 + sh), for S >= 1."""
    if S < 1:
        raise ValueError("reciprocal needs S >= 1")
    sh = S.bit_length() - 1 - 15
    m = S >> sh if sh >= 0 else S << -sh
    y0 = RECIP[(m >> 9) & 63]
    p = (m * y0) >> 15
    y1 = min(65535, (y0 * (131072 - p)) >> 16)
    return y1, sh


# ----------------------------------------------------------------------------
# Gain and covariance update
# ----------------------------------------------------------------------------

def gain(cov, layer, sigma, v_hit):
    """Gain and updated covariance of one sigma from unpacked terms.

    Returns a mapping with u, v and K (three-element lists), S, y1, sh and
    the updated covariance values cov (before packing).
    """
    l = layer
    c00, c01, c02 = cov["c00"], cov["c01"], cov["c02"]
    c11, c12, c22 = cov["c11"], cov["c12"], cov["c22"]

    u = [
        c00 + l * c01 + sigma * c02,
        c01 + l * c11 + sigma * c12,
        c02 + l * c12 + sigma * c22,
    ]
    S = max(1, u[0] + l * u[1] + sigma * u[2] + v_hit)
    v = [sat16(term) for term in u]

    y1, sh = reciprocal(S)
    K = [sat16((term * y1) >> (16 + sh)) for term in v]

    updated = {}
    for name in ("c00", "c01", "c02", "c11", "c12", "c22"):
        i, j = int(name[1]), int(name[2])
        updated[name] = sat16(cov[name] - ((K[i] * v[j]) >> 15))

    return {"u": u, "v": v, "S": S, "y1": y1, "sh": sh, "K": K, "cov": updated}


# ----------------------------------------------------------------------------
# Lane update
# ----------------------------------------------------------------------------

def sort_key(chi2, rank, hit, sigma_bit):
    """16-bit key {chi2, parent rank, hit, sigma bit}."""
    return (chi2 << 4) | (rank << 2) | (hit << 1) | sigma_bit


def update(record, layer, rank, hits, params=None):
    """Children of one parent on one layer, in the datasheet's order.

    record is a 128-bit integer or a field mapping, hits is the road as a
    list of up to two (wire, td) pairs, A first. Returns a list of
    (child_record, key).
    """
    if isinstance(record, int):
        parent = unpack_record(record)
    else:
        parent = dict(record)
    if len(hits) > 2:
        raise ValueError("a lane takes at most two road hits")
    if not 1 <= layer <= 7:
        raise ValueError("update layer must be 1 to 7")

    l = layer
    layer_bit = 1 << l
    vdrift   = param(params, "VDRIFT")
    v_hit    = param(params, "V_HIT")
    miss_pen = param(params, "MISS_PEN") & 0xFFF

    # Empty road
    if not hits:
        child = dict(parent)
        child["chi2"] = min(4095, parent["chi2"] + miss_pen)
        child["lat"] = parent["lat"] & ~layer_bit
        return [(pack_record(child), sort_key(child["chi2"], rank, 0, 0))]

    cov = unpack_covariance(parent)
    x, s, t = parent["x"], parent["s"], parent["t"]
    gains = {sigma: gain(cov, l, sigma, v_hit) for sigma in (-1, 1)}

    children = []
    for hit_index, (wire, td) in enumerate(hits):
        xw = xw_local(l, wire)
        distance = dm(td, vdrift)
        for sigma in (-1, 1):
            terms = gains[sigma]
            K, y1, sh = terms["K"], terms["y1"], terms["sh"]

            r = sat16(xw + sigma * distance - (x + l * s + sigma * t))
            a = sat16((r * y1) >> (23 + sh))
            dchi = (r * a) >> 6

            sigma_bit = 1 if sigma > 0 else 0
            child = {
                "x":    sat16(x + ((K[0] * r + ROUND_HALF) >> 15)),
                "s":    sat12(s + ((K[1] * r + ROUND_HALF) >> 15)),
                "t":    sat14(t + ((K[2] * r + ROUND_HALF) >> 15)),
                "chi2": min(4095, parent["chi2"] + dchi),
                "lat":  (parent["lat"] & ~layer_bit) | (layer_bit if sigma_bit else 0),
                "hits": parent["hits"] + 1,
            }
            child.update(pack_covariance(terms["cov"]))
            key = sort_key(child["chi2"], rank, hit_index, sigma_bit)
            children.append((pack_record(child), key))
    return children


# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------

def seed_records(seed_layer, wire, td, params=None):
    """Records of ranks 0 (sigma0 = -1) and 1 (sigma0 = +1) of a seed hit.

    x and t are saturated to their field widths, which only matters for a
    td far outside the window.
    """
    seed_d = param(params, "SEED_D")
    p_xt   = param(params, "P_XT")
    xw0 = xw_local(seed_layer, wire)
    dm0 = dm(td, param(params, "VDRIFT"))

    records = []
    for sigma0 in (-1, 1):
        fields = {
            "x":    sat16(xw0 + sigma0 * seed_d),
            "s":    0,
            "t":    sat14(dm0 - seed_d),
            "c00":  pack_diag(param(params, "P_X")),
            "c11":  pack_diag(param(params, "P_S")),
            "c22":  pack_diag(param(params, "P_T")),
            "c01":  pack_offdiag(0),
            "c02":  pack_offdiag(-sigma0 * p_xt),
            "c12":  pack_offdiag(0),
            "chi2": 0,
            "lat":  (1 << seed_layer) if sigma0 > 0 else 0,
            "hits": 1,
        }
        records.append(pack_record(fields))
    return records
