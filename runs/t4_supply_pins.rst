.. ==========================================================================
.. t4_supply_pins.rst : top supply pins and abstract, rebuilt and signed off
.. ==========================================================================

=====================================================
T4 and M3: the top's supply pins and abstract
=====================================================

The hand-off views of M2 were read as the chip would read them. The top's
abstract listed VDD and VSS only as slivers where the M1, M2, M6 and M8
straps meet the die edge, and it blocked every layer over the whole bounding
box, the notch and M9 included::

    PIN VDD ... LAYER M8 ; RECT  0 341.4 0.04 343 ; ...   (no M9 shape)
    OBS ... LAYER M9 ; RECT  0 -0.023 316.98 352.103 ;

A chip could then neither land its bumps on the M9 straps nor place the DMA
engine in the notch.

1 Fixes
=======

* The power grid script promotes the M9 straps to the block's supply pins.
  That also runs the straps to the outline's edges, where they had stopped
  at the last M8 strap, so 25 more feed points of bumps over the straps'
  new ends joined signoff/fitzroy.bumps.toml, which the script writes.
* The view step cuts each whole-box obstruction of the abstract into the
  two rectangles of the L, and stops with an error for any other outline.
* The stage-margin check judges the gap at the 0.1 ps of the summaries.
  The rebuilt top read +30.0 ps, which the unrounded difference of the two
  figures had put just over the limit of 30 ps.

2 Layout
========

The new grid changed the top's placement, so the top was rebuilt from its
power grid on. The lane did not change. The stages are listed below, with
setup at SS and hold at FF, against T3.

=======  ========  ===========  ===========  ==========  ==========
Stage    Cells     Setup T3     Setup T4     Hold T3     Hold T4
=======  ========  ===========  ===========  ==========  ==========
cts      62,098    +47.7 ps     +45.4 ps     +10.0 ps    +10.0 ps
grt      67,452    +62.9 ps     +73.4 ps     +15.0 ps    +15.0 ps
route    67,452    +74.6 ps     +76.6 ps     +9.8 ps     +10.4 ps
=======  ========  ===========  ===========  ==========  ==========

The router again leaves 600 markers where the pins on the notch's edges end
at the outline, and two at the notch's corners on VSS rails, none of which
the sign-off DRC run finds.

3 Whole sign-off from a clean checkout
======================================

M3 ran ``make signoff`` in a fresh clone of commit ``38e938e``, in 88
minutes beside a CI run, and ``make handoff`` on commit ``2c4a600``::

    SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fitzroy: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    flat-timing: PASS
    correlation-lane: FAIL, see build/correlation/lane.rpt
    correlation-fitzroy: FAIL, see build/correlation/fitzroy.rpt
    make signoff: FAIL: own-checks

The top's figures are listed below against M2. The lane's equal those of L2.

=================================  ==============  ==============
Figure                             M2              M3
=================================  ==============  ==============
setup slack, func, SS              +72.1 ps        +71.8 ps
hold slack, func, FF               +8.9 ps         +9.6 ps
clock skew, port skew              55.9 ps, 35.7   67.3 ps, 36.8
static IR drop (limit 2.0%)        1.10%           1.18%
DRC, LVS                           0, pass         0, pass
power                              151.2 mW        151.2 mW
flat timing, setup SS, hold FF     +76.6, +9.8 ps  +69.4, +10.4 ps
correlation, mean and within 15%   -0.2%, 55.0%    -0.4%, 56.2%
stage margin gap (limit 30 ps)     +26.9 ps        +30.0 ps
=================================  ==============  ==============

The drop rose by 0.08 points although the grid gained feed points, because
the placement moved. The stage-margin gap of the top now lies at its limit,
so a later change to the top's layout can put it over. The scan shift of
every chain, the four-state reset check and the floorplan and scan checks
passed. The correlation stays the one own check that fails.

The abstract of M3 holds 18 M9 straps for each supply as pins, and its
obstructions on every layer are the two rectangles of the L, the notch left
free.
