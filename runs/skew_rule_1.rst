Skew rule and retired lane sweeps
=================================

Release 1.2 states skew as the lead of one lane over another in every cycle, at most
64 beats (interface, "Deskew and lost alignment"), and must end the loss of a healthy
lane's lock when a dark lane is already retired by the next epoch's mask (design
review, row F1). The bench now sweeps both, and this record gives what the sweeps
found on the release 1.1 RTL and on each part of the 1.2 RTL change. The bench
changes are eco/1.2/bench.patch, applied after release 1.1's patches to a copy of the
1.1 sources.

The sweeps
----------

The bench counts each lane's place in the stream, AM beats included, and takes the
lead over the running lanes at the end of every cycle. A case whose own pattern leads
by more than 64 is a bench error, so the sweep cannot leave the rule unnoticed. The
bench also records the lead at three points: in the cycle of the leading lane's AM,
from the latest lane's AM to three cycles after it (the map decision), and in the
cycles in which a lane behind the leader has a gap.

``+test=skew_rule +rule_full`` runs 435 cases, 145 at each of four, three and two
lanes. Each case locks the lanes, runs three epochs and checks that no lock is lost,
``ALIGN_ERRORS`` and ``MAP_ERRORS`` stay at 0, every group arrives intact and every
full-width group keeps the latency limit (119 cycles exactly without gaps). The
leader's starting lead is set from a dry run of the same lanes, so that the largest
lead is exactly 64, and the case must reach 64 at its own point:

.. list-table::
   :header-rows: 1

   * - cases a width
     - pattern
     - 64 reached
   * - 4
     - no gaps, each lane the leader
     - in every cycle
   * - 51
     - a gap every 17 cycles on every lane, the latest lanes' phase 0 to 16 cycles
       after the leader's, with a second lane in line with the leader or in between
     - at the latest lanes' gaps
   * - 54
     - 1, 3 or 6 gaps 17 cycles apart on the lanes behind, the last 1 to 9 beats
       before the leader's AM, and as many on the leader after its AM
     - at the leader's AM
   * - 36
     - the same bunches ending 2 beats before to 3 beats after the latest lane's AM
     - in the map decision

``+rule_f2`` measures the bunched gaps found with the mutant draws on the release 1.1
top (that record, "Found on the way"), with the same generator as there: lane 1 64
beats ahead at the epoch starts, the other lanes' last gap 1 to 9 beats before its
AM. They are outside the rule and only reported.

``+test=dark_retired +retired_full`` runs 2,380 cases at four and three lanes. In each,
one active lane goes dark at every beat of the epoch's last group, or at the boundary
(the AM, and the AM without a data beat), and the far end leaves it out of the mask
of the next epoch, or at the boundary also of the epoch of that AM. The dark lane is
the latest, the leader or in the middle, with another lane 60 to 64 beats ahead, with
and without gaps. It sends again from the AM after the retiring epoch's, in line or 60
beats ahead of the latest other lane, and the far end puts it back into the mask at
its third AM, where it locks. Two further groups of cases take the dark lane 8 to 22
beats ahead of the latest lanes at the boundary, with and without gaps at every phase,
so that its drop completes the next map near the latest lanes' AM. Each case checks
``LOCK_LOSSES`` 1, ``MAP_ERRORS`` 0, ``ALIGN_ERRORS`` by the map rules, the intact
groups of every epoch, and every full-width group within 130 cycles.

The flagged count is exact except near a group boundary. When the dark lane is the
latest, the read has taken its last beat, so a group is open unless the logical beats
complete with that beat end a group (at three lanes, beat 183 of the last group leaves
two chunks of the next group, which form no logical beat, and no group is flagged).
When the dark lane is ahead, the watchdog drops it while the read is behind it by its
lead less the watchdog's 16 cycles, give or take the pipeline that the interface
leaves open, so a group boundary within 8 beats of that point allows zero or one.

``ALIGN_ERRORS`` follows the interface's rule for a dark lane dropped before the
watchdog, in the retired lane sweep and in the dark lane sweep alike. The bench takes
the drop six cycles after the last lane has sent the place of the dark lane's last
data beat, because the read has then popped that beat and waits for the next one,
unless the watchdog's 16 cycles end first. In that cycle it counts the beats that
each other lane has sent past the read, less its AMs and the two beats still on their
way into the buffer, and the drop counts once more when the fullest buffer holds 60
or more. For the dark lane the latest, a lane ``S`` beats ahead then holds ``S`` + 4
beats, or ``S`` + 3 when it has passed its AM, so the count starts at a lead of 56 or
57. The ports do not fix the write and read pipelines to the cycle, so the bench
accepts either count where a cycle earlier or later changes it. That band covers a
lane about 56 beats ahead and a drop due 15 or 16 cycles after the dark lane's last
beat, which happens at the boundary when the dark lane is 10 or 11 beats ahead of the
latest lanes. The figures were checked in a scratch build with a passive probe on the
buffers, which is not part of the bench. In both sweeps on the second part of the 1.2
change, every latest dark lane without gaps was dropped with the lane ahead holding
its lead plus 4, or plus 3 past its AM, and the count followed 60 beats exactly (a
lane 56 ahead counted unless it had passed its AM, 52 never, 60 always). At the boundary the drop came before the watchdog up to 10
beats of lead at beat 0 and 11 at beat 1, which is a drop due 15 cycles after the
last beat.

Small draws go into the existing runs, since the sign-off allows twelve runs and the
design has twelve. ``skew`` ends with eight cases of the skew rule sweep, one at each
point and one drawn, and ``uncorrectable`` with nine retired lane cases. Its earlier
part with lane 3 52 beats ahead now expects exactly one lock loss. The first part of
``skew`` now leads by 64 at most (63 at the epoch starts) instead of 65, and its
second part needs two skipped gaps to reach 65 at every epoch start. The gaps at lane
1's AM run first with lane 1 61 beats ahead, 64 at its AM, and then as in release 1.1
with a lead of 67, which the interface lists as outside the rule and losing nothing.

Results on release 1.1
----------------------

The skew rule sweep passed, 435 of 435 cases, with the lead exactly 64 at each case's
point. No pattern inside the rule loses anything on release 1.1, at the map decision
or at any gap phase. The largest full-width latency was 119 without gaps and 122
with them. The F2 patterns lead by 67:

.. list-table::
   :header-rows: 1

   * - last gap before lane 1's AM
     - largest lead, at the AM
     - ``LOCK_LOSSES``, ``ALIGN_ERRORS``
   * - 1 or 2 beats
     - 67, 67
     - 0, 0
   * - 3 to 9 beats
     - 67, 67
     - 3, 8

The retired lane sweep failed 447 of 2,380 cases. In 424 another lane lost its lock
too. In the other 23, no second lock was lost but a lane ahead lost a beat without
losing its lock, and every group after it left flagged and matching no group sent
until the case ended (31 to 40 groups), the mark that mutant 23 left in the
mutant draws on the release 1.1 top. All 23 have the dark lane the latest, dark at one of the last
three beats of the epoch or at the AM:

.. list-table::
   :header-rows: 1

   * - cases
     - count
     - release 1.1, second lock loss
     - release 1.1, beat lost
     - 1.2 first part
   * - four lanes, dark lane latest, no gaps
     - 136
     - 131
     - 4
     - 48
   * - four lanes, dark lane latest, gaps
     - 136
     - 108
     - 6
     - 3
   * - four lanes, dark lane ahead, no gaps
     - 136
     - 18
     - 0
     - 0
   * - four lanes, dark lane in the middle, no gaps
     - 136
     - 52
     - 0
     - 0
   * - four lanes, dark lane ahead or in the middle, gaps
     - 272
     - 0
     - 0
     - 0
   * - four lanes, boundary
     - 236
     - 8
     - 1
     - 1
   * - three lanes, dark lane latest, no gaps
     - 182
     - 84
     - 4
     - 70
   * - three lanes, dark lane latest, gaps
     - 182
     - 18
     - 6
     - 0
   * - three lanes, dark lane ahead or in the middle
     - 728
     - 0
     - 0
     - 0
   * - three lanes, boundary
     - 236
     - 5
     - 2
     - 2

A few failing lines on release 1.1::

    retired case 0: width 4 mask 1111, lane 1 dark at beat 150, retired by the next mask, back in line, ahead 0 0 0 64: epoch 217 without the dark lane: 0 groups intact, 0 flagged, 3 intact expected
    retired case 0: ... (the dark lane alone): LOCK_LOSSES 2, expected 1
    retired case 396: width 4 mask 1111, lane 0 dark at beat 203, retired by the next mask, back in line, ahead 0 61 50 2: ALIGN_ERRORS 2, LOCK_LOSSES 1, 40 flagged, ...

These cases must fail on release 1.1. A lane ``S`` beats ahead of the latest holds
``S`` + 4 beats. When the latest lane goes dark, the read waits for it until the
watchdog or the lane ahead's full buffer drops it, and the next epoch, which the new
mask lets be read, then waits for the abort fill to end before its read starts. The
lane ahead keeps writing through that tail, so the budget of skew, dark-lane wait,
fill tail and read pipeline exceeds the 68 places for a lane about 52 or more beats
ahead, well inside the skew rule. The beat lost without a lock loss is a further
fault in the same event.

With the new bench, the 1.1 RTL passes eleven of the twelve sign-off runs and fails
``uncorrectable``::

    lane 1 dark and retired by the next mask, lane 3 52 beats ahead (lane 1 alone): LOCK_LOSSES 2, expected 1

The full-width groups after the lane's return took 119 to 120 cycles without gaps and
121 to 122 with them, where the case got that far. Release 1.1 leaves no backlog at
the return: where the lane ahead kept its lock, the read had waited only a few
cycles.

Results on the first part of the 1.2 change
-------------------------------------------

The RTL patch of the first part of the 1.2 change (the abort fill a cycle earlier and
the next epoch's read no longer waiting for it) was applied to a copy of the 1.1 RTL
and run with the same bench. The skew rule sweep passed 435 of 435 and the F2
patterns gave the table above. The retired lane sweep failed 124 of 2,380 cases,
every one with the dark lane the latest and coming back 60 beats ahead of the latest
other lane, where the returning lane overflows (last column above)::

    retired case 1: width 4 mask 1111, lane 1 dark at beat 137, retired by the next mask, back 60 beats ahead, ahead 42 0 49 61 (the dark lane alone): LOCK_LOSSES 2, expected 1

No lane that stays up loses its lock any more, and no beat is lost without a lock
loss. The backlog of the wait stays in the buffers until the lane is back, so the
returning lane 60 beats ahead has too few places (design review, row G3). Every
full-width group after an in-line return took 119 to 123 cycles without gaps and 121
to 122 with them, within the limit. Of the twelve runs, eleven pass and
``uncorrectable`` fails on its fourth retired case (three lanes, the dark lane back
60 beats ahead).

Results on the second part and the retime
-----------------------------------------

The second part of the 1.2 change drops a lane that the read waits for after two
cycles without a valid beat, and the retime takes the full-buffer prediction from the
occupancy register without changing behaviour. With the bench before the new
``ALIGN_ERRORS`` rule, the second part passed the skew rule sweep (435 of 435) and
failed 118 of the 2,380 retired lane cases, run to the end on three shards. 110 had
the dark lane the latest and back 60 beats ahead, where a second lock is lost, and 8
had the dark lane 9 to 11 beats ahead of the latest lanes at the boundary with a
lane 60 to 62 ahead, where only ``ALIGN_ERRORS`` was one above the band of release
1.1. The read reaches the dark lane's last beat within 16 cycles in those cases, so the
part drops it early next to a buffer of 63 to 65 beats, and the interface counts that
drop.

The bench with the new rule was run on the retimed RTL (the part's patch as of the
retime, applied after release 1.1's):

.. list-table::
   :header-rows: 1

   * - run
     - retimed 1.2 RTL, new bench
   * - skew rule sweep
     - 435 of 435 pass, lead 64 at each point, latency 119 without gaps, 122 with
   * - F2 patterns
     - as on release 1.1 (table above)
   * - retired lane sweep
     - 2,270 of 2,380 pass, 110 fail (all back 60 beats ahead, a second lock lost)
   * - dark lane sweep
     - 7,728 of 7,728 pass, full-width groups after the event 119 cycles, 122 with gaps
   * - twelve runs
     - eleven pass, ``uncorrectable`` fails on its fourth retired case

The 8 cases above pass. One has the drop due 13 cycles after the last beat and
counts exactly, the other seven fall in the band at the watchdog. Over the whole
retired lane sweep, 688 drops are due 14 cycles or less after the last beat and count
exactly, 84 fall in that band, and the rest are the watchdog's. The failing cases
show the check at work. There the returning lane's loss adds to ``ALIGN_ERRORS`` and
the bench reports the count as wrong, as well as the second lock loss.

Returns 60 beats ahead
~~~~~~~~~~~~~~~~~~~~~~

All 110 failing cases are inside the skew rule. The bench measures the lead in every
cycle of each case, and the largest was 60 to 64 beats, the planned lead of the lane
ahead. 109 of them have no gaps and one has. In each, the dark lane was the latest
before it went dark, comes back 60 beats ahead of the latest other lane and then leads
every other lane. The lanes keep their places after the return, so the leads at the
first AM after the return are those at the AM where the lane locks again. The probe
build shows that the returning lane itself overflows, 70 cycles after the AM that
completes its lock (74 in one case), while the other lanes keep their locks. Its
buffer holds 64 beats when the read is 60 beats behind, so the read of the epoch that
takes the lane back starts about 10 cycles after the latest lane's AM. The lane 64
beats ahead in the skew rule sweep, also at the map decision, loses nothing, so the
delay is in taking back a retired lane.

These lines reproduce three of them (the cycles are those of a run of one case, the
same before and after the retime):

.. list-table::
   :header-rows: 1

   * - case
     - back (cycle), lead at its first AM
     - locked again, overflow
   * - ``+test=dark_retired +retired_custom=4,15,1,42,0,49,61,137,1,1``
     - 1581, lane 0 by 60, lane 2 by 53, lane 3 by 41
     - 2130, 2200
   * - ``+test=dark_retired +retired_custom=3,11,0,0,64,29,31,182,1,1``
     - 2138, lane 1 by 25, lane 2 by 60, lane 3 by 58
     - 2959, 3029
   * - ``+test=dark_retired +retired_custom=4,15,3,27,60,37,0,1,0,1``
     - 1391, lane 0 by 60, lane 1 by 27, lane 2 by 50
     - 1940, 2010

The first is four lanes with lane 1 dark 137 beats into the epoch, the second three
lanes (lane 2 inactive and the latest) with lane 0 dark at beat 182, and the third
lane 3 dark after its AM, which already retires it. The bench then reports the first
group of the epoch that takes the lane back as not delivered (cycles 2854, 3703 and
2664) and ``LOCK_LOSSES`` 2.

Mutant survivor 92
------------------

``u_map.taken_recently`` held at its reset value was planted by hand in a copy of the
1.1 RTL. Against the clean RTL the skew rule sweep gave the same result in every case,
and the retired lane sweep differed in one case. There lane 1, 13 beats ahead of the
latest lanes at three lanes, goes dark at the AM that already retires it while lane 2
runs 64 ahead, and its drop completes the map just after the latest lanes' AM. On
the mutant the decision ends a cycle later and lane 2 overflows::

    retired case 7: width 3 mask 1011, lane 1 dark at beat 0, retired by the mask of its AM, back in line, ahead 0 13 64 0 (the dark lane alone): LOCK_LOSSES 2, expected 1

The case is the eighth of the retired lane draw in ``uncorrectable``, where the line
above comes from. It passes there on the clean 1.1 RTL and on the 1.2 first part.
On release 1.1 the run fails earlier as well, at the retired lane with lane 3 52
beats ahead, so the mutant shows as a separate failure only once the F1 cases pass. An earlier family with the dark lane the latest
and the other lanes 1 to 12 beats ahead of it gave no difference.

Commands and run times
----------------------

The bench was built with Verilator as the sign-off builds it (``--timing``, the
sign-off's flags, ``-O1``), once for each RTL copy. A build took 13 minutes on four
compile threads and about 34 minutes on one while the machine was shared. The bench's
largest generated C++ file grew from 14.7 to 24 MB against the 1.1 bench, and the
sign-off's bench stage builds it the same way. Most of the growth came from the loops
of the three sweep tables, which Verilator unrolled with the helper functions inlined
into every copy. The loops now carry Verilator's ``unroll_disable`` comment, which
changes no case and no check and takes the file to 16.4 MB. On two compile threads of
the shared machine, the bench with the probe built in 37 minutes before the change and
15 minutes after, and the final bench in 17. The sweeps ran on four shards of one
thread each, and on the retimed RTL on two::

    +test=skew_rule +rule_full +rule_shard=N +rule_shards=4
    +test=skew_rule +rule_f2
    +test=dark_retired +retired_full +retired_shard=N +retired_shards=4
    +test=dark_retired +retired_custom=3,11,1,0,13,64,0,0,0,0
    +test=dark_lane +dark_full +dark_shard=N +dark_shards=2

The skew rule sweep took 5 s on each shard (20 s of CPU), the retired lane sweep 45
to 50 s on each (185 s of CPU), the F2 patterns under a second. On the retimed RTL,
the retired lane sweep took 163 and 167 s on its two shards and the skew rule sweep
13 and 11 s, the dark lane sweep 351 and 330 s, and the twelve runs 4.3 s. The twelve runs took
4.0 s together on the 1.1 RTL and 4.6 s on the 1.2 first part, ``skew`` 1.0 s for
37 us of simulated time and ``uncorrectable`` 1.6 s for 62 us, and their watchdogs
are now 50 and 80 us. ``+retired_custom`` runs one
case of one's own, and ``+retired_phases=P0,P1,P2,P3`` adds gaps to it.

Not run
-------

- The sign-off's bench, coverage and mutant checks on the patched bench. The twelve
  runs were run one by one on the same build.
- Mutant 25 of the 1.1 default draw is caught only by the part of ``skew`` that leads
  by 67. Inside the rule lane 1's buffer is not full at its AM: the part that leads by
  64 passed on that mutant, planted by hand in lane 1, and so did every case of an
  earlier build of the skew rule sweep.
- Coverage of the new bench and gate-level runs.
- The new ``ALIGN_ERRORS`` rule on release 1.1 and on the first part of the 1.2
  change. Their figures above come from the bench before it, whose band for a drop
  before the watchdog was taken at the watchdog, as release 1.1 counted it.
- A planted fault in the count itself. The rule was seen to fail where the RTL's count
  differs, in the 110 cases whose returning lane overflows.
