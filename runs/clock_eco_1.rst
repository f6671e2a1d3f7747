.. ----------------------------------------------------------------------------
.. clock_eco_1.rst : clock cell swap on release_2_0's routed database
.. ----------------------------------------------------------------------------

Clock cell swap on release_2_0
==============================

1. Run
------

``clock_eco_1`` is a copy of the ``release_2_0`` clone, build folder
included, checked out at commit dc7e05d, which adds the clock cell swap stage
``5_5_clock`` after the threshold swap. Every earlier stage kept its stamp,
so ``make signoff`` ran the new stage, the final views, the GDS, the hand-off,
the sign-off command and the own checks. It is not a release run: its
stages before ``5_5_clock`` come from the clone of abf587d, which is what
design review finding P4 rules out for a release. It shows what the stage
does on the database whose clock-tree check failed.

2. Stage
--------

The stage found 58 swaps in three rounds (50, 7 and 1 cells) and then no
sink over 344 ps and no macro clock pin less than 5 ps early. The cells are
52 clock gates and gate copies, five ``fab_clk`` leaf buffers (among them
``clkbuf_leaf_88_fab_clock`` above the read clock of ``u_data_1``) and the
macro clock pad ``clkmacro_1_514657`` of ``u_data_5``'s write clock, each to
its SLVT twin. No wire moved. Under the flow constraints::

    eco_clock: 58 clock cells swapped to SLVT
    eco_clock: worst hold 4.9 ps before the swaps, 3.9 ps after

3. Sign-off
-----------

The command ended::

    SIGNOFF PASS mra_1250: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

with the record compared against ``release_2_0``'s figures. The timing
against ``release_2_0`` is given below.

=============================== ===================== =====================
Item                            release_2_0           clock_eco_1
=============================== ===================== =====================
Setup at SS, func and capture   +4.9 ps               +4.9 ps
Setup at SS, shift              +492.8 ps             +492.8 ps
Hold SS / TT / FF, every mode   +13.2 / +10.0 / +4.9  +5.5 / +4.3 / +3.9
Clock slew at TT                54.9 ps               54.9 ps
Power at TT                     117.6 mW              117.6 mW
Static IR drop, VDD / VSS       0.87% / 0.91%         0.87% / 0.91%
Placed cells, utilization       53,446, 51.82%        53,446, 51.82%
=============================== ===================== =====================

The worst hold paths now end on scan inputs of the commit unit's sequence
registers, whose clock gates the stage made faster.

4. Own checks
-------------

All seven passed, and ``make signoff`` ended ``signoff: build/checks own
checks open: none`` with exit status 0. The clock-tree check read, at SS in
func and capture alike::

    fab_clk 8460 sinks insertion 289.8-344.0 ps skew 54.1 ps macros -33 to
      -11 port group 632 -4.9 ps spread 23.1 ps
    rx_clk 2149 sinks insertion 255.9-295.0 ps skew 39.1 ps macros -19 to -6
      port group 310 +3.4 ps spread 13.8 ps

and at FF ``fab_clk`` 178.2 to 215.0 ps with macro pins 16 early to 2 ps late,
``rx_clk`` 149.1 to 185.1 ps with macro pins 11 early to 3 ps late, which the
check gives as information. The cells check read SLVT 2.39% of 53,446 cells
and utilization 51.82%. Scan, OCC, latency (16 and 7 cycles), four-state and
layers passed as in ``release_2_0``.

5. Not run
----------

No fresh clone of a commit with the stage has run, so these figures are not
a release's. The ``--release`` run was not repeated on this build.
