The counters change in the RTL of release 2.0
==============================================

Release 1.2 changed the result counters by a metal-only ECO: the patches of
its commit 3ae6dc3 (``eco/counters.patch`` and ``eco/units.patch``) were
applied to a copy of the frozen RTL and unit tests in the build folder.
Release 2.0 holds that change in ``rtl/`` and ``tests/unit/`` themselves
(commit aa4247c). The patches applied without fuzz, and the six files that
they touch equal, byte for byte, the patched copies that release 1.2's build
made (``rtl/form_output.sv``, ``rtl/sequencer.sv``, ``rtl/squaring_engine.sv``,
``tests/unit/io/form_input_tb.sv``, ``tests/unit/io/form_output_tb.sv`` and
``tests/unit/sequencer/sequencer_tb.sv``). The top-level bench is release
1.2's, as the lock holds it. No other RTL file changed, and no report,
review finding or failing test gave a reason for another change.

The ECO's flow left main in the same commit: its patches, scripts, design
descriptions, sign-off configurations and limits and its committed views.
Release 1.2 is built from its own commit (``README.rst``).

Runs on the changed RTL
-----------------------

All runs below were made in the main checkout on commit aa4247c or later
commits that change no RTL, test or bench file.

=====================================  ==========================================  ==========================
run                                    result                                      command
=====================================  ==========================================  ==========================
bench, 850 MHz                         16 of 16 items, 2,803 cycles a squaring     ``make bench``
bench, 1 GHz                           16 of 16 items, 2,803 cycles a squaring     ``make bench-1ghz``
unit tests, form input and output      51 and 8 checks passed                      ``make test-io``
unit tests, sequencer                  2,109 checks passed                         ``make test-sequencer``
coverage                               lines 97.3% (3,001 of 3,084),               ``make regression``
                                       branches 96.9% (1,613 of 1,664)
mutants                                all 29 of 30 caught, one proved             ``make regression``
                                       equivalent; control 19 of 20 caught
equivalence, final netlist             equal to the RTL in 31 s                    ``make checks STAGE=final``
``prove-retimed``                      548 of 548 next states equal                ``make checks STAGE=final``
scan chains, gate-level shift          9 of 9 chains shift as described            ``make checks STAGE=final``
=====================================  ==========================================  ==========================

The bench's cycle checks hold each result to the frozen RTL's cycle count,
and every run passed them, so no result's cycles changed. The mutants that
survived are the two that no bench run can reach, as in release 1.2:
``rtl/limb_bit_length.sv:28`` (bit 2 of a level-3 position inverted in
``u_alu.u_track1``) and ``rtl/stream_control.sv:246`` (``op.truncate`` read
as 1). Their unit tests catch them (``runs/bench_mutants.rst``, Mutants left
to unit tests). The gate-level simulation of the bench runs in each grade's
whole sign-off (``runs/signoff_release_2_0.rst``).

The own checks ran on the 2.0 layout of commit 8c905cb (``make checks
STAGE=final``, 9 passed, 0 failed, 753 s while a sign-off shared the
machine), which also gave check-reset, check-slvt (13.6%),
check-utilization (66.4%, density 63.5% against 70%), check-clocks,
check-m7 and check-spares (farthest logic cell 18.7 um from a group).
