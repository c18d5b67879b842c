The rtl check's exception
=========================

The rtl check compares the final netlist with the RTL register by register.
Its ``[[retimed]]`` entry used to name every register of the multiply array
(``u_multiply.*``), while its reason named only the column accumulator's
carry-save registers and those after them. The check was run on the layout of
the frozen RTL (run ``freeze-1``, ``runs/signoff_freeze.rst``) with
``signoff run --only rtl``, first without the entry, then with narrower
ones.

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
need the entry. The column and retire registers are carry-save pairs whose
separate bits synthesis re-encodes. ``operand_high`` is the flag that marks
the high half of a multiplier. At four lanes group 0 always loads 0 into it
and group 1 loads the MUL mode, and the synthesized D input of
``operand_high[0]`` is its own output ANDed with a term of the beat counter.
Why the check reads that as a different next state was not traced further.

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

The entry now names these eight patterns, 1,254 of the array's registers.
The rest of ``u_multiply`` (the operand, digit, lane and control registers)
is compared again. ``make equiv`` still proves the final netlist equal to
the RTL with registers free, and it runs in ``make signoff``.

Not checked: the reason the check reads ``operand_high`` and ``high_q`` as
changed. The runs used the frozen layout, whose netlist is the same as the
release layout's synthesized netlist (``runs/repeatable_flow.rst``).
