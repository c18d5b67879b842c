CI run time
===========

``.ci/run`` installs what it needs and calls ``make ci``. That runs the unit
tests at four lanes, the model tests, the sign-off regression (lock, design,
bench, coverage and mutants), the flow through placement with its floorplan
check, the early sign-off and the equivalence proof of the placed netlist.
The steps used to run one after another, and the last CI run before this
change took 5,328 s, against the specification's aim of 20 minutes. A CI
run of commit 0e75b02 now takes 834 s on six of the machine's 15 cores.

Cause
-----

Each step of ``make ci`` was timed alone at commit 0111117, in a fresh
clone with an empty build folder and an empty HOME. The flow ran with four
layout threads (``THREADS=4``) and the proof with four (``EQUIV_THREADS=4``).
Other work held the machine's load average between 10 and 14 for most of
it.

The datapath test took 1,989 s, of which 1,986 s went to the Verilator build
of ``datapath_tb``, 1,958 s of them compiling C++. The array test built the same model a second time. Its
build was not timed alone, since the sources, options and generated code are
the datapath test's. Verilator reported::

   - Verilator: Built from 1.000 MB sources in 18 modules, into 280.491 MB in 23 C++ files needing 2.694 MB
   - Verilator: Walltime 1985.765 s (elab=0.350, cvt=20.775, bld=1957.942); cpu 33.336 s on 4 threads; allocated 2889.910 MB

The testbench's tasks work on 2,304-bit values. Verilator inlines each task
at every call and expands every wide operation into one statement per 32-bit
word, so the testbench's initial block became a single function of 161 MB of
C++. The compiler takes half an hour on one core for it, whatever ``-j`` is
given.

Fix
---

Word expansion is turned off for the datapath model (``-fno-expand``), so
wide operations stay calls into Verilator's runtime. The model is now 13.6 MB
of C++, and its build took 117 s on two cores of the loaded machine. The datapath run
(``+rounds=40``) and the array run (``+array +rounds=60``) print the same
lines on the new model as on the old one, Verilator's own report lines
aside, at 2, 4 and 6 lanes: 732 and 362 checks pass in each.

``tests/unit/datapath/verilate.sh`` builds this model once for each lane
count, under a lock, and both tests run it. The test that comes second finds
the model current, so the array test now takes 2 s.

``make ci`` runs three groups of steps side by side, in three job slots: the
regression, the flow with its checks, and the unit tests. Each group runs its
steps in turn and prints each step's time (``scripts/ci_steps.sh``). The
thread counts stay as ``tools/`` and the test scripts pin them, which gives at
most 14 at once: four for the regression (``-j 4``, which averaged 3.7 cores
when run alone), six for the layout and the equivalence checker, and four for
a unit test. A unit test builds its Verilator model with three or four jobs
and runs the simulator with three threads, one after the other.

==================  ====================  ========================
step                before, alone (s)     after, in the CI run (s)
==================  ====================  ========================
test-model          13                    13
test-lehmer         23                    31
test-reciprocal     31                    27
test-sequencer      24                    73
test-datapath       1,989                 204
test-division       269                   419
test-io             66                    45
test-window         29                    19
test-array          not timed alone       2
regression          597                   585
place               71                    105
check-floorplan     9                     6
early               336                   296
equiv               94                    74
whole CI run        5,328                 834
==================  ====================  ========================

The groups took 585 s (regression), 481 s (flow, checks and proof) and 833 s
(unit tests), so the unit tests now set the length of a run. The slower unit
steps in the CI run share its six cores with the regression's builds.

The CI run
----------

The timed run was a fresh clone of commit 0e75b02, with ``build`` linked to
an empty folder and the locked limits beside the clone as CI has them, run
as ``env -i HOME= PATH=... CI=true bash .ci/run`` under ``time``, with
``FLOW_HOME``, ``PDK_ROOT`` and ``PDK`` passed on, and held to six cores with
``taskset``::

   ci: regression passed in 585 s
   ci: test-array passed in 2 s
   ci: every step passed
   real	13m54.212s
   user	61m34.645s
   sys	1m53.634s

Every step passed, with the same check counts as the steps timed alone. The
lock check passed, where the clone timed alone had no locked files beside it
(N/A). The equivalence proof passed (``Verdict: EQUIVALENT``). ``uptime``,
read every minute, gave a one-minute load average of 5.7 at the start,
between 7.5 and 10.7 while the regression and the flow ran, and 1.7 at the
end. Up to six of that was the run's own.

To see that ``make ci`` still fails, the expected closing line of the
Lehmer test's Verilator run was changed in a clone to ``passed, 9 failed``.
The Lehmer test failed and the unit group stopped there. The regression
and flow groups ran to their end, and then ``make ci`` exited 2, as did
``.ci/run``. The change was never committed.

CI on the merged main
---------------------

``.ci/run`` was run again on a fresh clone of commit 6c2c0fd, the main
branch with this schedule merged beside the release work (the pinned thread
count, the shift mode's hold repair and the new bench checks), with an empty
HOME and an empty build folder, and without a core limit on an otherwise
idle machine. Every step passed, in 754 s::

   ci: place passed in 67 s
   ci: test-datapath passed in 163 s
   ci: early passed in 252 s
   ci: ci-equiv passed in 67 s
   ci: regression passed in 510 s
   ci: test-division passed in 390 s
   ci: every step passed
   ci exit 0 after 754 s

CI with the 1 GHz grade
-----------------------

Release 1.1 added two steps, the bench at the 1 GHz grade's period
(``bench-1ghz``) after the regression and the early sign-off of the 1 GHz
configuration inside ``early``, and gave the equivalence job the synthesis
stages as hints. ``.ci/run`` ran on a fresh clone of commit 799a68b with an
empty HOME and an empty build folder, beside a proof of four jobs,
and every step passed in 716 s::

   ci: place passed in 48 s
   ci: early passed in 396 s
   ci: regression passed in 464 s
   ci: ci-equiv passed in 28 s
   ci: bench-1ghz passed in 44 s
   ci: test-division passed in 397 s
   ci: every step passed
   exit 0 after 716 s

The early sign-off now takes two runs, 396 s against 252 s, and the unit
tests still set the length of a run. The same run on a fresh clone of the
release 1.1 commit, 7d379d4, with the machine otherwise idle, passed every
step in 709 s.

The ECO's bench
---------------

Release 1.2 adds the ECO's patched bench at both grades to the regression
group (``bench-eco1``, ``bench-eco1-1ghz``) and installs ``patch``, which
applies the ECO's patches. A CI run of commit 333986d on a fresh clone with
an empty HOME passed every step in 791 s, while the release run of 3ae6dc3
built its ECO and ran its own checks on the same machine::

   ci: regression passed in 430 s
   ci: bench-1ghz passed in 48 s
   ci: bench-eco1 passed in 39 s
   ci: early passed in 466 s
   ci: bench-eco1-1ghz passed in 39 s
   ci: ci-equiv passed in 32 s
   ci: test-division passed in 463 s
   ci: every step passed
   ci exit 0 after 791 s

The same run on a fresh clone of b9833c8, the record of the release run,
with the machine otherwise idle, passed every step in 733 s.

Release 2.0
-----------

Release 2.0 drops the ECO's benches from CI (``bench-eco1``,
``bench-eco1-1ghz``): the RTL and the committed bench now carry the
counters change, and ``regression`` and ``bench-1ghz`` run them. A CI run of
the release commit 4092b3f on a fresh clone with an empty HOME and an empty
build folder, with the locked files beside it, passed every step in 775 s
while the release run of the same commit signed off its first grade on the
same machine::

   ci: regression passed in 457 s
   ci: bench-1ghz passed in 49 s
   ci: place passed in 58 s
   ci: check-floorplan passed in 8 s
   ci: early passed in 455 s
   ci: ci-equiv passed in 30 s
   ci: test-division passed in 422 s
   ci: every step passed
   ci exit 0 after 775 s

An earlier run of commit fdcf6b3, during the 850 MHz record sign-off, passed
every step in 799 s.

Release 2.1
-----------

Release 2.1 adds the gating check against release 2.0's RTL and its planted
fault to the flow group (``check-gating``, ``check-gating-fault``), which
then ends last but one, behind the unit tests. A fresh clone of commit
4a8a484 with an empty build folder and an empty HOME, with the locked files
beside it, passed every step in 825 s while the release run of the same
commit built the layout and ran the own checks on the same machine::

   ci: place passed in 56 s
   ci: check-floorplan passed in 5 s
   ci: early passed in 384 s
   ci: ci-equiv passed in 30 s
   ci: check-gating passed in 95 s
   ci: check-gating-fault passed in 213 s
   ci: regression passed in 479 s
   ci: bench-1ghz passed in 56 s
   ci: test-division passed in 450 s
   ci: every step passed
   exit 0 after 825 s

A run of commit 99f48db before it failed in two steps: the io unit test's
Verilator build stopped on the ascending ranges of the packed arrays, which
4a8a484 waives, and with that the unit group did not reach its last two
tests. A run of 55a94ac failed the floorplan check on the gated netlist's
lower starting utilization, which 5360f33 gives the check.

Release 2.2
-----------

Release 2.2 adds the bench at the 1.1 GHz grade's period to the regression
group (``bench-1100mhz``), the early sign-off of the third grade to the flow
group's ``early`` step, and the SRAM wrapper's unit test to the unit group
(``test-sram``). A fresh clone of commit 5dd4dac with an empty build folder
and an empty HOME, with the locked files beside it, passed every step in
1,032 s while the release run of the same commit built the layout and ran
the own checks on the same machine. A second run, of commit 474beac, which
adds only documents and records, passed in 993 s while the release run signed
off the 850 MHz grade::

   ci: place passed in 58 s
   ci: check-floorplan passed in 6 s
   ci: early passed in 580 s
   ci: ci-equiv passed in 34 s
   ci: check-gating passed in 102 s
   ci: check-gating-fault passed in 211 s
   ci: regression passed in 477 s
   ci: bench-1ghz passed in 56 s
   ci: bench-1100mhz passed in 59 s
   ci: test-division passed in 519 s
   ci: test-sram passed in 9 s
   ci: every step passed
   exit 0 after 993 s

The flow group ends last. Its ``early`` step runs three grades' early
sign-off where release 2.1 ran two, and took 580 s against 384 s. A third
run, of commit 59875d5, which records the release run, passed every step in
807 s with no sign-off running beside it.

Release 2.3
-----------

Release 2.3 adds no step. Its bench is longer (the malformed run plays the
envelope forms, and the apb, core_reset and apb_reset runs sweep the new
cases), so the regression's mutants replay more. A fresh clone of commit
7cc6fae with an empty build folder and an empty HOME, with the locked files
beside it, passed every step in 1,045 s while the release run of the same
commit ran its own checks on the same machine::

   ci: test-model passed in 8 s
   ci: test-lehmer passed in 26 s
   ci: place passed in 52 s
   ci: test-reciprocal passed in 22 s
   ci: check-floorplan passed in 5 s
   ci: test-sequencer passed in 52 s
   ci: test-datapath passed in 161 s
   ci: regression passed in 476 s
   ci: bench-1ghz passed in 59 s
   ci: bench-1100mhz passed in 62 s
   ci: early passed in 592 s
   ci: ci-equiv passed in 37 s
   ci: check-gating passed in 120 s
   ci: test-division passed in 554 s
   ci: test-io passed in 79 s
   ci: test-window passed in 38 s
   ci: test-array passed in 5 s
   ci: test-sram passed in 11 s
   ci: check-gating-fault passed in 236 s
   ci: every step passed
   exit 0 after 1045 s

The flow group ends last, as in release 2.2. A run of commit 64e6ba6 before
it failed ``check-floorplan``, whose recorded starting utilization (55.9%)
was release 2.2's netlist's; commit 390b28c set it to 55.3%.
A run of commit e6341e1, which records the release run, passed every step
in 763 s with no sign-off running beside it.
A run of commit e472ddf, which changes only the interface description,
passed every step in 886 s with no sign-off running beside it.

Not run or not changed
----------------------

- The whole CI was not rerun before the change. The 5,328 s is the last CI
  run, and the steps timed alone above add up to 3,551 s without the array
  test.
- The run was not timed on the whole machine, only on six cores.
- The division test keeps its build (234 s of its time alone). Without word
  expansion its Verilator model draws ``$urandom`` in another order, so it
  ran other operands and reported 2,980 checks instead of 2,545.
- At 2 and 6 lanes only the Verilator models were compared, by running them
  directly. ``make test-units`` with all three lane counts was not run after
  the change.
