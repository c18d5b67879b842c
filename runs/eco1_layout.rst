Counters ECO on the base layout
===============================

The counters ECO (``make eco1``) changes the base layout of release 1.2 by
metal alone, so that FORMS_OUT and ERRORS count a result when its last limb
is taken at the port (``doc/interface.rst``, Counters). The RTL change is
``eco/counters.patch``: two flags in ``form_output``'s output stage,
``result_sent`` and ``result_error_sent``, which the counters' event
registers ``sent_event`` and ``error_event`` take in place of the send event.
The first attempt closed, so no other was made.

What the ECO does
-----------------

``eco/counters.tcl`` finds every object by query on the base's final
database and writes ``eco/changes.txt``. It took the group nearest the mean
place of the result port registers and of ``form_out_ready``'s input buffer
(c6_r2, at x 188 um, y 66 um, about 20 um from the port registers), and the
group nearest ``error_event`` (c0_r1):

==============================  ==============================================
spare cell                      function
==============================  ==============================================
``spare_c6_r2_nor2x1_0``        valid and last, from the registers' QN
``spare_c6_r2_bufx2_0``         delays ``form_out_ready`` for hold at FF
``spare_c6_r2_nand2x1_0``       a last limb taken (low)
``spare_c6_r2_nor2x1_1``        ``result_sent``'s next state, with the reset
``spare_c6_r2_invx1_0``         ``form_out_error`` from its register's QN
``spare_c6_r2_nand2x1_1``       a last limb with its error taken (low)
``spare_c6_r2_invx1_1``         ``result_error_sent``'s next state
``spare_c6_r2_sdfhx1_0``        ``result_sent``
``spare_c6_r2_sdfhx1_1``        ``result_error_sent``
``spare_c6_r2_bufx4_0``         drives ``result_sent`` (low) across the block
``spare_c6_r2_bufx4_1``         drives ``result_error_sent`` (low) across it
``spare_c0_r1_nor2x1_0``        ``error_event``'s next state, with the reset
==============================  ==============================================

``sent_event`` keeps its NOR2: the input that carried the send event now
takes the buffered ``result_sent`` (low), and the other keeps the core reset.
``error_event`` leaves its AND2 for the spare NOR2. Both flops stay on their
clock leaf and in their scan chain, so the clock tree and the chains are as
in the base. The first run put the ready input straight into the NAND2 and
left 3.3 ps of hold at FF on the flag's extracted wires; the BUFx2 was added
before any sign-off run and gives 15.9 ps.

The changed nets were routed in a scratch session in which the other 83,061
nets were held as special wiring (``eco/route.tcl``). The router left 4
violations after its first pass and none after its second, in 12 s. ``eco/splice.py`` put the 22 nets
into the edited DEF, and ``eco/finish.tcl`` found no router violation or open
in the whole block.

Wires
-----

``make eco1-layers`` measures the 22 nets. The ECO's wiring is 772 um, of
which 348 um are on M6 and 251 um on M5, and 1.5 um on M7 outside the
reserved stripes (``check-m7`` passes). The two flags' wires across the block
are 180 and 210 um. The existing nets that gained or lost a pin were routed
again as a whole: the core reset nets ``net4229`` and ``net4235`` (70 to 82
and 64 to 69 um), the ready net ``net7352`` (39.5 to 40.6 um), the register
outputs of valid, last and error (34 to 48 um) and two scan chain nets.

==============================  ========  ========  =====  =====  ======  ======  ======  =====
net                             base um   ECO um    M2     M3     M4      M5      M6      M7
==============================  ========  ========  =====  =====  ======  ======  ======  =====
``eco_result_sent_n``           new       179.7     0.1    0.1    40.3    4.7     134.1   0.5
``eco_result_error_sent_n``     new       209.5     0.0    0.0    23.9    28.9    155.7   1.0
``net4229`` (reset)             70.0      82.0      0.2    0.6    27.1    52.7    1.4     0.0
``net4235`` (reset)             64.0      68.9      0.8    1.5    11.9    51.1    3.6     0.0
``net7352`` (ready)             39.5      40.6      0.1    0.3    7.5     32.6    0.1     0.0
all 22 nets                     373.1     771.9     8.6    5.0    157.9   250.6   348.3   1.5
==============================  ========  ========  =====  =====  ======  ======  ======  =====

Timing on the flow's extraction
-------------------------------

The ECO's timing stage (``eco/timing.tcl``) extracts the ECO's wires as the
base's finish stage does, at the 1 GHz period: setup +41 ps and hold +9 ps,
the same as the base, with the new paths well inside their bounds:

=========================================  ==========  ==========
path at 1 GHz                              setup, SS   hold, FF
=========================================  ==========  ==========
``form_out_ready`` to the flags            +287.6 ps   +15.9 ps
the flags to ``sent_event``                +631.5 ps   n/a
=========================================  ==========  ==========

On sign-off's parasitics
------------------------

``make eco1-paths`` timed the ECO's layout on the parasitics of its whole
sign-off at each grade (the runs with ``--record`` in the main checkout).
The tables are in ``runs/eco1_layout/``.

=========================================  ===========  ===========
path                                       850 MHz      1 GHz
=========================================  ===========  ===========
``form_out_ready`` to the flags, setup     +476.5 ps    +300.5 ps
``form_out_ready`` to the flags, hold FF   +7.8 ps      +7.8 ps
the flags to the event registers, setup    +807.4 ps    +631.4 ps
the flags to the event registers, hold FF  +110.5 ps    +110.5 ps
flags' clock arrival against the result    +11.3 ps SS  +11.3 ps SS
port registers' mean (75 registers)        +7.9 ps FF   +7.9 ps FF
=========================================  ===========  ===========

The input path carries the 470 ps budget of ``form_out_ready`` in its input
delay, so its slack is what is left inside the block. The flags' hold path
from ``form_out_ready`` is the block's worst hold at FF, 0.3 ps better than
the base's worst, which was elsewhere. The sign-off's clocks check counted
175 port registers at each grade against the base's 173, the two flags
among them, all within 50 ps of the mean.

==============================  ===========  ===========  ===========  ===========
figure                          base, 850    ECO, 850     base, 1 GHz  ECO, 1 GHz
==============================  ===========  ===========  ===========  ===========
setup slack, SS                 +231.1 ps    +231.1 ps    +55.1 ps     +55.1 ps
hold slack, FF, both modes      +7.5 ps      +7.8 ps      +7.5 ps      +7.8 ps
core clock arrival, SS          222.7 ps     222.7 ps     222.7 ps     222.7 ps
IR drop, VDD and VSS            1.44, 1.68%  1.44, 1.68%  1.69, 1.98%  1.69, 1.98%
power at TT, workload           55.87 mW     55.87 mW     65.88 mW     65.89 mW
==============================  ===========  ===========  ===========  ===========

Hold in both modes and the clock arrival are as in the base, so no other net
had to move. Sign-off figures of the release run are in
``runs/signoff_release_1_2.rst``.

Checks before the release run
-----------------------------

The function and logic groups of the ECO's 1 GHz configuration passed in
the main checkout (``--only function,logic``): bench 16 of 16, coverage,
gate simulation 24 of 24, mutants, equivalence with the synthesis of the
patched RTL (6 of 6 in 347 s), rtl against the patched RTL, structure,
crossings, and frozen 22 of 22 with cells_added, cells_removed,
cells_resized and cells_moved 0 and nets_rerouted 22. The spare gates that the
ECO left unused kept their tied inputs and open outputs, and structure asked
for no entry for them.
