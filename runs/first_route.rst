First routing of both levels
============================

Both levels were taken from the clock tree through global route, repair on
global-route parasitics, detailed route, filler and the GDS merge, with the top placed
and routed on the views of the routed partition. Figures are the flow's own reports
(``build/<level>/reports/<stage>/figures.txt``), slow corner for setup and fast for
hold, from the layouts of 11:50 (partition RTL of commit ``11d5289``, top RTL of
commit ``aea9b63``).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - utilization
     - WNS at global route
     - WNS after route
     - hold after route
     - overflow (global route, repair)
     - router violations
     - runtime
   * - ``fec_decoder``
     - 49,744
     - 65.9%
     - +0.4 ps
     - +31.7 ps
     - +7.2 ps
     - 1, 0 edges
     - 0
     - 98 s
   * - ``cinclodes_fec``
     - 34,488
     - 70.6%
     - -3.9 ps
     - +43.8 ps
     - +7.1 ps
     - 0, 0 edges
     - 0
     - 110 s

Causes found and fixed on the way:

- The top overflowed by 39 gcell edges at repair, mostly in one column at x 244 um
  above the keep-out's north-west corner. A cluster of crossbar cells sat on the
  corner and 8 um into the channel above the keep-out, taking its M2 and M4 tracks. A
  soft placement blockage keeps that channel free of cells, and the M6 and M7 routing
  reserve is 15% because M6 is the only east-west layer over the deskew macros.
- Repair at the top added 7,761 buffers against crosstalk over the partitions and
  macros, which no check asks for, and setup fell to -26 ps. With that buffering off
  it added 112.
- The M8 and M9 mesh broke the LEF's spacing in 241 places (1.6 um straps left 0.9 um
  gaps). The straps are 1.5 um with 1.0 um gaps at the same 5 um pitch.
- The partition's macro pins sat between tracks (420 pins without access) until the
  macros were placed on track, and its M5 straps ran through the south pin row (37
  violations) until they stopped at the core.
- A dense cluster in the partition overflowed by 21 edges at a placement density of
  0.72, and by 1 at 0.68.

Not done in this run: repair after detailed routing (both levels met setup), and
anything about the 2,000 and 2,200 hold buffers that the top takes at the clock tree
and at repair, mostly on ``lane_data`` inputs.
