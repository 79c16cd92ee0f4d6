Verification gaps after the sign-off
====================================

The whole sign-off (runs/signoff_2.rst) left four gaps in verification. The RTL
stayed frozen at ``3f78096``, and only the reference model, the Murphi pipeline
model, the bench, the macro models and the gate-level BIST checks changed.

Lane retired by its own AM
--------------------------

A locked lane whose own field decodes to a mask without its lane number writes blank
beats, so the epoch must not be read when the combined map makes that lane active
(Cinclodes-FEC interface, "Combined map"). The RTL has had this rule since the top was
gated, but the reference model read such an epoch, and no bench run reached it.

The model's receiver now drops the epoch at its read start and counts one
``ALIGN_ERRORS``, as for any other unreadable epoch. Its new test damages every field
copy of lane 1 alike so that it announces 0xD while the other three lanes announce
0xF. Epoch 3 is not read, lane 1 keeps its lock, and epochs 4 and 5 are read. The
test fails on the model before the change (``assert not True`` on the epoch's
``readable``). A second test retires lane 1 through every AM and checks that the
epochs are read at three lanes and again at four.

The bench's ``retire`` run now ends its first part with the same case. After the
failing lane has been added back, its AM of one epoch announces the mask without it
on all four field copies, while the other lanes keep 0xF. The run checks that the 3
groups of that epoch are skipped, that the next epoch's group 0 comes next, and that
``ALIGN_ERRORS`` rises by one while ``LOCK_LOSSES`` and ``MAP_ERRORS`` stay. We built
the bench against a copy of the RTL without the blank-lane term in ``lane_map.v``,
and the run failed there with 7 errors, the first of them a flit that starts no
expected group.

Signal watchdog in verify
-------------------------

The Murphi pipeline model had lanes in search or locked only, and its watchdog
acted on locked lanes. Its lanes now verify: a good AM takes a lane from search to
verify and the next one to locked, a plain beat at the AM position ends the verify,
and the watchdog returns a verifying lane to search. The model-checking section of
the specification says what this leaves out.

The cover ``width changes between epochs`` (a read while the next epoch of another
width is decided and readable) was then no longer reached. In the old model it was
reached only by a lane that lost its signal and locked again at the very next AM,
which the lane rules do not allow. The cover now asks for a read while the next
epoch, of another width, is decided, whether or not that epoch is readable.

Partition BIST fail flag
------------------------

The macro models faulted all four partitions alike, so a mutant that lost one
partition's fail flag was hidden by the other three. The models now take
``+fault_path=A,B,...``, matched against each instance's path, and
``+fault_step_ns=S``, which gives entry ``k`` its own window. The ``mbist`` run faults
both buffer macros of partition 0, then of partition 1, 2 and 3, 3 us each, and every
test in a window must give ``mbist_fail`` 1 and the test after the last window 0::

    NOTE ... second test, fault in u_decoder0: mbist_done after 1290 cycles, mbist_fail 1
    NOTE ... fault in u_decoder1: mbist_done after 1290 cycles, mbist_fail 1
    NOTE ... fault in u_decoder2: mbist_done after 1290 cycles, mbist_fail 1
    NOTE ... fault in u_decoder3: mbist_done after 1290 cycles, mbist_fail 1
    NOTE ... after the last fault window: mbist_done after 1290 cycles, mbist_fail 0

The first version named one macro in each partition (``u_decoder0.u_symbol_buffer.u_ram_low``
and so on). It passed on the RTL but failed the sign-off command's netlist simulation
of the partition (``gatesim``, 22 of 24 items, in a whole run of ``fc051c0``), because
the command's flattening renames the macro instances of a netlist
(``u_decoder0.u_u_symbol_buffer.u_ram_low.u_memory``), so no entry matched and no
fault was set. Entries that name only the partition match in the RTL and in every
netlist. With them, ``signoff run --only gatesim`` passed 24 of 24 items at both
levels, and ``--only bench`` passed at the top.

With a list entry that matches no macro the run fails (``mbist_fail 0 with a stuck
RAM bit``). The top's mutant 2, which inverts ``u_decoder1.mbist_en_q`` in that
partition's fail output, is now caught by this run. We ran it again with the old
``mbist`` and ``mbist_fault`` plusargs on the same mutated bench, and both passed,
so the old runs could not see it. In the partition's own check, whose mutants sit in
every copy, the fail output stuck at 0 (mutant 4) was caught by the old runs as
well, so the partition's count does not move.

At gate level, ``make gate-bist-top gate-bad-bist`` on the final netlists of this
branch (``make gds PNR_THREADS=4 SYNTH_THREADS=4``) passed, with a new check that
faults the macros of ``u_decoder2`` alone. It must flag, and it fails as it must
without ``+expect_fail``::

    bist_top: memory BIST: PASS, mbist_fail 0 as expected (1 s)
    bist_top_fault: memory BIST: PASS, mbist_fail 1 as expected (2 s)
    bist_top_one_partition: memory BIST: PASS, mbist_fail 1 as expected (1 s)
    bist_decoder_ram_fault: failed on a bad input, as it must
    bist_top_ram_fault: failed on a bad input, as it must
    bist_top_one_partition: failed on a bad input, as it must

``make gate-bist-decoder`` passed as well. The gate-level scan and reset checks were
not run again, since nothing they use changed.

Results
-------

``make model-test`` passed (88 tests). ``make bench-top`` and ``make bench-decoder``
ran the sign-off command with ``--only lock,design,bench,coverage,mutants``. The
before figures are those of runs/signoff_2.rst, on the same RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_2
     - this run
   * - top, lines / branches
     - 99.87% / 99.65%
     - 99.87% / 99.65%
   * - top, mutants all / control
     - 27 of 30 / 16 of 20
     - 28 of 30 / 16 of 20
   * - partition, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - partition, mutants all / control
     - 27 of 30 / 15 of 20
     - 27 of 30 / 15 of 20
   * - bench, all 12 runs in the simulator
     - 2.2 s (a check run of this branch before the changes)
     - 3.6 s (other jobs loaded the machine; 2.1 s alone)

``make model`` (two threads, five minutes a checker) passed all four checkers, while
other jobs loaded the machine. A first run on one thread (``THREADS=1 LIMIT=900``),
made while the bench checks held the other threads, took 121, 215, 198 and 394 s.

.. list-table::
   :header-rows: 1

   * - checker
     - states before
     - states now
     - time now
   * - message model, liveness included
     - 1,684,504
     - 1,684,504
     - 91 s
   * - pipeline model, liveness included
     - 300,847
     - 520,162
     - 159 s
   * - message model, skew 2, safety only
     - 5,323,330
     - 5,323,330
     - 97 s
   * - pipeline model, skew 2, safety only
     - 1,241,584
     - 2,132,308
     - 198 s

The skew-2 pipeline checker took 116 s before and is now the longest, at about two
thirds of the limit.

Both of the pipeline model's rules turned back to their plain reading still give a
counterexample in the wide model (``make -C model/murphi`` on the two
``plain/lane_pipeline.*.log`` targets, one thread, 55 s together): the joint read of
every locked lane fails ``lanes read together hold different beats``, and keeping the
lanes that the read waits for fails ``buffer of a lane within the skew limit
overflows``. The message model did not change, so its four counterexample rules were
not run again.

Left open
---------

The partition's survivors of this run are the root clock gate's clock inverted
(mutant 7), ``read_pending`` stuck at 1 (8 and 103, power only), ``test_mode`` stuck
at 1 at the BIST clock gate (28), the reset constant of ``data_first`` (100) and three
enables of the buffer clock gate (91, 107, 108). The proof found 7 and 28 to change
an output, and both also pass the old ``mbist`` and ``mbist_fault`` runs, so they are
not a loss from this change. signoff_2 names a different set for the partition, and
we did not find out why from its record.

The top's lines 504 and 505 of register_ring.v (a counter at 2^32 events) and the
saturating arm at line 320 of lane_health.v stay uncovered. The health window sum
saturates at 2^17 corrections of one lane in one window, at most 60 a group, so about
2,200 groups or 150,000 cycles of full load (some 5 s in the simulator). That fits
the bench's 40 s, but it would more than triple the time of the runs that the gate
and mutant checks repeat on every mutant and netlist, so we added no run for it.

The top's survivors of this run are a read enable stuck at 1 (power only), the ring
reset synchronizer's clock inverted, the reset constant of the control's
``data_first``, the snapshot words' reset value, ``read_pending`` stuck at 1 in one
partition's symbol buffer, and the health window restart when a window of 0 is left.
No run can see the first five: the macro holds its read data, so loading it in every
cycle changes nothing, and the two reset values are reloaded before use. The last one
needs a charge in the one cycle in which the window leaves 0, which we did not get
to.
