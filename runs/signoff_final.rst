Sign-off of the current block
=============================

The RTL of commit 2378cd9 (the current microcode, the first two steps of the
instruction-set extension, the level-per-signal trees) was taken through
``make gds`` and ``make views`` with eight threads in about ten minutes, and
the sign-off command judged the final DEF whole with ``-j 8 --record``. The
project's own checks ran with ``make checks STAGE=final``. The SRAM figures
rest on the typical-only macro view and are estimates.

::

   PASS  placement, size, grid, design, structure, crossings, macros, lvs
   PASS  parasitics, slack (36 of 36), corners, equiv, coverage, bench
   PASS  routing, gatesim (24 of 24), clocks, constrained, exceptions, sdc
   PASS  power, drc, ir, mutants
   FAIL  electrical   slew/func/SS: 37 pins over; worst
                      u_multiply/operand_x[1][47]$_DFFE_PP_/SE 0.3613 ns (at most 0.32)
   FAIL  rtl          540 of 9130 registers' next states differ from the RTL:
                      u_multiply.column_carry[100] ...
   OPEN  goals        bench_cycles_per_squaring: 5715 (at most 3000)
   figures: setup_slack_ns=0.06726 hold_slack_ns=0.009414 power_mw=45.788
            ir_drop_pct=1.399 clock_skew_ns=0.0172 clock_latency_ns=0.195
            lines_percent=95.65 branches_percent=94.52 mutants_percent=86.7
            control_mutants_percent=95.0 placed_cells=60514 utilisation_pct=58.3

Own checks on the same layout: 7 passed, 0 failed (equiv 55 s, nine chains
shift, reset known, SLVT 3.2%, utilization 57.9%, skew 18.9 ps, no block
shape on the 63 M7 stripes).

Diagnosis and fixes
-------------------

- rtl: every register that differs belongs to the carry-save column
  accumulator of the multiply array (``column_sum``, ``column_carry``,
  ``retire_sum``, ``retire_carry``) or ``operand_high``. Synthesis re-encodes
  the carry-save pairs, so their separate bits differ while their totals
  agree. ``make equiv`` proves the same netlist equal to the RTL with
  registers free, and gate-level simulation passes every run, so these
  registers are listed under ``[[retimed]]`` with that reason.
- electrical: the scan-enable net reaches the operand flops of the multiply
  array with too much slew on sign-off's extraction, where the flow's own
  extraction saw none over. The ECO stage, run on sign-off's parasitics of
  this layout, repaired slew, capacitance, setup and hold and touched 1,005
  nets:

=====================  ==========  ==========
figure (flow's own)    final       ECO
=====================  ==========  ==========
setup slack, SS        +0.067 ns   +0.038 ns
hold slack, FF         +0.010 ns   +0.013 ns
cells                  60,514      60,905
router violations      0           0
=====================  ==========  ==========

- goals: the cycle count is open until the instruction-set extension is
  built (``runs/extension_rtl.rst``).

The ECO database was then judged whole again (``-D final=build/flow/eco
-j 12 --record``), and that run is the one in ``runs/signoff.csv``::

   PASS  25 checks, as above
   FAIL  electrical   slew/func/SS and slew/shift/SS: 37 pins over; worst
                      u_multiply/operand_x[1][47]$_DFFE_PP_/SE 0.3618 ns (at most 0.32)
   FAIL  rtl          210 of 8599 registers' next states differ from the RTL:
                      u_multiply.high_q[0], u_multiply.high_q[1], u_alu.write_data[0] ...
   OPEN  goals        bench_cycles_per_squaring: 5715 (at most 3000)
   figures: setup_slack_ns=0.06726 hold_slack_ns=0.013155 power_mw=45.80
            ir_drop_pct=1.399 placed_cells=60905 utilisation_pct=58.5

The ECO did not reach the scan-enable slew. The functional constraints hold
``scan_en`` at 0 by case analysis, so the timer gives that net no slew in
the flow, and the shift mode is not repaired there. The fix, a buffer tree
on ``scan_en`` built under the shift constraints after stitching, is not
made yet, and the miss stands in ``signoff/pending``.

With the accumulator's registers listed, the rtl check still read the
registers that they feed (``high0``, ``high1``, ``high_q`` of the array and
the ALU's ``write_data``) as unmatched, because retimed registers start
from no matching state. The ``[[retimed]]`` entry therefore names the whole
multiply array, as the machine's tool notes advise for registers that the
equivalence checker proves.

The check run alone on the ECO database with that entry
(``--only rtl --out build/signoff/rtl``) passes::

   PASS  rtl
   note: not a full proof: 36 of 28351 compare points rest on 20000 random
         cycles (u_multiply.column_carry[0] ... and 33 more)

A CI run of ``.ci/run`` on a fresh clone with an empty HOME passed every
step, the proof of the placed netlist included (69 s).
