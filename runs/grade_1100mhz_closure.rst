Closing the 1.1 GHz grade
=========================

Release 2.1 missed 909 ps by 55.6 ps, with 402 endpoints failing in eight
classes (``runs/grade_1100mhz_start.rst``). Every register class had been
synthesized and repaired for 1,000 ps. The port class from ``form_out_ready``
had lost its margin behind the pop gate, to a counter adder left in RVT and a
hold buffer on the pop net (``runs/ready_path_trace.rst``). The first trial therefore built
the block at 909 ps with nothing else changed, and it closed every class.

Trial t1: the block built at 909 ps
-----------------------------------

Release 2.1's RTL, floorplan, pins, grid, spare grid and flow settings were
synthesized, placed, clocked and routed with ``CORE_PERIOD_PS`` at 909 in
place of 1,000, at the pinned six threads (``make FLOW=build/flow_t1
CORE_PERIOD_PS=909 final``, 2 min 55 s). The layout that commit f3fbf91
builds in ``build/flow`` is the same, with the DEF's SHA-256 equal
(``61136e6d...``).

The flow's own timer judged each stage at 909 ps:

=======================  ==========  ==========  =========  =================
stage                    setup       hold        cells      cell area (um2)
=======================  ==========  ==========  =========  =================
placement and repair     -1 ps       +17 ps      67,399     10,163.2
clock tree               +1 ps       +10 ps      70,161     10,483.8
global route             +24 ps      +10 ps      71,923     10,641.3
detailed route, final    +29 ps      +9 ps       71,923     10,641.3
=======================  ==========  ==========  =========  =================

At placement the flow's timer found 1 ps of total negative slack, so one
endpoint at most missed, by 1 ps, and at global route none; the endpoints
were not counted by class at those stages. Global routing ended with 216
tracks on 209 gcell edges above the adjusted capacity, all with free tracks
(release 2.1: 111 on 108), and detailed routing finished with no violation. Synthesis at 909 ps gave 62,234 cells
against 60,274 at 1,000 ps, with 15.6% of them SLVT against 10.0%.

Sign-off's timing check at 909 ps then passed on the routed layout, and its
power and clock checks after it::

   signoff run signoff/squaring_engine_1100mhz.toml --only slack -j 4 --out build/signoff/t1

   PASS  slack        36 of 36 items passed, 593 s
   figures: period_ns=0.909 setup_slack_ns=0.042709 hold_slack_ns=0.008233

   signoff run signoff/squaring_engine_1100mhz.toml --only power,clocks -j 4 --out build/signoff/t1_power

   PASS  power        4 of 4 items passed, 669 s
   PASS  clocks       16 of 16 items passed, 1418 s
   figures: power_mw=46.63

``make paths GRADE=1100mhz`` on that run's layout and parasitics, against
release 2.1 at the same period:

===================  ===========  ===========  ========  =====================================
class                2.1 at 909   t1 at 909    t1 depth  t1 L/R/SL
===================  ===========  ===========  ========  =====================================
Lehmer loop          -38.0 (78)   +45.0        26        6/0/20
multiply array       -45.9 (137)  +42.7        14        10/3/1
bank writes          -32.6 (69)   +54.6        25        3/0/22
ALU                  -6.3 (1)     +61.0        19        7/1/11
SRAM inputs          -14.8 (7)    +51.3        24        1/5/18
sequencer            -14.1 (5)    +46.3        23        13/3/7
stream control       -35.7 (10)   +70.7        17        9/5/3
division             -15.9 (21)   +54.0        20        4/2/14
form inputs          -55.6 (74)   +63.3        8         4/1/3
ready to flags       +66.2        +110.4       6         0/5/1
form outputs         +89.5        +163.6       3         2/0/1
===================  ===========  ===========  ========  =====================================

Slacks are in ps at SS, with the failing endpoints of 2.1 in parentheses; no
class of t1 has a failing endpoint. Hold at FF is +8.2 ps, and the worst
clock-gating checks are +65.9 ps (setup, SS) and +71.3 ps (hold, FF).

The multiply array's worst path now holds 10 LVT cells of 14 where release
2.1 had 11 RVT of 15, and the Lehmer loop's 20 SLVT of 26. The form-input
class gained 119 ps: its worst path into ``stream_count[2]`` has 8 cells
instead of 11, and the two hold buffers that release 2.1 had on it, one at
the port and one in front of the adder chain, are gone.

SLVT by unit, from the routed netlists (``flow/unit_picture.py``):

==============  ============  ============
unit            2.1           t1
==============  ============  ============
u_division      20.8%         33.9%
u_lehmer        18.3%         24.1%
u_queue         12.3%         22.5%
u_stream        8.9%          14.9%
u_banks         10.5%         10.6%
u_sequencer     9.5%          8.4%
u_multiply      5.7%          8.1%
u_alu           8.1%          7.7%
u_output        5.8%          7.6%
u_reciprocal    4.3%          6.1%
others          0.1 to 2.1%   0.2 to 2.5%
whole block     10.1%         13.7%
==============  ============  ============

The growth lies in the units whose paths failed at 909 ps: the division and
its quotient digits into the bank entry register, the Lehmer loop, and the
queue SRAM's write data. The multiply array took LVT more than SLVT. The
block stays at half the specification's 28% cap. LVT rose from 21.5% to
28.3% of cells.

.. image:: grade_1100mhz_closure/layout_t1.png

Trial c1: fewer buffers after the clock gates
---------------------------------------------

t1's mean ``core_clk`` insertion delay in the timing views is 222.1, 167.6
and 137.1 ps at SS, TT and FF, 7.1, 6.1 and 5.6 ps above release 2.1's, where
the chip wants no more than 5 ps of change. The tree step buffers a clock gate
whose clock pin lies over 30 um from its driver or above 45 ps of slew, and t1
buffered eight gates where release 2.1 buffered three. A register behind such
a buffer is clocked about 18 ps later (``u_stream/from_cofactor``: 205.7
against 184.3 ps at TT on sign-off's parasitics).

Trial c1 raised the distance to 40 um and the slew to 52 ps, which left
three gates buffered. The worst register arrival fell from 289.8 to 274.8 ps
at SS, but the mean rose to 222.7, 168.3 and 137.8 ps, since the earliest
registers moved by 4 ps as well. On sign-off's own parasitics t1's mean
arrival at TT rose by only 1.3 ps over release 2.1 (185.5 against 184.2 ps,
every flop with the constraints' derates). The change in the views therefore lies in
the whole tree rather than the buffered branches, and it was not traced
further. c1 was not taken, and the rise is given to the chip as a
clock-balance change.

An RTL restructure that was not needed
--------------------------------------

Before t1 had been signed off, the ready logic of ``rtl/form_output.sv``
was rewritten so that ``form_out_ready`` only selects between next states
computed from registers. A sequential equivalence with ``scan_en`` low held
it to release 2.1's RTL (12,128 of 12,128 comparisons proven) and failed on a
planted change of ``form_out_valid``. In the synthesized netlist it moved the
worst ready path from -60.2 to +164.5 ps. t1 closed the class without it at
+63.3 ps, so the RTL of release 2.1 stays unchanged and the restructure was
not committed.

Not done
--------

No cell was downsized on slack, and no useful skew was used. The cause of the
views' rise in insertion delay was not traced to a buffer or a wire.
