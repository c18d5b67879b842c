ECO 1: FORMS_OUT and ERRORS at the result port
==============================================

Release 1.2 counts a result in FORMS_OUT, and an error result in ERRORS, once
the result port has taken its last limb. The frozen RTL stays as it is. The
change is carried by three patches in ``eco/``, which ``make eco1-source``
applies to a copy of ``rtl/``, ``tb/`` and ``tests/unit/`` in
``build/eco1/src``, and the ECO's design descriptions read the RTL and the
bench from there.

Cause
-----

Releases 1.0 and 1.1 count FORMS_OUT and ERRORS on the SEND handshake, when a
result leaves the banks onto the stream or into the output queue. A result
still in the output queue is therefore counted already. With the output
stalled and both queues full, the stalls run reads FORMS_OUT 2 while no result
has left the port.

Fix
---

``eco/counters.patch`` adds two flags to the output stage of ``form_output``,
beside the port registers, and feeds them to ``sequencer_config`` in place of
the SEND handshake. ``sequencer_config.sv`` is not changed.

======================  ======================================  ==================================================
name                    where                                   value
======================  ======================================  ==================================================
``result_sent``         ``form_output`` register and output,    ``form_out_valid & form_out_ready &
                        ``sequencer`` input                     form_out_last``, every cycle, 0 in reset
``result_error_sent``   ``form_output`` register and output,    the same and ``form_out_error``
                        ``sequencer`` input
``.form_sent``          ``u_config`` in ``sequencer``           ``result_sent`` (was ``send_event``)
``.error_sent``         ``u_config`` in ``sequencer``           ``result_error_sent`` (was
                                                                ``send_event & form_error``)
======================  ======================================  ==================================================

``sent_event`` and ``error_event`` register the flags once more, so a result
whose last limb is taken on edge E counts from edge E+2. The interface
description gives this rule, the bound for a commit (the clear comes on edge
E+5 at the earliest) and the core reset case, and keeps the old rule as a note.

New checks
----------

The bench keeps its twelve runs and every check it had. The stalls run's
FORMS_OUT with both queues full changes from 2 to 0 under the new rule.

=====================================  ===========  ==========================================================
check                                  run          what must hold
=====================================  ===========  ==========================================================
FORMS_OUT and ERRORS with both         stalls       FORMS_IN 3, FORMS_OUT 0, ERRORS 0
queues full
counters after the first drain         stalls       FORMS_IN, FORMS_OUT and ERRORS equal the six forms sent
FORMS_OUT with a last limb held        apb          the count without the held result, before every race
FORMS_OUT against a last limb          apb          at LIMBS 1, the held last limb is taken in each core
                                                    cycle of a read, which may count it only if it has not
                                                    ended first, and from the first offset that leaves it
                                                    out every later one does
FORMS_OUT after edge E+2               apb          a read started after the second edge counts it
ERRORS against a last limb             apb          error results (one limb short) around the same offsets,
                                                    which must leave the result out from the same offset
STATUS.busy against a last limb        apb          single results; busy reads high from exactly one offset
                                                    after FORMS_OUT leaves the result out
commit against a last limb             apb          nine offsets around the count, where an accepted commit
                                                    leaves FORMS_IN, FORMS_OUT and ERRORS at 0, a refused one
                                                    leaves the result counted once, and both must occur
form_output flags                      unit (io)    both flags in every cycle equal the handshake at the edge
                                                    before, so held last limbs and a last limb taken with
                                                    reset high set none, and flags for valid and error
                                                    results are seen
sequencer counters                     unit         FORMS_OUT and ERRORS 0 while the result waits at the port
                                                    stand-in, 0 when sampled in the cycle after
                                                    ``result_sent`` and 1 two cycles after it
=====================================  ===========  ==========================================================

A read's core sample falls some 30 core cycles after the access starts, at a
place that moves by a cycle with the phase of the two clocks. The apb run
therefore starts every raced access on an ``apb_clk`` falling edge at one
phase of ``core_clk`` (every 1,470 ns at 850 MHz, every 10 ns at 1 GHz), so
that one offset stands for one core cycle of the sample. The bench cannot see
the sample cycle itself, so the edge E+2 is fixed against STATUS.busy, which
falls on edge E+1.

Results
-------

``make bench-eco1-base`` builds the patched bench on the frozen RTL. Both runs
with the new checks fail there, and the other ten pass:

.. code-block:: text

   FAIL apb, as it must on the frozen RTL: ... read FORMS_OUT: 0x00000002, expected 0x00000001 under mask 0xffffffff
   FAIL stalls, as it must on the frozen RTL: ... read FORMS_OUT: 0x00000002, expected 0x00000000 under mask 0xffffffff
   the checks of the ECO fail on the frozen RTL: apb stalls

The first error ends a run, so the apb run stops at its first held read. In a
scratch copy of the bench with the FORMS_OUT, ERRORS and STATUS races taken
out, the commit race failed on the frozen RTL too (``read FORMS_OUT:
0x00000001, expected 0x00000002``), because that RTL had counted the held
result before the refused commit. The check after the first drain passes on
the frozen RTL, since both rules agree once the queues are empty.

On the patched copy every run passes at both grades:

=========================  ===========  ===========  ===========  ============  ======================
configuration              bench check  twelve runs  apb run      stalls run    race offsets
=========================  ===========  ===========  ===========  ============  ======================
frozen (``make bench``)    34.7 s       8.5 s        1.61 s       0.69 s        none
ECO 1 at 850 MHz           42.9 s       9.9 s        2.70 s       0.90 s        count 31, busy 32,
                                                                                commits 5 of 9
ECO 1 at 1 GHz             38.8 s       9.6 s        2.29 s       0.74 s        count 36, busy 37,
                                                                                commits 5 of 9
=========================  ===========  ===========  ===========  ============  ======================

The bench check's time includes the Verilator build, and the runs' time is
the sign-off command's ``rtl_simulation_s``. The machine was shared with other
jobs (load about 11), and the times vary between runs. A second
``make bench-eco1``, from a deleted copy, took 32.5 s with 7.2 s of runs. The apb run simulates 400 us instead of 253 us and sends 356 forms.
``bench_cycles_per_squaring`` stays 2,803.

``make test-units-eco1`` passed on the patched copy: the four I/O benches
under Verilator and in the four-state simulator (form_output_tb 24,625 and
24,844 checks), and the sequencer bench (2,109 checks in both, with the
corrupted expectation caught). It took 72 s.

Checks seen to fail
-------------------

Each new check failed once on a bad input. The mutants were made in copies
of the patched RTL in the build folder and never committed.

==========================  =========================================  ===============================================================
check                       bad input                                  first failing line
==========================  =========================================  ===============================================================
held read, apb              frozen RTL                                 read FORMS_OUT: 0x00000002, expected 0x00000001 under mask
                                                                       0xffffffff
FORMS_OUT race              frozen RTL, held read taken out            FORMS_OUT read 0x00000005 with a last limb taken at offset 1,
                                                                       expected 0x00000002 or 0x00000003
stalls, both queues full    frozen RTL                                 read FORMS_OUT: 0x00000002, expected 0x00000000 under mask
                                                                       0xffffffff
STATUS.busy against the     ``result_sent`` one cycle late             STATUS.busy high from offset 32 of a read and FORMS_OUT short
count                                                                  from offset 30, expected 31
ERRORS against FORMS_OUT    ``result_error_sent`` alone one cycle      ERRORS leaves a result out from offset 30 of a read, FORMS_OUT
                            late                                       from offset 31
commit outcomes             both flags six cycles late, race           the commits against a last limb were not both accepted and
                            window as committed                        refused
commit after the count      the same, window moved to the busy edge    read FORMS_OUT: 0x00000001, expected 0x00000000 under mask
                            in a scratch bench                         0xffffffff
commit, refused             frozen RTL, races before it taken out      read FORMS_OUT: 0x00000001, expected 0x00000002 under mask
                                                                       0xffffffff
form_output flags           ``form_out_ready`` dropped from            result flags 1 0 after a last limb taken 0 with error 0
                            ``result_sent``
form_output error flag      ``form_out_last`` dropped from             result flags 0 1 after a last limb taken 0 with error 0
                            ``result_error_sent``
form_output reset           reset branch of the flags removed          no flag for a last limb taken in reset
sequencer, port stand-in    frozen ``sequencer.sv``                    read FORMS_OUT before the result leaves the port gave 1
                                                                       (error 0), expected 0
sequencer, edge             ``result_sent`` one cycle late             read FORMS_OUT two cycles after result_sent gave 0 (error 0),
                            in ``sequencer``                           expected 1
==========================  =========================================  ===============================================================

Not run
-------

- Gate-level simulation, coverage and mutants of the ECO configurations, and
  synthesis and equivalence of the patched RTL. The layout change is made
  separately and must prove equal to this patch.
- The patched bench on the frozen RTL at 1 GHz. It was run at 850 MHz only.
- A core reset against a last limb at the top level. The form_output unit
  bench covers the flags, and the interface rule rests on the counters being
  cleared by the reset.
- The unit tests that read none of the patched files (lehmer, reciprocal,
  datapath, division, window, array) were not run on the copy.
- The unit descriptions ``doc/io.rst`` and ``doc/sequencer.rst`` and the
  testbench description still describe the frozen RTL and bench.
