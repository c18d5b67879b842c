Squaring engine integration
===========================

The squaring engine is delivered as one flat, hardened ASAP7 block,
``squaring_engine``, which the evaluator chip places eight times. The block
has no hierarchy of its own: every cell, the six SRAM macros included, sits
in one level, and its timing views describe the whole block. A chip-level
flat timing run therefore needs only the block's final netlist and its SPEF
(``read_spef -path`` with the instance name of each copy), with no inner
partition to stitch.

What you receive
----------------

You build every hand-off file from a clean checkout with ``make views``, which
runs the flow from synthesis to the final database and then writes the
views. ``make gds`` stops at the final database, DEF and GDS. The ECO stage
(``make eco``) writes a second database in ``build/flow/eco/`` with the same
file names, and it replaces the final one only when you take it.

The layout files are in ``build/flow/final/`` and the views in
``build/flow/views/``:

==========================================  ====================================================
file                                        contents
==========================================  ====================================================
``final/squaring_engine.gds``               layout: the routed block with every wire and via,
                                            standard cells as instances of the kit's cell
                                            layouts, the SRAMs as empty black-box cells
``final/squaring_engine.def``               routed DEF, the layout that sign-off reads
``final/squaring_engine.odb``               routed database of the layout tool
``views/squaring_engine.lef``               LEF abstract for the chip's placement and routing
``views/squaring_engine.v``                 sign-off netlist, without fill and tap cells
``views/squaring_engine.supplies.v``        the same netlist with ``VDD`` and ``VSS`` on every
                                            cell and tap, for LVS
``views/squaring_engine.ss.lib``            Liberty timing model of each corner: SS 0.63 V
(``.tt.lib``, ``.ff.lib``)                  100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
``views/squaring_engine.ss.spef``           parasitics extracted from the routed block, one
(``.tt.spef``, ``.ff.spef``)                file a corner
``views/squaring_engine.func.sdc``          constraints of each mode, with the port budgets
(``.shift.sdc``)                            resolved against the built clock tree
``views/squaring_engine.scan_chains.json``  scan chain description
==========================================  ====================================================

Every figure that rests on the SRAM's timing view is an estimate, because the
``fakeram_256x64`` view is typical only. The flow times the SRAM at every
corner with that view and a 10% derate.

Abstract and the M7 stripes
---------------------------

The abstract is the size of the die, 192.618 x 122.040 um. The signal pins are
on M4 on the west and east edges and on M5 on the south edge, as the
physical design describes. M1 to M6 are obstructed over the whole block, and
so are M8 and M9 outside the supply pins.

A third of the M7 tracks are kept for your routes over the block. They form
63 vertical stripes of 16 tracks each, 1.024 um wide, for the full height of
the die. The first stripe runs from x = 1.008 um to 2.032 um, and the stripes
repeat every 3.072 um (48 tracks of the 0.064 um M7 pitch). The block never
routes on a stripe, and the abstract obstructs M7 everywhere except on the
stripes, so your router can use the stripes and nothing else on M7. The
block's own M7 wires and its M7 power straps lie in the gaps between the
stripes.

Supply pins
-----------

``VDD`` and ``VSS`` are the block's M8 and M9 straps, 1.6 um wide:

=====  ==========  ============================  =======================
layer  direction   pitch of each net's straps    extent
=====  ==========  ============================  =======================
M8     horizontal  21.6 um, six straps a net     the core width
M9     vertical    21.6 um, nine straps a net    the core height
=====  ==========  ============================  =======================

You connect the chip's grid to the M9 straps from above. The block's own
static drop has to fit in the 3% of the supply that the specification gives
each rail, together with the drop in the chip's grid above it.

Timing views
------------

Each Liberty file was written in a session that loaded only that corner's
libraries, so the clock-to-output of a fast view is the fast corner's own.
The models were written from the functional constraints without their
``set_driving_cell`` lines, so no port driver is counted into the arcs. The
clock latency of the block's registers is inside the models (``core_clk``
about 220 ps at SS). The model writer leaves out path exceptions given with
``-through`` or ``-to``, so the crossings between ``core_clk`` and
``apb_clk`` appear tighter in the model than in the block.

The extraction rules of the ASAP7 platform have one process model, so the
three SPEF files carry the same parasitics. They are written one a corner so
that a corner-by-corner flow finds its own file.

The SDC files state the two modes. In ``func`` the scan enable is held at 0,
and in ``shift`` it is held at 1 with both clocks at 10 ns from the tester.
Each port budget is given against the register nearest to the mean clock
arrival (``-reference_pin``), as sign-off times it.

Scan chains
-----------

The block has nine chains: eight on ``core_clk`` (``scan_in[0]`` to
``scan_in[7]``) and one on ``apb_clk`` (``scan_in[8]``), all shifted while
``scan_en`` is 1. The description lists, for each chain, its clock, its
ports, its length and its cells in shift order. Every scan flop passes its
data inverted (``SDFHx*`` has only QN), so ``scan_out`` sees the shifted
data inverted where a chain has an odd length, which the description gives
as ``scan_out_inverted``.
