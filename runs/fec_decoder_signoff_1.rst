Whole sign-off of the partition, first run
==========================================

``signoff run signoff/fec_decoder.toml`` on the routed partition of 10:02 (RTL of
commit ``11d5289``), in 9 minutes on 8 cores. 25 checks passed. It failed three:

::

    FAIL  ir           0 of 2 items passed, 540 s
            fail drop/VDD: 0.58943 % (at most 0.4), 4.13 mV at u_symbol_buffer.u_ram_high.u_memory (90.212, 18.048)
            fail drop/VSS: 0.59157 % (at most 0.4), 4.14 mV at u_symbol_buffer.u_ram_high.u_memory (90.212, 17.664)
    FAIL  mutants      0 of 2 items passed, 567 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fec_decoder: run once with --record, and commit it

Figures it printed: setup slack +43.8 ps, hold +10.3 ps, power 34.2 mW (typical
corner, workload run through the top's bench at ``dut.u_decoder0``), die 11,651 um2,
cell area 6,762.7 um2, 46,900 synthesized cells of the 136,000 planned in the
limits. Of the passes, equivalence and the RTL comparison ran with ``scan_en`` and
``test_mode`` at 0; 232 of 9,814 compare points of the RTL comparison rest on random
simulation (Chien's Omega terms). DRC ran on 36 of the die's 130 windows.

The drop builds up at the upper buffer macro on the east edge, which draws its
2.5 mW through the M5 and M6 straps over it. The mutant survivors are enables that
only save power, the partition's own BIST fail path (masked by the top's, because the
faulty-RAM run faults every macro), and a constant in the solver's degree. Both are
listed in signoff/pending with their figures.
