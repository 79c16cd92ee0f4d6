DRC on more windows
===================

The sign-off command runs the kit's DRC deck on a sample of 10 um windows: 36 of the
partition's 130 and 159 of the top's 792. Each seed draws another sample. We ran
``signoff run signoff/LEVEL.toml --only drc --seed N -j 1 --out build/signoff/drc_LEVEL_sN``
for seeds 1 to 4 at both levels, four at a time beside other runs.

The partition's draws ran on the GDS of the signoff_4 build, whose final DEF is the
same bytes as that of signoff_5 and of the release (the ECO made no change there).
The top's draws ran on the GDS of signoff_5 (commit ``f0e77ac``), whose layout the
release run rebuilt from the same scripts.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows
     - markers judged
     - stock markers (rules)
   * - ``fec_decoder``
     - default (signoff_5)
     - 36 of 130
     - 0
     - 15,308 (11)
   * - ``fec_decoder``
     - 1
     - 36 of 130
     - 0
     - 14,609 (11)
   * - ``fec_decoder``
     - 2
     - 36 of 130
     - 0
     - 14,314 (10)
   * - ``fec_decoder``
     - 3
     - 36 of 130
     - 0
     - 15,615 (11)
   * - ``fec_decoder``
     - 4
     - 36 of 130
     - 0
     - 15,909 (11)
   * - ``cinclodes_fec``
     - default (signoff_5)
     - 159 of 792
     - 0
     - 585,587 (20)
   * - ``cinclodes_fec``
     - 1
     - 159 of 792
     - 0
     - 587,511 (20)
   * - ``cinclodes_fec``
     - 2
     - 159 of 792
     - 0
     - 584,853 (20)
   * - ``cinclodes_fec``
     - 3
     - 159 of 792
     - 0
     - 595,730 (20)
   * - ``cinclodes_fec``
     - 4
     - 159 of 792
     - 0
     - 586,104 (20)

No draw found a marker that the command judges, so there was nothing to fix. The
stock markers lie in the rules that the command lists as broken by stock blocks too
(``drc_stock_markers``), the same rules in every draw: at the partition
``LIG.LISD.S.7``, ``LIG.S.4-5``, ``M1.S.2``, ``M4.S.3``, ``M4.S.4``, ``M4.S.5``,
``M5.S.5``, ``V0.S.1`` and the via enclosure rules ``V2.M3.AUX.2``,
``V4.M5.AUX.2`` and ``V5.M6.AUX.2``; at the top those and ``GATE.S.1``,
``LIG.SDT.S.8``, ``M8.S.6``, ``M8.S.8``, ``M9.S.6``, ``M9.S.8``, ``V1.S.4``,
``V6.M7.AUX.2`` and ``V7.M8.AUX.2``. At the top, 74% of them are ``V7.M8.AUX.2``
on the M8 and M9 mesh.

The samples overlap. A short script outside the repository placed each drawn window
by the middle of its shapes: the five partition draws covered about 93 different
windows of 130, and the top's five draws about 309 of 792. So after these runs about
a quarter of the partition's windows and three fifths of the top's have still never
been checked, and each further draw adds fewer new windows than the one before (at
the top 51, 43, 35 and 28 for seeds 1 to 4).
