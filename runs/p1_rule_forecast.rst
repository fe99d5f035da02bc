.. ==========================================================================
.. p1_rule_forecast.rst : third correlation trial, estimates from the rules
.. ==========================================================================

====================================================
P1: global-route estimates from the extraction rules
====================================================

The parasitic correlation meets its mean at both levels but has about half
of the nets, not 95%, within 15% of the extracted wire delay. T2 used the
platform's per-layer values and T3 values fitted to extraction. P1 is the
third trial. It was run on the layouts of M2 (commit ``58e34e0``) with a
copy of ``flow/correlation.tcl`` that reads the extraction rules of the
final extraction before the global-route estimate, so that the estimate
forecasts the extractor's resistance and capacitance, coupling included, in
place of the per-layer values. ``flow/correlation.py`` compared the result
with the extracted delays as in the check.

1 Result
========

The figures are for nets with more than 20 um of routed wire, delay from the
driver to its slowest extracted sink.

=======  =================  ===========  ====================
Level    Estimate           Mean error   Nets within 15%
=======  =================  ===========  ====================
lane     fitted values      -1.1%        49.4% of 2,061
lane     extraction rules   +0.2%        53.8% of 2,061
top      fitted values      -0.2%        55.0% of 14,577
top      extraction rules   +2.0%        50.3% of 14,577
=======  =================  ===========  ====================

The rules gain 4 points at the lane and lose 5 at the top. Neither comes
near 95%, so the flow keeps the fitted per-layer values that the
specification asks for.

2 Cause
=======

The spread is between each net's global route and its detailed route, not
in the values per layer. On the lane, by sinks of the net, the share within
15% with the extraction rules is 66% for one sink, 62% for two or three,
58% for four to eight, 49% for nine to 31 and 33% for 32 and more. Even
two-pin nets miss in a third of cases. The global route's length is 25%
above the detailed route's on average (2,061 nets over 20 um), and only 45%
of the nets have a length within 15%, yet the delay error hardly follows the
length error (correlation 0.08). The global route takes other layers and
more via stacks than the detailed route, as on the two-pin net ``_07863_``
from the encode table's read port, whose global route climbs to M6, steps one
gcell south and back on M5 and changes layer nine times, where the detailed
route is little longer than the pins' distance (25.1 um against 21.1 um). No value per layer removes a difference
of layer and topology on each net.

With the platform's values (T2), the fitted values (T3) and the extraction
rules (P1), three trials have missed the spread. The item stays in
signoff/pending with the best figures, those of the fitted values: mean
-1.1% and -0.2%, 49.4% and 55.0% of nets within 15%.
