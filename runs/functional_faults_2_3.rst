Functional faults of release 2.2
================================

Five functional faults were found in release 2.2's RTL and program by
simulations at the ports. Each was mended at its cause in commits 663fe39 to
96f7bdb, and each has a test in the top-level testbench or the model tests
that fails on release 2.2 and passes after the mend. This record gives the
runs that showed it.

Failures on release 2.2
-----------------------

The testbench of commit 96f7bdb was run with ``signoff run --only
design,bench`` on a clone of release 2.2 (5dd4dac), with release 2.2's
expected cycle counts, since those move with the first mend. The first run
kept every check. The second set ``QUIET_EDGES`` back to 3 and left out the
APB reset rule, so that the checks behind them were reached:

::

   run 1  malformed   tag 0x00 limb 0: data 0x0000000000000001, expected 0x0000000000000000
   run 1  apb         write CONTROL = 0x00000001: pslverr 1, expected 0
   run 1  core_reset  after a core reset and before the commit: form_in_ready 1, form_out_valid 1
   run 1  apb_reset   apb_pready high while the APB logic is in reset
   run 1  both_resets after a core reset and before the commit: form_in_ready 1, form_out_valid 0
   run 2  core_reset  LIMBS write of 5 set up 26.0 ns before the end of a core reset: pslverr 1, LIMBS 5
   run 2  apb_reset   ID read after an APB reset in FORMS_OUT read cycle 5: answered during the reset

``tests/model/test_paths.py --lanes 4`` with release 2.2's program failed
both new cases ("never reached fail_input"). On commit 96f7bdb every run of
``make bench`` and ``make bench-1100mhz`` passed (16 of 16 items) and the
model tests passed 7 of 7.

=====  =========================================  ===========================================
fault  cause                                      test
=====  =========================================  ===========================================
1      a repeated squaring skipped the entry      ``tests/cases/envelope.mem`` in the
       checks when bits(D) <= 1,024               malformed run; two cases of
                                                  ``test_paths.py``
2      the commit's answer kept the error flag    commit after a refused LIMBS write, and
       of the last refused write                  after a LIMB_DATA_HI write refused during
                                                  a form (apb run)
3      form_in_ready and form_out_valid stood     stream rule from the second core edge of
       for a cycle with the core in reset         every core reset (``QUIET_EDGES`` 2)
4      an answer set on the second edge of an     APB reset rule in every run, and an APB
       APB reset stood at the third and went to   reset in each of ten access cycles of a
       the next access                            FORMS_OUT read (apb_reset run)
5      the APB half refused on a twice            LIMBS write and commit set up 20 to 80 ns
       synchronized core reset while the core     before the end of a core reset, in 2 ns
       half performed the access                  steps (core_reset run)
=====  =========================================  ===========================================

Cycle counts
------------

Fault 1's mend sends every repeated squaring through the check phase and
the order test of the extended GCD, and removes five words of set-up from
the start of each form and a copy from the end of each squaring. Every
result of a single squaring takes 7 cycles fewer, error results of the
check phase 5 or 6 fewer, and each repeated squaring more. The sustained
workload, measured by the top-level testbench:

==========================  ==========  ==========
figure                      2.2         96f7bdb
==========================  ==========  ==========
cycles a squaring, LANES 4  2,803       2,831
cycles a squaring, LANES 2  4,195       4,222
model, RTL costs, LANES 4   2,812       2,839
model, RTL costs, LANES 2   4,173       4,200
==========================  ==========  ==========

The LANES 2 figure of the RTL comes from the same bench on a copy of the
RTL with ``LANES`` set to 2 in ``rtl/squaring_engine.sv``; its release 2.2
figure of 4,195 was measured the same way on a clone of 5dd4dac. The model figures are those of
``make cycles``. At 1.1 GHz the workload takes 2,573 ns a squaring, within
the grade's 2,600 ns.
