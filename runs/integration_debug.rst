Integration debug of the top level
==================================

The first run of the top-level testbench failed in ``test=single`` at
28.7 us with the first result limb zero (``data 0x0000000000000000, expected
0x82f6bc16501e8e04``). Every unit had passed its own test, so the fault lay
between units or between the microcode and the datapath.

Method
------

The harness in ``tests/debug/`` runs ``squaring_engine`` under Verilator with
the behavioural SRAM model (``tb/models/fakeram_256x64.sv``) and the kit's
clock gate cell. It configures the engine over APB and streams the forms of a
vector file as the interface description says. Through hierarchical
references it prints every instruction that retires, every stream operation
as the stream control takes it (sources, their slot states, shift and
matrix), every completion (new slot states with the value read back from the
banks, compare flags, and the matrix and flags of a LEHMER), and RECV and
SEND. ``tests/debug/model_trace.py`` prints the same trace from the engine
model, which it drives without changes. You compare the two with::

   sh tests/debug/run.sh tests/cases/single.mem        # every form of a file
   sh tests/debug/run.sh tests/cases/workload.mem 2    # form 2 only

The script prints the first line where the traces differ, with the lines
around it, and fails unless the traces agree and both sides give the expected
result of every form. Set ``RTL_OVERRIDE`` to a folder of edited copies to
try a fix on files that you cannot change in place. The script was seen to
fail on the original RTL (below) and on a copy of ``single.mem`` with one
expected bit flipped.

Divergences
-----------

**Slot L read back wrong.** The first divergence was line 10 of the single
trace, ``COPY L, L``::

   RTL     5 COPY done d15=17/1/0/1087 v=-0x77ed9a9e00fe8e2712a04a8b...
   model   5 COPY done d15=5/0/0/256 v=0xa20aca51f297731c6b81e898...

Slot L held the SRAM's start-up contents. The configuration port writes D
and L while RECV waits for the first form, and the transfer port multiplexer
in ``rtl/squaring_engine.sv`` gave the port to ``form_input`` whenever
``recv_request`` was high, so every limb write of D and L was dropped. The
sequencer description gives the port to the configuration port while
``config_xfer_valid`` is high, and form_input is held at that time, so the
multiplexer now lets ``config_xfer_valid`` win.

**Left shift in place.** The next divergence was line 375, in the first
Newton step of the reciprocal::

   RTL     322 SHL done d6=1/0/1/0 v=0x0
   model   322 SHL done d6=8/0/0/471 v=0x4000...0

``SHL POW, POW, R0`` shifted 1 by 470 bits. A left shift by k limbs reads
source limb i - k while it writes limb i, and the write of limb i reaches the
bank before the read of source limb i for any k above a few limbs. The
program had four such shifts, all with a register amount: the two chunk
shifts in ``divrem`` and the power of two and MU update in each Newton step.
They now write the free slots 3 (``WIDE0``) and 27 (``WIDE1``), and the power
of two is shifted straight from ``ONE0``, which also drops one SETI. The
specification's operand rules do not forbid an in-place SHL, and the
assembler does not check it. Shifts by less than a limb in place, such as
``SHL TWO61, TWO61, 61`` and ``SHL NUM, NUM, 1``, are safe.

After both fixes the RTL and model traces agree on every form of every
vector file. The model tests (``tests/model/run.py``) pass with the new
program (438 comparisons), which takes 343 words and gives 5,259 cycles a
squaring at four lanes on the model, against 5,267 before.

Results
-------

Harness, all forms of each file, traces and results:

==============  =====  ==============  =============
vectors         forms  before          after
==============  =====  ==============  =============
single          1      fails, line 10  agrees, 859
small           15     not run         agrees, 9,916
reduction       11     not run         agrees, 14,107
review          10     not run         agrees, 7,552
malformed       7      not run         agrees, 1,454
workload        4      not run         agrees, 52,918
fallback        6      not run         agrees, 4,303
backpressure    8      not run         agrees, 3,801
==============  =====  ==============  =============

The counts after are trace lines. The harness also agrees when it is built
from the committed RTL alone.

Testbench runs after the fixes, built from the committed RTL and testbench
with the sign-off command's build (``--only lock,design,bench`` runs only
``test=single``, the others were run from the same binary):

==============  ======  ======  ==============================================
run             result  wall s  first failure
==============  ======  ======  ==============================================
single          pass    0.7
workload        pass    20.5    ``FIGURE cycles_per_squaring 5715``
backpressure    pass    2.5
small           pass    2.3
reduction       pass    4.5
review          pass    4.7
malformed       pass    1.6
apb             pass    2.2
apb_reset       pass    1.6
core_reset      fail    0.8     ``form_in_ready 1, form_out_valid 1`` after
                                one edge of the core reset
both_resets     fail    0.8     ``form_in_ready 1`` after one edge of a core
                                reset in the sweep
stalls          fail    0.3     ``STATUS 0x21f with both queues full``
==============  ======  ======  ==============================================

Before the fixes only ``single`` was run, and it failed. Every result limb
that the failing runs checked was right. Their failures are disagreements
between the testbench and the documents, not wrong results:

- The interface description (section "Core reset alone") lets
  ``form_in_ready`` and ``form_out_valid`` fall on the third rising edge of
  ``core_clk`` after ``core_rst_n`` falls, and the RTL does so. The testbench
  checks them from the first edge.
- ``input_full`` is set while one form waits in the input queue and a second
  is being written into it, because the queue then has no room for a form,
  which is how the interface description defines the bit. The stalls run
  waits for both full bits and then expects STATUS 0x22f, but the bits are
  both set one form earlier, with STATUS 0x21f.

With the first check moved to the third edge in a copy of the testbench,
``core_reset`` and ``both_resets`` pass.

Cycle count
-----------

The workload run measures 5,715 cycles a squaring, against 5,259 on the
model and the requirement of 3,000. From the time stamps of the two traces
over the same 64 squarings, the RTL takes 457 cycles a squaring more than the
model. Each stream operation but MUL and SHR takes 1 to 4 cycles more than
the model's figure, a MAT about 4 more (21.6 against 17.6 on average, 4,043
of them) and a LEHMER 3 more, and each conditional branch costs what the
sequencer description gives rather than the model's single cycle.

Not checked
-----------

The harness runs only in Verilator, from one random start state, with the
output always ready and one form in flight at a time. Back-pressure, queued
forms and resets were checked only through the testbench runs above.
