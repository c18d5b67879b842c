Squaring engine physical design
===============================

The squaring engine is hardened as one flat ASAP7 block. Data flows from west
to east. Forms and APB accesses enter on the west edge, the operand banks
stand in two columns about the centre of the core, and results leave on the
east edge. Scan ports are on the south edge. The multiply array is held
between the bank columns during global placement, and the Lehmer unit lies
in the east band beside the cofactor SRAM that it writes (section Floorplan
as built). Every position in the floorplan is derived by the floorplan
script from the core size, which release 2.0 fixes at the largest 1.6:1
core whose die meets the specification's area limit. The settings that
these derivations use are in ``flow/settings.tcl``, grouped by stage.

One layout serves both speed grades. It is synthesized, placed and routed at
the 1 GHz grade's period of 1,000 ps, and the same GDS is signed off at
850 MHz and at 1 GHz (section Speed grades).

The figures of this description are from the layout of release 2.0 unless a
section names another release. Releases 1.0 to 1.2 used a core of 204.660 x
127.980 um with the same macro rule and no region.

Core outline
------------

Release 2.0's die is at most 24,883.3 um2, 10% below the 27,648.1 um2 that
releases 1.0 to 1.2 fixed at RTL freeze. The core stays a 1.6:1 rectangle on
whole rows of 0.27 um and sites of 0.054 um, and the die adds a margin of
2.16 um on every side for the pins, a multiple of both the row height and
the M4 pitch. The largest such die is found row by row:

   die area (n rows) = (1.6 x 0.27 n + 4.32) x (0.27 n + 4.32) um2

   n = 448 rows: core height 120.960 um, die height 125.280 um, die area
   at 1.6:1 24,797 um2; n = 449 gives 24,895 um2, over the limit

   core width = the most whole sites that keep the die within the limit,
   (24,883.3 / 125.280 - 4.32) / 0.054 = 3,598 sites = 194.292 um

so the core is 194.292 x 120.960 um (23,501.6 um2, aspect 1.606) and the
die 198.612 x 125.280 um (24,882.1 um2). ``flow/settings.tcl`` holds the
core size; the floorplan script adds the margin. On this outline the
netlist of release 2.0, synthesized at 1 GHz (9,810.3 um2 of cells) with
the six macros (16.72 x 42.0 um, 702.2 um2 each, 4,213.4 um2 together),
gives:

===================================  ==================  ==================  ==================
figure                               release 1.2         release 2.0         release 2.1
===================================  ==================  ==================  ==================
core (width x height)                204.660 x 127.980   194.292 x 120.960   194.292 x 120.960
die (width x height)                 208.980 x 132.300   198.612 x 125.280   198.612 x 125.280
die area                             27,648.1 um2        24,882.1 um2        24,882.1 um2
starting utilization                 53.6%               59.7%               55.3%
final utilization (check)            59.9%               66.4%               62.6%
final cell density outside halos     55.7%               63.5%               58.6%
channel between the banks            44.0 um             36.96 um            36.96 um
===================================  ==================  ==================  ==================

The final figures are ``make check-utilization``'s on each release's final
DEF (release 2.0: commit 8c905cb's layout; release 2.1: commit 5360f33's).
Release 2.1 keeps release 2.0's outline, and its clock-gated netlist needs
no feedback multiplexer in front of a gated register, so it starts 4.4
points lower. The channel between the two
banks of a column is the core height less two macros, so it loses the whole
7.0 um that the core loses in height.

The placement density
~~~~~~~~~~~~~~~~~~~~~

Global placement spreads the cells to ``place_density`` = 0.70 of the free
area. Release 1.2 placed at 0.62 and ended at 55.7% outside the macros and
halos, 6.3 points below its target; the tree, repair and hold buffers took
those 6 points. The same cells on the smaller core end at about 64%, so the
target is 0.70, which leaves them the same room. At 0.62 the target would
lie below the final density, so global placement could not meet it and
repair would have no room left where the logic lies.

``make check-utilization`` takes the same figure as its bound: it fails when
the final cell density outside the halos exceeds ``place_density``, since
repair would then have grown the cells past the room that placement left
them. It also holds the core to the floorplan's record and the die margins
to 2.16 um.

Macro placement
---------------

The four operand banks stand in two columns placed symmetrically about the
centre of the core, with 40% of the core width between their pin edges. The
centre channel holds the multiply array, which reads both columns' banks
through the bank registers and writes its sums back, with the operand bank
logic, the limb ALU and the division step beside it. Each column has one
bank flush with the north edge of the core and one flush with the south
edge. The west column (pair 0) is mirrored so its pins face east, and the
east column (pair 1) faces west, so the read and write buses run straight
into the centre on M4 and M6. The queue SRAM is flush with the north-west
corner, next to ``form_input`` and the west pins, and the cofactor SRAM is
flush with the south-east corner, beside the east band, where the Lehmer
unit that writes it lies.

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
a flush macro stands at most 0.048 um inside the core edge. In the 2.0 layout
the columns start at x = 43.680 um and 138.144 um, and the north macros at
y = 81.120 um, so the centre channel runs from x = 60.400 to 138.144 um
(77.74 um), the queue SRAM stands at (2.160, 81.120) and the cofactor SRAM at
(179.712, 2.160) um.

The channel between the two banks of a column is whatever the core height
leaves, core height - 84 um. Because the macros block M1 to M4, every M2 and
M4 wire between a band and the centre must pass through these channels. Each
channel therefore has a soft placement blockage, which keeps global placement
out and still lets repair put buffers there.

Every macro has a halo of 2.16 um east and west and 1.08 um north and south,
which is kept free of rows. It leaves room for the M4 pin escapes, and hold
buffers for the macro pins are placed just outside it. Taps are placed every
25 um in every row, so every cell is within the 30 um that sign-off allows.

Bands and the multiply array's region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The columns and their halos cut the core into three bands of rows: the west
band from the core's west edge to the west column's halo (x = 2.16 to
41.52 um), the centre band between the columns' halos (x = 62.56 to
135.98 um) and the east band from the east column's halo to the core's east
edge (x = 157.02 to 196.45 um). A band is wide enough when its units' cells
fit at the placement density of 0.70, with their SRAM and its halo. The
units of each band, as the 2.0 layout holds them, by the area that
``flow/unit_cells.py`` gives their cells in the synthesized netlist and the
x of each cell in the final DEF:

======  ========  ==========  =====================================================  ==========  ==========
band    width     free area   units held (um2 of cells)                              at 0.70     fill
======  ========  ==========  =====================================================  ==========  ==========
west    39.36 um  3,855 um2   sequencer 1,061, output 276, input 287, APB 173,       3,337 um2   35.1 um
                              queue 153, bridge 123, others 263; 2,336 in all
centre  73.42 um  8,881 um2   multiply 2,573, stream 848, division 797,              8,444 um2   69.8 um
                              sequencer 743, banks 327, ALU 249, reciprocal 181,
                              others 193; 5,911 in all
east    39.43 um  3,956 um2   Lehmer 1,380, stream 456, output 271, sequencer 88,    3,211 um2   33.3 um
                              cofactor 50, others 3; 2,248 in all
======  ========  ==========  =====================================================  ==========  ==========

The free area leaves out the queue SRAM in the west band and the cofactor
SRAM in the east band with their halos. "At 0.70" is the cells' area over
the placement density, and "fill" the width that this area and the band's
SRAM take over the core height. Every band has 5 to 16% of its width to
spare for the tree, repair and hold buffers, which the table leaves out
(878 um2 more cells in the final layout).

Global placement alone puts the multiply array into the east band, as in
release 1.2, so the west banks' read buses cross the east column. The array
therefore has a region in the middle of the centre band during global
placement (``unit_regions`` in ``flow/settings.tcl``). Its width is its cells'
area at the placement density over the core height, 2,601.5 um2 / 0.70 /
120.96 um = 30.72 um, from x = 83.89 to 114.62 um. Synthesis is flat, so
``flow/unit_cells.py`` first gives every cell the unit of the registers it
drives, as the placement picture by unit does, and the region holds the
17,548 cells of the array. The placer keeps every other cell out of a
region, so ``flow/place.tcl`` removes it once global placement has run, and
legalization, the clock tree and repair use every site. The Lehmer unit
then goes to the east band beside the cofactor SRAM without a region of its
own. ``runs/floorplan_2_0.rst`` compares this floorplan with release 1.2's
rule and with a second region for the Lehmer unit.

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

The figures of this section are from the 2.0 layout, built from commit
8c905cb, with the unit slacks of the 1 GHz grade's whole sign-off of that
layout (``make unit-picture``). The unit picture assigns every standard cell
to a unit of the RTL (section Placement by unit) and draws the picture
below. In its table, the centroid of a unit is weighted by cell area, and
the box is the smallest that holds the 90% of the unit's cells nearest that
centroid. Both are measured from the lower left corner of the die. The
spare cells, the clock tree and the scan enable tree belong to no unit.
Release 1.2's picture stays as ``units_1_2.png``.

.. image:: units_2_0.png

The west band runs from the west edge of the core to the west bank column
(x = 2.16 to 43.68 um), the centre channel lies between the pin edges of the
two bank columns (x = 60.40 to 138.14 um), and the east band runs from the
east bank column to the east edge of the core (x = 154.86 to 196.45 um).
Lengths are in um, areas in um2, and SLVT is the unit's share of cells in
SLVT.

============  ======  =====  ============  ==============  ==============  ================  ======  ======
unit          cells   area   centroid      box x           box y           planned beside    SLVT    1.2
============  ======  =====  ============  ==============  ==============  ================  ======  ======
u_lehmer      12,581  1,596  167.6, 64.4   123.9 to 187.9  19.0 to 109.8   cofactor SRAM     21.8%   29.9%
u_multiply    18,633  2,699  99.2, 62.7    72.4 to 130.4   7.7 to 117.6    centre channel    9.2%    20.3%
u_banks       2,786   411    86.1, 70.7    36.2 to 134.3   22.8 to 114.6   bank SRAMs        12.7%   16.8%
u_stream      9,831   1,464  122.4, 72.7   52.8 to 186.1   2.3 to 123.0    centre channel    9.6%    8.4%
u_division    6,867   967    81.1, 90.4    37.9 to 128.4   45.5 to 123.0   centre channel    35.7%   27.9%
u_reciprocal  1,287   203    70.5, 96.6    37.6 to 83.7    59.3 to 123.0   centre channel    9.9%    13.0%
u_sequencer   13,695  1,983  62.5, 28.1    13.7 to 132.2   2.3 to 92.2     none              11.0%   13.3%
u_alu         2,313   300    114.9, 60.7   77.1 to 136.1   25.2 to 93.6    centre channel    19.1%   27.9%
u_input       1,811   333    15.2, 72.2    2.4 to 35.8     46.0 to 95.7    form_in pins      1.5%    2.3%
u_output      3,546   632    110.9, 89.1   23.4 to 191.6   21.2 to 122.7   form_out pins     8.4%    6.1%
u_queue       1,060   157    28.1, 104.4   21.3 to 39.5    87.9 to 121.1   queue SRAM        15.2%   14.5%
u_cofactor    500     83     147.7, 25.0   81.2 to 177.4   2.8 to 73.3     cofactor SRAM     0.8%    1.0%
u_apb         1,208   187    9.9, 24.2     2.4 to 14.7     5.8 to 42.5     apb pins          0.0%    0.0%
u_bridge      797     135    20.8, 48.7    10.9 to 39.3    14.4 to 83.3    apb pins          1.4%    2.9%
============  ======  =====  ============  ==============  ==============  ================  ======  ======

The last column is the unit's SLVT share in the release 1.2 layout (the
ECO's, measured with the same script on its release build and its 1 GHz
sign-off). The division step (``u_stream/u_division``) and its reciprocal
unit are counted apart from the rest of the stream control, as in section
Placement by unit.

The units follow the data flow. The multiply array fills the middle of the
centre channel, where its region held it, with the operand bank logic, the
limb ALU and the stream control beside it, and the division step and its
reciprocal unit in the north-west of the channel. The Lehmer unit lies in
the east band between the east bank column and the output strip, with its
90% box reaching the cofactor SRAM, which no region asked for. The
sequencer, which drives every unit, fills the south of the west band and
the south-west of the channel. The form input logic, the queue logic and
the APB slave stay in the west band beside their pins and SRAM, and the form
output logic is split between the queue SRAM and its strip at the east pins,
as described in section Form output.

The SLVT share fell from 17.5% in release 1.2 to 13.6%. The Lehmer unit
(29.9% to 21.8%), the multiply array (20.3% to 9.2%) and the limb ALU
(27.9% to 19.1%) gave back most of the SLVT cells that they had taken in
release 1.2; the division step took more (27.9% to 35.7%). The fall comes
with the array's region: on the same core, from the same netlist and
settings, trial A without the region ended at 18.4% and trial C with it at
13.6% (``runs/floorplan_2_0.rst``). Which paths of the array and the Lehmer
unit needed SLVT without the region was not traced cell by cell.

Clocks
------

``core_clk`` and ``apb_clk`` enter in the middle of the west span, between
the form input and APB groups. Each SRAM, each of the multiply array, the
Lehmer unit and the limb ALU, and each register group that passes the power
threshold has its own ``clock_gate``, 123 in all, whose SE pin is
``scan_en``. The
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
M8       horizontal    1.6 um             10.8 um      straps, block pins
M9       vertical      1.6 um             10.8 um      straps, block pins
=======  ============  =================  ===========  ========================

Each strap is a VDD and VSS pair. The pairs take 2.9% of the M5 tracks and
6.2% of the M6 tracks, which leaves the bank buses room on both layers. The
V6 and V7 arrays use a cut pitch of 0.078 um and the V8 arrays 0.114 um, as
the default arrays break the cut spacing rules of those layers. Each macro
gets its own grid of M5 straps every 2.4 um across its M4 supply bars,
joined to the M6 straps above.

Release 2.0 puts the same power into a core 15% smaller, and the chip's
grid must keep at least 1.0% of the 3% drop that the specification allows,
so the block's drop at 1 GHz is planned at no more than 2.0% on each rail.
M8 and M9 carry no signal, so their straps went first: they stand at half
of release 1.2's 21.6 um pitch, 11 pairs on M8 and 18 on M9, which halves
the lateral path in M8 and M7 to the nearest M9 strap and costs no signal
track. Sign-off measured the static drop with ideal supplies on every M9
strap at the power of the sustained workload:

====================================  =======  =======  ==========================================
layout, grade and grid                VDD      VSS      worst places (VDD; VSS)
====================================  =======  =======  ==========================================
release 1.2 (ECO), 1 GHz, 21.6 um     1.694%   1.978%   ``rebuffer6004`` (44.4, 102.9) on both
2.0 trial A, 1 GHz, 21.6 um           1.999%   1.951%   cofactor SRAM (188.1, 23.3) on both
2.0, 1 GHz, 10.8 um                   1.393%   1.195%   cofactor SRAM (188.1, 23.3);
                                                        ``clkbuf_3_4_0_core_clk`` (157.6, 90.2)
2.0, 850 MHz, 10.8 um                 1.176%   1.017%   the same places
====================================  =======  =======  ==========================================

The trial A figure is the sign-off's ir check alone on that trial's layout
(``runs/floorplan_2_0.rst``), the others come from whole sign-offs (section
Results, ``runs/signoff_release_2_0.rst``). The worst drop of ``VDD`` in the
2.0 layout lies at the cofactor SRAM in the south-east corner, whose macro
grid is fed from the M6 straps above it, and that of ``VSS`` at a clock
buffer beside the east bank column. The plan of 2.0% a rail at 1 GHz holds
with 0.6 points to spare.

M7 reservation
--------------

A third of the M7 tracks are kept for chip-level routes over the block, as
vertical stripes of 16 tracks, one in every 48 tracks, starting at track 16.
At the 0.064 um M7 pitch, a stripe is 1.024 um wide and the stripes repeat
every 3.072 um, which leaves gaps of 2.048 um for the block. The flow puts a
routing blockage over each stripe for the whole die height, so no block wire
lands there. The LEF abstract must obstruct M7 everywhere except on these
stripes. The 2.0 die is 198.612 um wide, which holds 3,103 M7 tracks. The
last whole stripe starts at track 3,040, so 64 stripes reserve 1,024 of the
tracks (33.0%). These are the figures that the ``check-m7`` run on the final
layout of release 2.0 (the DEF listed in ``runs/release_2_0.sha256``)
printed::

   64 stripes reserve 1024 of 3103 M7 tracks (33.0%); the DEF holds 64 M7 routing blockages
   check-m7: PASS, 0 block shapes on 64 stripes, abstract 65 of 65 gaps obstructed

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
70,709 cells of the synthesized netlist. They stand in 35 groups of 20 on a
grid of 7 columns by 5 rows over the whole core. The grid is set by the core
alone, so its pitch is the core width over 7 and the core height over 5,
27.76 x 24.19 um on the 2.0 core (29.24 x 25.60 um on release 1.2's). Each group is one row of fixed cells, 8.26 um wide, and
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
fills the rows around the groups. Columns 1 and 5 of the grid fall on the
bank columns and their halos, and columns 0 and 6 cross the queue and
cofactor SRAMs, so 12 groups of the 2.0 layout stand off their grid points
by a macro or its halo (from the committed spare map):

=======  ====================  ==============  ================
group    grid point            moved by        blocked by
=======  ====================  ==============  ================
c1_r0    43.79, 14.26          6.56 um west    u_bank1
c5_r0    154.82, 14.26         6.45 um east    u_bank3
c6_r0    182.57, 14.26         9.26 um west    cofactor SRAM
c1_r1    43.79, 38.45          6.56 um west    u_bank1
c5_r1    154.82, 38.45         6.45 um east    u_bank3
c6_r1    182.57, 38.45         7.05 um north   cofactor SRAM
c0_r3    16.04, 86.83          7.05 um south   queue SRAM
c1_r3    43.79, 86.83          6.56 um west    u_bank0
c5_r3    154.82, 86.83         6.45 um east    u_bank2
c0_r4    16.04, 111.02         9.26 um east    queue SRAM
c1_r4    43.79, 111.02         6.56 um west    u_bank0
c5_r4    154.82, 111.02        6.45 um east    u_bank2
=======  ====================  ==============  ================

Group cN_rM is the group of column N and row M, and its move is measured from
the middle of its row of cells. The other 23 groups stand within 0.14 um of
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

Half the diagonal of a grid cell is 18.4 um on the 2.0 core (19.4 um on
release 1.2's), which is about as far as a logic cell can stand from the
middle of a group. ``make check-spares`` holds the final DEF to the
committed spare map (``views/squaring_engine.spares.csv``). Every spare must
be fixed, with the cell and place that the map gives, and no logic cell may
stand more than 20 um from the middle of a group. On the 2.0 layout of
commit 8c905cb it passes, and the farthest of 78,383 logic cells stands
18.7 um from a group (19.8 um on release 1.2's base). The 20 um limit holds
only while the groups stay close to their grid points.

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

Most registers and every SRAM are clocked through a clock gate. The tree
of ``core_clk`` carries 121 gates and that of ``apb_clk`` two: the three
unit gates (``u_multiply_gate``, ``u_alu_gate`` and ``u_lehmer_gate``), 114
register-group gates, 20 of which hang below a unit gate, and one gate in
front of each of the six SRAMs. The RTL and the specification (section
Clock gating) list them.

The tree builder balances the branches behind gates, at any depth, against
the free ones, and it never clones a gate. Every register of a group is
therefore reached from its one gate, and where the registers spread out, the
tree builder puts buffers below the gate. The register-group gates are not
placed by hand. The placer puts each one with its registers, because the
gated clock net ties them together.

The skew limit, the slew aim and the 30 um buffer rule are those of
release 2.0. A gate below a group takes the place of a leaf buffer, and the
tree builder met the 30 ps limit with the gated branches balanced (10.7 ps
on the estimated wires, below), so no limit was eased. The slew aim holds the
gates' clock pins as it holds the registers', and the two buffer rules
buffered three gates on the release layout.

The setup skew that the stage's skew report gives for ``core_clk`` (in the
table below) is that of the path into the enable of ``u_lehmer_gate``, whose
CLK pin is clocked well ahead of the registers behind it. It is not a skew
between registers.

A clock gate that lies more than 30 um from the driver of its net gets a
``BUFx12f`` of its own, placed halfway between them. The tree builder can
hang a gate on a net near the top of the tree whose wire spans the core. On the
frozen RTL's core the lehmer and multiply gates stood 45 and 84 um from that
driver, and their CLK pins reached 72 and 67 ps at SS before the buffers.

A gate near its driver can still hang on a net that runs on to other gates
across the core. Once the tree stands and the clocks are propagated, every
gate whose CLK pin is over the tree's 45 ps slew aim at SS on the estimated
wires gets such a buffer too. The rule was added when the limb ALU's gate
read 66.6 ps routed without it (run ``1ghz-2``).

The SRAM clock gates are taken off the clock before the tree is built,
because the tree builder would otherwise put the six gates on a tree of
their own, clocked ahead of the registers that feed the macros. After the
tree, each gate is hung where the macro's own leaf buffer would stand. It
is placed beside the macro's clock pin and driven by the net that drives
the nearest register leaf buffer, so the macro sees the latency of the
registers around it. A ``BUFx6f`` after the gate drives the 25 fF clock pin,
because the gate alone gave that pin 146 ps of slew at SS. Hanging the pin on
a register leaf instead put 104 register clock pins over the slew limit (see
the run record "Back end on the trial placement").

The chip balances its own tree against the block's mean insertion delay at
the registers, which should therefore stay within 5 ps of the release that a
copy replaces at each corner (design review findings PR5 and FG2). The
estimated figures are those that the tree builder reported, and the routed
ones come from ``check-clocks``, the timing views and ``make gate-spread``.
Releases 2.2 and 2.3 run the same tree steps and settings on their
placements at 909 ps.

================================================  ==============================  ==============================
figure                                            release 2.3                     release 2.2
================================================  ==============================  ==============================
``core_clk`` latency at the registers, estimated  241.9 to 264.4 ps               241.2 to 257.2 ps
``core_clk`` skew, estimated (limit 30 ps)        22.6 ps                         16.0 ps
worst routed skew (``check-clocks``)              50.6 ps at SS, 34.5 ps at FF    44.8 ps at SS, 26.8 ps at FF
mean insertion delay at the registers             228.2, 171.3 and 139.4 ps at    222.1, 167.6 and 137.1 ps at
                                                  SS, TT and FF                   SS, TT and FF
gates buffered by the 30 um and slew rules        7 and 3                         4 and 4
================================================  ==============================  ==============================

Release 2.1's tree also showed a ``core_clk`` setup skew of 172.9 ps in the
skew report, its group gates stood a median 3.0 um (largest 47.5 um) from
their registers' centre, the registers of one gate spanned a median 39.0 um
(largest 193 um), and up to 28 tree buffers stood below one gate (the
multiply array's lane gate, 551 flops), none at 26 gates. Release 2.2's
mean insertion delay is 5.6 to 7.1 ps above release 2.1's, beyond the 5 ps,
and release 2.3's is 2.3 to 6.1 ps above release 2.2's, beyond it at SS.
Both are given to the chip as clock-balance changes. Trial c1 of
``runs/grade_1100mhz_closure.rst`` buffered fewer gates and did not lower
release 2.2's.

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

The read data of each bank SRAM (``rd_out``, 64 bits on M4 pins along the
lowest 18.2 um of its pin edge) goes to one register a bit,
``u_banks/bank_q[k]`` for bank k, and the cofactor SRAM's goes to
``u_cofactor/ram_q``. The queue SRAM's read data goes straight to the logic
that reads it. The bank registers feed the multiply array and the limb ALU.

The floorplan plans each bank bus to leave its pin edge on M4 and run into
the centre band towards the array's region, which stands 23.5 um from the
pin edges of both columns (x = 83.89 and 114.62 um against 60.40 and
138.14 um), with M5 and M6 for the rest of the way. No region holds the bank
registers, so that plan gives about 23.5 um a bit, 1,500 um a bus, plus the
way north or south that placement adds. In the 2.0 layout the registers of
``u_bank0`` stand on average 33 um east of its pin edge and 13 um below its
middle, those of ``u_bank1`` 27 um east and 10 um above, those of
``u_bank2`` 23 um west and 15 um below, and those of ``u_bank3`` 14 um west
and 21 um above, all in the centre band. No read bus of a west bank crosses
the east column. The cofactor registers stand 5 um west of their SRAM.

``make bus-lengths`` measures each bus in the final DEF. It adds the routed
wire of each of the 64 nets along its centre line, layer by layer, and leaves
out vias and patches. It fails if the DEF has no NETS section or a bit of a
bus is missing or unrouted. The shortest column is the sum, over the 64
bits, of the x and y distances from each bit's pin to its register. Lengths
are in um:

========================  =====  ========  =======  ==============  =====  =====  =====  =====  =====  =====
SRAM                      total  shortest  longest  bit             M2     M3     M4     M5     M6     M7
========================  =====  ========  =======  ==============  =====  =====  =====  =====  =====  =====
u_banks/u_bank0/u_macro   2,993  2,904     65.3     ``rd_out[1]``   5.6%   2.3%   49.9%  3.1%   39.0%  0.1%
u_banks/u_bank1/u_macro   3,550  3,480     131.9    ``rd_out[48]``  1.9%   9.1%   23.8%  25.5%  33.4%  6.3%
u_banks/u_bank2/u_macro   1,694  1,702     79.6     ``rd_out[56]``  2.6%   4.2%   36.7%  7.1%   46.1%  3.3%
u_banks/u_bank3/u_macro   3,489  3,458     101.7    ``rd_out[27]``  1.5%   11.3%  10.6%  32.4%  26.6%  17.6%
u_queue/u_ram/u_macro     446              18.3     ``rd_out[55]``  6.6%   20.9%  70.0%  2.0%   0.4%   0.0%
u_cofactor/u_ram/u_macro  379              10.8     ``rd_out[0]``   10.2%  16.8%  71.3%  1.7%   0.0%   0.0%
========================  =====  ========  =======  ==============  =====  =====  =====  =====  =====  =====

The four bank buses take 11,726 um against 14,034 um in release 1.2 (the
ECO's layout: 481, 5,145, 3,997 and 4,411 um), 16% less, and every bus runs
within 3.1% of its shortest way to its registers: the wires are as short as
the registers' places allow, and those places, not the routing, make the
buses longer than planned. M4 and M6 carry most of each bus, as planned, and
the two south banks' buses take 6% and 18% of their wire on the M7 gaps
between the reserved stripes. No bus has wire on M1. The read paths have
more than 600 ps to spare at 1 GHz (``make paths``, class ``sram_output``).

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

Releases 1.1 to 2.0 use no timing ECO. Both grades met their limits on the
final database, so ``make signoff`` does not run ``make eco``.

Release 1.2 changed the result counters by a metal-only ECO on the base's
routed database (``make eco1`` at its commit 3ae6dc3; release 2.0 has the
change in its RTL, and main no longer holds the ECO's flow). It added,
removed, moved and resized no cell, fill included, and ran no repair that
inserts cells. Its steps were:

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

The counters ECO took 12 spare cells and rerouted 22 nets, 772 um of wire
on M2 to M7, most of it the two flags' wires across the block on M6
(``make eco1-layers``). Its sign-off configurations held every metal and
via layer frozen except those 22 nets.

Results
~~~~~~~

The figures below are from the whole sign-off of each grade on the release
2.2 layout (``runs/signoff_release_2_2.rst``) and on the release 2.3 layout
(``runs/signoff_release_2_3.rst``), with the clock skew from ``make checks``.
Release 2.1's are in ``runs/signoff_release_2_1.rst``. Figures that touch the
SRAMs rest on their typical-only view and are estimates.

==================================  ===========================  ===========================
figure                              release 2.2                  release 2.3
==================================  ===========================  ===========================
die                                 198.612 x 125.280 um         198.612 x 125.280 um
setup slack, func, SS               +0.310 ns at 850 MHz,        +0.307 ns at 850 MHz,
                                    +0.134 ns at 1 GHz,          +0.131 ns at 1 GHz,
                                    +0.043 ns at 1.1 GHz         +0.040 ns at 1.1 GHz
hold slack, func and shift, FF      +0.0082 ns                   +0.0039 ns
core_clk mean arrival, SS           232 ps                       238 ps
clock skew, SS (check-clocks)       44.8 ps                      50.6 ps
registers at ports, from the mean   6.5 ps (func, SS)            16.1 ps (func, SS)
clock pin slew, TT                  31 ps                        32 ps
clock gates                         123                          123
router violations                   0                            0
DRC and LVS                         pass                         pass
signal wire length                  575,932 um                   541,211 um
placed cells, fill and taps aside   71,923, 700 of them spare    70,791, 700 of them spare
utilization                         63.2%                        62.7%
power at 1 GHz                      42.9 mW                      42.4 mW
power at 1.1 GHz                    46.6 mW                      46.1 mW
static IR drop at 1 GHz             0.94% VDD, 0.89% VSS         1.05% VDD, 1.02% VSS
static IR drop at 1.1 GHz           1.03% VDD, 0.98% VSS         1.15% VDD, 1.12% VSS
==================================  ===========================  ===========================

``doc/layout.png`` is the small picture of the release 2.3 layout (``make
layout-picture``), reduced to 64 colours:

.. image:: layout.png

Speed grades
------------

The block ships in three grades that differ only in the core clock. Each grade
has its own sign-off configuration, which includes that grade's locked limits,
and its own design description, so that the bench, the gate-level runs and the
power workload run at its period.

=======  ===========  ========================================  =======================
grade    core period  configuration                             design description
=======  ===========  ========================================  =======================
850 MHz  1,176 ps     ``signoff/squaring_engine.toml``          ``design.json``
1 GHz    1,000 ps     ``signoff/squaring_engine_1ghz.toml``     ``design_1ghz.json``
1.1 GHz  909 ps       ``signoff/squaring_engine_1100mhz.toml``  ``design_1100mhz.json``
=======  ===========  ========================================  =======================

The functional constraints read the core period from ``CORE_PERIOD_PS``,
which each configuration sets for its functional mode, and use it for the
clock, the bound on the reset pins and both crossing bounds. The Makefile
reads the 1.1 GHz configuration's value and exports it to synthesis and to
every layout stage, so the layout is closed at 909 ps and meets 1,000 and
1,176 ps with the difference to spare. Releases 1.1 to 2.1 were closed at
1,000 ps. The settings common to every grade (files, crossings, the scan
ports, faults and rebuilt views) are in ``signoff/squaring_engine.block.toml``.
The hand-off carries the functional SDC of each grade,
``squaring_engine.func.sdc``, ``squaring_engine.func_1ghz.sdc`` and
``squaring_engine.func_1100mhz.sdc``.

Closing the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's layout, timed at 909 ps, misses by 55.6 ps, with 402 endpoints
failing in eight classes (``runs/grade_1100mhz_start.rst``). The register
classes lost the 91 ps of the shorter period in logic that synthesis and
repair had sized for 1,000 ps, and the port class from ``form_out_ready``
lost it behind a fixed 470 ps input budget. Building the same RTL, floorplan
and flow at 909 ps closed every class in the first trial
(``runs/grade_1100mhz_closure.rst``). The figures are the worst path of each
class at SS on sign-off's parasitics (``make paths GRADE=1100mhz``):

===================  ==========  ==========
class                2.1 at      2.2 at
                     909 ps      909 ps
===================  ==========  ==========
Lehmer loop          -38.0 ps    +45.0 ps
multiply array       -45.9 ps    +42.7 ps
bank writes          -32.6 ps    +54.6 ps
stream control       -35.7 ps    +70.7 ps
division             -15.9 ps    +54.0 ps
SRAM inputs          -14.8 ps    +51.3 ps
sequencer            -14.1 ps    +46.3 ps
ALU                  -6.3 ps     +61.0 ps
form inputs          -55.6 ps    +63.3 ps
===================  ==========  ==========

Synthesis at 909 ps put 15.6% of the cells in SLVT and the final layout
holds 13.7% (9,837 of 71,923 cells), against 10.1% in release 2.1. The
growth lies in the division (20.8% to 33.9%), the Lehmer unit (18.3% to
24.1%), the queue's write data (12.3% to 22.5%) and the stream control
(8.9% to 14.9%), whose paths failed at 909 ps. The multiply array's worst
path took LVT rather than SLVT. The RTL, the outline, the pins, the macro
places, the grid, the M7 stripes and the spare grid are those of release
2.1, so the LEF is unchanged but for its header line. No useful skew is used
and no ECO was needed. The tree, rebuilt on the new placement, moved the
mean insertion delay of ``core_clk`` up by 5.6 to 7.1 ps, which the
integration notes give as a clock-balance change.

Release 2.3's RTL, built the same way at 909 ps, closes every class at the
1.1 GHz grade without a change of settings (+39.7 ps at its worst, in the
bank writes, ``runs/signoff_release_2_3.rst``), and its layout holds 12.6%
SLVT of 70,791 cells.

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
the cells that section Floorplan as built quotes for the 2.0 layout. The
picture and the figures below are from the final DEF and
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

Releases 1.0 to 1.2 planned the multiply array for the centre channel and
the Lehmer unit for the east band, and global placement put each in the
other's place: the array in the east band, with its centroid 22.9 um east of
the channel, and the Lehmer unit in the south of the channel, 62.7 um west
of the east bank column. The worst paths of both units lay inside them,
with less than 3% of their delay in wires (``runs/grade_1ghz_closure.rst``),
and the bank read paths into the array had more than 700 ps to spare, so no
path asked for a region then. But the west banks' read buses crossed the
east bank column to reach the array, where the first global route of the
full block found its tightest gcells (``runs/layer_adjustments.rst``), and
a smaller core takes tracks from exactly those crossings.

Release 2.0 therefore holds the array in the centre channel with a region
during global placement (section Bands and the multiply array's region). A
region must hold the whole unit: the placer keeps every other cell out of
it, so a region of the array's registers alone would leave its logic no
room there. ``flow/unit_cells.py`` gives every cell its unit, and the region
takes the 17,548 cells of the array. With the array in the centre, global
placement puts the Lehmer unit in the east band by itself. A second region
that also held the Lehmer unit there (trial B of ``runs/floorplan_2_0.rst``)
cost 4.0% more wire than without it and the least slack of the three trials.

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
