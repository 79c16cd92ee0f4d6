Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow edges
     - DRC
     - std-cell area um2
   * - first_placement
     - ``fec_decoder``
     - cts
     - +13.7
     - 0
     - +5.9
     - 12 (trial)
     - not routed
     - 6,726
   * - first_placement
     - ``cinclodes_fec``
     - cts
     - +33.1
     - 0
     - +7.4
     - 16 (trial)
     - not routed
     - 4,806
   * - first_route
     - ``fec_decoder``
     - final (GDS)
     - +31.7
     - 0
     - +7.2
     - 0
     - 0
     - 6,763
   * - first_route
     - ``cinclodes_fec``
     - final (GDS)
     - +43.8
     - 0
     - +7.1
     - 0
     - 0
     - 5,172
   * - fec_decoder_signoff_1
     - ``fec_decoder``
     - sign-off
     - +43.8
     - 0
     - +10.3
     - 0
     - 0
     - 6,763
   * - lane_rules_and_grid
     - ``fec_decoder``
     - final (GDS)
     - +17.1
     - 0
     - +8.1
     - 0
     - 0
     - 6,711
   * - lane_rules_and_grid
     - ``cinclodes_fec``
     - final (GDS)
     - +30.2
     - 0
     - +6.9
     - 0
     - 0
     - 5,174
   * - power_ratios_2
     - ``fec_decoder``
     - final (GDS)
     - +17.1
     - 0
     - +8.1
     - 0
     - 0
     - 6,711
   * - power_ratios_2
     - ``cinclodes_fec``
     - final (GDS)
     - +16.4
     - 0
     - +7.1
     - 0
     - 0
     - 5,319
   * - top_ir_1
     - ``cinclodes_fec``
     - final (GDS)
     - +30.2
     - 0
     - +7.3
     - 0
     - 0
     - 5,237
   * - signoff_2
     - ``fec_decoder``
     - sign-off, SIGNOFF PASS
     - +13.9
     - 0
     - +9.3
     - 0
     - 0
     - 6,711
   * - signoff_2
     - ``cinclodes_fec``
     - sign-off, SIGNOFF PASS
     - +41.1
     - 0
     - +7.3
     - 0
     - 0
     - 5,353
   * - power_ratios_3
     - ``fec_decoder``
     - final (GDS), power ratios
     - +17.1
     - 0
     - +8.1
     - 0
     - 0
     - 6,711
   * - power_ratios_3
     - ``cinclodes_fec``
     - final (GDS), power ratios
     - +32.4
     - 0
     - +7.7
     - 0
     - 0
     - 5,353
   * - signoff_3
     - ``fec_decoder``
     - sign-off, SIGNOFF PASS
     - +13.9
     - 0
     - +9.3
     - 0
     - 0
     - 6,711
   * - signoff_3
     - ``cinclodes_fec``
     - sign-off, SIGNOFF PASS, all project checks
     - +41.1
     - 0
     - +7.3
     - 0
     - 0
     - 5,353
   * - handoff_1
     - ``fec_decoder``
     - hand-off views
     - +12.0
     - 0
     - +9.4
     - 0
     - 0
     - 6,711
   * - handoff_1
     - ``cinclodes_fec``
     - hand-off views
     - +32.4
     - 0
     - +7.7
     - 0
     - 0
     - 5,353
   * - signoff_4
     - ``fec_decoder``
     - sign-off, SIGNOFF PASS
     - +13.9
     - 0
     - +9.3
     - 0
     - 0
     - 6,711
   * - signoff_4
     - ``cinclodes_fec``
     - sign-off, SIGNOFF PASS, all project checks
     - +41.1
     - 0
     - +7.3
     - 0
     - 0
     - 5,353
   * - clock_pins_1
     - ``cinclodes_fec``
     - hand-off timing sessions
     - +32.4
     - 0
     - +7.7
     - 0
     - 0
     - 5,353
   * - keepout_1
     - ``cinclodes_fec``
     - keep-out check of the final layout
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 5,353
   * - eco_stage
     - ``fec_decoder``
     - final (GDS), sign-off routing and timing checks
     - +13.9
     - 0
     - +9.3
     - 0
     - 0
     - 6,711
   * - eco_stage
     - ``cinclodes_fec``
     - final (GDS), sign-off routing and timing checks
     - +41.1
     - 0
     - +7.3
     - 0
     - 0
     - 5,353
   * - eco_stage (trial, setup margin 30 ps)
     - ``fec_decoder``
     - final (GDS), sign-off routing and timing checks
     - +26.9
     - 0
     - +9.3
     - 0
     - 0
     - 6,711
   * - eco_stage (trial, setup margin 45 ps)
     - ``cinclodes_fec``
     - final (GDS), sign-off routing and timing checks
     - +55.0
     - 0
     - +7.3
     - 0
     - 0
     - 5,353
   * - partition_feed
     - ``fec_decoder``
     - sign-off, SIGNOFF PASS, fed at the top's vias
     - +13.9
     - 0
     - +9.3
     - 0
     - 0
     - 6,711
   * - partition_feed
     - ``cinclodes_fec``
     - final (GDS), power, ir, slack
     - +19.5 (sign-off +32.1)
     - 0
     - +7.5 (sign-off +7.3)
     - 1 (global route)
     - 0
     - 5,476
   * - signoff_5
     - ``fec_decoder``
     - sign-off, SIGNOFF PASS
     - +13.9
     - 0
     - +9.3
     - 0
     - 0
     - 6,711
   * - signoff_5
     - ``cinclodes_fec``
     - sign-off, SIGNOFF PASS; flat timing failed in the layout tool's timer, passes in sta
     - +32.1
     - 0
     - +7.3
     - 0
     - 0
     - 5,476
   * - drc_draws_1
     - both
     - DRC, seeds 1 to 4
     - not timed
     - not timed
     - not timed
     - not routed here
     - 0
     - 6,711 and 5,476
   * - release_1_0
     - ``fec_decoder``
     - release sign-off, SIGNOFF PASS
     - +13.9
     - 0
     - +9.3
     - 0
     - 0
     - 6,711
   * - release_1_0
     - ``cinclodes_fec``
     - release sign-off, SIGNOFF PASS, all project checks, hand-off
     - +32.1
     - 0
     - +7.3
     - 0
     - 0
     - 5,476
   * - eco_flow_1 (trial change, not committed)
     - ``cinclodes_fec`` ECO
     - final (GDS), sign-off logic, layout and timing checks
     - +32.1
     - 0
     - +7.3
     - 0
     - 0
     - 5,479
   * - eco_layout_1
     - ``cinclodes_fec`` ECO
     - final (GDS), sign-off frozen, equiv and rtl; equiv and rtl pass with the second ECO file
     - -0.6 (flow)
     - 0
     - +7.5 (flow)
     - 0
     - 0
     - not read
   * - handoff_2
     - ``cinclodes_fec`` ECO
     - hand-off views, power ratios, SLVT share, scan chains
     - +3.5 (hand-off and flow)
     - 0
     - +7.5
     - not read
     - 0 (router)
     - not read
   * - eco_layout_2
     - ``cinclodes_fec`` ECO
     - final (GDS), sign-off frozen, electrical, slack and clocks, with an 8 ps repair margin
     - +8.8 (sign-off), +3.9 (flow)
     - 0
     - +7.3
     - 0
     - 0
     - not read
   * - release_1_1
     - both, partition and ECO top
     - release run of 1.1, project checks, hand-off
     - +13.9 / +8.8
     - 0
     - +9.3 / +7.3
     - 0
     - 0
     - 6,711 / 5,537
   * - eco2_flow_1 (trial change, not committed)
     - ``cinclodes_fec`` release 1.2 ECO
     - final (GDS), sign-off lock, design, frozen, equiv, rtl and levels, early, gate-level and scan chain checks
     - +3.5 (flow)
     - 0
     - +7.5 (flow)
     - 0
     - 0
     - 5,538
   * - eco2_flow_1 (first 1.2 RTL and model patches)
     - ``cinclodes_fec`` release 1.2 ECO
     - final (GDS), the same checks
     - +5.0 (flow)
     - 0
     - +7.5 (flow)
     - 0
     - 0
     - 5,549
   * - eco2_flow_1 (both parts of the 1.2 RTL and model patches)
     - ``cinclodes_fec`` release 1.2 ECO
     - final (GDS), the same checks, sign-off parasitics and slack, flat timing
     - +0.2 (flow) / +3.4 (sign-off)
     - 0
     - +7.5 (flow) / +7.3 (sign-off)
     - 0
     - 0
     - 5,563
   * - eco2_flow_1 (retimed 1.2 RTL patch, ``3ef1d43``)
     - ``cinclodes_fec`` release 1.2 ECO
     - final (GDS), equivalence, sign-off lock, design, frozen, equiv, rtl, parasitics and slack
     - +8.3 (flow) / +12.6 (sign-off)
     - 0
     - +7.5 (flow) / +7.3 (sign-off)
     - 0
     - 0
     - 5,557
   * - release_1_2 (whole sign-off of ``75c1053``, not signed off)
     - ``cinclodes_fec`` release 1.2 ECO
     - sign-off, project checks, hand-off
     - +8.3 (flow) / +12.6 (sign-off)
     - 0
     - +7.5 (flow) / +7.3 (sign-off)
     - 0
     - 0
     - 5,557
   * - fresh_layout_1 (release 1.2 RTL in rtl/, ``f5a6551``)
     - ``cinclodes_fec``
     - final (GDS), sign-off of the top alone
     - +60.0 (flow) / +65.5 (sign-off)
     - 0
     - +6.8 (flow) / +6.6 (sign-off)
     - 0
     - 0
     - 5,491
   * - release_1_3 (``1551129``; partition in ``make signoff``, top and checks on a byte copy)
     - ``fec_decoder``
     - sign-off, project checks
     - +19.6 (flow) / +19.9 (sign-off)
     - 0
     - +11.2 (flow) / +10.6 (sign-off)
     - 0
     - 0
     - 6,657
   * - release_1_3
     - ``cinclodes_fec``
     - sign-off, project checks
     - +26.9 (flow) / +35.2 ps (sign-off)
     - 0
     - +7.1 (flow) / +7.0 ps (sign-off)
     - 0
     - 0
     - 5,538
   * - release_1_4 (``ae2bdd7``; partition ``make signoff-decoder`` on ``20c2471``)
     - ``fec_decoder``
     - sign-off, function checks again on the final bench
     - +19.6 (flow) / +19.9 (sign-off)
     - 0
     - +11.2 (flow) / +10.6 (sign-off)
     - 0
     - 0
     - 6,657
   * - release_1_4
     - ``cinclodes_fec``
     - sign-off, project checks
     - +34.7 (flow) / +35.8 (sign-off)
     - 0
     - +6.8 (flow) / +6.2 (sign-off)
     - 0
     - 0
     - 5,532
   * - release_1_5 (``87c76f5``; one ``make signoff`` over both levels)
     - ``fec_decoder``
     - sign-off, project checks
     - +19.6 (flow) / +19.9 (sign-off)
     - 0
     - +11.2 (flow) / +10.6 (sign-off)
     - 0
     - 0
     - 6,657
   * - release_1_5 (layout of ``211f09f``; hand-off on ``752cac3``)
     - ``cinclodes_fec``
     - sign-off, project checks, hand-off
     - +21.7 (route) / +25.3 (ECO stage) / +33.6 (sign-off)
     - 0
     - +7.5 (flow) / +7.4 (sign-off)
     - 0
     - 0
     - 5,348
   * - signoff_6 (``1bf2882``; layouts of release 1.5 from an empty build, one ``make signoff``)
     - ``fec_decoder``
     - sign-off, project checks
     - +19.9 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - 6,657
   * - signoff_6 (``1bf2882``; layouts of release 1.5 from an empty build, one ``make signoff``)
     - ``cinclodes_fec``
     - sign-off, project checks
     - +33.6 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 5,348
   * - release_1_6 trial (``04db446``; ECO hold margin 15 ps)
     - ``cinclodes_fec``
     - final, sign-off slack
     - -6.4 (route) / +4.1 (ECO stage) / +17.3 (sign-off)
     - 0
     - +15.7 (flow) / +14.5 (sign-off)
     - 96 above the adjusted capacity, all with free tracks
     - 0
     - 7,043
   * - release_1_6 (``be3c31d``; one ``make signoff`` over both levels)
     - ``fec_decoder``
     - sign-off, project checks
     - +19.6 (flow) / +19.9 (sign-off)
     - 0
     - +11.2 (flow) / +10.6 (sign-off)
     - 0
     - 0
     - 6,657
   * - release_1_6 (``be3c31d``; one ``make signoff`` over both levels)
     - ``cinclodes_fec``
     - sign-off, project checks
     - -6.4 (route) / +15.5 (ECO stage) / +26.5 (sign-off)
     - 0
     - +5.0 (flow) / +5.0 (sign-off)
     - 96 above the adjusted capacity, all with free tracks
     - 0
     - 6,955

Pictures
--------

The two pictures of the release 1.1 ECO top were made by ``make pictures-eco`` on the
ECO level of commit ``bc79aee``, and copied from ``build/cinclodes_fec_eco/``
(``eco_route.png`` and ``eco_cells.png``). Both are drawn from the ECO stage's DEF,
before filler.

.. list-table::
   :header-rows: 1

   * - picture
     - shows
   * - ``cinclodes_fec_eco_route.png``
     - the routed ECO top with every signal layer, at 0.2 um a pixel
   * - ``cinclodes_fec_eco_cells.png``
     - the cells that the ECO stage changed, over the macros' outlines at 0.06 um a
       pixel: the 282 cells of the ECO file in green (the 6 new flops among them),
       the 509 cells that the stage's repair inserted in yellow, the 366 resized
       cells of the 1.0 top in cyan and the 10 moved ones in red

All but two of the changed cells lie in the south strip, half of them between x 208
and 234 um, west of the keep-out, among the cells of the lane map and the crossbar.

The two pictures of the release 1.2 ECO top were made the same way by
``make pictures-eco2`` on the ECO level of the *release_1_2* run, from
``build/cinclodes_fec_eco2/``.

.. list-table::
   :header-rows: 1

   * - picture
     - shows
   * - ``cinclodes_fec_eco2_route.png``
     - the routed 1.2 ECO top with every signal layer, at 0.2 um a pixel
   * - ``cinclodes_fec_eco2_cells.png``
     - the cells that the 1.2 ECO stage changed: the 234 cells of the ECO file in
       green, the 257 that the repair inserted in yellow, the 215 resized cells of
       the 1.1 top in cyan and the 15 moved ones in red

All 721 changed cells lie in the south strip, 654 of them west of the keep-out (617
between x 190 and 243 um, among the cells of the lane map, the crossbar and the
deskew control) and 63 east of it.

The picture of release 1.3, ``cinclodes_fec_1_3_route.png``, is the routed top of
the *release_1_3* layouts with every signal layer, drawn by ``make pictures`` from
``build/cinclodes_fec/route.def`` and scaled to 0.2 um a pixel.

The picture of release 1.4, ``cinclodes_fec_1_4_route.png``, is the routed top of
the *release_1_4* layouts, drawn the same way from ``build/cinclodes_fec/route.def``.

The picture of release 1.5, ``cinclodes_fec_1_5_route.png``, is the routed top of
the release 1.5 layout, drawn the same way from ``build/cinclodes_fec/route.def``,
ahead of the ECO stage, which resized one cell.

The picture of release 1.6, ``cinclodes_fec_1_6_route.png``, is the routed top of
the *release_1_6* layouts, drawn the same way from ``build/cinclodes_fec/route.def``
and scaled to 0.2 um a pixel, ahead of the ECO stage.
