==============================================
Run signoff_3: make signoff from a clean clone
==============================================

1 Setup
=======

``make signoff RECORD=--record THREADS=8 SIGNOFF_JOBS=4`` started at 03:50
on a clean clone of commit ``aa20d68`` with an empty build folder, at nice
5, beside the second-bin work on run signoff_2's databases. Every stage of
both levels up to the top's detailed route has the same inputs as in run
signoff_2 (commit ``5866f46`` differs from ``aa20d68`` only in records).
The clone was not moved. Stages are content-hashed, so the run goes on in a
later session from the stage it had reached; this record holds what had
run when it was written.

2 Partition
===========

Flow to views in about 40 minutes (stage times in seconds: synth 31,
floorplan 28, gpl 37, place 16, cts 70, grt 205, route 1,888, eco 89,
final 47, views 84), then both sign-off runs beside the top's flow::

    SIGNOFF PASS gyre_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... power_mw=62.738 period_ns=0.98 setup_slack_ns=0.06615 hold_slack_ns=0.005561 timed_endpoints=9482 exceptions=4 excepted_endpoints=0
    [round1] done in 159 s
    SIGNOFF PASS gyre_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=64.264 period_ns=0.9412 setup_slack_ns=0.029894 hold_slack_ns=0.005561 timed_endpoints=9482 exceptions=4 excepted_endpoints=0 eco_touched_pct=0

Every figure equals run signoff_2's, the synthesized netlist and the
routed DEF are the same files byte for byte (md5), and the ECO round again
touched nothing.

3 Top
=====

Stage times in seconds: synth 100, floorplan 212, gpl 283, place 78,
cts 1,289, grt 2,777 (the global route ran beside the second bin's
sign-off of run signoff_2). The synthesized netlist equals signoff_2's,
and the tree and global-route stages report the same figures::

    cts: gate clock pins 451.7 ps mean (427.9 to 485.2), gated registers 491.9 ps mean (461.5 to 528.8), ungated 487.8 ps mean (473.3 to 530.6)
    grt at 980.4 ps (SS): setup WNS -82.1 ps TNS -122.9 ps, hold WNS 20.8 ps TNS 0.0 ps
    grt at 980.4 ps (FF): setup WNS 121.6 ps TNS 0.0 ps, hold WNS -62.0 ps TNS -62.0 ps

The detailed route started at 05:50 and was held at once (SIGSTOP), and
kept held, while the second bin's runs on signoff_2's top took the memory:
a top's detailed route takes about 27 GB and a top's sign-off with its DRC
jobs 10 to 15 GB of the machine's 47 GB, and two sign-offs ran side by
side. The hold was lifted at 09:16, once those runs had ended, and the
detailed route went on. The top's detailed route, post-route stage, final
database, views and sign-off, the top's ECO rounds and second-bin sign-off,
the own scripts and flat timing of this run had not ended when this record
was written.

4 End of the run
================

The run did not go on: its build folder was gone when the next session
began, with the rest of the build cache. The release run was made again
from an empty folder as run signoff_4 (runs/signoff_4.rst).
