=============
Run link_eco
=============

1 Purpose
=========

Timing ECO of the link partition ``gyre_link`` to the second speed bin,
941.2 ps (1.0625 GHz), on the routed database that run link_route_4 signed off
at 980 ps. The frozen database, its GDS and its extraction were taken as they
are. The rounds were run with ``make link-eco-final THREADS=4``, and each was
signed off with ``signoff run signoff/gyre_link_eco.toml -j 4``, which holds
the partition to the locked limits, to a period of at most 0.9412 ns, and to
at most 3% of the frozen database's 13,655 placed cells touched.

The second bin's constraints (``constraints/gyre_link/eco_func.sdc`` and
``eco_shift.sdc``) take, at each port, the larger of the specification's
partition share (section 7.4) and the first bin's. The ``xb_`` inputs
therefore leave 50% of the period to the top instead of 40%, the ``cfg_``
ports and ``rst_sync_n`` 65% instead of 50%, and every shift-mode port
45.156% instead of 40%. The ``lnk_``, ``rev_``, test and scan ports keep the
first bin's shares, which add the top's pin path to the specification's.

2 Frozen database at 941.2 ps (link_eco_r0)
===========================================

The frozen database was first signed off at 941.2 ps as it stands
(``-D build=build/gyre_link --out build/signoff/link_eco_r0``). It met every
timing check. Setup fell from +46.9 ps at 980 ps to +8.1 ps, which is the
38.8 ps of the shorter period on a register-to-register path. The three
failures belong to the configuration, not to the layout::

    ERROR frozen       0 of 1 items passed, 10 s
            error run: frozen.start is the final layout itself
    ERROR goals        3 of 4 items passed, 0 s
            error eco_touched_pct: this run measured no figure cells_added; ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gyre_link_eco: run once with --record, and commit it
    SIGNOFF FAIL gyre_link_eco (not signed off): 27 passed; failed: frozen, goals, record; not applicable: antenna, rebuilt, levels, faults

The 15 setup endpoints within 40 ps of failing at SS all start at
``u_reverse_input.ack_seq[4]``. Its x1 scan flop drives 14 loads with 163 ps
of slew and takes 130 ps from clock to output, and the path continues
through two nets of 16 and 22 loads (``_17018_``, AO21x2, and ``place423``,
BUFx2) into ``u_window.replay_pointer`` and ``u_window.oldest``::

    14   12.7711    0.1631    0.1304    0.3866 ^ u_reverse_input.ack_seq[4]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     6    4.7221    0.0917    0.0836    0.4702 v _16886_/Y (INVx1_ASAP7_75t_R)
    ...
                                        0.0081   slack (MET)

Hold at FF was +4.6 ps, on the reverse channel input ``rev_credit[5]``, with
the next 46 endpoints under +10 ps on ``xb_data``, ``rev_credit`` and
``scan_in`` inputs.

3 Rounds
========

Each round is a script in ``eco/gyre_link`` that ``eco/scripts/round.sh``
runs on the database of the round before it. The round judges the slow and
the fast corner each in a session of its own, edits in a session that loads
both, legalizes only the new and the resized cells, and routes again. The
clock nets are marked dont_touch during the edits, every clock tree cell is
checked unchanged afterwards, and registers and clock gates cannot be
resized because their cells are dont_use. The figures below are sign-off's,
at 941.2 ps on extracted parasitics. TNS is the sum of the negative endpoint
slacks in sign-off's timing tables.

==========  ==========  ===========  ==========  ===========  ==========  ==========  ==========  ========
Database    Setup SS    Setup SS     Setup SS    Hold FF      Hold FF     Touched in  Touched in  SLVT
            func (ps)   shift (ps)   TNS (ps)    func (ps)    shift (ps)  the round   all         share
==========  ==========  ===========  ==========  ===========  ==========  ==========  ==========  ========
frozen      +8.1        +5,195.9     0           +4.6         +4.6        n/a         0           3.2%
round1      +30.1       +5,195.6     0           +4.3         +4.3        1           1 (0.007%)  3.2%
==========  ==========  ===========  ==========  ===========  ==========  ==========  ==========  ========

The SLVT share is that of the round's own cell report (440 of 13,656 cells).
Hold at SS was +28.3 ps in both databases.

3.1 Round 1: setup at the acknowledgment window compare
-------------------------------------------------------

The round runs ``repair_timing -setup`` with a setup margin of 25 ps. The
resizer buffered the flop's seven loads that are off the critical path
(``ack_seq[5]``'s scan input and the window and transmit logic) behind one
BUFx2 named ``split``, which took the flop's load and slew down and lifted
the round's own estimate from +8.1 to +29.4 ps. Its judging sessions read::

    # round1 before at 941.2 ps (SS): setup WNS 8.1 ps TNS 0.0 ps, hold WNS 30.3 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round1 after at 941.2 ps (SS): setup WNS 30.1 ps TNS 0.0 ps, hold WNS 30.4 ps TNS 0.0 ps, 0 slew, 0 capacitance

Sign-off then read +30.1 ps. The worst path now starts at the neighbouring
bit ``ack_seq[5]`` and shares the last six gates with the old one, so the
two nets of 16 and 22 loads bind next::

    9    8.3126    0.0912    0.1019    0.3596 v u_reverse_input.ack_seq[5]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    ...
    16   14.0864    0.1137    0.0964    0.8832 ^ _17018_/Y (AO21x2_ASAP7_75t_R)
    22   19.4051    0.1257    0.0876    0.9708 ^ place423/Y (BUFx2_ASAP7_75t_L)
    ...
                                        0.0301   slack (MET)

The router stopped in the first attempt, half way through its first pass,
with a pin that the round had not touched::

    [ERROR DRT-1231] Pin u_scheduler.read_position\[7\]\[0\]$_SDFFCE_PN0P_/SE does not have access point

The second attempt routed that pin's net (``net206``, a branch of the scan
enable) again as well and finished with no violation after its passes (235
markers after the first). The first attempt stopped after about 10 minutes,
the router took up to 7.1 GB, and the round took 48 minutes in all. Sign-off counted 133 nets
rerouted against the frozen database, because the router also moves
neighbouring wires, and hold at FF lost 0.2 ps to that.

4 Sign-off
==========

The round's database, copied to ``build/gyre_link_eco``, signed off with
``signoff run signoff/gyre_link_eco.toml -j 4 --record --out
build/signoff/link_eco_r1``::

    PASS  frozen       5 of 5 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  slack        36 of 36 items passed, 150 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... period_ns=0.9412 setup_slack_ns=0.030128 hold_slack_ns=0.004334 ... eco_touched_pct=0.0073233
    SIGNOFF PASS gyre_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found one cell added and none removed, resized or moved.
Equivalence with the frozen synthesized netlist passed, and the rtl check
passed with the same 32 CRC compare points resting on random cycles as in
the first bin. DRC passed on 36 of the die's 130 windows (16,377 stock
markers), as in run link_route_4.

The round was run a second time from a clean round folder with ``make
link-eco-handoff THREADS=4``. It met the same DRT-1231 stop, routed in the
second attempt again, and wrote a DEF and a netlist equal to the signed-off
ones. The views of ``build/gyre_link_eco/views`` were written from it; its
LEF equals the first bin's, and its slow Liberty differs from the first
bin's in 2,115 table rows, by at most 0.8 ps.

5 Not done
==========

Hold at FF stays at +4.3 ps. Flat timing of top_route_3 read the top's
crossbar registers 68 ps before the partition's and took one ``xb_data``
path to -4.9 ps, so the partition's port inputs may need more hold margin
at the top. A round for that was not run, because the flow's sessions read
port hold at FF about 15 ps better than sign-off (+19.2 ps against +4.6 ps on
``rev_credit[5]``): the port budgets' reference register sits 15 ps later in
the flow's session than in sign-off's, and a margin set in the flow would
not say what sign-off reads. The top's own ECO has not started.

6 Round 1 on the base of run signoff_2
======================================

Run signoff_2 (Run signoff_2, section 2) built the partition again from an
empty folder and signed off its first bin; that routed database is the
second bin's frozen base. ``make link-eco-handoff`` in that run ran the same
round script (``eco/gyre_link/round1.tcl``) on it in 212 s. The base already
met setup at 941.2 ps with the round's margin of 25 ps, so the resizer found
nothing to do, and the round touched no instance and routed no net::

    # round1 before at 941.2 ps (SS): setup WNS 29.9 ps TNS 0.0 ps, hold WNS 36.6 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round1 before at 941.2 ps (FF): setup WNS 174.3 ps TNS 0.0 ps, hold WNS 10.3 ps TNS 0.0 ps, 0 slew, 0 capacitance
    round1: 0 instances touched, 0 nets rerouted
    round1: every wire kept, no routing

Run link_route_4's database had missed the margin by 17 ps (section 3) with
the same RTL; signoff_2's partition comes from the flow of later commits.
Sign-off of the round's result, as run signoff_2's step
``link_eco_signoff`` (``signoff run signoff/gyre_link_eco.toml``)::

    SIGNOFF PASS gyre_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to logic, pins, pin order, outline or
clock tree, and ``eco_touched_pct`` is 0. The table gives the round's
judging sessions for the base and sign-off's figures for the round, by
mode (sign-off's report of run signoff_2, ``slack`` items). TNS is 0 in
both, since no endpoint misses.

==========  ========  ==========  ===========  ==========  ==========  ==========  ==========  ==========  ========
Database    Judged    Setup SS    Setup SS     Setup SS    Hold FF     Hold FF     Touched in  Touched in  SLVT
            by        func (ps)   shift (ps)   TNS (ps)    func (ps)   shift (ps)  the round   all         share
==========  ========  ==========  ===========  ==========  ==========  ==========  ==========  ==========  ========
base        round     +29.9       n/a          0           +10.3       n/a         n/a         0           3.2%
round1      sign-off  +29.9       +5,170.4     0           +5.6        +5.6        0           0           3.2%
==========  ========  ==========  ===========  ==========  ==========  ==========  ==========  ==========  ========

The SLVT share is that of the round's cell report (441 of 13,749 cells,
taps aside). The round's session reads hold at FF 4.7 ps better than
sign-off (section 5 gives the cause). The worst setup path is the one of
section 3.1, ``u_reverse_input.ack_seq[5]`` into
``u_window.replay_pointer[9]``, and the worst hold path ``rev_credit[3]``
into ``u_reverse_input.credit[3]``. The partition's second-bin views that
the top's rounds read were written from this database.
