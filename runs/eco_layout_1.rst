Release 1.1 ECO on the routed 1.0 top, first layouts
====================================================

The patched RTL (eco/rtl.patch, runs/dark_lane_1.rst) was synthesized in full with
the 1.0 settings, and ``scripts/eco_netlist.py`` compared it with the routed 1.0
netlist (``build/cinclodes_fec/route.v``). It found 37 changed sinks and wrote the
ECO file that is now committed: 238 cells added, 6 of them the new flops (four
``lane_align.discarding`` and ``lane_map.taken_recently[1:0]``), 87 removed and 31
pins of 1.0 cells reconnected, in 62 s. The generator's own check on 16,384 fresh
patterns passed, with 8,924 sinks equal by exact comparison and 41 past its node
budget.

Timing of the ECO stage
-----------------------

With the layout tool's default repair, the routed ECO read -84.4 ps of setup at the
slow corner in the flow's timer (1.0 read +19.5 ps there and +32.1 ps in the
sign-off). The copied cones keep the depth of the new synthesis, and the new cells
sit at the centres of their nets, so two weak cells drove long wires into
``g_lane[2].u_deskew.data_enable`` (-85.1 ps) and a chain of 16 new cells fed
``u_crossbar.pop`` (-60.1 ps). The repair stopped at -62.9 ps because further steps
cost more area than its default price. At high effort, with cones rebuilt from nearby
nets and area priced ten times higher (tools/eco_repair_settings.tcl), the routed ECO
read +7.8 ps setup and +7.5 ps hold in the flow, with router DRC clean.

.. list-table::
   :header-rows: 1

   * - ECO stage repair
     - setup ps (flow, slow)
     - hold ps (flow, fast)
     - cells inserted
     - 1.0 cells resized
     - cells moved (stage report)
   * - default
     - -84.4
     - +7.5
     - 244
     - 15
     - 1
   * - high effort, area 10 (committed)
     - +7.8
     - +7.5
     - 665
     - 303
     - 14
   * - the same with every 1.0 cell held at its size
     - -20.3
     - +7.5
     - 537
     - 0
     - 4

Sign-off of the logic
---------------------

``signoff run signoff/cinclodes_fec_eco.toml --only lock,frozen,equiv,rtl`` on the
committed settings::

    PASS  lock         1 of 1 items passed
    FAIL  frozen       10 of 11 items passed
            fail placement: 67 changes: _30172_ (was 194.454 22.68 R0, is 194.4 22.41 MX), ...
    FAIL  equiv        5 of 6 items passed
            fail registers: 17 of 7052 registers' next states differ from the synthesised netlist:
            u_crossbar.blame[3], u_map.late_count[0], u_map.late_count[1], ...
    FAIL  rtl          5 of 6 items passed

The frozen check counted 665 cells added, 87 removed, 303 resized, 67 moved and 1,687
nets rerouted; ports, pins, pin order, outline, clock tree and the M8 and M9 mesh
held. The 17 registers are ``u_map.late_count``, ``members``, ``open`` and ``voted``
and ``u_crossbar.blame[3]``. Their logic changes with the map decision after a loss
and with the gated ``write_next``, but their sinks lie in the 41 that the generator
could compare only by random patterns, and those patterns never showed the change, so
the ECO file leaves them with the 1.0 logic. A run with a budget 20 times larger took
16 minutes and then failed its own check on ``u_map.late_count[1]``, which confirms
the cause but does not yet give a correct file.

Second ECO file
---------------

The generator now takes ``--target`` patterns, sinks whose cones it copies by name
whatever the comparison says, and fails on a pattern that matches nothing (test case
``bad_target``). With the D pins of ``u_map.late_count``, ``members``, ``open`` and
``voted`` and of ``u_crossbar.blame`` as targets (eco/netlist.mk), it found 54 targets
and wrote 282 added cells (the same 6 flops), 156 removed and 48 pins reconnected, in
77 s. That file is the committed one.

``make equiv-eco`` proved the routed ECO netlist equal to the patched RTL (EQUIVALENT,
exit 0, 8 s), and the same proof of the first file's netlist before layout ended
INCONCLUSIVE (exit 2). ``signoff run ... --only frozen,equiv,rtl`` on it::

    FAIL  equiv        6 of 7 items passed
            fail pending/*: nothing fails under the pending row cinclodes_fec_eco:equiv: remove the row
    FAIL  rtl          6 of 7 items passed
            fail pending/*: nothing fails under the pending row cinclodes_fec_eco:rtl: remove the row
            fail placement: 53 changes: _30293_ (was 218.862 16.74 R0, is 218.916 16.74 R0), ...

so both logic checks pass, and their pending rows are gone. The ECO stage reported 749
cells inserted, 156 removed, 268 resized and 13 moved, and the flow's timer read
-0.6 ps setup at the slow corner and +7.5 ps hold at the fast one after routing
(``make slack-check-eco``: -1.0 ps, pending).

What is open
------------

- 53 cells of the 1.0 top change place or orientation after the repair resizes them;
  holding them at their size cost 28 ps in the first trial. They are not yet listed
  as exceptions, and the goal of no moved cell stays open.
- Setup misses by 1.0 ps in the flow's timer. The sign-off's own timing of the ECO
  top (``signoff run signoff/cinclodes_fec_eco.toml --only slack,electrical,clocks``)
  passed: setup +5.6 ps at the slow corner, hold +7.3 ps at the fast one, clock skew
  34.8 ps, port-register skew 17.5 ps, against +32.1 and +7.3 ps on the 1.0 top. The
  flow's pending row stays until the flow itself reads no miss.
- No whole sign-off, mutant draw, record or release run has been made of the ECO top.
