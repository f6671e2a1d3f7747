.. ----------------------------------------------------------------------------
.. eco_2.rst : ECO on the routed database, routed again from the guides
.. ----------------------------------------------------------------------------

Second ECO
==========

1. Change
---------

The first ECO kept the wires of the untouched nets, and the router routed every
net again over them (``runs/eco_1.rst``). ``flow/eco.tcl`` now removes every
signal wire once the repair and the incremental global route are done, keeps
the guides, and routes the whole block again in detail. The run used the flow
constraints of commit 84136fe, whose ``scan_in`` hold budget starts from a
register port flop (doc/spec.rst, section 8.3).

2. Run
------

The stage ran on the detailed route of ``drt_2`` (the first pass's database,
the same one that ``signoff_1`` judged), in a build folder of its own, and the
final stage of commit c4bd730 then filled and extracted it. The figures are
the flow's own report at SS and FF with extracted wires, not sign-off's.

================================ ============= =============
Item                             Before ECO    After ECO
================================ ============= =============
Setup WNS at SS, fab_clk         -4.1 ps       +3.7 ps
Setup WNS at SS, rx_clk          -4.8 ps       +5.0 ps
Setup WNS at SS, scan_in bound   -3.9 ps       +3.4 ps
Hold WNS at SS, scan_clk         -127.8 ps     +6.7 ps
Hold WNS at FF, fab_clk          -7.7 ps       +2.0 ps
Hold WNS at FF, scan_clk         -89.6 ps      -1.6 ps (2 endpoints)
Cells added or resized                         453
Detailed route markers                         0 (after 7 iterations)
Antenna violations                             0
================================ ============= =============

The repair resized 5 cells and inserted 448 hold buffers, 252 more than in the
first ECO. They are the ``scan_in`` nets, which the new budget holds to the
capture mode's reference (39 endpoints at -127.8 ps before the repair). The
detailed route took 31 minutes on 12 threads, while two other flows shared the
machine, and its markers fell from 17,018 to 0 as in the stage's own routing.
The two remaining hold misses at FF are chain inputs whose wires came out
faster than the 3 ps margin allowed for.

3. Result
---------

The ECO stage is in the flow again (``ECO ?= 1``). The sign-off command was not
run on this database, since the next pass rebuilds the block on the fixed
outline. Macro inputs behind hold buffers: 117 of 1,440, one buffer each.
