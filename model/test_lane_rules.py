import pytest

from stream import am_beat, epoch_data_beats, field_word, filler_beat, popcount, schedule
from test_stream import Link, delivered, receive

UNDECODABLE = [(4, 1), (5, 2), (6, 4)]
NO_PATTERN = [(0, 1), (1, 1)]
IDLE = [(0, [None] * 4)] * 40


def decisions(result):
    """Cycle and mask of each epoch's map decision, in order."""
    found = []
    for cycle, lane, text in result.events:
        words = text.split()
        if lane is None and words[0] == "epoch" and words[2] == "mask":
            found.append((cycle, int(words[3], 16)))
    return found


def losses(result):
    return [(lane, text[5:]) for _, lane, text in result.events if text.startswith("lost")]


# Lock


def test_verifying_lane_without_signal_returns_to_search():
    # Lane 3 has no AM candidate in epoch 0, so it is still verifying when
    # lanes 0 to 2 lock at epoch 2. Its signal is lost for 20 cycles in epoch
    # 2, and it returns to search after 16 of them, as a locked lane would.
    # It finds epoch 3's AM and locks at epoch 5, and epochs 2 to 4 lack it.
    # Kept in verify, it would miss epoch 3's AM and lock only at epoch 6.
    link = Link(30)
    for epoch in range(8):
        link.epoch(0xF, am_damage={3: NO_PATTERN} if epoch == 0 else {})
    silent = 2 * 205 + 100
    result = receive(schedule(link.lanes(), outages=[(3, silent, 20)]))

    assert losses(result) == [(3, "signal")]
    assert (silent + 15, 3, "lost signal") in result.events
    locks = [cycle for cycle, lane, text in result.events if lane == 3 and text == "locked"]
    assert locks == [5 * 205]
    assert [g.data for g in result.groups] == [e[3] for e in link.sent if e[0] >= 5]
    assert result.counters["align_errors"] == 3
    assert result.counters["lock_losses"] == 0


# Map decision


@pytest.mark.parametrize("lead_in", [(0, 2, 4, 6), (0, 0, 0, 40)])
def test_map_is_decided_when_the_last_lane_takes_its_marker(lead_in):
    # At bring-up the later lanes are awaited, so the epoch that completes
    # every lock is read on all four. Later maps wait for the last AM.
    link = Link(21)
    for _ in range(5):
        link.epoch(0xF)
    result = receive(schedule(link.lanes(lead_in=lead_in)))

    locks = [cycle for cycle, _, text in result.events if text == "locked"]
    assert len(locks) == 4
    last = max(lead_in)
    assert max(locks) == last + 2 * 205
    assert decisions(result) == [(last + epoch * 205, 0xF) for epoch in (2, 3, 4)]
    assert [g.data for g in result.groups] == [e[3] for e in link.sent[6:]]
    assert result.counters["align_errors"] == 0
    assert result.counters["map_errors"] == 0


def test_lane_due_after_72_beats_joins_the_next_epoch():
    # Lane 3 is inactive and 80 beats behind. It is not awaited, locks after
    # the map is decided and writes nothing of that epoch. At the next epoch
    # the map waits for its AM until lane 0 writes beat 65, and lane 3 loses
    # lock, not the three lanes ahead.
    link = Link(22)
    for _ in range(7):
        link.epoch(0x7)
    result = receive(schedule(link.lanes(lead_in=(0, 0, 0, 80))) + IDLE)

    late = [event for event in result.events if event[2].startswith("late")]
    assert [(lane, text) for _, lane, text in late] == [(3, "late for epoch 0"), (3, "late for epoch 3")]
    assert late[0][0] == 2 * 273 + 80
    assert all(epoch.participants == [0, 1, 2] for epoch in result.epochs)
    assert [g.data for g in result.groups] == [e[3] for e in link.sent[6:]]
    assert losses(result)[:2] == [(3, "skew"), (3, "skew")]
    assert result.counters["align_errors"] == 2


def test_lane_locking_ahead_joins_its_epoch_as_inactive():
    # Three lanes of four (mask 0xB) at line rate, four from epoch 5. Physical
    # lane 3 carries logical lane 2, runs 20 beats ahead and has no AM
    # candidate in epochs 0 and 1, so it locks at epoch 4's AM while the other
    # lanes still read epoch 3. It opens epoch 4, is read with it as an
    # inactive lane and is active from epoch 5.
    link = Link(23)
    for epoch in range(8):
        damage = {2: NO_PATTERN} if epoch < 2 else {}
        link.epoch(0xB if epoch < 5 else 0xF, am_damage=damage)
    lanes = link.lanes(placement=(2, 1, 3, 0), lead_in=(20, 20, 20, 0))
    cycles = schedule(lanes, gap_phases=(0, 5, 9, 13))
    result = receive(cycles + IDLE)

    # The decision of epoch 4 waits for the AM of the last of lanes 0 to 2
    marker_cycles = []
    for p in range(3):
        index = 20 + 4 * 273
        marker_cycles.append([c for c, (valid, _) in enumerate(cycles) if valid >> p & 1][index])
    assert decisions(result)[2] == (max(marker_cycles), 0xB)

    assert [g.data for g in result.groups] == [e[3] for e in link.sent[6:]]
    assert [epoch.participants for epoch in result.epochs[1:4]] == [[0, 1, 2], [0, 1, 2, 3], [0, 1, 2, 3]]
    assert [epoch.ranked for epoch in result.epochs[2:4]] == [[2, 1, 0], [2, 1, 3, 0]]
    assert result.counters["align_errors"] == 0


# Kept mask


def test_kept_mask_epoch_is_not_read_and_lanes_return_to_search():
    # Full width at line rate. Lane 2 has no AM candidate in epoch 3 and keeps
    # its lock. Epoch 5 moves to three lanes with no decodable field, so the
    # mask 0xF is kept and epoch 5 is not read. Every lane finds data where
    # the kept map puts the next AM and returns to search at once. They lock
    # again at epoch 8, and epochs 6 and 7 are lost.
    link = Link(24)
    for epoch in range(11):
        damage = {}
        if epoch == 3:
            damage = {2: NO_PATTERN}
        if epoch == 5:
            damage = {lane: UNDECODABLE for lane in range(4)}
        link.epoch(0xF if epoch < 5 else 0x7, am_damage=damage)
    result = receive(schedule(link.lanes(lead_in=(0, 3, 7, 1)), gap_phases=(0, 5, 11, 14)) + IDLE)

    assert [g.data for g in result.groups] == [e[3] for e in link.sent if e[0] in (2, 3, 4, 8, 9, 10)]
    assert not any(g.uncorrectable for g in result.groups)
    assert sorted(losses(result)[:4]) == [(p, "markers") for p in range(4)]
    assert decisions(result)[3][1] == 0xF
    assert result.epochs[3].kept and not result.epochs[3].readable
    assert result.counters["map_errors"] == 5
    assert result.counters["lock_losses"] == 8
    assert result.counters["align_errors"] == 0


def test_one_missing_marker_after_a_kept_mask_ends_the_lock():
    # Epoch 3 has no decodable field, so its mask is kept. Lane 1 then has no
    # AM candidate at epoch 4 and returns to search at once, where a single
    # miss would otherwise be taken as the AM.
    link = Link(26)
    for epoch in range(7):
        damage = {}
        if epoch == 3:
            damage = {lane: UNDECODABLE for lane in range(4)}
        if epoch == 4:
            damage = {1: NO_PATTERN}
        link.epoch(0xF, am_damage=damage)
    result = receive(schedule(link.lanes()))

    assert losses(result) == [(1, "markers")]
    assert [g.epoch for g in result.groups] == [0, 0, 0]
    assert result.counters["map_errors"] == 5
    assert result.counters["align_errors"] == 3

    clean = Link(26)
    for epoch in range(7):
        clean.epoch(0xF, am_damage={1: NO_PATTERN} if epoch == 4 else {})
    tolerated = receive(schedule(clean.lanes()))
    assert not losses(tolerated)
    assert len(tolerated.groups) == 15


def test_lane_locked_alone_keeps_no_mask_across_a_width_change():
    # Lanes 1 and 3 never show an AM candidate and lane 2 none before epoch 4,
    # so lane 0 is locked alone when its field of epoch 5 is undecodable at the
    # change to two lanes (0x5). The mask 0xF is kept, and lane 0 returns to
    # search at beat 205. Lane 2 locks at epoch 6 and lane 0 again at epoch 8.
    link = Link(25)
    for epoch in range(11):
        damage = {1: NO_PATTERN, 3: NO_PATTERN}
        if epoch < 4:
            damage[2] = NO_PATTERN
        if epoch == 5:
            damage[0] = UNDECODABLE
        link.epoch(0xF if epoch < 5 else 0x5, am_damage=damage)
    result = receive(schedule(link.lanes()) + IDLE)

    strike = 5 * 205 + 205
    assert [event for event in result.events if event[2].startswith("lost")][0] == (strike, 0, "lost markers")
    assert [epoch.kept for epoch in result.epochs] == [False, False, False, True, False, False, False, False, False]
    assert [g.data for g in result.groups] == [e[3] for e in link.sent if e[0] >= 8]
    assert result.counters["map_errors"] == 2
    assert result.counters["align_errors"] == 5


# A lane retired by its own marker


def retiring_field(lane, mask):
    """AM damage that turns every field copy of a lane to announce mask."""
    change = field_word(lane, 0xF) ^ field_word(lane, mask)
    return [(symbol, change) for symbol in range(4, 8)]


def test_lane_retired_by_its_own_marker_stops_the_epoch_the_map_reads_it_in():
    # In epoch 3 every field copy of lane 1 announces 0xD, without lane 1,
    # and the other lanes announce 0xF. The map takes 0xF, which makes lane 1
    # active, but lane 1 writes blank beats, so epoch 3 is not read. Lane 1
    # keeps its lock and epoch 4 is read.
    link = Link(30)
    for epoch in range(6):
        link.epoch(0xF, am_damage={1: retiring_field(1, 0xD)} if epoch == 3 else {})
    result = receive(schedule(link.lanes()))

    assert decisions(result)[1][1] == 0xF
    assert not result.epochs[1].readable and not result.epochs[1].kept
    assert [g.data for g in result.groups] == [e[3] for e in link.sent if e[0] in (2, 4, 5)]
    assert not losses(result)
    assert result.counters["align_errors"] == 1
    assert result.counters["map_errors"] == 0


def test_lane_retired_by_every_marker_is_left_out_and_read_again():
    # The partner retires lane 1 for epochs 3 and 4. Its own marker and the
    # map agree, so those epochs are read at three lanes, and lane 1 is
    # active again from epoch 5.
    link = Link(31)
    for epoch in range(7):
        link.epoch(0xD if epoch in (3, 4) else 0xF)
    result = receive(schedule(link.lanes()))

    assert [epoch.mask for epoch in result.epochs] == [0xF, 0xD, 0xD, 0xF, 0xF]
    assert [g.data for g in result.groups] == [e[3] for e in link.sent if e[0] >= 2]
    assert [epoch.ranked for epoch in result.epochs[1:4]] == [[0, 2, 3], [0, 2, 3], [0, 1, 2, 3]]
    assert not losses(result)
    assert result.counters["align_errors"] == 0


# Skew and full buffers


def test_awaited_lane_too_far_behind_returns_to_search():
    # Lane 3, inactive, is 70 beats behind. Each time it has two good AMs the
    # map waits for it, lane 0 writes beat 65 first, and lane 3 goes back to
    # search before it locks (epochs 2, 4 and 6). The three lanes ahead are
    # read throughout, and only their own signal loss at the end is a lock
    # loss.
    link = Link(29)
    for _ in range(8):
        link.epoch(0x7)
    result = receive(schedule(link.lanes(lead_in=(0, 0, 0, 70))) + IDLE)

    dropped = [event for event in result.events if event[2] == "lost skew"]
    assert [event[0] for event in dropped] == [epoch * 273 + 66 for epoch in (2, 4, 6)]
    assert {event[1] for event in dropped} == {3}
    assert not any(text == "locked" for _, lane, text in result.events if lane == 3)
    assert [g.data for g in result.groups] == [e[3] for e in link.sent[6:]]
    assert result.counters["align_errors"] == 3
    assert result.counters["lock_losses"] == 3


def test_silent_lane_that_the_read_waits_for_loses_lock():
    # Lane 3, inactive and 60 beats behind, loses its signal for 20 cycles in
    # epoch 4. The read waits for it, and after two cycles without a beat lane
    # 3 loses lock, long before the watchdog, and the read goes on without it.
    # The other buffers hold 60 beats, so the drop counts as an alignment
    # error. Nothing is lost or aborted. Lane 3 is back at epoch 7.
    link = Link(27)
    for _ in range(10):
        link.epoch(0x7)
    silent = 60 + 4 * 273 + 1 + 136
    result = receive(schedule(link.lanes(lead_in=(0, 0, 0, 60)), outages=[(3, silent, 20)]) + IDLE)

    lost = [event for event in result.events if event[2].startswith("lost")]
    assert lost[0] == (silent + 1, 3, "lost dark")
    everyone = [0, 1, 2, 3]
    assert [epoch.participants for epoch in result.epochs[1:6]] == [everyone] + [[0, 1, 2]] * 3 + [everyone]
    assert [g.data for g in result.groups] == [e[3] for e in link.sent[6:]]
    assert not any(g.aborted or g.uncorrectable for g in result.groups)
    assert result.counters["align_errors"] == 1


def test_each_active_lane_lost_mid_epoch_is_counted():
    # Lanes 1 and 2 go dark together in epoch 3 and are dropped once the read
    # waits for them. The open group is aborted, both losses count, and epochs
    # 4 and 5 lack the two lanes.
    link = Link(28)
    for _ in range(6):
        link.epoch(0xF)
    result = receive(schedule(link.lanes(), outages=[(1, 800, 20), (2, 800, 20)]))

    assert losses(result) == [(1, "dark"), (2, "dark")]
    assert [g.aborted for g in result.groups] == [False] * 5 + [True]
    assert result.counters["align_errors"] == 4
    assert result.counters["uncorrectable"] == 4


def test_lane_ahead_keeps_its_lock_when_the_next_mask_retires_a_dark_lane():
    # Lane 1 goes dark in the last group of epoch 3 while lane 3 runs 64 beats
    # ahead, and from epoch 4 the partner leaves lane 1 out of the mask. The
    # open group is aborted, the rest of epoch 3 is skipped, and epoch 4 is
    # read on lanes 0, 2 and 3 as the abort fill ends, so lane 3's full buffer
    # does not overflow.
    link = Link(40)
    for epoch in range(9):
        link.epoch(0xD if epoch >= 4 else 0xF)
    dark = 64 + 3 * 205 + 200
    result = receive(schedule(link.lanes(lead_in=(64, 64, 64, 0)), outages=[(1, dark, 3 * 205)]))

    assert losses(result)[0] == (1, "dark")
    assert (3, "overflow") not in losses(result)
    assert [g.aborted for g in result.groups] == [False] * 5 + [True] + [False] * 15
    assert [g.data for g in result.groups[6:]] == [e[3] for e in link.sent if e[0] >= 4]


def test_read_skips_the_rest_of_a_cut_epoch():
    # Three lanes. Lane 1, 20 beats behind the others, goes dark 230 beats into
    # epoch 3, in its last group, and from epoch 4 the partner leaves it out of
    # the mask. The rest of epoch 3 is skipped, so epoch 4 starts as the fill of
    # the open group ends, 32 logical beats, rather than after the rest of the
    # epoch, which the lanes left would otherwise keep as lag. The receiver
    # counts epochs from the first one it reads, link epoch 2.
    link = Link(41)
    for epoch in range(8):
        link.epoch(0x5 if epoch >= 4 else 0x7)
    dark = 20 + 3 * 273 + 230
    result = receive(schedule(link.lanes(lead_in=(0, 20, 0, 0)), outages=[(1, dark, 3 * 273)]))

    events = {text: cycle for cycle, lane, text in result.events if lane is None}
    assert events["epoch 2 read readable True"] - events["epoch 1 cut"] <= 32
    assert [g.aborted for g in result.groups[:6]] == [False] * 5 + [True]
    assert [g.data for g in result.groups[6:]] == [e[3] for e in link.sent if e[0] >= 4]


@pytest.mark.parametrize(
    "mask, retired, dark_lane, dark_beat",
    [(0xF, 0xB, 2, 190), (0x7, 0x6, 0, 260)],
    ids=["four_lanes", "three_lanes"],
)
def test_latest_lane_back_ahead_keeps_its_lock(mask, retired, dark_lane, dark_beat):
    # The dark lane runs 20 beats behind the others and goes dark in the last
    # group of epoch 3. The masks of epochs 4 to 9 retire it, and while it is
    # dark the far end moves its stream 80 beats on, so it sends again from its
    # AM of epoch 5, 60 beats ahead of the lanes left. After the cut the read
    # lags those lanes by most of their lead over the dark lane. Read one beat
    # a cycle, the lag lasts until the lane is locked again, and its buffer
    # overflows. Pair reads at the narrower width drain the lag early in
    # epoch 4.
    link = Link(42)
    for epoch in range(13):
        link.epoch(retired if 4 <= epoch <= 9 else mask)
    lead_in = [0] * 4
    lead_in[dark_lane] = 20
    lanes = link.lanes(lead_in=tuple(lead_in))

    # Valid in every cycle, so a beat's place in its stream is its cycle
    full = epoch_data_beats(mask, 1) + 1
    narrow = epoch_data_beats(retired, 1) + 1
    dark = 20 + 3 * full + 1 + dark_beat
    back = 20 + 4 * full + narrow - 80
    del lanes[dark_lane][dark : dark + 80]

    # The returning lane sends its next AM and filler while the others end
    # their last epoch, so that no lane falls silent or misses an AM.
    ahead = max(len(beats) for beats in lanes) - len(lanes[dark_lane])
    lanes[dark_lane] += [am_beat(dark_lane, mask)] + [filler_beat() for _ in range(ahead - 1)]
    result = receive(schedule(lanes, outages=[(dark_lane, dark, back - dark)]))

    assert losses(result) == [(dark_lane, "dark")]
    assert result.locked == 0xF
    assert result.counters["lock_losses"] == 1
    assert result.counters["align_errors"] == 1
    assert result.counters["map_errors"] == 0
    assert [g.aborted for g in result.groups[:6]] == [False] * 5 + [True]
    assert [g.data for g in result.groups[6:]] == [e[3] for e in link.sent if e[0] >= 4]

    # The receiver counts epochs from link epoch 2. At three lanes a pair
    # leaves the gearbox room for the next only after two single reads.
    events = {text: cycle for cycle, lane, text in result.events if lane is None}
    pairs = result.epochs[2].pair_cycles
    assert [epoch.number for epoch in result.epochs if epoch.pair_cycles] == [2]
    assert pairs[0] - events["epoch 2 read readable True"] >= 2
    spacing = {b - a for a, b in zip(pairs, pairs[1:])}
    assert spacing == ({3} if popcount(retired) == 3 else {1})
