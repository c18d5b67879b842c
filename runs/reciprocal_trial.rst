Reciprocal unit timing trial
============================

The reciprocal unit was synthesized alone at the slow corner (SS, 0.63 V,
100 C) and placed, to check that one 64-bit subtract and select a cycle
closes at 1,176 ps before the unit is instantiated in the block. The RTL is
the one described in ``doc/reciprocal_unit.rst``.

Setup
-----

The setup is the one of the Lehmer unit timing trial, run 2:

- Constraints: ``clk`` at 1,176 ps, 35 ps setup uncertainty, 5% late and
  early derates on cells and nets, inputs and outputs at 300 ps.
- Synthesis: ASAP7 LVT and RVT libraries of the SS corner, with the block's
  dont-use list and every RTL register kept. Run 3 was synthesized against a
  900 ps clock and placed against the 1,176 ps one.
- Placement: a square core at 50% utilization, every flop replaced by its
  SDFH scan twin with the scan enable held at 0, timing-driven global
  placement, repair of slew and capacitance, detailed placement and setup
  repair, then timing with wire parasitics estimated from the placement and
  an ideal clock.

The loop registers are ``remainder``, ``quotient`` and ``remaining``.

Results
-------

====  =====================================  ========  ========  ======  =========
run   synthesis and repair                   loop ps   unit ps   cells   area um2
====  =====================================  ========  ========  ======  =========
1     1,176 ps, no repair margin             +58.0     +58.0     1,137   191
2     as 1, repair with 120 ps margin        +190.8    +189.1    1,257   202
3     synthesis at 900 ps, no repair margin  +262.1    +262.1    1,183   194
====  =====================================  ========  ========  ======  =========

Total negative slack is 0 in every run. The synthesized netlist of runs 1 and
2 has 1,098 cells, 287 of them flops, and 167 um2. The flops are the divisor
and remainder (64 each), the quotient (63), the result register (64 and 12),
the captured kd (12), the cycle count (6), ``busy`` and ``done``. The
proposal's estimate of about 200 flops and 1,200 cells left out the result
register. The synthesized netlist passed the unit testbench from an unknown
start state with the library's cell models (2,341 of 2,341 vectors).

Worst path
----------

In run 1 the worst path ends in the remainder select. Synthesis built the
low half of the subtractor as a ripple of full adders, because the
constraint allowed it, and setup repair stops once every path meets.

::

   remainder[1]/QN (SDFHx1_ASAP7_75t_L)       81.3    81.3 v
   _1315_/CON (FAx1_ASAP7_75t_L)              41.0   828.8 ^   carry into bit 16
   _1326_/Y (INVx3_ASAP7_75t_L)               16.6   883.4 v
   _1653_/Y (AO222x2_ASAP7_75t_R)             66.8  1049.7 v   remainder select
   remainder[16]/D (SDFHx1_ASAP7_75t_R)               1049.7 v
   library setup time                         -33.3
   slack (MET)                                         58.0

Findings
--------

The unit meets the period with the same margin as the Lehmer loop in its
first run, and the margin is not a limit of the path. Synthesized against
900 ps, the same RTL gives +262 ps at 1,176 ps for 1.6% more area, so no
RTL change followed. The unit needs no SLVT cells, and it adds about 14% to
the area of the Lehmer unit placed on its own.

Not checked
-----------

The trial has no clock tree, no routing and no hold analysis, it places the
unit alone, and its netlist was not compared with the RTL by the
equivalence checker. Placement seeds other than 1 were not tried. The block
flow will rerun these checks when the unit is instantiated.
