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

The figures below come from *release_1_6*, the sign-off run of release 1.6 and the
project's checks on its layouts, and from the hand-off views made from those
layouts. The run is recorded under that name in runs/. The figures stand in tables with the run beside them, and
the last section lists where they are read, so that a later run can replace them.
Every figure that involves the register-file macros rests on their typical-only
models and is an estimate.

Release 1.6
-----------

Release 1.6 lays out the top afresh with the mend of design review G3 in its deskew
buffers and read, and keeps the partition of releases 1.3 to 1.5: its sources and
synthesized netlist are the same byte for byte, and its layout gives the same
figures. At the ports, the mend changes the following:

- A lane that goes dark while it is the latest lane, is retired by the masks and
  comes back ahead of the lanes left keeps its lock, and every group from the epoch
  after the cut one arrives intact (Cinclodes-FEC interface, "Deskew and lost
  alignment"). Before, a return 60 beats ahead could overflow the lane's buffer, end
  its lock again and lose up to three epochs.
- At three and two lanes the read takes two beats a lane in a cycle when every lane
  holds two, so it runs up to two beats closer to the lanes' writes, and the lead at
  which the early drop of a dark lane counts one more ``ALIGN_ERRORS`` is about 58
  beats there instead of 56. Full-width timing at the ports is unchanged (119 cycles
  without valid gaps).

The ports, their timing budgets, the modes and the outline are those of 1.5. The four
partitions sit 4.05 um further north (y 53.730 um), which gives the south strip room
for the added logic, so the partition origins and every figure of timing, power and
drop change, and the pin placer places the signal pins afresh within their edges,
layers and ranges. Test patterns must be generated for the 1.6 top netlist.

Release 1.5
-----------

Release 1.5 lays out the top afresh with one mend in its lane logic. The partition's
sources, netlists and layout are those of releases 1.3 and 1.4, byte for byte, and so
are its hand-off views apart from the dates that the GDS holds. At the ports, the
mend changes the following:

- A lane that goes dark at its AM beat while another lane runs 64 beats ahead keeps
  the epoch before, and that epoch is read whole (Cinclodes-FEC interface, "Deskew
  and lost alignment"). Before, when the dark lane was the latest lane or at most 10
  beats ahead of it, the skew limit took it out of the read in the same cycle. The
  epoch was then cut a few beats short of its end, its last group left flagged
  uncorrectable, and ``ALIGN_ERRORS`` counted one more.

The ports, their timing budgets, the modes, the outline, the supply grid and the
partition origins are those of 1.4. The top's cell and net names, its scan chains
and its clock tree change, and so do the top's figures of timing, power and drop.
The repair after routing now raises the top's setup slack to 25 ps, and in this
layout it resized one cell. The pin placer places the signal pins afresh within
their edges, layers and ranges. Against 1.4, 579 of the 721 signal pins moved along
their edges, 457 of them by 5 um or less and the farthest by 50.7 um, while
``core_clk``, ``test_mode``, every ``scan_in`` and the partition chains' ``scan_out``
kept their places (see Outline and pins). Test patterns must be generated for the 1.5
top netlist.

Release 1.4
-----------

Release 1.4 laid out the top afresh with two mends in its lane logic and register
ring, and kept the partition of release 1.3. At the ports, the mends changed the
following:

- A lane that goes dark after sending its AM and before the first data beat of the
  next epoch keeps the epoch before, which it had sent in full, and that epoch is
  delivered whole (Cinclodes-FEC interface, "Deskew and lost alignment").
- A ``SNAPSHOT`` write that ends with status 1 always sets the done bit. When the
  ring sees the core in reset as the write executes, the write ends at once with the
  done and error bits, as a snapshot that the reset cuts does (Cinclodes-FEC
  interface, "Registers").

The ports, their timing budgets, the modes, the outline, the supply grid and the
partition origins stayed those of 1.3.

Release 1.3
-----------

Release 1.3 lays out both levels afresh from sources that hold the changes of
releases 1.1 and 1.2 and three mends. The ports, their timing budgets and the modes
are those of 1.2. At the ports, the mends change the following:

- Memory BIST can be started while traffic flows. Every codeword that a partition
  holds when it starts leaves flagged uncorrectable. At the top, the group being sent
  is completed with its uncorrectable flag and the groups behind it are dropped.
  Every lane loses its lock, and traffic is delivered again once the lanes have
  locked after BIST. The interface gives the rules under "Test modes" and "Decoder
  partition ports".
- When an active lane is lost in the middle of an epoch, every deskew buffer drops
  the rest of the cut epoch at once, where 1.2 read it out a beat a cycle and
  discarded it (interface, "Deskew and lost alignment"). A lane that was the latest
  when it went dark, is retired by the mask and comes back 60 beats ahead of the
  lanes left can still overflow its buffer and lose its lock again. This happens in
  83 of the 2,380 cases of the bench's retired lane sweep, against 110 in 1.2
  (*dark_lane_4*, design review G3).
- The register ring's snapshot and clear requests reach the core through four-phase
  handshakes, and a counter read whose frame meets a core reset ends with status 2
  or with the value of the last snapshot. The interface states the outcomes under
  "Registers" and "Resets".

Because both levels are laid out again, cell and net names, the scan chains, the
clock tree and the partition's layout all change, and so does every figure of
timing, power and drop. Test patterns must be generated for the 1.3 netlists, and a
flat timing run must read the 1.3 views of both levels. The outline, the supply
grid, the partition origins and the floorplan scripts are those of 1.0, and every
pin keeps its edge, layer and range. ``core_clk`` stays at the centre of the south
edge, but the pin placer places the other signal pins afresh within their ranges, so
their positions differ from 1.0's (see Outline and pins). The figures of this
release come from its whole sign-off run, *release_1_3*.

Release 1.2
-----------

Release 1.2 changed the top's lane logic a second time, as an ECO on the routed 1.1
top, so that a lane far ahead of a lane that goes dark keeps its lock also when the
next epoch's mask retires the dark lane. A lane that the read waits for is dropped
after two cycles without a valid beat, the abort fill runs in step with the rest of
its epoch, and no epoch is drained at a retire. Skew became the lead of one lane over
another in every cycle, at most 64 beats. No flop was added. Release 1.2 was not
signed off, because a retired latest lane that came back 60 beats ahead could still
lose its lock (110 cases of the retired lane sweep and one in the bench's
``uncorrectable`` run, *release_1_2*, *dark_lane_3*).

Release 1.1
-----------

Release 1.1 is commit ``5875e36`` and was signed off (*release_1_1*). It changed the
top's lane logic as an ECO on the routed 1.0 top, so that a lane far ahead of a lane
that goes dark late in an epoch no longer overflows its buffer. The read of an epoch
that cannot be read stopped waiting for the abort fill, the map decides sooner after
a loss, and an epoch that is not read is drained lane by lane.

The ECO files and flows of releases 1.1 and 1.2 stay in the tree, but make no longer
builds them. They run at commit ``c8e1ab1``.

Views
-----

``make handoff`` fills ``build/handoff/`` from the final layouts of both levels,
``build/fec_decoder/`` and ``build/cinclodes_fec/``. It rebuilds a view only when the
content of its inputs changes, and it runs the power measurement
(``make power-ratios``) each time. At the end it checks that every view is there,
that the abstract and every timing view of each level carry every port of its
netlist, and that each SPEF names its own level. It then writes
``build/handoff/MANIFEST``, which ``sha256sum -c MANIFEST`` reads in that folder.
``make handoff-bad`` shows the check failing on damaged copies of the views.

``make handoff-views`` builds the views without the power reports, for example while
a sign-off run measures the power, and ``make handoff -o power-ratios`` then copies
that run's reports from ``build/power/`` instead of measuring again.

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
failing endpoints, the clock latency at the registers and, at the top, the clock
arrival at each partition clock pin). The handed-over SDC is the
constraint set as the timer holds it, with every port budget resolved. The reasons
for its exceptions are given as comments in constraints/, which the SDC here does
not carry.

Note that ``make handoff`` fails when ``make power-ratios`` fails. ``make -k
handoff`` then still builds every other view, but writes no manifest.

Outline and pins
----------------

The block is a rectangle of 430.704 x 179.820 um (77,449 um2) with its origin at the
south-west corner. The four partitions lie in a row along the north, and the top's
logic and the eight deskew macros along the south, so that data enters at the south
edge and leaves at the north. The abstract declares no symmetry, and the block is
placed in R0 (N) only. A mirrored or rotated block would move the pins to other
edges, the monitor keep-out to another place and the block against the bump array,
and the drop analysis below would no longer hold.

Signal pins are 0.024 x 0.084 um shapes on M5 on the north and south edges and on
M4 on the east and west edges. Positions are pin centres from the block's origin, in
the abstract of the *release_1_6* top, which has 721 signal pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position (um)
   * - south
     - M5
     - ``core_clk``
     - x 215.340, the centre
   * - south
     - M5
     - ``lane_data[79:0]``, ``lane_valid[0]``
     - x 70.956 to 105.420, ``lane_valid[0]`` at 105.612
   * - south
     - M5
     - ``lane_data[159:80]``, ``lane_valid[1]``
     - x 177.804 to 198.156, ``lane_valid[1]`` at 179.148
   * - south
     - M5
     - ``lane_data[239:160]``, ``lane_valid[2]``
     - x 282.636 to 316.236, ``lane_valid[2]`` at 217.356
   * - south
     - M5
     - ``lane_data[319:240]``, ``lane_valid[3]``
     - x 338.796 to 359.340, ``lane_valid[3]`` at 325.068
   * - north
     - M5
     - ``flit_data[319:0]``, ``flit_valid``, ``flit_last``, ``flit_corrected``,
       ``flit_uncorrectable``
     - x 114.444 to 316.044, above the middle two partitions
   * - north
     - M5
     - ``degrade_req[3:0]``
     - x 115.884 to 117.996
   * - west
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``, ``ring_in_valid``,
       ``ring_out_data[7:0]``, ``ring_out_valid``
     - y 39.372 to 48.300
   * - east
     - M4
     - ``core_rst_n``, ``mbist_en``, ``scan_en``
     - y 48.012, 18.156 and 30.828
   * - east
     - M4
     - ``mbist_done``, ``mbist_fail``, ``test_mode``
     - y 45.708, 45.900 and 48.492
   * - east
     - M4
     - ``scan_in[15:0]``, ``scan_out[15:0]`` (partition chains)
     - y 48.588 to 51.564
   * - east
     - M4
     - ``scan_in[20:16]``, ``scan_out[20:16]`` (top chains)
     - ``scan_in`` y 2.124 to 2.508, ``scan_out`` y 41.484 to 41.964
   * - every edge
     - M8, M9
     - ``VDD``, ``VSS``
     - see Supply

Each lane's pins lie in its own quarter of the width, next to its align and deskew
logic. The abstract's obstructions cover the whole outline on M1 to M9 and on the
threshold-voltage implant layers, except the monitor keep-out on M1 to M7, so the
chip routes around the block and reaches it only at its pins.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal. The top's mesh on
M8 (east to west) and M9 (north to south) covers the whole outline with 0.48 um
straps, one of each rail every 1.08 um, ``VDD`` and ``VSS`` alternating 0.54 um apart.
The abstract's supply pins are the 396 M9 straps of each rail, over the whole
height, and the ends of the M8 straps on the east and west edges. M8 and M9 carry
power alone, because the partitions route on M1 to M6 and the top's signals on M1
to M7.

The chip feeds the M9 straps from its 50 um bump array. The drop analysis assumed
the array's phase as follows, and a block placed at another phase needs a new
analysis.

.. list-table::
   :header-rows: 1

   * - item
     - assumed
   * - bump pitch
     - 50 um in x and y
   * - bump centres
     - ``(25 + 50i, 25 + 50j)`` um from the block's origin, ``i`` = 0 to 8,
       ``j`` = 0 to 3 (36 bumps)
   * - rail
     - ``VDD`` where ``i + j`` is even, ``VSS`` where it is odd (a checkerboard)
   * - feed points
     - every M9 strap of the bump's rail under its 16 um pad, at three points 6 um
       apart along the strap (699 points on ``VDD``, 687 on ``VSS``)

So the block's origin must lie 25 um west and 25 um south of a ``VDD`` bump centre.
The feed point counts are those of the *release_1_6* layout.

Partition connection points
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions draw their supply from the top's mesh only. M7 straps of the top run
north to south over each partition and land on the partition's M6 supply pins, and
they join the M8 and M9 mesh above. These connections lie inside the block under
the abstract's obstructions, so the chip neither connects to them nor routes over
them. The partitions lie 106.272 um apart, exactly 41 strap pitches, so the
connection points are the same in all four partitions, and the partition's own drop
analysis is fed at them. Positions in the partition's coordinates are counted from
its origin.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - M7 straps
     - 0.544 um wide, one of each rail every 2.592 um, ``VDD`` and ``VSS``
       1.296 um apart, across the partition's whole height (122.04 um)
     - release_1_6
   * - partition M6 supply pins
     - 0.288 um straps over the partition's whole width (95.472 um), one of each
       rail every 5.4 um, 23 a rail
     - release_1_6
   * - M6 pin centres, partition coordinates
     - ``VDD`` at y 1.977 + 5.4n um (1.977 to 120.777), ``VSS`` at
       y 1.593 + 5.4n um (1.593 to 120.393), n = 0 to 22
     - release_1_6
   * - landing points
     - a via array (M6 to M7) wherever an M7 strap crosses an M6 pin of its rail,
       851 a rail in each partition (37 straps by 23 pins)
     - release_1_6
   * - ``VDD`` vias, partition coordinates
     - x 1.448 um, then every 2.592 um up to 94.760 um
     - release_1_6
   * - ``VSS`` vias, partition coordinates
     - x 0.212 um, then 2.744 um and every 2.592 um up to 93.464 um
     - release_1_6
   * - partition origins
     - ``u_decoder0`` to ``u_decoder3`` at x 8.112, 114.384, 220.656 and
       326.928 um, y 53.730 um, all R0
     - release_1_6

The first ``VSS`` strap is centred at x 0.152 um and overhangs the partition's west
edge, so its vias are cut to the 0.424 um over the partition and centred at
x 0.212 um. The other vias lie on their strap centres. Over ``u_decoder0``, for
example, the first ``VDD`` strap lies at x 9.560 um from the block's origin.

``make signoff-decoder`` writes these points from the routed top into
``signoff/fec_decoder.sources.toml`` and stops when the four partitions do not have
the same points or when an M6 pin has none.

Static drop
~~~~~~~~~~~

The limit is 3% static drop per rail at 1.25 times full-load power. The drops of the
partition and of the top add, and a static drop scales with current, so the
combined figure below is the sum of the two levels' worst drops on each rail at full
load, scaled by 1.25. The two worst points lie in different places (the partition's
among its input registers, the top's in the south strip, at a leaf clock buffer on
``VDD`` and at a deskew macro on ``VSS``), so the sum is an upper bound. The
partition's analysis holds its supply ideal at the 851 vias of each rail listed
above, and the top's at the bump feed points. The figures are estimates, because
the macros' power rests on their typical-only models.

.. list-table::
   :header-rows: 1

   * - rail
     - partition, full load
     - top, full load
     - sum, full load
     - combined at 1.25 times full load
     - limit
     - run
   * - ``VDD``
     - 0.313%
     - 1.824%
     - 2.137%
     - 2.67%
     - 3%
     - release_1_6
   * - ``VSS``
     - 0.316%
     - 1.759%
     - 2.074%
     - 2.59%
     - 3%
     - release_1_6

The levels' own shares are limited to 0.4% for the partition and 2.0% for the top
at full load (Cinclodes-FEC specification, "Power grid and IR drop").

Monitor keep-out
----------------

The port's thermal and voltage monitor goes into a keep-out of 30 x 30 um whose lower
edge lies 8 um above the block's south edge and whose centre lies at 60% of the width
(Cinclodes-FEC specification, "RTL freeze"). The block leaves the box free of rows,
cells and metal on M1 to M7, and only its M8 and M9 supply mesh crosses it, so no
signal of the block crosses the box below M8.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - box
     - x 243.422 to 273.422 um, y 8.000 to 38.000 um from the block's origin
     - release_1_6
   * - cells, rows and metal of the block on M1 to M7 inside the box
     - none, in the check of the final layout (``make check-final``), which also
       counts the routed signal wires below M8
     - release_1_6
   * - abstract
     - M1 to M7 obstructions cut around the box, M8 and M9 obstructed over it
     - release_1_6

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``, ``mbist``
     - ``shift``
   * - ``core_clk``
     - south, centre
     - 709 ps
     - 10 ns
   * - ``ring_clk``
     - west
     - 5 ns
     - 10 ns

The two clocks are asynchronous to each other, and every crossing between them is
synchronized inside the block. The uncertainty is 21 ps for setup and 8 ps for hold.

Insertion delay is counted from the clock pin, as the arrival midway between early
and late. At the registers it is the mean over the level's own registers. The
top's tree drives each partition's clock pin early by the partition's own insertion,
so that the partitions' registers are balanced with the top's (Cinclodes-FEC
specification, "Clocks"). The figures are the same in every mode.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` to the top's registers
     - ``ring_clk`` to the ring registers
     - ``core_clk`` to the partition clock pins (``u_decoder0`` / ``1`` / ``2`` /
       ``3``)
     - partition clock pin to the partition's registers
   * - slow
     - 498.1 ps
     - 145.3 ps
     - 190.8 / 182.1 / 188.5 / 191.7 ps
     - 317.4 ps
   * - typical
     - 351.9 ps
     - 103.6 ps
     - 140.1 / 129.9 / 136.6 / 141.8 ps
     - 224.4 ps
   * - fast
     - 267.8 ps
     - 80.1 ps
     - 110.0 / 99.6 / 105.9 / 111.4 ps
     - 171.0 ps
   * - run
     - release_1_6
     - release_1_6
     - release_1_6
     - release_1_6

For example, a register in ``u_decoder0`` sees ``core_clk`` at slow about
190.8 + 317.4 = 508.2 ps after the pin, 10.1 ps after the top's mean. In
``u_decoder1`` it sees the clock 8.7 ps earlier and in ``u_decoder3`` 0.9 ps later.
In the flat timing of *release_1_6*, the mean arrival at the partitions' registers
was 502.7, 360.8 and 278.3 ps (slow, typical, fast), against 499.7, 353.9 and
269.7 ps at the top's registers.

The port budgets below count from the mean arrival at the top's registers, so the
chip's registers on the other side of a port see the budget if their clock arrives
when the block's registers get theirs. The chip's tree therefore reaches
``core_clk`` about one insertion delay ahead of those registers. The timing views
hold the insertion inside their arcs (clock to output from the ``core_clk`` pin, and
a hold requirement at the inputs of about the insertion less the input's own path),
so a chip-level run on them needs no latency of its own at the pin.

The sign-off's clock check measures the skew at the port registers as the largest
difference between the clock arrival at a register behind a port and the mean
arrival at the level's registers. Its limit is 5% of the period.

.. list-table::
   :header-rows: 1

   * - level and clock
     - port registers
     - slow
     - typical
     - fast
     - limit
     - run
   * - ``cinclodes_fec``, ``core_clk``
     - 664
     - 22.8 ps
     - 19.6 ps
     - 16.7 ps
     - 35.45 ps, 500 ps in ``shift``
     - release_1_6
   * - ``cinclodes_fec``, ``ring_clk``
     - 20
     - 0.9 ps
     - 0.5 ps
     - 0.4 ps
     - 250 ps, 500 ps in ``shift``
     - release_1_6
   * - ``fec_decoder``, ``core_clk``
     - 194
     - 10.2 ps
     - 7.4 ps
     - 7.9 ps
     - 35.45 ps, 500 ps in ``shift``
     - release_1_6
   * - between the partitions' and the top's registers at the partition ports, in
       flat timing
     - 733 and 734 (the top's 733 at slow)
     - -1.1 ps
     - -0.3 ps
     - -1.5 ps
     -
     - release_1_6

In ``shift`` the scan ports add six port registers to the top's ``core_clk``, two to
its ``ring_clk`` and one to the partition, and every figure stays as above to the
tenth of a picosecond. The flat figure is the mean arrival at the partition-side
registers less that at the top-side registers, so in *release_1_6* the partition
side is clocked slightly earlier at every corner.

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

On the handed-over parasitics both levels meet every mode and corner.

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow, ``func`` and ``mbist``
     - setup, slow, ``shift``
     - hold, fast, every mode
     - run
   * - ``cinclodes_fec``
     - +15.4 ps
     - +323.5 ps
     - +5.1 ps
     - release_1_6
   * - ``fec_decoder``
     - +18.7 ps
     - +7,210 ps
     - +11.2 ps
     - release_1_6

These figures time each level alone, the top on the partitions' views, on the
hand-off's own extraction. The sign-off, on its own extraction, gives +19.9 ps setup
and +10.6 ps hold in the partition and +26.5 ps and +5.0 ps at the top.

Flat timing of both netlists together (``make flat-timing``, in OpenSTA) gave
+25.6 ps setup and +5.0 ps hold over every mode and corner on the layouts of
*release_1_6*. The worst setup path lies between registers of a partition's Forney
terms (``u_decoder0/u_chien_forney``), and the worst hold path runs at fast from the
ring input ``ring_in_data[7]`` to the ring's first stage register
(``u_ring.stage_data``). The top's own paths keep +26.5 ps of setup there, and paths
across the partition ports at least 104.3 ps of setup and 24.5 ps of hold.

Resets
------

Both resets are active low and may be asserted asynchronously, together or alone, in
any order. Each is released inside the block through its own reset synchronizer, so
the chip needs no synchronous release. At power-up both clocks run, both resets are
asserted for at least their minimum length and released in any order. The lengths
cover the longest chain of synchronizer and pipeline stages that each reset must
clear (Cinclodes-FEC specification, "Resets").

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - while asserted
     - after a reset of this domain alone
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles, and at least 4 ``ring_clk`` cycles
     - lane beats are dropped. The flit outputs are low from the second
       ``core_clk`` edge after the assertion until the release, and the degrade
       and BIST outputs from the first. The ring keeps passing
       frames, and accesses that need the core end with status 2.
     - every core register is back at its reset value: lanes unlocked, buffers
       empty, decoders emptied without output, counters at zero. The ring keeps
       the configuration and sends it again within 200 ns of the release, so the
       core runs with the written values, not the reset ones.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ring frames are neither executed nor forwarded, and the ring outputs are
       low from the first ``ring_clk`` edge after the assertion until the release.
       Frames inside the ring stage are lost.
     - the ring registers are back at their reset values, and the core receives
       them within 200 ns as after any write. Traffic goes on undisturbed unless
       ``am_multiplier`` changes, which then acts as a write of it while the link
       is up (Cinclodes-FEC interface, "Outcomes where requests meet").

The first cycle after the release of ``core_rst_n`` may carry a lane beat, and the
first ``ring_clk`` cycle after the release of ``ring_rst_n`` may carry the first byte
of a frame. The interface's reset section gives the full rules (Cinclodes-FEC
interface, "Resets"). After a reset of either domain, counter reads return 0 with
status 1 until the next snapshot completes (Cinclodes-FEC interface, "Resets").

The gate-level check released ``core_rst_n`` after exactly 32 ``core_clk`` and 5
``ring_clk`` edges from an unknown start, and no output was unknown in the 401 core
and 58 ring cycles that followed (*release_1_6*).

Scan
----

The design has full scan with the kit's scan flops, whose output is inverted. The 21
chains are kept apart by clock domain and stitched by location, and the reset
synchronizers are left off them. In ``shift`` (``scan_en`` and ``test_mode`` at 1,
both clocks at 10 ns, both resets released) chain ``k`` shifts from ``scan_in[k]``
to ``scan_out[k]``. A chain of odd length delivers the complement of what entered,
and a chain of even length the same value.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - ``scan_out`` against ``scan_in``
     - run
   * - ``[3:0]``, ``[7:4]``, ``[11:8]``, ``[15:12]``, those of ``u_decoder0`` to
       ``u_decoder3``
     - ``core_clk``
     - 786, 786, 786, 786 in each partition
     - same, same, same, same
     - release_1_6
   * - ``[19:16]``, the top's core domain
     - ``core_clk``
     - 1,980, 1,980, 1,980, 1,980
     - same, same, same, same
     - release_1_6
   * - ``[20]``, the ring domain
     - ``ring_clk``
     - 195
     - inverted
     - release_1_6

That is 20,496 flops on ``core_clk`` and 195 on ``ring_clk``, 20,691 in all. The
gate-level check shifted patterns through every chain of the final netlists with no
mismatch and no unknown bit (*release_1_6*).

The longest chain sets the shift time. At 100 MHz one load of 1,980 bits takes
19.80 us. Unloading a pattern overlaps loading the next, so ``N`` patterns take
``(N + 1) x 1,980`` shift cycles plus ``N`` capture cycles, about
``(N + 1) x 19.8`` us. The top's four core chains are about two and a half times as
long as the partition chains, so shorter top chains would roughly halve this time.

Only shifting is timed and simulated. No sign-off mode holds ``test_mode`` at 1 with
``scan_en`` at 0, so the capture cycle is not timed, and no test patterns or fault
coverage have been made for the block.

Memory BIST
-----------

Memory BIST runs March C- at speed on all 16 macros at once, the eight deskew macros
of the top and the two buffer macros of each partition. It is started in ``mbist``
mode (see Modes): both resets released, both clocks at their functional periods,
``scan_en`` and ``test_mode`` at 0, and then ``mbist_en`` raised and held at 1. Lane
beats are ignored while it runs. When BIST is started in traffic, the group on the
flit port is completed and flagged uncorrectable, and the groups behind it are
dropped (Cinclodes-FEC interface, "Test modes").

``mbist_done`` rises when every macro is tested and stays high while ``mbist_en`` is
1, and ``mbist_fail`` is valid with it (1 when any macro failed). Both are read at
the east-edge ports only, since the register ring holds no BIST status
(Cinclodes-FEC interface, "Test modes" and "Registers"). Lowering ``mbist_en``
clears both.

.. list-table::
   :header-rows: 1

   * - run on
     - ``core_clk`` cycles from ``mbist_en`` to ``mbist_done``
     - at 709 ps
     - limit
     - run
   * - ``cinclodes_fec``, all 16 macros
     - 1,290
     - 0.91 us
     - under 4,000 cycles
     - release_1_6
   * - ``fec_decoder`` alone, two macros, ``enable`` already high
     - 1,285
     - 0.91 us
     -
     - release_1_6
   * - ``fec_decoder`` alone, two macros, ``enable`` rising with ``mbist_en``
     - 1,286
     - 0.91 us
     -
     - release_1_6

The cycles are counted as in the interface: the first rising edge that samples
``mbist_en`` high is the first, and ``mbist_done`` rises on the edge given. They
come from the gate-level check on the final netlists, which simulates without
delays. The same check saw ``mbist_fail`` at 1 with a stuck bit in
every macro, and with the macros of ``u_decoder2`` alone faulty, and at 0 on good
macros. The ``mbist`` mode is timed like ``func``.

Power
-----

The power reports give standard-cell power at the typical corner (TT, 0.7 V, 25 C)
from the netlist activity of three testbench runs on the final netlists, macros
excluded. Full load is four lanes of random payload with 15 symbol errors in every
codeword, the workload that draws the most. Idle has the lanes down and the ring
running, and two-lane traffic carries the same error load on two lanes. All three
are estimates, because the register files have typical-only models.

.. list-table::
   :header-rows: 1

   * - workload
     - total (mW)
     - top's own cells (mW)
     - four partitions (mW)
     - share of full load
     - limit
     - run
   * - full load
     - 168.396
     - 38.119
     - 130.276
     -
     -
     - release_1_6
   * - idle
     - 6.513
     - 6.072
     - 0.441
     - 3.9%
     - 15%
     - release_1_6
   * - two-lane
     - 95.401
     - 24.710
     - 70.691
     - 56.7%
     - 60%
     - release_1_6

``power/breakdown.txt`` splits each figure by clock gate, which shows the gates that
stay shut when idle.

Known limits
------------

- ASAP7 has one set of extraction rules, so the SPEF files of the three corners hold
  the same parasitics, and the corners differ only by their cell views.
- The register-file macros have a typical view only, which every corner uses with a
  10% derate.
- Each deskew macro counts 9.5 mW in the top's drop analysis (its Liberty power plus
  the 1.8 mW that the requirements give it), so the top's drop figure is
  pessimistic.
- The keep-out is closed on M1 to M7 by the obstructions around it, and M8 and M9
  carry the supply mesh over it, so the abstract leaves no way in for the
  monitor's own wires. How the monitor is wired has not been planned with the block.

Sources of the figures
----------------------

A new run replaces the figures of the run that it repeats. The hand-off figures come
from ``make handoff`` and the others from ``make signoff``, both in ``build/``. The
hand-off views of release 1.6 were made by ``make handoff`` on commit ``be3c31d``
in the sign-off run's build folder, from the release's layouts. A first ``make
handoff``, started beside the sign-off's project checks, wrote every view but the
power reports and stopped in its power measurement, which the sign-off's own power
step was running at the same time in the same ``build/power/`` folder, and that step
failed as well. ``make handoff`` run again alone measured the power (POWER PASS),
kept the views already written, and wrote and checked all 102 files of the manifest
(HANDOFF PASS). Its power reports come from the ``make power-ratios`` that it ran.

.. list-table::
   :header-rows: 1

   * - run
     - figures
     - read from
   * - release_1_6
     - drop per rail, feed points, partition connection points, port-register
       skew, the sign-off's slack, flat timing, chain lengths, reset and BIST
       checks, keep-out of the final layout
     - ``signoff/LEVEL/report.json`` (checks ``ir``, ``clocks`` and ``slack``),
       ``cinclodes_fec/final/final.def`` and the repository's
       ``signoff/fec_decoder.sources.toml`` and ``signoff/cinclodes_fec.bumps.toml``,
       ``flat/summary.txt``, ``flat/MODE/CORNER/figures.txt`` and ``regions.tsv``,
       ``gate/scan_top.log``, ``gate/reset_top.log``, ``gate/bist_*.log``, the
       output of ``make check-final``
   * - release_1_6, hand-off views
     - pin positions, keep-out in the abstract, slack of each level alone, insertion
       delays and the arrival at the partition clock pins
     - ``handoff/lef/cinclodes_fec.lef``, ``handoff/timing/LEVEL/*/figures.txt``
   * - release_1_6, hand-off power
     - power
     - ``power/summary.txt`` and its copy ``handoff/power/summary.txt``
