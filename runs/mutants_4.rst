Diagnostic mutant draws on the release 1.2 top
==============================================

The sign-off's mutant check on the 1.2 top counts only when every bench run passes
on the clean RTL, and ``uncorrectable`` still fails there on the return of a retired
lane 60 beats ahead (design review, row G3, listed in signoff/pending). To learn how
well the 1.2 bench catches mutants of the 1.2 RTL in the meantime, we ran both draws
on a copy of the configuration that leaves that one run out, and then replayed
``uncorrectable`` on every survivor. The figures below are diagnostic. They are not
the sign-off's mutant check, which stays pending. No file of the design, the bench or
the configuration changed.

Configuration and commands
--------------------------

The copy lives in the build folder and is not committed. It differs from
signoff/cinclodes_fec_eco2.toml only in its ``design`` key, which names a copy of
designs/cinclodes_fec_eco2.json without the bench plusargs entry
``"+test=uncorrectable"``, the eighth of the twelve. Both copies are otherwise the
same byte for byte, the paths stay relative to the project's root and the locked
limits are still included. The sources were made with ``make eco2-sources
build/eco2/frozen.toml`` on ``1cc6482``::

    mkdir -p build/mut12
    python3 -c 'import json; d = json.load(open("designs/cinclodes_fec_eco2.json")); d["bench"]["plusargs"].remove("+test=uncorrectable"); open("build/mut12/cinclodes_fec_eco2_nouc.json", "w").write(json.dumps(d, indent=1))'
    sed 's#^design = .*#design = "build/mut12/cinclodes_fec_eco2_nouc.json"#' signoff/cinclodes_fec_eco2.toml > build/mut12/cinclodes_fec_eco2_nouc.toml
    signoff run build/mut12/cinclodes_fec_eco2_nouc.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/mut12_default
    signoff run build/mut12/cinclodes_fec_eco2_nouc.toml --only lock,design,bench,coverage,mutants --seed 1 -j 2 --out build/signoff/mut12_seed1

The configuration takes its name from the file, so the rows of signoff/pending for
``cinclodes_fec_eco2`` do not apply to it and every verdict is the check's own. The
two runs ran side by side on the shared machine.

Each survivor was then replayed in ``uncorrectable`` on its draw's own mutated
build, from the worktree root with the sign-off's options, and compared with the same
build without a mutant, which gives the six errors of the known failure (retired case
3, the returning lane's overflow). For the default draw the build is the one under
build/signoff/mut12_default::

    build/signoff/mut12_seed1/mutants/bench0/obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=uncorrectable +period_ns=0.709 +message_limit=1000 +signoff_mutant=N

A mutant counts as caught there when the run prints an error that the clean build
does not. For survivors 90 and 94, which no replay caught and no earlier record
covers, all twelve runs were repeated with ``+trace_flits`` and their output compared
line by line with the clean build's.

Results
-------

Lock, design, bench (15 of 15 items) and coverage (6 of 6) passed in both runs, with
``bench_latency_cycles=119`` and ``bench_codeword_interval_cycles=17``. The bench
stage took 1,951 s in the default run and 1,953 s in the seed-1 run, builds included,
and the mutant stage 3,688 s and 3,906 s. Coverage of the eleven runs was 99.87% of
lines (1,497 of 1,499) and 99.14% of branches (574 of 579). Besides the two
saturations that the twelve runs never reach either, three branches were missed that
only ``uncorrectable`` takes: the zero data and the tag of the abort fill in the
crossbar, and the lane health's tally set to zero for an uncorrectable codeword.

.. list-table::
   :header-rows: 1

   * - draw
     - eleven runs, all / control
     - verdict
     - with ``uncorrectable`` replayed
     - release 1.1 (runs/mutants_3.rst)
   * - default
     - 28 of 30 / 15 of 20
     - pass
     - 29 of 30 / 16 of 20
     - 29 of 30 / 17 of 20
   * - seed 1
     - 25 of 30 / 15 of 20
     - fail (all below 85%)
     - 25 of 30 / 18 of 20, still below 85%
     - 26 of 30 / 18 of 20

The column with ``uncorrectable`` replayed is what the sign-off's check would count
once that run passes on the clean RTL, provided that the G3 fix leaves the replayed
failures as they are. Mutants proved equivalent were replaced and are not counted: 7
and 95 in the default draw, one in each group, and 21 in the seed-1 draw.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - ``uncorrectable`` replayed
     - class
   * - 15 (default)
     - bit 1 of ``u_decoder2``'s locator coefficient 15 stuck at 0 in the solver's
       degree
     - ``group 111 flagged aborted with flit_corrected`` and three more errors in the
       first dark lane case
     - caught by the full bench
   * - 93 (default, control)
     - ``data_first`` stuck at 1 as the condition of ``u_decoder0``'s correction
       status
     - ``group 10: flags corrected 1 uncorrectable 0, expected 1 1``, data mismatches
     - caught by the full bench
   * - 90 (default, control)
     - ``group_beat != 7'd0`` stuck at 0 in the crossbar's ``busy``
     - same output as the clean build
     - not seen at the ports
   * - 92 (seed 1, control)
     - ``u_map.taken_recently`` held at its reset value (release 1.1's survivor 92, at
       the same place)
     - ``retired case 7: ... ahead 0 13 64 0 (the dark lane alone): LOCK_LOSSES 2,
       expected 1`` and ``ALIGN_ERRORS 1, 0 to 0 expected``
     - caught by the full bench
   * - 99 (seed 1, control)
     - ``u_decoder3``'s ``root_valid`` stuck at 0
     - ``group 16: flags corrected 1 uncorrectable 0, expected 1 1``, and
       ``CORRECTED``, ``UNCORRECTABLE`` and ``LANE_CORRECTIONS0`` off by one or two
     - caught by the full bench
   * - 107 (seed 1, control)
     - ``earlier - 7'd1`` becomes ``earlier - 7'd0`` in lane 2's deskew
     - ``dark case 9: ... 0 groups flagged, 1 expected``, as in release 1.1
     - caught by the full bench
   * - 23 (seed 1)
     - lane 3's deskew ``overflow`` held at 0
     - same output as the clean build
     - open
   * - 94 (seed 1, control)
     - ``at_expected`` stuck at 1 in lane 0's ``listening``
     - same output as the clean build
     - power only

The rest are the survivors of runs/mutants_2.rst at the same places, with the same
reasons and the same output as the clean build in the replay: default draw 16, 98,
103 and 105, and seed-1 draw 16, 18, 19, 25 and 95. So the 1.1 survivors carry over
unchanged, and the seed-1 draw contains mutant 92's site as its own number 92. The
default draw does not touch ``taken_recently``.

Survivor 90 clears ``busy`` while a group is open with nothing else pending. That
bit only keeps the partitions' clock enable high after the lanes are gone, and each
partition holds its own clock while it has work. In release 1.2 the abort fill starts
in the cycle after the abort, so we found no cycle in the RTL where an open group is
left without ``delivering`` or ``filling``. The flit traces of all twelve runs match
the clean build cycle for cycle. The proof did not finish within the sign-off's
minute.

Survivor 94 opens lane 0's data clock gate in every valid cycle while the lane is
retired, instead of only at its last data beat before the expected AM and at the AM
itself. The data register then follows the lane all the time, and its value reaches
the buffer only through a write of a lane that is not retired. The flit traces of all
twelve runs match the clean build.

Survivor 23 was caught in release 1.1 by the part of ``uncorrectable`` where lane 1
goes dark with lane 3 52 beats ahead, because lane 3 overflowed there. Release 1.2
keeps lane 3's lock in that part, which the run now checks, and no run shows the
mutant. The only overflow of lane 3 that we found on the 1.2 RTL is the G3 failure
itself. The third reproduction line of runs/skew_rule_1.rst shows the mutant there:

.. list-table::
   :header-rows: 1

   * - ``+test=dark_retired +retired_custom=4,15,3,27,60,37,0,1,0,1``
     - clean 1.2 RTL
     - mutant 23
   * - ``LOCK_LOSSES``, ``ALIGN_ERRORS``
     - 2, 5
     - 4, 7
   * - flagged groups
     - 0
     - 12, and groups that match no group sent
   * - errors
     - 6
     - 7, among them a latency of 143 cycles

Both fail, so this is no check. Once G3 is fixed, no input inside the skew rule
should fill a buffer, and the bench has no other way to reach the overflow. The
seed-1 draw would then stay one short of the 85% bar, with 16, 18, 19 and 25 as
runs/mutants_2.rst gives them and 23 open.

Sweeps on survivors 23 and 90
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To look for a case that the twelve runs could take over, the dark lane and retired
lane sweeps ran in full on both mutants, each on two shards of its draw's mutated
build with ``+signoff_mutant=N``, the skew rule sweep on mutant 23 in one piece, and
the retired lane sweep's second shard also without a mutant:

.. list-table::
   :header-rows: 1

   * - sweep
     - mutant 23
     - mutant 90
   * - skew rule (``+rule_full``)
     - 435 of 435 pass
     - not run
   * - dark lane (``+dark_full``)
     - 7,728 of 7,728 pass
     - 7,728 of 7,728 pass
   * - retired lane (``+retired_full``)
     - the same 110 cases fail as on the clean RTL, 19 of them with lane 3 dark
     - the second shard's output equal to the clean build's line for line, the first
       shard passes

All 110 failing cases fall in the second shard. Mutant 23 shows only inside them,
with 675 errors against the clean build's 660, so the sweeps hold no case that
catches it. Mutant 90 changes nothing that they print. The sweeps took 49 s (skew
rule), 536 to 591 s (dark lane shards) and 206 to 241 s (retired lane shards) of one
thread each.

Bench changes
-------------

None in the draws above. Every survivor that a short case could reach is already
caught by a run of the full bench (15, 93, 92, 99 and 107), all in
``uncorrectable``. Survivors 90 and 94 show at no port that we traced, and inside the
skew rule survivor 23 is reached only by the open G3 overflow. The case for survivor
23 in the next section came later, outside the gap rule.

A case for survivor 23
----------------------

On the 1.2 RTL a full buffer loses a beat only when nothing pops it in the next cycle.
The read sees a beat coming for a full buffer one cycle ahead. If it is waiting on
other lanes at that point, it drops them and pops the full lane in the next cycle, as
the interface states ("Deskew and lost alignment"). So lane 3, while it takes part in
the read, keeps every beat however full it gets, and the overflow that mutant 23 holds
at 0 is never raised. The flag rises only for a lane that is locked but not read yet,
when a beat arrives while it holds 68. A scratch variant of the case below shows the
first point. With lane 3 taking part in the read from the start (four lanes, the same
12 gaps on lane 0 from beat 180), lane 3 reaches 68 beats while the read waits on lane
0, and lane 0 alone loses its lock (``LOCK_LOSSES`` 1, ``ALIGN_ERRORS`` 4). The clean
RTL and mutant 23 gave the same output line for line.

The new case at the end of the skew part of ``skew`` (before the gaps at lane 1's AM)
sets that up at three lanes. Lane 3 runs 60 beats ahead and misses its AM of epoch
``b`` + 1, so it locks at ``b`` + 4, where the far end puts it back into the mask.
Meanwhile lanes 0 to 2 read ``b`` + 3. Near the end of ``b`` + 3, lane 0 takes a gap
before each of its beats 250 to 261, 12 gaps in 24 cycles, which breaks the gap rule
without the two quiet cycles that drop a dark lane. Lane 3 then writes its beat 65 of
``b`` + 4 while the read and the map wait for lane 0, so lane 0 loses lock by the
interface's rule. The rest of ``b`` + 3 comes out of lanes 1 and 2, 12 beats ahead of
the read, and nothing reads lane 3 until ``b`` + 4 starts, so its buffer overflows and
lane 3 loses lock too. Lanes 1 and 2 hold at most 13 beats. Lane 3 then takes 12
spread gaps to fall back to 60 ahead, and both lanes lock again three AMs later. The
case checks ``STATUS`` in ``b`` + 5 (lanes 1 and 2 locked, the link down),
``LOCK_LOSSES`` 2 there and at the end, ``ALIGN_ERRORS`` 6 (each loss, the cut of
``b`` + 3 and the epochs ``b`` + 4 to 6 not read), ``MAP_ERRORS`` 0, two groups of
``b`` + 3 intact and the open one flagged, nothing of ``b`` + 4 to 6, and the three
groups of ``b`` + 7 intact.

A passive probe on the buffers in a scratch build (not part of the bench) shows the
order. Lane 0 loses lock with lane 3 holding 67 beats, lane 3's overflow flag rises
two cycles later, and lane 3 loses lock in the next cycle with 68.

The interface fixes lane 0's loss. It gives lane 3's own loss only for a lane that
returns ahead of a lagging read (row G3), not for one that locks late, so the count
for lane 3 is what the RTL does and the case pins it down. The cycle of the overflow
is not checked. ``+late_full=LEAD,BEAT,COUNT`` runs the case with another lead, first
gap beat and gap count.

The mutant was planted by hand in a scratch copy of the 1.2 sources. Lane 3's bit of
the buffer overflows was masked where the top takes it (the lane's lock drop and
``ALIGN_ERRORS``), which is all that the flag drives. The bench was built as the
sign-off builds it, once for each RTL, and the twelve runs were run one by one. The
seed-1 draw's own mutated build, rebuilt with the new bench, gave the same five errors
in ``skew`` with ``+signoff_mutant=23`` and passed ``skew`` without a mutant.

.. list-table::
   :header-rows: 1

   * - result
     - clean 1.2 RTL
     - mutant 23
     - release 1.1 RTL
   * - ``STATUS`` in ``b`` + 5
     - lanes 1 and 2 locked
     - lanes 1 to 3 locked
     - lanes 1 and 2 locked
   * - ``LOCK_LOSSES``, ``ALIGN_ERRORS``
     - 2, 6
     - 1, 4
     - 2, 6
   * - epoch ``b`` + 6
     - not read
     - read intact at four lanes
     - not read
   * - ``skew``
     - pass
     - fail, 5 errors
     - pass
   * - the other eleven runs
     - pass but ``uncorrectable`` (the six errors of retired case 3, row G3)
     - as on the clean RTL, ``uncorrectable`` line for line
     - pass but ``uncorrectable`` (30 errors, the first the F1 case with lane 3 52
       beats ahead)

The mutant's first error::

    lane 3 locked late 60 beats ahead, 12 gaps on lane 0 from beat 250: STATUS 00e4000e, expected 00240006 in the bits 0f3c001f

The release 1.1 RTL gives the same counts, so release 1.1 holds the case. It fails
``uncorrectable`` as the record "Skew rule and retired lane sweeps" gives it.

The skew rule sweep (``+test=skew_rule +rule_full``) passed 435 of 435 on the clean
1.2 RTL in 26.9 s of one thread. ``skew`` now ends at 39 us of simulated time instead
of 37, against its watchdog of 50, and took 1.1 to 1.9 s on the shared machine. The
twelve runs took 5.8 s together, ``uncorrectable`` 2.0 s of it. A build took 17 to 20
minutes on two compile threads.

The case rests on the read's lag after the latest lane's loss, the same lag as in
row G3. With eco/1.2/trial/read_jump.patch applied after the 1.2 RTL patch, ``skew``
passes with the same counts, so the trial jump does not change it. Any other G3 fix
must run the case again, because it may keep lane 3's lock.

Not run
-------

- The sign-off's mutant check on the full twelve runs, which cannot count while
  ``uncorrectable`` fails on the clean RTL. The third column above comes from replays
  of the survivors alone. The mutants caught in the eleven runs were not replayed.
- The sweeps on any survivor but 23 and 90, and the skew rule sweep on 90.
- A search outside the skew rule for other inputs that fill lane 3's buffer than
  the case above, and a check of ``busy`` itself for survivor 90. The traces compare
  flits only. The other ports are checked by the bench's own runs.
- For the new case, the sign-off's bench, coverage and mutant checks, the draws again,
  the dark lane and retired lane sweeps and gate-level runs. The draws' figures above
  are those of the bench before the case.
- Gate-level runs, and every check outside lock, design, bench, coverage and
  mutants.
