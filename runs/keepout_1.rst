Monitor keep-out on the final top layout
========================================

The layout check in CI looks at the placed top, and the sign-off command has no
keep-out check, so the integration notes had no figure for the keep-out of the
layout that is handed over. We ran the floorplan check on a copy of the top's final
DEF of signoff_4 (the one that the hand-off stamps name), and scanned the routed
signal wires of the same DEF for any segment or via below M8 that touches the box::

    CHECK_LEVEL=cinclodes_fec CHECK_DEF=build/cinclodes_fec/final/final.def \
        openroad -no_splash -exit flow/checks/floorplan.tcl

::

    pass keep-out 243.422 8.0 273.422 38.0 is empty and blocked on M1 to M7
    pass every pin on its edge, none above M7
    pass the flow routes up to M7
    FAIL utilization 0.884 outside 0.15 to 0.75

The utilization line fails because the final DEF holds the filler cells, which the
check's target for the placed design does not expect. It is not a keep-out fault,
and the check passes on the placed DEF in CI.

The wire scan (a short script outside the repository) read 737,634 routed segments
and vias and found none on M1 to M7 touching x 243.422 to 273.422 um, y 8 to 38 um.
The same scan on a box of the same size 30 um further west, where the crossbar
routes, found 68,558, so it does see wires.

Not checked: the GDS itself, and the partitions, which lie outside the box.

Since then the floorplan check counts routed signal segments below M8 in the box
itself, and ``make check-final`` runs it on the top's final DEF in CI and in
``make signoff``, with the utilization item left to the placed layout. On the same
layout it printed::

    not checked utilization: 0.884 with filler on the final layout
    pass keep-out: 243.422 8.0 273.422 38.0 is empty and blocked on M1 to M7
    pass keep-out signal wires: none below M8 in 243.422 8.0 273.422 38.0

and on the bad layout in tests/cases, which has one M3 wire in its keep-out,
``FAIL keep-out signal wires: 1 segments below M8 in 45.0 8.0 75.0 38.0``.
