ECO flow on a trial change
==========================

The release 1.1 machinery (eco/eco.mk, the level flow/cinclodes_fec_eco/ and
signoff/cinclodes_fec_eco.toml) was run end to end before the real change existed,
on a trial change of our own that was never committed. The trial RTL patch adds a
register ``trial_flag`` to the partition reset pipeline of the top
(``partition_reset_n`` takes ``partition_reset_n_2 | trial_flag``) and a register
``trial_lane`` to every ``lane_align`` (``valid_1`` takes an extra term with it). The
trial ECO file was written by hand from the routed 1.0 netlist and the patched
synthesis. It adds 23 cells, 5 of them flops, removes the two inverters that fed
``partition_reset_n``, and connects 64 pins and disconnects 8. The stub that applied
the patch and stood in for the generator was not committed either.

The 1.0 databases were those of main at ``cb75158``, copied with their dates. All ran
with ``PNR_THREADS=4`` (routing at its fixed 8) and ``SYNTH_THREADS=4``::

    make gds-eco equiv-eco ECO_FILE=TRIAL.eco
    signoff run signoff/cinclodes_fec_eco.toml --only lock,design,frozen,equiv,rtl -j 4

Layout
------

The hand edits swapped the five new flops to ``SDFHx1_ASAP7_75t_R`` and put each into
a ``core_clk`` chain between two neighbouring flops, for example::

    eco: scan flop g_lane\[2\].u_align.trial_lane$_DFF_P_ between g_lane\[2\].u_align.beat_count\[16\]$_SDFFE_PP0P_ and g_lane\[2\].u_align.quiet_count\[1\]$_SDFFE_PP0P_ (core_clk)
    eco: 23 cells added, 2 removed, 64 pins connected, 8 disconnected, 2 nets left without pins removed; 5 new scan flops stitched, 0 new synchronizer flops left plain
    eco: cells 25 inserted, 2 removed, 0 resized, 0 moved, 12 reconnected; 49 nets to route

All five went into chain 18, the nearest, which grew from 1,708 to 1,713 flops. The
project's scan check on the ECO stage's layout (flow/checks/floorplan.tcl) found
``5 chains hold all 7033 scan flops``, five more than at 1.0, and the gate-level scan
shift (``make gate-scan-top`` with the ECO's final netlist) passed through all 21
chains, 19,597 flops against 19,592, with chain 18 now inverting as its odd length
requires::

    chain 18: 1713 flops, inverting, 2384 bits compared, 0 mismatches, 0 unknown

Repair added two buffers on the net that now fans out from one NAND gate to the four
``partition_reset_n`` flops, 260 um apart. The router ended with no violation, and
the final stage's checks found no unrouted net, placement fault or open supply pin.

.. list-table::
   :header-rows: 1

   * - trial
     - cells added, removed
     - nets routed
     - setup, hold (flow, slow / fast)
     - ECO stage
     - filler
     - final
     - GDS
   * - top register only
     - 5, 2
     - 11
     - +19.5, +7.5 ps
     - 10 s
     - 7 s
     - 7 s
     - not timed
   * - with the four lane registers
     - 25, 2
     - 49
     - +19.5, +7.5 ps
     - 17 s
     - 8 s
     - 11 s
     - 104 s

The setup and hold figures are those of the flow's own timer before and after the
change, which are the same as in the 1.0 ECO stage. The patched top synthesizes in
7 s, and ``make equiv-eco`` proved the ECO netlist equal to the patched RTL in 8 s.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
     - time
   * - top register only
     - lock, design, frozen, equiv, rtl
     - all PASS
     - 158 s
   * - top register only
     - size, structure, crossings, frozen, goals, placement, macros, grid, routing
     - all PASS but goals, which had no bench figures
     - 504 s
   * - with the four lane registers
     - lock, design, frozen, equiv, rtl
     - all PASS
     - 181 s
   * - with the four lane registers
     - slack, electrical, clocks, parasitics, corners
     - all PASS, setup +32.1 ps, hold +7.3 ps
     - 1,007 s

``frozen`` kept ports, pins, pin order, outline and the M8, M9, V7 and V8 layers
unchanged, and allowed the two removed inverters in the placement and the five new
flops in the clock tree, which make listed from the ECO file. Its figures for the
second trial were 25 cells added, 2 removed, 0 resized, 0 moved and 56 nets rerouted.
Names with brackets, such as ``g_lane[0].u_align.trial_lane$_DFF_P_``, matched the
check's own spelling. ``goals`` passed ``cells_moved`` (0, at most 0) and the die
area, and stopped on the two bench figures, since the bench was not run. The
sign-off's setup and hold slack
are those of the released top (+32.1 and +7.3 ps in runs/release_1_0.rst), so the
trial cells are off the worst paths.

Generated ECO file
------------------

The ECO file generator (scripts/eco_netlist.py, on its own branch at the time) then
wrote the ECO file for the same trial patch from the same two netlists in 32 s. It
adds 19 cells (the five flops, eight inverters, four AO32, one OR2 and one AND2),
reconnects six pins, and removes twelve cells that drove nothing afterwards, among
them eleven hold buffers of the old ``valid_1`` and ``partition_reset_n`` inputs. It
names each new flop's clock twice, in its group and in the summary, which the hand
edits first refused and now take when both lines name the same net. With it:

- ``make eco-file-check`` regenerated the same file, and ``make eco-file-check-bad``
  failed on both bad cases.
- The ECO stage took 14 s, filler 7 s and final 12 s. Where the file had removed
  eleven hold buffers, the stage's repair added 34 and one slew buffer. Its report
  lists 54 cells inserted, 12 removed, 24 reconnected and 98 nets routed, flow setup
  +19.5 ps and hold +7.4 ps after the change, and the router ended with no violation.
- ``make equiv-eco`` proved the netlist equal to the patched RTL in 8 s, and the
  gate-level scan shift passed with chain 18 at 1,713 flops, as before.
- ``signoff run ... --only lock,design,frozen,equiv,rtl`` passed all five in 175 s.
  ``frozen`` allowed the twelve removed cells and the five new flops that make listed
  from this file, and counted 54 cells added, 12 removed, 0 resized, 0 moved and 119
  nets rerouted.

Bad inputs
----------

The hand edits stopped the stage (exit 1, with the file and line) on eight broken
copies of the trial file: an unknown cell, an unknown instance, an unknown pin, a
line with a word missing, a line with a word too many, a new flop without its clock
line, a clock line that cannot be read, and a connection to a misspelt net, which
was created and then found without a driver. ``make eco-file-check-bad`` failed on a
copy without its first connect line and on an absent file, as it must. The proof of
``make equiv-eco`` run by hand on the 1.0 final netlist against the patched RTL ended
with exit 2 and named ``partition_reset_n[0]`` and the new register without partner.

Not run
-------

- The bench on the patched sources, since the trial patch changes ``valid_1`` and was
  never meant to pass it. ``make bench-eco`` ran once on a copy without any patch, to
  time it: lock, design, bench (986 s), coverage and mutants all passed in 1,983 s at
  ``-j 4`` on a shared machine, about what the 1.0 top's bench costs.
- The gate-level reset and BIST runs, power, drop, DRC, LVS, the constraint checks of
  the sign-off, and a whole sign-off.
- ``levels``: the partition's own sign-off folder did not exist in this build.
- The real patches, which did not exist yet.
