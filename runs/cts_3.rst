.. ----------------------------------------------------------------------------
.. cts_3.rst : clock slew repair at every sink, and the OCC's own cells moved
.. ----------------------------------------------------------------------------

Clock slew repair
=================

1. Cause
--------

``signoff_7`` failed the sign-off command's clock slew limit and the slew of
one OCC input::

    fail slew/func/TT: 82.294 ps (at most 60), u_fab_domain.u_apply.macro_reg[351]$_DFF_P_/CLK; 396 of 10797 pins over
    fail slew/func/SS: 5 pins over; worst u_fab_occ.scan_en_sync$_DFF_P_/D 0.3577 ns (at most 0.32), u_fab_occ.u_gate.u_cell/ENA 0.3569 ns (at most 0.32)

The drivers of the 402 clock pins over 60 ps at TT in that run's timing data,
traced in its final database:

* 396 flop clock pins behind 30 clock gates, ICGx3 with 14 flops or ICGx4 with
  17 to 21 flops over about 20 x 25 um, and one ICGx4 copy with 46 flops, which
  the location clustering had given more than the cloning limit of 20;
* one leaf buffer (BUFx8) with 16 flops over 90 um;
* six macro clock pins behind BUFx8 leaf buffers that drove three to seven
  macro clock pins of 25 fF each (up to 85.0 ps).

The gates had been sized by flop count alone, and the builder's clock net
repair does not cover the gates' nets, which are not among the nets it builds.

The OCC's slew miss came from two inverters and a NAND2 of the fab_clk OCC
that synthesis left without the unit's name. ``place_occ_units`` moved the
unit's named cells into the south channel and left these about 85 um away.

2. Change (commit 78394c9)
--------------------------

* ``repair_clock_slews``: each gate or clock buffer whose sinks see more than
  65 ps at SS on placement parasitics is sized up one step (ICGx2 to ICGx5,
  BUFx2 to BUFx16f); one that is already the largest is split in two by
  location. It runs before the balancing and after it, up to six rounds each.
  The 65 ps target: on the pins over the limit in ``signoff_7``, TT extracted
  read 0.64 to 0.77 of SS on placement parasitics, measured on the dev tree.
* A clock mux whose sinks see more than the target gets one BUFx16f beside it,
  once. In the first try without it, the splits of the macro leaves loaded the
  rx_clk mux (AO22x2) with 28.6 fF, at 187 ps of slew and 104 ps of delay, and
  the rx_clk flops came out 30 to 40 ps later.
* ``occ_glue_cells``: the cells whose every signal net reaches the OCC move with
  it (four for fab_clk, two for rx_clk).

3. Figures
----------

Dev build on one placement, the clock-tree check on placement parasitics, func
mode, SS with the 5% derate. Histograms by group (ungated flops, gated flops,
north band, macro row) are in ``runs/cts_3/``: ``first_*`` for the try without
the mux buffer, ``final_*`` for the committed tree.

============================ ========================= =========================
Item                         First try                 Committed (78394c9)
============================ ========================= =========================
Worst clock sink slew, SS    154.3 ps before repair    64.9 ps after repair
estimate                     (both)
fab_clk insertion            287.6 to 371.8 ps         282.8 to 371.6 ps
fab_clk skew                 84.2 ps                   88.8 ps
rx_clk insertion             300.9 to 384.0 ps         253.5 to 337.1 ps
rx_clk skew                  83.1 ps                   83.7 ps
Macro pins, fab_clk          up to 52.3 ps early       up to 56.6 ps early
Macro pins, rx_clk           up to 58.2 ps early       up to 58.5 ps early
Setup at SS after the tree   not noted                 +11.1 ps fab, +12.8 rx
Hold at FF after the tree    not noted                 +5.7 ps fab, +6.2 rx
============================ ========================= =========================

Placement figures of the earlier trees lay 6 to 8% above the extracted ones.
The skews are set by the macro pins, which now each have a strong leaf driver
and are not padded; among the flops alone they are 70.3 ps (fab_clk) and 49.1
ps (rx_clk). The clock-tree check still fails on placement parasitics; the
sign-off run of this commit gives the extracted figures.
