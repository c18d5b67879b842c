Verification
============

The reference model in ``model/`` defines every result. The vectors that it
writes into ``tests/cases/`` drive the testbench in ``tb/``, which checks the
RTL, and later the netlists, against them limb by limb.

Vector files
------------

A vector file is read with ``$readmemh``. It holds one 64-bit word a line in
hexadecimal, and ``//`` comments. It is a sequence of records, each a header
word followed by its data words. Bits 63:56 of a header give its kind.

=====  ========  ==========================================================
kind   record    header fields and data words
=====  ========  ==========================================================
0x00   end       none
0x01   config    bits 55:48 LIMBS, bits 31:0 ITERATIONS; then LIMBS words of
                 D and LIMBS words of L, sign-extended
0x02   form      bits 55:48 the number n of input limbs, bits 47:40 the tag,
                 bit 32 an error result is expected; then the n input limbs,
                 then the 3·LIMBS limbs of the expected result (zeros for an
                 error result)
=====  ========  ==========================================================

A form record uses the configuration of the last config record before it. The
number n is 3·LIMBS except in the malformed cases.

Clock gating
------------

The clock gates change no result and no cycle count, so the vector files and
the testbench with its cycle figures are those of release 2.0. Two of the
implementation checks cover what the gates add. ``check-gating`` proves, with
``scan_en`` low, that the gated RTL gives every register the next state of
release 2.0 and every SRAM its accesses, cycle by cycle. ``check-reset`` shows
that every gate passes the clock edges of its domain's reset. The unit
testbenches build each gate from the RTL wrapper and the platform's model of
the ICG cell.
