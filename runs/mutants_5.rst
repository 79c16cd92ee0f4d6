Survivors of the release 1.3 mutant draws
=========================================

The sign-off of release 1.3 (*release_1_3*) passed the mutant check at both levels,
but left survivors. At the partition (drawn with the top's bench, seen at
``u_decoder0``) they were 8, 91, 100, 103, 107 and 108. At the top they were 15, 30,
90, 98 and 105. We looked at each one to decide whether the bench can catch it at the
block's ports.

Method. Each mutant was applied by hand to a scratch copy of the RTL (commit
``016c3ea``), and the copy was built with the sign-off's simulator command at -O0.
Two scratch-only additions went into each build. One kept running hashes of the
top's ports at every core and ring edge, and of each partition's ports (outputs
qualified by their valid, and ``out_data`` in every cycle). The other counted, on the
real RTL, the cycles in which the mutated term would make a difference. "Identical"
below means that every hash equalled the real RTL's in all twelve runs. The mutant
check itself was not run again, so the kill of 30 rests on the scratch copy.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - top 30
     - register_ring.v:352, a clear request that does not wait for the previous
       acknowledge to fall
     - Caught by run ``ring``. A second ``CLEAR`` written 44 ring cycles after
       the first, with the core clock slowed to 40 ns as in ``writes_while_busy``,
       lands while the first acknowledge is still high. The mutant reads
       ``register 0x11 is 21`` (BENCH FAIL, seeds 1 to 7), and the RTL reads 0.
       At 709 ps the acknowledge returns within the 7 ring cycles between two
       writes, so the branch needs a slow core clock.
   * - top 90
     - lane_crossbar.v:375, the ``group_beat != 0`` term of ``busy`` removed
     - Not visible. Whenever a group is partly sent, another term of ``busy`` is
       high, because delivery stops inside a group only at a cut, and the abort
       fill then holds ``busy``. The term stood alone in no cycle of the twelve
       runs nor of the ``dark_lane``, ``skew_rule``, ``dark_retired`` and
       ``return_ahead`` runs, and the port traces are identical. A model check of
       the crossbar alone with free inputs found only two ways to expose it, both
       outside the lane rules (an epoch one beat long, and an epoch that starts
       one beat after another without a cut). This is an argument backed by
       simulation, not a proof.
   * - top 98, partition 100
     - fec_decoder_control.v:260, reset value of ``data_first`` inverted
     - Not visible. A model check of the original against the mutated
       ``fec_decoder_control``, for any inputs and resets, proved every output
       equal, and ``output_first`` equal whenever ``output_valid`` is high, which
       is the only way the partition uses it. The same check with ``port_valid``
       stuck at 0 fails, so it is not vacuous. Port traces are identical.
   * - partition 107
     - fec_decoder_control.v:259, ``port_valid`` stuck at 0
     - Not visible. ``port_valid`` only holds ``busy``, which only keeps the root
       clock gate open. Without it the root clock stops one edge earlier after
       ``enable`` falls, at an edge where every register would have kept its
       value. The term alone held ``busy`` in 10 of the 12 runs, and the port
       traces are identical, ``out_data`` in every cycle included.
   * - top 15
     - fec_ram_128x64.v:25, the high macro of ``u_decoder0`` read in every cycle
     - Not visible in specified behaviour. Eleven runs are identical. In ``mbist``
       every flag, counter, ring frame and BIST output is identical, and only the
       data of the group flagged uncorrectable during BIST differs, which the
       interface says is not to be trusted.
   * - partition 8 and 103, top 105
     - fec_symbol_buffer.v:93 and 103, the read data register loaded at every
       buffer clock edge
     - Not visible. The top's ports and the partitions' valid outputs are
       identical. Only ``out_data`` with ``out_valid`` low differs, in the two BIST
       runs.
   * - partition 91 and 108
     - fec_decoder_control.v:330 and 340, the buffer clock enable held at 1
     - Not visible. The buffer clock gains edges without any macro enable, and
       the port traces are identical, ``out_data`` in every cycle included. The
       cost is power only.

The new case in ``ring`` adds about 1,450 core cycles. All twelve runs passed on
the bench with it (``signoff run signoff/cinclodes_fec.toml --only
lock,design,bench``), in 9.1 s of simulation together.

The CI trial of ``d4c947b`` (a clean clone, ``.ci/run`` on eight threads) then ran
the mutant check and coverage on the new bench::

    cinclodes_fec 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    cinclodes_fec 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
        survivor 15, 90, 98, 105
    cinclodes_fec lines 99.108 %, 1555 of 1569; branches 98.544 %, 609 of 618
    fec_decoder 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    fec_decoder 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
        survivor 8, 91, 100, 103, 107, 108

The sign-off's gate-level check then ran the twelve runs of the new bench on the
release 1.3 netlists, in a byte copy of the release clone with only tb/ taken from
``ffddcb7`` (``signoff run signoff/LEVEL.toml --only lock,design,gatesim``)::

    cinclodes_fec  PASS  gatesim      24 of 24 items passed, 1578 s
    fec_decoder    PASS  gatesim      24 of 24 items passed, 1582 s

Each item is one run on the synthesized or the final netlist, from four start
states. The framing and decode BIST flags of a partition, held at 0, were also
tried, though they were not drawn. Their port traces are identical at the top,
because the top's interface holds ``mbist_en`` until ``mbist_done`` and no codeword
is framed or decoded across the end of BIST. Only the partition's interface, for a
short ``mbist_en`` pulse, defines them.
