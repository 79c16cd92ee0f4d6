Probes of the interface statements
==================================

Several statements of the interface were false or missing: the outputs at a reset,
the epoch length after an ``am_multiplier`` change, how ``ALIGN_ERRORS`` counts a
dark lane, what a lane dark at its AM keeps, when a group is open, the register bits
outside the fields, ``STATUS[11:8]``, the counters at a kept mask and at a silent
epoch boundary, the degrade windows and the snapshot across a core reset. Before
the text was changed, each statement was probed on the release 1.3 RTL (commit
``016c3ea``) with scratch runs added to the top's bench, built by the sign-off's
Verilator command at ``core_clk`` 0.709 ns, seed 1. The scratch runs were not kept in
the repository, except the one that found a fault (bench case ``snapshot_cut``,
below). The text now states what these runs showed.

Results that changed the text
-----------------------------

- Reset: with traffic running, ``flit_valid``, ``flit_last`` and both flags cleared
  on the first ``core_clk`` edge after the assertion of ``core_rst_n``, at six
  phases from 1 to 699 ps after an edge. ``flit_data`` of an idle port, whose clock
  gate is closed, cleared on the second edge. ``degrade_req``, ``mbist_done`` and
  ``mbist_fail`` cleared on the first edge, and the ring outputs on the first
  ``ring_clk`` edge after ``ring_rst_n``.
- ``am_multiplier``: the core's copy passes three more registers before the map uses
  it. A copy loaded four edges before a map decision set that epoch's length (408
  beats), and one loaded three edges before did not (204), in a sweep of 144 runs
  over the write time and the clock period (0.701 to 0.719 ns). With the partner
  and the core changing at the same epoch (1 to 2, and 2 to 1), nothing was lost.
  Otherwise ``MAP_ERRORS`` rose by 5 and ``LOCK_LOSSES`` by 4, and ``ALIGN_ERRORS``
  stayed. A longer core epoch gave 3 groups flagged uncorrectable (``GROUPS`` +3,
  ``UNCORRECTABLE`` +12), and a shorter one left the rest of the partner's epoch
  undelivered and unflagged. The lanes locked again three AMs after ``CONTROL`` was
  written back to agree with the partner.
- Dark lane, four lanes, mask kept: dark inside epoch ``n`` (beats 2 to 204, lead 0
  and 60) and back from the AM of ``n+2`` gave ``ALIGN_ERRORS`` +4; dark at the AM
  of ``n`` and back from the next AM gave +3. A lane 60 beats ahead that went dark at
  its first data beat gave +5, since the epoch before was cut too, and a lane 60
  behind gave one more from the early drop.
- Lane dark at its AM of epoch ``n+1``: at 19 leads from 0 to 64 beats, epoch ``n``
  was read whole (3 of 3 groups). Dark from its first data beat instead, epoch ``n``
  stayed whole up to a lead of 12 beats and was cut from 13 on.
- Open group: a lane 60 beats ahead lost at beats 2 to 50 of epoch ``n+1`` left that
  epoch unread with no group flagged, and from beat 51 the first group was aborted.
  At three and two lanes a cut with a few chunks of the next group gathered but no
  logical beat sent delivered and counted no group.
- ``STATUS[11:8]``: loaded one cycle after a read starts and kept until the next read
  starts or an active lane is lost. It read 0 before lock, during a kept epoch, in an
  epoch left unread and after every lane was lost.
- Snapshot across a core reset: during a 700-cycle reset, counter and ``STATUS``
  reads ended with status 2 and ``SNAPSHOT`` read 2 with status 1. After it, counters
  read 0 with status 1 (still at 785 ns), while ``SNAPSHOT`` still read 2. A snapshot
  busy at the assertion left ``SNAPSHOT`` at 6.

Results that confirmed the planned text: bits outside the fields of ``CONTROL``,
``HEALTH_WINDOW`` and ``HEALTH_THRESHOLD`` read 0 and were ignored in seven patterns;
a kept mask counted only in ``MAP_ERRORS`` in four cases (undecodable fields, and
ties of 2-2, 1-1 and 1-1-1-1); every lane silent at an epoch boundary, at four sets
of leads, counted ``LOCK_LOSSES`` +4 and nothing in ``ALIGN_ERRORS`` or
``MAP_ERRORS``; with ``HEALTH_WINDOW`` at 3, every group that left, the aborted one
included, stepped the window (23 groups, 7 window ends).

Fault found
-----------

A ``SNAPSHOT`` write whose frame met the assertion of ``core_rst_n`` after its address
byte ended with status 1, started no snapshot and set no error bit (design review
H3). The bench case ``snapshot_cut`` (run ``snapshot_reset``) keeps it: a 32-cycle
core reset at 17 points 3 ns apart against a ``SNAPSHOT`` write, after a ring reset
that sets ``SNAPSHOT`` to 0::

    SNAPSHOT writes against a core reset: 3 refused, 5 cut, 1 completed, 8 with no snapshot and no error
    BENCH FAIL: 1 errors, first: 8 of 17 SNAPSHOT writes ended with status 1 and no new done or error (core_rst_n 6.00 to 27.00 ns after byte 0)

A scratch copy of the ring in which such a write sets the done and error bits gave
``3 refused, 13 cut, 1 completed, 0 with no snapshot and no error`` and BENCH PASS.
That copy is not part of release 1.3. A finer scratch sweep (0.25 ns steps) failed
from 6.50 to 29.75 ns after byte 0. The bench's ``resets`` run counts such frames as
completed, because the done bit it reads may be that of the snapshot before.

Not run
-------

The dark lane cases ran at four lanes only, with every ``lane_valid`` high, so the
13-beat figure holds for that case. ``am_multiplier`` was changed only between 1 and
2. No assertion of a reset exactly on a clock edge was tried.
