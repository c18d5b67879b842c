Release 2.0 power by register group
===================================

Release 2.0 draws 65.49 mW at 1 GHz and 55.53 mW at 850 MHz on the
sustained workload. The goal of release 2.1 is 59.0 mW and 50.0 mW, so
6.49 mW must be found at 1 GHz and 5.53 mW at 850 MHz. This record shows
where the power goes, unit by unit and register group by register group,
and what stopping each clock is worth. All figures come from the sign-off
of release 2.0 (the build of commit 4092b3f, whose RTL equals that of
6d7cced) and from runs on that RTL and layout.

Where the power goes
--------------------

The power report of each grade lists every placed instance. Cells are
given to the unit of their first name level. Clock buffers and the three
unit gates form the clock tree. Buffers that repair added at the top level
take the unit of most of their loads, and 0.35 mW of them could not be
traced to one. The limits add a fixed 21.6 mW at 1 GHz (18.0 mW at
850 MHz) for the SRAMs on top of the view's own power. That figure is the
difference between the report's macro power (38.68 mW) and the six
``fakeram_256x64`` instances (17.08 mW), and no change in the design moves
it.

=====================  =========  =======  ==========  ============
consumer               registers  logic    1 GHz (mW)  850 MHz (mW)
=====================  =========  =======  ==========  ============
SRAMs, fixed figure                        21.60       18.00
SRAMs, view (six)                          17.08       14.64
``u_multiply``         2.16       4.37     6.53        5.59
clock tree                                 5.30        4.51
``u_stream``           4.07       1.13     5.20        4.43
``u_sequencer``        2.56       0.14     2.70        2.30
``u_lehmer``           0.84       1.05     1.89        1.62
``u_output``           1.25       0.16     1.41        1.20
``u_banks``            0.92       0.33     1.25        1.07
``u_input``            0.71       0.10     0.81        0.69
``u_alu``              0.23       0.37     0.60        0.51
repair buffers                     0.35     0.35        0.30
``u_queue``            0.20       0.00     0.20        0.17
``u_bridge``           0.19       0.00     0.19        0.16
``u_cofactor``         0.17       0.00     0.18        0.15
spare cells            0.09       0.00     0.09        0.08
``u_rom``              0.07       0.02     0.08        0.07
``u_apb``              0.04       0.00     0.04        0.04
total                                      65.49       55.53
=====================  =========  =======  ==========  ============

Registers and the clock tree take 18.8 mW at 1 GHz, more than twice the
logic (8.0 mW). Most registers hold their value in most cycles, so their
power is almost all clock pin. The report's own split agrees: 13.49 mW
sequential, 5.30 mW clock, 8.02 mW combinational and 0.90 mW leakage.

Of each macro's 2.82 to 2.87 mW in the view, 2.69 mW is its clock
(1.345 pJ on each edge at 1 GHz), whether the chip enable is asserted or
not. The queue and cofactor SRAMs are almost idle and still cost as much
as a bank.

Register groups
---------------

A register group is an RTL register, or a set of them, that loads under
one enable on one clock. The RTL is read by Yosys (read_slang, hierarchy,
proc, flatten, memory -nomap, memory_map, opt_clean, opt_dff), and the
bits of every register with an enable are grouped by their enable signal,
its polarity and their clock. A group is named by the registers whose bits
it holds, with a bit range where a register is split among groups. This
gives 363 groups with 9,215 bits. A further 2,342 bits load in every cycle
and form no group:

================  ========  ========================
unit              bits      clock
================  ========  ========================
``u_sequencer``   947       ``core_clk``
``u_banks``       409       ``core_clk``
``u_stream``      318       ``core_clk``
``u_output``      202       ``core_clk``
``u_input``       186       ``core_clk``
``u_cofactor``    128       ``core_clk``
``u_rom``         64        ``core_clk``
``u_apb``         50        ``apb_clk``
``u_alu``         13        ``u_alu_gate``
``u_bridge``      7 and 3   ``apb_clk``, ``core_clk``
others            15        all
================  ========  ========================

A group's clock pins toggle in every cycle on ``core_clk``, and behind a
unit gate in the share of cycles in which that gate is open. The gate
shares come from the gate outputs' toggle rates in the sign-off activity.
At 1 GHz they are 0.767 (``u_multiply_gate``), 0.839 (``u_alu_gate``) and
0.597 (``u_lehmer_gate``). ``apb_clk`` toggles in 0.100 of the core cycles
at 1 GHz and 0.118 at 850 MHz. The load share is the share of core cycles
in which the group's enable, or a synchronous reset that overrides it, is
asserted at an edge of the group's own clock. Loads behind a unit gate
therefore count only in cycles in which the gate is open.

The saving of a group is its width times the share of cycles in which its
clock toggles but it does not load, times the clock energy E of one flop,
less the energy of the new gate's clock pin in each cycle that its own
clock toggles. The figures below are per cycle at 1 GHz. The 850 MHz
report gives the same energies within 0.3%.

===============================================  =========
clock energy                                     per cycle
===============================================  =========
flop clock pin (median of 126 ``SDFHx1`` flops
on ``core_clk`` whose D pin does not toggle)     1.256 fJ
leaf buffers and leaf wires, per flop            0.422 fJ
E, one gated flop                                1.678 fJ
ICG clock pin (``u_lehmer_gate``, ``ICGx2``)     1.356 fJ
===============================================  =========

The leaf share is the internal and switching energy per clock cycle of
every clock buffer that drives only flops, over the 11,608 flops that they
drive. Note that the flow sized the other two unit gates up
(``ICGx6p67DC`` and ``ICGx8DC``, 3.9 and 4.9 fJ) because they drive whole
trees. A gate at a group is expected to stay at ``ICGx2``. A gate therefore
pays for itself when width x idle share is at least 1.356 / 1.678 = 0.81
on a free clock (or 0.81 times the toggle share behind a unit gate). Of
the 363 groups, 323 pass at both grades, and their savings add up to
10.68 mW at 1 GHz and 9.09 mW at 850 MHz. The 40 that fail are one- to
five-bit groups that load in 29% or more of the cycles in which their
clock toggles.

The 30 groups with the largest saving are listed here. The D slack is the
worst setup slack at the group's flops at SS at 1 GHz, which bounds the
enable's slack from below. The enable slack is the worst slack through the
net that feeds the logic in front of every flop of the group. That net was
found in 116 of the 223 groups wider than one bit, and its slack covers
every path through it, also to other registers.

===  ================  ==================================================  =====  ==========  ======  ======  ========  ========  =======  ========
no.  unit              registers                                           width  clock       toggle  load    1 GHz     850 MHz   D slack  enable
                                                                                                              (uW)      (uW)      (ps)     (ps)
===  ================  ==================================================  =====  ==========  ======  ======  ========  ========  =======  ========
1    ``u_output``      stream_data, stream_tag, stream_last_flag, ...      370    core        1.000   0.0011  619.0     526.4     167.6    330.8
2    ``u_output``      copy_data                                           320    core        1.000   0.0000  535.8     455.6     140.7    243.5
3    ``u_stream``      saved_limb, window0, borrow0, high0, reaches        324    core        1.000   0.0370  522.3     444.1     153.5
4    ``u_input``       buffer_data, buffer_tag, buffer_last                292    core        1.000   0.0011  488.2     415.1     325.9
5    ``u_stream``      u_division.quotient_limb                            256    core        1.000   0.0128  422.9     359.5     261.0    261.0
6    ``u_stream``      bound_frame                                         256    core        1.000   0.0185  420.4     357.4     371.7
7    ``u_stream``      waiting_op                                          254    core        1.000   0.0273  413.4     351.4     237.0    237.0
8    ``u_lehmer``      mode_q, a_q, b_q, l_q and 3 more                    389    Lehmer      0.597   0.0102  382.5     327.1     158.3
9    ``u_stream``      opcode, src_a, src_b, src_l and 31 more             221    core        1.000   0.0423  353.9     300.8     183.8    127.8
10   ``u_stream``      dst0, dst1, uses_alu, array_items and 16 more       174    core        1.000   0.0423  278.3     236.6     207.9    244.3
11   ``u_multiply``    lane_sum_q, high_q, beat_first_q and 5 more         547    multiply    0.767   0.5340  212.6     181.8     62.5     196.3
12   ``u_stream``      u_division.product_current, product_previous        128    core        1.000   0.0308  206.9     175.9     173.4    271.8
13   ``u_stream``      raw_step, raw_limb, raw_high, raw_mask              133    core        1.000   0.0741  205.3     174.5     155.1    277.6
14   ``u_multiply``    retire_sum, retire_row, retire_first and 2 more     274    multiply    0.767   0.4678  136.4     116.6     94.6     260.1
15   ``u_multiply``    operand_x, digit_one, digit_two and 8 more          340    multiply    0.767   0.5340  131.7     112.6     131.4    206.4
16   ``u_bridge``      config_write, config_address and 3 more             77     core        1.000   0.0003  127.8     108.7     342.1    342.1
17   ``u_stream``      u_division.u_reciprocal.divisor, kd_q               76     core        1.000   0.0003  126.2     107.3     207.9    262.8
18   ``u_sequencer``   u_fetch.hold_word, hold_address                     74     core        1.000   0.0353  118.5     100.7     144.8    144.8
19   ``u_multiply``    a_q, b_q, b_previous, first_q and 5 more            166    multiply    0.767   0.3384  118.3     101.2     221.3
20   ``u_stream``      u_division.result_dest, result_limb, result_data    71     core        1.000   0.0458  112.4     95.5      135.0    222.9
21   ``u_bridge``      response_data, response_error                       65     core        1.000   0.0003  107.7     91.6      304.2    304.2
22   ``u_queue``       read_data                                           64     core        1.000   0.0008  106.0     90.1      553.5    553.5
23   ``u_sequencer``   u_config.config_xfer_data                           64     core        1.000   0.0008  106.0     90.1      328.2
24   ``u_sequencer``   u_config.config_read_data                           64     core        1.000   0.0009  106.0     90.1      210.5
25   ``u_stream``      fetch_b_hi                                          64     core        1.000   0.0009  106.0     90.1      216.4    216.4
26   ``u_stream``      fetch_b_lo                                          64     core        1.000   0.0009  106.0     90.1      216.4    216.4
27   ``u_stream``      u_division.u_reciprocal.mu                          64     core        1.000   0.0010  106.0     90.1      197.5
28   ``u_sequencer``   u_config.squarings                                  64     core        1.000   0.0010  106.0     90.1      185.2
29   ``u_output``      form_out_data                                       64     core        1.000   0.0017  105.9     90.0      96.5
30   ``u_stream``      fetch_a_hi                                          64     core        1.000   0.0018  105.9     90.0      275.1    273.9
===  ================  ==================================================  =====  ==========  ======  ======  ========  ========  =======  ========

The other 333 groups are left out of this table. 293 of them pass the
threshold with 3.68 mW at 1 GHz between them, and 40 fail it. The loads
include the 120 reset cycles at the start of the test, in which every
group with a synchronous reset loads. That is why the result port
registers (group 29) show 324 loads for 204 result limbs.

By the power report, the flops of all groups draw 10.26 mW at 1 GHz. The
largest are the multiply array's lane sums (547 bits, 0.72 mW) and
operands (340 bits, 0.45 mW), which load in 53% of cycles, and the
output stream buffer (370 bits, 0.45 mW), which loads in 0.1%.

Enables from ports and short slack
----------------------------------

An ICG needs 61 to 71 ps of enable setup at SS and is clocked ahead of its
flops. A group whose enable has less than 110 ps at 1 GHz, or whose enable
logic reaches a port, therefore cannot take a gate on that enable alone. The input
cone of each enable was followed in the RTL through logic up to registers
and macros. Only ``form_out_ready`` reaches an enable, that of six
``u_output`` groups:

======================  =====  ==========  =======  ========  =========
group                   width  load share  D slack  enable    1 GHz
                                           (ps)     (ps)      (uW)
======================  =====  ==========  =======  ========  =========
form_out_data           64     0.0017      96.5               105.9
form_out_tag            8      0.0017      110.4              12.1
stream_read_pointer     3      0.0017      128.9    96.5      3.7
form_out_error          1      0.0017      172.8              0.3
form_out_last           1      0.0017      174.3              0.3
form_out_valid          1      1.0000      186.3              -1.4
======================  =====  ==========  =======  ========  =========

Two enable nets have less than 110 ps. They are ``u_stream``
``u_division.numerator_bits_q`` (12 bits, 88.5 ps, 17.4 uW) and the
``u_output`` ``stream_read_pointer`` above (96.5 ps). Sixteen groups have
a D slack under 110 ps. For ten of them the enable net was found with
196 ps or more, so the short path lies in the data. They are the multiply
array's lane sum, retire and column registers, ``u_division.digit``, two
bank entry groups and the Lehmer ``exact``, ``d``, ``tu`` and ``tv``
registers. Of the other six, ``form_out_data`` is the port group above,
and five are one- or two-bit groups whose saving is under 1 uW.

SRAM clocks
-----------

Stopping a macro's clock in the cycles without an access saves
2 x 1.345 pJ x f x (1 - access share). The access share is the duty of the
macro's chip enable in the sign-off activity. These figures rest on the
typical-only abstract SRAM view and are estimates.

============  ============  ==========  =============  ===========
macro         access share  view power  saving, 1 GHz  850 MHz
                            1 GHz (mW)  (mW)           (mW)
============  ============  ==========  =============  ===========
bank 0        0.3247        2.871       1.817          1.540
bank 1        0.2784        2.862       1.941          1.647
bank 2        0.2952        2.850       1.896          1.608
bank 3        0.2556        2.861       2.003          1.699
cofactor      0.0000        2.819       2.690          2.287
queue         0.0016        2.819       2.686          2.284
total                       17.081      13.032         11.065
============  ============  ==========  =============  ===========

Finding 6.5 mW
--------------

Two levers are taken, each on every unit where it pays.

The SRAM clocks come first, because each gate stops 2.69 mW of clock
energy at most. A gate on each of the six macros saves 13.03 mW at 1 GHz
and 11.07 mW at 850 MHz by the table above, twice the goal on its own. The
queue and cofactor SRAMs give 5.38 mW of it and the four banks, idle in
68 to 74% of the cycles, give 7.66 mW. These figures are estimates on the
typical-only SRAM view, so the register groups are not left out.

A register group pays for its gate when its saving exceeds what the gate
adds to the clock. That is the gate's own clock pin (1.356 fJ a cycle) and
a leaf buffer with its net for the gated flops, since a group that shares
its leaf cluster with free flops splits the cluster's net in two. The
report gives 7.33 uW at 1 GHz for an average leaf buffer with its net, so
a gate costs about 8.7 uW, and the threshold is set at 10 uW at 1 GHz
(8.5 uW at 850 MHz). 107 groups pass it, worth 10.15 mW at 1 GHz before
the cost of their gates (about 0.9 mW). Every group above the threshold
is gated except where its enable comes from a port or has less than
110 ps, as the section above lists.

==========================================  =========  ==========  =========
lever                                       gates      1 GHz (mW)  850 MHz (mW)
==========================================  =========  ==========  =========
queue and cofactor SRAM clocks              2          5.38        4.57
bank SRAM clocks                            4          7.66        6.49
register groups of 10 uW or more            about 107  9.2         7.8
total                                                  22.3        18.9
==========================================  =========  ==========  =========

The register groups' figure is net of the gates' cost. The multiply
array's groups are worth less than their size suggests, because they load
in half of the cycles in which their unit gate is open. Either lever
reaches the goal alone on these figures, so a shortfall of the SRAM view
or of the gated tree's own power still leaves room. The register groups'
saving is checked first on the output stream buffer alone (group 1,
0.62 mW predicted), before the other groups are gated.

How the figures were made
-------------------------

The unit and group power and the clock energies come from the power report
of each grade's sign-off. The gate and SRAM shares come from each grade's
sign-off activity, which the sign-off took from the workload test on the
routed netlist. The 1 GHz sign-off report gives::

    "power_mw": 65.49029802002637,
    "clock_power_mw": 5.297196981302932,
    "sequential_power_mw": 13.49478849097352,
    "macro_power_mw": 38.68176569081843,
    "workload_ns": 187083.718,

The load counts come from the workload test of the locked testbench, run
in Verilator on the RTL of 6d7cced as Yosys flattened it, with one load
signal per group brought out and counted by a module bound into the
design. The test passed at both periods and counted 187,084 core cycles at
1 GHz and 185,973 at 850 MHz::

    [187083.718 ns] counters: 4 forms, 0 errors, 64 squarings, 179157 busy cycles
    FIGURE cycles_per_squaring 2803
    BENCH PASS

The edges of each group clock counted in this run (for example 111,729 of
``u_lehmer_gate`` at 1 GHz) match the sign-off activity within 1%, and the
measurement fails where they do not.

The slacks come from one OpenROAD session on the 1 GHz sign-off's final
layout, its SS parasitics, its effective constraints and the same SS
libraries. That session gave the sign-off's worst setup slack of
+58.2 ps. Netlist flops were matched to the RTL register bits by name.
9,208 of the 9,215 grouped bits were found, and a few groups differ from
their RTL width by one to four flops that the synthesis duplicated or
merged.

To repeat the measurement, run the following, where ``REVISION`` names the
RTL that the sign-off's layout was built from::

    make power-groups REVISION=6d7cced

It writes ``groups.csv`` (one row per group, at both grades), ``srams.csv``
and ``summary.json`` into ``build/power_groups``. The first run took about
eleven minutes at four threads, most of it in the timing session. The
slack table is kept while it is newer than the layout, parasitics and
constraints, and a run with it took two and a half minutes.

What failed or was not checked
------------------------------

The first slack session read the constraints in the libraries' time unit
(ps), so every path failed by about 1 ns. It now sets ns as sign-off does,
and the worst slack matches. The first build of the counted RTL failed
because Verilator has no model of Yosys's bit-wise multiplexer. Those
cells are now mapped to gates first. The measurement was seen to fail on
an activity line that it could not parse, on a missing sign-off report,
and on a gate clock whose activity was raised by 10%.

The savings do not include the enable logic of each new gate, the feedback
multiplexers that a gated register no longer needs, or a change of
insertion delay. The enable nets were found by structure alone and were not proven
equal to the RTL enables. Slack was measured at 1 GHz only, since both
grades share one layout. Hold was not checked.
