.. ==========================================================================
.. correlation.rst : parasitic correlation of global routes and extraction
.. ==========================================================================

=======================
Parasitic correlation
=======================

The specification asks that at both levels the global-route estimate of
each net's delay agree with the extracted delay on nets over 20 um, with a
mean error within 5% and 95% of nets within 15%. ``make correlation-lane``
and ``make correlation-fitzroy`` time each level twice at SS, once on the
global-route database with the fitted per-layer values and once on the
final database with its SPEF, and compare the wire delay from each net's
driver to its slowest extracted sink. The figures below are from run V3,
the build of release 1.0 (``make signoff`` in a clean clone of commit
``e3f04e0``). Every figure below equals those recorded for T11 and M4.

1 Result
========

The two levels' figures are listed below. Neither meets the spread.

=======  =============  ===========  ================  ===========
Level    Nets compared  Mean error   Nets within 15%   Result
=======  =============  ===========  ================  ===========
lane     2,063          -0.6%        48.9%             fail
top      14,342         +0.2%        56.8%             fail
=======  =============  ===========  ================  ===========

At the top 59 nets that the ECO added or changed have no global route and
are listed as not matched, which the check also counts as a failure.

2 By sinks and by length
========================

The check's report breaks the figures down by the sinks of each net and by
its routed length, as listed below.

=================  ==========  ==========  ===========  ==========  ==========  ===========
Group              Lane nets   Lane mean   Lane in 15%  Top nets    Top mean    Top in 15%
=================  ==========  ==========  ===========  ==========  ==========  ===========
1 sink             409         +5.9%       61.6%        6,851       +4.1%       58.7%
2 to 3 sinks       396         +3.4%       58.8%        3,213       +0.1%       59.1%
4 to 8 sinks       319         -4.6%       50.5%        2,492       -4.9%       58.7%
9 to 31 sinks      638         -8.5%       39.7%        1,441       -10.6%      43.5%
32 sinks or more   301         +6.0%       36.2%        345         +7.0%       41.2%
20 to 30 um        686         -4.4%       46.5%        3,510       -1.4%       56.8%
30 to 50 um        715         -2.0%       46.2%        4,841       -0.2%       59.1%
50 to 100 um       601         +5.1%       52.2%        4,902       +1.6%       55.9%
over 100 um        61          +0.0%       73.8%        1,089       +0.8%       50.9%
=================  ==========  ==========  ===========  ==========  ==========  ===========

3 Cause and trials
==================

The global routes' lengths agree with the detailed routes' (96% of the
lane's nets and 99% of the top's within 15%), but the detailed router
chooses each net's layers again, so a net routed on M4 in the global route
often runs on M6 in detail, or the other way. Nets whose layers agree are
still within 15% in only 64% of cases, from each net's coupling, its vias
at the pins and, for nets of many sinks, the path to the slowest sink.
Four trials have missed the spread: the platform's values (T2), values
fitted to extraction (T3, kept), the extraction rules as the estimate (P1)
and detailed routes held to the global routes' layers (P2). The records are
runs/t3_fitted_wires.rst, runs/p1_rule_forecast.rst and
runs/p2_route_layers.rst. The item stands in signoff/pending with these
figures.
