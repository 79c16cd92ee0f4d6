ECO stage after detailed routing
================================

The ECO is now a stage of both levels, between detailed routing and filler
(``route.odb``, ``eco.odb``, ``fill.odb``), so ``make`` and CI run it on every
layout. flow/stages/eco.tcl opens the routed database with both corners, reads the
level's SDC (uncertainty and 5% derates, as sign-off has them) and times the
extracted wires, setup at slow and hold at fast. It then sources the level's own
``eco.tcl``, whose labelled section takes later hand edits, metal-only or
functional, and repairs electrical limits and then setup and hold, each of these
two only where an end misses its margin. The margins are 0 ps beyond the SDC
(``eco_setup_margin`` and ``eco_hold_margin`` in each ``setup.tcl``), and
``FLOW_ECO_SETUP_MARGIN`` and ``FLOW_ECO_HOLD_MARGIN`` override them for one run.

Cells that kept their master and place are locked while the placement is
legalized, so only new, resized and moved cells move. Every net whose pins changed or
moved loses its wire and is routed again inside an incremental global route. If
the router stops on a pin that it cannot reach, the nets and pins that its message
names lose their wires too and the route runs again, twice at most. Every
inserted, removed, resized, moved or reconnected cell and every routed net goes
into ``reports/eco/changes.txt`` with the worst slacks before and after, and the
stage writes the usual ``checks.txt`` there, so ``DECODER_LAST_STAGE=eco`` and
``TOP_LAST_STAGE=eco`` work with the slack check. When nothing needs to change,
the routed files are kept as they are and the log says::

    eco: the ECO made no change: no cell was inserted, removed, resized or moved, and no net is routed again

Each repair runs only on a miss, because the hold repair also pads ends that meet
hold narrowly. In a first try without that condition it added 41 buffers at the top
at a 0 ps margin, and the worst hold stayed at +7.7 ps.

Flow run
--------

``make final-decoder final-top PNR_THREADS=4`` and then ``make gds PNR_THREADS=4``
ran on the routed databases of the flow as committed before the stage (RTL frozen
at ``3f78096``). The ECO made no change at either level. The final DEF and netlist
of both levels are the same bytes as before the stage (the GDS differs only in its
date stamps), and the slack check and the layout checks pass.

.. list-table::
   :header-rows: 1

   * - level
     - setup before, after (slow)
     - hold before, after (fast)
     - cells changed
     - nets routed
     - ECO run time (two runs)
   * - ``fec_decoder``
     - +17.1, +17.1 ps
     - +8.1, +8.1 ps
     - 0
     - 0
     - 3 s, 8 s
   * - ``cinclodes_fec``
     - +32.4, +32.4 ps
     - +7.7, +7.7 ps
     - 0
     - 0
     - 8 s, 7 s

The stage adds 10 to 16 s to the layout in CI. The whole ``make final-decoder
final-top`` took 2 min 30 s, since the partition views are written again and the top
is laid out again from its floorplan, and ``make gds`` 1 min 41 s (GDS merge 26 s
and 75 s).

Trials with tighter margins
---------------------------

To see the stage change something, it ran on copies of the routed databases (a
checkout of the commit with the stage, in the build folder), with tighter margins
through the two variables. Each copy then went through filler, final and the GDS
merge. The router ended with no violations in every trial, and the wiring check
found no faults.

.. list-table::
   :header-rows: 1

   * - copy
     - margins
     - inserted
     - resized (Vt, drive)
     - reconnected
     - nets routed (new)
     - setup before, after
     - hold before, after
     - run time
   * - ``fec_decoder``
     - setup 30 ps
     - 0
     - 20 (14, 6)
     - 0
     - 57 (0)
     - +17.1, +30.0 ps
     - +8.1, +8.1 ps
     - 10 s
   * - ``cinclodes_fec``
     - setup 45 ps
     - 0
     - 5 (3, 2)
     - 0
     - 11 (0)
     - +32.4, +47.2 ps
     - +7.7, +7.7 ps
     - 13 s
   * - ``fec_decoder``
     - setup 30 ps, hold 15 ps
     - 385
     - 56 (15, 41)
     - 352
     - 886 (385)
     - +17.1, +30.0 ps
     - +8.1, +17.6 ps
     - 12 s

The partition's first trial report begins::

    setup_margin_ps 30
    hold_margin_ps 0
    setup_before_ps 17.1
    hold_before_ps 8.1
    setup_after_ps 30.0
    hold_after_ps 8.1
    cells_changed 20
    nets_routed 57
    resized _057570_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
    resized _065614_ AO32x1_ASAP7_75t_L AO32x2_ASAP7_75t_L

and the top's lists its five cells and eleven nets::

    resized _38297_ INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L
    resized rebuffer892 BUFx10_ASAP7_75t_R BUFx3_ASAP7_75t_R
    resized hold9172 BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R
    net _15350_ rerouted
    net net892 rerouted

In the hold trial the 385 hold buffers stand in front of 352 flops, whose inputs
now come from the buffers. Cell area rose from 6,710.8 to 6,740.0 um2.

Sign-off checks
---------------

``signoff run signoff/NAME.toml --only routing,timing -j 4`` ran on the flow's
results with the stage in place and on the first two trials after their GDS merge.
Every run passed all nine checks that it ran (routing, parasitics, electrical,
slack, corners, constrained, clocks, exceptions and sdc). The trials gained setup
slack at both levels and lost no hold.

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - sign-off setup slack
     - sign-off hold slack
     - run time
   * - ``fec_decoder``
     - flow, ECO made no change
     - +13.9 ps
     - +9.3 ps
     - 9 min 51 s
   * - ``fec_decoder``
     - trial, setup margin 30 ps
     - +26.9 ps
     - +9.3 ps
     - 10 min 16 s
   * - ``cinclodes_fec``
     - flow, ECO made no change
     - +41.1 ps
     - +7.3 ps
     - 16 min 48 s
   * - ``cinclodes_fec``
     - trial, setup margin 45 ps
     - +55.0 ps
     - +7.3 ps
     - 15 min 42 s

The flow's figures equal those of the whole sign-off in signoff_4, as they must for
the same layout.

Not run, and known weaknesses
-----------------------------

- The retry after a router stop was exercised only with a stand-in. A one-off
  script under the build folder made the first detailed route of the partition trial
  fail with a message that names a pin and a net, and the stage removed the wires of
  both nets, routed again and finished with no violations. The real router never
  stopped in these runs.
- make does not follow the two margin variables. A run with a margin leaves an
  ``eco.odb`` that make takes as current, so remove it before the next plain run.
- The comparison covers cells and their pins. A hand edit that only reconnects a
  port, with no cell changed, is not found, and that net is not routed again.
- The stage times the flow mode of the SDC (every test input free), as the other
  stages do, and one set of RC rules serves both corners. Sign-off times each mode.
- No whole sign-off ran with the stage in place, and none on the trials. The hold
  trial had no sign-off check at all. The trial layouts are not kept, since the
  committed flow uses the 0 ps margins.
- CI itself was not run. Its layout steps were run by hand (``make final-decoder
  final-top``, ``make gds``, ``make slack-check``, ``make check-layout``), and the
  slack check passed with ``DECODER_LAST_STAGE=eco`` and ``TOP_LAST_STAGE=eco`` too.
