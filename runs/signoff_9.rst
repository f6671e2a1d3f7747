.. ----------------------------------------------------------------------------
.. signoff_9.rst : fifth pass, clean clone of 74cdbae, SIGNOFF FAIL on clock slew
.. ----------------------------------------------------------------------------

Fifth pass
==========

1. Run
------

A fresh clone of commit 74cdbae ran ``make signoff SIGNOFF_ARGS=--record``
from synthesis on, with no earlier build folder: every stage, the hand-off
(built and read back) and the sign-off command, in one command, about 110
minutes to the command's verdict::

    SIGNOFF FAIL mra (not signed off): 26 passed; failed: clocks; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks that the same target runs afterwards had not ended when this
record was written, and their results are not given here.

2. Failure
----------

::

    fail slew/func/TT: 85.103 ps (at most 60), u_fab_domain.u_commit.entry_sequence[500]$_DFFE_PP_/CLK; 127 of 10797 pins over

The 127 pins lie behind nine clock gates as synthesis inferred them (``_65524_``,
``_65500_``, ``_65502_``, ``_65501_``, ``_65510_``, ``_65512_``, ``_65492_``,
``_65509_``, ``_65523_``), ICGx3 with 14 flops or ICGx4 with 18 to 20, at the
sizes that the flop count gave them. Their output nets are signal nets in the
database until the ECO stage (read in the 4_1_cts_built, 4_cts and 5_1_grt
databases), and ``repair_clock_slews`` took only clock nets, so it never
measured them; the gate copies, whose nets the flow creates as clock nets,
were repaired. In ``signoff_8`` the same gates had mostly been split by the
balancing as late gates, which hid the fault.

Two fixes were tried on a dev build's clock tree stage: taking every net that
a clock gate drives into the repair whatever its type (commit 4ccb4d6), and
marking each gate's output net a clock net where the gates are sized. Both
stopped the stage in the repair's first round, before any gate was reported::

    [INFO RSZ-0058] Using max wire length 151um.
    [ERROR EST-0104] inconsistent parasitics state
    Error: cts.tcl, 67 EST-0104

The cause was not found in this session. ``flow/clock.tcl`` went back to its
code of 74cdbae, and the fix is open.

The gate enable slew of ``signoff_8`` passed (electrical, 19 of 19), as did
every setup and hold item.

3. Figures
----------

From the sign-off command's report of this run.

================================== ============================================
Item                               ``signoff_9``
================================== ============================================
Setup at SS, func and capture      +10.5 ps
Setup at SS, shift                 +443.9 ps
Hold, func and capture (SS/TT/FF)  +16.0 / +8.9 / +2.8 ps
Hold, shift (SS/TT/FF)             +9.3 / +8.9 / +2.8 ps
Clock slew at TT                   85.1 ps (limit 60), 127 of 10,797 pins over
Static IR drop                     0.88% (6.13 mV), limit 2%
Die                                243.00 x 97.20 um (23,620 um2)
Placed cells                       53,339, 8,395.9 um2 of cells
Utilization (sign-off's figure)    51.12%
Power at TT                        113.1 mW
Routed wire, vias                  413,026 um, 575,265
================================== ============================================

Before the ECO, on the extracted route, setup was +12.8 ps (fab_clk) and +7.7
ps (rx_clk) at SS, hold -11.9 ps at FF and -16.4 ps at SS on one chain input,
which the constraints, now read after the parasitics, show. The ECO changed
358 cells, and the whole block was routed again.
