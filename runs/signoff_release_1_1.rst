Release 1.1 sign-off
====================

Release 1.1 is commit 7d379d4. A fresh clone of it with an empty build
folder ran ``make signoff`` at the six threads that ``tools/tools.mk`` sets.
The target built the block once to GDS and the hand-off views, at the 1 GHz
period, ran the project's own checks, the whole sign-off of the 850 MHz
grade and then of the 1 GHz grade, each with ``-j 6 --release`` since
``signoff/pending`` is empty, and ``make paths`` at each grade. Each grade's
figures were judged against the record of ``runs/signoff.csv``, which the
whole sign-off of each grade with ``--record`` wrote on the same layout,
built in the main checkout from commit 039e3a8 (run ``1ghz-4``).

The final DEF and GDS are bit-identical to those of run ``1ghz-4`` and of
the two rebuilds of the main checkout after it, which added only the frozen
areas that the floorplan check reads and the synthesis stages that the
equivalence check takes as hints: DEF ``f11bfc6aeaccb4ef...``, GDS
``f55022f307c62a52...``.

Stages
------

Wall times of the run, from its time-stamped log:

==========================================  ==========
stage                                       wall time
==========================================  ==========
synthesis                                   18 s
floorplan, pins, power grid, scan swap      3 s
global placement and scan stitching         13 s
repair                                      11 s
clock tree with timing repair               28 s
hold repair in shift mode                   7 s
global route with repair                    22 s
detailed route                              19 s
fill and final database                     10 s
GDS                                         64 s
hand-off views, seven sessions              45 s
own checks (``make checks STAGE=final``)    540 s
sign-off of the 850 MHz grade               1,812 s
sign-off of the 1 GHz grade                 1,902 s
``make paths``, both grades                 27 s
whole ``make signoff``                      4,523 s
==========================================  ==========

Own checks
----------

::

   equiv: PASS, build/checks/final/squaring_engine.v equals the RTL (24 s)
   check-scan: PASS, 9 of 9 chains shift through the flops, lengths and inversions the descriptions give (json def)
   check-reset: PASS, control outputs and gated flops known after reset
   check-slvt: PASS, SLVT in 12.6% of 79257 cells (limit 28%)
   check-utilization: PASS, utilization 59.5%, cell density 55.1% (target 62%)
   check-clocks: PASS, worst skew 48.0 ps, worst tree slew 88.5 ps (limit none)
   check-m7: PASS, 0 block shapes on 68 stripes, abstract 69 of 69 gaps obstructed
   prove-retimed: PASS, 548 of 548 next states equal when paired by group
   8 passed, 0 failed

Sign-off
--------

Both grades passed every check under the release bars. The 850 MHz grade::

   PASS  lock, rebuilt, placement, size, structure, grid, design, lvs, equiv
   PASS  crossings, macros, parasitics, electrical, slack (36 of 36), corners
   PASS  coverage, bench, routing, power, rtl, ir, gatesim, exceptions, clocks
   PASS  constrained, sdc, drc, mutants, goals (2 of 2)
   PASS  faults       4 of 4 items passed, 41 s
   PASS  record       16 of 16 items passed, 0 s
   N/A   frozen, antenna, levels
   figures: bench_cycles_per_squaring=2803 synth_cells=71379 die_area_um2=27648
            core_area_um2=26192 cell_area_um2=11370 wire_length_um=6.0996e+05
            power_mw=55.458 period_ns=1.176 setup_slack_ns=0.23694
            hold_slack_ns=0.008637
   SIGNOFF PASS squaring_engine: 31 passed; not applicable: frozen, antenna, levels
   signoff: squaring_engine --release exited 0 after 1812 s

The 1 GHz grade, whose goals add the squaring time::

   PASS  (the same 28 checks as above)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 43 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_squaring=2803 power_mw=65.405 period_ns=1
            setup_slack_ns=0.060936 hold_slack_ns=0.008637 squaring_time_ns=2803
   SIGNOFF PASS squaring_engine_1ghz: 31 passed; not applicable: frozen, antenna, levels
   signoff: squaring_engine_1ghz --release exited 0 after 1902 s

   make signoff exited 0 after 4523 s

In both runs the rtl check passed 7 of 7 with the two-pattern exception,
coverage reached 97.24% of the lines and 96.75% of the branches, and 27 of
30 mutants of the whole draw and 18 of 20 of the control draw were caught.
The five survivors are those of release 1.0. The record check compared each
grade's figures with its rows of ``runs/signoff.csv`` and found them within
its bounds.

The worst path of each class at each grade is in
``runs/signoff_release_1_1/`` (the tables of ``make paths``).

Both grades against release 1.0
-------------------------------

The release 1.0 figures are from run ``release-1``
(``runs/signoff_release.rst``), and its layout timed at 1 GHz from
``runs/grade_1ghz_start.rst``.

==============================  ==============  ==============  ==============  ==============
figure                          1.0 at 850 MHz  1.0 at 1 GHz    1.1 at 850 MHz  1.1 at 1 GHz
==============================  ==============  ==============  ==============  ==============
setup slack, SS                 +55 ps          -121 ps         +237 ps         +61 ps
hold slack, FF                  +11 ps          +11 ps          +8.6 ps         +8.6 ps
cycles a squaring, workload     2,803           2,803           2,803           2,803
squaring time, workload         3,296 ns        2,803 ns        3,296 ns        2,803 ns
synthesized cells               69,117          69,117          71,379          71,379
placed cells                    75,900          75,900          79,257          79,257
SLVT share                      3.8%            3.8%            12.6%           12.6%
IR drop, VDD                    1.50%           not run         1.41%           1.67%
IR drop, VSS                    1.29%           not run         1.33%           1.56%
power at TT, workload           54.8 mW         not run         55.5 mW         65.4 mW
==============================  ==============  ==============  ==============  ==============

The worst hold path of release 1.1 runs from ``apb_pwdata[29]`` to
``u_apb/pwdata[29]`` at FF, 2.4 ps below release 1.0's worst. The 1.0
layout was not run through the power and drop analysis at 1 GHz.

Power by group at TT on the sustained workload, in mW:

=========================================  ========  ========
group                                      850 MHz   1 GHz
=========================================  ========  ========
SRAMs, from their timing view              14.6      17.1
SRAMs, added by the limits (6 x 3.0, 3.6)  18.0      21.6
flops                                      11.4      13.4
other logic                                6.9       8.0
clock tree                                 4.5       5.3
total                                      55.5      65.4
of which leakage                           0.9       0.9
=========================================  ========  ========

The power check counts each SRAM at what its timing view gives for the
workload plus the figure of ``[power.macro_mw]``, and the drop analysis
takes the same power per instance. Its power report gives 2.43 mW for
``u_banks/u_bank0/u_macro`` at 850 MHz, and its drop analysis 5.43 mW. The
32.7 mW of SRAM power in release 1.0 was therefore about 14.7 mW from the
view and 18.0 mW added.

Worst path of each class at 1 GHz, from ``make paths GRADE=1ghz`` on the
1 GHz sign-off's parasitics:

===================  ==========  ==========  =====  ========  ====
class                1.0         1.1         depth  L/R/SL    wire
===================  ==========  ==========  =====  ========  ====
Lehmer loop          -122.3 ps   +64.8 ps    27     6/1/20    1%
multiply array       -110.6 ps   +60.9 ps    20     8/10/2    2%
sequencer            -109.7 ps   +83.1 ps    21     7/2/12    2%
stream control       -89.4 ps    +73.5 ps    25     8/3/14    1%
division             -84.6 ps    +80.2 ps    22     3/1/18    3%
SRAM inputs          -46.4 ps    +95.8 ps    19     4/6/9     5%
form outputs         -1.3 ps     +150.8 ps   3      2/1/0     2%
form inputs          +8.6 ps     +110.9 ps   8      2/1/5     3%
===================  ==========  ==========  =====  ========  ====

The depth, Vt mix and wire share are those of the 1.1 path.

SLVT share by unit, of each unit's cells as ``make unit-picture`` assigns
them:

============  =======  =======
unit          1.0      1.1
============  =======  =======
u_lehmer      7.8%     22.3%
u_multiply    2.8%     8.5%
u_banks       4.4%     15.4%
u_stream      3.3%     10.2%
u_division    4.5%     29.2%
u_reciprocal  2.5%     8.1%
u_sequencer   4.0%     10.5%
u_alu         1.5%     10.8%
u_input       0.6%     2.1%
u_output      3.2%     4.7%
u_queue       3.4%     13.5%
u_cofactor    0.2%     1.1%
u_apb         0.0%     0.8%
u_bridge      0.3%     1.9%
============  =======  =======

Not run or not checked
----------------------

- The release 1.0 layout was timed at 1 GHz alone. Its power and drop at
  1 GHz were not measured.
- No ECO was run.
- Everything that ``runs/signoff_release.rst`` lists as not checked holds
  for this run as well.
