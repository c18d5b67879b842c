Bench closure: speed, coverage and mutants
==========================================

The first whole sign-off judged the bench with only the single run listed,
and it failed coverage (87.8% of lines, 83.7% of branches) and the mutant
check (21 of 30 caught over all modules). With all twelve runs listed, the
runs together took about 172 s in Verilator, the workload alone about 81 s,
against the 40 s that the sign-off command allows for the whole bench.

Simulation speed
----------------

Verilator reported circular logic through one array in two modules::

   %Warning-UNOPTFLAT: rtl/multiply_csa_tree.sv:42:21: Signal unoptimizable: Circular
     combinational logic: 'squaring_engine_tb.dut.u_multiply.u_accumulate.stage'
   %Warning-UNOPTFLAT: rtl/limb_bit_length.sv:10:16: Signal unoptimizable: Circular
     combinational logic: 'squaring_engine_tb.dut.u_alu.u_track0.u_bits.position'

Each tree held all of its levels in one unpacked array, so every level read
and wrote the same signal. Verilator then treats the array as one node that
feeds itself and evaluates it again until it settles, in every lane of the
multiply array and in both length trackers of the limb ALU, on every edge.
Both trees now give every level its own signal inside the generate loop, and
each level reads only the one above it. The function is unchanged, and
Verilator now reports no circular logic anywhere in the bench. The datapath
unit tests pass at 2, 4 and 6 lanes in both simulators, and the integration
harness agrees with the model trace for trace on ``single.mem`` (859 lines)
and ``review.mem`` (10 forms, 7,552 lines).

=================  ===========  =====
runs in Verilator  before       after
=================  ===========  =====
workload           about 81 s   3.6 s
all twelve         about 172 s  9.5 s
=================  ===========  =====

No other run needed shortening. The workload (four 1,024-bit forms of 16
squarings) and the reset sweep of both_resets take 5.6 s of the 9.5 s.

Mutants
-------

The bench gained two checks from the interface description. Writes to every
read-only register and reads of CONTROL and LIMB_DATA_HI must complete with
``apb_pslverr`` high and read zero. A mutant of the APB decode (``paddr[2]``
stuck at 1 on the LIMB_DATA_HI match) fails the apb run on these checks::

   read LIMB_DATA_LO: pslverr 1, expected 0

An ITERATIONS write is also raced against the first limb of a form in each
of the 78 core cycles of the access, and an accepted write must see no limb
taken (43 of the 78 writes were accepted). On a local copy of the
configuration logic that performs the write without waiting for the hold or
for busy, the apb run fails with::

   ITERATIONS write accepted while a form started in core cycle 32 of it

It does not catch the survivor in the configuration hold below, which the
RTL guards twice.

The first column below is the first whole sign-off with the single run. The
second has all twelve runs and the refused-access checks, and the third adds
the race. Both mutant runs drew from the working tree, which also held
changes to the sequencer and stream control in progress.

====================================  ===========  ===========  ===========
figure                                first        all runs     final bench
====================================  ===========  ===========  ===========
mutants caught, all modules           21 of 30     26 of 30     26 of 30
mutants caught, control logic         18 of 20     19 of 20     19 of 20
lines covered                         87.8%        95.3%        95.7%
branches covered                      83.7%        94.3%        94.5%
====================================  ===========  ===========  ===========

In the final draw the proof set aside the stuck ``empty`` flag of the
matrix queue in ``cofactor_store`` as changing no output, and drew a
mutant of the domain bridge in its place. The mutants that survive every
run:

=======================================  ====================================
mutant                                   why no run catches it
=======================================  ====================================
``sequencer_fetch``: the branch          The predicted target only saves a
prediction target compare                fetch cycle, so a wrong prediction
                                         costs time and changes no result.
``lehmer_lza``: one term of the          The anticipator may be one position
leading-zero anticipator stuck at 0      off and the alignment corrects it.
``domain_bridge``: ``busy`` held low     Shows only when an APB reset
in the core half of the handshake        abandons a core access that the
                                         core has not answered within the
                                         80 ns of the reset. Every core
                                         access of the runs is answered in
                                         a few core cycles.
``limb_bit_length`` in the second        A wrong bit length in this tracker
length tracker: one position bit         moves only a loop decision that the
inverted                                 following steps correct.
``sequencer_config``: ``busy`` stuck     The hold closes ``form_in_ready``
at 0 in the configuration hold           before a form can start, and
                                         ``perform`` also requires not busy.
=======================================  ====================================

Coverage
--------

Coverage with all twelve runs reached 95.3% of lines and 94.3% of branches,
and 95.7% and 94.5% with the final bench, so no exclusion was added. What remains unreached is mostly the deferred
cofactor update (the matrix queue of ``cofactor_store``, the PUSHM and POPM
paths of ``stream_control`` and the background queue of the sequencer),
which no run reaches with the current microcode, the microcode conditions
and ROM words that no program path takes, and the defensive defaults of
full case statements.

Not checked
-----------

The before figures for speed come from the earlier build with the array
trees and were not measured again. The workload prints
``FIGURE cycles_per_squaring 5715`` on the current RTL, above the
specification's 3,000, which is outside this bench work. Gate-level runs of
the bench were not repeated.
