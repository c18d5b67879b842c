Release 1.0 sign-off
====================

Release 1.0 is commit b738e9e. A fresh clone of it with an empty build folder
ran ``make signoff`` at the six threads that ``tools/tools.mk`` sets. The
target built the block to GDS and the hand-off views, ran the project's own
checks, the whole sign-off at the release bars with ``-j 6 --release``, and
``make paths``. Its figures were judged against the record of
``runs/signoff.csv``, which the whole sign-off with ``--record`` wrote on the
same layout built in the main checkout (see below).

The final DEF and GDS are bit-identical to those of the two earlier runs at
six threads (``runs/repeatable_flow.rst``): DEF ``6f0b8d25cb1a82fa...``, GDS
``bce25fc7c8381f7f...`` (the GDS since it is written without dates).

Stages
------

Wall times of the run, from its log and the files it wrote:

==========================================  ==========
stage                                       wall time
==========================================  ==========
synthesis                                   15 s
floorplan, pins, power grid, scan swap      5 s
global placement and scan stitching         20 s
repair                                      18 s
clock tree with timing repair               44 s
hold repair in shift mode                   11 s
global route with repair                    29 s
detailed route                              20 s
fill and final database                     12 s
GDS                                         75 s
hand-off views, six sessions                65 s
own checks (``make checks STAGE=final``)    406 s
sign-off, ``-j 6 --release``                2,549 s
``make paths``                              15 s
whole ``make signoff``                      3,295 s
==========================================  ==========

Own checks
----------

::

   equiv: PASS, build/checks/final/squaring_engine.v equals the RTL (73 s)
   check-scan: PASS, 9 of 9 chains shift through the flops, lengths and inversions the descriptions give (json def)
   check-reset: PASS, control outputs and gated flops known after reset
   check-slvt: PASS, SLVT in 3.8% of 75900 cells (limit 28%)
   check-utilization: PASS, utilization 58.3%, cell density 53.7% (target 62%)
   check-clocks: PASS, worst skew 40.4 ps, worst tree slew 75.1 ps (limit none)
   check-m7: PASS, 0 block shapes on 68 stripes, abstract 69 of 69 gaps obstructed
   7 passed, 0 failed

Sign-off
--------

::

   PASS  lock, rebuilt, placement, size, grid, structure, design, lvs
   PASS  crossings, equiv, parasitics, electrical, slack (36 of 36), corners
   PASS  macros, coverage, bench, power, rtl, ir, exceptions, clocks
   PASS  constrained, sdc, routing, gatesim, drc, mutants, goals
   PASS  faults       4 of 4 items passed, 48 s
   PASS  record       16 of 16 items passed, 0 s
   N/A   frozen, antenna, levels
   figures: bench_cycles_per_squaring=2803 synth_cells=69117 die_area_um2=27648
            core_area_um2=26192 cell_area_um2=11070 wire_length_um=5.7962e+05
            power_mw=54.805 period_ns=1.176 setup_slack_ns=0.054881
            hold_slack_ns=0.011018 timed_endpoints=58761
   SIGNOFF PASS squaring_engine: 31 passed; not applicable: frozen, antenna, levels

The four planted faults each failed their check in a copy of the project::

   slvt_over_limit: the command exited with 2 and printed 'check-slvt: FAIL, SLVT in 29'
   scan_chain_order: the command exited with 2 and printed 'check-scan: FAIL in json def'
   form_out_last_unreset: the command exited with 2 and printed 'check-reset: FAIL in rtl netlist'
   m7_wire_on_stripe: the command exited with 2 and printed 'check-m7: FAIL, 1 block shapes on'

The record check compared 14 figures with ``runs/signoff.csv``. Every one was
equal except the power, 54.805 mW against 54.812 mW.

==============================  ==================  ==================
figure                          frozen RTL          release 1.0
                                (``freeze-1``)      (``release-1``)
==============================  ==================  ==================
setup slack, SS                 +56 ps              +55 ps
hold slack, FF                  +11 ps              +11 ps
cycles a squaring, workload     2,803               2,803
synthesized cells               69,117              69,117
placed instances                75,792              75,900
die area                        27,648 um2          27,648 um2
IR drop, VDD                    1.50%               1.50% (10.5 mV)
power at TT, workload           54.8 mW             54.8 mW
SLVT share                      2.4%                3.8%
clock skew (sign-off)           36 ps               36 ps
line and branch coverage        97.2%, 96.7%        97.2%, 96.7%
mutants caught, all, control    90%, 90%            90%, 90%
==============================  ==================  ==================

Of the 108 more placed instances, 46 are the hold buffers of the shift mode's
repair. The rest come from the other repair stages, whose results moved with
the thread count (seven for ``freeze-1``, six now).

The record
----------

``runs/signoff.csv`` was written by a whole sign-off with ``--record`` of
the same layout, built in the main checkout from commit d142a48 and judged
at commit 3036d23, with the same design inputs as the release. That run passed every check but ``crossings``, which failed
in the shift mode: with ``scan_en`` no longer held, the crossing search saw
both reset synchronizers and the core reset's synchronizer into the APB
domain, whose entries named only the functional mode::

   FAIL  crossings    9 of 10 items passed, 1179 s
         fail unlisted/shift: 3 crossings with no [[crossing]] entry: apb_rst_n (asynchronous)
              to u_apb_reset.stage[0] (apb_clk), core_rst_n (asynchronous) to
              u_core_reset.stage[0] (core_clk), u_core_reset.stage[1] (core_clk) to ...

The same three crossings got entries for the shift mode, with their reasons,
and ``signoff run --only crossings`` then passed 13 of 13 items on that
layout before the release run.

Worst paths by class
--------------------

``make paths`` times the final database on the sign-off run's own
parasitics, one session for each corner and mode, and reports the worst
setup path at SS and hold path at FF of each class. Its slacks differ from
sign-off's own by about 1 ps: sign-off reads the worst setup path of the
block, the Lehmer loop's ``u_lehmer/r0[30]`` to ``u_lehmer/d[48]``, at
+54.9 ps, and ``make paths`` at +53.7 ps. The class tables and the quoted
paths are in ``runs/signoff_release/``, excerpts of ``build/flow/paths/``.

.. list-table::
   :header-rows: 1
   :widths: 18 9 33 8 32

   * - class
     - setup at SS (ps)
     - worst setup path
     - hold at FF (ps)
     - what limits it
   * - Lehmer loop, register to register
     - +53.7
     - ``u_lehmer/r0[30]`` to ``u_lehmer/d[48]``
     - +14.7
     - the remainder subtract and the quotient-bit select into the leading word, 28 cells and 1,062 ps of logic, at the full period with OCV and no exception
   * - multiply array and column accumulator
     - +65.4
     - ``u_multiply/operand_x[0][22]`` to ``u_multiply/lane_sum_q[0][31]``
     - +12.4
     - a lane's Booth partial-product tree into its carry-save sum register
   * - bank read buses into the lanes
     - +945.7
     - ``u_banks/bank_q[2][53]`` to ``u_multiply/retire_carry[4]`` (SI)
     - +19.5
     - nothing, because the bank logic registers the read data (``bank_q``) beside the SRAM
   * - SRAM clock to output
     - +797.3
     - ``u_banks/u_bank3/u_macro`` ``rd_out[26]`` to ``u_banks/bank_q[3][26]``
     - +175.6
     - the macro's typical clock-to-output with its 10% derate, an estimate
   * - SRAM inputs
     - +129.6
     - ``u_input/recv_state[0]`` to ``addr_in[6]`` of the queue SRAM
     - +20.5
     - the form input's state decoding into the queue SRAM's address
   * - sequencer
     - +66.3
     - ``u_sequencer/execute_a[2]`` to ``u_sequencer/registers[7][31]``
     - +12.0
     - operand decoding into the register file write
   * - stream control
     - +86.6
     - ``u_stream/u_division/result_data[30]`` to ``u_stream/result[129]``
     - +11.8
     - the division result's select into the stream result register
   * - division and reciprocal units
     - +91.4
     - ``u_multiply/retire_row`` to ``u_stream/u_division/digit[21]``
     - +11.1
     - the retire stage's row flag into the division digit select
   * - form input ports
     - +184.6
     - ``form_out_ready`` to ``u_output/form_out_data[60]``
     - +25.0
     - the 470 ps budget and the wire across the block, because the output registers sit in the west
   * - form output ports
     - +174.7
     - ``u_output/form_out_data[5]`` to ``form_out_data[5]``
     - +73.7
     - the 530 ps budget and the same wire back to the east edge
   * - APB inputs
     - +5,827.4
     - ``apb_pwdata[11]`` to ``u_apb/pwdata[11]``
     - +11.2
     - the 4 ns budget, with the port register next to the pin
   * - APB outputs
     - +5,731.2
     - ``u_apb/apb_prdata[3]`` to ``apb_prdata[3]``
     - +60.1
     - the 4 ns budget
   * - crossing, core to APB
     - +917.2
     - ``u_bridge/response_data[24]`` to ``u_apb/apb_prdata[24]``
     - none
     - the 1,176 ps ``set_max_delay``; no hold check applies between the clocks
   * - crossing, APB to core
     - +942.5
     - ``u_bridge/hold_write_data[48]`` to ``u_bridge/config_write_data[48]``
     - none
     - the same bound
   * - ``scan_en`` in shift
     - +4,876.7
     - ``scan_en`` to ``u_multiply/retire_sum[60]`` (SE)
     - +30.2
     - setup: the 4 ns budget at 10 ns. Hold: the flop next to the port buffer, ``u_sequencer/u_slots/slot_state[5][17]``, behind three hold buffers


Every worst hold path inside the core clock's logic ends at a flop's scan
input (SI), a short wire from the previous flop of a chain, held up by the
10 ps hold margin of the repair. The hold column of a port class gives its
worst path from or to the port. The Lehmer loop meets the full period at SS
with OCV and no exception, as the acceptance requires: its worst path runs
through 28 cells and 1,062 ps of logic (``lehmer_loop_setup_ss.txt``).

``scan_en`` is now timed in the shift mode. Its worst setup path has
+4,876.7 ps at SS, and its worst hold path +30.2 ps at FF, to the flop next
to its port buffer behind the three hold buffers that the shift mode's
repair added (``scan_enable_hold_ff.txt``). Before that repair the same path
missed by 21.9 ps at placement estimates (``runs/repeatable_flow.rst``).

CI on the release commit
------------------------

``.ci/run`` ran on a fresh clone of b738e9e with an empty HOME and an empty
build folder on an otherwise idle machine. It still had the CI schedule of
before ``runs/ci_time.rst``, with every step one after another, and passed
in 4,358 s::

   equiv: passed
   ci: every step passed
   ci exit 0 after 4358 s

Not checked
-----------

The DRC deck ran on 59 of the die's 294 windows, as the command draws them.
SS, TT and FF share one extraction model, and the SRAM figures rest on the
typical-only macro view. The CI schedule was changed after this run
(``runs/ci_time.rst``) and does not touch what ``make signoff`` runs.
