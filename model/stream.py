"""Lane striping, alignment, deskew, decoding and flit assembly of the port."""

from collections import Counter, deque
from dataclasses import dataclass, field

import rs544

LANES = 4
STREAMS = 4
CHUNK_SYMBOLS = 8
LOGICAL_BEAT_SYMBOLS = 32
LOGICAL_BEAT_CHUNKS = LOGICAL_BEAT_SYMBOLS // CHUNK_SYMBOLS
GROUP_SYMBOLS = STREAMS * rs544.CODEWORD_SYMBOLS
GROUP_DATA_SYMBOLS = STREAMS * rs544.DATA_SYMBOLS
GROUP_CHUNKS = GROUP_SYMBOLS // CHUNK_SYMBOLS
GROUP_LOGICAL_BEATS = GROUP_SYMBOLS // LOGICAL_BEAT_SYMBOLS
FULL_FLITS = GROUP_DATA_SYMBOLS // LOGICAL_BEAT_SYMBOLS
LAST_FLIT_SYMBOLS = GROUP_DATA_SYMBOLS - FULL_FLITS * LOGICAL_BEAT_SYMBOLS
GROUPS_PER_MULTIPLIER = 3
EPOCH_CHUNKS_PER_MULTIPLIER = GROUPS_PER_MULTIPLIER * GROUP_CHUNKS

AM_PATTERN = (0x2D9, 0x0B6, 0x371, 0x1CE)
AM_PATTERN_NEEDED = 3
FIELD_COPIES_NEEDED = 2
LOCK_GOOD_AMS = 3
LOCK_MISSED_AMS = 4
SIGNAL_LOSS_CYCLES = 16

# Deskew
# A locked lane buffers up to 68 data beats. A lane that has written beat 65
# of an epoch by the end of the cycle in which some lane of the map writes its
# beat 0 is more than 64 beats ahead.
SKEW_LIMIT = 64
DESKEW_DEPTH = 68

# A lane that the read or the map waits for is dark after this many cycles
# without a valid beat, which the gap rule never allows a lane that sends. Its
# drop counts as an alignment error while another buffer holds this many beats,
# 60 of the design's, which also holds its 4-beat write-to-read pipeline.
DARK_CYCLES = 2
CROWDED_BEATS = 56

# A verifying lane with two good AMs whose third AM is due within this many
# beats of an epoch's first AM is awaited by that epoch's map.
AWAIT_BEATS = 72

SEARCH = "search"
VERIFY = "verify"
LOCKED = "locked"


def popcount(value):
    return bin(value).count("1")


def mask_lanes(mask):
    return [lane for lane in range(LANES) if mask >> lane & 1]


def epoch_data_beats(mask, multiplier):
    """Data beats per lane in an epoch of the given mask (L = 816 M / A)."""
    width = popcount(mask)
    if width == 0:
        raise ValueError("empty lane mask")
    return EPOCH_CHUNKS_PER_MULTIPLIER * multiplier // width


def effective_multiplier(value):
    value &= 0xFF
    return value if value else 1


# Alignment marker field
def check_bits(payload):
    bit = [payload >> i & 1 for i in range(6)]
    check0 = bit[0] ^ bit[1] ^ bit[3] ^ bit[4]
    check1 = bit[0] ^ bit[2] ^ bit[3] ^ bit[5]
    check2 = bit[1] ^ bit[2] ^ bit[3]
    check3 = 1 ^ bit[4] ^ bit[5]
    return check0 | check1 << 1 | check2 << 2 | check3 << 3


def field_word(lane, mask):
    payload = (lane & 3) << 4 | (mask & 0xF)
    return check_bits(payload) << 6 | payload


def field_payload(word):
    """Payload (lane, mask) of one copy, or None when its check bits fail."""
    payload = word & 0x3F
    if word >> 6 != check_bits(payload):
        return None
    return payload >> 4, payload & 0xF


def decode_field(beat):
    """Field of an AM beat: the payload of the most good copies, or None."""
    votes = Counter()
    for word in beat[4:8]:
        payload = field_payload(word)
        if payload is not None:
            votes[payload] += 1
    if not votes:
        return None
    ranked = votes.most_common()
    payload, count = ranked[0]
    if count < FIELD_COPIES_NEEDED:
        return None
    if len(ranked) > 1 and ranked[1][1] == count:
        return None
    return payload


def is_am_candidate(beat):
    matches = sum(1 for symbol, pattern in zip(beat[:4], AM_PATTERN) if symbol == pattern)
    return matches >= AM_PATTERN_NEEDED


def am_beat(lane, mask):
    return list(AM_PATTERN) + [field_word(lane, mask)] * 4


# Codeword groups
def interleave(codewords):
    group = [0] * GROUP_SYMBOLS
    for stream, codeword in enumerate(codewords):
        group[stream::STREAMS] = codeword
    return group


def deinterleave(group):
    return [list(group[stream::STREAMS]) for stream in range(STREAMS)]


def encode_group(data):
    """2056 data symbols in logical order to the 2176 symbols of a group."""
    if len(data) != GROUP_DATA_SYMBOLS:
        raise ValueError(f"expected {GROUP_DATA_SYMBOLS} data symbols")
    return interleave([rs544.encode(list(data[stream::STREAMS])) for stream in range(STREAMS)])


def group_data(group):
    return list(group[:GROUP_DATA_SYMBOLS])


def group_symbol(stream, index):
    """Position in the group of codeword symbol index of a stream."""
    return STREAMS * index + stream


def correction_rank(width, group_in_epoch, beat, symbol):
    """Rank of the active lane that carried symbol `symbol` of partition beat `beat`.

    The symbol sits in logical lane symbol // 2 of logical beat `beat` of the
    group, so its chunk in the epoch is 4 (68 g + beat) + symbol // 2. At full
    width the rank is symbol // 2 alone, at two lanes (symbol // 2) mod 2, and
    at three lanes it also depends on the beat and the group.
    """
    chunk = STREAMS * (GROUP_LOGICAL_BEATS * group_in_epoch + beat) + symbol // 2
    return chunk % width


def symbol_lane(position, mask, placement=None, group_in_epoch=0):
    """Physical lane that carries a group symbol, by the striping rule."""
    ranked = mask_lanes(mask)
    chunk = (group_in_epoch * GROUP_SYMBOLS + position) // CHUNK_SYMBOLS
    logical = ranked[chunk % len(ranked)]
    return placement[logical] if placement is not None else logical


@dataclass
class Flit:
    data: tuple
    last: bool = False
    corrected: bool = False
    uncorrectable: bool = False
    checked: bool = True


def group_flits(data, corrected=False, uncorrectable=False, checked=True):
    flits = []
    for index in range(FULL_FLITS):
        start = index * LOGICAL_BEAT_SYMBOLS
        flits.append(Flit(tuple(data[start : start + LOGICAL_BEAT_SYMBOLS]), checked=checked))
    tail = list(data[FULL_FLITS * LOGICAL_BEAT_SYMBOLS :])
    tail += [0] * (LOGICAL_BEAT_SYMBOLS - LAST_FLIT_SYMBOLS)
    flits.append(Flit(tuple(tail), True, corrected, uncorrectable, checked))
    return flits


# Link partner
@dataclass
class EpochPlan:
    """One epoch as sent: its mask, 3M groups and any AM damage.

    am_damage maps a logical lane to a list of (symbol, xor value) applied to
    that lane's AM beat.
    """

    mask: int
    groups: list
    am_damage: dict = field(default_factory=dict)


def filler_beat():
    return [0] * CHUNK_SYMBOLS


def stripe_epoch(groups, mask):
    """Data beats of each logical lane of the mask for one epoch."""
    ranked = mask_lanes(mask)
    width = len(ranked)
    symbols = [symbol for group in groups for symbol in group]
    beats = {lane: [] for lane in ranked}
    for chunk in range(len(symbols) // CHUNK_SYMBOLS):
        start = chunk * CHUNK_SYMBOLS
        beats[ranked[chunk % width]].append(symbols[start : start + CHUNK_SYMBOLS])
    return beats


def transmit(epochs, multiplier=1, placement=(0, 1, 2, 3), lead_in=(0, 0, 0, 0), trailing=4):
    """Beat streams of the four physical lanes.

    placement[l] is the physical lane that carries logical lane l. lead_in[p]
    filler beats go ahead of the first AM on physical lane p, which sets the
    skew between lanes in beats.
    """
    multiplier = effective_multiplier(multiplier)
    lanes = [[filler_beat() for _ in range(lead_in[p])] for p in range(LANES)]
    for plan in epochs:
        if len(plan.groups) != GROUPS_PER_MULTIPLIER * multiplier:
            raise ValueError("an epoch carries exactly 3M groups")
        length = epoch_data_beats(plan.mask, multiplier)
        data = stripe_epoch(plan.groups, plan.mask)
        for logical in range(LANES):
            marker = am_beat(logical, plan.mask)
            for symbol, value in plan.am_damage.get(logical, ()):
                marker[symbol] ^= value
            physical = placement[logical]
            lanes[physical].append(marker)
            lanes[physical].extend(data.get(logical, [filler_beat() for _ in range(length)]))
    for p in range(LANES):
        lanes[p].extend(filler_beat() for _ in range(trailing))
    return lanes


def line_rate_valid(cycle, phase, period=17):
    """SerDes gearbox cadence: one empty cycle in every period."""
    return (cycle + phase) % period != 0


def schedule(lanes, gap_phases=None, gap_period=17, outages=(), stalls=()):
    """Cycle-by-cycle lane input from per-lane beat streams.

    Each cycle is (valid bits, [beat or None] * 4). gap_phases gives each lane
    a line-rate cadence (None for valid in every cycle). An outage (lane,
    first cycle, cycles) drops the lane's beats in those cycles, as a lost
    signal does. A stall (lane, first cycle, cycles) holds the lane's beats
    back, which adds that many beats of skew.
    """
    position = [0] * LANES
    cycles = []
    cycle = 0
    while any(position[p] < len(lanes[p]) for p in range(LANES)):
        valid = 0
        beats = [None] * LANES
        for p in range(LANES):
            if position[p] >= len(lanes[p]):
                continue
            if gap_phases is not None and gap_phases[p] is not None:
                if not line_rate_valid(cycle, gap_phases[p], gap_period):
                    continue
            if any(lane == p and first <= cycle < first + length for lane, first, length in stalls):
                continue
            beat = lanes[p][position[p]]
            position[p] += 1
            if any(lane == p and first <= cycle < first + length for lane, first, length in outages):
                continue
            valid |= 1 << p
            beats[p] = beat
        cycles.append((valid, beats))
        cycle += 1
    return cycles


def pack_lanes(beats):
    """lane_data[319:0] of one cycle, symbol i of lane p in [80p+10i+9:80p+10i]."""
    value = 0
    for p, beat in enumerate(beats):
        if beat is None:
            continue
        for i, symbol in enumerate(beat):
            value |= symbol << (80 * p + 10 * i)
    return value


def pack_symbols(symbols):
    value = 0
    for i, symbol in enumerate(symbols):
        value |= symbol << (10 * i)
    return value


# Receiver
@dataclass
class GroupRecord:
    sequence: int
    epoch: int
    index: int
    mask: int
    active_lanes: list
    first_beat_cycle: int
    aborted: bool
    corrected: bool
    uncorrectable: bool
    statuses: list
    lane_corrections: list
    data: list


@dataclass
class EpochRecord:
    number: int
    first_cycle: int
    members: dict = field(default_factory=dict)
    awaited: set = field(default_factory=set)
    decided: bool = False
    decided_cycle: int = None
    kept: bool = False
    mask: int = 0
    length: int = 0
    started: bool = False
    participants: list = field(default_factory=list)
    ranked: list = field(default_factory=list)
    readable: bool = False
    dead: bool = False
    rows: list = field(default_factory=list)
    processed_rows: int = 0
    symbols: list = field(default_factory=list)
    groups_done: int = 0
    read_count: int = 0
    read_cycles: int = 0
    pair_cycles: list = field(default_factory=list)
    drained: bool = False
    skew: int = None


class LaneState:
    def __init__(self, index):
        self.index = index
        self.state = SEARCH
        self.beat_count = 0
        self.expected = None
        self.good = 0
        self.missed = 0
        self.strike = False
        self.lane_number = None
        self.invalid_run = 0
        self.epoch = None
        self.epoch_beats = 0
        self.first_write = None
        self.complete = set()
        self.fifo = deque()


class Receiver:
    """Expected behaviour of the port for a given lane input.

    Works cycle by cycle on lane_valid and lane_data, and gives the flits in
    order, the group records behind them, the counters and the degrade
    requests. Flit timing is not modelled, only order and content.
    """

    def __init__(
        self,
        multiplier=1,
        health_window=0x400,
        health_threshold=0x100,
        check_register_length=True,
        early_corrections=True,
    ):
        self.multiplier = effective_multiplier(multiplier)
        self.health_window = health_window & 0xFFFF
        self.health_threshold = health_threshold & 0xFFFF
        self.decoder_options = {
            "check_register_length": check_register_length,
            "early_corrections": early_corrections,
        }
        self.lanes = [LaneState(p) for p in range(LANES)]
        self.epochs = []
        self.read_epoch = 0
        self.previous_mask = 0
        self.flits = []
        self.groups = []
        self.events = []
        self.counters = Counter()
        self.lane_corrections = [0] * LANES
        self.window_counts = [0] * LANES
        self.window_groups = 0
        self.degrade_req = 0
        self.degrade_events = []
        self.opened = []
        self.fill_end = 0
        self.cycle = 0

    def run(self, cycles):
        for valid, beats in cycles:
            self.step(valid, beats)
        return self

    def step(self, valid, beats):
        cycle = self.cycle
        self.opened = []
        for lane in self.lanes:
            if valid >> lane.index & 1:
                lane.invalid_run = 0
                self._lane_beat(lane, beats[lane.index], cycle)
            else:
                lane.invalid_run += 1
                if lane.state != SEARCH and lane.invalid_run == SIGNAL_LOSS_CYCLES:
                    self._lose_lock(lane, "signal")

        # Awaited lanes are judged once every lane has had its beat of the cycle
        for epoch in self.opened:
            epoch.awaited = self._awaited(epoch)

        self._check_skew(cycle)
        self._decide(cycle)
        self._read(cycle)
        self._decide(cycle)
        self.cycle += 1

    # Lane alignment
    def _lane_beat(self, lane, beat, cycle):
        index = lane.beat_count
        lane.beat_count += 1

        if lane.state == SEARCH:
            payload = decode_field(beat) if is_am_candidate(beat) else None
            if payload is not None and popcount(payload[1]) >= 2:
                lane.state = VERIFY
                lane.good = 1
                lane.lane_number = payload[0]
                lane.expected = index + 1 + epoch_data_beats(payload[1], self.multiplier)
                self.events.append((cycle, lane.index, "verify"))
            return

        if lane.state == VERIFY:
            if index != lane.expected:
                return
            payload = decode_field(beat) if is_am_candidate(beat) else None
            if payload is None or payload[0] != lane.lane_number or payload[1] == 0:
                lane.state = SEARCH
                lane.expected = None
                self.events.append((cycle, lane.index, "search"))
                return
            lane.good += 1
            if lane.good < LOCK_GOOD_AMS:
                lane.expected = index + 1 + epoch_data_beats(payload[1], self.multiplier)
                return
            lane.state = LOCKED
            lane.missed = 0
            lane.strike = False
            self.events.append((cycle, lane.index, "locked"))
            self._take_am(lane, payload, index, cycle, locking=True)
            return

        if lane.expected is not None and index == lane.expected:
            if is_am_candidate(beat):
                lane.missed = 0
            elif lane.strike:
                # The position came from a kept mask, so one miss ends the lock
                self._lose_lock(lane, "markers")
                return
            else:
                lane.missed += 1
                if lane.missed == LOCK_MISSED_AMS:
                    self._lose_lock(lane, "markers")
                    return
            lane.strike = False
            payload = decode_field(beat)
            if payload is None:
                self.counters["map_errors"] += 1
            self._take_am(lane, payload, index, cycle)
            return

        if lane.epoch is None:
            return
        epoch = self.epochs[lane.epoch]
        if lane.epoch_beats == 0:
            lane.first_write = cycle
        lane.epoch_beats += 1
        # From the start of an epoch that is not read, and from the cut of one
        # that is, its beats are not stored.
        if not (epoch.started and not epoch.readable) and not epoch.dead:
            lane.fifo.append((epoch.number, beat, cycle))
        if epoch.decided and lane.epoch_beats >= epoch.length:
            lane.complete.add(epoch.number)

    def _take_am(self, lane, payload, index, cycle, locking=False):
        lane.epoch = None
        lane.epoch_beats = 0
        lane.first_write = None
        lane.expected = None
        epoch = self._open_epoch()

        # A lane that locks at an AM of an epoch whose map is decided writes
        # nothing of that epoch and joins at its next AM.
        if epoch is None and locking and self.epochs and self._current(self.epochs[-1]):
            latest = self.epochs[-1]
            lane.expected = index + 1 + latest.length
            lane.strike = latest.kept
            self.events.append((cycle, lane.index, f"late for epoch {latest.number}"))
            return

        if epoch is None:
            epoch = EpochRecord(number=len(self.epochs), first_cycle=cycle)
            self.epochs.append(epoch)
            self.opened.append(epoch)
        epoch.members[lane.index] = (index, payload, lane.lane_number)
        epoch.awaited.discard(lane.index)
        lane.epoch = epoch.number

    def _open_epoch(self):
        if self.epochs and not self.epochs[-1].decided:
            return self.epochs[-1]
        return None

    def _current(self, epoch):
        """An AM now belongs to this decided epoch while its lanes are in its first half."""
        beats = [self.lanes[p].epoch_beats for p in epoch.members if self.lanes[p].epoch == epoch.number]
        return bool(beats) and max(beats) < epoch.length // 2

    def _awaited(self, epoch):
        awaited = set()
        for lane in self.lanes:
            if lane.state == VERIFY and lane.good == LOCK_GOOD_AMS - 1:
                if lane.expected - lane.beat_count + 1 <= AWAIT_BEATS:
                    awaited.add(lane.index)
        return awaited

    def _map_waits(self, epoch):
        """Lanes whose AM the undecided map of the epoch still needs."""
        waits = [lane.index for lane in self.lanes if lane.state == LOCKED and lane.index not in epoch.members]
        for p in sorted(epoch.awaited):
            lane = self.lanes[p]
            if lane.state == VERIFY and lane.good == LOCK_GOOD_AMS - 1:
                waits.append(p)
        return waits

    def _counted(self, epoch):
        return [
            p
            for p in sorted(epoch.members)
            if self.lanes[p].state == LOCKED or epoch.number in self.lanes[p].complete
        ]

    def _written(self, p, epoch):
        lane = self.lanes[p]
        if lane.epoch == epoch.number:
            return lane.epoch_beats
        if epoch.number in lane.complete or (lane.epoch is not None and lane.epoch > epoch.number):
            return epoch.length
        return 0

    def _check_skew(self, cycle):
        # Skew of each lane that wrote beat 0 in this cycle
        for lane in self.lanes:
            if lane.first_write != cycle or lane.epoch is None:
                continue
            epoch = self.epochs[lane.epoch]
            for p in epoch.members:
                if p != lane.index:
                    ahead = self._written(p, epoch) - 1
                    epoch.skew = ahead if epoch.skew is None else max(epoch.skew, ahead)

        # Lanes more than 64 beats behind lose lock, not the lanes ahead
        for epoch in self.epochs[self.read_epoch :]:
            if epoch.started:
                continue
            if not any(self._written(p, epoch) > SKEW_LIMIT + 1 for p in self._counted(epoch)):
                continue
            behind = []
            for p in self._counted(epoch):
                lane = self.lanes[p]
                if lane.epoch == epoch.number and lane.first_write in (None, cycle):
                    behind.append(p)
            if not epoch.decided:
                behind += self._map_waits(epoch)
            for p in behind:
                self.counters["align_errors"] += 1
                self._lose_lock(self.lanes[p], "skew")

    def _lose_lock(self, lane, reason):
        self.events.append((self.cycle, lane.index, "lost " + reason))
        if lane.state == LOCKED:
            self.counters["lock_losses"] += 1
        lane.state = SEARCH
        lane.good = 0
        lane.missed = 0
        lane.strike = False
        lane.expected = None

        # Epochs that the lane wrote in full stay readable
        number = lane.epoch
        lane.epoch = None
        lane.first_write = None
        lane.fifo = deque(entry for entry in lane.fifo if entry[0] in lane.complete)
        if number is None or number in lane.complete:
            return
        epoch = self.epochs[number]
        epoch.members.pop(lane.index, None)
        if not epoch.started or lane.index not in epoch.participants:
            return
        epoch.participants.remove(lane.index)
        if epoch.read_count >= epoch.length or epoch.drained or lane.index not in epoch.ranked:
            return
        self.counters["align_errors"] += 1
        if epoch.readable and not epoch.dead:
            self._cut(epoch)

    def _decide(self, cycle):
        epoch = self._open_epoch()
        if epoch is None or self._map_waits(epoch):
            return
        if not epoch.members:
            self.epochs.pop()
            return

        votes = Counter(payload[1] for _, payload, _ in epoch.members.values() if payload is not None)
        ranked = votes.most_common()
        kept = not ranked or (len(ranked) > 1 and ranked[0][1] == ranked[1][1])
        if kept:
            mask = self.previous_mask
            self.counters["map_errors"] += 1
        else:
            mask = ranked[0][0]
        self.previous_mask = mask
        epoch.mask = mask
        epoch.kept = kept
        epoch.decided = True
        epoch.decided_cycle = cycle

        # With no mask since reset there is no width, and the spacing is that
        # of one lane.
        epoch.length = EPOCH_CHUNKS_PER_MULTIPLIER * self.multiplier // max(popcount(mask), 1)
        for p, (index, _, _) in epoch.members.items():
            lane = self.lanes[p]
            lane.expected = index + 1 + epoch.length
            lane.strike = kept
        self.events.append((cycle, None, f"epoch {epoch.number} mask {mask:x} kept {kept}"))

    # Deskew read
    def _read(self, cycle):
        waited = self._read_row(cycle)

        # A dark lane that the read or the map waits for is dropped at once.
        dark = [p for p in waited or [] if self.lanes[p].state == LOCKED and self.lanes[p].invalid_run >= DARK_CYCLES]
        if dark:
            crowded = any(len(lane.fifo) >= CROWDED_BEATS for lane in self.lanes)
            for p in dark:
                if crowded:
                    self.counters["align_errors"] += 1
                self._lose_lock(self.lanes[p], "dark")
            waited = self._read_row(cycle)

        # A beat for a full buffer costs the lanes that the read waits for
        # their lock, and the read goes on without them.
        full = [lane for lane in self.lanes if len(lane.fifo) > DESKEW_DEPTH]
        if waited and full:
            for p in waited:
                self.counters["align_errors"] += 1
                self._lose_lock(self.lanes[p], "full")
            self._read_row(cycle)

        # With nothing to wait for, the beat is lost and the lane overflows
        for lane in self.lanes:
            if len(lane.fifo) > DESKEW_DEPTH:
                lane.fifo.pop()
                self.counters["align_errors"] += 1
                self._lose_lock(lane, "overflow")

    def _read_row(self, cycle):
        """Reads one row if it can, else gives the lanes that the read waits for."""
        while self.read_epoch < len(self.epochs):
            epoch = self.epochs[self.read_epoch]
            for lane in self.lanes:
                while lane.fifo and lane.fifo[0][0] < epoch.number:
                    lane.fifo.popleft()
            if not epoch.decided:
                return self._map_waits(epoch)

            if not epoch.started:
                if cycle < self.fill_end:
                    return []
                counted = self._counted(epoch)
                if not counted:
                    self.read_epoch += 1
                    continue
                waiting = [p for p in counted if not self._has_head(p, epoch)]
                if waiting:
                    return waiting
                self._start(epoch, counted)

            if not epoch.participants or epoch.read_count >= epoch.length or epoch.drained or epoch.dead:
                self.read_epoch += 1
                continue
            waiting = [p for p in epoch.participants if not self._has_head(p, epoch)]
            if waiting:
                return waiting
            rows = 1
            if self._pair_read(epoch):
                rows = 2
                epoch.pair_cycles.append(cycle)
            for _ in range(rows):
                row = {p: self.lanes[p].fifo.popleft() for p in epoch.participants}
                epoch.rows.append({p: (entry[1], entry[2]) for p, entry in row.items()})
                epoch.read_count += 1
            epoch.read_cycles += 1
            self._process(epoch)
            if epoch.read_count >= epoch.length:
                self.read_epoch += 1
            return None
        return []

    def _pair_read(self, epoch):
        """Whether the read takes two beats from every lane of the epoch in this cycle.

        At two or three active lanes this drains the lag that a lost latest lane
        leaves behind the lanes ahead of it, which reads of one beat a cycle win
        back only at AMs and gaps.
        """
        width = popcount(epoch.mask)
        if width == LANES:
            return False

        # Single beats in the cycle that starts the read and in the next one,
        # while the read control does not have the epoch's map yet
        if epoch.read_cycles < 2:
            return False

        for p in epoch.participants:
            fifo = self.lanes[p].fifo
            if len(fifo) < 2 or fifo[1][0] != epoch.number:
                return False

        # The gearbox emits one logical beat of four chunks a cycle and holds
        # up to three, so a pair of six chunks at three lanes fits only while
        # the reads before leave it at most one. Two lanes always fit.
        if width == 3:
            held = epoch.read_count * width % LOGICAL_BEAT_CHUNKS
            return held <= 1
        return True

    def _has_head(self, p, epoch):
        fifo = self.lanes[p].fifo
        return bool(fifo) and fifo[0][0] == epoch.number

    def _start(self, epoch, counted):
        epoch.started = True
        epoch.participants = list(counted)
        numbers = {p: epoch.members[p][2] for p in counted}

        # Two active lanes with one logical number make the epoch unreadable.
        # A lane outside the mask carries none of its data and is not checked.
        active = [number for number in numbers.values() if epoch.mask >> number & 1]
        readable = not epoch.kept and popcount(epoch.mask) >= 2 and len(set(active)) == len(active)
        ranked = []
        for logical in mask_lanes(epoch.mask):
            carriers = [p for p in counted if numbers[p] == logical]
            if carriers:
                ranked.append(carriers[0])
            else:
                readable = False

        # A lane whose own AM leaves its number out of the mask writes blank
        # beats, so the map must not make it active.
        for p in counted:
            payload = epoch.members[p][1]
            if payload is not None and not payload[1] >> numbers[p] & 1 and epoch.mask >> numbers[p] & 1:
                readable = False
        epoch.ranked = ranked
        epoch.readable = readable
        if not readable and not epoch.kept:
            self.counters["align_errors"] += 1

        # An epoch that is not read is drained lane by lane at once.
        if not readable:
            for p in counted:
                fifo = self.lanes[p].fifo
                while fifo and fifo[0][0] == epoch.number:
                    fifo.popleft()
            epoch.drained = True
        self.events.append((self.cycle, None, f"epoch {epoch.number} read readable {readable}"))

    def _process(self, epoch):
        if not epoch.readable or epoch.dead:
            return
        while epoch.processed_rows < len(epoch.rows):
            row = epoch.rows[epoch.processed_rows]
            epoch.processed_rows += 1
            for p in epoch.ranked:
                epoch.symbols.extend(row[p][0])
            while len(epoch.symbols) >= (epoch.groups_done + 1) * GROUP_SYMBOLS:
                start = epoch.groups_done * GROUP_SYMBOLS
                self._deliver(epoch, epoch.symbols[start : start + GROUP_SYMBOLS], aborted=False)

    def _cut(self, epoch):
        self._process(epoch)
        start = epoch.groups_done * GROUP_SYMBOLS
        partial = epoch.symbols[start:]
        if partial:
            filled = partial + [0] * (GROUP_SYMBOLS - len(partial))
            self._deliver(epoch, filled, aborted=True)

            # The next epoch starts as the fill, a logical beat a cycle, ends
            missing = (GROUP_SYMBOLS - len(partial)) // LOGICAL_BEAT_SYMBOLS
            self.fill_end = self.cycle + missing - 2

        # The rest of the epoch is skipped in every buffer at once
        for lane in self.lanes:
            lane.fifo = deque(entry for entry in lane.fifo if entry[0] != epoch.number)
        epoch.dead = True
        self.events.append((self.cycle, None, f"epoch {epoch.number} cut"))

    def _first_beat_cycle(self, epoch, index):
        width = len(epoch.ranked)
        first_chunk = index * GROUP_CHUNKS
        latest = None
        for rank, p in enumerate(epoch.ranked):
            chunk = first_chunk + (rank - first_chunk) % width
            row = chunk // width
            if row >= len(epoch.rows):
                continue
            arrival = epoch.rows[row][p][1]
            latest = arrival if latest is None else max(latest, arrival)
        return latest

    # Decoding, flits and lane health
    def _deliver(self, epoch, symbols, aborted):
        index = epoch.groups_done
        epoch.groups_done += 1
        codewords = deinterleave(symbols)
        statuses = []
        outputs = []
        for codeword in codewords:
            if aborted:
                outputs.append(list(codeword))
                statuses.append(None)
            else:
                word, status = rs544.decode(codeword, **self.decoder_options)
                outputs.append(word)
                statuses.append(status)
        corrected_group = interleave(outputs)

        if aborted:
            corrected = False
            uncorrectable = True
        else:
            corrected = any(s.corrected for s in statuses)
            uncorrectable = any(s.uncorrectable for s in statuses)

        charges = [0] * LANES
        width = len(epoch.ranked)
        for stream, status in enumerate(statuses):
            if status is None:
                continue
            if status.uncorrectable:
                self.counters["uncorrectable"] += 1
                continue
            if status.corrected:
                self.counters["corrected"] += 1
            for symbol_index in status.error_indices:
                rank = correction_rank(width, index, symbol_index // 8, symbol_index % 8)
                charges[epoch.ranked[rank]] += 1
        if aborted:
            self.counters["uncorrectable"] += STREAMS

        data = group_data(corrected_group)
        record = GroupRecord(
            sequence=len(self.groups),
            epoch=epoch.number,
            index=index,
            mask=epoch.mask,
            active_lanes=list(epoch.ranked),
            first_beat_cycle=self._first_beat_cycle(epoch, index),
            aborted=aborted,
            corrected=corrected,
            uncorrectable=uncorrectable,
            statuses=statuses,
            lane_corrections=charges,
            data=data,
        )
        self.groups.append(record)
        # The contract leaves the data of an uncorrectable group open, so only
        # its flags are compared.
        self.flits.extend(group_flits(data, corrected, uncorrectable, checked=not uncorrectable))
        self.counters["groups"] += 1
        self._health(charges)

    def _health(self, charges):
        for p in range(LANES):
            self.lane_corrections[p] += charges[p]
            self.window_counts[p] += charges[p]
        if self.health_window == 0:
            return
        self.window_groups += 1
        if self.window_groups < self.health_window:
            return
        for p in range(LANES):
            if self.window_counts[p] > self.health_threshold:
                if not self.degrade_req >> p & 1:
                    self.degrade_events.append((len(self.groups), p))
                self.degrade_req |= 1 << p
        self.window_counts = [0] * LANES
        self.window_groups = 0

    def clear_degrade(self, lanes):
        self.degrade_req &= ~lanes & 0xF

    @property
    def locked(self):
        return sum(1 << lane.index for lane in self.lanes if lane.state == LOCKED)


def expected_flits(cycles, **options):
    """Flits that the port must produce for the given lane input."""
    return Receiver(**options).run(cycles).flits


# Decoder partition beats
def codeword_beats(word):
    return [word[8 * beat : 8 * beat + 8] for beat in range(rs544.CODEWORD_SYMBOLS // 8)]


def partition_output(received, aborted=False, **decoder_options):
    """Expected out_data beats, out_error bits and status of one codeword."""
    if aborted:
        return codeword_beats(received), [0] * 68, False, True
    word, status = rs544.decode(received, **decoder_options)
    errors = [0] * 68
    for index in status.error_indices:
        errors[index // 8] |= 1 << (index % 8)
    return codeword_beats(word), errors, status.corrected, status.uncorrectable
