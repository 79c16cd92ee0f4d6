Release 1.0
===========

Release 1.0 is commit ``966dffd``, RTL frozen at ``3f78096``. It holds the frozen
outline as fixed sizes, the partition's feed points at the top's M7 vias, the ECO
stage, the SLVT and keep-out checks on the final layouts, the flat timing check in
OpenSTA, and the first bench checks for the mutant survivors. The record run before
it, on ``f0e77ac`` (runs/signoff_5.rst), wrote runs/signoff.csv, which the release's
``record`` check compares against.

Command lines
-------------

The release ran in a fresh clone of the commit, with ``build`` linked to an empty
folder, from 05:23 to 07:10 UTC, while other runs shared the machine::

    git clone /work/main release && cd release && ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8
    make -f Makefile -f VIEWS.mk -j 3 handoff-views     # the hand-off views, beside the run
    make handoff -o power-ratios                        # after the run, on its power reports
    make handoff-bad

``VIEWS.mk`` is a two-line make file outside the repository that names the hand-off
views without the power reports, so that they were built while the sign-off's own
steps ran. ``-o power-ratios`` makes the hand-off copy the power reports of the run's
own ``power-ratios`` step, on the same databases, rather than measure them a second
time.

Verdicts
--------

::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cinclodes_fec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       22 of 22 items passed          (fec_decoder)
    PASS  record       23 of 23 items passed          (cinclodes_fec)
    PASS  levels       1 of 1 items passed            (cinclodes_fec)

Both ran with ``--release``, under which nothing may be open and only the design's
own bench counts. The partition's ``lock`` check found no locked limits beside the
clone, since the clone lay outside the project's usual folder, and was not
applicable. The limits were linked beside it before the top's run, whose ``lock``
passed, and ``signoff run signoff/fec_decoder.toml --only lock`` in the clone then
passed as well (``PASS lock 2 of 2 items passed``).

Project checks
--------------

::

    signoff-decoder   passed
    signoff-top       passed
    flat-timing       passed   9 of 9 modes and corners in sta, worst setup +25.8 ps, hold +7.3 ps
    gate              passed   scan shift 21 chains (19,592 flops), reset from X, BIST on 16 macros, one partition faulty alone
    power-ratios      passed   idle_ratio 0.039, degraded_ratio 0.574 (159.866, 6.258, 91.800 mW)
    power-ratios-bad  passed
    slack-check       passed   18 items, 0 open, 0 failing
    vt-share          passed   whole block 6.9% (16,380 SLVT of 236,521 cells)
    check-final       passed   keep-out empty, no signal wire below M8, 9 channels and margins within 12 um

Figures
-------

Every recorded figure equals the record run's, as the layouts were rebuilt the same
from the same scripts: partition setup +13.9 ps and hold +9.3 ps, top setup +32.1 ps
and hold +7.3 ps, drop 0.286% and 0.310% in a partition and 1.722% and 1.636% at the
top, power 33.38 mW a partition and 231.75 mW at the top (typical corner, with
macros, estimates). Only the mutant counts moved, with the bench's new checks:

.. list-table::
   :header-rows: 1

   * - level
     - signoff_5, all / control
     - release, all / control
   * - ``fec_decoder``
     - 27 of 30 / 15 of 20
     - 29 of 30 / 15 of 20
   * - ``cinclodes_fec``
     - 28 of 30 / 16 of 20
     - 29 of 30 / 17 of 20

Hand-off
--------

``make handoff -o power-ratios`` wrote the views of both levels from the release
run's databases and checked them: ``HANDOFF PASS: 102 files in build/handoff/MANIFEST``.
``make handoff-bad`` failed on each of its five damaged copies, as it must.

The first timing reports of the hand-off, written by the layout tool's timer as the
release commit's scripts had it, showed the top at SS with one endpoint 10.6 ps short,
on the adder path into ``u_map.lengths`` that the sign-off meets with +46.4 ps (the
same timer fault as in runs/signoff_5.rst). The reports were written again by
OpenROAD, the sign-off's timer, by giving ``HANDOFF_TIMER`` on the command line for
those sessions only, and the commits after the release make that the default
(tools/handoff.mk). Every level, mode and corner then met setup and hold: the top
+25.2 ps setup at SS and +7.5 ps hold at FF, the partition +11.4 ps and +9.4 ps, on
the hand-off's own extraction. The views, SDC and Liberty are the release scripts'
own.

Reproduction
------------

The release run is itself a ``make signoff`` from a fresh clone of the release
commit, and its figures lie within the record's tolerance of runs/signoff.csv, which
the ``record`` check shows item by item (22 and 23 items). The record run, from an
empty build folder in the main checkout, and the release run gave the same figures.

Not run
-------

DRC ran on the command's sample of windows (runs/drc_draws_1.rst has four more draws
of each level on the same layouts). Power ran at the typical corner only. The
hand-off's Liberty and timing reports are the project's own sessions, not the
sign-off's. The mutants' second draw and the bench checks added after the release
commit are in runs/mutants_2.rst and were not part of this run.
