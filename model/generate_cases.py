#!/usr/bin/env python3
"""Writes the test cases in tests/cases from the reference model."""

import argparse
import cmath
import math
import random
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vaa_model as vaa  # noqa: E402

# Array layout
RECEIVERS = 16
DOPPLER_BINS = 128

# Column and row of receiver 0 in each transmit slot, with receiver r lying r columns east of it
TRANSMIT_ORIGINS = [
    (0, 0), (16, 0), (32, 0), (47, 0),
    (2, 1), (18, 1), (38, 1),
    (4, 2), (19, 2), (33, 2),
    (8, 3), (30, 3),
]
SLOTS = len(TRANSMIT_ORIGINS)

# Empty positions left out of the gap table, as (first column, row) to the end of the row
WORKLOAD_UNLISTED = [(60, 1), (58, 2), (56, 3)]
GAPS64_UNLISTED = [(60, 3)]

WINDOW_RANGE = (12, 24)
ALLOWED_DISTANCES = set(range(0, 48)) | {127}


def position_of(column, row):
    return vaa.ROWS * column + row


def column_row(position):
    return divmod(position, vaa.ROWS)


def round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def slot_step(slot):
    return round_half_up(Fraction(-slot, SLOTS * DOPPLER_BINS) * 65536) % 65536


def turn_to_phase(turn):
    return round_half_up(turn * 65536) % 65536


# Tables

def cossin_words():
    words = []
    for k in range(vaa.COSSIN_ENTRIES):
        angle = 2 * math.pi * k / vaa.COSSIN_ENTRIES
        words.append(vaa.pack_cossin(round_half_up(32767 * math.cos(angle)),
                                     round_half_up(32767 * math.sin(angle))))
    return words


def virtual_positions():
    positions = []
    for column, row in TRANSMIT_ORIGINS:
        for receiver in range(RECEIVERS):
            positions.append(position_of(column + receiver, row))
    return positions


def channel_planes(positions):
    """Plane of each channel: its slot modulo three, distinct on every shared position."""
    planes = [(channel // RECEIVERS) % vaa.PLANES for channel in range(vaa.CHANNELS)]
    by_position = {}
    for channel, position in enumerate(positions):
        by_position.setdefault(position, []).append(channel)
    for sharers in by_position.values():
        if len({planes[channel] for channel in sharers}) != len(sharers):
            raise AssertionError(f"channels {sharers} share a position and a plane")
    return planes


class Array:
    """Front end of one sensor: channel placement and the channel errors that calibration removes."""

    def __init__(self, seed):
        generator = random.Random(seed)
        self.positions = virtual_positions()
        self.planes = channel_planes(self.positions)
        self.sharing = Counter(self.positions)
        self.amplitude_error = [generator.uniform(1.02, 1.25) for _ in range(vaa.CHANNELS)]
        self.phase_error = [generator.random() for _ in range(vaa.CHANNELS)]
        self.dead = set()

    def occupied(self):
        return {position for channel, position in enumerate(self.positions)
                if channel not in self.dead}

    def empty(self):
        return sorted(set(range(vaa.POSITIONS)) - self.occupied())

    def entries(self):
        entries = []
        for channel in range(vaa.CHANNELS):
            position = self.positions[channel]
            gain = round_half_up(32768 / (self.amplitude_error[channel] * self.sharing[position]))
            entries.append(vaa.ChannelEntry(
                step=slot_step(channel // RECEIVERS),
                cal_phase=turn_to_phase(-self.phase_error[channel]),
                gain=min(gain, vaa.SAMPLE_MAX),
                position=position,
                plane=vaa.DISCARD_PLANE if channel in self.dead else self.planes[channel]))
        return entries

    def samples(self, targets, bin_value, noise, generator):
        """Channel samples of one cell: targets are (amplitude, azimuth, elevation) in radians."""
        samples = []
        for channel in range(vaa.CHANNELS):
            column, row = column_row(self.positions[channel])
            slot = channel // RECEIVERS
            value = 0
            for amplitude, azimuth, elevation in targets:
                spatial = math.pi * (column * math.sin(azimuth) * math.cos(elevation)
                                     + row * math.sin(elevation))
                value += amplitude * cmath.exp(1j * spatial)
            value *= cmath.exp(2j * math.pi * bin_value * slot / (SLOTS * DOPPLER_BINS))
            value *= self.amplitude_error[channel] * cmath.exp(2j * math.pi * self.phase_error[channel])
            value += complex(generator.gauss(0, noise), generator.gauss(0, noise))
            i = round_half_up(value.real)
            q = round_half_up(value.imag)
            if not (vaa.SAMPLE_MIN <= i <= vaa.SAMPLE_MAX and vaa.SAMPLE_MIN <= q <= vaa.SAMPLE_MAX):
                raise AssertionError(f"channel {channel} clips at the converter")
            samples.append(vaa.pack_sample(i, q))
        return samples


def table_words(entries):
    words = [entry.pack() for entry in entries]
    return words + [0] * (vaa.CHANNEL_ENTRIES - len(words))


# Predictor coefficients

def solve(matrix, vector):
    """Gaussian elimination with partial pivoting, complex."""
    size = len(vector)
    rows = [list(matrix[r]) + [vector[r]] for r in range(size)]
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda r: abs(rows[r][pivot]))
        rows[pivot], rows[best] = rows[best], rows[pivot]
        for r in range(pivot + 1, size):
            factor = rows[r][pivot] / rows[pivot][pivot]
            for c in range(pivot, size + 1):
                rows[r][c] -= factor * rows[pivot][c]
    result = [0j] * size
    for r in reversed(range(size)):
        total = rows[r][size] - sum(rows[r][c] * result[c] for c in range(r + 1, size))
        result[r] = total / rows[r][r]
    return result


def training_waves():
    """Plane waves over the sector that the sensor watches, which is off its boresight."""
    waves = []
    for azimuth_degrees in range(-20, 46, 5):
        for elevation_degrees in range(-4, 13, 2):
            azimuth = math.radians(azimuth_degrees)
            elevation = math.radians(elevation_degrees)
            waves.append((math.pi * math.sin(azimuth) * math.cos(elevation),
                          math.pi * math.sin(elevation)))
    return waves


def wave_value(wave, position):
    column, row = column_row(position)
    return cmath.exp(1j * (wave[0] * column + wave[1] * row))


def nearest_taps(position, gaps, valued):
    """Distances of the four nearest sources that hold a value when the gap is predicted."""
    column, row = column_row(position)
    candidates = []
    for distance in range(1, 48):
        source = position - distance
        if source < 0 or source not in valued:
            continue
        if distance <= 3 and source in gaps:
            continue
        source_column, source_row = column_row(source)
        spacing = (column - source_column) ** 2 + (row - source_row) ** 2
        candidates.append((spacing, distance))
    return [distance for _, distance in sorted(candidates)[:vaa.TAPS]]


def quantize_coefficient(value):
    return min(max(round_half_up(value * 512), vaa.COEFFICIENT_MIN), vaa.COEFFICIENT_MAX)


def least_squares_entry(position, distances, waves):
    """Taps that predict every training plane wave at the gap from its sources, in Q2.9."""
    size = len(distances)
    normal = [[0j] * size for _ in range(size)]
    right = [0j] * size
    for wave in waves:
        sources = [wave_value(wave, position - distance) for distance in distances]
        target = wave_value(wave, position)
        for r in range(size):
            right[r] += sources[r].conjugate() * target
            for c in range(size):
                normal[r][c] += sources[r].conjugate() * sources[c]
    for r in range(size):
        normal[r][r] += 0.01 * len(waves)
    coefficients = solve(normal, right) if size else []
    taps = [vaa.Tap(quantize_coefficient(c.real), quantize_coefficient(c.imag), d)
            for c, d in zip(coefficients, distances)]
    taps += [vaa.NO_TAP] * (vaa.TAPS - len(taps))
    return vaa.GapEntry(position=position, taps=tuple(taps))


def design_gap_entries(gap_positions, occupied):
    gaps = set(gap_positions)
    valued = gaps | set(occupied)
    waves = training_waves()
    return {position: least_squares_entry(position, nearest_taps(position, gaps, valued), waves)
            for position in sorted(gaps)}


def unlisted_positions(empty, unlisted):
    left_out = set()
    for first_column, row in unlisted:
        left_out |= {position_of(column, row) for column in range(first_column, vaa.COLUMNS)}
    return left_out & set(empty)


def gap_words(entries):
    words = [entry.pack() for entry in entries]
    if len(words) > vaa.GAP_ENTRIES:
        raise AssertionError(f"{len(words)} gap entries do not fit the table")
    return words + [0] * (vaa.GAP_ENTRIES - len(words))


# Stimulus

def scene(generator, count, amplitude):
    targets = []
    for _ in range(count):
        targets.append((amplitude * generator.uniform(0.3, 1.0) / count,
                        math.radians(generator.uniform(-20, 45)),
                        math.radians(generator.uniform(-4, 12))))
    return targets


def beats_of(samples, tuser, count=vaa.BEATS_PER_CELL, last=True, first=0):
    beats = []
    for beat in range(first, first + count):
        tdata = samples[2 * beat + 1] << 32 | samples[2 * beat]
        beats.append((tdata, tuser, last and beat == first + count - 1))
    return beats


NORMAL, SHORT, LONG, CUT, FRAGMENT = range(5)


class Case:
    def __init__(self, name, channel_words, gap_table, gap_count):
        self.name = name
        self.channel_words = channel_words
        self.cossin_words = cossin_words()
        self.gap_words = gap_words(gap_table)
        self.gap_count = gap_count
        self.beats = []
        self.cells = []
        self.grids = []
        self.saturated_words = None
        self.model = self.new_model()
        self.model.enable()

    def new_model(self, window_columns=vaa.WINDOW_COLUMNS):
        return vaa.VaaModel(self.channel_words, self.cossin_words, self.gap_words,
                            self.gap_count, window_columns)

    def add_cell(self, beats, kind):
        self.cells.append((len(self.beats), len(beats), kind))
        self.beats += beats
        self.grids += self.model.run(beats)

    def add_saturation_cell(self, kind, beats, counted=(), dropped=()):
        """Adds a cell whose STATUS.SATURATED the testbench reads and clears after it."""
        if self.saturated_words is None:
            self.saturated_words = []
        ended = len(self.model.cell_saturations)
        self.add_cell(beats, kind)
        if kind == CUT:
            cell = self.model.pending
            dropped_now = {(site, "cut") for site in cell.counted} | cell.dropped
            counted_now = set()
        else:
            (cell,) = self.model.cell_saturations[ended:]
            counted_now, dropped_now = cell.counted, cell.dropped
        if counted_now != set(counted) or dropped_now != set(dropped):
            raise AssertionError(f"case {self.name} cell {len(self.cells) - 1}: counted {sorted(counted_now)}, "
                                 f"dropped {sorted(dropped_now)}")
        word = int(self.model.saturated)
        for bit, site in enumerate(vaa.SITES):
            word |= int(site in counted_now) << (4 + bit)
            word |= int(site in {name for name, _ in dropped_now}) << (8 + bit)
        if counted_now:
            word |= cell.first_beat << 12
        self.saturated_words.append(word)
        self.model.clear_saturated()

    def core_reset(self):
        # The testbench programs GAP_COUNT again and re-enables after the reset
        self.model.core_reset()
        self.model.set_gap_count(self.gap_count)
        self.model.enable()

    def check_window_independence(self):
        for window_columns in WINDOW_RANGE:
            model = self.new_model(window_columns)
            model.enable()
            grids = []
            for first, count, kind in self.cells:
                grids += model.run(self.beats[first:first + count])
                if kind == CUT:
                    model.core_reset()
                    model.set_gap_count(self.gap_count)
                    model.enable()
            if grids != self.grids:
                raise AssertionError(f"case {self.name} depends on the window size")
        for entry in self.gap_words:
            for tap in vaa.GapEntry.unpack(entry).taps:
                if tap.distance not in ALLOWED_DISTANCES:
                    raise AssertionError(f"case {self.name} has a tap of distance {tap.distance}")

    def write(self, folder):
        self.check_window_independence()
        folder.mkdir(parents=True, exist_ok=True)
        out_lines = []
        for grid in self.grids:
            out_lines += [f"{int(last) << 64 | tdata:017x}" for tdata, last in vaa.grid_beats(grid)]
        files = {
            "meta.hex": [f"{word:08x}" for word in
                         [len(self.beats), len(out_lines), len(self.cells), self.gap_count, 0, 0, 0, 0]],
            "chan.hex": [f"{word:016x}" for word in self.channel_words],
            "cossin.hex": [f"{word:08x}" for word in self.cossin_words],
            "gap.hex": [f"{word:032x}" for word in self.gap_words],
            "in.hex": [f"{int(last) << 72 | tuser << 64 | tdata:020x}" for tdata, tuser, last in self.beats],
            "cells.hex": [f"{kind << 32 | count << 16 | first:016x}" for first, count, kind in self.cells],
            "out.hex": out_lines,
        }
        if self.saturated_words is not None:
            files["saturated.hex"] = [f"{word:05x}" for word in self.saturated_words]
        for file_name, lines in files.items():
            header = f"// generated by model/generate_cases.py, case {self.name}"
            (folder / file_name).write_text("\n".join([header] + lines) + "\n")


# Cases

def realistic_cell(array, generator, tuser, targets=None, noise=40.0):
    if targets is None:
        targets = scene(generator, generator.randint(1, 3), 7000)
    bin_value = vaa.doppler_bin(tuser)
    return array.samples(targets, bin_value, noise, generator)


def realistic_gaps(array, unlisted):
    empty = array.empty()
    listed = sorted(set(empty) - unlisted_positions(empty, unlisted))
    return design_gap_entries(listed, array.occupied())


def expect_no_saturation(case):
    if case.model.saturations:
        raise AssertionError(f"case {case.name} saturates: {dict(case.model.saturations)}")


def workload_case():
    generator = random.Random(1001)
    array = Array(seed=11)
    entries = realistic_gaps(array, WORKLOAD_UNLISTED)
    case = Case("workload", table_words(array.entries()), list(entries.values()), len(entries))
    bins = [0, 3, 17, 40, 63, 64, 81, 110, 126, 127]
    generator.shuffle(bins)
    for tuser in bins:
        case.add_cell(beats_of(realistic_cell(array, generator, tuser), tuser), NORMAL)
    expect_no_saturation(case)
    return case


def gaps_case():
    generator = random.Random(1002)
    array = Array(seed=11)

    # Two dead channels open the holes at positions 40 and 43
    array.dead = {10, 162}
    empty = array.empty()
    listed = set(empty) - unlisted_positions(empty, WORKLOAD_UNLISTED)

    # Positions 100 and 188 hold channels, so their prediction replaces a plane sum
    listed |= {100, 188}
    entries = design_gap_entries(sorted(listed), array.occupied())

    def tap(distance, coef_re, coef_im):
        return vaa.Tap(coef_re, coef_im, distance)

    # Taps before position 0 point where the previous cell left values (252, 248, 211)
    overrides = {
        1: [tap(1, 460, 30), tap(5, 511, 0), tap(0, 700, -300), tap(127, -600, 200)],
        2: [tap(1, 500, 0), tap(2, 350, -60), tap(6, 300, 0), tap(47, 200, 100)],
        3: [tap(1, 300, -100), tap(2, -200, 50), tap(3, 400, 120), tap(11, 256, 256)],
        7: [tap(1, 400, 0), tap(2, 300, 100), tap(3, 200, -50), tap(4, 250, 0)],
        40: [tap(4, 420, 90), tap(8, 120, -30), tap(37, 64, 16), tap(127, 300, 300)],
        43: [tap(3, 800, 0), tap(1, 380, 60), tap(4, 200, -40), tap(2, -100, 0)],
        141: list(entries[141].taps[:3]) + [tap(127, 300, -200)],
        188: list(entries[188].taps[:3]) + [tap(0, 400, 400)],
    }
    for position, taps in overrides.items():
        entries[position] = vaa.GapEntry(position=position, taps=tuple(taps), reserved=position % 16)
    table = [entries[position] for position in sorted(entries)]

    # Out of order at 243, so neither it nor the entries at 253 and 255 are reached
    for position in (243, 253, 255):
        table.append(vaa.GapEntry(position=position, taps=(tap(4, 500, 0), tap(1, 200, 0),
                                                           tap(8, -100, 0), tap(5, 100, 0))))

    channel_entries = [vaa.ChannelEntry(e.step, e.cal_phase, e.gain, e.position, e.plane,
                                        reserved=channel % 64)
                       for channel, e in enumerate(array.entries())]
    case = Case("gaps", table_words(channel_entries), table, len(table))

    gaps = vaa.matched_gaps(table, len(table))
    if sorted(gaps) != sorted(entries) or 243 in gaps:
        raise AssertionError("the out-of-order entry does not stop the pointer")
    for position in sorted(gaps)[:-1]:
        if position + 1 in gaps and position + 4 in gaps:
            break
    else:
        raise AssertionError("no consecutive gaps followed by a gap four positions later")

    for tuser in (5, 70, 127, 30):
        case.add_cell(beats_of(realistic_cell(array, generator, tuser), tuser), NORMAL)
    expect_no_saturation(case)
    return case


def folded_words(channel_words, bin_value):
    """The channel table with a bin's Doppler phase folded into the calibration phase."""
    words = []
    for word in channel_words:
        entry = vaa.ChannelEntry.unpack(word)
        cal_phase = (entry.cal_phase + bin_value * entry.step) % 65536
        words.append(vaa.ChannelEntry(0, cal_phase, entry.gain, entry.position, entry.plane,
                                      entry.reserved).pack())
    return words


def grid_with_table(case, channel_words, beats):
    model = vaa.VaaModel(channel_words, case.cossin_words, case.gap_words, case.gap_count)
    model.enable()
    return model.run(beats)[0]


def phase_error_degrees(array, case, samples, tuser, target):
    """Largest phase error of the calibrated, Doppler-corrected channels against the target."""
    _, azimuth, elevation = target
    worst = 0.0
    for channel, entry in enumerate(array.entries()):
        column, row = column_row(entry.position)
        expected = math.pi * (column * math.sin(azimuth) * math.cos(elevation) + row * math.sin(elevation))
        i, q = vaa.unpack_sample(vaa.ingress_channel(samples[channel], entry, tuser, case.cossin_words))
        error = cmath.phase(complex(i, q) * cmath.exp(-1j * expected))
        worst = max(worst, abs(math.degrees(error)))
    return worst


def doppler_case():
    generator = random.Random(1003)
    array = Array(seed=11)
    entries = realistic_gaps(array, WORKLOAD_UNLISTED)
    case = Case("doppler", table_words(array.entries()), list(entries.values()), len(entries))
    for tuser in (0, 1, 63, 64, 127):
        target = (9000.0, math.radians(generator.uniform(-20, 45)), math.radians(generator.uniform(-4, 12)))
        samples = realistic_cell(array, generator, tuser, targets=[target], noise=0.0)
        beats = beats_of(samples, tuser)
        case.add_cell(beats, NORMAL)

        # Bins 64 to 127 must act as -64 to -1
        signed_bin = vaa.doppler_bin(tuser)
        if grid_with_table(case, folded_words(case.channel_words, signed_bin), beats_of(samples, 0)) \
                != case.grids[-1]:
            raise AssertionError(f"bin {tuser} differs from its folded phase {signed_bin}")
        if tuser >= 64 and grid_with_table(case, folded_words(case.channel_words, tuser),
                                           beats_of(samples, 0)) == case.grids[-1]:
            raise AssertionError(f"bin {tuser} cannot tell the signed bin from the unsigned one")
        error = phase_error_degrees(array, case, samples, tuser, target)
        if error > 2.0:
            raise AssertionError(f"bin {tuser} leaves a phase error of {error:.2f} degrees")
    expect_no_saturation(case)
    return case


def gaps64_case():
    generator = random.Random(1004)
    array = Array(seed=11)
    entries = realistic_gaps(array, GAPS64_UNLISTED)
    if len(entries) != vaa.GAP_ENTRIES or len(array.empty()) <= vaa.GAP_ENTRIES:
        raise AssertionError("gaps64 needs 64 listed gaps and further empty positions")
    case = Case("gaps64", table_words(array.entries()), list(entries.values()), len(entries))
    for tuser in (12, 100):
        case.add_cell(beats_of(realistic_cell(array, generator, tuser), tuser), NORMAL)
    expect_no_saturation(case)
    return case


def stale_gap_table(entries):
    """Gap entries past the count that would be matched if the count were ignored."""
    table = list(entries.values())
    for position in (253, 254, 255):
        table.append(vaa.GapEntry(position=position, taps=(vaa.Tap(480, 40, 4),) + (vaa.NO_TAP,) * 3))
    return table


def malformed_case():
    generator = random.Random(1005)
    array = Array(seed=11)
    entries = realistic_gaps(array, WORKLOAD_UNLISTED)
    case = Case("malformed", table_words(array.entries()), stale_gap_table(entries), len(entries))

    case.add_cell(beats_of(realistic_cell(array, generator, 9), 9), NORMAL)
    case.add_cell(beats_of(realistic_cell(array, generator, 20), 20, count=40), SHORT)
    case.add_cell(beats_of(realistic_cell(array, generator, 88), 88), NORMAL)

    # Four extra beats of other data and bin after the 96th, tlast on the 100th
    long_beats = beats_of(realistic_cell(array, generator, 45), 45, last=False)
    extra = realistic_cell(array, generator, 99)
    long_beats += beats_of(extra, 99, count=4)
    case.add_cell(long_beats, LONG)

    case.add_cell(beats_of(realistic_cell(array, generator, 120), 120), NORMAL)
    if case.model.events != Counter(short_cell=1, long_cell=1):
        raise AssertionError(f"malformed case events {dict(case.model.events)}")
    expect_no_saturation(case)
    return case


def reset_case():
    generator = random.Random(1006)
    array = Array(seed=11)
    entries = realistic_gaps(array, WORKLOAD_UNLISTED)
    case = Case("reset", table_words(array.entries()), stale_gap_table(entries), len(entries))

    case.add_cell(beats_of(realistic_cell(array, generator, 33), 33), NORMAL)

    # A cell cut by the core reset after 40 beats, and its remaining 56 beats afterwards
    cut = realistic_cell(array, generator, 71)
    case.add_cell(beats_of(cut, 71, count=40, last=False), CUT)
    case.core_reset()
    case.add_cell(beats_of(cut, 71, count=56, first=40), FRAGMENT)

    case.add_cell(beats_of(realistic_cell(array, generator, 71), 71), NORMAL)
    case.add_cell(beats_of(realistic_cell(array, generator, 2), 2), NORMAL)
    if len(case.grids) != 3 or case.model.events != Counter(fragment=1):
        raise AssertionError(f"reset case gives {len(case.grids)} grids, events {dict(case.model.events)}")
    expect_no_saturation(case)
    return case


def saturation_case():
    generator = random.Random(1007)
    array = Array(seed=11)

    # Channels 0 and 64 join shared positions, so three planes add there
    array.positions[0] = position_of(19, 2)
    array.positions[64] = position_of(47, 0)
    array.planes[0] = 0
    array.planes[64] = 1
    for position in (position_of(19, 2), position_of(47, 0)):
        sharers = [channel for channel, p in enumerate(array.positions) if p == position]
        if sorted(array.planes[channel] for channel in sharers) != [0, 1, 2]:
            raise AssertionError(f"position {position} does not use all three planes")

    # Full-scale gains without the 1/n of shared positions
    channel_entries = []
    for channel, entry in enumerate(array.entries()):
        gain = generator.choice([vaa.SAMPLE_MAX, vaa.SAMPLE_MIN])
        cal_phase = (generator.randrange(8) * 8192 + generator.randrange(-64, 64)) % 65536
        channel_entries.append(vaa.ChannelEntry(entry.step, cal_phase, gain, array.positions[channel],
                                                array.planes[channel]))

    # Coefficients near the Q2.9 limits on the nearest taps
    empty = array.empty()
    listed = sorted(set(empty) - unlisted_positions(empty, WORKLOAD_UNLISTED))
    valued = set(listed) | array.occupied()
    table = []
    for position in listed:
        taps = [vaa.Tap(generator.choice([vaa.COEFFICIENT_MAX, vaa.COEFFICIENT_MIN]),
                        generator.choice([vaa.COEFFICIENT_MAX, vaa.COEFFICIENT_MIN, 0]), distance)
                for distance in nearest_taps(position, set(listed), valued)]
        taps += [vaa.NO_TAP] * (vaa.TAPS - len(taps))
        table.append(vaa.GapEntry(position=position, taps=tuple(taps)))
    case = Case("saturation", table_words(channel_entries), table, len(table))

    full_scale = [vaa.SAMPLE_MAX, vaa.SAMPLE_MIN]
    for tuser in (0, 127):
        samples = []
        for _ in range(vaa.CHANNELS):
            if generator.random() < 0.75:
                samples.append(vaa.pack_sample(generator.choice(full_scale), generator.choice(full_scale)))
            else:
                samples.append(vaa.pack_sample(generator.randint(vaa.SAMPLE_MIN, vaa.SAMPLE_MAX),
                                               generator.randint(vaa.SAMPLE_MIN, vaa.SAMPLE_MAX)))
        case.add_cell(beats_of(samples, tuser), NORMAL)

    # Gain saturates only upwards: -32768 times -32768
    needed = [("rotation", "high"), ("rotation", "low"), ("gain", "high"),
              ("plane_sum", "high"), ("plane_sum", "low"), ("prediction", "high"), ("prediction", "low")]
    missing = [key for key in needed if case.model.saturations[key] == 0]
    if missing:
        raise AssertionError(f"saturation case misses {missing}")
    return case


# STATUS.SATURATED, one clipping site at a time

ROTATION_CHANNEL = 0
GAIN_CHANNEL = 1
GAP_CHANNEL = 52
PLANE_SUM_CHANNELS = (10, 11, 12)
GAP_SUM_CHANNELS = (20, 21, 22)
TAP_CHANNEL = 40
DISCARDED_CHANNELS = (50, 51)

PLANE_SUM_POSITION = 200
TAP_POSITION = 196
GAP_SUM_POSITION = 204
PREDICTED_POSITION = 212

# An eighth of a turn, entry 32 of the table: cos = sin = 23170
EIGHTH_TURN = 0x2000

# Full-scale (32767, 32767) turned by an eighth of a turn gives im = 46339
ROTATION_CLIP = (32767, 32767)

# This sample turned by an eighth of a turn gives re = -32768 exactly, and a
# gain of -1.0 (-32768) then gives 32768, the only gain result that clips
GAIN_CLIP = (-23171, 23171)

# Three planes near full scale add to about 90000
PLANE_CLIP = (30000, -30000)

# Full scale times a coefficient of 1.998 (1023)
TAP_CLIP = (32767, -32768)


def saturated_tables(generator):
    entries = []
    for channel in range(vaa.CHANNELS):
        entries.append(vaa.ChannelEntry(step=slot_step(channel // RECEIVERS),
                                        cal_phase=generator.randrange(65536),
                                        gain=generator.randint(16384, vaa.SAMPLE_MAX),
                                        position=channel, plane=0))

    def special(channel, cal_phase, gain, position, plane=0):
        entries[channel] = vaa.ChannelEntry(0, cal_phase, gain, position, plane)

    special(ROTATION_CHANNEL, EIGHTH_TURN, 8192, ROTATION_CHANNEL)
    special(GAP_CHANNEL, EIGHTH_TURN, 8192, GAP_CHANNEL)
    special(GAIN_CHANNEL, EIGHTH_TURN, vaa.SAMPLE_MIN, GAIN_CHANNEL)
    for plane, channel in enumerate(PLANE_SUM_CHANNELS):
        special(channel, 0, vaa.SAMPLE_MAX, PLANE_SUM_POSITION, plane)
    for plane, channel in enumerate(GAP_SUM_CHANNELS):
        special(channel, 0, vaa.SAMPLE_MAX, GAP_SUM_POSITION, plane)
    special(TAP_CHANNEL, 0, vaa.SAMPLE_MAX, TAP_POSITION)
    special(DISCARDED_CHANNELS[0], EIGHTH_TURN, 8192, DISCARDED_CHANNELS[0], vaa.DISCARD_PLANE)
    special(DISCARDED_CHANNELS[1], EIGHTH_TURN, vaa.SAMPLE_MIN, DISCARDED_CHANNELS[1], vaa.DISCARD_PLANE)

    # Gap 52 holds a channel, gap 204 takes a quarter of position 200 in place
    # of its own plane sum, and gap 212 doubles position 196
    gaps = [
        vaa.GapEntry(position=GAP_CHANNEL, taps=(vaa.Tap(256, 0, 4),) + (vaa.NO_TAP,) * 3),
        vaa.GapEntry(position=GAP_SUM_POSITION,
                     taps=(vaa.Tap(128, 0, GAP_SUM_POSITION - PLANE_SUM_POSITION),) + (vaa.NO_TAP,) * 3),
        vaa.GapEntry(position=PREDICTED_POSITION,
                     taps=(vaa.Tap(vaa.COEFFICIENT_MAX, 0, PREDICTED_POSITION - TAP_POSITION),
                           vaa.Tap(64, 0, PREDICTED_POSITION - GAP_SUM_POSITION)) + (vaa.NO_TAP,) * 2),
    ]
    return table_words(entries), gaps


def quiet_samples(generator):
    """Samples that clip nowhere: at most 16000 a component, 8000 where planes add or a tap doubles."""
    samples = []
    for channel in range(vaa.CHANNELS):
        limit = 8000 if channel in PLANE_SUM_CHANNELS + GAP_SUM_CHANNELS + (TAP_CHANNEL,) else 16000
        samples.append(vaa.pack_sample(generator.randint(-limit, limit), generator.randint(-limit, limit)))
    return samples


def with_clips(samples, channels, value):
    samples = list(samples)
    for channel in channels:
        samples[channel] = vaa.pack_sample(*value)
    return samples


def saturated_sites_case():
    generator = random.Random(1008)
    channel_words, gaps = saturated_tables(generator)
    case = Case("saturated_sites", channel_words, gaps, len(gaps))

    def cell(tuser, clips=(), count=vaa.BEATS_PER_CELL):
        samples = quiet_samples(generator)
        for channels, value in clips:
            samples = with_clips(samples, channels, value)
        return beats_of(samples, tuser, count=count)

    rotation = ((ROTATION_CHANNEL,), ROTATION_CLIP)
    gain = ((GAIN_CHANNEL,), GAIN_CLIP)
    plane_sum = (PLANE_SUM_CHANNELS, PLANE_CLIP)
    prediction = ((TAP_CHANNEL,), TAP_CLIP)
    discarded = [((DISCARDED_CHANNELS[0],), ROTATION_CLIP), ((DISCARDED_CHANNELS[1],), GAIN_CLIP)]
    gap_sum = (GAP_SUM_CHANNELS, PLANE_CLIP)

    # The first cell after reset ends on beat 40, so it is a discarded fragment
    case.add_saturation_cell(FRAGMENT, cell(3, [rotation], count=40), dropped=[("rotation", "fragment")])
    case.add_saturation_cell(NORMAL, cell(0))
    case.add_saturation_cell(NORMAL, cell(17, [rotation]), counted=["rotation"])
    case.add_saturation_cell(NORMAL, cell(64, [gain]), counted=["gain"])
    case.add_saturation_cell(NORMAL, cell(127, [plane_sum]), counted=["plane_sum"])
    case.add_saturation_cell(NORMAL, cell(90, [prediction]), counted=["prediction"])
    case.add_saturation_cell(NORMAL, cell(33, discarded), dropped=[("rotation", "plane 3"), ("gain", "plane 3")])
    case.add_saturation_cell(NORMAL, cell(1, [gap_sum]), dropped=[("plane_sum", "gap")])

    # The ingress does not know the gaps, so a channel at a gap counts
    case.add_saturation_cell(NORMAL, cell(5, [((GAP_CHANNEL,), ROTATION_CLIP)]), counted=["rotation"])
    case.add_saturation_cell(SHORT, cell(63, [rotation], count=40), counted=["rotation"])
    case.add_saturation_cell(NORMAL, cell(100, [rotation, gain, plane_sum, prediction, gap_sum] + discarded),
                             counted=vaa.SITES,
                             dropped=[("rotation", "plane 3"), ("gain", "plane 3"), ("plane_sum", "gap")])
    if case.model.events != Counter(fragment=1, short_cell=1):
        raise AssertionError(f"saturated_sites case events {dict(case.model.events)}")
    return case


def saturated_reset_case():
    generator = random.Random(1009)
    channel_words, gaps = saturated_tables(random.Random(1008))
    case = Case("saturated_reset", channel_words, gaps, len(gaps))

    # A cell cut after 56 beats, whose last 40 beats come back as the fragment,
    # with a rotation clip on beat 0 of each
    cut = quiet_samples(generator)
    cut = with_clips(cut, (ROTATION_CHANNEL, 2 * 56 + ROTATION_CHANNEL), ROTATION_CLIP)
    case.add_saturation_cell(CUT, beats_of(cut, 12, count=56, last=False), dropped=[("rotation", "cut")])
    case.core_reset()
    case.add_saturation_cell(FRAGMENT, beats_of(cut, 12, count=40, first=56), dropped=[("rotation", "fragment")])

    # After another reset the same clip in a full first cell counts
    case.add_saturation_cell(CUT, beats_of(quiet_samples(generator), 12, count=10, last=False))
    case.core_reset()
    first = with_clips(quiet_samples(generator), (ROTATION_CHANNEL,), ROTATION_CLIP)
    case.add_saturation_cell(NORMAL, beats_of(first, 12), counted=["rotation"])
    if case.model.events != Counter(fragment=1):
        raise AssertionError(f"saturated_reset case events {dict(case.model.events)}")
    return case


CASES = [workload_case, gaps_case, doppler_case, gaps64_case, malformed_case, reset_case, saturation_case,
         saturated_sites_case, saturated_reset_case]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("tests/cases"))
    arguments = parser.parse_args()
    for build in CASES:
        case = build()
        case.write(arguments.out / case.name)
        print(f"{case.name}: {len(case.beats)} input beats, {len(case.cells)} cells, "
              f"{len(case.grids) * vaa.GRID_BEATS} output beats, {case.gap_count} gaps")


if __name__ == "__main__":
    main()
