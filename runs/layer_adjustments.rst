Layer adjustments for global routing
====================================

The first settings cut the global routing capacity by layer (M2 0.50, M3
0.35, M4 0.25, M5 and M6 0.20, M7 0.15), on the reasoning that M2 and M3
lose most tracks to pin access. The congestion map of the full block's first
route did not bear that out. It had eight gcell edges over the cut, all of
them horizontal: on the west side of the multiply array (x = 68 um, y = 46 to
50 um), in the centre (x = 89.5 um) and over the south bank of the east
column (x = 150 um), where the macros block M1 to M4 and M6 is the only
horizontal layer left::

   violation type: Horizontal congestion
     comment: capacity:6 usage:7 congestion:1
     bbox = (149.9100, 34.7700) - (150.4800, 35.3400) on Layer -

The layer usage stayed under 40% on every layer (M4 was the fullest), so
the cuts were compared on the placed design with its clock tree (the
checkpoint ``8_cts.odb`` of the full block). Each global route ran with the
same repair-free settings, and three of them were routed in detail on two
threads. The router's report of the tightest gcell against what detailed
routing can fill was the measure.

============================  =========  ==========  ==========  =========  ===========  ==========
cut                           edges      tightest    die over    global     violations   detailed
                              over cut   gcell       100%        wire um    first pass   time
============================  =========  ==========  ==========  =========  ===========  ==========
none                          0          118%        0.5%        572,383    5,980        38 s
by layer (first settings)     8          104%        0.4%        573,236    5,850        33 s
0.20 on every layer           1          104%        0.3%        572,564
0.25 on every layer           0          99%         0.0%        572,965
0.30 on every layer           3          97%         0.0%        573,600    5,866        36 s
============================  =========  ==========  ==========  =========  ===========  ==========

Without a cut the tightest gcells lie over the east bank column, at
(134.5, 33.1) um. With 0.30 the few edges over the cut are on the west side
of the multiply array, and the tightest gcell is at (74.1, 45.6) um.

Every detailed route had no violation left from its sixth pass on, within
0.1% of the same wire
length (445,644 to 445,905 um) and with setup slack on the global-route
estimates within 2 ps (+20 to +22 ps). On the trial placement the same
comparison gave 1.8% of the die over 100% with no cut, 1.2% with the first
settings, none at 0.30, and at 0.40 none either but 250 gcell edges over the
cut and 1.3% more wire.

The flow now cuts every layer by 0.30. It is the setting at which the global
routes first leave a margin everywhere, so the parasitics on which the
global-route repair times the design match the detailed wires, and it keeps
a margin of 3% for the repair's buffers. The detailed router's time did not
decide it: the three routes differ by less than the spread between runs on
a shared machine.

Its rows in the run table give setup and hold on the global-route
estimates, before any repair.

Not run
-------

The cuts were not compared at other placement seeds, and the effect on
sign-off timing was measured only for the chosen setting (see "Back end on
the full block").
