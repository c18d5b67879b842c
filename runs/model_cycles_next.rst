Cycle count of the extended program
===================================

The extended program (``microcode/nudupl_next.ucode``, with the additions of
the instruction set extensions description) was run on
``model/engine_next.py`` over the workload vectors (four forms of a
1,024-bit prime discriminant, 16 squarings each, output always ready) with
``python3 model/engine_next.py``. Cycles a squaring are all model cycles
from the first RECV to the last SEND, divided by 64, as in the run record of
the current program. Every result equals the reference model.

::

    LANES 2: 64 squarings, 3897 cycles a squaring, 0 results differ
    LANES 4: 64 squarings, 2759 cycles a squaring, 0 results differ
    LANES 6: 64 squarings, 2578 cycles a squaring, 0 results differ

At four lanes the program needs 2,759 cycles, 8% under the requirement of
3,000 and 91 under the microcode goal of 2,850. At two lanes it needs 3,897
against 4,000.

=========  ========  ========  ========  =========================
phase      LANES 2   LANES 4   LANES 6   current program, LANES 4
=========  ========  ========  ========  =========================
egcd       1,661     1,261     1,213     1,687
bx         591       393       359       1,926
pgcd       1,110     703       644       1,092
compose    376       262       227       307
reduce     131       112       106       217
check      15        15        15        26
transfer   14        14        14        13
total      3,897     2,759     2,578     5,267
=========  ========  ========  ========  =========================

Changes and figures
-------------------

Each change was measured on the workload before the next one was made.
The phase columns are at four lanes.

==  ====================================  =====  =====  =====  =======  ======  =======  =======  =======
    change                                egcd   bx     pgcd   compose  reduce  LANES 2  LANES 4  LANES 6
==  ====================================  =====  =====  =====  =======  ======  =======  =======  =======
0   current program                       1,687  1,926  1,092  307      217     6,569    5,267    4,865
1   cofactor and d MATs in the            1,403  1,944  820    312      217     5,700    4,734    4,439
    background
2   LEHMER operands from the last MAT's   1,353  1,944  796    312      217     5,630    4,660    4,365
    top limbs
3   Bx by RCP and DIVSTEP, e from the     1,391  642    769    312      217     4,322    3,368    3,096
    cofactor of a
4   normalization by MATROW, By and Dy    1,373  609    747    312      112     4,159    3,190    2,915
    copied under the first round
5   windowed rounds (MATL)                1,271  614    686    307      112     4,421    3,027    2,786
6   MUL columns retired without flush     1,271  566    686    261      112     4,327    2,934    2,693
7   e truncated and finished under the    1,271  405    727    262      112     4,145    2,804    2,582
    first pgcd round
8   drain overlap, step 2 dropped         1,261  393    703    262      112     3,895    2,757    2,548
9   entry checks kept for D above 1,024   1,261  393    703    262      112     3,897    2,759    2,578
    bits
==  ====================================  =====  =====  =====  =======  ======  =======  =======  =======

The background MATs (step 1) took the cofactor updates off the critical
path, as the plan assumes. The largest single gain was the division step
(step 3). The current program spent about 580 cycles on four Newton steps of
nine stream operations each and five Barrett chunks of about 200 cycles.
The new program computes y·c once, divides it by By in nine or ten
DIVSTEPs of about 22 cycles, and gets e from two products with the
cofactor of a, which the egcd now carries at no cost on the critical path.

The windowed rounds (step 5) removed the remainder MAT from the critical
path of both GCDs, which made the operands captured in step 2 useless, so
step 8 dropped them without loss. At two lanes step 5 lost 262
cycles, because the array is then the bottleneck and the window products
add to it. The drain overlap of step 8 won that back.

Step 9 restores the entry checks of repeated squarings when the discriminant
has more than 1,024 bits. For such a discriminant a reduced result can have
a c above the 1,022-bit field envelope, and the reference model then
returns an error where the unchecked program would go on. The division step
was also limited to one limb pair a cycle at six lanes, which costs about
28 cycles there.

Where the cycles go
-------------------

The largest operation totals at four lanes, from
``python3 model/engine_next.py --operations``:

::

    egcd      LEHMER      690.6
    egcd      MAT         467.6  (603.3 in the background)
    pgcd      LEHMER      321.7
    pgcd      MAT         278.0  (307.3 in the background)
    bx        DIVSTEP     206.7
    compose   MUL         156.0
    bx        MUL          84.0  (101.5 in the background)

In the GCD phases the MAT lines are sequencer cycles spent waiting to issue
the cofactor MATs while the Lehmer unit runs the round, not array cycles on
the critical path. The Lehmer loop runs 829 trials a squaring in the egcd
(18 windowed rounds and one plain round) and 415 in the pgcd (9 windowed
rounds and one plain round). These 1,244 cycles are the floor that one
quotient bit a cycle sets. The other 720 cycles of the two GCD phases are
the window, unit start and sequencer steps of each round (about 20 a
round), the setup and the end of each phase, and the waits of the pgcd. The pgcd is
array-bound at four lanes, because the remainder, cofactor and d MATs and
the window take about 68 array cycles a round against about 60 in the
Lehmer unit. The rest is the division step (207), the composition products
(262 in compose) and the reduction (112).

Sensitivity
-----------

The costs of the new operations are model figures. The table shows the
totals when one of them is taken more pessimistically.

=====================================  ========  ========  ========
variant                                LANES 2   LANES 4   LANES 6
=====================================  ========  ========  ========
as proposed                            3,897     2,759     2,578
no drain overlap                       4,147     2,806     2,612
MUL with a flush cycle per column      3,991     2,853     2,670
window start 9 cycles instead of 6     3,903     2,831     2,651
DIVSTEP estimate 10 cycles, not 7      3,927     2,789     2,608
MUL fixed 10 cycles, not 7             3,924     2,786     2,605
reciprocal in 128 cycles, not 64       3,897     2,784     2,625
one operation held, not two            4,156     2,820     2,640
=====================================  ========  ========  ========

Each variant alone keeps four lanes under 2,850 except the MUL flush, which
misses by 3 cycles. The column retire is therefore part of the smallest set.
Two lanes stay under 4,000 only with the drain overlap and the second
held operation.

Tests
-----

``python3 tests/model/test_next.py`` passes 438 comparisons: every vector
file at two, four and six lanes, and random chains of 12 squarings at 24,
64, 130, 257, 512, 700 and 1,024 bits. A run with chains of 80 squarings
(``--random 80 --seed 500``) passed all 1,866. The test first confirms that
a corrupted expected limb is caught and that windows above the true
remainders trip the model's check of every windowed round.

Not checked
-----------

The figures come from the engine model. No RTL implements the additions,
so the fixed costs of MATL, DIVSTEP, RCP and the drain overlap are
estimates, and the bank schedule of the drain overlap through the
two-entry write buffer has not been worked out. The figures above charge
scalar operations one cycle, as the specification does. With the fetch
costs of the sequencer description (``--branch-costs sequencer``) the
program needs 3,926, 2,810 and 2,630 cycles at two, four and six lanes,
still under 2,850 at four lanes. The hardware sizes are counted from register
widths, not synthesized. The timing of the Lehmer unit's acceptance tests
with the extra unit was not rerun.
