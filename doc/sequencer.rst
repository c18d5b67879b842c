Sequencer
=========

The sequencer runs the microcode that squares a form. It fetches one 64-bit
instruction at a time from ``sequencer_rom``, executes scalar and control
instructions itself, hands every multi-limb operation to the stream control
and waits for it unless the operation runs in the background, and receives and
sends forms through ``form_input`` and ``form_output``. It also serves the
core side of the configuration port, so it holds LIMBS, ITERATIONS,
``configured``, the status bits and the counters. The instruction set and the
slot state are defined in the specification (sections Microcode and Slot
state). This description covers how the sequencer implements them and what
each instruction costs.

The RTL is ``rtl/sequencer.sv`` with three submodules:
``sequencer_fetch`` (fetch, hold register, decode-stage jumps and the
return stack), ``sequencer_slots`` (slot and region state) and
``sequencer_config`` (configuration, status and counters).

Pipeline
--------

The sequencer has three stages.

=========  ==================================================================
stage      work
=========  ==================================================================
fetch      ``rom_address`` comes from a register, and the ROM registers the
           word, so the word of an address is available one cycle later.
decode     The word is decoded into the execute registers. The slot state of
           fields a, b and d, R[b] for a shift held in a register, and M are
           read here, as the executing instruction leaves them. Jumps,
           calls, returns and backward branches change the fetch address
           here.
execute    Scalar results, flags and branch decisions are made here.
           Conditional branches that went against the prediction change the
           fetch address here. A multi-limb operation, RECV or SEND stays
           in execute until its completion.
=========  ==================================================================

Because decode reads every piece of state through the writes of the
instruction in execute, no instruction waits for the one ahead of it. A
GET or a branch on a slot that the previous operation wrote sees the new
state, and a SETM or MOVI just ahead of a multi-limb operation reaches its
matrix or shift field.

While an instruction waits in execute, the word in decode is kept in a hold
register and the ROM reads the next address again, so no cycle is lost when
the operation completes.

Instruction cost
----------------

The cost of an instruction is the number of cycles it adds to the program.
A multi-limb operation occupies execute from the cycle ``op_valid`` rises to
the cycle ``op_done`` is high, and the next instruction executes in the
following cycle, so the sequencer adds nothing to the stream control's own
count.

=====================================================  ======
instruction                                            cycles
=====================================================  ======
NOP, TICK, SETERR, MOVI, ADDI, ADDR, SUBR, CMPR,       1
CMPI, GET, SETM
BR or LOOP not taken, target ahead                     1
BR or LOOP taken, target at or behind the instruction  2
JMP, CALL, RET (also when the return stack faults)     2
BR or LOOP taken, target ahead                         3
BR or LOOP not taken, target at or behind              3
BRBITS                                                 as BR
multi-limb operation                                   ``op_valid`` to ``op_done``
background operation, stream control has room          1
LEHMER.W                                               1, or until the round's done
RECV, SEND                                             request to done
=====================================================  ======

A branch (BR, LOOP or BRBITS) is predicted taken when its target is at or
behind its own address, which suits loops. To keep a rarely taken branch cheap, point it
forward. A loop closed by a LOOP or a backward BR costs 2 cycles an
iteration and 3 on the way out.

Control flow
------------

LOOP tests R[a] before it writes R[a] - 1, so it branches unless R[a] is 1,
and a loop started with R[a] = n runs its body n times. A LOOP on R[a] = 0
runs about 2^32 times, so the microcode must not start one at zero.

The return stack holds four addresses. A CALL with four entries on the
stack, or a RET with none, is a return stack fault. The sequencer then sets
the form's error flag, empties the stack and jumps to address 1023
(``FAULT_ADDRESS``). The program must keep its error exit at that address,
which normally jumps to the code that sends the error result. A fault never
returns into the failed call chain.

Opcodes that are not in the instruction table execute as NOP, condition
codes above 21 never branch, and GET selectors above 9 give 0.

Flags and results
-----------------

========================  ====================================================
state                     written by
========================  ====================================================
LT, EQ, GT                CMPR and CMPI (signed), and CMP and DIVSTEP from
                          ``cmp_lt`` and ``cmp_eq`` at completion
M                         SETM, LEHMER and LEHMER.W (from the Lehmer unit)
                          and POPM (from ``result``) at completion
quotient count, NOQ,      LEHMER and LEHMER.W at completion
CERT, LZERO
overflow                  set by ``result.overflow`` at any completion, cleared
                          when RECV completes
form error (ERRF)         set by SETERR and by a return stack fault, loaded
                          from ``recv_error`` when RECV completes
========================  ====================================================

SETERR sets the flag only. Its code is for the microcode listing and is not
kept. The flags are sampled from the Lehmer unit and from ``result`` only
in the cycle ``op_done`` is high.

Slot state
----------

The state of the 32 slots and of the six spill regions is kept in
registers. At the completion of an operation it is written as follows.

============================================  ===================================
operation                                     state written
============================================  ===================================
COPY, NEG, ABS, ADD, SUB, SHL, SHR, SETI,     slot d from ``result.meta0``
MUL, MATROW
MAT, MATL, DIVSTEP                            slot d from ``meta0`` and slot c
                                              from ``meta1``
SPILL                                         region d from the state of slot a
FILL                                          slot d from the state of region a
CMP, LEHMER, LEHMER.W, PUSHM, POPM, RCP       none
============================================  ===================================

SPILL and FILL keep the state that the sequencer recorded, because a copy
through the cofactor store does not change it. When RECV completes, slots
0, 16 and 1 get len = LIMBS. When a commit completes, slots 31 and 15 get
the same. In both cases sign and zero are 0 and bits is 64·LIMBS - 1, the
largest a value of LIMBS limbs can need, until an operation rewrites the
slot. After a core reset every slot and region reads as zero.

Stream operations
-----------------

Opcodes 0x20 to 0x30, RCP (0x33), DIVSTEP (0x34) and MATL (0x36) are
issued to the stream control as one
``stream_op_t``, held from the cycle ``op_valid`` rises until
``op_valid`` and ``op_ready`` are both high.

===============  ==============================================================
field            value
===============  ==============================================================
opcode           the instruction's opcode
dst0             field d
src_l            field d, field c for DIVSTEP, or 15 for MATL
dst1             field c
src_a, src_b     fields a and b
meta_a           the state of slot a, or of region a for FILL
meta_b           the state of slot b
meta_l           the state of slot d (the bound slot of LEHMER), of slot c
                 for DIVSTEP (the quotient), or of slot 15 for MATL
shift            imm[11:0], or R[b][11:0] when use_reg is set
imm              the immediate
row              c[0]
region           a for FILL, d otherwise
lehmer_mode      c[1:0]
u0, v0, u1, v1   M
===============  ==============================================================

For MATROW with use_reg, the digit offset comes from R[c[5:3]], because
field b names the second source slot. DIVSTEP reads and writes its
quotient slot c, so the third read port of the slot state takes field c
for it. Field d equals field a in DIVSTEP, as the assembler writes it.

Background operations
---------------------

Bit 32 of the instruction word runs MAT, MATROW, MUL, ADD, SUB, COPY, NEG,
MATL and RCP in the background. The sequencer issues the operation as usual,
and it leaves execute in the cycle ``op_valid`` and ``op_ready`` are both high
instead of waiting for ``op_done``. On every other opcode the bit is ignored.

The stream control holds two operations, the running one and one waiting,
and completes them in issue order, so ``op_done`` keeps its order too. The
sequencer keeps the destinations of every background operation in flight in
a four-entry queue (slot d, and slot c for MAT). RCP writes no slot, so
its entry marks none and writes no state. While the queue is not empty,
each ``op_done`` belongs to its oldest entry, whose slot state is then
written from ``result``. A foreground operation completes only after
the queue has drained. A third background issue waits in execute with
``op_valid`` high until the stream control has room.

A slot is pending while an entry of the queue will write it. Decode holds
an instruction in the following cases, until the slots it names are no
longer pending.

==========================================  ==================================
instruction                                 waits for
==========================================  ==================================
GET with selector 0, 1 or 9                 slot a
BR with a condition from 12 to 15           slot a
BRBITS                                      slots a and b
any multi-limb operation                    slots a and b, slot d for
                                            LEHMER and slot c for DIVSTEP
BR on OVF, RECV, SEND                       an empty queue
MATL, LEHMER without bit 32                 the round of the last MATL,
                                            collected by LEHMER.W
==========================================  ==================================

A multi-limb operation waits because it takes the length of its sources at
issue. A MATL or a plain LEHMER waits for the windowed round because the
Lehmer unit runs one round at a time and keeps only the last results. The
release comes one cycle after the completion of the last entry
that writes the slot. A program that never sets bit 32 sees none of this
and runs with the costs above.

The pending mask (``pending``, one bit a slot) is a register. In each cycle
it is loaded from the queue entries that remain after that cycle's
completion, plus the destinations of the operation issued in it, so it
always equals the OR of the destinations in the queue. Decode then selects
the bit of a field straight from a flop, and the completion queue stays
off the path into ``take``. A second register, ``background_active``,
tells that the queue is not empty. The hold is decided in two ways. A word
that arrives from the ROM is checked on the ROM's output register against
``pending``, ahead of the multiplexer that selects the fetch hold register.
For a word that stays in decode, the hold of the next cycle is computed one
cycle ahead and registered (``hazard_held``), because nothing can issue
while it waits and the mask it will see is the one kept after the current
completion. ``sequencer_fetch`` tells which case applies with
``decode_held``. None of these registers changes the cycle in which a held
instruction is released.

The fields of ``op`` are loaded in every cycle in which the register is
free, and ``take`` sets only ``op_valid``. The fields hold while
``op_valid`` waits for ``op_ready`` and while a foreground operation runs,
because its completion writes the slot state of ``op.dst0`` and
``op.dst1`` and, for SPILL and FILL, uses ``op.region`` and ``op.meta_a``.

Windowed rounds
---------------

The stream control starts a Lehmer round of its own during every MATL. The
sequencer sets a round-pending flag when it takes a MATL and clears it in
the cycle after ``lehmer_done``. LEHMER with bit 32 (LEHMER.W) is not issued
to the stream control. It waits in execute until the flag is clear or
``lehmer_done`` is high, and then loads M, the quotient count and the flags
from the Lehmer unit, as LEHMER does at completion. The instruction behind
it executes in the cycle after ``lehmer_done`` at the earliest, and every
GET and branch behind it therefore sees the new round. A LEHMER.W that finds
no round pending completes at once with the unit's held results.

The round-pending flag enters the hold in the same two ways as the pending
mask. A held word sees the flag as it will be after the current cycle's
``lehmer_done``. A MATL also waits while slot L is pending, because it
takes the bit length of L at issue for its bound test.

Form transfers
--------------

RECV raises ``recv_request`` and holds it until ``recv_done``. At that
point the tag and the error flag of the form are taken, the overflow flag is
cleared, and the form counts as in flight until SEND completes. SEND raises
``send_request`` until ``send_done``, and drives ``send_tag``,
``send_error`` and the length and sign of slots 0, 16 and 1 from registers
that do not change while it waits.

The transfer port belongs to ``form_input`` while ``recv_request`` is high,
to ``form_output`` while ``send_request`` is high, and to the
configuration port while ``config_xfer_valid`` is high. ``xfer_enable`` is
the OR of the three, and it is never high while a multi-limb operation is
issued or running, in the background included.

Configuration port
------------------

Each request from the domain bridge is answered by a one-cycle
``config_done``. A read, and a write that is refused at once, are answered
in the cycle after the request. ``config_read_data`` carries the whole
64-bit counter for SQUARINGS_LO and BUSY_CYCLES_LO.

=====  ==============  ====================  ======================================
word   register        read                  write
=====  ==============  ====================  ======================================
1      CONTROL         refused               bit 0 set commits, bit 0 clear is
                                             accepted and changes nothing
2      LIMBS           LIMBS                 1 to 17
3      ITERATIONS      ITERATIONS            1 to 65,535
4      STATUS          status bits           refused
7      LIMB_DATA_HI    refused               limb index 0 to 16, stored in slot
                                             31 (D) or 15 (L)
8      SQUARINGS_LO    64-bit count          refused
10     BUSY_CYCLES_LO  64-bit count          refused
12     FORMS_IN        32-bit count          refused
13     FORMS_OUT       32-bit count          refused
14     ERRORS          32-bit count          refused
other                  refused               refused
=====  ==============  ====================  ======================================

The range checks apply to bits 31:0 of the write data. A refused access
returns ``config_error`` high, zero data and no effect. Every other answer,
a commit included, returns ``config_error`` low.

A write is refused at once while a form is in flight (``input_busy``,
``output_busy``, or the sequencer between RECV and SEND completion) or when
the value is out of range. Otherwise the sequencer raises ``input_hold``,
waits for ``input_held``, and checks for a form in flight again. If one is
there, the write is refused. If not, it takes effect as follows.

* LIMBS and ITERATIONS are written and ``configured`` is cleared. Done
  follows in the next cycle.
* A commit spends one more cycle, in which the counters are cleared and the
  state of slots 31 and 15 is loaded. ``configured`` is then set and done
  follows.
* A limb write requests the transfer port and stops decode from issuing
  further instructions. Once no multi-limb operation or SEND is in execute
  and no background operation is in flight, ``config_xfer_valid`` is high
  for one cycle with the slot, limb and data.
  ``configured`` is cleared and done follows in the next cycle.

``input_hold`` falls with done. While it is high, ``form_input`` keeps its
ready low and delivers no form.

Counters
--------

==============  =====  =============================================
counter         bits   counts
==============  =====  =============================================
SQUARINGS       64     TICK instructions
BUSY_CYCLES     64     cycles in which ``recv_request`` is low
FORMS_IN        32     RECV completions
FORMS_OUT       32     ``result_sent``, a last limb taken at the port
ERRORS          32     ``result_error_sent``, the same for an error result
==============  =====  =============================================

Each event is registered before it is counted, so a count appears one cycle
after its event. A core reset or a commit clears every counter, and a clear
wins over an event in the same cycle. The counters wrap.

Clock gates
-----------

The sequencer and its submodules hold 27 clock gates, one for each register
group that passes the power threshold of the specification (section Clock
gating). Each scalar register and each entry of the background queue has its
own gate. A gate opens in the cycles in which its registers load, and also
during the core reset and while ``scan_en`` is high.

================  ==============================================  ==============================  ==============================
module            gate                                            registers                       open when, besides the reset
================  ==============================================  ==============================  ==============================
sequencer         ``g_background_entry[0..3].u_background_gate``  one entry of the background     a background operation is
                                                                  queue                           issued into the entry
sequencer         ``u_execute_gate``                              the execute registers           decode hands an instruction to
                                                                  (immediate, target, next        execute
                                                                  address, state of slot a)
sequencer         ``u_op_gate``                                   the fields of ``op``            the register is free and loads
sequencer         ``g_register[0..7].u_register_gate``            one scalar register             the register is written
sequencer         ``u_quotient_gate``                             the quotient count              a LEHMER completes or a round
                                                                                                  is collected
sequencer         ``u_tag_gate``                                  the tag of the form in flight   RECV completes
sequencer_fetch   ``u_fetch_gate``                                ``fetch_address``               the fetch address moves
sequencer_fetch   ``u_hold_gate``                                 ``hold_word``,                  a word arrives that decode
                                                                  ``hold_address``                does not take
sequencer_fetch   ``u_stack_gate``                                the return stack but its        a CALL or RET without a fault
                                                                  bottom entry
sequencer_fetch   ``u_stack_bottom_gate``                         the bottom entry of the return  a CALL without a fault
                                                                  stack
sequencer_config  ``u_read_data_gate``                            ``config_read_data``            a request is taken
sequencer_config  ``u_iterations_gate``                           ITERATIONS                      an ITERATIONS write takes
                                                                                                  effect
sequencer_config  ``u_xfer_data_gate``                            ``config_xfer_data``            a limb write reaches the
                                                                                                  transfer port
sequencer_config  ``u_squarings_gate``                            SQUARINGS                       a TICK, or a commit
sequencer_config  ``u_forms_in_gate``                             FORMS_IN                        a counted event, or a commit
sequencer_config  ``u_forms_out_gate``                            FORMS_OUT                       a counted event, or a commit
sequencer_config  ``u_errors_gate``                               ERRORS                          a counted event, or a commit
================  ==============================================  ==============================  ==============================

Reset
-----

``rst`` is the synchronized core reset and acts synchronously. It sets the
program address to 0, empties the pipeline, the return stack and every
request, and clears the flags, M, R0 to R7, the slot states, the counters
and ``configured``. LIMBS returns to 17 and ITERATIONS to 1. A configuration
access pending at the reset is dropped, and the domain bridge refuses it and
passes no request on during the reset. The first access after the reset is
served normally.

Ports
-----

=====================  ===  =====  ==================================================
port                   dir  width  function
=====================  ===  =====  ==================================================
clk                    in   1      core clock
rst                    in   1      synchronized core reset, active high
scan_en                in   1      test enable of the clock gates
rom_address            out  10     microcode address, registered
rom_word               in   64     microcode word, one cycle after its address
op_valid               out  1      multi-limb operation issued
op_ready               in   1      stream control has room for the operation
op                     out  253    the operation (``stream_op_t``)
op_done                in   1      operation complete, one cycle
result                 in   171    completion state (``stream_result_t``)
lehmer_u0 to v1        in   4x32   Lehmer matrix, valid with ``op_done``
lehmer_qcount          in   7      quotients of the Lehmer round
lehmer_noq             in   1      the round accepted no quotient
lehmer_certain         in   1      the single quotient was proved
lehmer_zero            in   1      the round ended with B' = 0
lehmer_done            in   1      the Lehmer unit finished a round
recv_request           out  1      RECV waits for a form
recv_done              in   1      form written into slots 0, 16 and 1
recv_tag               in   8      tag of that form
recv_error             in   1      that form is malformed
input_hold             out  1      stop the input for a configuration write
input_held             in   1      the input is stopped with no form partly received
input_busy             in   1      a form is received or queued and not yet taken
send_request           out  1      SEND waits for the result to leave
send_done              in   1      result sent or copied into the output queue
send_tag               out  8      tag of the form
send_error             out  1      the result is an error result
send_length0 to 2      out  3x6    len of slots 0, 16 and 1
send_sign0 to 2        out  3x1    sign of slots 0, 16 and 1
output_busy            in   1      a result is being sent or is queued
result_sent            in   1      the result port took a last limb
result_error_sent      in   1      that limb belongs to an error result
xfer_enable            out  1      the transfer port belongs to a transfer client
config_xfer_valid      out  1      write one limb of D or L
config_xfer_slot       out  5      31 for D, 15 for L
config_xfer_limb       out  5      limb index
config_xfer_data       out  64     limb
config_request         in   1      configuration access, one cycle
config_write           in   1      the access is a write
config_address         in   6      register word (APB byte offset / 4)
config_write_data      in   64     write data, the whole limb for LIMB_DATA_HI
config_limb            in   5      limb index from LIMB_SELECT
config_select_l        in   1      the limb belongs to L
config_done            out  1      access complete, one cycle
config_read_data       out  64     read data
config_error           out  1      the access was refused
configured             out  1      the configuration is committed
limbs                  out  5      LIMBS, for the form ports
input_forms            in   4      forms in the input queue
output_forms           in   4      results in the output queue
input_full             in   1      the input queue is full
output_full            in   1      the output queue is full
=====================  ===  =====  ==================================================

The request fields of the configuration port must be held from
``config_request`` until ``config_done``.

Unit test
---------

The unit test in ``tests/unit/sequencer/`` runs the sequencer on a test
program of its own. ``test_program.py`` assembles the program into a test
``sequencer_rom`` and writes the list of events that the program must
produce, in order. Each event is a multi-limb operation with its expected
fields, the completion it gets and its latency, or a RECV or SEND with the
fields to check. A background event is taken at once and completes after
its latency, one at a time, with room for two, as in the stream control. An
event can also ask to arrive while a background operation runs or only
after all have completed. Marker operations on the taken and untaken paths show which
way every branch went, and the gap from the previous completion to each
event checks the instruction costs above. Stand-ins for the stream control,
the Lehmer unit and the form ports answer from the event list, and tasks
exercise the configuration port while the program waits. The sequencer's
clock gates are built from the RTL wrapper and the platform's model of the
ICG cell, with ``scan_en`` low.

You run it with ``tests/unit/sequencer/run.sh``. Set ``SIMULATOR`` to the
four-state simulator's command, which must take ``-f``, ``--top`` and
plusargs. The script runs the test in that simulator and in Verilator, and
once more with one expected value corrupted, which must fail. Each run
prints its progress and ends with ``N passed, N failed``. The test covers
every instruction class and branch condition, BRBITS both ways and at
equal bits, background operations two deep with a foreground one behind
them, the hold of GET, BR, BRBITS and a stream operation on a pending slot
and of BR on OVF, RECV and SEND behind a background operation, two
operations in flight that write one slot, a completion one cycle before,
in or after the next issue, bit 32 on an opcode that ignores it, CALL and RET four deep,
return stack overflow and underflow, LOOP forward and backward, TICK, GET
and SETM, slot and region state updates, RECV and SEND, the configuration
rules and counters, and a reset in the middle of an operation followed by a
full run and an access in the first cycle after the reset.
