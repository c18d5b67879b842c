Testbench
=========

The top-level testbench ``squaring_engine_tb`` (``tb/squaring_engine_tb.sv``)
checks the squaring engine at its ports against the interface description, the
reference vectors in ``tests/cases/`` and the bench's own cases in
``tests/bench/``. It was written from the interface
description, the specification and the design review, without reference to the
RTL. The rules of the interface description for requests that meet were later
written from the frozen RTL's behaviour, and the checks of those rules follow
them. The same bench runs on the RTL and on the synthesized and routed netlists.
It instantiates the design once as ``dut``, overrides no parameter and never
looks inside it.

Running the bench
-----------------

The bench is built once with Verilator (``--binary --timing``) or the team's
simulator, and each run is one call from the repository root with its
plusargs. For example, with the design's file list from ``design.json`` and
the SRAM model in ``tb/models/``::

   verilator --binary --timing --top-module squaring_engine_tb -o tb \
       RTL_FILES tb/models/fakeram_256x64.sv tb/squaring_engine_tb.sv
   obj_dir/tb +test=stalls +seed=3 +period_ns=1.176

================  ===============  ==========================================
plusarg           default          meaning
================  ===============  ==========================================
``+test=``        ``single``       the run, from the table below
``+seed=``        1                seed of the bench's own random generator
``+period_ns=``   1.176            ``core_clk`` period in ns
``+vectors=``     ``tests/cases``  folder of the reference vector files
================  ===============  ==========================================

The bench's own cases are read from ``tests/bench/`` whatever ``+vectors=``
gives. ``model/make_bench_cases.py`` writes them.

The sign-off command adds ``+period_ns`` from the design description of the
grade: 1.176 for the 850 MHz grade (``design.json``), 1.000 for the 1 GHz
grade (``design_1ghz.json``) and 0.909 for the 1.1 GHz grade
(``design_1100mhz.json``), so the same runs pass at every period. ``make
bench`` runs them at 1.176 ns, ``make bench-1ghz`` at 1.000 ns and ``make
bench-1100mhz`` at 0.909 ns.

A run passes when its last line is ``BENCH PASS``. Every mismatch is reported
with ``$error`` and its time, and a run that finds one ends with
``BENCH FAIL`` (in Verilator the first ``$error`` ends the run). The bench
writes no files. The sign-off list of runs is:

.. code-block:: text

   "+test=single", "+test=workload", "+test=backpressure +seed=1",
   "+test=small", "+test=reduction", "+test=review", "+test=malformed",
   "+test=apb", "+test=core_reset", "+test=apb_reset +seed=2",
   "+test=both_resets", "+test=stalls +seed=3"

Structure
---------

``core_clk`` runs at ``+period_ns`` and ``apb_clk`` at 10 ns with a phase of
3.718 ns, so the two clocks never share an edge. Every input changes on the
falling edge of its clock, and the outputs are sampled there, which keeps the
bench free of races on zero-delay netlists.
``scan_en`` is held low in every run, so each clock gate follows its
enable.

The form driver sends queued forms limb by limb. It drives the tag only on the
first limb and a random tag on the others, because the engine takes the tag
from the first limb. When asked, it leaves random gaps between limbs (never
withdrawing a limb that is offered) or stops at a given limb of a form. The
result monitor drives ``form_out_ready`` always high, stalled, or at random
with bursts of 20 to 420 stalled cycles. It compares the data, tag, last flag
and error flag of every result limb with the expected words of the vector
record, and takes the expected results in the order the forms were sent, so a
result out of order fails on its tag. Runs that send one form several times
give each copy its own tag.

The APB master is a single process that runs each access with a setup phase
and an access phase, and waits for ``apb_pready``. An APB reset ends its
access at once without a response, as the master's own reset would. An
access can start in the same cycle that a reset ends.

The following checks are active in every run once the first reset has acted.

======================================  ========================================
check                                   rule in the interface description
======================================  ========================================
result limbs equal the vectors          Forms, Error results
tag, last and error on every limb       Forms, Error results
results in arrival order                Queues
result held while ``form_out_ready``    Forms
is low
``form_in_ready`` low while not         Configuration
committed
``form_in_ready`` and                   Core reset alone
``form_out_valid`` low from the second
core edge of a core reset until the
commit
``apb_pready`` low from the second      APB reset alone
``apb_clk`` edge of an APB reset until
the pin rises
``form_in_ready`` low for at most       Requests that meet
three cycles in a row from the fifth
limb of a form to its last, while
``form_in_valid`` is high
``form_out_valid`` low for at most      Requests that meet
three cycles in a row inside a result,
while ``form_out_ready`` is high
every access completes within 16        APB registers
``apb_clk`` cycles
pslverr as each access expects          APB registers, Configuration
refused reads return zero               APB registers
counters after each group of forms      Counters
(FORMS_IN, FORMS_OUT, ERRORS,
SQUARINGS, BUSY_CYCLES), and
BUSY_CYCLES still once STATUS.busy
reads low
STATUS fields agree with each other     APB registers
======================================  ========================================

Configuration follows the interface description: LIMBS, ITERATIONS, every
limb of D and of L through LIMB_SELECT, LIMB_DATA_LO and LIMB_DATA_HI, then a
commit. The bench then reads back LIMBS, ITERATIONS, LIMB_SELECT and STATUS.
After each group of forms it waits for STATUS.busy to fall and compares the
counters with what it sent since the commit. It reads BUSY_CYCLES twice, and
the two values must agree. For a group with error results,
SQUARINGS must lie between the squarings of the valid forms and the squarings
of all forms, because the squarings of a form stop at its first error.

Cycle counts
------------

The single, workload, small, reduction, review and malformed runs also check
the cycles of every result against a figure in the bench. A result's cycles
run from the first limb of its form, or from the last limb of the result
before it if that left later, to its own last limb. The figures are those of
the RTL of commit 663fe39, which gives the same counts at the 850 MHz and
1.1 GHz grades' periods (``runs/functional_faults_2_3.rst``). A change
that costs even one cycle fails these runs, so a change of the RTL or the
program that moves cycles must renew the figures. The other runs have output
stalls, input gaps or APB accesses against the forms, whose cycles move with
the clock periods, so they are not checked.

Each checked run prints the cycles of every result.

Runs
----

===============  ============================================  ===================
run              stimulus and checks                           covers
===============  ============================================  ===================
single           One 1,024-bit squaring (``single.mem``).      DR5, Forms
workload         The four 1,024-bit forms of                   DR1, DR3, DR4,
                 ``workload.mem``, 16 squarings each, output   Counters
                 always ready. SQUARINGS must read 64 and
                 BUSY_CYCLES at least half the measured
                 cycles. Prints the figure below.
backpressure     ``backpressure.mem`` with random output       DR4, Queues
                 stalls and 30% input gaps, then five copies
                 of the 1,024-bit form, until STATUS shows
                 input_full. Results in order.
small            ``small.mem``: D = -3 with (1, 1, 1),         DR5, DR9
                 (101, 1, 101) and more, at LIMBS 1 and 2,
                 reconfigured between groups.
reduction        ``reduction.mem``: several reduction steps    Function
                 and G > 1, at 2 to 17 limbs.
review           ``review.mem``: (3, 1, (1 - D) / 12), a       DR8, DR9, R1
                 sweep of a, the 1,023-bit case and the
                 (a, 1, c) form with a quotient near 2^500.
                 Then ``close_operands.mem``: three forms
                 whose a and \|b\| are two or three apart
                 in their top 64 bits.
malformed        ``malformed.mem``: one limb short, one long,  DR5, Error results
                 a = 0, a negative, results that do not fit;
                 the ERRORS counter; then a valid form again.
                 Then ``envelope.mem``: two squarings each of
                 the principal-form cases of 1 - 2^1024 and
                 -2^1024 and of four forms of another
                 discriminant whose first square has a c of
                 1,023 or 1,024 bits, all error results.
apb              Reset values (BUSY_CYCLES 2), ID, SCRATCH,    R3, APB registers,
                 read-only and write-only registers,           Configuration,
                 unmapped and misaligned addresses, range      Counters, Requests
                 errors, writes to every read-only register    that meet
                 and reads of CONTROL and LIMB_DATA_HI
                 refused with zero data, configuration
                 refused while a form is in flight (the
                 form's result proves that D was not
                 changed), counters read low then high
                 while they move, a write of 0 to CONTROL
                 changing nothing, the commit clearing the
                 counters, a commit without pslverr right
                 after a refused LIMBS write and after a
                 LIMB_DATA_HI write refused during a form,
                 a configuration write clearing
                 ``configured``. Last, at LIMBS 1, an
                 ITERATIONS write, a commit and a limb
                 write of D (with its own value) are each
                 raced against the first limb of a form in
                 every core cycle of the access. An
                 accepted ITERATIONS or limb write must see
                 no limb taken, and after a commit FORMS_IN
                 must read 1 if it was accepted, or one
                 more than before if it was refused.
core_reset       A core reset of 80 ns with one result partly  DR10, DR11, R4,
                 received, one form in mid-squaring and one    Core reset alone
                 partly sent. A STATUS read and an
                 ITERATIONS write during the reset must be
                 refused. The access right after it reads
                 the reset values, ``form_in_ready`` stays
                 low until the commit, and D and L are kept.
                 A second core reset in mid-squaring, with
                 a SCRATCH read inside it, is followed at
                 once by an access, SCRATCH, LIMB_SELECT
                 and LIMB_DATA_LO read as written before
                 it, and a checked squaring. BUSY_CYCLES
                 reads 2 after the first reset. Last, a
                 LIMBS write of 5 and a commit set up 20 to
                 80 ns before the end of a 100 ns core reset
                 in 2 ns steps must each get pslverr and
                 leave LIMBS 17 and ``configured`` low, or
                 complete and take effect.
apb_reset        An APB reset of 80 ns in the access phase of  APB reset alone
                 a STATUS read, with three forms in flight
                 under random stalls. The access right after
                 it is served, the APB registers read their
                 reset values, the configuration stays and
                 every result is right. Then an APB reset in
                 each of the first ten access cycles of a
                 FORMS_OUT read, with the bus idle at the
                 first edge and an ID read or a FORMS_IN
                 write set up at the second. That access
                 must get its own answer (ID, or pslverr)
                 after the reset ends.
both_resets      Both resets from time zero for exactly 80 ns  R2, Resets
                 with no earlier reset, an access in the
                 first cycle after them, then a full
                 configuration and squaring. Then each reset
                 alone, and both, asserted in every core
                 cycle of a LIMBS read, each followed by an
                 access in the first cycle after it and a
                 checked squaring at LIMBS 1. The same
                 sweep over an ITERATIONS write of a new
                 value, after which a core reset must leave
                 ITERATIONS 1 and ``configured`` low, and
                 an APB reset alone either the new value
                 with ``configured`` low or the old one
                 with it high. Last, both resets a third of
                 their length apart, core first and APB
                 first, across an ITERATIONS write.
stalls           The output held stalled until STATUS shows    DR4, Queues
                 both queues full (STATUS 0x22f). The input
                 may never pass the room of five forms and
                 four limbs of the sixth, and 1,000 cycles
                 later it must fill that room exactly, with
                 STATUS still 0x22f, FORMS_IN 3 and
                 FORMS_OUT 2. Then the queues drain through
                 random stalls, and four more forms follow
                 with input gaps. Last, with two results
                 queued and the input queue empty (STATUS
                 0x20b), four forms are sent at full rate
                 and the output opens at the tenth limb,
                 so that both streams share the queue SRAM
                 for at least 40 cycles.
===============  ============================================  ===================

The workload run prints ``FIGURE cycles_per_squaring N``, where N is the number
of core cycles from the first accepted input limb to the last accepted result
limb, divided by the 64 squarings and rounded up. The specification's goal is
3,000 at four or more lanes.

Run times
---------

The sign-off command builds the bench with Verilator and runs the twelve runs
one after another. It allows no more than twelve runs, so new checks join an
existing run. Gate-level simulation and the mutant check repeat the runs, so
all runs together must stay under 40 seconds. The times below are Verilator's
wall time for each run on the RTL, as the sign-off command builds it, the
median of three bench runs of the sign-off command in
``runs/bench_mutants.rst``.

================  =============  ===========
run               simulated      wall time
================  =============  ===========
single            11 us          0.14 s
workload          221 us         3.1 s
backpressure      35 us          0.44 s
small             38 us          0.37 s
reduction         64 us          0.62 s
review            59 us          0.69 s
malformed         282 us         2.9 s
apb               408 us         4.2 s
core_reset        63 us          0.74 s
apb_reset         23 us          0.29 s
both_resets       466 us         4.8 s
stalls            74 us          1.0 s
total                            19.3 s
================  =============  ===========

The wall times were taken on commit 96f7bdb with an eight-thread sign-off
run beside the bench. The workload, the envelope forms of the malformed run
and the sweeps of the apb and both_resets runs take most of the time. The
workload is the specification's four 1,024-bit forms of 16 squarings and is
not shortened.

Watchdogs
---------

Every wait in the bench is bounded. A stream that makes no progress for
20,000 core cycles for each squaring of the current form fails the run, and
so does any run that has not finished after 4 ms of simulated time. Files
that are missing, end without an end record, or hold a record of an unknown
kind fail the run before any form is sent.

Reading of the interface
------------------------

Where the interface description leaves a behaviour open, the bench checks
only what it states. Reserved register bits are not checked, and LIMB_SELECT
is compared under the mask of bits 8 and 4:0. Where the outcome of two
requests that meet depends on their order, the bench accepts each outcome
that the interface description gives.

The following rules of the interface description are not checked by the
bench:

==========================================  =====================================
rule                                        reason
==========================================  =====================================
A LIMB_DATA_HI write cut by a core reset    Either outcome is allowed, and D and
may or may not store its limb               L cannot be read back.
The latched counter halves keep their       The bench cannot make a high half
values through a core reset                 other than zero in a run of
                                            milliseconds. The APB unit test
                                            checks it with a stand-in core.
A queue SRAM requester waits at most        Only four requesters at once reach
three cycles                                the bound, and the engine never reads
                                            its input queue while it copies a
                                            result. The bench checks the pace
                                            that follows at the ports and saw
                                            waits of one cycle. The unit test of
                                            the form units checks the grant
                                            bound itself.
A commit cut by a core reset                The sweeps cut an ITERATIONS write,
                                            which takes the same hold. The one
                                            cycle in which a commit clears the
                                            counters is not swept.
Both resets released in the reverse order   The staggered resets are released in
of their assertion                          the order they were asserted, to keep
                                            both_resets short.
==========================================  =====================================

The stream ports are judged from the falling edge of ``core_clk`` after the
second rising edge after ``core_rst_n`` falls, when the synchronized reset
is high and the logic behind the ports is reset on the next edge, so a limb
that changes hands on any edge at which that logic is in reset fails the
run. ``apb_pready`` is judged the same way on ``apb_clk``.

The counter checks
------------------

Release 1.2 changed the counter rule, and its bench, which the lock holds
from then on, checks it. It keeps the twelve runs and every check above,
except that the stalls run expects FORMS_OUT 0 with both queues full, and
adds these checks of ``doc/interface.rst``, Counters:

=====================================  ===========  ==========================================
check                                  run          what must hold
=====================================  ===========  ==========================================
FORMS_OUT and ERRORS with both         stalls       FORMS_IN 3, FORMS_OUT 0, ERRORS 0
queues full
counters after the first drain         stalls       FORMS_IN, FORMS_OUT and ERRORS equal the
                                                    forms sent
FORMS_OUT with a last limb held at     apb          the count leaves the held result out
the port
the edge of the count                  apb          a last limb taken at each offset of a read
                                                    counts from the edge the interface gives
a commit right after a last limb       apb          the count of that result is neither lost
                                                    nor doubled
=====================================  ===========  ==========================================

Release 1.2 made the change by an ECO and patched its bench into a copy in
the build folder; at that release's commit the same checks were seen to fail
on the frozen RTL in the apb and stalls runs (``runs/eco1_counters.rst``).
From release 2.0 the RTL and the committed bench carry the change, and
``make bench`` and ``make bench-1ghz`` run them.

