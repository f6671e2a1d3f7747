.. ----------------------------------------------------------------------------
.. signoff_7.rst : third pass, clean clone of 516e9fa, SIGNOFF FAIL
.. ----------------------------------------------------------------------------

Third pass from a clean clone
=============================

1. Run
------

A fresh clone of commit 516e9fa ran ``make signoff SIGNOFF_ARGS=--record``
from synthesis on, with no earlier build folder. Every stage, the sign-off
command and the own checks ran in that one command, in about two hours. The
command ended::

    SIGNOFF FAIL mra (not signed off): 24 passed; failed: slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

The figures were written to the clone's ``runs/signoff.csv`` only, because the
run failed, and that file was not copied back.

2. Failures
-----------

The three failures are new in this pass and follow from the new clock trees
and the OCCs moved beside their pins::

    fail slew/func/TT: 82.294 ps (at most 60), u_fab_domain.u_apply.macro_reg[351]$_DFF_P_/CLK; 396 of 10797 pins over
    fail slew/func/SS: 5 pins over; worst u_fab_occ.scan_en_sync$_DFF_P_/D 0.3577 ns (at most 0.32), u_fab_occ.u_gate.u_cell/ENA 0.3569 ns (at most 0.32)
    fail hold/func/FF: -0.000556 ns (at least 0), u_fab_domain.u_commit.entry_sequence[53]$_DFFE_PP_/QN to u_fab_domain.u_commit.entry_sequence[693]$_DFFE_PP_/SI; 3 of 22803 endpoints miss
    fail hold/shift/SS: -0.008455 ns (at least 0), scan_in[9] to u_fab_domain.u_apply.macro_reg[136]$_DFF_P_/SI; 4 of 12096 endpoints miss

* Clock slew. The clock gates now drive their flops directly, and the tree's
  leaf clusters reach 60 um, so 396 clock pins see more than 60 ps at TT. The
  builder's clock net repair does not cover the gates' nets, which are not
  among the nets it builds. The likely fix is to size each gate by its load
  and not its count, and to narrow the leaf clusters; it was not run.
* Slew at the fab_clk OCC. ``scan_en`` now runs from the west edge to the OCC
  in the south channel, and its last stage reaches 358 ps at SS against the
  constraints' 320 ps.
* Hold. Three func paths at FF miss by under 1 ps, and ten chain inputs in
  shift by up to 8.5 ps. The chain inputs' hold budget now counts from a flop
  of their own domain, so they carry about 130 ps less delay than before and
  the ECO's 3 ps hold margin did not cover them.

3. Figures
----------

================================== ============================================
Item                               ``signoff_7``
================================== ============================================
Setup at SS, func and capture      +11.9 ps
Setup at SS, shift                 +356.0 ps
Hold, func and capture (SS/TT/FF)  +5.4 / +5.1 / -0.6 ps
Hold, shift (SS/TT/FF)             -8.5 / -3.1 / -3.5 ps
Clock slew at TT                   82.3 ps (limit 60)
Static IR drop                     0.88% (6.13 mV), limit 2%
Die and core                       243.00 x 97.20 um, 238.68 x 92.88 um
Standard cells                     52,685, 8,285.6 um2
Utilization (own check)            50.62%
SLVT share                         0.79%
Power at TT                        111.9 mW
================================== ============================================

The own checks passed for scan, OCC, latency, four-state, cells and layers
(with the grid strap part). The clock-tree check failed on fab_clk. On
extracted wires, func and capture at SS, the fab_clk sinks arrive at 273.4 to
369.4 ps (skew 95.9 ps) and the rx_clk sinks at 259.6 to 333.5 ps (skew 73.9
ps), so rx_clk now meets both limits. The macro pins lie from 45.5 ps early to
14.3 ps late on fab_clk and from 32.6 ps early to 40.0 ps late on rx_clk.

4. Not run
----------

The threshold swap and ECO were not judged apart from the whole. The
hand-off views of this run are the previous form of ``make handoff``
(Liberty, netlist, SPEF, GDS and LEF).
