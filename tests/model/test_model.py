"""Reference model checks against hand-computed values."""

import sys
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import vaa_model as vaa  # noqa: E402

CASE_NAMES = ["doppler", "gaps", "gaps64", "malformed", "reset", "saturated_reset", "saturated_sites",
              "saturation", "workload"]


def sample(i, q):
    return vaa.pack_sample(i, q)


def sums_with(values):
    sums = [0] * vaa.POSITIONS
    for position, (i, q) in values.items():
        sums[position] = sample(i, q)
    return sums


def gap(position, *taps):
    taps = tuple(vaa.Tap(re, im, distance) for distance, re, im in taps)
    return vaa.GapEntry(position=position, taps=taps + (vaa.NO_TAP,) * (vaa.TAPS - len(taps)))


def gap_table(*entries):
    return list(entries) + [vaa.GapEntry(position=0)] * (vaa.GAP_ENTRIES - len(entries))


# Packing

def test_sample_packing():
    assert sample(-1, 2) == 0x0002FFFF
    assert vaa.unpack_sample(0x80007FFF) == (32767, -32768)


def test_channel_entry_packing():
    entry = vaa.ChannelEntry(step=0x1234, cal_phase=0x5678, gain=-2, position=0xAB, plane=3, reserved=0x2A)
    assert entry.pack() == 0xABABFFFE56781234
    assert vaa.ChannelEntry.unpack(0xABABFFFE56781234) == entry


def test_gap_entry_packing():
    entry = vaa.GapEntry(position=0x80, reserved=0xF,
                         taps=(vaa.Tap(-1, 1, 4), vaa.NO_TAP, vaa.NO_TAP, vaa.Tap(1023, -1024, 127)))
    assert entry.pack() == 0xF80FF001FF8000000000000001000FFF
    assert vaa.GapEntry.unpack(0xF80FF001FF8000000000000001000FFF) == entry


def test_packing_rejects_out_of_range_fields():
    with pytest.raises(ValueError):
        gap(0, (1, 1024, 0)).pack()
    with pytest.raises(ValueError):
        vaa.ChannelEntry(0, 0, 32768, 0, 0).pack()


# Rounding

def test_round_half_up_at_bit_15():
    assert vaa.round_sat(16384, 15) == 1
    assert vaa.round_sat(16383, 15) == 0
    assert vaa.round_sat(-16384, 15) == 0
    assert vaa.round_sat(-16385, 15) == -1
    assert vaa.round_sat(49152, 15) == 2
    assert vaa.round_sat(-49152, 15) == -1


def test_round_half_up_at_bit_9():
    assert vaa.round_sat(256, 9) == 1
    assert vaa.round_sat(255, 9) == 0
    assert vaa.round_sat(-256, 9) == 0
    assert vaa.round_sat(-257, 9) == -1


def test_rotation_rounds_half_up():
    # A half-scale cosine makes 0.5 and -0.5 exactly
    assert vaa.rotate(1, 0, 16384, 0) == (1, 0)
    assert vaa.rotate(-1, 0, 16384, 0) == (0, 0)
    assert vaa.rotate(3, -3, 16384, 0) == (2, -1)


# Ingress

def quarter_turn_table():
    table = [0] * vaa.COSSIN_ENTRIES
    table[0x40] = vaa.pack_cossin(0, 32767)
    return table


def test_rotation_by_90_degrees():
    entry = vaa.ChannelEntry(step=0, cal_phase=0x4000, gain=32767, position=0, plane=0)
    result = vaa.ingress_channel(sample(1000, 2000), entry, 0, quarter_turn_table())
    assert vaa.unpack_sample(result) == (-2000, 1000)


def test_table_index_is_top_eight_phase_bits():
    table = quarter_turn_table()
    inside = vaa.ChannelEntry(step=0, cal_phase=0x40FF, gain=32767, position=0, plane=0)
    below = vaa.ChannelEntry(step=0, cal_phase=0x3FFF, gain=32767, position=0, plane=0)
    assert vaa.unpack_sample(vaa.ingress_channel(sample(1000, 2000), inside, 0, table)) == (-2000, 1000)
    assert vaa.unpack_sample(vaa.ingress_channel(sample(1000, 2000), below, 0, table)) == (0, 0)


def test_signed_doppler_bin():
    assert [vaa.doppler_bin(u) for u in (0, 1, 63, 64, 127)] == [0, 1, 63, -64, -1]


def test_bin_127_has_the_phase_of_bin_minus_1():
    # Slot 1 step is -43, so bin -1 adds 43 and bin 1 subtracts it
    assert vaa.channel_phase(127, 65493, 0x10D6) == 0x1101
    assert vaa.channel_phase(1, 65493, 0x10D6) == 0x10AB
    assert vaa.channel_phase(64, 65493, 0) == 2752

    table = [vaa.pack_cossin(k * 100, -k * 100) for k in range(vaa.COSSIN_ENTRIES)]
    moving = vaa.ChannelEntry(step=65493, cal_phase=0x10D6, gain=32767, position=0, plane=0)
    folded = vaa.ChannelEntry(step=0, cal_phase=0x1101, gain=32767, position=0, plane=0)
    x = sample(12000, -7000)
    assert vaa.ingress_channel(x, moving, 127, table) == vaa.ingress_channel(x, folded, 0, table)
    assert vaa.ingress_channel(x, moving, 127, table) != vaa.ingress_channel(x, moving, 1, table)


# Saturation edges

def test_round_sat_edges():
    saturations = Counter()
    assert vaa.round_sat((32767 << 15) + 16383, 15, saturations, "s") == 32767
    assert vaa.round_sat(-(32768 << 15) - 16384, 15, saturations, "s") == -32768
    assert not saturations
    assert vaa.round_sat((32767 << 15) + 16384, 15, saturations, "s") == 32767
    assert saturations == Counter({("s", "high"): 1})
    assert vaa.round_sat(-(32768 << 15) - 16385, 15, saturations, "s") == -32768
    assert saturations == Counter({("s", "high"): 1, ("s", "low"): 1})


def test_rotation_saturates_both_ways():
    saturations = Counter()
    assert vaa.rotate(32767, 32767, 23170, 23170, saturations) == (0, 32767)
    assert vaa.rotate(-32768, -32768, 23170, 23170, saturations) == (0, -32768)
    assert saturations == Counter({("rotation", "high"): 1, ("rotation", "low"): 1})


def test_gain_saturates_only_at_minus_one_squared():
    saturations = Counter()
    assert vaa.apply_gain(32767, -32768, 32767, saturations) == (32766, -32767)
    assert not saturations
    assert vaa.apply_gain(-32768, -32768, -32768, saturations) == (32767, 32767)
    assert saturations == Counter({("gain", "high"): 2})


def test_plane_sum_saturation_edges():
    saturations = Counter()
    exact = vaa.plane_sum([sample(30000, -30000), sample(2767, -2768), 0], saturations)
    assert vaa.unpack_sample(exact) == (32767, -32768)
    assert not saturations
    over = vaa.plane_sum([sample(30000, -30000), sample(2768, -2769), 0], saturations)
    assert vaa.unpack_sample(over) == (32767, -32768)
    assert saturations == Counter({("plane_sum", "high"): 1, ("plane_sum", "low"): 1})
    assert vaa.unpack_sample(vaa.plane_sum([sample(-100, 5), sample(40, 6), sample(-7, 7)])) == (-67, 18)


def test_prediction_saturation_edges():
    sums = sums_with({16: (32767, 16384), 12: (255, -256)})
    saturations = Counter()

    # Real part just below 32767.5, imaginary part exactly 16383.5
    exact = vaa.predict(sums, gap_table(gap(20, (4, 512, 0), (8, 1, 0))), 1, saturations=saturations)
    assert vaa.unpack_sample(exact[20]) == (32767, 16384)
    assert not saturations

    sums[12] = sample(256, 0)
    over = vaa.predict(sums, gap_table(gap(20, (4, 512, 0), (8, 1, 0))), 1, saturations=saturations)
    assert vaa.unpack_sample(over[20])[0] == 32767
    assert saturations == Counter({("prediction", "high"): 1})

    # A sum of exactly -32768.5 rounds up to -32768, one LSB below it saturates
    sums = sums_with({16: (16384, 0), 12: (-256, 0)})
    low = vaa.predict(sums, gap_table(gap(20, (4, -1024, 0), (8, 1, 0))), 1, saturations=saturations)
    assert vaa.unpack_sample(low[20])[0] == -32768
    assert saturations[("prediction", "low")] == 0
    sums[12] = sample(-257, 0)
    vaa.predict(sums, gap_table(gap(20, (4, -1024, 0), (8, 1, 0))), 1, saturations=saturations)
    assert saturations[("prediction", "low")] == 1


# Predictor

def test_short_taps_on_gaps_read_zero_and_distance_4_reads_the_prediction():
    sums = sums_with({8: (300, 0), 9: (1000, -500), 10: (77, 77), 12: (55, 55)})
    table = gap_table(
        gap(10, (1, 512, 0)),
        gap(11, (1, 512, 0), (3, 512, 0)),
        gap(12, (2, 512, 0), (4, 512, 0)),
        gap(14, (4, 0, 512)))
    values = vaa.predict(sums, table, 4)
    assert vaa.unpack_sample(values[10]) == (1000, -500)
    assert vaa.unpack_sample(values[11]) == (300, 0)
    assert vaa.unpack_sample(values[12]) == (300, 0)
    assert vaa.unpack_sample(values[14]) == (500, 1000)


def test_taps_before_position_0_read_zero():
    sums = sums_with({0: (100, 7), 1: (9, 9), 255: (4000, 4000), 211: (300, -300)})
    values = vaa.predict(sums, gap_table(gap(2, (3, 512, 0), (2, 512, 0), (47, 512, 0))), 1)
    assert vaa.unpack_sample(values[2]) == (100, 7)
    values = vaa.predict(sums, gap_table(gap(0, (1, 512, 0))), 1)
    assert values[0] == 0


def test_distance_0_and_out_of_range_distances_read_zero():
    sums = sums_with({200: (999, 999), 137: (10, 0), 136: (20, 0), 73: (40, 0)})
    table = gap_table(gap(200, (0, 512, 0), (63, 512, 0), (64, 512, 0), (127, 512, 0)))
    assert vaa.unpack_sample(vaa.predict(sums, table, 1)[200]) == (10, 0)
    assert vaa.unpack_sample(vaa.predict(sums, table, 1, window_columns=24)[200]) == (30, 0)
    assert vaa.unpack_sample(vaa.predict(sums, table, 1, window_columns=12)[200]) == (0, 0)


def test_out_of_order_entry_stops_the_pointer():
    sums = sums_with({4: (200, 0), 19: (-400, 64), 12: (7, 7), 30: (9, 9), 11: (1, 1), 29: (2, 2)})
    taps = ((1, 256, 0),)
    table = gap_table(gap(5, *taps), gap(20, *taps), gap(12, *taps), gap(30, *taps))
    assert sorted(vaa.matched_gaps(table, 4)) == [5, 20]
    values = vaa.predict(sums, table, 4)
    assert vaa.unpack_sample(values[5]) == (100, 0)
    assert vaa.unpack_sample(values[20]) == (-200, 32)
    assert vaa.unpack_sample(values[12]) == (7, 7)
    assert vaa.unpack_sample(values[30]) == (9, 9)


def test_repeated_position_and_gap_count():
    table = gap_table(gap(5), gap(5), gap(9))
    assert sorted(vaa.matched_gaps(table, 3)) == [5]
    table = gap_table(gap(5), gap(9), gap(13))
    assert sorted(vaa.matched_gaps(table, 2)) == [5, 9]


# Whole block

def identity_tables(planes=None, positions=None, step=0):
    """Gain and cosine just below one, which leave samples under 16384 unchanged."""
    entries = []
    for channel in range(vaa.CHANNEL_ENTRIES):
        position = channel % vaa.POSITIONS if positions is None else positions.get(channel, channel)
        plane = 0 if planes is None else planes.get(channel, 0)
        entries.append(vaa.ChannelEntry(step=step, cal_phase=0, gain=32767, position=position,
                                        plane=plane).pack())
    cossin = [0] * vaa.COSSIN_ENTRIES
    cossin[0x00] = vaa.pack_cossin(32767, 0)
    cossin[0x40] = vaa.pack_cossin(0, 32767)
    return entries, cossin, [0] * vaa.GAP_ENTRIES


def cell_beats(values, count=vaa.BEATS_PER_CELL, tuser=0, last=True):
    beats = []
    for beat in range(count):
        tdata = sample(*values(2 * beat + 1)) << 32 | sample(*values(2 * beat))
        beats.append((tdata, tuser, last and beat == count - 1))
    return beats


def first(c):
    return c + 1, -(c + 1)


def second(c):
    return 2 * c + 3, 5


def third(c):
    return -(c + 2), c


def test_identity_tables_pass_samples():
    model = vaa.VaaModel(*identity_tables())
    model.enable()
    (grid,) = model.run(cell_beats(first))
    assert [vaa.unpack_sample(grid[p]) for p in (0, 1, 191)] == [(1, -1), (2, -2), (192, -192)]
    assert grid[192:] == [0] * 64


def test_plane_code_3_is_written_nowhere():
    tables = identity_tables(planes={5: vaa.DISCARD_PLANE, 6: 1}, positions={6: 5, 7: 5})
    model = vaa.VaaModel(*tables)
    model.enable()
    (grid,) = model.run(cell_beats(first))

    # Channel 7 joins position 5 on plane 0 and channel 6 on plane 1, channel 5 is dropped
    assert vaa.unpack_sample(grid[5]) == (7 + 8, -(7 + 8))
    assert grid[6] == 0
    assert grid[7] == 0


def test_each_beat_uses_its_own_tuser():
    model = vaa.VaaModel(*identity_tables(step=0x4000))
    model.enable()
    beats = cell_beats(first)
    beats[1] = (beats[1][0], 1, False)
    (grid,) = model.run(beats)
    assert [vaa.unpack_sample(grid[p]) for p in range(4)] == [(1, -1), (2, -2), (3, 3), (4, 4)]


def test_short_cell_is_filled_with_zero():
    model = vaa.VaaModel(*identity_tables())
    model.enable()
    grids = model.run(cell_beats(first) + cell_beats(second) + cell_beats(third, count=40))
    assert len(grids) == 3
    assert vaa.unpack_sample(grids[2][79]) == (-81, 79)
    assert grids[2][80:192] == [0] * 112
    assert model.events == Counter(short_cell=1)


def test_long_cell_drops_its_extra_beats():
    model = vaa.VaaModel(*identity_tables())
    model.enable()
    long_cell = cell_beats(first, last=False) + cell_beats(third, count=4, tuser=5)
    grids = model.run(long_cell + cell_beats(second))
    assert len(grids) == 2
    assert vaa.unpack_sample(grids[0][191]) == (192, -192)
    assert vaa.unpack_sample(grids[1][0]) == (3, 5)
    assert vaa.unpack_sample(grids[1][191]) == (385, 5)
    assert model.events == Counter(long_cell=1)


def test_fragment_after_core_reset_is_discarded():
    model = vaa.VaaModel(*identity_tables())
    model.enable()
    assert model.run(cell_beats(first, count=40, last=False)) == []
    model.core_reset()
    model.enable()
    assert model.run(cell_beats(second, count=56)) == []
    grids = model.run(cell_beats(third) + cell_beats(first, count=10))
    assert len(grids) == 2
    assert vaa.unpack_sample(grids[0][0]) == (-2, 0)
    assert vaa.unpack_sample(grids[1][19]) == (20, -20)
    assert grids[1][20] == 0
    assert model.events == Counter(fragment=1, short_cell=1)


def test_core_reset_clears_gap_count():
    tables = identity_tables()
    tables[2][0] = gap(3, (3, 512, 0)).pack()
    model = vaa.VaaModel(*tables, gap_count=1)
    model.enable()
    (grid,) = model.run(cell_beats(first))
    assert vaa.unpack_sample(grid[3]) == (1, -1)
    model.core_reset()
    model.enable()
    (grid,) = model.run(cell_beats(first))
    assert vaa.unpack_sample(grid[3]) == (4, -4)


# STATUS.SATURATED

EIGHTH_TURN = 0x2000


def saturation_tables(special=(), gaps=()):
    """Identity tables with an eighth-turn entry (cos = sin = 23170) and special channels as (channel, entry)."""
    entries, cossin, gap_words = identity_tables()
    cossin[EIGHTH_TURN >> 8] = vaa.pack_cossin(23170, 23170)
    for channel, entry in special:
        entries[channel] = entry.pack()
    for index, entry in enumerate(gaps):
        gap_words[index] = entry.pack()
    return entries, cossin, gap_words


def shared_entries(position=200):
    """Channels 20, 21 and 22 on the three planes of a position that no other channel reaches."""
    return [(channel, vaa.ChannelEntry(0, 0, 32767, position, plane)) for plane, channel in enumerate((20, 21, 22))]


def rotation_entry(position=5, plane=0):
    return vaa.ChannelEntry(step=0, cal_phase=EIGHTH_TURN, gain=8192, position=position, plane=plane)


def gain_entry(position=5, plane=0):
    return vaa.ChannelEntry(step=0, cal_phase=EIGHTH_TURN, gain=-32768, position=position, plane=plane)


def with_samples(values, samples):
    return lambda channel: samples.get(channel, values(channel))


def run_cells(model, *cells):
    grids = []
    for beats in cells:
        grids += model.run(beats)
    return grids


def test_eighth_turn_and_gain_of_minus_one_clip_alone():
    # (32767, 32767) turned by an eighth of a turn gives im = 46339
    clips = Counter()
    assert vaa.rotate(32767, 32767, 23170, 23170, clips) == (0, 32767)
    assert clips == Counter({("rotation", "high"): 1})

    # (-23171, 23171) gives re = -32768 exactly, which only a gain of -1.0 pushes over
    clips = Counter()
    assert vaa.rotate(-23171, 23171, 23170, 23170, clips) == (-32768, 0)
    assert not clips
    assert vaa.apply_gain(-32768, 0, -32768, clips) == (32767, 0)
    assert clips == Counter({("gain", "high"): 1})


def test_quiet_cell_leaves_saturated_clear():
    model = vaa.VaaModel(*saturation_tables([(5, rotation_entry()), (6, gain_entry(position=6))]))
    model.enable()
    run_cells(model, cell_beats(first))
    assert not model.saturated
    assert model.cell_saturations[-1].counted == set()
    assert model.cell_saturations[-1].dropped == set()


def test_each_site_alone_sets_saturated():
    tap_gap = gap(12, (4, 1023, 0))
    tables = saturation_tables([(5, rotation_entry()), (6, gain_entry(position=6))] + shared_entries(), [tap_gap])
    cells = {
        "rotation": {5: (32767, 32767)},
        "gain": {6: (-23171, 23171)},
        "plane_sum": {20: (20000, 0), 21: (20000, 0), 22: (20000, 0)},
        "prediction": {8: (32767, -32768)},
    }
    for site, samples in cells.items():
        model = vaa.VaaModel(*tables, gap_count=1)
        model.enable()
        (grid,) = model.run(cell_beats(with_samples(first, samples)))
        assert model.saturated, site
        assert model.cell_saturations[-1].counted == {site}, site
        assert model.cell_saturations[-1].dropped == set(), site
        assert model.cell_saturations[-1].first_beat == {"plane_sum": 100, "prediction": 6}.get(site, 0), site
        if site == "plane_sum":
            assert vaa.unpack_sample(grid[200]) == (32767, 0)
        if site == "prediction":
            assert vaa.unpack_sample(grid[12]) == (32767, -32768)


def test_plane_code_3_clips_do_not_count():
    model = vaa.VaaModel(*saturation_tables([(5, rotation_entry(plane=vaa.DISCARD_PLANE)),
                                             (6, gain_entry(position=6, plane=vaa.DISCARD_PLANE))]))
    model.enable()
    (grid,) = model.run(cell_beats(with_samples(first, {5: (32767, 32767), 6: (-23171, 23171)})))
    assert not model.saturated
    assert model.cell_saturations[-1].dropped == {("rotation", "plane 3"), ("gain", "plane 3")}
    assert grid[5] == 0 and grid[6] == 0


def test_fragment_clip_is_dropped_and_a_full_first_cell_counts():
    tables = saturation_tables([(0, rotation_entry(position=0))])
    clip = with_samples(first, {0: (32767, 32767)})

    # Clip on beat 0 of a first cell that ends on beat 40
    model = vaa.VaaModel(*tables)
    model.enable()
    assert run_cells(model, cell_beats(clip, count=40)) == []
    assert not model.saturated
    assert model.cell_saturations[-1].dropped == {("rotation", "fragment")}
    assert model.events == Counter(fragment=1)

    # The same clip in a first cell of 96 beats
    model.core_reset()
    model.enable()
    assert len(run_cells(model, cell_beats(clip))) == 1
    assert model.saturated
    assert model.cell_saturations[-1].counted == {"rotation"}


def test_clip_of_a_cut_cell_is_lost_with_the_reset():
    model = vaa.VaaModel(*saturation_tables([(0, rotation_entry(position=0))]))
    model.enable()
    run_cells(model, cell_beats(with_samples(first, {0: (32767, 32767)}), count=20, last=False))
    assert not model.saturated
    assert model.pending.counted == {"rotation"}
    model.core_reset()
    model.enable()
    run_cells(model, cell_beats(first))
    assert not model.saturated


def test_short_cell_clip_counts_and_zero_fill_clips_nowhere():
    model = vaa.VaaModel(*saturation_tables([(0, rotation_entry(position=0))]))
    model.enable()
    run_cells(model, cell_beats(first), cell_beats(with_samples(first, {0: (32767, 32767)}), count=40))
    assert model.saturated
    assert model.cell_saturations[-1].counted == {"rotation"}
    assert model.events == Counter(short_cell=1)


def test_plane_sum_at_a_gap_is_replaced_and_does_not_count():
    # Half of position 188, which holds (189, -189)
    tables = saturation_tables(shared_entries(), [gap(200, (12, 256, 0))])
    samples = {20: (20000, -20000), 21: (20000, -20000), 22: (20000, -20000)}
    model = vaa.VaaModel(*tables, gap_count=1)
    model.enable()
    (grid,) = model.run(cell_beats(with_samples(first, samples)))
    assert not model.saturated
    assert model.cell_saturations[-1].dropped == {("plane_sum", "gap")}
    assert vaa.unpack_sample(grid[200]) == (95, -94)

    # Without the gap entry the same sum reaches the grid
    model = vaa.VaaModel(*tables, gap_count=0)
    model.enable()
    (grid,) = model.run(cell_beats(with_samples(first, samples)))
    assert model.saturated
    assert vaa.unpack_sample(grid[200]) == (32767, -32768)


def test_every_prediction_counts():
    # A clipped plane sum at gap 200 is dropped, the clipped prediction of gap 204 counts
    tables = saturation_tables(shared_entries(), [gap(200, (12, 256, 0)), gap(204, (16, 1023, 0))])
    samples = {20: (20000, 0), 21: (20000, 0), 22: (20000, 0), 188: (32767, 0)}
    model = vaa.VaaModel(*tables, gap_count=2)
    model.enable()
    (grid,) = model.run(cell_beats(with_samples(first, samples)))
    assert model.saturated
    assert model.cell_saturations[-1].counted == {"prediction"}
    assert model.cell_saturations[-1].dropped == {("plane_sum", "gap")}
    assert model.cell_saturations[-1].first_beat == 102
    assert vaa.unpack_sample(grid[204]) == (32767, 0)


def test_clipped_channel_at_a_gap_counts():
    # The ingress does not know the gaps, so the rotation clip counts although the prediction replaces the sum
    model = vaa.VaaModel(*saturation_tables([(5, rotation_entry())], [gap(5, (4, 256, 0))]), gap_count=1)
    model.enable()
    model.run(cell_beats(with_samples(first, {5: (32767, 32767)})))
    assert model.saturated
    assert model.cell_saturations[-1].counted == {"rotation"}


def test_saturated_is_sticky_until_cleared_or_core_reset():
    model = vaa.VaaModel(*saturation_tables([(0, rotation_entry(position=0))]))
    model.enable()
    clip = with_samples(first, {0: (32767, 32767)})
    run_cells(model, cell_beats(first), cell_beats(clip), cell_beats(first))
    assert model.saturated
    model.clear_saturated()
    assert not model.saturated
    run_cells(model, cell_beats(clip))
    assert model.saturated
    model.core_reset()
    assert not model.saturated


def test_saturated_of_the_released_cases():
    # Only the saturation case sets the bit, which the testbench expects at its end
    for name in CASE_NAMES:
        if name.startswith("saturated_"):
            continue
        folder = ROOT / "tests" / "cases" / name
        meta = read_hex(folder / "meta.hex")
        model = vaa.VaaModel(read_hex(folder / "chan.hex"), read_hex(folder / "cossin.hex"),
                             read_hex(folder / "gap.hex"), meta[3])
        model.enable()
        saturated = False
        for start, count, kind in cell_fields(read_hex(folder / "cells.hex")):
            replay_beats(model, read_hex(folder / "in.hex")[start:start + count])
            saturated |= model.saturated
            if kind == 3:
                model.core_reset()
                model.set_gap_count(meta[3])
                model.enable()
        assert saturated == (name == "saturation"), name


def test_output_beats():
    grid = [sample(p, -p) for p in range(vaa.POSITIONS)]
    beats = vaa.grid_beats(grid)
    assert len(beats) == 128
    assert beats[0] == (0xFFFF0001_00000000, False)
    assert beats[127] == (sample(255, -255) << 32 | sample(254, -254), True)


# Committed cases, read back as the testbench reads them

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/generate_cases.py")
    return [int(line, 16) for line in lines[1:]]


def test_every_case_is_present():
    assert sorted(p.name for p in (ROOT / "tests" / "cases").iterdir()) == CASE_NAMES


def cell_fields(cells):
    return [(cell & 0xFFFF, (cell >> 16) & 0xFFFF, cell >> 32) for cell in cells]


def replay_beats(model, words):
    grids = []
    for word in words:
        grid = model.send(word & (1 << 64) - 1, (word >> 64) & 0x7F, bool(word >> 72 & 1))
        if grid is not None:
            grids.append(grid)
    return grids


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_replays(name):
    folder = ROOT / "tests" / "cases" / name
    meta = read_hex(folder / "meta.hex")
    beats = read_hex(folder / "in.hex")
    cells = read_hex(folder / "cells.hex")
    expected = read_hex(folder / "out.hex")
    assert meta[0] == len(beats) and meta[1] == len(expected) and meta[2] == len(cells)
    assert meta[4:] == [0, 0, 0, 0]

    # Cases of STATUS.SATURATED give the bit after each cell, which the testbench then clears, and the
    # output beat after which a read returns it as 1
    saturated = None
    if (folder / "saturated.hex").exists():
        saturated = read_hex(folder / "saturated.hex")
        assert len(saturated) == len(cells)

    model = vaa.VaaModel(read_hex(folder / "chan.hex"), read_hex(folder / "cossin.hex"),
                         read_hex(folder / "gap.hex"), meta[3])
    model.enable()
    grids = []
    for index, (start, count, kind) in enumerate(cell_fields(cells)):
        grids += replay_beats(model, beats[start:start + count])
        if saturated is not None:
            assert model.saturated == bool(saturated[index] & 1), f"cell {index}"
            assert bool(saturated[index] & 0xF0) == model.saturated, f"cell {index}"
            if kind != 3:
                assert saturated[index] >> 12 == (model.cell_saturations[-1].first_beat or 0), f"cell {index}"
            model.clear_saturated()
        if kind == 3:
            model.core_reset()
            model.set_gap_count(meta[3])
            model.enable()
    produced = [int(last) << 64 | tdata for grid in grids for tdata, last in vaa.grid_beats(grid)]
    assert produced == expected
