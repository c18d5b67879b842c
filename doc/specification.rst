Squaring engine specification
=============================

The squaring engine squares a binary quadratic form (a, b, c) of negative
discriminant D, of up to 1,024 bits, and returns the canonical reduced form.
It is one of eight identical slices of the VDF evaluator chip and is hardened
as one flat ASAP7 block, ``squaring_engine``, with six ``fakeram_256x64``
macros. The core runs at 850 MHz (1.176 ns), 1 GHz (1.000 ns) or 1.1 GHz
(0.909 ns) by speed grade, all from one layout, and the APB slave at 100 MHz
on its own clock. The ports, registers and stream rules that a user of the block
sees are in the interface description (``doc/interface.rst``). The floorplan,
pins, power grid and clock tree are in the physical design description
(``doc/physical.rst``).

Function
--------

The engine runs NUDUPL with the reduction bound L = floor(\|D/4\|^(1/4)),
which software computes and loads together with D.

1. The extended GCD of \|b\| and a gives G and y with y·b ≡ G (mod a).
   By = a/G and Dy = b/G.
2. Bx = y·c mod By.
3. The partial extended GCD of (By, Bx) runs while \|by\| > L and bx ≠ 0,
   and tracks the cofactors x and y and the step count z.
4. The composition products and the exact divisions give (A, B, C).
5. The final reduction gives the canonical representative, with
   \|B\| ≤ A ≤ C, and B ≥ 0 when \|B\| = A or A = C.

A form is squared ITERATIONS times (an APB setting, 1 after reset) before the
result is sent. Steps 1 and 3 are Lehmer GCDs. Each Lehmer round reads the
leading words of both remainders, runs the Lehmer unit on them to a 2x2
matrix of signed 32-bit cofactors, and applies the matrix to the full
remainders and cofactors on the multiply array. When a round accepts no
quotient (a quotient of 2^31 or more), the microcode takes one full
multi-limb division step instead and then resumes Lehmer rounds, so a legal
form never ends in an error because of a large quotient.

Every loop of the microcode has an iteration bound. Reaching a bound, a zero
divisor, a result that does not fit LIMBS limbs or a malformed input gives an
error result, never a hang. The reference model in ``model/`` defines the
result of every input bit-exactly, error results included.

Numbers and operand storage
---------------------------

Integers are two's complement in 64-bit limbs, least significant limb first.
Each of a, b and c is carried as LIMBS limbs, sign-extended, with
LIMBS = ceil((bits of \|D\| + 1) / 64). At 1,024 bits that is 17 limbs a field
and 51 a form.

Slots
~~~~~

The four operand banks hold 32 slots of 32 limbs (2,048 bits) each. Banks 0
and 1 form pair 0 and banks 2 and 3 form pair 1. Slot s lies in pair
p = s[4] with index j = s[3:0]. Limb i of slot s is stored in bank
2p + (i mod 2) at word address 16j + floor(i/2).

A two-source operation reads one limb from each pair in every cycle, so two
reads never meet in one bank. Each result limb goes through a two-entry write
buffer into a bank that no read uses in that cycle.

Five slots have fixed uses.

=========  ==========  =====================================================
slot       name        use
=========  ==========  =====================================================
0          SLOT_A      a on input, A of the result
16         SLOT_B      b on input, B of the result
1          SLOT_C      c on input, C of the result
31         SLOT_D      the discriminant D, written over APB
15         SLOT_L      the bound L, written over APB
=========  ==========  =====================================================

The other 27 slots are free for the microcode. RECV clears the sticky
overflow flag.

Slot state
~~~~~~~~~~

The sequencer keeps the state of every slot in registers. Every operation
that writes a slot updates it.

=======  ======  ===========================================================
field    width   meaning
=======  ======  ===========================================================
len      6       limbs held, 1 to 32, the shortest two's complement length
sign     1       the value is negative
zero     1       the value is zero
bits     12      the smallest k with -2^k ≤ v < 2^k (the bit length for v ≥ 0)
=======  ======  ===========================================================

A read of limb i ≥ len returns the sign extension. A result that needs more
than 32 limbs is truncated to 32 and sets the sticky overflow flag, which the
microcode tests before it sends a result. After a form is loaded, the state of
slots 0, 16 and 1 is len = LIMBS, with sign, zero and bits undefined until an
operation rewrites the slot (``COPY s, s``). After a configuration commit the
same holds for slots 31 and 15.

Cofactor store and queue
~~~~~~~~~~~~~~~~~~~~~~~~

The cofactor SRAM holds six spill regions of 32 limbs (words 32r to 32r + 31
for region r = 0 to 5) and a matrix queue of 32 entries in words 192 to 255.
Entry k takes words 192 + 2k ({v0, u0}) and 193 + 2k ({v1, u1}), each
cofactor in 32 bits. The sequencer keeps the slot state of each region.

The queue SRAM holds the input queue in words 0 to 127 and the output queue
in words 128 to 255. Each is a circular buffer of limbs and holds two forms
of 51 limbs. The tag, limb count and error flag of every queued form are kept
in registers beside it.

Microcode
---------

The sequencer runs a program of up to 1,024 microinstructions of 64 bits
from a ROM. The program starts at address 0 after a core reset. This section
defines the instruction set, and `Program`_ describes the program that the
ROM holds.

Instruction format
~~~~~~~~~~~~~~~~~~

=========  ========  ======================================================
bits       field     use
=========  ========  ======================================================
63:58      opcode    operation
57:52      d         destination slot, scalar register or region
51:46      a         first source slot or scalar register
45:40      b         second source slot or scalar register
39:34      c         second destination slot, condition, selector, mode or row
33         use_reg   the shift is R[b] (SHL, SHR) or the digit offset is R[c[5:3]]
                     (MATROW), not imm. MUL and SUB truncate their result to
                     R[c[2:0]] limbs.
32         bg        run in the background (MAT, MATROW, MUL, ADD, SUB, COPY,
                     NEG, MATL, RCP), or collect the windowed round (LEHMER.W),
                     ignored on every other opcode
31:16      imm       immediate, sign-extended where it is a value
15:10      (zero)
9:0        target    branch or call target
=========  ========  ======================================================

Scalar and control operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer has eight 32-bit scalar registers R0 to R7, a matrix register
M = [[u0, v0], [u1, v1]] of signed 32-bit cofactors, a four-entry return
stack and the flags LT, EQ and GT. A CALL into a full stack or a RET from an
empty one marks the form as an error, empties the stack and jumps to address
1023, where the program keeps its error exit. An unknown opcode does nothing.
The sequencer's own description (``doc/sequencer.rst``) gives the cycle cost
of each class, which is one cycle for most of the operations below.

=========  ======  ==========================================================
mnemonic   code    operation
=========  ======  ==========================================================
NOP        0x00    nothing
JMP        0x01    jump to target
BR         0x02    jump to target if condition c holds (operand a)
CALL       0x03    push the next address and jump to target
RET        0x04    return to the popped address
LOOP       0x05    R[a] = R[a] - 1, jump to target if R[a] ≠ 0
TICK       0x06    count one squaring done (the SQUARINGS counter)
SETERR     0x07    mark the current form as an error, code imm
MOVI       0x08    R[d] = imm
ADDI       0x09    R[d] = R[a] + imm
ADDR       0x0a    R[d] = R[a] + R[b]
SUBR       0x0b    R[d] = R[a] - R[b]
CMPR       0x0c    flags from R[a] against R[b], signed
CMPI       0x0d    flags from R[a] against imm, signed
GET        0x0e    R[d] = the value that selector c names (below)
SETM       0x0f    row c[0] of M = (R[a], R[b])
BRBITS     0x35    jump to target if bits of slot a < bits of slot b (c = 2)
                   or ≥ (c = 3), never for another c
=========  ======  ==========================================================

GET selectors: 0 len of slot a, 1 bits of slot a, 2 the last Lehmer round's
quotient count, 3 to 6 u0, v0, u1 and v1 of M, 7 LIMBS, 8 ITERATIONS, 9 the
sign of slot a.

Branch conditions (field c): 0 EQ, 1 NE, 2 LT, 3 GE, 4 GT, 5 LE from the
flags; 6 NOQ and 7 QOK (the last Lehmer round accepted no quotient, or some);
8 CERT and 9 NCERT (the single quotient was proved); 10 LZERO and 11 NLZERO
(the round ended with B' = 0); 12 SZ, 13 SNZ, 14 SNEG and 15 SNNEG on the
state of slot a; 16 RZ, 17 RNZ, 18 RODD and 19 REVEN on R[a]; 20 OVF, the
sticky overflow flag; 21 ERRF, the current form is marked as an error.

Multi-limb operations
~~~~~~~~~~~~~~~~~~~~~

The sequencer hands each of these to the stream control and waits for its
completion, unless bg is set (see `Background operations`_). In the table, la and lb are the source lengths,
n = max(la, lb) + 1, and P = LANES. The cycle counts are the figures that the
model uses.

=========  ======  =============================================  =====================
mnemonic   code    operation                                      cycles
=========  ======  =============================================  =====================
COPY       0x20    d = a (d = a rewrites the state)               la + 5
NEG        0x21    d = -a                                         la + 6
ABS        0x22    d = \|a\|                                      la + 6
ADD        0x23    d = a + b                                      n + 5
SUB        0x24    d = a - b, truncated to R[c] limbs with        n + 5, or min(n, R[c]) + 5
                   use_reg                                        with use_reg
CMP        0x25    flags from a against b, no write               n + 4
SHL        0x26    d = a · 2^k, k = imm or R[b]                   la + k/64 + 6
SHR        0x27    d = floor(a / 2^k), k = imm or R[b]            la + 6
SETI       0x28    d = imm                                        2
MUL        0x29    d = a · b, truncated to R[c] limbs with        p·4/P + 7, p limb products
                   use_reg                                        (below limb R[c] with use_reg)
MAT        0x2a    d = u0·a + v0·b, c = u1·a + v1·b               2n·4/P + 6
MATROW     0x2b    d = u·a + v·b·2^(32k), row c[0] of M           n·4/P + k/2 + 6
LEHMER     0x2c    Lehmer round on a, b, bound d, mode c          5 + the unit's cycles
LEHMER.W   0x2c    LEHMER with bg, collects the round of the      1 after the round's done
                   last MATL
SPILL      0x2d    region d = slot a                              la + 5
FILL       0x2e    slot d = region a                              len + 5
PUSHM      0x2f    append M to the matrix queue                   3
POPM       0x30    M = the oldest queued matrix                   4
RECV       0x31    wait for the next form in slots 0, 16, 1       wait + 3·LIMBS
SEND       0x32    send slots 0, 16, 1 as the result              wait + 3·LIMBS
RCP        0x33    reciprocal of slot a (below)                   3, μ ready 64 later
DIVSTEP    0x34    one quotient digit of a (= d) by b into c      7 + L + 3 + Q
MATL       0x36    MAT, with a windowed round of mode imm[1:0]    ceil(32/P) + MAT, round
                   and bound slot 15 started first                starts ceil(32/P) + 6 after
=========  ======  =============================================  =====================

For DIVSTEP, L counts the limbs of a from limb floor(s / 64) to its top
limb, times 4/P when P < 4, and Q the limbs of c rewritten, which is two and
the limbs that the carry reaches. A DIVSTEP issued before the reciprocal is
ready waits for it.

Operand rules, which the assembler checks:

- ADD, SUB, CMP, MUL, MAT and MATROW read a and b from different pairs.
- MUL writes a slot other than a and b. A square first copies its operand
  into the other pair.
- A truncated MUL or SUB keeps limbs 0 to R[c] - 1 of the result, and the
  top one of them holds the sign, so d = (a · b or a - b) mod 2^(64·R[c]) read
  as a signed number. R[c] is 1 to 32. A truncated MUL forms only the limb
  products below limb R[c].
- MAT writes d and c in different pairs. It may work in place only as d = a
  and c = b.
- MATROW may write d = a, never d = b.
- SHL by 64 bits or more, or by a register, never writes its own source,
  because the stream writes limb i of the result before it reads limb i of
  the source.
- DIVSTEP names a = d, reads a and b from different pairs, and writes c
  apart from a and b, never slot 31 (D) or 15 (L). It needs a ≥ 0, and the
  last RCP must have been of the value now in b.
- LEHMER needs a ≥ b ≥ 0 and a > 0. Its operands are limb t = floor((bits of a
  - 1) / 64) and limb t - 1 of a, b and the bound slot d, and low_present is
  1 when t ≥ 2. Mode 0 is a GCD round, mode 1 a GCD round that takes a
  quotient only while its dividend is provably above the bound, and mode 2 a
  single quotient. The unit's rules are in the Lehmer unit description
  (``doc/lehmer_unit.rst``). At completion M, the quotient count and the flags
  NOQ, CERT and LZERO are loaded.
- MATL follows the rules of MAT.

Windowed rounds
~~~~~~~~~~~~~~~

MATL starts the next Lehmer round before its MAT writes the new remainders.
Let t be the index of the top limb of the larger source, floor((max(bits of
a, bits of b) - 1) / 64). When t ≥ 4 the round is approximate, with
s = 64·(t - 3) and a bias of 2^31. When t ≤ 3, s = 0, the bias is 0 and the
round is exact. For each row of M the array forms

   W = u·floor(a / 2^s) + v·floor(b / 2^s)

and the Lehmer unit gets W0' = max(0, W0 - bias) and
W1' = min(max(0, W1 - bias), W0'). With k the index of the top nonzero limb
of W0', its operands are limbs k and k - 1 of W0', of W1' and of
floor(L / 2^s) (limb k - 1 is 0 for k = 0), with low_present set when the
round is approximate or k ≥ 2, and with the unit's approximate flag set on
approximate rounds. The round is refused, and returns the identity with
NOQ set and LZERO clear, when any of these holds:

- W0' = 0,
- the round is approximate and W0' < 2^160,
- the mode is 1 and bits of W0' + s < bits of L.

LEHMER.W then loads M, the quotient count and the flags from that round, as
LEHMER does at completion. The reference model's ``window_round`` defines
every result.

M must be the matrix of a round on the sources, with a ≥ b ≥ 0, as the
previous LEHMER or LEHMER.W of the program leaves it. Both new remainders
then lie between 0 and max(a, b), which the window's width relies on.
LEHMER.W ignores its fields and must follow the MATL whose round it
collects, with no plain LEHMER between them, because the Lehmer unit keeps
only the results of its last round.

Division step
~~~~~~~~~~~~~

RCP takes dtop, the 64 leading bits of the positive value in slot a
(shifted up when it is shorter), and kd = bits(a), and keeps

   μ = floor(2^127 / (dtop + 1))

with kd in the reciprocal register. μ never exceeds 2^(63 + kd) / a.

DIVSTEP with NUM in slot a, DEN in slot b and QUO in slot c retires one
quotient digit of at most 62 bits. With kn = bits(NUM):

- If kn < kd, NUM and QUO stay as they are.
- Otherwise s = max(0, kn - kd - 61), N1 holds the 63 leading bits of NUM,
  q = floor(N1·μ / 2^(126 + kd + s - kn)), NUM = NUM - q·DEN·2^s and
  QUO = QUO + q·2^s.
- The flags are set as CMPI of bits(NUM) - kd against 1, so GT asks for
  another step.

Both truncations round down, so q never exceeds the true digit and NUM stays
non-negative. q is at most 2 below the true digit, so every step with s > 0
retires at least 59 bits. A floor division repeats DIVSTEP while the flags
give GT, runs one more step, and then needs at most one compare and
subtract. Both results are written with their shortest length.

Background operations
~~~~~~~~~~~~~~~~~~~~~

With bg set, the sequencer goes on with the next instruction as soon as the
stream control takes the operation. Operations complete in issue order,
and the slot state of each destination is written at its completion. An
operation that reads none of the destinations of the one before it may
start its reads under that one's drain, and a LEHMER may fetch its operands
while such an operation runs (see the datapath description). A slot that
a background operation in flight will write is pending. An instruction
waits while a slot that it reads is pending, as follows:

- GET of len, bits or sign, BR on a slot condition (12 to 15) and BRBITS
  wait for their slots a and b.
- A multi-limb operation waits for its sources a and b, LEHMER also for
  its bound slot d, DIVSTEP for its quotient slot c and MATL for slot 15.
- LEHMER.W waits in execute until the round of the last MATL is done, so
  every GET and branch behind it sees that round's results. A MATL or a plain
  LEHMER waits in decode while such a round has not been collected.
- BR on OVF, RECV and SEND wait until no background operation is left,
  because a background operation can still set the overflow flag.

The program therefore reads the same slot state and bank contents with bg
set as without it. Only its cycle count changes.

Program
-------

The ROM holds one program, ``microcode/nudupl.ucode``, which takes 412 of
the 1,024 words. It squares each form ITERATIONS times by NUDUPL and sends
the reduced result. The multiply array and the Lehmer unit work at the same
time. The cofactor MATs of a GCD round run in the background under the
inner loop of the next round, which starts on windows of the remainders
(MATL and LEHMER.W). Bx and every long quotient come from division steps.

You assemble the program with ``python3 model/assemble.py``, which checks
the operand rules above and writes ``rtl/sequencer_rom.sv``. ``make
program`` writes the same ROM and an address listing into
``build/program/`` instead, so that you can try a change of the source
without touching the committed ROM. The engine model ``model/engine.py``
runs the assembled words against ``model/nudupl.py`` and prints cycles a
squaring by phase.

Phases
~~~~~~

The source marks its phases with ``.phase``. A subroutine is counted in the
phase of its caller.

=========  ==================================================================
phase      work
=========  ==================================================================
transfer   RECV, the rewrite of the state of slots 0, 16, 1, 15 and 31 with
           ``COPY s, s``, the constants, SEND and the error exits
check      a > 0, c > 0 and the field envelope on entry, and on exit the
           overflow flag and the lengths of A, B and C against LIMBS
egcd       extended GCD of (a, \|b\|) in Lehmer rounds, with the cofactors of
           b and the negated cofactors of a
bx         By and Dy (a division by G only when G > 1), Bx = y·c mod By
           with its quotient q, and e
pgcd       partial GCD of (By, Bx) down to the bound L, carrying the rows
           (by, y, dy) and (bx, x, dx)
compose    A, B and C from the rows
reduce     normalization and swaps to the canonical form
=========  ==================================================================

After the last squaring the program sends the result, which SEND turns into
zeros when the form is marked as an error, and returns to RECV. TICK counts
every completed squaring. Every squaring, a repeated one included, starts
with the entry checks and the order test of the extended GCD, as the
reference model's square() does, because a reduced result can leave the
field envelope. The principal forms of 1 - 2^1024 and -2^1024 have a c of
1,023 bits, and a form of another discriminant can square to any size.

The paths that the workload seldom takes (a full division in the GCDs,
G > 1, the correction of Bx and the exact end of the partial GCD) are
placed after the common code, so that their branches are forward and fall
through when not taken.

Slot allocation
~~~~~~~~~~~~~~~

=========  ======  =============  ============================================
slot       pair    name           use
=========  ======  =============  ============================================
0, 16, 1   0, 1    A, B, C        the form, overwritten by A, B and C in
                                  compose
15, 31     0, 1    L, D           configuration, only read
7, 11      0       ZERO, ONE0     constants 0 and 1
23, 24     1       MONE, ONE      constants -1 and 1
9, 25      0, 1    REM0, REM1     remainders of the extended GCD, G at the end
26, 10     1, 0    COF0, COF1     cofactors of b, y at the end
27, 3      1, 0    NCOF0, NCOF1   negated cofactors of a, -t at the end
2          0       NUM            dividend, then remainder
17         1       DEN, BY        divisor, and By from the bx phase on
22         1       QUO            quotient, q in the bx phase
12         0       BX             Bx, then the second remainder of the
                                  partial GCD
29, 13     1, 0    Y, X           cofactors of Bx
14, 30     0, 1    DY, DX         carried d values
5, 6, 8    0       QE, POW, YDX   scratch of the divisions, e and compose
18 to 21   1       TOP, PROD,     scratch of the divisions and compose
                   ERR, CROSS
=========  ======  =============  ============================================

Slots 4 and 28 are free. Every square first copies its operand into the
other pair. R7 holds the squarings left, R6 the bound of the loop in
progress and R3 the limb count of e. R0 to R2 and R4 are scratch and are
changed by every subroutine, and R5 is free.

Extended GCD
~~~~~~~~~~~~

The extended GCD starts from REM0 = a and REM1 = \|b\|, with the cofactors
(0, 1) of b, or (0, -1) when b < 0, and (-1, 0) as the negated cofactors of
a. For an input form with \|b\| > a the program first swaps both pairs
with M = [[0, 1], [1, 0]]. A reduced result never needs the swap, so a
repeated squaring skips the test.

The first round is a plain LEHMER mode 0. Its cofactor MATs read the
constant slots, so no SETI runs on the common path, and the copies of By and
Dy for G = 1 and the reciprocal of By run under it. Every later round is a
MATL on the remainders, which starts the next round from its windows, two
background MATs on the cofactors, and a LEHMER.W that collects the round.
Eight rounds make one pass of the loop, so its branch is taken once in eight
rounds.

When a round accepts no quotient, the phase ends if REM1 is zero. Otherwise
the program divides REM0 by REM1 in full, subtracts q·COF1 from COF0 and
q·NCOF1 from NCOF0, and continues with a MATL round on the matrix
[[0, 1], [1, 0]], which swaps both pairs.

Bx and e
~~~~~~~~

When G = 1, By = a and Dy = b are the copies made in the first round.
Otherwise two full divisions give By = a / G and Dy = b / G. The cofactor y
of b is made nonnegative by adding By, and Dy is added to the negated
cofactor of a to match.

The product y·c is formed once. DIVSTEP with the reciprocal of By then
gives Bx = y·c mod By and q = floor(y·c / By), four steps to a pass of the
loop, followed by one more step and at most one correction. Because
y·b + t·a = G,

   e = (Bx·Dy - c) / By = -(c·t + q·Dy),

which takes two products instead of an exact division. e fits
k = max(len Dy, len c - len By + 1) + 1 limbs, which the program computes
while y·c is formed, so both products are MULs truncated to k limbs. They
run in the background, and the subtraction that finishes e runs under the
first round of the partial GCD.

Partial GCD with carried d values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

NUDUPL needs dx = (bx Dy - c x) / By and dy = (dx y + Dy) / x. Both are
linear in the row that the Euclidean step carries. For any row (r, s) of
the partial GCD, d = (r Dy - c s) / By is an integer, and the step matrix
acts on d as it acts on r and s. The program therefore starts from the rows
(By, 0, Dy) and (Bx, 1, e) and applies every matrix to all three pairs. This
replaces two exact divisions (one of them by x) by one more MAT a round.

The rounds are LEHMER mode 1 with L as the bound slot, windowed as in the
extended GCD, with the remainder MAT in the MATL and the cofactor and d
MATs in the background. The first round takes y and x from the constant
slots, and its remainder MAT goes ahead of the subtraction that finishes e,
which only the d MAT reads. When bits(By) < bits(L) on entry, the phase
ends at once.

When a round accepts nothing, the loop ends if bx is zero (design review
finding DR9) or bits(by) < bits(L). Otherwise CMP decides by ≤ L exactly.
If by is still above L, the program takes one quotient with LEHMER mode 2,
or with a full division when mode 2 is not certain, and continues with the
rounds.

The program does not negate by, y and dy after an odd number of steps, as
NUDUPL does, because that changes only the sign of B - b. The sign of x
gives the parity, and the composition applies it to B.

Composition
~~~~~~~~~~~

When G > 1, y and x are first multiplied by G. Then

- A = by² - y·dy,
- C = bx² - x·dx,
- B = b + 2(y·dx - bx·by) when x ≥ 0, and b - 2(y·dx - bx·by) when x < 0.

The products are issued in the background back to back, so the reads of
each one overlap the drain of the one ahead. B is one MATROW with row 1 of
M set to (1, 2) or (1, -2).

Reduction
~~~~~~~~~

The reduction repeats normalization and a swap. With b > a, LEHMER mode 2
on (b + a - 1, 2a) gives k = floor((b + a - 1) / 2a). With b ≤ -a, LEHMER
mode 2 on (a - b, 2a) gives k = -floor((a - b) / 2a). Three background
MATROWs with row 1 of M set to (1, -k) then compute h = b - k·a,
c' = c - k·h and b' = h - k·a. A quotient of 2^31 or more takes the full
division instead. b ≥ 0 skips the test against -a, and that test is the
sign of b + a.

A swap (a' = c, b' = -b, c' = a) follows when a > c. A bits compare skips
the test when a is shorter than c. Because slots 0 and 1 share pair 0, the
compare and the swap go through copies in pair 1. When a = c and b < 0, b
is negated.

Division
~~~~~~~~

The subroutine ``divrem`` leaves NUM mod DEN in NUM and NUM div DEN in QUO,
for NUM ≥ 0 and DEN > 0. When bits(NUM) - bits(DEN) ≤ 28, a CMP returns at
once if NUM < DEN. Otherwise one LEHMER mode 2 gives the quotient q,
MATROW row 1 forms NUM - q·DEN, and MATROW row 1 on the constants 0 and -1
writes q into QUO. For a longer quotient, or when mode 2 is not certain,
RCP of DEN and DIVSTEP give the quotient in digits of up to 62 bits,
followed by one more step and at most one correction, as in the bx phase.

Error results
~~~~~~~~~~~~~

The program marks a form as an error (SETERR) and sends it at once in the
cases below. The reference model defines the same cases, so that the result
of every input is exact.

====  ========================================================================
code  cause
====  ========================================================================
2     a ≤ 0 or c ≤ 0 on entry, L < 0, a field of more than 1,022 bits, a
      composed A or C that is not positive, or c ≤ 0 during the reduction
3     a loop bound reached: 213 passes of eight rounds in either GCD, 25
      passes of four division steps or 4,000 reduction swaps
4     the sticky overflow flag, or A, B or C longer than LIMBS limbs
====  ========================================================================

The field envelope of 1,022 bits keeps every value of the GCDs, the
divisions and the composition within one slot, so only the reduction of a
form that is not positive definite can overflow. The reference model checks
every value that the reduction writes. Code 3 cannot occur for a form that
fits the envelope, except through the reduction bound.

Cycle budget
~~~~~~~~~~~~

The sustained workload (``tests/cases/workload.mem``) is four forms of a
1,024-bit prime discriminant, each squared 16 times, with the output always
ready. Cycles a squaring are all cycles from the first RECV to the last
SEND, divided by 64. ``python3 model/engine.py`` charges the costs of the
instruction tables above and one cycle for every scalar operation. ``make
cycles`` charges the costs measured on the RTL instead (below). The table
gives the output of both at commit 663fe39.

=========  ===========================  ===========================
phase      instruction tables           RTL costs (``make cycles``)
           (LANES 2, 4, 6)              (LANES 2, 4, 6)
=========  ===========================  ===========================
egcd       1,650  1,234  1,186          1,836  1,308  1,259
bx         566    368    332            629    411    375
pgcd       1,074  666    607            1,171  719    648
compose    327    198    158            359    224    184
reduce     137    115    108            151    128    121
check      35     29     27             39     33     31
transfer   13     13     13             15     15     15
total      3,804  2,623  2,432          4,200  2,839  2,633
=========  ===========================  ===========================

The top-level testbench measures 2,831 cycles a squaring at four lanes,
against the requirement of 3,000, and 4,222 at two lanes, above the 4,000
that the specification allows there, where the model with the RTL's costs
gives 4,200 (``runs/functional_faults_2_3.rst``). Four lanes ship.
``runs/extension_rtl.rst`` records how the program reached these figures.

The costs that the model charges with ``--costs rtl`` were measured with the
trace harness at four lanes. Scalar operations take the fetch costs of the
sequencer description.

=============================================  ==============================
operation                                      cycles on the RTL
=============================================  ==============================
any stream operation                           one more cycle from decode to
                                               the stream control
COPY, NEG, ADD, SUB                            one more cycle of drain
ABS, CMP, SETI                                 two more cycles of drain
MAT, MATROW                                    three more cycles of drain
LEHMER                                         two more cycles, unit start
                                               and done
MUL                                            la·lb·4/P + 10, one more at
                                               two lanes
MUL truncated to R[c] limbs                    p·4/P + 9, p products below
                                               limb R[c]
SUB truncated to R[c] limbs                    min(n, R[c]) + 6
SHR                                            la - floor(k/64) + 7
DIVSTEP                                        14 + L, 16 + L at two lanes,
                                               or 6 when bits(NUM) < kd
RCP                                            5, μ usable 68 cycles after
                                               the start
MATL                                           ceil(32/P) + MAT, round start
                                               15 cycles after the start
=============================================  ==============================

The drain overlap saves four cycles, and only between two independent
operations of COPY, NEG, ABS, ADD, SUB, CMP, SHL, SHR, MUL, MAT and MATROW.
A running MATL counts as a MAT, but a MATL never starts early. An operation
that reads a pending slot waits until the slot is written and is taken one
cycle later, and BR on OVF, RECV and SEND wait for an empty queue.

The trace harness (``make trace``, ``tests/debug/run.sh``) runs one vector
file on the RTL and on the model and compares their traces of every
instruction, with background completions compared as a sequence of their
own. ``make trace-costs`` runs it on the workload and splits the cycles by
which the RTL exceeds the model by phase and cause. ``make check-encoding``
compares the assembler's word layout and codes with ``rtl/engine_pkg.sv``
and checks that the sequencer decodes every operation the program uses.
``make bench-program`` runs the top-level testbench on the ROM of ``make
program``.

Units
-----

============================  ============================================
unit (instance)               function
============================  ============================================
form_input (u_input)          input stream, limb count and a > 0 checks,
                              forms into the queue or the banks
form_output (u_output)        result stream with skid buffer, from the
                              queue or the banks
form_queue (u_queue)          queue SRAM, input and output circular buffers
sequencer (u_sequencer)       microcode, scalar registers, slot state,
                              configuration, counters
stream_control (u_stream)     address generation and limb streams of the
                              multi-limb operations
lehmer_unit (u_lehmer)        leading words, one-quotient-bit loop, matrix
multiply_array (u_multiply)   LANES lanes of 33x33 signed multipliers and
                              the column accumulators
limb_alu (u_alu)              add, subtract, negate, shift, compare, the
                              normalized length of every result
operand_banks (u_banks)       four operand SRAMs, read crossbar, write
                              buffer, transfer port
cofactor_store (u_cofactor)   cofactor SRAM, spill regions, matrix queue
apb_slave (u_apb)             APB registers, limb staging, counter halves
domain_bridge (u_bridge)      request and acknowledge handshakes and status
                              synchronizers between the domains
============================  ============================================

The wrappers ``sram_256x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``
hold every macro, clock gate and synchronizer.

Clock gating
~~~~~~~~~~~~

The SRAMs and most registers spend their power on clock edges, whether or
not they load, so their clocks are gated. The design holds 123
``clock_gate`` instances:

- One in each ``sram_256x64`` wrapper, in front of the macro. It is enabled
  by the access (the macro's chip enable). The macro charges 1.345 pJ on each
  clock edge whether or not it is accessed, so without the gate an idle
  macro costs as much as a busy one. The queue and cofactor SRAMs are idle in
  almost every cycle of the workload, and the banks in 68 to 74% of them.
  The gate is also open during reset and in scan. ``make test-sram`` counts
  the macro's clock edges in every cycle: none in a cycle without an access,
  reset or ``scan_en``, and one in every other.
- Three unit gates, ``u_multiply_gate``, ``u_alu_gate`` and
  ``u_lehmer_gate``, which the stream control enables while the multiply
  array, the limb ALU or the Lehmer unit has work.
- 114 register-group gates. A register group is a register, an array entry
  or a set of registers that loads under one enable. A group has a gate of
  its own when the gate saves at least 10 uW at 1 GHz. The threshold lies
  above the cost of a gate, which is its own clock pin (about 1.4 uW) and a
  leaf buffer with its net (about 7.3 uW). The run record "Release 2.0 power
  by register group" derives it.

=================  ===========  ===============================================
unit               group gates  clock
=================  ===========  ===============================================
stream_control     20           ``core_clk``
division_step      12           ``core_clk``
reciprocal_unit    3            ``core_clk``
sequencer          16           ``core_clk``
sequencer_fetch    4            ``core_clk``
sequencer_config   7            ``core_clk``
lehmer_unit        11           below ``u_lehmer_gate``
multiply_array     7            below ``u_multiply_gate``
limb_alu           2            below ``u_alu_gate``
form_output        12           ``core_clk``
form_input         6            ``core_clk``
form_queue         9            ``core_clk``
operand_banks      1            ``core_clk``
domain_bridge      3            two on ``core_clk``, one on ``apb_clk``
apb_slave          1            ``apb_clk``
=================  ===========  ===============================================

Every gate follows the same rules:

- Its enable is the load condition of its group, or the access of its SRAM,
  ORed with the synchronized reset of its clock domain. Every gate, nested
  ones included, is therefore open during a reset, and the flops behind it
  see the clock edges of the reset (design review finding DR10).
- Its test enable is ``scan_en``, so every gate is open in shift mode. In
  capture ``scan_en`` is low and each gate follows its enable. Every unit
  has a ``scan_en`` input for this.
- The gated register is written without an enable, because its load
  condition is in the gate. An array that loads entry by entry has one gate
  for each entry.

A gate needs its enable 61 to 71 ps before the clock edge at SS and is
clocked ahead of its registers. Where a load condition depends on a port
input or had less than 110 ps of slack at 1 GHz in release 2.0, the gate
opens on a term that covers every load, and the late part of the load
condition stays in the data path of the register:

==============================  ===========================================  ===============================
registers                       gate opens on                                kept in the data path
==============================  ===========================================  ===============================
``form_out_data``,              ``stream_count != 0``                        the pop, which depends on
``form_out_tag``,                                                            ``form_out_ready`` (+95.8 ps
``form_out_last`` and                                                        at 1 GHz)
``form_out_error``
``u_division``                  ``accept | (result_valid & !result_dest)``   the zero test of the result
``numerator_bits_q``                                                         limb (88.5 ps at 1 GHz)
the three groups of             the load condition                           the load condition, so that no
``domain_bridge``                                                            register read across the
                                                                             domains moves during a reset
==============================  ===========================================  ===============================

Stream operations
~~~~~~~~~~~~~~~~~

The sequencer issues a multi-limb operation as one ``stream_op_t`` (in
``rtl/engine_pkg.sv``) with a valid and ready handshake. It carries the
opcode, the slots, the state of the sources, the shift or digit offset, the
immediate, the row, the region, the Lehmer mode and the matrix. The stream
control answers with a one-cycle done and a ``stream_result_t`` that holds the
new state of one or two written slots, the compare flags, the overflow flag
and, for POPM, the matrix. For LEHMER the stream control reads the six limbs,
drives the Lehmer unit's inputs and start, and reports done when the unit
does. The sequencer then loads M and the flags from the unit.

Form transfers
~~~~~~~~~~~~~~

The operand banks have a transfer port of one limb read or write a cycle,
addressed by slot and limb, which the stream control never uses. The
sequencer grants it to one client at a time and only while no stream
operation runs:

- During RECV, ``form_input`` writes the next form into slots 0, 16 and 1,
  from the input queue if a form waits there, or else straight from the
  stream. It then reports done with the tag and the error flag.
- During SEND, ``form_output`` reads slots 0, 16 and 1. If the output queue
  is empty and ``form_out_ready`` is high when SEND starts, it streams the
  result straight from the banks, and SEND ends with the last limb. Otherwise
  it copies the result into the output queue (waiting for room) and SEND
  ends when the copy does. The sequencer passes the length and sign of each
  of the three slots, so that limbs above len are sent as sign extension, and
  the error flag, which turns the data into zeros.
- While the engine waits in RECV with no form in flight, configuration
  writes of D and L limbs reach the banks through the port.

Forms leave in the order in which they arrived.

Clocks, resets and modes
------------------------

============  ===========  =========================  =========================
clock         port         period                     units
============  ===========  =========================  =========================
core_clk      core_clk     1.176 ns or 1.000 ns by    every unit but the APB
                           grade (func), 10 ns        slave
                           (shift)
apb_clk       apb_clk      10 ns                      apb_slave, the APB half
                                                      of domain_bridge
============  ===========  =========================  =========================

The two clocks are asynchronous. ``core_rst_n`` and ``apb_rst_n`` are active
low. Each passes through a ``reset_sync`` of plain flops in its own domain, so
that both the assertion and the release of the internal reset are
synchronous to that domain's clock. Every other flop has a synchronous reset
or, where it holds only data that a reset valid or state bit qualifies, none.
No flop has an asynchronous clear, so that every one can become an ASAP7 scan
flop. A register without a reset that sits behind a clock gate loads its D
input in every cycle of a reset, because the gate is open then. Its content
is not used until it is loaded again. A reset must stay asserted
for at least 80 ns, eight cycles of the slower clock, which covers the
synchronizer and clears every pipeline and handshake.

A reset of the APB domain alone leaves the engine running with its
configuration. A reset of the core alone drops every form in flight, in the
queue and in the banks, and clears the core's ``configured`` bit, while D and
L stay in the banks. Until software commits the configuration again,
``form_in_ready`` stays low. The details are in the interface description.

=======  =========  ===================================================
mode     scan_en    clocks
=======  =========  ===================================================
func     0          as above
shift    1          both clocks 10 ns from the tester
=======  =========  ===================================================

Pipelining
----------

Every port is registered. Bank reads are registered at the macro outputs
before any logic. The multiply array has three stages: operand registers,
Booth partial products compressed to carry-save, and the column accumulator
with the carry-propagate add on the retired limb. The Lehmer loop keeps its
whole state in one register stage and closes in one cycle, as the Lehmer unit
description shows.

Verification
------------

The model in ``model/`` is the reference: ``model/nudupl.py`` computes the
squaring from the algorithm, and ``model/engine.py`` runs the assembled
program of the ROM on a model of the datapath, counts cycles by phase and
must give the same results. ``model/make_vectors.py`` writes the test
vectors into ``tests/cases/``. The testbench in ``tb/`` is written from this
description and the interface description, and checks every result against
the vectors.

``make test-model`` runs the model tests in ``tests/model/``:

- ``test_nudupl.py`` checks ``model/nudupl.py`` against classical
  composition and Gauss reduction on chains of squarings from 16 to 1,024
  bits.
- ``test_assembler.py`` checks that the assembler rejects every breach of an
  operand rule and accepts the legal edge cases, that
  ``rtl/sequencer_rom.sv`` is the assembled program, and that every word
  decodes to the fields it was assembled from.
- ``test_vectors.py`` runs the program on the engine model over every vector
  file in ``tests/cases/`` and on random chains of 24 to 1,024 bits at two,
  four and six lanes, and compares every result with the files and the
  reference model. It first checks that a corrupted expected limb is caught
  and that windows placed above the true remainders, without the margin,
  trip the model's check of every windowed round: the matrix applied to
  the full remainders must equal the Euclidean algorithm after the accepted
  number of steps.
- ``test_paths.py`` covers the paths that the vector files miss: a first
  round without a quotient, a swap of a and \|b\| and a gcd of a and b above
  1, all with b < 0, the identity form of an even discriminant, and repeated
  squarings of a discriminant above 1,024 bits. Each case must reach its
  path and agree with the reference model at two, four and six lanes.

RTL freeze
----------

The RTL is frozen at commit 609ae07, the commit that loads the present
program into the ROM. From then on an RTL change needs a reason from a
report, a review finding or a failing test, and its commit message names it.

The block outline is fixed at freeze. The synthesized netlist of the frozen
RTL holds 9,669.0 um2 of standard cells, and the six SRAMs take 4,213.4 um2
at their LEF size. At 53% starting utilization that gives a core area of
26,193 um2, which at 1.6:1 on whole rows and sites is a core of 204.660 x
127.980 um. With the pin margin of 2.16 um on every side the die is 208.980 x
132.300 um. ``flow/settings.tcl`` holds these sizes, so the floorplan no
longer follows the netlist. The 1 GHz grade's synthesis of the same RTL
holds 9,828.8 um2 of cells and fills the fixed core to 53.6% at the start.

Release 2.0 changes the RTL once and the outline once. Its RTL holds
release 1.2's counters change, which release 1.2 made as a metal-only ECO:
FORMS_OUT and ERRORS count a result when its last limb is taken at the
result port (``doc/interface.rst``, Counters). Every result kept the cycle
count of the frozen RTL. Its die is 10% below the frozen outline: a core of
194.292 x 120.960 um and a die of 198.612 x 125.280 um (24,882.1 um2),
derived in ``doc/physical.rst``, section Core outline. Synthesized at 1 GHz,
the release 2.0 RTL holds 9,810.3 um2 of cells and fills that core to 59.7%
at the start.

Release 2.1 adds the clock gates of `Clock gating`_ to the RTL of release
2.0 and keeps its outline, pins, function and cycle counts. Release 2.2
keeps release 2.1's RTL and outline and synthesizes it at 909 ps for the
1.1 GHz grade: 8,931.6 um2 of cells, 55.9% of the core at the start.

Release 2.3 mends five functional faults of the RTL and the program on the
same outline and pins: every repeated squaring runs the entry checks
(`Program`_), the stream ports and ``apb_pready`` fall in the first cycle
of their domain's reset, a core access cut by an APB reset gets no answer,
a commit clears the error flag, and a refusal during a core reset is
decided in the core half of ``domain_bridge``. The first mend changes the
cycle count of every result, and the workload takes 2,831 cycles a squaring.
Synthesized at 909 ps, the RTL holds 8,783.0 um2 of cells, 55.3% of the core
at the start.

Planned size
------------

The block's original estimate was about 50,000 placed instances at four
lanes. The windowed Lehmer rounds, the division step with its reciprocal
unit, truncated products and the overlaps in stream control added about
14,000 cells, so the planned size of the frozen RTL at
``LANES = 4`` is about 69,000 synthesized cells and 76,000 placed instances,
clock tree, repair buffers and taps included. The layout of the frozen RTL
holds 69,117 synthesized cells and 75,792 placed instances (run
``freeze-1``, ``runs/signoff_freeze.rst``, and the added cells in
``runs/extension_rtl.rst``). The layout of release 1.0 holds the same
69,117 synthesized cells and 75,900 placed instances (run ``release-1``,
``runs/signoff_release.rst``). The layout of release 1.1, synthesized at
1 GHz, holds 71,379 synthesized cells and 79,257 placed instances (run
``1ghz-4``, ``runs/grade_1ghz_closure.rst``). The layout of release 2.0
holds 70,709 synthesized cells and 79,083 placed instances, 700 spare cells
included (``runs/floorplan_2_0.rst``). Release 2.1, with its clock gates,
holds 60,274 and 70,257, and release 2.2, synthesized at 909 ps, 62,234 and
71,923 (``runs/grade_1100mhz_closure.rst``). The sign-off limits cap the
synthesized netlist at 100,000 cells.
