Release 1.0 timed at 1 GHz
==========================

The release 1.0 layout (commit b738e9e, run ``release-1``) was rebuilt from
an empty build folder at the pinned six threads, and its final DEF came out
bit-identical to the release (``6f0b8d25cb1a82fa...``). The timing check of
the 1 GHz configuration then ran on it alone, with the core period at
1,000 ps and everything else as in release 1.0::

   signoff run signoff/squaring_engine_1ghz.toml --only slack -j 4

   FAIL  slack        35 of 36 items passed, 464 s
         fail setup/func/SS: -0.12112 ns (at least 0), u_lehmer/r0[30]$_DFFE_PP_/QN
              to u_lehmer/d[48]$_DFFE_PP_/D; 1065 of 23498 endpoints miss, by 45.88 ns in all
   figures: period_ns=1 setup_slack_ns=-0.12112 hold_slack_ns=0.011018

Hold is unchanged at +11.0 ps, since the hold checks do not depend on the
period.

Worst path of each class
------------------------

``make paths GRADE=1ghz`` timed the worst path of each class on the SS
parasitics of that run. Depth counts the launching register and every cell
after it up to the endpoint, the Vt mix counts those cells as LVT, RVT and SLVT, and the
wire share is the part of the delay after the launching register that lies
in wires rather than in cells.

===================  ========  =====  ========  ====  ====================================================
class                slack ps  depth  L/R/SL    wire  cause
===================  ========  =====  ========  ====  ====================================================
Lehmer loop          -122.3    28     10/4/14   1%    the subtract, sign and select chain of a step
multiply array       -110.6    19     1/17/1    0%    a lane's partial-product tree, almost all RVT
sequencer            -109.7    27     13/5/9    1%    operand decode into the register file
stream control       -89.4     30     10/9/11   0%    division result into the result register
division             -84.6     25     13/0/12   3%    retire flag into the quotient digit
SRAM inputs          -46.4     24     3/5/16    1%    input state machine into the queue SRAM address
form outputs         -1.3      6      2/1/3     7%    port register 166 um from its east pin
form inputs          +8.6      10     0/2/8     13%   ``form_out_ready`` across the block to the port register
bank reads           +769.7    2      0/2/0     3%    none
SRAM outputs         +621.3    1      0/0/0     100%  none
APB inputs           +5827.4   2      0/2/0     4%    none
APB outputs          +5731.2   3      0/3/0     1%    none
core to APB          +741.2    4      0/4/0     0%    none
APB to core          +766.5    3      0/3/0     1%    none
===================  ========  =====  ========  ====  ====================================================

The scaling of the 1.0 slacks predicted the Lehmer loop near -120 ps, the
other register classes at -85 to -110 ps, the SRAM inputs near -45 ps and the
result outputs near 0, and the measured figures agree.

Every register-to-register class that fails has less than 3% of its delay in
wires, so none of them is set by placement. They are deep paths that synthesis
and repair sized for 1,176 ps. The release's synthesized netlist is 88.3% RVT, 7.8% LVT and
3.9% SLVT, and synthesis put RVT wherever a path met the 850 MHz period. The
multiply array's path shows it most clearly, with 17 of its 19 cells in RVT.
Only the Lehmer loop's path already leans on SLVT (14 of 28 cells).

The two port classes are the other kind. Their paths are short, but the form
output registers stand beside the queue SRAM in the west band, so every
result bit and ``form_out_ready`` cross the 166 um to the east edge inside the
port budgets. These budgets do not shrink with the period, but the core
clock's edge does, so the crossing that left about 190 ps at 850 MHz leaves
nothing at 1 GHz.

What followed
-------------

The plan per class is in ``doc/physical.rst`` (Closing the 1 GHz grade). The
first step was to synthesize and repair at 1,000 ps with no other change
(run ``1ghz-0``, ``runs/grade_1ghz_closure.rst``).

The path reports of this run are in
``runs/grade_1ghz_start/paths_func.ss.txt`` and ``paths_func.ff.txt`` (the
tables only).
