Mutant draws on the release 1.1 top
====================================

The sign-off's mutant check was run on the ECO configuration, the patched copy of
the top (signoff/cinclodes_fec_eco.toml), in its default draw and in the second
draw (``--seed 1``). This record gives every survivor that is new against
runs/mutants_2.rst, the bench checks added for them in eco/bench.patch, and the
survivors still open. Only eco/bench.patch changed. The RTL, the reference model
and the interface are as committed.

Survivors that were new
-----------------------

The other survivors are the mutants of runs/mutants_2.rst at the same places, with
the same reasons: default draw 16, 98, 103 and 105, and second draw 16, 18, 19, 25
(the counter clock enable, held high through ``any_event``) and 95 (the flit
assembler's data clock enable, 94 in release 1.0).

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - what it does
     - status
   * - 25 (default)
     - ``~at_expected`` held at 1 in lane 1's ``write_due``
     - ``write_next`` rises for the AM beat too, so a full buffer at lane 1's AM
       drops the lanes that the read waits for, although the AM takes no place
     - caught by the gaps check below
   * - 107 (seed 1, control)
     - ``earlier - 7'd1`` becomes ``earlier - 7'd0`` in lane 2's deskew
     - lane 2 keeps a stale count of beats ahead of its newest marker, so after its
       loss it is held and read on instead of flushed, and the open group is not
       flagged; 18 of the first 6,516 sweep cases differ, all with lane 2 dark 64
       beats ahead at three lanes
     - caught by the flag count below (on replay)
   * - 23 (seed 1)
     - lane 3's deskew ``overflow`` held at 0
     - a beat lost to a full buffer no longer ends lane 3's lock. Release 1.0's
       ``uncorrectable`` part caught it through the overflow at 52 beats, which the
       patched bench no longer expects
     - caught by the retired lane check below (on replay)
   * - 92 (seed 1, control)
     - ``u_map.taken_recently`` held at its reset value
     - a map decision that a loss completes one or two cycles after another lane's
       AM takes the vote at once or the full three-cycle pipeline, instead of
       ending three cycles after that AM
     - open

Checks added
------------

Each check was replayed on the clean RTL, where all twelve runs pass, and on the
mutant, where it must fail. Survivor 25 was planted by hand in a copy of the patched
RTL (lane 1 only), and the default sign-off run below then caught it in the ``skew``
run. The seed-1 mutants were replayed on the sign-off's own
``mutated.v`` of that draw, built with the new bench, with ``+signoff_mutant=N``.

- Gaps at lane 1's AM (``skew`` run). Lane 1 runs 64 beats ahead without gaps. The
  other lanes have three one-cycle gaps 17 cycles apart, and lane 1 has three after
  its AM, so every lane keeps 16 valid beats in 17 cycles and the skew is 64 at every
  epoch start. The last gap of the other lanes falls two beats before lane 1's AM in
  the first of six epochs and one beat later in each next one. No lane may lose its
  lock and no group may be lost. The mutant fails::

      group 266 expected, group 273 (epoch 91 index 0) arrived
      after the gaps at lane 1's AM: LOCK_LOSSES 3, expected 0

- One flagged group (``uncorrectable`` run, default dark lane draw). A tenth fixed
  case takes lane 2 dark at beat 183 while it runs 64 beats ahead at three lanes
  (mask 0111). Such a case may now expect an exact number of flagged groups, here
  one. Mutant 107 fails::

      dark case 9: width 3 mask 0111, lane 2 dark at beat 183, ahead 0 0 64 0: 0 groups flagged, 1 expected

- Dark lane retired by the next mask (``uncorrectable`` run, last part). Lane 1 goes
  dark at beat 150 while lane 3 runs 52 beats ahead, and the next epoch's mask
  leaves lane 1 out. That epoch can be read, so its read waits for the abort fill,
  and lane 3 overflows and loses its own lock, as in release 1.0 (``LOCK_LOSSES``
  2). The check takes one or two lock losses and exactly one flagged group. Mutant 23
  fails::

      lane 1 dark and retired by the next mask, lane 3 52 beats ahead: 28 groups flagged, only the one open at lane 1's loss expected
      lane 1 dark and retired by the next mask, lane 3 52 beats ahead (lane 1, and lane 3 if it overflowed): LOCK_LOSSES 3, expected 1 to 2

Not caught
----------

Survivor 92 changes only the cycle in which such a map decision ends. In the
dark lane cases that decision belongs to an epoch that is not read, and the full
sweep (6,222 of 7,728 cases run on the mutant) gave the same counts, flags and
latency as the clean RTL. A decision completed by a skew drop one cycle after
another lane's AM, with a lane near its full buffer, is the likely place where the
longer decision shows. A scratch part with lane 0 ahead of lanes 1 and 2 by 56 to 64
beats and lane 3 one to nine beats behind them (45 patterns, six epochs each) gave
the same counts, flags and latency on the mutant, so no bench part reaches it yet.

Found on the way
----------------

- The same gaps as in the new check, with the last gap of the other lanes three or
  more beats before lane 1's AM, drop the three other lanes (``LOCK_LOSSES`` 3) in
  every position tried (3 to 9 beats). Every lane has 16 valid beats in 17 cycles and
  the skew is 64 at every epoch start, so the interface's "loses nothing, whatever
  valid gaps" does not hold there. This is the open question of the interface's
  rule on gaps, seen at full width without any lane going dark. The new check leaves
  those positions out.
- When the dark lane's number leaves the mask at the next epoch, the read still
  waits for the abort fill, and a lane 52 beats ahead loses its lock in nearly every
  beat of the last group tried (52 to 64 beats ahead, beats 140 to 200). The
  interface states no exception for this case.

Results
-------

Commands, from the worktree root with the patched copy made by ``make eco-sources
build/eco/frozen.toml``::

    signoff run signoff/cinclodes_fec_eco.toml --only lock,design,bench,coverage,mutants --seed 1 -j 4 --out build/signoff/eco_seed1
    signoff run signoff/cinclodes_fec_eco.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/eco_default

The first line of each draw is the bench before this record. The default draw's
"before" figures are from the clean-clone CI run of ``c32c2f3``, and its "after" run
had the bench with the gaps check and the flag count (``87f0d43``), not yet the
retired lane check. The second draw's "after" figures are from the replay on its
``mutated.v`` (the twelve runs, stopped at the first failure, for every survivor of
the first run); a sign-off run of that draw with the final bench was started
(``-j 3``, in a copy of the tree at ``d873b59``, ``--out build/signoff/eco_seed1_final``)
and it finished: bench and coverage passed (16 of 16 and 6 of 6 items) and the
mutant check passed with 26 of 30 and 18 of 20, the replay's figures.

.. list-table::
   :header-rows: 1

   * - draw
     - before, all / control
     - after, all / control
     - survivors after
   * - default
     - 28 of 30 / 17 of 20
     - 29 of 30 / 17 of 20 (sign-off run)
     - 16; 98, 103, 105
   * - seed 1
     - 25 of 30 / 17 of 20, fails the bar of 85%
     - 26 of 30 / 18 of 20 (replay and sign-off run)
     - 16, 18, 19, 25; 92, 95

In the default run (``87f0d43``) bench passed 16 of 16 items with
``bench_latency_cycles=119`` (119 to 122 over the runs) and
``bench_codeword_interval_cycles=17``, and coverage passed with lines 99.87% and
branches 99.66%. The first seed-1 run gave the same bench and coverage verdicts on
the bench before this record. Mutant 25 failed there in the ``skew`` run with the line
shown above. The ``skew`` run now simulates 20 us against 16 and the ``uncorrectable``
run 39 us against 33, so their watchdogs are 25 and 50 us. The twelve runs took 3.9 s
of simulation in the default run, far inside the design's budget of 40 s.

Not run
-------

- A sign-off run of the default draw with the retired lane check, which only adds
  a part.
- Survivor 92 has no test. The full dark lane sweep on the mutants of the second
  draw was stopped after 6,222 to 6,516 of its 7,728 cases to free threads.
- Gate-level runs, and any check outside lock, design, bench, coverage and mutants.
