.. ----------------------------------------------------------------------------
.. placement_4.rst : OUTSTANDING 36 with the skid select copies
.. ----------------------------------------------------------------------------

OUTSTANDING of 36
=================

1. Run
------

Once the skid select copies had taken the placed fab_clk WNS at
``OUTSTANDING`` = 32 from -91.7 ps to +1.2 ps (``placement_3``), the sizing of
``placement_2`` was taken up again. From the placed counts at 32 and 35, about
500 placed cells come with each step of ``OUTSTANDING``, so 36 was placed
(``make place BUILD=build/exp36`` with a build copy of the package), on the RTL
and flow of commit 3664e9a otherwise. Timing is from ``flow/report.tcl`` with
the flow constraints, ideal clocks and placement parasitics, SS and FF in one
session with 5% OCV.

2. Figures
----------

The run is compared with the one at 32 below.

========================== ============== ==============
Item                       32             36
========================== ============== ==============
Synthesis cells            39,113         40,287
Flops                      10,345         10,803
Placed cells               46,155         47,827
Cell area                  7,464 um2      7,757 um2
Core                       222.8 x 89.1   225.5 x 90.2
fab_clk SS WNS             +1.2 ps        -36.7 ps
fab_clk SS TNS             0              -0.29 ns
rx_clk SS WNS              +32.3 ps       +68.1 ps
fab_clk FF hold WNS        -7.4 ps        -6.7 ps
rx_clk FF hold WNS         -11.3 ps       -11.1 ps
========================== ============== ==============

The worst fab_clk paths run from the apply hold flop (``u_fab_domain.hold``,
fan-out through a BUFx6f tree) into the commit unit's line sequence and the
tag register::

    Startpoint: u_fab_domain.hold$_SDFF_PP0_
    Endpoint: u_fab_domain.u_commit.line_sequence[31]$_SDFFE_PP0P_
    -36.7   slack (VIOLATED)

3. Decision
-----------

36 lies 173 cells from the planned 48,000, nearer than 32 (1,845) and 35
(528, ``placement_2``), and its placed timing is inside both targets (-44 ps on
fab_clk, -50 ps on rx_clk). ``OUTSTANDING`` is set to 36 in commit d0299bd,
which gives 40 tags, 40 hazard entries and a 40-entry commit ring. The bench,
goals and mutants pass at 36 (29 of 30, 20 of 20).

Paths under the flow constraints' own bounds (``scan_en`` at 2 ns, crossings
at one fast period) reach -545.7 ps and -38.8 ps. The sign-off modes hold
``scan_en`` constant, and early sign-off judges the crossings' bounds.

4. Not run
----------

No clock tree, routing or extracted timing was run.
