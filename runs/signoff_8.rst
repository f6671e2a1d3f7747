.. ----------------------------------------------------------------------------
.. signoff_8.rst : fourth pass, clean clone of 78394c9, SIGNOFF FAIL on two slew items
.. ----------------------------------------------------------------------------

Fourth pass
===========

1. Run
------

A fresh clone of commit 78394c9 ran ``make signoff SIGNOFF_ARGS=--record``
from synthesis on, with no earlier build folder. Every stage up to the final
database, the GDS and the timing views of the hand-off ran in that command, in
1 hour 37 minutes. The command then stopped on a fault of the Makefile: the
list of hand-off views was redirected to a path relative to the project's root
from a shell that had changed into the hand-off folder::

    /bin/sh: 1: cannot create build/mra/reports/handoff/views.txt.new: Directory nonexistent

Commit 6375eb7 mends that line and nothing else. The same clone was moved
forward to it and ran ``make signoff SIGNOFF_ARGS=--record`` again. The
stages' content stamps were unchanged, so no stage ran again; the hand-off was
built and read back (13 parts, pass), and the sign-off command ran. It ended::

    SIGNOFF FAIL mra (not signed off): 25 passed; failed: clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

This is therefore not a run from scratch of one commit. A fresh clone of
6375eb7 was started and stopped in its detailed route, when the two failures
below were found, so that the fixes could run instead. The own checks were run
afterwards in the same clone with ``make -k`` on the seven check targets.

2. Failures
-----------

::

    fail slew/func/TT: 65.503 ps (at most 60), u_fab_domain.u_commit.entry_sequence[962]$_DFFE_PP_/CLK; 5 of 10797 pins over
    fail slew/func/SS: 10 pins over; worst _65525__clone_2_split_1/ENA 0.3384 ns (at most 0.32), _65525__clone_2/ENA 0.3378 ns (at most 0.32)

* Clock slew. The five pins are flops behind one ICGx5 of 17 flops
  (``_65516__clone_2``). Its net read 61.2 ps at SS on placement parasitics
  after the tree, under the 65 ps target, and 65.5 ps at TT extracted: 1.07
  times as much, where the third pass's pins had read 0.64 to 0.77. The
  target falls to 50 ps (commit 74cdbae).
* Enable slew. Ten enable pins of clock gate copies, on the nets that fan one
  enable out to a gate's copies, read up to 338 ps at SS against 320 ps. The
  repairs kept no slew margin; they now keep 10% in the clock tree, global
  route and ECO stages (commit 74cdbae).

Every setup and hold item passed, as did the fab_clk OCC's inputs, whose slew
failed in ``signoff_7``.

3. Figures
----------

From the sign-off command's report of this run.

================================== ============================================
Item                               ``signoff_8``
================================== ============================================
Setup at SS, func and capture      +5.6 ps
Setup at SS, shift                 +395.6 ps
Hold, func and capture (SS/TT/FF)  +13.5 / +9.9 / +4.2 ps
Hold, shift (SS/TT/FF)             +6.0 / +9.9 / +4.2 ps
Clock slew at TT                   65.5 ps (limit 60), 5 of 10,797 pins over
Static IR drop                     0.88% (6.13 mV), limit 2%
Die and core                       243.00 x 97.20 um, 238.68 x 92.88 um
Placed cells                       52,138, 8,307.7 um2 of cells
Utilization (sign-off's figure)    50.72%
Power at TT                        112.1 mW
Routed wire, vias                  411,040 um, 568,727
================================== ============================================

The ECO repaired 207 cells on the extracted route (setup +1.3 ps and hold
-4.1 ps at FF before it), and the whole block was routed again after it.

4. Own checks
-------------

All seven passed in the same clone (``make -k`` on the check targets, after
the sign-off command):

* scan: 40 chains, 10,776 flops, lengths 233 to 273, each shifted its pattern;
* occ: 24 capture requests per OCC, two pulses each, none near a ``scan_en``
  edge;
* latency: barrier to write 15 cycles (limit 22), completion to acknowledge 7
  (limit 10);
* xprop: every control output known after reset;
* clock-tree, on the extracted wires, func and capture alike: fab_clk 265.4 to
  338.7 ps, skew 73.3 ps; rx_clk 236.2 to 308.3 ps, skew 72.2 ps. The macro
  offsets, which the check reports for information, run from 48.3 ps to 26.0
  ps early: five ``wclk`` and two ``rclk`` pins lie more than the plan's 40 ps
  early, and none late;
* cells: SLVT 0.59% of 52,138 cells, utilization 50.72%;
* layers, with the grid strap part.

The clock-tree check passed for the first time on a routed database; the
pending row written from ``signoff_7`` no longer held for this tree.
