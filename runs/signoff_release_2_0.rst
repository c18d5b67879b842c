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

(Recorded when the release run of the release commit has ended.)
