.. ==========================================================================
.. t1_top_route.rst : the top through clock tree and routing
.. ==========================================================================

==========================================
T1: the top through clock tree and routing
==========================================

T1 took the top of R5 through the clock trees, routing, fill and the GDS
merge with the four routed lanes of L1. The stages are listed below, with
setup at SS and hold at FF.

===============  =======  ==============  ========  ===========  =================
Stage            Cells    Worst setup     Hold FF   Overflow     Router violations
===============  =======  ==============  ========  ===========  =================
place (ideal)    63,543   +116.3 ps       -         -            -
cts              61,723   +84.7 ps        +10.0 ps  -            -
global route     70,120   +44.4 ps        +4.7 ps   0            -
detailed route   70,120   +68.3 ps        +11.8 ps  -            698
===============  =======  ==============  ========  ===========  =================

Timing is met after extraction, but detailed routing does not converge. The
router's report groups the violations as below.

==============================  =====
Violation                       Count
==============================  =====
short                           334
end-of-line spacing             310
end-of-line keep-out            35
others                          19
==============================  =====

Most lie on M4 (302) and M5 (325). The shorts join west-edge coefficient
stream pins to the VDD and VSS straps, for example::

    violation type: Short
        srcs: net:coef_out_tdata[132] net:VDD

The pins of the coefficient streams were placed on tracks that the power
grid's straps also use at the die edge, so the fix is in the floorplan: keep
the pin placement off the strap tracks, or end the straps short of the
edge. The top's whole sign-off run on this database was started but its
verdict is not recorded here. Its misses stand in ``signoff/pending``.

Not run: flat timing, correlation and stage margins.
