Implementation checks
=====================

The sign-off command judges timing, layout, equivalence with the synthesized
netlist and the bench. The targets that it does not measure are held by the
project's own checks, each a make target in ``tests/checks.mk`` with its
scripts in ``scripts/`` and its testbenches in ``tests/scan/``,
``tests/reset/`` and ``tests/gating/``. Every check prints its progress, ends
with one line that gives its verdict and its main figure, and exits non-zero
on a miss. A check whose input is missing, whose tool stops or whose report
cannot be read fails in the same way.

Running the checks
------------------

You run all checks that apply to the furthest stage the flow has reached with
``make checks``. It ends with a line such as ``4 passed, 1 failed``. Each
check also runs alone by its own target.

=========  ==================================================  =========================================
stage      reached when this exists                            checks that apply
=========  ==================================================  =========================================
synth      the synthesized netlist                             ``equiv``, ``check-reset``,
                                                               ``check-slvt``, ``check-gating``
placed     ``build/flow/placed.def``                           the above, ``check-scan`` and
                                                               ``check-utilization``
final      ``build/flow/final/squaring_engine.def``            the above, ``check-clocks``,
                                                               ``check-m7``, ``prove-retimed``,
                                                               ``check-spares``, ``check-reset-fault``
                                                               and ``check-gating-fault``
=========  ==================================================  =========================================

``check-gating`` reads only the RTL, so it gives the same result at every
stage. CI runs it and ``check-gating-fault`` after the placed design's
equivalence check.

The checks read a flat netlist of the stage, written into
``build/checks/STAGE/``: at the synth stage from the synthesized netlist, at
the placed stage from the placed DEF, so that the checks see the
scan-stitched and repaired design, and at the final stage from the final
netlist, or from the final DEF when there is none. The netlist is written
flat because the equivalence checker refuses instance names that hold the
hierarchy separator. You can point any check elsewhere with these
variables:

==================  ======================================================
variable            default
==================  ======================================================
``STAGE``           ``synth``, ``placed`` or ``final``, as found
``CHECK_NETLIST``   the stage's netlist
``CHECK_DEF``       the stage's DEF
``EQUIV_NETLIST``   ``CHECK_NETLIST``
``RESET_NETLIST``   ``CHECK_NETLIST``; empty runs the RTL alone
``SCAN_CHAINS``     ``build/flow/scan_chains.json``; at the final stage the
                    copy in ``build/flow/views/``
``SCAN_DEF``        ``build/flow/views/squaring_engine.scan.def``, read at
                    the final stage only
``FINAL_SPEF``      SPEF files in ``build/flow/views/``, if any
``ABSTRACT_LEF``    ``build/flow/views/squaring_engine.lef``, if it exists
==================  ======================================================

Results go to ``build/checks/``.

The checks
----------

``equiv``
   Proves the stage's netlist equal to the RTL that ``design.json`` lists.
   The reference is written from the RTL without the scan outputs, and a copy
   of the netlist has ``scan_out`` turned into an inner wire. Both clocks are
   listed, ``scan_en`` is held at 0 and the six SRAMs are compared at their
   pins. With two clocks, glitches on clocks and resets are not looked for.
   Where the reference holds an unknown value (the five-entry output buffers
   of ``form_output`` read past their end), the netlist may take any value
   there. The proof runs in the real folder behind the ``build`` link with its
   inputs one folder below, within a wall-clock budget of 20 minutes. Only a
   proof passes. A counterexample, an undecided proof or a run out of time
   fails.

``check-scan``
   Simulates shift mode on the netlist: ``scan_en`` at 1, both clocks at
   10 ns and both resets inactive. A pseudo-random pattern enters each of the
   nine ``scan_in`` pins, and each ``scan_out`` must give it back after
   exactly the chain's length in the chain description, inverted when the
   description says so, for at least 64 cycles. In every cycle the state of
   each described flop must also equal the bit that its place in the chain
   gives, so a flop listed out of order fails. At the final stage both hand-off
   descriptions are read: ``scripts/compare_scan.py`` first requires the JSON
   and the DEF's SCANCHAINS section to list the same chains, flops, pins and
   order, and the shift then runs once from each. The ASAP7 cells are the
   platform's RVT models, copied at run time under the LVT and SLVT names,
   and the SRAM is the project's behavioural model. The clock gates are held
   open by ``scan_en``.

``check-reset``
   Runs the RTL and the netlist in the four-state simulator from an unknown
   state. Both resets are held for 80 ns with the clocks running, data inputs
   are unknown and control inputs are idle. From the release on, and for
   1 us after it, ``form_in_ready``, ``form_out_valid``, ``form_out_last``,
   ``form_out_error``, ``apb_pready`` and ``apb_pslverr`` are sampled on
   every edge of both clocks and must be known.

   ``scripts/gated_flops.py`` follows ``core_clk`` and ``apb_clk`` in the
   netlist through buffers, inverters and any chain of clock gates to every
   flop and SRAM clock pin, and finds the last stage of each reset
   synchronizer. A clock pin that neither clock reaches fails the check, and
   so do a gate that clocks nothing and a domain whose synchronizer is not
   found. Every flop with a reset behind a gate must be known at the release
   and at the end. Every gate, nested ones and those on ``apb_clk``
   included, and every gated SRAM clock pin must pass every cycle of its own
   clock in which that domain's synchronized reset is asserted (design
   review finding DR10). Flops without a reset are counted but not judged,
   because a reset valid or state bit qualifies them. The RTL run takes the
   register names from the synthesized netlist, so it stops at compilation
   when the RTL has changed since synthesis.

   A cycle counts as passed only when the gate's output is low after the
   fall of its clock and high after the rise. An unknown enable lets the
   simulator take the rise to x at a gate's output for a clock edge, so
   without this rule the gated flops could be reset in simulation behind a
   gate that stays closed in silicon.

``check-reset-fault``
   Plants three clock faults, each in its own copy of the stage's netlist,
   and runs ``check-reset`` on every copy. In the first, the first flop
   behind the first gate by name is clocked through an AND2 of its own clock,
   which still passes every edge but is not followed by the trace. In the
   second, the enable of that gate is tied low. In the third, the first
   ungated APB flop outside the reset synchronizer is clocked through a new
   gate whose enable is tied low. The target passes only when
   ``check-reset`` fails on each copy and names the planted cell.

``check-gating``
   Holds the gated RTL to the load conditions of release 2.0. Once a load
   condition lives in the gate, a gated register cannot load with its gate
   closed, so no check of the new RTL alone finds a gate that misses a load
   (design review finding PR4). The check reads release 2.0's RTL, kept in
   ``tests/gating/reference/``, and the RTL that ``design.json`` lists. Both
   are flattened in Yosys and rewritten in a single-clock form, in which a
   flop behind gates loads only when every gate on its clock is open and an
   SRAM's chip enable is ANDed with its gates. Registers are paired by name
   and bit position. With ``scan_en`` held at 0, the check proves that
   every paired register takes the same next state, every SRAM sees the same
   accesses and every output gives the same value. Each comparison is first
   proved on its own input cones over two cycles, and up to 200 that are
   left open go to an induction over three cycles. While a reset is
   asserted, a register that release 2.0 leaves unreset takes 2.0's next
   state on both sides, because its value is not defined there and every
   gate is open. An unproven comparison, more than 200 left open after the
   cones, or a run past 15 minutes fails. The description "Clock gating
   against release 2.0" beside the check gives the details.

``check-gating-fault``
   Copies the RTL, drops ``error_event`` from the enable of ``u_errors_gate``
   in ``sequencer_config`` and runs ``check-gating`` on the copy. The error
   counter then misses the count of an error result, which only a malformed
   input form makes. The target passes only when ``check-gating`` fails and
   names ``u_sequencer.u_config.errors``.

``check-slvt``
   Counts the logic cells of the DEF, or of the netlist before placement, by
   threshold voltage, leaving out taps, fill and the SRAMs, and prints the mix
   by count and by area. The SLVT share of cells must be at most 28%, as the
   specification requires.

``check-utilization``
   Reads the core from the rows of the DEF and checks that it is the core
   that the floorplan stage derived (``floorplan.txt``), with the die margin
   of the settings on all four sides. It prints the utilization of the core
   and the growth of the cell area over synthesis, and fails when the cell
   density outside the macro halos exceeds the placement density target of
   the settings. The aspect ratio, the outline fixed at RTL freeze and the
   starting utilization of the frozen RTL in that outline are held by the
   floorplan check.

``check-clocks``
   Times the final layout in each mode at SS and FF in OpenROAD, one session
   for each. A corner takes the SPEF named after it, or the only SPEF there
   is, and placement estimates when there is none. For each clock the check
   walks the tree from the port through buffers, inverters and clock gates,
   and reports the insertion delay (least, mean and greatest late arrival at
   the flops), the skew between them, the SRAMs' arrival and the largest slew
   on the tree. Where the mode's SDC sets ``set_max_transition -clock_path``,
   every pin of the tree is held to it and any pin over it fails. Note that
   the timer passes no clock through a gate whose SE pin is held at 1, so in
   shift mode the gated flops show no arrival, and their slew is judged in
   the functional mode.

``check-m7``
   Derives the reserved stripes from the DEF's M7 tracks and the settings, as
   the floorplan does, and fails on any wire, patch, via landing or pin of the
   block on M7 over a stripe, signal and supply nets alike. When the LEF
   abstract exists, no M7 obstruction may lie on a stripe and every gap
   between stripes must be obstructed over the full height of the block
   (design review finding DR6). A DEF without routed nets fails.

``prove-retimed``
   Backs the rtl check's ``[[retimed]]`` entry in
   ``signoff/squaring_engine.block.toml``. It cuts the final netlist and the
   RTL at every register in Yosys, drives each RTL register bit from the
   netlist flop paired with it, holds ``scan_en`` at 0 and proves each next
   state of ``operand_high``, ``high_q`` and the column and retire registers
   of the multiply array with Yosys's SAT solver, in four jobs side by side.
   Registers are paired by name, and an unpacked array by element and bit, as
   synthesis names them. A next state left undecided after 10 minutes, or a
   proof that runs past an hour, fails. The script is in ``tests/retimed/``.

``check-spares``
   Compares every spare cell of the final DEF with the committed spare map
   (``views/squaring_engine.spares.csv``): the same cell, the same place and
   the FIXED status, with no spare missing and none added. It also measures
   the farthest logic cell from the middle of a group and fails above 20 um.
   Release 1.2's counters ECO took spares but moved and resized none, so the
   same map held for its layout.

Checks of release 1.2's ECO
---------------------------

At release 1.2's commit 3ae6dc3, ``make eco1-checks`` ran the same checks of
the final stage on the counters ECO's layout, with the synthesis of the
patched RTL as the design. The two spare flops that held the flags kept
their spare names in the layout, and under those names the equivalence
checker found no relation between the registers in 1,983 s; the proof took
a copy of the netlist with the two flops named after their RTL registers
and passed in about 30 s. Release 2.0 has the flags in its RTL, and its own
``equiv`` proves the netlist as it is.

Seen to fail
------------

Each check was run once on a broken input and failed as shown. Five of these
faults are also planted by the sign-off command, which lists them under
``[[fault]]`` in ``signoff/squaring_engine.base.toml`` and runs each in a copy of
the project: a block wire moved onto a reserved M7 stripe (``check-m7``), a
spare cell moved and another resized (``check-spares``), RVT
cells swapped to SLVT up to 29% (``check-slvt``), two neighbouring flops of
chain 3 swapped in every scan description (``check-scan``), and
``form_out_last`` taken out of its reset (``check-reset``, on the netlist
synthesized again from the patched RTL). The first four need a layout, so
they run only in a sign-off with ``--release``, as ``make signoff`` runs it.
``check-reset-fault`` and ``check-gating-fault`` plant the three clock
faults of ``check-reset`` and the missed load of ``check-gating`` below
again whenever ``make checks`` runs at the final stage.

=====================  ==========================================  ==========================================
check                  broken input                                result
=====================  ==========================================  ==========================================
``equiv``              placed netlist with the output buffer of    counterexample in 26 s (exit 1), FAIL
                       ``form_out_valid`` changed to an inverter
``equiv``              placed netlist with one AND2 cell changed   no proof after 14 minutes (exit 2), FAIL
                       to OR2
``equiv``              the synthesized netlist as written, with    refused (exit 3), FAIL; the netlist is
                       hierarchical instance names                 now flattened first
``check-scan``         placed netlist with the SI pin of flop 500  chain 3 mismatches, 1 of 9 chains failed
                       of chain 3 tied low
``check-scan``         chain 0 given one flop short and chain 8    chains 0 and 8 failed
                       given as not inverted
``check-scan``         the scan DEF with two flops of chain 3      compare names flop 94 of chain 3; the
                       swapped                                     shift from the DEF finds 62 wrong flop
                                                                   states, FAIL
``check-reset``        RTL with the core reset taken out of the    ``u_multiply_gate`` passes 0 of 51 edges,
                       multiply gate's enable                      FAIL
``check-reset``        netlist of the first layout with every      ``clock source unknown:
                       gate, with the first flop behind            u_alu/carry_q$_DFF_P_``, FAIL
                       ``u_alu/u_chain_gate`` clocked through an
                       AND2 of its own clock
``check-reset``        the same netlist with the enable of         the gate passes 0 of 68 ``core_clk``
                       ``u_alu/u_chain_gate`` tied low             cycles during reset, FAIL
``check-reset``        the same netlist with the first ungated     the new gate passes 0 of 8 ``apb_clk``
                       APB flop clocked through a new gate whose   cycles during reset, FAIL
                       enable is tied low
``check-gating``       RTL of 1e00a76 with ``error_event``         12,094 of 12,126 comparisons proven after
                       dropped from the enable of                  the induction, FAIL on the 32 bits of
                       ``u_errors_gate``                           ``u_sequencer.u_config.errors``
``check-slvt``         the synthesized netlist against a 5% limit  7.8% SLVT, FAIL
``check-utilization``  settings with a placement density target    50.8% over 45%, FAIL
                       of 45%
``check-utilization``  floorplan record one site wider than the    core differs from the floorplan, FAIL
                       DEF's core
``check-clocks``       functional SDC with a 55 ps clock-path      405 tree pins over the limit, FAIL
                       limit, on the clock tree database
``check-m7``           placed DEF with one M7 wire and its via on  2 shapes on the stripes, FAIL
                       the first stripe
``check-m7``           abstract with one gap left unobstructed,    FAIL on the open gap, and on the
                       and the stock abstract of the placed block  whole-block obstruction
``check-m7``           the placed DEF                              no routed net, FAIL
``check-spares``       final DEF with one spare NAND moved one     2 problems in 700 spare cells, FAIL
                       site east and one spare inverter resized
                       to INVx2
``check-spares``       the final DEF against a reach of 15 um      a logic cell 19.8 um from a group, FAIL
``prove-retimed``      final netlist with each one-bit array       540 of 548 next states differ, FAIL
                       paired by bit position, as the rtl check
                       pairs it (``RETIMED_PAIR=bits``)
=====================  ==========================================  ==========================================

Current figures
---------------

The reset check was run on the first layout with every gate, built from the
RTL of commit 1e00a76 (trial g4 in the run record "Power recovery trials").
``make check-reset STAGE=final`` took 32 s and printed::

   check-reset: rtl: 8542 flops behind the clock gates, unknown: 0 with a reset, 5321 without
   check-reset: netlist: 8542 flops behind the clock gates, unknown: 0 with a reset, 5352 without
   check-reset: PASS, control outputs and gated flops known after reset

The trace found 8,542 flops and the six SRAMs behind 123 gates, of which 20
are nested below a unit gate, 121 are on ``core_clk`` and 2 on ``apb_clk``.
In both runs the control outputs were known in 951 of 951 samples, and every
gate and gated SRAM clock pin passed all 68 ``core_clk`` cycles, or all 8
``apb_clk`` cycles, in which its domain's synchronized reset was asserted.
The flops without a reset stayed unknown and were not judged. ``make
check-reset-fault`` caught each of its three faults by name in 104 s.

``make check-gating`` on the RTL of commit 5d566dd, which packs the arrays
whose entries have gates of their own, took 105 s and printed::

   check-gating: release 2.0: 3 gates, 2964 of 11565 register bits behind a gate (0 behind two or more), 0 of 6 macros behind a gate
   check-gating: gated RTL: 123 gates, 8556 of 11565 register bits behind a gate (2725 behind two or more), 6 of 6 macros behind a gate
   check-gating: 11565 of 11565 register bits of release 2.0 paired by name with the 11565 of the gated RTL, 8768 of them unreset in 2.0
   check-gating: proving 11565 register bits, 444 macro input bits and 119 output bits equal, scan_en held at 0
   check-gating: 12128 of 12128 comparisons proven on their input cones (104 s)
   check-gating: PASS, 11565 register bits and 444 macro inputs of release 2.0 held to the gated RTL with scan_en low

The clock figures of that layout are in the physical design description,
section Clock tree. The figures of the other checks on the release 2.0
layout are in the run record "Release 2.0 sign-off".
