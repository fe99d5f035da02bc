.. ==========================================================================
.. m4_closing_run.rst : make signoff from a clean checkout of 33d4052
.. ==========================================================================

==========================================
M4: make signoff from a clean checkout
==========================================

M4 ran ``make signoff`` in a fresh clone of commit ``33d4052`` with an empty
home folder. It rebuilt both levels from synthesis through the ECO stage
and fill to GDS, ran the sign-off command in full at the lane and then at
the top, and then the project's own checks. The layout equals that of T11,
and ``runs/signoff.csv`` had been recorded from T11 (S6), so the record
check compared M4 with it.

1 Sign-off
==========

Both levels pass, with the outline goals and the record check::

    SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fitzroy: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4630 s

The main figures are listed below against M3.

==============================  ==================  ==================
Figure                          M3                  M4
==============================  ==================  ==================
lane setup at SS                +90.7 ps            +113.6 ps
lane hold at FF                 +11.6 ps            +9.0 ps
top setup at SS                 +71.8 ps            +107.5 ps
top hold at FF                  +9.6 ps             +12.9 ps
IR drop, lane and top           0.88%, 1.18%        0.88%, 1.18%
power of the workload           151.2 mW            151.3 mW
top clock skew                  67.3 ps             39.7 ps
top port skew                   36.8 ps             23.4 ps
coverage, top                   99.9%, 99.6%        99.9%, 99.6%
mutants, lane and top (all)     27 and 28 of 30     27 and 28 of 30
router markers, top             602                 0
==============================  ==================  ==================

2 Own checks
============

M4's own checks ran after both sign-off runs. The scan shift of all
chains at both levels, ``make ci-flow``, the top's floorplan checks and
``make xprop`` passed, flat timing passed (setup +106.4 ps at SS, hold
+10.5 ps at FF), the stage margins passed with gaps of -7.7 ps (lane) and
+14.3 ps (top), and the correlation failed its spread with 48.9% and 56.8%
of nets within 15%, so the run ended::

    own-checks: FAIL: correlation-lane correlation-fitzroy
    make signoff: FAIL: own-checks

The figures equal those of T11's build. CI passed on ``33d4052`` in 11 min
43 s.

The layout picture is ``runs/images/fitzroy_final.png``, made from T11's
build by ``make pictures``.
