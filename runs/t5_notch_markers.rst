.. ==========================================================================
.. t5_notch_markers.rst : router markers at the notch's pins and rails
.. ==========================================================================

==============================================
T5 and T6: router markers at the notch
==============================================

The routed top of M3 carried 602 router markers, none of which the sign-off
DRC run reports. All of them lay on the notch's inner edges, where the
router keeps the area outside the L as an obstruction::

    violation type: Lef58SpacingEndOfLine
        srcs: net:bits_out_tdata[0] obstruction:
        bbox = (174.4740, 182.4080) - (174.4740, 182.5120) on Layer M4
    violation type: Short
        srcs: net:bits_out_tdata[0] obstruction:
        bbox = (174.4730, 182.4480) - (174.4750, 182.4720) on Layer M4
    violation type: Lef58EolKeepOut
        srcs: net:VSS obstruction:
        bbox = (174.4560, 181.4400) - (174.4740, 181.4400) on Layer M2

The 300 pins of the compressed streams ended exactly on the notch's edges,
each giving an end-of-line and a short marker, and the M2 rails of the rows
beside the notch's west edge ended on it, giving a keep-out marker at each
of its two corners.

1 Fixes
=======

* T5 set the pins 0.048 um back from the edge, which clears the end-of-line
  rule (0.024 um, 0.04 um end to end), and stopped the rows beside the
  notch's west edge two sites (0.108 um) short of it, which clears the
  rails' keep-out (0.025 um). The router then reported 300 spacing markers,
  one for each pin, at 0.048 um from the obstruction. The obstruction counts
  as wide metal, for which M4 and M5 ask 0.072 um.
* T6 set the pins 0.096 um (two tracks) back.
* The project's pin-edge check accepts that set-back for the notch's pins
  alone, and the top's abstract keeps a strip of the pin's layer free from
  the pins to the notch's edge along their stretch, so the chip's wires can
  reach them.

2 Result
========

The markers at each step are listed below, from the router's report after
detailed routing and from ``drt::check_drc`` after fill. The lane carries
none in any of them.

======  ==================  ===========  ==========  ===========  ===========
Run     Change              Pin markers  Rail        Router,      After fill
                                         markers     routed
======  ==================  ===========  ==========  ===========  ===========
M3      pins on the edge    600          2           600          602
T5      0.048 um set-back   300          0           300          300
T6      0.096 um set-back   0            0           0            0
======  ==================  ===========  ==========  ===========  ===========

Timing of T6 at the top, setup at SS and hold at FF: +79.2 ps and +10.0 ps
after the tree, +77.8 ps and +15.0 ps after global routing, +77.7 ps and
+11.5 ps routed and extracted. The project's floorplan checks pass
(``pin_edges``: 153 pins on the notch's south edge, 147 on its west edge,
all within 30.3 um of the inner corner).
