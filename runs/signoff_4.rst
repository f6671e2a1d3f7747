.. ----------------------------------------------------------------------------
.. signoff_4.rst : first make signoff from a clean checkout
.. ----------------------------------------------------------------------------

Clean sign-off run of the first pass
====================================

1. Run
------

A fresh clone of commit b2e51a4 ran ``make signoff`` in a folder of its own,
from synthesis to the hand-off views, the whole sign-off command and the own
checks, with nothing built before. It started at 02:43 and ended at 04:23, on
a machine that two other flows shared for most of that time. The final
database was written at 03:37, and the command and the own checks ran until
04:23.

The command ended::

    SIGNOFF OPEN mra (not signed off): 22 passed; open: rtl, ir, drc, slack,
    clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the clone, which has no locked limits
beside it. Every miss stood in that commit's pending list. The own checks
scan, occ, latency and xprop passed, and clock-tree, cells and layers failed as
listed. That commit's Makefile still failed the target on any own check, so
the make exit status was 2.

2. Figures
----------

The database differs from ``signoff_1``'s, which was built stage by stage, in
the following figures.

================================== ===================== =====================
Item                               ``signoff_1``         ``signoff_4``
================================== ===================== =====================
Setup at SS, func and capture      -4.8 ps, 7 endpoints  -12.6 ps, 14 endpoints
Hold at FF, func                   -7.7 ps               -7.2 ps
Hold at FF, shift                  -9.9 ps               -12.1 ps
Hold at SS, capture                -37.4 ps              -33.4 ps
Slew, reset synchronizer input     2.68 ns               2.44 ns
Ports without a buffer             51                    50
IR drop VDD / VSS                  6.4% / 5.3%           6.4% / 5.3%
M6.W.2 markers                     105                   105
fab_clk insertion / skew at SS     288-419 / 131.4 ps    283-397 / 113.9 ps
rx_clk insertion / skew at SS      273-412 / 139.4 ps    272-411 / 138.7 ps
Standard cells                     55,136, 8,653.8 um2   54,651, 8,617.9 um2
Utilization                        57.0%                 56.8%
Power                              114.2 mW              114.2 mW
================================== ===================== =====================

The worst setup path is ``header_seq[35]`` to ``u_insert.reserved[55]``, the
same path group as before. The misses are those of ``signoff_1`` in kind.
The next pass (the fixed outline, port buffers, tie cells, the OCC flop buffer,
the macro grid stacks and the ECO) addresses them.
