Skip of a cut epoch's rest, and the returns it does not hold
============================================================

Release 1.2 fails 110 of the 2,380 cases of the retired lane sweep and
``uncorrectable``'s retired case 3 (runs/dark_lane_3.rst, design review G3). In each
the lane that went dark was the latest, the mask of its epoch or the next retired it,
and it came back 60 beats ahead of the latest lane left. The read kept its lag behind
the lanes left after the loss, so the returning lane needed ``60 + 4 + lag - 1``
places. This record takes the read jump of the earlier trial into the RTL, splits
the lag of every case that still fails into its parts, and moves the failing case of
``uncorrectable`` into a bench run of its own.

Change
------

When an active lane is lost in an epoch that is read, the crossbar pops nothing for a
cycle and sends a skip to every participating locked lane whose head is not its
epoch marker. Each buffer drops the beats ahead of its buffered marker in that cycle,
from the slots or with every slot and a jump of the macro read address, and a buffer
without a marker drops its queue and every beat written until the marker arrives.
The next epoch starts once the abort fill is within two beats of its end. No skip is
sent when the next epoch starts in the cycle of the cut. The RTL is
eco/1.2/trial/read_jump.patch as recorded, applied to rtl/ without change apart from
two comments, and adds 12 flip-flops. The Python model now skips the rest of a cut
epoch and starts the next epoch's read as the fill ends, two cycles before its last
beat. Its new test (a three-lane loss 230 beats into the epoch, the lanes left 20
beats ahead) fails on the earlier model, whose next read started 43 cycles after the
cut against 32 allowed, and passes with 30. All 90 model tests pass, and the
committed vectors are unchanged.

Where the rest of the lag comes from
------------------------------------

Three scratch builds with a passive probe (not committed) printed, for each retired
lane case, the occupancy of every buffer at the cut, at the next epoch start and when
the returning lane locks: the 1.2 RTL, the new RTL, and the new RTL with the start's
wait for the fill removed. The last one delivers wrong groups, because the next
epoch's beats fall under the fill, but it shows the lag that the read would keep if
the cut group were not filled. The lag is the occupancy of the latest other lane less
4, when the returning lane locks. Its parts are

- (a) beats of the cut epoch, the 1.2 lag less the new one, which the skip removes;
- (b) the fill of the cut group, the new lag less the lag without the fill wait;
- (c) beats of the next epoch that the lanes left already hold, the lag without the
  fill wait, which must be read one a cycle.

With every ``lane_valid`` high a returning lane keeps its lock with a lag of up to 5
and loses it from 6 on, in every case of the sweep. With valid gaps lags of up to 9
passed, because the read wins a beat at every gap of the latest lane left.

At four lanes every failing loss falls in the epoch's last group, where a lane beat is
a logical beat, so the fill runs exactly as long as the rest of the epoch that the
skip removes, and (a) is 0 in 40 of the 41 cases with a cut (-1 in case 391). Case 1,
whose loss fell on a group boundary with no group open, is the only four-lane case
that the skip mends (lag 39 to 0). At three lanes the fill runs about three quarters
of the rest, and the skip removes 0 to 22 beats in the failing cases and up to 26 in
those it mends.

The two returns of the new bench run ``return_ahead``:

.. list-table::
   :header-rows: 1

   * - case
     - lag on 1.2
     - lag now
     - (a)
     - (b)
     - (c)
     - places needed now
   * - three lanes, lane 0 dark at beat 260, lanes left 20, 62 and 40 ahead
     - 17
     - 14
     - 3
     - 5
     - 9
     - 77
   * - four lanes, lane 1 dark at beat 170, the other lanes 20 ahead
     - 17
     - 17
     - 0
     - 17
     - 0
     - 80

Of the 2,380 cases, 83 still fail, 42 at four lanes and 41 at three. In 52 of them
(28 at four lanes, 24 at three, one with gaps) (c) is 5 or less, so they would hold if
the cut group were not filled. That change at the ports was not made, because the cut
group, with ``flit_uncorrectable`` on its last flit, is the flit output's notice of
the loss. In 29, (c) is 6 to 47, and two cut nothing, because the mask of the epoch in
which the lane went dark retired it, so that epoch is read in full and the whole lead
stays. No design that reads one beat a cycle a lane and keeps 68 places holds these
31.

The full-width groups after a return take ``118 + lag`` cycles while the lag lasts,
so 28 of the 41 probed four-lane cases would also break the 130-cycle limit with any
number of places, 9 of them even without the fill, and so would case 423.

Every failing case, with the lead of the latest lane left over the dark lane at the
epoch start, the rest of the cut epoch in lane beats, the lags when the returning
lane locks and the places it needs now (``63 + lag``, without gaps):

    ===== ===== ==== ==== ==== ==== ==== === === === ===== ==== ============
    case  width beat rest lead 1.2  skip (a) (b) (c) needs gaps holds
    ===== ===== ==== ==== ==== ==== ==== === === === ===== ==== ============
    7     4     138  67   14   11   11   0   11  0   74    no   without fill
    13    4     139  66   42   39   39   0   39  0   102   no   without fill
    25    4     141  64   22   19   19   0   19  0   82    no   without fill
    31    4     142  63   54   51   51   0   51  0   114   no   without fill
    43    4     144  61   25   22   22   0   22  0   85    no   without fill
    49    4     145  60   54   51   51   0   51  0   114   no   without fill
    67    4     148  57   32   29   29   0   29  0   92    no   without fill
    73    4     149  56   20   17   17   0   17  0   80    no   without fill
    79    4     150  55   25   22   22   0   22  0   85    no   without fill
    97    4     153  52   24   21   21   0   21  0   84    no   without fill
    115   4     156  49   22   19   19   0   19  0   82    no   without fill
    127   4     158  47   37   34   34   0   34  0   97    no   without fill
    133   4     159  46   31   28   28   0   28  0   91    no   without fill
    145   4     161  44   44   41   41   0   39  2   104   no   without fill
    151   4     162  43   18   15   15   0   15  0   78    no   without fill
    157   4     163  42   12   9    9    0   9   0   72    no   without fill
    181   4     167  38   24   21   21   0   21  0   84    no   without fill
    193   4     169  36   50   47   47   0   31  16  110   no   no
    205   4     171  34   9    6    6    0   6   0   69    no   without fill
    211   4     172  33   10   7    7    0   7   0   70    no   without fill
    217   4     173  32   18   15   15   0   15  0   78    no   without fill
    223   4     174  31   35   32   32   0   26  6   95    no   no
    229   4     175  30   9    6    6    0   6   0   69    no   without fill
    241   4     177  28   43   40   40   0   23  17  103   no   no
    253   4     179  26   11   8    8    0   8   0   71    no   without fill
    259   4     180  25   43   40   40   0   20  20  103   no   no
    265   4     181  24   11   8    8    0   8   0   71    no   without fill
    277   4     183  22   15   12   12   0   12  0   75    no   without fill
    295   4     186  19   19   16   16   0   14  2   79    no   without fill
    301   4     187  18   13   10   10   0   10  0   73    no   without fill
    307   4     188  17   9    6    6    0   6   0   69    no   without fill
    313   4     189  16   52   49   49   0   11  38  112   no   no
    325   4     191  14   30   27   27   0   9   18  90    no   no
    331   4     192  13   21   18   18   0   8   10  81    no   no
    343   4     194  11   46   43   43   0   6   37  106   no   no
    361   4     197  8    14   11   11   0   3   8   74    no   no
    367   4     198  7    31   28   28   0   2   26  91    no   no
    385   4     201  4    17   14   14   0   0   14  77    no   no
    391   4     202  3    49   46   47   -1  0   47  110   no   no
    403   4     204  1    15   12   12   0   0   12  75    no   no
    423   4     1    -    27   -    -    -   -   -   -     no   no cut
    769   4     193  12   59   10   10   0   7   3   73    yes  without fill
    1065  3     184  89   33   30   8    22  8   0   71    no   without fill
    1083  3     187  86   53   50   29   21  29  0   92    no   without fill
    1089  3     188  85   34   31   10   21  10  0   73    no   without fill
    1101  3     190  83   33   30   10   20  10  0   73    no   without fill
    1107  3     191  82   54   51   31   20  31  0   94    no   without fill
    1155  3     199  74   48   45   27   18  27  0   90    no   without fill
    1161  3     200  73   31   28   10   18  10  0   73    no   without fill
    1173  3     202  71   40   37   20   17  20  0   83    no   without fill
    1191  3     205  68   33   30   13   17  13  0   76    no   without fill
    1197  3     206  67   29   26   10   16  10  0   73    no   without fill
    1209  3     208  65   43   40   24   16  24  0   87    no   without fill
    1245  3     214  59   32   29   15   14  15  0   78    no   without fill
    1293  3     222  51   31   28   16   12  16  0   79    no   without fill
    1311  3     225  48   28   25   13   12  13  0   76    no   without fill
    1317  3     226  47   32   29   18   11  18  0   81    no   without fill
    1365  3     234  39   28   25   16   9   16  0   79    no   without fill
    1371  3     235  38   41   38   29   9   24  5   92    no   without fill
    1383  3     237  36   34   31   22   9   22  0   85    no   without fill
    1389  3     238  35   17   14   6    8   6   0   69    no   without fill
    1395  3     239  34   20   17   9    8   9   0   72    no   without fill
    1401  3     240  33   27   24   16   8   16  0   79    no   without fill
    1413  3     242  31   19   16   9    7   9   0   72    no   without fill
    1419  3     243  30   47   44   37   7   18  19  100   no   no
    1425  3     244  29   58   55   48   7   17  31  111   no   no
    1431  3     245  28   45   42   35   7   16  19  98    no   no
    1467  3     251  22   28   25   20   5   12  8   83    no   no
    1473  3     252  21   29   26   21   5   11  10  84    no   no
    1479  3     253  20   18   15   10   5   10  0   73    no   without fill
    1491  3     255  18   55   52   48   4   9   39  111   no   no
    1497  3     256  17   42   39   35   4   8   27  98    no   no
    1503  3     257  16   42   39   35   4   7   28  98    no   no
    1509  3     258  15   13   10   7    3   7   0   70    no   without fill
    1515  3     259  14   46   43   40   3   6   34  103   no   no
    1527  3     261  12   28   25   22   3   4   18  85    no   no
    1539  3     263  10   21   18   16   2   3   13  79    no   no
    1557  3     266  7    47   44   43   1   1   42  106   no   no
    1563  3     267  6    32   29   28   1   0   28  91    no   no
    1569  3     268  5    20   17   16   1   0   16  79    no   no
    1587  3     271  2    21   18   18   0   0   18  81    no   no
    1593  3     272  1    11   8    8    0   0   8   71    no   no
    1601  3     0    -    12   -    -    -   -   -   -     no   no cut
    ===== ===== ==== ==== ==== ==== ==== === === === ===== ==== ============

For the two cases without a cut no lock was probed; their lag is about the lead less
the three AMs before the lock.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2
     - skip
   * - retired lane sweep, 2,380 cases
     - 110 fail
     - 83 fail, all among the 110, and the 2,270 that pass on both give the same
       result lines
   * - retired lane sweep, full-width latency after a return that holds
     - 119 to 123, 121 to 123 with gaps
     - 119 to 123, 121 to 123 with gaps
   * - dark lane sweep, 7,728 cases
     - pass, 119 cycles at four lanes after the event, 122 with gaps
     - pass, every case's result line the same as on 1.2
   * - skew rule sweep, 435 cases
     - pass, full-width latency up to 119 cycles, 122 with gaps
     - the same, line for line
   * - F2 patterns (``+rule_f2``)
     - lead 67, none lost at 1 or 2 beats, 3 locks and ``ALIGN_ERRORS`` 8 at 3 to 9
     - the same
   * - twelve runs
     - eleven pass, ``uncorrectable`` fails on its retired case 3
     - twelve pass in 6.4 s, with retired case 3 moved out
   * - ``return_ahead``
     - both cases fail
     - both cases fail

The three-lane return added to ``uncorrectable``'s draw (lane 1 dark at beat 189,
the others 24, 61 and 32 ahead, back 60 ahead) fails on 1.2 and passes now::

    ERROR ... retired case 0: width 3 mask 1110, lane 1 dark at beat 189, ... ahead 24 0 61 32 (the dark lane alone): LOCK_LOSSES 2, expected 1     (1.2)
    NOTE ... retired case 0: width 3 mask 1110, lane 1 dark at beat 189, ... ahead 24 0 61 32: ALIGN_ERRORS 2, LOCK_LOSSES 1, 1 flagged, ...     (skip)

Runs
----

The sweeps ran on the scratch build of the new RTL on one thread a shard, the dark
lane sweep in three shards of about 180 s, the retired lane sweep in three of about
75 s and the skew rule sweep in three of about 12 s. They were repeated on the final
bench build below with the same results, the same 83 retired lane cases failing. The twelve runs ran on
the bench that ``signoff run --only lock,design,bench`` built from the committed
sources (16 of 16 items), and ``return_ahead`` on the same build through the check in
flow/bench_cases.mk, which runs each of its two cases on its own and holds it to its
row in signoff/pending::

    return_three_lanes       OPEN  BENCH FAIL: 6 errors, first: retired case 0: width 3 mask 0111, lane 0 dark at beat 260, ...
    return_four_lanes        OPEN  BENCH FAIL: 6 errors, first: retired case 1: width 4 mask 1111, lane 1 dark at beat 170, ...
    bench cases: 2 run, 2 open, 0 failing

Not run
-------

- Synthesis, layout, equivalence and gate-level runs. The skip puts a compare, a
  subtraction and a 6-bit add in front of the macro read address pins, a new path
  whose slack is not known. A scratch mapping of ``lane_deskew`` alone to generic
  two-input gates puts 18 levels between ``allocated`` and those pins. The skip also
  adds register inputs to the read start, whose ``pop`` is among the worst endpoints
  of the 1.2 top.
- Coverage and mutants of the top.
- A change of the cut group's delivery, and a read faster than a beat a cycle.
