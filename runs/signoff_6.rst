Sign-off of 1bf2882
===================

Commit ``1bf2882`` adds to the ``resets`` run of the bench a core reset in each of the
131 cycles from an epoch's AM beats (runs/epoch_start_reset_1.rst). The RTL, the
constraints and the layout scripts are those of release 1.5, and ``make gds`` laid
out both levels from an empty build folder byte for byte as in the release
(``final.def`` SHA-256 ``032296f6…`` for the top and ``802d17bf…`` for the
partition). One ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` then ran over
both levels and the project's checks in 1 h 15 min, beside a clean-clone CI trial of
the same commit at low priority. Every step passed (``build/signoff/steps.tsv``), and
the record wrote the same figures into runs/signoff.csv, so that file is unchanged.

Partition
---------

::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  bench        15 of 15 items passed, 597 s
    PASS  gatesim      24 of 24 items passed, 851 s
    PASS  mutants      2 of 2 items passed, 944 s
    setup/func/SS 0.019878 ns (at least 0), scan_in[2] to u_solver.theta[68]$_DFFE_PP_/SI
    hold/func/FF 0.010594 ns (at least 0), out_data[35]$_DFF_P_/QN to out_data[47]$_DFF_P_/SI
    drop/VDD 0.31314 % (at most 0.4), 2.19 mV at in_data_q[29]$_DFF_P_ (31.536, 47.79)
    drop/VSS 0.31557 % (at most 0.4), 2.21 mV at _076685_ (30.969, 48.06)
    lines 100 % (at least 90), 360 of 360 covered
    branches 100 % (at least 90), 144 of 144 covered
    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Top
---

::

    SIGNOFF PASS cinclodes_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  bench        16 of 16 items passed, 421 s
    PASS  gatesim      24 of 24 items passed, 1126 s
    PASS  mutants      2 of 2 items passed, 1843 s
    setup/func/SS 0.033649 ns (at least 0), g_lane[1].u_deskew.occupancy[1]$_SDFF_PP0_/QN to g_lane[1].u_deskew.u_ram_low.u_memory/raddr_in[2]
    hold/func/FF 0.007388 ns (at least 0), u_ring.u_to_core.g_bit[0].u_first/QN to u_ring.u_to_core.g_bit[0].u_second/D
    drop/VDD 1.7294 % (at most 2), 12.1 mV at g_lane[1].u_deskew.u_ram_low.u_memory (169.744, 15.024)
    drop/VSS 1.6286 % (at most 2), 11.4 mV at g_lane[2].u_deskew.u_ram_low.u_memory (313.114, 15.024)
    port_skew/func/SS/core_clk 0.014712 ns (at most 0.03545), g_lane[0].u_align.data_1[19]$_DFF_P_/CLK at 0.462, mean 0.4767; 0 of 664 port registers over
    port_skew/func/SS/ring_clk 0.0010828 ns (at most 0.25), u_ring.ring_out_valid$_SDFF_PP0_/CLK at 0.1541, mean 0.1551; 0 of 20 port registers over
    lines 99.109 % (at least 90), 1558 of 1572 covered
    branches 98.548 % (at least 90), 611 of 620 covered
    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The mutant draws are those of release 1.5, with the same survivors: partition 8, 91,
100, 103, 107 and 108, top 15, 90, 98 and 105. The fault of
runs/epoch_start_reset_1.rst (the reset of ``epoch_start`` removed) is not among the
draws.

Project checks
--------------

::

    bench cases: 2 run, 2 open, 0 failing
    scan_top: scan shift: PASS, 21 chains, 19630 flops
    scan_decoder: scan shift: PASS, 4 chains, 3144 flops
    reset_top: reset from X: PASS, 401 core and 58 ring cycles checked after release
    reset_decoder: reset from X: PASS, 201 cycles checked after release
    bist_top: memory BIST: PASS, mbist_fail 0 as expected
    workload    482-1645   161.033   15.278       100.850     44.906    0.170    100.0%
    idle_ratio 0.038 limit 0.15 pass
    degraded_ratio 0.571 limit 0.60 pass
    slack check: 18 items, 0 open, 0 failing
    pass SLVT share, whole block: 6.4% (14942 SLVT of 231995 cells)
    floorplan check: passed

Flat timing passed in all 9 modes and corners; its func rows::

    mode   corner   setup_ps  hold_ps  top_setup_ps  top_hold_ps  partition_setup_ps  partition_hold_ps  boundary_setup_ps  boundary_hold_ps  top_port_latency_ps  partition_port_latency_ps  port_skew_ps  result  seconds
    func   slow     25.6      25.6     33.6          25.6         25.6                30.8               110.5              72.5              475.8                488.8                      13.0          passed  384
    func   fast     177.6     7.4      177.6         7.4          261.1               10.6               405.8              35.4              253.9                260.8                      6.9           passed  393
    func   typical  141.1     14.8     141.1         14.8         197.1               17.2               305.4              52.3              334.3                344.0                      9.7           passed  385

Every bad case of the power check failed as it must. Power and drop rest on the
typical-only SRAM models and are estimates.

Against release 1.5
-------------------

Every figure above equals that of *release_1_5* (runs/release_1_5.rst). What the new
sweep changed is the bench's length: the ``resets`` run simulates 162 us instead of
73 us, and the gate-level check, which repeats every run on both netlists of each
level, passed 24 of 24 items at both levels in 851 s (partition) and 1,126 s (top)
in this run.
