===================================================================
Run signoff_5: make signoff from a clean clone, main's RTL and flow
===================================================================

1 Setup
=======

``make signoff RECORD=--record THREADS=8 SIGNOFF_JOBS=8`` started at 22:23
on a clean clone of commit ``753399e`` with an empty build folder (the
build cache of runs mend_1 to mend_4 was gone). It is the first such run
of main's RTL (commit ``a3618d0``) and of the flow with the top's new tree
stage and trunk routing (``3c81c9a``) and the post-route stage's count of
routing violations (``753399e``). The clone was not moved. Stages are
content-hashed, so the run can go on in a later session from the stage it
had reached, if its folder is still there; this record holds what had run
when it was written.

2 Partition
===========

Not yet written.

3 Top
=====

Not yet written.
