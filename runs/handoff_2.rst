Release 1.1 hand-off views
==========================

``make handoff`` now hands over the release 1.1 top, the ECO level in
``build/cinclodes_fec_eco``, under the top's own name beside the 1.0 partition. We
ran it once on the ECO level of commit ``bc79aee``, together with the cheap project
checks of that top whose figures the integration notes compare with release 1.0. No
sign-off ran here.

The build folder was a copy of a build of ``bc79aee``. The checkout's files were
dated back before the run, because the layout stages depend on the dates of their
scripts, and a fresh checkout is newer than any copied layout. The first power run
without that started to lay out the partition again and was stopped.

Command lines
-------------

Four threads for each session, one session at a time::

    make power-ratios-eco POWER_JOBS=4              15 min 15 s
    make scan-chains-eco                            16 s
    make vt-share-eco                               22 s
    make pictures-eco                               9 s
    rm -rf build/handoff
    make handoff HANDOFF_THREADS=4 POWER_JOBS=4     38 min 57 s
    make handoff-bad                                20 s
    make handoff-1.0 HANDOFF_THREADS=4 POWER_JOBS=4 33 min 42 s

The hand-off built the 30 timer sessions of both levels in about 23 minutes, almost
all of it in the 18 timing report sessions (56 to 79 s each, in OpenROAD), and then
measured the power again, as it does on every call, in 1,051 s.

Hand-off check
--------------

::

    HANDOFF note: fec_decoder: total net capacitance slow 45.1572 pF, typical 45.1572 pF, fast 45.1572 pF
    HANDOFF note: cinclodes_fec: total net capacitance slow 60.0012 pF, typical 60.0012 pF, fast 60.0012 pF
    HANDOFF PASS: 102 files in build/handoff/MANIFEST

``sha256sum -c MANIFEST`` in the folder passed. The top's GDS and netlist are the
ECO level's final files byte for byte, its GDS top cell is ``cinclodes_fec``, and
its abstract has 721 signal pins and the two supply pins on the 430.704 x 179.820 um
outline. ``make handoff-bad`` failed on each of its five damaged copies, naming the fault,
for example::

    HANDOFF FAIL: build/handoff_bad/lef_pin/lef/cinclodes_fec.lef: 1 ports without a pin: flit_last
    hand-off check: failed on lef_pin, as it must

Each level alone on its own extraction, slack in ps, no failing endpoint:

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
   * - ``cinclodes_fec`` 1.1
     - ``func``, ``mbist``
     - +3.5
     - +150.5
     - +187.8
     - +25.8
     - +14.7
     - +7.5
   * - ``cinclodes_fec`` 1.1
     - ``shift``
     - +241.5
     - +402.6
     - +486.5
     - +25.8
     - +14.7
     - +7.5
   * - ``fec_decoder``
     - ``func``, ``mbist``
     - +11.4
     - +109.2
     - +160.4
     - +27.4
     - +17.1
     - +9.4
   * - ``fec_decoder``
     - ``shift``
     - +7,202.4
     - +7,300.2
     - +7,351.4
     - +27.4
     - +17.1
     - +9.4

The 1.0 top read +25.2 ps setup at slow and +7.5 ps hold at fast in the release's
hand-off. The 1.1 top's worst setup path runs from
``g_lane[3].u_deskew.allocated[2]`` to ``u_crossbar.pop[1]``, whose logic the ECO
changed, and equals the flow's +3.5 ps on the final layout (+3.9 ps after the ECO
stage, where the repair aimed at 8 ps). The partition's figures equal the release's
(+11.4 ps and +9.4 ps). Mean clock arrival at the top's registers, slow / typical / fast:
``core_clk`` 477.0 / 338.0 / 257.7 ps (1.0: 476.2 / 337.3 / 257.2) and ``ring_clk``
157.3 / 112.1 / 86.2 ps; at the partition clock pins 165.7 to 167.5 ps at slow.

Changes of the ECO stage
------------------------

From ``reports/eco/changes.txt`` of the ECO level::

    setup_before_ps 19.5
    setup_after_ps 3.9
    hold_after_ps 7.5
    cells_changed 2521
    nets_routed 1878

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - inserted
     - 791: the ECO file's 282 (6 flops), the repair's 478 buffers and 31 inverters
   * - removed
     - 156
   * - resized
     - 366 cells of the 1.0 top, 198 of them from RVT or LVT to SLVT
   * - moved
     - 10
   * - reconnected
     - 1,198

Scan chains
-----------

``make scan-chains-eco`` shifted both tops at gate level and passed::

    chain       1.0      ECO   change result
    16         1708     1710       +2 pass
    17         1709     1709       +0 pass
    18         1708     1711       +3 pass
    19         1709     1710       +1 pass
    20          194      194       +0 pass
    6 flops added, 0 removed; 19592 flops on the chains of the 1.0 top, 19598 on those of the ECO top
    SCAN CHAINS PASS

Chains 0 to 15 kept 785 or 786 flops. The shift log gives chain 18 as inverting
and chain 19 as not inverting on the ECO top, the other way round from the 1.0 top.

Power and SLVT share
--------------------

``make power-ratios-eco``, standard cells at the typical corner, estimates:

.. list-table::
   :header-rows: 1

   * - run
     - 1.0 total (top) mW, release_1_0
     - 1.1 total (top) mW
     - 1.1 share of full load
   * - full load
     - 159.866 (31.564)
     - 159.920 (31.618)
     -
   * - idle
     - 6.258 (5.716)
     - 6.283 (5.741)
     - 3.9%
   * - two-lane
     - 91.800 (22.050)
     - 91.841 (22.091)
     - 57.4%

The four partitions draw the same 128.302, 0.542 and 69.750 mW as in 1.0. ``make
vt-share-eco`` passed::

    pass SLVT share, cinclodes_fec own cells: 9.5% (3729 SLVT of 39184 cells)
    pass SLVT share, whole block: 7.1% (16873 SLVT of 237156 cells)

against 8.4% and 6.9% (16,380 of 236,521) in release 1.0.

Not run
-------

No sign-off of the ECO top ran here, so its sign-off slack, flat timing, drop and
clock skew are not measured. The views were not read back by a chip-level tool.

Release 1.0 again
-----------------

``make handoff-1.0`` wrote the 1.0 views into ``build/handoff_1.0/`` from the same
build and passed (``HANDOFF PASS: 102 files in build/handoff_1.0/MANIFEST``, and
``sha256sum -c`` in the folder). It gave the release's figures: the top +25.2 ps
setup at slow in ``func`` and +241.2 ps in ``shift``, +7.5 ps hold at fast,
``core_clk`` arriving at 476.2 / 337.3 / 257.2 ps, and 159.866, 6.258 and 91.800 mW
(ratios 0.039 and 0.574). ``make handoff-bad`` was not run on that folder.
