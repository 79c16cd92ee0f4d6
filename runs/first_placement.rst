First placement of both levels
==============================

Both levels were floorplanned, placed and given clock trees from the netlists of the
first synthesis (runs/first_synthesis.rst), at 709 ps at the slow corner with
estimated parasitics, OCV derates and uncertainty. The top was placed with the four
partitions as abstracts made from the partition's clock-tree stage.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - cells
     - std-cell area um2
     - WNS ps
     - TNS ps
     - hold ps
   * - ``fec_decoder``
     - place
     - 49,091
     - 6,650
     - +27.3
     - 0
     - +3.1
   * - ``fec_decoder``
     - cts
     - 49,336
     - 6,726
     - +13.7
     - 0
     - +5.9
   * - ``cinclodes_fec``
     - place
     - 30,235
     - 4,595
     - +40.7
     - 0
     - +4.9
   * - ``cinclodes_fec``
     - cts
     - 32,192
     - 4,806
     - +33.1
     - 0
     - +7.4

The partition core is at 64.9% after placement. The root clock gate's enable has
+183 ps after the tree (gate clock at 73 ps, registers at 352 ps), the path that
design review R7 named. SLVT cells are 3.6% of the partition and 9.6% of the top.

Two causes were found and fixed on the way. ``scan_in[3:0]`` runs from the east pins
to ``u_decoder0`` at the west end and missed by 70 ps after the tree; the scan-in
and scan-out paths now carry a setup false path outside ``shift`` (the scan enable
is 0 there, so the scan input of a flop is never sampled), with hold still checked.
Stitching chains purely by location made them hop between clock-gated branches and
took about 2,600 hold buffers at the top; keeping the flops behind each gate together
brought that to 1,610.

A trial global route (not yet a flow stage) left 12 overflowed gcell edges in the
partition and 16 at the top, all beside the keep-out's north-west corner where the
crossbar converges.

An early IR analysis of the placed top, at an estimated power of about 0.9 W (input
activity 0.5, no workload) with the partitions' current entering at one point each,
read 11.2% (VDD) and 12.1% (VSS) on the first grid, and 3.9% and 3.7% after the M8
and M9 pitch was halved to 5 um and M7 to 10.8 um. The budget is 2.0%. The power
behind these figures is an estimate without activity, so the grid is not frozen and
the drop is listed as open.
