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

Most lie on M4 (302) and M5 (325), and 600 of them are port pins that the
floorplan placed 0.042 um from the notch's edge, which the sign-off command
does not count.

The whole sign-off run on this database (about 48 minutes) gave SIGNOFF
FAIL: 22 checks pass, among them levels (the lane's run L1 is on the same
GDS and RTL), and eight fail::

    drop/VDD: 3.474 % (at most 2), 24.3 mV at u_hub.u_bitmap.u_bank.u_macro
    shorts: 6 shorts: VDD to coef_in_tdata[11] ..., VSS to cfg_araddr[2] ...
    output_setup/shift/SS: -0.54428 ns, rst_core_n to bits_in_space[0]
    hold/shift/SS: -0.012756 ns, rst_cfg_n to u_reset.u_cfg_sync.stage1_n

The causes, each with the fix that follows:

* crossings: synthesis built the reset synchronizer's test bypass mux as an
  OA222 with a consensus term, so the raw ``rst_core_n`` still reaches the
  core reset net under ``test_mode`` 0. The mux must be kept as a mux cell.
* ir: the M9 straps (21.6 um per net) do not line up with the 50 um bump
  array, so 10 VDD and 7 VSS bumps feed nothing. The strap pitch must follow
  the bumps.
* routing, drc, lvs: 85 router violations, 6 shorts of west-edge coefficient
  pins and south-edge register pins to the straps, and a cluster in the
  crossbar channel near (83, 128) um. Pins must keep off the strap tracks.
* slack, shift mode: the combinational path from ``rst_core_n`` through the
  reset bypass to ``bits_in_space`` gets half a period at each end, and the
  shift constraints lack the reset hold exception of the function-mode file.
* electrical: the 128 lane ``scan_out`` ports have no buffer, because the
  2.16 um strip beside the lanes has no rows, and 16 pins are up to 16 ps over
  the 320 ps slew limit at SS.
* record: no row until a run passes.

Function-mode timing is met at every corner in the sign-off run: setup
+79 ps at SS, hold +10.7 ps at FF, clock skew 74 ps, port skew 62 ps, power
150.7 mW. Every miss stands in ``signoff/pending``.

Not run: flat timing, correlation and stage margins.
