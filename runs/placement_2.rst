.. ----------------------------------------------------------------------------
.. placement_2.rst : sizing of OUTSTANDING and the second placement
.. ----------------------------------------------------------------------------

Sizing of OUTSTANDING
=====================

1. Runs
-------

The first placement (record ``placement_1``) was made at ``OUTSTANDING`` = 64
and gave 59,705 placed cells, 24% above the planned 48,000. Most of the
variable logic scales with ``TAGS`` = ``OUTSTANDING`` + 4: the tag table, the
hazard compare and the commit ring. Two more runs of ``make place`` were made
with the same flow and ``SCAN_CHAINS`` = 40, in separate build folders, at
``OUTSTANDING`` = 32 (``build/exp32``) and 35 (``build/exp35``, a build copy of
the package). Timing is from ``flow/report.tcl`` with the flow constraints,
ideal clocks and placement parasitics, SS and FF in one session with 5% OCV.

2. Figures
----------

The cell counts and placed timing of the three runs are given below.

=============  ============  ============  ===========  ============  ===========
OUTSTANDING    Synthesis     Placed        Cell area    fab_clk SS    rx_clk SS
               cells         cells         um2          WNS (ps)      WNS (ps)
=============  ============  ============  ===========  ============  ===========
64             48,896        59,705        9,820        -221.9        +4.3
32             39,072        47,030        7,534        -36.0         +26.0
35             40,041        48,528        7,773        -96.9         +21.0
=============  ============  ============  ===========  ============  ===========

At 64 the worst fab_clk path was the commit unit's search for the leading run
of finished epochs, mapped as a chain of 13 OR4 and OR5 gates over the 68-entry
ring (about 830 ps). At 32 the ring has 36 entries, the chain halves, and the
worst path is -36.0 ps, inside the placed target of -44 ps. At 35 the worst
path starts at the skid select ``u_apply.skid_one``, one flop that selects
640 bits into the correction stage with a fan-out of about 1,300::

    Startpoint: u_fab_domain.u_apply.skid_one$_SDFF_PP0_
    Endpoint: u_fab_domain.u_apply.issue_corrected$_DFFE_PN_
    -96.9   slack (VIOLATED)

3. Decision
-----------

``OUTSTANDING`` = 35 comes nearest 48,000 placed cells (528 over, against 970
under at 32), but misses the placed fab_clk target by 53 ps on the skid select.
That path needs a replicated select register, and Yosys merges equal flops
unless the synthesis script keeps them apart, so it was not done in this pass.
``OUTSTANDING`` = 32 is kept for the trial netlist, with 36 tags, 36 hazard
entries and a 36-entry commit ring. Rerunning at 34 or 35 with a replicated
skid select is taken up in ``placement_4``, which sets it to 36.

Paths bounded by ``set_max_delay`` in the flow's own constraints are not part
of the decision. At 35 they reached -582 ps from ``scan_en`` to the scan
enable pins, against a 2 ns bound that only the flow's file sets, since the
sign-off modes hold ``scan_en`` constant.

4. Not run
----------

No clock tree, routing or extracted timing was run for any of these sizes.
