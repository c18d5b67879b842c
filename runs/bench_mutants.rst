Bench checks for the surviving mutants
======================================

Five of the 50 mutants that the sign-off command draws survived the top-level
bench of the frozen RTL and were caught only by unit tests
(``runs/signoff_freeze.rst``, Surviving mutants). The bench now catches three
of them. The other two cannot be reached from the ports with the program in
the ROM and stay with their unit tests. The RTL is that of release 1.1
(7d379d4), which is unchanged since.

Cause
-----

Each mutant was applied to a copy of ``rtl/`` in the build folder, and the
twelve runs were played on it with a bench that printed the cycles of every
result. Three of the mutants give the right result limbs in every run, but
change the cycles:

- The prediction mutant (``sequencer_fetch.sv:63``) costs one or two cycles
  a form, from branches predicted the wrong way.
- The side-LEHMER mutant (``stream_control.sv:824``) keeps LEHMER from
  starting under the drain of an operation that writes the banks, which costs
  53 cycles on the single form and about 840 on each workload form of 16
  squarings.
- The anticipator mutant (``lehmer_lza.sv:25``) drops the first indicator
  term at bit 1 only, so it shows only when a difference in the Lehmer loop
  is 2 or 3 in the top word. No vector file reaches that. On a form that does,
  the result is still right and the form takes two more cycles.

Fix
---

The single, workload, small, reduction, review and malformed runs now check
the cycles of every result against a figure held in the bench. A result's
cycles run from the first limb of its form, or from the last limb of the
result before it if that left later, to its own last limb. The expected
figures are those of the frozen RTL (table below). They do not move with the
clock period or the start state. On the RTL, the same figures came out at
1.176 and 1.000 ns, at 0.9, 1.17 and 1.2 ns, and with random and all-ones
start states of the registers and memories (``+verilator+rand+reset+2`` with
seeds 3 and 7, ``+verilator+rand+reset+1``). The runs left out move by a
cycle or more with the period, because of output stalls, input gaps or APB
accesses against the forms (apb, backpressure, apb_reset and stalls).
core_reset and both_resets, whose resets cut forms, were left out as well.

The engine model with the RTL's costs (``make cycles``) gives 2,812 cycles a
squaring on the workload against the 2,803 that the bench measures. That
agrees to 0.3%, but the prediction mutant costs 0.06% of a form, so the model
cannot serve as the expected figure.

The review run also plays ``tests/bench/close_operands.mem``, written by
``model/make_bench_cases.py`` with its own seed. Its three forms have a and
\|b\| of 100, 126 and 70 bits whose top 64 bits differ by 2 or 3, with the
low bit pairs 10 against 00, 11 against 01 and 11 against 00, so that the
first quotient of the first Lehmer round leaves a remainder whose leading one
the anticipator places with that term. The reference model gives the
expected results, and the engine model agrees with them at two, four and six
lanes (``python3 tests/model/test_vectors.py --cases tests/bench``, 261
passed, 0 failed).

=====================  ========================================================
run                    expected cycles of each result
=====================  ========================================================
single                 3083
workload               44487, 45123, 44863, 44910
small                  520, 633, 493, 572, 560, 569, 539, 572, 2396, 1136,
                       1252, 1206, 1209, 1370, 1343
reduction              723, 1638, 2383, 2177, 3364, 5844, 5884, 1190, 1488,
                       3058, 1078
review                 1048, 1067, 1282, 1628, 2116, 2776, 2967, 3076, 1392,
                       1953, then the close operands 1533, 1195, 1019
malformed              113, 67, 67, 67, 3073, 271, 951, 3067
=====================  ========================================================

Mutants caught
--------------

The copies in the build folder changed these lines. For the anticipator the
term is dropped at ``i == 1`` only, and for the bit length the level-3 node
of value bits 56 to 63 is inverted in ``u_track1`` only, both as the
sign-off's netlist of mutants does it.

::

   sequencer_fetch.sv:63   (target <= decode_address)  ->  (target <= (decode_address ^ 10'd2))
   lehmer_lza.sv:25        (equal[i+1] & greater[i] & ~smaller[i])  ->  1'b0 for i == 1
   stream_control.sv:824   incoming.src_b != dst0  ->  1'b0
   stream_control.sv:246   op.truncate  ->  1'b1 (when waiting_select[1] is low)
   limb_bit_length.sv:28   position bit 2 of level-3 node 7 inverted, in u_track1

The sign-off's own mutant check (``make mutants``) then failed the same runs
with the same lines as the copies:

=========================  ==========  ==================================================
mutant                     first run   first failing line
=========================  ==========  ==================================================
``sequencer_fetch.sv:63``  single      result 0, tag 0x00: 3085 cycles, expected 3083
``lehmer_lza.sv:25``       review      result 10, tag 0x00: 1535 cycles, expected 1533
``stream_control.sv:824``  single      result 0, tag 0x00: 3136 cycles, expected 3083
=========================  ==========  ==================================================

On the copies, the prediction and side-LEHMER mutants fail all six checked
runs, and the anticipator mutant fails review alone, on each of the three
close-operand forms. The clean copy passes every run. The count check was
seen to fail once with a second figure added to single (``1 results timed,
expected 2``).

Mutants left to unit tests
--------------------------

====================================  =============================================  ===========================
mutant                                why no run can reach it                        unit test that catches it
====================================  =============================================  ===========================
``limb_bit_length.sv:28``, bit 2 of   The error stays inside the top limb of a       datapath test, the case
the level-3 node of bits 56 to 63     second result of MAT or MATL (REM1, COF1,      with the leading bit of a
inverted in ``u_track1``              NCOF1, X, DX, BX). The program reads a bit     MAT result at every
                                      count (GET BITS, BRBITS, the fetch of LEHMER   position (8 of 64 cases)
                                      and RCP, the numerator of DIVSTEP) only on
                                      slots that single-result operations or first
                                      results write. The MATL window reads BX but
                                      takes the top limb of the larger of BY and
                                      BX, and BY is the larger remainder.
``stream_control.sv:246``,            The flag only matters for an untruncated MUL   datapath test (18) and
``op.truncate`` stuck at 1            or SUB whose shift field is not zero. All 34   array test (10)
                                      MUL and SUB words of the ROM without the
                                      truncate bit have a zero field, so the
                                      limit falls at limb 127, beyond every
                                      operand.
====================================  =============================================  ===========================

Both gave the same cycles as the clean RTL for every result of the twelve
runs and of ``fallback.mem``.

Results
-------

``make mutants`` draws the same 50 mutants, since the draw follows the RTL's
text.

=========================  ====================  ====================
figure                     bench before          bench after
=========================  ====================  ====================
mutants caught, all        27 of 30 (90%)        29 of 30 (96.7%)
mutants caught, control    18 of 20 (90%)        19 of 20 (95%)
mutant check time          463 s                 404 s
twelve runs, wall time     7.8 s, 8.0 s, 8.1 s   8.2 s, 8.7 s, 9.2 s
review run, simulated      45 us                 59 us
=========================  ====================  ====================

Each wall time is the sum of Verilator's wall times of the twelve runs
(``rtl_simulation_s``) in one of three bench runs of the sign-off command,
made one after another before and after the change. Both stay far inside the
40 s allowed. The bench passes at both grades, each at the period of its
design description (``make bench``, ``make bench-1ghz``).

The sign-off's gate-level check was run on a netlist of ``make synth`` (at
four threads, 71,379 cells as in the release). Every run passed from the
three random starts and from all ones, and the cycle check passed in each of
the six runs that hold figures from all four starts::

   pass synth/test=workload: passes from seed1, seed2, seed3, ones
   pass synth/test=review: passes from seed1, seed2, seed3, ones

Not checked
-----------

The final netlist was not built, so its gate-level runs were not made. The
mutants were not run at 1 GHz. The figures hold for the frozen RTL and
program, so an ECO patch that moves cycles must renew them.
