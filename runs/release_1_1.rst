Release 1.1
===========

Release 1.1 is commit ``5875e36``. It is release 1.0's top with the ECO that keeps a
healthy lane's lock when another lane goes dark (runs/dark_lane_1.rst), applied to
the rebuilt routed 1.0 top from eco/cinclodes_fec.eco, with the 8 ps repair margin
and the moved cells listed as frozen exceptions (runs/eco_layout_2.rst), and with the
bench checks of both mutant draws (runs/mutants_3.rst). The partition is release
1.0's. The record run before it, on ``bc79aee``, wrote the ECO top's figures into
runs/signoff.csv.

Command lines
-------------

The record run ran in a clone of ``bc79aee`` under the project's cache folder, on a
copy of an earlier build folder (the layouts were rebuilt there, since the clone's
scripts were newer), from 23:32 to 02:10 UTC::

    make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=5

The release ran in a fresh clone of ``5875e36`` in the same folder, so that the
locked limits were found beside it, with ``build`` linked to an empty folder, from
01:49 UTC, while a clean-clone CI run and other runs shared the machine::

    git clone /work/main rel11 && cd rel11 && ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=6
    make handoff-views HANDOFF_THREADS=4        # in a copy of the clone and its build, beside the run
    make handoff -o power-ratios-eco            # after the run, on its power reports
    make handoff-bad

The hand-off views were written in a copy of the release clone and of its build
folder, taken once both levels' layouts were built, so that nothing the sign-off read
could change beneath it. They were then copied into the release build folder, where
``make handoff -o power-ratios-eco`` took the power reports of the run's own
``power-ratios-eco`` step.

Verdicts
--------

::

    SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cinclodes_fec_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  lock         2 of 2 items passed            (fec_decoder)
    PASS  lock         1 of 1 items passed            (cinclodes_fec_eco)
    PASS  frozen       11 of 11 items passed          (cinclodes_fec_eco)
    PASS  equiv        6 of 6 items passed            (cinclodes_fec_eco)
    PASS  rtl          6 of 6 items passed            (cinclodes_fec_eco)
    PASS  levels       1 of 1 items passed            (cinclodes_fec_eco)
    PASS  record       22 of 22 items passed          (fec_decoder)
    PASS  record       23 of 23 items passed          (cinclodes_fec_eco)

Both ran with ``--release``. The lock check applied at both configurations this
time, and the ECO top's equiv and rtl checks proved all 7,052 registers and 339
outputs of the routed ECO netlist equal to the patched synthesis and to the patched
RTL.

Project checks
--------------

::

    signoff-decoder   passed
    signoff-eco       passed
    flat-timing-eco   passed   9 of 9 modes and corners, worst setup +8.8 ps, hold +7.3 ps
    gate-decoder      passed   scan shift 4 chains (3,141 flops), reset from X, BIST with and without a fault
    gate-top-eco      passed   scan shift 21 chains (19,598 flops), reset from X, BIST on 16 macros, one partition faulty alone
    power-ratios-eco  passed   idle_ratio 0.039, degraded_ratio 0.574 (159.920, 6.283, 91.841 mW)
    power-ratios-bad  passed
    scan-chains-eco   passed   1.0 top 19,592 flops, ECO top 19,598, each chain grown by its new flops
    slack-check-eco   passed   18 items, 0 open, 0 failing
    vt-share-eco      passed   partition 6.6%, top 9.5%, whole block 7.1% (16,873 SLVT of 237,156 cells)
    check-final-eco   passed   die 430.704 x 179.820 um, keep-out empty, no signal wire below M8

Figures
-------

The partition's figures equal release 1.0's. The ECO top against the 1.0 top:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (release_1_0)
     - 1.1 (this run)
   * - setup slack, sign-off, slow corner
     - +32.1 ps
     - +8.8 ps
   * - hold slack, sign-off, fast corner
     - +7.3 ps
     - +7.3 ps
   * - clock skew, port-register skew
     - not recorded there, 17.6 ps
     - 33.9 ps, 17.1 ps
   * - static drop of the top, VDD and VSS
     - 1.722%, 1.636%
     - 1.722%, 1.636%
   * - power of the top at the typical corner, with macros
     - 231.75 mW
     - 231.80 mW
   * - cell area of the top's own cells
     - 5,475.5 um2
     - 5,537.3 um2
   * - placed cells of the top
     - 38,549
     - 39,184
   * - wire length of the top
     - 328,092 um
     - 334,270 um
   * - latency, interval
     - 119, 17 cycles
     - 119 (119 to 122 over the runs), 17 cycles
   * - coverage, lines and branches
     - 99.87%, 99.65%
     - 99.87%, 99.66%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The frozen check counted 791 cells added, 156 removed, 366 resized, 77 moved and
2,063 nets rerouted, as in the record run. Every figure of the record run came out the
same, except the mutant count, which rose from 28 to 29 of 30 with the bench checks
that landed after the record run (runs/mutants_3.rst).

Hand-off
--------

``make handoff -o power-ratios-eco`` wrote the views of both levels from the release
run's databases and checked them, in 16.6 minutes, since the copied views' timing and
constraint sessions ran again behind the kit views' newer links::

    HANDOFF PASS: 102 files in build/handoff/MANIFEST

``sha256sum -c MANIFEST`` passed for all 102 files, the top's GDS is the ECO final
GDS byte for byte, and the power reports are the run's own ``power-ratios-eco``
reports. ``make handoff-bad`` failed on each of its five damaged copies, as it must.
The hand-off's timing reports read the top alone at +3.5 ps setup at the slow corner
and +7.5 ps hold at the fast one, as in runs/handoff_2.rst.

CI
--

A clean-clone run of ``.ci/run`` on ``5875e36``, with an empty HOME, passed 38 of 38
steps in about 83 minutes (bench-decoder 1,013 s, bench-top 1,451 s, bench-eco
1,341 s, the rest mostly under two minutes each).

Not run
-------

DRC ran on the command's sample of windows. Power ran at the typical corner only, and
the drop and power figures rest on the typical-only models of the register files, so
they are estimates. The hand-off's Liberty and timing reports are the project's own
sessions, not the sign-off's. The two cases in which a healthy lane can still lose its
lock (design review F1 and F2) are in the bench as they stand and have no fix.
