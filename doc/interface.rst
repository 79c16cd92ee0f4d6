Cinclodes-FEC interface
=======================

This document gives what is seen at the ports and registers of ``cinclodes_fec``
and of its decoder partition ``fec_decoder``. It is written to be verified from:
every number and rule that a testbench needs is stated here once. The
architecture behind it is in the Cinclodes-FEC specification.

Symbols are ten bits wide. In every bus that carries symbols, symbol ``i`` sits in
bits ``[10i+9:10i]``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - function
   * - ``core_clk``
     - in
     - south, centre
     -
     - core clock, 1.41 GHz (709 ps)
   * - ``core_rst_n``
     - in
     - east
     -
     - core-domain reset, active low, asserted asynchronously
   * - ``lane_data[319:0]``
     - in
     - south
     - ``core_clk``
     - physical lane ``p`` in bits ``[80p+79:80p]``, eight symbols
   * - ``lane_valid[3:0]``
     - in
     - south
     - ``core_clk``
     - lane ``p`` carries a beat in this cycle
   * - ``flit_data[319:0]``
     - out
     - north
     - ``core_clk``
     - 32 corrected data symbols
   * - ``flit_valid``
     - out
     - north
     - ``core_clk``
     - a flit is present (valid only, no back pressure)
   * - ``flit_last``
     - out
     - north
     - ``core_clk``
     - the flit is the last of a codeword group
   * - ``flit_corrected``
     - out
     - north
     - ``core_clk``
     - with ``flit_last``: some codeword of the group was corrected
   * - ``flit_uncorrectable``
     - out
     - north
     - ``core_clk``
     - with ``flit_last``: some codeword of the group is uncorrectable
   * - ``degrade_req[3:0]``
     - out
     - north
     - ``core_clk``
     - physical lane ``p`` is asking to be retired
   * - ``ring_clk``
     - in
     - west
     -
     - register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - west
     -
     - ring-domain reset, active low, asserted asynchronously
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - west
     - ``ring_clk``
     - register ring input, one byte a cycle
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - west
     - ``ring_clk``
     - register ring output
   * - ``scan_en``, ``test_mode``
     - in
     - east
     - ``core_clk``
     - scan shift enable and test mode
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - east
     - per chain
     - scan chains: ``[4k+3:4k]`` partition ``k``, ``[19:16]`` top core
       domain, ``[20]`` ring domain
   * - ``mbist_en``
     - in
     - east
     - ``core_clk``
     - memory BIST mode
   * - ``mbist_done``, ``mbist_fail``
     - out
     - east
     - ``core_clk``
     - memory BIST result

Outputs are driven straight from registers. After ``core_rst_n`` is asserted,
``flit_valid``, ``flit_last``, both flags and ``flit_data`` are low from the second
``core_clk`` edge until the release, and ``degrade_req``, ``mbist_done`` and
``mbist_fail`` from the first. The flit registers sit behind the flit clock gate,
whose enable register holds any value at power-up, so they clear one edge after the
gate opens. The ring outputs are low from the first ``ring_clk``
edge after the assertion of ``ring_rst_n`` until its release.

Lane stream
-----------

The link partner sends a stream of codeword groups. A group is four RS(544,514)
codewords, one for each decoder stream, interleaved symbol by symbol: symbol ``j``
of the logical symbol stream belongs to stream ``j mod 4``. A logical beat is 32
symbols. A group is 68 logical beats (2,176 symbols), of which the first 2,056
symbols are data (64 logical beats and the first 8 symbols of logical beat 64) and
the rest is parity.

With ``A`` active lanes (4, 3 or 2), the partner cuts the logical symbol stream into
chunks of 8 symbols and sends chunk ``c`` of an epoch on the active lane of rank
``c mod A``, in physical beat ``c div A`` of that lane. Active lanes are ranked by
their logical lane number, lowest first. Every lane, active or not, carries beats at
the same rate. An inactive lane carries filler, which is ignored.

Time is cut into epochs. Each epoch starts with one alignment marker (AM) beat on
every lane, followed by ``L = 816 M / A`` data beats on every lane, where ``M`` is
``CONTROL.am_multiplier`` and ``A`` is the width that the epoch's AM announced
(``L`` is 204, 272 or 408 for ``M`` = 1). An epoch carries exactly ``3M`` codeword
groups, and every epoch starts a group on every lane.

``lane_valid[p]`` may be low in any cycle. The SerDes gearbox gives at least 16
valid beats in any 17 cycles on every lane. Beats are counted only when valid. In
every cycle, no lane may lead another by more than 64 beats, counted as in "Deskew
and lost alignment" below.

Alignment marker
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - symbol
     - content
   * - 0 to 3
     - fixed pattern ``0x2D9``, ``0x0B6``, ``0x371``, ``0x1CE``
   * - 4 to 7
     - four copies of the field word

The field word is ``{check[3:0], lane[1:0], mask[3:0]}`` (bits 9 to 6, 5 to 4 and 3
to 0). ``lane`` is the sending lane's logical number. ``mask`` bit ``l`` is set when
logical lane ``l`` is active in the epoch that this AM starts. With the payload
``p[5:0] = {lane, mask}``, the check bits are::

    check[0] = p[0] ^ p[1] ^ p[3] ^ p[4]
    check[1] = p[0] ^ p[2] ^ p[3] ^ p[5]
    check[2] = p[1] ^ p[2] ^ p[3]
    check[3] = ~(p[4] ^ p[5])

A beat is an AM candidate when at least three of symbols 0 to 3 equal the pattern.
A copy of the field word is good when its check bits match its payload. The AM's
field decodes to the payload carried by the most good copies, when at least two
good copies carry it and no other payload has as many; otherwise the field is
undecodable. One damaged symbol in an AM therefore changes neither its detection
nor its field.

Lock
~~~~

Each physical lane has its own lock state machine.

.. list-table::
   :header-rows: 1

   * - state
     - event
     - next
   * - search
     - AM candidate with a decodable field whose mask has two or more lanes
     - verify, one good AM, next AM expected after ``L`` beats from that mask
   * - verify
     - AM candidate at the expected beat, decodable, same lane number
     - verify with one more good AM, or locked at the third
   * - verify
     - anything else at the expected beat
     - search
   * - locked
     - any beat at the expected position
     - taken as the AM; four AMs in a row that are not candidates return the lane
       to search
   * - verify or locked
     - ``lane_valid[p]`` low for 16 cycles in a row
     - search (signal loss)
   * - locked
     - deskew overflow (skew above 64 beats)
     - search

The signal-loss watchdog runs in verify as well as in locked, because a lane
without signal cannot finish verifying. Only locked lanes that return to search
count in ``LOCK_LOSSES``.

A locked lane keeps the lane number that it locked with. While locked, the expected
spacing after each AM comes from the port's combined map of that epoch (below), and
not from the lane's own copy of the field, so a damaged field on one lane cannot
move its AM position.

Combined map
~~~~~~~~~~~~

For each epoch, the port combines the decoded fields of its locked lanes into one
map. The map of an epoch is decided when every locked lane has taken its AM of that
epoch, and every awaited verifying lane has locked or returned to search. The
awaited lanes are the verifying lanes with two good AMs whose third AM is due within
72 beats when the first AM of the epoch arrives. At start-up the lanes lock up to 64
beats apart, and this lets the epoch that completes every lane's lock be read. A
lane that locks at an AM of an epoch whose map is already decided joins the
following epoch and writes no beat of this one.

The epoch's mask is the value given by the most locked lanes. A locked lane's field
votes when it decodes, whether or not the AM beat was a candidate. When no locked
lane decodes its field, or two values tie, the previous mask is kept, ``MAP_ERRORS``
counts one and the epoch is not read, because its width and so its length are not
known. At the next AM position, a locked lane whose beat is not an AM candidate then
returns to search at once. A physical lane is active in the epoch when it is locked,
counted in the map and the mask has its lane number. When a lane in the mask has no
locked physical lane, two active lanes carry the same logical number, or fewer than
two lanes are active, the epoch is not read, nothing of it reaches the decoders, and
``ALIGN_ERRORS`` counts one. A locked lane whose number is not in the mask carries
no data of the epoch, so it may share its number with an active lane (a retired
lane, say) without harm. A locked lane whose own field decodes to a mask without its
lane number writes no data of that epoch, so the epoch is likewise not read when the
map makes that lane active. An epoch whose AM no locked lane takes (every lane
silent at an epoch boundary, say) counts in neither ``ALIGN_ERRORS`` nor
``MAP_ERRORS``, and each locked lane counts in ``LOCK_LOSSES``. The link is up while
epochs are read. Epochs that a lane delivered in full before it lost lock are still
read.

Deskew and lost alignment
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's data beats are buffered from the first data beat after the AM that
completes its lock, 68 beats deep, so the first epoch delivered after a lane locks
is the one that its third good AM starts. An epoch's read starts when its map is
decided, the previous epoch's read is done, and every lane counted in the map has
the epoch's first data beat at the head of its buffer. After a cut epoch it starts
no earlier than the last beats of the abort fill (below). The lanes counted in the
map of an epoch that is read are read together, one beat each in every cycle in
which each of them has a beat. At three and two lanes they are read two beats each
in a cycle in which each of them has two (the pair read of the Cinclodes-FEC
specification, "Deskew buffer and read"). Inactive lanes among them are read and their beats dropped. An epoch that is
not read is drained lane by lane instead. From its start, none of its lanes stores
another beat of it, and each buffer is emptied on its own up to the next epoch's
first beat. A lane that locks later keeps its beats from its epoch-start marker
until the next epoch's read starts.

Skew is the lead of one lane over another, in beats, in every cycle. A lane's place
is the number of beats of the stream it has passed since the first AM it sent, AM
beats included. A lane that goes dark keeps moving on in the stream, so it comes back
at its old place unless the far end moves it. The lead of lane ``p`` over lane
``q`` is ``p``'s place less ``q``'s at the end of the cycle. A cycle with
``lane_valid[p]`` low holds lane ``p``'s place, so each gap on one lane moves its lead
over the others by one beat. The skew rule is that no sending lane leads another by
more than 64 beats in any cycle, while every lane keeps at least 16 valid beats in any
17 cycles. Gaps may fall anywhere within these two rules, spread or bunched. The 68
places of a lane's buffer are the 64 beats of lead and the 4 of the write-to-read
pipeline.

Every pattern inside the rule loses nothing. No lane loses its lock, ``ALIGN_ERRORS`` stays unchanged, every group arrives
intact, and full-width groups keep the latency limit below. This holds at four, three
and two lanes, also where the lead is exactly 64 in the cycle of the leading lane's
AM, in the cycles while the map is decided after the latest lane's AM, and at every
phase of the other lanes' gaps (bench run ``skew``, and ``skew_rule`` for the whole
sweep). For example, a lane 61 beats ahead while no lane has a gap may see three gaps
on the other lanes 17 cycles apart just before its AM and take three of its own after
it. Its lead is 64 at its AM and 61 at the epoch starts. Note that the lead at an
epoch start can therefore be lower than between them, and a lane held a fixed number
of cycles ahead with spread gaps measures one beat more or less from one epoch to the
next.

A lane that writes its beat 65 of an epoch before, or in the same cycle as, some lane
of the map writes its beat 0 of that epoch is more than 64 beats ahead. The lanes that
the read or the map is waiting for at that moment (an empty buffer, or no AM yet for
the epoch) then lose lock, and ``ALIGN_ERRORS`` counts one for each. The read goes on
without them, so a lagging or silent lane cannot take the healthy lanes down with it.
The same holds whenever a beat arrives for a full buffer while the read waits on other
lanes.

Gap patterns that give a lead of 64 at every epoch start can lead by more between
them, and these are outside the rule. The patterns below have lane 1 64 beats ahead at
the epoch starts without gaps of its own before its AM. The other lanes have three
gaps 17 cycles apart, the last one the given number of beats before lane 1's AM, and
lane 1 has three gaps after its AM. The bench run ``skew_rule`` with ``+rule_f2``
gives these results:

.. list-table::
   :header-rows: 1

   * - last gap before lane 1's AM
     - largest lead
     - lead at lane 1's AM
     - lock losses
   * - 1 or 2 beats
     - 67
     - 67
     - none
   * - 3 to 9 beats
     - 67
     - 67
     - the three other lanes (``ALIGN_ERRORS`` 8)

The patterns whose last gap falls one or two beats before the AM are also checked in
the bench run ``skew``, where nothing may be lost.

When an active lane loses lock in the middle of an epoch, the read stops. The
codeword group that was open is completed with zero symbols marked as aborted, and
comes out with ``flit_uncorrectable`` on its last flit (``GROUPS`` counts it and
``UNCORRECTABLE`` its four codewords). The fill takes one cycle for each missing
logical beat. The rest of the epoch is not read. Every buffer drops its beats of
that epoch in the cycle after the loss, and drops those still to come as they
arrive. Reading resumes at the next epoch whose map can be read, at the earliest as
the fill ends, because the decoder streams take one logical beat a cycle. Groups of
the epoch that had not started are not delivered.

A group is open once a logical beat of it has gone to the decoders, which at four
lanes is as soon as the read has taken a beat of it. At three and two lanes a read
beat carries three or two chunks, so a cut can find a few chunks of the next group
gathered but no logical beat sent. These are dropped, and that group is neither
delivered nor counted. A lane lost before the read of its epoch has started (dark
after its first few data beats, say) leaves that epoch unread, with no aborted
group.

A lane that the read or the map waits for is dropped as soon as it has had no valid
beat for two cycles in a row, which the gap rule never allows a lane that is sending.
A dark lane that nothing waits for yet, one ahead of the others whose buffer still
holds beats, is dropped by the watchdog or once the read reaches its last beat. The
read therefore does not fall behind the other lanes, and no other lane loses its
lock, whether the next epoch's AMs keep the dark lane in their mask or leave it out
(a degrade that the far end announces at that epoch). In the second case that epoch
is read at the narrower width as soon as the fill of the open group ends. For example,
when lane 1 goes dark 13 beats into the last group of an epoch while lane 3 runs 64
beats ahead, the read drops lane 1 five cycles later, when its buffer runs empty. The
open group leaves flagged with 13 logical beats received and 55 filled, and lane 3
keeps its lock (bench runs ``uncorrectable`` and ``dark_lane``). In either case the
full-width groups after the lane's return take 119 cycles, and up to 122 with valid
gaps.

This includes a lane that was the latest when it went dark, is retired by the mask of
that epoch or the next, and comes back ahead of the lanes left. Its loss leaves the
read behind the latest lane left by that lane's lead over the dark lane: the fill of
the cut group, and the beats of the next epoch that the lanes left hold by then.
While the width is degraded the read takes two beats a cycle from every lane that
holds two, so it runs up to two beats closer to the latest lane's writes than at
four lanes, and the lag is won back before the lane can lock again. No lane loses
its lock, ``ALIGN_ERRORS`` counts as the rules below give, every group from the
next epoch on arrives intact, and full-width groups after the return keep the latency
limit. For example, lane 2 is the latest, the three other lanes run 20 beats ahead
of it, and lane 2 sends no valid beat from its data beat 190 of a four-lane epoch
on. The AMs of the next six epochs leave it out of their mask, and the far end
moves its stream 80 beats on, so it sends again from its AM of the second epoch
after the loss, 60 beats ahead of the other lanes. The open group leaves flagged,
the three-lane epochs are read whole, lane 2 locks at its third AM and keeps its
lock, ``LOCK_LOSSES`` is 1 and ``ALIGN_ERRORS`` 1, and the four-lane groups after
the return take 119 cycles (bench runs ``uncorrectable`` and ``return_ahead``).

An active lane that goes dark and sends again locks at its third good AM, and
``LOCK_LOSSES`` counts one. While the next epochs' AMs keep the lane in their mask,
``ALIGN_ERRORS`` counts one for each epoch from the one in which it went dark to the
one before it is locked again: the epoch cut at its loss, or not read when it went
dark before the epoch's first data beat, and each epoch not read after it. For
example, a lane that goes dark inside epoch ``n`` and sends again from the AM of
epoch ``n+2`` is locked again at the AM of epoch ``n+4``, and costs epochs ``n`` to
``n+3``, four. A lane that goes dark at the AM of epoch ``n`` and sends again from
the next AM costs epochs ``n`` to ``n+2``, three. When the next epoch's AMs leave
the lane out of their mask, those epochs are read, and only the epoch cut at its
loss counts. ``ALIGN_ERRORS`` counts one more when the lane is dropped before the
watchdog while another lane's buffer holds 60 or more beats (another lane about 56
or more beats ahead of it at four lanes, and about 58 at three and two lanes, where
the read runs closer to the writes). An inactive lane that goes dark costs no group.

Only the beats of the epoch that a lane was writing are lost with its lock. For
example, a lane 60 beats ahead of the others that loses its signal a few beats into
epoch ``n+1`` still delivers all of epoch ``n`` from its buffer. Epoch ``n+1`` then
has no locked lane for that lane's number and is not read. A lane that goes dark at
its AM of epoch ``n+1`` (its AM beat not sent), or after that AM and before the first
data beat of epoch ``n+1``, keeps the beats of epoch ``n`` that the read has not
taken, and epoch ``n`` is read whole, whatever the lane's lead and the width
(bench runs ``uncorrectable`` and ``dark_lane``).

This also holds when the dark lane is dropped before the watchdog. For example, lane
1 is the latest lane, lane 3 runs exactly 64 beats ahead of it, and lane 1 sends no
valid beat from its AM of epoch ``n+1`` on. When lane 3 writes beat 65 of epoch
``n+1``, lane 1 is dropped for skew, since it has no AM of that epoch. The read of
epoch ``n`` is then a few beats short of its end, and it still takes the beats of
epoch ``n`` that lane 1 holds before lane 1 leaves it. Epoch ``n`` arrives whole, and
``ALIGN_ERRORS`` counts the epochs that the map rules above leave unread, plus one
for the early drop (bench run ``uncorrectable``).

Flit output
~~~~~~~~~~~

Each codeword group leaves as 65 flits. Flits 0 to 63 carry logical beats 0 to 63
of the group, with ``flit_data`` symbol ``i`` equal to symbol ``i`` of the logical
beat. Flit 64 has ``flit_last`` set, carries the first 8 symbols of logical beat 64
in symbols 0 to 7 and zeros in symbols 8 to 31, and carries the group's status:

- ``flit_corrected`` is 1 when at least one of the group's four codewords was
  corrected (at least one symbol changed) and was correctable;
- ``flit_uncorrectable`` is 1 when at least one codeword is uncorrectable or the
  group was aborted.

A codeword is uncorrectable when Chien search finds a number of roots in positions 0
to 543 other than the degree of Lambda, or when that degree differs from the
solver's register length. An aborted codeword, and one that the solver already shows
to be uncorrectable (the second rule), is delivered as received. One that only the
root count shows has partly left by the time it is known, so its symbols carry the
corrections at the roots that were found. The data of a group flagged uncorrectable
is not to be trusted either way, and a testbench checks only the flags of such a
group.

Both flags are 0 on flits without ``flit_last``. Flits 0 to 63 of a group come in
consecutive cycles, and flit 64 follows flit 63 after three idle cycles. Consecutive
groups never share a cycle and never reorder. Parity is never delivered.

Latency and rate
~~~~~~~~~~~~~~~~

Latency is counted from the cycle in which the first beat of a group has arrived on
every active lane to the cycle of the group's first flit. At full width it is at most
130 cycles, valid gaps included. With every ``lane_valid`` high in every cycle it is
exactly 119 cycles for every group at full width, whatever the skew. In the bench's
sweeps the groups after a dark or retired lane's return take 119 cycles, and up to
122 with valid gaps. At full width with every ``lane_valid`` high except on AM beats, one
group leaves every 68 cycles, a codeword interval of 17 cycles.

Degrade requests
~~~~~~~~~~~~~~~~

Each corrected symbol of a correctable codeword is charged to the physical lane that
carried it, using the map of the epoch in which its group arrived. Corrections in
uncorrectable codewords are not charged. Counting runs over windows of
``HEALTH_WINDOW`` codeword groups, which count every group that the decoders
deliver, aborted and uncorrectable ones included. At the end of a window,
``degrade_req[p]`` is set for each lane ``p`` whose corrections in that window
exceed ``HEALTH_THRESHOLD``, and the window's counts restart from zero. While
``HEALTH_WINDOW`` is 0 nothing is counted, so a group charged then counts in no
window, and the first window after the register leaves 0 holds only groups charged
after that. ``degrade_req[p]`` stays set until cleared through ``CLEAR``. When a
clear and a new set of the same lane fall in the same cycle, the request stays set.

Register ring
-------------

The ring carries frames of seven bytes, one byte a ``ring_clk`` cycle, with
``ring_in_valid`` high for all seven. Frames may follow each other with no gap. A
frame starts with the first valid byte after a cycle without valid, or with the byte
after a frame's seventh. The status of a write is decided by its address alone,
because byte 0 leaves before the data has arrived.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - ``{op[1:0], status[1:0], 4'b0}``: op 1 is read, 2 is write, 0 and 3 do
       nothing; status as below
   * - 1
     - hop count
   * - 2
     - register address
   * - 3 to 6
     - data, most significant byte first

A frame whose hop count is 0 is for this port: it is executed, its status is
written, read data replaces bytes 3 to 6, and it leaves with hop count 255. A frame
with hop count 255 passes unchanged. Any other frame leaves with its hop count
less one. Every frame leaves ``ring_out`` exactly 4 ``ring_clk`` cycles after it
entered, byte for byte, in order.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - not executed (op 0 or 3, or not for this port)
   * - 1
     - done
   * - 2
     - refused: a counter read or a write of ``SNAPSHOT`` or ``CLEAR`` whose
       address the ring decodes while it sees the core domain in reset, or a
       counter read while a snapshot is busy. Nothing is started.
   * - 3
     - no such register, or a write to a read-only register; nothing changes

Frames are executed one at a time in ring order, so two ring accesses never meet on
one register.

Registers
~~~~~~~~~

Registers are 32 bits. The configuration registers live in the ring domain. The
counters and status live in the core domain and are read through a snapshot.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - ``0x0FEC0544``
     - fixed value
   * - 0x01
     - ``CONTROL``
     - RW
     - ``0x00000001``
     - ``[7:0] am_multiplier`` (``M``, 1 to 255; 0 acts as 1)
   * - 0x02
     - ``HEALTH_WINDOW``
     - RW
     - ``0x00000400``
     - ``[15:0]`` window in codeword groups; 0 stops degrade requests
   * - 0x03
     - ``HEALTH_THRESHOLD``
     - RW
     - ``0x00000100``
     - ``[15:0]`` corrections a lane may have in one window
   * - 0x04
     - ``SNAPSHOT``
     - RW
     - 0
     - write ``[0]`` = 1 starts a snapshot; read ``[0]`` busy, ``[1]`` done,
       ``[2]`` error
   * - 0x05
     - ``CLEAR``
     - WO
     -
     - write ``[0]`` = 1 clears every counter, ``[7:4]`` clears
       ``degrade_req[3:0]``
   * - 0x10
     - ``STATUS``
     - RO, snapshot
     - 0
     - ``[3:0]`` lane locked, ``[4]`` link up, ``[11:8]`` active physical lanes of
       the epoch being read, kept until the next read starts, and 0 before the
       first read, after the loss of an active lane and during an epoch that is
       not read,
       ``[23:16]`` logical number of lane ``p`` in ``[2p+17:2p+16]``,
       ``[27:24]`` ``degrade_req``
   * - 0x11
     - ``GROUPS``
     - RO, snapshot
     - 0
     - codeword groups delivered
   * - 0x12
     - ``CORRECTED``
     - RO, snapshot
     - 0
     - codewords corrected
   * - 0x13
     - ``UNCORRECTABLE``
     - RO, snapshot
     - 0
     - codewords uncorrectable or aborted
   * - 0x14 to 0x17
     - ``LANE_CORRECTIONS0`` to ``3``
     - RO, snapshot
     - 0
     - corrected symbols charged to physical lane 0 to 3
   * - 0x18
     - ``ALIGN_ERRORS``
     - RO, snapshot
     - 0
     - skew overflows, unreadable epochs and active lanes lost in the middle of
       an epoch that is read. An epoch whose mask was kept counts in
       ``MAP_ERRORS`` only.
   * - 0x19
     - ``MAP_ERRORS``
     - RO, snapshot
     - 0
     - AMs of locked lanes with an undecodable field, and epochs whose mask was
       kept
   * - 0x1A
     - ``LOCK_LOSSES``
     - RO, snapshot
     - 0
     - locked lanes returned to search

Counters are 32 bits and stop at ``0xFFFFFFFF``. Reads of unused addresses and writes
to read-only ones return status 3. Bits outside the fields of ``CONTROL``,
``HEALTH_WINDOW`` and ``HEALTH_THRESHOLD`` read as 0 and are ignored when written.

A counter read returns the value that the last completed snapshot holds. A reset of
either domain discards that snapshot (see "Resets"). A counter read whose frame meets
the assertion of ``core_rst_n`` ends with status 2, or with status 1 and the value of
the last snapshot.

Outcomes where requests meet:

- Snapshot against an increment: the snapshot holds every counter's value at the end
  of one core cycle, the capture cycle, including that cycle's increments.
- Clear against an increment: the counter restarts at that cycle's increment, so no
  event after the clear is lost.
- ``degrade_req`` clear against a new set in the same cycle: the request stays set.
- A write of ``SNAPSHOT`` while a snapshot is busy, or of ``CLEAR`` while a clear is
  busy, is done (status 1) and starts nothing new.
- A write of ``SNAPSHOT`` or ``CLEAR`` against the assertion of ``core_rst_n``: the
  frame ends with status 2 and starts nothing when the ring sees the core in reset
  as it decodes the address. Otherwise it ends with status 1, and a ``SNAPSHOT``
  write then always ends with the done bit. A snapshot that completes before the
  ring sees the reset leaves ``SNAPSHOT`` at 2. One that is busy when the ring sees
  the reset, or whose last byte arrives while the ring sees the core in reset, ends
  at once with the done and error bits (``SNAPSHOT`` reads 6) and holds no counters.
  A ``CLEAR`` write whose last byte arrives while the ring sees the core in reset
  starts nothing, and a busy clear ends without a sign. Nothing is lost, since the
  reset clears the counters and ``degrade_req`` itself and the ring sees the
  release within three ``ring_clk`` cycles, long before a lane can lock.
- Configuration written on the ring reaches the core domain within 200 ns. The order
  of a configuration write and an epoch boundary is free. The length of an epoch
  comes from the ``am_multiplier`` that the core holds four ``core_clk`` cycles
  before the epoch's map is decided (*interface_probes_1*). A change while the link
  is up keeps the lock when the partner changes its epoch length at that epoch.
  Otherwise no locked lane finds an AM where the core expects one. ``MAP_ERRORS``
  counts each lane's field and the kept mask, and one AM later every lane returns to
  search (``LOCK_LOSSES`` counts each). When the core's epoch is the longer, the
  groups read beyond the partner's epoch come out with ``flit_uncorrectable``. When
  it is the shorter, the rest of the partner's epoch is not delivered. The lanes
  lock again once the core's ``am_multiplier`` and the partner's epoch length agree.
- An AM map change against a lane's lock loss in the same epoch: the lock loss wins,
  and if the lost lane is in the new mask the epoch is not read.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles, and at least 4 ``ring_clk`` cycles
     - every core-domain register returns to its reset value: lanes unlocked,
       buffers empty, decoders emptied, flit and degrade outputs low, counters zero.
       The core's copy of the configuration is reloaded from the ring domain within
       200 ns of the release. The ring keeps passing frames, and accesses that need
       the core end with status 2. The reset also discards the last snapshot, so
       ``STATUS`` and the counters read 0 with status 1 after the release until the
       next snapshot completes. ``SNAPSHOT`` reads with status 1 and keeps its bits
       during and after the reset, so its done bit may belong to a snapshot taken
       before the reset. A snapshot that the reset cuts or meets at its start ends
       with the done and error bits ("Outcomes where requests meet").
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ring registers return to their reset values, ``SNAPSHOT`` reads 0 and the
       last snapshot is discarded, so ``STATUS`` and the counters read 0 until the
       next snapshot completes. The ring outputs are low, and frames inside the ring
       stage are lost. The core keeps running and receives the reset configuration
       within 200 ns, as after any write.

Both resets may be asserted together, in any order. While a reset is asserted, its
domain's inputs are ignored: lane beats are dropped, ring frames are not executed or
forwarded. The first cycle after the release of ``core_rst_n`` may carry a lane beat;
it is handled like any other. The first ``ring_clk`` cycle after the release of
``ring_rst_n`` may carry the first byte of a frame.

Test modes
----------

In ``shift`` mode (``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns) the scan
chains shift from ``scan_in`` to ``scan_out``. Chain data is inverted along a chain,
since the kit's scan flops give an inverted output.

Memory BIST runs while ``mbist_en`` is 1, with both resets released and the clocks at
their functional periods. It runs March C- on all 16 macros, eight at the top and two
in each partition. ``mbist_done`` rises when every macro is tested and stays high
while ``mbist_en`` is 1; ``mbist_fail`` is valid with it. A run started with no lane
locked takes exactly 1,290 ``core_clk`` cycles: ``mbist_done`` rises on the 1,290th
rising edge, counting the first edge that samples ``mbist_en`` high as the first. That
is 1,280 cycles of March C- on the 128 words of the partition buffers and 10 cycles of
start-up and result registers. Lane beats are ignored in this mode.

BIST may also be started while traffic flows. Since it overwrites every buffer macro,
the block then ends the traffic inside it. Counting from the rising edge that first
samples ``mbist_en`` high:

- A group whose flit 0 was sent on that edge or earlier is completed in the usual
  cycles. Its last flit carries ``flit_uncorrectable`` unless that flit too was sent
  on that edge or earlier.
- Every other group that the block holds is dropped. None of its flits is sent, and
  ``GROUPS``, ``CORRECTED`` and ``UNCORRECTABLE`` do not count it. It still counts
  in the lane-health window, and with ``mbist_en`` held until ``mbist_done`` the
  decoders flag its codewords, so it charges no lane.
- Every lane that is locked or verifying returns to search on the second edge after
  it, as after a loss of signal.

``GROUPS`` counts the completed group. When its last flit leaves six or more cycles
after that edge, its four codewords count in ``UNCORRECTABLE`` and its
``flit_corrected`` is 0. Otherwise the decoders had read all of the group before BIST
took their buffers, so its codewords count, and ``flit_corrected`` is set, as usual.
``LOCK_LOSSES`` counts every lane that was locked. When BIST starts within an epoch
that is read, ``ALIGN_ERRORS`` counts each active lane that has not yet sent its AM
of the next epoch.

Lane beats are taken again from the second edge that samples ``mbist_en`` low. The
lanes lock as after a reset, so the first group delivered is the first of the epoch
that the third good AM after that starts, and it and the groups after it are
delivered as in normal operation. The configuration and the counters keep their
values. For example, with every ``lane_valid`` high and ``mbist_en`` raised while
flit 4 of a group leaves and held until ``mbist_done``, that group leaves in full
with ``flit_uncorrectable`` and ``flit_corrected`` at 0, and all four of its codewords
count in ``UNCORRECTABLE``. No flit follows until the lanes have locked again, and
the first group after BIST starts about 550 cycles after ``mbist_en`` falls (bench
run ``mbist``).

Decoder partition ports
-----------------------

All ports of ``fec_decoder`` are on its south edge and timed by ``core_clk``. Every
input enters a register and every output leaves one. The partition takes ``P``
symbols a beat, set by ``DECODER_PARALLELISM`` (8 in the top, 4 the lowest), so a
codeword is ``544/P`` beats (68 at 8, 136 at 4).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, at least 8 cycles
   * - ``enable``
     - in
     - high from at least two cycles before the first ``in_valid`` while traffic
       may arrive, and in memory BIST
   * - ``in_data[10P-1:0]``, ``in_valid``
     - in
     - beat ``b`` of a codeword holds its symbols ``Pb`` to ``Pb+P-1``
   * - ``in_first``
     - in
     - with beat 0; exactly ``544/P`` valid beats form a codeword
   * - ``in_abort``
     - in
     - on any beat: the codeword is uncorrectable and passes uncorrected
   * - ``in_epoch[1:0]``
     - in
     - epoch tag, constant over a codeword
   * - ``out_data[10P-1:0]``, ``out_valid``
     - out
     - corrected beat; the ``544/P`` beats of a codeword leave in consecutive
       cycles
   * - ``out_first``, ``out_last``
     - out
     - beat 0, beat ``544/P-1``
   * - ``out_epoch[1:0]``
     - out
     - the codeword's tag
   * - ``out_error[P-1:0]``
     - out
     - symbol ``i`` of this beat was changed
   * - ``out_corrected``, ``out_uncorrectable``
     - out
     - with ``out_last``: codeword status
   * - ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - in, out
     - memory BIST of the two buffer macros
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan

Symbol ``j`` of a codeword is the coefficient of ``x^(543-j)``, so symbol 0 leaves
first and the 30 parity symbols last. The decoder's latency is fixed: beat 0 leaves
``out_data`` exactly ``D`` cycles after the last beat entered ``in_data``, whatever
the data, the errors and the input cadence. ``D`` is 40 at ``P`` = 8 and 70 at ``P``
= 4, as measured by the partition's unit testbench (runs ``full`` and ``gaps``,
*partition_figures*).

Memory BIST takes both buffer macros while ``mbist_en`` is high, and beats may go on
arriving meanwhile (with ``enable`` high). A codeword then leaves with
``out_uncorrectable``, and ``out_corrected`` at 0, when ``mbist_en`` is sampled high
on any rising edge from the one that samples its ``in_first`` to the second edge
before the one that sends its ``out_last``. This includes a codeword that is being
read out when ``mbist_en`` rises. Its beats still leave at the usual latency, but
its data is not to be trusted. The buffer's write and read positions run on through
BIST, so codewords whose ``in_first`` comes after the last edge with ``mbist_en`` high
are decoded as usual, and a stream can go on after BIST.
