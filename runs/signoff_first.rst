First whole sign-off
====================

The first routed layout of the whole block (flow of commit 1d7be7b's RTL
with the assembled ROM, routed at 20:33 by ``make gds``) was judged by the
sign-off command, whole, with the netlist and layout copied aside and given
by ``-D synth=... -D final=...``. design.json then listed only the single
bench run. The run took 60 minutes on three cores.

::

   PASS  placement, design, size, grid, structure, lvs, equiv, macros, bench
   PASS  parasitics, electrical, slack (36 of 36), corners, routing
   PASS  constrained, exceptions, clocks, sdc, drc (3 of 3)
   FAIL  crossings    180 crossings with no [[crossing]] entry
   ERROR power, ir    power.workload is plusargs, or one of the bench's runs: test=single
   FAIL  coverage     lines 87.8 %, branches 83.7 % (at least 90)
   FAIL  gatesim      synth/test=single and final/test=single: data 0 where 0x82f6bc16501e8e04
   FAIL  rtl          1765 of 8028 registers' next states differ from the RTL
   FAIL  mutants      70 %, 21 of 30 caught (at least 85)
   ERROR goals        no figure bench_cycles_per_squaring
   figures: setup_slack_ns=0.062 hold_slack_ns=0.0096 cell_area_um2=8596.5
            core_area_um2=22166 synth_cells=54057

Diagnosis and fixes
-------------------

- crossings: the bridge's handshake, its held fields and the reset
  synchronizers had no entries. They are listed now, with reasons, and a
  run of the check alone on the same netlist passes 8 of 8.
- power, ir and goals: only the single run was listed, so there was no
  workload run and no cycle figure. design.json now lists all twelve runs.
- gatesim and rtl: the layout is older than the fix of the transfer port
  (configuration writes were given to the form input during RECV, so D and L
  were never written), and the RTL changed again after it. Both need a new
  layout of the current RTL.
- coverage and mutants: with one run of twelve, many branches and mutants
  were out of reach. They are judged again with every run listed.

Timing met at every corner and mode on this layout, with 62 ps of setup and
10 ps of hold slack. DRC found no marker outside the rules that stock blocks
break.
