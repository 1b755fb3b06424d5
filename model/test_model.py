# ============================================================================
# test_model.py
# Known-answer checks of the reference model
# ============================================================================

import random

import pytest

import tf_kalman as k
import tf_model as m
import tf_tracks as tt

# Reset values of P_X, P_T and P_XT let the packed covariance collapse
# within a few layers, so the track checks use a positive-definite seed.
FIT_PARAMS = {"P_X": 5461, "P_T": 5461, "P_XT": 5400, "V_HIT": 256}


def calibrated_fitter(params=None, offset=0):
    fitter = m.TrackFitter(params)
    for stream in range(4):
        for address in range(256):
            fitter.write_calib(stream, address, offset)
    return fitter


def fields_of(word):
    return {
        "x":      word >> 48,
        "s":      k.to_signed(word >> 36, 12),
        "t":      k.to_signed(word >> 22, 14),
        "chi2":   (word >> 10) & 0xFFF,
        "hits":   (word >> 6) & 0xF,
        "window": word & 63,
    }


# ----------------------------------------------------------------------------
# Packed covariance
# ----------------------------------------------------------------------------

def test_diag_known_values():
    assert k.pack_diag(0) == 0
    assert k.pack_diag(63) == 63
    assert k.pack_diag(64) == (1 << 6) | 0
    assert k.pack_diag(21845) == (9 << 6) | 21
    assert k.unpack_diag((9 << 6) | 21) == 21760
    assert k.unpack_diag((9 << 6) | 63) == 32512


def test_diag_saturation():
    assert k.pack_diag(-1) == 0
    assert k.pack_diag(-32768) == 0
    assert k.pack_diag(32767) == (9 << 6) | 63
    assert k.pack_diag(1 << 20) == (9 << 6) | 63


def test_diag_round_trip():
    for code in range(10 << 6):
        assert k.pack_diag(k.unpack_diag(code)) == code
    for value in range(32768):
        packed = k.unpack_diag(k.pack_diag(value))
        assert packed <= value
        assert value - packed < max(1, value / 64)


def test_offdiag_known_values():
    assert k.pack_offdiag(0) == 0
    assert k.pack_offdiag(31) == 31
    assert k.pack_offdiag(-31) == (1 << 9) | 31
    assert k.pack_offdiag(-100) == (1 << 9) | (2 << 5) | 18
    assert k.unpack_offdiag((1 << 9) | (2 << 5) | 18) == -100
    assert k.unpack_offdiag((1 << 9) | 0) == 0


def test_offdiag_saturation():
    assert k.pack_offdiag(32767) == (10 << 5) | 31
    assert k.pack_offdiag(-32768) == (1 << 9) | (10 << 5) | 31
    assert k.unpack_offdiag(k.pack_offdiag(-32768)) == -32256
    assert k.pack_offdiag(1 << 20) == (10 << 5) | 31


def test_offdiag_round_trip():
    for code in range(11 << 5):
        for sign in (0, 1 << 9):
            if code == 0 and sign:
                continue
            assert k.pack_offdiag(k.unpack_offdiag(sign | code)) == sign | code
    for value in range(-32767, 32768):
        packed = k.unpack_offdiag(k.pack_offdiag(value))
        assert abs(packed) <= abs(value)
        assert (packed < 0) == (value < 0) or packed == 0
        assert abs(value) - abs(packed) < max(1, abs(value) / 32)


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def test_record_field_positions():
    zero = {name: 0 for name, *_ in k.RECORD_FIELDS}
    assert k.pack_record(dict(zero, x=-1)) == 0xFFFF << 112
    assert k.pack_record(dict(zero, s=-2048)) == 0x800 << 100
    assert k.pack_record(dict(zero, t=1)) == 1 << 86
    assert k.pack_record(dict(zero, c12=0x3FF)) == 0x3FF << 26
    assert k.pack_record(dict(zero, chi2=4095)) == 0xFFF << 14
    assert k.pack_record(dict(zero, hits=8)) == 8 << 2


def test_record_round_trip():
    rng = random.Random(7)
    for _ in range(2000):
        fields = {}
        for name, lsb, width, signed in k.RECORD_FIELDS:
            low = -(1 << (width - 1)) if signed else 0
            fields[name] = rng.randint(low, low + (1 << width) - 1)
        record = k.pack_record(fields)
        assert record & 3 == 0
        assert k.unpack_record(record) == fields


def test_record_rejects_overflow():
    fields = {name: 0 for name, *_ in k.RECORD_FIELDS}
    with pytest.raises(ValueError):
        k.pack_record(dict(fields, s=2048))
    with pytest.raises(ValueError):
        k.pack_record(dict(fields, chi2=-1))


# ----------------------------------------------------------------------------
# Reciprocal and drift distance
# ----------------------------------------------------------------------------

def test_recip_table():
    assert len(k.RECIP) == 64
    assert k.RECIP[0] == 65027
    assert k.RECIP[63] == 32896


def test_reciprocal_all_mantissas():
    for S in range(32768, 65536):
        y1, sh = k.reciprocal(S)
        assert sh == 0
        assert abs(y1 * S / 2 ** 31 - 1) < 2 ** -13


@pytest.mark.parametrize("S", [1, 2, 3, 9, 100, 32767, 65536, 1 << 20, 987654])
def test_reciprocal_shift(S):
    y1, sh = k.reciprocal(S)
    assert sh == S.bit_length() - 16
    assert y1 <= 65535
    assert abs(y1 * S / 2 ** (31 + sh) - 1) < 2 ** -13


def test_dm():
    assert k.dm(0, 17164) == 0
    assert k.dm(1000, 17164) == 523
    assert k.dm(-1, 17164) == -1
    with pytest.raises(ValueError):
        k.dm(32768, 17164)


# ----------------------------------------------------------------------------
# Seeds and update
# ----------------------------------------------------------------------------

def test_seed_records():
    left, right = (k.unpack_record(r) for r in k.seed_records(1, 10, 400, {"P_XT": 288}))
    xw0 = 512 * 10 + 512
    assert left["x"] == xw0 - 128 and right["x"] == xw0 + 128
    assert left["t"] == right["t"] == k.dm(400, 17164) - 128
    assert left["lat"] == 0 and right["lat"] == 0b10
    assert k.unpack_offdiag(left["c02"]) == 288
    assert k.unpack_offdiag(right["c02"]) == -288
    assert left["hits"] == right["hits"] == 1
    assert k.unpack_diag(left["c00"]) == 5440


def test_update_order_and_keys():
    parent = k.seed_records(0, 10, 300)[1]
    children = k.update(parent, 1, 2, [(10, 250), (9, 600)])
    assert len(children) == 4
    assert [key & 0xF for _, key in children] == [0b1000, 0b1001, 0b1010, 0b1011]
    for (record, key), sigma_bit in zip(children, (0, 1, 0, 1)):
        fields = k.unpack_record(record)
        assert fields["hits"] == 2
        assert (fields["lat"] >> 1) & 1 == sigma_bit
        assert fields["lat"] & 1 == 1
        assert key >> 4 == fields["chi2"]


def test_update_empty_road():
    parent = k.seed_records(0, 10, 300)[1]
    (record, key), = k.update(parent, 3, 1, [], {"MISS_PEN": 64})
    fields = k.unpack_record(record)
    assert record ^ parent == 64 << 14
    assert fields["chi2"] == 64
    assert key == (64 << 4) | (1 << 2)


def test_update_matches_float_kalman():
    # A well-conditioned covariance keeps packing and floors within 2 pu of the float update.
    cov = {"c00": 4000, "c11": 600, "c22": 3000, "c01": -500, "c02": 200, "c12": 100}
    parent = dict(x=5000, s=40, t=700, chi2=0, lat=0, hits=3, **k.pack_covariance(cov))
    cov = k.unpack_covariance(parent)
    layer, wire, td = 3, 9, 1500
    for (record, _), sigma in zip(k.update(parent, layer, 0, [(wire, td)]), (-1, 1)):
        child = k.unpack_record(record)
        H = (1, layer, sigma)
        C = [[cov["c00"], cov["c01"], cov["c02"]],
             [cov["c01"], cov["c11"], cov["c12"]],
             [cov["c02"], cov["c12"], cov["c22"]]]
        u = [sum(C[i][j] * H[j] for j in range(3)) for i in range(3)]
        S = sum(H[i] * u[i] for i in range(3)) + 9
        r = k.xw_local(layer, wire) + sigma * k.dm(td, 17164) - (5000 + layer * 40 + sigma * 700)
        assert abs(child["x"] - (5000 + u[0] / S * r)) <= 2
        assert abs(child["s"] - (40 + u[1] / S * r)) <= 2
        assert abs(child["t"] - (700 + u[2] / S * r)) <= 2
        assert abs(child["chi2"] - 4 * r * r / S) <= 4


# ----------------------------------------------------------------------------
# Whole fitter
# ----------------------------------------------------------------------------

def test_engines_of_wire():
    assert m.engines_of_wire(0) == [(0, 2)]
    assert m.engines_of_wire(29) == [(0, 31)]
    assert m.engines_of_wire(30) == [(0, 32), (1, 0)]
    assert m.engines_of_wire(33) == [(0, 35), (1, 3)]
    assert m.engines_of_wire(96) == [(2, 34), (3, 2)]
    assert m.engines_of_wire(127) == [(3, 33)]


def test_seed_order():
    hits = {(0, 7): 0, (0, 3): 0, (1, 2): 0, (1, 3): 0, (1, 6): 0, (1, 20): 0}
    assert m.seeds(hits) == [(0, 3), (0, 7), (1, 20)]


def test_single_track():
    chamber = tt.Chamber(seed=11, offsets=(200, 900))
    fitter = m.TrackFitter(FIT_PARAMS)
    chamber.load(fitter)
    track = tt.Track(window=2, x=20000.0, slope=37.5, time=1500.0)
    result = fitter.run(chamber.schedule(chamber.track_hits(track)))

    assert len(result.segments) == 1
    window, words = result.segments[0]
    assert window == 2 and len(words) == 1
    fit = fields_of(words[0])
    assert abs(fit["x"] - track.x) <= 10
    assert abs(fit["s"] - track.slope) <= 3
    assert abs(fit["t"] - track.t()) <= 10
    assert fit["hits"] == 8
    assert fit["chi2"] <= 40
    assert fit["window"] == 2


def test_many_tracks_converge():
    chamber = tt.Chamber(seed=5, offsets=(0, 2000))
    fitter = m.TrackFitter(FIT_PARAMS)
    chamber.load(fitter)
    tracks, hits = chamber.workload(range(60), x_range=(1500, 64000))
    result = fitter.run(hits)
    by_window = dict(result.segments)
    good = 0
    for track in tracks:
        fits = [fields_of(word) for word in by_window.get(track.window, [])]
        if any(abs(f["x"] - track.x) <= 10 and abs(f["t"] - track.t()) <= 10 for f in fits):
            good += 1
    assert good >= 0.9 * len(tracks)


def test_overlap_duplicate_removed():
    chamber = tt.Chamber(seed=3)
    fitter = m.TrackFitter(FIT_PARAMS)
    chamber.load(fitter)
    track = tt.Track(window=1, x=16384.0 - 100, slope=20.0, time=800.0)
    result = fitter.run(chamber.schedule(chamber.track_hits(track)))

    fits = result.windows[1].engines
    assert len(fits[0].segments) == 1 and len(fits[1].segments) == 1
    assert result.counters["SEG_DUPLICATES"] == 1
    assert result.counters["SEG_OUT"] == 1
    assert len(result.segments[0][1]) == 1


def make_segment(engine, x, s, chi2):
    return m.Segment(window=0, engine=engine, candidate=0, x_local=x - 512 * (32 * engine - 2),
                     s=s, t=0, chi2=chi2, hits=8, record=0)


def test_merge_sort_order():
    segments = [
        make_segment(3, 60000, 5, 20),
        make_segment(0, 9000, 1, 8),
        make_segment(2, 40000, 0, 8),
        make_segment(0, 9000, -3, 8),
        make_segment(1, 9000, 7, 8),
        make_segment(2, 30000, 0, 4),
    ]
    duplicates, ordered, sent = m.merge(segments, {"DUP_DX": 0, "DUP_DS": 0})
    assert duplicates == []
    assert [(item.engine, item.x, item.s) for item in ordered] == [
        (2, 30000, 0), (0, 9000, -3), (0, 9000, 1), (1, 9000, 7), (2, 40000, 0), (3, 60000, 5)]
    assert sent == ordered[:4]


def test_merge_duplicate_rules():
    near_a = make_segment(1, 20000, 10, 12)
    near_b = make_segment(2, 20200, 0, 12)
    far = make_segment(2, 20300, 50, 2)
    not_neighbour = make_segment(3, 20000, 40, 1)
    duplicates, ordered, _ = m.merge([near_a, near_b, far, not_neighbour])
    assert duplicates == [near_b]
    assert near_a in ordered and far in ordered and not_neighbour in ordered


def test_fifo_overflow_counted():
    fitter = calibrated_fitter()
    cycles = 10
    base = 512 * 3 + 3 + 100
    hits = [(base + c, s, tt.hit_word(2 * s, 8 + c, 500)) for c in range(cycles) for s in range(4)]
    result = fitter.run(hits)
    # Four hits arrive each cycle and one leaves, so 19 enter in the first five cycles and one a cycle after.
    assert result.counters["HITS_OVERFLOW"] == 3 * cycles - 14
    assert result.engine_counters[0]["HITS_ACCEPTED"] == cycles + 14
    assert sum(result.counters[f"HITS_IN[{s}]"] for s in range(4)) == 4 * cycles


def test_drop_counters():
    fitter = m.TrackFitter()
    fitter.write_calib(0, 5, 1 << 31)
    fitter.write_calib(2, 9, 0)
    fitter.write_calib(3, 9, 0)
    fitter.write_calib(3, 70, 0)
    base = 512 * 4 + 3 + 50
    hits = [
        (base,      0, tt.hit_word(0, 5, 0)),
        (base,      1, tt.hit_word(2, 7, 0)),
        (base + 1,  2, tt.hit_word(4, 9, 0)),
        (base + 2,  3, tt.hit_word(6, 9, 0)),
        (base + 3,  3, tt.hit_word(6, 9, 40)),
        (base + 4,  3, tt.hit_word(6, 70, 0)),
    ]
    result = fitter.run(hits, conflicts=[(base + 1, 2)], stops=[(base + 4, base + 4)])
    assert result.counters["HITS_MASKED"] == 2
    assert result.counters["HITS_CONFLICT"] == 1
    assert result.counters["HITS_STOPPED"] == 1
    assert result.engine_counters[0]["HITS_ACCEPTED"] == 1
    assert result.engine_counters[0]["HITS_REPEATED"] == 1


def test_window_relative_time():
    fitter = calibrated_fitter(offset=100)
    window = 17
    cycle = 512 * window + 3 + 200
    time = (4096 * window + 100 + 1234) & 0xFFFFF
    result = fitter.run([(cycle, 0, tt.hit_word(0, 40, time))])
    assert result.windows[window].engines[1].hits == {(0, 10): 1234}


def test_parameter_range():
    fitter = m.TrackFitter()
    with pytest.raises(ValueError):
        fitter.write_param(m.PARAM_NAMES.index("CAND_MAX"), 9)
    fitter.write_param(m.PARAM_NAMES.index("P_XT"), 0xFFFF)
    assert k.param(fitter.params, "P_XT") == -1


# ----------------------------------------------------------------------------
# Window overlap
# ----------------------------------------------------------------------------

def hit_at(window, phase, layer, wire, td, offset=0):
    """Hit word presented in a given cycle of a window."""
    cycle = m.window_start(window) + phase
    time = (4096 * window + td + offset) & 0xFFFFF
    return (cycle, layer // 2, tt.hit_word(layer, wire, time))


def test_event_time_range():
    assert m.event_time_range() == (-403, 1743)
    assert m.event_time_range({"VDRIFT": 16384}) == (-384, 1664)


def test_copy_made():
    fitter = calibrated_fitter(offset=300)
    result = fitter.run([hit_at(3, 450, 2, 40, 3500, offset=300)], strict_copies=True)

    assert result.windows[3].engines[1].hits == {(2, 10): 3500}
    assert result.windows[4].engines[1].hits == {(2, 10): 3500 - 4096}
    assert result.windows[4].engines[1].copies == {(2, 10)}
    assert result.copies[1].made == 1
    assert result.engine_counters[1]["HITS_ACCEPTED"] == 1
    assert sum(stats.made for stats in result.copies) == 1


def test_copy_gated_before_fill_cycle_416():
    fitter = calibrated_fitter()
    early = [hit_at(3, 300, 2, 40, 3500), hit_at(3, 450, 3, 40, 3327)]
    result = fitter.run(early)

    assert 4 not in result.windows
    assert result.copies[1].gated == 1 and result.copies[1].made == 0
    with pytest.raises(ValueError):
        fitter.run(early, strict_copies=True)


def test_copy_gate_margin():
    fitter = calibrated_fitter()
    # a lone hit is written in the fill cycle of its window phase
    for phase in (413, 416, 419):
        with pytest.raises(ValueError):
            fitter.run([hit_at(3, phase, 2, 40, 3500)])
    assert fitter.run([hit_at(3, 420, 2, 40, 3500)]).copies[1].made == 1
    assert fitter.run([hit_at(3, 412, 2, 40, 3500)]).copies[1].gated == 1


def test_copy_behind_tick_held_by_queued_hits():
    fitter = calibrated_fitter()
    burst = [hit_at(2, 508 + c, 2 * s, 40 + c, 1000) for c in range(4) for s in range(4)]
    late = hit_at(3, 424, 0, 50, 3500)
    result = fitter.run(burst + [late])
    # the tick is held until the queued hits have left, so the late hit falls before the gate
    assert result.copies[1].gated == 1
    assert fitter.run([late]).copies[1].made == 1


def test_copy_replaced_by_new_window_hit():
    fitter = calibrated_fitter()
    hits = [
        hit_at(3, 450, 2, 40, 3500),
        hit_at(4, 100, 2, 40, 700),
        hit_at(4, 120, 2, 40, 900),
        hit_at(4, 140, 4, 40, 800),
    ]
    result = fitter.run(hits, strict_copies=True)

    fit = result.windows[4].engines[1]
    assert fit.hits == {(2, 10): 700, (4, 10): 800}
    assert fit.copies == set()
    assert result.copies[1].replaced == 1
    # the copy is replaced, and only the third hit on the wire is a repeat
    assert result.engine_counters[1]["HITS_REPEATED"] == 1
    assert result.engine_counters[1]["HITS_ACCEPTED"] == 3


def test_repeated_hit_not_copied():
    fitter = calibrated_fitter()
    result = fitter.run([hit_at(3, 430, 2, 40, 3400), hit_at(3, 440, 2, 40, 3480)], strict_copies=True)
    assert result.windows[4].engines[1].hits == {(2, 10): 3400 - 4096}
    assert result.engine_counters[1]["HITS_REPEATED"] == 1


def sent_fits(result):
    return [(window, fields_of(word)) for window, words in result.segments for word in words]


def test_event_time_rule_in_both_windows():
    chamber = tt.Chamber(seed=21)
    fitter = m.TrackFitter(FIT_PARAMS)
    chamber.load(fitter)
    t_low, t_high = m.event_time_range(FIT_PARAMS)

    # event time in the last 768 counts of window 2: the window 2 fit is outside
    late = tt.Track(window=2, x=20096.0, slope=5.0, time=3450.0)
    result = fitter.run(chamber.schedule(chamber.track_hits(late)), strict_copies=True)
    own = result.windows[2].engines[1]
    assert own.outside == 1 and own.segments == []
    best = m.unpack_record(own.candidates[0].layers[-1][0][0])
    assert best["t"] >= t_high
    assert [window for window, _ in sent_fits(result)] == [3]
    assert result.engine_counters[1]["SEG_OUTSIDE"] == 1

    # event time before 3328: sent by its own window, its copies outside the next
    early = tt.Track(window=2, x=40000.0, slope=-25.0, time=3000.0)
    result = fitter.run(chamber.schedule(chamber.track_hits(early)), strict_copies=True)
    assert [window for window, _ in sent_fits(result)] == [2]
    following = result.windows[3].engines[2]
    assert following.copies and following.segments == []
    for candidate in following.candidates:
        best = m.unpack_record(candidate.layers[-1][0][0])
        assert best["hits"] < 6 or best["t"] < t_low


def test_straddling_muon_sent_once():
    chamber = tt.Chamber(seed=8)
    fitter = m.TrackFitter(FIT_PARAMS)
    chamber.load(fitter)
    # event time 300 counts before the tick into window 3, three hits arriving before it
    track = tt.Track(window=3, x=30208.0, slope=-50.0, time=-300.0)
    hits = chamber.track_hits(track)
    assert sorted(hit.window for hit in hits) == [2, 2, 2, 3, 3, 3, 3, 3]

    result = fitter.run(chamber.schedule(hits), strict_copies=True)
    sent = sent_fits(result)
    assert [window for window, _ in sent] == [3]
    fit = sent[0][1]
    assert fit["hits"] == 8
    assert abs(fit["x"] - track.x) <= 10
    assert abs(k.to_signed(fit["t"], 14) - track.t()) <= 10
    assert result.windows[3].engines[1].copies
    assert result.windows[2].engines[1].segments == []
