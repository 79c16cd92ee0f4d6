Power ratios of the final netlists
==================================

We simulated the bench runs ``workload``, ``idle`` and ``degraded`` (``+period_ns=0.709``)
on the final netlists of both levels: the top's, with the partition's for the four
``fec_decoder`` instances, the register files as their behavioural models and the
kit's cell models. Each run's VCD covers exactly the window that the bench prints. We
computed standard-cell power with OpenROAD at the typical corner (TT, 0.7 V, 25 C),
with parasitics extracted from the final DEFs by the platform's RC rules. The macros
are left out. Every pin of both levels had activity from the VCD. ``make power-ratios``
runs it (scripts/power_ratios.py).

Netlists: build/fec_decoder/final/final.v (sha256 1662085a...) and
build/cinclodes_fec/final/final.v (sha256 5a97c2b9...), both from the layout of
10:02 to 10:03.

.. list-table::
   :header-rows: 1

   * - run
     - window ns
     - total mW
     - clock mW
     - combinational mW
     - sequential mW
     - leakage mW
     - ratio
     - limit
   * - workload
     - 477 to 1640
     - 161.56
     - 15.23
     - 101.95
     - 44.38
     - 0.26
     -
     -
   * - idle
     - 1080 to 4235
     - 9.20
     - 3.87
     - 0.48
     - 4.84
     - 0.48
     - 0.057
     - 0.15
   * - degraded
     - 814 to 1974
     - 99.81
     - 11.38
     - 58.52
     - 29.91
     - 0.26
     - 0.618
     - 0.60

Clock is the clock network (tree buffers and clock gates). The registers' own clock
pins count as sequential. Of the full load, the top draws 29.50 mW and the four
partitions 132.06 mW. In two-lane traffic the figures are 27.90 and 71.91 mW.

Two-lane traffic misses its limit by 2.87 mW (96.94 mW is 60%). The partitions scale
with the codeword rate (54% of full load), but the top stays at 95%. The partner keeps
sending AMs and filler on the two retired lanes (0 and 3), and their deskew buffers
keep writing. Lines of build/power/breakdown.txt, in mW, full load and then degraded:

::

    g_lane[0].u_deskew.u_data_gate.u_gate        0.862     0.862
    g_lane[3].u_deskew.u_data_gate.u_gate        0.879     0.879
    g_lane[0].u_deskew.u_data_gate.u_gate (tree) 0.301     0.301
    g_lane[3].u_deskew.u_data_gate.u_gate (tree) 0.290     0.290
    u_crossbar.u_rank_gate.u_gate                0.911     0.913
    u_root_gate.u_gate (tree), each partition    0.350     0.350

The logic that feeds those two deskew buffers adds 1.02 mW, so they draw 3.35 mW in
all. If the deskew data gate and the RAM write select also required the lane to be in
the mask of the current epoch, taken from the lane's own AM, the degraded figure would
fall to about 96.5 mW (0.597). That margin is thin. More can come from the same
condition on the retired lanes' align data registers (2.1 mW for both, of which only
the AM position is needed), from the crossbar's rank gate, which is open in every
cycle in both runs, and from the partitions' ``in_data_q`` and ``out_data``. Those two
registers sit on the root clock, ungated, and draw 0.39 mW per partition in two-lane
traffic.

Idle passes, but the partition root gates never close. ``u_crossbar.busy`` stays set
after the lanes stop, because ``delivering`` is cleared only at the next epoch start or
an abort. That holds ``partition_enable`` high. The root gate's registers and tree then
draw 0.83 mW in each partition (3.3 mW of the 9.2 mW). If ``delivering`` were cleared
when the link drops, idle would fall to about 5.9 mW.

Not checked: other corners, a second random start state, and power of the macros.
Verilator 5.046 and the simulator's own Verilator front end gave the same figures to
0.01%.
