Instruction set extensions
==========================

The extended program ``microcode/nudupl_next.ucode`` squares a form in
2,598 cycles on the sustained workload at four lanes, against 5,267 for the
current program, and in 2,812 cycles with the costs measured on the RTL. It keeps the algorithm of the microcode description and the
fixed parts of the datapath: one quotient bit a cycle in the Lehmer loop,
two limb reads and one write a cycle on the operand banks, one 64x64 limb
product a cycle at four lanes and 64-bit single-cycle arithmetic. The gain
comes from running the multiply array and the Lehmer unit at the same time,
from a division step that replaces the Newton reciprocal of By, and from
fewer fixed cycles around the stream operations.

You assemble the program with ``model/assemble_next.py`` and run it on
``model/engine_next.py``, which prints cycles a squaring by phase. The
figures and their history are in the run record (``runs/model_cycles_next.rst``).
The RTL implements every operation below, and the ROM holds this program.
The top-level bench measures 2,803 cycles a squaring on the workload at four
lanes (``runs/extension_rtl.rst``).

Background operations
---------------------

Bit 32 of the instruction word, zero in the current set, marks a stream
operation as background (``.BG`` in the source). The sequencer hands it to
the stream control and goes on with the next instruction in the following
cycle. The stream control holds two operations, the running one and one
waiting, so a third background issue stalls the sequencer until the
running one completes. The array executes operations in issue order.

The sequencer keeps a pending bit for every slot that a background
operation will write, set at issue and cleared at its completion. An
instruction that reads the state of a pending slot (GET, BR on a slot
condition, BRBITS) waits until the bit clears. Every other stream operation
waits for the array anyway, so it needs no further interlock.

A LEHMER may start while a background operation runs. Its six-limb fetch
takes three cycles of the read ports, and the background operation stalls
for those three cycles.

When an operation waits for the array and reads no slot that the running
operation writes, its reads start three cycles before the running operation
completes, so the fill of one overlaps the drain of the other. The stream
control compares the source slots of the waiting operation with the
destinations of the running one. The remaining writes of the running
operation pass through the write buffer into banks that the new reads leave
free.

Windowed Lehmer rounds
----------------------

MATL applies M to the remainders like MAT and, before that, starts the next
Lehmer round from windows that it computes on the array. The LEHMER that
follows with bit 32 set (``LEHMER.W``) fetches nothing and waits for that
round. A GCD round then costs the window and the Lehmer loop, while the
remainder MAT and the cofactor MATs of the previous round run under the
loop.

With t the index of the top limb of the larger source and s = 64(t - 3),
the array first forms, for both rows of M,

   W = u·floor(A / 2^s) + v·floor(B / 2^s)

over the four limb indices t - 3 to t. Because u and v have opposite signs
and magnitudes below 2^31, the true new remainder R = u·A + v·B satisfies
2^s·(W - 2^31) < R < 2^s·(W + 2^31). The stream control therefore hands the
Lehmer unit W0' = max(0, W0 - 2^31) and W1' = min(max(0, W1 - 2^31), W0'),
which are lower bounds of the new remainders within 2^32 units of 2^s.
When t ≤ 3 the four limbs hold the whole values, s = 0, no bias is applied
and the round is exact.

On approximate windows the Lehmer unit takes its two leading limbs from W0'
and W1' with ``low_present`` set and makes each acceptance test one unit
stricter, because the part below the window can now reach 2^e + 2^(s+32)
instead of 2^e.

==================  ===========================  ==============================
test                current                      approximate window
==================  ===========================  ==============================
Jebelean (J1)       r1 ≥ N1                      r1 ≥ N1 + 1
Jebelean (J2)       r0 - r1 ≥ P0 + P1            r0 - r1 ≥ P0 + P1 + 1
bound (B)           r0 ≥ L̂ + P0 + 1              r0 ≥ L̂ + P0 + 2
==================  ===========================  ==============================

The extra unit is a carry-in of the existing comparators. The round is
refused (no trial, NOQ) when the leading bit of W0' lies below bit 160 of
the four-limb frame, where the window would reach down into the error, and
in mode 1 when bits(W0') + s < bits(L), where the remainder may already be
below the bound. A refused or empty round sends the program to its exact
path, which decides the end of the GCD as before. The window ends at
bit 97 or higher, so an error below 2^(s+32) times a cofactor below 2^31
stays under one window unit and the strict tests keep every accepted
quotient correct for the full remainders. The engine model checks this on
every windowed round: the matrix applied to the full remainders must equal
the plain Euclidean algorithm after the accepted number of steps.

Division step
-------------

RCP computes μ = floor(2^127 / (dtop + 1)), where dtop holds the 64 leading
bits of slot a (shifted up when the value is shorter), and keeps μ and
kd = bits(a) in the reciprocal register. μ then never exceeds
2^(63+kd) / a. The stream control fetches two limbs in three cycles, and a
small divider beside it produces one quotient bit a cycle for 64 cycles
while other operations run.

DIVSTEP NUM, DEN, QUO retires one quotient digit of at most 62 bits. With
kn = bits(NUM), kd = bits(DEN) and NUM ≥ 0:

- If kn < kd nothing changes.
- Otherwise s = max(0, kn - kd - 61), N1 holds the 63 leading bits of NUM,
  q = floor(N1·μ / 2^(126 + kd + s - kn)), NUM = NUM - q·DEN·2^s and
  QUO = QUO + q·2^s.
- The flags are set as CMPI of bits(NUM) - kd against 1, so GT asks for
  another step.

Both truncations round down, so q never exceeds the true digit and NUM
stays nonnegative. The relative error of N1·μ is below 2^-61, so q is at
most 2 below the true digit, and at most 1 below it when s = 0 and
kn - kd ≤ 60. Each step with s > 0 therefore retires at least 59 bits. The
program repeats DIVSTEP while the flags give GT, runs one more step, and
then needs at most one compare and subtract. The model checks every digit
against the true quotient.

The step reads the two top limbs of NUM, forms N1·μ on the array and
shifts the 128-bit product, then streams DEN through the array against the
digit, shifts the products by s mod 64 in the limb ALU's funnel shifter and
subtracts them from NUM in place. QUO is read and rewritten from limb
floor(s / 64) for as long as the carry propagates.

Instruction table
-----------------

The new operations take free opcodes. In the cycle column, P = LANES and
the costs are the ones the model uses.

===========  ======  ===============================================  =================================
mnemonic     code    operation                                        cycles
===========  ======  ===============================================  =================================
RCP          0x33    μ and kd of slot a into the reciprocal register  3, result ready 64 cycles later
DIVSTEP      0x34    one quotient digit, d = a (NUM), b = DEN,        7 + L + 3 + Q
                     c = QUO
BRBITS       0x35    jump to target if bits(a) < bits(b) (c = 2,      1, as BR
                     BLT) or ≥ (c = 3, BGE)
MATL         0x36    MAT in the background, starting a Lehmer round   ceil(32/P) + MAT, round starts
                     of mode imm[1:0] on its windows, bound slot 15   ceil(32/P) + 6 after the start
LEHMER.W     0x2c    LEHMER with bit 32, waits for the MATL round     1 after the round is done
MUL, SUB     0x29,   with bit 33, the result is truncated to R[c]     MUL counts only the products
             0x24    limbs and sign-extended from there               below limb R[c]
(bit 32)             background issue of MAT, MATROW, MUL, ADD,       1 at issue
                     SUB, COPY, NEG, RCP
===========  ======  ===============================================  =================================

In DIVSTEP, L counts the limbs of NUM from limb floor(s / 64) to its top
limb, times 4/P when P < 4, and Q the limbs of QUO rewritten (two and the
carry). A MUL now costs ceil(la·lb·4/P) + 7, because the column accumulator
retires each column in the cycle in which the next one starts instead of in
a flush cycle of its own.

Costs measured on the RTL
-------------------------

The costs above are the model's. The trace harness (``tests/debug/run.sh``)
stamps every instruction of the current program on the RTL, and on the
workload at four lanes these stamps exceed the model's by 455 cycles a
squaring (5,707 against 5,252 between the form transfers). The difference
is made of fixed costs that the extended program pays as well:

=============================================  =====================  ==========
cost on the RTL                                where                  cycles a
                                                                      squaring
=============================================  =====================  ==========
one cycle between the sequencer's operation    every foreground       +222
register and the stream control's first beat   stream operation
three more cycles of drain in MAT and MATROW   array pipeline         +196
two more cycles in LEHMER                      unit start and done    +58
fetch redirects: 3 cycles for a taken          sequencer fetch        +103
forward BR, 2 for LOOP, JMP, CALL and RET
one or two more cycles of drain in COPY, NEG,  limb ALU and write     +85
ADD, SUB, CMP, ABS and SETI                    buffer
MUL in la·lb + 10 cycles at four lanes,        multiply array         -128
without flush cycles between columns
SHR reads only the limbs at and above the      stream control         -82
shift, la - floor(s/64) + 7 cycles
=============================================  =====================  ==========

With ``--costs rtl`` the engine model charges these costs, the fetch costs
of the sequencer description and the interlocks of the RTL: an operation
that reads a pending slot waits until the slot is written and is taken one
cycle later, and BR on OVF, RECV and SEND wait for an empty queue. On the
current program it gives 5,714 cycles a squaring, against 5,715 on the
bench. The new operations take the costs measured on their own RTL at four
lanes:

=============================================  ==============================
operation                                      cycles on the RTL
=============================================  ==============================
DIVSTEP                                        14 + L, or 6 when
                                               bits(NUM) < kd
RCP                                            5, μ usable 68 cycles after
                                               the start
MUL truncated to R[c] limbs                    p + 9, p products below limb
                                               R[c]
SUB truncated to R[c] limbs                    min(n, R[c]) + 6
MATL                                           MAT + 8, round start 15 cycles
                                               after the start
=============================================  ==============================

The drain overlap saves four cycles, and only between two independent
operations of COPY, NEG, ABS, ADD, SUB, CMP, SHL, SHR, MUL, MAT and MATROW.
A running MATL counts as a MAT, but a MATL never starts early. At two lanes
DIVSTEP takes 16 + 2L and a whole MUL 2·la·lb + 11.
Because a foreground operation is waited for, the overlap only helps an
operation queued behind a background one. ``make cycles-next`` then gives
2,812 cycles a squaring at four lanes (4,173 at two and 2,606 at six),
within the requirement of 3,000 and the microcode goal of 2,850. On the RTL
with every extension, ``make bench-next`` passes its 12 runs and measures
2,803 cycles a squaring on the workload at four lanes. The table below
gives the prediction with each fixed cost of the RTL removed:

=============================================  ==========
change to the RTL costs                        LANES 4
=============================================  ==========
as measured                                    2,812
no operation register cycle                    2,767
MAT and MATROW without the extra drain         2,760
LEHMER without the two extra cycles            2,768
MUL with a fixed cost of 7                     2,791
no extra drain in any operation                2,692
=============================================  ==========

You get the split of the current program with ``make trace-costs`` and
the prediction with ``make cycles-next``. The costs were measured at four
lanes only.

Hardware
--------

The estimates below count registers from the widths. Cell counts are
estimates until synthesis.

================  ==============================================================
unit              addition
================  ==============================================================
sequencer         bit 32 decode, a 32-bit pending mask with the interlock on
                  fields a, b and d, the BRBITS compare of two 12-bit bits
                  fields, LEHMER.W waiting on the Lehmer unit's done
stream control    a second ``stream_op_t`` register (253 flops) as the waiting
                  operation, the source and destination compare for the
                  drain overlap, the MATL window pass and its routing to the
                  Lehmer unit, the DIVSTEP sequence (62-bit digit, 12-bit
                  shift, about 150 flops), truncation of MUL and SUB
reciprocal unit   64-bit divisor, 65-bit partial remainder, 64-bit quotient
                  and a 7-bit count (about 200 flops) around a 64-bit
                  subtractor, about 1,200 cells
multiply array    the column accumulator shifts by 64 on the retiring cycle
                  (a multiplexer on its feedback), no new lane
Lehmer unit       window inputs for the last three limbs of each row as they
                  leave the array (about 400 flops), the bias, the two clamps,
                  the approximate flag on the acceptance tests and the
                  refusal test
================  ==============================================================

No new bank port is needed. DIVSTEP and MATL read one limb from each pair a
cycle and write one limb a cycle, as MAT does. The loop path of the Lehmer
unit is unchanged, because the acceptance tests work on registered state.

Program changes
---------------

=========  ==================================================================
phase      change
=========  ==================================================================
egcd       The negated cofactor of a is carried beside the cofactor of b,
           both in background MATs. Every round after the first is a MATL
           and a LEHMER.W, eight to a pass of the loop. The first round's
           MATs read the constant slots, with the cofactor of b starting at
           -1 when b < 0, so no SETI runs on the common path. The copies of
           By and Dy for G = 1 and the reciprocal of By run under the first
           round, and the zero test of the remainder moves into the NOQ
           path. Only an input form is tested for \|b\| > a, because a
           reduced result never needs the swap.
bx         Bx and q = floor(y·c / By) come from DIVSTEP, four to a pass of
           the loop, and one correction. The width of e is worked out under
           the product y·c. e = -(c·t + q·Dy) uses two MULs truncated to
           max(len Dy, len c - len By + 1) + 1 limbs, which run in the
           background under the first partial GCD round.
pgcd       MATL rounds as in the egcd, with y and x taken from the constant
           slots in the first one, whose remainder MAT goes ahead of the
           subtraction that finishes e. By shares the divisor slot. A bits
           compare against L ends the phase before the array is drained.
           The three negations after an odd step count are dropped, because
           they only change the sign of B - b, which compose applies.
compose    The products are issued in the background, so each one overlaps
           the drain of the one ahead. B = b ± 2(G·y·dx - bx·by) with the
           sign of x is one MATROW of row (1, ±2).
reduce     The normalization takes k from a single-quotient LEHMER and
           applies it with three background MATROWs (h = b - k·a,
           c' = c - k·h, b' = h - k·a). A bits compare skips the swap test
           when a is shorter than c, b ≥ 0 skips the test against -a, and
           that test is the sign of b + a.
check      Repeated squarings skip the entry checks when D has at most
           1,024 bits, because a reduced result then always passes them.
           The next first remainder is copied under the length checks, and
           one backward LOOP closes the squaring.
=========  ==================================================================

The paths that the workload seldom takes (a full division in the GCDs,
G > 1, the correction of the division and the exact end of the partial
GCD) are placed after the common code, so that their branches are forward
and fall through when not taken. The program takes 412 of the 1,024 words.

Verification
------------

``tests/model/test_next.py`` runs the extended program on every vector file
in ``tests/cases/`` and on random chains of 24 to 1,024 bits at two, four and
six lanes, and compares every result with the reference model. Before that
it checks that a corrupted expected limb is caught and that windows placed
above the true remainders, without the margin, trip the round check.

``tests/model/test_next_paths.py`` covers the paths that the vector files
miss: a first round without a quotient, a swap of a and \|b\| and a gcd of
a and b above 1, all with b < 0, the identity form of an even
discriminant, and repeated squarings of a discriminant above 1,024 bits. Each
case must reach its path and agree with the reference model at two, four
and six lanes.
