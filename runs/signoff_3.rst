Whole sign-off with the power ratios
====================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` on commit ``d96a6ae`` (RTL
frozen at ``3f78096``), started on an empty build folder on a new machine. It rebuilt
both levels to GDS, ran the sign-off command on the partition and then the top, and
the project's own checks. Every step passed, so this is the first run in which the
design is signed off. It took 83 minutes (21:20 to 22:43 UTC), with two other jobs
sharing the machine.

::

    signoff-decoder   passed   SIGNOFF PASS fec_decoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    signoff-top       passed   SIGNOFF PASS cinclodes_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat-timing       passed   9 of 9 modes and corners
    gate              passed   scan shift 21 chains (19,592 flops), reset from X, BIST on 16 macros
    power-ratios      passed   idle_ratio 0.039, degraded_ratio 0.574
    power-ratios-bad  passed   the check failed on each made-up report set
    slack-check       passed   18 items, 0 open, 0 failing

Both levels rebuilt to the same figures as the run of ``443c280`` (runs/signoff_2.rst),
and ``--record`` left runs/signoff.csv unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fec_decoder``
     - ``cinclodes_fec``
   * - setup slack, SS (func, mbist)
     - +13.9 ps
     - +41.1 ps
   * - hold slack, FF
     - +9.3 ps
     - +7.3 ps
   * - IR drop, worst rail
     - 0.269%
     - 1.718% (at the bumps)
   * - coverage, lines / branches
     - 100% / 100%
     - 99.87% / 99.65%
   * - mutants, all / control
     - 27 of 30 / 15 of 20
     - 27 of 30 / 16 of 20
   * - power, typical, workload (macros included)
     - 33.4 mW
     - 231.4 mW
   * - die area
     - 11,651 um2
     - 77,449 um2

Flat timing of both final netlists, each partition copy with its own SPEF, worst
over the modes: setup +25.2 ps (inside a partition, slow), hold +7.3 ps (top, fast),
and the partitions' port registers within 3.0 ps of the top's in clock latency.

The power ratios, standard-cell power at the typical corner, macros excluded (the
loads into the macros come from their typical-only models, so these are estimates):

::

    run         window_ns    total    clock combinational sequential  leakage annotated
    workload    482-1645   159.551   14.982       100.119     44.450    0.179    100.0%
    idle       1082-4235     6.220    2.654         0.315      3.250    0.306    100.0%
    degraded    816-1976    91.518   10.073        54.917     26.528    0.183    100.0%
    idle_ratio 0.039 limit 0.15 pass
    degraded_ratio 0.574 limit 0.60 pass

Not run or only sampled: DRC ran on a sample of windows (the command's default); the
power of the macros is counted from their Liberty and the limits' figures; the
SRAM-related timing, power and IR figures are estimates.
