Two mutants of release 2.1 outside the bench
============================================

The sign-off of release 2.1 left two mutants that no bench run judged. The
SRAM gate's reset term inverted (``rtl/sram_256x64.sv:21``) survived every
run. The test enable of ``u_row0_gate`` stuck at 0 (``rtl/stream_control.sv``,
the gate at line 1345) was set aside as a change of scan mode alone and was
never shifted. Both were run here, on the RTL of main at 4d881aa, whose RTL,
constraints and flow equal release 2.1's (4a8a484).

SRAM gate reset term
--------------------

The mutant turns the gate's enable into ``enable | !reset``. The gate then
passes every edge outside reset and none during it unless there is an access.
The macro model does nothing on an edge without an access, so the read data
and every result stay the same, and only ``check-reset`` on a synthesized copy
had failed on it.

A unit test of the wrapper now catches it (``tests/unit/sram/``, ``make
test-sram``, in the unit group of CI). It drives ``sram_256x64`` with its
clock gate and the macro model as flops of the core clock would, and counts
the rising edges at the macro's clock pin in every cycle. A cycle without an
access, reset or ``test_enable`` must give no edge, and every other cycle must
give one. Read data is compared with a reference memory in every cycle after a
written word has been read, so a held output is checked too. The test runs a
reset, a fill and read-back of all 256 words, idle cycles, 5,000 cycles of
random traffic, 16 resets in mid-traffic each followed by an access in the
first cycle after it, accesses during reset, and a scan phase. It runs under
Verilator from a random start and in the simulator from an unknown start, in
about 9 s.

The mutant was applied to a copy of the repository and the test was run on
it. The copy was then deleted, and ``rtl/sram_256x64.sv`` in main is
unchanged.

===============================  =========================  ==========================
figure                           RTL                        mutant
===============================  =========================  ==========================
Verilator, checks                12,370 passed, 0 failed    9,071 passed, 3,299 failed
simulator, checks                12,364 passed, 0 failed    9,043 passed, 3,321 failed
macro edges (simulator)          3,125                      6,183
``make test-sram``               2 passed, 0 failed         0 passed, 2 failed
===============================  =========================  ==========================

The first failures of the mutant in the simulator::

   phase reset
   FAIL at 15000: reset cycle (enable 0, reset 1, test_enable 0) gives 0 macro clock edges, expected 1
   phase idle
   FAIL at 5215000: idle cycle (enable 0, reset 0, test_enable 0) gives 1 macro clock edges, expected 0
   3190 idle, 2900 access, 192 reset and 32 scan cycles, 6183 macro clock edges
   3301 more failures not printed
   9043 passed, 3321 failed
   FAIL sram_tb in the simulator

The first Verilator run on the RTL failed in the fill phase. A write reads
the old word, and after a random start the macro and the reference memory
hold different old words. The testbench now checks read data only for words
that it has written.

The sign-off's mutants check still counts this mutant as a survivor. The check
mutates its own read of the whole design and replays the runs of the top-level
bench on it in Verilator. The only own test that the check lets you name is an
``[[extra_bench]]`` entry, which must be another bench of the same top. That
bench instantiates the design once as ``dut`` and may not reach inside it, and
extra benches don't count at a release. The SRAM test has its own top around
one ``sram_256x64``, so it cannot be named, and no entry was added. Release
2.1 passes the bar with 28 of 30 mutants caught over all modules, against 26
required.

Test enable of the row 0 gate
-----------------------------

The mutant ties the SE pin of ``u_stream.u_row0_gate`` low. The functional
bench holds ``scan_en`` at 0, which is why the sign-off set it aside. The
block was built to placement twice in a clone of main with a build folder of
its own, first unchanged and then with ``.test_enable (1'b0)`` at line 1348.
Each build ran ``make place`` with ``CORE_PERIOD_PS`` at 1,000 ps from the
Makefile and four threads instead of the six of the flow, so neither
placement is the recorded layout. Then ``make check-scan STAGE=placed`` was
run on each.

=================================  ====================  ======================
figure                             unchanged             mutant
=================================  ====================  ======================
cells after synthesis              60,274                60,169
cells after placement              66,276                65,543
WNS and hold slack at placement    +9 ps, +16 ps         +10 ps, +20 ps
``make place``                     84 s                  75 s
chain 1 scan_out bits wrong        0 of 64               64 of 64
chain 1 flop states wrong          0 of 89,728           84,096 of 89,728
chains 0 and 2 to 8                pass                  pass
``make check-scan STAGE=placed``   PASS                  FAIL
=================================  ====================  ======================

The check catches the mutant::

   scan: chain 1 cycle 1402: flop 88 of the description shows x, expected 0
   scan: chain 1 cycle 1402: scan_out x, expected 1
   scan: chain 1, 1402 flops, not inverted, 64 bits checked, 64 mismatches, 89728 flop states checked, 84096 wrong
   ERROR: tests/scan/scan_shift_tb.sv:147: scan: 1 of 9 chains failed
   check-scan: FAIL in json, see build/checks/scan/placed

The unchanged placement ends with
``check-scan: PASS, 9 of 9 chains shift through the flops, lengths and
inversions the descriptions give (json)``.

With SE tied low, the placed netlist drives the pin from a tie cell, and the
gate passes an edge in shift only when its functional enable
(``(raw_valid & !raw_row) | rst``) is high. That enable comes from logic that
the shift pattern drives, since ``raw_valid`` is itself flop 1047 of chain 1.
The 68 flops behind the gate (``borrow0``, ``saved_limb``, ``reaches`` and
``high0``) all lie on chain 1, at positions 88 to 1210. The first of them,
``u_stream/reaches``, still shows an unknown value when the check of chain 1
starts, and every bit that leaves chain 1 after it is wrong.

The clone's build folder was removed after the runs, and its logs were kept.

Not checked
-----------

The scan mutant was shifted on the placed netlist only, not on a final one.
The 105 cells that synthesis dropped with the mutant were not traced. The SRAM
test was not run on a netlist, and its catch is not counted by the sign-off's
mutants check.
