The rtl check's exception
=========================

The rtl check compares the final netlist with the RTL register by register.
Its ``[[retimed]]`` entry used to name every register of the multiply array
(``u_multiply.*``), while its reason named only the column accumulator's
carry-save registers and those after them. The check was run on the layout of
the frozen RTL (run ``freeze-1``, ``runs/signoff_freeze.rst``) with
``signoff run --only rtl``, first without the entry, then with narrower
ones. The layout was later synthesized at the 1 GHz period, and the check
was redone on that netlist (Layout at the 1 GHz period, below).

Frozen layout
-------------

Without the entry the check failed::

   FAIL  rtl          5 of 6 items passed, 615 s
         fail registers: 540 of 11556 registers' next states differ from the RTL:
              u_multiply.column_carry[100], ... and 535 more

The list in its ``points.txt``, by register:

=================================  =========  ==========================================
registers                          count      state in the check
=================================  =========  ==========================================
``u_multiply.column_sum``          135        differs
``u_multiply.column_carry``        134        differs
``u_multiply.retire_sum``          135        differs
``u_multiply.retire_carry``        134        differs
``u_multiply.operand_high``        2          differs
``u_lehmer.u0``, ``u1``, ``v0``,   128, 19,   undecided, left to the random runs
``v1``, ``d``, ``qcount`` and six  7, 6
flags
``u_alu.write_data``               24         undecided
``u_multiply.lane_carry_q``        20         undecided
``u_rom.word``                     5          undecided
=================================  =========  ==========================================

An undecided point does not fail the rtl check, so only the first five rows
need the entry. The column and retire registers were taken to be carry-save
pairs whose separate bits synthesis re-encodes. ``operand_high`` is the flag
that marks the high half of a multiplier. At four lanes group 0 always loads
0 into it and group 1 loads the MUL mode, and the synthesized D input of
``operand_high[0]`` is its own output ANDed with a term of the beat counter.
Why the check reads that as a different next state was not traced on this
layout. It was traced on the 1 GHz layout below, where the same five rows
come from the way the check pairs ``operand_high`` and ``high_q``, and the
carry-save pairs are kept bit for bit.

With those five patterns the check failed again, on registers that read the
excluded ones:

::

   fail registers: 404 of 11025 registers' next states differ from the RTL:
        u_multiply.high_q[0], u_multiply.high_q[1], u_alu.write_data[0], ...

``points.txt`` then listed ``high_q`` (2, differs, the copy of
``operand_high`` one beat later) and as unmatched ``u_multiply.high0`` and
``high1`` (72 each, the upper product halves loaded from the retire stage),
``u_stream.u_division.product_current`` and ``digit`` (64 each),
``u_stream.raw_limb`` (64), ``u_alu.write_data`` (64) and
``u_stream.raw_high`` (2). With ``high_q``, ``high0`` and ``high1`` added,
the check passed, and the registers outside the multiply array matched
again::

   PASS  rtl          7 of 7 items passed, 880 s
         note: not a full proof: 28 of 35140 compare points rest on 20000 random
               cycles (u_multiply.column_carry[0], ...)

The entry then named these eight patterns, 1,254 of the array's registers.
The rest of ``u_multiply`` (the operand, digit, lane and control registers)
was compared again. ``make equiv`` proved that final netlist equal to the
RTL with registers free, and it runs in ``make signoff``.

Not checked on this layout: the reason the check reads ``operand_high`` and
``high_q`` as changed. The runs used the frozen layout, whose netlist is the
same as the release layout's synthesized netlist
(``runs/repeatable_flow.rst``).

Layout at the 1 GHz period
--------------------------

One layout now serves both grades and is synthesized at the 1,000 ps core
period of the 1 GHz grade (``CORE_PERIOD_PS=1000``), at commit ea6b0a3.
``make gds`` built it in 2 min 51 s of wall time on six threads. The
synthesized netlist has 71,379 cells and 11,541 registers, and its SHA-256
begins with ``527c7758aad0b8df``. Because the netlist differs from the one
above, the check was run again, alone and without the entry, with
``signoff run signoff/squaring_engine_1ghz.toml --only rtl -j 4``::

   FAIL  rtl          5 of 6 items passed, 283 s
         fail registers: 540 of 11555 registers' next states differ from the RTL:
              u_multiply.column_carry[100], ... and 535 more
         note: compared only with scan_en = 0
         note: 1 registers of the RTL have no partner: u_stream.u_division.product_previous[0]

=================================  =========  ==========================================
registers                          count      state in the check
=================================  =========  ==========================================
``u_multiply.column_sum``          135        differs
``u_multiply.column_carry``        134        differs
``u_multiply.retire_sum``          135        differs
``u_multiply.retire_carry``        134        differs
``u_multiply.operand_high``        2          differs
``u_lehmer.u0``, ``u1``, ``v0``,   128, 10,   undecided
``v1``, ``d``, ``qcount`` and six  7, 6
flags
``u_alu.write_data``               26         undecided
``u_multiply.lane_carry_q``        20         undecided
``u_rom.word``                     3          undecided
``u_stream.u_division.``           1          only in the RTL
``product_previous[0]``
=================================  =========  ==========================================

The rows that differ are the same as on the frozen layout. ``high_q``,
``high0`` and ``high1`` are not among them. ``product_previous[0]`` is never
read, because the division step shifts its product window right by at least
one bit, so synthesis removes it. An RTL register without a partner is only
a note and does not fail the check.

Cause
~~~~~

``operand_high`` and ``high_q`` are one-bit unpacked arrays with one entry
per lane group (``logic operand_high [GROUPS]``). They are written with
constant indices, so the SystemVerilog reader keeps each as a plain two-bit
vector and not as a memory, and it places group 0 in bit 1. The RTL was read
in Yosys with the same reader as the check, and its enable folding shows
the layout:

::

   Adding EN signal on $driver$operand_high[0] ($dff) from module multiply_array (D = 1'0, Q = \operand_high [1]).
   Adding EN signal on $driver$high_q[0] ($dff) from module multiply_array (D = \operand_high [1], Q = \high_q [1]).

Synthesis names the flops by group, so ``u_multiply/operand_high[0]`` is
group 0. The check pairs it with bit 0 of the RTL vector, which is group 1,
as the proof below confirms.
Group 0 loads 0 on every beat and group 1 loads the MUL mode, so both
``operand_high`` pairs differ. ``high_q`` only copies ``operand_high`` one
beat later, so its swapped pairs still agree. Each lane's rows in the column
accumulator are shifted by the ``high_q`` of its own group, so every column
and retire register that depends on ``high_q`` reads as changed.

The synthesized D input of ``operand_high[0]`` is the RTL's function for
group 0 and needs no relation between registers:

::

   \u_multiply/operand_high[0]$_DFFE_PP_   D = _056974_, QN = _011489_
   _056974_ = AND2x2 (INVx1 (_011489_), _050197_)
   _050197_ = AND3x1 (remaining[1].QN, remaining[0].QN, _045370_)

``_045370_`` is low while ``item_valid`` is high, and the same net enables
the load of ``a_q``. The flop therefore holds until a beat is loaded and
then takes 0. ``remaining[1]``, which stays 0 from reset at four lanes, is
still read, so synthesis did not simplify the input with a relation that
holds only from reset. The synthesis log has no message about these
registers. Its only line on the multiply array names the end points of the
latest path.

The pairing is tested by ``make prove-retimed``. Its script,
``tests/retimed/prove_retimed.py``, cuts the final netlist and the RTL at
every register in Yosys, so that a register's output is a free input and its
next state an output. Each RTL register bit is driven by the netlist flop
that it is paired with, ``scan_en`` is held at 0, and each next state of
``operand_high``, ``high_q`` and the column and retire registers is proved
with Yosys's SAT solver, in four jobs side by side. Registers are paired by
name, and an unpacked array by element and bit, as synthesis names them
(``lane_sum_q[2][5]`` is bit 5 of lane 2). With ``RETIMED_PAIR=bits`` a
one-bit array is paired by bit position instead, as the check pairs it. All
11,535 flops of the netlist have a partner. The 28 RTL register bits without
one are bits that the netlist does not have, such as ``u_rom.word`` and
``product_previous[0]``. They stay free, and a free bit can only make a
proof fail.

==================================  ========  ==============  ==========
registers                           compared  paired by bit   paired by
                                              position        group
==================================  ========  ==============  ==========
``operand_high``                    2         2 differ        2 equal
``high_q``                          2         2 equal         2 equal
``column_sum``, ``column_carry``,   544       538 differ,     544 equal
``retire_sum``, ``retire_carry``              6 equal
==================================  ========  ==============  ==========

::

   prove-retimed: PASS, 548 of 548 next states equal when paired by group
   prove-retimed: FAIL, 540 of 548 next states differ and 0 are undecided when paired by bit position

The 540 registers that differ when paired by bit position are the ones that
the check lists as differing in its ``points.txt``, register for register.
Pairing by group proves all 548 next states equal to the RTL's, so on this
netlist synthesis keeps the carry-save pairs bit for bit, and re-encoding is
not the cause. The pairs are joined by wires and not by assumptions, so no
proof can pass vacuously. A next state that is not decided within 10
minutes, a whole proof that runs past an hour, a missing input or a job that
stops with an error fails the target.

================================================  ======  =========
run                                               result  wall time
================================================  ======  =========
``make prove-retimed``                            PASS    388 s
``make prove-retimed RETIMED_PAIR=bits``          FAIL    381 s
================================================  ======  =========

Both runs used four threads while the machine was shared with other work.

Fix
~~~

The entry now names only the two flag arrays, four registers:

::

   [[retimed]]
   registers = ["u_multiply.operand_high*", "u_multiply.high_q*"]

The next states that read them rest on the random runs, and the column and
retire registers are compared register by register again. The check
passed::

   PASS  rtl          7 of 7 items passed, 470 s
         note: compared only with scan_en = 0
         note: not a full proof: 22 of 35143 compare points rest on 20000 random
               cycles (u_multiply.high_q[0], u_multiply.lane_carry_q[0][0], ...)

A second run with the reason text of that time gave the same lines in
482 s. The reason has since been changed to name ``make prove-retimed``,
and the check was not run again after that.

==========================  ========  ==========================  ==========
entry                       patterns  rtl check                   wall time
==========================  ========  ==========================  ==========
none                        0         FAIL, 540 registers differ  291 s
two flag arrays             2         PASS, 22 points on random   478 s
                                      cycles
==========================  ========  ==========================  ==========

If you change the lane count or declare these flags as packed vectors, run
the check without the entry and ``make prove-retimed`` again. A packed
declaration would likely make the entry unnecessary, but it changes the
frozen RTL and was not tried.

Not checked
~~~~~~~~~~~

The eight-pattern entry was not run on this netlist. ``make equiv
STAGE=final`` first gave no answer within its budget. Its search ran out
after 2,003 s (exit 2) while the rtl check and other runs shared the
machine, and a second run alone had no answer after 1,200 s and was
stopped. The equivalence job now takes the synthesis stages as hints, and
with them the same final netlist was proved equal to the RTL in 24 s::

   equiv: PASS, build/checks/final/squaring_engine.v equals the RTL (24 s)

The entry's reason does not cite it, since the equivalence check proves the
outputs with registers free, not each register's next state.

``make prove-retimed`` covers next states only. It shows that the netlist
computes the RTL's next state from the values of paired registers, not that
paired registers agree in every reachable state. ``high0`` and ``high1``
were left to the check, which proved them. The frozen layout's netlist was
not proved again. Its list matches this one row for row, so the same cause
is likely but not shown.
