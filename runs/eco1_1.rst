.. ----------------------------------------------------------------------------
.. eco1_1.rst : bring-up of the functional ECO on release 1.0
.. ----------------------------------------------------------------------------

ECO 1 bring-up
==============

1. Runs
-------

The ECO stages ran in a development build whose release 1.0 stages are a copy
of the build of ``signoff_10`` (the content stamps matched, and make rebuilt
none of them). The patched RTL was synthesized with the release script. These
runs decided the form of the stages. Their figures are the stages' own
reports, and the sign-off command ran only on the first complete database
(``eco1_1``), with ``--only logic,layout`` and ``--only timing,decks``.

2. Routing only the touched nets
--------------------------------

The first ECO (``eco_1``) kept the untouched nets' wires, and the router
routed every net again over them. The final database of release 1.0 holds the
global route's guide of every net, and the router routes every net that has a
guide. A test on that database, with one buffer added and the guides of every
other net removed, routed two nets and walked the die in four minutes with no
marker until 80% of its first iteration, where it stopped::

    [ERROR DRT-1231] Pin line_data\[489\]$_DFF_P_/SE does not have access point

The same pin stopped the ECO's own route, with different edits, so the pin is
a property of the release database and not of the ECO. Its net
(``net11783``, a branch of the scan enable tree) is now routed again when the
router names it, and the route restarts.

With all touched nets routed and the other guides removed, the first
iteration left 801 markers (184 shorts on M2) and the twentieth 14, between
new wires and kept ones, none of which the router cleared in the next 15
iterations. Adding the nets in the markers and routing every touched net
again moved the markers elsewhere (29, 8, 6, then 15 in four attempts). The
attempts now start from the wires of the last attempt that finished and route
only the nets in its markers: the next attempt after 29 markers ended with 0.

3. First complete database and its faults
-----------------------------------------

============================== ===================================================
Item                           Result (``eco1_1``)
============================== ===================================================
Registers changed, added       178, 4
Cells added, removed           225, 223
Start cells moved, resized     0, 0 (frozen: PASS, 11 of 11)
Placement, structure, grid,    PASS
macros, crossings
Equivalence                    FAIL: ``csr_rdata[0]``, ``csr_rdata[1]`` differ
Layout versus schematic        FAIL: 65 of 52,547 nets open
Hold at SS, flow constraints   -107.4 ps, two endpoints (``scan_clk``)
Setup at SS, fab_clk / rx_clk  +6.1 / +12.5 ps, as in release 1.0
Nets rerouted (frozen figure)  1,277
============================== ===================================================

Equivalence. The plan took, for two nodes of the ``csr_rdata`` cones, nets
of the database whose random words equalled theirs. One was a read
multiplexer of other register bits (``_33100_``, whose leaves differ by bit
index), which the random patterns never told apart, because they never met
the decoded addresses. A net is now taken only with the same leaves and the
same value under every assignment of them (22 leaves at most); the plan grew
from 221 to 233 cells, and no net is taken on its words alone.

Opens. All 65 open nets had no wire at all. 36 of them were nets beside the
touched ones, whose wires the incremental global route had stripped and whose
guides the route stage then removed. Each attempt now also routes every net
that has pins and no wire, and an attempt that leaves one lists it for the
next.

Hold. Under the flow constraints, ``scan_clk`` reaches every flop, and the
path from ``config_word[2]`` to each new ``counter_clear`` flop was 107.4 ps
short at SS (the held word bits of release 1.0 have hold cells on the same
paths). The resizer's hold repair, with every start cell fixed, stopped with::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_fab_port.counter_clear$_SDFF_PP0_/QN'.

The stage now puts hold cells (HB4xp67) in front of the touched endpoints that
are short, one a round; nine were needed, and the worst touched hold became
+8.1 ps on the placement estimate.

The input port ``csr_wdata[2]``, unread in release 1.0, loaded the new cone
directly (3.5 ps of hold at FF). It now has a port buffer as every other
input has.

4. Not checked
--------------

The bench and the gate-level runs of the sign-off command were not run on
``eco1_1``; its power and IR checks stopped because the workload failed on the
final netlist (``ID`` read wrong, the equivalence fault above).
