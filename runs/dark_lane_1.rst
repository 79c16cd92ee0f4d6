Dark lane sweep and the release 1.1 change
==========================================

A lane far ahead of a lane that went dark late in an epoch lost its lock in release
1.0 (runs/mutants_2.rst, "Found on the way"). The bench now sweeps that event, and
this record gives what the sweep found on the frozen RTL, the cause, the change in
eco/rtl.patch and the figures before and after. The bench and model changes are in
eco/bench.patch and eco/model.patch, applied by ``make -f eco/patch.mk eco-sources``
to a copy under build/eco/src.

The sweep
---------

``+test=dark_lane +dark_full`` runs 7,728 cases. In each, the core is reset, the
lanes lock, one lane goes dark at a chosen lane beat of an epoch and sends again from
the second AM after that, and the case ends when the epoch of its third AM has left.
The beats are every beat of the epoch's last group, the AM (beat 0), the AM without a
data beat (1) and eight beats over the other groups. The widths are four, three and
two lanes with several masks, each without and with valid gaps (one empty cycle in
17 at a drawn phase for each lane). The skew profiles are the dark lane latest with
another lane 0, 16, 32, 48, 52, 56, 60 or 64 beats ahead by the interface's measure,
the dark lane 64 ahead or in the middle, an inactive lane dark at three and two lanes,
and at full width a lane dark twice and a lane that comes back 60 beats ahead of the
others. Each case checks that ``LOCK_LOSSES`` rises by one, ``ALIGN_ERRORS`` by the
map rules' count, that every group is intact or flagged and the groups of the right
epochs leave, and that full-width groups take at most 130 cycles and, without gaps,
exactly 119. The default draw (ten cases, the worst points and one drawn case) ends
the ``uncorrectable`` run, since the sign-off allows twelve runs and the design has
twelve.

On the 1.0 RTL the sweep failed 1,117 cases. 785 of them lost the lock of a lane
that did not go dark:

.. list-table::
   :header-rows: 1

   * - cases
     - release 1.0
     - without the drain
     - release 1.1
   * - full width, another lane 0 to 48 beats ahead
     - 0 of 693
     - 0
     - 0
   * - full width, 52, 56 and 60 ahead
     - 70, 120 and 118 of 154 each
     - 0
     - 0
   * - full width, 64 ahead
     - 167 of 462
     - 0
     - 0
   * - full width, 64 ahead, the lane dark twice
     - 123 of 154
     - 0
     - 0
   * - full width, the lane back 60 beats ahead
     - 77 of 77
     - 77 of 77
     - 0
   * - three lanes, two lanes
     - 77 of 2,400, 33 of 3,480
     - 0
     - 0
   * - full-width latency after the event, no gaps
     - 119 to 130 (736 cases above 119)
     - 119 to 126 (606 above 119)
     - 119
   * - full-width latency after the event, gaps
     - up to 122
     - up to 122
     - up to 122
   * - latency after an active lane's return, three and two lanes
     - 142 to 154, 187 to 198
     - 142 to 150, 187 to 194
     - 142 to 147, 187 to 194

The column "without the drain" is the change without its third part (below), run
once to choose it, with the bench before its last two edits (the band of the
``ALIGN_ERRORS`` check and a function for the epoch checks), which change none of
these figures.

With the patched bench, the 1.0 RTL passes ten of the twelve sign-off runs and fails
``uncorrectable``, whose own abort already leaves groups at 126 cycles after the
lane's return. Of the ten cases of the default draw (``+test=dark_lane``), five lose
another lane's lock and a sixth, the lane dark twice, fails on latency::

    dark case 0: width 4 mask 1111, lane 1 dark at beat 150, ahead 0 0 0 64 (the dark lane alone): LOCK_LOSSES 3, expected 1
    dark case 1: width 4 mask 1111, lane 1 dark at beat 204, ahead 52 0 0 0 (the dark lane alone): LOCK_LOSSES 2, expected 1
    group 69 latency 126 cycles with valid in every cycle, 119 expected

Cause
-----

A lane S beats ahead of the latest lane holds S + 4 beats (the 4 of the write-to-read
pipeline), 68 at S = 64. When the latest lane goes dark, the read takes the 7 beats
still in its pipeline and buffer and then waits for it, 11 cycles until the watchdog's
loss acts, while the other lanes keep writing. The drop for a full buffer ends that
wait when the lane ahead is full, so the wait alone costs no lock. Two holds after it
did. In case 0 the read of the epoch's last beats ended at cycle 1417 and the fill of
the open group at 1420, and the next epoch started only then, with lane 3 full::

    TR 1417 occ=4,0,4,68 pop=1101 marked=1101 start=0 filling=1
    TR 1418 occ=4,0,4,68 pop=0000 marked=1101 start=0 filling=1
    DBG 1419 lane 3 skew_overflow lane_blame=0 buf=1 abandoned=0 occ=68
    TR 1421 occ=7,0,7,0 pop=0000 start=1 filling=0

The fill starts three cycles after the loss and runs one cycle for each missing
logical beat, so in the last group it ends about four cycles after the read of the
epoch's remaining beats. When the lane went dark before its AM of the next epoch, the
map of that epoch waited for it, and its decision then took the three-cycle vote
pipeline after the loss. No lane is left to drop in either hold, so a lane 50 or more
beats ahead overflowed (50 + 4 + 11 + 4 = 69 places). The wait also left the read behind the lanes by up to 11 beats, a
backlog that only the AM beats reduced, one an epoch, so the groups after the event
took up to 130 cycles and a lane that came back far ahead overflowed on it.

Change
------

Three parts, all in the top's lane logic:

- The read of an epoch that cannot be read whichever lanes stay (a kept mask, fewer
  than two lanes, or a lane of the mask that no locked member carries) starts without
  waiting for the fill. ``lane_map`` gives this as ``unreadable``, from registers, and
  a quick decision's map is taken from the vote in the cycle before it is loaded.
- A map decision that a loss completes, with no AM taken in its own cycle, ends three
  cycles after the newest AM it counts, or at once when that AM is older and the
  voters are steady. The full pipeline stays for a decision at an AM, and for one in
  which a voter is dropped.
- An epoch that is not read is drained lane by lane, each lane popped on its own up
  to its next epoch marker, and from the cycle its map is known its lanes store none
  of its beats until their next AM. The backlog is then gone before the next epoch
  that is read. An epoch drained this way is not open, so a lane lost in it is
  counted once, for the epoch, and not again as an active lane lost mid-epoch (the
  ``line_rate`` run's kept mask showed this).

Registers with new next-state logic: in each ``lane_align``, ``write_valid``
(``write_data`` keeps its enable); in each ``lane_deskew``, the slot clock enable
``data_enable`` through ``write_next``; in ``lane_crossbar``, ``pop``,
``participants``, ``epoch_start``, ``in_epoch``, ``epoch_open``, and ``blame`` and
``lost`` through ``full_next``; in ``lane_map``, ``deciding``, ``quick`` and
``decided``, and ``open``, ``voted``, ``awaited``, ``members`` and ``late_count``
through ``blame_now``. New registers: ``lane_align.discarding`` in each lane and
``lane_map.taken_recently[1:0]``, six flip-flops. The deskew macros, the slot data
registers and the partition are untouched. The reference model drains an unread epoch
at its start, stores none of its beats, and waits for the fill only before an epoch
that can be read. Its 88 tests pass and the committed vectors are unchanged.

The drain was chosen from the sweep. Without it the single events pass, with up to
126 cycles of latency after the lane's return, but a lane that comes back 60 beats
ahead of the others finds the backlog and overflows in all 77 such cases. With it no
case fails and every full-width group after the event takes 119 cycles.

Runs
----

``signoff run signoff/cinclodes_fec_eco.toml --only lock,design,bench -j 4`` on the
patched copy: lock, design (lint) and bench pass, 16 of 16 items, with
``bench_latency_cycles=119`` and ``bench_codeword_interval_cycles=17`` (latency 119 to
122 over the runs). The twelve runs took 3.5 s in Verilator. ``uncorrectable`` now
simulates 33 us in 0.93 s, against 14 us in 0.8 s before, and the bench stage took
583 s, most of it the C++ build. The same command on the frozen configuration, with
the frozen RTL and bench, passed 16 of 16 items with the same figures (398 s).

The full sweep took 177 s on four shards of one thread each (675 s of CPU) on the
change and 163 s on the 1.0 RTL, in Verilator at ``-O1`` as the sign-off builds it::

    +test=dark_lane +dark_full +dark_shard=N +dark_shards=4
    NOTE dark lane: 1932 cases; latency of the groups after the event at four lanes 119 to 119 cycles, 122 with gaps; ...
    BENCH PASS

``make -f eco/patch.mk eco-sources-bad`` shows the patch step refusing a patch whose
context was changed and one that applies only at an offset.

Left open
---------

- The pipeline Murphi model keeps release 1.0's read start and was not run on the
  change; the bench and the Python model cover the new rule.
- A lane that goes dark at its AM, or after its AM and before the epoch's first data
  beat, loses the previous epoch's beats still in its buffer when it is dropped
  before the watchdog, or by the watchdog after the AM, and that epoch is cut. This
  is release 1.0's behaviour, and the bench counts it. The interface now states it.
- When the dark lane is dropped for a full buffer or for skew before the watchdog,
  ``ALIGN_ERRORS`` counts one more. The exact cycle depends on the pipeline, which the
  interface leaves open, so the bench takes either count when the other lanes have
  sent 68 to 72 beats past the dark lane's last beat at the watchdog (both were seen
  at 68, 70 and 71).
- After an inactive lane goes dark, or when the partner retires the dark lane at its
  next AM, no epoch goes unread and the backlog of the wait stays, as in release 1.0.
  No lock is lost in the sweep's inactive cases.
- Gaps in the sweep are periodic on every lane. Gaps anchored at each lane's own AM
  for only the first 204 cycles of a longer epoch, which the interface's "whatever
  valid gaps" allows, put a lane measured 64 ahead up to 68 beats ahead at three and
  two lanes, and the 1.0 RTL then drops the other lanes before any lane goes dark.
- Mutants, coverage and the gate-level runs were not run on the change. The
  ``uncorrectable`` part that caught the top's mutants 23 and 106 of the seed-1 draw
  (runs/mutants_2.rst) now expects no overflow there.
