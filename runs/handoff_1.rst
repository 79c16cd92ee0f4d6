First hand-off views of both levels
===================================

``make -k handoff`` ran with the scripts of the commit that adds it, on a fresh
checkout of ``de77b66`` that ``make gds PNR_THREADS=4 SYNTH_THREADS=4`` had rebuilt to
GDS in 4 min 39 s. From an empty ``build/handoff/`` it took 2 min 24 s on four cores,
with ``HANDOFF_THREADS`` at 4: 30 timer sessions (parasitics and views, timing of
every mode and corner, the SDC of every mode) and the power measurement, whose
simulator was already built (building it took 21 min the first time). A change to
the view script then redid all 30 sessions in 2 min 30 s, and the figures below come
from that run.

Every view but the power reports was written. ``make power-ratios`` failed as in the
whole sign-off run, so no manifest was written in this first run::

    POWER FAIL: not measured: power_cinclodes_fec.log failed (exit 1)
    Error: power_report.tcl, 64 stoll

The check of the views found every port of each netlist in its abstract and in the
timing views of all three corners, and each SPEF named its own level. Its only faults
were the five missing power reports. ``make handoff-bad`` failed on each of its five
damaged copies, naming the fault.

Timing
------

Each level alone, on its own SPEF, the top on the partitions' views:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``cinclodes_fec``
     - ``func``, ``mbist``
     - +32.4
     - +132.4
     - +170.8
     - +25.5
     - +14.7
     - +7.7
   * - ``cinclodes_fec``
     - ``shift``
     - +228.9
     - +394.3
     - +480.8
     - +25.5
     - +14.7
     - +7.7
   * - ``fec_decoder``
     - ``func``, ``mbist``
     - +12.0
     - +109.0
     - +160.6
     - +27.9
     - +17.1
     - +9.4
   * - ``fec_decoder``
     - ``shift``
     - +7,203.0
     - +7,300.0
     - +7,351.6
     - +27.9
     - +17.1
     - +9.4

Slack is in ps, and no endpoint fails. The partition's worst setup path runs from
``scan_in[1]`` to a solver register, as in the sign-off run (+13.9 ps there). Mean
clock latency at the registers, slow / typical / fast: ``core_clk`` 473.1 / 328.3 /
247.2 ps and ``ring_clk`` 154.9 / 110.8 / 85.7 ps at the top, ``core_clk`` 310.5 /
219.6 / 167.4 ps in the partition. Every ``check_setup`` report was empty.

Views
-----

The top's abstract has 721 signal pins and ``VDD`` and ``VSS`` on the M9 straps. Its
obstructions cover the outline on M1 to M9 and the implant layers, with the monitor
keep-out (x 243.422 to 273.422, y 8 to 38 um) cut out on M1 to M7. Each timing view
has its own corner: ``flit_valid`` leaves 588 ps after ``core_clk`` at slow, 418 ps at
typical and 322 ps at fast (smallest input slew and load).

The three SPEF files of a level hold the same parasitics (45.1572 pF of net
capacitance in the partition, 57.6558 pF in the top), because ASAP7 has one set of
extraction rules. The top's files differ in the sixth digit of 167 values from one
extraction to the next.

With the power measurement
--------------------------

Once the power ratios were measured again on main, with the netlist simulation
built by the simulator named in tools/, we merged main into this branch and ran
``make handoff``. The changed tools include redid both syntheses and layouts, which
gave the same final DEF, so no view was redone. The whole run took 20 min 3 s,
and the check passed::

    idle_ratio 0.039 limit 0.15 pass
    degraded_ratio 0.574 limit 0.60 pass
    POWER PASS
    HANDOFF PASS: 102 files in build/handoff/MANIFEST

The figures equal those of power_ratios_3 (159.551 mW at full load, 6.220 mW idle,
91.518 mW in two-lane traffic, standard cells at the typical corner, estimates), and
``sha256sum -c MANIFEST`` passed in the folder.

A last ``make handoff`` from an empty ``build/handoff/`` then took 14 min 32 s on
four cores: the 30 sessions of the views in about 2 min and the power measurement in
765 s. It gave the same figures, the same check result and a manifest that
``sha256sum -c`` passed, and ``make handoff-bad`` failed on each of its five copies.

Not checked
-----------

The views were not read back by a chip-level tool, and the SDC files were not
compared with the sign-off command's own reading of the constraints.
