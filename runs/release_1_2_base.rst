Base layout of release 1.2: spare cells
=======================================

The base of release 1.2 is release 1.1's RTL, outline, pins and layers with
700 spare cells in the base layers (``flow/spares.tcl``, commit 1cef32c).
Global placement, the clock tree and every repair stage then run as in
release 1.1. The layout was built in the main checkout at six threads and
signed off at both grades under ``--release``: the 850 MHz grade at commit
bb82b5d and the 1 GHz grade from commit 8a8f66d, on the same layout. Its
checksums are in ``runs/release_1_2_base.sha256``:

====================  ================================================================
file                  SHA-256
====================  ================================================================
final DEF             9ce5d334df2d8618c7a093ae80fed220e2f25bfcc5a2af47cecef5707860ee9a
final GDS             593750ff364f90b1db4b839558356241f277f3bf70730da25daa2a4439d38579
====================  ================================================================

A later rebuild from commit 5d4661f, after the bench's data list in
``design.json`` changed and every stage ran again, gave the same DEF and GDS.

Spare cells
-----------

Thirty-five groups of 20 cells stand on a 7 by 5 grid over the core,
29.2 by 25.6 um, each group one row of fixed cells 8.26 um wide at the free
stretch nearest its grid point. Twelve groups were moved 4.9 to 8.5 um off
their point by a macro or its halo (``doc/physical.rst``, Spare cells). Each
group holds two SDFHx1 scan flops, a TIELO and a TIEHI, three NAND2x1, three
NOR2x1, an AOI21x1, an OAI21x1, an XOR2x1, three INVx1, two BUFx2 and two
BUFx4, all LVT. The 700 cells are 1.0% of the 71,379 synthesized cells.

The spare flops are clocked from the ungated ``core_clk`` net before the
tree is built, so the tree builder balances them with the other flops, and
scan stitching puts them into the eight core chains by place. Their D input
is tied low. Gates, buffers and ties carry dont_touch, the flops do not. No
check of the sign-off command asked for an entry for the spares, and no
``tool:`` row was needed. ``make check-spares`` finds every spare with the
cell and place of the committed map and the farthest logic cell 19.8 um from
a group's middle.

Power of the spares, from the sign-off's per-instance power at TT on the
workload:

============================  ===========  ===========
spares                        850 MHz      1 GHz
============================  ===========  ===========
70 flops, clock pin power     74.9 uW      88.1 uW
70 flops, leakage             0.18 uW      0.18 uW
630 gates, buffers and ties   0.58 uW      0.58 uW
============================  ===========  ===========

The clock tree buffers that drive the spare flops are counted in the tree.

Against release 1.1
-------------------

Release 1.1's figures are from ``runs/signoff_release_1_1.rst``.

==============================  ===========  ===========  ===========  ===========
figure                          1.1, 850     1.2 base     1.1, 1 GHz   1.2 base
==============================  ===========  ===========  ===========  ===========
setup slack, SS                 +237 ps      +231 ps      +61 ps       +55 ps
Lehmer loop, worst path         +241 ps      +225 ps      +65 ps       +49 ps
hold slack, FF                  +8.6 ps      +7.5 ps      +8.6 ps      +7.5 ps
placed cells                    79,257       80,008       79,257       80,008
cell area                       11,370 um2   11,477 um2   11,370 um2   11,477 um2
utilization (own check)         59.5%        59.9%        59.5%        59.9%
SLVT share                      12.6%        17.5%        12.6%        17.5%
IR drop, VDD                    1.41%        1.44%        1.67%        1.69%
IR drop, VSS                    1.33%        1.68%        1.56%        1.98%
power at TT, workload           55.5 mW      55.9 mW      65.4 mW      65.9 mW
==============================  ===========  ===========  ===========  ===========

The flow's own final report gave +41 ps setup at 1 GHz against +61 ps in
1.1. The fixed spare groups take sites that the placer had used, and repair
answered with more SLVT cells (17.5% against 12.6%, within the 28% limit).
The worst drop of both rails is now at ``rebuffer6004`` near (44.4, 102.9) um,
VSS 1.98% at 1 GHz against the 3% limit. The record check compared each
grade with release 1.1's rows of ``runs/signoff.csv`` and found every figure
within its bounds, so the base's rows were left as they were.

Runs
----

::

   SIGNOFF PASS squaring_engine: 31 passed; not applicable: frozen, antenna, levels
   squaring_engine --release exit 0 after 2132 s
   SIGNOFF PASS squaring_engine_1ghz: 31 passed; not applicable: frozen, antenna, levels
   squaring_engine_1ghz --release exit 0 after 1953 s

Both passed faults 5 of 5, the new ``spare_moved`` among them ("check-spares:
FAIL, 2 problems in 700 spare cells"). The own checks (``make checks
STAGE=final``) passed 9 of 9: equiv in 28 s, check-scan 9 of 9 chains with
the spare flops in them, check-reset, check-slvt, check-utilization,
check-clocks, check-m7, prove-retimed 548 of 548 and check-spares.

The bench file changed while the 1 GHz run went on (commit 0be8271 added the
cycle checks of ``runs/bench_mutants.rst``). Which bench each of its checks
compiled is not recorded. Its mutant check caught 29 of 30, which is what the
new bench gives, against 27 of 30 in the 850 MHz run with the old bench. The worst path of each class at
each grade is in ``runs/release_1_2_base/`` (``make paths``).
