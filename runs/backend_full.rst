Back end on the full block
==========================

The first placement of the full RTL, microcode ROM included, went through the
clock tree, routing, fill, the GDS, the views and the ECO stage, twice: run
1 with the first global-route cuts by layer, run 2 with a cut of 0.30 on every
layer (see "Layer adjustments for global routing"). Sign-off's layout and
timing checks (placement, macros, grid, routing, parasitics, slack, clocks
and electrical) read each run's final DEF. The SRAM figures rest on the
typical-only macro view and are estimates.

Stages of run 2
---------------

The flow's own figures, setup at SS and hold at FF with both corners loaded,
on placement estimates up to the clock tree, global-route estimates after
global routing and extracted wires after detailed routing:

===========================  ==========  ==========  =======  =========
stage                        setup       hold        cells    area um2
===========================  ==========  ==========  =======  =========
placed (ideal clocks)        +0.011 ns   +0.004 ns   57,695   8,426.3
clock tree, after repair     +0.031 ns   +0.010 ns   58,775   8,562.8
global route, after repair   +0.050 ns   +0.011 ns   59,051   8,614.5
detailed route               +0.063 ns   +0.011 ns   59,051   8,614.5
final, after fill            +0.063 ns   +0.011 ns   59,051   8,614.5
===========================  ==========  ==========  =======  =========

The tree of ``core_clk`` has 422 buffers for 8,407 sinks, with a latency of
217 to 223 ps and 6 ps of skew by the tree builder's estimate, and the tree of
``apb_clk`` 19 buffers for 389 sinks. Hold repair added 614 buffers after the tree and 303
after global routing. The detailed route had 6,137 violations after its first pass and none
from its sixth on, and the worst clock pin had 44 ps of slew at SS on the extracted
wires (the clock pin of ``u_banks/u_bank3``).

Sign-off
--------

=======================================  ===========  ===========
figure                                   run 1        run 2
=======================================  ===========  ===========
setup slack, func, SS                    +0.062 ns    +0.074 ns
setup slack, Lehmer loop, SS                          +0.083 ns
hold slack, func, FF                     +0.010 ns    +0.010 ns
hold slack, shift, FF                    +0.010 ns    +0.010 ns
clock latency, core_clk, SS              200 ps       200 ps
clock skew                               14 ps        14 ps
registers at ports, worst from mean      5 ps         5 ps
clock pin slew, TT                       28 ps        28 ps
router violations                        0            0
signal wire length                       445,639 um   446,052 um
cells, fill and taps aside               59,064       59,051
utilization                              58.2%        58.3%
=======================================  ===========  ===========

::

   PASS  slack        36 of 36 items passed, 779 s
   PASS  routing      6 of 6 items passed, 863 s
   PASS  clocks       16 of 16 items passed, 2111 s
   figures: ... setup_slack_ns=0.074105 hold_slack_ns=0.010348

The worst setup paths of both runs start at ``u_stream/multiply_mode`` and
end in the column accumulator (``u_multiply/lane_sum_q``), the paths that
the trial placement named. The worst path of the Lehmer loop runs from
``u_lehmer/d[25]`` to ``u_lehmer/d[18]`` through the swap alignment. The
worst hold paths are the form input ports into ``u_input/port_data``, whose
minimum input delay of 0 counts from the mean clock arrival. Sign-off read
setup 12 to 14 ps better than the flow's own extraction, and hold at FF
within 1 ps of it.

ECO
---

The ECO stage ran on run 1's final database with sign-off's SS and FF
parasitics of that run. Read with them, the flow timed setup at +0.061 ns and
hold at +0.010 ns, within 1 ps of sign-off. Nothing failed, so the ECO only
brought hold to its 10 ps margin. It touched 1,331 nets, added 513 cells,
routed them with no violation and wrote ``build/flow/eco/``. On its own
extraction the ECO database has +0.048 ns of setup and +0.015 ns of hold.
The ECO database was not given to sign-off.

In the run table, the slacks of ``trial-2``, ``full-1`` and ``full-2`` are
sign-off's and the others the flow's own. The overflow column counts the
gcell edges over the global-route cut, and the DRC column the router's
violations left.

DRC and LVS
-----------

Run 2's GDS was judged by sign-off's LVS and DRC, one check a run::

   PASS  lvs          7 of 7 items passed, 138 s
         note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
   PASS  drc          3 of 3 items passed, 1466 s
         note: the deck ran on 52 of the die's 260 windows; --seed draws others
         note: 22870 markers lie in 14 rules that stock blocks break too, and are not judged

LVS traces the GDS's metal and vias to every pin of the database's cells,
so it also confirms that the merged GDS holds every cell in place with its
wires and vias.

Not run
-------

Power and IR drop were not run by this record, and neither were the
function, logic and project checks of sign-off. DRC covered a fifth of the
die's windows, as sign-off draws them.
