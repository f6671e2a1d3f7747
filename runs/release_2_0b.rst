.. ----------------------------------------------------------------------------
.. release_2_0b.rst : full pass of commit a3ab31f from a fresh clone
.. ----------------------------------------------------------------------------

Full pass of a3ab31f
====================

1. Run
------

``release_2_0b`` is one fresh clone of commit a3ab31f with no earlier build
folder, the first commit with the clock cell swap stage ``5_5_clock`` and
the ECO's extraction in a session of its own, with the whole-block ECO route
then the default (``ECO_WHOLE=1``). In it, ``make signoff
SIGNOFF_ARGS=--record`` ran from synthesis through the hand-off, the sign-off
command and the seven own checks. It started at 06:35, the command ended at
08:50 and the own checks at 09:08, and the make target ended with exit status
0. ``signoff run signoff/mra_1250.toml --release -j 4 --out
build/signoff/mra_1250_release`` then judged the same build from 09:08 to 09:58. Every stage log,
the command's folders and the make output were kept with the clone. The
machine also ran ``eco_route_4`` and, from 08:34, ``release_2_0c``.

The verdicts::

    SIGNOFF PASS mra_1250: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

    SIGNOFF PASS mra_1250: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults          (--release, record compared)

    signoff: build/checks own checks open: none

It is a full pass of one commit that passed every check. It is not release
2.0: commit 696989c made the route of the touched nets the ECO's default
after ``eco_route_4`` (design review, findings S6 and P5), and release 2.0 is
the run of that flow, ``release_2_0c``.

2. Repeat of release_2_0
------------------------

Every stage from synthesis to the threshold swap gave the figures of
``release_2_0`` (``runs/release_2_0.rst``, section 2): -1.6 ps of setup at
placement, +1.9 ps and +14.2 / +3.7 ps of hold at the tree stage, -4.2 ps at
global and detailed route, 57,757 cells before the ECO, and +4.9 ps of setup
and +13.2 / +4.9 ps of hold after the threshold swap, which changed the same
2 cells. The ECO's extraction in a session of its own left the whole-block
route as it was: all 54,205 signal nets routed in one attempt, 0 markers, 17
min 5 s. The clock cell swap then swapped the 58 cells of ``clock_eco_1``
(worst hold under the flow constraints 4.9 ps before, 3.9 ps after), and
every sign-off and own check figure below equals ``clock_eco_1``'s.

3. Figures
----------

========================================== ==================================
Item                                       release_2_0b
========================================== ==================================
Setup at SS, func and capture / shift      +4.9 ps / +492.8 ps, TNS 0
Hold SS / TT / FF, every mode              +5.5 / +4.3 / +3.9 ps
Clock slew at TT                           54.9 ps
fab_clk at SS (own check)                  289.8-344.0 ps, skew 54.1 ps,
                                           macros 33 to 11 ps early,
                                           port group -4.9 ps, spread 23.1 ps
rx_clk at SS (own check)                   255.9-295.0 ps, skew 39.1 ps,
                                           macros 19 to 6 ps early,
                                           port group +3.4 ps, spread 13.8 ps
Power at TT, IR drop (worse rail)          117.6 mW, 0.91%
Placed cells, utilization, SLVT            53,446, 51.82%, 2.39%
Wire length                                433,653 um
========================================== ==================================
