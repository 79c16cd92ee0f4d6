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
  00:46 to 03:43 UTC: SIGNOFF PASS, 28 passed, on release 1.4's top RTL and
  testbench.
- ``make gds`` on ``211f09f`` laid out the top with the mend in four minutes. Its
  ``final.def`` (SHA-256 ``032296f6...``) equals that of the same code laid out
  earlier in a separate worktree, from which ``make handoff`` had written the
  hand-off views.
- The top's steps of ``make signoff`` on ``211f09f`` and the partition's function
  checks (``signoff run --only``) on the same commit did not end, and were stopped.
  The top's run had passed lock, size, structure, design, crossings, equivalence and
  LVS after 2.4 hours, and was still compiling the testbench for its gate-level and
  activity runs. A CI trial beside them was stopped after 5.5 hours, and the CI run
  of ``4de490a`` did not end within its three hours.
- The project's checks, the steps of ``make signoff`` after the top's, ran beside
  them on the same layouts, 06:19 to 07:02, and every one passed.

The testbench was the cause: the C++ compiler spent hours on one function of it. The
testbench was split by process (runs/bench_build_1.rst), and release 1.5 is the
commit of that split, ``87c76f5``, whose design and layouts are those of
``211f09f``. Then, in the same checkout and build folder:

- ``make gds`` on ``87c76f5`` in the same build folder found every layout up to date.
  The top's ``final.def`` still has SHA-256 ``032296f6...``.
- ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` on ``87c76f5``, from 11:31
  UTC: both levels and then the project's checks, in one call. The partition gave
  SIGNOFF PASS at 11:56 (28 passed), the top SIGNOFF PASS at 12:43 (29 passed), and
  every project check passed. The record changed the top's rows of runs/signoff.csv
  and left the partition's as they were.
- A clean-clone CI trial of ``95cdd34`` (``87c76f5`` and the record of the build
  time) ran beside it at low priority (``nice -n 10``, eight threads): 23 of 23 steps
  passed in 1,680 s.
- ``make handoff PNR_THREADS=4`` on ``752cac3`` (the release and its records), 13:26
  to 13:56: HANDOFF PASS, 102 files. Every file has the SHA-256 of the hand-off
  written earlier from the same layouts in a separate worktree, apart from the two
  GDS files, which hold their dates, and the three power reports, in which 14
  figures differ by one to three units in their seventh digit.

Partition
---------

::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    drop/VDD 0.31314 % (at most 0.4), 2.19 mV at in_data_q[29]$_DFF_P_ (31.536, 47.79)
    drop/VSS 0.31557 % (at most 0.4), 2.21 mV at _076685_ (30.969, 48.06)
    port_skew/func/SS/core_clk 0.01019 ns (at most 0.03545), root_enable$_SDFF_PP1_/CLK at 0.3269, mean 0.3167
    lines 100 % (at least 90), 360 of 360 covered
    branches 100 % (at least 90), 144 of 144 covered
    control 75 % (at least 70), 15 of 20 caught

Setup slack +19.9 ps and hold +10.6 ps, as in releases 1.3 and 1.4. The draws caught
29 of 30 and 15 of 20, with the survivors of release 1.4 (8, 91, 100, 103, 107 and
108), and the gate-level check passed 24 of 24 items.

Top
---

::

    SIGNOFF PASS cinclodes_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS 0.033649 ns (at least 0), g_lane[1].u_deskew.occupancy[1]$_SDFF_PP0_/QN to g_lane[1].u_deskew.u_ram_low.u_memory/raddr_in[2]
    hold/func/FF 0.007388 ns (at least 0), u_ring.u_to_core.g_bit[0].u_first/QN to u_ring.u_to_core.g_bit[0].u_second/D
    drop/VDD 1.7294 % (at most 2), 12.1 mV at g_lane[1].u_deskew.u_ram_low.u_memory (169.744, 15.024)
    drop/VSS 1.6286 % (at most 2), 11.4 mV at g_lane[2].u_deskew.u_ram_low.u_memory (313.114, 15.024)
    port_skew/func/SS/core_clk 0.014712 ns (at most 0.03545), g_lane[0].u_align.data_1[19]$_DFF_P_/CLK at 0.462, mean 0.4767; 0 of 664 port registers over
    port_skew/func/SS/ring_clk 0.0010828 ns (at most 0.25), u_ring.ring_out_valid$_SDFF_PP0_/CLK at 0.1541, mean 0.1551; 0 of 20 port registers over
    lines 99.109 % (at least 90), 1558 of 1572 covered
    branches 98.548 % (at least 90), 611 of 620 covered
    control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The worst setup path is a deskew buffer's read address into its macro, and the worst
hold path lies between the two stages of a ring-to-core synchronizer. Added to the partition's
drop, the top's gives 2.043% on ``VDD`` and 1.944% on ``VSS`` at full load, and 2.55%
and 2.43% at 1.25 times, within the 3% of the specification. The port-register skew
is 14.7, 10.2 and 8.2 ps at the slow, typical and fast corners on ``core_clk``, and
1.1, 0.6 and 0.9 ps on ``ring_clk``. The draws caught 29 of 30 and 17 of 20, with the
survivors of release 1.4 (15, 90, 98 and 105). Latency 119 cycles without valid gaps
and 122 with them, and a codeword every 17 cycles at full width.

Project checks
--------------

The steps of ``make signoff`` after the two levels, on the same layouts, the top's
sign-off parasitics and its bench build (``build/signoff/steps.tsv``: every step
passed)::

    bench cases: 2 run, 2 open, 0 failing
    flat timing: +25.6 ps setup, +7.4 ps hold over 9 modes and corners, all passed
    scan_top: scan shift: PASS, 21 chains, 19630 flops
    scan_decoder: scan shift: PASS, 4 chains, 3144 flops
    reset_top: reset from X: PASS, 401 core and 58 ring cycles checked after release
    bist_top: memory BIST: PASS, mbist_fail 0 as expected
    workload    482-1645   161.033   15.278       100.850     44.906    0.170    100.0%
    idle_ratio 0.038 limit 0.15 pass
    degraded_ratio 0.571 limit 0.60 pass
    pass SLVT share, whole block: 6.4% (14942 SLVT of 231995 cells)
    slack check: 18 items, 0 open, 0 failing
    floorplan check: passed

Every bad case of the power check failed as it must. These figures equal those of
the same checks run beside the stopped sign-off, on the same layouts. In flat timing the worst
setup path lies in a partition's Forney terms, as before, and the worst hold path
between the two stages of a ring-to-core synchronizer. The top's own paths keep
+33.6 ps of setup. The partitions' registers at the ports get ``core_clk`` 13.0 ps
(slow) later than the top's, against 7.3 ps earlier in release 1.4, and the paths
across the ports keep at least 110.5 ps of setup and 35.4 ps of hold.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (*release_1_4*)
     - release 1.5
   * - top setup / hold, sign-off
     - +35.8 / +6.2 ps
     - +33.6 / +7.4 ps
   * - top drop ``VDD`` / ``VSS``
     - 1.725% / 1.647%
     - 1.729% / 1.629%
   * - top port-register skew, ``core_clk``, slow
     - 16.0 ps
     - 14.7 ps
   * - top coverage, lines / branches
     - 99.11% / 98.54%
     - 99.11% / 98.55%
   * - top mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - time of the sign-off command, partition / top
     - 109 / 163 min, beside other runs
     - 25 / 47 min, beside the CI trial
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
   * - top's own placed cells, synthesized cells (the sign-off's count)
     - 38,073, 28,637
     - 35,899, 28,346
   * - SLVT share, whole block
     - 6.5%
     - 6.4%
   * - top scan flops in four core chains
     - 6,855
     - 6,859

Not run or not judged
---------------------

- No ``--release`` run: signoff/pending lists the two G3 bench cases.
- The DRC deck ran on a sample of windows at each level, as in every run.
- The mutant survivors were not answered with new tests in this run.
