Release 1.4, sign-off run
=========================

Release 1.4 lays out the top afresh with two mends at its ports: a lane that goes
dark after its AM and before the first data beat of the next epoch keeps the epoch
before (design review H4, runs/dark_lane_5.rst), and a ``SNAPSHOT`` write with status
1 always ends with the done bit (H3, runs/snapshot_reset_1.rst). The partition's
sources are those of release 1.3.

Runs
----

Everything ran in one checkout and one build folder. ``make gds`` on ``02de3c0`` (the
RTL change) synthesized and laid out both levels to GDS in about seven minutes
(16:07 to 16:14). The partition came out byte for
byte as in release 1.3 (its synthesized netlist and ``final.def`` have the SHA-256 of
*release_1_3*'s). Then:

- ``make signoff-decoder SIGNOFF_RECORD=--record SIGNOFF_JOBS=7`` on ``20c2471``,
  16:13 to 18:02 UTC: SIGNOFF PASS, 28 passed. The partition's bench is the whole
  top's testbench, and the cases of H3 and H4 joined the ``resets`` and
  ``uncorrectable`` runs after that commit.
- So the partition's function checks ran again on the final testbench,
  ``signoff run signoff/fec_decoder.toml --only lock,design,bench,gatesim,coverage,mutants``
  on ``ae2bdd7``, 18:05 to 20:19: 6 passed (SIGNOFF PARTIAL, as for any ``--only``
  run).
- ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8 SIGNOFF_STEPS="signoff-top
  bench-cases flat-timing gate power-ratios power-ratios-bad slack-check vt-share
  check-final"`` on ``ae2bdd7``, from 18:04: the steps of ``make signoff`` after the
  partition's. The top gave SIGNOFF PASS at 20:47. Every step after it passed, the last at 21:23
  (``build/signoff/steps.tsv``: signoff-top, bench-cases, flat-timing, gate,
  power-ratios, power-ratios-bad, slack-check, vt-share and check-final all passed).
- ``make handoff`` then wrote and checked the 102 files of the hand-off
  (HANDOFF PASS), and ``make handoff-bad`` failed on each of its five damaged
  copies, as it must.
- The project's checks also ran once beside the top's sign-off, 19:39 to 20:19, on
  the same layouts, parasitics and bench build, with the same results.

The commits from ``20c2471`` to ``ae2bdd7`` change the testbench, the bench-case list,
the pending list and documents, not the RTL, constraints or layout scripts. A
clean-clone CI trial of ``86c0bf7`` (the same code as ``ae2bdd7``) ran beside these
runs and passed 23 of 23 steps in 150 minutes.

Partition
---------

::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ir drop/VDD | 0.31314 % (at most 0.4), 2.19 mV at in_data_q[29]$_DFF_P_ (31.536, 47.79)
    ir drop/VSS | 0.31557 % (at most 0.4), 2.21 mV at _076685_ (30.969, 48.06)
    port_skew/func/SS/core_clk | 0.01019 ns (at most 0.03545)

With the final testbench (``--only``)::

    PASS  bench        15 of 15 items passed, 5942 s
    PASS  coverage     5 of 5 items passed, 5997 s
    PASS  mutants      2 of 2 items passed, 6383 s
    PASS  gatesim      24 of 24 items passed, 8086 s

Coverage is 100% of lines and branches, and the draws caught 29 of 30 and 15 of 20.
The survivors are 8, 91, 100, 103, 107 and 108, as in release 1.3
(runs/mutants_5.rst).

Top
---

::

    SIGNOFF PASS cinclodes_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  bench        16 of 16 items passed, 8303 s
    PASS  coverage     6 of 6 items passed, 8412 s
    PASS  gatesim      24 of 24 items passed, 8792 s
    PASS  mutants      2 of 2 items passed, 9730 s
    drop/VDD 1.7249 % (at most 2), 12.1 mV at g_lane[1].u_deskew.u_ram_low.u_memory (169.744, 15.024)
    drop/VSS 1.6467 % (at most 2), 11.5 mV at g_lane[2].u_deskew.u_ram_low.u_memory (313.114, 15.024)
    port_skew/func/SS/core_clk 0.015983 ns (at most 0.03545), g_lane[3].u_align.valid_1$_DFF_P_/CLK at 0.5062, mean 0.4902

Setup slack is +35.8 ps and hold +6.2 ps. The port registers' skew rose from 5.4 to
16.0 ps (slow corner), within the limit of 35.45 ps: the latest port register is a
lane's valid input register. Coverage is 99.11% of lines and 98.54% of branches, and
the draws caught 29 of 30 and 17 of 20. Survivor 30 of release 1.3 is caught, and
15, 90, 98 and 105 survive as before (runs/mutants_5.rst). The interval is 17
cycles and the latency 119 cycles, 122 with valid gaps.

Project checks::

    bench cases: 2 run, 2 open, 0 failing
    flat timing: +25.6 ps setup, +6.2 ps hold over 9 modes and corners, all passed
    scan_top: scan shift: PASS, 21 chains, 19626 flops
    scan_decoder: scan shift: PASS, 4 chains, 3144 flops
    reset_top: reset from X: PASS, 401 core and 58 ring cycles checked after release
    bist_top: memory BIST: PASS, mbist_fail 0 as expected
    idle_ratio 0.039 limit 0.15 pass
    degraded_ratio 0.574 limit 0.60 pass
    pass SLVT share, whole block: 6.5% (15337 SLVT of 234169 cells)
    slack check: 18 items, 0 open, 0 failing
    floorplan check: passed

Every bad case of the power check failed as it must.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (*release_1_3*)
     - release 1.4
   * - top setup / hold at sign-off
     - +35.2 / +7.0 ps
     - +35.8 / +6.2 ps
   * - top setup / hold, flow
     - +26.9 / +7.1 ps
     - +34.7 / +6.8 ps
   * - flat setup / hold
     - +25.6 / +7.0 ps
     - +25.6 / +6.2 ps
   * - top port-register skew, slow
     - 5.4 ps
     - 16.0 ps
   * - top drop, VDD / VSS
     - 1.728% / 1.644%
     - 1.725% / 1.647%
   * - power, full load (standard cells, TT)
     - 162.22 mW
     - 161.79 mW
   * - idle and two-lane ratios
     - 4.0% and 57.4%
     - 3.9% and 57.4%
   * - top's own placed cells, synthesized cells
     - 37,983, 28,541
     - 38,073, 28,637
   * - top coverage, lines / branches
     - 98.98% / 98.38%
     - 99.11% / 98.54%
   * - top mutants, all / control
     - 28 of 30 / 17 of 20
     - 29 of 30 / 17 of 20

Not run or not judged
---------------------

- No single ``make signoff`` call: the partition's step ran first on its own, before
  the testbench was final, and its function checks ran again with ``--only``.
- No ``--release`` run: signoff/pending lists the two G3 bench cases, and H5 is open.
- The DRC deck ran on a sample of windows at each level, as in every run.
- The mutant survivors were not answered with new tests in this run.
