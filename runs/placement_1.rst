.. ----------------------------------------------------------------------------
.. placement_1.rst : first placement of the full RTL
.. ----------------------------------------------------------------------------

First placement of the full RTL
===============================

1. Run
------

The run took the RTL as listed in ``design.json`` through ``make place``, with
one change in the build folder only: ``mra_pkg::SCAN_CHAINS`` was raised from
24 to 40 in a copy of the package, since 24 chains of at most 400 flops cannot
hold the design's flops (section 3). The command was::

    make DESIGN_JSON=build/mra/override/design.json place

Timing is from ``flow/report.tcl`` with the flow constraints, ideal clocks and
placement parasitics, in one session with the SS and FF corners and 5% OCV.
The register file has a typical view only, so every figure that involves it
is an estimate. No clock tree, routing or sign-off timing was run.

2. Figures
----------

The areas and counts at each stage are given below.

========================================  ==========================
Item                                      Value
========================================  ==========================
Cells after synthesis                     48,896 (13,926 flops, 164 clock gates)
Cell area after synthesis                 7,944 um2, macros 2,809 um2
Scan flops after the swap                 13,911 (15 OCC flops off the chains)
Core                                      245.052 x 98.010 um (24,018 um2)
Cells after placement                     59,705 (9,820 um2, taps included)
Utilization after placement               52.5%
Global placement overflow                 0.0997
========================================  ==========================

Setup and hold after legal placement and ``repair_timing`` are given below.
Paths under a ``set_max_delay`` (crossings and asynchronous inputs) are
listed apart from their clock.

=================  ===========  ============  ===========  ==========
Clock              SS WNS (ps)  SS TNS (ns)   FF WNS (ps)  FF hold WNS (ps)
=================  ===========  ============  ===========  ==========
fab_clk            -221.9       -129.6        +261.3       -8.7
rx_clk             +4.3         0             +385.1       -11.7
reg_clk            +5074.3      0             +5357.7      +15.6
scan_clk           +5281.4      0             +5344.8      -11.7
fab_clk, bounded   -347.2       -60.5         +286.3       n/a
scan_clk, bounded  -196.9       -95.7         n/a          n/a
unclocked, bound   -608.4       -6.1          n/a          n/a
=================  ===========  ============  ===========  ==========

rx_clk meets the placed target of -50 ps. fab_clk misses its target of -44 ps
by 178 ps, in one unit of the RTL (section 4).

3. Scan chains
--------------

The domains hold 11,543 fab, 2,136 rx and 232 reg scan flops, so the chains
need at least 29 + 6 + 1 = 36 scan ports at 400 flops each. With 40 the chains
hold 349 to 356 flops. ``make ci`` on the committed package stops in
``flow/place_global.tcl`` with ``scan: ... chains of at most 400 flops need
more than 24 scan ports`` until ``SCAN_CHAINS`` is raised.

4. Worst paths
--------------

The five worst fab_clk paths all start at
``u_fab_domain.u_commit.entry_finished[4]`` and end in ``entry_finished[63]``
and ``ack_last[41]``, ``[27]``, ``[36]`` and ``[24]`` (-221.9 to -219.4 ps).
Each passes 13 OR4 and OR5 gates in series (about 830 ps) before the
endpoint's own logic: the commit unit's search for the leading run of
finished epochs is synthesized as a ripple chain over the entries. It needs a
parallel prefix, or a pipeline stage, in ``mra_commit``.

The five worst rx_clk paths start at ``header_seq[0]`` and end in
``u_insert.reserved[30]``, ``[24]``, ``[25]``, ``[26]`` and ``[28]``
(+4.3 to +9.3 ps), through the window and slot checks of ``mra_insert`` in
about 20 stages.

The bounded fab_clk misses are ``scan_en`` reaching the scan enable pins of
``u_fab_domain.u_apply.skid_0`` in 2.35 ns against the flow's bound of 2 ns.
The unclocked misses are ``scan_en`` through the OCC clock muxes to the macro
clock pins with ideal clocks. Neither is timed in sign-off's modes, where
``scan_en`` is held by case analysis.

5. Not done
-----------

The clock tree, hold repair, routing and sign-off timing were not run. The
floorplan's allowance of 8% for growth after the scan netlist was used up by
placement and repair: utilization is already 52.5% before the clock tree, so
the final database will exceed the 52% target unless the outline grows.

6. Early sign-off
-----------------

``make early`` (``signoff run signoff/mra.toml -j 6 --early
build/mra/3_place.odb --out build/signoff/early``) on this database passed
``lock``, ``placement`` (taps), ``constrained`` and ``exceptions``, and failed
``sdc`` with these lines::

    fail input_delay/shift: scan_in[0], scan_in[10], scan_in[11] and 37 more: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at SS)
    fail output_delay/shift: scan_out[0], scan_out[10], scan_out[11] and 37 more: no [[timing.port]] gives output_ns (the SDC has [0, 4] ns as written at SS)
    fail input_delay/capture: scan_in[39]: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at SS)
    fail output_delay/capture: scan_out[39]: no [[timing.port]] gives output_ns (the SDC has [0, 4] ns as written at SS)

The scan ports keep their hold check in shift, so they need a budget of their
own under ``[[timing.port]]`` rather than a bound; none was added in this run.
