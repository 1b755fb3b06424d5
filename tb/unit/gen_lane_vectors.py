#!/usr/bin/env python3
# ============================================================================
# gen_lane_vectors.py
# Kalman lane test vectors from the reference model
# ============================================================================
"""Write the lane's vector files into tests/cases/lane/.

Each line is one update: the issue fields, the parameters, the number of
children and four child records and four keys (zero where no child exists),
all as hexadecimal words. The testbench applies a new parameter set only
while the lane is empty.
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import tf_kalman as model  # noqa: E402

WORDS_PER_LINE = 19

FIELD_LIMITS = {
    "x":    (-32768, 32767),
    "s":    (-2048, 2047),
    "t":    (-8192, 8191),
    "chi2": (0, 4095),
    "lat":  (0, 255),
    "hits": (0, 14),
}

DIAG_MAX_CODE = (9 << 6) | 63
OFFDIAG_MAX_CODE = (10 << 5) | 31


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def random_fields(rng):
    """Any field values, with covariance codes only in the range that packing gives."""
    fields = {name: rng.randint(*limits) for name, limits in FIELD_LIMITS.items()}
    for name in model.DIAG_TERMS:
        fields[name] = rng.randint(0, DIAG_MAX_CODE)
    for name in model.OFFDIAG_TERMS:
        fields[name] = rng.randint(0, OFFDIAG_MAX_CODE) | (rng.randint(0, 1) << 9)
    return fields


def random_hits(rng, count, near=None):
    hits = []
    for _ in range(count):
        if near is None:
            wire = rng.randint(0, 63)
            td = rng.randint(-32768, 32767)
        else:
            wire = min(35, max(0, near + rng.randint(-1, 1)))
            td = rng.randint(0, 1400)
        hits.append((wire, td))
    return hits


def random_params(rng):
    params = dict(model.DEFAULT_PARAMS)
    params["VDRIFT"] = rng.choice([0, 1, 17164, 32768, 65535, rng.randint(0, 65535)])
    params["V_HIT"] = rng.choice([0, 1, 9, 65535, rng.randint(0, 65535)])
    params["MISS_PEN"] = rng.choice([0, 64, 4095, rng.randint(0, 4095)])
    return params


def realistic_chain(rng, params, length):
    """Updates along one candidate, each parent a child of the last."""
    seed_layer = rng.randint(0, 1)
    wire = rng.randint(2, 33)
    td = rng.randint(0, 1400)
    record = rng.choice(model.seed_records(seed_layer, wire, td, params))
    updates = []
    for layer in range(seed_layer + 1, min(8, seed_layer + 1 + length)):
        count = rng.choice([0, 1, 2, 2, 2])
        hits = random_hits(rng, count, near=wire + rng.randint(-1, 1))
        rank = rng.randint(0, 3)
        updates.append((record, layer, rank, hits, params))
        children = model.update(record, layer, rank, hits, params)
        record = rng.choice(children)[0]
    return updates


# ----------------------------------------------------------------------------
# Corner cases
# ----------------------------------------------------------------------------

def corner_updates(rng):
    defaults = dict(model.DEFAULT_PARAMS)
    updates = []

    def add(fields, layer, hits, params=defaults, rank=0):
        updates.append((model.pack_record(fields), layer, rank, hits, params))

    base = {
        "x": 9000, "s": 20, "t": 300,
        "c00": model.pack_diag(21845), "c11": model.pack_diag(4096),
        "c22": model.pack_diag(21845), "c01": model.pack_offdiag(0),
        "c02": model.pack_offdiag(0), "c12": model.pack_offdiag(0),
        "chi2": 0, "lat": 0, "hits": 1,
    }

    # Every layer, both road sizes and the empty road
    for layer in range(1, 8):
        for count in range(3):
            add(dict(base), layer, random_hits(rng, count, near=17), rank=layer & 3)

    # Largest codes, every sign of the off-diagonal terms
    for signs in range(8):
        fields = dict(base)
        fields.update({name: DIAG_MAX_CODE for name in model.DIAG_TERMS})
        for bit, name in enumerate(model.OFFDIAG_TERMS):
            fields[name] = OFFDIAG_MAX_CODE | (((signs >> bit) & 1) << 9)
        add(fields, 7, [(35, 32767), (0, -32768)])

    # S at or below zero, and tiny S
    fields = dict(base)
    fields.update({"c00": 0, "c11": 0, "c22": 0, "c01": 0, "c02": 0, "c12": 0})
    add(fields, 3, [(10, 100), (11, 200)], {**defaults, "V_HIT": 0})
    add(fields, 3, [(10, 100)], {**defaults, "V_HIT": 1})
    fields.update({"c01": model.pack_offdiag(-32767), "c02": model.pack_offdiag(-32767)})
    add(fields, 7, [(10, 100), (11, 200)], {**defaults, "V_HIT": 0})

    # Residual and state saturation
    for x, s, t in ((32767, 2047, 8191), (-32768, -2048, -8192), (0, 0, 0)):
        fields = dict(base)
        fields.update({"x": x, "s": s, "t": t})
        add(fields, 7, [(63, 32767), (0, -32768)], {**defaults, "VDRIFT": 65535})

    # chi2 limit and the miss penalty
    fields = dict(base)
    fields["chi2"] = 4090
    add(fields, 2, [], {**defaults, "MISS_PEN": 4095})
    add(fields, 2, [(0, 32767), (35, -32768)])
    fields["chi2"] = 0
    add(fields, 2, [], {**defaults, "MISS_PEN": 0})

    # Hit count at the top of its field
    fields = dict(base)
    fields["hits"] = 14
    add(fields, 5, [(17, 500)])
    fields["hits"] = 15
    add(fields, 5, [])

    # Negative zero codes and all laterality bits set
    fields = dict(base)
    fields.update({"c01": 1 << 9, "c02": 1 << 9, "c12": 1 << 9, "lat": 255})
    add(fields, 4, [(17, 700), (18, 800)])
    add(fields, 4, [])

    return updates


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def line_of(update):
    record, layer, rank, hits, params = update
    children = model.update(record, layer, rank, hits, params)
    cand = (record ^ layer ^ rank) & 7

    hit_valid = (1 << len(hits)) - 1
    wire_word = 0
    time_word = 0
    for index, (wire, td) in enumerate(hits):
        wire_word |= (wire & 0x3F) << (6 * index)
        time_word |= (td & 0xFFFF) << (16 * index)

    words = [
        f"{record:032x}", f"{layer:x}", f"{rank:x}", f"{cand:x}",
        f"{hit_valid:x}", f"{wire_word:03x}", f"{time_word:08x}",
        f"{model.param(params, 'VDRIFT'):04x}", f"{model.param(params, 'V_HIT'):04x}",
        f"{model.param(params, 'MISS_PEN') & 0xFFF:03x}", f"{len(children):x}",
    ]
    padded = children + [(0, 0)] * (4 - len(children))
    words += [f"{child:032x}" for child, _ in padded]
    words += [f"{key:04x}" for _, key in padded]
    assert len(words) == WORDS_PER_LINE
    return " ".join(words)


def write(path, updates, description):
    header = [
        f"// {path.name}: {description}",
        "// Generated by tb/unit/gen_lane_vectors.py from model/tf_kalman.py. Do not edit.",
        "// record layer rank cand hit_valid hit_wire hit_time vdrift v_hit miss_pen",
        "// children child_record[0..3] child_key[0..3]",
    ]
    lines = [line_of(update) for update in updates]
    path.write_text("\n".join(header + lines) + "\n")
    print(f"{path.relative_to(ROOT)}: {len(lines)} updates")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "lane")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    write(args.out / "corner.hex", corner_updates(rng), "corner cases")

    tracks = []
    params = dict(model.DEFAULT_PARAMS)
    while len(tracks) < 200:
        tracks += realistic_chain(rng, params, rng.randint(2, 7))
    write(args.out / "tracks.hex", tracks, "candidates along straight roads")

    updates = []
    for block in range(10):
        params = dict(model.DEFAULT_PARAMS) if block == 0 else random_params(rng)
        for _ in range(30):
            fields = random_fields(rng)
            count = rng.choice([0, 1, 2, 2])
            hits = random_hits(rng, count, near=None if rng.random() < 0.5 else rng.randint(0, 35))
            updates.append((model.pack_record(fields), rng.randint(1, 7), rng.randint(0, 3),
                            hits, params))
    write(args.out / "random.hex", updates, "random records, roads and parameters")


if __name__ == "__main__":
    main()
