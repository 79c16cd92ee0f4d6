Release 1.3 hand-off package
============================

The sign-off of release 1.3 (*release_1_3*) built the hand-off views with ``make
handoff-views`` for the flat timing check, but did not run ``make handoff`` (the power
reports, the manifest and its check) or ``make handoff-bad``. Both ran afterwards in
the same byte copy of the release clone (commit ``1551129``) and its build folder,
so the views are made from the signed-off layouts. Content stamps kept every layout,
view and timing session of the copy, and ``make handoff`` measured the power again,
as it does on every call.

::

    make -j3 handoff
    make handoff-bad

The power measurement gave the figures of *release_1_3* again::

    run         window_ns    total    clock combinational sequential  leakage annotated
    workload    482-1645   162.216   15.787       101.507     44.922    0.175    100.0%
    idle       1082-4235     6.470    2.886         0.301      3.284    0.292    100.0%
    degraded    816-1976    93.061   10.634        55.634     26.793    0.180    100.0%
    idle_ratio 0.040 limit 0.15 pass
    degraded_ratio 0.574 limit 0.60 pass

The timing reports of each level alone match the integration notes, for example::

    level          mode   corner     setup_wns_ps   setup_tns_ps setup_failing_endpoints    hold_wns_ps    hold_tns_ps hold_failing_endpoints
    fec_decoder    func   slow               18.7            0.0              0           32.0            0.0              0
    fec_decoder    func   fast              145.5            0.0              0           11.2            0.0              0
    cinclodes_fec  func   slow               29.6            0.0              0           24.8            0.0              0
    cinclodes_fec  func   fast              193.9            0.0              0            6.7            0.0              0
    HANDOFF PASS: 102 files in build/handoff/MANIFEST

``sha256sum -c MANIFEST`` in that folder passed all 102 files. ``make handoff-bad``
failed on each of its five damaged copies and named the fault, for example::

    HANDOFF FAIL: build/handoff_bad/lef_pin/lef/cinclodes_fec.lef: 1 ports without a pin: flit_last
    hand-off check: failed on lef_pin, as it must
    HANDOFF FAIL: empty gds/fec_decoder.gds
    hand-off check: failed on empty_gds, as it must

The power figures rest on the register files' typical-only models and are
estimates.
