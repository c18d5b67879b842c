Squaring engine integration
===========================

The squaring engine is delivered as one flat, hardened ASAP7 block,
``squaring_engine``, which the evaluator chip places eight times, once for
each challenge chain. All cells and the six SRAM macros sit in one level, and
the timing views describe the whole block. A flat timing run at the chip
therefore needs only the block's netlist and its SPEF (``read_spef -path``
with the instance name of each copy).

The block ships in three speed grades, with the core clock at 850 MHz,
1 GHz or 1.1 GHz. All three are the same layout, which is closed at 1.1 GHz,
and the grades differ only in the functional constraints that you time them
with. The figures in these notes come from the layout of release 2.3
(``runs/signoff_release_2_3.rst``), unless a section names another release.

Release 2.3 replaces release 2.2 in place. Its LEF equals release 2.2's but
for its header line. It mends five functional faults of the RTL and the
program (``doc/release_notes.rst``, Release 2.3), and the first of them
changes the cycle count of every result. The layout is built anew at
909 ps: every timing and power view is new, a copy takes 46.1 mW at
1.1 GHz, the block's drop at 1.1 GHz rose to 1.15% on ``VDD`` (Supplies),
and the mean insertion delays of both clocks moved (Clocks). In a core
reset the stream ports fall one ``core_clk`` edge earlier (Resets).

Release 2.2 replaced release 2.1 in place and adds the 1.1 GHz grade. Its
LEF equals release 2.1's but for its header line, and its RTL is release
2.1's, so the function and the cycle count of every result are unchanged.
The layout is built anew at 909 ps: every timing and power view is new, a
copy takes 46.6 mW at 1.1 GHz, and the mean insertion delay of ``core_clk``
rose by 5.6 to 7.1 ps, a clock-balance change that you must take into your
tree (Clocks). Size your grid to the 1.1 GHz grade (Supplies).

Release 2.1 replaced release 2.0 in place. Its LEF equals release 2.0's but
for its header line, so the footprint, the pins and the supply pins are the
same, and so are the function and the cycle count of every result. It stops
the clock of each SRAM and of 114 register groups in the cycles in which
they do not load, which takes a copy from 65.5 to 42.8 mW at 1 GHz and from
55.5 to 36.2 mW at 850 MHz. The timing and power views are new. The mean
insertion delay of ``core_clk`` stays within 5 ps of release 2.0's, while
that of ``apb_clk`` rose by 11 to 21 ps and the port registers of
``core_clk`` spread a little wider around the mean (Clocks, Port budgets).

Release 2.0 was a new footprint: its die is 198.612 x 125.280 um
(24,882.1 um2), 10% smaller than the 208.980 x 132.300 um of releases 1.0 to
1.2, and every pin has a new position. It is not a drop-in replacement for
a 1.x copy. Its function is release 1.2's: FORMS_OUT and ERRORS count a
result when its last limb is taken at the result port (``doc/interface.rst``,
Counters), now in the RTL rather than by a metal-only ECO, so there is one
set of views, in ``views/``. The spare map, ``squaring_engine.spares.csv``,
gives the name, cell, place and group of every spare cell, for a later ECO.
Figures of the layout and of the clock trees are quoted from
``views/squaring_engine.summary.txt`` with the name of their line, such as
``die_width_um``, so that you can compare them with the summary of a later
layout.

What you receive
----------------

You build the hand-off files from a checkout with ``make views``. It brings
the flow up to date to the final database, where a stage's inputs have
changed, and then writes each view in a separate session. It fails if any
view below is missing or empty. ``make handoff-views`` then copies the small
text views into ``views/`` of the repository. It refuses views built from
design inputs that are not committed.

The small views are committed in ``views/``:

==========================================  ====================================================
file                                        contents
==========================================  ====================================================
``squaring_engine.lef``                     LEF abstract for the chip's placement and routing
``squaring_engine.ss.lib``                  Liberty timing model of each corner: SS 0.63 V
(``.tt.lib``, ``.ff.lib``)                  100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
``squaring_engine.func.sdc``                functional constraints of the 850 MHz grade, with
                                            the port budgets resolved against the built
                                            clock tree
``squaring_engine.func_1ghz.sdc``           the same for the 1 GHz grade
``squaring_engine.func_1100mhz.sdc``        the same for the 1.1 GHz grade
``squaring_engine.shift.sdc``               constraints of the scan shift mode
``squaring_engine.scan.def``                scan chains as the SCANCHAINS section of a DEF
``squaring_engine.scan_chains.json``        the same chains as JSON
``squaring_engine.spares.csv``              every spare cell: name, cell, place and group
``squaring_engine.summary.txt``             the figures that these notes quote
==========================================  ====================================================

Each of them begins with a comment (in the JSON, a ``written_by`` key) that
names ``flow/views.tcl`` and the last commit of the design inputs (``rtl``,
``constraints``, ``flow``, ``tools`` and ``design.json``). Sign-off compares
each with the view that ``make views`` last built and fails on any
difference, apart from Liberty figures within 1% or 0.5 ps, so a committed
view that no longer belongs to the design fails sign-off.

The large views are built only, in ``build/flow/``:

==========================================  ====================================================
file                                        contents
==========================================  ====================================================
``final/squaring_engine.gds``               layout: the routed block with all wires and vias,
                                            standard cells as instances of the kit's cell
                                            layouts, the SRAMs as empty black-box cells
``final/squaring_engine.def``               routed DEF, the layout that sign-off reads
``views/squaring_engine.v``                 sign-off netlist, without fill and tap cells
``views/squaring_engine.supplies.v``        the same netlist with ``VDD`` and ``VSS`` on all
                                            cells and taps, for LVS
``views/squaring_engine.ss.spef``           parasitics extracted from the routed block, one
(``.tt.spef``, ``.ff.spef``)                file a corner
``views/checksums.txt``                     SHA-256 of each file above
==========================================  ====================================================

Outline and pins
----------------

The die is 198.612 x 125.280 um (``die_width_um``, ``die_height_um``). The
core is 194.292 x 120.960 um and lies 2.160 um inside each edge. Signal pins
are on M4 on the west and east edges and on M5 on the south edge. The north
edge has none. Coordinates are pin centres, measured from the lower left
corner of the die in the N orientation. Bit 0 of a bus is at the lower end of
the span on the west and east edges. The pins keep their edges and their
order of release 1.2; their places are new.

==================  =====  =====  ====  ====================
ports               edge   layer  pins  centres (um)
==================  =====  =====  ====  ====================
``form_in_data``    west   M4     64    y 49.116 to 79.788
``form_in_tag``     west   M4     8     y 45.228 to 48.636
``form_in_last``    west   M4     1     y 44.748
``form_in_ready``   west   M4     1     y 44.268
``form_in_valid``   west   M4     1     y 43.788
``apb_rst_n``       west   M4     1     y 43.308
``apb_clk``         west   M4     1     y 42.828
``core_rst_n``      west   M4     1     y 42.300
``core_clk``        west   M4     1     y 41.820
``apb_prdata``      west   M4     32    y 26.268 to 41.340
``apb_pwdata``      west   M4     32    y 10.668 to 25.788
``apb_paddr``       west   M4     12    y 4.860 to 10.188
``apb_pslverr``     west   M4     1     y 4.332
``apb_pready``      west   M4     1     y 3.852
``apb_pwrite``      west   M4     1     y 3.372
``apb_penable``     west   M4     1     y 2.892
``apb_psel``        west   M4     1     y 2.412
``form_out_data``   east   M4     64    y 58.044 to 122.604
``form_out_tag``    east   M4     8     y 49.836 to 57.036
``form_out_error``  east   M4     1     y 48.828
``form_out_last``   east   M4     1     y 47.820
``form_out_valid``  east   M4     1     y 46.764
``form_out_ready``  east   M4     1     y 45.756
``scan_in``         south  M5     9     x 7.260 to 181.116
``scan_out``        south  M5     9     x 17.484 to 191.340
``scan_en``         south  M5     1     x 27.708
==================  =====  =====  ====  ====================

These are the ``pin_*`` lines of the summary. On the south edge the order
from west to east is ``scan_in[8]``, ``scan_out[8]``, ``scan_en``, and then
``scan_in[i]`` and ``scan_out[i]`` for i = 0 to 7.

The abstract obstructs M1 to M6, M8 and M9 over the whole die, and M7
everywhere except the reserved stripes. The supply pins lie on M8 and M9
under that obstruction.

Placing the copies
------------------

The abstract allows the orientations N and FS (``SYMMETRY X``). Both keep
the M7 stripes at the same x, so copies that stand in one column at the same
x have their stripes on the same tracks, and your vertical M7 routes run
straight over the whole column. FS moves the scan pins to the north edge and
reverses the order of the west and east pins (y becomes 125.280 - y). FN and
S are not allowed. They would put the form input on the east edge and the
results on the west edge, against the pin sides of the specification, and
the mirrored stripes would start 3.044 um from the left edge (198.612 um less
the right edge of the last stripe) instead of 1.008 um, off the period of the
unmirrored copies.

The block's routing tracks, measured from the lower left corner of its die,
are these:

=====  ===========  ================  ==========  ========================
layer  direction    first track (um)  pitch (um)  summary line
=====  ===========  ================  ==========  ========================
M4     horizontal   y 0.012           0.048       ``m4_first_track_y_um``
M5     vertical     x 0.012           0.048       ``m5_first_track_x_um``
M7     vertical     x 0.016           0.064       ``m7_first_track_x_um``
=====  ===========  ================  ==========  ========================

Place each copy so that these tracks fall on the chip's. The die height is
2,610 M4 pitches, and the M4 tracks of an FS copy lie at y = 0.036 + 0.048k
from its lower edge. An FS copy must therefore stand 0.024 um, plus a whole
number of M4 pitches, higher on the chip's M4 grid than an N copy.

No wire, strap or cell of the block comes within 0.436 um of the north edge
(``north_clearance_um``; 0.985 um in release 1.2, where no wire used the
north margin). An N copy and an FS copy above it can therefore share that
edge, which makes a pair 250.560 um tall with the scan pins on its outer
edges. The edges with pins need a channel for your wires to them, whose
width your routing sets.

Copies side by side keep their stripes on one period across the chip when the
placement pitch in x is a whole number of stripe pitches. The die is 64.65
stripe pitches wide, so the smallest such pitches are 199.680 um (65 stripe
pitches, which leaves a channel of 1.068 um), 202.752 um (66, a channel of
4.140 um) and 205.824 um (67, a channel of 7.212 um). The channel between
two copies carries the wires of the 76 east pins of one and the 160 west
pins of the other (``pins_east``, ``pins_west``). Each copy must also keep
the M7 track offset above, which a pitch of whole stripe pitches does,
because a stripe pitch is 48 M7 tracks.

M7 stripes
----------

A third of the M7 tracks are kept for your routes over the block. They form
64 vertical stripes (``m7_stripes``) of 16 tracks each, 1.024 um wide, for the
full height of the die. The first stripe runs from x = 1.008 um to 2.032 um
and the last from 194.544 um to 195.568 um, and they repeat every 3.072 um
(48 tracks of the 0.064 um M7 pitch). Together they take 33.0% of the M7
tracks (``m7_reserved_pct``). The block never routes on a stripe, and the
abstract obstructs M7 everywhere else, so your router can use the stripes and
nothing else on M7. The block's M7 wires and its M7 power straps lie in the
gaps between the stripes.

Supplies
--------

``VDD`` and ``VSS`` are the block's M8 and M9 straps. The M7 straps below
them are internal.

=====  ==========  =====  ======  ======  ================  ================  ===================
layer  direction   width  pitch   straps  first VDD centre  first VSS centre  VDD span
=====  ==========  =====  ======  ======  ================  ================  ===================
M9     vertical    1.600  10.800  18      x 9.360           x 6.160           y 2.151 to 123.129
M8     horizontal  1.600  10.800  11      y 9.360           y 6.160           x 2.160 to 196.452
M7     vertical    0.544  12.288  16      x 3.156           x 2.412           y 3.900 to 122.988
=====  ==========  =====  ======  ======  ================  ================  ===================

Widths, pitches and positions are in um, and the straps are counted for each
net. The pitch is that of one net's straps, and the straps of the two nets
alternate. The ``VSS`` straps span x 2.140 to 196.452 um on M8 and y 3.516 to
122.604 um on M7. The M8 and M9 straps stand at half of release 1.2's
21.6 um pitch, which lowers the block's drop (below). These are the
``m7_*``, ``m8_*`` and ``m9_*`` lines of the summary.

Because the abstract obstructs all of M8 and M9, you connect the chip's grid
from above, with straps on the Pad layer over the block and V9 vias onto the
M9 straps of both nets.

The specification allows a static drop of 3% on each rail, and the block's
drop adds to that of your grid. Sign-off measured the drop inside the block
with ideal supplies on the 18 M9 straps of each net, at the power of the
sustained workload at TT with each SRAM at the figure that its grade's
limits give (3.0 mW at 850 MHz, 3.6 mW at 1 GHz, 3.9 mW at 1.1 GHz) added to
what the SRAM's timing view gives for the workload. The figures are those of
the release 2.3 layout, from the whole sign-off of each grade
(``runs/signoff_release_2_3.rst``):

=========  ========  =================  =================  ============  ============
grade      power     drop on VDD        drop on VSS        left on VDD   left on VSS
=========  ========  =================  =================  ============  ============
850 MHz    35.9 mW   0.895% (6.3 mV)    0.869% (6.1 mV)    2.105%        2.131%
1 GHz      42.4 mW   1.050% (7.4 mV)    1.020% (7.1 mV)    1.950%        1.980%
1.1 GHz    46.1 mW   1.152% (8.1 mV)    1.118% (7.8 mV)    1.848%        1.882%
=========  ========  =================  =================  ============  ============

Size your grid to the 1.1 GHz grade, whose drop is the largest, even where
you run a copy at a lower grade, since the copies are the same layout.
Between the bumps and the M9 straps of each copy your grid may then drop at
most 1.848% of the supply on ``VDD`` (12.94 mV at 0.70 V) and 1.882% on
``VSS`` (13.17 mV). Release 2.2 left 1.970% and 2.025% at 1.1 GHz, so a grid
sized to release 2.2 does not hold the 1.1 GHz grade of release 2.3. The
worst drop on both rails lies at a clock buffer of ``core_clk`` by the
south bank of the west column (x 63.0, y 30.5 um).

=========  ==========  ==========  ===============  ==================
grade      one copy    current     eight copies     current, eight
=========  ==========  ==========  ===============  ==================
850 MHz    35.9 mW     51.3 mA     287 mW           0.41 A
1 GHz      42.4 mW     60.6 mA     339 mW           0.48 A
1.1 GHz    46.1 mW     65.9 mA     369 mW           0.53 A
=========  ==========  ==========  ===============  ==================

The currents are at 0.70 V, TT, on the sustained workload. Release 2.2's
copies took 36.3, 42.9 and 46.6 mW at 850 MHz, 1 GHz and 1.1 GHz.

Of the 46.1 mW at 1.1 GHz, 27.7 mW is the SRAMs, of which the limits add
23.4 mW at 3.9 mW a macro and their timing view gives the rest for the
workload's accesses. The rest is 7.2 mW in the flops, 7.6 mW in the other
logic and 3.7 mW in the clock tree and its gates, and leakage is 0.9 mW of
the total. The power figures rest on the SRAM's typical-only view and are
estimates. Release 1.2's notes gave release 1.1's drop figures, which
``doc/release_notes.rst`` (Release 1.2, Erratum) corrects.

Clocks
------

``core_clk`` (850 MHz, 1 GHz or 1.1 GHz in func, by grade) and ``apb_clk`` (100 MHz) are asynchronous to
each other, and both are 10 ns in shift mode. Each has a separate tree inside
the block. The insertion delay from an ideal edge at the clock pin to the
clock pins of the registers, without derates, is:

=========  ======  =========  ======  ======  ======  ==========================
clock      corner  registers  min     mean    max     summary line
=========  ======  =========  ======  ======  ======  ==========================
core_clk   SS      11,224     200.7   228.2   278.3   ``latency_core_clk_ss_ps``
core_clk   TT      11,224     152.4   171.3   206.8   ``latency_core_clk_tt_ps``
core_clk   FF      11,224     123.4   139.4   166.7   ``latency_core_clk_ff_ps``
apb_clk    SS      388        78.8    85.2    97.4    ``latency_apb_clk_ss_ps``
apb_clk    TT      388        59.8    65.0    75.1    ``latency_apb_clk_tt_ps``
apb_clk    FF      388        49.1    53.7    62.9    ``latency_apb_clk_ff_ps``
=========  ======  =========  ======  ======  ======  ==========================

The delays are in ps. The minimum takes each register's early arrival, the
maximum its late arrival, and the mean the point midway between them, as the
port budgets do. The Liberty models give the same minimum and maximum as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables at zero input
slew, and these tables also tell you how the delay grows with the slew that
your tree delivers to the pin. Balance your tree against the mean, because
the port budgets below count from it.

Against release 2.2 (222.1, 167.6 and 137.1 ps), the mean of ``core_clk``
rose by 6.1, 3.7 and 2.3 ps at SS, TT and FF, and the mean of ``apb_clk``
(95.2, 70.9 and 57.5 ps) fell by 10.0, 5.9 and 3.8 ps. Both trees were
rebuilt on the new placement. This is a clock-balance change: if you
balanced your trees to release 2.2, move the branch of each copy by these
amounts, or take the new figures from the summary lines.

Port budgets
------------

The budgets of the specification are counted from the clock edge as it
arrives at the block's registers, not at the clock pin. Each budget is given
against the register whose arrival is nearest to the mean arrival, which the
views' SDC names with ``-reference_pin``. An input budget of 470 ps thus
means that the data may reach the pin up to 470 ps after the block's
registers see the edge. An output budget of 530 ps is what your path from the
pin to its capturing register may take, when that register is clocked
together with the block's registers. Both grades have the same budgets in
ps, since the neighbours' share does not shrink with the block's clock. At
SS, sign-off found the 176 port registers of ``core_clk`` within 16.1 ps of
the mean arrival (6.5 ps in release 2.2), against 5% of the period
(58.8 ps at 850 MHz, 50 ps at 1 GHz, 45.5 ps at 1.1 GHz). The register of
``form_in_ready`` and ``form_out_valid`` includes the second stage of the
core reset synchronizer, which gates both ports.

==========================================  ==========  =================  ==========
ports                                       clock       func (max, min)    shift
==========================================  ==========  =================  ==========
``form_in_valid``, ``form_in_data``,        core_clk    input 470, 0 ps    4.0 ns
``form_in_tag``, ``form_in_last``,
``form_out_ready``
``form_in_ready``, ``form_out_valid``,      core_clk    output 530, 0 ps   4.0 ns
``form_out_data``, ``form_out_tag``,
``form_out_last``, ``form_out_error``
``apb_psel``, ``apb_penable``,              apb_clk     input 4.0, 0 ns    4.0 ns
``apb_pwrite``, ``apb_paddr``,
``apb_pwdata``
``apb_prdata``, ``apb_pready``,             apb_clk     output 4.0, 0 ns   4.0 ns
``apb_pslverr``
``scan_in[0]`` to ``scan_in[7]``            core_clk    input 470, 0 ps    4.0 ns
``scan_out[0]`` to ``scan_out[7]``          core_clk    output 530, 0 ps   4.0 ns
``scan_in[8]``                              apb_clk     input 470, 0 ps    4.0 ns
``scan_out[8]``                             apb_clk     output 530, 0 ps   4.0 ns
``scan_en``                                 core_clk    held at 0          4.0 ns
``core_rst_n``, ``apb_rst_n``               none        one core period    4.0 ns
                                                        to the
                                                        synchronizer
==========================================  ==========  =================  ==========

Inside these budgets the block leaves this much to spare on its worst port
paths (``make paths`` on sign-off's parasitics of each grade, setup at SS and
hold at FF, in ps):

=================================  ===========  ===========  ===========  ========
ports                              setup,       setup,       setup,       hold
                                   850 MHz      1 GHz        1.1 GHz
=================================  ===========  ===========  ===========  ========
form stream inputs                 +316.1       +140.1       +49.1        +11.8
form stream outputs                +356.1       +180.1       +89.1        +56.4
APB inputs                         +5,833.3     +5,833.3     +5,833.3     +10.9
APB outputs                        +5,695.2     +5,695.2     +5,695.2     +63.2
=================================  ===========  ===========  ===========  ========

The worst setup path from a stream input starts at ``form_out_ready``, and
the worst to a stream output runs from the core reset synchronizer to
``form_out_valid``. Hold does not depend on the grade.

In func mode the scan ports take the stream budgets of their domain, because
the timer checks the scan input of a flop even while ``scan_en`` holds it
idle. In shift mode all budgets are 4.0 ns against the port's clock, and
``scan_en`` counts on ``core_clk``. The reset pins have no clock. Each is
bounded by a maximum delay to its reset synchronizer, and no hold check
applies to it. The constraints drive each input with a ``BUFx4_ASAP7_75t_L``
and load each output with 10 fF. The SDC files keep these lines, and the
Liberty models leave the drivers out.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and independent, and may
change at any time. Each passes through a ``reset_sync`` of plain flops in its
domain, which asserts and releases the internal reset on that domain's
clock. Each must be held low for at least 80 ns, eight cycles of
``apb_clk``, with its clock running. Both may be asserted together, in
any order.

A core reset alone drops every form in flight: the forms in the input queue,
the form being squared, the results in the output queue, and any form or
result partly transferred. ``form_in_ready`` and ``form_out_valid`` fall in
the cycle after the second rising edge of ``core_clk`` after ``core_rst_n``
falls, and stay low until software commits the configuration again, so limbs
change hands on those first two edges at most, and are lost with their form
or result. The senders and receivers of the form streams must discard any
partly transferred form and restart at its first limb. LIMBS returns to 17, ITERATIONS to 1, and ``configured`` and the
counters are cleared, while D and L stay in the banks. An APB access to a
core register whose request reaches the core during the core reset
completes with ``apb_pslverr`` high and no effect, and a read of STATUS
returns zero. An access set up in the last few ``apb_clk`` cycles of the
reset may be refused or served, and its answer and its effect always agree.
The first access after the reset ends is served normally.

An APB reset alone returns LIMB_SELECT, LIMB_DATA_LO, SCRATCH and the latched
counter halves to zero, and ends any APB access in progress without a
response. ``apb_pready`` stays low from the second rising edge of
``apb_clk`` after ``apb_rst_n`` falls until the reset ends, and an access
cut by the reset is never answered, so no later access takes its response. The core keeps its configuration and goes on squaring, so the form
streams are not disturbed. A configuration write whose request had reached
the core before the APB reset takes effect, and one whose request had not
does not. After an APB reset, software must read STATUS and repeat the
configuration if it was changing it. The first APB access after the reset
ends is served normally.

Modes
-----

=======  =========  ==========================================================
mode     scan_en    clocks
=======  =========  ==========================================================
func     0          ``core_clk`` at 1.176 ns (850 MHz grade), 1.000 ns
                    (1 GHz grade) or 0.909 ns (1.1 GHz grade) and
                    ``apb_clk`` at 10 ns, asynchronous
shift    1          both clocks at 10 ns from the tester
=======  =========  ==========================================================

``scan_en`` must be 0 in normal operation. In shift mode it also opens
every clock gate, so all flops of a chain see each shift edge.

Scan chains
-----------

All flops except the synchronizer stages are scan flops, and the flops of
each clock domain are stitched by location into chains. The block has nine
chains (the ``scan_chain_*`` lines of the summary):

=================  ==========  =====  ===============  ================  ============
chain              clock       flops  input            output            scan_out
=================  ==========  =====  ===============  ================  ============
0 and 4            core_clk    1,401  ``scan_in[i]``   ``scan_out[i]``   inverted
1 to 3 and 5 to 7  core_clk    1,402  ``scan_in[i]``   ``scan_out[i]``   not inverted
8                  apb_clk     382    ``scan_in[8]``   ``scan_out[8]``   not inverted
=================  ==========  =====  ===============  ================  ============

Each scan flop passes its data on inverted, since ``SDFHx*`` has only QN,
so ``scan_out`` sees the shifted data inverted where a chain has an odd
length. To shift, hold ``scan_en`` at 1 and both resets inactive, and run
both clocks.

The chains are described twice. ``squaring_engine.scan.def`` is traced from
the final database, from each ``scan_in`` through the SI and QN pins of the
flops to ``scan_out``. Each chain is ORDERED, with its flops in shift order
as ``inst ( IN SI ) ( OUT QN )``, and its clock is its PARTITION, so a tool
that reorders chains swaps flops only between chains of one clock.
``squaring_engine.scan_chains.json`` is written when the chains are stitched,
and gives each chain's clock, ports, length, flops and inversion. ``make
check-scan STAGE=final`` fails unless both describe the same chains, in
count, ports, clock, order, length and inversion. It then shifts a
pseudo-random pattern through the final netlist from each description, and
checks ``scan_out`` and the state of each listed flop.

What the timing models leave out
--------------------------------

Each Liberty model was written in a session that loaded only its corner's
libraries, from the 1.1 GHz grade's functional constraints without their
``set_driving_cell`` lines. Its arcs do not depend on the period, so the
models serve every grade. The clock-to-output and setup and hold figures
therefore count from the clock pin, with the insertion delay inside them.
A model holds only the arcs at the pins, so these parts of the block's
constraints are missing from it:

- The paths between ``core_clk`` and ``apb_clk``. Each crossing is a
  request and acknowledge handshake or a status bit behind a ``sync_2ff``, so
  the block bounds each path by one core period (1,176, 1,000 or 909 ps by
  grade, or 10 ns in shift)
  without clock latency and checks no hold between the clocks. A flat run on
  the netlist must take these exceptions from the views' SDC.
- The reset pins. The block bounds each by a maximum delay to its synchronizer
  and checks no hold. The model gives each of ``core_rst_n`` and
  ``apb_rst_n`` a setup arc to its clock and no hold arc.
- Shift mode. The models are of func mode, where ``scan_en`` is held at 0, so
  ``scan_en`` has no arc. For shift timing use the netlist and SPEF with
  ``squaring_engine.shift.sdc``.

The model writer also leaves out path exceptions given with
``-through`` or ``-to``, and warns that the model may be too tight for that
reason.

Known limits
------------

- The ``fakeram_256x64`` SRAM has a typical timing view only. All corners
  use it, with a derate of 10% instead of the 5% of the cells, and figures
  that rest on SRAM timing are estimates.
- The extraction rules of the ASAP7 platform have one process model, so the
  three SPEF files carry the same parasitics (99.44 pF, the sum of the
  nets' total capacitance in each file of release 2.1). They are written one
  a corner so that a flow that reads a file for each corner finds them.
- The SRAM has no layout, so its six instances are empty cells in the GDS, and
  the chip's layout must supply them.
