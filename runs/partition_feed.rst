Partition feed points at the top's M7 vias
==========================================

The partition brings VDD and VSS out as M6 straps, and its sign-off drop analysis
fed them over their whole length. The top does not. Its M7 straps cross the
partition and join each M6 strap through one via array per crossing, so current
enters a strap only there, and the drop along M6 between two vias was counted at
neither level. With the shares at 0.4% and 2.0%, the two levels already take the
whole 3% at 1.25 times full load, so nothing was left for it (design review, S7).

The points are the same for every copy only if each partition sits at the same place
in the M7 pattern. With M7 straps every 2.7 um the partition pitch of 106.272 um is
39.36 pitches, so each copy lay 0.972 um further back in the pattern than the one
before. A channel can't mend it within 12 um. The placer puts the partitions on the
0.048 um M5 track grid, which their pins need, so with 2.7 um straps the pitch would
have to be a multiple of 10.8 um (channels of 1.728 or 12.528 um).

Fix
---

M7 straps every 2.592 um in place of 2.7 um. That goes 41 times into the partition
pitch, so the floorplan and the channels stay as they were. The floorplan stops if
two partitions are not a whole number of M7 pitches apart. scripts/partition_sources.py
reads the routed top's M6 to M7 vias over each copy, fails unless all four have the
same points, each on an M6 strap of its own net in the partition's DEF, and every
strap fed, and writes them in partition coordinates into
signoff/fec_decoder.sources.toml, which signoff/fec_decoder.toml includes.
``make signoff-decoder`` writes it afresh before the partition's run.
``make partition-sources-bad`` (in CI) shows it failing on small bad tops.

On the top routed before the change the script fails as it should::

    partition_sources: FAIL VDD of u_decoder1 has 0 of u_decoder0's 805 points and 828 others (first difference at 1.718, 1.977)

and on the new one it writes 851 points per rail::

    partition_sources: 4 copies, 851 VDD and 851 VSS points each

Offsets of the M7 strap centres from the partition's west edge, modulo the M7 pitch
(each M7 strap carries one via array on each of the rail's 23 M6 straps):

.. list-table::
   :header-rows: 1

   * - copy
     - VDD before
     - VSS before
     - vias before, VDD / VSS
     - VDD after
     - VSS after
     - vias after, VDD / VSS
   * - ``u_decoder0``
     - 1.718 um
     - 0.368 um
     - 805 / 828
     - 1.448 um
     - 0.152 um
     - 851 / 851
   * - ``u_decoder1``
     - 0.746 um
     - 2.096 um
     - 828 / 805
     - 1.448 um
     - 0.152 um
     - 851 / 851
   * - ``u_decoder2``
     - 2.474 um
     - 1.124 um
     - 828 / 828
     - 1.448 um
     - 0.152 um
     - 851 / 851
   * - ``u_decoder3``
     - 1.502 um
     - 0.152 um
     - 805 / 828
     - 1.448 um
     - 0.152 um
     - 851 / 851

A strap whose centre lies within 0.272 um of the west edge (VDD of ``u_decoder2``
before, VSS of every copy after) overhangs it, and its via covers only the overlap.

Results
-------

Runs, all on the routed layouts of this change unless named otherwise:

- ``dec.ir``: ``signoff run signoff/fec_decoder.toml --only power,ir -j 4``;
- ``signoff-decoder``: ``make signoff-decoder``, a whole partition run, SIGNOFF PASS
  (29 passed), same drop as ``dec.ir``;
- ``top.ir``: ``signoff run signoff/cinclodes_fec.toml --only power,ir -j 4``, with
  each partition counted at 33.38 mW from ``signoff-decoder``;
- ``top.check``: the same with ``--only grid,routing,slack,electrical,levels``, 5 of 5
  passed;
- ``dec.ir.before_uK``: ``dec.ir`` with the sources of copy K alone at the old top's
  vias, written for this record and not committed.

::

    dec.ir  drop/VDD  0.28629 % (at most 0.4), 2 mV at u_symbol_buffer.u_ram_low.u_memory (90.212, 53.952)
    dec.ir  drop/VSS  0.30971 % (at most 0.4), 2.17 mV at u_symbol_buffer.u_ram_low.u_memory (90.212, 53.568)
            note: static, with ideal supplies: VDD at the 851 points of power.sources; VSS at the 851 points of power.sources
    top.ir  drop/VDD  1.7219 % (at most 2), 12.1 mV at g_lane[1].u_deskew.u_ram_low.u_memory (169.744, 15.024)
    top.ir  drop/VSS  1.6361 % (at most 2), 11.5 mV at g_lane[2].u_deskew.u_ram_low.u_memory (313.114, 15.024)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - partition drop VDD, VSS, fed over the whole straps
     - 0.263%, 0.269% (signoff_4)
     - not used
   * - partition drop VDD, VSS, fed at the vias
     - 0.310%, 0.307% at the worst copy (below)
     - 0.286%, 0.310% (``dec.ir``), every copy
   * - top drop VDD, VSS
     - 1.718%, 1.642% (signoff_4)
     - 1.722%, 1.636% (``top.ir``)
   * - both levels at full load, VDD, VSS
     - 1.981%, 1.911% (whole straps); 2.028%, 1.949% (worst copy's vias)
     - 2.008%, 1.946%
   * - both levels at 1.25 times full load (limit 3%)
     - 2.476%, 2.389% (whole straps); 2.535%, 2.436% (worst copy's vias)
     - 2.510%, 2.432%
   * - top routed setup, hold (flow)
     - +32.4 ps, +7.7 ps
     - +19.5 ps, +7.5 ps
   * - top sign-off setup, hold
     - +41.1 ps, +7.3 ps (signoff_4)
     - +32.1 ps, +7.3 ps (``top.check``)
   * - top router DRC, cells
     - 0, 36,788
     - 0, 38,549

Fed at the old vias, the four copies differed by up to 0.024 points:

.. list-table::
   :header-rows: 1

   * - run
     - copy
     - VDD
     - VSS
   * - ``dec.ir.before_u0``
     - ``u_decoder0``
     - 0.298% (2.08 mV)
     - 0.295% (2.06 mV)
   * - ``dec.ir.before_u1``
     - ``u_decoder1``
     - 0.286% (2.00 mV)
     - 0.296% (2.07 mV)
   * - ``dec.ir.before_u2``
     - ``u_decoder2``
     - 0.310% (2.17 mV)
     - 0.307% (2.15 mV)
   * - ``dec.ir.before_u3``
     - ``u_decoder3``
     - 0.290% (2.03 mV)
     - 0.293% (2.05 mV)

Every worst point, before and after, lies on the lower buffer macro
(``u_symbol_buffer.u_ram_low.u_memory`` at x 90.2 um), whose own rails take most of the
drop. The new straps do not lower the partition's worst figure (VSS rises from
0.307% at the worst old copy to 0.310%, VDD falls from 0.310% to 0.286%). What they
give is one set of points that holds for all four copies. The before runs of
``u_decoder1`` to ``u_decoder3`` took their points from the old top's special nets,
kept from its DEF before the top was laid out again.

The sums add each level's worst point, which lie far apart (the partition's at its
buffer macro, the top's at a deskew macro in the south strip), so they are an upper
bound. Every drop figure rests on the typical-only SRAM models and is an estimate.

Only the top was laid out again, and the partition's layout is unchanged. The top's
placement, tree and repair ran on four threads (detailed routing on eight, as the
flow sets it, held to four cores), where the layout before ran on eight throughout,
so its 1,761 more cells and 13 ps less routed slack cannot be put on the new straps
alone. Global routing used
2.27% of M7 and left one overflowing edge on it, which detailed routing cleared.
The top's floorplan and Vt checks (``make check-layout-top``) pass, with channels of
10.80 um.

A first ``top.ir`` counted the partitions at 0 mW (98.25 mW in all, 1.609% and
1.557%), because no whole partition run with SIGNOFF PASS was yet under
build/signoff. Sign-off counts a hardened block only from such a run.

Not run on this layout: the top's drc, lvs, equivalence, gate-level simulation and
the rest of a whole sign-off, flat timing and the power ratios.
