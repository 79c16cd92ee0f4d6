Whole sign-off of both levels
=============================

Partition
---------

``make signoff SIGNOFF_RECORD=--record`` on commit ``443c280`` (RTL frozen at
``3f78096``) ran ``signoff run signoff/fec_decoder.toml --record`` on the partition
routed from that commit, with the top's bench at ``dut.u_decoder0``. It gave
SIGNOFF PASS, in 27 minutes on 8 cores while other runs shared the machine, and wrote
the partition's rows of runs/signoff.csv.

::

    PASS  slack        54 of 54 items passed, 233 s
    PASS  coverage     5 of 5 items passed, 1135 s
    PASS  mutants      2 of 2 items passed, 1381 s
    PASS  ir           2 of 2 items passed, 1600 s
    SIGNOFF PASS fec_decoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - setup slack, SS
     - +43.8 ps
     - +13.9 ps (scan_in[1] to a solver flop's scan input)
   * - hold slack, FF
     - +10.3 ps
     - +9.3 ps
   * - IR drop VDD / VSS
     - 0.589% / 0.592% (fail)
     - 0.263% / 0.269%
   * - mutants, all / control
     - 25 of 30 / 13 of 20 (fail)
     - 27 of 30 / 15 of 20
   * - coverage, lines / branches
     - not run
     - 100% / 100% (4 points excluded with reasons)
   * - power, typical, workload
     - 34.2 mW
     - 33.4 mW
   * - cells (synthesis), die
     - 46,900, 11,651 um2
     - 46,900, 11,651 um2

The IR fix is the M5 macro grid at 1.62 um pitch (lane_rules_and_grid). The mutant
bars were met by bench runs for the solver degree, the partitions' BIST and the
abort fill. The remaining survivors are an enable that only saves power, the BIST
fail flag of one partition (the macro models fault all four partitions alike), and
the reset value of a status register that is reloaded before use.

The notes that stand: equivalence and the RTL comparison hold ``scan_en`` and
``test_mode`` at 0, and 231 of 9,814 compare points rest on random simulation;
DRC ran on 36 of 130 windows; the buffer macros have typical-only models, so power,
IR and the macro paths are estimates.

Top
---

The same ``make signoff`` then ran ``signoff run signoff/cinclodes_fec.toml --record``
on the top routed from that commit, on the partition's views and with each partition
counted at the power of its own run. It gave SIGNOFF PASS in 40 minutes, with the
supply fed at the bumps of signoff/cinclodes_fec.bumps.toml (written from the routed
grid by scripts/bump_sources.py).

::

    PASS  crossings    11 of 11 items passed, 107 s
    PASS  slack        72 of 72 items passed, 906 s
    PASS  ir           2 of 2 items passed, 1986 s
    PASS  drc          3 of 3 items passed, 2250 s
    PASS  mutants      2 of 2 items passed, 2394 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS cinclodes_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (func, mbist)
     - +41.1 ps
   * - hold slack, FF
     - +7.3 ps
   * - clock skew, port skew
     - 36.3 ps, 20.7 ps
   * - IR drop VDD / VSS at the bumps
     - 1.718% / 1.642% (limit 2.0), at the deskew macros of lanes 1 and 2
   * - power, typical, workload
     - 231.4 mW, of which 209.8 mW macros (four partitions at 33.55 mW, eight deskew
       macros at their Liberty figure plus 1.8 mW)
   * - mutants, all / control
     - 27 of 30 / 16 of 20
   * - coverage, lines / branches
     - 99.87% / 99.65% (5 points excluded with reasons)
   * - crossings
     - 424, each under a listed scheme
   * - placed cells, utilization
     - 36,788, 71.0%
   * - cells over both levels
     - 215,104

A preview run of the top an hour earlier, on the RTL before the last ring change,
failed crossings: 420 crossings had no entry, and two of them had no qualifying
select. The ring read the snapshot words by address at any time, and the core loaded
the degrade clear lanes in every cycle. Counter reads are now refused while a snapshot
is busy, the lanes load on the synchronized request, and the entries name each
scheme with its reason. The scan input entry is of the scheme static and is printed
as not verified.

Uncovered at the top: the counter saturation in register_ring.v (2^32 events) and
one branch of the health window sum. Survivors that no run can see: the BIST fail flag
of a single partition (the macro models fault all four alike), a read enable held at 1
(power only), the ring reset synchronizer's clock inverted (release half a ring cycle
early), a status reset value that is reloaded before use, the snapshot clear under the
clock gate's test pin, and the health window restart in the one cycle where a window of
0 is left.

Project checks
--------------

The same ``make signoff`` ran the project's own checks on these results. Flat timing
(both final netlists, each partition copy with its SPEF) passed in all nine modes and
corners: worst setup +25.2 ps (inside a partition, SS), worst hold +7.3 ps (top, FF),
boundary setup +156.9 ps and hold +25.2 ps, and the partitions' port registers within
3 ps of the top's in clock latency. The gate-level checks passed: scan shift through
all 21 chains (19,592 flops), reset from X with no unknown control output, and memory
BIST on all 16 macros, with the faulty-macro runs flagging as they must.

The power ratios were not measured. The power tool's VCD reader stopped with
``Error: power_report.tcl, 64 stoll`` on the workload window, whose trace now holds
the bench's 64-bit ``degrade_rise`` and ``degrade_fall`` stamps at all ones. The
figures of runs/power_ratios_2.rst stand as the latest, on the RTL before the deskew
and ring changes, and the item is open in signoff/pending.
