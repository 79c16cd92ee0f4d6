CI as one make
==============

Until now ``make test`` ran the 38 CI steps one make call at a time. In a clean
clone of ``aa3a140`` that took 83 minutes, and 61 of them went to the three benches
with coverage and mutants (partition 908 s, 1.0 top 1,093 s, 1.1 ECO top 1,651 s).
Starting those calls side by side would not have been safe. Each call decided
again whether the patched sources under ``build/eco/src`` and the layouts were up to
date, the patched tree is deleted and copied afresh when its stamp changes, and the
stamps were written to one shared temporary name, so two calls could leave a torn
stamp and rebuild the tree under a running bench.

CI now runs every step of ``CI_STEPS`` in one make (``make -k -j CI_THREADS``), and
the steps share their prerequisites. What had to change for that:

- Content stamps are written under a temporary name of their own process, and only a
  changed one replaces the old. Makes started by recipes still hash the same inputs
  at the same time, and now agree.
- The ECO checks that start a make of their own name the layouts and netlists that
  it reads, so the outer make builds them once, and each gets its own gate folder.
  ``early-eco`` names the frozen table and the patched sources, which it had found
  only because the 1.1 bench ran before it. The routed 1.0 netlist that the ECO
  file generator reads got a rule.
- Every command on several threads takes them from make's job server through
  scripts/job_threads: synthesis and each layout stage take ``PNR_THREADS`` or
  ``SYNTH_THREADS``, detailed routing and the ECO stage eight, a sign-off run its
  ``-j``, a gate-level simulation three and an equivalence proof four. A command
  gives its own slot back, then takes all its slots in the order the commands ask.
  ``.ci/run`` gives synthesis, layout and sign-off runs half of ``CI_THREADS``.
- The layout steps start first, because each routing stage needs all eight threads
  and a bench holds four for about 25 minutes.
- A marker per passed step gives the result. A step whose own recipe or one of
  whose prerequisites failed has none and counts as failed, and make -k goes on
  with the rest. scripts/ci_shell logs each recipe line with its step, wall time,
  CPU time and status, and scripts/ci_steps.py writes ``build/ci/steps.tsv`` and the
  summary from the markers and that log.
- The benches of the frozen 1.0 and 1.1 tops left CI. They run in the whole
  sign-off runs of their releases (README, "Use").

On a small list of steps with a patch that does not apply, a step without a rule
and two good steps, the summary counted both bad ones as failed::

    synth-eco        failed       0       0       0        0  failed at build/bad_eco_src/applied
    model-test       passed       0       5       5        7
    slack-check-bad  passed       0       1       1        1
    no-such-step     failed       0       0       0        0  not run: a prerequisite failed, or no rule

Trials
------

Each trial was a ``git clone`` of the branch into the build cache, run as::

    CI_THREADS=8 env -u HOME CI=true TMPDIR=/tmp nice -n 10 bash .ci/run

The machine has 15 cores, and other jobs ran on it during every trial (load
average 3 to 10), so the times are longer than on an idle machine.

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - steps
     - result
     - wall
     - CPU
   * - first
     - ``2f6cd43``
     - 36
     - 34 passed, 2 failed
     - 1,424 s
     - 2,889 s
   * - second
     - ``bdd4a09``
     - 36
     - 36 passed
     - 1,650 s (27.5 min)
     - 3,977 s
   * - third, with ``CI_STEPS += bench-eco``
     - ``bdd4a09``
     - 37
     - 37 passed
     - 2,699 s (45 min)
     - 7,293 s
   * - fourth
     - ``babe542``
     - 36
     - 36 passed
     - 1,179 s (19.7 min)
     - 3,162 s
   * - fifth, with the 1.2 steps
     - ``998adeb``
     - 50
     - 49 passed, ``bench-eco2`` stopped unfinished at 5,540 s
     - 1,745 s (29.1 min) for the 49
     - 4,659 s for the 49

In the first trial ``early-eco`` failed on the missing frozen table
(``SIGNOFF ERROR: build/eco/frozen.toml: [Errno 2] No such file or directory``),
which the prerequisite above mends. The partition bench's mutant check failed
because the make of its bench build was ended by a signal from outside the run
after nine minutes (``error run: make exited with -15``). The partition's routing
stage waited 926 s for the bench's four threads, which moved every layout after it
to the end of the bench, and the layout steps now go first.

Second trial
------------

The layouts were done after 175 s, and all other steps but the partition's bench
after 704 s. The bench then ran alone to the end, so it sets the wall time. A step's
time runs from its first recipe line to its marker, and includes the time its lines
waited for free threads. A prerequisite that several steps share counts with the
first step that make takes up, which is why the syntheses show no time of their
own (the layouts took them).

.. list-table::
   :header-rows: 1

   * - step
     - start s
     - end s
     - time s
     - CPU s
     - one call a step, ``aa3a140``, s
   * - layout-decoder
     - 0
     - 85
     - 85
     - 276
     - 83
   * - layout-top
     - 0
     - 175
     - 175
     - 206
     - 72
   * - layout-eco
     - 137
     - 158
     - 20
     - 60
     - 21
   * - bench-decoder
     - 175
     - 1,650
     - 1,475
     - 1,855
     - 908
   * - bench-top
     - 
     - 
     - 
     - 
     - 1,093 (now outside CI)
   * - bench-eco
     - 
     - 
     - 
     - 
     - 1,651 (now outside CI)
   * - early-decoder
     - 177
     - 541
     - 364
     - 435
     - 127
   * - early-top
     - 178
     - 704
     - 527
     - 355
     - 98
   * - early-eco
     - 180
     - 356
     - 176
     - 356
     - 94
   * - eco-file-check
     - 253
     - 329
     - 76
     - 76
     - 80
   * - equiv-decoder, -top, -eco
     - 178
     - 348
     - 164, 63, 169
     - 35, 20, 19
     - 15, 7, 7
   * - gate-decoder, -top, -bad, -bad-eco
     - 178
     - 260
     - 63 to 82
     - 6 to 32
     - 3 to 12
   * - scan-plain-flop-bad, -eco
     - 180
     - 259
     - 79, 66
     - 48, 48
     - 48, 45
   * - the other 19 steps
     - 175
     - 253
     - 0 to 78
     - 0 to 25
     - 0 to 35
   * - whole run
     - 0
     - 1,650
     - 1,650
     - 3,977
     - 4,980 (83 min)

The bench's signoff run started only 174 s after its step, because the checks that
started beside it kept taking the free slots while it waited for four at once.
Slots are now handed out in the order the commands ask for them (``573e8ee``).

Two benches, as with release 1.2
--------------------------------

The 1.2 top's bench is the 1.1 top's bench with the 1.2 patches, so the third trial
added the 1.1 ECO top's bench to a clone as a stand-in for it. Both benches took
their four threads each after the layouts (190 s), and the checks that could not
start beside them (``early-eco``, ``equiv-top``, ``equiv-eco``) ran when the
partition's bench ended at 1,524 s, well before the end. The ECO top's bench ran from
203 s to 2,699 s (2,496 s, with 3,554 s of CPU time) and set the wall time::

    PASS  design       14 of 14 items passed, 26 s
    PASS  bench        16 of 16 items passed, 1156 s
    PASS  coverage     6 of 6 items passed, 1169 s
    PASS  mutants      2 of 2 items passed, 2162 s

Its sign-off run started 5.5 minutes after its step, waiting for four free slots
like the partition's bench in the second trial. The fourth trial ran with the slots
handed out in order.

Fourth trial
------------

The fourth trial ran the branch as it stands, with the slots handed out in order.
Its summary table was written again from the run's log by the summary script of
``0b128d7``, which ends a passed step with its last recipe line rather than with its
marker. The machine was less loaded than before (load average 3 to 5), which
accounts for part of the shorter bench.

.. list-table::
   :header-rows: 1

   * - step
     - start s
     - end s
     - time s
     - CPU s
   * - layout-decoder, -top, -eco
     - 0
     - 144
     - 76, 144, 23
     - 246, 175, 51
   * - bench-decoder
     - 144
     - 1,179
     - 1,034
     - 1,441
   * - early-decoder, -top, -eco
     - 149
     - 636
     - 166, 291, 193
     - 330, 274, 292
   * - equiv-decoder, -top, -eco
     - 150
     - 728
     - 352, 505, 577
     - 24, 14, 17
   * - eco-file-check
     - 663
     - 728
     - 65
     - 60
   * - gate and scan checks (8 steps)
     - 315
     - 667
     - 4 to 226
     - 4 to 41
   * - the other 17 steps
     - 144
     - 728
     - 0 to 518
     - 0 to 23
   * - whole run
     - 0
     - 1,179
     - 1,179
     - 3,162

The partition bench's sign-off run started 3 s after the layouts ended, and its
checks passed (bench 940 s, coverage 945 s, mutants 1,030 s). The order has a
cost that the table shows: while a command waits for its slots, it also takes the
slots that make would give to a one-thread line, so the short checks queue behind
the four-thread claims (the gate-level checks started only at 315 s and later, and
``synth-eco`` waited 518 s for a synthesis of 8 s of CPU time). None of them is on
the critical path, which is the bench from the end of the layouts to the end.

With the release 1.2 steps
--------------------------

The fifth trial ran ``998adeb``, where the ECO rules of releases 1.1 and 1.2 are
templates and carry every change above for both releases: the stamps of each patched
copy, the prerequisites of the early, equivalence, gate and scan checks, and their own
gate folders. The scan shift of the two tops runs once in the outer make, and both
chain checks read its logs. ``CI_STEPS`` adds the 1.2 top's bench, synthesis, patch
check, layout, ECO file checks, equivalence, slack and its project checks, 50 steps
in all.

49 of the 50 steps passed within 1,745 s (29.1 min). The layouts of all four levels
were done at 210 s. From 866 s the two benches held all eight threads, so the commands
that still waited for threads then (in ``synth-eco``, ``synth-eco2``, ``equiv-eco``,
``equiv-eco2``, ``early-eco2``, ``gate-bad``, ``gate-bad-eco2`` and both ECO file
checks) ran only after the partition's bench ended at 1,481 s.

.. list-table::
   :header-rows: 1

   * - step
     - start s
     - end s
     - time s
     - CPU s
   * - layout-decoder, -top, -eco, -eco2
     - 0
     - 210
     - 102, 198, 41, 36
     - 335, 222, 69, 67
   * - bench-decoder
     - 210
     - 1,481
     - 1,270
     - 1,858
   * - bench-eco2
     - 597
     - 5,540
     - stopped unfinished
     - 
   * - early-decoder, -top, -eco, -eco2
     - 217
     - 1,649
     - 198, 351, 282, 978
     - 415, 333, 325, 368
   * - equiv-decoder, -top, -eco, -eco2
     - 218
     - 1,745
     - 490, 299, 1,323, 1,140
     - 30, 20, 20, 20
   * - eco-file-check, eco2-file-check
     - 1,662
     - 1,738
     - 77, 49
     - 70, 47
   * - gate and scan checks (12 steps)
     - 416
     - 1,714
     - 5 to 1,145
     - 5 to 59
   * - the other 22 steps
     - 210
     - 1,739
     - 0 to 1,446
     - 0 to 27
   * - 49 steps
     - 0
     - 1,745
     - 1,745
     - 4,659

The partition's bench passed as before (bench 1,141 s, coverage 1,143 s, mutants
1,264 s). The 1.2 top's bench did not finish in the trial. Its sign-off run took its
threads at 866 s and passed lock and design. The C++ compile of its bench build ran
from 908 s to 3,060 s, 36 minutes on one core for ``Vbench_cinclodes_fec_tb__2.cpp``
(24 MB), and only then did the coverage build start on the same bench. Its compile
was still running after 41 minutes when the trial was stopped at 5,540 s (92 min),
before any bench run or the mutant build had begun, so the 1.2 bench's results are
not known from this trial. The 1.1
top's bench, whose largest file is 14.7 MB, compiled in about 13 minutes in the third
trial.

The same six steps also ran side by side in the working build, as
``make -j4 -k eco2-sources synth-eco2 eco2-file-check equiv-eco2 gate-bad-eco2
scan-chains-eco2`` on four cores, after the thread changes of the tool rules had made
every synthesis and layout stale. All six passed in 369 s, with the layouts of the
four levels rebuilt, the 1.2 ECO file equal to the committed one, the proof
equivalent and the chain check at 19,598 flops on both tops.

What keeps CI above 30 minutes
------------------------------

The benches. In the second trial the partition's bench took 1,475 s with 1,855 s of
CPU time, 1.3 of its four threads on average. Its run is three Verilator builds
(bench, coverage, mutants) and then the runs::

    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        15 of 15 items passed, 1184 s
    PASS  coverage     5 of 5 items passed, 1188 s
    PASS  mutants      2 of 2 items passed, 1299 s

The C++ compile of its bench build took 12.9 minutes (06:55:51 to 07:08:42 in its
log folder), most of it in one large generated file on one core, and the compile of
its mutant build 6 minutes. The runs of the bench, of coverage and of the 50 drawn
mutants took the last 8 minutes. The ECO top's bench has the same shape at 1.4
threads on average. More threads let the three builds run at once and shorten the
runs at the end, but not the compile of the largest file, so the longest bench sets
CI's time whatever ``CI_THREADS`` is. Without the 1.0 and 1.1 benches CI came in at
20 and 27.5 minutes, and with the 1.1 top's bench as a stand-in for the 1.2 top's at
45. On its own with eight threads the 1.1 top's bench took 1,651 s in the run of
``aa3a140``, so even with threads to spare CI stays near 30 minutes.

The 1.2 top's bench is far slower to build than its stand-in. In the fifth trial the
compile of its largest generated file alone took 36 minutes, and the coverage and
mutant builds compile the same bench again, so the bench is well over an hour and
sets CI's time. All other steps were done within 29 minutes. The compile time
follows the size of the bench's generated code, which grew by the skew rule and
retired lane sweeps, and the sign-off command sets the build's flags.

Not checked
-----------

No trial ran with ``CI_THREADS`` above 8. The 1.2 top's bench, coverage and mutant
checks did not finish in the fifth trial, which was stopped during the coverage
build, so no run of the 1.2 bench has been seen through the sign-off command yet.
The sign-off command schedules its own runs within its ``-j``, and lets a four-core
compile start when one of its cores is free, so a bench can briefly run more threads
than it took from make. The first trial's mutant check was not repeated on its
commit, but it passed in the three trials after it.

Trial of the merged main
------------------------

A clean clone of ``bc85f6d`` (the merged 1.2 rules, the retimed RTL patch, its ECO
file, the bench with the reduced sweep tables, and the pending rows of the 1.2 top's
``uncorrectable`` run and mutant check) ran on eight threads from 10:55. 49 of the 50
steps passed by 11:29 (34 minutes), the 1.2 layouts, ECO file check and equivalence
among them. The 1.2 top's bench step was still running at 11:54, in the build of the
mutant bench: its bench build compiled from 11:13 to 11:31, about 18 minutes against
36 before the sweep tables were reduced, and the coverage build ran beside it. Its
verdict was not seen before this record was written, so the time of a whole CI run
with it is not known; from the build times it is over an hour.

The landing of ``802e7cc`` and the 1.2 bench step
-------------------------------------------------

The CI run on the landing of ``802e7cc`` failed after 4,196 s, with 49 of its 50
steps passed. The failed step was the 1.2 top's bench, from 776 to 4,187 s. Its
bench check was open as the pending list says, but its coverage check stopped with
an error, because coverage is counted only when every run passes on the clean RTL::

    OPEN  bench        15 of 16 items passed, 1801 s
    ERROR coverage     1 of 2 items passed, 1803 s
            error run: run test=uncorrectable of cinclodes_fec_tb does not pass: ...

The same step run again in the working build gave the same two lines. The mutant
check has the same rule and was already in the pending list. Neither check can give
a figure while ``uncorrectable`` fails on the 1.2 RTL (design review G3), so the
pending list now names the coverage check as well, and the 1.2 top's bench step in
CI runs the lock, design and bench checks alone (``ECO2_BENCH_CHECKS`` in
eco/eco.mk). ``make signoff`` still runs all three on the 1.2 top.

A clean clone of ``1cc6482`` then ran ``.ci/run`` on eight threads from 13:58 UTC,
beside a whole sign-off run and two bench jobs on the same machine. All 50 steps
passed in 1,962 s (32.7 minutes, 5,310 s of CPU). The 1.2 top's bench step ran from
634 to 1,962 s, its bench open on ``uncorrectable`` alone::

    OPEN  bench        15 of 16 items passed, 848 s

It is still the last step to end. The partition's bench took 1,239 s, and the 1.1
top's synthesis, equivalence and gate-level steps end between 1,480 and 1,560 s.

A clean clone of ``c7fac1c``, whose code (RTL, bench patch with the case for survivor
23, scripts and ECO files) is that of the final main, ran ``.ci/run`` on eight threads
from 17:01 UTC, beside the end of a sign-off run. All 50 steps passed in 1,904 s
(31.7 minutes, 5,548 s of CPU). The 1.2 top's bench step ran from 625 to 1,904 s and
was again the last to end; its bench check was open on ``uncorrectable`` alone, so
the new ``skew`` case passed there::

    OPEN  bench        15 of 16 items passed, 974 s
