Release 1.2 ECO flow on a trial change and the first 1.2 patches
================================================================

The release 1.2 rules (eco/eco.mk and flow/eco_checks.mk, now templates that serve
both ECO releases, the level flow/cinclodes_fec_eco2/ and
signoff/cinclodes_fec_eco2.toml) were run end to end before the 1.2 patches existed,
on a trial RTL patch of our own that was never committed. It adds one register to
the map decision in ``lane_map.v``, ``taken_earlier``, which holds
``taken_recently[1]`` for one more cycle, and makes ``settled`` wait for it as well.
The trial patch was given to make as ``ECO2_RTL_PATCH``, with empty bench and model
patches, and its generated ECO file as ``ECO2_FILE``.

The 1.0 and 1.1 databases were those of the release 1.1 run (runs/release_1_1.rst),
copied and then dated so that make took them as current. All ran with
``PNR_THREADS=4``, ``SYNTH_THREADS=4`` and ``SIGNOFF_JOBS=4``, and the routing of the
ECO stages on four threads as well.

Release 1.1 through the new rules
---------------------------------

The ECO file's application moved from the 1.1 level's hand edits into
flow/eco_file.tcl, which both ECO levels source, so make ran the 1.1 ECO stage,
filler and final again. The rebuilt ``eco.v``, ``eco.def`` and final netlist equal
those of the release run byte for byte, on four routing threads where the release
used eight. ``make eco-file-check`` regenerated eco/cinclodes_fec.eco unchanged, and
``eco-sources-bad``, ``equiv-eco``, ``slack-check-eco``, ``check-layout-eco``,
``check-final-eco``, ``scan-chains-eco`` and ``scan-chains-eco-bad`` passed.

Release 1.2
-----------

``make eco2-sources`` applied the three 1.1 patches and the trial patch to a copy in
``build/eco2/src``, and ``make eco2-sources-bad`` refused a copy of the trial patch
with changed context and one shifted by two lines. The 1.2 copy synthesized in 7 s.
The generator wrote the ECO file from the 1.1 ECO stage's netlist in 40 s without
any ``--target`` cone::

    eco_netlist: summary: 4 targets (0 found by exact comparison alone), 4 cells added (1 registers), 0 removed, 2 existing pins reconnected, 1 nets rectified
    eco_netlist: new flop u_map.taken_earlier$_SDFF_PP0_ clock clknet_leaf_109_core_clk

The ECO stage on the copy of the 1.1 ECO database took the new flop into chain 18::

    eco: before the change, setup 3.5 ps at slow, hold 7.5 ps at fast; repair margins 8 ps setup, 0 ps hold
    eco: scan flop u_map.taken_earlier$_SDFF_PP0_ between u_map.taken_recently\[0\]$_SDFF_PP0_ and g_lane\[1\].u_align.data_2\[20\]$_DFF_P_ (core_clk)
    eco: cells 4 inserted, 0 removed, 0 resized, 0 moved, 2 reconnected; 10 nets to route

The repair to the 8 ps margin of the 1.1 level ran, since the 1.1 top starts at
+3.5 ps in the flow's timer, and changed no cell. The router ended with no violation.

.. list-table::
   :header-rows: 1

   * - layout (flow's timer)
     - setup ps, slow
     - hold ps, fast
     - worst setup path
   * - 1.1 ECO stage (start)
     - +3.5
     - +7.5
     - ``g_lane[3].u_deskew.allocated[2]`` to ``u_crossbar.pop[1]``
   * - 1.2 ECO stage
     - +3.5
     - +7.5
     - the same
   * - 1.2 final
     - +3.5
     - +7.5
     - the same

The stage took 12 s, filler and final 6 s each, and the GDS merge 79 s
(``make layout-eco2 gds-eco2``, 1 min 43 s).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``eco2-file-check``, ``eco2-file-check-bad``
     - pass; fails on a copy without its first connect line and on an absent file
   * - ``equiv-eco2``
     - proved equal to the 1.2 copy of the RTL in 7 s; the 1.1 final netlist against
       the same RTL ended with exit 2 and failed
   * - ``signoff run ... --only lock,design,frozen,equiv,rtl,levels``
     - all six PASS; frozen allowed the new flop in the clock tree and counted
       4 cells added, 0 removed, 0 resized, 0 moved and 83 nets rerouted
   * - ``early-eco2`` (``--early`` on the ECO stage's DEF)
     - PASS, 5 checks
   * - ``gate-top-eco2``
     - scan shift through 21 chains and 19,599 flops, reset from X and the three BIST
       runs pass
   * - ``scan-chains-eco2``
     - chain 18 grows from 1,711 to 1,712 flops, the others stay
   * - ``scan-chains-eco2-bad``, ``gate-bad-eco2``, ``scan-plain-flop-bad-eco2``
     - each fails on every bad case; the plain-flop cases picked the new flop
   * - ``check-layout-eco2``, ``check-final-eco2``, ``vt-share-eco2``,
       ``slack-check-eco2``
     - pass (SLVT 9.5% of the top's own cells, 7.1% of the block)
   * - ``power-ratios-eco2`` (the 1.1 bench, as the bench patch was empty)
     - PASS, idle 3.9% and two lanes 57.4% of full load (estimates), 12 min
   * - ``pictures-eco2``
     - both pictures drawn, 4 added cells highlighted

First release 1.2 patches
-------------------------

The same rules then ran on the first part of the release 1.2 RTL and model patches
(eco/1.2/rtl.patch and eco/1.2/model.patch), where the abort fill starts a cycle
earlier and the next epoch's start no longer waits for it. It removes the map's
``unreadable`` output and adds no register. The bench patch did not exist yet, so
make ran with an empty ``ECO2_BENCH_PATCH``.

The first ECO file added 2 cells and removed 1, and the sign-off's equivalence
failed on ten registers of the crossbar whose next state still followed the 1.1
logic::

    FAIL  equiv        5 of 6 items passed, 44 s
            fail registers: 10 of 7052 registers' next states differ from the synthesised netlist: u_crossbar.epoch_start, u_crossbar.in_epoch, u_crossbar.participants[0], u_crossbar.participants[1], u_crossbar.participants[2] and 5 more

These are among the 41 sinks past the generator's exact-comparison budget, and
its random patterns never reach a start that the old fill wait would have held, as
with the map's registers in release 1.1 (runs/eco_layout_1.rst). Their cones are now
copied by name (``ECO2_TARGETS`` in eco/eco.mk). The committed ECO file adds 62
cells and removes 86, the old ``unreadable`` cone among them, and reconnects 13
pins. The stage's repair to the 8 ps margin resized 239 cells of the 1.1 top and
inserted 146, and the router ended with no violation::

    eco: cells 208 inserted, 86 removed, 239 resized, 8 moved, 222 reconnected; 879 nets to route
    eco: after the change, setup 5.3 ps at slow, hold 7.5 ps at fast

.. list-table::
   :header-rows: 1

   * - layout (flow's timer)
     - setup ps, slow
     - hold ps, fast
   * - 1.1 ECO stage (start)
     - +3.5
     - +7.5
   * - 1.2 ECO stage
     - +5.3
     - +7.5
   * - 1.2 final
     - +5.0
     - +7.5

The three worst setup paths of the final layout end at the crossbar's pop, whose cone
the file copies: ``g_lane[3].u_deskew.allocated[2]`` to ``u_crossbar.pop[1]`` at
+5.0 ps (the 1.1 top's worst path, +3.5 ps there), then ``g_lane[0].u_align.state[1]``
to ``u_crossbar.pop[3]`` and ``pop[2]`` at +13.6 and +15.8 ps. Hold is set by the
ring's synchronizers at +7.5 ps, as in 1.1.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``eco2-file-check``, ``eco-file-check``
     - pass; the 1.1 file is still generated unchanged
   * - ``equiv-eco2``
     - proved equal to the 1.2 copy of the RTL
   * - ``signoff run ... --only lock,design,frozen,equiv,rtl,levels``
     - all six PASS; frozen allowed the 86 removed cells and 50 moved 1.1 cells that
       ``make frozen-eco2`` listed, and counted 208 cells added, 86 removed,
       239 resized, 50 moved and 960 nets rerouted
   * - ``early-eco2``
     - PASS, lock, placement, constrained, exceptions and sdc
   * - ``gate-top-eco2``
     - scan shift through 21 chains and 19,598 flops, reset from X and the three BIST
       runs pass
   * - ``scan-chains-eco2``
     - every chain as long as in 1.1, since the patch adds no flop
   * - ``scan-chains-eco2-bad``, ``gate-bad-eco2``, ``scan-plain-flop-bad-eco2``
     - each fails on every bad case; with no ECO flop the plain-flop cases take a
       flop of the assembler
   * - ``check-layout-eco2``, ``check-final-eco2``, ``vt-share-eco2``,
       ``slack-check-eco2``
     - pass (SLVT 9.8% of the top's own cells, 7.2% of the block)
   * - ``pictures-eco2``
     - 62 added, 146 inserted, 239 resized and 8 moved cells highlighted
   * - ``bench-eco2`` with lock, design, bench and coverage, on the 1.1 bench
     - all four PASS in 20 min at ``-j 4``, latency 119 and interval 17

Both parts of the 1.2 patches
-----------------------------

The second part of the RTL and model patches drops a dark lane once the read or
the map waits for it and it has had no valid beat for two cycles, through the
crossbar's blame, and adds no register either. With the options above the
generator failed its own self-check and wrote no file::

    eco_netlist: FAIL self-check: 2 sinks differ from the new netlist after the ECO, such as u_map.decided$_SDFFE_PP0P_/D

The new drop reaches the map's decision on so few of the 16,384 random patterns
that a copied cone stopped at a net that only matched on them. Naming
``u_map.decided`` as a target did not help, while 65,536 patterns did, with or
without it, and gave the same file. Release 1.2 now runs the generator with
65,536 patterns (``ECO2_PATTERNS``), which takes 38 s. The committed ECO file adds
252 cells, removes 281 and reconnects 49 pins::

    eco: cells 528 inserted, 281 removed, 194 resized, 18 moved, 302 reconnected; 1226 nets to route
    eco: after the change, setup 0.3 ps at slow, hold 7.5 ps at fast

.. list-table::
   :header-rows: 1

   * - layout
     - setup ps, slow
     - hold ps, fast
   * - 1.1 ECO stage (flow's timer, start)
     - +3.5
     - +7.5
   * - 1.2 ECO stage (flow's timer)
     - +0.3
     - +7.5
   * - 1.2 final (flow's timer)
     - +0.2
     - +7.5
   * - 1.2 final, sign-off ``--only lock,parasitics,slack``
     - +3.4
     - +7.3
   * - 1.1 release sign-off, for comparison
     - +8.8
     - +7.3

The repair did not reach its 8 ps margin. The worst paths all start at
``g_lane[3].u_deskew.allocated[2]``, the 1.1 top's worst start point, and end at
the crossbar's pop and the map's decision, whose logic the second part changes
through the crossbar's blame: to ``u_crossbar.pop[1]`` at +3.4 ps in the sign-off's
timer (+0.2 ps in the flow's), then to ``u_map.deciding[2]``, ``deciding[0]`` and
``decided`` at +10.5, +16.0 and +17.3 ps. Hold is set by the ring's synchronizers,
as in 1.1.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``eco2-file-check``
     - pass
   * - ``signoff run ... --only lock,design,frozen,equiv,rtl,levels``
     - all six PASS; frozen allowed the 281 removed cells and 80 moved 1.1 cells,
       and counted 528 cells added, 281 removed, 194 resized, 80 moved and
       1,535 nets rerouted
   * - ``equiv-eco2``
     - proved equal to the 1.2 copy of the RTL in 7 s
   * - ``early-eco2``
     - PASS, lock, placement, constrained, exceptions and sdc
   * - ``gate-top-eco2``, ``scan-chains-eco2``
     - pass; 21 chains and 19,598 flops, each chain as in 1.1
   * - ``scan-chains-eco2-bad``, ``gate-bad-eco2``, ``scan-plain-flop-bad-eco2``
     - each fails on every bad case
   * - ``check-layout-eco2``, ``check-final-eco2``, ``vt-share-eco2``,
       ``slack-check-eco2``
     - pass (SLVT 10.1% of the top's own cells, 7.2% of the block)
   * - ``flat-timing-eco2`` on the run folder of the slack check
     - all nine modes and corners pass, +3.4 ps setup and +7.3 ps hold over both
       levels, 17 min
   * - ``pictures-eco2``
     - 252 added, 276 inserted, 194 resized and 18 moved cells highlighted

Not run
-------

- The bench on the trial patch, which was never meant to pass it, the 1.2 bench
  patch, which did not exist yet, and the bench on the second part of the RTL
  patch. The mutant draw of ``bench-eco2``.
- ``power-ratios-eco2`` on the release patches.
- A whole sign-off of the 1.2 top, ``make signoff`` and ``make handoff`` as a whole.
  ``flat-timing-eco2`` ran only on the second part, on the run folder of the
  sign-off's parasitics and slack checks.
- The layout, equivalence and sign-off checks with the 1.2 bench patch, which came
  last. Only ``eco2-sources``, ``eco2-sources-bad`` and ``eco2-file-check`` ran with
  all three 1.2 patches; the bench patch changes neither the RTL nor the synthesis.
  ``bench-eco2`` with lock, design, bench and coverage on all three passed lock and
  design and was stopped after 32 min with its bench runs unfinished.

The retimed RTL patch
---------------------

The third part of the RTL patch takes the buffer's full-beat prediction from its
occupancy register instead of the slot allocation (runs/dark_lane_2.rst), which was the
start of the worst paths above. The ECO file was generated again from the rebuilt 1.1
ECO netlist and the 1.2 synthesis (``make eco2-netlist``, committed in ``3ef1d43``) and
applied to the rebuilt 1.1 ECO stage's database::

    eco: before the change, setup 3.5 ps at slow, hold 7.5 ps at fast; repair margins 8 ps setup, 0 ps hold
    eco: 234 cells added, 308 removed, 1020 pins connected, 49 disconnected, 313 nets left without pins removed; 0 new scan flops stitched, 0 new synchronizer flops left plain
    eco: cells 491 inserted, 308 removed, 215 resized, 15 moved, 334 reconnected; 1279 nets to route
    eco: after the change, setup 8.4 ps at slow, hold 7.5 ps at fast

The final layout has +8.3 ps setup and +7.5 ps hold in the layout flow's timer, on
``u_map.late_count[2]`` to ``u_crossbar.pop[1]``; no path from
``g_lane[3].u_deskew.allocated[2]`` is among the worst. ``make equiv-eco2`` proved the
ECO netlist equal to the 1.2 copy. ``signoff run signoff/cinclodes_fec_eco2.toml --only
lock,design,frozen,equiv,rtl,levels,parasitics,slack -j 4`` passed all but levels,
which failed only because that build folder held no run of the partition's own::

    PASS  slack        72 of 72 items passed, 351 s
    figures: period_ns=0.709 setup_slack_ns=0.012615 hold_slack_ns=0.007311

.. list-table::
   :header-rows: 1

   * - layout
     - setup ps, flow / sign-off
     - hold ps, flow / sign-off
   * - 1.1 release
     - +3.5 / +8.8
     - +7.5 / +7.3
   * - 1.2 before the retime
     - +0.2 / +3.4
     - +7.5 / +7.3
   * - 1.2 retimed (``3ef1d43``)
     - +8.3 / +12.6
     - +7.5 / +7.3

Flat timing, the gate-level checks, the power ratios and the bench were not run on this
layout here; the CI trial of the merged main runs the layout, equivalence, gate-level
and scan checks again.
