A lane dark at its AM beat beside a lane 64 beats ahead
========================================================

A lane X that goes dark at its AM of epoch ``n+1`` while it is the latest lane, or at
most 10 beats ahead of it, and another lane Y runs exactly 64 beats ahead, lost epoch
``n`` on the RTL of release 1.4 (design review H5). When Y writes beat 65 of epoch
``n+1``, the skew limit blames X, which has no AM of that epoch. That is the
interface's rule. But the read control took a blamed lane out of the read in the
same cycle and counted it as lost, so the epoch was cut. The read of epoch ``n``
stood a few beats short of its end, and X's buffer still held those beats. The
alignment marks such a loss as complete and the deskew buffer holds the beats (the
mend of H4, runs/dark_lane_5.rst), so only the read control had to change.

Fix
---

``lane_align`` gives ``epoch_sent``: locked, and at the expected AM position or
before the first data beat after an AM, which is the state in which a loss leaves the
buffer holding the epoch before. ``lane_crossbar`` keeps a blamed lane in that state
in the read, and does not count it as lost, while its buffer has beats for the read.
Its lock ends as before. From the next cycle the buffer holds the beats, and the lane
leaves the read once they are taken, as after a watchdog drop. This covers every path
that blames a lane: the skew limit, a beat due for a full buffer, and a dark lane.

The first form (``9afa2f1``) spared every blamed lane in that state. It mended all the
cases of H5, but a lane dark after its AM with an empty buffer, beside a lane 64
ahead, then stayed in the read for one cycle. The read waited for it, the full-buffer
path blamed it a second time, and ``ALIGN_ERRORS`` counted one more than the
interface's rule in 10 sweep cases (6 of the dark lane sweep, 4 of the retired lane
sweep). No epoch was lost in them. The final form (``efaeabc``) spares a lane only
while it has a beat for the read, and the full-buffer path no longer blames a lane
already blamed.

New bench cases
---------------

The ``uncorrectable`` run ends with eight more cases, each after a core reset, with
every ``lane_valid`` high and ``am_multiplier`` 1. Lane X sends every beat of an epoch
and then no valid beat from its AM of the next epoch until the AM after that. Each
case requires that epoch whole with no group flagged, ``LOCK_LOSSES`` 1,
``UNCORRECTABLE`` 0, and ``ALIGN_ERRORS`` 4 where the masks keep X (three epochs not
read and the drop before the watchdog beside a crowded buffer) or 1 where the masks
of six epochs retire it. The H4 cases and these share one task, and the run's
watchdog went from 100 to 130 us.

.. list-table::
   :header-rows: 1

   * - width, mask
     - X, its lead over the latest lane; Y
     - masks
     - release 1.4
     - ``efaeabc``
   * - 4, 1111
     - 0, 0; 3
     - keep
     - 2 intact and 1 flagged, ``ALIGN_ERRORS`` 5
     - 3 intact, 4
   * - 4, 1111
     - 2, 10; 1
     - keep
     - 2 intact and 1 flagged, 5
     - 3 intact, 4
   * - 4, 1111
     - 1, 5; 0
     - retire
     - 2 intact and 1 flagged, 2
     - 3 intact, 1
   * - 3, 1011
     - 3, 7; 0
     - keep
     - 2 intact and 1 flagged, 5
     - 3 intact, 4
   * - 3, 0111
     - 2, 10; 1
     - retire
     - 2 intact and 1 flagged, 2
     - 3 intact, 1
   * - 3, 1110
     - 3, 0; 2
     - retire
     - 2 intact and 1 flagged, 2
     - 3 intact, 1
   * - 2, 0101
     - 2, 3; 0
     - keep
     - 2 intact and 1 flagged, 5
     - 3 intact, 4
   * - 2, 1010
     - 1, 0; 3
     - keep
     - 2 intact and 1 flagged, 5
     - 3 intact, 4

From the ``uncorrectable`` run on the release 1.4 RTL and on ``efaeabc``::

    ERROR at 87620.701 ns, cycle 123583: lane 0 dark at its AM, 0 beats ahead, lane 3 64 ahead, width 4 mask 1111, kept in the mask: epoch 456 sent in full: 2 groups intact, 1 flagged, 3 intact expected
    BENCH FAIL: 35 errors, first: retired case 4: width 4 mask 1111, lane 3 dark at beat 0, retired by the mask of its AM, back in line, ahead 8 64 30 0: epoch 277 before the event: 2 groups intact, 1 flagged, 3 intact expected

    NOTE at 88134.017 ns, cycle 124307: lane 0 dark at its AM, 0 beats ahead, lane 3 64 ahead, width 4 mask 1111, kept in the mask: epoch 456 3 groups intact, 0 flagged, ALIGN_ERRORS 4, LOCK_LOSSES 1
    BENCH PASS

The 35 errors are four for each new case and three for the run's retired case 4,
which is the same event.

The dark lane and retired lane sweeps had accepted a cut of the epoch before for a
lane dark at beat 0. They now accept it nowhere.

Runs
----

Every figure comes from Verilator 5.046 builds of the top's bench at ``core_clk``
0.709 ns, seed 1, made by hand as the sign-off's bench command does, with the
testbench's largest file at ``-O0`` and the design's code at ``-O1``. The
``uncorrectable`` run printed the same lines from an all ``-O0`` build, on both RTLs.
The testbench is that of ``1e83746`` on every RTL. "1.4" is the RTL of ``6ee4d79``,
"first form" is ``9afa2f1`` and "after" is ``efaeabc``. Per-case result lines of the
sweeps, sharded four ways, were compared between the runs.

.. list-table::
   :header-rows: 1

   * - run
     - 1.4
     - first form
     - after
     - lines that differ, 1.4 to after
   * - ``dark_lane +dark_full``, 7,728 cases
     - 4 fail: 823, 826, 2947 and 5887, cuts at beat 0 (826 goes dark twice)
     - 6 fail: 835, 838, 2959, 2962, 5899 and 5902, one ``ALIGN_ERRORS`` too many
     - pass
     - the 4: 1 flagged (2 for 826) and ``ALIGN_ERRORS`` one higher (two for 826)
       before, none flagged after
   * - ``dark_retired +retired_full``, 2,380 cases
     - 90 fail: the 83 of G3 and 410, 411, 878, 1598, 1599, 2192 and 2207, cuts at
       beat 0
     - 87 fail: the 83 of G3 and 420, 421, 903 and 2232, one ``ALIGN_ERRORS`` too many
     - 83 fail, those of G3
     - the 7: 1 flagged and ``ALIGN_ERRORS`` one higher before, none flagged after
   * - ``skew_rule +rule_full``, 435 cases
     - pass
     - pass
     - pass
     - none
   * - ``skew_rule +rule_f2``
     - lead 67; none lost at 1 or 2 beats, ``ALIGN_ERRORS`` 8 at 3 to 9
     - the same
     - the same
     - none
   * - ``return_ahead``, cases 0 and 1
     - both fail (G3)
     - both fail
     - both fail
     - none
   * - twelve sign-off runs
     - ``uncorrectable`` fails (35 errors)
     - pass
     - pass
     -

The dark lane sweep shows four cuts at beat 0 on the 1.4 RTL. runs/dark_lane_5.rst
named three; the fourth, case 826, is a lane that goes dark twice. The 83 returns of G3 are the same set on every RTL and in
runs/dark_lane_5.rst. No case lost a second lane or counted ``LOCK_LOSSES`` 2 outside
G3 and the cases whose lane goes dark twice.

Model
-----

The reference model already read the epoch whole for this input. A new model test
(six cases with the leads above) holds that, and fails on a scratch copy of the model
that drops the dark lane early and flushes its complete epochs. All 98 model tests
pass.

Not run here
------------

- Gate-level runs and the sign-off, which the release 1.5 sign-off run covers
  (runs/release_1_5.rst).
- Leads other than those of the sweeps and the new cases, and valid gaps in the new
  cases. The sweeps cover gaps at leads of 32 and 64.
