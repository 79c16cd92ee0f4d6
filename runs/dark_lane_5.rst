A lane lost after its AM and before its first data beat
=======================================================

A lane ahead of the others that sends its AM of epoch ``n+1`` and then no valid beat
until its next AM is dropped by the watchdog while its buffer still holds beats of
epoch ``n``, which it had sent in full. On the lane alignment of commit ``946fe7c``
those beats were flushed with the lock. The group of epoch ``n`` that the read had
open left with ``flit_uncorrectable``, the rest of the epoch was not delivered, and
``ALIGN_ERRORS`` counted 4 instead of 3 (design review H4).

The deskew buffer holds and drains a lost lane's complete epochs only when the
alignment marks the loss as complete. It did so at the expected AM position alone,
not after the AM was taken and before the first data beat of the new epoch. Commit
``02de3c0`` marks it in both places (``loss_complete`` with ``first_pending``). The
RTL was not changed here.

Runs
----

Every figure below comes from Verilator 5.046 builds of the top's bench at
``core_clk`` 0.709 ns, seed 1, made by hand as the sign-off's bench command does,
with the testbench's largest file compiled at ``-O0`` and the rest at ``-O1``. On the
"before" RTL the ``uncorrectable`` run printed the same lines from this build as from
an all ``-O0`` build. "Before" is the RTL of ``02de3c0`` with ``lane_align.v`` of
``946fe7c``, so the ring change of ``02de3c0`` is in both builds. "After" is
``02de3c0``.

New bench cases
---------------

The ``uncorrectable`` run now ends with eight cases, each after a core reset. One
physical lane starts the given number of beats ahead of the three others, which run
together with every ``lane_valid`` high, sends its AM of epoch ``n+1`` and then
nothing until its AM of ``n+2``. Each case requires the three groups of epoch ``n``
intact, epochs ``n+1`` to ``n+3`` not read, no group flagged, ``ALIGN_ERRORS`` 3,
``LOCK_LOSSES`` 1 and ``UNCORRECTABLE`` 0.

.. list-table::
   :header-rows: 1

   * - width, mask
     - dark lane, lead
     - before: epoch ``n``, ``ALIGN_ERRORS``
     - after
   * - 4, 1111
     - 0, 20; 1, 33; 2, 47; 3, 60
     - 2 intact and 1 flagged, 4
     - 3 intact, 3
   * - 3, 1011 and 0111
     - 3, 40; 1, 56
     - 2 intact and 1 flagged, 4
     - 3 intact, 3
   * - 2, 0101 and 1001
     - 2, 25; 0, 52
     - 2 intact and 1 flagged, 4
     - 3 intact, 3

From the ``uncorrectable`` run before and after, where the 33 errors are four for
each new case and one for the run's dark case 6 (below)::

    ERROR: lane 2 dark after its AM, 25 beats ahead, width 2 mask 0101: epoch 433 sent in full: 2 groups intact, 1 flagged, 3 intact expected
    ERROR: lane 2 dark after its AM, 25 beats ahead, width 2 mask 0101 (epochs of the dark AM and the next two): ALIGN_ERRORS 4, expected 3
    BENCH FAIL: 33 errors, first: dark case 6: width 4 mask 1111, lane 3 dark at beat 1, ahead 0 0 0 64: epoch 133, sent in full before the event: 2 groups intact, 1 flagged

    NOTE: lane 2 dark after its AM, 25 beats ahead, width 2 mask 0101: epoch 433 3 groups intact, 0 flagged, ALIGN_ERRORS 3, LOCK_LOSSES 1
    BENCH PASS

The run now ends at 86 us of simulated time, so its watchdog went from 80 to 100 us.

Sweeps before and after
-----------------------

The sweeps of the bench before this change were run on both RTLs, sharded four ways,
and their per-case result lines compared.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
     - lines that differ
   * - ``dark_lane +dark_full``, 7,728 cases
     - pass
     - pass
     - 12, all at beat 1 with the dark lane 32 or 64 beats ahead, four at each
       width: ``ALIGN_ERRORS`` 5 and 1 flagged before, 4 and 0 after
   * - ``dark_retired +retired_full``, 2,380 cases
     - 83 cases fail
     - the same 83 fail
     - 64, all at beat 1, 32 at four lanes and 32 at three: 1 flagged before, none
       after, ``ALIGN_ERRORS`` one lower
   * - ``skew_rule +rule_full``, 435 cases
     - pass
     - pass
     - none
   * - ``skew_rule +rule_f2``
     - lead 67; none lost at 1 or 2 beats, 3 locks and ``ALIGN_ERRORS`` 8 at 3
     - the same
     - none
   * - ``return_ahead``, cases 0 and 1
     - both fail (design review G3)
     - the same
     - none
   * - twelve sign-off runs
     - pass
     - pass
     - ``uncorrectable``: its dark case 6 (lane 3 64 beats ahead, dark at beat 1)
       goes from ``ALIGN_ERRORS`` 5 and 1 flagged to 4 and 0

The 83 retired lane failures are returns 60 beats ahead that the read cannot hold yet
(design review G3), counted from the per-case lines, since the bench prints only the
first error messages. Every difference is a lane dark after its AM that the mend is
meant to change.

Both sweeps had allowed a cut of the epoch before the event for a lane dark at beat
0 or 1, which encoded the old outcome at beat 1. They now allow it at beat 0 only.
With that change the "after" RTL passes the dark lane sweep with every case line as
before, and the retired lane sweep fails the same 83 cases. The twelve runs pass in
10.7 s together, with ``uncorrectable`` at 4.9 s, while three other runs shared the
machine. On the "before" RTL the changed bench fails 12 cases of the dark lane sweep
and 147 of the retired lane sweep, the 83 and the 64 that differ above, and
``uncorrectable``.

.. list-table::
   :header-rows: 1

   * - changed bench
     - before
     - after
   * - ``dark_lane +dark_full``
     - 12 fail
     - pass
   * - ``dark_retired +retired_full``
     - 147 fail
     - 83 fail
   * - ``return_ahead``, cases 0 and 1
     - both fail
     - both fail
   * - twelve sign-off runs
     - ``uncorrectable`` fails (33 errors)
     - pass

A cut at beat 0
---------------

The sweeps also show a cut of the epoch before for a lane dark at its AM beat (beat
0), which the interface had excluded, on both RTLs alike. In every such case the dark
lane was the latest or at most 10 beats ahead of it, another lane was 64 beats ahead,
and the bench saw that lane's buffer at 67 beats at the drop. The map waited for the
dark lane's AM while the leading buffer filled. The dark lane sweep shows it in 3
cases (823, 2947 and 5887, one at each width, ``ALIGN_ERRORS`` 6), the retired lane
sweep in 7 (410, 411, 878, 1598, 1599, 2192 and 2207), and the ``uncorrectable`` run
in its retired case 4::

    retired case 4: width 4 mask 1111, lane 3 dark at beat 0, retired by the mask of its AM, back in line, ahead 8 64 30 0: ALIGN_ERRORS 2, LOCK_LOSSES 1, 1 flagged, drop due 5 cycles after the last beat with the fullest buffer 67, ...

The interface now lists it as an exception. The mend does not touch it, and no RTL
change for it was tried.

Model
-----

The reference model already kept a lost lane's complete epochs, so it reads epoch
``n`` whole in this case. A new test (leads 20 and 60) holds that, and fails on a
scratch copy of the model that drops them. All 92 model tests pass.

Not run
-------

- Gate-level runs. The release 1.3 netlists carry the old alignment, and no netlist
  of ``02de3c0`` was made. The new cases judge only after a core reset and read
  nothing but the flit port and the snapshot registers.
- The sign-off itself, and the bench built with the sign-off's own ``-O1`` for every
  file.
- Leads other than the eight of the new cases, and valid gaps in them. The sweeps
  cover gaps at leads of 32 and 64 for a lane dark at beat 1.
