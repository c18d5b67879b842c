Back end on the trial placement
===============================

The back-end stages were first run on the placed design of the trial run
(see "Trial synthesis and placement"), whose RTL had a stand-in for the
microcode ROM. The run went from the clock tree to the final database, GDS,
views and ECO in about six minutes on four threads, and sign-off's layout
and timing checks were then run on its final DEF. The SRAM figures rest on
the typical-only macro view and are estimates.

Clock slew at the SRAM leaves
-----------------------------

In this first run each SRAM clock pin was connected, after the tree, to the
register leaf net whose buffer stood nearest to it. Setup, hold, routing,
parasitics and the electrical checks passed, but the clock check failed::

   FAIL  clocks       14 of 16 items passed, 1445 s
         fail slew/func/TT: 90.003 ps (at most 60), u_output/form_out_data[61]$_SDFFE_PP0P_/CLK; 99 of 8798 pins over

Every pin over the limit was on one of the six leaf nets that carried an SRAM
clock pin. Each of those nets is driven by a ``BUFx4f``, which had to drive
the 25 fF pin of the macro, up to 37 um of wire to it, and its 17 to 24
registers. On the extracted wires the worst of these pins had 131 ps at SS
and 90 ps at TT, while every other register pin stayed under 54 ps at SS.
Two clock gates, on the net above the leaves, had 67 and 69 ps at SS.

Each SRAM now gets a leaf buffer of its own (``BUFx6f``), placed beside its
clock pin and driven by the net that drives the nearest register leaf
buffer, so the macro still sees the latency of the registers around it and
no register leaf carries its load. The slew aim of the tree at the register
pins was lowered from 55 to 45 ps at the same time, and the finish stage now
fails on any clock pin of a register, clock gate or SRAM over 60 ps at SS.
That check failed on the first run's database (154 pins over, 131.4 ps at
worst) and passed on the rebuilt one.

=======================================  ===============  ==============  ==============
figure, trial placement                  SRAM on a leaf   own buffer,     own buffer,
                                                          aim 55 ps       aim 45 ps
=======================================  ===============  ==============  ==============
worst clock pin slew, SS, extracted      131.4 ps         69.7 ps [1]_    46.4 ps
clock pins over 60 ps at SS              154              106 [1]_        0
hold buffers after the tree              1,229            846             608
setup slack after detailed route, SS     +0.056 ns        +0.068 ns       +0.073 ns
hold slack after detailed route, FF      +0.010 ns        +0.008 ns       +0.010 ns
cells, fill and taps aside               59,421           59,108          58,580
=======================================  ===============  ==============  ==============

.. [1] counted over every input pin on a clock net, the tree's own buffers
   included; the register, clock gate and SRAM pins of this run reached
   64 ps at SS.

For comparison, the tree builder's own choice, with the SRAMs left on the
clock as they are in the netlist, took 604 hold buffers, so the SRAM leaf
buffers cost no hold repair.

Sign-off of the first run
-------------------------

Sign-off read the first run's final DEF in both modes at SS, TT and FF::

   PASS  routing      6 of 6 items passed, 672 s
   PASS  electrical   13 of 13 items passed, 813 s
   PASS  parasitics   3 of 3 items passed, 815 s
   PASS  slack        36 of 36 items passed, 816 s
   figures: ... setup_slack_ns=0.06974 hold_slack_ns=0.009808

Sign-off's setup slack at SS was 14 ps better than the flow's own reading on
its extraction (+0.056 ns), and its hold slack at FF equal to it.

Not run
-------

Sign-off was not run again on the trial after the clock fix, because the
full block's placement arrived; its clock check passed there. DRC, LVS,
power and IR drop were not run on the trial.
