Datapath
========

The datapath runs every multi-limb operation of the microcode. It consists of
the stream control (``u_stream``), the operand banks (``u_banks``), the limb
ALU (``u_alu``), the multiply array (``u_multiply``) and the cofactor store
(``u_cofactor``). The stream control is the hub. It accepts a
``stream_op_t`` from the sequencer, turns it into a sequence of beats, and
reports completion with a ``stream_result_t``. While one operation runs, it
can hold one more. At the top you connect every
other datapath unit, and the Lehmer unit, to the stream control only. The
ALU operands, the array items and the array results pass through its ports.

A beat reads up to two limbs from the banks, or one word of the cofactor
store. The read data arrives three cycles after the beat is presented, and a
tag that describes the beat travels down a three-stage pipeline beside it,
so the tag and its data reach the ALU or the array in the same cycle. Every
result limb, from the ALU or from the array, passes through the write stage
of the ALU, which counts the limbs of each destination and tracks the new
slot state, and then through the write buffer of the banks.

The clocks of the multiply array and the limb ALU are gated. The stream
control raises ``alu_clock_enable`` for every operation that writes or
compares data and ``multiply_clock_enable`` for MUL, MAT, MATL and MATROW,
from the cycle after the accept to the cycle of completion. Completion waits
until no result is in flight, so both units stop with their valid flags
clear. The Lehmer unit's enable is high from the cycle of its start to the
cycle of its done, and for a MATL from the cycle after the accept. You OR
each enable with the core reset before its clock gate. Inside the units,
most register groups and every SRAM have clock gates of their own (see
`Clock gates`_).

Operation flow
--------------

The stream control takes the first beat in the accept cycle, from the
operation as it arrives, so the first read reaches the banks in the next
cycle. Further beats follow one a cycle, except where the array paces its
items (see `Multiply array`_) or the write buffer holds the reads back. A
beat register holds a beat that the banks stall.

Every operation but MUL and LEHMER walks a step counter. The read index of
port A is the step plus an offset and that of port B the step plus another
offset, and the operation ends at the first beat at which both indexes reach
their limits.

=========  ============  ============  ==========  ==============
operation  offset A      offset B      limit A     limit B
=========  ============  ============  ==========  ==============
COPY       0             0             la - 1      0
SPILL      0             0             la - 1      0
FILL       0             0             len - 1     0
NEG, ABS   0             0             la          0
ADD, SUB   0             0             la          lb
CMP, MAT   0             0             la          lb
SHL        -floor(k/64)  0             la          0
SHR        floor(k/64)   0             la          1
MATROW     0             -floor(k/2)   la          lb + (k mod 2)
=========  ============  ============  ==========  ==============

A truncated SUB (``truncate`` set, with R[c] in ``shift``) also ends at step
R[c] - 1, so it writes limbs 0 to R[c] - 1 and nothing above them. The
stream control ignores ``truncate`` on every operation but MUL and SUB.

A read below limb 0 returns zero and a read at or above the length returns
the sign extension (see `Operand banks`_). ABS reads limb la - 1 first to
learn the sign, and so does SHR when floor(k/64) ≥ la. SETI reads nothing.
Its single beat enters the tag pipeline at the ALU stage.

MUL walks the columns of the product. Column c holds the pairs (i, c - i)
with max(0, c - lb + 1) ≤ i ≤ min(c, la - 1), one item a beat, and a last
item of zeros retires the top limb. The array retires each column in the
cycle in which the next one starts, so the top limb is the only item that
is not a product. A truncated MUL ends with the last item of column
R[c] - 1. It forms only the products below limb R[c], and it has no item of
zeros unless R[c] ≥ la + lb. LEHMER takes three beats, each reading
limbs t and t - 1 of one operand on the two ports, with
t = floor((bits of a - 1) / 64). PUSHM writes two words of the cofactor
store and POPM reads two.

An operation that arrives while another runs is kept in a second
``stream_op_t`` register, and ``op_ready`` stays high for as long as that
register is free. The waiting operation is accepted in the first idle cycle,
which is the cycle of the running operation's ``op_done``, so operations run
in issue order and each keeps its own cycle count, unless it starts under
the drain of the running one (see `Drain overlap`_). An
operation that arrives at an idle stream control is accepted at once, as
before. The sequencer uses the second register only for background
operations, because it waits for the completion of every other one.

MATL window
-----------

A MATL runs as a MAT with a window pass in front of it. The pass reads the
four frame limbs j to j + 3 of a and b as array items, with j = t - 3 for
t ≥ 4 and j = 0 otherwise (the frame of the specification's windowed
rounds). Items are unsigned and never written. In the beat slots between
them, which the array leaves free, two more beats read limbs j to j + 3 of
slot 15 into a bound register. The beat order is item j, bound limbs j and
j + 1, item j + 1, bound limbs j + 2 and j + 3, item j + 2, item j + 3, and
the MAT beats follow. At 4 and 6 lanes the pass therefore adds 8 cycles to
the MAT, and at 2 lanes 16. Reads at or above a length return zero.

The first eight array results of the MATL are the window limbs, row 0 and
row 1 of each index in turn. They bypass the ALU write stage, so the MAT
writes and its slot state are those of a plain MAT. The array also gives the
two bits of the carried high part above each limb (``result_high``), which
hold floor(W / 2^256) after the fourth limb of a row, -1, 0 or 1.

Each window limb is registered as it leaves the array and handled in the
next cycle:

- The bias is subtracted, 2^31 from limb 0 on an approximate round and the
  borrow from each later limb, and the difference is kept (W - bias modulo
  2^256) with its borrow.
- For row 0, the bits at or above bit position bits(L) - 1 - s are ORed
  into a flag for the bound rule.
- For row 1, the raw limb is compared with the raw row 0 limb of the same
  index, building W1 < W0 from the bottom limb up.

The round starts in the cycle that handles the last row 1 limb. W0' is the
biased row 0 unless its high part less the borrow is negative, which makes
it 0. Because max(0, x - bias) is monotonic, W1' = max(0, min(W1, W0) -
bias), so ``lehmer_b_*`` take the biased row 0 when W1 ≥ W0, zero when W1 is
below both W0 and the bias, and the biased row 1 otherwise. The index k of
the top nonzero limb of W0' selects limbs k and k - 1 of the three values,
and ``lehmer_refuse`` carries the refusal. The start comes 15 cycles after
the accept at 4 and 6 lanes and 23 at 2 lanes, one cycle more than the
model's ceil(32/P) + 6 at 2 and 4 lanes and three more at 6 lanes, where the
model lets the window use the third lane group.

The operation completes when its last result has left the ALU write stage
and the write buffer drains in that cycle. ``op_done`` is high for one cycle
after that, with ``result``. The overflow flag in the result belongs to this
operation alone, so the sequencer keeps the sticky flag.

Drain overlap
~~~~~~~~~~~~~

A waiting operation that reads no destination of the running one does not
wait for the running one to complete. Its reads start three cycles before
the running operation's ``op_done``, which is four cycles earlier than an
accept in the idle cycle, so the pair completes four cycles sooner. Both
operations must be among COPY, NEG, ABS, ADD, SUB, CMP, SHL, SHR, MUL, MAT
and MATROW. A source counts as read when the operation reads its port, and
for MAT both destinations of the running operation are compared.

A running MATL counts as MAT here, with both destinations compared, but a
MATL never starts under another operation. Its window pass takes the first
array results of the operation, so it waits until the running one has
completed.

The stream control counts down from the issue of the running operation's
last beat, by the cycles that the beat takes from the tag stage to its write
(one for the ALU,
four for MUL and MATROW and five for MAT at 4 and 6 lanes, five and seven at
2 lanes). In the cycle before the count allows it, it registers the
decision (``overlap_go``), and in the next cycle it accepts the waiting
operation into the beat counters. The operation stays in the waiting
register for three more cycles, until the handover, which loads the
destinations, the ALU controls and the array controls from it. The running
operation has written its last limb by then, and the first beat of the new
one reaches the tag stage in the following cycle, together with the ALU's
clear. The running operation completes as usual, with ``op_done`` and its
own result, before the new one writes anything. ``op_ready`` stays low
until the handover, which is no later than it would be without the
overlap. An operation that reaches the waiting register later still starts
early, as long as the last result of the running one has not reached the
write stage.

The last writes of the running operation may wait in the write buffer while
the new reads use their banks. Because the new operation reads none of the
slots that these writes fill, and an entry leaves the buffer as soon as a
second one arrives, every write is in its bank before a later operation can
read it.

LEHMER under a running operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A LEHMER that waits behind a running operation from the list above, and
reads none of its destinations (slots a, b and the bound against d, and c
for MAT), does not wait for it. In the cycle after it reaches the waiting
register, the stream control takes the next three beats for its fetch,
which read limbs t and t - 1 of a, b and the bound as a LEHMER alone does.
The beats of the running operation wait meanwhile, and its array items keep
their spacing. The fetch beats carry a flag of their own in the tag, so
they go to the Lehmer operand registers and never to the ALU or the array,
and the third one starts the unit.

The running operation takes up to three cycles more: three for MUL and
MATROW at 4 and 6 lanes, two for MAT, whose items leave a free cycle
between them, and none when the fetch falls into its drain. The LEHMER
stays in the waiting register, so ``op_ready`` is low, until its
completion. It completes when the unit is done and the running operation
has completed, so ``op_done`` keeps the issue order, one cycle after the
running operation's at the earliest.

A LEHMER may also fetch under a running MATL once that MATL's round is done.
While the round runs, the unit is busy, and the sequencer holds a plain
LEHMER anyway until the round has been collected.

Division step
-------------

RCP and DIVSTEP run in the division step (``u_stream/u_division``, RTL
``rtl/division_step.sv``), which holds the reciprocal unit
(``u_reciprocal``, see ``doc/reciprocal_unit.rst``). The stream control
gives both operations the first beat of LEHMER, which reads limbs t and t - 1
of slot a with t = floor((bits of a - 1) / 64). From then on the division
step asks for its beats, and the stream control loads them through the beat
register, so they are held back like any other when the write buffer is
full. At 2 lanes only the beats of the main pass are spaced like array
items. Their tags carry a kind of their own with ``valid`` low, so the ALU,
the array's item inputs and the Lehmer capture never see them. The division
step drives the array items and the bank writes itself while its operation
runs.

A funnel of 1 to 64 places on the two fetched limbs gives the 64 leading bits
of slot a. RCP starts the reciprocal unit with them and kd = bits(a) and
completes in the same cycle. When the unit is still busy with an earlier
division, the word is held and RCP completes when the unit takes it.

DIVSTEP plans its digit when the reciprocal is ready, in the accept cycle if
the unit is idle then. From s it takes the limb offset floor(s / 64) and the
bit offset s mod 64. It then runs these steps.

==========================  ====================================================
step                        work
==========================  ====================================================
digit                       N1·μ goes to the array as one item, and a zero item
                            after it retires the upper limb, which shifted
                            right by 62 - (kn - kd), or by 1 when s > 0, is q
quotient read ahead         four beats read limbs floor(s/64) to
                            floor(s/64) + 3 of QUO on port A into registers
zero fill                   limbs of QUO from its old length up to
                            floor(s/64) are written with zeros in free write
                            cycles, because they may hold stale data
quotient add                q·2^(s mod 64) is added to the four limbs, one a
                            cycle, once q is known
main pass                   L beats read limb i of DEN on port A and limb
                            floor(s/64) + i of NUM on port B. DEN_i·q goes to
                            the array as one column. Each product limb is
                            registered, shifted up by s mod 64 with the limb
                            below it and subtracted with borrow from the NUM
                            limb, which waits in a delay line of four stages
                            (five at 2 lanes).
==========================  ====================================================

Every result limb goes to the write buffer in the cycle it is formed. A
register behind the writes takes the bit length of every nonzero limb, and
since both results are non-negative, their state follows from the bit length
of the highest one. The state of QUO is kept when its old top limb lies
above the four limbs rewritten, and the flags come from bits(NUM) - kd.

Two rare cases need a pass of their own after the main one.

- When the quotient add carries out of the fourth limb, or sets its top
  bit where that limb holds the old top, a carry pass reads the limbs of
  QUO from floor(s/64) + 4 up to its old length, one beat each, and writes
  them with the carry.
- When the new NUM is zero from limb floor(s/64) up, its length lies below
  the limbs written. A rescan reads limbs 0 to floor(s/64) - 1 of NUM into
  the bit length register.

When kn < kd, DIVSTEP completes once the first beat has returned, with the
state of both slots unchanged.

Operand banks
-------------

Limb i of slot s is held in bank 2·s[4] + i[0] at word 16·s[3:0] + i[4:1].
The four macros are ``u_bank0`` to ``u_bank3``. Each read port gives its data
three cycles after the request: the macro is accessed in the first cycle,
its output is registered at the end of the second before any logic, and the
crossbar selects the bank and registers the port at the end of the third.

Each read carries a kind, which the crossbar applies.

======  ==========  =====================================================
kind    name        data
======  ==========  =====================================================
0       read        the addressed limb
1       read sign   the addressed limb, whose top bit becomes the port's
                    sign
2       zero        zero, without an access
3       sign        the port's sign in every bit, without an access
======  ==========  =====================================================

The stream control marks limb len - 1 of each source as kind 1, so every
operation has captured the sign of a source before it reads above its
length. LEHMER reads limbs above the length as zero, because its operands are
non-negative by rule.

Write buffer
~~~~~~~~~~~~

Each result limb enters a two-entry buffer. In every cycle an entry is
written into its bank when no read uses that bank, the older entry first if
both need one bank. Two entries in different free banks are written in the
same cycle, which is how MAT writes its two destinations in the cycle
without reads. When both entries are full and a read would use the bank of
the older one, the reads of that cycle are held back (``read_stall``) and the
stream control presents the same beat again, so the buffer never overflows.
Reads are ahead of writes within an operation, so an operation may write its
own source where the operand rules allow it.

Transfer port
~~~~~~~~~~~~~

The transfer port reads or writes one limb a cycle by slot and limb, with
the slot mapping above. Read data and ``xfer_read_valid`` appear exactly two
cycles after the request. The sequencer grants the port with
``xfer_enable`` only while no stream operation runs, and the write buffer is
empty then.

Limb ALU
--------

The ALU has one register stage. In each beat it adds the two operands with
a 64-bit prefix adder and a carry kept from the previous limb, or shifts the
current and previous limb of port A through a 128-bit funnel. The stream
control sets the controls for the whole operation.

=========  ===========================================================
operation  controls
=========  ===========================================================
COPY       none, the operand passes through the adder
NEG        invert_a, carry_init
ABS        absolute, which inverts and adds one when the sign beat was
           negative
ADD        use_b
SUB, CMP   use_b, invert_b, carry_init
SHL        shift_select, shift_amount = 64 - (k mod 64)
SHR        shift_select, shift_amount = k mod 64
SETI       set_immediate
=========  ===========================================================

Array results take the place of ALU results in the same stage. The stage
registers the result with its destination and its limb index, counted for
each destination, and writes limbs 0 to 31. A length tracker for each
destination then follows the registered limbs and gives the new slot state.
A limb counts unless it equals the sign extension of the limb below, so len
is one more than the index of the last limb that counts, bits is
64·(len - 1) plus the bit length of that limb XORed with its own sign, and
sign is its top bit. A limb at index 32 or above that counts sets the
overflow flag. For CMP the flags come from all limbs of a - b, lt from the
sign of the top limb and eq from all limbs being zero.

Multiply array
--------------

Each lane multiplies a 33-bit multiplicand by a 33-bit multiplier, recoded
as 17 radix-4 Booth digits. The partial-product rows are kept non-negative
by inverting the sign bit of each row, and a constant row takes back 2^33
for each row and adds 2^67. The tree of full adders then gives a sum and a
carry whose total is exactly the product plus 2^67, with no carry lost at
the top, so the pair can be placed at any weight of the wider accumulator.
The accumulator adds a constant in every beat that removes the 2^67 of each
lane at its weight.

The lanes work in groups of two. A group multiplies a 64-bit limb, split
into a low half (zero-extended) and a high half (sign-extended only for the
top limb of an operand), by one 33-bit value: a half of a b limb for MUL,
sign-extended only for the high half of the top limb, or a cofactor. The
jobs of an item and the beats they take are these.

=========  ================================================  =====  =====
operation  jobs of an item                                   2      4 or 6
                                                             lanes  lanes
=========  ================================================  =====  =====
MUL        a_i times the low half of b_j, and a_i times the  2      1
           high half 32 bits up
MATROW     a_i times u, and b'_i times v                     2      1
MAT        a_i times u0 and b_i times v0 (row 0), then a_i   4      2
           times u1 and b_i times v1 (row 1)
=========  ================================================  =====  =====

For MATROW, b'_i is limb i of b·2^(32k), which for an odd k is the high half
of the previous b limb below the low half of the current one. The stream
control spaces the items by their beats.

The array has three stages and a retire step:

1. Operand registers hold each group's multiplicand and the multiplier in
   Booth digits, one copy of the digits for each lane.
2. The lanes reduce their partial products to carry-save, registered.
3. The column accumulator adds the lane pairs at their weights, the bias
   constant and its own carry-save value, 136 bits wide. On the last beat of
   a column (a column of MUL, an index of MATROW, an index and row of MAT)
   the pair moves to the retire register and the accumulator restarts.

The retire step adds the pair and the high part carried from the previous
retire of the same row with one carry-save level, a 64-bit prefix adder for
the limb, and two 72-bit prefix adders for the high part, with and without
the limb's carry. The limb goes straight to the ALU write stage. Each of the
two MAT rows keeps its own high part.

With 6 lanes the third group is never used, because MATROW already needs
three bank accesses an index (at most one index a cycle in the pair that
holds d), and a MUL item needs two new limbs a cycle from two read ports.
LANES = 6 therefore costs area and gains no cycles.

Cofactor store
--------------

The cofactor SRAM (``u_ram``) holds the six spill regions in words 32r to
32r + 31 and the matrix queue in words 192 to 255, entry k in words 192 + 2k
({v0, u0}) and 193 + 2k ({v1, u1}). Read data appears three cycles after the
access, like the bank ports. The queue keeps its head, its tail and a count
of 0 to 32 entries, all cleared by reset. A PUSHM into a full queue and a
POPM from an empty one leave the queue unchanged, and that POPM returns the
entry at the head.

Clock gates
-----------

Every register group of the datapath that passes the power threshold of the
specification (section Clock gating) has its own gate, and so has each of
the five SRAMs, inside its ``sram_256x64`` wrapper. The gates of the
multiply array and the limb ALU sit below the unit gates of those units. An
array that loads entry by entry has one gate for each entry. Every gate also
opens during the core reset and while ``scan_en`` is high.

===============  ==========================================  =============================  ==================================
unit             gate                                        registers                      open when, besides the reset
===============  ==========================================  =============================  ==================================
stream_control   ``u_waiting_gate``                          ``waiting_op``                 an operation arrives while another
                                                                                            runs
stream_control   ``u_operation_gate``                        opcode, offsets, limits and    an operation is accepted
                                                             lengths of the reads
stream_control   ``u_result_side_gate``                      destinations, ALU and array    the result side is loaded, at the
                                                             controls                       accept or at the handover of an
                                                                                            overlap
stream_control   ``u_step_gate``                             ``step``                       the beat counters load, except at
                                                                                            the accept of SETI
stream_control   ``u_meta_gate``                             ``result.meta0``,              an operation completes
                                                             ``result.meta1``
stream_control   ``g_bound_pair[0..1].u_bound_gate``         two limbs of ``bound_frame``   the read of those limbs returns
                                                             each
stream_control   ``u_raw_gate``                              the registered window limb     a window limb leaves the array
                                                             (``raw_*``)
stream_control   ``u_row0_gate``                             ``saved_limb``, ``borrow0``,   a row 0 window limb is registered
                                                             ``high0``, ``reaches``
stream_control   ``g_window0_entry[0..3].u_window0_gate``    one limb of ``window0``        its row 0 limb is registered
stream_control   ``g_window1_entry[0..2].u_window1_gate``    one limb of ``window1``        its row 1 limb is registered
stream_control   ``u_fetch_a_gate``,                         the Lehmer operand limbs of a  the fetch beat of that operand
                 ``u_fetch_b_gate``                          and of b                       returns
stream_control   ``u_pop_row0_gate``,                        row 0 and row 1 of the POPM    the word of that row returns
                 ``u_pop_row1_gate``                         matrix
division_step    ``u_top_word_gate``                         ``top_word``                   the leading limbs arrive
division_step    ``u_operation_gate``                        slots, lengths and states of   an operation is accepted
                                                             the operation
division_step    ``u_plan_gate``                             ``digit_shift``,               the digit is planned
                                                             ``product_shift``, ``skip``
division_step    ``u_digit_gate``                            ``digit``                      the digit leaves the array
division_step    ``g_quotient_entry[0..3].u_quotient_gate``  one limb of QUO read ahead     that limb arrives
division_step    ``u_product_gate``                          ``product_current``,           a product limb of the main pass
                                                             ``product_previous``           arrives
division_step    ``u_result_gate``                           ``result_data``,               a result limb is formed
                                                             ``result_dest``,
                                                             ``result_limb``
division_step    ``u_numerator_bits_gate``                   ``numerator_bits_q``           an accept, or a result limb of NUM
division_step    ``u_quotient_bits_gate``                    ``quotient_bits_q``            an accept, or a nonzero limb of
                                                                                            QUO
reciprocal_unit  ``u_divisor_gate``                          ``divisor``, ``kd_q``          a start is taken
reciprocal_unit  ``u_remainder_gate``                        ``quotient``, ``remainder``    a start is taken, and while busy
reciprocal_unit  ``u_mu_gate``                               ``mu``, ``kd_out``             the last step of a division
operand_banks    ``u_older_entry_gate``                      the older entry of the write   it retires or is empty
                                                             buffer
multiply_array   ``u_item_gate``                             the item registers (``a_q``,   an item arrives
                                                             ``b_q`` and their flags)
multiply_array   ``u_operand_gate``                          operands and Booth digits      the operand stage is loaded
multiply_array   ``u_lane_gate``                             ``lane_sum_q``,                the operand stage holds a beat
                                                             ``lane_carry_q`` and the beat
                                                             flags
multiply_array   ``u_column_gate``                           ``column_sum``,                the lane stage holds a beat
                                                             ``column_carry``
multiply_array   ``u_retire_gate``                           the retire register            the last beat of a column
multiply_array   ``u_high0_gate``,                           ``high0``, ``high1``           a limb of that row retires
                 ``u_high1_gate``
limb_alu         ``u_chain_gate``                            ``carry_q``, ``previous_q``    an operand beat other than a sign
                                                                                            beat
limb_alu         ``u_write_gate``                            the write stage                a result enters the write stage
===============  ==========================================  =============================  ==================================

The full load condition of ``numerator_bits_q`` includes a zero test of the
result limb, whose path had only 88.5 ps at 1 GHz, too little for a gate's
enable. Its gate therefore opens for every result limb of NUM, and the zero
test stays at the register's D pins.

Operand rules
-------------

The rules of the specification hold, and the datapath adds one. SHL may
write its own source only for k < 64, because the stream writes limb i
before it reads limb i as the source of a later limb when k ≥ 64. LEHMER
reads the limbs of b and of the bound above their lengths as zero.

Cycle counts
------------

The counts run from the accept cycle to the cycle of ``op_done``, so the
sequencer can accept the next operation in the ``op_done`` cycle. They were
measured by the datapath testbench. Here n = max(la, lb) + 1 and, for MATROW,
n' = max(la, lb + ceil(k/2)) + 1.

=========  ============================  ==========================
operation  measured at 4 and 6 lanes      specification's figure
=========  ============================  ==========================
COPY       la + 6                         la + 5
NEG        la + 7                         la + 6
ABS        la + 8                         la + 6
ADD, SUB   n + 6, truncated SUB            n + 5
           min(n, R[c]) + 6
CMP        n + 6                          n + 4
SHL        la + floor(k/64) + 7           la + k/64 + 6
SHR        la - floor(k/64) + 7, or 9     la + 6
           when floor(k/64) ≥ la
SETI       4                              2
MUL        la·lb + 10, truncated p + 9,   la·lb + la + lb + 6
           or p + 10 if R[c] ≥ la + lb
MAT        2n + 9                         2n + 6
MATL       2n + 17, round start at 15     2n + 14, round start at 14
MATROW     n' + 9                         n + k/2 + 6
LEHMER     7 + the unit's cycles          5 + the unit's cycles
SPILL      la + 6                         la + 5
FILL       len + 6                        len + 5
PUSHM      4                              3
POPM       6                              4
RCP        5, μ ready 64 cycles after     3, μ ready 67 cycles
           the fourth                     after the accept
DIVSTEP    14 + L, or 6 when kn < kd      7 + L + 3 + Q
=========  ============================  ==========================

A DIVSTEP that meets a busy reciprocal unit waits for it before its count
above starts. Its zero fill adds a cycle for every zero limb that finds no
free write cycle, and the carry pass and the rescan take about four cycles
and one cycle a limb.

The unit's cycles run from its start to its done. For a truncated MUL, p is
the number of limb products below limb R[c]. At 2 lanes MUL takes
2·la·lb + 11 (truncated 2p + 9, or 2p + 11 when R[c] ≥ la + lb), MAT 4n + 9,
MATL 4n + 25 with the round starting at 23, MATROW 2n' + 9 and DIVSTEP
16 + 2L, and the other operations take as long as at 4 lanes.
A MUL with a one-limb source whose product goes to the pair of that source
can take a cycle more for each cycle that the write buffer holds the reads
back.

Synthesis
---------

Synthesis of the stream control with the banks, the cofactor store, the
array, the ALU and the unit gates of the array and the ALU, before the
register groups had gates of their own, at 4 lanes, on the slow corner with the
SS Liberty of the LVT, RVT and SLVT cells, a period of 1,176 ps, 35 ps of
uncertainty and 5% derate, gave these figures. The SRAM Liberty is
typical-only, so the figures are estimates.

==================  ======  ==========  =======
module              cells   area (um2)  flops
==================  ======  ==========  =======
multiply_array      17,440  2,451       1,755
stream_control      3,422   476         808
operand_banks       2,207   3,077       562
limb_alu            2,068   259         197
cofactor_store      365     744         144
total               25,520  7,009       3,466
==================  ======  ==========  =======

The banks and the cofactor store include their macros (702 um2 each). The
logic without the macros takes 3,497 um2. At 2 lanes the array takes
1,536 um2 and at 6 lanes 3,373 um2. The estimate of the layout meets the
period with 1 ps to spare. Before repair, with ideal clocks, the worst
register-to-register path runs from the Booth digits of a lane through its
adder tree to the lane register and misses by 71 ps, because each digit flop
drives over 20 loads unbuffered. If placement cannot close it, the last
adder level of each lane can move into the accumulator stage, at the cost of
a third lane register row.

Ports
-----

stream_control
~~~~~~~~~~~~~~

The parameter ``LANES`` (2, 4 or 6) sets the spacing of array items.

==========================  ===  =====  ==================================
port                        dir  width  function
==========================  ===  =====  ==================================
clk, rst                    in   1      core clock, synchronous reset
scan_en                     in   1      test enable of the clock gates
op_valid                    in   1      the sequencer offers ``op``
op_ready                    out  1      the waiting register is free
op                          in   254    ``stream_op_t``
op_done                     out  1      one-cycle completion
result                      out  171    ``stream_result_t``, valid with
                                        ``op_done``
multiply_clock_enable       out  1      enable of the array's clock gate
alu_clock_enable            out  1      enable of the ALU's clock gate
lehmer_clock_enable         out  1      enable of the Lehmer clock gate
bank_read_a_valid           out  1      port A read
bank_read_a_kind            out  2      port A kind
bank_read_a_slot            out  5      port A slot
bank_read_a_limb            out  5      port A limb
bank_read_b_*               out         port B, as port A
bank_read_stall             in   1      the reads are held back
bank_read_a_data            in   64     port A data
bank_read_b_data            in   64     port B data
bank_write_valid            out  1      result limb write
bank_write_slot             out  5      slot of the write
bank_write_limb             out  5      limb of the write
bank_write_data             out  64     limb to write
bank_write_idle             in   1      the buffer drains this cycle
cofactor_valid              out  1      cofactor store access
cofactor_write              out  1      the access writes
cofactor_queue              out  1      matrix queue, not a region
cofactor_region             out  3      spill region
cofactor_limb               out  5      limb in the region
cofactor_half               out  1      second word of a queue entry
cofactor_advance            out  1      move the queue pointer after it
cofactor_write_data         out  64     word to write
cofactor_read_data          in   64     word read
alu_clear                   out  1      start of an operation
alu_invert_a, alu_invert_b  out  1      ALU controls
alu_use_b, alu_carry_init   out  1      ALU controls
alu_absolute                out  1      ALU control
alu_shift_select            out  1      ALU control
alu_shift_amount            out  7      funnel shift, 0 to 64
alu_set_immediate           out  1      ALU control
alu_immediate               out  16     SETI value
alu_operand_valid           out  1      an ALU beat
alu_operand_sign            out  1      the beat carries the sign limb
alu_operand_first           out  1      first beat, carry and previous
                                        limb start
alu_operand_produce         out  1      the beat gives a result
alu_operand_last            out  1      last beat
alu_operand_a, _b           out  64     operands
alu_array_*                 out         the array result, passed on
alu_write_valid             in   1      a limb below 32 to write
alu_write_dest              in   1      destination 0 or 1
alu_write_limb              in   5      its limb index
alu_write_data              in   64     the limb
alu_finished                in   1      the last result is in the write
                                        stage
alu_meta0, alu_meta1        in   20     state of each destination
alu_overflow                in   1      a result needs more than 32 limbs
alu_result_sign             in   1      sign of the full result
alu_result_zero             in   1      the full result is zero
multiply_mode               out  2      0 MUL, 1 MAT, 2 MATROW
multiply_realign            out  1      MATROW with an odd k
multiply_u0 to _v1          out  32     cofactors, the MATROW row as u0
                                        and v0
multiply_item_valid         out  1      an array item
multiply_item_a, _b         out  64     item limbs
multiply_item_first         out  1      first item of the operation
multiply_item_last          out  1      last item
multiply_item_top           out  1      a is the top limb (MAT and
                                        MATROW: the top index)
multiply_item_b_top         out  1      b is the top limb (MUL)
multiply_item_column_first  out  1      first item of a MUL column
multiply_item_column_last   out  1      last item of a MUL column
multiply_result_*           in          retired limb, row and last
multiply_result_high        in   2      high part above the retired limb
lehmer_start                out  1      one-cycle start
lehmer_mode                 out  2      mode of the round
lehmer_a_hi to _l_lo        out  64     limbs t and t - 1, or limbs k and
                                        k - 1 of the windows, valid at start
lehmer_low_present          out  1      t ≥ 2, or the window's rule
lehmer_approximate          out  1      the window is approximate, at start
lehmer_refuse               out  1      the window is refused, at start
lehmer_done                 in   1      the unit has finished
==========================  ===  =====  ==================================

operand_banks
~~~~~~~~~~~~~

=================  ===  =====  ==========================================
port               dir  width  function
=================  ===  =====  ==========================================
clk, rst           in   1      core clock, synchronous reset
scan_en            in   1      test enable of the clock gates
read_a_valid       in   1      port A read
read_a_kind        in   2      kind of the read
read_a_slot        in   5      slot
read_a_limb        in   5      limb
read_b_*           in          port B, as port A
read_stall         out  1      both reads wait a cycle
read_a_data        out  64     port A data, three cycles after the read
read_b_data        out  64     port B data
write_valid        in   1      a limb enters the write buffer
write_slot         in   5      slot
write_limb         in   5      limb
write_data         in   64     limb to write
write_idle         out  1      the buffer is empty after this cycle if no
                               read and no write come
xfer_enable        in   1      the transfer port is granted
xfer_valid         in   1      transfer request
xfer_write         in   1      the request writes
xfer_slot          in   5      slot
xfer_limb          in   5      limb
xfer_write_data    in   64     limb to write
xfer_read_data     out  64     limb read, two cycles after the request
xfer_read_valid    out  1      ``xfer_read_data`` is valid
=================  ===  =====  ==========================================

limb_alu
~~~~~~~~

==================  ===  =====  =========================================
port                dir  width  function
==================  ===  =====  =========================================
clk, rst            in   1      gated clock, synchronous reset
scan_en             in   1      test enable of the clock gates
clear               in   1      start of an operation
invert_a            in   1      invert operand a
invert_b            in   1      invert operand b
use_b               in   1      add operand b
carry_init          in   1      carry into the first limb
absolute            in   1      invert and add one if the sign beat was
                                negative
shift_select        in   1      result from the funnel shifter
shift_amount        in   7      funnel shift, 0 to 64
set_immediate       in   1      operand a is the sign-extended immediate
immediate           in   16     SETI value
operand_valid       in   1      an operand beat
operand_sign        in   1      the beat carries the sign limb only
operand_first       in   1      first beat of the operation
operand_produce     in   1      the beat gives a result
operand_last        in   1      last beat
operand_a           in   64     operand a
operand_b           in   64     operand b
array_valid         in   1      an array result
array_row           in   1      its destination
array_last          in   1      last array result
array_data          in   64     the limb
write_valid         out  1      a limb below 32 to write
write_dest          out  1      its destination
write_limb          out  5      its limb index
write_data          out  64     the limb
finished            out  1      the last result is in the write stage
meta0, meta1        out  20     ``slot_meta_t`` of each destination
overflow            out  1      a result needs more than 32 limbs
result_sign         out  1      sign of destination 0 over all limbs
result_zero         out  1      destination 0 is zero over all limbs
==================  ===  =====  =========================================

multiply_array
~~~~~~~~~~~~~~

The parameter ``LANES`` (2, 4 or 6) sets the number of lanes.

==================  ===  =====  =========================================
port                dir  width  function
==================  ===  =====  =========================================
clk, rst            in   1      gated clock, synchronous reset
scan_en             in   1      test enable of the clock gates
mode                in   2      0 MUL, 1 MAT, 2 MATROW
realign             in   1      realign b by 32 bits
u0, v0, u1, v1      in   32     cofactors
item_valid          in   1      an item
item_a, item_b      in   64     item limbs
item_first          in   1      first item of the operation
item_last           in   1      last item
item_top            in   1      the high half of a (and of b for MAT and
                                MATROW) is signed
item_b_top          in   1      the high half of b is signed (MUL)
item_column_first   in   1      first item of a MUL column
item_column_last    in   1      last item of a MUL column
result_valid        out  1      a retired limb
result_row          out  1      its row (MAT destination)
result_last         out  1      last limb of the operation
result_data         out  64     the limb
result_high         out  2      bits 1 and 0 of the high part carried
                                above the limb, with ``result_data``
==================  ===  =====  =========================================

cofactor_store
~~~~~~~~~~~~~~

==================  ===  =====  =========================================
port                dir  width  function
==================  ===  =====  =========================================
clk, rst            in   1      core clock, synchronous reset
scan_en             in   1      test enable of the SRAM's clock gate
access_valid        in   1      an access
access_write        in   1      the access writes
access_queue        in   1      matrix queue, not a region
access_region       in   3      spill region
access_limb         in   5      limb in the region
access_half         in   1      second word of a queue entry
access_advance      in   1      move the queue pointer after this access
write_data          in   64     word to write
read_data           out  64     word read, three cycles after the access
==================  ===  =====  =========================================

Verification
------------

The testbench in ``tests/unit/datapath/`` connects the five units with
behavioural unit clock gates and a Lehmer stand-in of its own. The gates
inside the units are built from the RTL wrapper and the platform's model of
the ICG cell, with ``scan_en`` held low, as in every datapath testbench. It loads slots
through the transfer port, with the limbs above each length filled with
noise, and runs every stream operation on random operands of 1 to 32 limbs,
including zero, -1, powers of two and the extremes of each length, in place
where the rules allow it, with odd and even digit offsets, shifts past the
length and results past 32 limbs. It checks the written limbs, the slot
state, the overflow and compare flags, the matrix queue past full, the
Lehmer operands, the transfer port timing and the one-cycle ``op_done``
against wide arithmetic in the testbench. A one-limb product into the pair
of b forces the write buffer to hold the reads back. A product, a copy of
it and a negation are issued back to back, so the copy waits in the second
register and the negation waits with ``op_ready`` low, and the three results
and the order of the completions are checked. ``run.sh`` runs it at
2, 4 and 6 lanes in the simulator and under Verilator.

With ``+array`` the same testbench runs the tests of the multiply array and
of the overlaps alone, and ``tests/unit/array/run.sh`` (``make test-array``)
runs it that way at 2, 4 and 6 lanes in both simulators. Each round checks
the results and the slot state of these cases, and the cycles where the
table above gives them:

- a MUL truncated to 1 to 32 limbs, around la + lb and below it, against
  p + 9 cycles (p + 10 with the top limb, and the stall cycles of the write
  buffer added), with no overflow,
- a SUB truncated to 1 to 32 limbs, in place or not, against
  min(n, R[c]) + 6 cycles,
- two operations issued back to back, the second reading no destination
  of the first, whose completions must be the second's own cycle count
  less four apart, and the same with the second reading a destination of
  the first, which must not overlap,
- a LEHMER behind a MUL or MAT that it does not depend on, which must start
  the unit before the running operation completes, give it its exact
  operands and cost it 0 to 3 cycles, and one whose bound is the running
  operation's destination, which must start after that completion and cost
  nothing.

The run prints how often the fetch cost the running operation 0, 1, 2 or 3
cycles.

The testbench in ``tests/unit/window/`` connects the same units with the
Lehmer unit itself and runs MATL on vectors that ``make_vectors.py`` writes
from the engine model's ``window_round`` (480 by default, ``CASES`` sets the
number). They cover matrices from a model round on random remainders of 1 to
17 limbs, remainders rebuilt backwards from chosen new remainders so that
W1 comes close to W0 or below the bias, windows placed on the bias at limb
boundaries and at bit 160, bounds within one bit of the mode 1 rule, and
rows that leave W0 or W1 negative. Every case checks the round's matrix,
flags and length against the model, that the round starts at the same cycle
after the accept in every case, the MAT results and their slot state, and
that the Lehmer clock stops. A quarter of the cases queue a COPY behind the
MATL. At the end it measures MAT and MATL on the same 17-limb and 4-limb
operands and checks that the window adds 8 cycles (16 at 2 lanes).
Then 24 trials run MATL next to the overlap and the LEHMER fetch, each pair
once apart and once back to back, and the slots and the round of both runs
must match. They cover a MUL behind a MATL that reads neither destination
and must overlap its drain, one that reads the second destination and must
not, a MATL waiting behind a running MUL, and a LEHMER issued once the MATL's
round is done, which must fetch under the MATL at least once. Half of these
MATLs have a refused round, so the round ends while the MAT part runs.
``run.sh`` runs it at 2, 4 and 6 lanes in the simulator and under
Verilator.

The testbench in ``tests/unit/division/`` connects the same units and runs
whole floor divisions as the program does: RCP of the divisor, DIVSTEP while
the flags give GT, one more step and at most one correction. Every step is
checked against the digit, the remainder, the quotient, their state and the
flags that the model's arithmetic gives, and each division against
quotient·divisor + remainder. The divisors reach 1,400 bits and the
dividends 2,046, and directed cases cover a dividend below, equal to and
just above the divisor, divisors at the limb edges, a remainder that is zero
from floor(s/64) up, quotients that carry through limbs of ones, a long
quotient whose state is kept, two RCPs back to back and a DIVSTEP that waits
for the reciprocal. It prints each step's cycles next to the model's figure.
``make test-division`` runs it at 2, 4 and 6 lanes in the simulator and
under Verilator.
