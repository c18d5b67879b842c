Sign-off of the frozen RTL
==========================

The RTL of commit 609ae07 (the extended instruction set with its program in
the ROM) was taken through ``make final``, ``make gds`` and ``make views``
with seven threads on the fixed outline, and the sign-off command judged the
final DEF whole with ``-j 8 --record`` in 1,983 s. The project's own checks
ran with ``make checks STAGE=final``. The SRAM figures rest on the
typical-only macro view and are estimates.

::

   PASS  lock, placement, size, grid, structure, design, macros, equiv
   PASS  crossings, bench, lvs, parasitics, electrical, slack (36 of 36)
   PASS  corners, coverage, routing, power, constrained, clocks, exceptions
   PASS  sdc, rtl, gatesim, ir, drc, mutants, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_squaring=2803 synth_cells=69117 die_area_um2=27648
            core_area_um2=26192 cell_area_um2=11069 power_mw=54.789
            setup_slack_ns=0.055535 hold_slack_ns=0.011061
   SIGNOFF PASS squaring_engine: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

Own checks on the same layout: 7 passed, 0 failed (equiv 84 s, nine chains
shift with the described lengths and inversions, control outputs known after
reset, SLVT 2.4% of 75,792 cells, utilization 58.3%, worst skew 40.0 ps at
SS, no block shape on the 68 M7 stripes).

Runs that led here
------------------

The first run of this RTL stopped at the detailed route, where the flow
holds clock pins to 60 ps at SS::

   71.52 u_lehmer_gate/u_icg/CLK clknet_leaf_0_core_clk
   66.53 u_multiply_gate/u_icg/CLK clknet_leaf_0_core_clk

The tree builder had hung both clock gates on one upper net of the tree,
whose driver stood 45 and 84 um from them. A run on the RTL before the
division step had shown the same on the root net (62.6 ps). The clock tree
stage now places a buffer halfway between such a gate and its driver
(``doc/physical.rst``), and the next run routed clean with both gates
buffered.

The first whole sign-off of this layout passed 27 checks and failed only
``goals``, because the pending list still held the cycle goal, under which
nothing failed any more. The row was removed, and the whole run was repeated
on the same database with the same figures. That second run is the one above
and in ``runs/signoff.csv``.

=============================  ==============  ==============
figure                         RTL 2378cd9     RTL 609ae07
=============================  ==============  ==============
cycles a squaring, workload    5,715           2,803
setup slack, SS                +67 ps          +56 ps
hold slack, FF                 +9 ps           +11 ps
synthesized cells              55,178          69,117
placed instances               60,514          75,792
core (width x height)          187.5 x 117.5   204.660 x 127.980
IR drop                        1.40%           1.50% (10.5 mV)
power at TT, workload          45.8 mW         54.8 mW
clock skew (sign-off)          17 ps           36 ps
line and branch coverage       95.7%, 94.5%    97.2%, 96.7%
mutants caught, all / control  86.7%, 95%      90%, 90%
=============================  ==============  ==============

Of the power, 32.7 mW is the six SRAMs at the 3 mW a macro that the limits
give them for the drop analysis, and 4.6 mW is the clock network.

Surviving mutants
-----------------

Five of the 50 drawn mutants survived the bench. Each was applied to a copy
of the RTL and run against the unit tests (four-state simulator, seed 1, four
lanes):

==========================================  ====================================
mutant                                      unit test that fails on it
==========================================  ====================================
``sequencer_fetch.sv:63``, bit 1 of the     sequencer test, 102 of 2,095 checks
decode address inverted in the prediction   (a branch's cycle count)
``lehmer_lza.sv:25``, first indicator term  Lehmer unit vectors, 3,238 of 4,849
stuck at 0
``limb_bit_length.sv:28``, bit 2 of a       new datapath case with the leading
level-3 node inverted in ``u_track1``       bit of a MAT result at every
                                            position, 8 of 64 cases
``stream_control.sv:824``, the overlap's    array test, 60 of 362 (LEHMER no
``src_b`` compare stuck at 0                longer starts under a drain)
``stream_control.sv:246``, ``truncate``     datapath test (18) and array test
of the incoming operation stuck at 1        (10)
==========================================  ====================================

The bench itself still misses them, because its program never reaches those
cases. Mutant 3 was caught by the random MAT rounds only 3 times in 40
before the new case. The new case was run on the mutant in the four-state
simulator only, at four lanes.

Not checked
-----------

Mutants were judged on the sign-off's draw of 50. The DRC deck ran on 59 of
the die's 294 windows, as the command chooses. SS, TT and FF share one
extraction model. The ``stalls`` run's check is stricter than the interface
(``runs/extension_rtl.rst``).
