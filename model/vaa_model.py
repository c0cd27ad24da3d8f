"""Bit-exact reference model of the Fansipan-VAA data path."""

from collections import Counter
from dataclasses import dataclass

WINDOW_COLUMNS = 16

CHANNELS = 192
BEATS_PER_CELL = 96
POSITIONS = 256
ROWS = 4
COLUMNS = 64
GRID_BEATS = 128
PLANES = 3
BANKS = 2
CHANNEL_ENTRIES = 256
COSSIN_ENTRIES = 256
GAP_ENTRIES = 64
TAPS = 4
DISCARD_PLANE = 3

# Saturating results that set STATUS.SATURATED
SITES = ("rotation", "gain", "plane_sum", "prediction")

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
COEFFICIENT_MIN = -1024
COEFFICIENT_MAX = 1023


# Bit fields

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def check_unsigned(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} = {value} does not fit {bits} unsigned bits")
    return value


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{name} = {value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


# Rounding and saturation

def saturate16(value, saturations=None, stage=None):
    limited = min(max(value, SAMPLE_MIN), SAMPLE_MAX)
    if saturations is not None and limited != value:
        saturations[stage, "high" if value > limited else "low"] += 1
    return limited


def round_sat(value, shift, saturations=None, stage=None):
    return saturate16((value + (1 << (shift - 1))) >> shift, saturations, stage)


# Samples

def pack_sample(i, q):
    return check_signed(q, 16, "Q") << 16 | check_signed(i, 16, "I")


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


# Table entries

@dataclass(frozen=True)
class ChannelEntry:
    step: int
    cal_phase: int
    gain: int
    position: int
    plane: int
    reserved: int = 0

    def pack(self):
        return (check_unsigned(self.step, 16, "step")
                | check_unsigned(self.cal_phase, 16, "calibration phase") << 16
                | check_signed(self.gain, 16, "gain") << 32
                | check_unsigned(self.position, 8, "position") << 48
                | check_unsigned(self.plane, 2, "plane") << 56
                | check_unsigned(self.reserved, 6, "reserved") << 58)

    @classmethod
    def unpack(cls, word):
        return cls(step=field(word, 0, 16),
                   cal_phase=field(word, 16, 16),
                   gain=to_signed(field(word, 32, 16), 16),
                   position=field(word, 48, 8),
                   plane=field(word, 56, 2),
                   reserved=field(word, 58, 6))


@dataclass(frozen=True)
class Tap:
    coef_re: int
    coef_im: int
    distance: int


NO_TAP = Tap(0, 0, 0)


@dataclass(frozen=True)
class GapEntry:
    position: int
    taps: tuple = (NO_TAP,) * TAPS
    reserved: int = 0

    def pack(self):
        if len(self.taps) != TAPS:
            raise ValueError(f"a gap entry has {TAPS} taps, not {len(self.taps)}")
        word = 0
        for k, tap in enumerate(self.taps):
            word |= (check_signed(tap.coef_re, 11, "coefficient real part")
                     | check_signed(tap.coef_im, 11, "coefficient imaginary part") << 11
                     | check_unsigned(tap.distance, 7, "distance") << 22) << (29 * k)
        word |= check_unsigned(self.position, 8, "gap position") << 116
        word |= check_unsigned(self.reserved, 4, "reserved") << 124
        return word

    @classmethod
    def unpack(cls, word):
        taps = tuple(Tap(coef_re=to_signed(field(word, 29 * k, 11), 11),
                         coef_im=to_signed(field(word, 29 * k + 11, 11), 11),
                         distance=field(word, 29 * k + 22, 7))
                     for k in range(TAPS))
        return cls(position=field(word, 116, 8), taps=taps, reserved=field(word, 124, 4))


def pack_cossin(cos, sin):
    return check_signed(sin, 16, "sine") << 16 | check_signed(cos, 16, "cosine")


def unpack_cossin(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


# Ingress

def doppler_bin(tuser):
    return to_signed(tuser, 7)


def channel_phase(tuser, step, cal_phase):
    return (doppler_bin(tuser) * step + cal_phase) & 0xFFFF


def rotate(xr, xi, cos, sin, saturations=None):
    re = round_sat(xr * cos - xi * sin, 15, saturations, "rotation")
    im = round_sat(xr * sin + xi * cos, 15, saturations, "rotation")
    return re, im


def apply_gain(re, im, gain, saturations=None):
    return (round_sat(re * gain, 15, saturations, "gain"),
            round_sat(im * gain, 15, saturations, "gain"))


def ingress_channel(sample, entry, tuser, cossin_table, saturations=None):
    xr, xi = unpack_sample(sample)
    phase = channel_phase(tuser, entry.step, entry.cal_phase)
    cos, sin = unpack_cossin(cossin_table[phase >> 8])
    re, im = rotate(xr, xi, cos, sin, saturations)
    yr, yi = apply_gain(re, im, entry.gain, saturations)
    return pack_sample(yr, yi)


# Grid reader

def plane_sum(words, saturations=None):
    samples = [unpack_sample(word) for word in words]
    total_i = saturate16(sum(i for i, _ in samples), saturations, "plane_sum")
    total_q = saturate16(sum(q for _, q in samples), saturations, "plane_sum")
    return pack_sample(total_i, total_q)


# Predictor

def matched_gaps(gap_table, gap_count):
    """Gap entries by position, as the predictor's pointer walks the table."""
    gaps = {}
    index = 0
    count = min(gap_count, len(gap_table))
    for position in range(POSITIONS):
        if index < count and gap_table[index].position == position:
            gaps[position] = gap_table[index]
            index += 1
    return gaps


def tap_value(values, gaps, position, distance, window_columns=WINDOW_COLUMNS):
    source = position - distance
    if distance == 0 or distance > ROWS * window_columns - 1 or source < 0:
        return 0, 0
    if distance <= 3 and source in gaps:
        return 0, 0
    return unpack_sample(values[source])


def predict_position(values, gaps, position, window_columns=WINDOW_COLUMNS, saturations=None):
    total_re = 0
    total_im = 0
    for tap in gaps[position].taps:
        tr, ti = tap_value(values, gaps, position, tap.distance, window_columns)
        total_re += tap.coef_re * tr - tap.coef_im * ti
        total_im += tap.coef_re * ti + tap.coef_im * tr
    return pack_sample(round_sat(total_re, 9, saturations, "prediction"),
                       round_sat(total_im, 9, saturations, "prediction"))


def predict(sums, gap_table, gap_count, window_columns=WINDOW_COLUMNS, saturations=None, clipped=None):
    """Final values of a cell; positions whose prediction saturates are added to clipped."""
    gaps = matched_gaps(gap_table, gap_count)
    values = list(sums)

    # Ascending order, so every tap sees the final value of its source
    for position in range(POSITIONS):
        if position in gaps:
            clips = Counter()
            values[position] = predict_position(values, gaps, position, window_columns, clips)
            if saturations is not None:
                saturations.update(clips)
            if clips and clipped is not None:
                clipped.add(position)
    return values


# Saturation of a cell

class CellSaturation:
    """Sites that clipped in one cell: counted ones set STATUS.SATURATED, dropped ones carry their reason.

    first_beat is the earliest output beat of the cell's grid after which a read returns the bit as 1:
    beat 0 for a clip in the ingress, else the beat that carries the first counted position.
    """

    def __init__(self):
        self.counted = set()
        self.dropped = set()
        self.first_beat = None

    def clip(self, site, reason=None, position=None):
        if reason is None:
            self.counted.add(site)
            beat = 0 if position is None else position // 2
            self.first_beat = beat if self.first_beat is None else min(self.first_beat, beat)
        else:
            self.dropped.add((site, reason))

    def __repr__(self):
        return f"CellSaturation(counted={sorted(self.counted)}, dropped={sorted(self.dropped)})"


def clipped_sites(clips):
    return {stage for stage, _ in clips}


# Output

def grid_beats(grid):
    return [(grid[2 * beat + 1] << 32 | grid[2 * beat], beat == GRID_BEATS - 1)
            for beat in range(GRID_BEATS)]


# Whole block, one beat at a time

class VaaModel:
    def __init__(self, channel_words, cossin_words, gap_words, gap_count=0,
                 window_columns=WINDOW_COLUMNS):
        self.channel_table = [ChannelEntry.unpack(word) for word in channel_words]
        self.cossin_table = list(cossin_words)
        self.gap_table = [GapEntry.unpack(word) for word in gap_words]
        if (len(self.channel_table), len(self.cossin_table), len(self.gap_table)) != \
                (CHANNEL_ENTRIES, COSSIN_ENTRIES, GAP_ENTRIES):
            raise ValueError("tables must hold 256 channel, 256 cos/sin and 64 gap entries")
        self.window_columns = window_columns
        self.saturations = Counter()
        self.events = Counter()
        self.cell_saturations = []
        self.banks = [[[0] * POSITIONS for _ in range(PLANES)] for _ in range(BANKS)]
        self.core_reset()
        self.set_gap_count(gap_count)

    def core_reset(self):
        # Plane contents survive, as the SRAMs do
        self.gap_count = 0
        self.bank = 0
        self.beat = 0
        self.dropping = False
        self.first_cell = True
        self.saturated = False
        self.pending = CellSaturation()

    def clear_saturated(self):
        """Write 1 to clear of STATUS.SATURATED."""
        self.saturated = False

    def set_gap_count(self, count):
        self.gap_count = min(count & 0x7F, GAP_ENTRIES)

    def enable(self):
        for bank in self.banks:
            for plane in bank:
                plane[:] = [0] * POSITIONS

    def send(self, tdata, tuser, tlast):
        """Take one accepted input beat and return the grid it completes, if any."""
        if self.dropping:
            self.dropping = not tlast
            return None

        for lane in range(2):
            self._write(2 * self.beat + lane, field(tdata, 32 * lane, 32), tuser)
        self.beat += 1

        if self.beat == BEATS_PER_CELL:
            if not tlast:
                self.dropping = True
                self.events["long_cell"] += 1
            return self._end_cell(fragment=False)

        if tlast:
            for channel in range(2 * self.beat, CHANNELS):
                self._write(channel, 0, tuser)
            fragment = self.first_cell
            self.events["fragment" if fragment else "short_cell"] += 1
            return self._end_cell(fragment)
        return None

    def run(self, beats):
        grids = []
        for tdata, tuser, tlast in beats:
            grid = self.send(tdata, tuser, tlast)
            if grid is not None:
                grids.append(grid)
        return grids

    def _write(self, channel, sample, tuser):
        entry = self.channel_table[channel]
        clips = Counter()
        value = ingress_channel(sample, entry, tuser, self.cossin_table, clips)
        self.saturations.update(clips)
        for site in clipped_sites(clips):
            self.pending.clip(site, "plane 3" if entry.plane == DISCARD_PLANE else None)
        if entry.plane != DISCARD_PLANE:
            self.banks[self.bank][entry.plane][entry.position] = value

    def _end_cell(self, fragment):
        self.beat = 0
        self.first_cell = False
        cell = self.pending
        self.pending = CellSaturation()
        self.cell_saturations.append(cell)

        # A fragment's bank is filled again by the next cell, and its clips go with it
        if fragment:
            for site in cell.counted:
                cell.clip(site, "fragment")
            cell.counted.clear()
            cell.first_beat = None
            return None

        planes = self.banks[self.bank]
        self.bank ^= 1
        gaps = matched_gaps(self.gap_table, self.gap_count)
        sums = []
        for position in range(POSITIONS):
            clips = Counter()
            sums.append(plane_sum([plane[position] for plane in planes], clips))
            self.saturations.update(clips)

            # The prediction replaces the plane sum of a gap
            if clips:
                cell.clip("plane_sum", "gap" if position in gaps else None, position)

        clipped = set()
        grid = predict(sums, self.gap_table, self.gap_count, self.window_columns, self.saturations, clipped)
        for position in clipped:
            cell.clip("prediction", position=position)
        self.saturated |= bool(cell.counted)
        return grid
