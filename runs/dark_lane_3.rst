Return of a retired latest lane, three attempts
===============================================

When the lane that goes dark was the latest and the next mask retires it, the read
stays behind the lanes left by their old lead over the dark lane, and wins that back
only one beat at each AM and valid gap of the latest of them. A lane that returns 60
beats ahead of the latest lane left, inside the skew rule, then needs more than its
68 places. Release 1.2 fails 110 of the 2,380 cases of the retired lane sweep and
``uncorrectable``'s retired case 3 this way (runs/dark_lane_2.rst, design review row
G3). This record covers three attempts at the case: the first is in the 1.2 RTL, the
second is a trial patch that skips the rest of the cut epoch at once, and the third
is a bound on what the lane's own macros could hold in any arrangement.

All runs used the 1.2 bench (release 1.1's bench patch, then eco/1.2/bench.patch) on
copies of the 1.2 sources, built by Verilator with the sign-off's flags at ``-O1``.
Three scratch copies were made for the measurements: the 1.2 RTL with a passive
probe in the bench, the same with 256-deep buffers, and the trial patch with the
probe. The probe prints, for each retired lane case, the occupancy of every buffer
at the first epoch start after the loss and in the cycle in which the returning lane
locks, and the largest occupancy of every buffer after that. Neither the probe nor
the deep buffers are committed.

The lag, measured
-----------------

We take the lag as the occupancy of the latest lane left, less the 4 beats that a
lane in step with the read holds, in the cycle in which the returning lane locks.
The read then wins one more beat at that lane's next AM before it reaches the
returning lane's marker, so the returning lane needs ``60 + 4 + lag - 1`` places.
The copy with 256-deep buffers confirms this. Its returning lane peaked at exactly
that figure in 109 of the 110 cases, and 4 beats lower in the one case with valid
gaps. Its other lanes behave as in the 1.2 RTL until a buffer passes 68, and the
cases in which the returning lane passed 68 are exactly the 110 that fail on 1.2.
In 107 of them the lag is the latest lane's lead over the dark lane less 3, one beat
for each AM between the loss and the lock.

.. list-table::
   :header-rows: 1

   * - lag at the lock (1.2)
     - cases (four lanes, three lanes)
     - places needed, measured
     - full-width latency above 130 with deep buffers
     - pass with the read jump
   * - 6 to 9
     - 15 (7, 8)
     - 69 to 72
     - 0
     - 7
   * - 10 to 14
     - 18 (7, 11)
     - 69 to 77
     - 1
     - 8
   * - 15 to 19
     - 19 (7, 12)
     - 78 to 82
     - 7
     - 6
   * - 20 to 29
     - 26 (9, 17)
     - 83 to 92
     - 9
     - 5
   * - 30 to 39
     - 13 (4, 9)
     - 93 to 102
     - 4
     - 1
   * - 40 to 49
     - 13 (7, 6)
     - 103 to 112
     - 7
     - 0
   * - 50 to 55
     - 6 (2, 4)
     - 113 to 118
     - 2
     - 0

The deep buffers show a second limit that the overflow had hidden. The full-width
groups after the return take ``118 + lag`` cycles while the read still lags, so 30 of
the 43 four-lane cases (lag 14 to 51) break the 130-cycle limit however many places
there are. With 256 places the retired lane sweep fails exactly these 30, with groups
of 132 to 169 cycles, and nothing else::

    NOTE ... retired case 1: width 4 mask 1111, lane 1 dark at beat 137, retired by the next mask, back 60 beats ahead, ahead 42 0 49 61: ... latency after the return 152 to 157, 16 errors

The three-lane cases return to three lanes, where the limit does not apply.

Attempt 1, the 1.2 RTL
----------------------

The 1.2 RTL starts the abort fill in step with the drained rest of the cut epoch,
starts the next epoch without waiting for the fill, and drops a dark lane that the
read waits for after two empty cycles (runs/dark_lane_2.rst). That removes the wait
and the fill tail from the budget, and every return in line passes. What is left is
the lag itself, which the read keeps because it pops every lane left one beat a
cycle through the rest of the cut epoch and every epoch after it.

Attempt 2, a read jump over the cut epoch's rest
------------------------------------------------

eco/1.2/trial/read_jump.patch applies after eco/1.2/rtl.patch. It is a trial and is
not part of the release's patch set. When an active lane is lost in an epoch that is
read, and the next epoch does not start in that cycle, the crossbar pops nothing and
sends a skip to every participating locked lane whose head is not its marker. Each
buffer then drops the beats ahead of its buffered marker in one cycle, from the
slots when the marker is among them, and otherwise with every slot and a jump of the
macro read address by the rest. A lane that has no marker buffered yet drops its
whole queue and every beat written until its marker arrives. The read holds for a
cycle while the buffers settle, and starts the next epoch only once the abort fill is
within two beats of its end, since the next epoch's beats must not reach the gearbox
under the fill. The sweeps below found no group that the 1.2 RTL delivers and the
trial drops. The trial adds 12 flip-flops (a skip per lane in the crossbar, and a
marker-held and a seeking flag in each buffer).

The reproduction is
``make -f eco/patch.mk eco2-sources BUILD=<folder> ECO2_RTL_PATCH="eco/1.2/rtl.patch
eco/1.2/trial/read_jump.patch"``, which applies every patch with the exact rule. In
the table below, the release 1.2 figures of the retired lane sweep and of
``uncorrectable`` were run again with the probe and match runs/dark_lane_2.rst. The
other 1.2 figures are from that record.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2
     - read jump (trial)
   * - retired lane sweep, 2,380 cases
     - 110 fail
     - 83 fail, all of them among the 110
   * - returns 60 ahead, latest lane left 4 or fewer beats ahead of the dark lane
     - 730 of 730 pass
     - 730 of 730 pass
   * - returns 60 ahead, more than 4, no gaps
     - 26 pass, 109 fail
     - 53 pass, 82 fail
   * - returns 60 ahead, more than 4, gaps
     - 136 pass, 1 fail
     - 136 pass, 1 fail
   * - returns in line
     - pass
     - pass
   * - skew rule sweep, 435 cases
     - pass
     - pass, full-width latency up to 119 cycles, 122 with gaps
   * - F2 patterns
     - lead 67, none lost at 1 or 2 beats, 3 locks and ``ALIGN_ERRORS`` 8 at 3 to 9
     - the same
   * - dark lane sweep of the 1.1 bench with the 1.2 count rule, 7,728 cases
     - pass
     - pass, 119 cycles at four lanes after the event, 122 with gaps
   * - twelve runs
     - eleven pass, ``uncorrectable`` fails on its retired case 3
     - the same

By family, the failures of the retired lane sweep were:

.. list-table::
   :header-rows: 1

   * - cases
     - count
     - release 1.2
     - read jump
     - 256-deep buffers
   * - four lanes, dark lane latest, no gaps
     - 136
     - 41
     - 40
     - 29 (latency)
   * - four lanes, dark lane latest, gaps
     - 136
     - 1
     - 1
     - 0
   * - four lanes, boundary
     - 236
     - 1
     - 1
     - 1 (latency)
   * - three lanes, dark lane latest, no gaps
     - 182
     - 66
     - 40
     - 0
   * - three lanes, boundary
     - 236
     - 1
     - 1
     - 0
   * - dark lane ahead or in the middle, with or without gaps
     - 1,454
     - 0
     - 0
     - 0

The jump passes 27 of the 110, 26 of them at three lanes, against the 76 that the
analysis in runs/dark_lane_2.rst expected. That analysis let the next epoch start
right behind the jump, but the fill of the open group cannot be hurried, as it
already sends one logical beat a cycle, the decoder streams' full rate. Every loss
in the sweep falls in the epoch's last group or at its boundary. At four lanes a lane
beat is one logical beat, so the fill of the rest of that group lasts as long as
popping the rest of the epoch did. The lag is unchanged in 41 of the 43 four-lane
cases and one beat larger in one. The one four-lane pass lost its lane at beat 137,
with no group open, so the whole last group was skipped and the lag fell from 39 to
0. At three
lanes a lane beat is three quarters of a logical beat, so the fill ends after three
quarters of the rest, and the jump wins about a quarter of the rest, 0 to 26 beats.
``uncorrectable``'s retired case 3 (three lanes, lane 0 dark at beat 260 of 272)
wins 3 of its 17 beats and still fails as before::

    PROBE case 3 lane 0 ... lock 67744 occ 0 21 63 41 peak 68 ...     (1.2)
    PROBE case 3 lane 0 ... lock 67744 occ 0 18 60 38 peak 68 ...     (read jump)
    ERROR ... retired case 3: width 3 mask 0111, lane 0 dark at beat 260, ... back 60 beats ahead, ahead 0 20 62 40 (the dark lane alone): LOCK_LOSSES 2, expected 1

Two earlier versions of the trial also skipped when the next epoch started in the
very cycle of the cut, and so skipped that whole epoch. The sweeps caught it, with 8
retired lane cases failing on the first version and 6 dark lane cases on the second,
all at the epoch boundary, with groups of the next epoch missing or ``ALIGN_ERRORS``
one low. The committed trial leaves the skip out in that cycle.

Timing, estimated
~~~~~~~~~~~~~~~~~

No synthesis or layout was run for the trial. The worst paths of the retimed 1.2 top
start at ``u_map.late_count[2]`` and end at ``u_crossbar.pop`` and
``u_map.decided``, with +8.3 ps in the layout timer and +12.6 ps at sign-off. The
trial does not touch the map, so the paths to ``decided`` keep their slack. At the
read, ``start_ready`` takes two more inputs, the skip flags and the fill compare
(``group_beat`` at 65 or more), both straight from registers, and the pop register
takes a branch selected by ``cut_now``, also from registers, below the select of
``start_ready``. The late input, the lanes kept after ``blame_now``, passes one more
AND at most, which we put at up to one gate (roughly 10 ps), so the ECO stage could
need repair there. The new skip flags take ``participants``, ``locked`` and the
marked heads, off the long cone. In each buffer, the skip adds one register input
to ``slot_free``, ``issue`` and ``ram_room``, and only early terms to the next
occupancy, macro count and loaded count. The clamp of the loaded count compares two
registers. The macro read address now passes a compare, two subtractions and a 6-bit
add (about a dozen levels) before the macro pins, a new path whose slack was not
estimated.

Attempt 3, the storage bound
----------------------------

A lane's two 64x64 macros hold 8,192 bits. A beat record is 82 bits (80 data, the
marker and the blank flag), and the high macro uses 18 of its 64 bits today, so no
arrangement of those bits holds more than 99 records, or 103 places with the four
slots. Records packed three to two words hold 96, or 100 places. Counting the 110
failing cases with the places the deep buffers measured:

.. list-table::
   :header-rows: 1

   * - places
     - storage enough
     - storage enough and full-width latency within 130
   * - (a) 68, release 1.2
     - 0
     - 0
   * - (b) 68, read jump
     - 27
     - 27
   * - three records in two words, 100
     - 86
     - 67
   * - (c) every bit of the macros, 103
     - 94
     - 71
   * - read jump and 103, derived from the lag after the jump
     - 100
     - 78

So 39 of the 110 cases cannot be held by any change that keeps the read at one beat
a cycle a lane and adds no memory. 16 need 104 to 118 places, more than the macros
hold, and 30 break the latency limit at four lanes whatever the storage, 7 of them
both. The bound holds for the lag as it is in 1.2, and the jump lowers it only at
three lanes.

A design within the macros that holds every case exists only with a faster read. In
the three epochs between the retire and the return the link runs one lane narrower,
so a quarter (three lanes of four) to a half (two of four) of the decoder streams'
rate is spare. A read that pops more than one beat a cycle from each lane left could
win the lag back in that time, about 170 cycles for a lag of 55 at three lanes, and
the returning lane would then need its usual 64 places with the full-width latency
at 119 cycles. The macro pair delivers one record a cycle today. Packed three to two
and read at separate addresses, the pair delivers one and a half, which is enough.
The slots would need a second read port, the crossbar two pops a lane in a cycle, and
the rank stage and gearbox up to two beats a lane. That rewrites the read path on
which the worst paths end, so it is a new design rather than an ECO on the 1.2 top.
It was not written or simulated.

A packed buffer on its own, without the faster read, would cost the following in
each lane:

- separate read and write addresses for the low and high macro, since a record
  spans both at different words, and write masks on both (tied high in the wrapper
  today), which means new nets to 128 mask pins and to the address pins of each
  macro;
- a three-phase alignment: 128 write-data bits and the 82 refill bits through 3:1
  muxes, with phase counters on both ends. The refill mux sits between the macro
  outputs and the slot registers, and the marker bit that feeds ``head_marked`` (and
  from there the read's start decision and ``u_crossbar.pop``) passes one more mux
  before its register;
- the occupancy, the macro count and the full prediction at 96 and 100 instead of 64
  and 68. A full buffer at 100 places also moves the full-buffer drop, so the F2
  patterns and the ``ALIGN_ERRORS`` counts that follow release 1.1's full buffer
  would change in the interface and the bench;
- a memory test step with masked writes, because a stuck mask bit would corrupt
  records unseen by today's full-word test.

We put this at about 500 cells and 20 flip-flops a lane, some 2,000 cells for the
top, against 234 added and 308 removed by the 1.2 ECO, and it would still leave 39
of the 110 cases failing.

Commands and run times
----------------------

Each copy's bench was built on two compile threads in 16 to 18 minutes. The sweeps
ran on one thread a shard::

    +test=dark_retired +retired_full +retired_shard=N +retired_shards=4    (48 to 50 s each)
    +test=dark_lane +dark_full +dark_shard=N +dark_shards=4                (126 to 145 s each)
    +test=skew_rule +rule_full +rule_shard=N +rule_shards=4                (5 to 7 s each)
    +test=skew_rule +rule_f2
    +test=dark_retired +retired_full +retired_shard=N +retired_shards=2    (1.2 and deep copies, 102 to 117 s each)

The twelve runs took 5.6 s together on the trial.

Not run
-------

- Synthesis, layout, equivalence and an ECO file for the trial. Its timing above is
  an estimate from the logic it adds.
- The reference model, coverage, mutants and gate-level runs on the trial. The model
  has no jump.
- The twelve runs, the skew rule sweep and the dark lane sweep on the deep copy,
  whose buffers exist only to measure the places. Its memory test does not work.
- The packed buffer and the faster read, which are sketches only.
