Power ratios on the frozen RTL
==============================

In the whole sign-off run of ``443c280`` (runs/signoff_2.rst) ``make power-ratios``
built the netlist simulation with Verilator, traced the whole bench, and the power
tool stopped on the workload window with ``Error: power_report.tcl, 64 stoll``. That
record blamed the bench's 64-bit ``degrade_rise`` and ``degrade_fall`` stamps, which
are all ones in the window. This run shows that guess was wrong: the same stamps, all
ones, are in the trace below and the reader takes them. A small VCD with 64-bit
all-ones values inside and outside the read scope also read cleanly. What in
Verilator's trace stopped the reader was not found.

Fix
---

The simulation is now built by the simulator's Verilator-compatible build (tools/),
which takes the same options and C++ harness, builds in 12 s instead of about 20
minutes, and whose trace the power tool reads. On earlier netlists the two builds
matched to 0.01% (tools/README.rst). The harness also traces only the design's scope
now, which is all that the power tool reads.

Results
-------

``make power-ratios`` on ``0de4091`` (whole-bench trace) and again with the harness of
``d9d8cdb`` (design scope only). Both gave the same figures to the last digit.
Netlists build/cinclodes_fec/final/final.v (sha256 917b0e17...) and
build/fec_decoder/final/final.v (sha256 25566db8...), built from the frozen RTL. The
measurement took about 21 minutes at four threads, most of it in the power tool
reading the 1.6 GB workload trace once for each partition.

::

    Standard-cell power, typical corner (TT, 0.7 V, 25 C), macros excluded, mW
    run         window_ns    total    clock combinational sequential  leakage annotated
    workload    482-1645   159.551   14.982       100.119     44.450    0.179    100.0%
    idle       1082-4235     6.220    2.654         0.315      3.250    0.306    100.0%
    degraded    816-1976    91.518   10.073        54.917     26.528    0.183    100.0%

    run                 top  four partitions
    workload         31.249          128.302
    idle              5.678            0.542
    degraded         21.768           69.750

    idle_ratio 0.039 limit 0.15 pass
    degraded_ratio 0.574 limit 0.60 pass
    POWER PASS

.. list-table::
   :header-rows: 1

   * - figure, mW
     - power_ratios_2 (RTL before the deskew and ring changes)
     - frozen RTL
   * - workload, total
     - 159.28
     - 159.55
   * - idle, total
     - 6.25
     - 6.22
   * - degraded, total
     - 91.15
     - 91.52
   * - workload, top
     - 30.98
     - 31.25
   * - degraded, top
     - 21.40
     - 21.77
   * - idle ratio
     - 0.039
     - 0.039
   * - degraded ratio
     - 0.572
     - 0.574

The deskew flush and the ring changes added 0.27 mW to the top at full load and
0.37 mW in two-lane traffic. The two-lane ratio keeps 2.6 points of margin. The
largest shares that still run in two-lane traffic are the deskew data registers of
the two active lanes (0.92 and 0.89 mW) and the partitions' Chien stages (2.08 mW
each of 3.92 at full load, since the codeword rate halves).

Not checked here: corners other than typical, power of the macros, and a second
random start state. The loads of the nets into the macros come from the typical-only
SRAM models, so these figures are estimates.
