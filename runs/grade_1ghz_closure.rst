Closing the 1 GHz grade
=======================

Five layouts were built from the frozen RTL at the 1 GHz period. Each was
built from the same synthesized netlist at six threads, and each run's
timing came from the 1 GHz configuration's timing check on sign-off's
parasitics (``signoff run signoff/squaring_engine_1ghz.toml --only
slack,...``) unless the table says otherwise. The starting point, the
release 1.0 layout timed at 1 GHz, is in ``runs/grade_1ghz_start.rst``.

The first of them, ``1ghz-0``, was built while the release 1.0 layout was
being timed, so it ran before the plan in ``doc/physical.rst`` (Closing the
1 GHz grade) was written. The plan then followed from both results.

======  ==================================  ================  =========  =====  =====  ==========================
run     change                              stage reached     setup SS   hold   SLVT   result
                                                                         FF
======  ==================================  ================  =========  =====  =====  ==========================
1.0     none, timed at 1,000 ps             final             -121.1 ps  +11.0  3.8%   fails the Lehmer loop
1ghz-0  synthesis and repair at 1,000 ps    final             +47.4 ps   +10.6  6.3%   meets, output stage far
                                                                                       from its pins
1ghz-1  east strip for the output stage     final             +38 ps     +10    n/a    placement turned round
                                                              (flow)
1ghz-2  strips at both edges                detailed route    +33 ps     +10    n/a    ALU clock gate at 66.6 ps
                                                              (flow)
1ghz-3  slew rule for clock gates           final             +47.8 ps   +9.9   9.6%   placement check fails
1ghz-4  strips split and on whole rows      final             +60.9 ps   +8.6   12.6%  adopted for release 1.1
======  ==================================  ================  =========  =====  =====  ==========================

Synthesis and repair at 1,000 ps
--------------------------------

Run ``1ghz-0`` changed only the period that synthesis and the layout stages
read. Synthesis then chose faster cells wherever a path needed them, and
every class met::

   PASS  slack        36 of 36 items passed, 464 s
   PASS  clocks       16 of 16 items passed, 998 s
   figures: period_ns=1 setup_slack_ns=0.047362 hold_slack_ns=0.010564

===================  ==========  ==========
class                1.0 at      1ghz-0
                     1 GHz
===================  ==========  ==========
Lehmer loop          -122.3 ps   +44.5 ps
multiply array       -110.6 ps   +47.4 ps
sequencer            -109.7 ps   +49.7 ps
stream control       -89.4 ps    +54.3 ps
division             -84.6 ps    +53.9 ps
SRAM inputs          -46.4 ps    +85.0 ps
form outputs         -1.3 ps     +102.0 ps
form inputs          +8.6 ps     +52.2 ps
===================  ==========  ==========

The synthesized netlist grew from 69,117 to 71,379 cells and from 9,669.0 to
9,828.8 um2, and its SLVT share from 3.9% to 9.9%. The Lehmer loop's worst
path now holds 18 SLVT cells of 25. Since the first step closed every class,
the next steps of the plan for the Lehmer loop (SLVT on the loop's cells by
hand, then its registers placed together with the cofactor SRAM) were not
needed.

The form output registers still stood beside the queue SRAM, 168 um from
their pins, and ``form_out_ready`` still crossed the block to them.

Output stage at the east edge
-----------------------------

Run ``1ghz-1`` kept the result stream's output stage, the port registers and
the stream buffer ahead of them, in a strip at the east edge. The strip
pulled the whole input and output logic with it. Global placement turned the
layout round, with the form input logic, the queue logic and the APB slave
in the east band, 156 to 170 um from their west pins and the queue SRAM, and
the multiply array in the west band. Timing still met (+38 ps on the flow's
own extraction), but the data flow was worse than before.

Run ``1ghz-2`` added strips for the form input registers and the APB slave
at the west pins, which held the west logic in place. The detailed route
stage then stopped on its own clock slew check::

   Error: detail_route.tcl, 34 clock slew: 1 clock pins are over 60 ps; see build/flow/10_detail_route.clock_slew.txt
      66.60 u_alu_gate/u_icg/CLK clknet_leaf_1_core_clk

The tree builder had hung the limb ALU's clock gate on a leaf net of the
root that runs on across the core. The gate stood within 30 um of that net's
driver, so the distance rule of the clock tree stage did not buffer it. Run
``1ghz-3`` added a second rule. Once the clocks are propagated, a gate whose
CLK pin is over the tree's 45 ps slew aim at SS on the estimated wires gets a
buffer halfway to its driver. The estimate read 71.9 ps at that gate, and
the buffer took it to 17.1 ps routed. In run ``1ghz-4`` no gate was over the
aim, and the ALU gate's pin, on the same leaf net of the root, reads 31.0 ps
routed.

Run ``1ghz-3`` met timing at 1 GHz (+47.8 ps setup, +9.9 ps hold) but failed
sign-off's placement check::

   FAIL  placement    3 of 4 items passed, 46 s
         fail legal: check_placement: region placement (18): u_apb/access_address[4]$_DFFE_PP_,
              u_apb/access_address[5]$_DFFE_PP_ and 16 more

Each strip spanned its pins plus 2.16 um, so the APB strip (up to 47.06 um)
and the form input strip (from 45.36 um) overlapped on the west edge. The
placer gives every site to one region only, and the 18 APB registers in the
overlap stood outside their own. Run ``1ghz-4`` splits two strips of one
edge halfway between their pin groups and ends every strip on a row
boundary. Its placement check passes, and its timing improved::

   PASS  placement    4 of 4 items passed, 27 s
   PASS  electrical   13 of 13 items passed, 535 s
   PASS  slack        36 of 36 items passed, 536 s
   figures: die_area_um2=27648 core_area_um2=26192 cell_area_um2=11370 period_ns=1
            setup_slack_ns=0.060936 hold_slack_ns=0.008637

Result
------

``make paths GRADE=1ghz`` on the parasitics of run ``1ghz-4``:

===================  ==========  =====  ========  ====
class                slack       depth  L/R/SL    wire
===================  ==========  =====  ========  ====
Lehmer loop          +64.8 ps    27     6/1/20    1%
multiply array       +60.9 ps    20     8/10/2    2%
sequencer            +83.1 ps    21     7/2/12    2%
stream control       +73.5 ps    25     8/3/14    1%
division             +80.2 ps    22     3/1/18    3%
SRAM inputs          +95.8 ps    19     4/6/9     5%
form inputs          +110.9 ps   8      2/1/5     3%
form outputs         +150.8 ps   3      2/1/0     2%
===================  ==========  =====  ========  ====

The block's worst setup path (+60.9 ps) lies in the multiply array, and the
Lehmer loop has 3.9 ps more. The worst hold path at FF runs from
``apb_pwdata[29]`` to ``u_apb/pwdata[29]`` (+8.6 ps), and the worst hold
path from ``scan_en`` in the shift mode has +25.2 ps.

The output stage's 75 port registers stand between x = 198.2 and 200.9 um,
8 to 11 um from the east pins, and the stream buffer beside them. The
unit-coloured pictures before (release 1.0) and after (run ``1ghz-4``) are
``runs/grade_1ghz_closure/units_release_1.0.png`` and ``doc/units.png``.
The unit table with each unit's centroid, distance to the pins or SRAM it
serves, and SLVT share is in ``doc/physical.rst`` (Placement by unit).

The SLVT share rose from 3.8% of the placed cells in release 1.0 to 12.6%,
against the specification's 28%. The division step uses it most (29.2% of
its cells), then the Lehmer unit (22.3%).

Not tried, since nothing needed it: SLVT assigned by hand, useful skew, a
region for the multiply array or the Lehmer unit, an RTL change and an ECO.
