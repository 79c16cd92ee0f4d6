Dark lane retired by the next mask, and the release 1.2 change
===============================================================

Release 1.1 still lost a healthy lane's lock when a lane went dark late in an epoch
and the next epoch's AMs already left it out of the mask (design review F1). That
epoch can be read, so its read waited for the abort fill of the cut group, and a lane
about 52 or more beats ahead overflowed. This record gives the budget behind that
loss, measured on the 1.1 RTL with cycle traces, the change in eco/1.2/rtl.patch and
eco/1.2/model.patch, the figures before and after, and the retime of the full-buffer
prediction that the change's layout called for. The patches apply after the patches
of release 1.1 to a copy of the sources, with the same exact rule.

The budget
----------

A lane ``S`` beats ahead of the latest lane holds ``S + 4`` beats, 4 being the
write-to-read pipeline of the buffer. When the latest lane goes dark, every place
that the read loses before the next epoch's first pop adds one beat to that lane, so
the budget row is

    skew + dark-lane wait + abort fill tail + read pipeline <= 68 places.

The trace below is the 1.1 RTL with lane 1 dark at beat 150 of an epoch, lane 3
52 beats ahead and the next mask ``1101`` (a scratch copy of the 1.1 bench's dark
lane case with the mask changed at the next epoch). ``occ`` is the occupancy of each
buffer, ``gb`` the gearbox's logical beat in the group::

    TR 1355 occ=4,4,4,56 pop=1111 fill=0 gb=5  ... lock=1111 val=1101
    TR 1361 occ=4,0,4,55 pop=0000 fill=0 gb=11 ... lock=1111 val=1101
    TR 1371 occ=14,0,14,65 pop=0000 fill=0 gb=13 ... lock=1101 val=1101
    TR 1372 occ=15,0,15,66 pop=1101 fill=0 gb=13 ... lost=0010 part=1101
    TR 1375 occ=15,0,15,66 pop=1101 fill=1 gb=13
    TR 1427 occ=14,0,14,66 pop=0000 fill=1 gb=65 st=0 dec=1
    TR 1429 occ=16,0,16,68 pop=0000 fill=1 gb=67 st=0 dec=1 full=1000
    TR 1431 occ=18,0,18,68 pop=1101 fill=0 gb=0  st=1 dec=1 lock=0101
    TR 1432 occ=18,0,18,0  pop=0101 ... lost=1000

Lane 1's last beat enters at 1354. The read takes the beats still in its pipeline and
buffer and finds it empty at 1361, and then waits 11 cycles until the watchdog drops
it at 1371. The rest of the epoch is popped from 1372 to 1426 while the fill runs
from 1375, one cycle per missing logical beat, to its last beat at 1429. The next
epoch's map is decided, but its start waited for the fill, so no beat was popped
from 1427 to 1430, a tail of 4 cycles. Lane 3 went over at 1431:
52 + 4 + 11 + 4 = 71 places.

.. list-table::
   :header-rows: 1

   * - term
     - release 1.1
     - release 1.2
   * - skew (lead of the lane ahead)
     - up to 64
     - up to 64
   * - read pipeline
     - 4
     - 4
   * - dark-lane wait
     - 11 (watchdog), cut to 68 - 4 - S by the full-buffer drop
     - 0
   * - abort fill tail (retired lane, last group)
     - 4
     - 0
   * - places needed at S = 52 / 64
     - 71 / 68 plus tail
     - 56 / 68

The wait also leaves a backlog: the lanes still in step with the dark lane hold
``4 + wait`` beats, so the read is behind them by the wait, 11 beats after a watchdog
drop. The read gains it back only in the cycles in which a lane writes nothing while
the read still pops, one at each AM (one beat an epoch) and one at each valid gap of
the latest lane (one in 17 cycles). With the fill wait removed alone (below), the
groups of the narrower epochs after the retire took 152 to 149 cycles at three
lanes, and the full-width groups after the lane's return 126, 125, 124 down to 122,
one cycle less per epoch, for 7 beats of backlog left after four AMs. A lane coming
back 60 beats ahead then needs 60 + 4 + 7 = 71 places, and overflowed (LOCK_LOSSES 2).
In the epochs that the map leaves unread, release 1.1 took the backlog out by
draining them lane by lane. An epoch that is read at once, as after a retire, cannot
be drained, because the map must switch at a codeword boundary without draining.

Change
------

Two parts, in the top's lane logic. No flip-flop is added, and the deskew macros,
the slot registers and the partition are untouched.

- The abort fill starts one cycle earlier, in the gearbox slot of the first beat
  popped after the loss, so it never falls behind the beats of the epoch that are
  popped and dropped after the loss: the fill's last beat goes out in the slot that
  the epoch's last beat would have taken, or earlier at widths 3 and 2. The next
  epoch's start therefore no longer waits for the fill, and the map's ``unreadable``
  flag, which let an unreadable epoch skip that wait in release 1.1, is removed.
- A lane that the read or the map waits for and that has had no valid beat for two
  cycles in a row is dropped at once, through the same blame path as the full-buffer
  drop. The gap rule (16 valid beats in any 17 cycles) never allows a sending lane two
  empty cycles in a row, so no lane that sends is dropped. The read then does not
  wait, and the lanes ahead gain no backlog.
- ``ALIGN_ERRORS`` keeps the counts of release 1.1. There the wait ended with a
  counted full-buffer drop whenever another lane was about 53 or more beats ahead,
  and with an uncounted watchdog drop otherwise, and the 1.1 bench checks both. The
  early drop is counted only while another lane's buffer holds 60 or more beats, a
  register compare on the occupancy. The bench's band for the two counts is 52 to 56
  beats ahead, and the threshold falls at 56.

The trace of the same case on the change: the read drops lane 1 at 1360, as its
buffer runs empty, and pops on without it from 1361. The fill starts at 1363, the map
of the next epoch is decided in the usual boundary cycle at 1416, the next epoch's
pops start at 1417 beside the fill's last beat, and its first beat reaches the
gearbox at 1419. Lane 3 holds 55 or 56 beats throughout::

    TR 1355 occ=4,4,4,56 pop=1111 fill=0 gb=5  st=0 dec=0 blame=0000 lost=0000 lock=1111 val=1101 rf=0
    TR 1360 occ=4,1,4,56 pop=1111 fill=0 gb=10 st=0 dec=0 blame=0010 lost=0000 lock=1111 val=1101 rf=0
    TR 1361 occ=4,0,4,55 pop=1101 fill=0 gb=11 st=0 dec=0 blame=0000 lost=0010 lock=1111 val=1101 rf=0
    TR 1363 occ=4,0,4,55 pop=1101 fill=1 gb=13 st=0 dec=0 blame=0000 lost=0000 lock=1101 val=1101 rf=0
    TR 1416 occ=3,0,3,55 pop=0000 fill=1 gb=66 st=0 dec=1 blame=0000 lost=0000 lock=1101 val=1101 rf=0
    TR 1417 occ=4,0,4,56 pop=1101 fill=1 gb=67 st=1 dec=1 blame=0000 lost=0000 lock=1101 val=1101 rf=0
    TR 1418 occ=4,0,4,56 pop=1101 fill=0 gb=0  st=0 dec=0 blame=0000 lost=0000 lock=1101 val=1101 rf=0
    TR 1419 occ=4,0,4,56 pop=1101 fill=0 gb=0  st=0 dec=0 blame=0000 lost=0000 lock=1101 val=1101 rf=1

Registers with new next-state logic, all in the top: in ``lane_crossbar``,
``filling`` (from ``abort_now`` and the open group, a cycle earlier), ``pop``,
``participants``, ``epoch_start`` and ``in_epoch`` (no fill wait, and the dark drop
through ``blame_now``), ``blame`` and ``lost``, and the gates ``stream_enable`` and
``held_enable``, which follow ``filling_next``; in ``lane_map``, the decision
registers that take ``blame`` (``open``, ``voted``, ``awaited``, ``members``,
``deciding``, ``quick``, ``decided``); in each ``lane_align``, the lock state through
its ``blame`` input; in ``register_ring``, the ``ALIGN_ERRORS`` increment. New
outputs, from existing registers: ``lane_align.silent`` (the watchdog count at two
or more) and ``lane_deskew.crowded`` (occupancy of 60 or more). The map's
``unreadable`` logic (the carried lanes and the look-ahead of a quick decision's
mask) is removed. The reference model starts the next epoch's read without the fill
wait and drops a dark lane that the read or the map waits for after two empty
cycles, counted when another buffer holds 56 beats (60 less the design's pipeline).
Its tests pass (89), with a new one for a lane 64 beats ahead of a dark lane that
the next mask retires, and the committed vectors are unchanged.

Figures
-------

The "retire" cases are a quarter of the 1.1 sweep (every fourth of its 7,728
cases, ``+dark_shard=0 +dark_shards=4``) run in a scratch copy of the 1.1 bench in
which the next epoch's mask leaves the dark lane out and the following AMs bring it
back when it relocks. The return cases are 40 scratch cases: lane 1 dark at beats 0,
1 and 140 to 204, lane 3 0, 20, 40 or 56 beats ahead, the next mask retiring lane 1,
and lane 1 coming back 60 beats ahead. The column "fill only" is the first part of
the change alone (commit ``98e139f``).

.. list-table::
   :header-rows: 1

   * - cases
     - release 1.1
     - fill only
     - release 1.2
   * - retire, another lane's lock lost
     - 69 of 1,932 (65 at four lanes, 4 at three)
     - 0
     - 0
   * - retire, full-width latency after the return, no gaps
     - 119 to 130
     - 119 to 126
     - 119
   * - retire, three-lane latency after the return, no gaps
     - 142 to 152
     - 142 to 149
     - 142
   * - retire and back 60 ahead, every other lock kept
     - 9 of 40
     - 9 of 40
     - 40 of 40, the returning lane at 64 places
   * - G4: lanes 1 and 3 64 ahead, lane 1 dark at 200, retired
     - ``LOCK_LOSSES`` 2
     - 1
     - 1
   * - 1.1 bench dark lane sweep, 7,728 cases
     - pass
     - pass
     - pass
   * - full-width latency after the event in that sweep
     - 119, 122 with gaps
     - 119, 122 with gaps
     - 119, 122 with gaps

With valid gaps every full-width group after the return took 122 cycles in all three.
The three- and two-lane figures of the 1.1 sweep (up to 203 and 257 cycles) come from
inactive dark lanes that were the latest by 64 beats, whose loss leaves the read that
far behind the lanes that stay. They are the same on the 1.1 RTL.

Runs
----

All on the patched copy (1.1 patches, then eco/1.2/rtl.patch and
eco/1.2/model.patch), with the bench built by Verilator at ``-O1`` as the sign-off
builds it:

- The 1.1 bench's twelve runs pass on the change, and so does its full dark lane
  sweep on two shards (``+test=dark_lane +dark_full +dark_shard=N +dark_shards=2``,
  3,864 cases each, about 250 s each)::

      NOTE dark lane: 3864 cases; latency of the groups after the event at four lanes 119 to 119 cycles, 122 with gaps; ...
      BENCH PASS

- ``signoff run`` with a scratch configuration of the patched copy, ``--only
  lock,design,bench``: lock, design and bench pass (16 of 16 items,
  ``bench_latency_cycles=119``, ``bench_codeword_interval_cycles=17``) on the first
  part; lock and design pass on the final change, whose twelve runs were run by hand
  with the same build. Verilator's ``--lint-only -Wall`` gives the same 20 warnings
  on the 1.1 and the 1.2 top, none in the changed lines.
- The model's tests pass in the patched copy (89, ``python3 -m pytest -q -p
  no:cacheprovider model``). The new test fails on a copy of the model whose next
  read waits 4 cycles more for the fill, and the three dark-drop tests fail with the
  drop held to the 16-cycle watchdog.

The first version of the dark drop also dropped a dark lane whose AM the map awaited
while the read was still in the epoch before. That dropped a dark lane in the middle
of the skew earlier than the watchdog and counted it while the lane ahead was
crowded, which the 1.1 sweep refused in 267 cases (``ALIGN_ERRORS`` 5, 4 expected).
The map's wait now drops the lane only when the read has reached the epoch boundary.

Retime of the full-buffer prediction
------------------------------------

The ECO layout of the two parts met setup by +3.4 ps at sign-off and +0.2 ps in the
layout timer (release 1.1: +8.8 and +3.5 ps), and the ECO stage's repair did not
reach its 8 ps margin. The worst paths start at ``g_lane[3].u_deskew.allocated[2]``
and end at ``u_crossbar.pop[1]`` and at the map's ``deciding`` and ``decided``. The
cone behind them runs through the whole slot allocation of a buffer before it reaches
the read::

    allocated -> slot_free -> issue -> ram_room -> ram_write -> occupancy_next
      -> full_next -> full_due -> full_blame -> blame_now -> pop, deciding, decided

The second part put the dark drop on the last OR of that cone, which took the little
slack that was left. We moved ``full_next`` off the allocation instead of asking the
repair for more.

``full_next`` does not need the allocation. ``occupancy`` and ``ram_count +
allocated`` both count the beats written (``ram_write | bypass``) less the beats
popped, and both clear at reset and at a flush, so they are always equal.
``ram_count`` never exceeds 64 and ``allocated`` never exceeds 4, so the buffer holds
68 beats exactly when the macros and the four slots are all full. A valid beat is
then lost only when the buffer holds 68 and nothing is popped, and it is written in
every other case, through a slot or through the macros. The refill pipeline does not
change this, because ``allocated`` counts a slot from the macro read that refills it,
and a blank beat counts in both like any other beat. With ``w`` the valid beat of
this cycle and ``p`` its pop, the next occupancy is 68 in three cases.

.. list-table::
   :header-rows: 1

   * - occupancy
     - pop
     - valid beat
     - next occupancy
   * - 68
     - yes
     - yes
     - 68
   * - 68
     - no
     - any (a beat is lost)
     - 68
   * - 67
     - no
     - yes
     - 68

So ``full_next = ~flush & write_next & ((occupancy == 68 & (w | ~p)) | (occupancy
== 67 & w & ~p))``, which reads registers only: the two occupancy compares, the pop,
``write_valid`` and ``write_next`` from the alignment and the flush terms. The other
users of the written beat (``occupancy``, ``occupied``, ``draining``, ``loaded`` and
the marker position) end at the buffer's own registers and were left alone. In the
crossbar the full-buffer select now comes last, ``blame_now = full_due ? (early_blame |
waited) : early_blame`` with ``early_blame`` the skew and dark-lane drops, the same
function as the OR of the three terms.

Checks
~~~~~~

- A k-induction proof (SymbiYosys with Yices, depth 4, under a second) of
  ``lane_deskew`` with the old ``full_next`` beside the new one, the macros' read
  data left free and the one assumption that the read pops only a lane with a filled
  slot. It proves ``occupancy == ram_count + allocated``, ``ram_count <= 64``,
  ``allocated <= 4``, ``allocated == filled_count + refill_valid`` and the two
  ``full_next`` equal in every reachable state. The same proof fails on a rewrite
  without the 67-beat term, and bounded model checking from reset finds that
  failure at step 68.
- The old and new crossbar were proved equal by Yosys's structural equivalence
  (1,477 points). It fails on a copy that drops the skew and dark terms whenever
  ``full_due`` is set.
- A scratch copy of the new RTL with a monitor in every buffer, which stops the
  simulation when the old and new ``full_next`` differ or the invariant breaks in
  any cycle out of reset, ran with the 1.2 bench: its twelve runs and its full skew
  rule, retired lane and dark lane sweeps. In 164,193,456 lane-cycles there was no
  difference and no broken invariant. The prediction was set in 3,208,281 of them,
  216 beats were lost to a full buffer, and 24,035 cycles had 67 beats, a
  valid beat and no pop. Every run printed the same lines as the clean build of the
  retimed RTL, the failures below included. With ``+fullnext_fault`` the monitor
  compares against the rewrite without the 67-beat term instead, and the
  ``uncorrectable`` run stopped at the first such cycle (``new`` is the committed
  rewrite, which agrees with ``old``)::

      FULLNEXT MISMATCH cinclodes_fec_tb.dut.g_lane[3].u_deskew t=7994000 old=1 new=1 occ=67 ram=63 alloc=4 pop=0 wv=1 wn=1 flush=0

- The 1.1 bench's twelve runs print the same lines, counters, latencies and figures
  on the retimed RTL as on a scratch build of the RTL before the retime, apart from
  that build's own trace notes.

Synthesis of the 1.2 top before and after, with the settings of the sign-off's
synthesis in a scratch folder. The slacks are the synthesis's own estimate, with
ideal clocks and wires by fan-out before any repair, so only the differences mean
something.

.. list-table::
   :header-rows: 1

   * - synthesis of the 1.2 top
     - before the retime
     - after
   * - ``g_lane[3].u_deskew.allocated[2]`` to ``u_crossbar.pop[1]``
     - 16 cells, -5.1 ps
     - no path
   * - worst path to the crossbar's pop
     - -5.1 ps, from ``allocated[2]``
     - +28.1 ps, ``g_lane[0].u_align.state[0]`` to ``pop[3]``
   * - worst path to the map's decision
     - -7.2 ps, ``allocated[2]`` to ``deciding[0]``
     - +9.3 ps, ``g_lane[0].u_align.state[0]`` to ``deciding[2]``
   * - worst path from any ``allocated``
     - -7.2 ps, to ``u_map.deciding[0]``
     - +20.4 ps, to the buffer's own ``loaded[6]``
   * - cells, area
     - 27,838, 5,927.7 um2
     - 27,687, 5,916.9 um2

The worst paths of the whole top in these estimates lie elsewhere, at -15.9 ps before
and -16.3 ps after (``u_align.lane_length`` and ``u_health.window_sum``), in logic
that the retime does not touch.

Bench runs on the retimed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 bench (eco/1.2/bench.patch) ran here for the first time on both parts of the
change. It fails the returns 60 beats ahead that the scratch
cases above did not reach. The monitored build shows the same failures line for line,
and so does a build of the RTL before the retime with the same bench, in its twelve
runs and its retired lane sweep, so they come from the two parts and not from the
retime.

.. list-table::
   :header-rows: 1

   * - run on the retimed RTL
     - result
   * - 1.1 bench, twelve runs
     - pass, the same output as before the retime
   * - 1.1 bench, dark lane sweep, 7,728 cases on two shards
     - pass, 119 cycles at four lanes after the event, 122 with gaps
   * - 1.2 bench, twelve runs
     - eleven pass, ``uncorrectable`` fails (below)
   * - 1.2 bench, skew rule sweep, 435 cases on four shards
     - pass, full-width latency up to 119 cycles, 122 with gaps
   * - 1.2 bench, retired lane sweep, 2,380 cases on four shards
     - 118 cases fail, 110 of them with the return 60 beats ahead
   * - 1.2 bench, dark lane sweep, 7,728 cases on two shards
     - pass
   * - model tests
     - 89 pass

In 110 cases the dark lane comes back 60 beats ahead of the latest other lane and
loses its lock again, and the groups of its first epoch back are not delivered. The
first part alone failed 124 such cases, so the dark drop of the second part mends
only 14 of them. ``uncorrectable`` fails on the same kind of case::

    ERROR at 48558.346 ns, cycle 68488: retired case 3: width 3 mask 0111, lane 0 dark at beat 260, retired      by the next mask, back 60 beats ahead, ahead 0 20 62 40: group 0 of epoch 267 not delivered, last was epoch 266 index 2
    ERROR at 49314.140 ns, cycle 69554: retired case 3: width 3 mask 0111, lane 0 dark at beat 260, retired      by the next mask, back 60 beats ahead, ahead 0 20 62 40 (the dark lane alone): LOCK_LOSSES 2, expected 1

In the other 8 cases the dark lane comes back in line and every other lock is kept,
but ``ALIGN_ERRORS`` is one above the count that the bench expects for lanes 66 or 67
beats past the dark lane at the watchdog. Another lane is 60 to 62 beats ahead in
each of them, at the threshold of the dark drop's count, which we take to be the
cause. It was not traced::

    ERROR at 559124.135 ns, cycle 788609: retired case 904: width 4 mask 1111, lane 0 dark at beat 1, retired      by the next mask, back in line, ahead 9 60 0 0: ALIGN_ERRORS 2, 1 to 1 expected (lanes 67 beats past the dark lane at the watchdog)

The return 60 beats ahead, traced
---------------------------------

We traced ``uncorrectable``'s retired case 3 on the retimed RTL with the 1.2 bench
alone (``+test=dark_retired +retired_case=3``). Lanes 0, 1 and 2 are active at width 3,
lane 0 is the latest and lanes 1, 2 and 3 run 20, 62 and 40 beats ahead of it. Lane
0 goes dark at beat 260 of 272, the next mask leaves it out, and it comes back 60
beats ahead of lane 1, the latest lane that is left::

    TR 1532 occ=4,23,65,43 pop=1111 lock=1111 val=1110 mem=1111 act=0111
    TR 1538 occ=0,23,65,43 pop=1110 lock=1111 blame=0000 lost=0001
    TR 1551 occ=0,23,65,43 pop=1110 st=1 act=0111
    TR 1959 occ=0,22,64,42 pop=1110 st=1 act=0110
    TR 2367 occ=0,21,63,41 pop=1110 st=1 act=0110
    TR 2694 occ=0,21,63,41 pop=1110 lock=1111
    TR 2755 occ=60,20,62,40 pop=1110 lock=1111 mem=1111
    TR 2764 occ=68,20,62,40 pop=1110 lock=1111 mem=1111
    TR 2765 occ=68,20,62,40 pop=1110 lock=1110
    TR 2775 occ=0,20,62,40 pop=1110 st=1
    TR 2776 occ=0,20,62,40 pop=1110 rdbl=0 disc=1110

The dark drop works as intended: lane 0 is dropped at 1537, 5 cycles after its last
beat, and the next epoch starts at 1551 right behind the rest of the cut one. No wait
and no fill tail are left. The overflow comes from the lane that was dark. Lane 0
was the latest lane, so the read ran 20 beats behind lane 1, whose buffer held
``4 + 20`` beats. Once lane 0 is gone the read still pops one beat a cycle and lane 1
still writes one, so lane 1's buffer stays at 23 beats, and the read wins back only
one beat at each of lane 1's AMs (23, 22, 21 and 20 at the next three starts). Lane
0 locks at its AM at 2694 and keeps its beats from that marker until the read starts
the epoch at 2775, which first has to take lane 1's 20 beats of the epoch before.
Lane 0 filled all 68 places at 2764 and lost its lock, and the epoch it came back
in was not read.

The budget of the returning lane is therefore

    lead over the latest lane + read pipeline + lag of the read behind that lane <= 68,

here 60 + 4 + 16 = 80. The lag is the latest lane's lead over the dark lane when
the dark lane was the latest, less one beat per AM and per valid gap of the latest
lane since then. Neither the wait nor the fill tail is in it, because part two took
both out. Every one of the 110 failures has such a lag.

.. list-table::
   :header-rows: 1

   * - returns 60 beats ahead, retired lane sweep on the retimed RTL
     - pass
     - fail
   * - lead of the latest other lane over the dark lane 4 or less
     - 730
     - 0
   * - more than 4, without valid gaps
     - 26
     - 109
   * - more than 4, with valid gaps
     - 136
     - 1

Every beat in that lag belongs to an epoch that is read, and the bench expects those
epochs intact, so the read can only pop it one beat a cycle. Only the undelivered
rest of the epoch cut at the loss (``L - b`` beats, ``L`` the epoch length and
``b`` the loss beat) could be skipped faster, and only with a jump of the buffer's
read address to the next marker. The deskew has no such jump, and it would sit on
the slot allocation that the retime just took off the critical path. Even with an
ideal jump, 34 of the 110 cases keep more lag than the 4 beats there is room for,
because the dark lane's lag is larger than the rest of its epoch. Case 3 is one of
them: 20 beats of lag and 12 beats left in the epoch leave 60 + 4 + 8 - 3 = 69
places. We found no change in the top's lane logic without added memory that
passes these cases, so ``eco/1.2/rtl.patch`` is unchanged.

The interface states the return as "up to 64 beats ahead of the others", and the
bench places it 60 beats ahead of the latest other lane. Both leave out the read's
lag. What the 68 places do hold is a return at most 64 beats ahead of the read, that
is 64 less the remaining lag ahead of the latest lane. Which of the two is stated
(the interface's return rule or the bench's return point) is still open.

The ALIGN_ERRORS count of the dark drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 8 cases in which a lane comes back in line with ``ALIGN_ERRORS`` one too high
come from the count threshold. We traced case 904 (``+retired_custom=4,15,0,9,60,0,0,1,1,0``):
lane 0 goes dark at 1197 while lanes 2 and 3 run 9 beats behind it, so the read takes
its 13 buffered beats first and drops it at 1210, 13 cycles later. Lane 1 holds 63
beats then, so the drop is counted. The interface states exactly this rule (another
buffer at 60 or more beats when the lane is dropped before the watchdog), and the
RTL follows it. Release 1.1 would have waited 3 more cycles to the watchdog, with
lane 1 at 66 beats and no full-buffer drop, so it counted nothing, and the bench's
band (none at 67 beats past the dark lane at the watchdog, one at 73 or more) follows
release 1.1. The threshold of 60 matches release 1.1 only when the drop comes about
8 cycles before the watchdog, as for a dark lane that is the latest. RTL and
interface agree, and the bench does not. Matching release 1.1 in the RTL would mean
comparing each buffer's occupancy with 68 less the dark lane's remaining watchdog
cycles, and the interface would change with it. Neither was done.

Left open
---------

- The bench of release 1.2 (G1, its sweep of the retire cases with the return, and
  a check for mutant survivor 92) was not there yet. The retire figures above come
  from scratch cases in a local copy of the 1.1 bench, which is not committed.
- The ECO file and the ECO layout were not made again on the retimed RTL, so its
  layout slack is not known yet. Only the scratch synthesis above measured it.
- The 118 retired lane cases and ``uncorrectable`` of the 1.2 bench fail on both
  parts of the change, with or without the retime. 110 are returns 60 beats ahead
  of a lane that the read still lags (above), which 68 places cannot hold, and the
  return rule of the interface and the bench needs restating. The other 8 are the
  count threshold of the dark drop, where RTL and interface agree and the bench
  follows release 1.1.
- The count threshold of 60 places imitates where release 1.1's full buffer dropped
  the lane. With valid gaps the two can differ by a beat near 56 beats of lead, inside
  the band that the 1.1 bench accepts either count.
- The pipeline Murphi model still has release 1.0's read start and no dark drop.
- Coverage, mutants and the gate-level runs were not run on the change.
