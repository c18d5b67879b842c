Squaring engine release notes
=============================

Release 2.3
-----------

Release 2.3 of ``squaring_engine`` is commit 7cc6fae. It mends five
functional faults of release 2.2's RTL and program, on the same footprint
and pins, and lays the block out once more at 909 ps for the three grades.
``make signoff`` on a fresh clone of it with an empty build folder, at the
six pinned threads, built the layout equal to ``runs/release_2_3.sha256``,
passed every own check (12 of 12) and gave SIGNOFF PASS under ``--release``
at all three grades in 8,169 s (``runs/signoff_release_2_3.rst``). CI passed
on that commit in 1,045 s.

What changed for software
~~~~~~~~~~~~~~~~~~~~~~~~~

- Every repeated squaring runs the entry checks, as the reference model
  does, so a square that leaves the field envelope of 1,022 bits gives an
  error result at the next squaring. Release 2.2 skipped them when D had at
  most 1,024 bits and returned the next square, for example (1, 1, 2^1022)
  squared again for D = 1 - 2^1024.
- The cycle count of every result changes. A single squaring takes 7 cycles
  fewer, each repeated squaring a few more, and the sustained workload
  2,831 cycles a squaring against 2,803 (2,573 ns at 1.1 GHz, 2,831 ns at
  1 GHz, 3,329 ns at 850 MHz). At two lanes the bench measures 4,222.
- A commit right after a refused configuration write completes without
  ``apb_pslverr``. Release 2.2 answered it with the refused write's error
  while it took effect.
- A core-register access set up in the last few ``apb_clk`` cycles of a
  core reset is either refused with no effect or served with its effect.
  Release 2.2 could answer it with ``apb_pslverr`` and still perform it.
- During an APB reset no access completes, and an access cut by the reset
  is never answered. Release 2.2 could give the cut read's data or error to
  the next access.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 replaces a 2.2 copy in place. Its LEF equals release 2.2's but
for the header line, so the footprint, the pins, the supply pins and the M7
stripes are the same.

- Stream ports in a core reset: ``form_in_ready`` and ``form_out_valid``
  fall in the cycle after the second rising edge of ``core_clk`` after
  ``core_rst_n`` falls, one edge earlier than in release 2.2, so no limb
  changes hands while the logic behind the ports is in reset. Each port is
  now its register ANDed with the synchronized reset, and the worst stream
  output path starts at the core reset synchronizer (+89.1 ps at 1.1 GHz).
- ``apb_pready`` is gated the same way with the APB reset.
- Power: 46.1 mW a copy at 1.1 GHz, 42.4 mW at 1 GHz and 35.9 mW at
  850 MHz (release 2.2: 46.6, 42.9 and 36.3 mW). The SRAM figures are
  estimates on the typical-only view.
- Drop: 1.15% on ``VDD`` and 1.12% on ``VSS`` at 1.1 GHz (release 2.2:
  1.03% and 0.98%), at a clock buffer by the south bank of the west column.
  The chip's grid may drop up to 1.848% and 1.882%. A grid sized to release
  2.2 (1.970% on ``VDD``) does not hold the 1.1 GHz grade of release 2.3.
- Clock balance: the mean insertion delay of ``core_clk`` is 228.2, 171.3
  and 139.4 ps at SS, TT and FF, 6.1, 3.7 and 2.3 ps later than release
  2.2's, and that of ``apb_clk`` 85.2, 65.0 and 53.7 ps, 10.0, 5.9 and
  3.8 ps earlier. The port registers of ``core_clk`` lie within 16.1 ps of
  the mean at SS (6.5 ps in release 2.2). Balance the trees of each copy
  again (``doc/integration.rst``, Clocks).
- Views: every timing view, the netlist, the SPEF, the SDC of each mode,
  the scan description, the spare map and the summary are new. The APB
  chain holds 382 flops and no longer inverts. The spare cells keep their
  cells and places.

The large views are built by ``make views`` and not committed. The release
run wrote them with these SHA-256 sums (``build/flow/views/checksums.txt``):

==========================================  ================================================================
file                                        SHA-256
==========================================  ================================================================
``final/squaring_engine.gds``               792e0df30a2f7ce4d73174970957e58c7513c2bda3c3dad5a8e62188342b0b1c
``final/squaring_engine.def``               65fd7380e5cd5079612160d4f709c9de1934951d532843e2158df95633fea35e
``views/squaring_engine.v``                 14479eca95563ce319b4f85fe50a992337a4a7428e56b547f6e2b7f3d0514127
``views/squaring_engine.supplies.v``        57501a34dbaca7e1865f3fa3f6f2311249b842bea4d0f21b18e96b83ab87a4a9
``views/squaring_engine.ss.spef``           c8fb54308487596665c40ad8bf079ea380a401f7bf8f0eed1c0ebd0e5f8f0f58
``views/squaring_engine.tt.spef``           d859e4ca1cc421448fd206b54e1a0bbe70a33be63a1aa0f4fc46249848e48923
``views/squaring_engine.ff.spef``           3ae767d976e0a7650fc2797dc4f4c7f3cf3ceacc029c5d899e5bf1ea22609aac
==========================================  ================================================================

What changed in the design
~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``microcode/nudupl.ucode``: the flag that skipped the entry checks (R5)
  is gone, and every squaring goes back to the check phase.
- ``sequencer_config``: a commit clears ``config_error``.
- ``form_input``, ``form_output``: the stream ports are gated with the core
  reset. ``apb_slave``: ``apb_pready`` is gated with the APB reset, and a
  core access that leaves the bus before its answer gets none.
- ``domain_bridge``: the core half refuses a request that arrives or waits
  unanswered during a core reset, and the APB half has no synchronizer of
  the core reset.
- The top-level testbench checks each mend and fails on release 2.2
  (``runs/functional_faults_2_3.rst``). Its expected cycle counts follow the
  first mend, and the stream ports are judged from the second edge of every
  core reset. The gating check holds the gated RTL to release 2.0 with the
  same mends (``tests/gating/README.rst``).
- The layout is built anew at 909 ps with release 2.2's settings.
  Synthesis gives 60,706 cells against 62,234, and the layout places
  70,791 against 71,923. SLVT holds 12.6% of the cells against 13.7%.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from the whole sign-off of each grade in the record runs,
the path classes from ``make paths`` on their layout and parasitics, the
gating checks from ``scripts/gating_slack.py``, and the SLVT share,
utilization and skew from ``make checks``. Release 2.2's figures are those
of ``runs/signoff_release_2_2.rst``.

==========================================  ==================  ===========  ===========  ===========  ===========  ===========  ===========
figure                                      limit               2.2, 850     2.3, 850     2.2, 1 GHz   2.3, 1 GHz   2.2, 1.1     2.3, 1.1
==========================================  ==================  ===========  ===========  ===========  ===========  ===========  ===========
power at TT on the workload                 50.0, 59.0, 50.0    36.3 mW      35.9 mW      42.9 mW      42.4 mW      46.6 mW      46.1 mW
core clock, setup at SS with 5% OCV         1.176, 1.000,       +310 ps      +307 ps      +134 ps      +131 ps      +43 ps       +40 ps
                                            0.909 ns
Lehmer loop, worst path                     full period         +312 ps      +310 ps      +136 ps      +134 ps      +45 ps       +43 ps
worst clock-gating setup, SS                0 ps                +333 ps      +330 ps      +157 ps      +154 ps      +66 ps       +63 ps
hold at FF, func and shift                  0 ps                +8.2 ps      +3.9 ps      +8.2 ps      +3.9 ps      +8.2 ps      +3.9 ps
cycles a squaring, workload, four lanes     3,000               2,803        2,831        2,803        2,831        2,803        2,831
squaring time on the workload               3,000, 2,600 ns     3,296 ns     3,329 ns     2,803 ns     2,831 ns     2,548 ns     2,573 ns
SLVT share of cells                         28%                 13.7%        12.6%        13.7%        12.6%        13.7%        12.6%
static IR drop, VDD                         3%                  0.80%        0.90%        0.94%        1.05%        1.03%        1.15%
static IR drop, VSS                         3%                  0.76%        0.87%        0.89%        1.02%        0.98%        1.12%
synthesized cells                           100,000             62,234       60,706       62,234       60,706       62,234       60,706
placed cells, spares included               (no limit)          71,923       70,791       71,923       70,791       71,923       70,791
utilization (own check)                     (no limit)          63.2%        62.7%        63.2%        62.7%        63.2%        62.7%
signal wire length                          (no limit)          575,932 um   541,211 um   575,932 um   541,211 um   575,932 um   541,211 um
skew, SS (own check)                        (no limit)          44.8 ps      50.6 ps      44.8 ps      50.6 ps      44.8 ps      50.6 ps
line and branch coverage                    90%                 97.6, 97.1%  97.6, 97.1%  97.6, 97.1%  97.6, 97.1%  97.6, 97.0%  97.6, 97.1%
mutants caught, all and control             85%, 70%            93.3%, 95%   93.3%, 95%   93.3%, 95%   93.3%, 95%   93.3%, 95%   93.3%, 95%
==========================================  ==================  ===========  ===========  ===========  ===========  ===========  ===========

The power by unit at each grade, against release 2.2's, is in
``runs/signoff_release_2_3.rst``.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Everything that release 2.2 lists as not checked holds for release 2.3.
- Why the drop rose by about 0.1 point at a clock buffer while the power
  fell was not traced, and no change of the grid or the placement was tried
  for it.
- A LIMB_DATA_HI write that a core reset cuts between the bank write and its
  answer may store its limb and still be refused, as the interface
  description allows. The bench does not sweep that cycle.

Known limits
~~~~~~~~~~~~

- Three mutants survive the bench, as in release 2.2. The SRAM gate's reset
  term is caught by a unit test, which sign-off's mutants check does not
  count.
- At two lanes the bench measures 4,222 cycles a squaring, above the
  specification's 4,000. Four lanes ship.
- The clock-balance change and the larger drop above.

Erratum
~~~~~~~

Release 2.2's integration notes gave scan chain 4 as 1,402 flops and not
inverted. Its summary line, ``scan_chain_4``, was right: 1,401 flops,
inverted. Release 2.3's chain 4 is the same.

Release 2.2
-----------

Release 2.2 of ``squaring_engine`` is commit 5dd4dac. It adds a third speed
grade, with the core clock at 1.1 GHz (0.909 ns), on release 2.1's RTL,
footprint and pins. The three grades are one layout, built at 909 ps.
``make signoff`` on a fresh clone of it with an empty build folder, at the
six pinned threads, built the layout equal to ``runs/release_2_2.sha256``,
passed every own check (12 of 12) and gave SIGNOFF PASS under ``--release``
at all three grades in 8,079 s (``runs/signoff_release_2_2.rst``). CI passed
on that commit in 1,032 s.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 replaces a 2.1 copy in place. Its LEF equals release 2.1's but
for the header line, so the footprint, the pins, the supply pins and the M7
stripes are the same.

- A third grade: ``core_clk`` at 0.909 ns, with the port budgets of the
  1 GHz grade in ps and its own functional SDC,
  ``squaring_engine.func_1100mhz.sdc``. A squaring on the sustained workload
  takes 2,548 ns (2,803 cycles).
- Power: 46.6 mW a copy at 1.1 GHz, 42.9 mW at 1 GHz and 36.3 mW at
  850 MHz, 373, 343 and 290 mW for eight copies (release 2.1: 42.8 and
  36.2 mW a copy). The SRAM figures are estimates on the typical-only view.
- Drop: 1.03% on ``VDD`` and 0.98% on ``VSS`` at 1.1 GHz, so the chip's grid
  may drop up to 1.970% and 2.025%. Size the grid to the 1.1 GHz grade. A
  grid sized to release 2.1 (2.039% on ``VDD``) does not hold that grade.
- Clock balance: the mean insertion delay of ``core_clk`` is 222.1, 167.6
  and 137.1 ps at SS, TT and FF, 7.1, 6.1 and 5.6 ps later than release
  2.1's. Balance the core tree of each copy again (``doc/integration.rst``,
  Clocks). ``apb_clk`` moved by less than 1 ps, and the port registers of
  ``core_clk`` lie within 6.5 ps of the mean at SS (20.0 ps in release 2.1).
- Views: every timing view, the netlist, the SPEF, the SDC of each mode,
  the scan description, the spare map and the summary are new. The scan
  chains keep their ports, count and lengths, and the spare cells their
  cells and places.

The large views are built by ``make views`` and not committed. The release
run wrote them with these SHA-256 sums (``build/flow/views/checksums.txt``):

==========================================  ================================================================
file                                        SHA-256
==========================================  ================================================================
``final/squaring_engine.gds``               d822250a63a317a32dbe8d4474baa8cac49de91dc876a130c03a3c7bae56832e
``final/squaring_engine.def``               61136e6d9a13166e582bdc61c044a11a90539bb7425332bcc32b7ca2a0968b04
``views/squaring_engine.v``                 cb2604a145d66d6a89773870625defa6694d4cbaf614eb246050da97fc3f502d
``views/squaring_engine.supplies.v``        1860dc79d9ac136fcef19abc5f76ef5410ba51e1f833ddd17fade02430f73692
``views/squaring_engine.ss.spef``           38dd629c9c3272f21a3e246f7b5b6bd345112dd8c4b8deb18d3e454b51dd50c6
``views/squaring_engine.tt.spef``           115c62025d14d25df93e90af3e36cc14c80c820192fcedceeac01ed6138db39d
``views/squaring_engine.ff.spef``           8c3b38da00a3b8847e3bf3f04ee1977f71cec0146fadcd95d5679866ebdd2b24
==========================================  ================================================================

What changed for software
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing. The RTL is release 2.1's, and every register, stream, result and
cycle count is the same.

What changed in the design
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Synthesis, placement, the clock tree and routing run at 909 ps in place of
  1,000 ps, with the outline, the pins, the macro places, the grid, the M7
  reservation and the spare grid of release 2.1. Synthesis gives 62,234
  cells against 60,274, and the layout places 71,923 against 70,257.
- SLVT holds 13.7% of the cells against 10.1%, and LVT 28.3% against 21.5%.
  The growth lies in the division, the Lehmer unit, the queue's write data
  and the stream control, whose paths missed 909 ps in release 2.1
  (``runs/grade_1100mhz_closure.rst``).
- No RTL change was needed. A restructure of the ready logic, proven equal
  to release 2.1's RTL, was written and not taken, since the port class
  closed at +63.3 ps without it.
- The ready path's loss between releases 2.0 and 2.1 is traced
  (``runs/ready_path_trace.rst``). A unit test of the SRAM wrapper now fails
  on the mutant with the gate's reset term inverted, and ``check-scan`` was
  seen to fail on the set-aside scan mutant (``runs/mutants_2_1.rst``).

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from the whole sign-off of each grade in the record runs,
the path classes from ``make paths`` on their layout and parasitics, the
gating checks from ``scripts/gating_slack.py``, and the SLVT share,
utilization and skew from ``make checks``. Release 2.1's figures are those
of ``runs/signoff_release_2_1.rst``.

==========================================  ==================  ===========  ===========  ===========  ===========  ===========
figure                                      limit               2.1, 850     2.2, 850     2.1, 1 GHz   2.2, 1 GHz   2.2, 1.1 GHz
==========================================  ==================  ===========  ===========  ===========  ===========  ===========
power at TT on the workload                 50.0, 59.0, 50.0    36.2 mW      36.3 mW      42.8 mW      42.9 mW      46.6 mW
core clock, setup at SS with 5% OCV         1.176, 1.000,       +211 ps      +310 ps      +35 ps       +134 ps      +43 ps
                                            0.909 ns
Lehmer loop, worst path                     full period         +229 ps      +312 ps      +53 ps       +136 ps      +45 ps
worst clock-gating setup, SS                0 ps                +280 ps      +333 ps      +104 ps      +157 ps      +66 ps
hold at FF, func and shift                  0 ps                +8.8 ps      +8.2 ps      +8.8 ps      +8.2 ps      +8.2 ps
cycles a squaring, workload, four lanes     3,000               2,803        2,803        2,803        2,803        2,803
squaring time on the workload               3,000, 2,600 ns     3,296 ns     3,296 ns     2,803 ns     2,803 ns     2,548 ns
SLVT share of cells                         28%                 10.1%        13.7%        10.1%        13.7%        13.7%
static IR drop, VDD                         3%                  0.82%        0.80%        0.96%        0.94%        1.03%
static IR drop, VSS                         3%                  0.83%        0.76%        0.97%        0.89%        0.98%
synthesized cells                           100,000             60,274       62,234       60,274       62,234       62,234
placed cells, spares included               (no limit)          70,257       71,923       70,257       71,923       71,923
utilization (own check)                     (no limit)          62.6%        63.2%        62.6%        63.2%        63.2%
signal wire length                          (no limit)          574,767 um   575,932 um   574,767 um   575,932 um   575,932 um
skew, SS (own check)                        (no limit)          35.2 ps      44.8 ps      35.2 ps      44.8 ps      44.8 ps
line and branch coverage                    90%                 97.6, 97.1%  97.6, 97.1%  97.6, 97.1%  97.6, 97.1%  97.6, 97.0%
mutants caught, all and control             85%, 70%            93.3%, 95%   93.3%, 95%   93.3%, 95%   93.3%, 95%   93.3%, 95%
==========================================  ==================  ===========  ===========  ===========  ===========  ===========

The power by unit at each grade, against release 2.1's, is in
``runs/signoff_release_2_2.rst``. The faster cells cost 0.1 mW at 850 MHz
and 1 GHz, and release 2.1 scaled to 1.1 GHz would take 46.6 mW as well.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Everything that release 2.1 lists as not checked holds for release 2.2.
- Why the rebuilt tree's mean insertion delay rose in the timing views by
  more than it did on sign-off's parasitics (1.3 ps at TT) was not traced.
- No cell was downsized on slack, and the hold buffer that the ready path
  does not need (``runs/ready_path_trace.rst``) was not taken out of release
  2.1; release 2.2's path has none.

Known limits
~~~~~~~~~~~~

- Three mutants survive the bench, as in release 2.1. The SRAM gate's reset
  term is now caught by a unit test, which sign-off's mutants check does not
  count.
- The clock-balance change above.

Release 2.1
-----------

Release 2.1 of ``squaring_engine`` is commit 4a8a484. It stops the clocks
that release 2.0 ran in every cycle where nothing loads: each SRAM's clock
in the cycles without an access, and the clocks of 114 register groups in
the cycles in which they hold. It takes a copy from 65.5 to 42.8 mW at 1 GHz
and from 55.5 to 36.2 mW at 850 MHz on the sustained workload, with the
function, the cycle count of every result, the footprint and the pins of
release 2.0. ``make signoff`` on a fresh clone of it with an empty build
folder, at the six pinned threads, built the layout equal to
``runs/release_2_1.sha256``, passed every own check (12 of 12) and gave
SIGNOFF PASS under ``--release`` at both grades in 5,670 s
(``runs/signoff_release_2_1.rst``). CI passed on that commit in 825 s.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 replaces a 2.0 copy in place. Its LEF equals release 2.0's but
for the header line, so the footprint, the pins, the supply pins and the M7
stripes are the same.

- Power: 42.8 mW a copy at 1 GHz and 36.2 mW at 850 MHz, 342 and 290 mW for
  eight copies (release 2.0: 65.5 and 55.5 mW a copy). The SRAM figures are
  estimates on the typical-only view.
- Drop: 0.96% on ``VDD`` and 0.97% on ``VSS`` at 1 GHz (release 2.0:
  1.39% and 1.19%), so the chip's grid may drop up to 2.039% and 2.029%.
  A grid sized to release 2.0 holds.
- Clock latency: the mean insertion delay of ``core_clk`` is 215.0, 161.5 and
  131.5 ps at SS, TT and FF, within 5 ps of release 2.0's. That of
  ``apb_clk`` rose by 20.7, 14.4 and 11.0 ps to 94.6, 70.5 and 57.1 ps, and
  the port registers of ``core_clk`` lie within 20.0 ps of the mean at SS
  instead of 16.5 ps. Balance an APB tree that was built to release 2.0
  again (``doc/integration.rst``, Clocks).
- Views: every timing view, the netlist, the SPEF, the SDC of each mode,
  the scan description, the spare map and the summary are new; the LEF
  differs only in its header line.
- The scan chains keep their ports, count and lengths. In shift mode
  ``scan_en`` opens every clock gate.

The large views are built by ``make views`` and not committed. The release
run wrote them with these SHA-256 sums (``build/flow/views/checksums.txt``):

==========================================  ================================================================
file                                        SHA-256
==========================================  ================================================================
``final/squaring_engine.gds``               2c77c83049b096f2a5612be845baa61b7ad75270225676660bdd1d02b28ab9f9
``final/squaring_engine.def``               698779fad9902a9dd7a384d9e8bc7ada97c2c47a7f83efc9eef358289570b1dd
``views/squaring_engine.v``                 e0dd50fb24149935256ed173a2c78afaa80d38b2c19e48b6d6e084e124ae0e81
``views/squaring_engine.supplies.v``        5ac4fe429532320f8f83d088b88b55d4017e3a2b827c0aa5e2e80f7cd9d46ade
``views/squaring_engine.ss.spef``           39bf2f29d57cef58637cc0c82566ae90e96e6ebaf6351ec2fa3f4c7c89e027c1
``views/squaring_engine.tt.spef``           a2ca9058e74c53a25b30a6834f932d8955fc03d823125623bba37f81e0b47faa
``views/squaring_engine.ff.spef``           b7fd0376ee8409ca1194a8037fb521846e4a9452501f20e5ec7ee3840af66cb0
==========================================  ================================================================

What changed for software
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing. Every register, stream, result and cycle count is that of release
2.0.

What changed in the design
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Each SRAM wrapper holds a clock gate that opens on the access, during
  reset and in scan. The macro's view charges its clock pin on every edge,
  so an idle macro cost as much as a busy one; the queue and cofactor SRAMs
  are idle in almost every workload cycle and the banks in 68 to 74%. The
  tree hangs each gate where the macro's own buffer stood, with a buffer
  after it for the macro's pin.
- 114 register groups have a gate of their own, each group whose saving
  passes 10 uW at 1 GHz, the cost of a gate and of a leaf buffer with its
  net (``runs/power_2_0.rst``). Each gate opens on the group's release 2.0
  load condition or its domain's reset, ``scan_en`` opens it, and the
  gated register is written without its enable. Twenty gates nest below the
  three unit gates, which stay. The result port registers, whose load rests
  on ``form_out_ready``, open on a limb in the buffer and keep the ready
  term in their data path, and so does the numerator bit count with its
  late term.
- The arrays whose entries load on clocks of their own are packed, so that
  every tool reads them as flops.
- Without their feedback multiplexers, synthesis gives 60,274 cells
  against 70,709, and the layout places 70,257 against 79,083.
- ``check-reset`` follows gated clocks through nested gates into the SRAMs
  and counts each gate against its own domain's reset; the new
  ``check-gating`` proves the gated RTL equal to release 2.0's with
  ``scan_en`` low. Both are seen to fail on planted faults.

The power by unit and group, with the SRAMs' and the registers' savings
apart, is in ``runs/signoff_release_2_1.rst``; the trials that showed each
lever's saving before the rest was gated are in ``runs/power_2_1.rst``.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from the whole sign-off of each grade, the path classes
from ``make paths`` on its layout and parasitics, the SLVT share and
utilization from ``make checks``, and the gate counts from
``check-reset``.

==========================================  ==================  ===============  ===============  ===============  ===============
figure                                      limit               2.0, 850 MHz     2.1, 850 MHz     2.0, 1 GHz       2.1, 1 GHz
==========================================  ==================  ===============  ===============  ===============  ===============
power at TT on the workload                 50.0, 59.0 mW       55.5 mW          36.2 mW          65.5 mW          42.8 mW
of it, the SRAM view / flops / clock        (no limit)          14.6/11.5/4.5    3.5/5.6/3.1      17.1/13.5/5.3    4.0/6.5/3.6
core clock, setup at SS with 5% OCV         1.176, 1.000 ns     +234 ps          +211 ps          +58 ps           +35 ps
Lehmer loop, worst path                     full period         +249 ps          +229 ps          +73 ps           +53 ps
worst clock-gating setup, SS                0 ps                none             +280 ps          none             +104 ps
hold at FF, func and shift                  0 ps                +8.8 ps          +8.8 ps          +8.8 ps          +8.8 ps
cycles a squaring, workload, four lanes     3,000               2,803            2,803            2,803            2,803
squaring time on the workload               3,000 ns at 1 GHz   3,296 ns         3,296 ns         2,803 ns         2,803 ns
SLVT share of cells                         28%                 13.6%            10.1%            13.6%            10.1%
static IR drop, VDD                         3%                  1.18%            0.82%            1.39%            0.96%
static IR drop, VSS                         3%                  1.02%            0.83%            1.19%            0.97%
clock gates                                 (no limit)          3                123              3                123
synthesized cells                           100,000             70,709           60,274           70,709           60,274
placed cells, spares included               (no limit)          79,083           70,257           79,083           70,257
utilization (own check)                     (no limit)          66.4%            62.6%            66.4%            62.6%
signal wire length                          (no limit)          601,553 um       574,767 um       601,553 um       574,767 um
line and branch coverage                    90%                 97.3%, 96.9%     97.6%, 97.1%     97.3%, 96.9%     97.6%, 97.1%
mutants caught, all and control             85%, 70%            96.7%, 95%       93.3%, 95%       96.7%, 95%       93.3%, 95%
==========================================  ==================  ===============  ===============  ===============  ===============

A new mutant survives, the SRAM gate's reset term inverted: it holds the
gates open outside reset and shut during it, which changes no result, and
``check-reset`` fails on it (``runs/signoff_release_2_1.rst``).

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Everything that release 2.0 lists as not checked holds for release 2.1.
- The SRAM saving rests on the typical-only view. After a cycle without an
  access the SRAM's model gives an unknown output when it is clocked, and a
  stopped macro holds its last output. The bench passed on both, and
  ``check-gating`` compares the macros' inputs, not their outputs.
- The cause of the loss of the worst port path was not traced. The form-input
  class fell from +95.8 ps in release 2.0 to +35.4 ps at 1 GHz, by 60.4 ps;
  the 23 ps these notes first gave is the change of the block's worst setup.
  Release 2.2 traced it (``runs/ready_path_trace.rst``): the count's adder
  kept its RVT cells and a hold buffer that sign-off does not need stands on
  the pop net.

Known limits
~~~~~~~~~~~~

- Three mutants survive the bench: the two that no port reaches, caught by
  unit tests only, and the SRAM gate's reset term, caught by
  ``check-reset``.
- The mean insertion delay of ``apb_clk`` and the spread of the port
  registers moved (above).

Release 2.0
-----------

Release 2.0 of ``squaring_engine`` is commit 4092b3f. It lays release 1.2's
function out on a die 10% smaller, as one layout for both grades, with the
counters change of release 1.2 in the RTL. It was built and signed off from
a fresh clone of that commit with an empty build folder by ``make signoff``,
at the six threads that ``tools/tools.mk`` sets: the layout came out equal
to the one recorded in ``runs/release_2_0.sha256``, every own check passed,
and both grades gave SIGNOFF PASS under ``--release`` in 5,341 s
(``runs/signoff_release_2_0.rst``).

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is a new footprint and does not replace a 1.x copy in place.

- The die is 198.612 x 125.280 um (24,882.1 um2), against 208.980 x
  132.300 um (27,648.1 um2). The core is 194.292 x 120.960 um, 2.16 um
  inside each edge as before.
- Every pin has a new position. The pins keep their edges, their order and
  their layers (``doc/integration.rst``, Outline and pins). A pair of an N
  and an FS copy is 250.560 um tall; copies side by side keep the M7 stripes
  on one period at pitches of 199.680, 202.752 or 205.824 um.
- 64 M7 stripes, one third of the M7 tracks, are kept for the chip (68 on
  the larger die), on the same period and first track.
- The supply straps on M8 and M9 stand at 10.8 um instead of 21.6 um, 11
  pairs on M8 and 18 on M9.
- The block drops less, so the chip's grid keeps more of the 3% (below).
- There is one set of views, in ``views/``; release 1.2's were the ECO's in
  ``views/eco1/``. Every view is new, the spare map included.

The block's static drop with ideal supplies on the M9 straps, from the whole
sign-off of each grade:

=========  ========  =================  =================  ============  ============
grade      power     drop on VDD        drop on VSS        left on VDD   left on VSS
=========  ========  =================  =================  ============  ============
850 MHz    55.5 mW   1.176% (8.2 mV)    1.017% (7.1 mV)    1.824%        1.983%
1 GHz      65.5 mW   1.393% (9.8 mV)    1.195% (8.4 mV)    1.607%        1.805%
=========  ========  =================  =================  ============  ============

The large views are built by ``make views`` and not committed. The release
run wrote them with these SHA-256 sums (``build/flow/views/checksums.txt``),
the same as the build of commit fd8b0e6 that the record runs read:

==========================================  ================================================================
file                                        SHA-256
==========================================  ================================================================
``final/squaring_engine.gds``               d248c875bfcc33214d89c8963ea254963ab5789d99e97d2e4520b42a6243c016
``final/squaring_engine.def``               36237b16b39354c25bedf60b1d8bea31afbc7f95fffe4cce00f6cacfd666010d
``views/squaring_engine.v``                 3f5ddbaa5e884dd3b4126bba1c3d49effbbbede1b723c09ff56f128a79952420
``views/squaring_engine.supplies.v``        487be6af14ed08d30777c575ecc906a78eb7a889229170fc4763cb3d3dba8d1b
``views/squaring_engine.ss.spef``           8f2b69e1bd6c0092aa0dddaff19d4a192bfb60a246ae51eb8e7233ac602be363
``views/squaring_engine.tt.spef``           4ffb8268352e9486d162c865b482ef2353d2dca5762cf1f3c1b54caf504e65c6
``views/squaring_engine.ff.spef``           ed51b54365b0af7093fd7fcd323e70bfeca50755d4fa79f2176ad1b4de3a449b
==========================================  ================================================================

What changed for software
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing since release 1.2. FORMS_OUT and ERRORS count a result when its last
limb is taken at the result port, as in release 1.2 (``doc/interface.rst``,
Counters); the change now lies in the RTL instead of a metal-only ECO. Every
register, stream and timing is as in release 1.2, and every result of the
bench takes the cycles of the frozen RTL.

What changed in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The core is the largest 1.6:1 core on whole rows and sites whose die
  meets the area limit. The cells start at 59.7% of it and end at 66.4%,
  63.5% outside the macros and halos; global placement targets 0.70 and the
  utilization check takes the same bound (``doc/physical.rst``, Core
  outline).
- The macros keep release 1.2's rule. The multiply array is held between the
  bank columns during global placement, by a region as wide as its cells
  need at the placement density; the Lehmer unit then takes the east band
  beside the cofactor SRAM. Three floorplans were built and judged at
  placement and global route (``runs/floorplan_2_0.rst``).
- The 700 spare cells keep their groups and mix on a grid of 27.76 x
  24.19 um over the new core; the farthest logic cell stands 18.7 um from a
  group.
- The M8 and M9 straps stand at 10.8 um.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 2.0 are from the whole sign-off of each grade in the
release run, equal to the record runs of commit fd8b0e6 (``runs/signoff.csv``),
the path classes from ``make paths`` on its parasitics, the
SLVT share and utilization from ``make checks``, and the global route from
the flow's log. Release 1.2's are those of its release run (the ECO's
layout), with its base's SLVT share, utilization and route.

==========================================  ==================  ===============  ===============  ===============  ===============
figure                                      limit               1.2, 850 MHz     2.0, 850 MHz     1.2, 1 GHz       2.0, 1 GHz
==========================================  ==================  ===============  ===============  ===============  ===============
core clock, setup at SS with 5% OCV         1.176, 1.000 ns     +231 ps          +234 ps          +55 ps           +58 ps
Lehmer loop, worst path                     full period         +225 ps          +249 ps          +49 ps           +73 ps
hold at FF, func and shift                  0 ps                +7.8 ps          +8.8 ps          +7.8 ps          +8.8 ps
cycles a squaring, workload, four lanes     3,000               2,803            2,803            2,803            2,803
squaring time on the workload               3,000 ns at 1 GHz   3,296 ns         3,296 ns         2,803 ns         2,803 ns
SLVT share of cells                         28%                 13.6%            10.1%            13.6%            10.1%
static IR drop, VDD                         3%                  1.44%            1.18%            1.69%            1.39%
static IR drop, VSS                         3%                  1.68%            1.02%            1.98%            1.19%
power at TT on the workload                 (no limit)          55.9 mW          55.5 mW          65.9 mW          65.5 mW
die area                                    24,883.3 um2        27,648.1 um2     24,882.1 um2     27,648.1 um2     24,882.1 um2
synthesized cells                           100,000             70,709           70,709           70,709           70,709
placed cells, spares included               (no limit)          80,008           79,083           80,008           79,083
utilization (own check)                     (no limit)          59.9%            66.4%            59.9%            66.4%
signal wire length                          (no limit)          614,899 um       601,553 um       614,899 um       601,553 um
gcell edges short of tracks, global route   none                0                0                0                0
edges over the 30% cut, after repair        (no limit)          11               55               11               55
bank read buses, routed                     (no limit)          14,034 um        11,726 um        14,034 um        11,726 um
line and branch coverage                    90%                 97.3%, 96.9%     97.3%, 96.9%     97.3%, 96.9%     97.3%, 96.9%
mutants caught, all and control             85%, 70%            96.7%, 95%       96.7%, 95%       96.7%, 95%       96.7%, 95%
==========================================  ==================  ===============  ===============  ===============  ===============

Release 1.2's synthesized count is that of its patched RTL, which is release
2.0's RTL; its layout was synthesized from the frozen RTL (71,379 cells).
The SLVT share fell with the array's region: on the same core and netlist,
the floorplan without the region ended at 18.4%, and after the placement
stage's repair the region's floorplan had +16 ps at 1 GHz against +6 ps
(``doc/physical.rst``, Floorplan as built).

What was checked
~~~~~~~~~~~~~~~~

The sign-off command ran every check at the release bars, once for each
grade, on the release run's layout, the five planted faults included, and
``make checks`` ran the project's own checks on it. The bench, coverage, mutants, equivalence,
``prove-retimed`` and the scan shift ran again on the changed RTL
(``runs/rtl_2_0.rst``), and the gate-level simulation of the bench in each
sign-off.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Everything that releases 1.0 to 1.2 list as not checked holds for release
  2.0 as well.
- No floorplan with other macro places was built, and each floorplan trial
  was placed at one seed.
- Release 1.2's integration notes gave the chip's grid the wrong share of
  the drop; the erratum in release 1.2's notes corrects it. Release 2.0's
  figures are those above.

Known limits
~~~~~~~~~~~~

- Two mutants cannot be reached from the ports and are caught by unit tests
  only (``runs/bench_mutants.rst``).
- The SRAM has a typical-only view, and one extraction model serves all
  corners, so figures that rest on them are estimates.
- The worst drop of ``VDD`` lies at the cofactor SRAM in the south-east
  corner, whose power is an estimate from its Liberty view and the limits.

Release 1.2
-----------

Release 1.2 of ``squaring_engine`` is commit 3ae6dc3. It changes one
function, the result counters, as a metal-only ECO on a base that carries
spare cells, and keeps both grades, the outline, the pins, the layers and the
port budgets of release 1.1. It was built and signed off from a fresh clone
of that commit with an empty build folder by ``make signoff``, at the six
threads that ``tools/tools.mk`` sets: the base was built and shown equal to
its record, the ECO was applied, and the ECO gave SIGNOFF PASS under
``--release`` at both grades (``runs/signoff_release_1_2.rst``).

The base
~~~~~~~~

The base is release 1.1's RTL with 700 spare cells in the base layers, 35
groups of 20 on a 7 by 5 grid over the core (``doc/physical.rst``, Spare
cells). It was signed off at both grades under ``--release`` on its own
(``runs/release_1_2_base.rst``) and is rebuilt bit for bit by every release
run:

====================  ================================================================
file                  SHA-256
====================  ================================================================
base DEF              9ce5d334df2d8618c7a093ae80fed220e2f25bfcc5a2af47cecef5707860ee9a
base GDS              593750ff364f90b1db4b839558356241f277f3bf70730da25daa2a4439d38579
====================  ================================================================

The spare map (name, cell, place and group of every spare) is in
``views/squaring_engine.spares.csv`` and ``views/eco1/squaring_engine.spares.csv`` of commit 3ae6dc3.
``make check-spares`` holds the layout to it.

What changed for software
~~~~~~~~~~~~~~~~~~~~~~~~~

FORMS_OUT counts a result when its last limb is taken at the result port,
and ERRORS counts such a result when ``form_out_error`` is high with it.
Releases 1.0 and 1.1 counted a result when it left the banks, so they could
count one still in the output queue. A result whose last limb is taken on
edge E of ``core_clk`` shows in the counters from edge E+2, and a commit
cannot clear the counters before that (``doc/interface.rst``, Counters).
FORMS_IN minus FORMS_OUT now counts the forms from their entry into the banks
until their result leaves the port. Every other register, counter, stream
and timing is as in release 1.1.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off views of release 1.2 are those of the ECO, committed in
``views/eco1/``. Against the base's views in ``views/``:

- The LEF has the same pins and obstructions. Its supply pins come first,
  because the ECO's database is read back from its DEF.
- The Liberty models of the three corners differ in their timing figures,
  since 22 nets are routed again and ``form_out_ready`` drives one more
  buffer. The pins and their directions are unchanged.
- The functional and shift SDC, the scan DEF and the spare map are
  unchanged. The scan chain JSON differs only in its header.
- The summary's clock latencies read 3 to 5 ps more than the base's. The
  sign-off of both layouts gives the same core clock arrival (222.7 ps at
  SS), so the difference comes from the views being written from a database
  read back from the DEF, not from the tree, which the ECO does not touch.

The large views are built by ``make eco1-views`` and not committed. The
release run wrote them with these SHA-256 sums
(``build/flow/eco1/views/checksums.txt``):

==========================================  ================================================================
file                                        SHA-256
==========================================  ================================================================
``eco1/final/squaring_engine.gds``          e24c3fbab609d67f0194e60ff8924f6b376fb5b7bc0332cfe1ef3414621dbedd
``eco1/final/squaring_engine.def``          b9793a85eb124ac9b694f4876777c3891798d59c3fae1ba34258a77a969dfdb3
``eco1/views/squaring_engine.v``            1f72ae98171078dea01ee1890d0afb25edc8398800dc9ae48eb886eab2b4e596
``eco1/views/squaring_engine.supplies.v``   83e05782a056b854d7272cdf5e0ec8152d66ada880ae87ae0978d746ba6834a0
``eco1/views/squaring_engine.ss.spef``      f9ac3eb46f14462c0b616b7946cec842b6b33cad68ccd0d644a334af8654e296
``eco1/views/squaring_engine.tt.spef``      e13146b1eeb33d05a3aaea7bdd960f53f6f5d372fd54744e892e9029a08c2b63
``eco1/views/squaring_engine.ff.spef``      a971581ff3c3560af70e842c447f7fa132ffcb575cf5468ffa9695b3e42d4fc1
==========================================  ================================================================

What changed in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO takes 12 spare cells, two flops among them, and reroutes 22 nets,
which ``eco/changes.txt`` lists with the reason for each. The 22 nets hold
772 um of wire on M2 to M7: 348 um on M6, 251 um on M5, 158 um on M4, 14 um
on M2 and M3, and 1.5 um on M7 outside the reserved stripes. Of this, the
10 new nets take 420 um, and the 12 nets of the base that gained or lost a
pin take 352 um, against 373 um before (``make eco1-layers``). No cell is added,
removed, moved or resized, fill included, and the frozen check of the
sign-off holds every metal and via layer to the base but for those 22 nets.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures of release 1.2 are from the whole sign-off of the ECO at each
grade in the release run, but the path classes (``make eco1-paths``) and the
SLVT share (``make eco1-checks``).

==========================================  ==================  ===============  ===============  ===============
target                                      limit               1.1, 1 GHz       1.2, 850 MHz     1.2, 1 GHz
==========================================  ==================  ===============  ===============  ===============
core clock, setup at SS with 5% OCV         1.176, 1.000 ns     +61 ps           +231 ps          +55 ps
Lehmer loop, worst path                     full period         +65 ps           +225 ps          +49 ps
hold at FF, both modes                      0 ps                +8.6 ps          +7.8 ps          +7.8 ps
``form_out_ready`` to the counter flags     470 ps budget       n/a              +477 ps          +301 ps
cells added, removed, moved, resized        0 (frozen)          n/a              0                0
nets rerouted                               the 22 listed       n/a              22               22
cycles a squaring, workload, four lanes     3,000               2,803            2,803            2,803
squaring time on the workload               3,000 ns at 1 GHz   2,803 ns         3,296 ns         2,803 ns
SLVT share of cells                         28%                 13.6%            10.1%            13.6%            10.1%
static IR drop, VDD and VSS                 3%                  1.67%, 1.56%     1.44%, 1.68%     1.69%, 1.98%
die area, fixed at RTL freeze               27,648.1 um2        27,648.1 um2     27,648.1 um2     27,648.1 um2
synthesized cells (patched RTL)             100,000             71,379           70,709           70,709
placed cells, spares included               (no limit)          79,257           80,008           80,008
power at TT on the workload                 (no limit)          65.4 mW          55.9 mW          65.9 mW
line and branch coverage                    90%                 97.2%, 96.7%     97.3%, 96.9%     97.3%, 96.9%
mutants caught, all and control             85%, 70%            90%, 90%         96.7%, 95%       96.7%, 95%
==========================================  ==================  ===============  ===============  ===============

The synthesized cells are those of the patched RTL's synthesis, which the
equivalence check takes as its reference. The layout itself is the base's,
synthesized from the frozen RTL (71,379 cells).

What was checked
~~~~~~~~~~~~~~~~

The sign-off command ran every check at the release bars on the ECO's
layout, once for each grade, with the patched bench and RTL, and the frozen
check against the base. ``make eco1-checks`` ran the project's own checks on
the ECO's layout, and ``make eco1-paths`` gave the worst path of each class
and the new paths at each grade. The base was signed off on its own at both
grades before the ECO.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Everything that releases 1.0 and 1.1 list as not checked holds for
  release 1.2 as well.
- The own equivalence proof of the ECO proves a copy of its netlist in
  which the two flag flops carry their RTL names, since under their spare
  names the checker found no relation between the registers in 1,983 s. The
  sign-off's equiv and rtl checks prove the netlist as it is.
- The patched bench was run on the frozen RTL at 850 MHz only, to see its
  new checks fail there.

Known limits
~~~~~~~~~~~~

- The limits of release 1.1 stand, but the bench now catches three of the
  five mutants that survived it. The other two cannot be reached from the
  ports and are caught by unit tests (``runs/bench_mutants.rst``).
- The spare groups hold 700 cells, of which the ECO took 12. A group next to
  a macro stands up to 8.5 um off its grid point.
- The base's SLVT share is 17.5%, against 12.6% in release 1.1, within the
  28% limit.

Erratum: the chip's share of the drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The integration notes of release 1.2 (``doc/integration.rst``, Power) kept
release 1.1's drop figures and told the chip's grid that it could drop
1.328% on ``VDD`` and 1.439% on ``VSS`` at 1 GHz. The release 1.2 layout
drops more inside the block, so a grid built to those figures reaches 3.42%
on ``VSS`` in all, over the 3% that the specification allows. The figures
of the release 1.2 layout, from the whole sign-off of the ECO at each grade
(``runs/signoff_release_1_2.rst``), with ideal supplies on the M9 straps,
are:

=========  ========  =================  =================  ============  ============
grade      power     drop on VDD        drop on VSS        left on VDD   left on VSS
=========  ========  =================  =================  ============  ============
850 MHz    55.9 mW   1.439% (10.1 mV)   1.681% (11.8 mV)   1.561%        1.319%
1 GHz      65.9 mW   1.694% (11.9 mV)   1.978% (13.8 mV)   1.306%        1.022%
=========  ========  =================  =================  ============  ============

A chip grid for release 1.2 copies may drop at most 1.306% of the supply on
``VDD`` (9.14 mV at 0.70 V) and 1.022% on ``VSS`` (7.15 mV) between its
bumps and the blocks' M9 straps. The worst drop of both rails lies at
``rebuffer6004``, near (44.4, 102.9) um.

Release 1.1
-----------

Release 1.1 of ``squaring_engine`` is commit 7d379d4. It adds a 1 GHz
grade to the 850 MHz one of release 1.0, with the same RTL, function,
outline, pins, layers and port budgets. One layout serves both grades: it is
synthesized, placed and routed at 1,000 ps, and its GDS is signed off at
both periods. It was built and signed off from a fresh clone of that commit
with an empty build folder by ``make signoff``, at the six threads that
``tools/tools.mk`` sets. Both grades gave SIGNOFF PASS under ``--release``,
every own check passed, and the figures lay within the record of
``runs/signoff.csv`` (``runs/signoff_release_1_1.rst``). The commits after
7d379d4 change only documents and records. CI passed on 7d379d4 in 709 s
(``runs/ci_time.rst``).

What changed
~~~~~~~~~~~~

- The 1 GHz grade has its own sign-off configuration
  (``signoff/squaring_engine_1ghz.toml``) and design description
  (``design_1ghz.json``), so its bench, gate-level runs and power workload
  run at 1,000 ps. The functional constraints read the core period from
  ``CORE_PERIOD_PS``, which each configuration sets.
- Synthesis and every layout stage run at 1,000 ps. That alone closed every
  path class at 1 GHz (``runs/grade_1ghz_closure.rst``).
- The port registers of the result stream, the form input and the APB slave
  are kept in strips beside their pins, so the result stream's output stage
  no longer stands 166 um from its pins.
- A clock gate whose clock pin is over the tree's slew aim gets a buffer, as
  one far from its driver already did.
- The equivalence check takes the synthesis stages as hints.
- The rtl check's exception names only the two group flags of the multiply
  array, whose pairing the check misreads, with the cause traced
  (``runs/rtl_exception.rst``).

What you receive
~~~~~~~~~~~~~~~~

The small text views are committed in ``views/``, now with the functional
SDC of each grade (``squaring_engine.func.sdc`` at 850 MHz,
``squaring_engine.func_1ghz.sdc`` at 1 GHz). Each begins with a line that
names ``flow/views.tcl`` and commit 73e33f1, the last commit that
changed the design's inputs, and sign-off proves each equal to the view that
``make views`` rebuilds. The Liberty models serve both grades. The large
views are built by ``make views`` and not committed. The release run wrote
them with these SHA-256 sums (``build/flow/views/checksums.txt``):

======================================  ================================================================
file                                    SHA-256
======================================  ================================================================
``final/squaring_engine.gds``           f55022f307c62a52e52c63c0d2eca7ad86c473f8caf828a70415c59bd8c90456
``final/squaring_engine.def``           f11bfc6aeaccb4efea14b31803c0ead0cd82a56ff6f82ff748358509f5b38825
``views/squaring_engine.v``             4aa94b93fc5bc25c97d8fd14529e8e5d2cd2e2fcb1f5eaf71ca51783e88bbd05
``views/squaring_engine.supplies.v``    e54065cb12ee0557eb3e61c0810539f3cf15d88891aeabcde61bdebe58cea8ae
``views/squaring_engine.ss.spef``       36ca82ab33f559f5821f1772567e599cc34edcd7c01f11fe3b64e3044d3178f8
``views/squaring_engine.tt.spef``       e9f4cd710db4f202285506f61773d8d91497306373bfecb038f12a23ebdc684e
``views/squaring_engine.ff.spef``       e91fa06e29e652292f5aca36742bc2be6bce58cb76d62b3ee5f0a15c7e62ee94
======================================  ================================================================

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures of release 1.1 are from the whole sign-off of each grade in the
release run, but the path classes (``make paths``) and the SLVT share
(``make checks``).

==========================================  ==================  ==============  ===============  ===============
target                                      limit               release 1.0     1.1, 850 MHz     1.1, 1 GHz
==========================================  ==================  ==============  ===============  ===============
core clock, setup at SS with 5% OCV         1.176, 1.000 ns     +55 ps          +237 ps          +61 ps
Lehmer loop at 1 GHz, worst path            full period         -122 ps         n/a              +65 ps
hold at FF, both modes                      0 ps                +11 ps          +8.6 ps          +8.6 ps
cycles a squaring, workload, four lanes     3,000               2,803           2,803            2,803
squaring time on the workload               3,000 ns at 1 GHz   3,296 ns        3,296 ns         2,803 ns
SLVT share of cells                         28%                 13.6%            10.1%            13.6%            10.1%
static IR drop, VDD and VSS                 3%                  1.50%, 1.29%    1.41%, 1.33%     1.67%, 1.56%
die area, fixed at RTL freeze               27,648.1 um2        27,648.1 um2    27,648.1 um2     27,648.1 um2
synthesized cells                           100,000             69,117          71,379           71,379
placed cells                                (no limit)          75,900          79,257           79,257
power at TT on the workload                 (no limit)          54.8 mW         55.5 mW          65.4 mW
line and branch coverage                    90%                 97.2%, 96.7%    97.24%, 96.75%   97.24%, 96.75%
mutants caught, all and control             85%, 70%            90%, 90%        90%, 90%         90%, 90%
==========================================  ==================  ==============  ===============  ===============

Power by group at TT on the sustained workload, in mW:

=========================================  ========  ========
group                                      850 MHz   1 GHz
=========================================  ========  ========
SRAMs, from their timing view              14.6      17.1
SRAMs, added by the limits (6 x 3.0, 3.6)  18.0      21.6
flops                                      11.4      13.4
other logic                                6.9       8.0
clock tree                                 4.5       5.3
total                                      55.5      65.4
of which leakage                           0.9       0.9
=========================================  ========  ========

The SRAM rows answer a finding on release 1.0. The power check counts each
SRAM at what its timing view gives for the workload plus the figure of
``[power.macro_mw]``, and the drop analysis takes the same per-instance
power (5.43 mW for ``u_banks/u_bank0/u_macro`` at 850 MHz). The 32.7 mW of
SRAM power in release 1.0 was therefore 14.7 mW from the view and 18.0 mW
added, not six SRAMs at 3 mW alone.

What was checked
~~~~~~~~~~~~~~~~

The sign-off command ran every check at the release bars on the rebuilt
block, once for each grade, as for release 1.0. ``make checks`` ran the
project's own checks once on the layout, and ``make paths`` gave the worst
path of each class at each grade.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Everything that release 1.0 lists as not checked holds for release 1.1 as
  well.
- No ECO was needed, so none was run.
- The 850 MHz grade was not closed on a layout of its own. It is signed off
  on the 1 GHz layout, with the difference of the periods to spare.

Known limits
~~~~~~~~~~~~

- The limits of release 1.0 stand, but for the two that release 1.1
  removes: the form output registers now stand beside their pins, and the
  cause of the rtl check's reading of the two group flags is traced.
- The multiply array and the Lehmer unit still sit in each other's planned
  places, with no path to justify moving them (``doc/physical.rst``,
  Placement by unit).
- The floorplan check holds the outline fixed at RTL freeze, which the
  netlist synthesized at 1 GHz fills to 53.6% at the start, and the frozen
  RTL's synthesis at 850 MHz to 53.0%.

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
~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are from run ``release-1`` unless the row says otherwise.

==========================================  ================  ==============================
target                                      limit             release 1.0
==========================================  ================  ==============================
core clock, setup at SS with 5% OCV         1.176 ns          met, +55 ps
Lehmer loop, register to register, SS       full period       met, +54 ps, no exception
hold at FF, both modes                      0 ps              met, +11 ps
cycles a squaring, workload, four lanes     3,000             2,803
SLVT share of cells                         28%                 13.6%            10.1%            13.6%            10.1%
static IR drop per rail                     3%                1.50% VDD, 1.29% VSS
M7 tracks kept free                         one third         68 stripes, no block shape
die area, fixed at RTL freeze               27,648.1 um2      27,648.1 um2
synthesized cells                           100,000           69,117
power at TT on the workload                 (no limit)        54.8 mW, an estimate
line and branch coverage                    90%               97.2%, 96.7%
mutants caught, all and control             85%, 70%          90%, 90%
==========================================  ================  ==============================

What was checked
~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
