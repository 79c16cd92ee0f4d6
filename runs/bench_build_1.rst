Testbench build time
====================

The CI run of the release 1.5 code did not end within its three hours, and the top's
sign-off of release 1.5 had not ended after four. Both spent nearly all their time in
the C++ compiler, on one file of the top testbench.

Cause
-----

The simulator inlines every task into its caller. The testbench's setup process
dispatched every run from one ``case``, so every run, and every task that the runs
call, was inlined into one coroutine: 375,071 lines of C++ in one 26.7 MB file
(``Vbench_cinclodes_fec_tb__2.cpp`` of the top's sign-off build at ``211f09f``). The
sign-off command builds the bench with ``-O1``, and a function of that size costs the
compiler far more than its share. That file alone took 2 hours 20 minutes in the
top's sign-off of release 1.5 (03:50 to 06:10 UTC), while every other file of the
bench was compiled within three minutes. In the CI trial of ``86c0bf7`` (release
1.4's testbench, 295,439 lines in that function) it took 41 minutes. Both runs shared
the machine with other runs.
The sign-off command builds the bench several times (bench, coverage, mutants, gate
level and activity) on both levels, and CI runs the first three on both.

Some tasks are inlined hundreds of times: ``fail`` 2,024 times, ``frame_wait`` 409,
``ring_read`` 142 and ``take_snapshot`` 112 in that function. The simulator cannot
keep a task that reads module variables out of line (``no_inline_task`` ends in
``Unsupported: External variable referenced by non-inlined function/task``), so the
testbench was split by process instead.

Fix
---

- Each run is started by its own process, from a generate loop over the run names.
  The setup process checks the name, sets the period and releases them.
- The case loops of the dark lane, skew rule and retired lane sweeps, and the retired
  dark lane and marker outage parts of the ``uncorrectable`` run, run in a process
  each. The calling run hands over its arguments and waits until the part is done.
  The sweeps and the ``uncorrectable`` run share the case loops, which are now built
  once.
- The 16 marker outage cases come from two tables, so their case task is inlined
  twice rather than 16 times.
- The core clock starts once the run's period is set. Its first low phase used to be
  0.354 or 0.355 ns, depending on which process ran first at time 0.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``4de490a``)
     - after (``87c76f5``)
   * - C++ of the bench
     - 68.9 MB in 89 files
     - 57.6 MB in 100 files
   * - largest function
     - 375,071 lines, 26.7 MB
     - 44,757 lines, 3.0 MB
   * - bench build, ``-O1``, 4 jobs
     - 2 h 20 min beside other runs (41 min for release 1.4's testbench)
     - 179 s on an otherwise idle machine

The figures after the fix come from a hand build in a scratch folder with the
sign-off command's options (``--output-groups 4 --output-split-cfuncs 1000``,
``OPT_FAST=-O1``). An intermediate form with a process per run only still had a
159,107-line function for the ``uncorrectable`` run, which took 15.5 minutes.

Check
-----

The behaviour must not change, so every run was compared line by line, apart from
the simulator's closing report (path, wall time and memory):

- The twelve sign-off runs, ``dark_lane``, ``skew_rule``, ``dark_retired``,
  ``return_ahead``, ``skew_rule +rule_f2``, ``selfcheck`` and an unknown run name
  (19 runs), on the old testbench with its clock defaults set to a 0.355 ns first
  low phase, and on the new one: every line is identical. Against the bench that the
  sign-off built from the old testbench, each time stamp is 1 ps later (its first
  low phase was 0.354 ns) and in ``dark_lane`` one case starts a cycle earlier; every
  result is the same.
- The full sweeps on the new testbench, against the same sweeps on the release 1.5
  RTL and the old testbench (runs/dark_lane_6.rst): the four dark lane shards (7,728
  cases), the four retired lane shards (2,380), the four skew rule shards (435),
  ``+rule_f2`` and both ``return_ahead`` cases. With time stamps and cycle numbers
  set aside, every line is identical. Six lines of the retired lane sweep give an
  absolute cycle ("back at cycle"), one cycle earlier, for the same reason.
- The generated C++ of the committed testbench equals that of the compared build,
  line numbers aside.

The other simulator
-------------------

The 19 runs were also run in the design flow's own simulator, from source, on the
old and on the new testbench: every line is the same on both. Against the
sign-off's simulator they showed two old differences, in six runs. A call that
draws several random numbers in its arguments, such as
``dark_profile(test_random(3), lane, test_random(65), test_random(3))``, is
evaluated last argument first by the sign-off's simulator and first argument
first by the other, which the standard leaves open, so the default draws of the
sweeps and the group plans of the BIST-in-traffic case differed (every run passed
in both). And a message that chooses between two string literals of different
lengths printed the shorter one padded with spaces in the sign-off's simulator
only.

Commit ``9049355`` draws each of those numbers in a statement of its own, last
argument first, and casts such literals to strings. The 19 runs in the sign-off's
simulator then give the same lines as before apart from the padding, and the two
simulators give the same lines in every run. So do the twelve shards of the dark
lane, retired lane and skew rule sweeps in the sign-off's simulator, against the
same shards on ``87c76f5``.

Not checked
-----------

- Only the bench's build was timed by hand. The sign-off and CI times with it are in
  the records of the runs that used it.
