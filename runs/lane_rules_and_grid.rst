Lane rules after model checking, and the partition grid
=======================================================

Lane rules
----------

The Murphi models found four faults in the first lane rules (design review,
M1 to M4). The testbench replays each counterexample (scenarios S1 to S5 and the
corrected skew-65 case). On the RTL of commit ``aea9b63`` four runs failed:

::

    line_rate: epochs 5 to 7 read misframed; MAP_ERRORS 10 instead of 5; LOCK_LOSSES 0 instead of 4
    retire:    STATUS 00200515 (lane 0 still locked, link up) instead of only lane 2 locked
    skew:      skew 65: STATUS 00e4000b, lanes 1 to 3 must keep their lock
               S2: group 76 aborted, 7 groups lost; S2c: the link never comes up
    three_lanes: the last group aborted when lane 3, 20 beats ahead, went silent after its last beat

The RTL of commit ``d16d242`` decides an epoch's map once every locked lane and
every lane about to lock has its AM, reads only the lanes counted in the map, drops
the lanes that the read waits for on an overflow, and does not read an epoch under a
kept mask. Two older faults showed up on the way and were fixed with it. A beat
written straight into a deskew slot in the cycle that slot was popped lost its epoch
marker, so the read never started and the healthy lanes overflowed. A lane that lost
lock after writing its whole epoch was flushed at once, which aborted that epoch's
last group although the interface says it is still read. At 70 beats of skew the
first version still overflowed the healthy lanes, because the map took five cycles
after the beat-65 timeout to decide; it now takes the standing vote at once and
drops the lanes it waited for.

All twelve runs pass at seeds 1 to 3. The workload's latency is 119 cycles (117
before) and the codeword interval 17. The top's synthesis meets 709 ps in the
layout estimate with no spare picosecond (worst path from ``u_map.vote_valid`` to
the epoch length), and the routed top has +30.2 ps of setup and +6.9 ps of hold.

Partition grid
--------------

The partition's static drop was 0.589% (VDD) and 0.592% (VSS) against its 0.4%
share, worst at the upper buffer macro. The two buffer macros draw about 43% of the
partition's power, 7.3 mW each as sign-off counts them (Liberty's 4.84 mW plus the
2.5 mW of the limits), and each reached the grid through only two M5 straps per net.
A second spot, 0.428% on VSS, sat at the macros' clock buffers, whose rails end at
the macro halo and were fed from one side. M5 straps now cross each macro every
1.62 um, and one more pair runs beside the row ends in front of the macro pins.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - drop VDD, VSS
     - 0.589%, 0.592%
     - 0.291%, 0.288%
   * - worst macro drop
     - 4.13, 4.14 mV
     - 1.85, 1.89 mV
   * - routed setup, hold
     - +31.7 ps, +7.2 ps
     - +17.1 ps, +8.1 ps
   * - router violations
     - 0
     - 0

The drop figures come from ``signoff run signoff/fec_decoder.toml --only
power,ir,grid,routing``. The straps take M5 room, so setup after global routing
fell to -3.5 ps before repair; sign-off timing was not rerun on this layout.
