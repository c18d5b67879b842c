Reciprocal unit
===============

The reciprocal unit (``reciprocal_unit``) computes the reciprocal that the
division step uses. For an RCP of slot a it takes the 64 leading bits of a
(dtop) and the bit length kd = bits(a), and returns

   μ = floor(2^127 / (dtop + 1)),

a 64-bit word with its top bit set, held together with kd in a result
register until the next division ends. DIVSTEP then forms its quotient digits
from μ and kd, as the specification explains in "Division step". The model
``model/reciprocal.py`` defines every output, the cycle count included, bit
for bit.

Ports
-----

=============  =====  ============================================================
port           dir    function
=============  =====  ============================================================
clk            in     core clock
rst            in     synchronous reset, active high
scan_en        in     scan enable, opens the unit's three clock gates
start          in     one-cycle pulse, operands valid in that cycle
dtop[63:0]     in     leading word of the divisor, bit 63 set
kd[11:0]       in     bit length of the divisor, passed to ``kd_out``
busy           out    a division is in progress
done           out    one-cycle pulse when ``mu`` and ``kd_out`` are updated
mu[63:0]       out    floor(2^127 / (dtop + 1)) of the last finished division
kd_out[11:0]   out    kd of the last finished division, 0 after reset
=============  =====  ============================================================

The stream control forms the operands from the positive value a as
``model/engine.py`` does. With kd = bits(a), dtop is a shifted right by
kd - 64 when kd ≥ 64, and a shifted left by 64 - kd when a is shorter, so
bit 63 of dtop is always set. For any other dtop the result is undefined, and
the model refuses it.

Because 2^63 < dtop + 1 ≤ 2^64, μ lies between 2^63 and 2^64 - 2, and
μ ≤ 2^(63 + kd) / a holds for the full value a. μ is less than 2^-62 below
that bound in relative terms, which is the precision that DIVSTEP assumes.

Operation
---------

The unit divides 2^127 by D = dtop + 1 by restoring division, one quotient
bit a clock.

==========  =====  ==============================================================
register    bits   content
==========  =====  ==============================================================
divisor     64     dtop, captured at the start
kd_q        12     kd, captured at the start
remainder   64     partial remainder, always below D
quotient    63     quotient bits retired so far, leading one first
remaining   6      cycles left after the current one
mu          64     result register
kd_out      12     result register
==========  =====  ==============================================================

The top quotient bit is always 1, because 2^127 ≥ 2^63·D. The start cycle
therefore loads the quotient with 1 and the remainder with
2^64 - D = 2^64 - 1 - dtop, which is the bitwise complement of dtop and costs
no adder.

Each following cycle doubles the remainder and subtracts D where the result
is not negative. The unit forms 2R - dtop - 1 with a single 64-bit adder, as
2R plus the complement of dtop with no carry-in, so D itself is never stored.
When the remainder has its top bit set, 2R is at least 2^64 and the bit is 1
whatever the adder's sign. The new remainder is either the difference or 2R,
and it stays below D, so it fits in 64 bits. The bit is shifted into the
quotient register.

After 63 such cycles the quotient is complete. In the last of them the unit
writes the quotient with its final bit to ``mu`` and the captured kd to
``kd_out``.

Handshake and cycles
--------------------

A start is taken when ``busy`` is low, and a start while ``busy`` is high is
ignored. The unit captures ``dtop`` and ``kd`` at the start edge, so you can
change them in the next cycle.

=========  ======  ======  ============================================
cycle      busy    done    activity
=========  ======  ======  ============================================
0          0       0       start, operands captured, quotient bit 63
1 to 63    1       0       quotient bits 62 to 0
64         0       1       ``mu`` and ``kd_out`` hold the new result
=========  ======  ======  ============================================

Every division takes exactly 64 clocks from the start cycle to the ``done``
cycle. With the three cycles in which the stream control fetches the two
leading limbs, this is the cost that the engine model charges for RCP (3 at
issue, result ready 64 cycles later).

A new start is taken in the ``done`` cycle. ``mu`` and ``kd_out`` change only
at the end of the last cycle of a division, and hold from its ``done`` cycle
until the next division ends. A DIVSTEP can therefore keep reading a
reciprocal while the next RCP runs.

A reset clears ``busy``, ``done``, ``mu`` and ``kd_out`` and abandons a
division in progress. ``kd_out`` is never 0 after a finished division of a
real divisor, so 0 tells the stream control that no reciprocal is held.

In the engine
-------------

The unit is instantiated as ``u_stream/u_division/u_reciprocal``, in the
division step of the stream control (``doc/datapath.rst``, "Division
step"). An RCP reads limbs t and t - 1 of slot a in its first beat, and a
funnel forms dtop from them in the cycle they arrive, which is also the
start cycle when the unit is free. RCP completes in that cycle. When the
unit is busy, the division step holds dtop and starts the unit in its
``done`` cycle, and RCP completes then, so at most one RCP waits.

DIVSTEP reads ``mu`` and ``kd_out`` only while ``busy`` is low. A DIVSTEP
that is accepted during a division waits for its ``done`` cycle before it
plans its digit, so it always uses the reciprocal of the last RCP.

Timing
------

The loop path runs from the remainder register through the 64-bit adder to
its sign, the select of the new remainder and back, and the sign drives the 64
remainder selects and the quotient bit. It is shorter than the Lehmer loop,
which adds an alignment shifter after the same kind of subtraction. The
placed trial at the slow corner is recorded in ``runs/reciprocal_trial.rst``.

Verification
------------

``tests/unit/reciprocal/run.sh`` runs every test of the unit and ends with a
count of passed and failed steps. Set ``SIMULATOR`` to the project
simulator's compile-and-run command, as ``tools/`` gives it, or that step
fails.

- ``property_test.py`` checks the model against exact integer division on
  every value of 1 to 16 bits (the shorter-value case), the 4,096 leading
  words at each end of the range, words with one bit set or cleared, words on
  both sides of a step of the quotient, every kd edge, and 100,000 random
  words. On 20,000 random values of up to 2,048 bits it checks the leading
  word, the agreement with the RCP of ``model/engine.py`` and the two
  bounds on μ above. It also checks that the model refuses a dtop without its
  top bit.
- ``make_vectors.py`` writes ``tests/cases/reciprocal_unit.mem`` from the
  model. The script checks that the committed file is current.
- ``reciprocal_unit_tb.sv`` runs every vector through the RTL and compares
  ``mu``, ``kd_out`` and the cycle count. It also checks the handshake, a
  start while busy, a start in the ``done`` cycle, that the previous result
  holds in every cycle of the next division and after ``done``, and a reset in
  the middle of a division.

The vector file has one record of four words a case and an end record of
kind 0.

======  ==================================================================
word    content
======  ==================================================================
0       bits 63:56 kind 0x11, bits 11:0 kd
1       dtop
2       mu
3       bits 31:16 cycles, bits 11:0 kd_out
======  ==================================================================

In the engine, the division testbench (``tests/unit/division/``) compares
``mu`` with the reciprocal of the divisor at every DIVSTEP, and two RCPs
back to back check the held start.
