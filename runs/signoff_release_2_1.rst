Sign-off of release 2.1
=======================

Release 2.1 is release 2.0's function and footprint with its clocks
stopped where nothing loads: a gate on each SRAM, opened by its access, and
114 gates on register groups (``runs/power_2_0.rst``, ``runs/power_2_1.rst``).
Both grades were signed off on the layout of commit 8bf5ba7 with the limits
as locked, whose new goals hold the power to 50.0 mW at 850 MHz and
59.0 mW at 1 GHz.

Record runs
-----------

Each grade's whole sign-off ran once with ``--record`` at eight cores on
the layout that ``runs/release_2_1.sha256`` records, and wrote its figures
to ``runs/signoff.csv``. No input of the sign-off changed while they ran.

===========  ======================  ========  =======  ===========  ============  =========
grade        verdict                 setup     hold     power        IR, VDD/VSS   wall time
===========  ======================  ========  =======  ===========  ============  =========
850 MHz      SIGNOFF PASS            +211 ps   +8.8 ps  36.2 mW      0.82%/0.83%   1,587 s
1 GHz        FAIL on faults only     +35 ps    +8.8 ps  42.8 mW      0.96%/0.97%   1,630 s
===========  ======================  ========  =======  ===========  ============  =========

The 1 GHz run passed every check but ``faults``, whose clean run of
``form_out_last_unreset`` failed before the fault was planted::

   ERROR faults       0 of 1 items passed, 34 s
           error form_out_last_unreset: the command fails without the fault: ERROR: tests/reset/reset_tb.sv:310:
           reset: 0 unknown control output samples, 0 gated clocks closed during reset, 284 unknown gated flops
           with a reset of 8542, 0 clock pins or gates not covered

The reset check's RTL run read ``registers[k]`` of the packed scalar
registers as entry k where synthesis numbers the bits of the whole vector,
so 248 of their bits and 36 of the return stack's read unknown. Commit
383b970 takes such a bit from the whole vector. ``signoff run
signoff/squaring_engine_1ghz.toml --only faults`` then passed (82 s), and
the 850 MHz run, started after it, passed every check. The fault check
judges none of the recorded figures.

Release run
-----------

Release 2.1 is commit 4a8a484. A fresh clone of it, with ``build/`` linked
to an empty folder and the locked files beside it, ran ``make signoff`` at
the six threads that ``tools/tools.mk`` sets, with a time stamp on every
line of its log. ``signoff/pending`` is empty, so both grades ran with
``-j 6 --release``. CI ran in a second fresh clone of the same commit during
the build and the own checks (825 s, ``runs/ci_time.rst``).

====================================================  ==========
stage                                                 wall time
====================================================  ==========
the block to GDS and its views                        285 s
the DEF and GDS against ``runs/release_2_1.sha256``   0 s
own checks (``make checks STAGE=final``)              1,107 s
sign-off at 850 MHz, ``--release``                    1,935 s
sign-off at 1 GHz, ``--release``                      1,924 s
``make paths``, both grades                           418 s
whole ``make signoff``                                5,670 s
====================================================  ==========

::

   signoff: the block to GDS and its views took 285 s, exit status 0
   build/flow/final/squaring_engine.def: OK
   build/flow/final/squaring_engine.gds: OK
   signoff: the DEF and GDS equal runs/release_2_1.sha256
   equiv: PASS, build/checks/final/squaring_engine.v equals the RTL (29 s)
   check-scan: PASS, 9 of 9 chains shift through the flops, lengths and inversions the descriptions give (json def)
   check-reset: PASS, control outputs and gated flops known after reset
   check-slvt: PASS, SLVT in 10.1% of 70257 cells (limit 28%)
   check-utilization: PASS, utilization 62.6%, cell density 58.6% (target 70%)
   check-gating: PASS, 11565 register bits and 444 macro inputs of release 2.0 held to the gated RTL with scan_en low
   check-clocks: PASS, worst skew 35.2 ps, worst tree slew 65.0 ps (limit none)
   check-m7: PASS, 0 block shapes on 64 stripes, abstract 65 of 65 gaps obstructed
   prove-retimed: PASS, 548 of 548 next states equal when paired by group
   check-spares: PASS, every one of 700 spare cells has the cell and place that the map gives
   check-reset-fault: PASS, check-reset fails on each planted fault by name
   check-gating-fault: PASS, the check fails on the planted fault and names u_sequencer.u_config.errors
   12 passed, 0 failed
   SIGNOFF PASS squaring_engine: 31 passed; not applicable: frozen, antenna, levels
   signoff: sign-off of squaring_engine --release took 1935 s, exit status 0
   SIGNOFF PASS squaring_engine_1ghz: 31 passed; not applicable: frozen, antenna, levels
   signoff: sign-off of squaring_engine_1ghz --release took 1924 s, exit status 0
   signoff: the paths of both grades took 418 s, exit status 0
   make signoff exited 0 after 5670 s

Under ``--release`` each grade also ran the five planted faults, and each
was caught; the record check found every figure within the bounds of the
record runs (16 items at 850 MHz, 17 at 1 GHz); the goals held the power,
the cycles, the squaring time at 1 GHz and the die area; and the lock check
passed 3 of 3 items. The path tables of both grades are in
``runs/signoff_release_2_1/``.

The record runs ran on commit 8bf5ba7. The release commit adds the floorplan
check's starting utilization (5360f33, with the views' headers after it),
the fix of ``check-reset`` for packed arrays (383b970), the io unit test's
waiver (4a8a484), scripts and documents; the layout is the same, as the
rebuilt DEF and GDS show. Two earlier release runs were stopped after their
own checks: that of 55a94ac, whose CI failed the floorplan check, and that
of 99f48db, whose CI failed the io unit test.

Figures against release 2.0
---------------------------

Release 2.0's figures are those of ``runs/signoff_release_2_0.rst`` and
``runs/power_2_0.rst``. The path classes come from ``make paths`` on each
record run, the worst gate checks from ``scripts/gating_slack.py`` on each
run, the insertion delays from the timing views, and the gate counts from
``check-reset``.

==========================================  ===========  ===========  ===========  ===========
figure                                      2.0, 850     2.1, 850     2.0, 1 GHz   2.1, 1 GHz
==========================================  ===========  ===========  ===========  ===========
power at TT on the workload (goal)          55.53 mW     36.20 mW     65.49 mW     42.77 mW
                                                         (50.0)                    (59.0)
of it: SRAMs, fixed figure of the limits    18.00        18.00        21.60        21.60
SRAMs, the view                             14.64        3.52         17.08        3.99
flops                                       11.50        5.58         13.49        6.54
clock tree and gates                        4.51         3.09         5.30         3.62
other logic                                 6.87         6.02         8.02         7.02
leakage, inside the above                   0.90         0.87         0.90         0.87
setup at SS, worst                          +234 ps      +211 ps      +58 ps       +35 ps
Lehmer loop                                 +249 ps      +229 ps      +73 ps       +53 ps
worst clock-gating setup, func, SS          none         +280 ps      none         +104 ps
worst clock-gating hold, FF                 none         +68 ps       none         +68 ps
hold at FF, func and shift                  +8.8 ps      +8.8 ps      +8.8 ps      +8.8 ps
hold at the SRAM inputs, FF                              +21.2 ps                  +21.2 ps
static IR drop, VDD                         1.18%        0.82%        1.39%        0.96%
static IR drop, VSS                         1.02%        0.83%        1.19%        0.97%
==========================================  ===========  ===========  ===========  ===========

The power fell by 19.33 mW at 850 MHz (34.8%) and 22.72 mW at 1 GHz
(34.7%). The SRAM clocks gave 11.12 and 13.09 mW of it, the fall of the
view's power, and the register groups with their gates the rest, 8.21 and
9.63 mW. The SRAM figures rest on the typical-only view and are estimates.
In shift mode every gate is open and its enable has over 9 ns.

The worst setup path at both grades now runs from ``form_out_ready`` into
the output buffer's count (``form_inputs`` class), a register that is not
gated. In release 2.0 that class's worst path ended at ``form_out_data``
with +95.8 ps at 1 GHz. The free and the gated registers are clocked alike
(means of 235.3 and 234.0 ps at SS on the extracted wires), and the count's
register sits 3 ps ahead of the mean, so the tree does not explain the
loss. Its cause in the logic or placement was not traced.

==========================================  ===========================  ===========================
clock and layout figure                     release 2.0                  release 2.1
==========================================  ===========================  ===========================
clock gates                                 3                            123: 3 unit, 6 SRAM, 114
                                                                         group (20 nested, 2 on
                                                                         ``apb_clk``)
flops behind a gate                         2,963                        8,542 of 11,608
``core_clk`` mean insertion delay, SS, TT,  210.1, 158.0, 128.9 ps       215.0, 161.5, 131.5 ps
FF (timing views)
``apb_clk`` mean insertion delay            73.9, 56.1, 46.1 ps          94.6, 70.5, 57.1 ps
``core_clk`` mean arrival, SS, sign-off     219.0 ps                     233.6 ps
port registers from the mean, func, SS      16.5 ps                      20.0 ps (limit 50 and
                                                                         58.8 ps)
skew, SS (``check-clocks``)                 34.3 ps                      35.2 ps
clock slew at register pins, TT             30.8 ps                      30.4 ps
synthesized cells                           70,709                       60,274
placed cells (700 spare)                    79,083                       70,257
cell area                                   11,380.0 um2                 10,509.8 um2
signal wire length                          601,553 um                   574,767 um
==========================================  ===========================  ===========================

The mean insertion delay of ``core_clk`` stays within 5 ps of release
2.0's at each corner. That of ``apb_clk`` rose by 11 to 21 ps, and the port
registers of ``core_clk`` lie up to 20.0 ps from the mean at SS against
16.5 ps. Both are changes for the chip, stated in the integration and
release notes. Sign-off's own mean arrival at SS, which counts the
specification's port driver and 5% OCV, rose by 14.6 ps: the tree's root
buffer now stands 27 um further into the core from the clock pin.

Power by unit, in mW, from each run's power report
(``scripts/unit_power.py``):

=====================  ==========  ==========  ==========  ==========
consumer               2.0, 850    2.1, 850    2.0, 1 GHz  2.1, 1 GHz
=====================  ==========  ==========  ==========  ==========
SRAMs, fixed figure    18.00       18.00       21.60       21.60
SRAMs, view (six)      14.64       3.52        17.08       3.99
``u_multiply``         5.59        4.68        6.53        5.46
clock tree and gates   4.51        3.11        5.30        3.65
``u_stream``           4.43        1.47        5.20        1.72
``u_sequencer``        2.30        1.33        2.70        1.57
``u_lehmer``           1.62        1.21        1.89        1.41
``u_banks``            1.07        1.02        1.25        1.19
``u_output``           1.20        0.31        1.41        0.36
``u_input``            0.69        0.42        0.81        0.49
``u_alu``              0.51        0.42        0.60        0.49
repair buffers         0.30        0.35        0.35        0.41
``u_queue``            0.17        0.01        0.20        0.02
``u_bridge``           0.16        0.01        0.19        0.01
``u_cofactor``         0.15        0.16        0.18        0.19
others                 0.19        0.18        0.21        0.20
=====================  ==========  ==========  ==========  ==========

Mutants and coverage
--------------------

Coverage is 97.6% of lines and 97.1% of branches. Of 30 mutants over all
modules 28 were caught, and of 20 in control logic 19. One mutant was
proved equivalent (``rtl/cofactor_store.sv:26``, the cofactor store's empty
flag stuck at 0). One was set aside by the sign-off's rule as a change of
scan mode alone: the test enable of ``u_row0_gate`` stuck at 0, which would
keep that gate shut in shift. ``check-scan`` shifts every chain through
every gated flop and should catch it, but that was not run on the mutant.
The survivors:

- ``rtl/limb_bit_length.sv:28`` and ``rtl/stream_control.sv:247``, the two
  that no bench run reaches, as in release 2.0 (``runs/bench_mutants.rst``).
- ``rtl/sram_256x64.sv:21``, the reset inverted in the SRAM gate's enable
  (``enable | !reset``). It holds each SRAM gate open outside reset and shut
  during it, which changes no result of the bench. ``check-reset`` catches
  it: with the mutant synthesized, every SRAM gate passes 0 of 68 core
  clock cycles during reset and the check fails.

Not checked
-----------

The SRAM power and the paths through the macros rest on the typical-only
view. One extraction model serves every corner.
