Whole sign-off after the verification changes
=============================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` on commit ``72e8dbf`` (RTL
frozen at ``3f78096``), from an empty sign-off folder. Since runs/signoff_3.rst only the
reference model, the Murphi model, the bench, the macro models' fault selector, the
gate-level BIST checks, the hand-off target and documents changed. Every step passed
in 80 minutes (23:28 to 00:48 UTC), while a clean-clone CI trial shared the machine
for the first 35.

A first attempt on ``fc051c0`` was stopped after the partition's netlist simulation
failed (``gatesim`` 22 of 24): its ``mbist`` run named single macros, and the sign-off
command's flattening renames macro instances in a netlist, so no fault was set there.
The entries now name whole partitions (runs/verification_gaps.rst).

::

    signoff-decoder   passed   SIGNOFF PASS fec_decoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    signoff-top       passed   SIGNOFF PASS cinclodes_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat-timing       passed   9 of 9 modes and corners
    gate              passed   scan shift 21 chains (19,592 flops), reset from X, BIST on 16 macros, one partition faulty alone
    power-ratios      passed   idle_ratio 0.040, degraded_ratio 0.574
    power-ratios-bad  passed
    slack-check       passed   18 items, 0 open, 0 failing

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_3 (``d96a6ae``)
     - this run (``72e8dbf``)
   * - partition setup / hold
     - +13.9 / +9.3 ps
     - +13.9 / +9.3 ps
   * - top setup / hold
     - +41.1 / +7.3 ps
     - +41.1 / +7.3 ps
   * - flat setup / hold
     - +25.2 / +7.3 ps
     - +25.2 / +7.3 ps
   * - IR drop, partition / top (worst rail)
     - 0.269% / 1.718%
     - 0.269% / 1.718%
   * - partition mutants, all / control
     - 27 of 30 / 15 of 20
     - 27 of 30 / 15 of 20
   * - top mutants, all / control
     - 27 of 30 / 16 of 20
     - 28 of 30 / 16 of 20
   * - coverage, partition / top (lines, branches)
     - 100%, 100% / 99.87%, 99.65%
     - 100%, 100% / 99.87%, 99.65%
   * - power, workload / idle / two-lane (mW)
     - 159.551 / 6.220 / 91.518
     - 159.329 / 6.419 / 91.467
   * - idle / two-lane ratio
     - 0.039 / 0.574
     - 0.040 / 0.574

The layouts are the same as in signoff_3, and so are the partitions' power figures.
The top's standard cells moved by up to 0.22 mW. The only change in what the power
runs simulate is the macro models' fault selector, whose new variables shift the
simulator's random start values, so the unwritten words of the deskew macros, which
the top reads before the first epoch, start from other values. We did not confirm
this by a run.

The top's survivors were the read enable of one buffer macro held at 1 (power only),
the ring reset synchronizer's second stage clocked on the other edge, the reset
constant of ``data_first``, the snapshot words' reset value, ``read_pending`` held at
1 in one partition, and the health window restart when a window of 0 is left.

Not run or only sampled: DRC on 36 of 130 windows (the command's default); power at
corners other than typical. Power, IR and the macro paths rest on the typical-only
SRAM models and are estimates.
