Lehmer unit
===========

The Lehmer unit (``lehmer_unit``, instance ``u_lehmer``) runs one round of
Lehmer's GCD. It takes the two leading limbs of the remainders A and B (and of
the bound L in mode 1), forms 64-bit leading words at one alignment, and runs
the Euclidean algorithm on them with one trial subtraction a clock. It returns
a matrix M of signed 32-bit cofactors such that

   (A', B') = (u0·A + v0·B, u1·A + v1·B)

is, over the full integers, the state of the plain Euclidean algorithm on
(A, B) after ``qcount`` division steps. A' is the last divisor and B' the last
remainder, with A' ≥ B' ≥ 0. Every quotient that the unit accepts is proved
correct for the full numbers, so you can apply M to the multi-limb remainders
without a correction step. The model ``model/lehmer.py`` defines every output,
the cycle count included, bit for bit.

Ports
-----

=============  =====  ============================================================
port           dir    function
=============  =====  ============================================================
clk            in     Lehmer clock, gated by ``u_lehmer_gate``
rst            in     synchronous reset, active high
scan_en        in     test enable of the clock gates
start          in     one-cycle pulse, operands valid in that cycle
mode[1:0]      in     0 GCD, 1 GCD with bound, 2 single quotient
a_hi, a_lo     in     limbs t and t - 1 of A (a_lo = 0 when t = 0)
b_hi, b_lo     in     limbs t and t - 1 of B
l_hi, l_lo     in     limbs t and t - 1 of L, read in mode 1 only
low_present    in     A has limbs below t - 1 (t ≥ 2)
approximate    in     the limbs are lower bounds of a windowed round, every
                      acceptance test one unit stricter (0 when left open)
refuse         in     the stream control refused the window, the round ends
                      with the identity (0 when left open)
busy           out    a round is in progress
done           out    one-cycle pulse when the results are ready
u0, v0         out    signed cofactors of A' (row 0 of M)
u1, v1         out    signed cofactors of B' (row 1 of M)
qcount[6:0]    out    number of accepted quotients
noq            out    no quotient accepted, M is the identity
certain        out    mode 2 only: the quotient is proved and fits
zero           out    the windows are exact and B' = 0
=============  =====  ============================================================

You must give A ≥ B ≥ 0 and A > 0 as full integers, t the index of the top
nonzero limb of A, and L < 2^(64(t+1)). In a windowed round A and B are the
clamped windows W0' and W1' that the stream control forms (see "Approximate
windows" below).

Handshake
---------

A start is taken when ``busy`` is low, and a start while ``busy`` is high is
ignored. The unit captures all operands at the start edge, so you can change
them in the next cycle. ``busy`` is high from the cycle after the start until
the cycle before ``done``. In the ``done`` cycle ``busy`` is low and a new
start is taken. The results are valid from the ``done`` cycle and hold until
the next start. They change while a round runs, so read them only at or after
``done``.

A round takes ``cycles = 3 + trials`` clocks from the start cycle to the
``done`` cycle, where ``trials`` counts every trial subtraction of the round,
including the trials of a quotient that is then rejected. A round in which no
trial runs (B's window is 0, a first quotient that cannot fit, or a refused
window) takes 3 clocks. Inputs that meet the contract above take at most
112 clocks.

A reset clears ``busy``, ``done`` and the flags (``qcount`` = 0, ``noq`` = 1)
and abandons a round in progress. The cofactor outputs have no reset. Their
clock gates are open during a reset, so they can change then, and they are
unknown until the first round ends.

Windows
-------

Let s be the number of leading zeros of ``a_hi``. The unit shifts the 128-bit
words {a_hi, a_lo}, {b_hi, b_lo} and {l_hi, l_lo} left by s and keeps the top
64 bits, giving the windows â, b̂ and L̂. A's top bit lands on bit 63. With
e = 64t - s,

   A = 2^e·â + α,   B = 2^e·b̂ + β,   L = 2^e·L̂ + λ,   0 ≤ α, β, λ < 2^e.

The windows are exact when ``low_present`` is 0 and the bits of A and B that
are shifted out below the window are zero. Then α = β = 0, and for t = 0 the
windows are A and B shifted up by s. L need not be exact (see the bound test).

Operation
---------

After the start cycle, one cycle loads the loop with r0 = â, the divisor
r1 = b̂, and the divisor aligned under the dividend. From then on each cycle is
one trial of a shift-and-subtract division.

=========  =====  ===============================================================
register   bits   content
=========  =====  ===============================================================
r0         64     dividend, reduced by each successful trial
d          64     divisor aligned under r0, r1·2^j
r1         64     divisor, unshifted
z1         6      leading zeros of r1
j          6      bit of the quotient that the next trial decides
cu0, cv0   33     cofactor magnitudes of the dividend row
cu1, cv1   33     cofactor magnitudes of the divisor row
tu, tv     32     divisor row aligned with d, cu1·2^j and cv1·2^j
count      7      quotients completed
first      1      first cycle of a quotient
trials     8      trials so far
=========  =====  ===============================================================

In each cycle the unit forms r0 - d. If it is not negative, r0 takes the
difference and the dividend row takes (cu0 + tu, cv0 + tv). Otherwise both
stay. While j > 0, d, tu and tv shift right by one and j counts down.

When j = 0 the trial is the last of the quotient, and in the same cycle the
operands swap. r1 becomes the new dividend, the remainder of the trial becomes
the new divisor, and the two cofactor rows swap in the same way. The new
divisor must be aligned under the new dividend, with an alignment
k = lz(remainder) - z1 that depends on the result of the same subtraction. A
leading-zero anticipator works on r0 and d beside the subtractor and gives a
count that is exact or one short. The shift by the anticipated count is set up
while the subtraction runs, and the difference bit at the anticipated position
decides whether the last shifter stage adds one more place. The alignment is
therefore exact. When the trial fails, the kept r0 is aligned by its own
leading-zero count, which is taken from the register. The aligned copies tu
and tv are shifted by the same amount and keep 32 bits.

The Euclidean cofactors alternate in sign. In row n (row 0 for A, row 1 for B)
u has the sign (-1)^n and v the opposite sign. The loop therefore adds
magnitudes only, and the signs are applied when a row is copied to the
outputs, with n = ``qcount`` for row 0 and n = ``qcount`` + 1 for row 1.

Termination tests
-----------------

The tests are computed from the registered state. In the first cycle of a
quotient (``first`` = 1) the registers hold the state after ``count``
quotients. If no rejecting test fires, that state is copied into the result
registers, which therefore always hold the last accepted state. When a test
fires, the round ends. A rejecting test leaves the result registers as they
are, so the rejected quotient is undone as a whole, including any of its
subtractions (design review finding DR2). A stopping test ends the round on
the state just copied.

==================  =======================  ===========  =====================
test                cycle                    kind         condition
==================  =======================  ===========  =====================
cofactor overflow   every                    reject       a magnitude ≥ 2^31
Jebelean            first, count > 0,        reject       (J1) or (J2) fails
                    inexact
trial limit         not first                reject       trials = 255
zero divisor        first                    stop         r1 = 0
wide divisor row    first                    stop         cu1·2^j or cv1·2^j
                                                          ≥ 2^32
bound               first, mode 1            stop         (B) fails
single quotient     first, mode 2            stop         count = 1
trial limit         first                    stop         trials = 255
==================  =======================  ===========  =====================

In the tests below, row 0 and row 1 are the dividend row (index n = count) and
the divisor row (index n + 1). N is the column that is negative in row 1, which
is u when count is even and v when count is odd. P is the other column, which
is negative in row 0.

Jebelean's condition
~~~~~~~~~~~~~~~~~~~~

Write the window remainders as r_n = u_n·â + v_n·b̂ and the full ones as
R_n = u_n·A + v_n·B = 2^e·r_n + δ_n with δ_n = u_n·α + v_n·β. Because u_n and
v_n have opposite signs and α, β < 2^e, δ_n > -2^e·c where c is the magnitude
of the negative cofactor of row n (δ_n ≥ 0 when that cofactor is 0).

If the earlier quotients are correct, the window quotient that produced
r_{n+1} is the full quotient exactly when 0 ≤ R_{n+1} < R_n. With r0 = r_n and
r1 = r_{n+1} this follows from

(J1)  r1 ≥ N1, because then R_{n+1} > 2^e·(r1 - N1) ≥ 0,

(J2)  r0 - r1 ≥ P0 + P1, because R_n - R_{n+1} = 2^e·(r0 - r1) + δ_n - δ_{n+1}
      and the P column contributes -(P0 + P1)·α or -(P0 + P1)·β, so
      R_n - R_{n+1} > 2^e·(r0 - r1 - P0 - P1) ≥ 0.

This is Jebelean's condition for two operands truncated at the same bit. The
test runs on the first cycle after each quotient. With exact windows δ_n = 0
and every window quotient is a full quotient, so the test is skipped and the
round runs until B' = 0 or a cofactor overflows.

Bound
~~~~~

In mode 1 a quotient is taken only when its dividend R_n is above L. Because
R_n > 2^e·(r0 - P0) and L < 2^e·(L̂ + 1), the unit takes the quotient when

(B)  r0 ≥ L̂ + P0 + 1.

With exact windows R_n = 2^e·r0, and R_n > L holds exactly when r0 > L̂, so the
unit compares r0 > L̂ with P0 taken as 0. The test accepts more quotients
than r0 ≥ L̂ + \|u0\| + \|v0\| + 2 would, because only the negative cofactor
can lower R_n and the window of L loses less than one unit.

Approximate windows
~~~~~~~~~~~~~~~~~~~

A windowed round (MATL and LEHMER.W in the specification, "Windowed
rounds") starts before the matrix of the previous round has been applied to
the full remainders. The stream control
forms W = u·floor(A / 2^s) + v·floor(B / 2^s) from the top four limbs of
each row and hands the unit the lower bounds W0' = max(0, W0 - 2^31) and
W1' = min(max(0, W1 - 2^31), W0'), with ``low_present`` and ``approximate``
set when s > 0. The true remainders then exceed 2^s·W' by less than
2^(s+32), so the part below the window can reach 2^e + 2^(s+32) instead of
2^e. The bounds derived above then need one more unit, and with
``approximate`` set the unit asks for it in each test:

==================  =========================  ============================
test                ``approximate`` = 0        ``approximate`` = 1
==================  =========================  ============================
Jebelean (J1)       r1 ≥ N1                    r1 ≥ N1 + 1
Jebelean (J2)       r0 - r1 ≥ P0 + P1          r0 - r1 ≥ P0 + P1 + 1
bound (B)           r0 ≥ L̂ + P0 + 1            r0 ≥ L̂ + P0 + 2
==================  =========================  ============================

The stream control refuses a round whose W0' has its leading bit below bit
160 of the four-limb frame, so the window ends at bit s + 97 or higher. A
cofactor below 2^31 times the extra 2^(s+32) then stays below 2^e, which is
less than the unit that the stricter test adds. The refusal rules and the
clamps belong to the stream control, which drives ``refuse`` with the start
of a refused round. The unit captures it with the operands and treats it as
a rejecting test in the first cycle of the first quotient, so the round ends
after 3 clocks with the identity, ``qcount`` = 0, ``noq`` = 1 and ``certain``
and ``zero`` clear, whatever the operands.

Each extra unit is a carry-in of the comparator's adder, and the flag is
captured at the start, so the loop path is unchanged. ``refuse`` adds one
registered input to the OR of the rejecting tests. You should set
``approximate`` only with ``low_present``. On exact windows the Jebelean test
is skipped whatever the flag, and the bound test in mode 1 becomes
r0 > L̂ + 1. The input defaults to 0, so an instance that leaves it open runs
the tests of the plain rounds.

Cofactor width
~~~~~~~~~~~~~~

A magnitude register holds 33 bits. An accepted row is below 2^31 and tu, tv
are below 2^32, so a sum cannot wrap before the test sees it in the next
cycle. An overflow in the last trial of a quotient lands in row 1 and rejects
that quotient in the first cycle after the swap.

The aligned copies keep 32 bits. If the divisor row shifted by the alignment k
reaches 2^32, the quotient is at least 2^(k-1) and the new row would reach
2^31, so the quotient cannot be accepted. The unit stops before its first trial
and keeps the previous quotient. Mode 2 refuses every quotient of 2^31 or more
by these two tests.

Trial limit
~~~~~~~~~~~

A quotient with alignment k takes k + 1 trials, and the alignments of a round
add up to at most 63. Row n has a cofactor of at least the Fibonacci number
F_n, and F_47 > 2^31, so at most 46 quotients start. A round that meets the
input contract therefore takes at most 109 trials. The limit of 255 ends a
round that breaks the contract, for example with A < B.

Modes and results
-----------------

====  ===============  ============================================================
mode  name             result
====  ===============  ============================================================
0     GCD              every quotient that passes the tests
1     GCD with bound   as mode 0, and only quotients whose dividend is above L
2     single quotient  qcount = 1, M = [[0, 1], [1, -q]], certain = 1 when q is
                       proved and q ≤ 2^31 - 1, otherwise the identity
3     reserved         runs as mode 0
====  ===============  ============================================================

``noq`` is 1 exactly when ``qcount`` is 0, and M is then the identity.
``certain`` is 0 in modes 0 and 1. ``zero`` is 1 when the windows are exact and
the round ends on B' = 0, which includes B = 0 on entry.

Clock gates
-----------

Inside the unit, eleven clock gates sit below ``u_lehmer_gate``, one for
each register group that passes the power threshold of the specification
(section Clock gating). The other loop registers (``z1``, ``j``, ``cu0``,
``cv0``, ``tu``, ``tv``, ``count``, ``first`` and ``trials``) are clocked by
the Lehmer clock itself. Every gate also opens during the reset and while
``scan_en`` is high.

==========================================================  ===============================  ====================================
gates                                                       registers                        open when, besides the reset
==========================================================  ===============================  ====================================
``u_capture_gate``                                          ``mode_q``, ``a_q``, ``b_q``,    a start is taken
                                                            ``l_q``, ``low_present_q``,
                                                            ``approximate_q``, ``refuse_q``
``u_r0_gate``, ``u_d_gate``                                 ``r0``, ``d``                    the load cycle and every cycle of a
                                                                                             round
``u_r1_gate``, ``u_cu1_gate``, ``u_cv1_gate``               ``r1``, ``cu1``, ``cv1``         the load cycle and the last trial of
                                                                                             each quotient
``u_bound_gate``                                            ``exact``, ``bound``             the load cycle
``u_u0_gate``, ``u_v0_gate``, ``u_u1_gate``, ``u_v1_gate``  ``u0``, ``v0``, ``u1``, ``v1``   the load cycle, and the first cycle
                                                                                             of a quotient that no test rejects
==========================================================  ===============================  ====================================

Timing
------

The loop keeps its whole state in one register stage and has no multicycle
path. The sign of r0 - d drives about 260 loads: the remainder, the dividend
row, the aligned divisor, the aligned cofactor copies and z1. The two slowest
loop paths after placement at the slow corner (0.63 V, 100 C), with 5% derate,
35 ps uncertainty, scan flops and estimated wires, are shown below. The run is
recorded in ``runs/lehmer_trial.rst``.

==========================================  ========  ================================
swap alignment (d[10] to d[26])             ps        cofactor copy (tv[7] to tv[17])
==========================================  ========  ================================
clock to Q                                  105       113
subtract to the difference bit              420
cofactor add, ripple carry                            591
correction at the anticipated position      270
correction fan-out                          75
last shifter stage and swap select          162
shifter on the cofactor sum and select                346
setup                                       52        37
uncertainty                                 35        35
slack                                       58        54
total                                       1,176     1,176
==========================================  ========  ================================

The loop paths meet the 1,176 ps period with 54 ps to spare on LVT and RVT
cells alone, and repair with a 120 ps margin reached 175 ps. SLVT cells are
not needed. The ``approximate`` input left the loop at +54 ps, and the paths
from the loop to the result and control registers at +55 ps or more.

Verification
------------

``tests/unit/lehmer/run.sh`` runs every test of the unit and ends with a count
of passed and failed steps. Set ``SIMULATOR`` to the project simulator's
compile-and-run command, as ``tools/`` gives it, or that step fails.

- ``property_test.py`` checks the model against the full-precision Euclidean
  algorithm on directed cases, on every round of 60 whole and partial 1,024-bit
  GCDs driven by the model, and on 20,000 random rounds of 1 to 17 limbs. It
  checks M, the cofactor range, the flags, the bound, and that a round on exact
  windows ends only on B' = 0, an overflow or the bound.
- The same test runs 20,000 windowed rounds. Each takes random full
  remainders of 3 to 17 limbs and a matrix M (a whole round of the model,
  a few plain Euclidean steps, or the identity), forms the windows as the
  stream control does, skips the rounds that it refuses, and checks the
  result against the full new remainders M·(A, B). A further 1,000 rounds for
  each of J1, J2 and the bound put the windows exactly at the test's equality
  and give the bits below them the values that lower the tested quantity
  most. A model without the stricter tests fails about 1,000 of these 3,000.
- ``make_vectors.py`` writes ``tests/cases/lehmer_unit.mem`` from the model.
  The script checks that the committed file is current.
- ``lehmer_unit_tb.sv`` runs every vector through the RTL and compares all
  outputs and the cycle count. The unit's clock gates are built from the RTL
  wrapper and the platform's model of the ICG cell, with ``scan_en`` low.
  The file holds 4,445 vectors, 1,500 of them
  with ``approximate`` set: windowed rounds, 100 at each test's equality, and
  random rounds of any kind. It also checks the handshake, a start while
  busy, that results hold after ``done``, and a reset in the middle of a round.
  Every eleventh vector first runs with ``refuse`` set, which must give the
  identity after 3 clocks, and then runs plainly with ``refuse`` changing
  after the start, which must not reach the round (404 refused rounds).

The directed cases include the DR2 round (363-bit operands, quotient 15
rejected with a window quotient of 2 against a true 1), overflow in the middle
of a quotient and at its last trial, the DR7 operands 2^63 + 3 and 2^63 + 2
(alignments of 0 and 63), B = 0, A = B, exact windows of one and two limbs,
single quotients of 2^31 - 1, 2^31, 2^32 + 5 and 2^62, and mode 1 rounds that
stop at the bound.

The vector file follows the layout of the engine's vector files, with one
record of ten words a case and an end record of kind 0.

======  ==================================================================
word    content
======  ==================================================================
0       bits 63:56 kind 0x10, bits 9:8 mode, bit 1 approximate,
        bit 0 low_present
1 to 6  a_hi, a_lo, b_hi, b_lo, l_hi, l_lo
7       u0 in bits 63:32, v0 in bits 31:0
8       u1 in bits 63:32, v1 in bits 31:0
9       bits 31:16 cycles, bit 10 zero, bit 9 certain, bit 8 noq,
        bits 6:0 qcount
======  ==================================================================
