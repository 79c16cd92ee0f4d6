Project checks for the ECO top
==============================

Release 1.1 changes the top by an ECO on the routed 1.0 database, so every check
that the project writes must also run on the ECO level (``build/cinclodes_fec_eco``)
and on the ECO's sign-off run, while the 1.0 targets keep their results on the 1.0
top. flow/eco_checks.mk runs each 1.0 rule again with the ECO's files, through
variables whose defaults are the 1.0 files, and writes into ``build/eco_checks``.

Plain flops passed the scan checks
----------------------------------

The flops that an ECO adds come from synthesis as plain flops (``DFFHQN``). Both
scan checks counted only scan flops: the floorplan check held the chains to the
``SDFH`` cells of the layout, and the gate-level shift held the chain lengths to the
scan flops of the netlist. A plain flop off the chains therefore passed both. We
showed it on a copy of the 1.0 top netlist in which one chain flop
(``u_assembler.flit_data[147]``, ``SDFHx1_ASAP7_75t_L``) is joined out of chain 19
and swapped to ``DFFHQNx1_ASAP7_75t_L``::

    scan shift: PASS, 21 chains, 19591 flops

Now only the stages of the two-flop synchronizers may be plain: a ``u_first`` that
drives the ``D`` of its ``u_second``, directly or through the buffers that repair
adds (one hold buffer sits in ``u_ring.u_to_ring.g_bit[2]``). The shift expects
every other flop on a chain, and the floorplan check fails on each plain one. The
same copy now fails both, while the chains still hold every scan flop::

    chains hold 19591 flops, the netlist has 19592 flops outside the synchronizers
    pass scan: 5 chains hold all 7027 scan flops
    FAIL plain flops: 1 outside the synchronizers: u_assembler.flit_data\[147\]$_SDFFE_PP0P_ (DFFHQNx1_ASAP7_75t_L)

``make scan-plain-flop-bad`` and ``make scan-plain-flop-bad-eco`` make that copy
from the 1.0 or the ECO top and must see both checks fail. The bad floorplan layout
of ``make check-layout-bad`` gained a plain flop and fails on it too.

.. list-table::
   :header-rows: 1

   * - input
     - shift before
     - shift after
     - floorplan check after
   * - 1.0 top
     - pass, 19,592 flops
     - pass, 19,592 flops, 18 synchronizer stages left off
     - pass
   * - 1.0 top, one chain flop made plain
     - pass, 19,591 flops
     - fail
     - fail on the plain flop only

Growth of the chains
--------------------

``make scan-chains-eco`` shifts the 1.0 and the ECO top and holds each of the 21
chains to its 1.0 length plus the ECO flops that a walk of the ECO netlist finds on
it, less the flops that the ECO removed. The flops new in the ECO netlist must be
exactly the ``# new flop`` lines of the ECO file. It prints each new flop with its
chain and its neighbours on the chain. On a test copy of the 1.0 netlist with three
scan flops stitched into chain 19 it passed with 1,709 flops growing to 1,712, and
with one more flop left plain the shift failed. ``make scan-chains-eco-bad`` fails
it on an ECO file with a flop too many, a 1.0 log with a chain one flop short, and
a missing log.

First runs
----------

The ECO level did not exist yet, so every target ran with the ECO variables set to
the 1.0 top, its ECO-stage layout and a sign-off parasitics run of both levels
(``--only parasitics``, 5 minutes each), with at most four threads::

    make TARGET ECO_LAYOUT=build/cinclodes_fec ECO_SETUP=flow/cinclodes_fec/setup.tcl \
        ECO_FILE=/dev/null ECO_SIGNOFF_CONFIG=signoff/cinclodes_fec.toml \
        ECO_SIGNOFF_DIR=build/signoff/cinclodes_fec_slack ECO_SOURCES= ECO_BENCH=tb FLAT_JOBS=4

Every figure equals the release run's (runs/release_1_0.rst).

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``flat-timing-eco``
     - 9 of 9 modes and corners, setup +25.8 ps, hold +7.3 ps
     - 24 min
   * - ``power-ratios-eco``
     - 159.866, 6.258, 91.800 mW; ratios 0.039 and 0.574; latency 119 cycles,
       interval 17
     - 16 min
   * - ``gate-top-eco``
     - scan 21 chains, 19,592 flops; reset from X; memory BIST, clean and faulty
     - 11 s
   * - ``scan-chains-eco``
     - every chain +0
     - 9 s
   * - ``check-final-eco``, ``check-layout-eco``
     - pass, utilization 0.257 on the ECO-stage layout
     - 29 s, 13 s
   * - ``vt-share-eco``
     - 8.4% own cells, 6.9% whole block
     - 15 s
   * - ``slack-check-eco``
     - 18 items, 0 open, 0 failing
     - 1 s
   * - ``early-eco``
     - SIGNOFF PARTIAL, 5 passed
     - 3 min
   * - ``gate-bad-eco``, ``scan-plain-flop-bad-eco``, ``scan-chains-eco-bad``
     - every bad case failed
     - 16 s, 63 s, 11 s

The 1.0 targets gave their release results after the change (``check-layout``,
``check-layout-bad``, ``check-final``, ``vt-share``, ``gate``, ``gate-bad``,
``slack-check``, ``slack-check-bad``, ``power-ratios-bad``).

Trial ECO level
---------------

The ECO flow was tried with a hand-written ECO file that is not part of the
repository: a trial change to the partition reset pipeline and to each lane's valid
register, with 23 cells added, 2 removed and five new flops. The layout run stitched
all five into chain 18, and a sign-off parasitics run of that layout served the flat
timing. The -eco targets ran on copies of that level's files:

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``scan-chains-eco``
     - chain 18 from 1,708 to 1,713 flops, +5 as the ECO file lists, every other chain +0
     - 16 s
   * - ``gate-top-eco``
     - scan 21 chains, 19,597 flops; reset from X; memory BIST, clean and faulty
     - 10 s
   * - ``check-final-eco``, ``check-layout-eco``
     - pass, 5 chains hold all 7,033 scan flops, no plain flop but the 18
       synchronizer stages
     - 35 s, 14 s
   * - ``vt-share-eco``
     - 8.4% own cells (3,237 of 38,572), 6.9% whole block
     - 15 s
   * - ``slack-check-eco``
     - 18 items, 0 open, 0 failing
     - 1 s
   * - ``flat-timing-eco``
     - 9 of 9, setup +25.8 ps, hold +7.3 ps
     - 24 min
   * - ``scan-plain-flop-bad-eco``, ``gate-bad-eco``
     - the ECO's flop ``g_lane[0].u_align.trial_lane`` made plain failed the shift
       and the floorplan check; every bad case failed
     - 61 s, 12 s

The power ratios and the early check were not run on the trial level, which is
a test of the flow and not the release change.

Not run
-------

None of these ran on the release ECO level, whose ECO file, layout and sign-off run
did not exist yet. The power ratios, latency and interval of release 1.1 come from
``power-ratios-eco`` on the ECO netlist with the patched bench, and are still to be
measured.
