Extended instruction set in the RTL
===================================

The instruction set extensions (``doc/microcode_next.rst``) go into the RTL
in steps, each of which leaves the current program and ROM running
unchanged. Two steps are in: background issue with BRBITS in the sequencer,
and the second operation register of the stream control. The ROM still holds
``microcode/nudupl.ucode``, so the workload's cycle count is unchanged.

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

Not done
--------

MUL columns retired without a flush cycle, the reciprocal unit with RCP,
DIVSTEP, MATL with LEHMER.W, truncated MUL and SUB, the drain overlap, and
a LEHMER that fetches while a background operation runs are not in the
RTL. The ROM was not switched to ``microcode/nudupl_next.ucode``, which
needs all of them.
