Top static IR drop at the bumps
===============================

The top's drop is judged with the partitions at their own workload power and the
supply fed at the bumps. Before this run the sign-off check fed each rail over all of
its M9 straps and counted the four partitions at 0 mW, because their Liberty view
states no power and no run of the partition on its present GDS was there to take a
figure from. It still failed (run ``top_ir0`` on the previous layout)::

    FAIL  drop/VDD  3.212 % (at most 2), 22.5 mV at g_lane[0].u_deskew.u_ram_high.u_memory (45.598, 15.024)
    FAIL  drop/VSS  3.2273 % (at most 2), 22.6 mV at g_lane[0].u_deskew.u_ram_low.u_memory (62.068, 15.024)

Sign-off now counts each partition with the power of its own run (33.55 mW, run
``fec_decoder_power`` on the same GDS), which the partition's Liberty does not
duplicate, and feeds each rail at the points of signoff/cinclodes_fec.bumps.toml.
The total rises from 97.1 to 231.7 mW.

Cause
-----

We reran the check's solver on copies of the routed top with the grid regenerated,
the same instance powers and the same resistances, one layer or via level at a time
made ideal. Each deskew macro draws 9.5 mW (Liberty's 7.7 mW plus the 1.8 mW of the
limits) through M4 rails 0.096 um wide. Only one M5 strap per net crossed each
macro, so its 13.6 mA went through 18 V4 vias, six M5 to M6 vias and M6 straps that
ran 4 um sideways to the nearest M7 strap. That local path cost about 22 mV with
ideal M9. With the bumps, the M8 and M9 mesh added about 12 mV more: each rail has
one bump per 5,000 um2 or so, and the deskew pairs and the strip around them sit
25 to 60 um from their nearest bumps of either rail. With M8 and M9 made ideal
the drop fell to about 4 mV, while wider straps at the old metal share (2 um at a
6 um pitch) gained only 1.5 mV. The solver also draws a macro's current at the middle
of each M4 rail, so the rail between that point and the nearest via counts too.

Fix
---

The grid in flow/cinclodes_fec/pdn.tcl and setup.tcl:

- each deskew macro has a grid of its own with M5 every 1.08 um (one VDD and VSS
  pair straddles the middle of the macro), and M6 and M7 every 2.7 um, joined from
  M4 up to M8;
- M8 and M9 carry 0.48 um straps 0.06 um apart (a pair every 1.08 um, 44% of each
  layer per net) in place of 1.5 um straps at 5 um (30%), since straps under
  0.5 um need only 0.04 um of spacing where 1 um straps need 1 um;
- M7 straps every 2.7 um in place of 10.8 um, which also joins the partitions'
  M6 pins four times as often;
- core M5 straps every 2.7 um in place of 5.4 um, which took the strip cells' own
  part of the drop from 5.2 to 2.4 mV.

The M7 and M5 changes cost little routing: the global route uses 2.4% of M7 and
11.3% of M5 after the change.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - drop VDD
     - 3.212%, run ``top_ir0`` (M9 straps, partitions 0 mW); 4.47% estimate (bumps, partitions 34.2 mW)
     - 1.724% (12.1 mV), run ``ir_1``
   * - drop VSS
     - 3.227%, run ``top_ir0``; 4.27% estimate
     - 1.630% (11.4 mV), run ``ir_1``
   * - worst partition pins, VDD
     - 0.96% estimate
     - 0.55% estimate
   * - power counted
     - 97.1 mW
     - 231.7 mW
   * - routed setup, hold
     - +30.2 ps, +6.9 ps
     - +30.2 ps, +7.3 ps
   * - overflow, router DRC
     - 0, 0
     - 0, 0

Run ``ir_1`` is ``signoff run signoff/cinclodes_fec.toml --only power,ir,routing``
on the routed top of this change, and routing passed 6 of 6 items there. The figures
marked as estimates come from our copy of the solver on the regenerated grid, which
gave 3.212% and 3.227% on the old layout, as sign-off did, and 1.716% and 1.613% on
the new one. Every figure rests on the typical-only fakeregfile models and on the
partition's power from its own run, so all of them are estimates.

Not checked here: drc, lvs and the rest of a whole sign-off of the top. The
router reports 22 markers among cells, supplies and blockages that it does not
count (6 before), and sign-off's drc has not yet seen the new M8 and M9 straps.
Adding the partition's own drop (0.29%) to the top's worst partition pins gives
about 0.84%, within the 2.4% at full load.
