Core resets at an epoch's read start
====================================

The read control of the crossbar raises ``epoch_start`` for one cycle when the read
of an epoch starts, and the cycle after it the epoch is either read or, when its
map is neither readable nor a kept mask, counted once in ``ALIGN_ERRORS`` as an
unreadable epoch. A core reset clears ``epoch_start`` with the rest of the read
control. By the read control's logic that reset value matters only when a core
reset is asserted in the very cycle in which ``epoch_start`` is 1 (or from an
unknown start at power-up), and it then shows at the ports only in the event
counters on the ring.

Bench
-----

The ``resets`` run ends with the sweep ``core_reset_across_epoch_starts``. With the
four lanes in step and ``M`` = 1, it requests a core reset of minimum length (32
``core_clk`` cycles) ``o`` cycles after the cycle in which the lanes carry the AM
beats of an epoch, for each ``o`` from 0 to 130, one reset per epoch. The read of an
epoch starts before the epoch's first flit, which leaves at most 130 cycles after
the epoch's first data beat (the latency limit of the specification, which the bench
checks on the full-width groups that it receives), so one of these resets meets the cycle of the start
whatever the depth of the lane path. The ports show nothing of where the start
falls, so the sweep cannot tell which reset met it; it covers every cycle that the
latency limit allows instead.

After each release the bench takes a snapshot while the lanes lock again, about 720
cycles after the release and before the link is up, and holds ``ALIGN_ERRORS``,
``MAP_ERRORS`` and ``LOCK_LOSSES`` to zero. It then waits for the first group of the
new link before the next reset. The run ends with one line::

    core resets in each of the 131 cycles from an epoch's AM beats: 0 with an event counted

The sweep adds 89 us of simulated time to the run (73 to 162 us, 3.3 s on the
sign-off's Verilator build), and the run's watchdog is 200 us.

On the fault and on rtl/
------------------------

The bench of ``1bf2882`` was built by hand with the sign-off's Verilator command
(``-O1``), once on rtl/ and once on a copy of rtl/ in which line 159 of
``rtl/top/lane_crossbar.v`` (``epoch_start <= 1'b0;`` in the read control's reset)
was an empty statement, and the twelve sign-off runs ran on both with seed 1 and
``+period_ns=0.709``.

On the copy without the reset, ``resets`` fails and the other eleven runs pass::

    ERROR at 78183.912 ns, cycle 110273: core reset 7 cycles after the AM beats of an epoch: ALIGN_ERRORS 1, expected 0
    NOTE at 162026.707 ns, cycle 228528: core resets in each of the 131 cycles from an epoch's AM beats: 1 with an event counted
    BENCH FAIL: 1 errors, first: core reset 7 cycles after the AM beats of an epoch: ALIGN_ERRORS 1, expected 0

On rtl/, all twelve runs pass::

    NOTE at 162026.707 ns, cycle 228528: core resets in each of the 131 cycles from an epoch's AM beats: 0 with an event counted
    BENCH PASS

The reset at ``o`` = 7 is the one that meets the read start: ``epoch_start`` is then
held through the reset, the first cycle after the release passes it on as a read
start with no readable map, and ``ALIGN_ERRORS`` counts one unreadable epoch. The
other eleven runs, and the part of ``resets`` before the sweep, give the same lines
as on the bench of ``72f9218``.

The ``resets`` run was also run in the design flow's own simulator, from source and
in four states, on both copies of the RTL: it gives the same lines as the sign-off's
simulator on each, the same failure on the copy without the reset and ``BENCH PASS``
on rtl/.

The whole sign-off of ``1bf2882`` (*signoff_6*, runs/signoff_6.rst) ran the new bench
at both levels, in the bench, coverage and mutant checks and at gate level on both
netlists of each level (24 of 24 items at each level).

What the sweep leaves out
-------------------------

- It checks only the event counters, in a snapshot taken before the link is up; the
  groups and corrections after the relock are checked by the run's earlier core
  resets in traffic.
- It runs at ``M`` = 1 with the lanes in step. With skew or valid gaps the read start
  moves within the same 131 cycles, and the reset value does not depend on them.
- The read starts of a degraded width or after a kept mask are not swept.
