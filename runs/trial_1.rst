.. ----------------------------------------------------------------------------
.. trial_1.rst : release 1.1's RTL placed at fab_clk 800 ps
.. ----------------------------------------------------------------------------

Trial placement at 800 ps
=========================

1. Runs
-------

``trial_1`` is release 1.1's RTL (release 1.0's with ECO 1's counter clear)
synthesized and placed with ``fab_clk`` at 800 ps on release 1.1's floorplan:
the same die, pins and macro row, scan flops swapped in, the inferred clock
gates in, and the flow constraints with 25 ps of setup uncertainty and 5% OCV
(``make place`` in a copy of commit f4a8791's tree). Synthesis maps for 720 ps
(``abc -D 720``, 800 ps at release 1.1). The placed stage ends with the flow's
own repair, as every placement of the project does. ``trial_2`` is the same
netlist placed again with the port registers of both fast domains set out in
the north band before global placement (``flow/place_global.tcl`` of the next
commit).

Timing is from ``flow/report.tcl`` and ``flow/path_classes.tcl`` at SS with
ideal clocks and placement parasitics. The mode files time their fast clocks
through the OCC muxes once the tree is built, so placed timing uses the flow's
constraints, which leave ``test_mode`` and ``scan_en`` free and so time the
functional and capture paths together.

2. Figures
----------

The two placements are compared below.

============================== ================ ================
Item                           trial_1          trial_2
============================== ================ ================
Synthesis cells                40,377           40,377
Placed cells                   51,425           51,937
Cell area                      7,870.3 um2      7,923.9 um2
Utilization (cells and macros) 48.2%            48.4%
fab_clk SS WNS                 -5.2 ps          -21.0 ps
fab_clk SS TNS                 -27.2 ps         -39.5 ps
fab_clk SS violations          10               11
rx_clk SS WNS                  +10.9 ps         +2.2 ps
rx_clk FF hold WNS             -7.1 ps          -13.7 ps
SLVT share                     0.78%            1.03%
rx_clk port registers in band  58 of 310        310 of 310
fab_clk port registers in band 400 of 632       632 of 632
============================== ================ ================

Release 1.1 at 888.888 ps synthesized to 40,271 cells (9,173.3 um2 with the
macros), and the trial to 40,377 (9,178.8 um2).

3. Path classes
---------------

``runs/trial_1_classes.txt`` and ``runs/trial_2_classes.txt`` hold the slack
histogram of every endpoint's worst path by start and end unit, with the
twenty worst endpoints. The fab_clk classes whose worst data path is near
700 ps in ``trial_2`` are these::

    class                    paths  worst   data
    top -> port:line_valid       1  -21.0  343.7
    tags -> commit             590   -3.6  698.2
    apply -> fab_domain        202   -3.2  699.2
    apply -> apply            7210   -0.4  686.0
    commit -> commit          7826    0.4  688.5

``apply -> fab_domain`` is the issue hold and the issue header: the front
select flop ``skid_select[9]`` fans out through three buffers (about 110 ps)
to the 64 header selects, and the header's (64,57) syndrome tree of seven
XNOR levels (about 280 ps) follows the select. ``tags -> commit`` is a
completion: the completion tag register, now in the north band, decodes the
tag, reads the ring index of the tag and decrements that entry's level.
``commit -> commit`` is the leading-run search, at 688.5 ps after the flow's
repair, against the 817 ps of release 1.1's final database. ``top ->
port:line_valid`` is the ``line_valid`` register in the band, whose output
also loads the hazard and commit units in the east.

4. Decision
-----------

Placed timing is within the step's 5% of the period (WNS at least -40 ps),
and utilization is 48.4% of the fixed core. The RTL changes come first, as
the plan asks: the commit unit's leading-run search as a log-depth prefix
(S1), and the header check of ``mra_apply`` taken from each skid source ahead
of the front select. The port band stays, and ``line_valid``'s register is
left to the flow's repair.
