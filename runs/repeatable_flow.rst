Repeatable flow at the pinned thread count
==========================================

The thread count of synthesis and of every layout stage is now set once, in
``tools/tools.mk`` (six threads). The detailed router used to run on four
threads of its own while the other stages took make's default, and the
record of the frozen RTL was built with seven, so ``make signoff`` from a
clean checkout built another layout than the recorded one.

Two runs of ``make views`` were started side by side at commit d142a48, each
in a fresh checkout with an empty build folder, and each took 8.5 minutes of
wall time. Every file that the flow writes as a result came out the same:

==================================  ==========================================
file                                SHA-256 (first 16 digits), both runs
==================================  ==========================================
``synth/squaring_engine.v``         ``5a003ce790cec693``
``placed.def``                      ``c31a26c901759b55``
``final/squaring_engine.def``       ``6f0b8d25cb1a82fa``
``views/squaring_engine.lef``       equal in both runs
``views/squaring_engine.ss.lib``,   equal in both runs
``tt.lib``, ``ff.lib``
==================================  ==========================================

The GDS files were equal in length and differed in 560 bytes, which are the
creation and modification dates of the 280 structures. The GDS writer now
leaves the dates out (``flow/gds.py``), so a rebuild of the same layout gives
the same checksum.

The same runs were the first with hold repair in the shift mode
(``flow/shift_hold.tcl``). At placement estimates the worst hold path from
``scan_en`` missed by 21.9 ps at FF, at
``u_sequencer/u_slots/slot_state[5][17]``, a flop 0.5 ps of wire from the
port buffer of ``scan_en``. The stage inserted 46 hold buffers and resized
57 cells, which left that path at +21.3 ps. The flow's own figures of the
final layout are +39 ps setup at SS, +11 ps hold at FF and 75,900 cells.

Not checked: the two runs shared the machine and the commit, so a change of
tool version or host is not covered.
