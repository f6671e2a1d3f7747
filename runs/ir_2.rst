.. ----------------------------------------------------------------------------
.. ir_2.rst : grid with equal strap counts, static drop estimate
.. ----------------------------------------------------------------------------

Grid with equal strap counts
============================

1. Cause
--------

``signoff_6`` failed the static drop on VDD::

    fail drop/VDD: 2.52% (limit 2%), 17.6 mV at clkbuf_leaf_5_rx_clock (137.3, 23.5)

The channel between data macros 3 and 4 held one VDD strap on M5 against two
VSS straps, because the fixed strap pattern fell where the macro halo cut one
strap of a pair. The cells at the east end of its rows drew VDD over 5 um of
M1 and M2 rail. The M8 mesh ran at 10.8 um, twice the M6 pitch, so each macro
drew its current over three M8 straps a supply.

2. Fix
------

``flow/power.tcl`` now places the M5 pairs from the macro row, a pair against
each end of every stretch of rows and further pairs splitting each wider gap
evenly, and runs M8 at 5.4 um. The macro grid's halo is 1.9 um on the north
side, so that the straps above each macro reach the first rail over it. The
derivation is in section 8.1 of the design specification.

3. Run
------

The sign-off check reads only a routed database, and on the placed database it
stops with ``extraction found no routed net``. The figures below are therefore
an estimate. The placed database of the 238.68 x 92.88 um outline was taken
through ``flow/cts.tcl``, and the grid was then rebuilt on that one database
for each variant, so that every variant has the same cells and the same clock
tree. analyze_power_grid ran at TT and 0.7 V, fed over the M9 straps, with the
activity of the sign-off workload on the placed netlist, and each macro at its
Liberty power plus 3 mW. The total is 113 mW, against 114.4 mW in
``signoff_6``. analyze_power_grid draws a macro's current at one point, so the
macros are the worst spots, and the standard cells are listed apart.

4. Figures
----------

The worst drop of each variant is given below.

=========================================== ============= ================
Grid                                        Worst drop    Worst standard
                                            VDD / VSS     cell VDD / VSS
=========================================== ============= ================
Fixed M5 pattern, M8 at 10.8 um             2.41% / 2.54% 1.63% / 1.33%
M5 from the macro row, M8 at 10.8 um        2.40% / 2.52% 0.90% / 0.93%
Fixed M5 pattern, M8 at 5.4 um              1.28% / 1.34% 1.06% / 0.93%
M5 from the macro row, M8 at 5.4 um, 2 um   1.27% / 1.33% 0.55% / 0.80%
north halo
M5 from the macro row, M8 at 5.4 um, 1.9 um 1.27% / 1.33% 0.55% / 0.53%
north halo (the flow's grid)
=========================================== ============= ================

With the old grid the worst standard cells are clock and repair buffers in the
channel between data macros 1 and 2, which on this outline holds one VDD strap
against two VSS straps. The M8 pitch sets the drop at the macros, and both
changes lower it at the cells. With a 2 um north halo the worst VSS cell was
``clkload159`` on the first rail above data macro 6 (5.6 mV), which the 1.9 um
halo brings to 3.4 mV. The five worst spots of each supply, before and after,
are in ``runs/ir_2_worst.txt``, written by ``runs/ir_worst_spots.tcl``.

The grid check (``tests/physical/check_grid_straps.tcl``) passes on the
floorplan database of the flow's grid, with equal counts in all 12 spans of
rails and no rail farther than 2.59 um from a strap of its supply. It fails on
the old grid (one VDD against two VSS straps between data macros 1 and 2, and
rails up to 5.45 um from a strap), on the 2 um north halo (the rail at 37.8 um,
6.43 um from a VSS strap), and on a copy of the flow's grid with one VDD strap
cut out between data macros 3 and 4 (``tests/physical/plant_grid_strap.tcl``).
The sign-off placement, grid and macros checks pass on the clock tree database
with the flow's grid.

5. Not run
----------

The sign-off drop, routing and DRC checks of the new grid wait for a routed
database, and the figures above stand until then. The denser M8 mesh and the
new M5 straps take routing tracks on M5 and give the vias from M5 to M8 new
places, whose DRC has not been seen.
