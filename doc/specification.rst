Cinclodes-FEC specification
===========================

Cinclodes-FEC is the receive side of one switch port. It takes four 106 Gb/s SerDes
lanes, already retimed to the core clock, finds each lane's alignment markers,
deskews the lanes, and remaps whichever lanes are active into four interleaved
RS(544,514) codeword streams. Each stream is decoded in its own decoder partition,
and the corrected data leaves as 320-bit flits with corrected and uncorrectable
flags. A lane-health unit counts corrections per lane and raises degrade requests.
Configuration and counters sit on a register ring with its own clock.

The design is built in ASAP7 and closes at 1.41 GHz (709 ps) at the slow corner
(SS, 0.63 V, 100 C). The hierarchy is one decoder partition, ``fec_decoder``,
hardened once and placed four times (``u_decoder0`` to ``u_decoder3``) under the
top, ``cinclodes_fec``, which holds the lane logic, the crossbar, the flit assembler,
lane health, the register ring, memory BIST and the deskew macros. What is seen at
the ports and registers is specified in the Cinclodes-FEC interface.

Code and stream
---------------

The code is RS(544,514) over GF(2^10) with the field polynomial
``x^10 + x^3 + 1`` and generator roots ``alpha^0`` to ``alpha^29``, so it corrects
up to 15 symbol errors. Symbol ``j`` of a codeword is the coefficient of
``x^(543-j)``. Position numbers used below are exponents, so symbol ``j`` sits at
position ``543 - j``.

Four codewords are interleaved symbol by symbol into a codeword group. A logical beat
is 32 symbols, and the decoder of stream ``s`` sees 8 symbols per logical beat, the
symbols at positions ``s``, ``s+4``, ... ``s+28`` of the beat. A group is 68 logical
beats, and each decoder sees one codeword as 68 beats of 8 symbols.

With ``A`` active lanes the partner sends 8 symbols per lane per physical beat, so
``8A`` symbols a cycle reach the crossbar. An epoch is ``3M`` groups
(``3M x 2176 = 6528M`` symbols, ``816M`` chunks of 8), which is a whole number of
physical beats at ``A`` = 2, 3 and 4 (408M, 272M and 204M). Every epoch therefore
starts a group on every lane, and a map change takes effect at a group boundary with
nothing drained.

Alignment markers and the map
-----------------------------

An AM is one beat on every lane at the start of each epoch. Its first four symbols
are a fixed pattern and its last four are four copies of a field word that carries
the lane's logical number, the mask of logical lanes active in the epoch, and four
check bits. The format and the lock rules are in the interface.

The AM lies outside the RS code, and at full error load (15 bad symbols in 544) an
eight-symbol AM is damaged with a probability of about 20% on each lane. We
therefore make every field decision robust to one damaged symbol:

- detection needs three of the four pattern symbols;
- a field decodes only when two good copies agree and none disagree as strongly;
- the port uses one combined map, the majority of the locked lanes' fields, for
  every lane's AM spacing and for the crossbar, so no single lane's copy can move
  an epoch boundary;
- with no decodable copy the previous mask is kept and counted.

With each symbol damaged independently with probability ``q = 15/544``, an AM is
missed (two or more pattern symbols damaged) with probability ``6q^2``, about 0.5%,
and a locked lane needs four such misses in a row to lose lock, about ``5e-10`` per
epoch.

Datapath
--------

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``lane_align`` x4
     - top
     - AM detection, field decoding, lock state machine, signal-loss watchdog,
       epoch beat count
   * - ``lane_map``
     - top
     - combines the locked lanes' fields into the epoch map, ranks active lanes
   * - ``lane_deskew`` x4
     - top
     - queues a locked lane's data beats with an epoch-start marker, 64 in a
       pair of ``fakeregfile_64x64`` macros and four in register slots, 68 in all;
       gives one or two beats a cycle to the read; detects overflow
   * - ``lane_crossbar``
     - top
     - joint read control with the pair read at degraded width, orders active
       lanes by rank, gearbox from ``8A`` or ``16A`` symbols a cycle to 32-symbol
       logical beats, stream split, group framing, epoch tag, abort fill,
       lane-by-lane drain of epochs that are not read
   * - ``flit_assembler``
     - top
     - re-interleaves the four corrected streams, drops parity, emits 65 flits per
       group with the status on the last
   * - ``lane_health``
     - top
     - charges corrections to physical lanes, windows, thresholds, ``degrade_req``
   * - ``register_ring``
     - top, ring domain
     - frame pass-through, register decode, configuration transfer and snapshot
       crossings
   * - ``memory_bist``
     - top
     - March C- on the eight deskew macros, start and result collection for the
       partitions
   * - ``fec_syndrome``
     - partition
     - 30 syndromes by 8-parallel Horner steps, zero flag
   * - ``fec_solver``
     - partition
     - reformulated inversionless Berlekamp-Massey, 46 processing elements, one
       iteration a cycle, 30 iterations
   * - ``fec_chien_forney``
     - partition
     - 8 positions a cycle from 543 down, pipelined Forney with a pipelined inverse,
       root count
   * - ``fec_symbol_buffer``
     - partition
     - a pair of ``fakeregfile_128x64`` macros, 128 beats deep
   * - ``fec_decoder_control``
     - partition
     - framing, stage sequencing, clock-gate enables, busy flag, status
   * - ``fec_memory_bist``
     - partition
     - March C- on the two buffer macros

A codeword is uncorrectable when the number of roots that Chien search finds in
positions 0 to 543 differs from the degree of Lambda, or when that degree differs
from the solver's register length ``(30 - k) / 2`` taken from its ``k`` counter. The
second rule catches error patterns that give a low-degree Lambda with all its roots
found, for example a weight-30 pattern on the parity whose syndromes are
``(1, 0, ..., 0)``: Lambda is 1, no root is expected and none is found, but ``k``
shows that no locator of degree 15 or less explains the syndromes.

The crossbar emits one logical beat to all four decoders in the same cycle, so the
four decoders stay in lockstep. A decoder delivers a codeword's 68 beats in
consecutive cycles once its solver result is ready, whatever the input cadence.
Solver results are at least 68 cycles apart, because a codeword takes at least 68
cycles to arrive. At degraded width a decoder's symbol buffer therefore holds at most
the codeword being read (68 beats) plus what has arrived of the next one during the
41-cycle decode delay (41 beats), 109 of its 128 entries. An output at the input
cadence would overflow it when lanes are added back, and would never drain a
codeword when traffic stops.

Flit assembly needs no rotator. Each group leaves as 64 full flits and one last flit
with the group's 8 last data symbols, its ``flit_last`` and its status. That is 65
flits in 68 cycles, under the full rate. The status of a codeword is known only
after Chien search has reached position 0, in its beat 67, so the partition sends
all 68 beats and the status with beat 67, and the assembler holds the last flit for
three cycles. The corrected parity beats also reach lane health, which charges their
corrections to lanes.

Deskew buffer and read
----------------------

Each lane's buffer holds 68 beats, 64 in its macro pair and four in register slots
at the head, from which the joint read pops. A beat is stored as 82 bits: 80 data
bits, the epoch marker and the blank flag of a retired lane. The two macros form
one ring of 128-bit rows, the low macro holding bits 0 to 63 of a row and the high
macro bits 64 to 127, and every two rows hold three beats:

.. list-table::
   :header-rows: 1

   * - beat of the three
     - even row
     - odd row
   * - first
     - bits 0 to 81
     -
   * - second
     - bits 82 to 127
     - bits 0 to 35
   * - third
     -
     - bits 36 to 117

A beat is written with the macros' bit masks to its share of one row in each
macro, so no write needs the old contents of a row. The ring has 96 places, 32
pairs of rows, and never holds more than 64 beats, so a write never reaches the rows
of the oldest beat in the macros. One macro read returns a row
from each macro. A read of the first beat also keeps the 46 bits of the second
beat that share its row, and the next read then returns both the second and the
third beat. A backlog therefore leaves the macros at three beats in two reads,
while the lane writes at most one beat a cycle. The read never takes a beat from a
row that is written in the same cycle: a beat alone in the macros goes to its slot
from a register copy of the last beat written, and a beat arrives straight in a
slot while the macros are empty. A macro read is issued in the cycle of the pop that
frees its slots, from the read control's pop registers, so the refill keeps pace
with two pops a cycle.

While an epoch is read at three or two lanes, the joint read pops two beats from
each participating lane in one cycle whenever every one of them has two beats of
the epoch in its slots (the pair read). The first three pops of an epoch are
single, while its map reaches the rank stage. The rank stage then holds ``2A`` chunks of 8
symbols, and the gearbox sends at most one 32-symbol logical beat a cycle and holds
up to three chunks. At two lanes a pair is exactly one logical beat. At three lanes
it is six chunks, so the read pairs only while the gearbox will hold at most one
chunk when the pair arrives, and it keeps its own count of those chunks for that
purpose. At four lanes the decoder streams already take one logical beat a cycle
and the read stays at one beat a lane.

The pair read wins back a lag that a lost lane leaves. When the latest lane is
lost, the read is behind the lanes left by their lead over it. The gearbox would
allow a gain of a third of a beat a cycle at three lanes and the macros half a beat
at two. The read, which refills its four slots only as pops empty them, gains about
one beat in five cycles at either width in the bench's traces. For example, a lane 20 beats behind the three others goes dark in the last
group of an epoch and is retired by the next mask. The three lanes left hold 23
beats each when the next epoch's read starts, and 3 about 100 cycles later. At two
lanes the lanes left fall from 17 beats to 3 in about 70 cycles. Both are long
before the dark lane can lock again at its third AM, at least 480 cycles after its
loss at three lanes. In steady degraded traffic the
read keeps the latest lane's buffer at two beats instead of four, and full-width
reads are unchanged.

Latency
-------

Latency runs from the cycle in which a group's first beat has arrived on every active
lane to the cycle of its first flit. With valid in every cycle:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - lane input register, alignment and deskew write
     - 3
   * - deskew buffer, from the write to the read
     - 4
   * - deskew read, crossbar remap, gearbox and stream split
     - 3
   * - partition input register
     - 1
   * - rest of the codeword arriving
     - 67
   * - syndrome final sum and solver load
     - 1
   * - 30 iterations and the Chien load
     - 31
   * - Chien, Forney, buffer read and correction of the first beat into the output
       register
     - 7
   * - assembler input register and flit output register
     - 2
   * - total
     - 119

That leaves 11 cycles under the limit of 130. The stages come from a trace of the
bench's ``workload`` run, whose every group takes 119 cycles. Every stage is a fixed
count, so the latency is the same for every group, and the bench holds it to 119 in
every run without valid gaps. That includes the groups after a lane went dark. The
read drops a lane that it or the map waits for once the lane has sent nothing for
two cycles, so the other lanes gain no backlog while it waits. The rest of the cut
epoch is skipped in one cycle, and the next epoch starts as the abort fill of the
open group ends (bench runs ``uncorrectable`` and ``dark_lane``). When the lost lane
was the latest, the lanes left are ahead of the read by their lead over it, and the
pair read at the narrower width wins that back before the lane can return ("Deskew
buffer and read"). At line rate a codeword takes about
72 cycles to arrive (16 valid beats in 17 cycles), and the runs with valid gaps
(``three_lanes``, ``line_rate``) measure 121 and 122 cycles at full width.

Timing budget of the solver loop
--------------------------------

The solver's iteration cannot be pipelined: each processing element computes
``delta_i' = gamma * delta_(i+1) + delta_0 * theta_i`` and selects ``theta_i'`` by
``delta_0 != 0 and k >= 0``, and the next iteration needs the result. Each output bit
of a GF(2^10) product sum is the XOR of up to 42 AND terms, a six-level XOR tree.
``delta_0`` and ``gamma`` reach all 46 elements, about 900 loads a bit, so element
0's update is computed in four copies, each driving a quarter of the array.

.. list-table::
   :header-rows: 1

   * - item, LVT at SS
     - ps
   * - scan flop clock to output
     - 79
   * - two-buffer broadcast of ``delta_0`` and ``gamma``
     - 76
   * - AND
     - 38
   * - six XOR levels
     - 228
   * - select
     - 39
   * - setup
     - 24
   * - uncertainty
     - 21
   * - total with 5% derate
     - about 530

About 180 ps remain for wire and clock skew. RVT would take about 700 ps, so the
solver is built in LVT and SLVT is kept for repair within the 28% cap. The cap is
checked in CI and at sign-off on the final layout of each level, so the cells that
clock trees and repair add are counted, and over the whole block, where each of the
four partition instances counts the partition's cells and the top adds its own.
Taps, fillers and decaps are not counted.

Partition port budgets
----------------------

Every partition port is registered on both sides, so a boundary path is one flight
of wire between a top register and a partition register. The longest flight is from
the crossbar beside the keep-out to the south edge of ``u_decoder0`` or
``u_decoder3``, about 180 um across and 50 um up. We give the outside of each
partition port 400 ps of the 709 (clock to output of the top's register, the flight,
and the top's share of skew), so the partition keeps 309 ps for its own input
register's setup and its output register's clock to output. In the partition's SDC
every data input has an input delay of 400 ps and every output an output delay of
400 ps, against the mean arrival of the partition clock.

Clocks
------

``core_clk`` enters at the south centre and is balanced to the lane registers, the
crossbar and assembler, the north port registers and the four partition clock pins.
The partitions' own insertion comes from their timing views, and the top's tree
drives each partition clock pin early by that amount. ``ring_clk`` has its own small
tree in the south strip. The two clocks are asynchronous. Every crossing goes through
``fec_synchronizer`` (single control bits and handshake signals) or is qualified data
held stable while a synchronized handshake signal announces it. Crossings are
bounded in the SDC by ``set_max_delay`` of one core period with
``set_false_path -hold``.

Clock gating
------------

The requirements ask for idle power at most 15% of full load and two-lane traffic at
most 60%, so every stage is gated per cycle, not only per codeword. Gates use the
kit's ICG behind ``fec_clock_gate``, with the test enable driven by
``scan_en | test_mode``.

- The partition root gate follows its clock pin. Its enable is the OR of three
  terms, registered once in an ordinary leaf register beside the gate: ``enable``
  from the top, the partition's busy flag (a codeword inside), and reset. The root
  gate sees the clock about one tree depth (about 280 ps) before the registers that
  drive it, so its enable must come straight from that register.
- Each decoder stage has its own gate. The solver and Chien are gated by their own
  activity in each cycle, and Chien and Forney stay off for codewords whose
  syndromes are all zero.
- Every enable is produced a cycle ahead from a look-ahead valid.
- Every gate enable ORs in the reset, because the resets are synchronous and must
  reach every gated register. SRAM enables are instead held low during reset.
- ``mbist_en`` is ORed into every gate in front of a macro or a BIST controller, and
  the top drives each partition's ``enable`` with it.

In two-lane traffic the partner keeps sending AMs and filler on the two lanes it
retired, and those lanes stay locked. The top therefore gates by the lane's own
view of the epoch as well as by valid beats.

- A locked lane whose own AM decodes to a mask without its lane number is retired
  for that epoch. Its AM detection still runs on every valid beat, but its data
  and write registers load only from the last data beat before the expected AM, in
  time for the first data beat after an AM that returns the lane.
- A retired lane's deskew buffer queues its beats blank, with their epoch markers
  but no data, so every count that the joint read sees is unchanged. The blank
  flag is bit 81 of each stored beat, beside the marker in bit 80. The slot, read
  data and kept-bit registers and the copy of the last beat written are clocked only
  while a beat with data is written or held.
- A lane whose own field is undecodable keeps its data. If the combined map makes a
  retired lane active, the epoch is not read (interface, "Combined map").
  This needs three field copies damaged alike, which the AM format makes negligible.
- The crossbar's rank registers, four of a beat's chunks and two more for a pair's
  last two at three lanes, each behind its own gate, load only for the chunks that
  the epoch's width and the read's pairs use, and only while its groups are
  delivered. The two extra chunks run only in a pair read at three lanes. The held chunks load only when the
  gearbox keeps them, and the stream registers only on an output beat, so at width
  2 each runs half the time and at width 4 the held chunks never run.
- The later stages of lane health and the flit registers of the assembler follow the
  partition's ``out_valid``, registered a cycle ahead. Only the input registers of
  both units stay on the coarse enable of groups inside the decoders.
- A lost active lane ends delivery also between epochs, so the partition enables
  fall once every lane has lost lock.

Resets
------

Both top resets are asserted asynchronously and released synchronously by
``fec_reset_synchronizer``. Everything behind them uses synchronous resets, because
the kit's scan flops have no asynchronous reset. The core reset reaches the four
partitions through a registered pipeline of the same depth for all four. The reset
synchronizers are left off the scan chains.

The minimum lengths in the interface cover the longest chain that each reset must
clear. For ``core_rst_n``: the synchronizer output falls at once, the pipeline to
the partitions is three registers, the partition registers its reset once more, the
gate enables take one cycle to open, and one edge then clears every gated register,
eight cycles in all. The ring domain must also see the core reset, through two
ring-clock synchronizer stages, to end a pending snapshot with an error and a
pending clear. Four ring cycles are 20 ns, so 32 core cycles (22.7 ns) cover both.
For ``ring_rst_n``: two synchronizer stages and the frame pipeline, four ring
cycles.

A reset of one domain alone:

- ``core_rst_n``: the lanes drop lock, every buffer empties, the decoders are emptied
  without output, and the counters return to zero. The ring domain keeps the
  configuration and sends it again, so the core runs with the written ``M`` after the
  reset; it does not fall back to the reset value.
- ``ring_rst_n``: the ring registers return to their reset values, and the core
  receives them as it would any write. Traffic is not disturbed unless ``M`` changes.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held inputs
   * - ``func``
     - ``core_clk`` 709 ps, ``ring_clk`` 5 ns
     - ``scan_en`` 0, ``test_mode`` 0, ``mbist_en`` 0
   * - ``shift``
     - both 10 ns
     - ``scan_en`` 1, ``test_mode`` 1
   * - ``mbist``
     - functional periods
     - ``mbist_en`` 1, ``scan_en`` 0, ``test_mode`` 0

``func`` covers full and degraded width alike.

Floorplan
---------

The outline follows the data flow from south to north. Lane pins with their align and
deskew logic and deskew macro pairs are spread along the south edge, one lane per
quarter. The crossbar converges in the centre of the south strip beside the keep-out.
The four partitions sit in a row along the north with at most 12 um between them, and
each takes its stream and returns its corrected stream through its south edge. The
flit assembler and lane health sit beside the crossbar. Flit and degrade registers
drive the north pins over the partitions on M7, so those pins sit above the middle
two partitions.

The plan's estimate was 68,000 cells a partition at about 0.12 um2 each. The first
synthesis (runs/first_synthesis.rst) gave 46,902 cells at ``DECODER_PARALLELISM`` =
8 (27,303 at 4) and 26,200 cells of the top's own logic, so 8 is kept, as it is far
below the 110,000 cells that sign-off can take in one level, and the planned size of
a partition is corrected to about 47,000 cells. Its outline follows from its placed
standard-cell area at 63% utilization:

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - partition standard cells after scan swap
     - placed netlist
     - 6,460 um2
   * - partition macros
     - 2 x 8.36 x 33.6 um
     - 562 um2
   * - partition core
     - 6,460 / 0.63 + 562, at about 0.78:1
     - 93.3 x 119.9 um
   * - partition outline
     - core plus 1.08 um margins
     - 95.5 x 122.0 um
   * - top die width
     - 4 x 95.5 + 3 x 10.8 channels + 2 x 8.2 margins
     - 430.7 um
   * - top die height
     - a strip of 46.4 um (keep-out 8 + 30 um, plus a channel above it), 122.0 um
       of partition and the margins, frozen with the RTL
     - 179.8 um
   * - south strip
     - 179.8 um less the partitions, a 2.2 um gap, a 4.05 um north margin and the
       core margins
     - 50.5 um
   * - aspect ratio
     - 430.7 / 179.8
     - 2.40:1

The outline was set by the keep-out, not by area. The pair read of the deskew
buffers added logic to the strip, so the partitions moved 4.05 um north within the
frozen outline, to a north margin of 4.05 um, and the strip grew from 46.4 to
50.5 um. The top's own cells and the eight deskew macros (1,870 um2) fill about a
third of it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``3f78096``. The frozen outline is the one above: a
partition die of 95.472 x 122.040 um (11,651 um2) and a top die of
430.704 x 179.820 um (77,449 um2), with the four partitions inside it. The limits
of both levels hold the die area to these outlines, and both floorplans set the die
sizes as fixed numbers in their settings, so that no netlist change can move them.
The layout check in CI holds both die sizes exactly, in the placed layout and in
the floorplan settings, and holds every channel between neighbouring partitions and
every margin between a partition and the west, east or north die edge to 12 um at
most.
From here on an RTL change needs a reason from a report, a review or a failing test.

The keep-out for the port's thermal and voltage monitor is a 30 x 30 um box whose
lower edge lies 8 um above the south edge and whose centre lies at 60% of the die
width from the west edge (x 243.4 to 273.4 um, y 8 to 38 um on the present die).
It has no rows and no metal on M1 to M7. Only the M8 and M9
power mesh crosses it.

Macros are placed by script from queries, on the manufacturing grid, with their pin
edge (left, M4) facing the logic that uses them and halos that leave room for about
five hold buffers per input.

Power grid and IR drop
----------------------

Partitions route on M1 to M6 and bring VDD and VSS out as M6 pins. The top routes
signals on M1 to M7 and keeps M8 and M9 for power. The grid is M1 and M2 followpins,
M5 and M6 straps in the south strip, M7 straps every 2.592 um, and an M8 and M9 mesh
of 0.48 um straps at a 1.08 um pitch over the whole outline, which is as much metal
as the layers' spacing rules allow. The top joins each partition from M8 through M7
to its M6 straps. Over each deskew macro a grid of its own crosses the macro's M4
rails with M5 every 1.08 um and adds M6 and M7 every 2.7 um.

A partition draws its supply only where the top's M7 straps cross its M6 straps, so
its drop analysis is fed at exactly those vias and not along the whole straps. The
drop along M6 between two vias is then counted inside the partition. Every copy
must meet the M7 straps at the same places, or one set of feed points would not
hold for all four. The partitions sit on the 0.048 um M5 track grid at a pitch of
106.272 um, which is 41 M7 pitches of 2.592 um, so each partition gets the same 851
vias per rail (one every 2.592 um along each of its 23 straps per rail). With the
2.7 um pitch of the first layouts the four copies met the straps at four different
offsets. ``make signoff`` writes the vias in partition coordinates into
signoff/fec_decoder.sources.toml from the routed top before the partition's run,
and stops when the copies differ.

Supply comes from a 50 um bump array in a checkerboard (bump centres at
``25 + 50i`` and ``25 + 50j`` um, VDD where ``i + j`` is even). The limit is 3% per
rail at 1.25 times full-load power. Drop scales with current, so the budget at
full-load power is 3% / 1.25 = 2.4%. It is shared as 0.4% inside a partition (fed
at the top's M7 vias on its M6 straps) and 2.0% at the top, since the drops of the
two levels add.
The checkerboard gives each rail one bump per 5,000 um2 or so, twice the area of a
per-rail 50 um grid, so the M8 and M9 mesh is dense, every strap under a pad is a
feed point, and an early IR analysis on the placed top comes before the grid is
frozen. Each 128x64 macro counts as 2.5 mW and each 64x64 macro as 1.8 mW. Sign-off
takes the feed points from signoff/cinclodes_fec.bumps.toml, which ``make signoff``
writes from the routed top before the top's run, and counts each partition at the
power of its own sign-off run.

Test
----

The design has full scan with the kit's SDFH flops, whose output is inverted. Chains
are separate per clock domain and stitched by location after global placement: four
per partition, four in the top's core domain and one in the ring domain. No chain
ends on a synchronizer's first stage. Memory BIST runs March C- at speed in ``mbist``
mode on all 16 macros.

Memory BIST started in traffic ends that traffic as the interface states under "Test
modes". In each partition, the framing, decode and read-out stages each keep a flag
of the cycles with ``mbist_en`` high, which moves on with the codeword and ends in its
status, so the partition needs nothing from the top. At the top, BIST sets the lanes'
signal-loss watchdogs, so every lane drops its lock and its deskew buffer empties.
The flit assembler completes the group on the port, flagged, and drops the groups
behind it until BIST has ended and the crossbar and the decoders hold no group.

Model checking of the lane-map switch
-------------------------------------

Two Murphi models in model/murphi check the lane-map switch at the smallest size at
which its requests collide. ``make model`` generates their checkers with Rumur,
compiles them with ``cc -O2 -mcx16`` and runs them on two threads, outside CI.
``make -C model/murphi counterexamples`` turns each rule below back to its earlier
text and checks that a counterexample still comes out.

The message model has three lanes that receive AM and data beats one at a time, in
any order the skew allows. An AM may arrive clean, with its field damaged, with its
pattern damaged, or both. The partner picks any mask of two or more lanes at every
epoch boundary, so lanes are retired and returned. A lane can lose its signal,
overflow or miss AMs. Each lane runs the lock state machine, and an event that the
state has no rule for is an error. At each map decision the model checks that all
votes come from one epoch, and that an epoch that is read has the mask it was sent
with and every active lane framed on its AM. It also checks that the link can always
come up again.

The pipeline model steps the same lanes cycle by cycle through the deskew buffers,
the map decision, the joint read, and the crossbar's map register, gearbox phase and
abort fill, with only the stalls stated here. Each lane is in search, verify or
locked. A good AM takes a searching lane to verify and a verifying lane to locked,
and a plain beat at the AM position returns a verifying lane to search. The
signal-loss watchdog returns a verifying lane to search as well as a locked one, as
the lock table of the interface states. It checks that lanes read together
hold the same beat, that every beat is read once, in order, under the map its epoch
was sent with, that an epoch is skipped or cut only with an error counted, that
every epoch starts and ends on a logical-beat boundary, that no buffer of a lane
within the skew limit overflows, and that the read always progresses again once the
lanes keep sending.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - models
   * - lanes, widths
     - 4, A = 2 to 4
     - 3, A = 2 and 3
   * - data beats per epoch
     - 408, 272, 204 (M = 1)
     - 6, 4 (an epoch of 12 chunks)
   * - group
     - 68 logical beats, 3 per epoch
     - 1 logical beat, 3 per epoch
   * - skew, deskew buffer
     - 64 beats, 68 entries
     - 1 beat, 2 entries (2 and 3 in the wide runs)
   * - signal-loss watchdog, missed AMs
     - 16 cycles, 4
     - 2 beats, 2

The models leave out false AM candidates in data and fields that decode to a wrong
payload, so two masks never tie and the tie rule is not exercised. They leave out
beat loss shorter than the watchdog. In the pipeline model one verify step stands
for the design's two good AMs in verify, its lanes carry no AM field, and the
awaited verifying lanes of the map decision are left to the message model. Neither
model has the rule that an epoch is not read when the map makes active a lane that
its own AM retired. The Python model and the bench's ``retire`` run check that rule.
Physical lane ``p`` always carries logical lane ``p``. Changes of ``M``, resets, the
decoders, flit assembly, lane health and exact counter values are outside them. The
pipeline model's read start waits for any abort fill, unlike the design's. The skip
of the rest of a cut epoch, the drain of an unread epoch lane by lane and the drop
of a dark lane that the read waits for are checked by the bench and the Python model
only. The epoch tag is not modelled, because tracking it took the pipeline model
past five minutes; the model checks what the tag relies on instead, that the map
register changes only at a read start and that no group spans two epochs.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - message model, liveness included
     - 1,684,504
     - 91 s
     - pass
   * - pipeline model, liveness included
     - 520,162
     - 159 s
     - pass
   * - message model, skew 2, safety only
     - 5,323,330
     - 97 s
     - pass
   * - pipeline model, skew 2, safety only
     - 2,132,308
     - 198 s
     - pass

The figures come from ``make model`` with verify in the pipeline model
(runs/verification_gaps.rst), while other jobs loaded the machine. The cover ``width
changes between epochs`` was reached in the pipeline model without verify only by a
lane that lost its signal and locked again at the next AM, which the lane rules do
not allow. It now asks for a read while the next epoch, of another width, is decided.

The models showed four faults in the first text of the lane rules, and the rules in
the interface ("Combined map", "Deskew and lost alignment") now close them.

- Joint read. Reading every locked lane together took a lane that locked while an
  epoch was being read into that epoch, one beat off. Only the lanes counted in the
  epoch's map are now read, and a later lane waits for the next epoch.
- Overflow. When the read waits for a lane whose signal is lost, the other lanes'
  buffers fill before the 16-cycle watchdog fires once the skew exceeds about 50
  beats, and the healthy lanes lost lock. A lane lagging by more than 64 beats kept
  its lock while the others overflowed at every relock, so the link never came up.
  The lanes that the read waits for now lose lock instead.
- Map decision. The time of the decision was not stated. Decided from the locked
  lanes alone, the first lane to lock at bring-up decided an epoch by itself, and the
  lanes that locked at the same AM a few beats later had no epoch to join. The
  decision now waits for verifying lanes about to lock.
- Kept mask. If every locked lane's field is undecodable at an AM that changes the
  width, an epoch read under the old map counts the wrong length. Such an epoch is
  now not read, and a locked lane that finds no AM candidate at the next AM position
  returns to search at once.

Each counterexample is replayed by the testbench (design review, M1 to M4).

Verification
------------

The bit-exact Python reference model in model/ encodes, stripes, decodes and
assembles flits. Its receiver follows the lane rules of the interface cycle by
cycle, with the map decision, the 68-beat deskew buffers, the loss of the lanes that
the read or the map waits for, the unread epoch under a kept mask and the single
miss after it, and the unread epoch in which the map makes active a lane that its
own AM retired. Its tests replay the counterexample scenarios S1 to S5.

The model fixes two points that the interface leaves open. A lane that locks while
no map is being decided has locked at an AM of the last decided epoch when that
epoch's lanes are still in its first half, so it joins the following epoch.
Otherwise its AM opens a new epoch. An abort fill takes one cycle per missing
logical beat.

The self-checking top-level testbench in tb/ is written from this
specification and the interface. Its runs include a sustained full-load workload
that prints ``FIGURE latency_cycles N`` and ``FIGURE codeword_interval_cycles N``.
The lane-map switch is model-checked (``make model``).

The macro models fault bit 5 of every word read when given ``+ram_fault``, limited to
one depth by ``+ram_fault=64`` or ``+ram_fault=128``, to instance paths that contain
an entry of ``+fault_path=A,B,...``, and to times from ``+fault_from_ns=T`` on. With
``+fault_step_ns=S`` the macros of entry ``k`` are faulty from ``T + kS`` to
``T + (k+1)S`` only. The bench's ``mbist`` run uses this to fault one macro of each
partition in turn, so each partition's own fail flag must reach ``mbist_fail``, and
the gate-level check ``bist_top_one_partition`` faults the macros of ``u_decoder2``
alone.

Each level is signed off with
the ``signoff`` command, the partition with the top's bench at ``dut.u_decoder0``.
