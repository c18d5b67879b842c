Trial synthesis and placement
=============================

The first synthesis of the whole block ran on the RTL before freeze, at
``LANES`` = 4, with one module missing from it: the microcode ROM
(``sequencer_rom``) had not been assembled yet, so a registered table of the
same ports stood in for it. The netlist then went through every stage of the
flow to the placed DEF at the slow corner, with estimated parasitics and
ideal clocks. The SRAM figures rest on the typical-only macro view and are
estimates.

Synthesis
---------

::

   cells                 53203
   registers              8804
   cell_area_um2        7461.0
   macros                    6
   lvt_pct                11.2
   rvt_pct                81.0
   slvt_pct                7.8

The count is 33% over the 40,000 cells of the plan, and the cell area is 52%
over its 4,900 um2, mainly from the 8,804 registers. At 53% starting
utilization the core grows from 165.9 x 103.7 um to 187.542 x 117.450 um. The
placed block holds 57,070 instances, taps and end caps left out, against the
50,000 that the specification plans. The lane count has to be chosen with
this figure, and the ROM will add to it.

Placement
---------

==========================  ===========
figure                      value
==========================  ===========
worst setup slack, SS       +0.022 ns
total negative slack        0
worst hold slack (ideal)    +0.015 ns
placed utilization          57.6%
placed cells                57,070
cell area                   8,380 um2
SLVT share, placed          5.6%
scan flops                  8,786
chains                      8 x 1,050 or 1,051, APB 383
==========================  ===========

The ten worst core paths all run from ``u_stream/multiply_mode`` to
``u_multiply/lane_sum_q``. The mode flop drives about 335 ps of decode and
fanout (27 and 20 loads) before the Booth digit reaches the full adders of
the compressor, which take another 500 ps::

   ^ u_stream/multiply_mode[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)     52.31
   ^ rebuffer6177/Y (BUFx6f_ASAP7_75t_SL)                            335.31
   v _098563_/SN (FAx1_ASAP7_75t_R)                                  923.72
   v u_multiply/lane_sum_q[1][40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  1087.74
                                                21.63   slack (MET)

The cause is in the RTL: the multiply mode is decoded combinationally inside
the array from a register in the stream control. Registering the decoded
select inside ``multiply_array``, one cycle after the mode is set, would take
about 300 ps off these paths. The margin of 22 ps will not survive the clock
tree, so this change should come before RTL freeze. The Lehmer loop does not
appear among the worst paths.

What changed in the flow
------------------------

The real ``reset_sync`` takes the reset on the D pin of its first flop. The
timer lists that endpoint as unconstrained, although the reset's
``set_max_delay`` bounds it (slack 1,135 ps), and the placement stage stopped.
The endpoint check now accepts an endpoint that a bound gives a slack, and
still fails every other one.

The power grid reports that the M2 rails of the rows just outside the north
macros' halos have no via to M5 over two strap pitches (PDN-0257, 3
rails). The rails are joined at their other ends, and the grid check finds
every shape connected, but the static drop there is not checked yet.

Early sign-off check
--------------------

The early check ran on the placed DEF in both modes. Its only failure was the
scan ports in func, whose budgets no port entry of the configuration covers::

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 6 more: no [[timing.port]] gives input_ns

With a port entry for ``scan_*`` in func (input 0 to 0.470 ns, output 0 to
0.530 ns) added to a copy of the configuration, every check passed
(SIGNOFF PARTIAL, the best verdict of an early run). The sign-off
configuration needs that entry.

Not run
-------

Clock tree, routing and sign-off timing were not run, so the overflow and DRC
columns of the run table are empty. Shift-mode hold has not been repaired,
because the flow repairs only setup before the clock tree.
