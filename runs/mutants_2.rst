Mutant survivors after the sign-off
===================================

The sign-off's mutant check plants one mutant at a time in the frozen RTL (``3f78096``)
and runs the twelve runs of the top's bench on it, at the partition level with every
decoder copy mutated. Its default draw left seven survivors at the partition and six
at the top (runs/signoff_4.rst). This record gives each of them, and each survivor of
a second draw (``--seed 1``), either a bench check that now catches it or the reason
why no port can differ. Only the bench, the interface, the specification's latency
table and the design review changed.

Checks added
------------

Each check was first replayed on the mutated RTL of the draw itself (the sign-off's
``mutated.v``, run with ``+signoff_mutant=N``), where it must fail, and on the same
build with no mutant, where every run must pass. The sign-off runs below then showed
each one caught.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - check that now catches it
     - failing line
   * - partition 7 (default)
     - root clock gate clocked on the falling edge, so every decoder output comes a
       cycle early
     - every full-width group without valid gaps or an earlier abort fill takes
       exactly 119 cycles, and a memory BIST started with no lane locked exactly
       1,290 cycles
     - ``group 6 latency 118 cycles with valid in every cycle, 119 expected``;
       ``first test: mbist_done rose 1289 cycles after mbist_en, 1290 expected``
   * - partition 28 (default)
     - BIST clock gate's test enable held at 1, so the partition BIST starts early
     - the same BIST length
     - ``first test: mbist_done rose 1288 cycles after mbist_en, 1290 expected``
   * - top 21 (default)
     - second stage of the ring reset synchronizer on the falling edge, so the ring
       leaves reset a cycle early
     - the ``resets`` run offers valid ring bytes in every ring reset, which must be
       dropped, and still reads in the first cycle after the release
     - ``ring_out_valid without a byte that entered 4 cycles before``
   * - top 108 (default)
     - lane 2's window sum keeps a charge that arrives while the window is 0
     - the ``ring`` run moves the window from 0 to 1 nine times, each write aimed
       so that the new window is first seen in the cycle after a group's charge;
       lane 2 takes 40 corrections a group against a threshold of 60
     - ``degrade_req[2] set on a healthy lane``
   * - top 23 (seed 1)
     - lane 3's deskew overflow output held at 0
     - in the ``uncorrectable`` run lane 3, then lane 2, runs 52 beats ahead while
       lane 1 goes dark late in an epoch; the lane ahead must lose its lock once
     - ``lane 3 52 beats ahead, lane 1 dark (lane 1 dark, the lane ahead
       overflowed): LOCK_LOSSES 3, expected 2``
   * - top 106 (seed 1)
     - lane 2 no longer counts down the beats ahead of its newest epoch marker
     - the same part with lane 2 ahead
     - ``group 180 latency 131 cycles, limit 130``

The exact latency and BIST length were bounds only (130 and 4,000 cycles), so the
interface now gives both figures. The specification's latency table, a plan made
before the RTL, summed to 121 cycles; a trace of the ``workload`` run gave 119 and the
table now follows it stage by stage. The ring window change is aimed from the ring
edges, which the bench generates, and from the degrade set offset that the ``ring``
run already measures. The crossing's own delay is not assumed: the nine writes cover
the three ring edges that can take a write up and one core cycle either side.

Found on the way
~~~~~~~~~~~~~~~~

The ``uncorrectable`` part that catches mutants 23 and 106 showed a weakness of the
frozen RTL. When an active lane goes dark late in an epoch, the abort fill of its open
group outlasts the read of the epoch's last beats, and the next epoch's read waits for
the fill while the lanes keep writing. A lane about 50 beats ahead then overflows its
deskew buffer and loses its lock, although the interface's skew rule promised that a
silent lane cannot take a healthy one down. With lane 1 dark 13 beats into the last
group and lane 3 ahead, we saw no overflow at 48 to 50 beats, one at 51 to 53 and
repeated ones from 54 on. The link comes back by itself and every group that leaves
is intact or flagged, but the interface now states the exception, and the bench
checks the single overflow at 52 beats. The groups after an abort fill also wait up to
7 cycles longer (126 cycles in the ``uncorrectable`` run), which the exact latency
check allows for.

Survivors that stand
--------------------

For all of these but one, no port of the top can differ, and the one moves a crossing
by a cycle that the interface leaves free. For each we replayed all twelve runs
on the mutated RTL and compared every top output in every cycle with the clean RTL
(``flit_*``, ``degrade_req``, ``mbist_*`` and the ring outputs), and at the partition
level every port of ``u_decoder0``. Only the lines named below differed.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no port can differ
   * - partition 8 and 103, top 105
     - the buffer's read data register loads in every buffer clock
     - the macros hold their read data, so the register differs only after a
       memory BIST, until the next read. The partition's ``out_data`` follows it
       only in cycles without ``out_valid`` (17,297 cycles of the ``mbist`` run),
       and the top sends flits from valid beats alone.
   * - partition 91 and 108
     - buffer clock enable held high
     - the buffer's registers and macros load nothing without their own enables;
       power only.
   * - partition 100, top 98
     - reset value of ``data_first`` inverted
     - the status registers then load the decode registers in the first cycle after
       the reset, which still hold the same reset values.
   * - partition 107 (default)
     - ``port_valid`` held at 0
     - the root gate closes one cycle earlier after a codeword leaves. In that cycle
       only the input registers could load anything new, and their data is used
       only with a valid beat, which needs ``enable``.
   * - top 16 (default)
     - one buffer macro reads in every cycle
     - the read data register loads only after a real read; power only.
   * - top 103 (default)
     - reset clear of the ``GROUPS`` snapshot word on every snapshot clock edge
     - that gate opens outside reset only for the capture, where the capture load
       wins, and in the cycle after reset, when the word is already 0. Only a test
       pin held high would differ.
   * - partition 90 (seed 1)
     - root count loads in every Chien clock
     - it restarts at each codeword's first root beat, and the mismatch flag is
       taken only with a valid root beat.
   * - partition 92 and 110 (seed 1)
     - a Chien term register steps in the drain cycles after the last beat
     - the stepped value only reaches the Forney pipeline after the codeword;
       ``out_data`` differed in one cycle without ``out_valid`` in five runs (110).
   * - partition 96 (seed 1)
     - read pointer not loaded at the read start
     - with exactly 68 beats a codeword it already stands at the codeword's base.
   * - partition 107 (seed 1)
     - framing active out of reset
     - after a reset the first valid beat is always a beat 0 with ``in_first``.
   * - top 16 (seed 1)
     - ``u_decoder0.out_data`` not reset
     - only the partition's data in cycles without ``out_valid``.
   * - top 18 (seed 1)
     - a buffer macro's write enable not held low in reset
     - no beat is valid while the partition is in reset, because the crossbar is
       reset a few cycles earlier; the macro pins alone differ.
   * - top 19 (seed 1)
     - first stage of the clear synchronizer on the falling edge
     - a clear reaches the core a cycle earlier. The interface fixes no cycle for a
       crossing, and the bench's aimed clears measure their own offset, so only the
       timing of ``degrade_req`` moved (12,863 lines of the ``ring`` run, one of
       ``retire``). A shorter synchronizer is a timing and crossing question.
   * - top 25 (seed 1)
     - counter clock enable held high
     - the counters add zero; power only.
   * - top 94 (seed 1)
     - flit assembler data clock enable held high
     - the input registers reload zeros, and their data is used only with a valid
       beat; power only.
   * - top 110 (seed 1)
     - ``u_decoder1`` read pointer reset to 32
     - it is loaded with the codeword's base at every read start.

Results
-------

``signoff run ... --only mutants`` at both levels, each with its own ``--out`` and
four jobs, the two levels side by side, then again with ``--seed 1``. The before
figures are those of runs/signoff_4.rst for the default draw and of a first seed-1
run of this branch on the bench before the ``uncorrectable`` part.

.. list-table::
   :header-rows: 1

   * - level, draw
     - before, all / control
     - after, all / control
   * - partition, default
     - 27 of 30 / 15 of 20
     - 29 of 30 / 15 of 20
   * - top, default
     - 28 of 30 / 16 of 20
     - 29 of 30 / 17 of 20
   * - partition, seed 1
     - 30 of 30 / 15 of 20
     - 30 of 30 / 15 of 20
   * - top, seed 1
     - 25 of 30 / 17 of 20 (fails the bar of 85%)
     - 26 of 30 / 18 of 20

``--only design,bench`` passed at both levels (15 and 16 items), with
``bench_latency_cycles=119``. The twelve runs now simulate about 100 us, against 92
before; the ``uncorrectable`` run grew from 8 to 14 us and the ``ring`` run from 12
to 14 us. Their wall time in the sign-off was 7.0 s with the machine loaded by other
sign-off runs.

``--only coverage`` still passed at both levels with the figures of signoff_4: lines
and branches 100% and 100% at the partition, 99.87% and 99.65% at the top. ``--only
gatesim`` passed 24 of 24 items at the partition (926 s) and at the top (769 s), on
the netlists of the latest ``make signoff`` of the frozen RTL, copied into this
branch's build folder.

Left open
---------

The top's seed-1 draw passes with one mutant to spare. Three of its four survivors of
the whole draw cannot be seen at the ports, and the fourth only moves a clear by a
cycle. The window check hits its one cycle only
because the bench places the write to a core cycle; a change of the ring crossing's
structure could move the aim off without failing, and it would then stop catching
mutant 108 silently. The weakness above stays in the frozen RTL.
