Release 2.0 sign-off
====================

Record runs
-----------

The layout of release 2.0 was built in the main checkout from commit
8c905cb at six threads (``make gds views``, 302 s), its views were renewed
for commit d8e7ea5, whose design inputs changed in the path classes only,
and committed as fd8b0e6. A worktree of fd8b0e6, whose ``build/`` is the main
checkout's build folder, then ran the whole sign-off of each grade with
``-j 6 --record``, one after the other, with no input changed while they
ran. The record runs replace release 1.2's rows of ``runs/signoff.csv``: the
record check of the first try on the new outline had failed on exactly the
core and die area, which the smaller outline changes on purpose.

=========  ===============  ======  ========  =========  ========  ==================  ==================
grade      verdict          setup   hold      power      IR, VDD   IR, VSS             wall time
=========  ===============  ======  ========  =========  ========  ==================  ==================
850 MHz    SIGNOFF PASS     +234    +8.8 ps   55.5 mW    1.176%    1.017%              2,074 s
1 GHz      SIGNOFF PASS     +58     +8.8 ps   65.5 mW    1.393%    1.195%              1,978 s
=========  ===============  ======  ========  =========  ========  ==================  ==================

Setup is in ps at SS, hold at FF in both modes. Each run passed 30 checks;
frozen, antenna, levels and record were not applicable (record writes
under ``--record`` and compares nothing). In both, the bench passed 16 of
16 items at 2,803 cycles a squaring, coverage reached 97.31% of the lines
and 96.94% of the branches, 29 of 30 mutants of the whole draw (one proved
equivalent) and 19 of 20 of the control draw were caught, the gate-level
simulation passed 24 of 24 items, DRC and LVS passed, and the rebuilt check
found the 11 committed views equal to the build. The worst drop of VDD lies
at the cofactor SRAM (188.1, 23.3) um and that of VSS at
``clkbuf_3_4_0_core_clk`` (157.6, 90.2) um.

``make paths`` on each run's parasitics gave the Lehmer loop +249.2 ps at
850 MHz and +73.2 ps at 1 GHz, from ``u_lehmer/d[5]`` to ``u_lehmer/tu[31]``
through 27 cells (6 LVT, 1 RVT, 20 SLVT) with 2% of the delay in wires. The
multiply array's worst path has +238.6 and +62.6 ps, the bank read paths
(``sram_output``) +790.1 and +614.1 ps, and ``form_out_ready`` to the
counter flags +313.5 and +137.5 ps.

An earlier whole sign-off of the same layout at 1 GHz, without
``--record``, on commit 0204554 (views of commit 8c905cb), gave the same
figures and failed only the record check on the core and die area
(``build/signoff/try1_1ghz``, 2,069 s).

Release run
-----------

Release 2.0 is commit 4092b3f. A fresh clone of it, with ``build/`` linked
to an empty folder and the locked files beside it, ran ``make signoff`` at
the six threads that ``tools/tools.mk`` sets, with a time stamp on every
line of its log. ``signoff/pending`` is empty, so both grades ran with
``-j 6 --release``. CI ran in a second fresh clone of the same commit during
the own checks and the first sign-off (775 s, ``runs/ci_time.rst``), so
those steps took longer than they would alone.

====================================================  ==========
stage                                                 wall time
====================================================  ==========
the block to GDS and its views                        263 s
the DEF and GDS against ``runs/release_2_0.sha256``   0 s
own checks (``make checks STAGE=final``)              733 s
sign-off at 850 MHz, ``--release``                    2,041 s
sign-off at 1 GHz, ``--release``                      2,276 s
``make paths``, both grades                           27 s
whole ``make signoff``                                5,341 s
====================================================  ==========

::

   signoff: the block to GDS and its views took 263 s, exit status 0
   build/flow/final/squaring_engine.def: OK
   build/flow/final/squaring_engine.gds: OK
   signoff: the DEF and GDS equal runs/release_2_0.sha256
   equiv: PASS, build/checks/final/squaring_engine.v equals the RTL (29 s)
   check-scan: PASS, 9 of 9 chains shift through the flops, lengths and inversions the descriptions give (json def)
   check-reset: PASS, control outputs and gated flops known after reset
   check-slvt: PASS, SLVT in 13.6% of 79083 cells (limit 28%)
   check-utilization: PASS, utilization 66.4%, cell density 63.5% (target 70%)
   check-clocks: PASS, worst skew 34.3 ps, worst tree slew 63.7 ps (limit none)
   check-m7: PASS, 0 block shapes on 64 stripes, abstract 65 of 65 gaps obstructed
   prove-retimed: PASS, 548 of 548 next states equal when paired by group
   check-spares: PASS, every one of 700 spare cells has the cell and place that the map gives
   9 passed, 0 failed
   SIGNOFF PASS squaring_engine: 31 passed; not applicable: frozen, antenna, levels
   signoff: sign-off of squaring_engine --release took 2041 s, exit status 0
   SIGNOFF PASS squaring_engine_1ghz: 31 passed; not applicable: frozen, antenna, levels
   signoff: sign-off of squaring_engine_1ghz --release took 2276 s, exit status 0
   signoff: the paths of both grades took 27 s, exit status 0
   make signoff exited 0 after 5341 s

Under ``--release`` each grade also ran the five planted faults (SLVT over
the limit, a spare moved and resized, two scan flops swapped, a block wire on
an M7 stripe, ``form_out_last`` out of its reset), and each was caught; the
record check found every figure within the bounds of the record runs (16
items at 850 MHz, 17 at 1 GHz); the goals held the cycles, the squaring time
at 1 GHz and the die area; and the lock check passed 3 of 3 items. Every
figure equals the record runs': setup +234.2 and +58.2 ps, hold +8.8 ps,
power 55.53 and 65.49 mW, drop 1.176% and 1.393% on VDD, 1.017% and 1.195%
on VSS. The views' checksums of the release build equal those of the main
checkout's build, and the Lehmer loop has +249.2 and +73.2 ps at 850 MHz
and 1 GHz. The path tables of ``make paths`` are in
``runs/signoff_release_2_0/``.
