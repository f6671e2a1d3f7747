.. ----------------------------------------------------------------------------
.. eco1_2.rst : ECO 1 database of commit e5258fc and its sign-off run
.. ----------------------------------------------------------------------------

ECO 1 database
==============

1. Run
------

``make eco1`` ran the ECO stages of commit e5258fc in the development build,
whose release 1.0 stages are a copy of the build of ``signoff_10`` that make
found unchanged. The stages planned, placed, repaired, routed (three
attempts), filled, wrote the GDS and built and read back the hand-off views
(13 parts pass). The abstract view is byte for byte that of release 1.0::

    lef-compare: pass macro mra, size 243 BY 97.2 and 1113 pins as in
    build/mra/handoff/mra.lef, file identical

``signoff run signoff/mra_eco1.toml`` then ran on this build, and the seven
own checks ran on its views with the ECO's arguments of ``make signoff``.
This is not the one ``make signoff`` from a fresh clone that signs release
1.1 off; that run has not been made.

2. ECO figures
--------------

The stage's own report and the sign-off command's frozen check give the
figures below (goals of the ECO's configuration, specification section 9.2).

=============================== ========== ==========
Figure                          Measured   Target
=============================== ========== ==========
Registers changed, added        178, 4
Cells added                     255        260
Cells removed                   219        260
Start cells moved, resized      0, 0       0, 0
Nets rerouted                   1,380      2,625
Hold cells, fanout buffers      6, 11
Route attempts                  3
=============================== ========== ==========

The 255 cells are 233 of the new cones, 4 flops, 11 fanout buffers, 6 hold
cells and the port buffer of ``csr_wdata[2]``. The router rerouted 596 nets
in its second attempt (the touched nets, the nets that the incremental global
route had stripped, and ``net11783``) and 44 in the third. The other nets of
the 1,380 are neighbours whose wires the router moved; none is open (LVS
passes).

The route attempts::

    eco1: DRT-1231 on line_data\[489\]$_DFF_P_/SE, 1 nets are routed again in the next attempt
    eco1: 59 markers, 0 nets without a wire, 44 nets are routed again in the next attempt
    eco1: attempt 3 left 0 markers and 0 nets without a wire

3. Sign-off
-----------

The command ended::

    SIGNOFF FAIL mra_eco1 (not signed off): 28 passed; failed: equiv, record;
    not applicable: antenna, rebuilt, levels, faults

``equiv`` left 654 of 10,803 registers undecided after 2,804 s, such as
``u_crc.data_part[0]``, and an undecided point fails. The ECO database keeps
the netlist of release 1.0 wherever the change does not reach, and the patched
RTL was synthesized again from scratch, which mapped the untouched CRC and
commit logic into other XOR and gate trees. The same database passes ``rtl``
against the patched RTL (7 of 7 items, 349 of 34,409 points resting on random
runs, against 355 in ``signoff_10``). ``record`` fails because
``runs/signoff.csv`` has no rows for ``mra_eco1`` yet. Both stand in
``signoff/pending``.

Every other check passed, with the figures below, next to release 1.0.

=================================== ================== ==================
Item                                ``signoff_10``     ``eco1_2``
=================================== ================== ==================
Setup SS, func and capture          +6.1 ps            +6.1 ps
Setup SS, shift                     +434.9 ps          +434.9 ps
Hold SS / TT / FF, func             +16.5/+10.4/+4.3   +16.5/+10.4/+4.3
Hold SS / TT / FF, shift            +13.4/+10.1/+4.3   +15.8/+10.2/+4.3
Worst data slew at SS               289.9 ps           289.3 ps
IR drop VDD / VSS                   0.84% / 0.88%      0.84% / 0.88%
Placed cells                        51,715             51,751
Cell area                           8,310.6 um2        8,315.5 um2
Power at TT                         112.6 mW           112.6 mW
=================================== ================== ==================

The own checks all passed: scan (40 chains of 235 to 273 flops, 10,780
flops), OCC, latency (15 and 7 cycles), four-state outputs, clock tree (fab_clk
insertion 268.4 to 328.0 ps, skew 59.6 ps), cells (SLVT 0.95%, utilization
50.75%) and layers.

4. The ECO's netlist
--------------------

The equivalence check was then given the ECO's netlist in place of the
resynthesized one: the same change, planned by ``flow/eco_cones.py`` against
the synthesized netlist of release 1.0 (233 cells and 4 flops added, every
reused net proved under all assignments of its leaves), written as
``1_synth_eco.v``. Against it the final database of ``eco1_2``, unchanged,
passed::

    PASS  equiv        6 of 6 items passed, 114 s

A whole run with ``--record`` on the same build (``eco1_3``) then ended::

    SIGNOFF FAIL mra_eco1 (not signed off): 29 passed; failed: record;
    not applicable: antenna, rebuilt, levels, faults

where ``record`` failed only because the pending row for it no longer
covered a failure (``nothing fails under the pending row mra_eco1:record:
remove the row``). The run wrote the 17 figures of ``mra_eco1`` to
``runs/signoff.csv``, and the row was removed. The comments of
``flow/eco_functional.tcl`` were reordered after this database was built,
with no change to what the stage does.

5. Sign-off of the ECO database
-------------------------------

A whole run without ``--record``, with ``signoff/pending`` empty, on the same
build and commit 71b9bc8 (``eco1_4``) ended::

    SIGNOFF PASS mra_eco1: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

This signs off the ECO database of a development build, not release 1.1:
the one ``make signoff`` from a fresh clone has not been run.

``signoff run signoff/mra_eco1.toml --release`` on the same build at commit
e00114f (``eco1_release``) ended, in 21 minutes::

    SIGNOFF PASS mra_eco1: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

with the run records compared (``record``, 19 of 19 items).
