Scan-enable slew
================

The whole sign-off of the block routed from RTL commit 2378cd9 failed the
electrical check in both modes at SS. The worst pins were scan enables of
the multiply array's operand flops::

   u_multiply/operand_x[1][47]$_DFFE_PP_/SE    0.320000    0.361802   -0.041802 (VIOLATED)
   rebuffer69/Y                                0.320000    0.360206   -0.040206 (VIOLATED)

Cause
-----

The functional constraints hold ``scan_en`` low by case analysis. The
repair at placement, at global route and in the ECO then skips the net, so
its buffer tree was the one that setup repair had left, and nothing judged
its slew. The same database, timed at SS on sign-off's parasitics with the
case analysis removed, showed the same 37 pins, which confirmed the cause.

Fix
---

The three repair steps (``flow/repair.tcl``, ``flow/global_route.tcl``,
``flow/eco.tcl``) remove the case analysis on ``scan_en`` for
``buffer_ports`` and ``repair_design`` and set it again before timing
repair. The flow was rerun from repair on the same RTL with five threads,
and the electrical check was run alone on the final database
(``signoff run --only electrical``, 688 s).

=============================  ==================  ==================
figure                         before              after
=============================  ==================  ==================
worst scan-enable slew, SS     362 ps              252 ps
pins over 320 ps               37                  0
electrical items passed        12 of 14            14 of 14
placed instances               60,514              60,539
=============================  ==================  ==================

Only the electrical check was run on this database. The flow's own report
at the detailed route gives +29 ps of setup slack at SS and +10 ps of hold
slack at FF. The whole sign-off follows on the next RTL.
