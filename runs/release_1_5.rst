Release 1.5, sign-off run
=========================

Release 1.5 lays out the top afresh with one mend at its ports: a lane that goes dark
at its AM beat while another lane runs 64 beats ahead keeps the epoch before, which
it had sent in full (design review H5, runs/dark_lane_6.rst). The top's ECO stage
now repairs setup to 25 ps on the routed top. The partition's sources are those of
releases 1.3 and 1.4.

Runs
----

Everything ran in one checkout and one build folder. ``make gds`` on ``6ee4d79``
(release 1.4, in a fresh checkout over the build folder of release 1.4) laid out both
levels again, since the layout stages follow file dates. The partition came out
byte for byte as in release 1.4: its netlist and extracted parasitics in the hand-off
views have the SHA-256 of release 1.4's hand-off, and its ``final.def`` that of the
same code laid out in a separate worktree. Then:

- ``make signoff-decoder SIGNOFF_RECORD=--record SIGNOFF_JOBS=7`` on ``6ee4d79``,
  00:46 to 03:43 UTC: SIGNOFF PASS, 28 passed. The partition's bench is the whole
  top's testbench with the top's RTL, and the mend and its cases came after that
  commit. Its record left runs/signoff.csv unchanged.
- ``make gds`` on ``211f09f`` laid out the top with the mend in four minutes. Its
  ``final.def`` has the same SHA-256 as that of the same code laid out earlier in a
  separate worktree, from which ``make handoff`` had written the hand-off views.
- ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8 SIGNOFF_STEPS="signoff-top
  bench-cases flat-timing gate power-ratios power-ratios-bad slack-check vt-share
  check-final"`` on ``211f09f``, from 03:48: the steps of ``make signoff`` after the
  partition's. At this commit it had not ended; the checks that had reported passed (lock, size, structure, design, crossings, equivalence in 7,836 s and LVS in 8,755 s), and the testbench's compiles for the gate-level and activity runs were still running after 90 minutes each.
- Beside it, the partition's function checks on the final testbench and RTL,
  ``signoff run signoff/fec_decoder.toml --only lock,design,bench,gatesim,coverage,mutants``
  on ``211f09f``, from 03:48. At this commit it had not ended; lock and design had passed.
- The project's checks, the steps of ``make signoff`` after the top's, ran once
  more beside the top's sign-off, 06:19 to 07:02, on the same layouts, the top's
  sign-off parasitics and its bench build, with ``BUILD`` set to a folder of their
  own that links the layouts and sign-off folders of the release build. Every one
  passed. Their figures are given below.
- A clean-clone CI trial of ``a266d78`` (the code of ``211f09f``) ran beside these
  runs from 01:51. It was stopped at 07:21, with 9 of its 23 steps passed
  (synthesis, both layouts, the layout and SLVT checks and the model tests) and its
  benches still compiling, to leave the machine to the sign-off. It gives no CI time.

Partition
---------

::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    drop/VDD 0.31314 % (at most 0.4), 2.19 mV at in_data_q[29]$_DFF_P_ (31.536, 47.79)
    drop/VSS 0.31557 % (at most 0.4), 2.21 mV at _076685_ (30.969, 48.06)
    port_skew/func/SS/core_clk 0.01019 ns (at most 0.03545), root_enable$_SDFF_PP1_/CLK at 0.3269, mean 0.3167

Setup slack +19.9 ps and hold +10.6 ps, as in releases 1.3 and 1.4.

The function checks on the final testbench (``--only``, see Runs) had not ended at this commit. In the whole run above, on release 1.4's top RTL and testbench, coverage was 100% of lines and branches, the draws caught 29 of 30 and 15 of 20 with the survivors of release 1.4 (8, 91, 100, 103, 107 and 108), and the gate-level check passed 24 of 24 items.

Top
---

The top's sign-off had not ended at this commit (see Runs). Its slack, drop, port-register skew, coverage and mutant figures are not given here.

Project checks (beside the sign-off, see Runs)::

    bench cases: 2 run, 2 open, 0 failing
    flat timing: +25.6 ps setup, +7.4 ps hold over 9 modes and corners, all passed
    scan_top: scan shift: PASS, 21 chains, 19630 flops
    scan_decoder: scan shift: PASS, 4 chains, 3144 flops
    reset_top: reset from X: PASS, 401 core and 58 ring cycles checked after release
    bist_top: memory BIST: PASS, mbist_fail 0 as expected
    idle_ratio 0.038 limit 0.15 pass
    degraded_ratio 0.571 limit 0.60 pass
    pass SLVT share, whole block: 6.4% (14942 SLVT of 231995 cells)
    slack check: 18 items, 0 open, 0 failing
    floorplan check: passed

Every bad case of the power check failed as it must. In flat timing the worst setup
path lies in a partition's Forney terms, as before, and the worst hold path between
the two stages of a ring-to-core synchronizer. The top's own paths keep +33.6 ps of
setup. The partitions' registers at the ports now get ``core_clk`` 13.0 ps (slow) later
than the top's, against 7.3 ps earlier in release 1.4, and the paths across the ports
keep at least 110.5 ps of setup and 35.4 ps of hold.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (*release_1_4*)
     - release 1.5
   * - top setup / hold, flow
     - +34.7 / +6.8 ps
     - +25.3 / +7.5 ps (+21.7 ps before the ECO stage)
   * - top alone on the hand-off views, setup / hold
     - +34.6 / +6.8 ps
     - +25.8 / +7.5 ps
   * - flat setup / hold
     - +25.6 / +6.2 ps
     - +25.6 / +7.4 ps
   * - flat port skew at the partition ports, slow
     - -7.3 ps
     - +13.0 ps
   * - power, full load (standard cells, TT)
     - 161.79 mW
     - 161.03 mW
   * - idle and two-lane ratios
     - 3.9% and 57.4%
     - 3.8% and 57.1%
   * - top's own placed cells, synthesized cells
     - 38,073, 28,637
     - 35,899, 28,358
   * - SLVT share, whole block
     - 6.5%
     - 6.4%
   * - top scan flops in four core chains
     - 6,855
     - 6,859

Not run or not judged
---------------------

- No single ``make signoff`` call: the partition's step ran first on its own, on
  release 1.4's code, and its function checks ran again with ``--only`` on the
  final commit.
- No ``--release`` run: signoff/pending lists the two G3 bench cases.
- The DRC deck ran on a sample of windows at each level, as in every run.
- The mutant survivors were not answered with new tests in this run.
