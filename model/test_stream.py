import random

import pytest

import rs544
import stream
from stream import (
    GROUP_DATA_SYMBOLS,
    GROUP_SYMBOLS,
    EpochPlan,
    Receiver,
    am_beat,
    check_bits,
    decode_field,
    deinterleave,
    encode_group,
    epoch_data_beats,
    field_word,
    group_flits,
    interleave,
    is_am_candidate,
    schedule,
    stripe_epoch,
    symbol_lane,
    transmit,
)


class Link:
    """Sent traffic with its ground truth, for comparison with the receiver."""

    def __init__(self, seed, multiplier=1):
        self.rng = random.Random(seed)
        self.multiplier = multiplier
        self.plans = []
        self.sent = []

    def epoch(self, mask, errors=None, am_damage=None):
        """errors maps group index in the epoch to {group position: xor}."""
        groups = []
        for index in range(3 * self.multiplier):
            data = [self.rng.randrange(1024) for _ in range(GROUP_DATA_SYMBOLS)]
            symbols = encode_group(data)
            applied = (errors or {}).get(index, {})
            for position, value in applied.items():
                symbols[position] ^= value
            groups.append(symbols)
            self.sent.append((len(self.plans), index, mask, data, applied))
        self.plans.append(EpochPlan(mask, groups, am_damage or {}))
        return self

    def lanes(self, placement=(0, 1, 2, 3), lead_in=(0, 0, 0, 0)):
        self.placement = placement
        return transmit(self.plans, self.multiplier, placement, lead_in, trailing=0)

    def random_errors(self, per_codeword):
        errors = {}
        for stream_index in range(4):
            for index in self.rng.sample(range(544), per_codeword):
                errors[stream.group_symbol(stream_index, index)] = self.rng.randrange(1, 1024)
        return errors


def receive(cycles, **options):
    return Receiver(**options).run(cycles)


def compare_flits(expected, actual):
    """Index of the first flit that differs, or None."""
    for index, (want, got) in enumerate(zip(expected, actual)):
        if not want.checked:
            if (want.last, want.corrected, want.uncorrectable) != (got.last, got.corrected, got.uncorrectable):
                return index
            continue
        if want != got:
            return index
    if len(expected) != len(actual):
        return min(len(expected), len(actual))
    return None


# Alignment marker

def test_check_bits_follow_the_equations():
    # payload 0x2B = lane 2, mask 0xB
    p = [1, 1, 0, 1, 0, 1]
    expected = (p[0] ^ p[1] ^ p[3] ^ p[4]) | (p[0] ^ p[2] ^ p[3] ^ p[5]) << 1
    expected |= (p[1] ^ p[2] ^ p[3]) << 2 | (1 ^ p[4] ^ p[5]) << 3
    assert check_bits(0x2B) == expected
    assert field_word(2, 0xB) == expected << 6 | 0x2B
    assert field_word(0, 0) >> 6 == 0x8


def test_every_field_round_trips():
    for lane in range(4):
        for mask in range(16):
            beat = am_beat(lane, mask)
            assert is_am_candidate(beat)
            assert decode_field(beat) == (lane, mask)


def test_one_damaged_symbol_changes_nothing():
    beat = am_beat(3, 0xD)
    for symbol in range(8):
        for value in range(1, 1024, 7):
            damaged = list(beat)
            damaged[symbol] ^= value
            assert is_am_candidate(damaged)
            assert decode_field(damaged) == (3, 0xD)


def test_field_needs_two_agreeing_copies():
    beat = am_beat(1, 0x7)
    other = field_word(2, 0x3)
    assert decode_field(beat[:4] + [other, other] + beat[6:]) is None
    assert decode_field(beat[:4] + [other, other, other, beat[7]]) == (2, 0x3)
    assert decode_field(beat[:4] + [0x3FF, 0x3FE, 0x3FD, beat[7]]) is None
    assert not is_am_candidate([0x2D9, 0x0B6, 0, 0] + beat[4:])


# Groups, striping and flits

def test_group_interleave_and_codewords():
    rng = random.Random(1)
    data = [rng.randrange(1024) for _ in range(GROUP_DATA_SYMBOLS)]
    group = encode_group(data)
    assert group[:GROUP_DATA_SYMBOLS] == data
    codewords = deinterleave(group)
    for s, codeword in enumerate(codewords):
        assert codeword[:514] == data[s::4]
        assert rs544.syndromes(codeword) == [0] * 30
    assert interleave(codewords) == group


def test_epoch_lengths():
    assert [epoch_data_beats(m, 1) for m in (0xF, 0x7, 0x3)] == [204, 272, 408]
    assert epoch_data_beats(0x5, 3) == 1224


@pytest.mark.parametrize("mask", [0xF, 0xE, 0x5, 0x9])
def test_striping_rule(mask):
    rng = random.Random(mask)
    groups = [encode_group([rng.randrange(1024) for _ in range(GROUP_DATA_SYMBOLS)]) for _ in range(3)]
    beats = stripe_epoch(groups, mask)
    ranked = [lane for lane in range(4) if mask >> lane & 1]
    symbols = [s for g in groups for s in g]
    for chunk in (0, 1, 5, 271, 272, 815):
        lane = ranked[chunk % len(ranked)]
        assert beats[lane][chunk // len(ranked)] == symbols[8 * chunk : 8 * chunk + 8]
    assert all(len(b) == epoch_data_beats(mask, 1) for b in beats.values())


@pytest.mark.parametrize("width", [2, 3, 4])
def test_correction_rank_matches_striping(width):
    for group in range(3):
        for stream_index in range(4):
            for index in range(0, 544, 5):
                position = stream.group_symbol(stream_index, index)
                chunk = (group * GROUP_SYMBOLS + position) // 8
                rank = stream.correction_rank(width, group, index // 8, index % 8)
                assert rank == chunk % width


def test_group_flit_layout():
    data = list(range(GROUP_DATA_SYMBOLS))
    flits = group_flits(data, corrected=True)
    assert len(flits) == 65
    assert flits[1].data == tuple(range(32, 64))
    assert not any(f.last or f.corrected for f in flits[:64])
    assert flits[64].data == tuple(range(2048, 2056)) + (0,) * 24
    assert flits[64].last and flits[64].corrected and not flits[64].uncorrectable


def test_lane_packing():
    beats = [[p * 8 + i for i in range(8)] for p in range(4)]
    value = stream.pack_lanes(beats)
    assert (value >> (80 * 2 + 10 * 3)) & 0x3FF == 19


# Whole port

def delivered(link, receiver, first_epoch):
    """Sent groups from first_epoch on, as the receiver should deliver them."""
    return [entry for entry in link.sent if entry[0] >= first_epoch][: len(receiver.groups)]


def test_full_width_clean_traffic():
    link = Link(2)
    for _ in range(5):
        link.epoch(0xF)
    result = receive(schedule(link.lanes()))

    # Lock comes with the third AM, so the first two epochs are lost
    assert len(result.groups) == 9
    sent = delivered(link, result, 2)
    assert [g.data for g in result.groups] == [entry[3] for entry in sent]
    assert len(result.flits) == 9 * 65
    assert not any(f.corrected or f.uncorrectable for f in result.flits)
    assert result.counters["groups"] == 9
    assert result.lane_corrections == [0, 0, 0, 0]


def test_skew_gaps_lane_order_and_errors():
    link = Link(3)
    link.epoch(0xF).epoch(0xF)
    for _ in range(3):
        link.epoch(0xF, errors={g: link.random_errors(g * 7) for g in range(3)})
    placement = (2, 0, 3, 1)
    lanes = link.lanes(placement, lead_in=(0, 17, 64, 5))
    result = receive(schedule(lanes, gap_phases=(0, 8, 3, 12)))

    sent = delivered(link, result, 2)
    assert len(result.groups) == 9
    truth_charges = [0] * 4
    for group, (_, index, mask, data, applied) in zip(result.groups, sent):
        assert group.data == data
        assert group.corrected == bool(applied)
        assert not group.uncorrectable
        for position in applied:
            truth_charges[symbol_lane(position, mask, placement, index)] += 1
    assert result.lane_corrections == truth_charges
    assert result.counters["corrected"] == sum(4 for e in sent if e[4])


def test_degraded_widths_and_map_changes():
    link = Link(4)
    for mask in (0xF, 0xF, 0xF, 0xB, 0x5, 0x6, 0xF):
        link.epoch(mask, errors={1: link.random_errors(3)})
    lanes = link.lanes((1, 3, 0, 2), lead_in=(3, 0, 9, 1))
    result = receive(schedule(lanes, gap_phases=(0, 5, 9, 13)))

    sent = delivered(link, result, 2)
    assert len(result.groups) == 15
    assert [g.mask for g in result.groups[::3]] == [0xF, 0xB, 0x5, 0x6, 0xF]
    charges = [0] * 4
    for group, (_, index, mask, data, applied) in zip(result.groups, sent):
        assert group.data == data
        for position in applied:
            charges[symbol_lane(position, mask, link.placement, index)] += 1
    assert result.lane_corrections == charges
    # physical lanes of logical lanes 0 and 2 in the 0x5 epoch
    assert result.groups[6].active_lanes == [1, 0]


def test_uncorrectable_codeword_flags_its_group_only():
    link = Link(5)
    link.epoch(0xF).epoch(0xF)
    bad = {stream.group_symbol(2, i): 1 + i for i in range(0, 340, 20)}
    link.epoch(0xF, errors={1: bad, 2: {stream.group_symbol(0, 7): 5}})
    result = receive(schedule(link.lanes()))

    assert [(g.corrected, g.uncorrectable) for g in result.groups] == [(False, False), (False, True), (True, False)]
    raw = encode_group(link.sent[7][3])
    for position, value in bad.items():
        raw[position] ^= value
    held = receive(schedule(link.lanes()), early_corrections=False)
    assert held.groups[1].data == raw[:GROUP_DATA_SYMBOLS]
    assert result.groups[1].lane_corrections == [0, 0, 0, 0]
    assert not any(f.checked for f in result.flits[65 : 2 * 65])
    assert all(f.checked for f in result.flits[: 65] + result.flits[2 * 65 :])
    assert sum(result.groups[2].lane_corrections) == 1
    assert result.counters["uncorrectable"] == 1
    last = result.flits[2 * 65 - 1]
    assert last.last and last.uncorrectable and not last.corrected


def test_damaged_markers_are_tolerated():
    link = Link(6)
    for epoch in range(5):
        damage = {lane: [((epoch + lane) % 8, 0x2AA)] for lane in range(4)}
        link.epoch(0xF, am_damage=damage)
    result = receive(schedule(link.lanes()))
    assert len(result.groups) == 9
    assert result.counters["map_errors"] == 0


def test_undecodable_field_on_one_lane_is_counted():
    link = Link(7)
    for epoch in range(5):
        damage = {1: [(4, 1), (5, 2), (6, 4)]} if epoch == 3 else {}
        link.epoch(0xF, am_damage=damage)
    result = receive(schedule(link.lanes()))
    assert len(result.groups) == 9
    assert result.counters["map_errors"] == 1


def test_tied_map_keeps_previous_mask():
    # Lanes 0 and 1 announce 0x7 in epoch 3 and lanes 2 and 3 0xF. The tie
    # keeps 0xF, whose spacing is right, so every lane keeps its lock, and
    # only the epoch with the kept mask is not read.
    link = Link(8)
    for epoch in range(5):
        damage = {}
        if epoch == 3:
            for lane in (0, 1):
                change = field_word(lane, 0xF) ^ field_word(lane, 0x7)
                damage[lane] = [(4, change), (5, change), (6, change)]
        link.epoch(0xF, am_damage=damage)
    result = receive(schedule(link.lanes()))
    assert len(result.groups) == 6
    assert [g.data for g in result.groups] == [e[3] for e in link.sent if e[0] in (2, 4)]
    assert result.counters["map_errors"] == 1
    assert result.counters["align_errors"] == 0
    assert result.counters["lock_losses"] == 0


def test_signal_loss_aborts_the_open_group():
    link = Link(9)
    for _ in range(8):
        link.epoch(0xF)
    result = receive(schedule(link.lanes(), outages=[(2, 800, 20)]))

    aborted = [g for g in result.groups if g.aborted]
    assert len(aborted) == 1
    assert aborted[0].uncorrectable and not aborted[0].corrected
    assert [(g.epoch, g.index) for g in result.groups if not g.aborted][:5] == [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1)]
    # epochs 2 and 3 are lost while lane 2 locks again
    assert {g.epoch for g in result.groups} == {0, 1, 4, 5}
    assert result.counters["lock_losses"] == 1
    assert result.counters["align_errors"] == 3
    assert result.counters["uncorrectable"] == 4
    flags = [(f.last, f.uncorrectable, f.checked) for f in result.flits[5 * 65 : 6 * 65]]
    assert flags[-1] == (True, True, False)


def test_markers_missing_four_times_lose_lock():
    link = Link(10)
    for epoch in range(13):
        damage = {1: [(0, 1), (1, 1)]} if 4 <= epoch < 8 else {}
        link.epoch(0xF, am_damage=damage)
    result = receive(schedule(link.lanes()))
    assert result.counters["lock_losses"] == 1
    assert sorted({g.epoch for g in result.groups}) == [0, 1, 2, 3, 4, 8, 9, 10]
    assert not any(g.aborted for g in result.groups)


def skew_at_epoch_starts(cycles, lead_in, epochs, length=204):
    """Skew of each epoch sent, from the lane input alone.

    This is the highest beat of the epoch that some lane has written by the
    cycle in which the last lane writes its beat 0.
    """
    writes = [[c for c, (valid, _) in enumerate(cycles) if valid >> p & 1] for p in range(4)]
    result = []
    for epoch in range(epochs):
        first = [lead_in[p] + epoch * (length + 1) + 1 for p in range(4)]
        latest = max(writes[p][first[p]] for p in range(4))
        result.append(max(sum(1 for k in range(length) if writes[p][first[p] + k] <= latest) - 1 for p in range(4)))
    return result


@pytest.mark.parametrize(
    "skew, phases, measured, groups",
    [
        (64, None, [64] * 6, 12),
        (64, (0, 0, 0, 8), [63, 64, 64, 63, 63, 63], 12),
        (64, (8, 8, 8, 0), [65, 64, 64, 64, 65, 65], 6),
        (65, (11, 11, 11, 2), [65, 65, 64, 64, 64, 65], 9),
        (65, None, [65] * 6, 0),
        (66, None, [66] * 6, 0),
        (70, (0, 4, 0, 9), [70, 70, 70, 70, 71, 71], 0),
    ],
)
def test_skew_rule(skew, phases, measured, groups):
    # Lock comes with the third AM, so skew counts from epoch 2. Past the limit
    # lane 3, the late one, loses lock each time the map or the read waits for
    # it, and lanes 0 to 2 keep theirs until the traffic ends.
    link = Link(11)
    for _ in range(6):
        link.epoch(0xF)
    lead_in = (0, 0, 0, skew)
    cycles = schedule(link.lanes(lead_in=lead_in), gap_phases=phases)
    assert skew_at_epoch_starts(cycles, lead_in, 6) == measured
    result = receive(cycles)

    assert len(result.groups) == groups
    assert [g.data for g in result.groups] == [e[3] for e in delivered(link, result, 2)]
    read = groups // 3
    assert [e.skew for e in result.epochs[:read]] == measured[2 : 2 + read]
    skew_losses = [event for event in result.events if event[2] == "lost skew"]
    other_losses = [event for event in result.events if event[2].startswith("lost") and event[2] != "lost signal"]
    if read + 2 < 6:
        assert skew_losses and {event[1] for event in skew_losses} == {3}
        assert other_losses == skew_losses
        assert result.counters["align_errors"] >= 2
    else:
        assert not other_losses
        assert result.counters["align_errors"] == 0


def scenario(name):
    import importlib.util
    import pathlib

    path = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases" / "gen_stream_vectors.py"
    spec = importlib.util.spec_from_file_location("gen_stream_vectors", path)
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    return generator.build(name, 1)


def test_skew_limit_scenario():
    traffic, lanes, cycles, result = scenario("skew_limit")
    epochs = len(traffic.plans)
    assert lanes["lead_in"] == (0, 0, 0, 64)
    assert skew_at_epoch_starts(cycles, lanes["lead_in"], epochs)[2:] == [64, 64]
    assert [e.skew for e in result.epochs[:2]] == [64, 64]

    # inside the epochs the gaps put lane 0 a beat further ahead
    writes = [[c for c, (valid, _) in enumerate(cycles) if valid >> p & 1] for p in (0, 3)]
    offsets = {sum(1 for c in writes[0] if c <= writes[1][64 + k]) - 1 - k for k in range(2 * 205, 4 * 205 - 66)}
    assert offsets == {64, 65}

    assert len(result.groups) == 6 and not any(g.uncorrectable for g in result.groups)
    sent = [stream.group_data(g) for plan in traffic.plans[2:] for g in plan.groups]
    assert [g.data for g in result.groups] == sent
    assert result.counters["align_errors"] == 0
    assert not any(event[2] == "lost skew" for event in result.events)


def test_skew_overflow_scenario():
    traffic, lanes, cycles, result = scenario("skew_overflow")
    assert lanes["lead_in"] == (0, 0, 0, 65)
    assert skew_at_epoch_starts(cycles, lanes["lead_in"], len(traffic.plans)) == [65] * 4

    # Lanes 0 to 2 write beat 65 of epoch 2 in the cycle in which lane 3 writes
    # beat 0, so lane 3 is more than 64 beats behind and loses lock.
    beat0 = 65 + 2 * 205 + 1
    losses = [event for event in result.events if event[2] == "lost skew"]
    assert losses == [(beat0, 3, "lost skew")]
    assert result.epochs[0].skew == 65
    assert not result.groups

    # lane 3 lost, then epochs 2 and 3 without it
    assert result.counters["align_errors"] == 3


def test_degrade_request_follows_the_noisy_lane():
    link = Link(12)
    link.epoch(0xF).epoch(0xF)
    for _ in range(3):
        errors = {}
        for g in range(3):
            # logical lane 2 carries chunks 2, 6, 10 ... of the epoch at full width
            chosen = {}
            for chunk in range(g * 272, g * 272 + 272):
                if chunk % 4 == 2 and len(chosen) < 12:
                    chosen[(chunk - g * 272) * 8 + 3] = 0x11
            errors[g] = chosen
        link.epoch(0xF, errors=errors)
    lanes = link.lanes(placement=(3, 1, 0, 2))
    result = receive(schedule(lanes), health_window=3, health_threshold=30)
    assert result.lane_corrections == [108, 0, 0, 0]
    assert result.degrade_req == 0b0001
    assert result.degrade_events[0] == (3, 0)

    quiet = receive(schedule(lanes), health_window=3, health_threshold=36)
    assert quiet.degrade_req == 0
    stopped = receive(schedule(lanes), health_window=0, health_threshold=0)
    assert stopped.degrade_req == 0


def test_decoder_options_reach_the_decoder():
    link = Link(13)
    link.epoch(0xF).epoch(0xF)
    link.epoch(0xF, errors={0: link.random_errors(3), 1: link.random_errors(22)})
    lanes = link.lanes()
    early = receive(schedule(lanes))
    held = receive(schedule(lanes), early_corrections=False)
    assert early.groups[0].data == held.groups[0].data == link.sent[6][3]
    assert early.groups[1].uncorrectable and held.groups[1].uncorrectable
    assert early.lane_corrections == held.lane_corrections
    raw = encode_group(link.sent[7][3])
    for position, value in link.sent[7][4].items():
        raw[position] ^= value
    assert held.groups[1].data == raw[:GROUP_DATA_SYMBOLS]
    changed = sum(len(s.error_indices) for s in early.groups[1].statuses if s.uncorrectable)
    differences = sum(1 for a, b in zip(early.groups[1].data, raw) if a != b)
    assert 0 < differences <= changed
    assert compare_flits(held.flits, early.flits) is None


def test_duplicate_lane_number_on_a_retired_lane_is_read():
    # Logical lanes 0 and 1 are active. Physical lanes 2 and 3 both carry
    # logical lane 3, which the mask does not have, so they carry no data and
    # every epoch is read.
    link = Link(17)
    for _ in range(4):
        link.epoch(0x3)
    lanes = link.lanes()
    good = receive(schedule(lanes))
    assert len(good.groups) == 6
    assert [g.data for g in good.groups] == [e[3] for e in delivered(link, good, 2)]

    doubled = list(lanes)
    doubled[2] = lanes[3]
    result = receive(schedule(doubled))
    assert result.locked == 0b1111
    assert [g.data for g in result.groups] == [g.data for g in good.groups]
    assert all(epoch.participants == [0, 1, 2, 3] for epoch in result.epochs)
    assert result.counters["align_errors"] == 0


def test_duplicate_active_lane_number_stops_the_epoch():
    # Logical lanes 0 to 2 are active, and physical lanes 2 and 3 both carry
    # logical lane 2.
    link = Link(19)
    for _ in range(4):
        link.epoch(0x7)
    lanes = link.lanes()
    doubled = list(lanes)
    doubled[3] = lanes[2]
    result = receive(schedule(doubled))
    assert result.locked == 0b1111
    assert not result.groups
    assert result.counters["align_errors"] == 2


def test_epoch_delivered_before_lock_loss_is_read():
    # Lane 0 runs 60 beats ahead and goes dark three beats after its AM of
    # epoch 4, while the other lanes are still sending epoch 3.
    link = Link(18)
    for _ in range(7):
        link.epoch(0xF)
    lanes = link.lanes(lead_in=(0, 60, 60, 60))
    result = receive(schedule(lanes, outages=[(0, 4 * 205 + 3, 20)]))

    assert [(g.epoch, g.index) for g in result.groups] == [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (1, 2)]
    assert [g.data for g in result.groups] == [e[3] for e in delivered(link, result, 2)]
    assert not any(g.aborted or g.uncorrectable for g in result.groups)
    loss = next(event for event in result.events if event[2] == "lost signal")
    assert loss[1] == 0 and loss[0] < 4 * 205 + 60
    # epochs 4 to 6 lack lane 0, which would lock again at the AM of epoch 7
    assert result.counters["align_errors"] == 3



@pytest.mark.parametrize("lead", [20, 60])
def test_lane_dark_after_its_marker_keeps_the_epoch_before(lead):
    # Lane 0 runs ahead, sends its AM of epoch 4 and then nothing until its AM
    # of epoch 5. The beats of epoch 3 still in its buffer are read.
    link = Link(19)
    for _ in range(9):
        link.epoch(0xF)
    lanes = link.lanes(lead_in=(0, lead, lead, lead))
    result = receive(schedule(lanes, outages=[(0, 4 * 205 + 1, 204)]))

    sent = {(entry[0], entry[1]): entry[3] for entry in link.sent}
    assert [(g.epoch, g.index) for g in result.groups] == [(e, i) for e in (0, 1, 5, 6) for i in range(3)]
    assert [g.data for g in result.groups] == [sent[(g.epoch + 2, g.index)] for g in result.groups]
    assert not any(g.aborted or g.uncorrectable for g in result.groups)
    losses = [event for event in result.events if event[2].startswith("lost")]
    assert losses[0][1] == 0 and losses[0][2] == "lost signal" and losses[0][0] < 4 * 205 + 20
    # epochs 4 to 6 lack lane 0, which locks again at the AM of epoch 7
    assert result.counters["align_errors"] == 3


@pytest.mark.parametrize(
    "mask, dark, ahead, leader, retire",
    [
        (0xF, 0, 0, 3, False),
        (0xF, 2, 10, 1, False),
        (0xF, 1, 5, 0, True),
        (0xB, 3, 7, 0, False),
        (0x7, 2, 10, 1, True),
        (0x5, 2, 3, 0, False),
    ],
)
def test_lane_dark_at_its_marker_beside_a_lane_64_ahead_keeps_the_epoch_before(mask, dark, ahead, leader, retire):
    # The leader runs 64 beats ahead of the latest lanes and the dark lane
    # 0 to 10. The dark lane skips its AM of epoch 5 and sends nothing until
    # its AM of epoch 6, so the leader's buffer fills while the map waits for
    # it. Epoch 4, which it sent in full, is read whole. Retired, it is out of
    # the masks of epochs 5 to 10.
    link = Link(20)
    masks = [mask] * 5 + [mask & ~(1 << dark) if retire else mask] * 6 + [mask]
    for epoch_mask in masks:
        link.epoch(epoch_mask)
    lead_in = [64] * 4
    lead_in[leader] = 0
    lead_in[dark] = 64 - ahead
    lengths = [epoch_data_beats(epoch_mask, 1) + 1 for epoch_mask in masks]
    dark_from = lead_in[dark] + sum(lengths[:5])
    lanes = link.lanes(lead_in=tuple(lead_in))
    result = receive(schedule(lanes, outages=[(dark, dark_from, lengths[5])]))

    read = [2, 3, 4] + list(range(5 if retire else 8, 12))
    sent = {(entry[0], entry[1]): entry[3] for entry in link.sent}
    assert [(g.epoch + 2, g.index) for g in result.groups] == [(e, i) for e in read for i in range(3)]
    assert [g.data for g in result.groups] == [sent[(g.epoch + 2, g.index)] for g in result.groups]
    assert not any(g.aborted or g.uncorrectable for g in result.groups)

    # dropped before the watchdog, next to the leader's crowded buffer
    losses = [event for event in result.events if event[2].startswith("lost")]
    assert losses[0][1:] == (dark, "lost dark") and losses[0][0] < dark_from + stream.SIGNAL_LOSS_CYCLES
    assert all(event[1] == leader and event[2] == "lost signal" for event in losses[1:])
    assert result.counters["align_errors"] == (1 if retire else 4)


def test_multiplier_two():
    link = Link(14, multiplier=2)
    for _ in range(4):
        link.epoch(0x7)
    result = receive(schedule(link.lanes((0, 1, 2, 3), (2, 0, 1, 0))), multiplier=2)
    assert len(result.groups) == 12
    assert [g.data for g in result.groups] == [e[3] for e in delivered(link, result, 2)]


def test_comparison_catches_a_wrong_input():
    # Two lanes swapped without their AMs must change the delivered data.
    link = Link(15)
    for _ in range(3):
        link.epoch(0xF)
    lanes = link.lanes()
    good = receive(schedule(lanes)).flits
    broken = [list(lane) for lane in lanes]
    for beat in range(2 * 205 + 1, 3 * 205):
        broken[0][beat], broken[1][beat] = broken[1][beat], broken[0][beat]
    bad = receive(schedule(broken)).flits
    assert compare_flits(good, good) is None
    assert compare_flits(good, bad) == 0

    corrupted = [list(lane) for lane in lanes]
    corrupted[3][2 * 205 + 10] = [s ^ 1 for s in corrupted[3][2 * 205 + 10]]
    result = receive(schedule(corrupted))
    assert compare_flits(good, result.flits) == 64
    assert result.lane_corrections == [0, 0, 0, 8]


def test_partition_output():
    rng = random.Random(16)
    codeword = rs544.encode([rng.randrange(1024) for _ in range(514)])
    received = list(codeword)
    for index in (5, 9, 543):
        received[index] ^= 0x100
    beats, errors, corrected, uncorrectable = stream.partition_output(received)
    assert [s for b in beats for s in b] == codeword
    assert errors[0] == 1 << 5 and errors[1] == 1 << 1 and errors[67] == 1 << 7
    assert corrected and not uncorrectable
    beats, errors, corrected, uncorrectable = stream.partition_output(received, aborted=True)
    assert [s for b in beats for s in b] == received
    assert not any(errors) and uncorrectable and not corrected


def test_committed_vectors_are_current(tmp_path):
    import pathlib
    import subprocess
    import sys

    cases = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"
    subprocess.run(
        [sys.executable, str(cases / "gen_stream_vectors.py"), "--out", str(tmp_path)],
        check=True,
        capture_output=True,
    )
    written = sorted(p.name for p in tmp_path.iterdir())
    assert "full_errors.lanes.hex" in written and "signal_loss.expect.txt" in written
    for name in written:
        fresh = (tmp_path / name).read_text()
        assert fresh.startswith("// generated by tests/cases/gen_stream_vectors.py")
        committed = cases / name
        if committed.exists():
            assert committed.read_text() == fresh, f"{name} is stale, run the generator"
