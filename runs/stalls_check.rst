Stalls run: the input check
===========================

The stalls run holds ``form_out_ready`` low, sends six 1,024-bit forms and
polls STATUS until it reads 0x22f, both queues full. Its check then failed if
any limb was taken after that read. The RTL is the frozen one (609ae07)
throughout.

Cause
-----

STATUS can read 0x22f while the engine is still copying the head of the
input queue into its banks, because that form counts in ``input_forms`` until
its last limb has been read. Once the copy ends, the queue has room again and
the form waiting in the input buffer goes on into it. A copy of the RTL in the
build folder with display statements in ``form_queue`` and
``sequencer_config`` showed this window lasting 55 core cycles (cycles 12,061
to 12,116 of the run), while the bench's STATUS reads reached the core every
85 core cycles, at 12,060 and 12,145. At the sign-off period of 1.176 ns the polls happen to miss the
window, so the run passed, but a small change of the clock ratio moves a poll
into it. The old check then fails on the clean RTL:

.. code-block:: text

   +period_ns=1.170  limbs taken while both queues were full: 5 forms and 20 limbs before, 6 and 4 after
   +period_ns=1.190  limbs taken while both queues were full: 5 forms and 4 limbs before, 6 and 4 after
   +period_ns=1.200  limbs taken while both queues were full: 5 forms and 31 limbs before, 6 and 4 after

The interface description did not settle the case either. It said that
``form_in_ready`` is low when both queues are full, which the RTL does not
do, since its input buffer takes up to four limbs of the next form and the
copy window above reopens the queue.

Fix
---

The interface description now states the rule in its Queues section. With
``form_out_ready`` held low from an empty engine, the engine takes five forms
and four limbs of a sixth and no more, and ``form_in_ready`` stays low until
the output queue has room. The STATUS table gives when each queue field
counts a form. The stalls run checks that rule instead of the limbs taken
after the read. At the first 0x22f the forms and limbs taken must not pass
the room, and 1,000 core cycles later they must fill it exactly while STATUS
still reads 0x22f. The known weakness is removed from the testbench
description.

Mutant
------

The project keeps no mutant patches, so the mutant is given here. It was
applied to a copy of ``rtl/`` in the build folder and never committed. The
input buffer then offers ``form_in_ready`` for one limb more than it holds,
which takes a fifth limb of the sixth form with both queues full:

.. code-block:: diff

   --- rtl/form_input.sv
   +++ rtl/form_input.sv
   @@ -140,7 +140,7 @@
          port_open <= 1'b0;
        end else begin
          form_in_ready <= configured
   -                     & ((buffer_count + 3'(accepted) + 3'(form_in_ready)) < 3'(DEPTH))
   +                     & ((buffer_count + 3'(accepted) + 3'(form_in_ready)) <= 3'(DEPTH))
                         & (!input_hold | open_after);
          ready_seen <= form_in_ready;
          port_open <= open_after;

The stalls run (``+test=stalls +seed=3``) on the mutant fails at the first
0x22f:

.. code-block:: text

   [14433.718 ns] both queues full, STATUS 0x22f
   [14433.718 ns] 5 forms and 5 limbs of the next taken
   %Error: squaring_engine_tb.sv:195: ... [14433.718 ns] 5 forms and 5 limbs of the next taken with no result out, room for 5 and 4

The same run on the clean RTL passes:

.. code-block:: text

   [14433.718 ns] both queues full, STATUS 0x22f
   [14433.718 ns] 5 forms and 4 limbs of the next taken
   [15609.048 ns] 5 forms and 4 limbs of the next taken
   BENCH PASS

Note that the old check did not catch this mutant at 1.176 ns. The fifth
limb was taken before the first 0x22f read completed, and the run failed
only later on a wrong result limb.

=======================================  ===================  ===================
stalls run                               old check            new check
=======================================  ===================  ===================
clean RTL, 1.176 ns                      pass                 pass
clean RTL, 1.170, 1.190 and 1.200 ns     fail (all three)     pass (all three)
mutant, 1.176 ns                         fail on result data  fail on the room
mutant, 1.170, 1.190 and 1.200 ns        fail                 fail on the room
=======================================  ===================  ===================

The bench of commit 4f42b9e gave the lines above. The pace check added
later (``runs/interface_rules.rst``) catches the same mutant earlier in the
stalls run, because five limbs of one form then wait in the input buffer
before any of them enters the queue:

.. code-block:: text

   [ 7124.208 ns] form_in_ready low for 4 cycles at limb 5 of a form

Not run
-------

These runs were built through the simulator's Verilator front end
(``$(VERILATE)``) with the options of ``tests/debug/bench.sh``. The stalls
run was not run on the netlists or in four-state simulation, and the other
periods are not part of the sign-off list. The whole bench through the
sign-off command is recorded in ``runs/interface_rules.rst``.
