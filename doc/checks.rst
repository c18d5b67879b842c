Implementation checks
=====================

The sign-off command judges timing, layout, equivalence with the synthesized
netlist and the bench. The targets that it does not measure are held by the
project's own checks, each a make target in ``tests/checks.mk`` with its
scripts in ``scripts/`` and its testbenches in ``tests/scan/`` and
``tests/reset/``. Every check prints its progress, ends with one line that
gives its verdict and its main figure, and exits non-zero on a miss. A check
whose input is missing, whose tool stops or whose report cannot be read fails
in the same way.

Running the checks
------------------

You run all checks that apply to the furthest stage the flow has reached with
``make checks``. It ends with a line such as ``4 passed, 1 failed``. Each
check also runs alone by its own target.

=========  ==============================  =========================================
stage      reached when this exists        checks that apply
=========  ==============================  =========================================
synth      the synthesized netlist         ``equiv``, ``check-reset``, ``check-slvt``
placed     ``build/flow/placed.def``       the above, ``check-scan`` and
                                           ``check-utilization``
final      ``build/flow/final/``           the above, ``check-clocks``,
           ``squaring_engine.def``         ``check-m7``, ``prove-retimed`` and
                                           ``check-spares``
=========  ==============================  =========================================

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
   every edge of both clocks and must be known. Every flop behind the three
   clock gates, found by tracing each gate's output in the netlist, must be
   known at the release and at the end, and each gate must pass every core
   clock edge from 20 ns into the reset until its release (design review
   finding DR10). The RTL run takes the register names from the synthesized
   netlist, so it stops at compilation when the RTL has changed since
   synthesis.

   The edge count is needed because an unknown enable lets the simulator
   take the rise to x at a gate's output for a clock edge, so the gated flops
   can be reset in simulation behind a gate that stays closed in silicon.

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
   The check runs alone and is not part of ``make checks``.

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

The figures come from ``make checks`` at the placed and at the final stage of
the current flow, one synthesis of 54,057 cells placed to 57,695 logic cells
and routed to 59,064.

=====================  =======================================  =======================================
check                  placed                                   routed
=====================  =======================================  =======================================
``equiv``              pass, 54 s                               fail, the RTL has changed since
                                                                synthesis
``check-scan``         pass, 9 of 9 chains                      pass, 9 of 9 chains
``check-reset``        fail, 2,636 of 2,673 gated flops         fail, as placed; the RTL run stops
                       unknown, all without a reset             because the RTL has changed
``check-slvt``         pass, SLVT 6.7% (LVT 13.8%, RVT 79.5%)   pass, SLVT 10.7% (LVT 12.9%, RVT 76.4%)
``check-utilization``  pass, 57.0%, cell density 50.8%          pass, 57.8%, cell density 51.8%
``check-clocks``       does not apply                           pass, see below
``check-m7``           does not apply                           pass, 0 block shapes on 63 stripes,
                                                                abstract obstructs 64 of 64 gaps
=====================  =======================================  =======================================

The placed netlist was proved against the RTL of its synthesis. By the time
the routed layout was checked, the RTL had moved on, so the final netlist
and the RTL run of the reset check wait for the flow to be run again. The
same proof on the routed layout of an earlier trial synthesis (53,203 cells)
passed against its own RTL in 44 s.

In every run of ``check-reset`` that reaches its checks, the control outputs
are known in 951 of 951 samples, each gate passes 51 of 51 core clock edges
in reset, and every gated flop with a reset is known. The check fails
because the datapath registers behind the clock gates have no reset: 1,474
bits in ``u_multiply``, 995 in ``u_lehmer`` and 167 in ``u_alu``. The
specification (section Clocks, resets and modes) states that every flop
outside the synchronizers has a synchronous reset, while the Lehmer unit
description leaves the cofactor outputs unreset. Until the two agree, the
check stands as a miss.

``check-clocks`` on the routed layout, with the extracted parasitics of each
corner (the SRAM arrivals rest on its typical-only view and are estimates):

======  ======  ==========  =======  ============  ========  ============  ========
mode    corner  clock       flops    latency ps    skew ps   SRAMs ps      slew ps
======  ======  ==========  =======  ============  ========  ============  ========
func    SS      core_clk    8,407    210 to 223    13        228 to 235    62
func    SS      apb_clk     389      95 to 98      4         none          35
func    FF      core_clk    8,407    125 to 139    14        136 to 145    43
func    FF      apb_clk     389      56 to 59      3         none          24
======  ======  ==========  =======  ============  ========  ============  ========

Shift mode gives the same tree without the 2,673 gated flops. The SDC sets
no clock-path slew limit yet, so no pin is judged. The hand-off SPEF names
the nets inside ``reset_sync`` and ``sync_2ff`` with an escaped hierarchy
separator that the DEF reader does not match, so 100 of those nets are timed
without parasitics. None of them is a clock net.
