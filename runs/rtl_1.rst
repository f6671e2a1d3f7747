.. ----------------------------------------------------------------------------
.. rtl_1.rst : RTL fixes for the speed grade, placed and tree runs
.. ----------------------------------------------------------------------------

RTL fixes at 800 ps
===================

1. Runs
-------

``pass_1`` started the first full pass on commit a363664, which holds the
commit unit's kept prefix and the header check of each skid source
(``runs/trial_1.rst``, section 4), the macro clock pin step and the HB delay
cells for hold repair. It was stopped after the tree stage, because its
placement missed the step's bound. ``trial_3`` placed the RTL of commit
af8427e, which adds the registered front address, on the same flow. Both are
``make`` runs in a clone or copy of the commit, with the flow constraints,
ideal clocks before the tree and placement parasitics, at SS and FF.

2. Placement
------------

The placed figures are compared below.

============================== ================ ================ ================
Item                           trial_2          pass_1           trial_3
============================== ================ ================ ================
RTL                            release 1.1      kept prefix,     and front
                                                header check     address copy
Synthesis cells                40,377           40,732           40,972
Placed cells                   51,937           51,951           52,666
Cell area                      7,923.9 um2      7,917.3 um2      7,963.1 um2
fab_clk SS WNS                 -21.0 ps         -51.9 ps         -1.6 ps
fab_clk SS TNS                 -39.5 ps         -60.7 ps         -2.7 ps
fab_clk SS violations          11               4                3
Worst fab_clk class            port line_valid  apply ->         apply -> apply
                                                fab_domain
Its data path                  343.7 ps         731.2 ps         673.3 ps
============================== ================ ================ ================

In ``pass_1`` the header check no longer followed the front select, and the
worst path became the other branch into the issue hold::

    Startpoint: u_fab_domain.u_apply.skid_select[9]$_SDFF_PP0_
    Endpoint: u_fab_domain.hold$_SDFF_PP0_
      70.6 skid_select[9]/QN, then four buffers to 222.6
      51.9 AO21 (front mux, address bit) to 274.5
     106.9 two buffers to the 40 comparators to 381.4
     295.0 XNOR and OR4/OR5 tree of one tag's match to 676.4
     125.4 hazard_next and hold_next to 801.8
     -51.9 slack (VIOLATED)

The hazard match reads the front header's address, which the front mux takes
from the skid or the macro register under the select. A registered copy,
``front_addr``, is loaded from the next-state terms of the header select,
``skid_0`` and the macro register, so that the match starts at a flop. It
adds 40 flops and their load muxes. ``trial_3`` placed at -1.6 ps, inside the
step's bound of -40 ps, and no fab_clk class has more than 700 ps of data path
at placement (``fab_domain -> fab_domain`` 697.1 ps, ``tags -> commit`` 691.6
ps, ``apply -> apply`` 673.3 ps).

3. Tree stage of pass_1
-----------------------

The tree stage of ``pass_1`` ran the macro clock pin step and hold repair with
the HB delay cells free. Its figures on placement parasitics are below, with
those of ``trial_2b``, which is ``trial_2``'s placement under the same tree
stage with BUFx2 pads and BUFx2 alone for hold.

============================== ================ ================
Item                           trial_2b         pass_1
============================== ================ ================
Macro clock pins before step   -56.0 to -15.5   -51.0 to -29.2
                               ps               ps
Macro clock pins after step    -33.4 to -6.5 ps -34.4 to -5.1 ps
Hold endpoints repaired        2,994            3,415
Hold cells inserted            5,005 BUFx2      3,506 (HB and
                                                BUFx2)
Cell area                      8,612.2 um2      8,572.5 um2
Utilization                    51.5%            51.3%
fab_clk SS WNS                 -57.2 ps         -32.1 ps
fab_clk hold SS / FF           -46.5 / -32.2 ps -62.6 / -42.4 ps
============================== ================ ================

The hold misses of both are the nine fab_clk input port registers of the
north band: the seven completion tag bits, ``cpl_valid`` and ``credit_in``.
Their inputs come straight from the port buffers, their clock arrives about
70 ps after the port registers' mean (339.3 ps against 268.8 ps), and
``repair_timing -hold`` left them short (RSZ-0064). ``flow/hold.tcl`` now puts
a delay cell in front of every endpoint that hold repair leaves short while its
setup slack keeps 60 ps, one a round. On ``pass_1``'s tree database, read again
in a session of its own, it took 453 cells in three rounds and then found no
endpoint short of hold with 60 ps of setup slack. The worst hold slack left in
that session was -80.6 ps, on an endpoint that was not traced. That session
reads the constraints before the parasitics, unlike the stage, so its counts
are not the stage's.

4. Decision
-----------

The registered front address is kept (commit af8427e), with its proof, and
the full pass runs again from that commit as ``pass_2``.
