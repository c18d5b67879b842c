Lehmer unit timing trial
========================

The Lehmer unit was synthesized alone at the slow corner (SS, 0.63 V, 100 C)
and placed, to check that its loop closes at 1,176 ps before the rest of the
block is written. The RTL is the one described in ``doc/lehmer_unit.rst``.

Setup
-----

- Constraints: ``clk`` at 1,176 ps, 35 ps setup uncertainty, 5% late and
  early derates on cells and nets, inputs and outputs at 300 ps.
- Synthesis: ASAP7 LVT and RVT libraries of the SS corner, with the block's
  dont-use list and every RTL register kept. One run added the SLVT library.
- Placement: a square core at 50% utilization, timing-driven global
  placement, repair of slew and capacitance, detailed placement and setup
  repair, then timing with wire parasitics estimated from the placement and
  an ideal clock.
- Scan: in all but the first run every flop was replaced by its SDFH scan twin
  after the floorplan, with the scan enable held at 0, as the block flow will.

Slack is reported for the loop registers alone (r0, d, r1, z1, j, the cofactor
rows, the aligned copies, count, first and trials, to each other) and for the
whole unit.

Results
-------

====  ==================================  ========  ========  ======  =========  =====
run   netlist and placement               loop ps   unit ps   cells   area um2   SLVT
====  ==================================  ========  ========  ======  =========  =====
1     LVT and RVT, plain flops            +56.7     +51.7     10,157  1,280      0%
2     as 1, scan flops                    +54.2     +54.2     10,295  1,362      0%
2b    as 2, placement seed 2              +65.2     +65.2     10,278  1,363      0%
2c    as 2, placement seed 3              +55.9     +55.9     10,322  1,363      0%
3     LVT, RVT and SLVT, scan flops       +52.5     +52.5     10,265  1,351      5.5%
4     synthesis at 1,080 ps, scan flops   +52.2     +52.2     10,189  1,355      0%
5     as 2, repair with 120 ps margin     +175.3    +169.3    10,767  1,405      0%
====  ==================================  ========  ========  ======  =========  =====

Total negative slack is 0 in every run. The synthesized netlist of runs 1 and 2
has 9,794 cells, 1,009 of them flops, and 1,247 um2. Its placed version of
run 1 passed the unit testbench from an unknown start state with the library's
cell models (2,945 of 2,945 vectors).

Worst loop path
---------------

The worst loop paths of run 2 are the swap alignment into ``d`` and the
aligned cofactor copy into ``tv`` (register names shortened below). The first
runs through the subtractor, then the correction of the anticipated
leading-zero count, whose select fans out to the last shifter stage of ``d``,
``tu`` and ``tv``.

::

   d[10]/QN (SDFHx1_ASAP7_75t_R)             104.6   104.6 v
   _13142_/Y (XNOR2x2_ASAP7_75t_R)            66.0   524.6 v   difference bit
   _13347_/Y (OR4x2_ASAP7_75t_L)              58.7   794.3 v   correction
   _15414_/Y (AND2x2_ASAP7_75t_L)             54.5   869.2 ^   fan-out 16
   d[26]/D (SDFHx1_ASAP7_75t_R)                       1031.7 ^
   library setup time                         -51.5
   slack (MET)                                         57.8

   tv[7]/QN (SDFHx1_ASAP7_75t_R)             112.9   112.9 v
   _10974_/SN (FAx1_ASAP7_75t_R)              93.0   703.9 ^   cofactor sum
   tv[17]/D (SDFHx1_ASAP7_75t_R)                      1049.8 v
   library setup time                         -37.0
   slack (MET)                                         54.2

Findings
--------

The loop met the period with more than the 50 ps aimed at on the first RTL,
so no RTL change followed. Both worst paths stop near +55 ps in every draw
because setup repair ends once all paths meet. Run 5 shows that the same
netlist reaches +175 ps on the loop when repair is given a 120 ps margin, for
3.2% more area. The SLVT library and a tighter synthesis target (runs 3 and
4) changed nothing beyond the spread between placement seeds, so the unit
needs no SLVT cells.

The only other register-to-register paths near the worst are those of the
loading cycle, from the captured operands through the window shift and the
leading-zero count of B into ``d`` and ``tv`` (+51.7 ps in run 1).

Approximate-window input
------------------------

The ``approximate`` input of the windowed rounds adds one register and a
carry-in on each of the Jebelean and bound comparators, which read the
registered loop state and drive only the round control and the result
registers. The unit was synthesized and placed again as in run 2 (LVT and
RVT, scan flops, seed 1). Run 2 was repeated first on the RTL without the
input and gave the same figures as before, so the two rows below compare the
RTL alone.

The termination column is the worst path from the loop registers to the
result and control registers (``u0`` to ``v1``, ``qcount``, ``noq``,
``certain``, ``zero``, ``running``, ``done``, ``busy``).

====  ========================  ========  ============  ========  ======  =========
run   RTL                       loop ps   termination   unit ps   cells   area um2
====  ========================  ========  ============  ========  ======  =========
2     without ``approximate``   +54.2     +57.7         +54.2     10,295  1,362
6     with ``approximate``      +54.3     +55.5         +54.3     10,218  1,357
====  ========================  ========  ============  ========  ======  =========

Total negative slack is 0 in both. The synthesized netlist of run 6 has 9,757
cells, 1,010 of them flops, and 1,244 um2, and it passed the unit testbench
from an unknown start state with the library's cell models (4,445 of 4,445
vectors, the 1,500 approximate ones included).

The loop did not move. The worst termination path of run 6 ends in the
sign of a cofactor output, not in a comparator:

::

   cv0[2]/QN (SDFHx1_ASAP7_75t_R)            116.6   116.6 ^
   _17768_/Y (NOR2x1_ASAP7_75t_L)             34.3   850.3 ^   negation carry
   v0[30]/D (SDFHx1_ASAP7_75t_R)                      1053.3 v
   library setup time                         -32.2
   slack (MET)                                         55.5

The comparator paths into ``busy``, ``done`` and ``running`` have +67.2,
+69.0 and +91.9 ps against +57.7, +70.1 and +93.6 ps without the input, which
is within the spread between placement seeds.

Not checked
-----------

The trial has no clock tree, no routing and no hold analysis, and it places
the unit alone rather than beside the east bank column. Run 6 was not
repeated with other seeds, and its netlist was not compared with the RTL by
the equivalence checker. The block flow will rerun these checks with
extracted parasitics.
