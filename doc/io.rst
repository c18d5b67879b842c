I/O and clock-domain units
==========================

Forms enter the engine through ``form_input`` and results leave through
``form_output``. Both units work in the core domain and share the queue SRAM
of ``form_queue``, which holds up to two input forms and two results when the
engine or the receiver is slower than the streams. Software reaches the
engine through ``apb_slave`` in the APB domain, and every access to a core
register crosses to the sequencer through ``domain_bridge``. The wrappers
``clock_gate``, ``sync_2ff`` and ``reset_sync`` hold the only clock gate
cells and synchronizer flops of the design.

Every stream port is registered. The result data, tag, last and error flags
come straight from flops, ``form_in_ready`` and ``form_out_valid`` are each a
flop ANDed with the inverted synchronized core reset, and the input data,
valid, tag and last go straight into flops. ``form_out_ready`` also decides
whether the result register loads, which is the only way a registered output
can hold its limb while the receiver is not ready.

Form input
----------

An accepted limb is registered at the port and enters a four-entry skid
buffer in the next cycle. The ready register ``ready_offer`` is computed one
cycle ahead: it is set only when the buffer can take every limb that may
still arrive, that is when the buffer count, the limb in the port register
and the limb that the current ready may admit add up to less than four. The
stream therefore runs at one limb per cycle without bubbles, and
``form_in_ready`` is low whenever ``configured`` is low.

``form_in_ready`` is ``ready_offer`` ANDed with the inverted reset, so it
falls in the cycle in which the synchronized reset rises, the second rising
edge after ``core_rst_n`` falls, and stays low until the commit after the
reset. The unit is reset on the third edge. Limbs accepted on the first two
edges are lost with their form, and no limb is accepted on a later edge of
the reset.

The first limb of a form decides where the form goes. If RECV is waiting and
the input queue holds no form, the form is written straight into slots 0
(a), 16 (b) and 1 (c) through the transfer port, LIMBS limbs each, and RECV
ends with it. Otherwise the form is written into the input queue, provided
the queue has room for it, and a later RECV copies it from the queue into the
same slots. Forms are always taken in arrival order.

The limb count and the sign of a are checked as the limbs pass. A form whose
count at ``form_in_last`` is not 3·LIMBS, or whose a is zero or negative, is
reported with ``recv_error``. Its limbs beyond the 3·LIMBS-th are discarded,
and a malformed form taken from the queue is released without being read.
The tag of a form is the tag of its first limb.

``input_hold`` stops new forms. A form already under way is let in up to its
last limb, and then ``form_in_ready`` stays low while the hold is high.
``input_held`` rises once ready is low, no limb can still arrive and no form
is partly received. The sequencer must lower ``configured`` only while
``input_held`` is high or in reset, so that no limb is ever accepted in a
cycle where ``configured`` is low.

=================  ===  =====  ==============================================
port               dir  width  function
=================  ===  =====  ==============================================
clk, reset         in   1      core clock, synchronized core reset
scan_en            in   1      test enable of the clock gates
form_in_valid      in   1      stream port
form_in_ready      out  1      stream port, ``ready_offer`` gated with reset
form_in_data       in   64     stream port
form_in_tag        in   8      stream port, taken from the first limb
form_in_last       in   1      stream port
configured         in   1      forms are accepted only while high
limbs              in   5      LIMBS, stable while a form is in flight
input_hold         in   1      stop taking new forms
input_held         out  1      ready is low and no form is partly received
input_busy         out  1      a form is received or queued and not yet
                               taken by RECV
recv_request       in   1      held high until recv_done
recv_done          out  1      one-cycle pulse, the cycle after the last
                               transfer write
recv_tag           out  8      tag of the form, valid with recv_done
recv_error         out  1      malformed form, valid with recv_done
xfer_valid         out  1      transfer port, writes only
xfer_write         out  1      constant 1
xfer_slot          out  5      0, 16 or 1
xfer_limb          out  5      limb index within the slot
xfer_write_data    out  64     limb
queue_*                        client port of the input queue (below)
=================  ===  =====  ==============================================

``recv_request`` must fall in the cycle after ``recv_done``. The unit does
not start a new RECV in the cycle of ``recv_done``.

Form output
-----------

When SEND starts, the unit looks at the output queue and at the registered
``form_out_ready``. If the queue is empty and ready is high, the result is
streamed straight from the banks, and ``send_done`` follows the last bank
read. Otherwise the result is copied into the output queue, after waiting for
room if the queue holds two results, and ``send_done`` follows the last
queue write. Queued results leave in order ahead of any later result.

Each result is walked limb by limb through slots 0, 16 and 1. A limb below
the slot length is read from the banks, and a limb at or above it is made up
as the sign extension of the slot. An error result is made of 3·LIMBS zero
limbs with ``form_out_error`` high on every limb. It is never read from the
banks, and in the queue it takes a record but no words.

The bank reads, the queue reads and the made-up limbs all pass through one
three-stage pipeline, so that they reach the five-entry stream buffer in
issue order. A limb is issued only when the buffer can hold every limb in
the pipeline, so the output runs at one limb per cycle without bubbles while
the receiver is ready. Bank data is taken exactly two cycles after the read
request, and ``xfer_read_valid`` is not used. Copies into the queue have
their own pipeline and five-entry buffer, so a copy and a queued result can
move in the same cycles.

The stream buffer feeds the result register, whose valid flag
``valid_offer`` holds while ``form_out_ready`` is low. ``form_out_valid`` is
``valid_offer`` ANDed with the inverted reset, so it falls in the cycle in
which the synchronized reset rises, the second rising edge after
``core_rst_n`` falls, and stays low until the commit after the reset. The
unit is reset on the third edge. Limbs taken on the first two edges are lost
with their result, and no limb is taken on a later edge of the reset.

=================  ===  =====  ==============================================
port               dir  width  function
=================  ===  =====  ==============================================
clk, reset         in   1      core clock, synchronized core reset
scan_en            in   1      test enable of the clock gates
form_out_valid     out  1      stream port, ``valid_offer`` gated with
                               reset
form_out_ready     in   1      stream port
form_out_data      out  64     stream port, from a flop
form_out_tag       out  8      stream port, from a flop
form_out_last      out  1      stream port, from a flop
form_out_error     out  1      stream port, from a flop
limbs              in   5      LIMBS
send_request       in   1      held high until send_done
send_done          out  1      one-cycle pulse
send_tag           in   8      tag of the result
send_error         in   1      send an error result
send_length0..2    in   6      limbs held in slots 0, 16 and 1
send_sign0..2      in   1      sign of slots 0, 16 and 1
output_busy        out  1      a result is being sent or waits in the queue
xfer_valid         out  1      transfer port, reads only
xfer_write         out  1      constant 0
xfer_slot          out  5      0, 16 or 1
xfer_limb          out  5      limb index within the slot
xfer_write_data    out  64     constant 0
xfer_read_data     in   64     two cycles after the request
xfer_read_valid    in   1      not used
queue_*                        client port of the output queue (below)
=================  ===  =====  ==============================================

``send_request`` must fall in the cycle after ``send_done``. The sequencer
may overwrite the three slots from the cycle after ``send_done``.

Form queue
----------

The queue SRAM (``u_queue/u_ram``) holds the input queue in words 0 to 127
and the output queue in words 128 to 255. Each queue is a circular buffer of
limbs with a write base and a read base. A client addresses a limb by its
index within the form, and the queue adds the base. The tag, limb count and
error flag of each committed form are kept in two records for each queue.
Because two forms of 51 limbs take 102 words, a queue with a free record
always has room for a whole form.

A commit (the last limb of a form) advances the write base by the form's
limb count and adds a record. A release advances the read base by the head
record's count and frees it. Both take effect at the end of the cycle in
which they are asserted, so the next form can start in the following cycle.

The four requesters share the single SRAM port: input write (0), input read
(1), output write (2) and output read (3). Each cycle the port is granted to
the first requester after the last one granted, in that circular order, so a
requester that keeps its request is granted within four cycles whatever the
others do, and one that requests alone is granted every cycle. The grant is
combinational. Read data is registered at the macro output and is valid two
cycles after the grant.

==================  ===  =====  =============================================
port                dir  width  function
==================  ===  =====  =============================================
clk, reset          in   1      core clock, synchronized core reset
scan_en             in   1      test enable of the clock gates
in_write_request    in   1      write limb in_write_index of the open form
in_write_index      in   6
in_write_data       in   64
in_write_grant      out  1      the write is done in this cycle
in_open             in   1      a form is being written into the queue
in_commit           in   1      the form ends, with its record
in_commit_tag       in   8
in_commit_count     in   6      limbs written
in_commit_error     in   1      malformed form
in_read_request     in   1      read limb in_read_index of the head form
in_read_index       in   6
in_read_grant       out  1
in_read_valid       out  1      read_data holds the limb, two cycles later
in_release          in   1      the head form is consumed
in_head_*           out         record of the head form, valid with
                                in_head_valid
out_*                           the same for the output queue, without
                                out_open
read_data           out  64     read data of both queues
input_forms         out  4      forms in the input queue
input_full          out  1      no room for another input form
output_forms        out  4      results in the output queue
output_full         out  1      two results queued
==================  ===  =====  =============================================

APB slave
---------

The APB inputs are registered, and ``apb_prdata`` and ``apb_pslverr`` come
from flops. ``apb_pready`` is the register ``ready_offer`` ANDed with the
inverted synchronized APB reset, so it falls in the cycle in which that reset
rises, the second rising edge of ``apb_clk`` after ``apb_rst_n`` falls, and no
access completes on a later edge until the reset ends. An access starts when
the registered inputs show a setup phase, or show an access phase that has not
been answered yet, which is how an access that overlaps the end of an APB
reset is picked up and served with its own response. A register of the APB
domain is answered after one wait state, so the access takes three cycles. Any
other register is passed to ``domain_bridge``.

A core-register access that leaves the bus (``psel`` or ``penable`` low)
before its answer, as the master's reset makes it do, is noted in
``access_lost``. Its answer is dropped when it arrives, so an access cut by
an APB reset is never answered and no later access takes its response.

An address that is not word-aligned or lies outside the table of the
interface description completes at once with ``apb_pslverr`` high and no
effect, and a read returns zero. A read of a write-only register (CONTROL,
LIMB_DATA_HI) and a write to a read-only register are refused the same way,
because the interface description leaves them open. LIMB_SELECT keeps bits
4:0 and 8. A write to LIMB_DATA_HI is sent to the core as the limb
{LIMB_DATA_HI, LIMB_DATA_LO}. A read of SQUARINGS_LO or BUSY_CYCLES_LO that
is answered on the bus without error latches bits 63:32 of its answer into
SQUARINGS_HI or BUSY_CYCLES_HI.

============  ===  =====  ====================================================
port          dir  width  function
============  ===  =====  ====================================================
clk, reset    in   1      APB clock, synchronized APB reset
scan_en       in   1      test enable of the clock gate
apb_*                     APB ports of the engine
access_*                  request to ``domain_bridge`` (below)
============  ===  =====  ====================================================

Domain bridge
-------------

The bridge carries one access at a time with a four-phase handshake. Its APB
half holds the access in registers, raises ``request`` and keeps both stable
until ``acknowledge`` comes back. The core half sees ``request`` through a
``sync_2ff``, copies the access into core registers, pulses
``config_request`` and holds the fields until ``config_done``. It then keeps
the answer in registers and raises ``acknowledge``, which the APB half sees
through a ``sync_2ff``. The APB half takes the answer, lowers ``request`` and
completes the access, and the core half lowers ``acknowledge`` once it sees
the request low. A third synchronizer carries a core busy flag, and a new
request is raised only while both ``acknowledge`` and busy are seen low, so
an answer left over from an interrupted access is never taken for a new one.

The core half alone decides a refusal during a core reset. A request that
arrives, or waits in CORE_WAIT without ``config_done``, while ``core_reset``
is high is answered with a refusal (``acknowledge`` with the error flag and
zero data), which is held until the request falls. The core half returns to
idle in reset only once no request is left, so such a request never reaches
the sequencer after the reset. A request that the sequencer has already
finished when the reset comes is answered as usual. The APB half only waits
for ``acknowledge`` and does not see the core reset. A request reaches the
core half about three APB cycles after the setup phase plus two core cycles,
so an access set up in the last few APB cycles of a core reset may be refused
or served, and either way its answer and its effect agree.

An APB reset alone clears the APB half. An access whose request had reached
the core is completed there and takes effect, and one whose request had not
is lost. The next access waits until the core half is idle.

The time of a core access, from the setup phase to completion, is about
nine APB cycles plus the time the core takes to answer. The sequencer must answer
``config_request`` within 40 core cycles to keep every access within 16 APB
cycles. The testbench measured at most 14 cycles with answers of up to 45
core cycles.

==================  ===  =====  =============================================
port                dir  width  function
==================  ===  =====  =============================================
apb_clk, apb_reset  in   1      APB clock and synchronized reset
core_clk,           in   1      core clock and synchronized reset
core_reset
scan_en             in   1      test enable of the clock gates
access_request      in   1      one-cycle pulse from apb_slave
access_write        in   1      valid with access_request
access_address      in   6      APB byte offset / 4
access_write_data   in   64     {LIMB_DATA_HI, LIMB_DATA_LO} for a limb write,
                                else the write data in bits 31:0
access_limb         in   5      LIMB_SELECT bits 4:0
access_select_l     in   1      LIMB_SELECT bit 8
access_done         out  1      one-cycle pulse
access_read_data    out  64     the core's answer, stable with access_done
access_error        out  1      refused by the sequencer, or by the core
                                half in a core reset
config_request      out  1      one-cycle pulse to the sequencer
config_write,       out         held from config_request to config_done
config_address,
config_write_data,
config_limb,
config_select_l
config_done         in   1      one-cycle pulse
config_read_data    in   64     valid with config_done
config_error        in   1      valid with config_done
==================  ===  =====  =============================================

Clock gates
-----------

Each register group of these units that passes the power threshold of the
specification (section Clock gating) has a clock gate of its own. Each entry
of a buffer and each record of a queue has its own gate, which opens when
that entry is written. Every gate also opens during the reset of its domain
and while ``scan_en`` is high.

=============  ======================================  ==============================  =============================
unit           gates                                   registers                       open when, besides the reset
=============  ======================================  ==============================  =============================
form_input     ``g_buffer_entry[0..3].u_buffer_gate``  one entry of the skid buffer    a limb is accepted into the
                                                       (data, tag and last)            entry
form_input     ``u_form_tag_gate``                     ``form_tag``                    the first limb of a form
                                                                                       leaves the buffer
form_input     ``u_recv_tag_gate``                     ``recv_tag``                    RECV takes the tag of a form
form_output    ``u_result_gate``                       tag, error flag, lengths and    SEND starts
                                                       signs of the result
form_output    ``g_stream_entry[0..4].u_stream_gate``  one entry of the stream buffer  a limb is pushed into the
                                                                                       entry
form_output    ``g_copy_entry[0..4].u_copy_gate``      one entry of the copy buffer    a limb is pushed into the
                                                                                       entry
form_output    ``u_form_out_gate``                     ``form_out_data``,              a limb waits in the stream
                                                       ``form_out_tag``,               buffer
                                                       ``form_out_last``,
                                                       ``form_out_error``
form_queue     ``u_read_data_gate``                    ``read_data``                   a read of either queue is
                                                                                       pending
form_queue     ``u_in_write_base_gate``                write base of the input queue   a commit
form_queue     ``u_in_read_base_gate``                 read base of the input queue    a release
form_queue     ``g_in_record[0..1].u_record_gate``     one record of the input queue   a commit into the record
form_queue     ``u_out_write_base_gate``,              the same for the output queue   as for the input queue
               ``u_out_read_base_gate``,
               ``g_out_record[0..1].u_record_gate``
apb_slave      ``u_access_gate``                       the ``access_*`` request        an access starts
                                                       fields
domain_bridge  ``u_hold_gate``                         the held access (on             the APB half takes a request
                                                       ``apb_clk``)
domain_bridge  ``u_config_gate``                       the ``config_*`` request        the core half takes a request
                                                       fields
domain_bridge  ``u_response_gate``                     the held answer                 ``config_done`` arrives, or
                                                                                       the core half refuses a
                                                                                       request in a core reset
=============  ======================================  ==============================  =============================

The result port registers load only while ``form_out_ready`` lets a limb
leave, and the path from that port is too late for a gate's enable. Their
gate therefore opens whenever a limb waits in the stream buffer, which covers
every load, and ``form_out_ready`` still selects between the new limb and the
held one at the registers' D pins.

The three gates of ``domain_bridge`` keep the load condition at the D pins of
their registers as well. A gate is open during the reset of its own domain,
and without that condition a register that the other domain reads would
take a new value during that reset.

Wrappers
--------

``clock_gate`` (ports clk, enable, test_enable, gated_clk) instantiates the
integrated clock gate cell ``ICGx2_ASAP7_75t_R``. Every clock gate of the
design is an instance of it. ``sync_2ff`` (clk, data_in,
data_out) is two plain flops. ``reset_sync`` (clk, reset_n_in, reset_out)
shifts the inverted pin through two plain flops, so ``reset_out`` rises on
the second rising edge after ``core_rst_n`` or ``apb_rst_n`` falls and falls
on the second rising edge after it rises. These flops carry no reset and stay
out of scan. Every other flop of these units has a synchronous reset or none.

``sram_256x64`` holds one ``fakeram_256x64`` macro behind a ``clock_gate``.
The gate passes the clock edge that takes an access, and every edge while
the core reset or ``test_enable`` is high. The macro charges its clock pin
on every edge but does nothing in a cycle without an access, so its read data
holds whether the clock runs or not.

=============  ===  =====  ===================================================
port           dir  width  function
=============  ===  =====  ===================================================
clk            in   1      core clock
reset          in   1      synchronized core reset, opens the gate
test_enable    in   1      ``scan_en``, opens the gate
enable         in   1      an access in this cycle (the macro's chip enable)
write          in   1      the access writes
address        in   8      word
write_data     in   64     word to write
read_data      out  64     word read, one cycle after the access
=============  ===  =====  ===================================================

Verification
------------

``tests/unit/io/run.sh`` runs four testbenches, each under Verilator from a
random start state and in the project simulator from an unknown one. Every
clock gate is built from the RTL wrapper and the platform's model of the ICG
cell, and the unit testbenches hold ``scan_en`` low. Set ``SIMULATOR`` to the
simulator's compile-and-run command as tools/ gives it, or those runs count
as failed. Each testbench prints its phases and ends with the count of passed
and failed checks.

===================  ==========================================================
testbench            what it covers
===================  ==========================================================
form_input_tb        the three form units and a bank model: random gaps,
                     forms to the queue and straight to the banks, malformed
                     forms, holds, LIMBS of 17, 3, 1 and 6, both queues full,
                     a core reset in mid-traffic, bubble-free straight
                     forms, the grant bound of the queue
form_output_tb       straight and queued results, random back-pressure and
                     long stalls, error results, slot lengths and signs,
                     order, bank reads after send_done, a core reset in
                     mid-traffic, bubble-free straight results
apb_slave_tb         every register on two unrelated clocks against a
                     stand-in core, refusals and range errors, counter
                     latching, each reset alone in mid-access, the first
                     access after each reset, resets in every cycle of a
                     transfer, both resets together at 80 ns
wrappers_tb          gated pulse widths and test enable, the two-edge latency
                     of both synchronizers
===================  ==========================================================
