Partition latency and BIST length
=================================

The interface gives the partition's ports for any decoder parallelism ``P`` and its
fixed latency ``D`` for each, and the integration notes give the partition's BIST
length both with ``enable`` already high and with ``enable`` rising together with
``mbist_en``. These figures were measured as follows, on the release 1.3 sources.

Latency. The partition's unit testbench (tb/fec_decoder_unit_tb.v) was run in the
simulator at commit ``016c3ea``, with the parameter ``DECODER_PARALLELISM`` set to 8
and to 4, in its runs ``full`` (no input gaps) and ``gaps`` (20% of the input cycles
empty). Each run checks 39 codewords against the vectors in tests/cases/ and holds
the latency of every codeword to that of the first.

.. list-table::
   :header-rows: 1

   * - ``P``
     - run
     - printed
   * - 8
     - ``full``, ``gaps``
     - latency from beat 67 in to beat 0 out: 40 cycles; 39 codewords checked, 0 errors
   * - 4
     - ``full``, ``gaps``
     - latency from beat 135 in to beat 0 out: 70 cycles; 39 codewords checked, 0 errors

BIST length. The gate-level BIST check of the partition (``make gate-bist-decoder``,
commit ``fbced82``) was run on the final partition netlist of *release_1_3*. Its new
third run holds ``enable`` low until ``mbist_en`` rises and raises both in the same
cycle. The cycles are counted from the first rising edge that samples ``mbist_en``
high, as the first, to the edge on which ``mbist_done`` rises.

.. list-table::
   :header-rows: 1

   * - run
     - ``enable``
     - printed
   * - ``bist_decoder``
     - high throughout
     - mbist_done after 1285 core_clk cycles, mbist_fail 0
   * - ``bist_decoder_fault``
     - high throughout
     - mbist_done after 1285 core_clk cycles, mbist_fail 1
   * - ``bist_decoder_enable``
     - rises with ``mbist_en``
     - mbist_done after 1286 core_clk cycles, mbist_fail 0

The extra cycle comes from the root clock gate. Its enable is registered, so the
partition's input registers, ``mbist_en``'s among them, are clocked from the edge
after the one that samples ``enable`` high. The unit testbench at ``P`` = 4 measured
1,285 cycles as well (run ``mbist``, ``enable`` already high). The unit testbench
runs outside make and CI.
