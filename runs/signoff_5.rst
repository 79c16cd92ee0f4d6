Whole sign-off with the fixed outline, the partition feed points and the ECO stage
==================================================================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` on commit ``f0e77ac`` (RTL
frozen at ``3f78096``), from an empty build folder, 03:38 to 05:19 UTC, while other
runs shared the machine. Since runs/signoff_4.rst both floorplans place the frozen
die as fixed sizes, the top's M7 straps come every 2.592 um so that all four
partitions meet them at the same places (runs/partition_feed.rst), the partition's
drop analysis is fed at those vias, and the ECO runs as a stage after detailed
routing (runs/eco_stage.rst). The ECO made no change at either level. The partition's
final DEF is the same bytes as in signoff_4, and the top was laid out again.

::

    signoff-decoder   passed   SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-top       passed   SIGNOFF PASS cinclodes_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat-timing       failed   FLAT FAIL: func slow: setup -5.5 ps, hold 25.4 ps (and mbist slow)
    gate              passed   scan shift 21 chains (19,592 flops), reset from X, BIST on 16 macros, one partition faulty alone
    power-ratios      passed   idle_ratio 0.039, degraded_ratio 0.574
    power-ratios-bad  passed
    slack-check       passed   18 items, 0 open, 0 failing
    vt-share          passed   SLVT 6.6% partition, 8.4% top's own cells, 6.9% whole block
    check-final       passed   keep-out empty and without signal wires on the final top

Flat timing
-----------

The flat check failed in ``func`` and ``mbist`` at the slow corner on a top path
that the top's own sign-off meets with +46.4 ps::

    Startpoint: u_map.length_high[0]$_DFF_P_
    Endpoint: u_map.lengths[79]$_SDFF_PP0_
      _43854_/CON (FAx1_ASAP7_75t_R)   flat 53.0 ps   sign-off 43.7 ps
      _43855_/CON (FAx1_ASAP7_75t_R)   flat 62.7 ps   sign-off 52.4 ps
      _46308_/SN  (FAx1_ASAP7_75t_R)   flat 91.4 ps   sign-off 74.9 ps
                                      -5.5 ps (VIOLATED)   +46.4 ps (MET)

Both read the same netlist and SPEF, and the clock arrivals agreed to 0.1 ps. Every
cell on the path that is not a full adder, or does not drive one, had the same delay
in both. The flat check ran in the layout tool's timer (tools/), whose delays of the full adders' arcs
lie up to 10 ps a stage over OpenSTA's, and the path has four adder stages. The
same script in OpenSTA's ``sta`` gave +32.1 ps as the top's worst setup, equal to the
sign-off's. In signoff_4 the two timers agreed within 1 ps because no adder path was
near the worst.

The check now runs in ``sta`` (tools/flat_timing.mk), five modes and corners at a
time (about 7.5 minutes each). On the databases of this run it passed every mode and
corner::

    mode   corner   setup_ps  hold_ps  top_setup_ps  top_hold_ps  partition_setup_ps  partition_hold_ps  port_skew_ps
    func   slow     25.8      25.4     32.1          25.4         25.8                30.3               -9.1
    func   fast     185.4     7.3      185.4         7.3          258.0               9.3                -3.3
    func   typical  142.1     14.5     142.1         14.5         188.8               17.2               -4.8
    shift  slow     244.6     25.4     244.6         25.4         9316.8              30.3               -9.1
    shift  fast     487.7     7.3      487.7         7.3          9549.0              9.3                -3.3
    shift  typical  404.5     14.5     404.5         14.5         9479.8              17.2               -4.8
    mbist  slow     25.8      25.4     32.1          25.4         25.8                30.3               -9.1
    mbist  fast     185.4     7.3      185.4         7.3          258.0               9.3                -3.3
    mbist  typical  142.1     14.5     142.1         14.5         188.8               17.2               -4.8

The bad-input runs of the flat check (``make flat-timing-bad``) fail in ``sta`` on
each of the five cases, as they must::

    FLAT FAIL: func slow: setup -174.2 ps, hold 25.4 ps                      (tight SDC)
    FLAT FAIL: cannot read build/flat/bad/missing_corner/parasitics/SS.spef
    FLAT FAIL: u_decoder0 is a fec_decoder, not a cinclodes_fec
    FLAT FAIL: 0 partially and 4 wholly unannotated drivers with loads: ...
    FLAT FAIL: 4 instances without a timing view: ... (INVx1_ASAP7_75t_MISSING) ...

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_4 (``72e8dbf``)
     - this run (``f0e77ac``)
   * - partition setup / hold
     - +13.9 / +9.3 ps
     - +13.9 / +9.3 ps
   * - top setup / hold
     - +41.1 / +7.3 ps
     - +32.1 / +7.3 ps
   * - flat setup / hold
     - +25.2 / +7.3 ps
     - +25.8 / +7.3 ps (``sta``)
   * - partition IR drop, VDD / VSS
     - 0.263% / 0.269% (fed along its M6 pins)
     - 0.286% / 0.310% (fed at the top's M6 to M7 vias)
   * - top IR drop at the bumps, VDD / VSS
     - 1.718% / 1.642%
     - 1.722% / 1.636%
   * - combined drop at 1.25 times full load, VDD / VSS
     - 2.48% / 2.39%
     - 2.51% / 2.43%
   * - partition mutants, all / control
     - 27 of 30 / 15 of 20
     - 27 of 30 / 15 of 20
   * - top mutants, all / control
     - 28 of 30 / 16 of 20
     - 28 of 30 / 16 of 20
   * - coverage, partition / top (lines, branches)
     - 100%, 100% / 99.87%, 99.65%
     - 100%, 100% / 99.87%, 99.65%
   * - power, workload / idle / two-lane (mW)
     - 159.329 / 6.419 / 91.467
     - 159.866 / 6.258 / 91.800
   * - top cell area, wire length
     - 5,352.6 um2, 326,139 um
     - 5,475.5 um2, 328,092 um
   * - skew at the port registers, worst over corners (partition / top)
     - 19.1 / 20.7 ps
     - 19.1 / 17.6 ps (limit 35.5 ps)

The combined drop adds the two levels' drops per rail and scales the sum by 1.25, as
drop scales with current. The top was laid out again with the new M7 pitch, and its
worst setup moved from the flit path to the lane aligner's AM length compare. The
power figures moved by up to 0.5 mW with the top's new layout. runs/signoff.csv holds
this run's figures.

Worst paths
-----------

Logic levels are the cells on the data path between the start and the end register,
buffers included, counted from the sign-off's and the flat check's path reports.

.. list-table::
   :header-rows: 1

   * - check
     - start, end
     - levels
     - slack
     - what limits it
   * - partition setup (``func``, SS)
     - ``scan_in[1]`` to ``u_solver.theta[65]`` (scan input)
     - 7
     - +13.9 ps
     - the partition's 400 ps input budget, and six hold buffers that the shift
       mode's 0 ps minimum input delay needs against the 332 ps clock insertion
   * - partition setup, between registers
     - ``u_chien_forney.g_omega_term[11].value[6]`` to
       ``u_chien_forney.g_position[3].omega[3]``
     - 13
     - +25.8 ps
     - the Forney numerator: a fanout of 10, an AND-OR term and seven XOR levels
   * - partition hold (``shift``, FF)
     - ``out_data[20]`` to ``u_control.write_pointer[0]``
     - 0
     - +9.3 ps
     - a scan hop from QN to SI with no cell between, against the skew of the
       two leaves
   * - top setup (``func``, SS)
     - ``g_lane[2].u_align.equal_2[0]`` to ``g_lane[2].u_align.lane_length[7]``
     - 14
     - +32.1 ps
     - the AM spacing compare: an adder stage, AND-OR select and a fanout of 20
   * - top hold (``shift``, FF)
     - ``u_ring.u_to_core.g_bit[2].u_first`` to ``u_second``
     - 0
     - +7.3 ps
     - the two stages of a synchronizer abut, so only clock-to-output against the
       hold time and the leaves' skew remain
   * - flat setup (``func`` and ``mbist``, slow)
     - ``u_decoder2/u_chien_forney.g_omega_term[11].value[6]`` to
       ``u_decoder2/u_chien_forney.g_position[3].omega[3]``
     - 13
     - +25.8 ps
     - the partition's Forney numerator, with the same slack as in the partition
       alone
   * - flat hold (``shift``, fast)
     - ``u_ring.u_to_core.g_bit[2].u_first`` to ``u_second``
     - 0
     - +7.3 ps
     - the top's synchronizer as above

Not run or only sampled: DRC on 36 of 130 windows at the partition and 159 of 792 at
the top (the command's default; runs/drc_draws_1.rst has four more draws of each);
power at corners other than typical. Power, IR and the macro paths rest on the
typical-only SRAM models and are estimates.
