Microcode
=========

This description covers ``microcode/nudupl.ucode``, the program of the
instruction set before its extensions, which squares each form ITERATIONS
times by NUDUPL and sends the reduced result. The ROM now holds the extended
program of the instruction set extensions description, which keeps the
algorithm, the phases and the slot map given here. You
assemble it with ``model/assemble.py``, which checks the operand rules of the
specification (section "Microcode") and writes ``rtl/sequencer_rom.sv``. The
engine model ``model/engine.py`` runs the same words against
``model/nudupl.py`` and counts cycles by phase. The program takes 343 of the
1,024 words.

Program structure
-----------------

The program waits in RECV, rewrites the state of slots 0, 16, 1 and 15 with
``COPY s, s``, loads its constants and then runs the squaring loop. Each
squaring passes through the phases below, which the source marks with
``.phase``. A subroutine is counted in the phase of its caller.

=========  ==================================================================
phase      work
=========  ==================================================================
check      a > 0, c > 0 and the field envelope on entry, and on exit the
           overflow flag and the length of A, B and C against LIMBS
egcd       extended GCD of (a, \|b\|) in Lehmer rounds, with the cofactor of
           \|b\|
bx         By and Dy (a division by G only when G > 1), the reciprocal of
           By, then c mod By, Bx = y c mod By and e = (Bx Dy - c) / By
pgcd       partial GCD of (By, Bx) down to the bound L, carrying the rows
           (by, y, dy) and (bx, x, dx)
compose    A, B and C from the rows
reduce     normalization and swaps to the canonical form
transfer   RECV and SEND, and the error exits
=========  ==================================================================

After the last squaring the program sends the result, which SEND turns into
zeros when the form is marked as an error, and returns to RECV. TICK counts
every completed squaring.

Partial GCD with carried d values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

NUDUPL needs dx = (bx Dy - c x) / By and dy = (dx y + Dy) / x. Both are
linear in the row that the Euclidean step carries: for any row (r, s) of
the partial GCD, d = (r Dy - c s) / By is an integer, and the step matrix
acts on d as it acts on r and s. The program therefore starts from the rows
(By, 0, Dy) and (Bx, 1, e) and applies every matrix to all three pairs,
which replaces two exact divisions (one of them by x, which would need a
second reciprocal) by one MAT a round and the single exact division for e.
When the step count is odd, by, y and dy are negated. The parity is the sign
of x, so no counter is kept. With the negated rows, and G y and G x in place
of y and x when G > 1:

- A = by² - G y dy
- C = bx² - G x dx
- B = b + 2 (G y dx - bx by)

Slot allocation
---------------

=======  ====  ===========  ===================================================
slot     pair  name         use
=======  ====  ===========  ===================================================
0, 16,   0, 1  A, B, C      the form, overwritten by A, B and C in compose
1
15, 31   0, 1  L, D         configuration, only read
2        0     NUM          dividend, then remainder
22       1     QUO          quotient
17       1     DEN          divisor, and By from the bx phase on
4        0     MU           reciprocal of DEN
5        0     QE           quotient estimate, leading bits of DEN in the seed
6        0     POW          power of two in a Newton step, reduction scratch
18-21    1     TOP, PROD,   scratch of the division and the composition
               ERR, STEP
7, 11    0     ZERO, ONE0   constants 0 and 1
23, 24   1     MONE, ONE    constants -1 and 1
8        0     TWO61        constant 2^61 for the reciprocal seed
9, 25    0, 1  REM0, REM1   remainders of the extended GCD, G at the end
10, 26   0, 1  COF0, COF1   cofactors of \|b\|, y at the end
28, 12   1, 0  BY, BX       remainders of the partial GCD
13, 29   0, 1  Y, X         cofactors of Bx
30, 14   1, 0  DY, DX       carried d values
3, 27    0, 1  WIDE0,       left shifts by a limb or more
               WIDE1
=======  ====  ===========  ===================================================

Slots 3 and 27 (WIDE0 and WIDE1) take the results of left shifts by a
limb or more, which never work in place. Every MAT and MATROW reads its two sources from
different pairs, and every square copies its operand into the other pair
first. Registers R0 to R4 are scratch and are changed by every subroutine,
R5 holds the precision of MU, R6 the bound of the loop in progress and R7
the squarings left.

Lehmer rounds and the fallback
------------------------------

A round of the extended GCD is LEHMER mode 0 on (REM0, REM1), then MAT on
the remainders and MAT on the cofactors. When the round accepts no quotient
(its first quotient is 2^31 or more), the program divides REM0 by REM1 in
full, subtracts q COF1 from COF0 and swaps both pairs with the matrix
[[0, 1], [1, 0]]. The loop ends when REM1 is zero.

A round of the partial GCD is LEHMER mode 1 with L as the bound slot, then
three MATs. Before each round the program checks that bits(by) is at least
bits(L). Otherwise by < L and the loop ends, and the check also keeps every
limb of L above the window of the round at zero, which the unit's bound test
assumes. When a mode 1 round accepts nothing, CMP decides by ≤ L exactly.
If by is still above L the program takes one quotient with LEHMER mode 2,
or with a full division when mode 2 is not certain. The loop also ends when
bx is zero (design review finding DR9).

Division
--------

The subroutine ``divrem`` leaves NUM mod DEN in NUM and NUM div DEN in QUO,
for NUM ≥ 0 and DEN > 0.

- When the quotient has fewer than 29 bits, one LEHMER mode 2 gives it.
  MATROW row 1 with offset 0 forms NUM - q DEN, and MATROW row 1 on the
  constants 0 and -1 writes q into QUO.
- Otherwise ``reciprocal`` computes MU ≈ 2^(kd + P) / DEN, with kd the
  length of DEN, and the quotient is taken in chunks of up to P bits.

The reciprocal starts from q = floor(2^61 / (d32 + 1)), where d32 holds the
32 leading bits of DEN. This is one exact LEHMER mode 2, and the + 1 keeps
the seed below the true value. Each Newton step goes from p to
p' = min(2p - 4, P) bits with DEN cut to h = p' + 4 bits:

- ERR = 2^(h + p) - TOP MU
- MU = MU 2^(p' - p) + floor(MU ERR / 2^(2p + 4))

Cutting DEN can lift the result above the true reciprocal by less than one
unit, so the program subtracts 1 after the last step. MU then never exceeds
floor(2^(kd + P) / DEN), and every quotient estimate stays low.

A chunk takes s = max(0, kn - kd - P), N1 = NUM >> (kd - 1 + s) and
q = (N1 MU) >> (P + 1), and subtracts q DEN 2^s from NUM. The estimate is
at most 3 below the true quotient of the chunk, plus the error of MU. When
the remaining quotient is 1 or less, or an estimate is 0, up to eight
compare-and-subtract corrections finish the division.

The bx phase computes MU once for By, with P = bits(L) + 6 (262 bits at
1,024 bits), and ``divrem_reuse`` uses it for c mod By, for y (c mod By)
mod By and for the exact division that gives e. A quotient of By bits then
takes two chunks, which costs less than one more Newton step. The
reciprocal is sized to the quotient through the chunk count, so a small a
with a long c (design review finding DR8) only adds chunks and never
corrections. The remainder of the division for e must be zero, or the form
gets an error result.

Reduction
---------

The reduction repeats normalization and a swap. With b > a it divides
b + a - 1 by 2a, so k = -q and b' = r + 1 - a. With b ≤ -a it divides a - b
by 2a, so k = q and b' = a - r. In both cases c' = c + k (b + b') / 2. A
swap follows when a > c. Because slots 0 and 1 share pair 0, the compare
and the swap go through a copy in pair 1.

Error results
-------------

The program marks a form as an error (SETERR) and sends it at once in the
cases below. The reference model defines the same cases, so that the result
of every input is exact.

====  ========================================================================
code  cause
====  ========================================================================
2     a ≤ 0 or c ≤ 0 on entry, L < 0, a field of more than 1,022 bits, a
      composed A or C that is not positive, or c ≤ 0 during the reduction
3     a loop bound reached: 1,700 GCD rounds, 100 chunks, 8 corrections, 10
      Newton steps or 4,000 reduction swaps, or a remainder in the exact
      division for e
4     the sticky overflow flag, or A, B or C longer than LIMBS limbs
====  ========================================================================

The field envelope of 1,022 bits keeps every value of the GCDs, the
divisions and the composition within one slot, so only the reduction of a
form that is not positive definite can overflow. The reference model checks
every value that the reduction writes. Code 3 cannot occur for a form that
fits the envelope, except through the reduction bound.

Cycle budget
------------

``model/cycle_budget.py`` runs ``tests/cases/workload.mem`` (four forms of a
1,024-bit prime discriminant, 16 squarings each, output always ready) on the
engine model and prints cycles a squaring by phase. Scalar operations cost
one cycle, as in the specification. ``--branch-costs sequencer`` uses the
fetch costs of the sequencer description instead, which adds about 100
cycles a squaring.

=========  ========  ========  ========  ====================
phase      LANES 2   LANES 4   LANES 6   plan at LANES 4
=========  ========  ========  ========  ====================
egcd       2,083     1,687     1,565     1,250
bx         2,367     1,926     1,790     450
pgcd       1,430     1,092     987       620
compose    421       307       271       300
reduce     230       217       213       100
check      26        26        26
transfer   13        13        13        30
total      6,569     5,267     4,865     2,750
=========  ========  ========  ========  ====================

At four lanes a squaring takes 5,267 cycles against the requirement of
3,000 and the goal of 2,850 for the microcode. The figures and their causes
are in the run record ``runs/model_cycles.rst``.

Proposed additions
------------------

The instruction set waits for every multi-limb operation, so the cofactor
update of a round cannot overlap the next round's inner loop as the plan
assumes. These additions would recover the largest shares, in order of
size for the change.

1. Background MAT. A MAT with bit 32 set starts on the multiply array and
   retires at once. A LEHMER may start while it runs, and any other
   multi-limb operation waits for it. The cofactor MAT of the extended GCD
   and the cofactor and d MATs of the partial GCD then hide behind the next
   inner loop, which saves about 610 cycles a squaring at four lanes
   (302 in egcd and 308 in pgcd, from the model).
2. With 1, the extended GCD can also carry the cofactor t of a at no cost,
   and e = -(c' t' + q2 Dy + qc) needs two products instead of an exact
   division, which saves about 300 cycles more.
3. The plan's next step, a LEHMER that reads its leading words from the top
   three limbs of the remainders and M while the remainder MAT runs, hides
   most of the remainder MATs, about 500 cycles.

Even with all three the model estimate is about 3,860 cycles. The rest of
the gap is the Lehmer inner loop (about 54 cycles a round including its
fixed cost, 1,460 a squaring) and the reciprocal and Barrett chunks of the
bx phase (about 1,300).
