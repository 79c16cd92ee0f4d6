Release 1.6, sign-off run
=========================

Release 1.6 lays out the top afresh with the mend of design review G3, the deskew
pair read (runs/dark_lane_7.rst), and keeps the partition of releases 1.3 to 1.5.
The partitions sit 4.05 um further north within the frozen outline, the lane pair
beside the keep-out keeps 25 um of room for its logic on its nearer side, and the
top's ECO stage repairs setup to 25 ps and hold to the SDC's margins.

Runs
----

Everything ran in one checkout and one build folder, which started empty.

- ``make gds`` on the RTL of ``04db446`` with the ECO repairing hold to 15 ps laid out
  both levels. The partition's synthesized netlist equals that of ``362c116`` (release
  1.5's sources) byte for byte, and its layout gave the figures of release 1.5 (flow
  +19.6 ps setup, +11.2 ps hold, 49,024 cells, 6,657.5 um2).
- The sign-off's slack, electrical and clocks checks on that top
  (``signoff run --only slack,electrical,clocks``) passed with +17.3 ps of setup and
  +14.5 ps of hold. The same layout with ``FLOW_ECO_HOLD_MARGIN=0``, in a separate
  worktree and build folder, gave +26.5 ps and +5.0 ps in the sign-off's slack check
  (flow +15.3 and +5.0 ps), with 1,165 fewer cells. Commit ``be3c31d`` therefore
  keeps hold at the SDC's margins.
- A clean-clone CI trial of ``04db446`` passed 23 of 23 steps in 2,616 s (eight
  threads, beside other runs).
- ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` on ``be3c31d``, from 08:35
  UTC: the top laid out again (its settings had changed), then both levels and the
  project's checks in one call. The partition gave SIGNOFF PASS at 09:27 (28 passed)
  and the top SIGNOFF PASS at 10:27 (29 passed). Of the project's checks, every one
  passed but the power ratios (``build/signoff/steps.tsv``). ``make handoff``,
  started beside them at 10:28, runs ``make power-ratios`` itself, and the two
  runs wrote the same simulation files in ``build/power/``: the sign-off's step
  found no top section in the workload's report, and the hand-off's found the
  workload's trace deleted. Both stopped with an error, and no ratio was judged.
- A clean-clone CI trial of ``be3c31d`` passed 23 of 23 steps in 2,329 s (eight
  threads, beside the sign-off and the hand-off).
- ``make handoff PNR_THREADS=4`` on ``be3c31d`` alone, 11:19 to 11:46 UTC, after
  both: its ``make power-ratios`` gave POWER PASS, and it wrote and checked all 102
  files (HANDOFF PASS). Those are the power figures of the release.

Partition
---------

::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS 0.019878 ns (at least 0), scan_in[2] to u_solver.theta[68]$_DFFE_PP_/SI
    hold/func/FF 0.010594 ns (at least 0), out_data[35]$_DFF_P_/QN to out_data[47]$_DFF_P_/SI
    drop/VDD 0.31314 % (at most 0.4), 2.19 mV at in_data_q[29]$_DFF_P_ (31.536, 47.79)
    drop/VSS 0.31557 % (at most 0.4), 2.21 mV at _076685_ (30.969, 48.06)
    port_skew/func/SS/core_clk 0.01019 ns (at most 0.03545), root_enable$_SDFF_PP1_/CLK at 0.3269, mean 0.3167; 0 of 194 port registers over
    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Every figure equals that of release 1.5, and the survivors are those of releases 1.3
to 1.5 (8, 91, 100, 103, 107 and 108).

Top
---

::

    SIGNOFF PASS cinclodes_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS 0.026511 ns (at least 0), u_memory_bist.bist_expected$_SDFF_PP0_/QN to g_lane[2].u_deskew.bist_error$_SDFF_PP0_/D
    hold/func/FF 0.005049 ns (at least 0), ring_in_data[7] to u_ring.stage_data[1][7]$_DFF_P_/D
    drop/VDD 1.8239 % (at most 2), 12.8 mV at clkbuf_leaf_68_core_clk (159.084, 26.73)
    drop/VSS 1.7587 % (at most 2), 12.3 mV at g_lane[2].u_deskew.u_ram_low.u_memory (323.104, 15.024)
    port_skew/func/SS/core_clk 0.022839 ns (at most 0.03545), u_assembler.flit_data[6]$_SDFFE_PP0P_/CLK at 0.5225, mean 0.4997; 0 of 664 port registers over
    port_skew/func/SS/ring_clk 0.00090119 ns (at most 0.25), u_ring.stage_data[1][4]$_DFF_P_/CLK at 0.1465, mean 0.1474; 0 of 20 port registers over
    lines 99.338 % (at least 90), 1650 of 1661 covered
    branches 98.801 % (at least 90), 659 of 667 covered
    all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    cells 35953 cells (at most 90000), buffers and ties aside; 60000 planned

The worst setup path runs from the BIST controller's expected value to lane 2's BIST
compare, across the keep-out, and the worst hold path from a ring input port to the
ring's first stage. Added to the partition's drop, the top's gives 2.137% on ``VDD``
and 2.075% on ``VSS`` at full load, and 2.67% and 2.59% at 1.25 times, within the
3% of the specification. The port-register skew on ``core_clk`` is 22.8, 19.6 and
16.7 ps at the slow, typical and fast corners. The top's survivors are 15, 25, 90,
99 and 105 (runs/dark_lane_7.rst, "Mutant survivors"). Latency 119 cycles without
valid gaps and 122 with them, and a codeword every 17 cycles at full width.

The global router ended with 96 gcell edges 129 tracks above their adjusted capacity,
all of them with free tracks, the tightest at the north-east corner of the keep-out
(0.6% of the die above 100%), and detailed routing ended with no violation. The path
from the read control's pop registers to the deskew macros' read address pins, which
the pair read added, has 84.6 ps of setup slack at the slow corner on the layout of
``04db446`` (the same route as this one).

Project checks
--------------

The steps of ``make signoff`` after the two levels, on the same layouts, the top's
sign-off parasitics and its bench build::

    bench cases: 2 run, 0 open, 0 failing
    flat timing: +25.6 ps setup, +5.0 ps hold over 9 modes and corners, all passed
    scan_top: scan shift: PASS, 21 chains, 20691 flops
    scan_decoder: scan shift: PASS, 4 chains, 3144 flops
    reset_top: reset from X: PASS, 401 core and 58 ring cycles checked after release
    bist_top: memory BIST: PASS, mbist_fail 0 as expected
    POWER FAIL: not measured: build/power/workload.rpt: no section for cinclodes_fec cinclodes_fec_tb/cinclodes_fec_tb/dut
    power-ratios-bad: passed
    pass SLVT share, whole block: 7.2% (17661 SLVT of 244143 cells)
    slack check: 18 items, 0 open, 0 failing
    floorplan check: passed

In flat timing the worst setup path lies in a partition's Forney terms, as before,
and the worst hold path is the top's ring input. The top's own paths keep +26.5 ps of
setup, the paths across the partition ports at least 104.3 ps of setup and 24.5 ps
of hold, and the partitions' port registers get ``core_clk`` 1.1 ps (slow) earlier
than the top's.

The power check, run within ``make handoff`` alone on the same layouts::

    workload    482-1645   168.396   16.115       105.276     47.004    0.218    100.0%
    idle       1082-4235     6.513    2.746         0.346      3.422    0.339    100.0%
    degraded    814-1974    95.401   10.679        56.999     27.723    0.223    100.0%
    idle_ratio 0.039 limit 0.15 pass
    degraded_ratio 0.567 limit 0.60 pass
    POWER PASS

The top's own cells draw 38.1 mW at full load, against 30.8 mW in release 1.5, and
24.7 mW in two-lane traffic (21.3 mW). The partitions' figures are unchanged.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (*release_1_5*)
     - release 1.6
   * - top setup / hold, sign-off
     - +33.6 / +7.4 ps
     - +26.5 / +5.0 ps
   * - top drop ``VDD`` / ``VSS``
     - 1.729% / 1.629%
     - 1.824% / 1.759%
   * - top port-register skew, ``core_clk``, slow
     - 14.7 ps
     - 22.8 ps
   * - top coverage, lines / branches
     - 99.11% / 98.55%
     - 99.34% / 98.80%
   * - top mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - top setup / hold, flow
     - +25.3 / +7.5 ps
     - +15.5 / +5.0 ps (-6.4 ps before the ECO stage)
   * - top's own placed cells, synthesized cells (the sign-off's count)
     - 35,899, 28,346
     - 48,047, 35,960
   * - power of the sign-off's workload, standard cells and macros
     - 232.2 mW, estimate
     - 236.9 mW, estimate
   * - standard-cell power, full load; idle and two-lane ratios
     - 161.03 mW; 3.8% and 57.1%
     - 168.40 mW; 3.9% and 56.7%
   * - ``return_ahead`` and the retired lane sweep
     - both cases and 83 of 2,380 fail
     - all pass

Not run or not judged
---------------------

- The DRC deck ran on a sample of windows at each level, as in every run.
- Memory BIST does not test the deskew macros' write masks (design review P3).
- The Murphi models were not run (design review P6).
