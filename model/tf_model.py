# ============================================================================
# tf_model.py
# Reference model of the whole track fitter
# ============================================================================
"""Reference model of tf_top with its four engines.

Cycles are counted at the hit pins, with cycle 0 the first rising edge of
clk_main at which rst_main_n is high. Window n takes the hits presented in
cycles 512n+3 to 512n+514 (interface section 1.1). Hits before cycle 3 are
dropped uncounted. The model uses exactly this boundary, but the chip's
boundary can sit a cycle or two away from it, so a bench that compares must
keep every hit at least 8 cycles from a boundary.

The dispatcher is modelled cycle by cycle, so that FIFO overflow drops are
predicted. The following is approximate:

- Every hit reaches its FIFOs a fixed number of cycles after the pins, the
  same for all streams, so a FIFO cycle is taken equal to the pin cycle.
- A FIFO is full when it holds four entries at the start of a cycle. An
  entry that leaves in that cycle does not make room for a hit arriving in
  the same cycle, and an entry can leave at the earliest one cycle after it
  arrived.
- The window tick takes one arbiter cycle, in the first cycle of the new
  window in which no entry of the old window is left in the engine's FIFOs.
- A hit's fill cycle is its arbiter cycle less the tick's, less one, which
  is its cycle in the window when the tick is not held. The chip writes it
  a few cycles later, and the tick takes the same path.

A hit of window n with td of at least 3328 is copied into window n+1 if it
is written from fill cycle 416 on. The datasheet opens the copy gate after
the last read of the previous window's fit, which comes before fill cycle
416 for a fit of up to about 180 updates. The model raises ValueError for a
copy-eligible hit within COPY_MARGIN cycles of fill cycle 416, and with
strict copies also for one whose copy would depend on where the fit's
reads end: written before fill cycle 416, or before the latest end of the
reads behind a fit of more than READ_SAFE_UPDATES updates.

The fit is not timed. Every candidate is finished, so the deadline of the
fit, WINDOWS_LATE, lane cycles and SEG_DROPPED (which depends on seg_ready)
are not modelled. Each engine window reports its update count, which can be
compared with 2 x 100 update slots. That is fewer than the 2 x 116 before
the deadline at fit cycle 464, so that a case within it also ends its
reads before the copy gate matters. A window is fitted if its bank holds hits or copies,
whether or not the run lasts long enough for its tick.

HITS_OVERFLOW counts one drop for every FIFO that refuses a hit, so an
overlap hit refused by both of its engines counts twice.
"""

from dataclasses import dataclass, field

from tf_kalman import (
    DEFAULT_PARAMS,
    PARAM_NAMES,
    param,
    seed_records,
    to_signed,
    unpack_record,
    update,
    xw_local,
)

# ----------------------------------------------------------------------------
# Chip constants
# ----------------------------------------------------------------------------

STREAMS        = 4
ENGINES        = 4
LAYERS         = 8
WIRES          = 128
LOCAL_WIRES    = 36
WINDOW_CYCLES  = 512
WINDOW_OFFSET  = 3
WINDOW_TDC     = 4096
FIFO_DEPTH     = 4
SURVIVORS      = 4
LANES          = 2
LANE_SLOTS     = 100
MAX_CANDIDATES = 8

# Window overlap
COPY_TD           = 3328
COPY_FILL_CYCLE   = 416
COPY_MARGIN       = 4
FILL_CYCLE_MAX    = 1023
LAST_READ_CYCLE   = 472
READ_SAFE_UPDATES = 160

REGISTER_ADDRESS = {
    "HITS_IN[0]":     0x008,
    "HITS_IN[1]":     0x009,
    "HITS_IN[2]":     0x00A,
    "HITS_IN[3]":     0x00B,
    "HITS_MASKED":    0x00C,
    "HITS_OVERFLOW":  0x00D,
    "HITS_CONFLICT":  0x00E,
    "HITS_STOPPED":   0x00F,
    "SEG_OUT":        0x010,
    "SEG_DUPLICATES": 0x011,
    "SEG_DROPPED":    0x012,
}

STATUS_WORD = {
    "UPDATES_LO":    2,
    "UPDATES_HI":    3,
    "CANDIDATES":    6,
    "CAND_DROPPED":  7,
    "HITS_ACCEPTED": 8,
    "HITS_REPEATED": 9,
    "ROAD_EXTRA":    10,
    "SEGMENTS":      12,
    "SEG_REJECTED":  13,
    "SEG_OUTSIDE":   15,
}


def engine_address(engine, name):
    """Register address of an engine status word."""
    return 0x080 + 32 * engine + STATUS_WORD[name]


def pin_window(cycle):
    return (cycle - WINDOW_OFFSET) // WINDOW_CYCLES


def window_start(window):
    return WINDOW_CYCLES * window + WINDOW_OFFSET


def event_time_range(params=None):
    """(T_LO, T_HI) in pu: a segment is sent only if T_LO <= t < T_HI."""
    vdrift = param(params, "VDRIFT")
    return (-3 * vdrift) >> 7, (13 * vdrift) >> 7


def engines_of_wire(wire):
    """(engine, local wire) pairs that receive a global wire."""
    home = wire // 32
    targets = [home]
    if wire % 32 in (0, 1) and home > 0:
        targets.append(home - 1)
    if wire % 32 in (30, 31) and home < ENGINES - 1:
        targets.append(home + 1)
    return [(k, wire - 32 * k + 2) for k in sorted(targets)]


# ----------------------------------------------------------------------------
# Result records
# ----------------------------------------------------------------------------

@dataclass
class Segment:
    window:    int
    engine:    int
    candidate: int
    x_local:   int
    s:         int
    t:         int
    chi2:      int
    hits:      int
    record:    int

    @property
    def x(self):
        """x in the chamber frame, saturated to 0..65535."""
        return min(65535, max(0, self.x_local + 512 * (32 * self.engine - 2)))

    def word(self):
        """64-bit word of the segment link."""
        return self._pack(self.x)

    def engine_word(self):
        """64-bit word as the engine sends it, x in its local frame."""
        return self._pack(self.x_local & 0xFFFF)

    def _pack(self, x):
        return ((x << 48)
                | ((self.s & 0xFFF) << 36)
                | ((self.t & 0x3FFF) << 22)
                | (self.chi2 << 10)
                | (self.hits << 6)
                | (self.window & 63))


@dataclass
class Candidate:
    seed_layer: int
    seed_wire:  int
    seed_td:    int
    # survivors of every layer as (record, key); the seed pair has no key
    layers:     list = field(default_factory=list)
    updates:    int = 0
    road_extra: int = 0
    segment:    Segment = None


@dataclass
class EngineWindow:
    window:        int
    engine:        int
    hits:          dict
    candidates:    list = field(default_factory=list)
    seeds_dropped: int = 0
    updates:       int = 0
    road_extra:    int = 0
    rejected:      int = 0
    outside:       int = 0
    copies:        set = field(default_factory=set)
    segments:      list = field(default_factory=list)

    @property
    def slot_use(self):
        """Updates as a share of the lane slots before the deadline."""
        return self.updates / (LANES * LANE_SLOTS)


@dataclass
class WindowResult:
    window:     int
    engines:    list
    duplicates: list
    sorted:     list
    sent:       list


@dataclass
class CopyStats:
    made:     int = 0
    replaced: int = 0
    gated:    int = 0


@dataclass
class RunResult:
    segments:        list
    counters:        dict
    engine_counters: list
    windows:         dict
    dropped:         list
    copies:          list


# ----------------------------------------------------------------------------
# Engine fit
# ----------------------------------------------------------------------------

def seeds(hits):
    """Seed hits (layer, wire) in the manager's order."""
    layer0 = sorted(j for (l, j) in hits if l == 0)
    occupied0 = set(layer0)
    order = [(0, j) for j in layer0]
    for j in sorted(j for (l, j) in hits if l == 1):
        if j not in occupied0 and j + 1 not in occupied0:
            order.append((1, j))
    return order


def road(hits, layer, xp):
    """Occupied road wires on a layer for a prediction xp, A first."""
    jc = (xp - 256 * (layer & 1)) >> 9
    wires = [j for j in (jc - 1, jc, jc + 1) if 0 <= j < LOCAL_WIRES and (layer, j) in hits]
    return sorted(wires, key=lambda j: (abs(xw_local(layer, j) - xp), j))


def fit_candidate(hits, seed_layer, seed_wire, params):
    """Run one candidate from its seed to layer 7."""
    td = hits[(seed_layer, seed_wire)]
    candidate = Candidate(seed_layer, seed_wire, td)
    parents = seed_records(seed_layer, seed_wire, td, params)
    candidate.layers.append([(record, None) for record in parents])

    for layer in range(seed_layer + 1, LAYERS):
        children = []
        for rank, record in enumerate(parents):
            fields = unpack_record(record)
            wires = road(hits, layer, fields["x"] + layer * fields["s"])
            if len(wires) > 2:
                candidate.road_extra += 1
            used = [(j, hits[(layer, j)]) for j in wires[:2]]
            children.extend(update(record, layer, rank, used, params))
            candidate.updates += 1

        children.sort(key=lambda child: child[1])
        survivors = children[:SURVIVORS]
        candidate.layers.append(survivors)
        parents = [record for record, _ in survivors]

    return candidate


def fit_engine_window(hits, engine, window, params=None, copies=()):
    """Fit the buffer of one engine and window.

    hits maps (layer, local wire) to td, copies included. Returns an
    EngineWindow whose segments are in the engine's sending order.
    """
    result = EngineWindow(window, engine, dict(hits), copies=set(copies))
    cand_max = min(param(params, "CAND_MAX"), MAX_CANDIDATES)
    min_hits = param(params, "MIN_HITS")
    t_low, t_high = event_time_range(params)

    order = seeds(hits)
    result.seeds_dropped = max(0, len(order) - cand_max)

    for index, (layer, wire) in enumerate(order[:cand_max]):
        candidate = fit_candidate(hits, layer, wire, params)
        result.candidates.append(candidate)
        result.updates += candidate.updates
        result.road_extra += candidate.road_extra

        best = unpack_record(candidate.layers[-1][0][0])
        if best["hits"] < min_hits:
            result.rejected += 1
            continue
        if not t_low <= best["t"] < t_high:
            result.outside += 1
            continue
        candidate.segment = Segment(
            window=window,
            engine=engine,
            candidate=index,
            x_local=best["x"],
            s=best["s"],
            t=best["t"],
            chi2=best["chi2"],
            hits=best["hits"],
            record=candidate.layers[-1][0][0],
        )
        result.segments.append(candidate.segment)

    return result


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

def merge(segments, params=None):
    """Duplicate removal and sort of one window's segments.

    Returns (duplicates, ordered, sent), ordered holding the kept segments in link order.
    """
    dup_dx = param(params, "DUP_DX")
    dup_ds = param(params, "DUP_DS")

    removed = set()
    for a in segments:
        for b in segments:
            if b.engine != a.engine + 1:
                continue
            if abs(a.x - b.x) > dup_dx or abs(a.s - b.s) > dup_ds:
                continue
            loser = a if a.chi2 > b.chi2 else b
            removed.add(id(loser))

    kept = [segment for segment in segments if id(segment) not in removed]
    duplicates = [segment for segment in segments if id(segment) in removed]
    ordered = sorted(kept, key=lambda segment: (segment.chi2, segment.x, segment.engine, segment.s))
    return duplicates, ordered, ordered[:4]


# ----------------------------------------------------------------------------
# Dispatcher
# ----------------------------------------------------------------------------

def dispatch(pushes):
    """Cycle model of one engine's four FIFOs and arbiter.

    pushes is a list of (cycle, stream, entry) in cycle order, where entry
    is (window, layer, wire, td). Returns (delivered, dropped, ticks):
    (cycle, entry) pairs in arbiter order, the refused entries, and the
    arbiter cycle of each tick that was held behind queued hits. Every other
    tick comes in the first cycle of its window.
    """
    delivered = []
    dropped = []
    ticks = {}
    if not pushes:
        return delivered, dropped, ticks

    fifos = [[] for _ in range(STREAMS)]
    last_grant = STREAMS - 1
    index = 0
    cycle = pushes[0][0]
    engine_window = pin_window(cycle - 1)

    while index < len(pushes) or any(fifos):
        if not any(fifos) and cycle < pushes[index][0] and pin_window(cycle) <= engine_window:
            cycle = pushes[index][0]
            engine_window = max(engine_window, pin_window(cycle - 1))

        start_size = [len(fifo) for fifo in fifos]

        # Arbiter: tick or one hit
        old_left = any(fifo and fifo[0][0] == engine_window for fifo in fifos)
        if pin_window(cycle) > engine_window and not old_left:
            engine_window += 1
            if cycle != window_start(engine_window):
                ticks[engine_window] = cycle
        else:
            for step in range(1, STREAMS + 1):
                stream = (last_grant + step) % STREAMS
                fifo = fifos[stream]
                if fifo and fifo[0][0] == engine_window:
                    delivered.append((cycle, fifo.pop(0)))
                    last_grant = stream
                    break

        # FIFO writes
        while index < len(pushes) and pushes[index][0] == cycle:
            _, stream, entry = pushes[index]
            if start_size[stream] >= FIFO_DEPTH:
                dropped.append(entry)
            else:
                fifos[stream].append(entry)
            index += 1

        cycle += 1

    return delivered, dropped, ticks


def fill_cycle(cycle, window, ticks):
    """Fill cycle of a hit that the arbiter passes in a cycle of a window."""
    tick = ticks.get(window, window_start(window))
    return min(FILL_CYCLE_MAX, cycle - tick - 1)


def fill_banks(delivered, ticks, engine, buffers, copy_flags, late_copies):
    """Write one engine's hits and copies into the banks of their windows.

    Returns (accepted, repeated, stats). late_copies collects
    (window, fill cycle, wire) for every copy-eligible hit, for the checks
    that follow the fit.
    """
    accepted = repeated = 0
    stats = CopyStats()
    for cycle, (window, layer, wire, td) in delivered:
        bank = buffers.setdefault((window, engine), {})
        copies = copy_flags.setdefault((window, engine), set())
        if (layer, wire) in bank and (layer, wire) not in copies:
            repeated += 1
            continue
        if (layer, wire) in copies:
            copies.discard((layer, wire))
            stats.replaced += 1
        bank[(layer, wire)] = td
        accepted += 1

        if td < COPY_TD:
            continue
        fill = fill_cycle(cycle, window, ticks)
        if abs(fill - COPY_FILL_CYCLE) < COPY_MARGIN:
            raise ValueError(f"engine {engine} window {window}: hit on layer {layer} wire {wire} with td {td} "
                             f"in fill cycle {fill}, too close to the copy gate")
        late_copies.append((window, fill, (layer, wire)))
        if fill < COPY_FILL_CYCLE:
            stats.gated += 1
            continue
        following = buffers.setdefault((window + 1, engine), {})
        if (layer, wire) in following:
            raise ValueError(f"engine {engine} window {window + 1}: a copy meets a hit on layer {layer} wire {wire}")
        following[(layer, wire)] = to_signed(td - WINDOW_TDC, 16)
        copy_flags.setdefault((window + 1, engine), set()).add((layer, wire))
        stats.made += 1
    return accepted, repeated, stats


def check_copy_gate(engine, late_copies, windows):
    """Refuse copy-eligible hits whose copy depends on when the previous fit ends its reads."""
    for window, fill, (layer, wire) in late_copies:
        previous = windows.get(window - 1)
        updates = previous.engines[engine].updates if previous else 0
        if fill < COPY_FILL_CYCLE + COPY_MARGIN:
            reason = "before the copy gate"
        elif updates > READ_SAFE_UPDATES and fill < LAST_READ_CYCLE + COPY_MARGIN:
            reason = f"behind a fit of {updates} updates"
        else:
            continue
        raise ValueError(f"engine {engine} window {window}: copy-eligible hit on layer {layer} wire {wire} "
                         f"in fill cycle {fill}, {reason}")


# ----------------------------------------------------------------------------
# Track fitter
# ----------------------------------------------------------------------------

class TrackFitter:
    """Register state and run of the whole chip."""

    def __init__(self, params=None):
        self.params = dict(DEFAULT_PARAMS)
        for name, value in (params or {}).items():
            self.write_param(PARAM_NAMES.index(name), value)
        self.calib = [[0] * 256 for _ in range(STREAMS)]
        self.written = [[False] * 256 for _ in range(STREAMS)]

    def write_param(self, n, value):
        name = PARAM_NAMES[n]
        value &= 0xFFFF
        if name in ("MIN_HITS", "CAND_MAX") and not 1 <= value <= 8:
            raise ValueError(f"{name} = {value} is outside 1 to 8")
        self.params[name] = value

    def write_calib(self, stream, addr, word):
        self.calib[stream][addr] = word & 0xFFFFFFFF
        self.written[stream][addr] = True

    def run(self, hits, conflicts=(), stops=(), strict_copies=False):
        """Fit a list of (cycle, stream, hit_word).

        conflicts holds (cycle, stream) pairs in which a register access
        takes the stream's calibration SRAM. stops holds (first, last)
        cycle ranges during which hit intake is stopped.
        """
        counters = {name: 0 for name in REGISTER_ADDRESS}
        conflicts = set(conflicts)
        pushes = [[] for _ in range(ENGINES)]
        seen = set()

        # Calibration
        for cycle, stream, word in sorted(hits, key=lambda h: (h[0], h[1])):
            if (cycle, stream) in seen:
                raise ValueError(f"two hits on stream {stream} in cycle {cycle}")
            seen.add((cycle, stream))
            if cycle < WINDOW_OFFSET:
                continue
            counters[f"HITS_IN[{stream}]"] += 1

            if any(first <= cycle <= last for first, last in stops):
                counters["HITS_STOPPED"] += 1
                continue
            if (cycle, stream) in conflicts:
                counters["HITS_CONFLICT"] += 1
                continue

            address = word & 0xFF
            calib = self.calib[stream][address]
            if not self.written[stream][address] or calib >> 31:
                counters["HITS_MASKED"] += 1
                continue

            window = pin_window(cycle)
            time = (word >> 8) & 0xFFFFF
            tc = (time - (calib & 0xFFFFF)) & 0xFFFFF
            td = to_signed(tc - WINDOW_TDC * window, 16)
            layer = 2 * stream + ((word >> 7) & 1)
            for engine, local in engines_of_wire(word & 0x7F):
                pushes[engine].append((cycle, stream, (window, layer, local, td)))

        # Dispatch and hit buffers
        buffers = {}
        copy_flags = {}
        late_copies = [[] for _ in range(ENGINES)]
        copy_stats = []
        engine_counters = []
        dropped = []
        for engine in range(ENGINES):
            delivered, refused, ticks = dispatch(pushes[engine])
            counters["HITS_OVERFLOW"] += len(refused)
            dropped.extend((engine,) + entry for entry in refused)
            accepted, repeated, stats = fill_banks(delivered, ticks, engine, buffers, copy_flags,
                                                   late_copies[engine])
            copy_stats.append(stats)
            engine_counters.append({
                "UPDATES": 0, "CANDIDATES": 0, "CAND_DROPPED": 0,
                "HITS_ACCEPTED": accepted, "HITS_REPEATED": repeated,
                "ROAD_EXTRA": 0, "SEGMENTS": 0, "SEG_REJECTED": 0, "SEG_OUTSIDE": 0,
            })

        # Fit and merge
        windows = {}
        segments = []
        for window in sorted({w for w, _ in buffers}):
            fits = []
            for engine in range(ENGINES):
                fit = fit_engine_window(buffers.get((window, engine), {}), engine, window, self.params,
                                        copy_flags.get((window, engine), ()))
                fits.append(fit)
                count = engine_counters[engine]
                count["UPDATES"] += fit.updates
                count["CANDIDATES"] += len(fit.candidates)
                count["CAND_DROPPED"] += fit.seeds_dropped
                count["ROAD_EXTRA"] += fit.road_extra
                count["SEGMENTS"] += len(fit.segments)
                count["SEG_REJECTED"] += fit.rejected
                count["SEG_OUTSIDE"] += fit.outside

            everything = [segment for fit in fits for segment in fit.segments]
            duplicates, ordered, sent = merge(everything, self.params)
            counters["SEG_DUPLICATES"] += len(duplicates)
            counters["SEG_OUT"] += len(sent)
            windows[window] = WindowResult(window, fits, duplicates, ordered, sent)
            if sent:
                segments.append((window, [segment.word() for segment in sent]))

        if strict_copies:
            for engine in range(ENGINES):
                check_copy_gate(engine, late_copies[engine], windows)

        # Register widths
        counters = {name: value & 0xFFFFFFFF for name, value in counters.items()}
        for count in engine_counters:
            updates = count.pop("UPDATES")
            for name in count:
                count[name] &= 0xFFFF
            count["UPDATES_LO"] = updates & 0xFFFF
            count["UPDATES_HI"] = (updates >> 16) & 0xFFFF

        return RunResult(segments, counters, engine_counters, windows, dropped, copy_stats)
