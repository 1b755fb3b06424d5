# ============================================================================
# tf_tracks.py
# Straight-track workload for the track fitter
# ============================================================================
"""Hit words of straight muon tracks through the chamber.

A track is given by its position at layer 0 (pu, chamber frame), its slope
(pu per layer) and its event time (TDC counts after the start of its
window, negative for a muon just before the window). Every hit is presented
at the pins a fixed latency after its drift ends, so that a later hit of
one track arrives later, and it belongs to the window in which it arrives.
Hits that one stream would carry in the same cycle are sent in consecutive
cycles.
"""

import math
import random
from dataclasses import dataclass

from tf_kalman import DEFAULT_PARAMS

# ----------------------------------------------------------------------------
# Chamber constants
# ----------------------------------------------------------------------------

LAYERS        = 8
WIRES         = 128
PITCH         = 512
WINDOW_CYCLES = 512
WINDOW_OFFSET = 3
WINDOW_TDC    = 4096
TDC_PER_CYCLE = 8
GUARD         = 8
LATENCY       = 8
MAX_SLOPE     = 158


def xw(layer, wire):
    """Wire position in the chamber frame, pu."""
    return PITCH * wire + 256 + 256 * (layer & 1)


def hit_word(layer, wire, time):
    return ((time & 0xFFFFF) << 8) | ((layer & 1) << 7) | (wire & 0x7F)


# ----------------------------------------------------------------------------
# Tracks and hits
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Track:
    window: int
    x:      float
    slope:  float
    time:   float

    def t(self, vdrift=DEFAULT_PARAMS["VDRIFT"]):
        """Event time as a drift distance, pu."""
        return self.time * vdrift / 32768

    def x_at(self, layer):
        return self.x + layer * self.slope


@dataclass(frozen=True)
class Hit:
    window: int
    layer:  int
    wire:   int
    td:     int
    track:  object = None

    @property
    def stream(self):
        return self.layer // 2

    @property
    def address(self):
        return ((self.layer & 1) << 7) | self.wire


class Chamber:
    """Drift velocity, calibration and hit production of one chamber."""

    def __init__(self, vdrift=DEFAULT_PARAMS["VDRIFT"], seed=0, offsets=(0, 0),
                 masked=(), efficiency=None, latency=LATENCY):
        self.vdrift = vdrift
        self.rng = random.Random(seed)
        self.latency = latency
        self.masked = set(masked)
        self.efficiency = dict(efficiency or {})
        low, high = offsets
        self.offset = {
            (stream, address): self.rng.randint(low, high)
            for stream in range(4) for address in range(256)
        }

    # Calibration words

    def calibration(self):
        """(stream, address, word) for every calibration word."""
        writes = []
        for (stream, address), offset in sorted(self.offset.items()):
            layer = 2 * stream + (address >> 7)
            mask = (layer, address & 0x7F) in self.masked
            writes.append((stream, address, (mask << 31) | (offset & 0xFFFFF)))
        return writes

    def load(self, fitter):
        for stream, address, word in self.calibration():
            fitter.write_calib(stream, address, word)

    # Hits of one track

    def drift_counts(self, distance):
        return distance * 32768 / self.vdrift

    def max_td(self):
        """Largest td that still arrives GUARD cycles before the window ends."""
        return TDC_PER_CYCLE * (WINDOW_CYCLES - 2 * GUARD - self.latency) - 1

    def track_hits(self, track):
        hits = []
        for layer in range(LAYERS):
            position = track.x_at(layer)
            wire = math.floor((position - 256 * (layer & 1)) / PITCH)
            if not 0 <= wire < WIRES:
                continue
            if self.rng.random() >= self.efficiency.get(layer, 1.0):
                continue
            distance = abs(position - xw(layer, wire))
            td = round(track.time + self.drift_counts(distance))
            window = track.window + (GUARD + self.latency + td // TDC_PER_CYCLE) // WINDOW_CYCLES
            hits.append(Hit(window, layer, wire, td - WINDOW_TDC * (window - track.window), track))
        return hits

    def noise_hits(self, window, count):
        hits = []
        for _ in range(count):
            layer = self.rng.randrange(LAYERS)
            wire = self.rng.randrange(WIRES)
            td = self.rng.randint(0, self.max_td())
            hits.append(Hit(window, layer, wire, td))
        return hits

    # Pin cycles

    def arrival(self, hit):
        base = WINDOW_CYCLES * hit.window + WINDOW_OFFSET
        return base + GUARD + self.latency + hit.td // TDC_PER_CYCLE

    def schedule(self, hits, strict=True):
        """(cycle, stream, word) for a list of Hit, in cycle order.

        With strict set, a hit that lands within GUARD cycles of a window
        boundary raises ValueError.
        """
        busy = set()
        words = []
        for hit in sorted(hits, key=lambda h: (self.arrival(h), h.layer, h.wire)):
            cycle = self.arrival(hit)
            while (cycle, hit.stream) in busy:
                cycle += 1
            busy.add((cycle, hit.stream))

            phase = (cycle - WINDOW_OFFSET) % WINDOW_CYCLES
            window = (cycle - WINDOW_OFFSET) // WINDOW_CYCLES
            if strict and (window != hit.window or not GUARD <= phase < WINDOW_CYCLES - GUARD):
                raise ValueError(f"hit {hit} arrives in cycle {cycle}, too close to a window boundary")

            time = WINDOW_TDC * hit.window + hit.td + self.offset[(hit.stream, hit.address)]
            words.append((cycle, hit.stream, hit_word(hit.layer, hit.wire, time)))
        return words

    # Random tracks

    def random_track(self, window, x_range=(0, WIRES * PITCH), slope_range=(-MAX_SLOPE, MAX_SLOPE),
                     time_range=None):
        """A track whose hits all arrive inside its window."""
        if time_range is None:
            time_range = (0, self.max_td() - self.drift_counts(256) - 1)
        return Track(
            window=window,
            x=self.rng.uniform(*x_range),
            slope=self.rng.uniform(*slope_range),
            time=self.rng.uniform(*time_range),
        )

    def workload(self, windows, tracks_per_window=1, noise_per_window=0, **track_options):
        """Tracks and scheduled hit words of several windows."""
        tracks = []
        hits = []
        for window in windows:
            for _ in range(tracks_per_window):
                track = self.random_track(window, **track_options)
                tracks.append(track)
                hits.extend(self.track_hits(track))
            hits.extend(self.noise_hits(window, noise_per_window))
        return tracks, self.schedule(hits)
