Cycle count of the microcode on the engine model
================================================

The microcode was run on the engine model over the workload vectors
(``tests/cases/workload.mem``: four forms of a 1,024-bit prime
discriminant, 16 squarings each, output always ready) with
``python3 model/cycle_budget.py``. Every one of the 64 results equals the
reference model. Cycles a squaring are all model cycles from the first RECV
to the last SEND, divided by 64. Scalar operations cost one cycle, as the
specification's table says.

Result
------

At four lanes a squaring takes 5,267 cycles. The requirement is 3,000, and
the microcode was to show at most 2,850. The goal is missed by 2,417
cycles, and the microcode at six lanes (4,865) and two lanes (6,569, against
4,000) misses too.

::

    LANES 2: 64 squarings, 6569 cycles a squaring, 0 results differ
    LANES 4: 64 squarings, 5267 cycles a squaring, 0 results differ
    LANES 6: 64 squarings, 4865 cycles a squaring, 0 results differ

The largest operation totals a squaring at four lanes, from
``model/cycle_budget.py --operations``:

::

    egcd      LEHMER     973     18.0 rounds
    bx        MUL        738
    egcd      MAT        612     302 of them on the cofactors
    pgcd      MAT        500     193 remainders, 115 cofactors, 193 d values
    pgcd      LEHMER     490     9.4 rounds of mode 1, 1.6 of mode 2
    bx        SHR        280

Causes by phase
---------------

=========  =========  ========  =====================================================
phase      measured   plan      cause
=========  =========  ========  =====================================================
egcd       1,687      1,250     The cofactor MAT runs after the remainder MAT
                                instead of under the next inner loop (302), and
                                a LEHMER costs 54 cycles a round with its fixed 8,
                                against about 51 in the plan.
bx         1,926      450       The reciprocal takes 4 Newton steps of 9 stream
                                operations each (about 580), and five Barrett
                                chunks of about 200 cycles give c mod By, Bx and
                                the exact quotient e.
pgcd       1,092      620       Three MATs a round, one of which carries the d
                                values that replace two divisions in compose.
compose    307        300
reduce     217        100       One normalization and one swap are typical, and
                                the swap copies through pair 1.
other      39         30
total      5,267      2,750
=========  =========  ========  =====================================================

Changes made
------------

The first program kept the reciprocal of By at full width (514 bits, five
Newton steps) and accumulated every chunk quotient through a shift. Sizing
the reciprocal to bits(L) + 6, so that a quotient of By bits takes two
chunks, and skipping both chunk shifts when the chunk is aligned gave:

==============================  ========  ========
LANES 4, cycles a squaring      before    after
==============================  ========  ========
bx                              2,170     1,926
total                           5,499     5,267
==============================  ========  ========

The remaining gap needs the additions under "Proposed additions" in the
microcode description, of which the background MAT is the largest (about
610 cycles). With all three the estimate is about 3,860 cycles, still over
the requirement, so the plan's budget for the Lehmer rounds and for Bx must
be revisited with the specification.

Not checked
-----------

The figures come from the engine model, not from the RTL, whose sequencer
takes 2 or 3 cycles for taken and backward branches. With those costs
(``--branch-costs sequencer``) the model gives 5,371 cycles at four lanes.
The operation costs round every fraction up. The savings of the proposed
additions are estimates from the model's operation totals, not runs.
