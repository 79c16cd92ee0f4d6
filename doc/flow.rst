Cinclodes-FEC build flow
========================

Functional ECO
--------------

Releases 1.1 and 1.2 were functional ECOs on released databases. Release 1.3 lays
out both levels afresh from rtl/, which holds the changes of both ECOs, so make no
longer includes their rules. The ECO files and scripts stay in the tree (eco/,
eco/1.2/, flow/cinclodes_fec_eco/, flow/cinclodes_fec_eco2/, flow/eco_checks.mk,
scripts/eco_netlist.py, scripts/eco_frozen.py, scripts/scan_chain_growth.py and
signoff/cinclodes_fec_eco*.toml), and they run as described here at commit
``c8e1ab1``, whose rtl/ is still the frozen 1.0 RTL.

Release 1.1 changes the function of the top on its routed 1.0 database. The RTL
stays frozen, and the patches in eco/ are applied to a copy of it, which the same
synthesis script synthesizes in full. ``make eco-netlist`` then compares that
netlist with the routed 1.0 netlist and writes the ECO file,
``build/eco/cinclodes_fec.eco``, with scripts/eco_netlist.py. Both netlists are
simulated on the same random patterns in functional mode (``scan_en`` and
``test_mode`` low), with registers paired by name, so every net carries a
signature. The targets are the inputs of registers, clock gates, macros and
partitions and the top's outputs whose signature differs, and the inputs of new
registers. Random patterns rarely set a counter to one value, so every sink is
also compared exactly with binary decision diagrams, and a sink that differs only
there is a target too. The script first looks for a net of the 1.0 netlist whose new function
would fix several targets at once, and takes that function from an existing net or
from the new netlist. For the targets left, it copies the new netlist's fan-in cone
and stops wherever a net of the 1.0 netlist carries the same function or its
complement. Each such cut point and each new net function is compared exactly as
well, and only where the diagrams pass a node budget does it rest on the
signatures; the file counts those. Cells that no longer drive anything are removed, apart from clock tree,
tie, physical and sequential cells. Before it writes the file, the script applies
the ECO to the 1.0 netlist in memory and compares every sink with the new netlist
on a fresh pattern set and by diagrams, and it writes the patched netlist beside the ECO file for
checks before the layout change. That comparison is no proof, since it skips the
sinks past the node budget and pairs registers by name; the sign-off's equivalence
check of the patched layout against the changed RTL is.

The ECO file is plain text, one statement a line, grouped by target under a
comment line that names the sinks. Names are those of the layout database, as in
DEF (``g_lane\[0\].u_align.valid_1$_DFF_P_``), and a net name that appears for
the first time is a new net.

.. list-table::
   :header-rows: 1

   * - statement
     - meaning
   * - ``add INSTANCE MASTER``
     - a new cell; added cells are ``eco_N`` and new registers keep their name from synthesis
   * - ``connect INSTANCE PIN NET``
     - an open pin of a new or existing cell onto a net (``eco_net_N`` for new nets)
   * - ``disconnect INSTANCE PIN``
     - a pin of an existing cell off its net, before it is connected again
   * - ``remove INSTANCE``
     - a cell of the 1.0 netlist that drives nothing after the change

New registers come as the plain flops of synthesis (``DFFHQN*``), and the layout
step turns them into scan flops of the same drive and threshold voltage and
stitches them into a chain. A comment line ``# new flop INSTANCE clock NET`` gives
the clock tree net of the 1.0 netlist that its neighbours on the same clock gate
use, and the file ends with a summary of targets, cells added and removed and pins
reconnected. ``make eco-netlist-test`` and ``make eco-netlist-bad`` run the small
cases in tests/cases/eco_netlist.
