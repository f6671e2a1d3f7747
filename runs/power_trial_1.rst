.. ----------------------------------------------------------------------------
.. power_trial_1.rst : release 2.1 judged at placement and after the tree
.. ----------------------------------------------------------------------------

Release 2.1 trial at placement and after the tree
=================================================

1. Runs
-------

``power_trial_1`` ran the flow of release 2.1 from synthesis through the tree
stage (``make cts``) in a clone of the working tree whose RTL, flow,
constraints, Makefile and sign-off configuration equal those of commit
0b1821c. Its ``3_place.odb`` has the same checksum as the one that the first
full pass ``power_pass_1`` (a fresh clone of 0b1821c) built, so its placement
and tree are those of that pass. The release 2.0 figures beside it come from
``release_2_0_full``, the rebuild of commit 696989c by ``make release-2.0``
(``runs/release_2_0_full.rst``), or are named otherwise. Every figure here is
on placement parasitics and is no sign-off figure.

Two earlier trial placements served the work on the flow: one with the gates
and release 2.0's combinational ``read_enable``, one with the registered read
enable but the gates not yet held at their pins. Their figures are not
repeated here.

2. Placement
------------

The placement's timing with ideal clocks is compared below (flow constraints,
``3_place_timing.txt``).

================================== ===================== =====================
Item                               release_2_0_full      power_trial_1
================================== ===================== =====================
Setup at SS, fab_clk               -1.6 ps (3 endpoints) -18.1 ps (2 endpoints)
Setup at SS, rx_clk                +13.7 ps              +14.1 ps
Hold at FF, rx_clk                 -10.9 ps              -11.8 ps
Cells, cell area                   52,666, 7,963.1 um2   53,060, 8,007.1 um2
Macro gates beside their pins      no gates              20, 2.4 to 3.1 um
================================== ===================== =====================

The worst fab_clk path of the trial is the ``line_valid`` output: its port
register's inverter, which also drives the issue logic, stands about 100 um
from the register, and the output's wire takes 120 ps. The tree stage's repair
mends it (section 3). Setup at the macro gates' enable pins in func at SS
with ideal clocks is +447.3 ps at the read gates and +567.6 ps at the write
gates. A trial with release 2.0's combinational ``read_enable`` gave +341.8 ps
at the read gates.

3. After the tree
-----------------

The tree stage's timing under the flow constraints after its repair
(``4_cts_timing.txt``) is compared below.

================================== ===================== =====================
Item                               release_2_0_full      power_trial_1
================================== ===================== =====================
Setup at SS, fab_clk               +1.9 ps               -3.4 ps (5 endpoints)
Setup at SS, rx_clk                +16.2 ps              +15.0 ps
Hold at SS, fab_clk / rx_clk       +14.2 / +24.1 ps      +18.0 / +16.7 ps
Hold at FF, fab_clk / rx_clk       not compared          +6.5 / +5.0 ps
================================== ===================== =====================

Setup at the macro gates' enable pins in func at SS, on the built tree with
its propagated clocks, is +204.6 ps at the worst read gate (data macro 8) and
+215.5 ps at the worst write gate (the header macro). In the clock-tree
check of section 4 each gate's clock pin arrives 53 to 75 ps ahead of its
macro pin, which the enable budget of specification section 11.4 allows for. The worst clock slew at a macro clock
pin at TT is 37.6 ps (data macro 0's ``wclk``) against the 60 ps limit.

The tree stage's new group report (``4_cts_clock_groups.txt``, func at SS) is
given below, in ps.

====== ======== ====== ====== ====== ====== =================
Domain Group    Sinks  Min    Mean   Max    Over 340 ps
====== ======== ====== ====== ====== ====== =================
fab    ungated  2,257  287.7  303.2  336.1  0
fab    gated    6,197  306.1  334.4  357.0  1,540
fab    macro    10     293.7  308.0  320.6  0
rx     ungated  1,405  291.3  297.0  307.7  0
rx     gated    734    287.0  301.9  314.2  0
rx     macro    10     264.4  275.8  292.3  0
====== ======== ====== ====== ====== ====== =================

On rx_clk the gated group means lie -9.9 to +16.9 ps from the register tree's
mean, 2 of 51 outside the 15 ps window of specification section 11.6. On
fab_clk they lie +2.9 to +53.7 ps from it, 884 of 925 outside. The stage's
log and one measurement on the built tree give the cause. The loops read the
fab_clk register tree at a mean of 316.5 to 317.5 ps, and the report of the
built tree (``4_1_cts_built``) at 304.6 ps. The step after the balancing that
gives the OCC control flops a clock buffer of their own takes their load off
the clock pin's net, and moves every sink of the domain about 13 ps earlier:
with the two control buffers taken out again on a copy of the built tree, the
report reads the register tree at 317.5 ps and the gated flops at a mean of
349.1 ps. The gated groups were thus already about 30 ps late against the
register tree when they were balanced, and the loop for late groups ran its
four rounds out while still working (its fourth round sized up 54 gates and
split 215). The trunk rule plays no part: the report on the built tree is the
same with every net's non-default rule removed. The H2 rule is therefore met
on rx_clk and missed on fab_clk in this pass. The insertion ceiling of 340 ps
(H3) is missed by 1,540 gated fab_clk sinks, up to 357.0 ps, and the loops
judged the ceiling about 13 ps too high for the same reason. The OCC control
buffers belong ahead of the balancing, and the late fab_clk groups need more
than sizing; both are left to the closure of release 2.1.

Release 2.0's tree, measured with the same report code on its own placement
in the flow's working folder, had fab_clk gated group means -16.8 to +33.4 ps
from the register tree (116 of 579 outside 15 ps) and rx_clk -31.2 to +4.5 ps
(21 of 50 outside).

The worst setup path of each class after the repair, with the launch and
capture clock arrivals (5% derates included), is given below in ps.

==================== ======= ======= ======= ======== =============================================
Class                Slack   Launch  Capture Offset   Start, end
==================== ======= ======= ======= ======== =============================================
fab gated to ungated +3.8    347.9   257.6   +90.4    ``ahead_addr[34]``, ``read_enable_copy[4]``
fab ungated to gated -3.4    304.0   268.5   +35.5    ``macro_reg[365]``, ``issue_data[352]``
fab ungated to       +3.8    307.4   257.3   +50.1    ``candidate_addr[19]``,
ungated                                               ``read_enable_copy[2]``
rx gated to ungated  +15.0   318.6   248.5   +70.1    ``header_seq[0]``, ``u_insert.reserved[114]``
rx ungated to        +48.8   292.8   248.4   +44.4    ``read_sequence[1]``,
ungated                                               ``u_insert.read_high_next[24]``
==================== ======= ======= ======= ======== =============================================

4. Clock-tree check on placement parasitics
-------------------------------------------

The project's clock-tree check was run on both tree databases with
``CHECK_PARASITICS=placement``. It uses the platform's clock wire estimate,
which reads higher than the tree stage's M5 estimate, so its figures are no
sign-off figures and both databases fail its limits here. They are compared
below (func at SS, ps).

====================== ========================= =========================
Item                   release_2_0_full          power_trial_1
====================== ========================= =========================
fab_clk insertion      326.5 to 406.1            294.1 to 393.3
fab_clk skew           79.7                      99.3
fab_clk macro pins     32.2 to 1.4 early         19.2 early to 6.7 late
                                                 (3 late)
rx_clk insertion       260.2 to 319.4            271.9 to 326.9
rx_clk skew            59.2                      55.0
rx_clk macro pins      26.0 early to 7.0 late    34.2 to 10.2 early
                       (4 late)
fab_clk port group     -16.6                     -30.5
offset
====================== ========================= =========================

Every macro clock pin had an arrival through its gate in func and in capture.

5. Power estimate
-----------------

The estimate below is an estimate, not a sign-off figure. It takes release
2.0's power from the sign-off command (117.63 mW at TT on the workload run,
``release_2_0_full``), removes the macro clock pins' part, adds the gated
macro clock pins at the workload's access rate, and adds the change of the
logic's groups between the two tree databases on one estimator
(``runs/power_estimate.tcl``: OpenSTA at TT, func, placement parasitics,
default data activity).

============================================= ============
Term                                          mW
============================================= ============
Release 2.0, sign-off command                 117.63
Macro clock pins of release 2.0 (internal     -60.53
power of the ten macros in the command's
instance table)
Gated macro clock pins: 21 accesses per line  +11.29
at 2.690 pJ, 2,503 lines in 12,522.7 ns
Logic groups, trial less release 2.0          +0.63
(sequential +0.39, combinational +0.21, clock
+0.03)
Estimate                                      69.0
============================================= ============

The access energy of 2.690 pJ is release 2.0's macro internal power per
macro, 6.054 mW, over its 2.25 clock cycles per ns (1.25 on ``rclk`` and 1.00
on ``wclk``). The access count is that of specification section 11.3 for the
workload's stored lines. Re-reads after a restart are not counted: whether the
workload run holds a restart was not checked for this estimate.
The estimator's own macro group is not used: on release 2.0's tree it gave
28.8 mW of macro internal power where the sign-off command measured 60.5 mW.
The goal is 75 mW.
