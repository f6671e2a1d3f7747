.. ----------------------------------------------------------------------------
.. placement_3.rst : skid select copies and repair without gate cloning
.. ----------------------------------------------------------------------------

Skid select and clock mux cloning
=================================

1. Runs
-------

A placement of the committed RTL at ``OUTSTANDING`` = 32 in ``build/mra``
(after the macro row was put on the site grid) gave a fab_clk WNS of -91.7 ps
at SS, against -36.0 ps in ``placement_2`` for the same RTL. The worst paths
all started at the skid select of the apply pipeline::

    Startpoint: u_fab_domain.u_apply.skid_one$_SDFF_PP0_
    Endpoint: u_fab_domain.u_apply.issue_data[336]$_DFFE_PN_
    -91.7   slack (VIOLATED)

The same run failed the floorplan and scan check on the placed database::

    floorplan: FAIL chain 30 spans none rx
    floorplan: FAIL chain 30 ends on synchronizer stage rx_snapshot\[69\]$_DFFE_PP_

758 flops had a clock net driven by ``clone8583``, an ``AO22x2`` copy of the
rx_clk OCC's clock mux that ``repair_timing`` had made by gate cloning. With
ideal clocks the mux output is a high fan-out net to the resizer, and the copy
split the domain's flops between two muxes, so the check could no longer trace
their clock to a domain.

2. Fixes
--------

The skid select ``skid_one`` drove all 640 select inputs of the front mux
from one flop, so the 58-cell buffer tree set the path (a difference of 55 ps
between two placements of one RTL shows how much it depended on placement).
The apply unit now holds ten copies, one per 64-bit word. Each copy feeds back
its own output, so Yosys does not merge them, and an assertion holds every
copy equal to ``skid_one``. The bench passes with the change.

``repair_timing`` now runs with ``-skip_gate_cloning``. Holding the clock cells
with ``set_dont_touch`` was tried first and stopped ``repair_design`` on the
OCC gate's enable net (RSZ-3006).

3. Figures
----------

The run in ``build/exp_sel`` with both fixes, on the RTL and flow of commit
3664e9a, is compared with the run before them below.

======================  ==================  ==================
Item                    Before              After
======================  ==================  ==================
Placed cells            47,030              46,155
Cell area               7,534 um2           7,464 um2
fab_clk SS WNS          -91.7 ps            +1.2 ps
fab_clk SS TNS          -13.9 ns            0
rx_clk SS WNS           +11.3 ps            +32.3 ps
fab_clk FF hold WNS     -8.7 ps             -7.4 ps
rx_clk FF hold WNS      -11.7 ps            -11.3 ps
Utilization             52%                 52%
======================  ==================  ==================

Hold is not repaired before the clock tree, so the small hold misses at FF
remain for that step. No clock tree, routing or extracted timing was run.
