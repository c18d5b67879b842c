Release 1.2 sign-off
====================

Release 1.2 is commit 3ae6dc3. A fresh clone of it with an empty build
folder ran ``make signoff`` at the six threads that ``tools/tools.mk`` sets.
The target built the base to GDS and its hand-off views, showed the base's
DEF and GDS equal to ``runs/release_1_2_base.sha256``, synthesized the
patched RTL, applied the counters ECO and wrote its views, ran the project's
own checks on the ECO's layout, then the whole sign-off of the ECO at
850 MHz and at 1 GHz, each with ``-j 6 --release`` since ``signoff/pending``
is empty, and ``make eco1-paths`` at each grade. Each grade's figures were
judged against the record of ``runs/signoff.csv``, which the whole sign-off
of each ECO configuration with ``--record`` wrote on the same layout in the
main checkout from commit 22314a3. CI ran in a second fresh clone
during the first ECO sign-off, so that run's wall time is longer than it
would be alone.

The ECO's DEF and GDS are bit-identical to those of the main checkout's
build: DEF ``b9793a85eb124ac9...``, GDS ``e24c3fbab609d67f...``.

Stages
------

Wall times of the run, from its time-stamped log:

===============================================  ==========
stage                                            wall time
===============================================  ==========
the base to GDS and its views                    238 s
the base's DEF and GDS against the record        0 s
the ECO with the patched synthesis and views     167 s
own checks of the ECO (``make eco1-checks``)     696 s
sign-off of the ECO at 850 MHz                   1,816 s
sign-off of the ECO at 1 GHz                     1,761 s
``make eco1-paths``, both grades                 28 s
whole ``make signoff``                           4,706 s
===============================================  ==========

The base
--------

::

   build/flow/final/squaring_engine.def: OK
   build/flow/final/squaring_engine.gds: OK
   signoff: the base's DEF and GDS equal its record

Own checks of the ECO
---------------------

::

   equiv: PASS, build/checks/eco1/named/squaring_engine.v equals the RTL (29 s)
   compare_scan: PASS, both describe the same 9 chains
   check-scan: PASS, 9 of 9 chains shift through the flops, lengths and inversions the descriptions give (json def)
   check-reset: PASS, control outputs and gated flops known after reset
   check-slvt: PASS, SLVT in 17.5% of 80008 cells (limit 28%)
   check-utilization: PASS, utilization 59.9%, cell density 55.7% (target 62%)
   check-clocks: PASS, worst skew 49.3 ps, worst tree slew 78.6 ps (limit none)
   check-m7: PASS, 0 block shapes on 68 stripes, abstract 69 of 69 gaps obstructed
   prove-retimed: PASS, 548 of 548 next states equal when paired by group
   check-spares: PASS, every one of 700 spare cells has the cell and place that the map gives
   9 passed, 0 failed

The equivalence proof reads a copy of the netlist in which the two flag
flops carry their RTL names (``doc/checks.rst``, Checks of the ECO).

Sign-off
--------

Both grades passed every check under the release bars. At 850 MHz::

   PASS  lock, rebuilt (12 of 12), placement, size, grid, structure, design
   PASS  frozen (22 of 22), lvs, crossings, macros, equiv, bench (16 of 16)
   PASS  coverage, ir, rtl, and every other check
   PASS  goals: cells_added, cells_removed, cells_moved, cells_resized 0,
         nets_rerouted 22 (at least 22, at most 22)
   PASS  faults: eco1_slvt_over_limit, eco1_spare_moved, eco1_m7_wire_on_stripe
   PASS  record
   figures: setup_slack_ns=0.231128 hold_slack_ns=0.007818 power_mw=55.875
            ir_drop_pct=1.6809 synth_cells=70709 placed_cells=80008
   SIGNOFF PASS squaring_engine_eco1: 32 passed; not applicable: antenna, levels
   signoff: sign-off of squaring_engine_eco1 --release took 1816 s

At 1 GHz::

   PASS  the same 29 checks as above, rtl and equiv against the patched RTL
   PASS  goals: the frozen figures as above, squaring_time_ns 2803 (at most 3000)
   PASS  faults: the same three
   PASS  record
   figures: setup_slack_ns=0.055128 hold_slack_ns=0.007818 power_mw=65.885
            ir_drop_pct=1.978 squaring_time_ns=2803 synth_cells=70709
   SIGNOFF PASS squaring_engine_eco1_1ghz: 32 passed; not applicable: antenna, levels
   signoff: sign-off of squaring_engine_eco1_1ghz --release took 1761 s

   make signoff exited 0 after 4706 s

In both runs the rtl check proved the ECO's netlist against the patched RTL,
the equiv check against the synthesis of the patched RTL, coverage reached
97.31% of the lines and 96.94% of the branches, and 29 of 30 mutants of the
whole draw and 19 of 20 of the control draw were caught. The frozen check
found no change to the base's cells, pins or outline, and none on any metal
or via layer but on the 22 listed nets. The record check found every figure
within its bounds.

The worst path of each class at each grade, and the flags' own classes, are
in ``runs/eco1_layout/`` (the tables of ``make eco1-paths`` on the main
checkout's record runs, which the release run's tables equal).

Not run
-------

The base's own sign-off and own checks are not part of the release run. They
ran in the main checkout on the same base (``runs/release_1_2_base.rst``).
