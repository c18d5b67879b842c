Squaring engine release notes
=============================

Release 1.0
-----------

Release 1.0 of ``squaring_engine`` is commit b738e9e. The block squares a
binary quadratic form of a negative discriminant of up to 1,024 bits with
NUDUPL on a Lehmer partial-GCD core, at 850 MHz on the core clock, in a flat
ASAP7 block of 208.980 x 132.300 um with six 256x64 SRAMs. It was built and
signed off from a fresh clone of that commit with an empty build folder by
``make signoff``, at the six threads that ``tools/tools.mk`` sets: SIGNOFF
PASS under ``--release``, every own check passing, and the figures within
the record of ``runs/signoff.csv`` (run ``release-1``,
``runs/signoff_release.rst``). The commits after b738e9e change only
documents, records, the CI schedule and the build of the datapath unit
tests. CI passed on b738e9e in 4,358 s, and on the main branch with the new
schedule in 754 s.

What you receive
----------------

The small text views are committed in ``views/``. Each begins with a line
that names ``flow/views.tcl`` and commit 35bd3f2, the last commit that
changed the design's inputs, and sign-off proves each equal to the view that
``make views`` rebuilds.

====================================  ===========================================
file                                  contents
====================================  ===========================================
``squaring_engine.lef``               abstract, M7 open on the 68 reserved stripes
``squaring_engine.ss.lib``,           timing models of SS, TT and FF, each written
``.tt.lib``, ``.ff.lib``              alone and without port drivers
``squaring_engine.func.sdc``,         constraints of the functional and scan shift
``.shift.sdc``                        modes
``squaring_engine.scan.def``          the nine scan chains as a DEF SCANCHAINS
                                      section
``squaring_engine.scan_chains.json``  the same chains as JSON
``squaring_engine.summary.txt``       outline, pins, stripes, straps and clock
                                      insertion delays that the integration
                                      notes quote
====================================  ===========================================

The large views are built by ``make views`` and not committed. The release
run wrote them with these SHA-256 sums (``build/flow/views/checksums.txt``):

======================================  ================================================================
file                                    SHA-256
======================================  ================================================================
``final/squaring_engine.gds``           bce25fc7c8381f7f77d6b101c14b78371eb563e04d045f73415a83509973d7d8
``final/squaring_engine.def``           6f0b8d25cb1a82fa7354dbdfc40fcc7a670d4cf68c898111b825a74048a50b1d
``views/squaring_engine.v``             25a2345b690cbe31c50a8b1001008d0ebecb4f6d55d3d46c747113caec0e752c
``views/squaring_engine.supplies.v``    5c3c7c14f8fdf45b2f2de2b41efa264779aa2ce5096549bd608dd535fc8c4bd8
``views/squaring_engine.ss.spef``       286b7227bd9c2f7850777fc4c4c72547427c61dcf4ed30aa6aa11b58e5e4fa29
``views/squaring_engine.tt.spef``       86a0a75e93cab4728e6572b3d0525b962ecea867a4c8a6b31474984dd830422c
``views/squaring_engine.ff.spef``       c392a86ffd427c4eaf4a792db0ff2f57bbc50f11e6569c96141ce33a1d2cf4eb
======================================  ================================================================

The GDS is written without structure dates, so a rebuild of this commit at
the pinned thread count gives the same sums (``runs/repeatable_flow.rst``).
``doc/integration.rst`` tells the chip team how to place the eight copies.

Figures against the targets
---------------------------

All figures are from run ``release-1`` unless the row says otherwise.

==========================================  ================  ==============================
target                                      limit             release 1.0
==========================================  ================  ==============================
core clock, setup at SS with 5% OCV         1.176 ns          met, +55 ps
Lehmer loop, register to register, SS       full period       met, +54 ps, no exception
hold at FF, both modes                      0 ps              met, +11 ps
cycles a squaring, workload, four lanes     3,000             2,803
SLVT share of cells                         28%               3.8%
static IR drop per rail                     3%                1.50% VDD, 1.29% VSS
M7 tracks kept free                         one third         68 stripes, no block shape
die area, fixed at RTL freeze               27,648.1 um2      27,648.1 um2
synthesized cells                           100,000           69,117
power at TT on the workload                 (no limit)        54.8 mW, an estimate
line and branch coverage                    90%               97.2%, 96.7%
mutants caught, all and control             85%, 70%          90%, 90%
==========================================  ================  ==============================

What was checked
----------------

The sign-off command ran every check at the release bars on the rebuilt
block: the testbench on the RTL and the netlists with coverage and mutants,
equivalence of the final netlist with the synthesized one and with the RTL,
clock-domain crossings in both modes, setup and hold in both modes at SS, TT
and FF on extracted parasitics with 5% OCV, port budgets and skew, slew,
capacitance and fanout, placement, routing, the power grid and static IR
drop, DRC and LVS, the committed views against a rebuild, and the faults
planted in copies of the project, which the project's own checks must
catch. ``make checks`` ran the project's own checks on the same layout:
equivalence of the final netlist with the RTL, the scan shift through every
chain from both descriptions with each flop's state, the four-state reset
simulation, the SLVT share, utilization, the clock pin slew at each corner
and mode, and the M7 stripes. ``make paths`` gave the worst path of each
class (``runs/signoff_release.rst``).

What was not checked
--------------------

- The DRC deck ran on 59 of the die's 294 windows, as the sign-off command
  draws them, and 26,349 markers in 15 rules that stock blocks also break
  were not judged.
- LVS traced the GDS's metal and vias to the cells' pins. The kit has no LVS
  deck, so no device was extracted, and the SRAMs are black boxes taken at
  their LEF pins.
- Flat timing at the chip, with eight copies, was not run. The hold margin of
  10 ps in the block's repair is meant to cover the 4 to 6 ps by which flat
  timing reads hold inside a block worse.
- Power leaves out glitches, because the activity comes from a run without
  cell delays, and takes each SRAM at the 3 mW that the limits give.
- The mutants are the sign-off command's draw, not every possible mutant.

Known limits
------------

- The SRAM macro has a typical-only timing view. Paths that touch it carry a
  10% derate and are estimates.
- One extraction model serves SS, TT and FF.
- The timing models leave out the crossing exceptions between ``core_clk``
  and ``apb_clk`` and the reset pins' bounds (``doc/integration.rst``).
- Five mutants of the sign-off's draw survive the bench. Each was caught by a
  unit test (``runs/signoff_freeze.rst``), and the bench's program never
  reaches those cases.
- Five rules of the interface description are not checked by the bench
  (``doc/testbench.rst``, Reading of the interface).
- Behaviours that the interface description states but a user may not
  expect: a LIMB_DATA_HI write cut by a core reset may store its limb while
  the access returns an error, BUSY_CYCLES reads 2 after a reset until the
  next commit, FORMS_OUT and ERRORS count a result when it leaves the banks,
  the latched high halves of the counters survive a core reset, STATUS can
  read both queues full while a form is still arriving, and a write of 0 to
  CONTROL is refused while a form is in flight (``runs/interface_rules.rst``).
- The rtl check rests the multiply array's carry-save registers, the product
  halves after them and two high-half flags on random runs
  (``runs/rtl_exception.rst``). Why the check reads the two flags as changed
  was not traced. ``make equiv`` proves the final netlist equal to the RTL.
- The multiply array and the Lehmer unit sit in each other's planned places,
  and the form output registers sit in the west band, far from their pins on
  the east edge, at no cost to any limit (``doc/physical.rst``, Placement by
  unit).
- At two lanes the program is predicted at 4,173 cycles a squaring against
  the 4,000 for two or three lanes. Four lanes ship.
- The scan chains invert at every flop, because ASAP7's scan flop has only
  an inverted output.
