Floorplans of the 2.0 outline
=============================

Release 2.0 lays release 1.2's function out on a die of 198.612 x 125.280 um
(24,882.1 um2), whose core of 194.292 x 120.960 um is 15% smaller than
release 1.2's (``doc/physical.rst``, Core outline). Three floorplans were
built on it from the same netlist (70,709 cells, 9,810.3 um2, synthesized
at 1,000 ps from the RTL with the counters change folded in) and judged at
global placement and global route before any was taken. Each was then
routed in detail as well, because the flow reaches the routed database in
about four minutes. Every trial ran in the main checkout at six threads
with the flow of commit 8c905cb, from a build folder of its own
(``make route FLOW=build/fp_X FLOORPLAN_TRIAL=flow/trials/NAME.tcl``), with
the M8 and M9 straps still at release 1.2's 21.6 um pitch. The release
build of that commit, with the straps at 10.8 um, gave trial C's placement,
cell count and slack at every stage.

The trials
----------

All three keep release 1.2's macro rule: the bank columns stand 40% of the
core width apart about its centre (west column x = 43.680 to 60.400 um, east
column x = 138.144 to 154.864 um), the queue SRAM in the north-west corner
and the cofactor SRAM in the south-east corner, and the channel between the
two banks of a column is 36.96 um high (44.0 um in 1.2).

A, ``flow/trials/rule_1_2.tcl``
   Release 1.2's rule on the smaller core: no unit is held anywhere.

B, ``flow/trials/multiply_centre.tcl``
   The multiply array held in the centre between the bank columns, and the
   Lehmer unit held in the east band against the east column, next to the
   cofactor SRAM that it writes.

C, ``flow/trials/multiply_centre_only.tcl`` (taken, now in ``flow/settings.tcl``)
   The multiply array held in the centre; every other unit where global
   placement puts it.

A region holds a unit's cells only during global placement
(``flow/place.tcl``). Synthesis is flat, so ``flow/unit_cells.py`` first
gives every cell the unit of the registers it drives (11,561 named
registers, 59,072 cells by fan-out, 82 by fan-in). A region is as wide as
its unit's cells need at the placement density of 0.70, over the core's
height: 30.72 um for the multiply array (17,548 cells, 2,601.5 um2, x =
83.89 to 114.62 um, in the middle of the centre band) and 18.14 um for the
Lehmer unit (11,737 cells, 1,537.4 um2, x = 157.02 to 175.17 um). The placer
keeps other cells out of a region, so the regions are removed once global
placement has run, and legalization, the clock tree and repair use every
site.

Figures
-------

Setup slack is the worst at 1 GHz on the flow's estimates: after the
placement stage's repair, after the global route stage's repair, and on the
detailed routes. Overflow is counted against the capacity that the flow's
30% cut leaves; a gcell edge short of real tracks would be counted apart,
and there were none. The tightest gcell is the router's own measure against
what detailed routing can fill.

==================================  ==============  ==============  ==============
figure                              A               B               C
==================================  ==============  ==============  ==============
setup, placed and repaired          +6 ps           +14 ps          +16 ps
cells, placed and repaired          76,358          77,353          76,928
setup, global route                 +33 ps          +32 ps          +41 ps
global route wire length            751,115 um      799,951 um      769,506 um
edges over the cut, after repair    27              76              55
edges short of real tracks          0               0               0
tightest gcell                      97%             103%            97%
share of the die over 100%          0.0%            0.1%            0.0%
setup, detailed route               +43 ps          +40 ps          +50 ps
router violations                   0               0               0
cells, routed                       78,583          79,303          79,083
SLVT share, routed                  18.4%           (not counted)   13.6%
==================================  ==============  ==============  ==============

Where the units went, as centroids of their cells in um from the lower left
corner of the die (``make placed-units``, table ``placed_units.txt``):

============  ==============  ==============  ==============
unit          A               B               C
============  ==============  ==============  ==============
u_multiply    160.4, 68.7     99.5, 62.3      99.1, 62.9
u_lehmer      104.8, 98.3     166.2, 62.6     168.6, 63.9
u_stream      83.5, 62.4      114.2, 82.1     119.3, 71.3
u_division    82.5, 54.7      104.9, 92.5     82.4, 89.5
u_sequencer   62.7, 25.8      56.4, 29.1      61.7, 27.0
============  ==============  ==============  ==============

Without a region (A) global placement does what it did in release 1.2: the
multiply array fills the east band and the Lehmer unit the north of the
centre channel. With the array held in the centre (C) the placer put the
Lehmer unit into the east band beside the cofactor SRAM without being told,
as trial B forced it to.

Demand over the bank columns
----------------------------

``make column-congestion`` (``scripts/column_congestion.py``) reads the
route guides that the global route stage writes and counts, for every gcell
of 0.570 um over a bank column (its SRAMs' x range with the halos, over the
whole core height) and every layer, the nets whose guides cover it, against
the layer's tracks in its routing direction there. Guides are coarser than
wires, so the figures compare floorplans and do not foretell overflow. Mean
and highest demand against tracks, and the share of gcells over 100%:

=======  ======  ======================  ======================  ======================
column   layer   A                       B                       C
=======  ======  ======================  ======================  ======================
west     M2      7.5%, 80%, 0.00%        5.9%, 80%, 0.00%        5.9%, 87%, 0.00%
west     M4      14.2%, 83%, 0.00%       11.6%, 83%, 0.00%       11.9%, 92%, 0.00%
west     M6      39.6%, 89%, 0.00%       26.0%, 100%, 0.00%      35.8%, 89%, 0.00%
east     M2      4.6%, 64%, 0.00%        7.7%, 173%, 0.90%       6.9%, 173%, 0.91%
east     M4      11.3%, 67%, 0.00%       14.0%, 167%, 0.91%      12.9%, 156%, 0.91%
east     M6      32.5%, 67%, 0.00%       37.0%, 171%, 0.91%      45.0%, 143%, 0.91%
=======  ======  ======================  ======================  ======================

M3 and M5 stay under 10% on average in every trial. With the array in the
centre, the west banks' read buses no longer cross the east column, and the
west column's M6 demand falls (39.6% to 35.8% in C). The east column now
carries the Lehmer unit's traffic to the stream control and the sequencer in
the centre: its M6 demand rises to 45.0% in C. Its gcells over 100% lie in
the two gcell rows of the die's north margin over the east column (y =
124.26 to 125.28 um, above the core), where nets pass over the north bank
on M2, M4 and M6; the router's own report finds none of them over what
detailed routing can fill, and every trial routed without a violation.

Choice
------

C is taken. It has the best slack at every stage (+16, +41 and +50 ps at
1 GHz against +6, +33 and +43 ps for A), no edge short of tracks, the same
tightest gcell as A (97%) and 2.4% more wire than A, where B, which also
held the Lehmer unit, had 6.5% more wire, a tightest gcell of 103% and the
least slack after detailed routing. C places the units along the data flow:
the array between the banks whose operands it reads and writes, the Lehmer
unit beside the cofactor SRAM, the input, queue and APB logic in the west
band by their pins and SRAM. Its SLVT share after routing is 13.6%, against
18.4% for A and 17.5% for release 1.2.

Pictures
--------

The placed design of each trial, coloured by unit (``make placed-units``):

.. image:: floorplan_2_0/placed_units_a.png

.. image:: floorplan_2_0/placed_units_b.png

.. image:: floorplan_2_0/placed_units_c.png

Not run
-------

No floorplan with other macro places was built: the columns, corners and
orientations of release 1.2 served all three trials. Each trial was built
once, at placement seed 1; the spread between seeds was not measured.
