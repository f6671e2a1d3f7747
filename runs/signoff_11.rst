.. ----------------------------------------------------------------------------
.. signoff_11.rst : clean clone of 93a5807, releases 1.0 and 1.1 signed off
.. ----------------------------------------------------------------------------

Release 1.1
===========

1. Run
------

A fresh clone of commit 93a5807 ran ``make signoff SIGNOFF_ARGS=--record``
with no earlier build folder. The one command built release 1.0 from
synthesis to its hand-off views, then ECO 1 on that final database to its own
hand-off views, compared the two abstract views, checked the ECO's frozen
list, ran the sign-off command on both configurations and the seven own checks
on both databases. It started at 14:36 and ended at 17:52 (196 minutes),
on 15 cores that a CI rehearsal shared for 15 minutes. The verdicts::

    SIGNOFF PASS mra: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

    SIGNOFF PASS mra_eco1: 28 passed; not applicable: lock, antenna,
    rebuilt, levels, faults, record

and the verdict step ended ``signoff: build/checks own checks open: none``
and ``signoff: build/checks_eco1 own checks open: none``, so the command
exited 0.

``signoff/pending`` was empty. The lock is not applicable in a clone, and
``signoff lock`` in the repository ends LOCK PASS. The record check is not
applicable under ``--record``, which wrote the figures of both configurations
to ``runs/signoff.csv``. Against the committed file one figure moved, the
ECO's wire length, from 415,940 um (``eco1_3``) to 415,919 um.

2. Release 1.0 in the same run
------------------------------

The release 1.0 stages produced the final database of ``signoff_10`` byte for
byte (``6_final.odb``, ``.def`` and ``.v``, and the same 15 stage stamps up
to the GDS). The SPEF and the GDS differ from ``signoff_10``'s only in the
date that each file carries, so the hand-off stamp differs too. The stamps of
the 17 release 1.0 stages were copied while the ECO's plan stage ran and were
the same when the command ended, so the ECO left the 1.0 build as it was. All seven own
checks passed on the 1.0 database with the figures of ``signoff_10``.

3. ECO figures
--------------

The ECO's stage report and the sign-off command's frozen check give the
figures below, with the targets of specification section 9.2.

=============================== ========== ========== ==========
Figure                          ``eco1_2`` This run   Target
=============================== ========== ========== ==========
Registers changed, added        178, 4     178, 4
Cells added                     255        255        260
Cells removed                   219        219        260
Start cells moved, resized      0, 0       0, 0       0, 0
Nets rerouted                   1,380      1,579      2,625
Nets routed in attempts 2, 3    596, 44    596, 47
Hold cells, fanout buffers      6, 11      6, 11
Route attempts                  3          3
=============================== ========== ========== ==========

The plan, the ECO's netlist, the touched-net list and the route guides were
byte for byte those of ``eco1_2``, but the routes differed from the first
attempt's track assignment on (141 vertical wires against 132 in
``eco1_2``). A dump of both placed databases (every cell's master, location,
orientation and status, every net's connections) is the same except for the
order in which the 18 nets of the port buffer, the 11 fanout buffers and
the 6 hold cells were created. ``eco1_2``
was placed before commit 5ff9476, which merged the stage's two queries of
touched paths, and the router's result depends on the order of the nets.
Run again after this run from its own inputs, the placed stage gave the same
dump, and route attempts 1 and 2 gave the same logs apart from times (the
same DRT-1231 net, then 72 markers and the same 47 nets), so the ECO repeats
at its fixed thread count. Two placed database files of repeated runs still
differ in 4,973 bytes with the same dump, which was not traced.

The route attempts::

    eco1: DRT-1231 on line_data\[489\]$_DFF_P_/SE, 1 nets are routed again in the next attempt
    eco1: 72 markers, 0 nets without a wire, 47 nets are routed again in the next attempt
    eco1: attempt 3 left 0 markers and 0 nets without a wire

Attempt 2 routed 596 nets and attempt 3 the 47 with markers. The router moved
the wires of more kept neighbours than in ``eco1_2`` (1,579 nets changed,
against 1,380), still within the target. The abstract view is byte for byte
that of release 1.0::

    lef-compare: pass macro mra, size 243 BY 97.2 and 1113 pins as in
    build/mra/handoff/mra.lef, file identical

and the 13 parts of the ECO's hand-off were read back.

4. Timing and layout before and after the ECO
---------------------------------------------

From the sign-off command's reports of this run. The stage's own estimate at
the touched endpoints was a worst hold of -131.2 ps before its repair and
+8.1 ps after it.

=================================== ===================== =====================
Item                                Release 1.0           Release 1.1
=================================== ===================== =====================
Setup SS, func and capture          +6.1 ps               +6.1 ps
Setup SS, shift                     +434.9 ps             +434.9 ps
Hold SS / TT / FF, func             +16.5/+10.4/+4.3      +16.5/+10.4/+4.3
Hold SS / TT / FF, shift            +13.4/+10.1/+4.3      +15.9/+10.4/+4.3
Worst data slew at SS               289.9 ps              289.3 ps
Clock slew at TT                    49.2 ps               49.2 ps
IR drop VDD / VSS                   0.84% / 0.88%         0.84% / 0.88%
Placed cells                        51,715                51,751
Cell area                           8,310.6 um2           8,315.5 um2
Utilization                         50.73%                50.75%
Power at TT                         112.6 mW              112.6 mW
Routed wire, vias                   411,835 um, 569,058   415,919 um, 572,426
DRC, routing, LVS, frozen           0, 0, pass, n/a       0, 0, pass, pass
=================================== ===================== =====================

The worst paths of the ECO database are those of release 1.0 (setup between
``entry_finished`` flops of the commit unit at SS, hold into a scan input of
the commit unit at FF).

5. Own checks of release 1.1
----------------------------

All seven passed on the ECO's views, inside the same ``make signoff``.

* scan: 40 chains, 10,780 flops (the four new flops included), lengths 235
  to 273, each shifted its pattern after exactly its length;
* occ: 24 capture requests per OCC, two pulses each at 889 and 1000 ps, none
  within 20 ns of a ``scan_en`` edge;
* latency: barrier to write 15 cycles (limit 22), completion to acknowledge 7
  (limit 10), worst over 11 bench runs on the ECO's final netlist;
* xprop: every control output known in all 6,667 sampled cycles after a
  40 ns reset;
* clock-tree: fab_clk 8,420 sinks, 268.4 to 328.0 ps, skew 59.6 ps; rx_clk
  2,149 sinks, 242.0 to 310.9 ps, skew 69.0 ps, as in release 1.0 (the
  macro offsets are 39 to 21 ps and 45 to 30 ps early);
* cells: SLVT 0.95% of 51,751 cells, utilization 50.75%;
* layers: 52,558 signal nets on M2 to M7, none above M7, supplies on M8 and
  M9.

6. Release run
--------------

In the same clone, once the ECO's sign-off command had ended,
``signoff run signoff/mra_eco1.toml --release -j 8 --out
build/signoff/mra_eco1_release`` judged the same build with the release bars
and ended, 18 minutes later::

    SIGNOFF PASS mra_eco1: 29 passed; not applicable: lock, antenna,
    rebuilt, levels, faults

with the run records compared (``record``, 19 of 19 items).

It ran while the own checks of the ECO ran. Commit 93a5807 is release 1.1.

The clone was then moved forward to commit 1bcb8a3, which adds the bench
cases for the survivors of the second mutant draw, the proof of ``make
eco1-proof``, the ECO picture and these records. ``make eco1`` found every
stage unchanged except the patched sources (``stamp: eco1 sources
changed``), and ``signoff run signoff/mra_eco1.toml --release -j 8 --out
build/signoff/mra_eco1_release_head`` ended, 17 minutes later::

    SIGNOFF PASS mra_eco1: 29 passed; not applicable: lock, antenna,
    rebuilt, levels, faults

with bench 18 of 18, gate-level simulation 24 of 24 (the twelve runs on the
ECO's netlist and on the final netlist), coverage 99.7% of lines and 99.6% of
branches, mutants 29 of 30 (the skid survivor) and record 19 of 19. This is not a run from
scratch of 1bcb8a3; its layout stages are those of 93a5807.

7. Not run or not checked
-------------------------

* ``signoff run signoff/mra.toml --release`` was not run again. Release 1.0
  keeps its release run of ``signoff_10``, and this run's figures for it
  equal those of ``signoff_10``.
* Route attempt 3 and the later stages were not repeated. The bytes that
  differ between two placed database files with the same content were not
  traced.
