The ready path from release 2.0 to release 2.1
==============================================

``form_out_ready`` enters on the east edge at y 45.8 um. It is the lowest pin
of the result port, whose pins reach up to ``form_out_data[63]`` at y 122.6 um.
Inside ``form_output`` the port drives the buffer pop, ``stream_count != 0``
and ``!form_out_valid | form_out_ready``, and the pop loads the output buffer's
count and read pointer, ``form_out_valid`` and the 74 payload registers. The
port also reaches ``ready_seen`` and the two result flags without the pop. Its
input delay is 470 ps after the register nearest the mean ``core_clk``
arrival, so a shorter period falls entirely on the cells and wires behind the
pin.

At 1 GHz the form-input class had +95.8 ps in release 2.0, to
``form_out_data[17]``, and +35.4 ps in release 2.1, to ``stream_count[2]``.
At 909 ps release 2.1 misses by 55.6 ps. The count itself lost 69.2 ps and the
worst payload bit 42.7 ps. The port's own fan-out tree got faster, and both
losses lie behind the pop gate.

How the two layouts were timed
------------------------------

Both layouts were timed with one timer, one extraction and the same
constraints. Release 2.0's sign-off parasitics no longer exist, so sign-off's
extraction was run again on its layout, from a checkout of 4092b3f whose
``build/flow`` links to release 2.0's layout (DEF SHA-256 ``36237b16...``, as
in its release hash record), into a scratch folder ``$OUT`` outside the checkouts::

   signoff run signoff/squaring_engine_1ghz.toml --only parasitics --out $OUT/signoff_2_0 -j 4

   PASS  parasitics   3 of 3 items passed, 665 s

Its SS item reads ``0 of 82146 loaded nets have no or partial parasitics
(unrouted or open?)``. Release 2.1's layout (DEF ``698779fa...``) went through the same check from a
checkout of 4a8a484 and passed in 557 s. Its new SPEF equals the one of its
release sign-off in every line but the date.

``scripts/port_endpoints.tcl`` loads the layout as ``flow/path_classes.tcl``
does and reads the same environment variables, with ``PORT`` naming the port
(``form_out_ready`` by default). It walks the port's cone through the netlist up to registers,
macros, clock gates and output ports, times the worst path from the port to
each endpoint, and fails when the cone and the timer list different endpoints.
It then groups the endpoints by register, breaks down the worst path of each
group, fails when the stages do not add up to the timer's slack within
0.05 ps, and writes the port's fan-out tree. Four runs covered both releases
at 1,000 ps and 909 ps at SS, one thread each, from a checkout of each
release::

   CORNER=ss MODE=func PORT=form_out_ready CORE_PERIOD_PS=909 FLOW_DIR=build/flow PATHS_DIR=$OUT/paths/2_1/909 \
     SIGNOFF_LAYOUT=$OUT/signoff_2_1/layout/final.odb SPEF=$OUT/signoff_2_1/parasitics/SS.spef \
     openroad -no_init -no_splash -threads 1 -exit scripts/port_endpoints.tcl

   endpoints: form_out_ready reaches 84 endpoints through 261 cells
   endpoints: every endpoint of the cone has a timed path
   endpoints: stream_count 3 endpoints, worst -55.6 ps
   endpoints: payload 74 endpoints, worst -37.2 ps

You can list the endpoints of any other input port of a layout that sign-off
exported in the same way, with ``PORT`` naming it. Release 2.0's cone has the
same 84 endpoints, through 263 cells. Each endpoint's slack at 909 ps is its
slack at 1 GHz less exactly 91.0 ps in both releases, since nothing behind the
pin depends on the period. Release 2.0's worst at 1 GHz comes out at
+96.5 ps to ``form_out_data[17]``, 0.7 ps above its own release record, with
the budget now counted from ``u_alu/result_last_q`` in place of
``u_input/port_data[58]``.

The script stopped, as it should, on two bad inputs: release 2.0's SPEF read
onto release 2.1's database (``endpoints: 69655 drivers of .../SS.spef are
partly unannotated``) and a port that the layout lacks (``endpoints: the
layout has no port form_out_redy``). The hold script below stopped likewise on
a buffer that the layout lacks (``hold: the layout has no cell hold99999``).

Endpoints at 909 ps
-------------------

Release 2.1 fails 74 of the port's 84 endpoints at 909 ps: ``stream_count[1]``
and ``stream_count[2]``, the 64 data bits and the 8 tag bits.
``form_out_last``, ``form_out_error``, the read pointer, ``form_out_valid``,
the flags and ``ready_seen`` pass. Release 2.0 passes every endpoint at 909 ps,
the worst at +5.5 ps. The slacks are setup slacks at SS in ps.

===================  =========  =========  ===========  =========  ===========  =============
Group                Endpoints  2.0 worst  2.0 failing  2.1 worst  2.1 failing  2.1 y (um)
===================  =========  =========  ===========  =========  ===========  =============
stream_count         3          +13.6      0            -55.6      2            80.1 to 81.1
stream_read_pointer  3          +37.9      0            +51.9      0            77.9 to 78.7
form_out_valid       1          +95.3      0            +31.3      0            74.7
payload              74         +5.5       0            -37.2      72           57.6 to 107.3
result_sent          1          +184.6     0            +107.7     0            51.4
result_error_sent    1          +46.7      0            +66.2      0            53.6
ready_seen           1          +233.4     0            +174.7     0            74.1
===================  =========  =========  ===========  =========  ===========  =============

Every endpoint, with the row of its register (y) in each layout:

===================  ======================  ==========  ===========  ==========  ===========  ==========  ==========
Group                Register                2.0, 1 GHz  2.0, 909 ps  2.1, 1 GHz  2.1, 909 ps  2.0 y (um)  2.1 y (um)
===================  ======================  ==========  ===========  ==========  ===========  ==========  ==========
stream_count         stream_count[0]         +144.8      +53.8        +152.1      +61.1        78.4        80.3
stream_count         stream_count[1]         +123.4      +32.4        +84.6       -6.4         77.9        81.1
stream_count         stream_count[2]         +104.6      +13.6        +35.4       -55.6        77.4        80.1
stream_read_pointer  stream_read_pointer[0]  +184.8      +93.8        +149.3      +58.3        65.2        78.4
stream_read_pointer  stream_read_pointer[1]  +176.3      +85.3        +183.7      +92.7        64.4        77.9
stream_read_pointer  stream_read_pointer[2]  +128.9      +37.9        +142.9      +51.9        64.9        78.7
form_out_valid       form_out_valid          +186.3      +95.3        +122.3      +31.3        64.7        74.7
payload              form_out_data[0]        +121.1      +30.1        +60.9       -30.1        57.4        65.2
payload              form_out_data[1]        +121.4      +30.4        +62.9       -28.1        58.7        59.3
payload              form_out_data[2]        +121.4      +30.4        +64.2       -26.8        62.0        58.2
payload              form_out_data[3]        +122.0      +31.0        +63.3       -27.7        60.9        60.6
payload              form_out_data[4]        +121.7      +30.7        +62.5       -28.5        60.3        60.3
payload              form_out_data[5]        +123.1      +32.1        +65.0       -26.0        66.0        66.0
payload              form_out_data[6]        +117.2      +26.2        +62.2       -28.8        67.1        59.5
payload              form_out_data[7]        +122.6      +31.6        +68.8       -22.2        65.2        70.3
payload              form_out_data[8]        +123.8      +32.8        +66.0       -25.0        67.6        68.2
payload              form_out_data[9]        +118.5      +27.5        +64.4       -26.6        68.7        66.8
payload              form_out_data[10]       +117.5      +26.5        +70.0       -21.0        70.3        70.9
payload              form_out_data[11]       +117.6      +26.6        +65.8       -25.2        69.5        72.5
payload              form_out_data[12]       +119.5      +28.5        +67.0       -24.0        72.0        70.3
payload              form_out_data[13]       +120.5      +29.5        +67.4       -23.6        72.8        71.1
payload              form_out_data[14]       +119.6      +28.6        +68.2       -22.8        73.6        73.0
payload              form_out_data[15]       +98.8       +7.8         +68.2       -22.8        74.7        75.5
payload              form_out_data[16]       +126.7      +35.7        +67.4       -23.6        71.7        74.7
payload              form_out_data[17]       +96.5       +5.5         +70.8       -20.2        76.0        76.5
payload              form_out_data[18]       +98.0       +7.0         +70.4       -20.6        77.1        74.4
payload              form_out_data[19]       +117.9      +26.9        +88.1       -2.9         80.6        77.6
payload              form_out_data[20]       +97.7       +6.7         +88.3       -2.7         75.7        80.3
payload              form_out_data[21]       +119.8      +28.8        +69.3       -21.7        79.2        77.4
payload              form_out_data[22]       +117.3      +26.3        +80.9       -10.1        81.1        81.9
payload              form_out_data[23]       +115.6      +24.6        +74.4       -16.6        83.0        83.8
payload              form_out_data[24]       +117.5      +26.5        +69.8       -21.2        78.4        83.8
payload              form_out_data[25]       +120.0      +29.0        +87.5       -3.5         80.1        79.5
payload              form_out_data[26]       +117.0      +26.0        +87.7       -3.3         85.7        82.8
payload              form_out_data[27]       +122.7      +31.7        +84.6       -6.4         84.9        83.0
payload              form_out_data[28]       +112.5      +21.5        +75.4       -15.6        86.8        85.5
payload              form_out_data[29]       +119.9      +28.9        +73.0       -18.0        87.9        86.8
payload              form_out_data[30]       +114.5      +23.5        +65.6       -25.4        84.1        87.9
payload              form_out_data[31]       +117.2      +26.2        +67.0       -24.0        94.9        90.0
payload              form_out_data[32]       +112.1      +21.1        +65.2       -25.8        91.7        89.0
payload              form_out_data[33]       +121.8      +30.8        +69.9       -21.1        87.6        92.2
payload              form_out_data[34]       +115.8      +24.8        +81.8       -9.2         89.8        81.9
payload              form_out_data[35]       +113.9      +22.9        +63.0       -28.0        91.9        94.1
payload              form_out_data[36]       +120.2      +29.2        +70.3       -20.7        94.1        92.7
payload              form_out_data[37]       +114.1      +23.1        +71.0       -20.0        102.2       94.1
payload              form_out_data[38]       +117.9      +26.9        +63.1       -27.9        99.2        103.5
payload              form_out_data[39]       +117.3      +26.3        +71.6       -19.4        99.0        89.0
payload              form_out_data[40]       +116.3      +25.3        +58.1       -32.9        81.9        99.5
payload              form_out_data[41]       +115.3      +24.3        +66.7       -24.3        109.8       103.3
payload              form_out_data[42]       +114.1      +23.1        +63.2       -27.8        93.6        101.7
payload              form_out_data[43]       +102.3      +11.3        +65.2       -25.8        101.7       97.3
payload              form_out_data[44]       +115.6      +24.6        +63.9       -27.1        111.4       103.5
payload              form_out_data[45]       +112.6      +21.6        +66.5       -24.5        103.8       83.3
payload              form_out_data[46]       +111.4      +20.4        +69.4       -21.6        106.0       97.6
payload              form_out_data[47]       +101.5      +10.5        +63.5       -27.5        101.9       105.7
payload              form_out_data[48]       +113.5      +22.5        +67.3       -23.7        114.3       96.0
payload              form_out_data[49]       +120.9      +29.9        +68.5       -22.5        91.1        86.8
payload              form_out_data[50]       +113.7      +22.7        +57.9       -33.1        114.6       106.8
payload              form_out_data[51]       +117.8      +26.8        +68.3       -22.7        97.6        91.4
payload              form_out_data[52]       +117.7      +26.7        +69.7       -21.3        97.1        99.0
payload              form_out_data[53]       +112.5      +21.5        +70.3       -20.7        113.0       90.6
payload              form_out_data[54]       +109.3      +18.3        +56.9       -34.1        111.6       106.5
payload              form_out_data[55]       +113.3      +22.3        +67.7       -23.3        116.0       94.9
payload              form_out_data[56]       +115.6      +24.6        +63.5       -27.5        105.2       90.6
payload              form_out_data[57]       +119.4      +28.4        +70.8       -20.2        95.4        87.6
payload              form_out_data[58]       +117.2      +26.2        +59.1       -31.9        116.8       100.0
payload              form_out_data[59]       +115.2      +24.2        +63.5       -27.5        112.5       107.3
payload              form_out_data[60]       +112.8      +21.8        +59.5       -31.5        113.5       107.1
payload              form_out_data[61]       +114.8      +23.8        +62.7       -28.3        107.9       106.2
payload              form_out_data[62]       +113.2      +22.2        +53.8       -37.2        90.6        104.6
payload              form_out_data[63]       +121.8      +30.8        +63.5       -27.5        89.2        98.7
payload              form_out_error          +172.8      +81.8        +146.4      +55.4        62.5        75.5
payload              form_out_last           +174.3      +83.3        +147.1      +56.1        61.7        75.2
payload              form_out_tag[0]         +111.1      +20.1        +60.7       -30.3        47.7        60.1
payload              form_out_tag[1]         +116.2      +25.2        +60.3       -30.7        47.9        65.5
payload              form_out_tag[2]         +110.6      +19.6        +64.8       -26.2        50.1        69.3
payload              form_out_tag[3]         +133.4      +42.4        +64.5       -26.5        55.2        57.6
payload              form_out_tag[4]         +131.3      +40.3        +59.3       -31.7        54.4        62.2
payload              form_out_tag[5]         +110.5      +19.5        +59.2       -31.8        48.7        63.9
payload              form_out_tag[6]         +110.4      +19.4        +63.7       -27.3        52.0        59.0
payload              form_out_tag[7]         +112.2      +21.2        +66.8       -24.2        53.6        67.9
result_sent          result_sent             +275.6      +184.6       +198.7      +107.7       63.3        51.4
result_error_sent    result_error_sent       +137.7      +46.7        +157.2      +66.2        62.0        53.6
ready_seen           ready_seen              +324.4      +233.4       +265.7      +174.7       64.4        74.1
===================  ======================  ==========  ===========  ==========  ===========  ==========  ==========

Worst path of each group
------------------------

The reference is the late clock arrival at the register that the port's budget
counts from. In release 2.1 that is ``u_multiply/retire_sum[68]``, behind two
clock gates (254.7 ps), and in release 2.0 ``u_alu/result_last_q``, behind one
(236.8 ps). The capture is the early arrival at the endpoint's clock pin. The
external delay (470 ps) and the uncertainty (35 ps) are the same in every row.
Tree counts the buffers from the pin to the first logic cell except hold
buffers, hold counts the hold buffers wherever they sit, and repair counts the
buffers and the repair's inverter pairs after the first logic cell. The trunk
is everything from the pin to the input of the first logic cell, wires
included, and its share is of the data path from the pin to D. Distance adds up
the Manhattan distance between the cells of the path. All figures are in ps,
at SS and 909 ps.

Release 2.1:

===================  ======  =========  =======  ====  =====  =====  ======  =====  =====  =====  =====  =====  =============  ======
Group                Worst   Reference  Capture  Tree  Hold   Logic  Repair  Wires  Setup  Trunk  Share  Data   Distance (um)  L/R/SL
===================  ======  =========  =======  ====  =====  =====  ======  =====  =====  =====  =====  =====  =============  ======
stream_count         -55.6   254.7      212.5    43.1  58.3   251.9  24.6    8.4    31.3   73.7   19%    386.2  53.0           1/7/3
stream_read_pointer  +51.9   254.7      212.5    43.1  58.3   92.2   73.6    9.4    33.3   73.7   27%    276.6  51.8           1/4/3
form_out_valid       +31.3   254.7      213.8    43.5  102.2  98.3   68.2    7.3    12.5   78.1   24%    319.4  46.1           0/6/3
payload              -37.2   254.7      210.2    43.1  58.3   180.9  78.1    16.4   19.9   73.7   20%    376.8  77.3           0/5/5
result_sent          +107.7  254.7      211.0    43.1  104.0  59.7   0.0     7.7    38.1   154.6  72%    214.5  69.2           0/5/0
result_error_sent    +66.2   254.7      210.5    43.1  104.0  104.7  0.0     8.4    33.5   154.6  59%    260.2  84.0           0/6/0
ready_seen           +174.7  254.7      213.8    43.1  104.0  0.0    0.0     5.6    35.8   152.7  100%   152.7  41.8           0/4/0
===================  ======  =========  =======  ====  =====  =====  ======  =====  =====  =====  =====  =====  =============  ======

Release 2.0:

===================  ======  =========  =======  ====  ====  =====  ======  =====  =====  =====  =====  =====  =============  ======
Group                Worst   Reference  Capture  Tree  Hold  Logic  Repair  Wires  Setup  Trunk  Share  Data   Distance (um)  L/R/SL
===================  ======  =========  =======  ====  ====  =====  ======  =====  =====  =====  =====  =====  =============  ======
stream_count         +13.6   236.8      194.2    20.8  82.1  218.5  0.0     9.0    17.5   108.5  33%    330.3  51.1           0/2/8
stream_read_pointer  +37.9   236.8      193.1    20.8  82.1  182.1  0.0     7.2    30.2   108.5  37%    292.1  39.2           0/5/4
form_out_valid       +95.3   236.8      193.5    20.8  82.1  138.8  0.0     7.2    16.6   108.5  44%    248.8  38.3           0/3/4
payload              +5.5    236.8      194.1    19.2  67.7  188.3  38.5    17.4   24.7   92.8   28%    331.1  52.6           0/4/6
result_sent          +184.6  236.8      193.9    19.2  67.7  50.6   0.0     5.7    33.1   92.5   65%    143.3  33.1           0/3/1
result_error_sent    +46.7   236.8      204.3    19.2  67.7  102.8  59.9    25.5   49.6   92.5   34%    275.2  142.9          1/4/1
ready_seen           +233.4  236.8      193.9    20.8  82.1  0.0    0.0     5.7    19.1   108.6  100%   108.6  34.9           0/2/1
===================  ======  =========  =======  ====  ====  =====  ======  =====  =====  =====  =====  =====  =============  ======

The worst payload bit is ``form_out_data[62]`` in release 2.1 and
``form_out_data[17]`` in release 2.0. Release 2.1 takes ``form_out_data[17]``
to -20.2 ps.

The port's fan-out tree
-----------------------

In release 2.1 four buffers carry the port to its first logic cells. The trunk
runs 11 um west from the pin to the port buffer and then 28.6 um north to the
pop's inverter. The flag branch runs north through two hold buffers and back
south to the flags' AND4 at y 48.5 um. The arrival at each buffer's output is
the late one at SS, counted from the pin.

=====  =============  =========  ======  ======  ======  ==========  ======================================
Level  Buffer         Cell       x (um)  y (um)  Fanout  After pin   Drives
=====  =============  =========  ======  ======  ======  ==========  ======================================
1      ``hold12074``  BUFx2 RVT  187.4   45.8    1       +31.5 ps    ``input7555``
2      ``input7555``  BUFx2 RVT  187.6   45.8    2       +75.0 ps    pop inverter at y 74.4, ``hold10490``
3      ``hold10490``  BUFx2 RVT  187.2   73.8    1       +117.2 ps   ``hold10491``
4      ``hold10491``  BUFx2 RVT  187.1   74.1    2       +158.5 ps   flags' AND4 at y 48.5, ``ready_seen``
=====  =============  =========  ======  ======  ======  ==========  ======================================

Release 2.0 had three buffers in a row at the pin: ``hold11125`` and
``hold11126`` (BUFx4 RVT) and ``input7563`` (BUFx6f SLVT, fanout 3), which drove
the pop's inverter at y 64.7 um, the flags' AND4 at y 62.2 um and
``ready_seen`` directly.

Every cell of the count and payload paths lies between x 185.4 and 191.3 um in
both layouts, so these paths run along the east strip from end to end. What
the strip costs is the run north. In release 2.1 the trunk to the pop gate
takes 73.7 ps, 19% of the data path to the count and 20% of that to the
payload. After the pop, the payload's select climbs from y 76.5 um to the
multiplexer at y 93.3 um through ``rebuffer2784`` (BUFx3 SLVT, 36 loads),
another 62.0 ps with its wires. Trunk and select together take 135.7 ps of
the worst payload path (36%) in release 2.1 against 140.9 ps (43%) in release
2.0.

Where the loss lies
-------------------

The paths are split at the same points in both layouts: the trunk, the pop
gate (inverter and AO21), the pop net's buffering up to the next gate
(``hold12072`` and ``rebuffer2658`` in release 2.1, none in release 2.0), and
the rest up to D. Times are in ps at SS and 909 ps, and the last column gives
each segment's effect on the slack.

``stream_count[2]``:

===============================  =======  =======  ==============
Segment                          2.0      2.1      Effect on slack
===============================  =======  =======  ==============
Reference clock (late)           236.8    254.7    -17.9
Trunk, pin to pop inverter       108.5    73.7     +34.8
Pop gate                         54.5     31.6     +22.9
Pop net buffering                0.0      60.2     -60.2
Adder, inverter and AND2 to D    167.3    220.6    -53.4
Capture clock (early)            194.2    212.5    +18.3
Library setup                    17.5     31.3     -13.8
Slack                            +13.6    -55.6    -69.2
===============================  =======  =======  ==============

Worst payload bit (``form_out_data[17]`` in 2.0, ``form_out_data[62]`` in 2.1):

===============================  =======  =======  ==============
Segment                          2.0      2.1      Effect on slack
===============================  =======  =======  ==============
Reference clock (late)           236.8    254.7    -17.9
Trunk, pin to pop inverter       92.8     73.7     +19.1
Pop gate                         53.2     31.6     +21.6
Pop net buffering                0.0      59.1     -59.1
Select, OR3 and its fan-out      90.5     110.9    -20.4
Multiplexer (OA332, NAND2) to D  94.6     101.5    -6.9
Capture clock (early)            194.1    210.2    +16.2
Library setup                    24.7     19.9     +4.8
Slack                            +5.5     -37.2    -42.7
===============================  =======  =======  ==============

The count's 69.2 ps come from four places (rounded):

- The counter's adder, inverter and AND2 cost 53.4 ps, and the setup at D
  13.8 ps more. In release 2.0 the path entered the global-route stage with
  +11.2 ps at 1 GHz, under the 20 ps setup margin of its repair, and left it
  with the three full adders and the AND2 in SLVT and the pop inverter
  upsized. Release 2.1 keeps the RVT cells that synthesis chose (1/7/3 on the
  path against 0/2/8), and its RVT AND2 delivers a rising edge at D, whose
  setup time is 31.3 ps against 17.5 ps for release 2.0's falling edge.
- The pop net costs 37.3 ps net. ``hold12072`` (33.1 ps) and ``rebuffer2658``
  (24.6 ps) now sit between the pop gate and its 13 loads, which release 2.0's
  AO21x2 drove itself. The pop gate, now an AO21x1 with two loads, got
  22.9 ps faster.
- The trunk is 34.8 ps faster. One BUFx2 hold buffer (25.2 ps) replaces two
  BUFx4 (82.1 ps), against a port buffer that went from BUFx6f SLVT (20.8 ps)
  to BUFx2 RVT (43.1 ps) and drives a run 9.7 um longer.
- The clocks gain 0.4 ps. The reference and the count's register both arrive
  about 18 ps later in release 2.1's clock tree.

The worst payload bit's 42.7 ps come from the same pop net (37.5 ps net), the
select's fan-out (20.4 ps, a BUFx3 for 36 loads where release 2.0 had an
INVx4 and CKINVDCx20 pair for 48) and the multiplexer (6.9 ps), against a
trunk 19.1 ps faster on the rising edge. The payload registers now clock
behind ``u_form_out_gate``, and their capture moved 1.7 ps less than the
reference, which costs 1.7 ps, while their setup is 4.8 ps shorter.

The shared part from the pin to the end of the pop net's buffering is 2.5 ps
slower for the count (163.1 to 165.5 ps) and 18.4 ps slower for the payload
(146.0 to 164.5 ps). The rest of the loss lies behind it, in the count's RVT
adder and in the payload's select buffering. A change to the count alone
therefore inherits little from the shared fan-out. Within that shared part,
the 33.1 ps of the pop net's hold buffer are not needed for hold at sign-off,
as the next section shows.

Hold buffers
------------

Both layouts carry two hold buffers on the path to the count, in different
places. The stage checkpoints of each release build give the cells after the
clock tree stage and in the final layout, and every change between the two
came at the global-route stage:

==============================  ===============================  ===============================
Cells                           2.0, clock tree, then final      2.1, clock tree, then final
==============================  ===============================  ===============================
Hold buffers on the trunk       two BUFx2, upsized to BUFx4      none, then ``hold12074`` BUFx2
Port buffer                     BUFx3 SLVT, then BUFx6f SLVT     BUFx3 SLVT, then BUFx2 RVT
Pop gate                        AO21x2 SLVT                      AO21x1 SLVT
Pop net                         no buffer                        ``rebuffer2658`` BUFx3 SLVT,
                                                                 then BUFx6f SLVT after
                                                                 ``hold12072`` BUFx2 RVT
Counter adder and AND2          RVT, then SLVT                   RVT
Flags and ``ready_seen``        on the trunk                     ``hold10490``, ``hold10491``
==============================  ===============================  ===============================

Release 2.0's clock tree stage put its two hold buffers on the trunk, where
the port buffer drove ``ready_seen`` directly, whose hold check read -23.3 ps
before that repair. Release 2.1's clock tree stage gave ``ready_seen`` and the
flags a branch of their own, and the trunk stayed clear until the global-route
stage. There the hold report before the repair gave, at FF, +5.00 ps from
``form_out_ready`` to ``form_out_valid`` and +5.34 ps to ``ready_seen``. The
budget then counted from ``u_stream/window0[208]``, at 140.3 ps early, and the
``u_output`` registers clocked at 173.3 ps late. Both checks were under the
flow's 10 ps hold margin, and the repair added ``hold12074`` and
``hold12072``.

At sign-off the two buffers leave more hold slack than the repair asked for. A
short script, ``scripts/hold_through.tcl``, times the worst hold path through each
buffer at FF on the sign-off parasitics and subtracts the buffer's own delay::

   hold: hold12074  BUFx2_ASAP7_75t_R      worst   30.3 ps, buffer  11.2 ps, without it   19.0 ps, form_out_ready to u_output/form_out_valid$_SDFFE_PP0P_/D
   hold: hold12072  BUFx2_ASAP7_75t_R      worst   57.4 ps, buffer  13.3 ps, without it   44.1 ps, form_out_ready to u_output/form_out_last$_SDFFE_PP0P_/D
   hold: hold11125  BUFx4_ASAP7_75t_R      worst   18.4 ps, buffer  16.5 ps, without it    1.9 ps, form_out_ready to u_output/ready_seen$_DFF_P_/D

Without ``hold12072`` the pop net would keep about 44 ps of hold slack at FF,
so its 33.1 ps of setup buy nothing at sign-off. Release 2.0's trunk buffers
are needed: without either of them, hold at FF would fall to about 2 ps, under
the 10 ps margin. Release 2.1 has 3,168 hold buffers in all against release
2.0's 1,248.

RTL
---

The count, the read pointer and the pop are the same RTL in both releases,
``stream_count <= stream_count + push - pop`` with the pop as above, so the
count's loss owes nothing to the RTL. Release 2.1 moved the payload registers
onto a gated clock, ``u_form_out_gate``, which opens on ``stream_count != 0``
or reset, and kept the pop as the select at D. Release 2.0 loaded them when
``!form_out_valid | form_out_ready`` and the pop were both true, which
synthesis also built as a select at D. The ready port therefore reaches the
payload through the same pop, OR3 and multiplexer in both releases, and the
RTL change shows only in the capture clock (1.7 ps). ``form_out_valid`` has a
block of its own in release 2.1 with the same next state.

Not checked
-----------

- The figures without a hold buffer are first estimates. Removing a buffer
  also changes the load on the cell before it.
- Only setup at SS was traced. TT, hold at SS and the 850 MHz grade were not
  timed.
- Whether release 2.1's path to the count entered its global-route setup
  repair under the 20 ps margin is not known, since that stage's reports list
  only the worst paths of each group.
- The stage history comes from the checkpoints of release 2.0's build and of
  the fresh-clone build of release 2.1, whose final DEFs equal the release
  hashes.
