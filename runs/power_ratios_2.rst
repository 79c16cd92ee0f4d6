Two-lane power ratio after gating the top
=========================================

The first measurement (runs/power_ratios_1.rst) put two-lane traffic at 61.8% of full
load against a limit of 60%. The partitions scaled with the codeword rate, but the top
kept 27.90 of its 29.50 mW. The partner keeps sending AMs and filler on the two lanes
it retired (physical 0 and 3), those lanes stay locked, and everything behind them ran
as if they carried data. Their align data registers, their deskew slot and read
registers and the logic between them toggled on random filler, the crossbar loaded all
four rank registers and all held chunks in every cycle, and lane health and the flit
registers stayed open while any group was inside the decoders.

Fix
---

We gate by the lane's own view of the epoch. A locked lane whose own AM decodes to a
mask without its lane number is retired for that epoch. Its AM detection still runs
on every beat, but its data and write registers load only from the last data beat
before the expected AM, and its deskew buffer queues the beats blank, with their
epoch markers but no data. The joint read sees the same counts and markers as before,
so no lane rule changes, and a lane that the partner returns is seen at its AM. Should
the combined map ever make a retired lane active (three field copies damaged alike),
the epoch is not read. The crossbar now has a gate per rank, per held chunk and for
the stream registers, enabled by the epoch's width and the gearbox a cycle ahead. The
later stages of lane health and the flit registers follow the partitions'
``out_valid`` a cycle ahead. Delivery also ends when an active lane is lost between
epochs, which lets the partition root gates close in idle.

The epoch length in the map was the top's worst synthesis path (from the vote valid
through the width count, no spare picosecond in the layout estimate). The length of the
kept mask is now registered ahead, and the vote only selects between two lengths.

A first version also gated each lane's input register and marked the beats it missed
as stale. It measured 90.30 mW (0.568), but the mutant check then fell to 25 of 30,
because a wider listening window changed which beats a retired lane searches after a
blame, which no run can see. We dropped that gate.

Results
-------

``make power-ratios`` on commit ``abe930d`` (branch wt-power), both levels laid out in
that worktree's build. Netlists build/cinclodes_fec/final/final.v (sha256 12f8ece5...)
and build/fec_decoder/final/final.v (sha256 25566db8...).

::

    run         window_ns    total    clock combinational sequential  leakage annotated
    workload    482-1645   159.284   14.992        99.863     44.429    0.181    100.0%
    idle       1082-4235     6.252    2.748         0.314      3.191    0.307    100.0%
    degraded    816-1976    91.146   10.112        54.579     26.455    0.185    100.0%
    idle_ratio 0.039 limit 0.15 pass
    degraded_ratio 0.572 limit 0.60 pass

.. list-table::
   :header-rows: 1

   * - figure, mW
     - before (power_ratios_1)
     - after
   * - workload, total
     - 161.56
     - 159.28
   * - idle, total
     - 9.20
     - 6.25
   * - degraded, total
     - 99.81
     - 91.15
   * - workload, top
     - 29.50
     - 30.98
   * - idle, top
     - 5.23
     - 5.71
   * - degraded, top
     - 27.90
     - 21.40
   * - idle, four partitions
     - 3.97
     - 0.54
   * - degraded ratio
     - 0.618
     - 0.572
   * - idle ratio
     - 0.057
     - 0.039

Lines of build/power/breakdown.txt, full load and two-lane traffic:

::

    g_lane[0].u_deskew.u_data_gate.u_gate        0.867     0.000
    g_lane[0].u_align.u_write_gate.u_gate        0.458     0.030
    u_crossbar.g_rank[2].u_rank_gate.u_gate      0.242     0.000
    u_crossbar.u_stream_gate.u_gate              0.949     0.490
    u_assembler.u_flit_gate.u_gate               1.239     0.646
    logic                                       11.034     7.291

The partition netlist is a fresh layout of unchanged RTL and differs from the one of
the first measurement. Its own figures moved from 132.06 to 128.30 mW at full load and
from 71.91 to 69.75 mW in two-lane traffic. With the old partition figures the ratio
is also 0.572 (93.31 of 163.04 mW). The top draws 1.5 mW more at full load than before,
from the new gates and their trees.

The routed top meets timing (build/cinclodes_fec/reports/final/checks.txt): WNS
+16.4 ps, TNS 0, hold +7.1 ps, 0 DRC violations, 36,388 cells in 5,319 um2. The worst
path is the ``degrade_req`` output. The layout estimate of the top's synthesis now has
+1.9 ps spare on its worst path, a flit output, and +2.6 ps into the map's
``decided``. The top bench passes at seeds 1 to 3, and the mutant check meets both
bars (26 of 30 over all modules, 15 of 20 in control logic).

Not checked: other corners, a second random start state, power of the macros, the
gate-level runs and the equivalence proof on the new netlists, and a whole sign-off.
No run exercises an epoch that the map refuses because of a retired lane.
