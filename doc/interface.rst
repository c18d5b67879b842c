Squaring engine interface
=========================

You load the engine over APB with the discriminant D, its bound L, the limb
count LIMBS and the iteration count, commit the configuration, and then
stream forms in on the west side and results out on the east side. Each form
is squared ITERATIONS times and the reduced result leaves with the tag of its
form. Results leave in the order in which their forms arrived.

Ports
-----

=================  ===  =====  =========  ==========================================
port               dir  width  clock      function
=================  ===  =====  =========  ==========================================
core_clk           in   1                 core clock, 850 MHz
core_rst_n         in   1      async      core reset, active low
apb_clk            in   1                 APB clock, 100 MHz
apb_rst_n          in   1      async      APB reset, active low
form_in_valid      in   1      core_clk   input limb valid
form_in_ready      out  1      core_clk   input limb accepted
form_in_data       in   64     core_clk   input limb
form_in_tag        in   8      core_clk   chain tag, taken from the first limb
form_in_last       in   1      core_clk   last limb of the form
form_out_valid     out  1      core_clk   result limb valid
form_out_ready     in   1      core_clk   result limb accepted
form_out_data      out  64     core_clk   result limb
form_out_tag       out  8      core_clk   chain tag of the form
form_out_last      out  1      core_clk   last limb of the result
form_out_error     out  1      core_clk   the result is an error result
apb_psel           in   1      apb_clk    APB select
apb_penable        in   1      apb_clk    APB enable
apb_pwrite         in   1      apb_clk    APB write
apb_paddr          in   12     apb_clk    APB byte address
apb_pwdata         in   32     apb_clk    APB write data
apb_prdata         out  32     apb_clk    APB read data
apb_pready         out  1      apb_clk    APB ready
apb_pslverr        out  1      apb_clk    APB error
scan_en            in   1                 scan shift enable, 0 in func mode
scan_in            in   9                 scan chain inputs
scan_out           out  9                 scan chain outputs
=================  ===  =====  =========  ==========================================

Every output is driven from a flop, except ``form_in_ready``,
``form_out_valid`` and ``apb_pready``, each of which is a flop ANDed with the
inverted internal reset of its domain (Resets). ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` change only during an APB access phase.
``scan_out`` is low in the RTL and carries the chains after scan
insertion. The scan chain description lists the chains.

Forms
-----

A form is 3·LIMBS limbs of 64 bits: the LIMBS limbs of a, then those of b,
then those of c, each field least significant limb first, in two's
complement, sign-extended to LIMBS limbs. A limb transfers on a rising edge of
``core_clk`` where valid and ready are both high. While valid is high and
ready is low, the sender must hold the data, tag and last. The sender may
also lower valid before its limb is taken, and no limb transfers then. Ready
may fall between any two limbs. ``form_in_last`` marks the last limb of a
form, and ``form_in_tag`` is taken from the first limb.

A result has the same layout, with (A, B, C) in place of (a, b, c), and the
tag of its form on every limb. The engine holds the data, tag, last and error
of a result limb while ``form_out_valid`` is high and ``form_out_ready`` is
low.

``form_in_ready`` is low while the core is in reset, while the configuration
is not committed, and while the engine has no room for another limb, as
described under Queues below.

Error results
~~~~~~~~~~~~~

The engine returns an error result for a form whose limb count at
``form_in_last`` is not 3·LIMBS, for a form whose a is not positive, and for
a form whose squaring reaches an iteration bound, divides by zero or gives a
result that does not fit LIMBS limbs. An error result is 3·LIMBS limbs of zero
with the form's tag, and ``form_out_error`` is high on every limb of it. Limbs
after the 3·LIMBS-th of a long form are accepted and discarded. The squarings
of a form stop at its first error.

The engine does not check that b² - 4ac = D, or that the input is reduced.
For such a form the result is the one that the reference model gives.

Queues
~~~~~~

The engine holds one form in its banks, up to two forms in its input queue
and up to two results in its output queue. Every input limb passes through an
input buffer of four limbs, and every result limb through an output stage of
six limbs. Forms are squared one at a time in arrival order, and results
leave in the same order.

A form goes straight into the banks when the engine is waiting for a form and
the input queue is empty. Otherwise it is written into the input queue, and
its first limbs wait in the input buffer while the queue has no room
(STATUS.input_full). Once a form has begun to enter the banks or the queue,
every limb of it is taken. ``form_in_ready`` falls when the input buffer
cannot take another limb beyond those already on their way, so while the
input queue is full the engine takes at most four limbs of the next form.

A result leaves straight from the banks when the output queue is empty and
``form_out_ready`` is high as the result becomes ready. Otherwise it is copied
into the output queue once the queue has room, and it stays in the banks
until then. The engine takes its next form, from the input queue or from the
stream, only after the last result has left the banks. When the input and
output queues change in the same cycle, both changes take effect.

With ``form_out_ready`` held low from an empty engine, the engine therefore
takes 5 + floor(6 / (3·LIMBS)) forms and the four limbs after them, and no
more, because whole results of up to six limbs pass the output queue into the
output stage. That is seven forms and four limbs (25 limbs) at LIMBS 1, six
forms and four limbs (40 limbs) at LIMBS 2, and five forms and four limbs
from LIMBS 3 on (259 limbs at LIMBS 17). STATUS then reads 0x22f, FORMS_IN
reads two fewer than the forms taken, and ``form_in_ready`` stays low until
the output queue has room again.

Note that STATUS can show both queues full (0x22f) while the engine is still
copying the head of the input queue into its banks, because that form counts
until its last limb has been read. The queue then has room again, and the
form waiting in the input buffer goes on into it, so both queues full does
not mean that the input has stopped.

APB registers
-------------

The APB slave follows the AMBA APB protocol with wait states and error
responses. Registers are 32 bits wide at word-aligned byte addresses. Bits
that the table does not name read as zero. An access to an address that is
not in the table, or that is not word-aligned, completes with
``apb_pslverr`` high and no effect, and a read returns zero.
A read of a write-only register or a write to a read-only one completes
with ``apb_pslverr`` high and no effect, and a read returns zero. Registers
of the core domain are reached through a handshake between the clocks, so an access to them completes within 16 ``apb_clk`` cycles with
``apb_pready`` low until then.

=======  ================  ======  ======  ===========================================
offset   name              access  domain  contents
=======  ================  ======  ======  ===========================================
0x000    ID                R       apb     0x5345_0001
0x004    CONTROL           W       core    bit 0 COMMIT: write 1 to commit
0x008    LIMBS             RW      core    bits 4:0, LIMBS, 1 to 17, 17 after reset
0x00c    ITERATIONS        RW      core    bits 15:0, 1 to 65,535, 1 after reset
0x010    STATUS            R       core    status bits below
0x014    LIMB_SELECT       RW      apb     bits 4:0 limb index, bit 8 selects L
0x018    LIMB_DATA_LO      RW      apb     bits 31:0 of the limb to write
0x01c    LIMB_DATA_HI      W       core    bits 63:32; the write stores the limb
0x020    SQUARINGS_LO      R       core    squarings done, bits 31:0
0x024    SQUARINGS_HI      R       apb     squarings done, bits 63:32, as latched
0x028    BUSY_CYCLES_LO    R       core    core cycles not waiting for a form, 31:0
0x02c    BUSY_CYCLES_HI    R       apb     the same, bits 63:32, as latched
0x030    FORMS_IN          R       core    forms received
0x034    FORMS_OUT         R       core    results taken at the port
0x038    ERRORS            R       core    error results taken at the port
0x03c    SCRATCH           RW      apb     free for software, zero after reset
=======  ================  ======  ======  ===========================================

STATUS bits:

====  ==============  ========================================================
bit   name            meaning
====  ==============  ========================================================
0     configured      the configuration is committed and forms are accepted
1     busy            a form is in flight (received, queued, squared or sent)
2     input_full      two forms in the input queue, or one and a second
                      being written into it
3     output_full     two results in the output queue
7:4   input_forms     forms written whole into the input queue, each until
                      the engine has read its last limb into the banks
11:8  output_forms    results in the output queue, each until its last limb
                      has been read from the queue, by when at most six
                      of its limbs are still to leave the port
====  ==============  ========================================================

A read of STATUS that the core refuses during a core reset (Core reset
alone) completes with ``apb_pslverr`` high and returns zero.

Configuration
~~~~~~~~~~~~~

To configure the engine, write LIMBS and ITERATIONS, write every limb of D and
of L (LIMB_SELECT, then LIMB_DATA_LO, then LIMB_DATA_HI, which stores the limb
into slot D or L of the banks), and write 1 to CONTROL. D and L are written as
LIMBS limbs each, sign-extended. An accepted write to LIMBS, ITERATIONS or
LIMB_DATA_HI clears ``configured``, which holds ``form_in_ready`` low until
the next commit. A write of 0 to CONTROL has no effect and leaves
``configured`` as it is.

A write to CONTROL, LIMBS, ITERATIONS or LIMB_DATA_HI completes with
``apb_pslverr`` high and has no effect when:

- a form is in flight (STATUS.busy),
- the core is in reset when the request reaches it, or the request is still
  unanswered when the core reset rises (Core reset alone; a LIMB_DATA_HI
  write that the reset cuts may still have stored its limb, Resets and
  transfers),
- the value is out of range (bits 31:0 of the write: LIMBS of 0 or over 17,
  ITERATIONS of 0 or over 65,535, a limb index over 16).

Software loads the next challenge only when STATUS.busy is low, so a
configuration never changes under a form.

Counters
~~~~~~~~

The counters are 64 bits wide for SQUARINGS and BUSY_CYCLES and 32 bits for
the others, and wrap. A commit clears them all. They count at these points:

============  ==============================================================
counter       counts
============  ==============================================================
SQUARINGS     each squaring of a form
BUSY_CYCLES   each core cycle in which the engine is not waiting for a form,
              including the cycles in which it returns to wait after a
              result has left and the two cycles in which it starts after a
              core reset
FORMS_IN      each form, once it has entered the banks from the stream or
              from the input queue, not when its last limb arrives
FORMS_OUT     each result, once its last limb has been taken at the result
              port (``form_out_valid``, ``form_out_ready`` and
              ``form_out_last`` high at one rising edge of ``core_clk``)
ERRORS        each result counted by FORMS_OUT whose last limb is taken
              with ``form_out_error`` high
============  ==============================================================

BUSY_CYCLES therefore reads 2 after a core reset until the next commit. It
stops within three core cycles after STATUS.busy falls, so two reads of it
after a STATUS read with busy low give the same value until the next form
arrives or a commit clears it.

FORMS_IN minus FORMS_OUT counts the forms that have entered the banks and
whose results have not yet left the port. Forms that wait in the input queue
are not among them, and STATUS.input_forms shows them.

When the last limb of a result is taken on edge E of ``core_clk``, FORMS_OUT
(and ERRORS for an error result) includes it from edge E+2 on, and a read
sampled before edge E+2 returns the count without it. With no other form in
flight, STATUS.busy falls on edge E+1, one edge before the count grows. A
counter read that starts after a STATUS read has returned busy low still
includes every result, because a request takes at least three ``apb_clk``
cycles to reach the core.

A read of a ``_LO`` register takes one sample of the whole counter in the
core, returns its low half, and latches its high half in the APB domain. A
later read of the ``_HI`` register returns the latched half, so two reads of a
moving counter, low first, always give one consistent value. A ``_HI`` read
without a ``_LO`` read before it returns the last latched half, or zero after
an APB reset.

A commit never clears the counters before a count has shown. A commit
request crosses into the core through a two-flop synchronizer and a request
register, three core edges after it leaves the APB domain. The core then
takes the commit only if STATUS.busy reads low on the edge that brings the
request and on every edge until the input is held, which is at least two
more, and it clears the counters on the edge after the last check. Since
STATUS.busy stays high until at least edge E+1 after the last limb of the
last result is taken, the checks pass on edges E+2 to E+4 at the earliest and
the clear comes on edge E+5, three edges after that result has counted. A
commit that arrives earlier is refused and leaves the count in place.

After a core reset every counter reads zero. A result whose last limb is
taken on one of the first two rising edges after ``core_rst_n`` falls has
left the port but is not counted, because the reset clears a count on its way
together with the counters.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are independent. Each must be held low for at
least 80 ns, eight cycles of ``apb_clk``, and with its own clock running.
Both may be asserted together, in any order.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset drops every form in flight: the forms in the input queue, the
form being squared, the results in the output queue, and any result or form
partly transferred. The reset synchronizer samples ``core_rst_n`` in two
flops, so the internal core reset is high from the second rising edge of
``core_clk`` after ``core_rst_n`` falls to the second after it rises, and the
logic behind the ports is reset from the third edge. ``form_out_valid`` and
``form_in_ready`` are low from the second edge, in the cycle in which the
internal reset rises, until the configuration is committed again. The sender
and the receiver of the form streams discard any partly transferred form and
restart at the first limb of a form.

The core reset clears LIMBS to 17, ITERATIONS to 1, ``configured`` and the
counters, while D and L stay in the banks. An APB access to a core register is
refused (``apb_pslverr`` high, zero read data, no effect except that a
LIMB_DATA_HI write that the reset cuts may still have stored its limb) when
its request reaches the core while the internal core reset is high, or has
reached it and is unanswered when the internal reset rises. Such a request is
never performed after the reset. A request that the core has already answered
when the reset comes completes as usual. A request reaches the core about
three ``apb_clk`` cycles after the setup phase of its access plus two
``core_clk`` cycles, so an access set up in the last few ``apb_clk`` cycles of
a core reset may be refused or served. Either way its answer and its effect
agree: ``apb_pslverr`` high and no effect, or a normal completion and its
effect. The registers of the APB domain are served as usual and keep their
values, including the latched counter halves. The first access after the reset
ends is served normally.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset returns LIMB_SELECT, LIMB_DATA_LO, SCRATCH and the latched
counter halves to zero, and ends any APB access in progress without a
response. The internal APB reset is high from the second rising edge of
``apb_clk`` after ``apb_rst_n`` falls to the second after it rises, and
``apb_pready`` is low from the second edge until the internal reset ends, so
no access completes on a later edge of the reset. An access to a core
register that the reset cuts is never answered, and no later access takes its
response. The core keeps its configuration and goes on squaring, and the form
streams are not affected. The first APB access after the reset, including one
already in its access phase when the reset ends, is served normally with its
own response.

Requests that meet
------------------

The APB slave serves one access at a time, and the engine moves one form to
or from its banks at a time. The requests that can still meet on one
register, queue or transfer are listed below with their outcome. Where the
outcome depends on the order of two events, both are given, and a check must
accept either.

Streams and queues
~~~~~~~~~~~~~~~~~~

====================================  ============================================
case                                  outcome
====================================  ============================================
A form enters the input queue, the    The queue SRAM serves one of them each
engine reads a form from it or        cycle, in turn, and each waits at most
copies a result into the output       three cycles. No limb is lost or reordered.
queue, and a result leaves the        From the fifth limb of a form to its last,
output queue, in the same cycles      while ``form_in_valid`` stays high,
                                      ``form_in_ready`` is low for at most three
                                      cycles in a row. Once a result has begun to
                                      leave, while ``form_out_ready`` stays high,
                                      ``form_out_valid`` is low for at most three
                                      cycles in a row until its last limb.
A limb of D or L and a form, on the   They cannot meet, because the limb is
way to or from the banks              written only while no form is in flight and
                                      the input is closed (below).
====================================  ============================================

Configuration and forms
~~~~~~~~~~~~~~~~~~~~~~~

====================================  ============================================
case                                  outcome
====================================  ============================================
A configuration write while a form    Refused as listed under Configuration. The
is in flight                          forms go on unchanged.
A configuration write and the first   The core closes the input when it takes the
limb of a new form in the same few    write, after any form that has begun, which
cycles                                is taken whole. If a limb of a new form is
                                      taken before the input is closed, the write
                                      is refused. Otherwise no limb is taken until
                                      the write completes, and after a write to
                                      LIMBS, ITERATIONS or LIMB_DATA_HI none until
                                      the next commit.
A commit and the first limb of a new  As above. An accepted commit clears the
form                                  counters before the form counts, so FORMS_IN
                                      reads 1 once the form has entered. A
                                      refused commit leaves the earlier counts,
                                      and the form adds to them.
A read of any register while forms    Served at once. The streams do not stop.
are in flight
A write to LIMB_SELECT, LIMB_DATA_LO  Served at any time, also while a form is in
or SCRATCH                            flight or the core is in reset.
====================================  ============================================

Registers and the engine's own updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================  ============================================
case                                  outcome
====================================  ============================================
A read of STATUS or of a counter      The core takes one sample in one core cycle
while it changes                      of the access. All STATUS fields come from
                                      that cycle, and so do both halves of a
                                      64-bit counter read low half first.
A commit and a counter event          They cannot meet, because a commit is
                                      performed only while STATUS.busy is low and
                                      BUSY_CYCLES has stopped, and it clears the
                                      counters three edges after the count of the
                                      last result at the earliest (Counters). An
                                      accepted commit leaves every counter at
                                      zero, and a refused one leaves the last
                                      result counted once.
A commit and a core reset, or a       The reset wins and leaves ``configured`` low.
configuration write and a core reset  The access ends as given below.
====================================  ============================================

Resets and transfers
~~~~~~~~~~~~~~~~~~~~

====================================  ============================================
case                                  outcome
====================================  ============================================
A core reset during a form or result  Limbs transferred on the first two rising
on either stream                      edges after ``core_rst_n`` falls are lost
                                      with their form or result, and no limb
                                      transfers on a later edge of the reset
                                      (Core reset alone). A result whose last
                                      limb is among them is not counted
                                      (Counters).
A core reset during an APB access to  The access completes within 16 ``apb_clk``
a core register                       cycles, normally or with ``apb_pslverr``
                                      high. A read returns the value from before
                                      or after the reset. Afterwards LIMBS,
                                      ITERATIONS, ``configured`` and the counters
                                      read their reset values whether or not a
                                      write took effect. A LIMB_DATA_HI write may
                                      or may not have stored its limb, so you
                                      write D and L again after such a reset.
An APB reset during an APB access     The access ends without a response. A
                                      configuration write takes effect whole or
                                      not at all. Afterwards the register reads
                                      the new value with ``configured`` low, or
                                      the old value with ``configured`` as
                                      before, so you read the register and STATUS
                                      and repeat the write if needed. The next
                                      access waits until the core has finished
                                      the old one.
An APB reset during form transfers    No effect on the streams or the squarings.
Both resets together                  Each has its own effect, whatever the order
                                      in which they are asserted and released.
====================================  ============================================
