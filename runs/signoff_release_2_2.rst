Sign-off of release 2.2
=======================

Release 2.2 is release 2.1's RTL, footprint and pins, synthesized, placed,
clocked and routed at 909 ps, and signed off at three grades on that one
layout: 850 MHz, 1 GHz and the new 1.1 GHz grade, with the limits as locked.
The closure is in ``runs/grade_1100mhz_closure.rst``.

Record runs
-----------

Each grade's whole sign-off ran once with ``--record`` at eight threads on
the layout that ``runs/release_2_2.sha256`` records, one after another, and
wrote its figures to ``runs/signoff.csv``. The runs started on commits
5a7e4d9, 6216014 and 3fbecd2, which differ from one another only in
documents and records. No input of the sign-off changed while they ran.

===========  ============  ========  =======  =======  =============  =========
grade        verdict       setup     hold     power    IR, VDD/VSS    wall time
===========  ============  ========  =======  =======  =============  =========
1.1 GHz      SIGNOFF PASS  +42.7 ps  +8.2 ps  46.6 mW  1.03%/0.98%    1,610 s
1 GHz        SIGNOFF PASS  +133.7    +8.2     42.9     0.94%/0.89%    1,530 s
850 MHz      SIGNOFF PASS  +309.7    +8.2     36.3     0.80%/0.76%    1,627 s
===========  ============  ========  =======  =======  =============  =========

::

   SIGNOFF PASS squaring_engine_1100mhz: 30 passed; not applicable: frozen, antenna, levels, record
   figures: bench_cycles_per_squaring=2803 synth_cells=62234 die_area_um2=24882 core_area_um2=23502
     cell_area_um2=10641 wire_length_um=5.7593e+05 power_mw=46.63 period_ns=0.909 setup_slack_ns=0.042709
     hold_slack_ns=0.008233 timed_endpoints=59272 exceptions=13 excepted_endpoints=1486 max_delays_ns=14.909
     squaring_time_ns=2547.9

The record check reads "not applicable" in a run that writes the record.
Each run's mutants check caught 28 of 30 mutants over all modules and 19 of
20 in control logic, with the same survivors as in release 2.1, and
coverage was 97.6% of lines and 97.0 to 97.1% of branches.

Release run
-----------

Release 2.2 is commit 5dd4dac. A fresh clone of it, with ``build/`` linked
to an empty folder and the locked files beside it, ran ``make signoff`` at
the six threads that ``tools/tools.mk`` sets, with a time stamp on every
line of its log. ``signoff/pending`` is empty, so every grade ran with
``-j 6 --release``. CI ran in a second fresh clone of the same commit during
the build and the own checks (1,032 s, ``runs/ci_time.rst``).

====================================================  ==========
stage                                                 wall time
====================================================  ==========
the block to GDS and its views                        376 s
the DEF and GDS against ``runs/release_2_2.sha256``   0 s
own checks (``make checks STAGE=final``)              1,094 s
sign-off at 850 MHz, ``--release``                    1,941 s
sign-off at 1 GHz, ``--release``                      2,011 s
sign-off at 1.1 GHz, ``--release``                    2,029 s
``make paths``, three grades                          627 s
whole ``make signoff``                                8,079 s
====================================================  ==========

::

   signoff: the block to GDS and its views took 376 s, exit status 0
   build/flow/final/squaring_engine.def: OK
   build/flow/final/squaring_engine.gds: OK
   signoff: the DEF and GDS equal runs/release_2_2.sha256
   12 passed, 0 failed
   signoff: the own checks took 1094 s, exit status 0
   SIGNOFF PASS squaring_engine: 31 passed; not applicable: frozen, antenna, levels
   signoff: sign-off of squaring_engine --release took 1941 s, exit status 0
   SIGNOFF PASS squaring_engine_1ghz: 31 passed; not applicable: frozen, antenna, levels
   signoff: sign-off of squaring_engine_1ghz --release took 2011 s, exit status 0
   SIGNOFF PASS squaring_engine_1100mhz: 31 passed; not applicable: frozen, antenna, levels
   signoff: sign-off of squaring_engine_1100mhz --release took 2029 s, exit status 0
   signoff: the paths of the three grades took 627 s, exit status 0
   make signoff exited 0 after 8079 s

Under ``--release`` each grade also ran the five planted faults, and each
was caught; the record check found every figure within the bounds of the
record runs (16 items at 850 MHz, 17 at 1 GHz and 1.1 GHz); the goals held
the power, the cycles, the squaring time and the die area; and the lock
check passed 3 of 3 items. The path tables of the three grades are in
``runs/signoff_release_2_2/``, and those of 1.1 GHz equal the record run's.

The record runs ran on commits 5a7e4d9 to 3fbecd2. The release commit adds
the floorplan check's starting utilization (9fe14f9) and the views' headers
after it, with documents and records; the layout is the same, as the rebuilt
DEF and GDS show.

Figures against release 2.1
---------------------------

The path classes come from ``make paths`` on each record run, the gating
checks from ``scripts/gating_slack.py``, the insertion delays from the timing
views, the port-register spread from sign-off's clocks check, and skew,
SLVT and utilization from ``make checks STAGE=final``.

==========================================  ==========  ==========  ==========  ==========  ==========
figure                                      2.1, 850    2.2, 850    2.1, 1 GHz  2.2, 1 GHz  2.2, 1.1
==========================================  ==========  ==========  ==========  ==========  ==========
setup at SS, worst                          +211 ps     +310 ps     +35 ps      +134 ps     +43 ps
Lehmer loop                                 +229        +312        +53         +136        +45
multiply array                                          +310                    +134        +43
form inputs (``form_out_ready``)            +211        +330        +35         +154        +63
worst clock-gating setup, func, SS          +280        +333        +104        +157        +66
worst clock-gating hold, FF                 +68         +71         +68         +71         +71
hold at FF, func and shift                  +8.8        +8.2        +8.8        +8.2        +8.2
hold at the SRAM inputs, FF                 +21.2       +20.2       +21.2       +20.2       +20.2
power at TT on the workload                 36.20 mW    36.30 mW    42.77 mW    42.88 mW    46.63 mW
static IR drop, VDD                         0.82%       0.80%       0.96%       0.94%       1.03%
static IR drop, VSS                         0.83%       0.76%       0.97%       0.89%       0.98%
==========================================  ==========  ==========  ==========  ==========  ==========

==========================================  ===========================  ===========================
clock and layout figure                     release 2.1                  release 2.2
==========================================  ===========================  ===========================
``core_clk`` mean insertion delay, SS, TT,  215.0, 161.5, 131.5 ps       222.1, 167.6, 137.1 ps
FF (timing views)
``apb_clk`` mean insertion delay            94.6, 70.5, 57.1 ps          95.2, 70.9, 57.5 ps
port registers from the mean, func, SS      20.0 ps                      6.5 ps (limit 45.5 ps at
                                                                         1.1 GHz)
skew, SS (``check-clocks``)                 35.2 ps                      44.8 ps
worst tree slew (``check-clocks``)          65.0 ps                      69.1 ps
clock slew at register pins, TT             30.4 ps                      31.3 ps
SLVT share of cells                         10.1%                        13.7%
LVT share of cells                          21.5%                        28.3%
synthesized cells                           60,274                       62,234
placed cells (700 spare)                    70,257                       71,923
cell area                                   10,509.8 um2                 10,641.3 um2
utilization (``check-utilization``)         62.6%                        63.2%
signal wire length                          574,767 um                   575,932 um
==========================================  ===========================  ===========================

The mean insertion delay of ``core_clk`` rose by 7.1, 6.1 and 5.6 ps, more
than the 5 ps that a drop-in copy should keep, and is stated for the chip as
a clock-balance change (``doc/integration.rst``, Clocks). The port
registers lie closer to the mean than in release 2.1.

Power by unit, in mW, from each run's power report
(``scripts/unit_power.py``). The last column scales release 2.1's 1 GHz
figures by 1.1, with the SRAMs' fixed figure at 3.9 mW a macro:

=====================  ==========  ==========  ==========  ==========  ==========  ============
consumer               2.1, 850    2.2, 850    2.1, 1 GHz  2.2, 1 GHz  2.2, 1.1    2.1 x 1.1
=====================  ==========  ==========  ==========  ==========  ==========  ============
SRAMs, fixed figure    18.00       18.00       21.60       21.60       23.40       23.40
SRAMs, view (six)      3.52        3.54        3.99        4.00        4.31        4.39
``u_multiply``         4.68        4.85        5.46        5.67        6.20        6.01
clock tree and gates   3.11        2.94        3.65        3.45        3.79        4.02
``u_stream``           1.47        1.51        1.72        1.76        1.93        1.89
``u_sequencer``        1.33        1.32        1.57        1.55        1.70        1.73
``u_lehmer``           1.21        1.29        1.41        1.51        1.64        1.55
``u_banks``            1.02        1.02        1.19        1.19        1.30        1.31
``u_input``            0.42        0.42        0.49        0.50        0.54        0.54
``u_alu``              0.42        0.41        0.49        0.48        0.53        0.54
repair buffers         0.35        0.34        0.41        0.39        0.43        0.45
``u_output``           0.31        0.31        0.36        0.36        0.39        0.40
``u_cofactor``         0.16        0.15        0.19        0.18        0.19        0.21
others                 0.18        0.18        0.20        0.20        0.22        0.22
total                  36.20       36.30       42.77       42.88       46.63       46.66
=====================  ==========  ==========  ==========  ==========  ==========  ============

The faster cells cost 0.17 to 0.21 mW in the multiply array and 0.08 to
0.10 mW in the Lehmer unit, where synthesis and repair put LVT and SLVT, and
the clock tree came out 0.17 to 0.20 mW cheaper. Every group gate of release
2.1 stays, and no group was ungated. The 1.1 GHz grade lies within 0.05 mW
of release 2.1 scaled to its clock (46.66 mW scaling every figure, 46.60 mW
with the 0.87 mW of leakage left unscaled), and 3.4 mW under its 50.0 mW
goal.

Not checked
-----------

- The rise of the views' insertion delay was not traced (``runs/grade_1100mhz_closure.rst``).
- The power figures rest on the SRAM's typical-only view.
