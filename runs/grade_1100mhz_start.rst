Release 2.1 timed at 1.1 GHz
============================

Release 2.1's routed layout (``runs/release_2_1.sha256``) was timed at the
1.1 GHz grade's period of 909 ps with everything else as signed off. Two runs
read it: sign-off's timing check with the 1.1 GHz configuration, and ``make
paths`` on the layout and parasitics of the 2.1 record run at 1 GHz, which
are the same wires::

   signoff run signoff/squaring_engine_1100mhz.toml --only slack -j 4 --out build/signoff/start_1100mhz

   FAIL  slack        35 of 36 items passed, 609 s
         fail setup/func/SS: -0.055629 ns (at least 0), form_out_ready to u_output/stream_count[2]$_SDFF_PP0_/D;
              402 of 23660 endpoints miss, by 7.444 ns in all
   figures: period_ns=0.909 setup_slack_ns=-0.055629 hold_slack_ns=0.00881

   make paths GRADE=1100mhz SIGNOFF_OUT=build/signoff/squaring_engine_1ghz

Hold does not depend on the period and stays at +8.8 ps at FF, with the
SRAM inputs at +21.2 ps. ``scripts/gating_slack.py`` on the sign-off run gives
the worst clock-gating setup check at +12.7 ps (SS) and the worst gate hold at
+67.8 ps (FF).

Worst path of each class
------------------------

Depth counts the launching register and every cell after it, the Vt mix
counts those cells as LVT, RVT and SLVT, and the wire share is the part of the
delay after the launching register that lies in wires. Failing counts the
class's endpoints with negative setup slack. The classes overlap where one
register set lies inside another (division inside stream control). Bank
writes (the division's quotient digits into the bank entry register) and the
ALU had no class before, and ``flow/path_classes.tcl`` now times them.

===================  ========  =======  ========  ========  ====  =============================================
class                slack ps  failing  depth     L/R/SL    wire  lever
===================  ========  =======  ========  ========  ====  =============================================
Lehmer loop          -38.0     78       24        14/1/9    0%    SLVT and sizing in the loop's step
multiply array       -45.9     137      15        3/11/1    0%    LVT and SLVT for the RVT partial products
bank writes          -32.6     69       22        5/2/15    1%    synthesis and repair at 909 ps
stream control       -35.7     10       22        6/5/11    3%    synthesis and repair at 909 ps
division             -15.9     21       22        8/1/13    2%    synthesis and repair at 909 ps
SRAM inputs          -14.8     7        20        1/5/14    2%    repair at 909 ps
sequencer            -14.1     5        26        18/0/8    1%    synthesis and repair at 909 ps
ALU                  -6.3      1        12        6/5/1     4%    repair at 909 ps
form inputs          -55.6     74       11        1/7/3     2%    RTL: ready selects among computed next states
ready to flags       +66.2     0        6         0/6/0     2%    none
form outputs         +89.5     0        3         0/2/1     2%    none
clock-gating setup   +12.7     0                                  none, watched
===================  ========  =======  ========  ========  ====  =============================================

The predictions (each class's 1 GHz slack less 91 ps) were -38, -46, -36,
-56, -16, -15 and -14 ps, and +13 ps for the gate checks (the two new classes
had no prediction). Every measured
figure lies within 1 ps of them, since no class's delay depends on the period.

The register classes are deep paths with almost no wire in them, sized by
synthesis and repair for 1,000 ps. The multiply array's worst path is still
11 of 15 cells RVT, and the Lehmer loop's is 9 of 24 SLVT. Closing these at
909 ps is a matter of building the block at 909 ps, with the faster cells
that synthesis and repair then choose, and is judged by the SLVT share (10.1%
in 2.1, limit 28%) and the power.

The form-input class is the port path from ``form_out_ready``. Its 74 failing
endpoints are the two upper bits of the output buffer's count and 72 payload
bits (64 data, 8 tag), all loaded on the ready handshake. The port's input delay is a fixed 470 ps
after the mean clock arrival, so the period's 91 ps fall entirely on the 386
ps of logic and wire behind the pin. Its trace and endpoint list are in
``runs/ready_path_trace.rst``.

The path tables of both runs are in ``runs/grade_1100mhz_start/``.
