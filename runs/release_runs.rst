.. ==========================================================================
.. release_runs.rst : build and sign-off runs of release 1.0
.. ==========================================================================

===============================================
V1 to V4: the build and sign-off of release 1.0
===============================================

V1 ran ``make signoff`` in a fresh clone of commit ``29ad327`` with an empty
home folder. It rebuilt both levels from synthesis through the ECO stage
and fill to GDS in 27 minutes, ran the sign-off command in full at the lane
and at the top, and then the project's own checks, 86 minutes in all beside
a 3-thread proof run (E3). V2 then ran the sign-off command with
``--release`` at each level in a copy of V1's clone and build placed where
the specification's locked limits are found. The lane passed. The top's run
was cut off after its gate-level simulation had passed, when every run on
the machine was stopped, so it gave no verdict.

The release commit is ``e3f04e0``, which adds only the record of E3 to
``29ad327``. V3 ran ``make signoff`` in a fresh clone of it, placed where
the locked limits are found so that the lock check compared them, with an
empty home folder. It took 46 minutes (2,730 s), of which the layout of
both levels from synthesis to GDS took 3. V4 ran the sign-off command with
``--release`` at each level on V3's build, the lane with 4 threads beside
V3's top run (16 minutes) and the top with 6 threads, partly beside V3's
own checks (41 minutes). ``make
handoff`` ran on the same build.

1 Sign-off
==========

Both levels pass in V3, and both pass the release bars in V4::

    V3  SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    V3  SIGNOFF PASS fitzroy: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    V4  SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    V4  SIGNOFF PASS fitzroy: 30 passed; not applicable: frozen, antenna, rebuilt, faults

V4's reports carry ``"release": true``. V1's clone lay where no locked
limits are found, so its lock check had nothing to compare (N/A) and each
level counted one check fewer.

The main figures are listed below. V3's equal those recorded for V1 and M4
at every place. V1's build was not kept, so the files themselves were not
compared.

==============================  ==================  ==================
Figure                          M4 and V1           V3 and V4
==============================  ==================  ==================
lane setup at SS                +113.6 ps           +113.6 ps
lane hold at FF                 +9.0 ps             +9.0 ps
top setup at SS                 +107.5 ps           +107.5 ps
top hold at FF                  +12.9 ps            +12.9 ps
IR drop, lane and top           0.88%, 1.18%        0.88%, 1.18%
power of the workload           151.3 mW            151.3 mW
top clock skew                  39.7 ps             39.7 ps
top port skew                   23.4 ps             23.4 ps
coverage, lane                  99.8%, 99.3%        99.8%, 99.3%
coverage, top                   99.9%, 99.6%        99.9%, 99.6%
mutants, lane                   27 of 30, 19 of 20  27 of 30, 19 of 20
mutants, top                    28 of 30, 19 of 20  28 of 30, 19 of 20
sign-off DRC, both levels       0                   0
==============================  ==================  ==================

The bench's twelve runs took 17.2 s together at the lane and 15.0 s at the
top in V3, and 15.8 s and 15.2 s in V4, by the simulator's own wall-time
lines. In V1, beside the proof run, the top's took 38.5 s, and in M4, under
heavier load, 42 s, so the plan's 40 s holds only on a machine that is not
loaded.

2 Own checks
============

V3's own checks gave the results below. Every figure equals V1's and M4's.

=========================  ===========================================  ======
Check                      Figure                                       Result
=========================  ===========================================  ======
scan shift, lane           32 chains, 7,759 flops, 242 to 243 long      pass
scan shift, top            168 chains, 41,429 flops, 116 to 268 long    pass
four-state reset check     729 core and 727 register samples            pass
floorplan and scan         12 items at each level                       pass
flat timing                setup +106.4 ps at SS, hold +10.5 ps at FF   pass
stage margins              gap lane -7.7 ps, top +14.3 ps               pass
correlation, lane          mean -0.6%, 48.9% within 15%                 fail
correlation, top           mean +0.2%, 56.8% within 15%, 59 unmatched   fail
=========================  ===========================================  ======

The run therefore ended::

    own-checks: FAIL: correlation-lane correlation-fitzroy
    make signoff: FAIL: own-checks

3 Hand-off views
================

``make handoff`` built and read back the views of both levels in 47 s,
since V3 had built the layouts. All 18 read-backs passed. The timing read
from the handed-off netlist, SPEF and constraints alone matched the flow's
own figures to 0.0 ps at all 24 compared figures. Those of the function
mode are listed below.

=======  ========  =============  =============
Level    Corner    Setup (func)   Hold (func)
=======  ========  =============  =============
lane     SS        +108.2 ps      +14.5 ps
lane     FF        +280.4 ps      +7.3 ps
top      SS        +101.8 ps      +39.8 ps
top      FF        +333.2 ps      +12.7 ps
=======  ========  =============  =============

The clock insertion delays in section 5 of the integration notes were read
from the top's SS and FF models of this build, at an input transition of
20 ps. The pictures were drawn again from V3's build by ``make pictures``
and equal the committed ones pixel for pixel (ImageMagick's absolute-error
count is 0 for all four), so they were not replaced.

The continuous-integration command ran on a clean clone of ``e3f04e0`` with
an empty home folder, beside V3, and passed in 386 s.

4 Not checked
=============

V4 at the top read the lane's power from V3's lane run, which passed, and
not from V4's own. Scan mode is covered by the sign-off command's shift
mode and the project's scan shift simulation, not by a pattern set.
