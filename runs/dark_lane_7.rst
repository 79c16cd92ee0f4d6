The deskew pair read: a retired latest lane back ahead keeps its lock
=====================================================================

On the RTL of release 1.5 a lane that goes dark while it is the latest lane, is
retired by the next masks and comes back 60 beats ahead of the lanes left overflowed
its buffer and lost its lock again (design review G3). The loss leaves the read
behind the lanes left by their lead over the lost lane, made of the abort fill of the
cut group and the next epoch's beats that they already hold. The skip of a cut
epoch's rest took back only what the fill did not cover, and a read of one beat a
cycle a lane won the rest back only at AMs and at valid gaps. A lane that returned
60 ahead then needed 60 + lag + 3 places. The retired lane sweep failed 83 of 2,380
returns this way (runs/dark_lane_4.rst).

Fix
---

The deskew buffer stores three 82-bit beats (data, epoch marker, blank flag) in
every two 128-bit rows of its macro pair, written with the macros' bit masks, so a
read returns one beat or, with the 46 bits kept from the read before, two. A macro
read is issued in the cycle of the pop that frees its slots, and a beat alone in
the macros comes from a register copy of the last beat written. At three and two
lanes the read control pops two beats from every lane of the read when each holds
two beats of the epoch (``pop_pair``), except in the first three pops of an epoch,
and at three lanes only while the gearbox will hold at most one chunk as the pair
arrives. The rank stage takes the pair's second beats and the gearbox gathers up to
seven chunks. Full width keeps one beat a cycle. The partition does not use the
RAM wrapper's new write mask, and its synthesized netlist is the same as release
1.5's, byte for byte (``cmp`` of both syntheses).

Traces of the read
------------------

Scratch builds with a probe of the buffers' occupancy, on the custom retired cases
below, with every ``lane_valid`` high:

.. list-table::
   :header-rows: 1

   * - case
     - lanes left hold when the narrow read starts
     - and later
     - 1.5
   * - four lanes, lane 2 20 beats behind, dark at data beat 190, back 60 ahead
       (``+retired_custom=4,15,2,20,20,0,20,191,1,1``)
     - 23 beats each (cycle 1420)
     - 3 at cycle 1520, then 2 to 3
     - ``LOCK_LOSSES`` 2, ``ALIGN_ERRORS`` 5, epochs 9 and 10 lost
   * - three lanes, lane 0 20 beats behind, dark at beat 261, back 60 ahead
       (``+retired_custom=3,7,0,0,20,20,20,261,1,1``)
     - 17 beats each (cycle 1555)
     - 3 at cycle 1625
     - not run

The read gains about one beat in five cycles at three and at two lanes. In steady
three-lane traffic the latest lanes' buffers hold 2 beats where release 1.5 held 4.

Bench
-----

Run ``uncorrectable`` gains retired case 9: lane 2 runs 20 beats behind the other
three, goes dark from its data beat 190, the masks of six epochs leave it out, and it
sends again from its AM of the second epoch after the loss, 60 beats ahead::

    ERROR at 64749.071 ns, cycle 91324: retired case 9: ... (the dark lane alone): LOCK_LOSSES 3, expected 1     (1.5)
    NOTE at 63959.245 ns, cycle 90210: retired case 9: width 4 mask 1111, lane 2 dark at beat 191, retired by the next mask for 6 epochs, back 60 beats ahead, ahead 20 20 0 20: ALIGN_ERRORS 1, LOCK_LOSSES 1, 1 flagged, ..., latency after the return 119 to 119, 0 errors

With the mend the read runs up to two beats closer to the writes at three and two
lanes, so the drop of a dark lane that the read waits for comes up to two cycles
sooner. Four cases of the retired lane sweep (2196, 2209, 2223 and 2236, three
lanes, the dark lane 12 or 13 beats ahead of the latest lanes, another lane 60 to
63 ahead) were dropped before the watchdog beside a buffer of 62 beats and counted
one ``ALIGN_ERRORS`` more than the bench's four-lane drop model allowed. The
interface now gives the lead at which that count starts as about 56 at four lanes
and about 58 at three and two, and the bench's drop model takes the read up to two
beats closer below four lanes, accepting both counts where that changes the count.

Figures
-------

Every run below is a Verilator 5.046 build of the top's bench made as the sign-off's
bench command does, at ``core_clk`` 0.709 ns, seed 1, one thread a shard, with the
bench of ``4a9cfaf``. "1.5" is the RTL of ``362c116`` and "mended" that of
``04db446``.

.. list-table::
   :header-rows: 1

   * - run
     - 1.5
     - mended
   * - retired lane sweep, 2,380 cases
     - 83 fail (those of G3)
     - pass; full-width latency after the return 119 cycles, 121 to 122 with gaps
   * - dark lane sweep, 7,728 cases
     - pass
     - pass; four lanes 119, 122 with gaps
   * - skew rule sweep, 435 cases
     - pass
     - pass; up to 119, 122 with gaps
   * - twelve sign-off runs
     - ``uncorrectable`` fails on retired case 9
     - pass; ``workload`` latency 119, codeword interval 17; ``line_rate`` 122
   * - ``return_ahead`` cases 0 and 1
     - both fail
     - both pass (``make bench-cases``: 2 run, 0 open, 0 failing)

On the same mended RTL, the bench before and after the drop model differs in the
result lines of the four cases alone, out of 10,543 sweep cases. The drop model
still fails on bad inputs: scratch copies of the RTL without the dark drop's count
fail 671 retired and 1,854 dark lane cases. Copies with the count taken without the
crowded condition fail 4,014 dark lane cases, with the crowded threshold at 56 beats
173, and at 64 beats 341 retired and 551 dark lane cases.

A clean-clone run of ``.ci/run`` on ``04db446`` (eight threads, beside other jobs)
passed 23 of 23 steps in 2,616 s. The top's bench there covered 99.34% of lines and
98.80% of branches and caught 28 of 30 mutants (one proved equivalent) and 17 of 20
control mutants (one equivalent).

Mutant survivors
----------------

The top's survivors in that run are 15, 25, 90, 99 and 105. 15, 90 and 105 are the
changes of the same numbers in runs/mutants_5.rst, and 99 is that record's 98 (the
reset value of ``data_first``), all seen there to change nothing at the ports. 25 is
new: in lane_crossbar.v, bit 3 of a lane's slot marks stuck at 0 where the read
selects the mark of the slot after its current pops. That select takes
``taken``, the pop count of the cycle, which is 0, 1 or 2, so bit 3 is never
selected and the mutant cannot change any output. This rests on that argument, not
on a proof.

Not checked
-----------

- Memory BIST writes whole words, so it does not test the deskew macros' write masks
  (design review P3).
- The Murphi models were not changed or run (design review P6).
- The widened drop model accepts either ``ALIGN_ERRORS`` count in 103 cases at three
  and two lanes, where the RTL needed it in 4, so a missing early-drop count there
  would not be seen in those cases. The dark lane sweep still catches the scratch
  faults above.
- Uncovered in the twelve runs: the pair read's refill of a blank second beat
  (lane_deskew.v, line 389), which needs a retired lane in the read with a backlog,
  and the skip when the next marker is among the slots (lines 195 to 198 and 229).
