.. ----------------------------------------------------------------------------
.. eco_route_4.rst : the touched-net ECO route as a stage of a full pass
.. ----------------------------------------------------------------------------

Touched-net ECO route as a stage
================================

1. Run
------

``eco_route_4`` is a copy of the ``clock_eco_1`` build (itself a copy of the
``release_2_0`` clone of abf587d), checked out at commit a3ab31f, which runs
the ECO's extraction in a session of its own (``runs/eco_route_3.rst``). It
ran ``make ECO_WHOLE=0 build/mra_1250/5_3_eco.odb``, then ``make
ECO_WHOLE=0 eco-repeat``, then ``make ECO_WHOLE=0 SIGNOFF_JOBS=4 signoff``.
Every stage up to the detailed route kept its stamp, so the runs redid the
extraction, the repair, the touched-net route and every stage after it on
``release_2_0``'s routed database, at the pinned 12 router threads. It is not
a release run, since its earlier stages come from another commit's clone
(design review, finding P4). It shows the touched-net route as a stage of a
full pass, which ``eco_route_3`` had not (design review, findings S6 and P5).

2. Repair and route
-------------------

The repair added 41 hold buffers and 5 slew repair buffers and swapped one
cell's threshold for setup (47 cells), which touched 94 nets. The route::

    eco: 94 nets without a wire are routed too
    eco: attempt 1 routes 94 nets
    [INFO DRT-0157] Number of guides:     813
    [INFO DRT-0199]   Number of violations = 176.      (first iteration)
    eco: attempt 1 left 11 markers and 0 nets without a wire
    eco: attempt 2 routes 8 nets
    eco: attempt 2 left 0 markers and 0 nets without a wire

The first attempt took 7 min 22 s and the second 6 min 12 s, against about
21 min for the whole-block route of ``release_2_0``. The 94 nets are every net
on a pin of the 47 cells; no net changed its pins without a changed cell on
it.

3. Repeat
---------

``make ECO_WHOLE=0 eco-repeat`` routed the same placed database and guides
again in a folder of its own, through the same two attempts, and compared
every net's wires with the stage's::

    eco-repeat: pass the repeated route gave every net's wires as the stage did (54287 nets)

4. Sign-off
-----------

The threshold swap found no cell to swap and the clock cell swap swapped 30
clock cells (worst hold under the flow constraints 5.9 ps before, 5.5 ps
after). The sign-off command ended::

    SIGNOFF PASS mra_1250: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

with the record compared. Setup at SS read +3.2 ps in func and capture and
+492.3 ps in shift, hold +12.5 / +9.7 / +5.5 ps at SS, TT and FF in every
mode, clock slew 54.0 ps at TT, 117.6 mW, IR drop 0.91% (the worse rail),
53,446 placed cells and 51.82% utilization, with no router or DRC violation.

5. Outcome
----------

The touched-net route repeats and its database passes the sign-off command,
which is the cover that finding S6 asks for before it replaces the
whole-block route. The stage therefore routes the touched nets alone by
default from commit 696989c; ``ECO_WHOLE=1`` keeps the whole-block route.

The own checks ended after that commit, all seven passed, and ``make
signoff`` ended ``signoff: build/checks own checks open: none`` with exit
status 0. The clock-tree check read at SS, in func and capture alike::

    fab_clk 8460 sinks insertion 287.0-344.0 ps skew 57.0 ps macros -33 to
      -10 port group 632 -8.6 ps spread 22.5 ps
    rx_clk 2149 sinks insertion 255.6-295.0 ps skew 39.4 ps macros -19 to -6
      port group 310 +3.7 ps spread 13.4 ps

and at FF, as information, macro pins 16 early to 2 ps late on ``fab_clk``
and 12 early to 3 ps late on ``rx_clk``. The cells check read SLVT 2.33% of
53,446 cells and utilization 51.82%.
