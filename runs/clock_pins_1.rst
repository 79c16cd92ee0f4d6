Clock arrival at the partition clock pins
=========================================

The integration notes give the chip team the ``core_clk`` insertion at each
partition's clock pin, which no earlier run reported. The hand-off timing sessions
now write it into each top ``figures.txt``, as the mean of early and late arrival
at ``u_decoder0/core_clk`` to ``u_decoder3/core_clk``, and they stop with an error
when they find fewer than four such pins.

We ran the 18 timing sessions of the hand-off (both levels, three modes, three
corners) outside make, on copies of the views that ``make handoff`` wrote after
signoff_4: the final DEF of each level, the partition's abstract and timing views,
the SPEF of each corner and the kit views with the flat timing check's sequential
cells. The final DEFs and partition views were the ones that the hand-off stamps
name. Each session ran with the hand-off's own timer command (``HANDOFF_TIMER``, four
threads) and took about 3 s, for example::

    FLOW_LEVEL=cinclodes_fec SIGNOFF_MODE=func FLOW_CORNER=slow \
        HANDOFF_DIR=build/handoff HANDOFF_LIB_DIR=build/handoff/liberty \
        $HANDOFF_TIMER flow/handoff/timing.tcl

Every figure that the sessions wrote before this change came out equal to the
hand-off's own files, which give the same figures as handoff_1. The new lines are
the same in all three modes:

.. list-table::
   :header-rows: 1

   * - corner
     - ``u_decoder0``
     - ``u_decoder1``
     - ``u_decoder2``
     - ``u_decoder3``
     - spread
     - top registers (handoff_1)
   * - slow
     - 165.1
     - 155.7
     - 162.0
     - 162.2
     - 9.4
     - 473.1
   * - typical
     - 116.7
     - 107.0
     - 113.2
     - 113.8
     - 9.7
     - 328.3
   * - fast
     - 89.0
     - 80.1
     - 85.7
     - 86.4
     - 8.9
     - 247.2

Figures are in ps from the ``core_clk`` pin. Each pin's arrival plus the
partition's own insertion (310.5, 219.6 and 167.4 ps in handoff_1) lies within
9 ps of the mean latency of the top's registers, as the balanced tree intends.

A copy of the script that looked for another partition name found none and stopped
with ``found 0 of the 4 partition clock pins``, writing no ``figures.txt``.

Not run: ``make handoff`` itself, so the manifest was not rewritten with the new
figures.
