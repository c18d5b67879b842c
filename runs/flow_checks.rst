Flow and floorplan checks on broken inputs
==========================================

Each check of the flow and of ``scripts/check_floorplan.py`` was run once on
a deliberately broken input, to see it fail. The flow checks ran on the
checkpoints of a placed test netlist with the block's ports, macro names and
synchronizer wrappers, kept outside the repository. Each broken input was a
copy or a temporary edit, and the committed files were restored afterwards.

Flow stages
-----------

==================================  ===========================  ====
broken input                        stage and message            exit
==================================  ===========================  ====
``set_load`` on ``form_out_datum*`` floorplan: ``get_ports:      1
                                    'form_out_datum*' matches
                                    nothing in the design``
no output delay on                  place: ``unconstrained       1
``scan_out[0..7]``                  endpoints``, 8 listed
bank columns 1.2 core widths        floorplan: MPL-0034, the     1
apart                               macro lies outside the core
bank macro moved 12 nm off the      ``illegal macros:            1
M4 tracks                           .../rd_out[0] is off the M4
                                    tracks``
VSS connection rule renamed         power: ``36852 unconnected   1
                                    supply pins``
==================================  ===========================  ====

Floorplan check
---------------

==========================================  ====================================
broken input                                failing check
==========================================  ====================================
settings with aspect 1.5 and 50%            ``aspect``, ``utilization``
``u_bank0`` turned from FN to N             ``macros``: faces N, planned FN
``core_clk`` moved 5 um into the die        ``pins``: off the west edge
M7 supply wire added at x = 1.5 um          ``m7_free``: supply wire at x 1500
``scan_in[3]`` moved to M8                  ``pins``, ``layers``
one SI connection removed                   ``scan``: chain 7 breaks after 296
                                            flops, 92 scan flops in no chain
abstract with M7 obstructed everywhere      ``m7_free``: abstract obstruction
==========================================  ====================================

Every broken input ended the script with exit code 1, and the unbroken DEF
passed all eight checks.

Channel blockages
-----------------

The first floorplan held the column channels to 50% with partial placement
blockages. Global placement kept them at 8% cell density, but detailed
placement stopped on the taps beneath them::

   [WARNING DPL-9532] 64 of them are fixed and lie under a placement blockage,
   first TAP_TAPCELL_ROW_160_2124. Make the blockage -soft, or leave these cells out of it.

A blockage that is both soft and partial is written to DEF, but the sign-off
reader refuses it (DEFPARS-6543). The channels now have soft blockages, which
keep global placement at 2% there against 58% in the centre, and leave room
for repair buffers.

==============  =================  ==================  ============
blockage        channel density    detailed placement  DEF readable
==============  =================  ==================  ============
partial 50%     8%                 fails               yes
soft + partial  not measured       passes              no
soft            2%                 passes              yes
==============  =================  ==================  ============

Not checked
-----------

The checks ran on placed databases only. The M7 check of routed signal wires
has not yet seen a routed DEF, and the abstract check has only seen the
broken abstract above, since the block has no LEF abstract yet.
