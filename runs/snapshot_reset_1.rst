SNAPSHOT write cut by a core reset
==================================

A ``SNAPSHOT`` write gets its status when the ring decodes the address byte and
executes when byte 6 arrives, about 25 ns later. On the RTL of ``946fe7c``, a core
reset asserted between the two gave the frame status 1, and when the ring saw the
core in reset as byte 6 arrived it started no snapshot and set no bit, so
``SNAPSHOT`` kept the bits it had (design review H3). In the snapshot request logic
of the ring node, the branch for a core in reset came before the start and only
ended a snapshot that was already busy.

Commit ``02de3c0`` lets that branch also end a start with the done and error bits,
as for a snapshot that the reset cuts. A ``SNAPSHOT`` write with status 1 then always
ends with the done bit.

Bench
-----

The ``resets`` run of the sign-off now holds every ``SNAPSHOT`` write that meets a
core reset to one rule: status 2 with ``SNAPSHOT`` at 0, or status 1 with the done bit
set once the snapshot has ended (``SNAPSHOT`` 2 if it completed, 6 if the reset cut
it). ``SNAPSHOT`` is returned to 0 by a ring reset before each write and read back
as 0 after 250 ns, once the reset configuration has reached the core, so a done bit
read after the release belongs to that write. The run has two such sweeps:

- a core reset of 32 ``core_clk`` cycles asserted 0 to 37.3 ns after the ring edge
  that samples byte 0, in 34 steps of 1.13 ns, and
- a core reset requested in each core cycle from 6 cycles before to 24 cycles after
  the edge that samples byte 6, and every 7 cycles from 42 cycles before (37 points).

The second sweep was in the run before, but read ``SNAPSHOT`` without a ring reset,
so the done bit of the snapshot before the write passed as a completed snapshot.
The first was the separate run ``snapshot_reset`` (17 points 3 ns apart), which
``make bench-cases`` ran as an open case. That run, its case and its pending row are
gone. A write that executes after the ring has seen the release runs a whole
snapshot, so status 1 with ``SNAPSHOT`` at 2 is allowed even when the reset came
first: at 5.65 ns the 32-cycle reset had ended, as the ring sees it, before byte 6.

Before and after
----------------

The bench of ``d88760e`` was built by hand with the sign-off's Verilator command at
``-O0``, once with the RTL of ``02de3c0`` and once with ``rtl/top/register_ring.v`` of
``946fe7c`` in its place, and run with ``+test=resets +period_ns=0.709``, seed 1.

On ``946fe7c``::

    core reset -28 cycles from a snapshot's last byte: status 1, SNAPSHOT 00000000, no snapshot and no error
    core reset across snapshots: 1 refused, 21 cut, 4 completed, 11 wrong
    SNAPSHOT writes against a core reset: 5 refused, 7 cut, 1 completed, 21 wrong
    21 of 34 SNAPSHOT writes against a core reset ended wrong (core_rst_n 6.78 to 29.38 ns after byte 0)
    BENCH FAIL: 12 errors, first: core reset -28 cycles from a snapshot's last byte: status 1, SNAPSHOT 00000000, no snapshot and no error

On ``02de3c0``::

    SNAPSHOT write, core_rst_n 5.65 ns after byte 0: status 1, SNAPSHOT 00000002, completed
    SNAPSHOT write, core_rst_n 6.78 ns after byte 0: status 1, SNAPSHOT 00000006, cut by the reset
    core reset across snapshots: 1 refused, 32 cut, 4 completed, 0 wrong
    SNAPSHOT writes against a core reset: 5 refused, 28 cut, 1 completed, 0 wrong
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - sweep
     - RTL
     - status 2, 0
     - status 1, 6
     - status 1, 2
     - wrong
   * - 34 steps of 1.13 ns
     - ``946fe7c``
     - 5
     - 7
     - 1
     - 21
   * - 34 steps of 1.13 ns
     - ``02de3c0``
     - 5
     - 28
     - 1
     - 0
   * - 37 core-cycle points
     - ``946fe7c``
     - 1
     - 21
     - 4
     - 11
   * - 37 core-cycle points
     - ``02de3c0``
     - 1
     - 32
     - 4
     - 0

Every wrong frame on ``946fe7c`` ended with status 1 and ``SNAPSHOT`` at 0. The
earlier bench counted the 11 wrong frames of the second sweep as completed: its log
in the release 1.3 sign-off of ``1551129`` reads ``core reset across snapshots: 1
refused, 21 cut, 15 completed`` and the run passed.

All twelve sign-off runs of the top pass on ``02de3c0`` with the new bench, in a
build at ``-O0`` and again in one at the sign-off's ``-O1``, seed 1. The ``resets``
run now simulates 73 us instead of 45 us. Run one at a time from the ``-O1`` build,
the twelve took 10.5 s together, ``resets`` 2.2 s of it:

.. list-table::
   :header-rows: 1

   * - run
     - s
   * - ``workload``, ``idle``, ``degraded``, ``three_lanes``, ``line_rate``
     - 0.9
   * - ``retire``
     - 0.5
   * - ``skew``
     - 2.7
   * - ``uncorrectable``
     - 2.9
   * - ``resets``
     - 2.2
   * - ``ring``
     - 0.6
   * - ``mbist`` (two runs)
     - 0.6

The ``resets`` run was also built against the flattened final netlist of the
release 1.3 top, as the sign-off's gate-level check builds it, and run from a
random start (``+verilator+rand+reset+2``, seed 1) and from all ones
(``+verilator+rand+reset+1``). Both fail as the RTL of ``946fe7c`` does, 12 errors
with 21 of 34 and 11 of 37 frames wrong, and nothing else in the run fails. The 1.3
layouts were made before the mend, so the sign-off's gate-level check will fail the
``resets`` run until the top is synthesized and laid out from ``02de3c0`` or later.
At ``-O0`` the gate-level run took 102 s; the sign-off's own ``-O1`` build took 11.0
s for the 45 us of the earlier run, which puts the new run near 18 s (an estimate).

Not run
-------

The sign-off command itself was not run, so its RTL, coverage and mutant checks
have not yet seen the new run, and the gate-level check ran only the ``resets`` run,
only on the 1.3 netlist and only from two starts. No netlist carries the mend yet. Only
``core_clk`` at 0.709 ns was tried, so the step at which the outcome changes (5.65 to
6.78 ns after byte 0) holds for that period and the bench's ring phase. No probe was
run for a ``CLEAR`` write against a core reset. Its outcome in the interface was
checked by reading the ring node only.
