Squaring engine physical design
===============================

The squaring engine is hardened as one flat ASAP7 block. Data flows from west
to east. Forms and APB accesses enter on the west edge, the operand banks
stand in two columns about the centre of the core, and results leave on the
east edge. Scan ports are on the south edge. The floorplan plans the multiply
array for the channel between the bank columns and the Lehmer unit for the
east band, and the layout has each in the other's place (section Floorplan as
built). Every position in the floorplan is derived by the floorplan script
from the core size, and the core size is derived from the synthesized area,
so the same scripts serve any lane count. The settings that these derivations use are in
``flow/settings.tcl``, grouped by stage.

One layout serves both speed grades. It is synthesized, placed and routed at
the 1 GHz grade's period of 1,000 ps, and the same GDS is signed off at
850 MHz and at 1 GHz (section Speed grades).

.. image:: placement.png

Core outline
------------

The core is a 1.6:1 rectangle at 53% starting utilization. You get its area
from the synthesized netlist, standard cells plus the six macros, each cell
counted at its LEF size:

   core area = (cell area + macro area) / 0.53

   core height = sqrt(core area / 1.6), rounded to whole rows of 0.27 um

   core width = core area / core height, rounded to whole sites of 0.054 um

The width follows from the area rather than from the aspect, so the starting
utilization is exact and the aspect is within 0.5% of 1.6. The die adds a
margin of 2.16 um on every side for the pins. That is a multiple of both the
row height and the M4 pitch, so the core edges sit on both grids.

The macros are 16.72 x 42.0 um, 702.2 um2 each and 4,213 um2 together. The
outline was fixed at RTL freeze from the synthesis of the frozen RTL at
850 MHz, and ``flow/settings.tcl`` holds it with that synthesis's areas.
Synthesized at 1 GHz, the same RTL takes 9,828.8 um2 of cells, 1.7% more,
which fills the fixed outline to 53.6% at the start. The plan, the trial on the RTL before the
background operations, windowed rounds and division step (see the run record
"Trial synthesis and placement") and the frozen RTL give:

==========================  ===================  ====================  ====================
figure                      plan (40,000 cells)  trial                 frozen RTL
==========================  ===================  ====================  ====================
cell area                   4,900 um2            7,461 um2             9,669 um2
core area                   17,195 um2           22,027 um2            26,193 um2
core (width x height)       165.9 x 103.7 um     187.542 x 117.450 um  204.660 x 127.980 um
die (width x height)        170.2 x 108.0 um     191.862 x 121.770 um  208.980 x 132.300 um
channel between banks       19.7 um              33.4 um               44.0 um
==========================  ===================  ====================  ====================

Macro placement
---------------

The four operand banks stand in two columns placed symmetrically about the
centre of the core, with 40% of the core width between their pin edges. This
centre channel is planned for the multiply array, the column accumulator and
the limb ALU. Each column has one bank flush with the north edge of the core
and one flush with the south edge. The west column (pair 0) is mirrored so its pins face east, and the
east column (pair 1) faces west, so the read and write buses run straight
into the centre on M4 and M6. The queue SRAM is flush with the north-west
corner, next to ``form_input`` and the west pins, and the cofactor SRAM is
flush with the south-east corner, beside the east bank column and the east
band that is planned for the Lehmer unit.

With c the centre of the core, g = 0.40 x core width and w = 16.72 um:

========================  =====  ===========  ===================  ===============
instance                  edge   orientation  x (left edge)        y (bottom edge)
========================  =====  ===========  ===================  ===============
u_banks/u_bank0/u_macro   east   MY           c - g/2 - w          top - 42
u_banks/u_bank1/u_macro   east   MY           c - g/2 - w          bottom
u_banks/u_bank2/u_macro   west   R0           c + g/2              top - 42
u_banks/u_bank3/u_macro   west   R0           c + g/2              bottom
u_queue/u_ram/u_macro     east   MY           left                 top - 42
u_cofactor/u_ram/u_macro  west   R0           right - w            bottom
========================  =====  ===========  ===================  ===============

The edge column names the side that the macro's pins face. Every position is
rounded down to the 0.048 um M4 pitch, so the macro pins land on M4 tracks and
a flush macro stands at most 0.048 um inside the core edge. In the layout the
columns start at x = 46.800 um and 145.392 um, and the north macros at
y = 88.128 um, so the centre channel runs from x = 63.52 to 145.392 um.

The channel between the two banks of a column is whatever the core height
leaves, core height - 84 um. Because the macros block M1 to M4, every M2 and
M4 wire between a band and the centre must pass through these channels. Each
channel therefore has a soft placement blockage, which keeps global placement
out and still lets repair put buffers there.

Every macro has a halo of 2.16 um east and west and 1.08 um north and south,
which is kept free of rows. It leaves room for the M4 pin escapes, and hold
buffers for the macro pins are placed just outside it. Taps are placed every
25 um in every row, so every cell is within the 30 um that sign-off allows.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the south edge.
Each group is spread evenly along its span, in the order given.

======  ============================================  ======================
edge    ports, in order                               span
======  ============================================  ======================
west    ``form_in_*`` (north), ``core_clk``,          core bottom to 1.08 um
        ``core_rst_n``, ``apb_clk``, ``apb_rst_n``,   below the queue SRAM
        ``apb_*`` (south)
east    ``form_out_*``                                1.08 um above the
                                                      cofactor SRAM to the
                                                      core top
south   ``scan_in[8]``, ``scan_out[8]``,              the core width
        ``scan_en``, then ``scan_in[i]``,
        ``scan_out[i]`` for i = 0 to 7
======  ============================================  ======================

The supply pins ``VDD`` and ``VSS`` are the M8 and M9 straps of the power grid.

Port strips
~~~~~~~~~~~

The port registers of each interface are kept in a strip 8.64 um wide along
the edge of their pins, spanning the pins' extent plus 2.16 um and rounded to
whole rows. Each strip is an inclusive region, so other cells may also be
placed in it. Two strips of one edge that would overlap are split halfway
between their pin groups, because the placer gives every site to one region
only and a register in the overlap would stand outside its own. The first
layout with strips failed sign-off's placement check on 18 APB registers for
that reason (run ``1ghz-3``).

==============  =====  ===============  =====================================================
strip           edge   span set by      registers kept in it
==============  =====  ===============  =====================================================
output_stage    east   ``form_out_*``   ``u_output`` port registers, the five-entry stream
                                        buffer with its pointers and count, ``ready_seen``
input_stage     west   ``form_in_*``    ``u_input`` port registers and its input buffer
apb_port        west   ``apb_p*``       every register of ``u_apb``
==============  =====  ===============  =====================================================

The result stream's output stage needs its strip most. Without it, global
placement puts it beside the queue SRAM in the west band, where the rest of
``u_output`` reads the queue, and every result bit and ``form_out_ready``
cross the whole block inside their port budgets. In the strip, only the
write into the stream buffer crosses, from a register, with the whole cycle.
The two west strips hold the input and APB logic beside their pins. With the
east strip alone, global placement moved the whole input and output logic,
the queue logic and the APB slave to the east band and the multiply array to
the west, far from the west pins (run ``1ghz-1``,
``runs/grade_1ghz_closure.rst``).

Floorplan as built
------------------

The figures of this section and of sections Spare cells and Read buses as
routed are from the base layout of release 1.2, built from commit 1cef32c and
measured with the scripts of commit e9cec57. ``make unit-picture`` assigns
every standard cell to a unit of the RTL (section Placement by unit) and
draws the picture below. In its table, the centroid of a unit is weighted by
cell area, and the box is the smallest that holds the 90% of the unit's cells
nearest that centroid. Both are measured from the lower left corner of the
die. The spare cells, the clock tree and the scan enable tree belong to no
unit.

.. image:: units_1_2.png

The west band runs from the west edge of the core to the west bank column
(x = 2.16 to 46.8 um), the centre channel lies between the pin edges of the
two bank columns (x = 63.5 to 145.4 um), and the east band runs from the east
bank column to the east edge of the core (x = 162.1 to 206.8 um). Lengths are
in um and areas in um2.

============  ======  =====  ============  ==============  ==============  ================  =========================
unit          cells   area   centroid      box x           box y           planned beside    as built
============  ======  =====  ============  ==============  ==============  ================  =========================
u_lehmer      12,583  1,610  82.7, 22.1    36.7 to 126.2   2.3 to 62.2     east bank column  south of the channel
u_multiply    18,794  2,716  168.5, 72.5   115.5 to 198.6  16.9 to 128.1   centre channel    east band
u_banks       2,738   414    78.7, 80.1    33.3 to 123.5   37.7 to 110.0   bank SRAMs        west half of the channel
u_stream      9,725   1,441  81.0, 56.8    18.1 to 142.9   2.6 to 120.0    centre channel    west half of the channel
u_division    6,789   959    69.2, 70.1    26.9 to 111.0   42.8 to 102.7   centre channel    west half of the channel
u_reciprocal  1,344   209    112.4, 62.2   90.7 to 133.4   47.9 to 80.6    centre channel    middle of the channel
u_sequencer   13,818  1,991  96.4, 83.2    16.3 to 175.5   4.5 to 130.0    none              north half of the channel
u_alu         2,683   349    119.7, 72.9   81.3 to 184.1   51.2 to 129.5   centre channel    east half of the channel
u_input       1,807   330    16.4, 79.8    2.4 to 43.4     47.4 to 111.9   form_in pins      west band
u_output      4,074   664    114.2, 97.8   22.4 to 202.2   43.9 to 130.0   form_out pins     west band and east strip
u_queue       1,035   157    31.0, 113.1   21.3 to 43.7    96.0 to 129.5   queue SRAM        west band
u_cofactor    519     86     153.3, 29.1   101.8 to 189.4  2.3 to 83.8     cofactor SRAM     both sides of u_bank3
u_apb         1,199   187    9.6, 27.3     2.4 to 15.6     8.8 to 45.8     apb pins          APB strip
u_bridge      751     135    20.5, 52.6    7.7 to 88.2     2.6 to 117.9    apb pins          west band
============  ======  =====  ============  ==============  ==============  ================  =========================

The division step (``u_stream/u_division``) and its reciprocal unit are
counted apart from the rest of the stream control, as in section Placement
by unit.

Most units sit where the floorplan plans them. The form input logic, the
queue logic and the APB slave stay in the west band beside their pins and
SRAM. The operand bank logic lies in the west half of the channel, just
below the north banks, and the stream control, the division step, the
reciprocal unit and the limb ALU have their centroids in the channel. The
form output logic is split between the queue SRAM and its strip at the east
pins, as described in section Form output.

The multiply array and the Lehmer unit stand in each other's planned places.
Global placement puts the multiply array in the east band, with its centroid
23.1 um east of the channel, and the Lehmer unit in the south half of the
channel, with its centroid 62.7 um west of the east bank column. No path was
found that would justify a region to move them. The run record "Closing the
1 GHz grade" (section Result) finds the worst paths of both units inside
them, with at most 2% of their delay in wires, and lists a region for either
unit among the steps that nothing needed. Both units stand where they stood
in release 1.1, with the mean positions of their cells within 0.2 um of those
in section Placement by unit. On the base layout of release 1.2, the timing that the finish stage
reports at 1 GHz puts the worst core path (+40.8 ps, from ``u_lehmer/d[43]``
to ``u_lehmer/d[63]``) inside the Lehmer unit. This is the flow's own
extraction, not sign-off's. If a later change needs the planned order, you
can give both units regions as section Multiply array and Lehmer unit
describes.

Clocks
------

``core_clk`` and ``apb_clk`` enter in the middle of the west span, between
the form input and APB groups. The multiply array, the Lehmer unit and the
limb ALU each have their own ``clock_gate``, whose SE pin is ``scan_en``. The
synchronizers of ``sync_2ff`` and ``reset_sync`` keep plain flops. The clock
tree is built after placement; until then both clocks are ideal.

Power grid
----------

=======  ============  =================  ===========  ========================
layer    direction     width              pitch        purpose
=======  ============  =================  ===========  ========================
M1, M2   horizontal    0.018 um           0.54 um      rails on every row
M5       vertical      0.12 um            10.8 um      sparse straps
M6       horizontal    0.288 um           10.8 um      sparse straps
M7       vertical      0.544 um           12.288 um    in every fourth free gap
M8       horizontal    1.6 um             21.6 um      straps, block pins
M9       vertical      1.6 um             21.6 um      straps, block pins
=======  ============  =================  ===========  ========================

Each strap is a VDD and VSS pair. The pairs take 2.9% of the M5 tracks and
6.2% of the M6 tracks, which leaves the bank buses room on both layers. The
V6 and V7 arrays use a cut pitch of 0.078 um and the V8 arrays 0.114 um, as
the default arrays break the cut spacing rules of those layers. Each macro
gets its own grid of M5 straps every 2.4 um across its M4 supply bars,
joined to the M6 straps above.

M7 reservation
--------------

A third of the M7 tracks are kept for chip-level routes over the block, as
vertical stripes of 16 tracks, one in every 48 tracks, starting at track 16.
At the 0.064 um M7 pitch, a stripe is 1.024 um wide and the stripes repeat
every 3.072 um, which leaves gaps of 2.048 um for the block. The flow puts a
routing blockage over each stripe for the whole die height, so no block wire
lands there. The LEF abstract must obstruct M7 everywhere except on these
stripes. In the latest trial the die is 2,997 M7 tracks wide, and 62 stripes
reserve 992 of them (33.1%).

The M7 power straps stand in the middle of every fourth gap. They take
10.5% of the M7 width, so the block keeps about 56% of M7 for its own
signals.

Scan
----

Every flop except the synchronizer stages is replaced by the ``SDFHx*`` cell
of the same drive and threshold voltage after the floorplan. After global
placement, the flops of each domain are stitched by location. The core flops
are sorted from west to east and cut into eight chains whose lengths differ
by one flop at most, and the APB flops form one chain. Each chain runs north
along the west half of its slice and returns south along the east half, so
both of its ends are near the south edge. ``SDFHx*`` has only QN, so every
flop inverts the shifted data. The chain description is written to
``build/flow/scan_chains.json``, with each chain's clock, ports, length,
order of cells and whether ``scan_out`` sees the data inverted.

Spare cells
-----------

The block carries 700 spare cells for metal-only changes, about 1% of the
71,379 cells of the synthesized netlist. They stand in 35 groups of 20 on a
grid of 7 columns by 5 rows over the whole core. The grid is set by the core
alone, so its pitch is the core width over 7 and the core height over 5,
29.24 x 25.60 um. Each group is one row of fixed cells, 8.26 um wide, and
every group holds the same cells:

=====================  =====  ======================================
cell                   count  use in a change
=====================  =====  ======================================
``SDFHx1``             2      a new register
``NAND2x1``            3      logic
``NOR2x1``             3      logic
``AOI21x1``            1      logic
``OAI21x1``            1      logic
``XOR2x1``             1      a compare
``INVx1``              3      polarity
``BUFx2``              2      long wires
``BUFx4``              2      long wires
``TIELOx1``            1      ties for the inputs of the new logic
``TIEHIx1``            1      ties for the inputs of the new logic
=====================  =====  ======================================

Every spare is LVT. A metal-only change cannot size a cell or swap its
threshold voltage, and LVT gives it faster cells than RVT that do not count
against the specification's SLVT cap. The settings are ``spare_columns``,
``spare_rows``, ``spare_flavour`` and ``spare_group`` in ``flow/settings.tcl``,
and ``flow/spares.tcl`` places the groups.

The groups are placed after the port strips and before global placement,
when only the taps, end caps and macros stand in the core. The grid point of
column i and row j lies at the core origin (2.16, 2.16) um plus (i + 0.5) and
(j + 0.5) pitches. Each group goes to the place in a free stretch of row
that brings its middle nearest its grid point, and global placement then
fills the rows around the groups. Columns 1 and 5 of the grid fall in the
outer halos of the bank columns, and columns 0 and 6 cross the queue and
cofactor SRAMs, so 12 groups stand off their grid points by a macro or its
halo:

=======  ====================  ==============  ================
group    grid point            moved by        blocked by
=======  ====================  ==============  ================
c1_r0    46.02, 14.96          5.65 um west    u_bank1 halo
c5_r0    162.96, 14.96         5.60 um east    u_bank3 halo
c6_r0    192.20, 14.96         8.52 um west    cofactor SRAM
c1_r1    46.02, 40.55          4.94 um north   u_bank1 halo
c5_r1    162.96, 40.55         4.94 um north   u_bank3 halo
c6_r1    192.20, 40.55         4.94 um north   cofactor SRAM
c0_r3    16.78, 91.75          4.94 um south   queue SRAM
c1_r3    46.02, 91.75          4.94 um south   u_bank0 halo
c5_r3    162.96, 91.75         4.94 um south   u_bank2 halo
c0_r4    16.78, 117.34         8.52 um east    queue SRAM
c1_r4    46.02, 117.34         5.65 um west    u_bank0 halo
c5_r4    162.96, 117.34        5.60 um east    u_bank2 halo
=======  ====================  ==============  ================

Group cN_rM is the group of column N and row M, and its move is measured from
the middle of its row of cells. The other 23 groups stand within 0.25 um of
their grid points.

The inputs of every spare gate and buffer are tied to the group's own
``TIELOx1`` (net ``spare_cN_rM_low``), and the ``TIEHIx1`` output is left
open. The flops take D from the same net, SE from ``scan_en`` and CLK from
``core_clk`` ahead of the clock gates, so the clock tree builder hangs them on
leaves of the ungated tree. Scan stitching takes them like every other core
flop, and the 70 spare flops lie in seven of the eight core chains. The
gates, buffers and ties carry ``dont_touch`` so that repair neither removes
nor resizes them. The flops must not carry it, because a ``dont_touch`` flop
stops the clock tree builder.

Half the diagonal of a grid cell is 19.4 um, which is about as far as a
logic cell can stand from the middle of a group. ``make check-spares`` holds
the final DEF to the committed spare map (``views/squaring_engine.spares.csv``).
Every spare must be fixed, with the cell and place that the map gives, and no
logic cell may stand more than 20 um from the middle of a group. On the base
layout of release 1.2 it passes, and the farthest of 79,308 logic cells, a
hold buffer on the west edge of the core between groups c0_r1 and c0_r2,
stands 19.8 um from a group. The 20 um limit therefore holds only while the
groups stay close to their grid points.

Flow and checks
---------------

You run the flow with make. Each stage reads the checkpoint of the previous
one and writes its own, and a stage reruns only when the content of one of
its inputs changes.

===================  =====================================================
target               result
===================  =====================================================
``synth``            ``build/flow/synth/squaring_engine.v``, with cell,
                     area and threshold voltage counts in ``report.txt``
``floorplan``        floorplan, pins, power grid and scan flops
``place``            spare cells, global placement, scan chains, repair
                     and ``build/flow/placed.def``
``check-floorplan``  the floorplan and scan check of the placed design
``early``            sign-off's early check on the placed DEF
``picture``          ``build/flow/placement.png``
===================  =====================================================

The flow stops with an error on a constraint query that matches nothing, an
endpoint that no constraint times, a macro that is unplaced, outside the
core, overlapping another or with pins off the M4 tracks, and a supply pin
that no net reaches. The floorplan check fails unless the core has the set
aspect and the outline fixed at RTL freeze, which the frozen RTL's cells and
SRAMs fill to the starting utilization, the macros stand where this description
places them with their orientations and halos, every pin is on its edge and
layer, the stripes carry no wire, via, pin or abstract obstruction, signals
stay on M1 to M7, and the nine chains trace from ``scan_in`` to ``scan_out``
and are balanced.

Clock tree, routing and hand-off
--------------------------------

The back half of the flow starts from the repaired placement and ends with
the final database, the GDS and the hand-off views. Each stage reads the
checkpoint of the one before it in ``build/flow/`` and writes its own, and
the settings of these stages are in ``flow/backend.tcl``, grouped by stage.

==================  ==========================  ===============================
stage               script                      checkpoint and reports
==================  ==========================  ===============================
clock tree          ``flow/cts.tcl``            ``8_cts.odb``
global route        ``flow/global_route.tcl``   ``9_global_route.odb``, the
                                                congestion map in
                                                ``9_global_route.congestion.rpt``
detailed route      ``flow/detail_route.tcl``   ``10_detail_route.odb``
finish              ``flow/finish.tcl``         ``11_finish.odb`` and
                                                ``final/squaring_engine.*``
GDS                 ``flow/gds.py``             ``final/squaring_engine.gds``
views               ``flow/views.tcl``          ``views/``
timing ECO          ``flow/eco.tcl``            ``eco/squaring_engine.*``
counters ECO        ``eco/counters.tcl``,       ``eco1/final/squaring_engine.*``
                    ``eco/route.tcl``,
                    ``eco/splice.py``,
                    ``eco/finish.tcl``
==================  ==========================  ===============================

Every stage writes its setup, hold, slew and skew reports beside its
checkpoint, and a ``.summary.txt`` with its worst slacks, cell count and
area. Setup is repaired and judged at SS and hold at FF, with both corners
loaded in one session and every threshold voltage available. The SRAM's
typical view serves both corners.

Clock tree
~~~~~~~~~~

Each clock gets its own tree, built on the placed design with these
settings:

==================================  ===================================
setting                             value
==================================  ===================================
clock wire estimate                 M5, about 19 ohm/um (the platform
                                    default is 51 ohm/um)
tree buffers                        ``BUFx4f`` to ``BUFx12f``, root
                                    ``BUFx16f``, all LVT
skew limit                          30 ps
slew aim at register clock pins     45 ps at SS
leaf clusters                       up to 24 sinks within 30 um
layers for clock trunks             M4 to M6
==================================  ===================================

The three clock gates sit one level below the root, so their CLK pins are
clocked about 130 ps before the registers behind them, and the tree balances
the gated branches against the free ones. The setup skew of about 175 ps that
the stage's skew report gives for ``core_clk`` is that of the gate enables,
not of the registers.

A clock gate that lies more than 30 um from the driver of its net gets a
``BUFx12f`` of its own, placed halfway between them. The tree builder hangs
the gates on a net near the top of the tree whose wire spans the core. On the
frozen RTL's core the lehmer and multiply gates stood 45 and 84 um from that
driver, and their CLK pins reached 72 and 67 ps at SS before the buffers.

A gate near its driver can still hang on a net that runs on to other gates
across the core. Once the tree stands and the clocks are propagated, every
gate whose CLK pin is over the tree's 45 ps slew aim at SS on the estimated
wires gets such a buffer too. The rule was added when the limb ALU's gate
read 66.6 ps routed without it (run ``1ghz-2``). In the release 1.1 layout no
gate is over the aim, and the three gates' pins read 17.7 to 31.0 ps routed
at SS.

The SRAM clock pins are taken off the clock before the tree is built,
because the tree builder would otherwise put the six macros on a tree of
their own, clocked ahead of the registers that feed them. After the tree,
each SRAM gets a ``BUFx6f`` of its own beside its clock pin, driven by the
net that drives the nearest register leaf buffer. The SRAM then sees the
latency of the registers around it. Hanging the 25 fF SRAM pin on a register
leaf instead put 104 register clock pins over the slew limit (see the run
record "Back end on the trial placement").

Once the tree stands, the functional constraints are read again with
``::clock_tree_built`` set, so the port budgets count from the register
nearest the mean clock arrival. Setup is then repaired with a 20 ps margin
and hold with a 10 ps margin. The hold margin covers the few picoseconds by
which flat timing at the chip reads hold inside a block worse than the
block's own run. Detailed placement legalizes the new cells.

A session of its own then reads the shift constraints, in which ``scan_en``
is a port of the 4 ns budget with no case analysis, and repairs hold at FF
with the same margin. The functional constraints hold ``scan_en`` low, so no
earlier stage sees its paths to the SE pins. A flop next to the port buffer
gets ``scan_en`` before its own clock edge, and on the layout of the frozen
RTL one such path missed hold by 13 ps at FF (run ``freeze-1`` of
``runs/runs.csv``, timed again in the shift mode). The session writes
``8_shift.scan_en.txt`` with the worst setup and hold path from
``scan_en``.

The finish stage holds every clock pin of a register, clock gate and SRAM
to 60 ps at SS on the extracted wires, and fails if one is over. Sign-off
holds the same pins to 60 ps at TT.

Routing
~~~~~~~

Signals are routed on M2 to M7. The M7 stripes reserved for the chip are
obstructions in the block from the floorplan on, so the router never puts a
wire or via on them. Global routing cuts the capacity of each layer by 0.30.
The congestion map of the first routes shows the crowded gcells on the
horizontal layers, over the east bank column, where the macros block M1 to
M4 and leave M6 alone, and on the west side of the multiply array. From a cut
of 0.25 up, the global routes
leave no gcell above what the detailed router can fill, and 0.30 keeps the
tightest gcell at 97% of it (see the run record "Layer adjustments for global
routing").

After global routing, slew, capacitance, setup and hold are repaired again
on parasitics estimated from the routes, and the touched nets are routed
again incrementally. Detailed routing runs for at most 64 iterations. Every
stage, synthesis included, runs on the one thread count set in ``tools/``
(six), because placement and routing results depend on it and a record must
rebuild to the same layout. It writes the violations
left every eight iterations to ``10_detail_route.drc.rpt-N.rpt``. If the count
stops falling, you can end the route by creating the file
``build/flow/10_detail_route.stop``. The stage fails on any violation or
wiring fault that remains, and keeps the routed database as
``10_detail_route.failed.odb`` for you to inspect.

Read buses as routed
~~~~~~~~~~~~~~~~~~~~

The read data of each bank SRAM (``rd_out``, 64 bits) goes to one register a
bit, ``u_banks/bank_q[k]`` for bank k, and the cofactor SRAM's goes to
``u_cofactor/ram_q``. The queue SRAM's read data goes straight to the logic
that reads it. No region holds these registers beside their SRAM, and in the
base layout of release 1.2 only those of ``u_bank0`` stand beside its pins.
On average, those of ``u_bank1`` stand 38 um north of it, those of
``u_bank2`` 58 um west of its pins in the channel, and those of ``u_bank3``
20 um west of its pins and 15 um north of it. The cofactor registers stand
19 um west of their SRAM.

``make bus-lengths`` measures each bus in the final DEF. It adds the routed
wire of each of the 64 nets along its centre line, layer by layer, and leaves
out vias and patches. It fails if the DEF has no NETS section or a bit of a
bus is missing or unrouted. Lengths are in um:

========================  =====  =======  ==============  ====  =====  =====  =====  =====  =====
SRAM                      total  longest  bit             M2    M3     M4     M5     M6     M7
========================  =====  =======  ==============  ====  =====  =====  =====  =====  =====
u_banks/u_bank0/u_macro   481    36.1     ``rd_out[3]``   2.7%  22.5%  53.5%  8.7%   12.7%  0.0%
u_banks/u_bank1/u_macro   5,145  109.6    ``rd_out[6]``   0.6%  13.2%  4.7%   49.4%  6.4%   25.6%
u_banks/u_bank2/u_macro   3,997  84.0     ``rd_out[53]``  5.8%  2.5%   41.7%  4.8%   44.9%  0.3%
u_banks/u_bank3/u_macro   4,411  110.2    ``rd_out[20]``  0.5%  7.4%   12.7%  43.9%  16.2%  19.3%
u_queue/u_ram/u_macro     666    21.7     ``rd_out[62]``  3.9%  15.5%  59.7%  15.5%  5.3%   0.0%
u_cofactor/u_ram/u_macro  1,440  56.0     ``rd_out[0]``   5.4%  8.5%   54.8%  7.8%   22.5%  1.0%
========================  =====  =======  ==============  ====  =====  =====  =====  =====  =====

No bus has wire on M1. M5 and M6 together carry 50% to 60% of each of the
three long bank buses, and the buses of the two south banks take 19% to 26% of their
wire on the M7 gaps between the reserved stripes. These read paths were not
timed for this description.

Finish
~~~~~~

The finish stage fills every empty site with decap and filler cells of the
neighbouring threshold voltage, since each flavour has its own implant
layer, and fails if any row area is left empty. It checks the placement,
runs the router's rule check and the wiring check again, and then writes the
final database, the DEF that sign-off reads
(``build/flow/final/squaring_engine.def``), a netlist without fill and taps,
and a netlist with supply connections. These are written before the wires
are extracted, since extraction drops the router's patches. The stage ends
with timing on the extracted wires and the clock slew check.

The GDS is streamed with KLayout from the final DEF, with the platform's
layer map. Every standard cell stays an instance of the kit's own cell
layout, and the SRAMs, which have no layout, stay empty black-box cells.
The script fails if any other master is left without a layout.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the LEF abstract, the Liberty models and SPEF files of
the SS, TT and FF corners, the netlists, the SDC of each mode and the scan
chain description into ``build/flow/views/``. Each Liberty model is written
in a session with that corner's libraries alone, from the functional
constraints without their port drivers. The abstract starts from an abstract
that blocks every layer in use, and its M7 obstruction is then replaced by
one rectangle for each gap between the stripes. The stage checks the result
and fails if an M7 obstruction touches a stripe or a gap is left open. The
abstract declares ``SYMMETRY X``, so a copy may be placed N or FS, the two
orientations that keep the stripes at the same x.

The same target writes the scan chains a second time, as the SCANCHAINS
section of a small DEF traced from the database, a summary of the figures
that the integration notes quote (``squaring_engine.summary.txt``: outline,
pins by edge, stripes, straps and clock insertion delay at each corner) and
the SHA-256 of the large views (``checksums.txt``). It fails if a view is
missing or empty. Every view carries a header that names the last commit of
the design's inputs. ``make handoff-views`` copies the small text views (the
LEF, the three Liberty models, the two SDC files, both scan descriptions and
the summary) into ``views/``, and refuses views built from uncommitted
inputs. Sign-off proves the committed copies equal to a rebuild.
``doc/integration.rst`` describes these files for the chip team.

ECO
~~~

``make eco`` repairs what the final database still misses. It reads sign-off's
extracted parasitics of each corner from ``build/signoff/squaring_engine/``
when that sign-off run read the current final DEF, and extracts its own
otherwise. It repairs slew, capacitance, setup and hold with the same margins
as the clock tree stage, rips up the wires of every net whose pins changed
or moved, routes those nets again, fills the rows again, and writes
``build/flow/eco/squaring_engine.odb``, ``.def``, ``.v`` and ``.gds``. The final
database is left as it was.

Releases 1.1 and 1.2 use no timing ECO. Both grades met their limits on the
final database, so ``make signoff`` does not run ``make eco``.

Release 1.2 changes the result counters by a metal-only ECO on the base's
routed database (``make eco1``). It adds, removes, moves and resizes no cell,
fill included, and runs no repair that inserts cells. Its steps are:

1. ``eco/counters.tcl`` reads ``final/squaring_engine.odb``, finds the nets
   by query (the result port registers, the input buffer of
   ``form_out_ready``, the core reset by its polarity from the reset
   synchronizer, and the NOR2 that gives ``sent_event`` its next state), and
   takes spare cells from the group nearest the result port registers and
   from the group nearest ``error_event``. It moves pins between nets,
   destroys the wires of every net whose pins changed and writes
   ``eco/changes.txt``, which gives each spare taken and each pin moved with
   its reason.
2. ``eco/route.tcl`` reads that DEF in a scratch session, holds every other
   net as special wiring with its shapes, and routes only the changed nets.
   The router moves neighbouring nets and clock trunks on a routed block
   whatever their wire type, while special wiring is an obstacle that it
   leaves alone.
3. ``eco/splice.py`` puts the routed nets into the edited DEF, and
   ``eco/finish.tcl`` checks the whole block for router violations and opens
   and writes ``build/flow/eco1/final/``.

The counters ECO takes 12 spare cells and reroutes 22 nets, 772 um of wire
on M2 to M7, most of it the two flags' wires across the block on M6
(``make eco1-layers``). Its sign-off configurations
(``signoff/squaring_engine_eco1.toml`` and ``signoff/squaring_engine_eco1_1ghz.toml``)
hold every metal and via layer frozen except those 22 nets.

Results
~~~~~~~

The figures below are from the whole sign-off of each grade on the release
1.1 layout (run ``1ghz-4``, ``runs/signoff_release_1_1.rst``) and on the
release 1.2 layout, the ECO's, in the release run
(``runs/signoff_release_1_2.rst``). Figures that touch the SRAMs rest on
their typical-only view and are estimates.

==================================  ===========================  ===========================
figure                              release 1.1                  release 1.2
==================================  ===========================  ===========================
setup slack, func, SS               +0.237 ns at 850 MHz,        +0.231 ns at 850 MHz,
                                    +0.061 ns at 1 GHz           +0.055 ns at 1 GHz
hold slack, func and shift, FF      +0.0086 ns                   +0.0078 ns
core_clk mean latency, SS           224 ps                       223 ps
clock skew                          41 ps                        42 ps
registers at ports, from the mean   20.5 ps                      25.4 ps (func, SS)
clock pin slew, TT                  32 ps                        31 ps
router violations                   0                            0
DRC and LVS                         pass                         pass
signal wire length                  609,960 um                   614,899 um
placed cells, fill and taps aside   79,257                       80,008, 700 of them spare
utilization                         59.5%                        59.9%
==================================  ===========================  ===========================

``doc/layout.png`` is the small picture of the release 1.2 layout, the ECO's
(``make eco1-picture``), reduced to 64 colours:

.. image:: layout.png

Speed grades
------------

The block ships in two grades that differ only in the core clock. Each grade
has its own sign-off configuration, which includes that grade's locked limits,
and its own design description, so that the bench, the gate-level runs and the
power workload run at its period.

=========  ===========  =======================================  ======================
grade      core period  configuration                            design description
=========  ===========  =======================================  ======================
850 MHz    1,176 ps     ``signoff/squaring_engine.toml``         ``design.json``
1 GHz      1,000 ps     ``signoff/squaring_engine_1ghz.toml``    ``design_1ghz.json``
=========  ===========  =======================================  ======================

The functional constraints read the core period from ``CORE_PERIOD_PS``,
which each configuration sets for its functional mode, and use it for the
clock, the bound on the reset pins and both crossing bounds. The Makefile
reads the 1 GHz configuration's value and exports it to synthesis and to every
layout stage, so the layout is closed at 1,000 ps and meets 1,176 ps with the
difference to spare. The settings common to both grades (files, crossings,
the scan ports, faults and rebuilt views) are in
``signoff/squaring_engine.block.toml``. The hand-off carries the functional
SDC of each grade, ``squaring_engine.func.sdc`` and
``squaring_engine.func_1ghz.sdc``.

Closing the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~

The release 1.0 layout, timed at 1,000 ps, misses by 122.3 ps in the Lehmer
loop (``runs/grade_1ghz_start.rst``). Its failing register classes all have
less than 3% of their delay in wires, so they are set by logic that synthesis
and repair sized for 1,176 ps, mostly in RVT. The two port classes are set by
the 166 um between the result stream's port registers and their pins. The
plan per class follows from that, and the last column gives the worst path of
each class at SS on sign-off's parasitics of the 1.1 layout (run ``1ghz-4``,
``make paths GRADE=1ghz``).

===================  =========  ====================================================  =========
class                1.0 at     plan                                                  1.1 at
                     1 GHz                                                            1 GHz
===================  =========  ====================================================  =========
Lehmer loop          -122.3 ps  synthesize and repair at 1,000 ps, with the RTL as    +64.8 ps
                                it is, so that the select chain gets LVT, SLVT and
                                larger cells; next, SLVT on the loop's cells; last,
                                the loop's registers and the cofactor SRAM placed
                                together
multiply array       -110.6 ps  synthesize and repair at 1,000 ps                     +60.9 ps
sequencer            -109.7 ps  synthesize and repair at 1,000 ps                     +83.1 ps
stream control       -89.4 ps   synthesize and repair at 1,000 ps                     +73.5 ps
division             -84.6 ps   synthesize and repair at 1,000 ps                     +80.2 ps
SRAM inputs          -46.4 ps   synthesize and repair at 1,000 ps                     +95.8 ps
form outputs         -1.3 ps    output stage in a strip at the east pins              +150.8 ps
form inputs          +8.6 ps    output stage in a strip at the east pins              +110.9 ps
===================  =========  ====================================================  =========

The first step closed every class. Synthesis at 1,000 ps put 9.9% of the
cells in SLVT, against 3.9% at 1,176 ps, and the final layout holds 12.6%
(10,005 of 79,257 cells), well under the 28% cap. The Lehmer loop keeps one
quotient bit a cycle and all its state in the cycle, with no multicycle
exception, and its worst path now runs from ``u_lehmer/d[12]`` to
``u_lehmer/tv[30]`` through 27 cells, 20 of them SLVT. No useful skew is
used, so the registers at the ports stay within the spread that the clocks
check allows, and no ECO was needed.

Placement by unit
-----------------

``make unit-picture`` draws the final layout with every standard cell coloured
by the top-level unit of the RTL that it belongs to. It writes
``build/flow/units.png`` and a table, ``build/flow/units.txt``, from
``build/flow/final/squaring_engine.def`` and the final netlist. Synthesis is
flat, so only the registers and a few other cells keep their unit in their
instance name. Every other cell takes the unit that most of the cells it drives
carry, nearest first, and a cell that drives no named cell takes the unit of
its drivers. Clock, scan enable and scan input pins take no part in this, so
the clock tree and the scan enable tree stay grey, as do the fill, decap and tap
cells. Spare cells belong to no unit and are drawn in black. When a sign-off run has left its timing reports in
``build/signoff/squaring_engine_1ghz/timing/`` (or the folder that
``SIGNOFF_OUT`` names), the table also lists, for each
unit, the worst setup path at SS and the worst hold path at FF that starts or
ends in it, and the worst of its paths to its own SRAM or pins. Sign-off lists
the worst path to every endpoint, so a path that starts in a unit is seen only
where it is the worst path to its endpoint.

The table also gives the centroid weighted by cell area and the box of 90% of
the cells that section Floorplan as built quotes for the base layout of
release 1.2. The picture and the figures below are from the final DEF and
netlist of run ``1ghz-4``, the release 1.1 layout (``runs/grade_1ghz_closure.rst``), and
the slacks are from the 1 GHz grade's timing reports of that run. Of the
79,257 placed cells, 11,638 keep their unit in their name, 64,489 take it
from the cells they drive and 1,634 from their drivers. The other 1,502 are
the clock tree (653 cells) and the scan enable tree with the scan input
buffers (849 cells). The same picture of release 1.0 is kept as
``runs/grade_1ghz_closure/units_release_1.0.png``.

.. image:: units.png

The centroid (x, y) is the mean of the cell centres, measured from the lower
left corner of the die, and the spread is the root mean square distance of the
cells from it. The distance runs from the centroid to the nearest point of what the
floorplan places the unit next to, in x plus y. That is an SRAM, the box around
a group of pins, or the centre channel between the pin edges of the two bank
columns (x = 63.5 to 145.4 um). The division step (``u_stream/u_division``) and
its reciprocal unit are counted apart from the rest of the stream control. The
sequencer row includes the ROM, and the bridge row includes both reset
synchronizers. SLVT is the unit's share of SLVT cells. All figures are lengths
in um, areas in um2 and slacks in ps.

============  ======  =====  ============  ======  ================  ========  =====  ======  =====
unit          cells   area   centroid      spread  placed next to    distance  SLVT   setup   hold
============  ======  =====  ============  ======  ================  ========  =====  ======  =====
u_lehmer      12,603  1,602  82.7, 21.4    28.1    east bank column  62.7      22.3%  +65.8   +11.7
u_multiply    18,773  2,701  168.3, 72.3   38.1    centre channel    22.9      8.5%   +60.9   +11.3
u_banks       2,689   411    79.0, 79.2    26.8    bank SRAMs        24.4      15.4%  +83.3   +14.0
u_stream      10,106  1,489  87.3, 59.7    56.5    centre channel    0.0       10.2%  +78.1   +11.4
u_division    6,688   950    71.7, 71.9    29.6    centre channel    0.0       29.2%  +78.1   +9.7
u_reciprocal  1,360   210    111.2, 66.6   14.3    centre channel    0.0       8.1%   +142.9  +11.8
u_sequencer   13,790  1,987  98.6, 85.1    57.4    none                        10.5%  +79.5   +11.8
u_alu         2,272   297    104.2, 60.4   21.3    centre channel    0.0       10.8%  +94.0   +9.7
u_input       1,898   341    17.3, 81.4    22.4    form_in pins      17.3      2.1%   +174.4  +14.2
u_output      4,115   671    118.2, 97.7   81.4    form_out pins     90.8      4.7%   +100.7  +11.7
u_queue       1,026   155    30.7, 114.8   12.4    queue SRAM        11.8      13.5%  +100.7  +11.7
u_cofactor    525     86     153.1, 36.1   39.8    cofactor SRAM     37.0      1.1%   +154.4  +15.8
u_apb         1,188   187    10.7, 27.7    11.9    apb pins          10.7      0.8%   +755.4  +8.6
u_bridge      722     132    23.1, 57.3    35.9    apb pins          33.3      1.9%   +215.9  +11.7
============  ======  =====  ============  ======  ================  ========  =====  ======  =====

The worst hold path of most units ends at the scan input (SI) of a flop.
These short scan paths depend on the clock tree and the hold buffers rather
than on where the unit sits. The worst hold path of the APB slave comes from
its own pins (``apb_pwdata[29]`` to ``u_apb/pwdata[29]``).

Units where the plan puts them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west band follows the data flow. The form input logic lies 17.3 um from
the ``form_in`` pins, the APB slave 10.7 um from its pins and the queue logic
11.8 um from the queue SRAM, with the input and APB port registers in their
strips at the west edge. The operand bank logic lies 24.4 um from the nearest
bank SRAM, and its SRAM paths have room to spare. The read data of
``u_bank3`` reaches ``u_banks/bank_q[3][1]`` with +623.1 ps of setup slack,
and ``u_banks/entry_data[0][26]`` reaches the write data of ``u_bank1`` with
+23.9 ps of hold slack. The stream control, the division step, the reciprocal
unit and the limb ALU have their centroids in the centre channel. The
sequencer has no place in the floorplan and fills the north of the channel.

Multiply array and Lehmer unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan puts the multiply array in the centre channel and the Lehmer
unit in the east band beside the east bank column. As in release 1.0, global
placement puts the multiply array in the east band, with its centroid 22.9 um
east of the channel, and the Lehmer unit in the south of the channel, 62.7 um
west of the east bank column. The base layout of release 1.2 keeps them there
(section Floorplan as built).

The worst paths of both units lie inside them, with less than 3% of their
delay in wires (``runs/grade_1ghz_closure.rst``). The block's worst setup path
at 1 GHz, +60.9 ps from ``u_multiply/operand_x[1][58]`` to
``u_multiply/lane_sum_q[3][30]``, lies inside a lane, and the Lehmer loop's
worst path has +64.8 ps. Neither unit has a timing path to a bank SRAM,
because the bank logic registers the read data (``u_banks/bank_q``) and drives
the write data from its own write buffer, and the bank read paths into the
array have more than 700 ps to spare. No path justifies a region for either
unit, so none is used.

If you want the planned order, give ``u_multiply`` a region over the centre
channel and ``u_lehmer`` one over the east band. Because synthesis is flat, a
region can hold only the registers that keep the unit's name, and the logic
between them follows them through the wire length that global placement
minimizes.

Form output
~~~~~~~~~~~

The form output logic has two parts. The part that reads the banks and
copies results into the queue lies in the west band beside the queue SRAM,
which keeps the unit's centroid 90.8 um from the ``form_out`` pins. The
output stage, the 75 port registers and the five-entry stream buffer ahead
of them, stands in its strip at the east edge, between x = 198.2 and
200.9 um, 8 to 11 um from the pins. Only the write into the stream buffer
crosses the block, from a register, with the whole cycle.

==================================================  ===================  ========  ========
path                                                budget               1.0       1.1
==================================================  ===================  ========  ========
worst form output to its port                       530 ps output delay  -1.3      +150.8
worst path from ``form_out_ready``                  470 ps input delay   +8.6      +110.9
==================================================  ===================  ========  ========

The slacks are setup at SS at 1 GHz, for release 1.0 from
``runs/grade_1ghz_start.rst`` and for release 1.1 from run ``1ghz-4``. The
worst hold path at the east pins has +31.0 ps at FF (``form_out_ready`` to
``u_output/ready_seen``).

Cofactor store
~~~~~~~~~~~~~~

The cofactor store logic is split between the south of the east band, beside
its SRAM, and a small group in the south of the channel, so its centroid lies
37.0 um from the SRAM. Its SRAM paths have ample slack. The read data reaches
``u_cofactor/ram_q[15]`` with +657.9 ps of setup slack, and
``u_cofactor/head[1]`` reaches the SRAM address with +27.1 ps of hold slack.
There is nothing to gain from moving it.
