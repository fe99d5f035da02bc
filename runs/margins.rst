.. ==========================================================================
.. margins.rst : setup margins by stage and the stage-margin check
.. ==========================================================================

==========================
Setup margins by stage
==========================

Each stage of the flow repairs setup to a margin and is judged against it.
A margin is what the steps after the stage are expected to take from setup
slack. The margins stand with their reasons in ``flow/tech/tech.tcl``, and
the specification's check is that the post-CTS worst setup slack at SS, less
its margin, lies within 30 ps of the extracted worst slack after routing.
The figures below are from run V3, the build of release 1.0 (``make
signoff`` in a clean clone of commit ``e3f04e0``). Every figure below
equals those recorded for T11 and M4.

1 Margins
=========

The margins are listed below with the reason for each.

=======  =======  ===================================================================
Stage    Margin   Reason
=======  =======  ===================================================================
place    50 ps    the clock is still ideal; the tree brings skew and the slower edges
                  of gated branches, global routing brings detours
cts      -20 ps   judged on a trial global route and repaired to 5 ps; the setup
                  repair after global routing then raised the worst slack by 12 to
                  34 ps (T7) and by 25 and 30 ps (M3)
grt      5 ps     coupling and extracted pin access are unseen; extraction moved
                  setup by -3.2 and +1.7 ps from the fitted global-route estimate
route    0 ps     parasitics are extracted as sign-off extracts them
eco      5 ps     sign-off's own extraction gave 3.6 ps less setup slack than the
                  flow's at the top in M3
final    0 ps     fill changes no wire
=======  =======  ===================================================================

Hold is repaired to 10 ps after the tree, 15 ps after global routing and
2 ps in the ECO.

2 Slack by stage
================

The worst setup slack at SS and hold slack at FF of each level at the
stages that the check reads are listed below.

=======  ==========  ===========  ==========  ==========  =========  ======  ======
Level    Post-CTS    Global       Extracted   Hold, FF    Gap        Limit   Result
                     route                    extracted
=======  ==========  ===========  ==========  ==========  =========  ======  ======
lane     +95.9 ps    +96.5 ps     +108.2 ps   +7.3 ps     -7.7 ps    30 ps   pass
top      +67.5 ps    +94.9 ps     +101.8 ps   +12.7 ps    +14.3 ps   30 ps   pass
=======  ==========  ===========  ==========  ==========  =========  ======  ======

The gap is the extracted slack less the post-CTS slack less the CTS
margin, as ``make margins-lane`` and ``make margins-fitzroy`` report it::

    cts_slack_ps                     67.5   build/fitzroy/cts/summary.rpt
    cts_margin_ps                    -20   tech(margin,cts) in build/tech/tech.tcl
    cts_slack_less_margin_ps         87.5
    extracted_slack_ps               101.8   build/fitzroy/final/summary.rpt
    gap_ps                           +14.3   limit +-30
    result                           PASS

Both levels meet the specification's limit, with 22 ps (lane) and 16 ps
(top) of room. The gap follows how far the repair after global routing
carries the worst paths, which moved the top's routed slack by tens of ps
across the trials of runs/t7_cts_route.rst, so the check must be run again
after any change to repair or placement. Sign-off's own timing, with its
own extraction, gave setup +113.6 ps (lane) and +107.5 ps (top) at SS and
hold +9.0 ps and +12.9 ps at FF (V3, equal in T11 and M4).
