Fresh layout of the release 1.2 RTL
===================================

Releases 1.1 and 1.2 changed the top as ECOs on the routed 1.0 database, and their
worst paths were left with +8.8 and +12.6 ps of setup at sign-off. Release 1.3 needs
a change in the partition as well as in the top, so it is laid out afresh from rtl/.
Before the 1.3 changes were merged, we ran the regular layout of both levels on the
release 1.2 RTL alone (rtl/ with the 1.1 and 1.2 patches applied, commit
``f5a6551``) and the sign-off of its top, to see whether a fresh synthesis and layout
of the changed lane logic closes, and what a sign-off of the regular top
configuration reports.

The partition RTL is that of 1.0, and its layout came out as before. The top closed
with room to spare. The sign-off run of the top (``make signoff-top SIGNOFF_JOBS=6``,
without a partition run in the same build) passed every check except bench, coverage,
mutants and gatesim, which all fail on ``uncorrectable``'s retired case 3 (design
review G3), and levels and record, which need the partition's own run and a recorded
run. The top's power (98.4 mW) counts no partition for that reason.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 ECO top (*release_1_2*)
     - fresh layout of the 1.2 RTL
   * - setup slack, flow's timer
     - +8.3 ps
     - +60.0 ps
   * - hold slack, flow's timer
     - +7.5 ps
     - +6.8 ps
   * - setup slack at sign-off
     - +12.6 ps
     - +65.5 ps
   * - hold slack at sign-off
     - +7.3 ps
     - +6.6 ps
   * - port-register skew at sign-off
     - 17.0 ps
     - 14.0 ps
   * - top drop at sign-off
     - 1.722% VDD
     - 1.615% (worst rail)
   * - top's placed cells
     - 39,367
     - 36,765

The other project checks ran on the same layouts (``make equiv-top equiv-decoder
check-layout check-final vt-share gate-top gate-decoder scan-plain-flop-bad``): both
proofs EQUIVALENT, scan shift through 21 top chains and 4 partition chains, reset
from X and memory BIST at both levels, and every bad case failed as it must.

Two more layouts followed, on worktrees of main as the changes came in, in the
flow's timer only:

.. list-table::
   :header-rows: 1

   * - RTL
     - partition setup / hold
     - top setup / hold
     - top's worst path
   * - 1.2 with the skip of a cut epoch's rest (``fe501f2``)
     - unchanged
     - +27.9 / +7.2 ps
     - ``u_ring.increment_lane[2][0]`` to ``u_ring.count[5][2]``
   * - with the BIST and ring mends as well (tree of ``1551129``)
     - +19.6 / +11.2 ps
     - +26.9 / +7.1 ps
     - not read

Note that a ``BUILD=`` folder given on make's command line moves synthesis but not
the layout stages, whose settings write under the checkout's own ``build/``. One
trial run with ``BUILD=`` therefore laid out the old synthesis again over the main
checkout's layout folder after its sign-off run had ended. Later trials ran in
separate worktrees.
