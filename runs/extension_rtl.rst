Extended instruction set in the RTL
===================================

The instruction set extensions (``doc/microcode_next.rst``) went into the RTL
in steps, each of which left the program of the day and its bench passing.
The first two steps put background issue, BRBITS and the second operation
register in. The remaining operations were then built on branches of their
own and merged: the windowed Lehmer rounds (MATL, LEHMER.W), the division
step (RCP, DIVSTEP), and truncated MUL and SUB with the drain overlap and the
LEHMER fetch under a running operation. With all of them in, the ROM was
switched to ``microcode/nudupl_next.ucode``, and the workload takes 2,803
cycles a squaring at four lanes against 5,715 before.

Step 1: background issue and BRBITS
-----------------------------------

Bit 32 of the word (``background`` in ``uinst_t``) runs MAT, MATROW, MUL,
ADD, SUB, COPY and NEG in the background. The sequencer retires such an
instruction when the stream control takes it, and keeps the destinations of
every background operation in flight in a four-entry completion queue. The
pending mask is the OR of the queue's destinations, so two operations in
flight that write one slot keep it pending until the later one completes.
BRBITS (0x35) compares the bits fields of slots a and b in decode and
registers the one-bit result, and fetch predicts it like BR.

The proposal lets a multi-limb operation that reads a pending slot issue at
once, because the array runs in issue order. The RTL holds it in decode
instead, because the stream control takes the source lengths at issue and
would see the old ones. BR on OVF also waits for an empty queue, since a
background operation can still set the sticky flag. Both cost cycles that
``model/engine_next.py`` does not count yet.

Step 2: second operation register
---------------------------------

The stream control keeps an operation that arrives while another runs and
accepts it at the next idle cycle. ``op_ready`` now means that this register
is free. An operation that meets an idle stream control is accepted in the
same cycle as before, so the current program sees no change.

Tests
-----

The commands below were run on the tree with both steps. The step 1 commit
alone ran only the sequencer unit test, because the datapath files were
unchanged from the previous commit. The bench ran the command of the
``bench`` target with an output folder of its own. Before the steps it gave
the same figures, 16 of 16 items and 5,715 cycles a squaring on the
workload. The trace harness ran on ``single.mem`` only.

==========================================  ===================================
check                                       result
==========================================  ===================================
``make test-sequencer``                     1,757 checks pass in both simulators
``make test-datapath``                      6 of 6 runs pass (2, 4, 6 lanes)
``make test-lehmer``                        4 of 4 runs pass
``make test-reciprocal``                    4 of 4 runs pass
``python3 tests/model/run.py``              4 of 4 checks pass
``sh tests/debug/run.sh`` on single.mem     traces agree over 859 lines
``make bench`` (lock, design, bench)        16 of 16 items pass, 5,715 cycles
==========================================  ===================================

Each new check was seen to fail on a broken copy of the RTL:

==========================================  ===================================
broken copy                                 failure seen
==========================================  ===================================
no pending interlock                        161 checks, stale slot state in
                                            GET, BR, BRBITS and a stream source
bit 32 ignored everywhere                   4 checks, marker arrived after the
                                            background operations
BRBITS compares with ≤                      10 checks, wrong path at equal bits
BRBITS not predicted in fetch               4 checks, branch cost
MAT in the background writes slot d only    6 checks, stale state of slot c
bit 32 honoured on SHL                      second operation issued before
                                            completion
RECV and SEND do not wait                   transfer port enabled during a
                                            stream operation
BR on OVF does not wait                     38 checks, wrong path
``op_ready`` only when idle                 protocol errors in the datapath test
waiting register bypassed                   4 back-to-back checks
==========================================  ===================================

Timing
------

Synthesis of the whole block with both steps, at the slow corner against
1,176 ps, puts a new path first. It starts at the completion queue of the
sequencer, decodes the pending mask, selects the bit of slot a, holds
``take`` and reaches the enables of the ``op`` register::

   Endpoint u_sequencer/op[205]$_SDFFE_PP0P_/D, slack -185.3364
   Startpoint u_sequencer/background_queue[0][0]$_DFFE_PP_/CLK
     596.6  pending bit of slot a selected
     751.5  take
    1296.3  arrival, 1,111.0 required

=============================  ===========  ===========
figure                         before       with steps
=============================  ===========  ===========
worst synthesis slack (ps)     -153.2       -185.3
worst path                     ALU write    ``take``
cells                          53,255       55,178
registers                      8,833        9,116
cell area (um2)                7,484.7      7,762.2
=============================  ===========  ===========

The path must be fixed before the next layout run. The mask should become a
register that is updated with the queue, and the hold should be decided one
cycle ahead on the fetched word, so that ``take`` sees a single registered
bit. The layout was not rerun.

Steps 3 to 6: the remaining operations
--------------------------------------

==============================  ==========================  ====================
operation                       RTL, four lanes             model proposal
==============================  ==========================  ====================
MATL                            MAT + 8, round starts 15    MAT + 8, 14 cycles
                                cycles after the accept
LEHMER.W                        next instruction the cycle  same
                                after the round's done
RCP                             5 cycles, reciprocal        3, ready 67 after
                                usable 68 after the accept
DIVSTEP                         14 + L, 6 when              12 + L at Q = 2
                                bits(NUM) < kd
MUL                             la·lb + 10                  ceil(la·lb·4/P) + 7
truncated MUL                   p + 9 (p products below     p·4/P + 7
                                limb R[c])
truncated SUB                   min(n, R[c]) + 6            min(n, R[c]) + 5
drain overlap                   4 cycles saved              3
LEHMER fetch under a running    0 to 3 cycles of that       3
operation                       operation
==============================  ==========================  ====================

The MUL columns already retired without a flush cycle, so the array was not
changed for it. The three cycles that the model leaves out of MUL are the
array's pipeline. The window pass needs a two-bit tap of the array's carried
high part (``result_high``), because a slightly negative window cannot
otherwise be told from one just under 2^256. DIVSTEP has a funnel shifter
and subtractor of its own (``rtl/division_step.sv``), since the limb ALU's
shifter and adder cannot run in series, and it fills the quotient limbs
between the old length and floor(s/64) with zeros, which the model does not
need. The pending mask is now a register updated with the completion queue,
and the hold of a word that waits in decode is decided one cycle ahead.

Each unit test named below gained cases for its operations, and each new
check was seen to fail on broken copies of the RTL made in the build folder
(eighteen for the division step and its decode, eighteen for the window and
LEHMER.W, seventeen for the array work and the pending mask).
One broken copy of the division step survived: removing the gate that holds
the main pass until the zero item is issued changes nothing, because the beat
order already guarantees it. One broken copy of the array work survived: a
handover of the overlapped operation's controls one cycle early is still
correct, so that cycle is margin and not a gap in the tests.

Program
-------

With the costs measured on the RTL (``model/engine_next.py --costs rtl``,
which gives 5,714 on the former program against 5,715 on its bench) the
extended program was predicted at 3,080 cycles a squaring. Unrolled round
and division loops, rare paths placed after the common code, work moved
under the first Lehmer rounds, background issue ordered for the drain
overlap and a shorter reduction brought the prediction to 2,812. The program
takes 412 words. ``tests/model/test_next.py`` (438 comparisons) and
``tests/model/test_next_paths.py`` (five rare paths at two, four and six
lanes) pass.

Integration
-----------

Two faults showed only on the whole engine. The trace harness read a slot
from the banks while an operation that completed under the drain overlap
still held its last writes in the write buffer, so it now reads through the
buffer. The ``stalls`` run requires that no limb be taken once STATUS shows both
queues full (0x22f). STATUS counts a form that is still arriving as taking
the input queue's room (``input_full``, "no room for a form"), so its
remaining limbs may legally be taken after the first 0x22f. With an
intermediate version of the extended program the first 0x22f came 13 limbs
into the fifth form, and the check failed on those limbs. The same check had
failed once on the array branch with a program of three background MATs. The
final program passes the check as written, so it stays as it is, but it can
reject a legal timing, and a program or RTL change that moves the first
0x22f into an arriving form will make it fail.

Results
-------

The commands below were run on main after the ROM switch.

==========================================  ===================================
check                                       result
==========================================  ===================================
``make bench`` (lock, design, bench)        16 of 16 items, 2,803 cycles
``make test-model``                         4 of 4, 438 comparisons
``python3 tests/model/test_assembler.py``   25 of 25, ROM matches the program
``make test-units LANES_LIST=4``            see the CI record of the landing
==========================================  ===================================

=============================  ===========  ============
figure                         step 2       all steps
=============================  ===========  ============
cycles a squaring, workload    5,715        2,803
synthesized cells              55,178       69,123
registers                      9,116        11,536
worst synthesis slack (ps)     -185.3       -118.9
worst synthesis path           ``take``     Lehmer loop
=============================  ===========  ============

Synthesis slack is with ideal clocks and fan-out wires, before repair. The
layout figures of this RTL are in the sign-off record.

Not done
--------

At two lanes the extended program is predicted at 4,173 cycles a squaring,
over the 4,000 that the specification allows there. Four lanes ship. The
fixed costs that the RTL keeps over the model would each gain about 45
cycles: the cycle between the sequencer's operation register and the first
read, the drain of MAT and MATROW, and two cycles of the LEHMER start and
completion.
