=====================
Gyre-LTX Run Register
=====================

1 Runs
======

Every run of the flow that decided something is listed below, failed ones
too. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on
the typical-only SRAM views and 30 ps of setup uncertainty, with ideal
clocks and placement-estimated wires, so every slack is an estimate. Hold,
DRC and overflow columns stay empty until the level is routed.

============================  ==========  =========  ==========  ==========  ======  ========  ======  ============
Run                           Level       Stage      WNS (ps)    TNS (ps)    Hold    Overflow  DRC     Area (um2)
============================  ==========  =========  ==========  ==========  ======  ========  ======  ============
link_trial_placement          gyre_link   place      +108.1      0           n/r     n/r       n/r     11,268 die
top_strip_height              gyre_ltx    groute     n/r         n/r         n/r     0 (80 um  n/r     see record
                                                                                     and up)
top_trial_placement           gyre_ltx    place      -33.3       -83.1       n/r     n/r       n/r     96,097 die
top_trial_placement_2         gyre_ltx    place      +35.9       0           n/r     n/r       n/r     96,097 die
link_route                    gyre_link   final      +62.0       0           +5.7    0         0       11,268 die
link_route_2                  gyre_link   groute     +22.0       0           +20.3   0         n/r     11,268 die
link_route_3                  gyre_link   sign-off   +63.5       0           +12.0   0         0       11,402 die
link_route_4                  gyre_link   sign-off   +46.9       0           +4.6    0         0       11,268 die
top_route                     gyre_ltx    groute     -44.5       -177.2      -82.5   0         23,862  96,097 die
top_route_2                   gyre_ltx    groute     -106.3      -819.3      -70.6   0         n/r     96,097 die
top_route_2 (routed)          gyre_ltx    sign-off   -99.0       -1749       +6.9    0         0       96,097 die
top_route_3                   gyre_ltx    groute     +7.1        0           -43.3   0         n/r     96,097 die
top_route_3 (routed)          gyre_ltx    sign-off   -31.9       -1301       +4.1    0         0       96,097 die
top_route_4                   gyre_ltx    groute     -31.3       -48.0       -5.1    0         n/r     96,097 die
top_route_4 (routed)          gyre_ltx    route      -36.9       n/a         -4.1    0         0       96,097 die
link_eco_r0 (941.2 ps)        gyre_link   sign-off   +8.1        0           +4.6    0         0       11,268 die
link_eco_r1 (941.2 ps)        gyre_link   sign-off   +30.1       0           +4.3    0         0       11,268 die
top_route_4 (ECO pass 1)      gyre_ltx    route      -48.9       -701.8      -3.1    0         0       96,097 die
signoff_1                     gyre_link   sign-off   +66.2       0           +5.6    0         0       11,268 die
signoff_1 (941.2 ps)          gyre_link   sign-off   +29.9       0           +5.6    0         0       11,268 die
signoff_1                     gyre_ltx    groute     -96.0       -154.0      -27.6   0         n/r     96,097 die
top_eco_trial r0 (941.2 ps)   gyre_ltx    judged     -71.1       -13,780     +1.4    n/r       n/r     96,097 die
top_eco_trial r1 (941.2 ps)   gyre_ltx    sign-off   -38.1       -180.3      +4.1    n/r       n/r     96,097 die
signoff_1 (routed)            gyre_ltx    route      -25.6       n/a         -4.6    0         0       96,097 die
signoff_1                     gyre_ltx    sign-off   +1.7        0           +1.8    0         0       96,097 die
signoff_1 ECO r0 (941.2 ps)   gyre_ltx    judged     -37.5       -4,937.8    +2.8    0         0       96,097 die
signoff_1 ECO r1 (941.2 ps)   gyre_ltx    judged     -20.2       -90.4       +2.8    0         0       96,097 die
signoff_1 c4fa4b0 (routed)    gyre_ltx    route      +0.2        n/a         +2.8    0         0       96,097 die
signoff_1 c4fa4b0             gyre_ltx    sign-off   +0.2        0           +1.1    0         0       96,097 die
s1 c4fa4b0 ECO r0 (941.2)     gyre_ltx    judged     -39.0       -5,200.7    +2.8    0         0       96,097 die
s1 c4fa4b0 ECO r1 (941.2)     gyre_ltx    judged     -20.2       -90.2       +2.8    0         0       96,097 die
signoff_2                     gyre_link   sign-off   +66.2       0           +5.6    0         0       11,268 die
signoff_2 (941.2 ps)          gyre_link   sign-off   +29.9       0           +5.6    0         0       11,268 die
signoff_2                     gyre_ltx    groute     -82.1       -122.9      -62.0   0         n/r     96,097 die
signoff_2 (routed)            gyre_ltx    route      -25.1       n/a         -6.4    0         0       96,097 die
signoff_2 (post-route)        gyre_ltx    route      +7.3        n/a         +1.8    0         0       96,097 die
signoff_2                     gyre_ltx    sign-off   +7.3        0           +7.0    0         0       96,097 die
s2 ECO r0 (941.2)             gyre_ltx    judged     -31.9       -6,917.8    +7.0    0         0       96,097 die
s2 ECO r1 (941.2)             gyre_ltx    judged     -8.0        -18.8       +7.0    0         0       96,097 die
s2 ECO r2 (941.2)             gyre_ltx    judged     -3.2        -5.9        +7.6    0         0       96,097 die
s2 ECO r3 (941.2)             gyre_ltx    judged     +3.7        0           +7.6    0         0       96,097 die
signoff_2 ECO (941.2 ps)      gyre_ltx    sign-off   +3.7        0           +7.6    0         0       96,097 die
signoff_2 ECO r5 (941.2 ps)   gyre_ltx    sign-off   +3.7        0           +7.6    0         0       96,097 die
signoff_3                     gyre_link   sign-off   +66.2       0           +5.6    0         0       11,268 die
signoff_3 (941.2 ps)          gyre_link   sign-off   +29.9       0           +5.6    0         0       11,268 die
signoff_3                     gyre_ltx    groute     -82.1       -122.9      -62.0   0         n/r     96,097 die
signoff_4                     gyre_link   sign-off   +66.2       0           +5.6    0         0       11,268 die
signoff_4 (941.2 ps)          gyre_link   sign-off   +29.9       0           +5.6    0         0       11,268 die
signoff_4                     gyre_ltx    groute     -82.1       -122.9      -62.0   0         n/r     96,097 die
signoff_4 (routed)            gyre_ltx    route      -25.1       n/a         -6.4    0         0       96,097 die
signoff_4 (post-route)        gyre_ltx    route      +7.3        n/a         +1.8    0         0       96,097 die
signoff_4                     gyre_ltx    sign-off   +7.3        0           +7.0    0         0       96,097 die
signoff_4 ECO (941.2 ps)      gyre_ltx    sign-off   +3.7        0           +7.6    0         0       96,097 die
spares_1                      gyre_link   sign-off   +33.6       0           +7.3    0         0       11,268 die
spares_1 (941.2 ps)           gyre_link   sign-off   +20.0       0           +7.3    0         0       11,268 die
spares_1                      gyre_ltx    groute     -29.1       -64.7       -34.5   0         n/r     96,097 die
spares_1 (routed)             gyre_ltx    route      -35.7       n/a         -19.2   0         0       96,097 die
spares_1 (post-route)         gyre_ltx    route      +6.8        n/a         +2.6    0         0       96,097 die
mend_1                        gyre_link   sign-off   +28.7       0           +12.1   0         0       11,268 die
mend_1 (941.2 ps)             gyre_link   sign-off   +7.2        0           +12.1   0         0       11,268 die
mend_1                        gyre_ltx    groute     -95.6       -201.5      -55.7   0         n/r     96,097 die
mend_1 (routed)               gyre_ltx    route      -36.4       n/a         -26.9   0         0       96,097 die
mend_1 (post-route)           gyre_ltx    route      -23.5       n/a         +2.1    0         0       96,097 die
mend_1                        gyre_ltx    sign-off   -35.9       -62.6       +5.1    0         0       96,097 die
mend_2                        gyre_link   sign-off   +28.7       0           +12.1   0         0       11,268 die
mend_2 (941.2 ps)             gyre_link   sign-off   +7.2        0           +12.1   0         0       11,268 die
mend_2 (post-route)           gyre_ltx    route      +9.0        n/a         +1.9    0         0       96,097 die
mend_2                        gyre_ltx    sign-off   +3.5        0           +3.2    0         0       96,097 die
mend_2 ECO r5 (941.2 ps)      gyre_ltx    route      -2.3        -2.3        +5.9    0         0       96,097 die
mend_3 (941.2 ps)             gyre_link   sign-off   +7.5        0           +12.3   0         0       11,268 die
mend_3 ECO r2 (941.2 ps)      gyre_ltx    route      -8.7        -19.6       +5.8    0         0       96,097 die
mend_3 ECO r5 (941.2 ps)      gyre_ltx    route      +9.9        0           +5.8    0         0       96,097 die
mend_3 (941.2 ps)             gyre_ltx    sign-off   +9.9        0           +3.2    0         0       96,097 die
mend_4                        gyre_ltx    groute     -99.6       -825.3      -60.5   0         n/r     96,097 die
mend_4 (routed)               gyre_ltx    route      -49.3       n/a         -11.7   0         0       96,097 die
mend_4 (ECO pass 1)           gyre_ltx    route      -9.3        n/a         +3.5    0         n/a     96,097 die
signoff_5                     gyre_link   sign-off   +28.7       0           +12.1   0         0       11,268 die
signoff_5 (941.2 ps)          gyre_link   sign-off   +7.5        0           +12.3   0         0       11,268 die
signoff_5                     gyre_ltx    groute     -99.6       -825.3      -60.5   0         n/r     96,097 die
signoff_5 (routed)            gyre_ltx    route      -49.3       n/a         -11.7   0         0       96,097 die
signoff_5 (post-route)        gyre_ltx    route      +9.0        n/a         +2.9    0         0       96,097 die
signoff_6                     gyre_link   sign-off   +28.7       0           +12.1   0         0       11,268 die
signoff_6 (941.2 ps)          gyre_link   sign-off   +7.5        0           +12.3   0         0       11,268 die
signoff_6                     gyre_ltx    groute     -99.6       -825.3      -60.5   0         n/r     96,097 die
signoff_6 (routed)            gyre_ltx    route      -49.3       n/a         -11.7   0         0       96,097 die
signoff_6 (post-route)        gyre_ltx    route      +9.0        n/a         +2.9    0         0       96,097 die
s6 ECO r0 (941.2)             gyre_ltx    judged     -30.2       -4,895.5    +2.9    0         0       96,097 die
s6 ECO r1 (941.2)             gyre_ltx    judged     -29.7       -458.1      +2.9    0         0       96,097 die
signoff_7                     gyre_link   sign-off   +28.7       0           +12.1   0         0       11,268 die
signoff_7 (941.2 ps)          gyre_link   sign-off   +7.5        0           +12.3   0         0       11,268 die
signoff_7                     gyre_ltx    groute     -99.6       -825.3      -60.5   0         n/r     96,097 die
s7 r1b trial in (941.2)       gyre_ltx    judged     -88.5       -26,709.0   -11.6   0         0       96,097 die
============================  ==========  =========  ==========  ==========  ======  ========  ======  ============

``n/r`` means not reached. Routed runs give setup at the slow corner and
hold at the fast corner on extracted parasitics with the clock tree built,
and the DRC column counts the router's own markers (for top_route, after the
first pass of detailed routing, which was stopped). The die areas are
90.72 x 124.2 um for the partition and 438.4 x 219.2 um for the top. The
records are in this folder under the run names; link_route_2 to
link_route_4 are sections of link_route.rst, and top_route_2 of
top_route.rst. Runs link_eco_r0 and link_eco_r1 are the frozen database
of link_route_4 and its first ECO round, both at 941.2 ps, in the record of
run link_eco. The row top_route_4 (routed) gives the judging sessions of the
post-route stage on the extracted routed database, which report no TNS
(``n/a``) and read hold at FF with 20 ps of extra margin at the partitions'
inputs. The row top_route_4 (ECO pass 1) is the same
stage's judgement after its first pass of repair and rerouting, with TNS
from its two-corner session; the stage was stopped in its second pass
(top_route.rst, section 9.7). The signoff_1 rows come from one
``make signoff`` on an empty build folder (record signoff_1), whose top was
in detailed routing when the record was written. Runs top_eco_trial r0 and r1 are a trial of the top's ECO on a copy
of top_route_3's database, which is not the second bin's frozen base: r0
gives the round's judging sessions on the copy and r1 the timing checks of
sign-off after the first round of flavour swaps, which routed nothing,
both in ``top_eco.rst``. The rows signoff_1 (routed) and signoff_1 give
the top of that run before its post-route stage (judging sessions, as for
top_route_4) and at its sign-off (runs/signoff_1.rst, sections 4.3 and 4.4);
signoff_1 ECO r0 and r1 are the judging sessions of the top's first ECO
round on that base at 941.2 ps (top_eco.rst, section 7).
The rows signoff_1 c4fa4b0 give signoff_1's top after the post-route stage
of commit ``c4fa4b0`` (judging sessions after its first pass, then
sign-off; runs/signoff_1.rst, sections 5.2 and 5.3), and s1 c4fa4b0 ECO r0
and r1 the judging sessions of the top's first ECO round on it
(top_eco.rst, section 8). The signoff_2 rows come from the second
``make signoff`` on an empty build folder (runs/signoff_2.rst), whose top
went on at later commits in the same folder; its routed row
gives that stage's judging sessions, as for top_route_4. Its post-route
row gives the same stage's judgement after its second and last pass, and
the next row the top's sign-off (SIGNOFF PASS; record signoff_2,
section 6). The rows s2 ECO r0 and r1 are the judging sessions of the
top's first ECO round on signoff_2's top at 941.2 ps, under sign-off's
functional constraints (record top_eco, section 9), and s2 ECO r2 and r3
those of its second and third rounds (section 10); round 4 (hold at FF)
touched nothing. The row signoff_2 ECO is the sign-off of the top's second
bin after round 4 (SIGNOFF PASS gyre_ltx_eco; record top_eco, section 11),
and signoff_2 ECO r5 the sign-off with the release bars after round 5,
which gave SLVT to seven cells on the paths to ``scan_out[14]`` and
``[15]`` that flat timing had read at -4.6 ps (section 13).
The signoff_3 rows come from a third ``make signoff`` on a clean clone and
an empty build folder (runs/signoff_3.rst), which repeats signoff_2's
figures stage by stage; its top was held at the start of detailed routing.
Its build folder was lost before it went on. The signoff_4 rows come from
the release run, a fourth ``make signoff`` on a clean clone and an empty
build folder (runs/signoff_4.rst), with the same figures as signoff_2 at
every stage and sign-off; the row signoff_4 ECO is the top's second bin
after rounds 1 to 5. A second ``make signoff`` in the same folder, with
every stage up to date, gave the same sign-off figures on all four
configurations (runs/signoff_4.rst, section 7), so it has no rows of its
own.
The spares_1 rows come from the development run of release 1.1, which
adds spare cells to both levels (runs/link_spares.rst and
runs/top_spares.rst); the partition's rows are its sign-off in both bins,
and the top's its global route and the post-route stage's judging
sessions on the routed database and after its one pass.
The mend_1 rows come from the development run of the RTL with the pick and
timeout mends (runs/mend_1.rst), on the flow with spare cells. The
partition's rows are its sign-off in both bins. The top's are its global
route and the post-route stage's judging sessions on the routed database
and after its third and last pass, where two functional paths from a
partition's scan outputs to the block's ports still miss setup, and the
last its sign-off (SIGNOFF FAIL on those paths and on seven slew misses).
The mend_2 rows come from the development run that mends the post-route
stage and runs it again on run mend_1's routed top (runs/mend_2.rst). The
partition's rows are its sign-off in both bins again, with the bench that
tests the timeout count's stop; the top's are the post-route stage's
judging sessions after its third pass and its sign-off (SIGNOFF PASS),
and the last the judges of its fifth ECO round at 941.2 ps, which leave the
second bin open.
The mend_3 rows come from the development run that reworks both levels'
ECO rounds on run mend_2's base (runs/mend_3.rst): the partition's
second-bin sign-off after its new round 2, the judges of the top's rounds
2 and 5, and the top's second-bin sign-off (SIGNOFF PASS).
The mend_4 rows come from the development run that takes the top from the
tree stage on with the partitions' trunk routed on M6 and M7 and their
pins aimed at the middle of their registers (runs/mend_4.rst): its global
route, the post-route stage's judges of the routed database and after its
first pass. That pass's detailed route was not read for markers (DRC
n/a); the run ended in its second pass with its build folder.
The signoff_5 rows come from make signoff on a clean clone, moved to a
later commit in the top's post-route stage (runs/signoff_5.rst): the
partition's sign-off in both bins, the top's global route and the
post-route stage's judges of the routed database and after its third
pass, whose result the stage then removed for the router's error lines
in its log.
The signoff_6 rows come from a development run from an empty build folder
with the make targets of make signoff, moved from ``8f2b1e9`` to
``21120d1`` in the top's post-route stage (runs/signoff_6.rst): the
partition's sign-off in both bins, the top's global route and the
post-route stage's judges of the routed database and after its third and
last pass, and s6 ECO r0 and r1 the judges of the top's second bin at
941.2 ps before and after round 1.
The signoff_7 rows come from a development run from an empty build folder
at ``f334eea`` with the make targets of make signoff, stopped after the
top's detailed route (runs/signoff_7.rst): the partition's sign-off in
both bins and the top's global route, each with run signoff_6's figures,
and s7 r1b trial in the judges of a scratch copy of the top's routed
database at 941.2 ps, on which round 1b's steps were tried by hand.
