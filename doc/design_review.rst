Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements
and the plan, and who worked concrete cases through it. A second reading of the plan
followed. Each finding below was checked against the plan and the kit, and the plan
was corrected without easing a requirement. The tests and runs named in the last
column are those of the testbench (tb/) and of the flow (runs/).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The uncorrectable status needs the root count over all 544 positions. It is
       ready about 63 cycles after a group's first flit, so flagging the first flit
       would need about 185 cycles of latency.
     - The status travels with the codeword's last beat and is given on the group's
       last flit, which carries its last data symbols. Earlier flits carry no
       status.
     - Bench run ``uncorrectable`` (16 errors, Lambda with roots outside positions
       0 to 543, aborted group): flags on exactly the last flit, latency unchanged.
   * - R2
     - high
     - A 64-entry ring that stores the AM and has a write-to-read delay holds only
       about 61 beats of skew.
     - No AM row, a marker bit on the first data beat, the read starts from the
       latest lane's input register, and a four-entry register extension gives 68
       entries. Skew above 64 is an alignment error.
     - Bench run ``skew``: 64 beats with opposite gap phases (no loss), 65 beats
       (error counted, no corrupt flit).
   * - R3
     - high
     - With synchronous resets and gates that open only on valid, a gated register
       sees no edge during reset, so a stale ``out_valid`` or a half-searched
       codeword survives it.
     - Every gate enable ORs in the reset, SRAM enables are held low in reset, and
       each reset's minimum length is derived from the chain it must clear.
     - Four-state reset simulation; bench run ``resets`` (minimum lengths, alone
       and together, mid-traffic, random start, access in the first cycle after).
   * - R4
     - high
     - A root gate that follows only the input valid strands the last codeword
       inside the partition when traffic stops.
     - The root enable is ``enable`` OR the partition's busy flag OR reset, and a
       decoder outputs a codeword's 68 beats back to back once its solver result is
       ready.
     - Bench run ``idle``: every flit of the last group arrives before idle, and
       the idle power window starts after the drain.
   * - R5
     - high
     - In ``mbist`` the functional enables are 0, so the partition BIST and its
       macros get no clock.
     - ``mbist_en`` is ORed into every gate in front of a macro or a BIST
       controller and drives each partition's ``enable``. The RAM wrappers select
       the BIST's port while it runs.
     - Bench runs ``mbist`` (pass) and ``mbist_fault`` (a stuck bit in a RAM model
       reported as a fail); BIST on the final netlists.
   * - R6
     - high
     - A checkerboard 50 um bump array gives each rail about one bump per 5,000 um2,
       so a top share of 1.8% was out of reach with a stock mesh.
     - The split is 0.4% in a partition and 2.0% at the top (2.4% at full load,
       3% at 1.25 times), with a dense M8 and M9 mesh and every strap under a pad as
       a feed point.
     - Early IR run on the first placed top; ``signoff`` ir at both levels.
   * - R7
     - medium
     - A root-gate enable register clocked ahead of the tree is a port register
       about 250 ps early, which fails the port-register skew check.
     - The enable register is an ordinary balanced leaf beside the gate, and its
       path to the gate comes straight from it.
     - ``signoff`` clocks at the partition; the enable-to-gate path in the placed
       timing record.
   * - R8
     - medium
     - The solver loop estimate used SLVT delays and a five-level tree. With six
       XOR levels it is about 700 ps in RVT, and an all-SLVT solver alone would use
       the whole SLVT cap.
     - The loop is budgeted in LVT (about 530 ps with derate), SLVT only for repair.
     - Placed timing of the solver loop at SS; SLVT share script at each level.
   * - R9
     - medium
     - The throughput figure as first defined read 19 at line rate and 18 with the
       AM bubble, failing a correct design.
     - The workload holds every ``lane_valid`` high except on AM beats, and the
       figure spans ``3M`` groups less the AM cycles, over ``12M`` codewords,
       rounded up.
     - Bench run ``workload`` (``FIGURE codeword_interval_cycles``) and its loss
       check.
   * - R10
     - medium
     - The latency table assumed valid in every cycle. At line rate a codeword takes
       about 72 cycles to arrive, which eats about 5 cycles of margin.
     - The design takes 119 cycles at full rate, and the bench checks 130 in every
       full-width run, gaps included, and exactly 119 in every run without gaps.
     - Latency assertions in bench runs ``line_rate`` and ``workload``;
       ``FIGURE latency_cycles`` in ``workload``.
   * - R11
     - medium
     - About 110 cycles of codewords decode after a map switch. Mapped back with the
       new map, a retired lane's corrections are charged to healthy lanes.
     - An epoch tag travels with each codeword through the partition, and lane
       health charges corrections with that epoch's map and the gearbox phase
       rebuilt from the group and beat index, only for correctable codewords.
     - Bench run ``retire``: a failing lane retired under full load, no healthy
       lane flagged.
   * - R12
     - medium
     - Choosing the parallelism nearest 68,000 cells picks 4 whenever 8 synthesizes
       above about 88,000, and at 4 the throughput and latency targets fail.
     - Keep 8. Use 4 only above about 110,000 synthesized cells a partition, and
       correct the planned size to the measured count otherwise.
     - First synthesis at both settings, recorded in runs/.
   * - R13
     - low
     - The keep-out was given by its centre 8 um above the south edge, which put
       7 um of it outside the die.
     - The keep-out is a box whose lower edge lies 8 um above the south edge, with
       its centre at 60% of the width.
     - Floorplan check script.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The AM lies outside the RS code and is damaged with a probability of about
       20% per lane at full error load. A switch from four lanes to three with a
       damaged width on one lane makes that lane expect its next AM at the wrong
       beat, and a crossbar that used its copy would scramble the epoch.
     - The AM carries four copies of a checked field word and a three-of-four
       pattern. A field decodes only when two good copies agree. The port combines
       the locked lanes' fields into one map, which sets every lane's AM spacing and
       the crossbar. With no decodable copy the previous map is kept and counted.
     - Bench runs with damaged AM symbols in ``retire`` and ``three_lanes``;
       Murphi message model.
   * - S2
     - high
     - A decoder that outputs at its input cadence overflows its 128-entry buffer
       when two lanes return to four, and never drains when the lanes stop.
     - Once a solver result is ready, the decoder reads, corrects and outputs the
       codeword's 68 beats in consecutive cycles at every width. At most 109 entries
       are then in use.
     - Bench run ``retire`` (lanes added back under load); partition unit bench
       with gappy input.
   * - S3
     - high
     - A lane that stops in the middle of a group leaves the decoders with a partial
       codeword: kept, it shifts every later codeword; dropped, the group is lost
       without a flag; and if all lanes stop the busy flag never falls.
     - A mapped lane that loses lock (16 cycles without valid, overflow, missed AMs)
       stops the read. The top completes the open group with zero beats marked
       ``in_abort``, which forces the uncorrectable status, and resumes at the next
       readable epoch.
     - Bench run ``uncorrectable`` (lane stopped mid-group).
   * - S4
     - medium
     - The flushed last flit mixed fill with data and nothing marked it, and the
       rotator's offset after a restart broke the user's group count.
     - Every group ends with its own flit, ``flit_last``, holding the last 8 data
       symbols and zeros: 65 flits per 68 cycles, no rotator and no flush.
     - Every bench run checks ``flit_last`` and the data of the last flit.
   * - S5
     - medium
     - A reset of one clock domain alone was not defined: after a core reset the
       core could restart with the reset ``M`` while the ring register reads 4, and
       a ring read of a core value in flight could wait forever.
     - The ring domain sends its configuration to the core continuously, so a core
       reset keeps the written values. A snapshot or clear cut by a core reset ends
       with an error status. A ring reset returns the ring registers to their reset
       values, which the core then receives like any write.
     - Bench run ``resets`` (``M`` = 2 kept over a core reset, core reset in each
       cycle of a snapshot).
   * - S6
     - medium
     - The plan put the status on beat 64, but Chien search reaches position 0 in
       beat 67, and dropping the parity beats in the partition hides parity
       corrections from lane health.
     - The partition outputs all 68 beats with the status on beat 67, and the
       assembler holds the group's last flit for three cycles.
     - Bench runs check the flags' flit; lane health counts in ``retire``.
   * - S7
     - medium
     - The partition's drop analysis fed its M6 straps over their whole length,
       while the top feeds them only at the vias from its M7 straps, every 2.7 um.
       The drop along M6 between two vias was counted at neither level, and the
       two shares (0.4% and 2.0%) already take the whole 3% at 1.25 times full
       load. The partition pitch of 106.272 um is no multiple of 2.7 um, so the
       four copies met the straps at four different offsets.
     - M7 straps every 2.592 um, 41 to the partition pitch, so every copy gets the
       same 851 vias per rail. The partition's analysis is fed at those vias,
       which ``make signoff`` writes from the routed top and checks to be equal
       for all four copies. The floorplan stops on a pitch that breaks this.
     - ``signoff`` ir of the partition at the vias (run ``partition_feed``,
       0.286% VDD, 0.310% VSS); ``make partition-sources-bad`` in CI.

Model checking
--------------

The Murphi models of the lane-map switch (Cinclodes-FEC specification, "Model checking of
the lane-map switch") found four more faults in the lane rules.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - Reading every locked lane together took a lane that locked while an epoch was
       being read into that epoch one beat off, so the next epoch was lost or read
       misaligned.
     - Only the lanes counted in the epoch's map are read. A lane that locks later
       keeps its beats for the next epoch.
     - Bench run ``three_lanes`` (scenario S1: lane 3 locks 20 beats into a read);
       pipeline model.
   * - M2
     - high
     - A silent or lagging lane made the healthy lanes' buffers overflow, and the
       healthy lanes lost lock. A lane more than 64 beats late kept the link down.
     - The lanes that the read or the map waits for lose lock, and the read goes
       on without them.
     - Bench run ``skew`` (scenarios S2 and S2c, and the corrected 65-beat case);
       pipeline model.
   * - M3
     - medium
     - The time of the map decision was not stated. At bring-up the first lane to
       lock decided an epoch alone, and lanes locking a few beats later could not
       join.
     - The decision waits for every locked lane's AM and for verifying lanes whose
       third AM is due within 72 beats.
     - Bench run ``workload`` (scenario S3: lanes 0, 2, 4 and 6 beats apart);
       message model.
   * - M4
     - medium
     - An epoch read under a kept mask after a width change counted the wrong
       length, and a lane locking then read with the others beats off.
     - An epoch whose mask was kept is not read, and a locked lane that finds no AM
       candidate at the next AM position returns to search at once.
     - Bench runs ``line_rate`` (scenario S4) and ``retire`` (scenario S5); message
       model.

Testbench
---------

A scenario written from the Cinclodes-FEC interface ("Combined map", "Deskew and lost
alignment") found a fault in the lane logic itself.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - high
     - A lane kept its deskew buffer on a lock loss only when the watchdog or a skew
       loss fell exactly at the AM position. A lane 60 beats ahead that lost its
       signal two beats into an epoch, or a lane at its fourth missing AM, flushed
       an epoch it had sent in full while that epoch was being read. The open group
       was aborted and the rest of the epoch lost.
     - The buffer counts the beats queued ahead of the newest epoch marker and
       keeps them at a loss, and a loss by missing AMs keeps the whole queue like
       the other losses at the AM position. The read takes the kept beats, and the
       rest is flushed when the next epoch's read starts without the lane.
     - Bench run ``skew`` (lane 0 dark, lane 1 with four missing AMs); model tests
       of both cases.

Release 1.1 change
------------------

In release 1.0, a lane far ahead of a lane that went dark late in an epoch could
overflow its deskew buffer and lose its lock, against the skew rule of the interface.
The plan for the change was read against the released design by a reader who had
only the requirements and the plan, and corrected before the work, without easing a
requirement. D1 is the budget that the change rests on, and E1 to E6 are the
corrections to the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - high
     - A lane 64 beats ahead holds 68 beats, every place of its buffer (64 of skew
       and 4 of the write-to-read pipeline). When another lane goes dark the read
       waits up to 11 cycles for it (the 16-cycle watchdog, less the 7 beats the
       read still takes from the dark lane, plus 2 to act) while the other lanes
       keep writing. The drop for a full buffer cuts that wait at 68 places, but
       the next epoch's read then waited 4 cycles more for the abort fill after the
       last group of an epoch, or 3 for the map decision when the lane went dark
       before its AM, with no lane left to drop. A lane 50 beats ahead needed
       50 + 4 + 11 + 4 = 69 places.
     - An epoch that cannot be read does not wait for the fill, and a map that the
       loss completes is decided as soon as the votes of the lanes that took its
       AM are in, three cycles after the newest of those AMs, so nothing holds a
       start once no lane is left to wait for, and the lane ahead peaks at 68. The epochs not read after the loss are drained lane by lane
       without storing their beats, which removes the wait's backlog of up to 11
       beats before the next epoch that is read: its groups take 119 cycles again,
       and a lane that comes back far ahead finds room.
     - Bench run ``dark_lane``, 7,728 cases without a lock lost by another lane
       (run recorded in runs/dark_lane_1.rst), and its default draw in
       ``uncorrectable``.
   * - E1
     - high
     - A 130-cycle limit on every group at three and two lanes cannot pass: a group
       of 2,176 symbols takes about 91 and 136 cycles to arrive there, so latency is
       about 142 and 187 cycles.
     - The 130-cycle limit holds for full-width groups, as the requirements state,
       and the bench reports the others.
     - Bench run ``dark_lane``: every full-width group within 130 cycles, and
       exactly 119 without valid gaps; 142 to 147 cycles at three lanes and 187 to
       194 at two reported after an active lane's return (run recorded in
       runs/dark_lane_1.rst).
   * - E2
     - high
     - "No other lane counts an alignment error" cannot be observed, because
       ``ALIGN_ERRORS`` is one counter for the port and also counts the epochs that
       the map rules leave unread while the dark lane is still in the mask.
     - ``LOCK_LOSSES`` rises by exactly one, and ``ALIGN_ERRORS`` by exactly what
       the map rules give for the dark lane, so an overflow shows as an extra count.
     - Bench run ``dark_lane``, both counters in every case (run recorded in
       runs/dark_lane_1.rst).
   * - E3
     - high
     - Keeping the new RTL in rtl/ with a reversed patch for the 1.0 base breaks
       the rule for an ECO on a frozen design and repoints every synthesis,
       equivalence and gate-level step.
     - The frozen RTL, bench and scripts stay as they are. The RTL, bench and model
       changes are patches in eco/ that make applies to a copy under build/, and
       the ECO has its own sign-off configuration with the same limits, a frozen
       table and its own targets.
     - ``make -f eco/patch.mk eco-sources`` fails when a patch does not apply
       exactly; the 1.0 bench still passes unchanged (run recorded in
       runs/dark_lane_1.rst). The frozen table passed in the ECO's release run
       (runs/release_1_1.rst), with the moved cells listed (runs/eco_layout_2.rst).
   * - E4
     - high
     - A miss listed as pending after one attempt, with a release run under the
       release bars, fails the release, and the requirements let a miss stand only
       after three recorded attempts.
     - A miss stands only after three different, well-founded attempts. The release
       then goes on without the release bars, and the README says that it is not
       signed off.
     - No miss was left for the release: the record and release runs of 1.1 passed
       with nothing pending (runs/release_1_1.rst).
   * - E5
     - high
     - Flip-flops that the ECO adds come from plain synthesis and would sit outside
       every scan chain, while the scan checks count only scan cells.
     - The flip-flops that the ECO adds (six: two in the map decision, one for
       each lane's drain) are scan flops stitched into the nearest top chain. The
       scan check and the gate-level shift fail on any plain flop outside the
       synchronizers.
     - ``make scan-chains-eco`` and its bad cases, and the gate-level shift of the
       ECO netlist, in the release run (runs/release_1_1.rst).
   * - E6
     - low
     - Mutant draws after the release run would land their better tests after the
       release commit, as happened at release 1.0.
     - Both draws run before the release run.
     - Both draws ran on the ECO configuration, and their three new checks landed
       before the release commit (runs/mutants_3.rst). The record run had the bench
       before them; the release run had the final bench.
   * - F1
     - medium
     - Found by the mutant work on 1.1: when the next epoch's AMs already leave the
       dark lane out of the mask, that epoch can be read, so its read still waits
       for the abort fill, and a lane 52 or more beats ahead loses its lock.
     - Closed in release 1.2 (G2 to G4 below): the next epoch no longer waits for
       the fill, and a dark lane that the read waits for is dropped at once.
     - Bench run ``uncorrectable``, last part, checks the flags
       (runs/mutants_3.rst), and the retire sweep of runs/dark_lane_2.rst.
   * - F2
     - medium
     - Found by the mutant work on 1.1, and present in 1.0: with the other lanes'
       valid gaps bunched three or more beats before the AM of a lane 64 beats
       ahead, the lane ahead finds its buffer full at its AM and the three other
       lanes lose their lock, with a skew of 64 at every epoch start.
     - Open. The interface states where its gap rule does not hold.
     - Bench run ``skew`` checks the positions one and two beats before the AM,
       which pass (runs/mutants_3.rst).

Second ECO
----------

Release 1.2 is a second ECO on the released 1.1 top that ends the cases in which a
lane inside the skew rule still lost its lock. Its plan was read against the released
design before the work, like the plan of 1.1. The rows below are the parts of that
reading that the RTL change and the CI change answer. The budgets are measured with
cycle traces in runs/dark_lane_2.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - Skew was measured only at epoch starts. With each lane's gaps placed in
       opposite halves of an epoch on the latest and the leading lane, the skew is
       64 at both epoch starts and 71 beats in between (77 at two lanes), which no
       68-place buffer holds, so the rule admitted patterns that the buffer cannot.
     - Skew is the lead of one lane over another in every cycle, at most 64, with
       at least 16 valid beats in any 17 cycles (interface, "Deskew and lost
       alignment"). The 68 places are the 64 beats of lead and the 4 of the
       write-to-read pipeline. The bunched gaps of F2 lead by 67 and are stated as
       outside the rule.
     - The skew rule sweep, with the lead exactly 64 at the leading lane's AM, in the
       map decision and at every gap phase of every other lane, at four, three and
       two lanes: 435 of 435 pass on 1.1 and 1.2; the bench fails a case whose own
       pattern leads by more than 64 (runs/skew_rule_1.rst).
   * - G2
     - high
     - The budget of D1 counted the whole abort fill, but the fill runs while the
       rest of the epoch is popped and only its tail delays the next read. Traced on
       1.1 with the next mask retiring the dark lane: the tail is 4 cycles (last pop
       at 1426, the fill's last beat at 1429, the next pop at 1431), and 52 of skew,
       11 of wait, 4 of tail and 4 of pipeline need 71 of the 68 places. Draining the
       next epoch instead would drop groups that 1.1 delivers and break the rule that
       the map switches at a codeword boundary without draining.
     - The fill starts a cycle earlier, in the slot of the first beat popped after
       the loss, so it ends no later than the epoch's remaining beats, and the next
       epoch starts without waiting for it (tail 0). A dark lane that the read waits
       for is dropped after two empty cycles (wait 0). The lane 52 ahead peaks at
       56 places, one 64 ahead at 68. No epoch is drained at a retire.
     - Bench run ``uncorrectable``, last part, and the scratch sweep with the next
       mask retiring the dark lane (runs/dark_lane_2.rst).
   * - G3
     - high
     - The wait leaves the read behind the lanes by up to 11 beats, which only the
       AMs (one an epoch) and the latest lane's valid gaps win back. With the
       retire epochs read, the groups after the lane's return took 126 cycles
       without gaps, 7 beats of backlog after four AMs, and a lane returning 60
       beats ahead needed 60 + 4 + 7 = 71 places and overflowed.
     - The dark drop ends the wait before the lanes gain a backlog, so the groups
       after the return take 119 cycles and a lane returning 60 beats ahead holds
       64. The drop is counted in ``ALIGN_ERRORS`` only while another buffer holds
       60 or more beats, which keeps the counts of 1.1. When the dark lane was the
       latest, the lanes left are still ahead of the read by their lead over it.
       Every buffer skips the rest of the cut epoch in one cycle, and the next
       epoch starts as the abort fill ends. The rest of the lag, the fill of the
       cut group and the beats of the next epoch that the lanes left already hold,
       is won back by the pair read: at three and two lanes the read takes two
       beats a cycle from each lane whenever each holds two, from a buffer whose
       macro pair gives up to three beats in two reads (specification, "Deskew
       buffer and read"; rows P1 to P9 below). The cut group is still delivered
       filled and flagged.
     - Retired lane sweep, 2,380 cases, at four and three lanes, with and without
       valid gaps, with the 130-cycle limit checked on every full-width group after
       the return: every case passes (83 fail on 1.5), and those groups take 119 cycles,
       121 to 122 with gaps. ``return_ahead``, the two returns that failed
       on 1.5, and a four-lane return 60 beats ahead after the latest lane went
       dark at its data beat 190 in ``uncorrectable`` pass, and fail on the 1.5
       RTL. Dark lane sweep (7,728) and skew rule sweep (435) pass
       (runs/dark_lane_7.rst).
   * - G4
     - medium
     - With lanes 1 and 3 64 beats ahead of lanes 0 and 2 and lane 1 dark at its
       beat 200, no lane is waited for, the next epoch waited for the fill tail,
       and lane 3 overflowed.
     - The next epoch no longer waits for the fill, so no lane is held once the
       dark lane ahead is lost by the watchdog.
     - The retire sweep puts the dark lane latest, ahead and in the middle with
       another lane up to 64 beats ahead; the case of the row passes with lane 3
       at 68 (runs/dark_lane_2.rst).
   * - G5
     - medium
     - CI's steps ran as one make call each, 83 minutes in a clean clone, 61 of
       them in the three benches. Run side by side, those calls would race on the
       patched copy of the sources, which each ECO step rebuilds and deletes, and
       on the partition's layout.
     - CI runs as one make over its steps with their real prerequisites, so each
       configuration's patched sources and each layout are built once, within one
       thread budget. The benches of the frozen 1.0 and 1.1 tops run only in their
       sign-off runs.
     - Clean-clone trials of ``make test`` on eight threads (runs/ci_time_1.rst):
       36 of 36 steps passed in 19.7 and 27.5 minutes, with the partition's bench
       the whole critical path. With the 1.1 top's bench added as a stand-in for
       the 1.2 top's, 37 of 37 passed in 45 minutes. With the 1.2 steps, 49 of 50
       passed within 29 minutes, and the 1.2 top's bench, whose build alone took 36
       minutes, did not finish. With that top's coverage and mutant checks left to
       ``make signoff`` while they stand in the pending list, 50 of 50 passed in
       32.7 minutes, the 1.2 top's bench last.

Releases 1.3 to 1.5
-------------------

Two faults of the 1.2 RTL besides G3 were found at the ports of the released top.
Both are mended in release 1.3, which lays out both levels afresh. A third fault (H3)
was found in the 1.3 RTL, and a fourth (H4) in the 1.3 RTL and the releases
before it. Both are mended in release 1.4, which lays out the top afresh. A fifth
(H5), found while H4 was checked, is mended in release 1.5, which again lays out the
top afresh.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - high
     - Memory BIST started in full-width traffic, while flit 4 of a group leaves.
       The RAM wrappers hand the macros to BIST at once, while the partitions and
       the crossbar go on reading them, so from flit 12 on the group carries the
       March patterns and its last flit has ``flit_corrected`` 1 and
       ``flit_uncorrectable`` 0.
     - Each partition records, for the codeword in each of its framing, decode and
       read-out stages, whether ``mbist_en`` was high, and flags it uncorrectable.
       The top completes the group already on the flit port with
       ``flit_uncorrectable`` and drops every later group until BIST has ended and
       the crossbar and decoders are empty. BIST ends every lane's lock as a loss of
       signal does (interface, "Test modes" and "Decoder partition ports").
     - Bench run ``mbist``: BIST raised at flit 4 of a group in traffic, held until
       ``mbist_done``; the group leaves whole and flagged, no flit follows during
       BIST, and the first group after it is intact.
   * - H2
     - high
     - A counter read whose frame meets the assertion of ``core_rst_n`` 5 to 15 ns
       after the ring edge that samples byte 0 ends with status 1 and the value 0.
       The core reset cleared the snapshot words and the snapshot acknowledge on the
       second core edge, while the ring learns of the reset only through its
       two-stage synchronizer.
     - The snapshot words have no reset and change only at a capture. The ring
       selects them only from a completed snapshot until the next start or a reset
       of either domain. The snapshot and clear handshakes are four-phase, with the
       acknowledge resting at its reset value, so a core reset can end an
       acknowledge but never raise one (interface, "Registers").
     - Bench run ``resets``: a core reset swept across the third read of
       ``GROUPS`` in 34 steps of 1.13 ns; every frame ends with status 2 or with the
       snapshot's value.
   * - H3
     - medium
     - A ``SNAPSHOT`` write whose frame meets the assertion of ``core_rst_n`` after
       its address byte ends with status 1, since the status is decided there. When
       the ring sees the core in reset as the frame's last byte arrives, no snapshot
       starts and no error bit is set, so ``SNAPSHOT`` keeps the done bit of an
       earlier snapshot, or stays 0 after a ring reset. Software that waits for the
       snapshot, or reads the counters after a done, is misled.
     - A snapshot start that arrives while the ring sees the core in reset ends at
       once with the done and error bits, as a snapshot that the reset cuts does, so
       a ``SNAPSHOT`` write with status 1 always ends with the done bit (interface,
       "Outcomes where requests meet").
     - Bench run ``resets``: a core reset swept across a ``SNAPSHOT`` write from
       the ring edge that samples byte 0 in 34 steps of 1.13 ns, and in each core
       cycle around its last byte, with ``SNAPSHOT`` at 0 from a ring reset before
       each write. Every frame ends with status 2 and ``SNAPSHOT`` 0, or with
       status 1 and the done bit set.
   * - H4
     - high
     - A lane 20 to 60 beats ahead of the others sends its AM of epoch ``n+1`` and
       then no valid beat until its next AM. The watchdog drops it while its buffer
       still holds beats of epoch ``n``, which it had sent in full, and the buffer is
       flushed. The group of epoch ``n`` open at the drop leaves with
       ``flit_uncorrectable``, the rest of epoch ``n`` is not delivered, and
       ``ALIGN_ERRORS`` counts 4 instead of 3. The alignment marked a loss as
       complete, which lets the deskew buffer hold and drain the epochs written in
       full, only at the expected AM position.
     - Mended in release 1.4. The alignment also marks the loss complete after
       the AM and before the first data beat of the new epoch, so epoch ``n`` is
       read whole at four, three and two lanes (interface, "Deskew and lost
       alignment").
     - Bench run ``uncorrectable``: eight cases with the lane dark after its AM, at
       leads of 20 to 60 beats and four, three and two lanes; epoch ``n`` arrives
       whole with no group flagged, ``ALIGN_ERRORS`` 3 and ``LOCK_LOSSES`` 1. The
       dark lane and retired lane sweeps refuse a cut of the epoch before for a lane
       that sent its AM, and a model test holds the same case.
   * - H5
     - high
     - A lane goes dark at its AM beat of epoch ``n+1`` while it is the latest lane,
       or at most 10 beats ahead of it, and another lane runs exactly 64 beats ahead.
       When the leading lane writes beat 65 of epoch ``n+1``, the skew limit blames
       the dark lane, which has no AM of that epoch. The read dropped a blamed lane
       in that very cycle and counted it as lost, so epoch ``n``, a few beats short
       of its end, was cut although the lane's buffer held its last beats: its last
       group left flagged and ``ALIGN_ERRORS`` counted one more. Found by the sweeps
       that checked H4; releases 1.3 and 1.4 behave alike.
     - Mended in release 1.5. A blamed lane that has sent its epoch in full (locked,
       at its expected AM or before its first data beat) keeps its place in the read
       while its buffer still has beats for it, and is blamed once. Its lock ends as
       before, its buffer holds the epoch's last beats, and the lane leaves the read
       once they are taken. This holds for every path that blames a lane: the skew
       limit, a full buffer and a dark lane (interface, "Deskew and lost
       alignment").
     - Bench run ``uncorrectable``: cases with the dark lane 0 to 10 beats ahead of
       the latest lane and another lane 64 ahead, at four, three and two lanes,
       with the next masks keeping or retiring the lane; epoch ``n`` arrives whole.
       The dark lane and retired lane sweeps refuse a cut of the epoch before for a
       lane dark at its AM beat.

Deskew pair read
----------------

The mend of G3 changes the plan's deskew buffer and read (specification, "Deskew
buffer and read"), so the plan of the change was read like those of 1.1 and 1.2: a
reader with no part in it had the requirements, the specification with the change,
the interface and this table, and worked cases through them cycle by cycle with
small models of the slots, the refill and the gearbox. Each finding was checked
against the RTL and the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - With the macro read decided from the registered slot state, a lane with a
       backlog gives exactly one beat a cycle through its four slots at three and
       two lanes, so the pair read wins nothing back: the plan's example stays at
       22 to 23 beats for 200 cycles.
     - The plan now states that a macro read is issued in the cycle of the pop
       that frees its slots, from the read control's pop registers, as the RTL
       does. The read gains about one beat in five cycles at three and at two
       lanes. The path from the pop registers to the macro read pins has 84.6 ps
       of setup slack at the slow corner (sign-off parasitics of the
       ``04db446`` layout, whose route release 1.6 keeps). A fifth slot, the other fix, is not
       needed.
     - Retired lane sweep and ``return_ahead`` (runs/dark_lane_7.rst); the
       catch-up traces there; the sign-off's timing.
   * - P2
     - medium
     - A ring of 64 places fails at a lead of 64: the lane holds 68 beats, and the
       next write lands on the rows of the oldest beat in the macros.
     - The ring has 96 places (32 pairs of rows) and holds at most 64 beats, so a
       write never reaches the rows of the oldest beat. The plan states it.
     - Bench run ``skew`` at a lead of exactly 64 and the skew rule sweep (435
       cases). The macro model returns the old word on a read and write of one
       word, so a collision would corrupt a beat that the bench checks.
   * - P3
     - medium
     - March C- writes whole words through the BIST port, so a stuck write-mask
       bit of a deskew macro (say bit 35 of the low macro, which the third beat of
       a row pair must not write) is not found by BIST, and scan treats the macro
       as a black box. The fault would turn a beat's blank flag.
     - Not mended: the mend adds no test feature, and BIST stays March C- with
       full masks. The README lists it as an open weakness.
     - None. The bench drives every mask pattern of the row layout in normal
       traffic, which finds a wrong mask in the RTL but not a fault in silicon.
   * - P4
     - medium
     - The interface still stated the exception of G3, the read of one beat a
       lane and a read that never waits for the abort fill, so a bench written
       from it would expect the overflow that the change removes.
     - The interface's "Deskew and lost alignment" and "Latency and rate" state
       the mended outcome and the pair read, and the start after a cut epoch no
       earlier than the last beats of the fill.
     - Retired case 9 of ``uncorrectable``, ``return_ahead`` and the retired lane
       sweep.
   * - P5
     - medium
     - At three and two lanes the latest lane's buffer holds 2 beats instead of 4,
       so the lead at which an early drop of a dark lane counts one more
       ``ALIGN_ERRORS`` moves from about 56 to about 58, and the drop can come two
       cycles earlier. Four cases of the retired lane sweep (2196, 2209, 2223 and
       2236) counted one more than the bench allowed.
     - The interface states the lead at each width, and the bench's drop model
       takes the read up to two beats closer to the writes at three and two
       lanes. The count keeps its rule (a buffer of 60 beats or more).
     - Retired lane sweep, the four cases among the 2,380 (runs/dark_lane_7.rst).
   * - P6
     - medium
     - The Murphi pipeline model's epochs are too short to reach a pair at three
       lanes, so the pair rule, the read's chunk count and the hold rule go
       unchecked there.
     - Not mended: the Murphi models are those of release 1.0 and were not run
       for this change. The Python model has the pair read and a test of the
       return (``test_latest_lane_back_ahead_keeps_its_lock``).
     - Model tests (100 pass); the README lists the Murphi models as not rerun.
   * - P7
     - low
     - The plan gave a gain of a third of a beat a cycle at three lanes and a
       whole beat at two, and 100 cycles for the example, which do not agree:
       the macros give at most three beats in two reads.
     - The plan gives the rates that the bench measures, about one beat in five
       cycles at either width (23 beats to 3 in about 100 cycles at three lanes,
       17 to 3 in about 70 at two), and the lock time that bounds them.
     - Catch-up traces (runs/dark_lane_7.rst).
   * - P8
     - low
     - "A blank bit rides in the high macro beside the marker" cannot hold: a
       second beat's marker and blank bit lie in the low macro's odd row.
     - The plan places the flags as bits 80 and 81 of each stored beat, wherever
       the beat lies in its rows.
     - Bench run ``retire`` and every run with a retired lane.
   * - P9
     - low
     - The clock gating section still spoke of four rank registers, and the
       two-lane power ratio was not measured with the pair read.
     - The section lists the pair's rank registers and their gates, and the
       kept bits and the copy of the last beat on the slot data clock. The
       two-lane ratio is 56.7% of full load (*release_1_6*, 57.1% in 1.5).
     - The sign-off's power ratios.
