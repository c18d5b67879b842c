Power recovery trials
=====================

Release 2.1 stops two kinds of clock that release 2.0 ran in every cycle:
the SRAM clocks, by a gate in each SRAM wrapper, and the clocks of the
register groups that pass the 10 uW threshold of ``runs/power_2_0.rst``, by
a gate for each group. The measurement of release 2.0 predicted 13.03 mW at
1 GHz from the first lever and 9.2 mW net from the second. Each lever was
first built alone and its power taken by sign-off's own power check
(``signoff run signoff/squaring_engine_1ghz.toml --only power``) on the
routed layout, before the rest was gated.

Trials
------

Each trial is a full run of the flow to GDS at the six pinned threads,
with release 2.0's floorplan and settings.

=====  ==========================================  ========  =======  ========  ==========
trial  gated                                       gates     cells    setup at  power at
                                                                      finish    1 GHz (mW)
=====  ==========================================  ========  =======  ========  ==========
2.0    the three unit gates                        3         79,083   +41 ps    65.49
g1     and the six SRAM clocks                     9         79,379   +40 ps    51.85
g2     and the output stream buffer (5 entries)    14        80,081   +29 ps    51.38
g4     and every group of 10 uW or more            123       69,187   +41 ps    42.55
=====  ==========================================  ========  =======  ========  ==========

The setup figures are the flow's own at the finish stage. Sign-off timed
g4 at +51.3 ps setup and +9.5 ps hold at 1 GHz (``--only
slack,clocks,electrical``), and passed its clock checks.

=====  =======================  ==========  =======  ==========  =====  =======
trial  change against the row   predicted   found    sequential  clock  macros
       above (mW)               (mW)        (mW)     (mW)        (mW)   (mW)
=====  =======================  ==========  =======  ==========  =====  =======
2.0                                                  13.49       5.30   38.68
g1     six SRAM clocks          -13.03      -13.64   13.38       5.25   25.58
g2     one register group       -0.58       -0.47    12.94       5.15   25.57
g4     113 more gates           -8.6        -8.83    6.56        3.43   25.61
=====  =======================  ==========  =======  ==========  =====  =======

The SRAM lever came out 0.6 mW over its prediction. The macros fell by
13.10 mW, as the view's clock energy and the access shares give, and the
rest is the layout's own spread between two runs. The stream buffer's five
gates were predicted to save 0.62 mW less their cost of about 0.04 mW. The
power check found 0.47 mW, 81% of the net figure, with the flops 0.44 mW and
the clock tree 0.10 mW lower and the other logic 0.09 mW higher in that
layout. This was taken as agreement within the layout's spread, and the
other groups were gated. With every gate, the register groups gave 9.30 mW
together (g4 against g1), against 9.2 mW predicted.

Gated registers need no feedback multiplexer. Trial g4 placed 69,187
cells against 79,083 (9,896 fewer), and its cell area fell from 11,380 to
10,421 um2.

What these trials show, and what they do not
---------------------------------------------

Trials g1 and g2 were built from the working tree on the way to commit
2fedff0: g1 with the SRAM gates alone and g2 with the stream buffer gates
added, which 2fedff0 holds together. Trial g4 is the RTL of commit 1e00a76.
None of them is the release: a final change packed the arrays that load
on clocks of their own (commit 5d566dd), which moved synthesis and layout
a little, and the release figures are those of the sign-off record
(``runs/signoff_release_2_1.rst``).

The SRAM figures rest on the typical-only SRAM view and are estimates. The
trials were timed at 1 GHz only.
