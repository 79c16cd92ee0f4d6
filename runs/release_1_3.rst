Release 1.3, whole sign-off run
===============================

Release 1.3 lays out both levels afresh from rtl/, which holds the lane logic of
releases 1.1 and 1.2 and three mends at the ports: groups and codewords in flight when
memory BIST starts leave flagged (design review H1), a cut epoch's rest is skipped at
once (G3), and a counter read that meets a core reset returns status 2 or the
snapshot's value (H2).

The run was ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` in a fresh clone
of ``1551129`` with an empty build folder, placed so that the locked limits were
found. It started at 04:26 UTC. Synthesis and the layout of both levels to GDS took
about three minutes, and the partition's sign-off ended at 06:20 with SIGNOFF PASS
(28 passed). The compile of the bench for each of its checks, one thread a build and
about 20 minutes each, was most of that time. The top's sign-off would then have
ended after the time left for the work, so we started it at 05:47, while the
partition's run went on, in a byte copy of the clone and of its build folder (all but
the sign-off folders, copied at 05:06 once both levels were at GDS), with
``make signoff-top SIGNOFF_RECORD=--record SIGNOFF_JOBS=6``. The partition's sign-off
folder was copied beside it when that run ended, and the ``make signoff`` run was
then stopped in its own top step. The project's checks ran in the copy: the gate-level
checks and the power ratios from 05:37, the SLVT share, the final floorplan check,
the slack check and the power ratios' bad cases at 06:23, and flat timing (06:41 to 06:58) and the bench cases outside the sign-off runs (06:42) on the top sign-off's parasitics and bench.
Every layout and netlist that these read is the ``make signoff`` run's own, byte for
byte. So the figures are those of one clone and one set of databases, but not of one
``make signoff`` call.

Partition
---------

::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  bench        15 of 15 items passed, 4341 s
    PASS  coverage     5 of 5 items passed, 4867 s
    PASS  mutants      2 of 2 items passed, 6457 s
    mutants all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    mutants control | 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
    ir drop/VDD | 0.31314 % (at most 0.4), 2.19 mV at in_data_q[29]$_DFF_P_ (31.536, 47.79)
    ir drop/VSS | 0.31557 % (at most 0.4), 2.21 mV at _076685_ (30.969, 48.06)
    port_skew/func/SS/core_clk | 0.01019 ns (at most 0.03545)

The survivors of the partition's draw are 8 and 103 (``u_symbol_buffer.read_pending``
stuck at 1), 91 (``u_control.read_running_next`` stuck at 1) and 100 (a constant bit
in a reset branch of ``fec_decoder_control``). They were not answered in this run.

Top
---

::

    SIGNOFF PASS cinclodes_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  bench        16 of 16 items passed, 5202 s
    PASS  coverage     6 of 6 items passed, 3777 s
    PASS  gatesim      24 of 24 items passed, 6123 s
    PASS  mutants      2 of 2 items passed, 7061 s
    PASS  levels       1 of 1 items passed, 0 s
    drop/VDD | 1.7279 % (at most 2), 12.1 mV at g_lane[1].u_deskew.u_ram_low.u_memory (169.744, 15.024)
    drop/VSS | 1.6436 % (at most 2), 11.5 mV at g_lane[2].u_deskew.u_ram_low.u_memory (313.114, 15.024)
    mutants all | 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    mutants control | 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Setup slack is +35.2 ps (func and mbist at SS) and hold +7.0 ps (FF), the port
registers' skew 5.4 ps, coverage 98.98% of lines and 98.38% of branches, the
interval 17 cycles and the latency 119 cycles (122 with valid gaps). The top's
survivors are 15 (a partition buffer macro's read enable stuck at 1), 30 (the clear
request's wait for the previous acknowledge, which no run reaches) and 90 (the
crossbar's busy flag).

Project checks, in the copy::

    bench cases: 2 run, 2 open, 0 failing
    flat timing: +25.6 ps setup, +7.0 ps hold over 9 modes and corners, all passed
    scan_top: scan shift: PASS, 21 chains, 19626 flops
    scan_decoder: scan shift: PASS, 4 chains, 3144 flops
    reset_top: reset from X: PASS, 401 core and 58 ring cycles checked after release
    bist_top: memory BIST: PASS, mbist_fail 0 as expected
    idle_ratio 0.040 limit 0.15 pass
    degraded_ratio 0.574 limit 0.60 pass
    pass SLVT share, whole block: 6.5% (15153 SLVT of 234079 cells)
    slack check: 18 items, 0 open, 0 failing
    floorplan check: passed

Every bad case of the gate-level, power and floorplan checks failed as it must.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (*release_1_2*)
     - release 1.3
   * - partition setup / hold at sign-off
     - +13.9 / +9.3 ps
     - +19.9 / +10.6 ps
   * - top setup / hold at sign-off
     - +12.6 / +7.3 ps
     - +35.2 / +7.0 ps
   * - partition drop, VDD / VSS
     - 0.286% / 0.310%
     - 0.313% / 0.316%
   * - top drop, VDD / VSS
     - 1.722% / 1.636%
     - 1.728% / 1.644%
   * - power, full load (standard cells, TT)
     - 159.93 mW
     - 162.22 mW
   * - idle and two-lane ratios
     - 3.9% and 57.4%
     - 4.0% and 57.4%
   * - SLVT share, whole block
     - 7.2%
     - 6.5%
   * - placed cells, both levels
     - 237,339
     - 234,079
   * - scan flops on the chains (top, partition)
     - 19,598
     - 19,626 over 21 top chains, 3,144 over 4 partition chains

Not run or not judged
---------------------

- No ``--release`` run: signoff/pending lists the two G3 bench cases.
- The DRC deck ran on a sample of windows at each level, as in every run.
- The pictures were drawn from the copy's layouts (``make pictures``).
- ``make handoff-views`` built the hand-off views in the copy, and the integration
  notes read their figures, but ``make handoff`` (the power reports copied in, the
  manifest and its check) and ``make handoff-bad`` were not run in this run. They ran later in the same
  copy and passed (runs/handoff_3.rst).
- The mutant survivors of both levels were not answered with new tests.
