Interface rules for requests that meet
======================================

The interface description now gives the outcome wherever two requests can
meet on one register, queue or transfer, in its section Requests that meet
and in the Queues and Counters sections. The rules were read from the frozen
RTL (609ae07): ``apb_slave``, ``domain_bridge``, ``form_input``,
``form_output``, ``form_queue``, ``sequencer_config`` and the top level. Where
a figure could not be read from the code with certainty, it was measured on
a copy of the RTL in the build folder with display statements added, and
then checked at the ports by the bench. The RTL was not changed.

What the description said before
--------------------------------

===================================  ===================================  ======================================
case                                 before                               RTL, now in the description
===================================  ===================================  ======================================
input with both queues full          ``form_in_ready`` low                four more limbs taken, and STATUS
                                                                          can read 0x22f while the engine
                                                                          still copies a form
                                                                          (``runs/stalls_check.rst``)
FORMS_IN, FORMS_OUT, ERRORS          forms received, results sent         counted as a form enters the banks
                                                                          and as a result leaves them, so
                                                                          FORMS_OUT counts results still in
                                                                          the output queue
BUSY_CYCLES after a core reset       cleared                              reads 2, the cycles in which the
                                                                          engine starts
BUSY_CYCLES after the last result    not given                            stops within three core cycles
                                                                          after STATUS.busy falls
write of 0 to CONTROL                any accepted configuration write     no effect, ``configured`` kept
                                     clears ``configured``
APB-domain registers in a core       not given                            served, and keep their values with
reset                                                                     the latched counter halves
configuration write cut by an APB    takes effect if its request had      whole or not at all, with
reset                                reached the core                     ``configured`` to match
access cut by a core reset           not given (the bench accepted        completes within 16 cycles,
                                     either ending)                       normally or with pslverr, and a
                                                                          LIMB_DATA_HI write may have stored
                                                                          its limb
both streams and the queue SRAM      not given                            served in turn, at most three cycles
                                                                          of wait, which bounds the pace at
                                                                          both ports
commit and a counter event           commit wins                          cannot meet, because a commit waits
                                                                          for STATUS.busy low
===================================  ===================================  ======================================

The probe on ``sequencer_config`` counted BUSY_CYCLES increments while its
busy term was low. In every run they came 0, 1 and 2 cycles after busy fell,
and two more in the cycles after each reset, before the program reaches its
first RECV. A read of BUSY_CYCLES_LO right after the power-up reset returned
2 in the apb run.

New checks
----------

The sign-off command allows twelve bench runs, and a first attempt with three
new runs failed its design check (``bench/runs: 15 runs (at most 12)``), so
the new checks joined existing runs. The pace checks watch every run.

==================================  ===============  =========================================
check                               run              rule
==================================  ===============  =========================================
``form_in_ready`` low for at most   every run        Requests that meet, streams and queues
three cycles from the fifth limb
``form_out_valid`` low for at most  every run        Requests that meet, streams and queues
three cycles inside a result
BUSY_CYCLES still after STATUS      every run        Counters
busy reads low
BUSY_CYCLES 2 after a reset         apb, core_reset  Counters
FORMS_IN 3 and FORMS_OUT 2 with     stalls           Counters
both queues full
both streams through the queue      stalls           Requests that meet, streams and queues
SRAM for at least 40 cycles, from
STATUS 0x20b
write of 0 to CONTROL               apb              Configuration
commit raced against a first limb,  apb              Requests that meet, configuration
FORMS_IN after it
limb write of D raced against a     apb              Requests that meet, configuration
first limb
each reset in every core cycle of   both_resets      Requests that meet, resets
an ITERATIONS write, and both
resets staggered
SCRATCH read inside a core reset,   core_reset       Core reset alone
APB-domain registers kept
latched halves kept through a core  apb_slave_tb     Core reset alone
reset
==================================  ===============  =========================================

Each check failed once on a bad input. The mutants change one line of a copy
of ``rtl/`` in the build folder and were never committed:

- ``input_first``: in ``form_queue.sv``, ``candidate = last_grant + 2'(step);``
  becomes ``candidate = 2'(step - 1);``, a fixed order that serves the input
  queue writes first.
- ``output_first``: the same line becomes ``candidate = 2'(4 - step);``, a
  fixed order that serves the output queue reads first.
- ``busy_count``: in ``sequencer_config.sv``, ``busy_event <= !recv_waiting;``
  becomes ``busy_event <= 1'b1;``.
- ``control_zero``: in ``sequencer_config.sv``, the empty ``default`` branch
  of the register write becomes ``configured <= 1'b0;``.
- ``limb_hold``: in ``sequencer_config.sv``, ``end else if (input_held &
  is_limb_write) begin`` becomes ``end else if (is_limb_write) begin``.
- ``iter_configured``: in ``sequencer_config.sv``, the line ``configured <=
  1'b0;`` under ``ADDRESS_ITERATIONS`` is removed.

The other checks were run once with a wrong expectation in a copy of the
bench in the build folder, and the copy was then deleted.

================================  ==========================  ===============================================================================
check                             bad input                   first failing line
================================  ==========================  ===============================================================================
input pace                        ``output_first``, stalls    form_in_ready low for 4 cycles at limb 6 of a form
output pace                       ``input_first``, stalls     form_out_valid low for 4 cycles at limb 6 of a result
BUSY_CYCLES still                 ``busy_count``, single      BUSY_CYCLES moved from 3908 to 4027 after STATUS.busy read low
write of 0 to CONTROL             ``control_zero``, apb       read STATUS: 0x00000000, expected 0x00000001 under mask 0x00000fff
limb write race                   ``limb_hold``, apb          LIMB_DATA_HI write accepted while a form started in core cycle 32 of it
reset sweep, APB reset            ``iter_configured``,        APB reset in cycle 14 of an ITERATIONS write of 2: ITERATIONS 2, configured 1
                                  both_resets
reset sweep, core reset           ITERATIONS 2 expected       core reset in cycle 0 of an ITERATIONS write: ITERATIONS 1, configured 0
staggered resets                  ITERATIONS 2 expected       core reset first: ITERATIONS 1, configured 0
BUSY_CYCLES after a reset         0 expected                  read BUSY_CYCLES_LO: 0x00000002, expected 0x00000000 under mask 0xffffffff
FORMS_IN with both queues full    5 expected                  read FORMS_IN: 0x00000003, expected 0x00000005 under mask 0xffffffff
FORMS_OUT with both queues full   0 expected                  read FORMS_OUT: 0x00000002, expected 0x00000000 under mask 0xffffffff
commit race                       one more always expected    read FORMS_IN: 0x00000001, expected 0x00000023 under mask 0xffffffff
streams sharing the SRAM          1,000 cycles expected       only 95 cycles with a limb in and a limb out
STATUS 0x20b before sharing       0x21b expected              STATUS 0x20b, expected 0x20b (message text kept)
SCRATCH in a core reset           zero expected               read SCRATCH: 0x600df00d, expected 0x00000000 under mask 0xffffffff
LIMB_DATA_LO kept                 zero expected               read LIMB_DATA_LO: 0x13572468, expected 0x00000000 under mask 0xffffffff
LIMB_SELECT kept                  zero expected               read LIMB_SELECT: 0x0000010a, expected 0x00000000 under mask 0x0000011f
latched half kept (unit test)     zero expected               FAIL at 38786000: read 024 gives 00000000 (got 000005d8, error 0)
================================  ==========================  ===============================================================================

The mutant runs were built as the sign-off command builds the bench
(Verilator 5.046, the options of its ``build.log.cmd``), the wrong
expectations through the simulator's Verilator front end (``$(VERILATE)``).
With every check on the clean RTL, all twelve runs pass in both builds. The
longest waits seen on the clean RTL were one cycle at each port, in the
stalls run.

A Verilator fault
-----------------

The first sign-off run of the stalls run failed on the clean RTL with
``STATUS 0x20b, expected 0x20b`` after its note had printed STATUS as 0x000.
In Verilator 5.046 a local variable written by STATUS reads inside a
``while`` loop read as zero after the loop, in a task that ``run_stalls``
calls, although the loop had ended on 0x20b. The simulator's front end
(Verilator 5.052) ran the same code correctly. The loop was rewritten as
``forever`` with a ``break``, which both builds run correctly.

Runs
----

``make bench`` (the sign-off command with ``--only lock,design,bench``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 47 s
   figures: bench_cycles_per_squaring=2803
   SIGNOFF PARTIAL squaring_engine (not signed off): 2 passed; not applicable: lock; not run: coverage, ...

``make test-io``:

.. code-block:: text

   PASS apb_slave_tb under Verilator
   PASS apb_slave_tb in the simulator
   PASS wrappers_tb under Verilator
   PASS wrappers_tb in the simulator
   8 passed, 0 failed

The sign-off command gives ``rtl_simulation_s`` 11.6 for the twelve runs.
The table compares the bench before (0111117) and after, both built as the
sign-off builds it and run back to back. Other jobs on the machine move the
wall times by up to a third between runs.

=============================  ==========  ==========
figure                         before      after
=============================  ==========  ==========
bench runs                     12          12
simulated time, apb            103 us      253 us
simulated time, both_resets    322 us      470 us
simulated time, stalls         45 us       72 us
wall time of all twelve runs   9.0 s       10.4 s
=============================  ==========  ==========

Not run
-------

The bench was not run on the netlists, in four-state simulation, or under the
sign-off's coverage and mutant checks (``make regression``). The order of the
two resets is checked only staggered by a third of their length, core first
and APB first, each released in the order asserted. The testbench
description lists the rules that stay unchecked, with the reason.
