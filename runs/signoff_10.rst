.. ----------------------------------------------------------------------------
.. signoff_10.rst : sixth pass, clean clone of a90a036, SIGNOFF PASS
.. ----------------------------------------------------------------------------

Sixth pass
==========

1. Run
------

A fresh clone of commit a90a036 ran ``make signoff SIGNOFF_ARGS=--record``
from synthesis on, with no earlier build folder: every stage, the hand-off
(built and read back), the sign-off command and the seven own checks, in one
command. The command's verdict came 113.5 minutes after the start::

    SIGNOFF PASS mra: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

``signoff/pending`` was empty in that commit. The lock is not applicable in
a clone; ``signoff lock`` in the repository ends LOCK PASS. The command's
figures were recorded in ``runs/signoff.csv`` (``--record``).

The placement of this run is byte for byte that of ``signoff_9`` (its inputs
did not change), and its final database is byte for byte that of the dev
build ``cts_4`` carried on through routing, from which the README's picture
was drawn.

2. What changed since ``signoff_9``
-----------------------------------

The clock tree stage only (``runs/cts_4.rst``): the inferred gates' output
nets are clock nets from the gate sizing on, so the slew repair measures
them; the repair measures every net before it changes any; and a late gate
group's leaf buffer is sized up before the gate is sized or split.

3. Figures
----------

From the sign-off command's report of this run.

=================================== ============================================
Item                                ``signoff_10``
=================================== ============================================
Setup at SS, func and capture       +6.1 ps
Setup at SS, shift                  +434.9 ps
Setup at TT / FF, func and capture  +228.6 / +275.5 ps
Hold, func and capture (SS/TT/FF)   +16.5 / +10.4 / +4.3 ps
Hold, shift (SS/TT/FF)              +13.4 / +10.1 / +4.3 ps
Clock slew at TT                    49.2 ps (limit 60), 0 of 10,797 pins over
Data slew at SS                     289.9 ps at worst (limit 320), a gate enable
Port skew at SS, fab_clk / rx_clk   12.1 / 9.3 ps (limits 44.4 / 50)
Static IR drop, VDD / VSS           0.84% (5.87 mV) / 0.88% (6.13 mV), limit 2%
Die                                 243.00 x 97.20 um (23,620 um2)
Core                                238.68 x 92.88 um (22,169 um2)
Placed cells                        51,715, 8,310.6 um2 of cells
Utilization (sign-off's figure)     50.73%
Power at TT                         112.6 mW on the sign-off workload
Routed wire, vias                   411,835 um, 569,058
DRC, routing, LVS                   0 markers, 0 violations, pass
=================================== ============================================

Before the ECO, on the extracted route, setup was +6.2 ps (fab_clk) and
+9.2 ps (rx_clk) at SS, and hold -1.1 ps (fab_clk, 3 endpoints) and -0.8 ps
(rx_clk, 1 endpoint) at FF. The ECO added or resized 284 cells, and the whole
block was routed again (the incremental route fails on this database,
``runs/eco_1.rst``).

The worst setup path at SS and the worst hold paths at FF, in func and shift,
are in ``runs/signoff_10_paths.txt``, written by ``runs/worst_paths.py``
from this run's reports and not edited.

4. Own checks
-------------

All seven passed inside the same ``make signoff`` (``make -k`` on the check
targets after the sign-off command), and its verdict step ended ``signoff:
own checks open: none``. The whole command took 126.8 minutes.

* scan: 40 chains, 10,776 flops, lengths 233 to 273, each shifted its
  pattern after exactly its length;
* occ: 24 capture requests per OCC, two pulses each at 889 and 1000 ps, none
  within 20 ns of a ``scan_en`` edge;
* latency: barrier to write 15 cycles (limit 22), completion to acknowledge 7
  (limit 10), worst over 11 bench runs on the final netlist, each BENCH PASS
  (the check leaves the run ``occ_12`` out);
* xprop: every control output known in all 6,667 sampled cycles after a
  40 ns reset;
* clock-tree, on the extracted wires, func and capture alike: fab_clk 268.4
  to 328.0 ps, skew 59.6 ps; rx_clk 242.0 to 310.9 ps, skew 69.0 ps (limits
  350 ps and 80 ps). The macro offsets, which the check reports for
  information, are 39 to 21 ps early on fab_clk and 45 to 29 ps early on
  rx_clk: two rx_clk pins lie more than the plan's 40 ps early
  (``u_data_2`` ``wclk`` 44.9 ps, ``u_data_5`` ``wclk`` 41.0 ps), and none
  is late;
* cells: SLVT 0.95% of 51,715 cells (limit 32%), utilization 50.73% (limit
  54%);
* layers: signal nets on M2 to M7, none above M7, supplies on M8 and M9;
  equal VDD and VSS strap counts in each of 12 rail spans.

5. Release run
--------------

In the same clone, after ``make signoff``, ``signoff run signoff/mra.toml
--release -j 4 --out build/signoff/release`` judged the same build with the
release bars (nothing may be open) and ended, 29.5 minutes later::

    SIGNOFF PASS mra: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

Its ``record`` check compared the recorded figures and passed 19 of 19
items. Commit a90a036 is release 1.0.

6. Hand-off views
-----------------

``make handoff`` built every view from the final database into
``build/mra/handoff`` and read each back (13 parts), inside the same ``make
signoff``.

=========================== ============
View                        Bytes
=========================== ============
mra.odb                     206,698,754
mra.def                     88,753,325
mra.gds                     94,780,020
mra.lef                     176,107
mra.v                       6,346,001
mra.spef                    97,893,694
mra_scan_chains.txt         894,198
mra_north_pins.txt          56,110
mra_func.sdc                11,232
mra_shift.sdc               7,097
mra_capture.sdc             8,739
mra_SS.lib                  1,046,744
mra_TT.lib                  1,043,944
mra_FF.lib                  1,042,810
=========================== ============
