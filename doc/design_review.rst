Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below gives its failing case,
its severity, the fix now in the design (or the reason for none), and the test
or run that covers it. Findings DR1 to DR11 come from the review of the plan,
R1 to R4 from a second review of the plan and the requirements, and C1 to
C11 from a reading of the signed-off block's documents, constraints, flow
scripts, records and pictures, in which no flow was run. SG1 to SG5 come
from the review of the plan for the 1 GHz grade, V1 to V5 from a
reading of release 1.0 against its records, and EC1 to EC6 from the review
of the plan for spare cells and the metal-only ECO of the result counters
(release 1.2), OA1 to OA5 from the review of the plan for the smaller
outline (release 2.0), PR1 to PR6 from the review of the power recovery
plan (release 2.1), RV1 to RV4 from a reading of release 2.0 against its
records, FG1 to FG4 from the review of the plan for the 1.1 GHz grade
(release 2.2), and MR1 and MR2 from a reading of release 2.1's mutant
results. The ECO flow that EC1 to EC6 name is kept at release
1.2's commit 3ae6dc3, and their status is that of release 1.2. The status
column says whether the covering test or run has been seen to pass on the
current design. The bench runs are those of ``doc/testbench.rst``, all twelve
of which pass, and the runs and their figures are in ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 30 22 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR1
     - A bit-level count of the extended GCD on random 1,024-bit discriminants
       gave about 2,085 cycles for the two GCD phases, so a squaring came to
       about 3,035 cycles against the goal of 3,000.
     - high
     - Each Lehmer round costs its trials, two cycles a limb index at four
       lanes and a fixed overhead, with exact alignment. The model counts
       cycles by phase from the microcode before the RTL is judged.
     - Model cycle count by phase (``make cycles``) and the bench's
       workload run (``FIGURE cycles_per_squaring``).
     - passes: 2,831 cycles a squaring at four lanes on the bench's workload
       run, 2,839 in the model with the RTL's costs
       (``runs/functional_faults_2_3.rst``).
       The program before background operations, windowed rounds and the
       division step took 5,715 on the bench.
   * - DR2
     - A round on 367-bit operands takes q = 2 from the leading words, and
       Jebelean's test then rejects a quotient whose true value is 1.
       Dropping only the last step leaves the 2d subtraction in the matrix,
       and the full remainder goes negative. A late overflow test keeps an
       overflowed 32-bit cofactor.
     - high
     - The Lehmer unit copies its loop state into a shadow register at the
       start of each quotient and restores it when a test fires, so a round
       ends on the last accepted quotient. The model does the same.
     - Lehmer unit property test and unit testbench (rejected quotient,
       cofactor overflow), and the bench's squaring runs.
     - passes: 44,846 property checks and 4,445 unit vectors, and every bench squaring run
   * - DR3
     - With both remainders in the single-port cofactor SRAM, a matrix
       application needs four accesses a limb index, about 290 extra cycles a
       squaring.
     - medium
     - The live remainders stay in the operand banks, one in each pair. The
       cofactor store keeps queued matrices and spilled values.
     - The assembler's pair check and the workload's cycle count.
     - passes: the pair check, and 2,831 cycles a squaring with DR1
   * - DR4
     - On a dependent chain every limb passes through the single-port queue
       twice in and twice out, at least 170 exposed cycles against 100.
     - medium
     - Each form is squared ITERATIONS times in the engine. A form goes
       straight into the banks when the engine waits for it, and a result
       goes straight out when the output queue is empty and the receiver is
       ready.
     - The workload run, and the backpressure and stalls runs, in which the
       queues fill and drain.
     - passes: workload, backpressure and stalls runs
   * - DR5
     - ceil(1,025 / 64) + 1 = 18 limbs, where the plan stated 17, so a model
       and RTL that read it differently reject each other's forms.
     - low
     - LIMBS = ceil((bits + 1) / 64), 17 limbs a field at 1,024 bits.
     - The single, small and malformed runs (largest and smallest
       discriminants, a form one limb short and one long).
     - passes: single, small and malformed runs
   * - DR6
     - With the reserved M7 tracks written into the LEF as obstructions, the
       chip router can use none of them and the block's wires block the
       rest.
     - high
     - Routing blockages cover the reserved stripes in the block's own flow
       only. The LEF obstructs M7 everywhere except the stripes.
     - The floorplan check in CI (``scripts/check_floorplan.py``).
     - passes: floorplan check and ``check-m7`` on the routed layout and its abstract
   * - DR7
     - r0 = 2^63 + 3 and d = 2^63 + 2 give q = 1 and remainder 1, and the
       next quotient needs the divisor shifted by 63 in the same cycle, about
       1,190 ps in the first budget.
     - medium
     - A leading-zero anticipator beside the subtractor gives the alignment
       with the sign, and the shifter is in the budget.
     - Placed timing of the Lehmer unit (``runs/lehmer_trial.rst``) and the
       Lehmer unit tests with shifts of 0 and 63.
     - passes: +54 ps on the unit alone, +83 ps on the loop in the block's sign-off (``runs/backend_full.rst``)
   * - DR8
     - Textbook Barrett reduction for Bx needs y·c < 4^k, which fails when a
       is small. For (3, 1, (1 - D)/12) the error is about 2^1014.
     - medium
     - Bx and the quotient of y·c by By come from division steps, which
       retire up to 62 bits each whatever the length of y·c, with at most one
       correction (specification, "Bx and e").
     - Vectors (3, 1, (1 - D)/12) and a sweep of a at 1,024 bits in the
       review run.
     - passes: review run
   * - DR9
     - (101, 1, 101) with D = -40,803 and L = 10 gives Bx = 0, and a loop
       that tests only \|by\| > L divides by zero.
     - medium
     - The partial GCD runs while \|by\| > L and bx ≠ 0.
     - Vectors (101, 1, 101), D = -3 with (1, 1, 1) and a 1,023-bit case
       with a = p near 2^340, in the small and review runs.
     - passes: small and review runs
   * - DR10
     - The clock-gated units reset synchronously, so with their enables off
       an 80 ns reset gives them no clock edge, and their state survives.
     - medium
     - Each clock gate's enable is ORed with the synchronized core reset.
     - The four-state reset simulation and the core_reset run.
     - passes: ``check-reset`` and the core_reset run
   * - DR11
     - A core reset alone returns LIMBS to its reset value while D and L stay
       in the banks, and every later form fails the limb check with nothing
       to tell software.
     - medium
     - A ``configured`` bit, cleared by the core reset and set by a commit,
       holds ``form_in_ready`` low until software configures again. STATUS
       shows it.
     - The core_reset run.
     - passes: core_reset run
   * - R1
     - A legal form (a, 1, c) with a 500-bit a < c has a first quotient near
       2^500. No Lehmer round accepts it, so the GCD repeats until its bound
       and returns an error, and random chains meet such a quotient about
       once in 3.3 million squarings.
     - high
     - When a round accepts no quotient, the microcode takes one full
       multi-limb division step and updates the cofactors, then resumes
       Lehmer rounds, in both GCDs.
     - The (a, 1, c) vector in the review run, and the model's random
       tests.
     - passes: review run and the model tests
   * - R2
     - An asynchronous reset assertion reaches some synchronous-reset flops
       before a clock edge and others after it, so a bank write can clear
       its address and keep its enable, and a gated clock can glitch.
     - high
     - ``reset_sync`` is built from plain flops, so the internal reset is
       asserted and released on the domain's clock edge.
     - The clock-domain crossing check and the both_resets run.
     - passes: crossings check and both_resets run
   * - R3
     - Configuration writes while forms are in flight have no defined
       outcome, and a new LIMBS can split a queued form wrongly.
     - medium
     - Every configuration write and commit completes with ``apb_pslverr``
       and no effect while a form is in flight, and the first accepted write
       clears ``configured`` until the next commit.
     - The apb run.
     - passes: apb run, with a write raced against a form in each cycle of the access
   * - R4
     - A core reset in mid-form leaves both streams out of frame with their
       running neighbours.
     - medium
     - On a core reset both stream neighbours discard a partly transferred
       form and restart at the first limb of a form, as the interface
       description states.
     - The core_reset run.
     - passes: core_reset run
   * - C1
     - The sign-off limits held no bound on the outline, so a layout on a
       larger die than the one fixed at RTL freeze would still pass.
     - medium
     - The limits hold the die area fixed at freeze as a goal of
       27,648.1 um2 (208.980 x 132.300 um).
     - The goals check of the whole sign-off.
     - passes: goals in run ``release-1``, die area 27,648.1 um2
       (``runs/signoff_release.rst``)
   * - C2
     - The record of the frozen RTL was built with seven threads, the router
       ran on four of its own and make's default was six, so ``make
       signoff`` from a clean checkout built another layout and the record
       check passed or failed by chance.
     - high
     - One thread count (six) is set in ``tools/tools.mk`` for synthesis,
       every layout stage, the views and the ECO, and the router takes it.
       The GDS is written without structure dates.
     - Two flows from empty build folders at six threads, and the release
       run from a fresh clone.
     - passes: equal netlist, placed DEF, final DEF and views
       (``runs/repeatable_flow.rst``), and the release run's final DEF
       equals them (``runs/signoff_release.rst``)
   * - C3
     - Both modes held ``scan_en`` by case analysis, so no mode timed its
       tree to the SE pins. Timed in shift on the frozen layout, the flop
       next to its port buffer missed hold by 13 ps at FF.
     - high
     - ``shift.sdc`` times ``scan_en`` as a port of the 4 ns budget with no
       case analysis, and a flow stage after the clock tree repairs hold in
       that mode. The resets get their crossing entries in shift too.
     - The slack check of the whole sign-off in the shift mode, and the
       worst ``scan_en`` paths of ``make paths``.
     - passes: slack 36 of 36 in both modes in run ``release-1``, with
       ``scan_en`` at +4,876.7 ps setup at SS and +30.2 ps hold at FF
       (``runs/signoff_release.rst``)
   * - C4
     - The sign-off record gave the worst slacks but named no path, so the
       acceptance's Lehmer loop criterion could not be read from it.
     - low
     - ``make paths`` reports the worst setup path at SS and hold path at FF
       of each path class on sign-off's parasitics, and ``make signoff``
       runs it.
     - The path table of the release record.
     - passes: the table of run ``release-1`` (``runs/signoff_release.rst``)
   * - C5
     - The rtl check's exception took every register of the multiply array
       out of the comparison, while its reason named only the column
       accumulator's carry-save registers and those after them.
     - medium
     - The exception names the registers that the check finds changed or
       unmatched, by pattern, and a record gives the check's list without
       the exception.
     - The rtl check of the whole sign-off, and its run without the
       exception.
     - passes: rtl 7 of 7 in run ``release-1``; the list without the
       exception is in ``runs/rtl_exception.rst``
   * - C6
     - The integration notes gave an older die (192.618 x 122.040 um, 63
       stripes) than the frozen one (208.980 x 132.300 um, 68 stripes).
     - medium
     - ``make views`` writes the figures that the notes quote into a
       summary, which is committed with the other small views and proved
       equal to a rebuild, and the notes quote it.
     - The rebuilt check of the whole sign-off.
     - passes: rebuilt 9 of 9 in run ``release-1``
       (``runs/signoff_release.rst``)
   * - C7
     - The superseded program, its assembler and engine model and the
       ``*-next`` targets remained beside the program that ships.
     - low
     - One program, assembler and engine model remain, under names without
       "next", and the program is described in the specification. The ROM's
       words did not change.
     - The ROM's case lines against the frozen ROM, the model tests, the
       sequencer unit test and the bench.
     - passes: only the ROM's generated header differs; bench at 2,803
       cycles a squaring
   * - C8
     - The stalls run took no limb once STATUS showed both queues full,
       although a form still arriving may finish. At 1.170, 1.190 and
       1.200 ns it failed the clean RTL.
     - medium
     - The run checks the engine's room as the interface description states
       it (five forms and four limbs with the output stalled), and the
       description gives the queue rule exactly.
     - The stalls run, and the same run on a mutant that takes one limb too
       many.
     - passes: clean RTL passes, the mutant fails (``runs/stalls_check.rst``)
   * - C9
     - The specification and README still planned about 50,000 placed
       instances, while the block ships 75,792 at four lanes.
     - low
     - The specification plans the frozen RTL at about 76,000 placed
       instances, keeping the original estimate named as such.
     - The size check and the placed count of the whole sign-off.
     - passes: 69,117 synthesized cells and 75,900 placed instances in run
       ``release-1`` (``runs/signoff_release.rst``)
   * - C10
     - The placement picture showed macros and pins but no cells, so no one
       could see where each unit sits.
     - low
     - ``make unit-picture`` draws the cells coloured by RTL unit with a
       table of centroids, and the physical design description says where
       each unit sits against the floorplan's data flow.
     - The picture and table of the final layout.
     - passes: ``doc/units.png``; the multiply array and the Lehmer unit are
       swapped against the plan at no slack cost, and the form output
       registers sit far from their pins (``doc/physical.rst``)
   * - C11
     - CI took 4,967 s against the 20 minutes aimed at, mostly in builds of
       the datapath unit tests.
     - medium
     - Shared and parallel builds of the unit tests, with no test dropped.
     - A timed CI run on a fresh clone.
     - passes: 834 s on six cores with every step passing
       (``runs/ci_time.rst``)
   * - SG1
     - ``design.json`` gives core_clk 1.176 ns, and the bench, the gate-level
       runs and the power workload take the first clock's period from it.
       Shared by both grades, the 1 GHz sign-off would never run the bench
       at 1 GHz and its power would disagree with its 1.000 ns SDC by 15%.
     - high
     - A second design description, ``design_1ghz.json``, equal but for
       core_clk's period and target, named by the 1 GHz configuration. The
       functional constraints read the core period from ``CORE_PERIOD_PS``,
       which each configuration sets, for the clock, the reset bound and
       both crossing bounds.
     - Both configurations' bench and power checks on one GDS, each at its
       own period.
     - passes: bench and power at 1.176 ns and 1.000 ns on one GDS,
       55.5 and 65.4 mW (``runs/signoff_release_1_1.rst``)
   * - SG2
     - ``--release`` admits nothing open, so a 1 GHz grade with listed
       misses gives SIGNOFF FAIL and stops ``make signoff``.
     - medium
     - ``make signoff`` runs each configuration with ``--release`` only
       while ``signoff/pending`` lists nothing of it, and keeps each
       verdict's exit status.
     - The release run's record of each configuration's verdict and exit
       status.
     - passes: nothing pending, both grades run under ``--release``, each
       verdict with its exit status (``runs/signoff_release_1_1.rst``)
   * - SG3
     - ``make eco`` writes its own database and GDS, which neither
       configuration nor the views read, and it repairs hold in the
       functional mode only.
     - high
     - No ECO is used in release 1.1, since both grades meet their limits on
       the final database, so ``make signoff`` runs none. The physical
       design description states what a later release closed by ECO must
       do.
     - The release run's stage list and both sign-offs on the final GDS,
       with hold in the shift mode met.
     - passes: no ECO in the stage list, both grades signed off on the final
       GDS, shift hold +25.2 ps at FF from ``scan_en``
       (``runs/signoff_release_1_1.rst``)
   * - SG4
     - The integration notes left the chip's grid 1.505% of the 3% from the
       850 MHz drop. At 1 GHz the block draws more and drops more, so a
       chip grid built to the published share exceeds 3%.
     - medium
     - The integration notes give power and the measured drop at each grade
       on the 1.1 layout, the current of eight copies, and the chip's share
       sized to the 1 GHz drop.
     - Both configurations' IR reports, quoted in the integration notes.
     - passes: drop 1.41% at 850 MHz and 1.67% at 1 GHz on VDD, chip's
       share 1.328% on VDD (``doc/integration.rst``, Supplies)
   * - SG5
     - A fresh clone of release 1.0 lacks the 1 GHz limits file, so its lock
       check fails once that file is locked.
     - low
     - The README's instructions for release 1.0 say that it was signed off
       against the lock of its time and that only the lock check fails now.
     - The README.
     - passes: the README says so
   * - V1
     - The freeze record called 32.7 mW the six SRAMs at 3 mW a macro,
       which is 18 mW. The power check's 32.7 mW of macro power comes from
       the macro's timing view on the workload, while the drop analysis
       takes 3 mW a macro.
     - low
     - The integration notes and the release record say which figure is
       which, and give power by group from the report at both grades.
     - Both configurations' power reports.
     - passes: power by group at both grades (``doc/release_notes.rst``,
       Release 1.1)
   * - V2
     - The group comments of the functional constraints put
       ``form_out_ready`` (an east pin) with the form input stream (west) and
       ``form_in_ready`` (a west pin) with the result stream (east).
     - low
     - The constraints state the rule applied, 470 ps on every stream input
       and 530 ps on every stream output, with each ready's edge.
     - The sdc check of both configurations.
     - passes: sdc 21 of 21 in both configurations
   * - V3
     - The rtl check's ``[[retimed]]`` entry named ``operand_high`` and
       ``high_q`` with a cause that no report traced.
     - medium
     - The entry names only ``operand_high`` and ``high_q``. The check reads
       each of these one-bit arrays as a vector whose bit 0 holds group 1,
       while synthesis names the registers by group, so it pairs the wrong
       groups. A proof paired by group (``make prove-retimed``) finds all
       548 next states equal. The other six patterns are gone, since the
       carry-save registers are kept bit for bit.
     - The rtl check of both configurations.
     - passes: rtl 7 of 7 in both configurations with the narrowed entry
       (``runs/rtl_exception.rst``)
   * - V4
     - The ``form_out_last_unreset`` fault was built with three threads,
       not the pinned count.
     - low
     - It is built with ``make synth`` at the pinned count.
     - The faults check of both configurations.
     - passes: the fault fails ``check-reset`` in both configurations
   * - V5
     - The 1.0 placement put the multiply array in the east band and
       ``u_output`` 166 um from its east pins, against the planned
       floorplan.
     - medium
     - The port registers of the result stream, the form input and the APB
       slave are kept in strips beside their pins, and each unit's centroid
       distance from its pins or SRAM is recorded. The multiply array stays
       in the east band, since no path justifies moving it.
     - The unit picture and table of the 1.1 layout.
     - passes: output stage 8 to 11 um from its pins, +150.8 ps on the form
       outputs at 1 GHz (``runs/grade_1ghz_closure.rst``)
   * - EC1
     - Counting straight from the port makes a path of about 150 um from
       ``form_out_ready`` on the east edge to the counters' event registers
       in ``u_sequencer``, against the 470 ps input budget at 1 GHz, with
       fixed spare cells that cannot be sized. The event register would also
       become a port register, and a register added only in the layout fails
       equivalence.
     - high
     - The RTL patch registers the handshake in ``form_output``'s output
       stage (``result_sent``, ``result_error_sent``), and the counters'
       event registers take these flags. The ECO builds the flags from the
       two spare flops of group c6_r2, about 20 um from the result port
       registers,
       and drives each across the block from a spare BUFx4. The interface
       description gives the edge of the count.
     - ``make eco1-paths`` at both grades on the ECO's sign-off parasitics,
       the ECO's clocks and slack checks, and the bench's checks of the
       count's edge and of a commit right after a last limb.
     - passes: form_out_ready to the flags +300.5 ps setup and +7.8 ps hold at
       1 GHz, flags to the event registers +631.4 ps, flags' clock arrival
       +11.3 ps from the port registers' mean (``runs/eco1_layout.rst``), and
       the ECO's bench at both grades
   * - EC2
     - On a routed database the detailed router also moves neighbouring nets
       and clock trunks, and neither FIXED wires nor dont_touch stop it.
       ``keep`` on the base layers alone would not see such moves.
     - medium
     - The ECO's nets are routed in a scratch session from the DEF with every
       other net held as special wiring, and spliced into the edited layout
       (``eco/route.tcl``, ``eco/splice.py``). The ECO's ``[frozen]`` table
       keeps every metal and via layer with ``except`` naming exactly the 22
       nets of ``eco/changes.txt``.
     - The frozen check of both ECO configurations, with nets rerouted equal
       to the list, and hold in both modes and the clocks check against the
       base.
     - passes: frozen 22 of 22 in both ECO configurations, cells added,
       removed, moved and resized 0, nets rerouted 22; hold +7.8 ps against
       the base's +7.5 ps and the core clock arrival 222.7 ps in both
   * - EC3
     - With ``form_out_ready`` held low, the stalls run holds five forms (two
       results in the output queue, one in the banks, two in the input
       queue) while FORMS_IN reads 3 and the new FORMS_OUT 0, so a check
       that FORMS_IN minus FORMS_OUT is the forms inside the engine fails on
       correct RTL.
     - medium
     - The interface description says that the difference counts forms from
       their entry into the banks until their result leaves the port, and
       that forms in the input queue show in STATUS.
     - The stalls run's counter checks with both queues full and after
       draining (``eco/bench.patch``).
     - passes: the ECO's bench at both grades; the same checks fail on the
       frozen RTL (``runs/eco1_counters.rst``)
   * - EC4
     - A dont_touch spare flop stops the clock tree builder, while spares
       without protection can be resized by the repair stages.
     - medium
     - Spare gates, buffers and ties carry dont_touch, and spare flops are
       only fixed. ``make check-spares`` compares every spare's cell and
       place in the final DEF with the committed spare map.
     - The base build through the clock tree, and ``check-spares`` in the
       own checks, seen to fail on a moved and a resized spare.
     - passes: the base built through the clock tree with 70 spare flops on
       its leaves; check-spares 700 of 700, and the spare_moved fault fails it
       (``runs/release_1_2_base.rst``)
   * - EC5
     - A patch applied to a copy would hold the new counter rule, so the
       committed interface description of release 1.2 would still give the
       old rule against its own release notes.
     - medium
     - ``doc/interface.rst`` is committed with the 1.2 rule and keeps the
       old rule as a note for releases 1.0 and 1.1. The patches in ``eco/``
       change only RTL, bench and unit tests.
     - The ECO's design descriptions name the committed specification, which
       refers to the interface description, and
       the bench's new checks follow its Counters table.
     - passes: the ECO's bench at both grades against ``doc/interface.rst``
       of release 1.2
   * - EC6
     - The top-level bench was locked for the speed grade, so new bench
       checks would be reverted by the lock's copy and fail the lock check.
     - low
     - The bench left the lock for this work. The limits and the cases stay
       locked.
     - The lock check on the changed bench.
     - passes: the lock check in every configuration with the changed bench
   * - OA1
     - The plan described release 1.2 as the multiply array beside the east
       bank column and the Lehmer unit beside the cofactor SRAM, while the
       layout had each in the other's place; with 1.2's macro rule on a
       23,500 um2 core the east band had about 3,620 um2 of rows for the
       array, the Lehmer unit and the output strip, 129% of it.
     - high
     - ``doc/physical.rst`` describes the 1.2 floorplan as built and derives
       each band of the 2.0 core from the areas of the units it holds at
       the placement density (section Bands and the multiply array's
       region). The array is held in the centre band during global
       placement; the Lehmer unit then takes the east band.
     - Each floorplan's placement picture and figures at global placement
       (``runs/floorplan_2_0.rst``) and the table of section Floorplan as
       built.
     - passes: three floorplans placed and routed; in the one taken the
       bands hold their units at 0.70 with 5 to 16% of their width to
       spare, the array's centroid lies in the channel and the Lehmer unit's
       in the east band
   * - OA2
     - Every M2 and M4 wire between a band and the centre passes between the
       two banks of a column, over the macros M6 is the only horizontal
       layer, and a lower channel takes tracks from exactly those crossings;
       15% off the area left 33.5 um of channel and 69% density.
     - high
     - The die is 10% below 1.2 (24,882.1 um2), the channel 36.96 um high,
       and the multiply array is held between both columns, so the west
       banks' read buses no longer cross the east column. Each floorplan was
       judged at global route over the columns' x range before it was taken.
     - Each floorplan's global route: overflow, guide demand over each
       column on M2 to M6 (``make column-congestion``) and placed timing at
       1 GHz; both grades' sign-off.
     - passes: no gcell edge short of tracks in any trial, tightest gcell
       97% in the floorplan taken, +16 ps placed and +50 ps routed at
       1 GHz on the flow's estimates; sign-off at both grades
       (``runs/signoff_release_2_0.rst``)
   * - OA3
     - The flow placed at a density of 0.62 and the utilization check
       failed above it; on the smaller core the cells end at about 64%
       outside the halos, so the check fails and global placement may stop.
     - medium
     - The placement density is 0.70, release 1.2's room of 6 points over
       the final density, and the utilization check takes it as its bound,
       with the reasons in ``flow/settings.tcl`` and ``doc/physical.rst``
       (section The placement density). The core, not the die, is 1.6:1.
     - ``make check-utilization`` and the floorplan check on the new core.
     - passes: utilization 66.4%, cell density 63.5% against 70%; the core
       194.292 x 120.960 um with 2.16 um margins
   * - OA4
     - The integration notes gave the chip's grid release 1.1's share of
       the drop (1.328% VDD, 1.439% VSS at 1 GHz) while the 1.2 layout drops
       1.98% on VSS, so a grid built to them reaches 3.42%; a smaller core
       raises the block's drop further.
     - medium
     - The 1.2 figures are corrected in the integration notes and as an
       erratum in the 1.2 release notes. The M8 and M9 straps stand at
       10.8 um instead of 21.6 um, which costs no signal track, so that the
       block drops no more than 2.0% a rail at 1 GHz; the integration notes
       give each grade's drop and the share left to the chip.
     - Both grades' IR reports, quoted in ``doc/integration.rst``; the 1.2
       erratum in ``doc/release_notes.rst``.
     - passes: 1 GHz drop 1.39% on VDD and 1.19% on VSS (2.00% and 1.95% on
       a trial with the 1.2 straps), leaving the chip at least 1.61%
   * - OA5
     - The lock still gave the 1.x die area and held the ECO's limits, and
       rsync without delete leaves removed lock files in place, so a
       25,000 um2 layout would pass and the ECO's limits would linger.
     - medium
     - The lock was renewed before the work began; the project took it in
       its first commit of the work and removed the ECO's limit files in the
       commit that retired the ECO.
     - The lock check in CI and in both grades' sign-off.
     - passes: lock 3 of 3 items at both grades; no ECO limit file is left
   * - PR1
     - The SRAM's view charges 1.345 pJ on each edge of its clock with no
       condition on the chip enable, so 16.1 mW of the six macros' 17.1 mW at
       1 GHz is clock, and the almost idle queue SRAM costs as much as a
       bank. Removing unused reads saves about 0.1 mW, and register gating
       alone can act only on the flops, logic and clock tree.
     - high
     - No read is removed. Each SRAM wrapper holds a clock gate that opens
       on the access, during reset and in scan, and the tree hangs it where
       the macro's own buffer stood, with a ``BUFx6f`` after it. The
       measurement of release 2.0 restates the base, and the SRAM saving is
       given apart from the registers' and marked as an estimate.
     - ``runs/power_2_0.rst``; trial g1 of ``runs/power_2_1.rst``; both
       grades' power in ``runs/signoff_release_2_1.rst``.
     - passes: the SRAM gates alone saved 13.64 mW at 1 GHz against 13.03 mW
       predicted; the release draws 42.8 mW at 1 GHz and 36.2 mW at
       850 MHz against the goals of 59.0 and 50.0
   * - PR2
     - The result port registers load in 204 of about 179,400 workload
       cycles, but their load rests on ``form_out_ready``, whose path has
       +95.8 ps at 1 GHz. An ICG needs 61 to 71 ps of enable setup at SS and
       is clocked ahead of its flops, so a gate on that enable misses.
     - high
     - A group whose enable reaches a port or had less than 110 ps at 1 GHz
       in release 2.0 is gated only on registered terms that cover its
       loads, with the late term kept in its data path: the result port
       registers open on a limb in the buffer, and the numerator bit count
       (88.5 ps) on a covering term. No group above the threshold is left
       ungated. The list with each slack is in ``runs/power_2_0.rst``.
     - The worst clock-gating check at each grade and mode beside the setup
       slack (``scripts/gating_slack.py`` on both sign-offs).
     - passes: the worst gate enable has +103.7 ps at SS at 1 GHz against
       +35.4 ps of setup, and +279.7 ps at 850 MHz against +211.4 ps; in
       shift mode the gates' enables have over 9 ns
   * - PR3
     - Gates that synthesis inferred would take away the feedback
       multiplexer of the 544-bit column accumulator, so ``prove-retimed``
       would find 544 next states different, and the RTL run of
       ``check-reset`` would find no gate of the netlist in the RTL, and
       followed a gated clock only through buffers and inverters.
     - medium
     - Every gate is a ``clock_gate`` in the RTL, and each gated register is
       written without its enable. ``check-reset`` follows a clock through
       nested gates, buffers and inverters into flops and SRAM clock pins,
       fails on any clock pin it cannot trace, and counts each gate against
       its own domain's reset. ``check-reset-fault`` plants a flop it cannot
       reach, a closed gate and a closed APB gate.
     - ``prove-retimed``, ``check-reset`` and ``check-reset-fault`` on the
       gated netlist, in ``make checks``.
     - passes: 548 of 548 retimed next states equal; 123 gates, 20 of them
       nested and two on ``apb_clk``, each passing every reset cycle of its
       domain; the three planted faults caught by name
   * - PR4
     - Once the enable is the gate's, a gated register cannot load with its
       gate closed, so a gate that misses a load made only by an error or a
       restart passes the workload, any check inside the new RTL and the
       equivalence of the netlist with that RTL.
     - medium
     - ``check-gating`` proves the gated RTL equal to release 2.0's RTL
       with ``scan_en`` low and the registers and SRAM inputs paired by
       name. ``check-gating-fault`` removes the error term from the error
       counter's gate, a load that only a malformed form makes.
     - ``check-gating`` and ``check-gating-fault`` in CI's flow group and in
       ``make checks``.
     - passes: 11,565 register bits, 444 SRAM input bits and 119 output bits
       of release 2.0 proven on the gated RTL; with the fault planted the
       check fails and names ``u_sequencer.u_config.errors``
   * - PR5
     - An ICG at a leaf takes 86 to 102 ps at SS where a leaf buffer takes
       about 53 ps, so either the tree pads the free leaves and the mean
       insertion delay, which the chip balances against, rises by about
       40 ps, or the skew grows by that much against +58.2 ps of setup and
       +8.8 ps of hold.
     - medium
     - The placer puts each group gate with its registers, the tree builder
       balances the branches behind gates at every depth, and each SRAM gate
       stands where the macro's buffer stood. The skew limit, the slew aim
       and the 30 um buffer rule stay. ``apb_clk``'s mean delay moved and is
       given to the chip in the integration and release notes.
     - The clock figures of both sign-offs and the timing views against
       release 2.0's (``doc/physical.rst``, Clock tree).
     - passes: ``core_clk`` mean insertion delay 215.0, 161.5 and 131.5 ps at
       SS, TT and FF against 210.1, 158.0 and 128.9; port registers within
       20.0 ps of the mean at SS (16.5 ps in release 2.0, a change for the
       chip); routed skew 35.2 ps (34.3 in release 2.0);
       ``apb_clk`` 94.6, 70.5 and 57.1 ps against 73.9, 56.1 and 46.1, a
       change for the chip
   * - PR6
     - The Lehmer unit's operand registers load in about 1% of the cycles,
       but the Lehmer gate is open in about half of them, so a saving counted
       from the load share is about twice the real one.
     - low
     - Each group's saving counts the share of cycles in which its clock
       pins toggle in release 2.0's gate-level activity, less the share in
       which it loads.
     - ``runs/power_2_0.rst`` and the trials of ``runs/power_2_1.rst``.
     - passes: the register groups saved 9.30 mW at 1 GHz against 9.2 mW
       predicted net; the stream buffer alone 0.47 mW against 0.58 mW
   * - RV1
     - ``doc/physical.rst`` gave an old trial's M7 figures, 62 stripes and
       2,997 tracks, where ``check-m7`` finds 64 stripes on the 2.0 die.
     - low
     - The section gives the figures of the layout from a run of the check.
     - ``check-m7`` in ``make checks``.
     - passes: 64 stripes reserve 1,024 of 3,103 M7 tracks (33.0%)
   * - RV2
     - ``make paths`` found a 1 GHz path at +54.3 ps where sign-off gives
       +58.2 ps as the worst, and the two were 3.9 ps apart at 850 MHz too.
     - low
     - The layout tool's timer takes the inputs of a gate that share a net
       as switching together and read the flow's database, so the classes
       are now timed in OpenROAD on sign-off's layout and parasitics.
     - ``make paths`` of both grades in the release run against the
       sign-off's slack.
     - passes: every class equals sign-off's slack at its endpoint on
       release 2.0 (+58.2 and +234.2 ps); on release 2.1 the worst class at 1 GHz, the ready path into the output buffer count at +35.4 ps, equals sign-off's worst setup
   * - RV3
     - ``runs/signoff.csv`` still held the rows of the retired ECO.
     - low
     - The rows are removed.
     - The record check of both grades' release sign-off.
     - passes: only ``squaring_engine`` and ``squaring_engine_1ghz`` rows
       are left
   * - RV4
     - ``flow/settings.tcl`` held ``frozen_cell_area`` and
       ``frozen_macro_area``, which no script read.
     - low
     - Removed in this release's first change to the flow's inputs.
     - The flow's runs.
     - passes: no script names them
   * - FG1
     - A power goal of 59.0 mW at 1.1 GHz passes a layout that lost every
       register gate: release 2.1 scaled to 909 ps takes about 46.6 mW with
       the SRAMs at 3.9 mW, and about 57.2 mW without the 114 group gates.
     - high
     - The 1.1 GHz grade's goal is 50.0 mW. The 123 gates of release 2.1
       stay, and ``check-gating`` holds them to release 2.0's loads. The
       integration notes give the new grade's current for one and eight
       copies, its drop and the share left to the chip's grid.
     - The 1.1 GHz sign-off's power, ir and goals checks, and power by unit
       against release 2.1's (``runs/signoff_release_2_2.rst``).
     - passes: 46.63 mW at 1.1 GHz (goal 50.0); drop 1.03% on VDD and
       0.98% on VSS
   * - FG2
     - Useful skew and a rebuilt tree move the insertion delay that a
       drop-in copy must keep.
     - medium
     - No useful skew is used. The tree is rebuilt by the same steps and
       settings as release 2.1's. Trial c1 buffered fewer clock gates and
       did not lower the mean (``runs/grade_1100mhz_closure.rst``), so the
       rise is stated for the chip as a clock-balance change.
     - The views' insertion figures and sign-off's port-register spread in
       the record runs, against release 2.1's.
     - fails the 5 ps bound, stated as a clock-balance change: ``core_clk``
       mean insertion 222.1, 167.6 and 137.1 ps at SS, TT and FF against
       215.0, 161.5 and 131.5 ps (+7.1, +6.1, +5.6 ps); port registers
       within 6.5 ps of the mean at SS (20.0 ps in release 2.1); hold at FF
       +8.2 ps
   * - FG3
     - The ready path lost at least 60 ps in release 2.1, not 23 ps, and its
       fan-out is shared by the other endpoints of ``form_out_ready``.
     - medium
     - The loss is traced and every endpoint of ``form_out_ready`` listed at
       909 ps before a lever was chosen (``runs/ready_path_trace.rst``).
       Building at 909 ps closed the class without an RTL change, and the
       release 2.1 notes now give the class's loss.
     - ``make paths`` at 909 ps on release 2.1 and on the layout of each
       trial, with the ready endpoints grouped.
     - passes: the form-input class at +63.3 ps at 909 ps (-55.6 ps on
       release 2.1)
   * - FG4
     - The fallback kept release 2.1 as the release, against the rule that
       the release goes on from the best database.
     - low
     - Had three attempts missed 1.1 GHz, release 2.2 would have shipped the
       best routed database with 850 MHz and 1 GHz signed off on it and the
       1.1 GHz misses in ``signoff/pending``. The first trial closed the
       grade, so the fallback was not used.
     - The release run of ``make signoff``, with ``signoff/pending`` empty.
     - not needed: all three grades signed off on one layout
   * - MR1
     - The mutant with the reset term of the SRAM gate's enable inverted
       (``rtl/sram_256x64.sv:21``) survives every test, and only
       ``check-reset`` on a synthesized copy fails on it.
     - low
     - A unit test of the SRAM wrapper counts the macro's clock edges in
       every cycle: none without an access, one with an access and one in
       every cycle of reset (``make test-sram``, in CI's unit group).
     - ``make test-sram`` on the RTL and on a copy with the mutant
       (``runs/mutants_2_1.rst``).
     - passes: the test fails on the mutant (3,321 of 12,364 checks in the
       simulator); sign-off's mutants check still counts it as a survivor,
       since it replays only the top-level bench
   * - MR2
     - The mutant that sign-off set aside as scan-mode only, the test enable
       of ``u_row0_gate`` tied to 0, was never shifted through
       ``check-scan``.
     - low
     - The mutant was built to placement and shifted.
     - ``make check-scan STAGE=placed`` on the mutant and on the unchanged
       placement (``runs/mutants_2_1.rst``).
     - passes: the check fails on chain 1, which holds the 68 flops behind
       the gate
