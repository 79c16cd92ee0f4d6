First synthesis and sizing
==========================

The first synthesis of both levels, at the slow corner (SS, 0.63 V, 100 C) with LVT
and RVT cells, scan-ready flops and every register kept, on the RTL of commits
``11d5289`` (partition) and ``e539103`` (top). The counts come from the synthesis
reports (``make counts``).

.. list-table::
   :header-rows: 1

   * - level
     - ``DECODER_PARALLELISM``
     - cells
     - registers
     - buffers and ties
     - area um2 with macros
     - slack estimate
   * - ``fec_decoder``
     - 8
     - 46,902
     - 3,141
     - 315
     - 6,781
     - +2 ps
   * - ``fec_decoder``
     - 4
     - 27,303
     - 2,684
     - 6
     - 4,189
     - +9 ps
   * - ``cinclodes_fec`` own logic
     -
     - 26,185
     - 6,409
     - 23
     - 5,625
     - +1 ps

At 8 the partition is far below the 110,000 cells that sign-off can run in one level,
so 8 is kept (design review R12). It lies about 31% under the planned 68,000 cells,
so the planned size in the specification was corrected to the measured count. Most
cells are XOR, XNOR and AND-OR gates of the GF(2^10) arithmetic, and registers are
few because the symbol buffer is in the macros. The top's own logic is close to the
requirements' 30,000.

The solver loop, read in the static timer on the unplaced netlist with ideal wires,
arrives at 561 ps with 97 ps of slack: flop, inverter, AND, NAND, AO33, five XOR
levels and the select, mostly RVT (design review R8).

Not checked here: the slack estimate is the synthesis tool's own, before placement.
