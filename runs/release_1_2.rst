Release 1.2 sign-off run
========================

Release 1.2 is release 1.1's top with a second ECO, which ends the loss of a healthy
lane's lock when a lane that goes dark is retired by the next mask
(runs/dark_lane_2.rst), and states skew in every cycle (runs/skew_rule_1.rst). It is
not signed off: the bench's ``uncorrectable`` run fails on the return of a retired
latest lane 60 beats ahead, a target missed after three attempts
(runs/dark_lane_3.rst), and signoff/pending lists that run and the four checks that
follow from it. So this run was a whole sign-off with the record, not a release run,
and the release bars were not applied.

Command lines
-------------

The run ran in a fresh clone of ``75c1053`` under the project's cache folder, with
``build`` linked to an empty folder, from 13:30 to 15:51 UTC, while a clean-clone CI
run and two bench jobs shared the machine::

    git clone /work/main rel12 && cd rel12 && ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=6

Make rebuilt the partition, the 1.0 top, the 1.1 ECO top and the 1.2 ECO top from the
committed files, then ran the sign-off of the partition and of the 1.2 top, and the
project's checks on both. The 1.2 top's verdict was FAIL on the two gate-level items
of ``uncorrectable``, which the pending list of ``75c1053`` did not name. With those
two rows added (``2dfe4ed``), the clone was brought to ``52424d9``, which changes
no input of the layouts, and the sign-off of the 1.2 top ran again on the same
databases from 15:54 to 17:00 UTC::

    make signoff-eco2 SIGNOFF_RECORD=--record SIGNOFF_JOBS=8

The hand-off views were written in a copy of the clone and of its build folder, taken
once the layouts were built, and ``make handoff -o power-ratios-eco2`` then took the
run's own power reports::

    make handoff-views HANDOFF_THREADS=4    # in the copy, beside the run
    make handoff -o power-ratios-eco2       # after the run, on its power reports
    make handoff-bad
    make pictures-eco2

Verdicts
--------

::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cinclodes_fec_eco2 (not signed off): 26 passed; failed: gatesim; open: bench, coverage, mutants; ...
    SIGNOFF OPEN cinclodes_fec_eco2 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; ...
    PASS  lock         2 of 2 items passed            (fec_decoder)
    PASS  lock         1 of 1 items passed            (cinclodes_fec_eco2, both runs)
    PASS  frozen       11 of 11 items passed          (cinclodes_fec_eco2, both runs)
    PASS  equiv        6 of 6 items passed            (cinclodes_fec_eco2, both runs)
    PASS  rtl          6 of 6 items passed            (cinclodes_fec_eco2, both runs)
    PASS  levels       1 of 1 items passed            (cinclodes_fec_eco2, both runs)
    OPEN  bench        15 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed

The second line is the first run's, the third the run of the 1.2 top again with the
two gate-level rows in the pending list. Every open item is ``uncorrectable``'s
retired case 3 (``width 3 mask 0111, lane 0 dark at beat 260, retired by the next
mask, back 60 beats ahead``: group 0 of epoch 267 not delivered), at RTL and on both
netlists from all four starts, and the coverage and mutant checks, which count only
when every run passes. The equiv and rtl checks proved all 7,052 registers and 339
outputs of the routed 1.2 netlist equal to the 1.2 synthesis and to the 1.2 RTL, and
the frozen check held ports, pins, pin order, outline, placement, clock tree and the
mesh above M7 against the final 1.1 top. Both runs gave the same figures, and each
wrote the 1.2 top's 21 into runs/signoff.csv. The partition's 20 equal those of
release 1.0. The record check has nothing to compare outside a release run.

Project checks
--------------

::

    signoff-decoder    passed
    signoff-eco2       failed   (the FAIL above; OPEN in the second run)
    flat-timing-eco2   passed   9 of 9 modes and corners, worst setup +12.6 ps, hold +7.3 ps
    gate-decoder       passed   scan shift 4 chains (3,141 flops), reset from X, BIST with and without a fault
    gate-top-eco2      passed   scan shift 21 chains (19,598 flops), reset from X, BIST on 16 macros, one partition faulty alone
    power-ratios-eco2  passed   idle_ratio 0.039, degraded_ratio 0.574 (159.928, 6.289, 91.849 mW)
    power-ratios-bad   passed
    scan-chains-eco2   passed   19,598 flops on the 1.1 and the 1.2 top, every chain unchanged
    slack-check-eco2   passed   18 items, 0 open, 0 failing
    vt-share-eco2      passed   partition 6.6%, top 9.9%, whole block 7.2% (17,046 SLVT of 237,339 cells)
    check-final-eco2   passed   die 430.704 x 179.820 um, keep-out empty, no signal wire below M8

Figures
-------

The partition's figures equal release 1.0's. The 1.2 top against the 1.1 top:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (release_1_1)
     - 1.2 (this run)
   * - setup slack, sign-off, slow corner
     - +8.8 ps
     - +12.6 ps
   * - worst setup path
     - ``g_lane[3].u_deskew.allocated[2]`` to ``u_crossbar.pop[1]``
     - ``u_map.late_count[2]`` to ``u_crossbar.pop[1]``
   * - hold slack, sign-off, fast corner
     - +7.3 ps
     - +7.3 ps
   * - setup and hold, layout flow's timer, final layout
     - +3.5 ps, +7.5 ps
     - +8.3 ps, +7.5 ps
   * - clock skew, port-register skew
     - 33.9 ps, 17.1 ps
     - 33.6 ps, 17.0 ps
   * - static drop of the top, VDD and VSS
     - 1.722%, 1.636%
     - 1.722%, 1.636%
   * - power of the top at the typical corner, with macros
     - 231.80 mW
     - 231.80 mW
   * - cell area of the top's own cells
     - 5,537.3 um2
     - 5,557.1 um2
   * - placed cells of the top
     - 39,184
     - 39,367
   * - wire length of the top
     - 334,270 um
     - 335,557 um
   * - latency, interval
     - 119 (119 to 122 over the runs), 17 cycles
     - 119 (119 to 122 over the runs), 17 cycles
   * - coverage, lines and branches
     - 99.87%, 99.66%
     - not counted (``uncorrectable`` fails)
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - not counted (``uncorrectable`` fails)

The frozen check counted 491 cells added, 308 removed, 215 resized, 70 moved and
1,603 nets rerouted. The ECO stage moved the top from +3.5 ps to +8.4 ps in the
flow's timer, with 234 cells from the ECO file and 257 from its repair (248 buffers,
9 inverters).

Hand-off
--------

``make handoff -o power-ratios-eco2`` wrote the views of both levels from the run's
databases and checked them::

    HANDOFF PASS: 102 files in build/handoff/MANIFEST

``sha256sum -c MANIFEST`` passed for all 102 files, the top's GDS is the 1.2 final GDS
byte for byte, and the power reports are the run's own. ``make handoff-bad`` failed on
each of its five damaged copies, as it must. The hand-off's timing reports read the
1.2 top alone at +8.5 ps setup at the slow corner and +7.5 ps hold at the fast one,
with ``core_clk`` at the top's registers 477.3 / 338.1 / 257.8 ps at slow, typical
and fast (1.1: 477.0 / 338.0 / 257.7 ps). ``make pictures-eco2`` drew
runs/cinclodes_fec_eco2_route.png and runs/cinclodes_fec_eco2_cells.png.

After the run
-------------

The commits after ``52424d9`` change no RTL, layout script or ECO file. The 1.2 bench
patch gained a case in ``skew`` for mutant survivor 23 (runs/mutants_4.rst), so the
bench of this run is the one before it. The new bench was run through the sign-off's
bench check in the clean-clone CI trial of the final main (runs/ci_time_1.rst), not
through a whole sign-off.

Not run
-------

No release run: the release bars allow nothing open, and the four open checks stand
until the return case of design review G3 passes. DRC ran on the command's sample of
windows. Power ran at the typical corner only, and the drop and power figures rest on
the typical-only models of the register files, so they are estimates. The mutant
draws of the 1.2 top were diagnostic runs on a scratch copy of its configuration
without ``uncorrectable`` (runs/mutants_4.rst), not the sign-off's check. The trial
read jump (eco/1.2/trial/read_jump.patch) was not synthesized or laid out.
