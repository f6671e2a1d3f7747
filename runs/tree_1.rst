.. ----------------------------------------------------------------------------
.. tree_1.rst : tree stage with the port and scan clock mends
.. ----------------------------------------------------------------------------

Tree stage with the port and scan clock mends
=============================================

1. Run
------

``tree_1`` ran the tree stage (``flow/cts.tcl``) of the working tree that
became commit abf587d on a copy of ``pass_2``'s placed database
(``3_place.odb``). It changed two things against ``pass_2``. The flow
constraints bound the fast domains' port paths to or from ``scan_clk`` at one
``scan_clk`` period with no hold check (design review, finding P1), and the
stage buffers ``scan_clk`` at its pin and at its far loads (finding P3). The
placement was ``pass_2``'s, made with the earlier flow constraints. Timing is
from ``flow/report.tcl`` with the flow constraints and placement parasitics,
SS and FF in one session.

2. Figures
----------

The stage's closing report is compared with ``pass_2``'s below.

=============================== ====================== ======================
Item                            pass_2                 tree_1
=============================== ====================== ======================
fab_clk setup at SS             -3.4 ps (1 endpoint)   +1.9 ps
fab_clk hold at SS              -50.4 ps (9)           +14.2 ps
fab_clk hold at FF              -33.8 ps (9)           +3.7 ps
rx_clk setup / hold at SS       +16.1 / +24.0 ps       +16.2 / +24.1 ps
scan_clk bounds at SS           -4.0 ps (2 endpoints)  met
Hold cells of the repair        not kept (log lost)    176
Cells, cell area                57,634, 8,662.5 um2    57,636, 8,662.5 um2
=============================== ====================== ======================

Before the repair, with the tree built, the fab_clk bound group held 37
violations against 78 in ``pass_2``, the difference being the paths from the
completion and credit ports to ``scan_clk``. The stage printed::

    clock: scan_clk buffered by scan_clock_port_buffer14623 at its pin
    (2.2, 49.6 um) and scan_clock_occ_buffer14622 at the 3 far loads
    (114.4, 33.6 um)

A separate session at TT on the tree stage's database with placement
parasitics read 15.5 ps of clock slew at ``u_fab_occ.request``'s clock pin,
against 215.7 ps at TT on ``pass_2``'s extracted wires. The nets of ``scan_clk``
are about 170 um, under the 173 um wire length above which
``repair_clock_nets`` buffers a clock net, which is why no stage buffered it
in ``pass_2``. Release 1.1's buffer, ``load_slew13610``, was already on the
net in its tree stage's first database. Its name is that of the buffers of
placement's ``repair_design``, which in release 2.0's placement left the net
as it was.

3. Not run
----------

The run stopped after the tree stage. Routing and sign-off of these changes
are those of the release run.
