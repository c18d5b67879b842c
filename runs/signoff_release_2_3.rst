Sign-off of release 2.3
=======================

Release 2.3 is release 2.2 with five functional mends of the RTL and the
program (``runs/functional_faults_2_3.rst``), synthesized, placed, clocked
and routed once more at 909 ps with release 2.2's settings, and signed off
at the three grades on that one layout with the limits as locked.

Layout
------

``make gds views`` on commit 5d4d422 built the block in 240 s at the
pinned thread count. Commit 390b28c later set the floorplan check's
starting utilization to this netlist's 55.3%, a value that sizes nothing;
the flow ran again on it and wrote a DEF and GDS equal to
``runs/release_2_3.sha256``, and the views changed only in their header. The flow's
own timer gave +26 ps of setup at 909 ps and +4 ps of hold, with no router
violation. ``signoff run --only slack,electrical`` at 1.1 GHz then passed
with +39.7 ps of setup and +3.9 ps of hold, so the record runs followed
with no ECO. The LEF equals release 2.2's but for its header line.

Record runs
-----------

Each grade's whole sign-off ran once with ``--record`` at eight threads on
the layout that ``runs/release_2_3.sha256`` records, one after another, and
wrote its figures to ``runs/signoff.csv``. The runs started on commits
14ee48b (1.1 GHz), 0de96d0 (1 GHz) and fd55638 (850 MHz). Between them only
documents, records and, at fd55638, the bench's judging of the power-up
reset changed, so the 850 MHz run alone judged the power-up reset from its
second edge.

===========  ============  ========  =======  =======  =============  =========
grade        verdict       setup     hold     power    IR, VDD/VSS    wall time
===========  ============  ========  =======  =======  =============  =========
1.1 GHz      SIGNOFF PASS  +39.7 ps  +3.9 ps  46.1 mW  1.15%/1.12%    1,747 s
1 GHz        SIGNOFF PASS  +130.7    +3.9     42.4     1.05%/1.02%    1,600 s
850 MHz      SIGNOFF PASS  +306.7    +3.9     35.9     0.90%/0.87%    1,275 s
===========  ============  ========  =======  =======  =============  =========

::

   SIGNOFF PASS squaring_engine_1100mhz: 30 passed; not applicable: frozen, antenna, levels, record
   figures: bench_cycles_per_squaring=2831 synth_cells=60706 die_area_um2=24882 core_area_um2=23502
     cell_area_um2=10524 wire_length_um=5.4121e+05 power_mw=46.133 period_ns=0.909 setup_slack_ns=0.039735
     hold_slack_ns=0.003858 timed_endpoints=59273 exceptions=13 excepted_endpoints=1484 max_delays_ns=14.909
     squaring_time_ns=2573.4

The record check reads "not applicable" in a run that writes the record.
Each run's mutants check caught 28 of 30 mutants over all modules and 19 of
20 in control logic, with the same survivors as in release 2.2, and
coverage was 97.6% of lines and 97.1% of branches.

The path tables of the three grades, from ``make paths`` on the record
runs' parasitics, are in ``runs/signoff_release_2_3/``.

Release run
-----------

Release 2.3 is commit 7cc6fae. A fresh clone of it, with ``build/`` linked
to an empty folder and the locked files beside it, ran ``make signoff`` at
the six threads that ``tools/tools.mk`` sets, with a time stamp on every
line of its log. ``signoff/pending`` is empty, so every grade ran with
``-j 6 --release``. CI ran in a second fresh clone of the same commit during
the own checks (1,045 s, ``runs/ci_time.rst``). An earlier release run, of
commit 64e6ba6, was stopped after its own checks had started, because CI
failed on that commit (``runs/ci_time.rst``).

====================================================  ==========
stage                                                 wall time
====================================================  ==========
the block to GDS and its views                        251 s
the DEF and GDS against ``runs/release_2_3.sha256``   0 s
own checks (``make checks STAGE=final``)              1,112 s
sign-off at 850 MHz, ``--release``                    2,188 s
sign-off at 1 GHz, ``--release``                      2,028 s
sign-off at 1.1 GHz, ``--release``                    2,023 s
``make paths``, three grades                          566 s
whole ``make signoff``                                8,169 s
====================================================  ==========

::

   signoff: the block to GDS and its views took 251 s, exit status 0
   build/flow/final/squaring_engine.def: OK
   build/flow/final/squaring_engine.gds: OK
   signoff: the DEF and GDS equal runs/release_2_3.sha256
   12 passed, 0 failed
   signoff: the own checks took 1112 s, exit status 0
   SIGNOFF PASS squaring_engine: 31 passed; not applicable: frozen, antenna, levels
   signoff: sign-off of squaring_engine --release took 2188 s, exit status 0
   SIGNOFF PASS squaring_engine_1ghz: 31 passed; not applicable: frozen, antenna, levels
   signoff: sign-off of squaring_engine_1ghz --release took 2028 s, exit status 0
   SIGNOFF PASS squaring_engine_1100mhz: 31 passed; not applicable: frozen, antenna, levels
   signoff: sign-off of squaring_engine_1100mhz --release took 2023 s, exit status 0
   signoff: the paths of the three grades took 566 s, exit status 0
   make signoff exited 0 after 8169 s

Under ``--release`` each grade also ran the five planted faults, and each
was caught; the record check found every figure within the bounds of the
record runs (16 items at 850 MHz, 17 at 1 GHz and 1.1 GHz); the goals held
the power, the cycles, the squaring time and the die area; and the lock
check passed 3 of 3 items. The path tables of the three grades equal those
of the record runs in ``runs/signoff_release_2_3/``.

The record runs ran on commits 14ee48b to fd55638. The release commit adds
the floorplan check's starting utilization (390b28c) and the views' headers
after it, with documents and records; the layout is the same, as the rebuilt
DEF and GDS show.

Figures against release 2.2
---------------------------

The path classes come from ``make paths`` on each record run, the gating
checks from ``scripts/gating_slack.py``, the insertion delays from the timing
views, the port-register spread from sign-off's clocks check, and skew,
SLVT and utilization from ``make checks STAGE=final``.

==========================================  ==========  ==========  ==========  ==========  ==========  ==========
figure                                      2.2, 850    2.3, 850    2.2, 1 GHz  2.3, 1 GHz  2.2, 1.1    2.3, 1.1
==========================================  ==========  ==========  ==========  ==========  ==========  ==========
setup at SS, worst                          +310 ps     +307        +134 ps     +131 ps     +43 ps      +40 ps
Lehmer loop                                 +312        +310        +136        +134        +45         +43
multiply array                              +310        +311        +134        +135        +43         +44
bank writes                                 +322        +307        +146        +131        +55         +40
form inputs (``form_out_ready``)            +330        +316        +154        +140        +63         +49
form outputs                                +431        +356        +255        +180        +164        +89
worst clock-gating setup, func, SS          +333        +330        +157        +154        +66         +63
worst clock-gating hold, FF                 +71         +59         +71         +59         +71         +59
hold at FF, func and shift                  +8.2        +3.9        +8.2        +3.9        +8.2        +3.9
hold at the SRAM inputs, FF                 +20.2       +17.1       +20.2       +17.1       +20.2       +17.1
power at TT on the workload                 36.30 mW    35.91 mW    42.88 mW    42.42 mW    46.63 mW    46.13 mW
static IR drop, VDD                         0.80%       0.90%       0.94%       1.05%       1.03%       1.15%
static IR drop, VSS                         0.76%       0.87%       0.89%       1.02%       0.98%       1.12%
==========================================  ==========  ==========  ==========  ==========  ==========  ==========

The worst form output path runs from the core reset synchronizer's second
stage through the gate of ``form_out_valid``, which the mend of the stream
ports added; release 2.2's ended at ``form_out_data[58]``. The worst hold
path, +3.9 ps at FF, runs from a spare scan flop's output to the scan input
of ``u_stream/waiting_op[21]``.

==========================================  ===========================  ===========================
clock and layout figure                     release 2.2                  release 2.3
==========================================  ===========================  ===========================
``core_clk`` mean insertion delay, SS, TT,  222.1, 167.6, 137.1 ps       228.2, 171.3, 139.4 ps
FF (timing views)
``apb_clk`` mean insertion delay            95.2, 70.9, 57.5 ps          85.2, 65.0, 53.7 ps
port registers from the mean, func, SS      6.5 ps                       16.1 ps (limit 45.5 ps at
                                                                         1.1 GHz)
skew, SS (``check-clocks``)                 44.8 ps                      50.6 ps
worst tree slew (``check-clocks``)          69.1 ps                      84.0 ps
clock slew at register pins, TT             31.3 ps                      32.0 ps
SLVT share of cells                         13.7%                        12.6%
synthesized cells                           62,234                       60,706
placed cells (700 spare)                    71,923                       70,791
cell area                                   10,641.3 um2                 10,523.9 um2
utilization (``check-utilization``)         63.2%                        62.7%
signal wire length                          575,932 um                   541,211 um
==========================================  ===========================  ===========================

The mean insertion delay of ``core_clk`` rose by 6.1, 3.7 and 2.3 ps and
that of ``apb_clk`` fell by 10.0, 5.9 and 3.8 ps, and both are stated for
the chip as a clock-balance change (``doc/integration.rst``, Clocks). The
drop rose by about 0.1 point at every grade while the power fell. Its worst
point on both rails is now a ``core_clk`` buffer by the south bank of the
west column (x 63.0, y 30.5 um). Its cause was not traced.

Power by unit, in mW, from each run's power report
(``scripts/unit_power.py``):

=====================  ==========  ==========  ==========  ==========  ==========  ==========
consumer               2.2, 850    2.3, 850    2.2, 1 GHz  2.3, 1 GHz  2.2, 1.1    2.3, 1.1
=====================  ==========  ==========  ==========  ==========  ==========  ==========
SRAMs, fixed figure    18.00       18.00       21.60       21.60       23.40       23.40
SRAMs, view (six)      3.54        3.50        4.00        3.96        4.31        4.26
``u_multiply``         4.85        4.68        5.67        5.47        6.20        5.99
clock tree and gates   2.94        2.89        3.45        3.39        3.79        3.72
``u_stream``           1.51        1.52        1.76        1.78        1.93        1.95
``u_sequencer``        1.32        1.33        1.55        1.57        1.70        1.72
``u_lehmer``           1.29        1.11        1.51        1.29        1.64        1.41
``u_banks``            1.02        1.02        1.19        1.19        1.30        1.30
``u_input``            0.42        0.42        0.50        0.49        0.54        0.54
``u_alu``              0.41        0.40        0.48        0.47        0.53        0.51
repair buffers         0.34        0.38        0.39        0.45        0.43        0.49
``u_output``           0.31        0.30        0.36        0.36        0.39        0.39
``u_cofactor``         0.15        0.15        0.18        0.18        0.19        0.20
others                 0.18        0.20        0.20        0.24        0.22        0.25
total                  36.30       35.91       42.88       42.42       46.63       46.13
=====================  ==========  ==========  ==========  ==========  ==========  ==========

"Others" holds the spare cells, the ROM, the APB slave, the queue, the
bridge and the reset synchronizers. The Lehmer unit and the multiply array
take 0.2 mW less at each grade.

Not checked
-----------

- The rise of the drop and of the insertion delay of ``core_clk`` was not
  traced, and no change of the grid, the placement or the tree was tried.
- The power figures rest on the SRAM's typical-only view.
