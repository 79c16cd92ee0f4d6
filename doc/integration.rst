Cinclodes-FEC integration notes
===============================

``cinclodes_fec`` is handed to chip integration as one hard block, placed once for
each switch port. It is built in ASAP7, runs ``core_clk`` at 709 ps (1.41 GHz at SS,
0.63 V, 100 C) and ``ring_clk`` at 5 ns, and holds the four hardened decoder
partitions (``fec_decoder``, instances ``u_decoder0`` to ``u_decoder3``). The chip
sees only the top's pins and its supply mesh. The partition's own views are handed
over as well, for a flat timing run that reads both netlists. What the ports do is
specified in the Cinclodes-FEC interface, and the design behind them in the
Cinclodes-FEC specification.

Figures marked *handoff_1* come from the first hand-off run, and those marked
*signoff_2* from the second whole sign-off, both recorded under those names in runs/. Every figure
that involves the register-file macros rests on their typical-only models and is an
estimate.

Views
-----

``make handoff`` fills ``build/handoff/`` from the final layouts of both levels. It
rebuilds a view only when the content of its inputs changes, and it runs the power
measurement (``make power-ratios``) each time. At the end it checks that every view
is there, that the abstract and every timing view of each level carry every port of
its netlist, and that each SPEF names its own level. It then writes
``build/handoff/MANIFEST``, which ``sha256sum -c MANIFEST`` reads in that folder.
``make handoff-bad`` shows the check failing on damaged copies of the views.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/handoff/``
     - made by
   * - layout
     - ``gds/LEVEL.gds``
     - the layout flow's GDS merge, copied
   * - netlist (Verilog)
     - ``netlist/LEVEL.v``
     - the final layout stage, copied
   * - abstract (LEF)
     - ``lef/LEVEL.lef``
     - the partition's from the layout flow, the top's from its final layout
   * - timing view (Liberty)
     - ``lib/LEVEL_CORNER.lib``
     - one corner a session, from the view SDC without driving cells
   * - parasitics (SPEF)
     - ``spef/LEVEL_CORNER.spef``
     - extraction of the final layout with the platform's RC rules
   * - constraints (SDC)
     - ``sdc/LEVEL_MODE.sdc``
     - the level's SDC in that mode, read on the final layout and written out
   * - timing reports
     - ``timing/LEVEL/MODE_CORNER/``, ``timing/summary.txt``
     - the level's SDC and SPEF of that mode and corner
   * - power reports
     - ``power/``: ``workload.rpt``, ``idle.rpt``, ``degraded.rpt``, ``summary.txt``
       (the ratios), ``breakdown.txt``
     - ``make power-ratios``, copied

``LEVEL`` is ``cinclodes_fec`` or ``fec_decoder``, ``CORNER`` is ``slow`` (SS,
0.63 V, 100 C), ``typical`` (TT, 0.7 V, 25 C) or ``fast`` (FF, 0.77 V, 0 C), and
``MODE`` is ``func``, ``shift`` or ``mbist``.

Each timing report folder holds ``setup.rpt`` and ``hold.rpt`` (the ten worst paths
of each path group), ``check_setup.rpt`` and ``figures.txt`` (worst and total slack,
failing endpoints and the clock latency at the registers). The handed-over SDC is the
constraint set as the timer holds it, with every port budget resolved. The reasons
for its exceptions are given as comments in constraints/, which the SDC here does
not carry.

The power reports give standard-cell power at the typical corner from the
testbench's full-load, idle and two-lane runs. In *handoff_1* they read 159.551 mW at
full load, 6.220 mW idle (3.9%) and 91.518 mW in two-lane traffic (57.4%), against
limits of 15% and 60%.

Note that ``make handoff`` fails when ``make power-ratios`` fails. ``make -k handoff``
then still builds every other view, but writes no manifest.

Outline and pins
----------------

The block is a rectangle of 430.704 x 179.820 um (77,449 um2) with its origin at the
south-west corner. The four partitions lie in a row along the north, and the top's
logic and the eight deskew macros along the south. Signal pins sit on M5 on the
north and south edges and on M4 on the east and west edges. The positions below are
those of the handoff_1 abstract.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um)
   * - ``core_clk``
     - south
     - M5
     - x 215.3, the centre
   * - ``lane_data[319:0]``, ``lane_valid[3:0]``
     - south
     - M5
     - each lane in its own quarter of the width, x 70.7 to 358.3 in all
   * - ``flit_data[319:0]``, ``flit_valid``, ``flit_last``, ``flit_corrected``,
       ``flit_uncorrectable``, ``degrade_req[3:0]``
     - north
     - M5
     - above the middle two partitions, x 114.4 to 316.0
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``, ``ring_in_valid``,
       ``ring_out_data[7:0]``, ``ring_out_valid``
     - west
     - M4
     - y 22.1 to 26.3
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``mbist_en``, ``mbist_done``,
       ``mbist_fail``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - east
     - M4
     - y 2.2 to 47.4

The abstract has a pin for every port and for each supply. Its obstructions cover the
whole outline on every layer that the block uses, M1 to M9 and the threshold-voltage
implant layers, except the monitor keep-out below, so the chip routes around the
block and reaches it only at its pins.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. The top's mesh on M8 and M9 has 0.48 um
straps at a 1.08 um pitch over the whole outline, and its M9 straps are the
abstract's supply pins. The chip feeds them from a 50 um bump array laid over the
block as a checkerboard, with bump centres at ``25 + 50i`` and ``25 + 50j`` um from the
block's origin and ``VDD`` where ``i + j`` is even. Every M9
strap of a bump's rail under its pad is a feed point. The sign-off drop analysis was
fed this way, from signoff/cinclodes_fec.bumps.toml, which ``make signoff`` writes
from the routed top.

Below the mesh, M7 straps every 2.592 um reach the top's M5 and M6 straps in the south
strip and each partition's M6 straps, through which the partitions draw their
supply. Each partition meets them at the same 851 vias per rail. The partitions
themselves route on M1 to M6 and the top's signals on M1 to M7, so M8 and M9 carry
power alone.

The limit is 3% static drop per rail at 1.25 times full-load power, that is 2.4% at
full load, split as 0.4% inside a partition and 2.0% at the top. Measured at full
load (*partition_feed*), the top's share was 1.722% on ``VDD`` and 1.636% on ``VSS``,
and a partition's, fed at those vias, 0.286% and 0.310%. These figures assume the
bump pattern above; another pattern needs a new analysis.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``, ``mbist``
     - ``shift``
     - latency to the registers, slow / typical / fast (*handoff_1*)
   * - ``core_clk``
     - 709 ps
     - 10 ns
     - 473.1 / 328.3 / 247.2 ps
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - 154.9 / 110.8 / 85.7 ps

The two clocks are asynchronous to each other, and every crossing between them is
synchronized inside the block. The uncertainty is 21 ps for setup and 8 ps for hold.

The latency is the mean, over the top's own registers, of the arrival midway between
early and late, counted from the clock pin. The top's tree drives each partition's
clock pin early by the partition's own insertion (310.5 ps at slow in *handoff_1*),
so that the partitions' registers are balanced with the top's (Cinclodes-FEC
specification, "Clocks"). The port budgets below
count from that mean arrival, so the chip's registers on the other side of a port see
the budget if their clock arrives when the block's registers get theirs. The
chip's tree therefore reaches ``core_clk`` about one latency ahead of those registers.
The timing views hold the latency inside their arcs (clock to output from the
``core_clk`` pin, and a hold requirement at the inputs of about the latency less the
input's own path), so a chip-level run on them needs no latency of its own at the pin.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - inputs held by the chip
   * - ``func``
     - ``core_clk`` 709 ps, ``ring_clk`` 5 ns
     - ``scan_en`` 0, ``test_mode`` 0, ``mbist_en`` 0
   * - ``shift``
     - both 10 ns
     - ``scan_en`` 1, ``test_mode`` 1
   * - ``mbist``
     - as in ``func``
     - ``mbist_en`` 1, ``scan_en`` 0, ``test_mode`` 0

``func`` covers full and degraded width alike. The committed SDC of each level
(constraints/) takes its mode from the Tcl variable ``SIGNOFF_MODE``, or else from the
environment variable of that name, for example ``SIGNOFF_MODE=shift`` around a timer
run. Without it the SDC gives the layout flow's constraints, which leave the test
inputs free, and which are not for sign-off. The handed-over SDC files have the mode
built in.

The timing views are written in the layout flow's constraints, so they hold the arcs
of every input, the test controls included. There ``scan_en``, ``test_mode`` and
``mbist_en`` get four core cycles for setup, because the sign-off modes hold them
constant. The timer leaves out exceptions given with
``-through`` or ``-to`` when it writes a view (it warns of this), so the views can be
tighter than the SDC. The ``scan_out`` outputs, whose setup is timed only in shift,
are such a case.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - clears
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles, and at least 4 ``ring_clk`` cycles
     - the core domain, partitions included. The core reloads its configuration
       from the ring domain within 200 ns of the release.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring domain. The core receives the reset configuration within 200 ns.

Both resets are active low and may be asserted asynchronously, together or alone, in
any order. Each is released inside the block through its own reset synchronizer, so
the chip needs no synchronous release. Lane beats and ring frames are ignored while
their domain is in reset, and the first cycle after the release may already carry one.
The lengths cover the longest chain of synchronizer and pipeline stages that each
reset must clear (Cinclodes-FEC specification, "Resets").

Monitor keep-out
----------------

The port's thermal and voltage monitor goes into a keep-out of 30 x 30 um whose lower
edge lies 8 um above the block's south edge and whose centre lies at 60% of the width,
at x 243.4 to 273.4 um and y 8 to 38 um. The block has no rows, no cells and no metal
on M1 to M7 there, and only the M8 and M9 supply mesh crosses it. The abstract leaves
the box out of its M1 to M7 obstructions, which ``make handoff`` cuts around the
block's own keep-out obstructions, and keeps M8 and M9 obstructed over it. No signal
of the block crosses the box below M8.

Port timing budgets
-------------------

Each budget is the delay outside the block, counted from the mean clock arrival at
the block's registers, and each port also has a minimum delay of 0. In ``shift`` every
``core_clk`` and ``ring_clk`` port has 2.5 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in ``func`` and ``mbist``
   * - ``lane_data``, ``lane_valid``
     - ``core_clk``
     - input 250 ps
   * - ``flit_data``, ``flit_valid``, ``flit_last``, ``flit_corrected``,
       ``flit_uncorrectable``
     - ``core_clk``
     - output 355 ps
   * - ``degrade_req``
     - ``core_clk``
     - output 320 ps
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``mbist_en``, ``scan_in[19:0]``
     - ``core_clk``
     - input 250 ps
   * - ``mbist_done``, ``mbist_fail``, ``scan_out[19:0]``
     - ``core_clk``
     - output 355 ps
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_rst_n``, ``scan_in[20]``
     - ``ring_clk``
     - input 2.25 ns
   * - ``ring_out_data``, ``ring_out_valid``, ``scan_out[20]``
     - ``ring_clk``
     - output 2.25 ns

Outside ``shift`` the setup of ``scan_in`` and ``scan_out`` is not checked, because
the chains carry data only while shifting. Every output is timed into a load of 5 fF,
and every input is driven by a ``BUFx2_ASAP7_75t_R``. The partition's ports have
400 ps on either side against 709 ps (2.5 ns in ``shift``).

On the handed-over parasitics (*handoff_1*) both levels meet every mode and corner.

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow, ``func`` and ``mbist``
     - setup, slow, ``shift``
     - hold, fast, every mode
   * - ``cinclodes_fec``
     - +32.4 ps
     - +228.9 ps
     - +7.7 ps
   * - ``fec_decoder``
     - +12.0 ps
     - +7,203 ps
     - +9.4 ps

These figures time each level alone, the top on the partitions' views. Flat
timing of both netlists together (``make flat-timing``) gave +25.2 ps setup and
+7.3 ps hold over every mode and corner in *signoff_2*.

Known limits
------------

- ASAP7 has one set of extraction rules, so the SPEF files of the three corners hold
  the same parasitics, and the corners differ only by their cell views.
- The register-file macros have a typical view only, which every corner uses with a
  10% derate.
- The power reports leave out the macros. Like every power figure of the project
  they are estimates, because the register files have typical-only models.
