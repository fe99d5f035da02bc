.. ==========================================================================
.. p2_route_layers.rst : fourth correlation trial, routes held to layers
.. ==========================================================================

=========================================================
P2: detailed routes held to the global route's layers
=========================================================

The parasitic correlation meets its mean at both levels but leaves about
half of the nets, not 95%, within 15% of the extracted wire delay. The
three trials before this one (T2, T3 and P1) changed per-layer values. P2
looks at the routes themselves, net by net, on the lane of commit
``165d74a`` and the top of T5, and tries the one change that the
comparison points to.

1 Route comparison
==================

Each net's global route was read from the guides that the global-route
database keeps, one gcell (0.57 um) deducted from each guide box's extent,
and its detailed route from the routed DEF, by layer. The scripts that
read them were run outside the flow and are not kept. The figures below
are for the nets of the check (over 20 um of routed wire), lane first.

* The lengths agree. The global route's length is within 15% of the
  detailed route's for 95.8% of the lane's nets and 98.9% of the top's,
  with a mean of -3.2% and -0.5%. P1 put the global route 25% above the
  detailed route, but each guide box reaches half a gcell past its route at
  both ends, and the pins' boxes stack on every layer, so boxes counted
  whole overstate the length. The gcell size is therefore not what spreads
  the delays.
* The layers do not agree. Over all nets the layer totals differ by less
  than 10% except on M2 (6,041 um in global routes against 7,946 um
  detailed), but net by net the router moves long runs between M4 and M6
  and short ones between M2 and M4. The 64 um read net ``tbl_rdata[17]``
  has 51.5 um of M4 and 12.5 um of M6 in its global route and 59.6 um of
  M6 in its detailed route, and its estimate is 46% above extraction
  because M4's resistance per um is 36% above M6's. Over the lane's
  one-sink nets the error of the summed wire resistance explains much of
  the delay error (correlation 0.59).
* Even nets whose routes agree on every layer (within 2 um and 10%), 450
  of the lane's 2,061, are within 15% in only 64% of cases, and nets with
  9 or more sinks in under 56%. The rest of the spread comes from each
  net's coupling to its neighbours, its vias at the pins and, for nets of
  many sinks, the route to the slowest sink, which no per-layer value
  follows.
* The estimate that the route step makes in its own session, with the
  global routes in memory and written as SPEF, gives the same figures as
  the one made later from the saved guides (49.4% within 15%), so the
  check reads the estimate that the flow times.

2 Trials
========

Two changes aimed at the layer difference were run through detailed
routing, extraction and the check, each in a build folder of its own.

* Held: the detailed router is run without timing and with every signal
  net among the nets routed first, which the router's documentation
  describes as keeping those nets to their guides' layers. It did not keep
  them there. ``tbl_rdata[17]`` went to M6 again, and M5 and M6 took 16%
  more wire than the guides gave them.
* Adjusted: the global router's spare-track reserve is cut on M2 from 0.45
  to 0.30 and on M3 from 0.35 to 0.25, so that the global routes keep more
  short runs on the low layers, as the detailed router does.

The table below gives, by sinks of the net, the nets compared, the length
error and share within 15%, and the delay error and share within 15%.

========  =====  ======  ============  =============  ===========  ============
Run       Sinks  Nets    Length error  Length in 15%  Delay error  Delay in 15%
========  =====  ======  ============  =============  ===========  ============
lane      1      408     -0.1%         100.0%         +6.1%        61.0%
lane      2-3    398     -0.7%         100.0%         +3.5%        61.1%
lane      4-8    316     -1.6%         100.0%         -5.1%        51.3%
lane      9-31   635     -4.4%         98.1%          -8.9%        40.6%
lane      32+    304     -9.8%         75.7%          +3.3%        35.2%
lane      all    2,061   -3.2%         95.8%          -1.1%        49.4%
held      all    2,076   -4.5%         93.9%          -1.6%        53.3%
adjusted  all    2,062   -3.2%         96.0%          -1.2%        48.6%
top       1      6,907   +0.5%         99.6%          +3.6%        58.0%
top       2-3    3,309   -0.3%         99.7%          +0.2%        57.6%
top       4-8    2,608   -1.3%         99.8%          -5.0%        59.3%
top       9-31   1,364   -2.5%         98.2%          -12.2%       41.6%
top       32+    310     -8.4%         70.3%          +7.6%        39.0%
top       all    14,498  -0.5%         98.9%          -0.1%        56.2%
top held  all    14,390  -1.4%         98.7%          +1.1%        53.5%
========  =====  ======  ============  =============  ===========  ============

Routing without timing also cost hold. The held lane left hold at -0.8 ps
and the held top at -4.8 ps at FF after routing, which the ECO stage then
mended with 145 and 1,382 cells. Setup and the route stayed clean, with 0
router markers at both levels.

3 Result
========

Neither change was kept. Holding the routes gained 4 points at the lane
and lost 3 at the top, at the price of a hold repair, and the adjusted
reserve lost a point. The length of the global routes is right, and their
layers cannot be made to match the detailed router's, which chooses them
again, net by net. With the nets whose layers do match at 64%, no route
setting can bring the check to 95%.

Four trials have now missed the spread. The item stays in signoff/pending
with the figures of the flow as it stands: mean -1.1% and -0.1%, 49.4% and
56.2% of nets within 15%.
