.. ----------------------------------------------------------------------------
.. release_2_2.rst : release run of release 2.2
.. ----------------------------------------------------------------------------

Release 2.2
===========

1. Run
------

``release_2_2`` is the release run of the seven port repairs (specification,
section 12). It is one clone, ``final_b``, made at 10:36 from commit 88e954f
with no earlier build folder, in which ``make handoff`` built the block from
synthesis to its hand-off views. Two commits that touch no earlier stage were
then pulled into the same clone, so that every stage stamp before them stayed
as it was:

* 12e1d43 mended the ECO route's reading of its DRC report. The first ECO
  route of the clone kept one M2 short between ``net18603`` and
  ``header_crc[38]`` through four attempts, because a Tcl list took the
  backslashes out of the bus bit's name and only the new net was routed
  again. The make was stopped in the fifth attempt, the commit pulled, and
  ``make handoff`` went on: the ``5_3_eco`` stamp changed, and the stage
  routed again from the same placed database, ending its second attempt with
  no marker. Every later stage ran once, on that route.
* 716ad6d (the bench) and 5560e93 (the crossing names of the sign-off
  configuration) change no flow input. ``make signoff
  SIGNOFF_ARGS=--record`` then ran in the clone at 5560e93 and rebuilt
  nothing.

The products are therefore those that a fresh clone of 5560e93 would make,
since every stage is content-stamped and repeats at a fixed thread count, but
no fresh clone of that commit was built through. A first sign-off run at
716ad6d was stopped after its crossings check failed (section 4).

2. Stages
---------

The flow's own reports, with the flow constraints (``test_mode`` and
``scan_en`` free), are given below. Setup is at SS, hold at SS and FF. The
5_3 before row is the ECO stage's timing on the extracted route, before its
repair.

============== ============== ============= ================ =========== ==============
Stage          fab_clk setup  rx_clk setup  Hold SS / FF     Cells       Cell area
============== ============== ============= ================ =========== ==============
3_place        -14.7 ps       -2.2 ps       ideal clocks     52,524      7,992.9 um2
4_cts          -13.4 ps       +13.8 ps      +9.2 / +5.7 ps   57,208      8,628.3 um2
5_1_grt        -26.3 ps       -0.1 ps       +15.7 / -0.7 ps  57,394      8,647.6 um2
5_2_route      -26.3 ps       -0.1 ps       +15.3 / -0.7 ps  57,394      8,647.6 um2
5_3 before     -30.7 ps       +11.5 ps      +14.4 / +0.1 ps  57,394      8,647.6 um2
5_4_vt         +3.5 ps        +11.5 ps      +18.5 / +5.9 ps  57,549      8,663.1 um2
5_5_clock      +3.5 ps        +11.5 ps      +18.5 / +5.9 ps  57,549      8,663.1 um2
============== ============== ============= ================ =========== ==============

The worst fab_clk path from placement to the route ran from
``candidate_addr`` through the hazard match to ``read_enable_copy[0]``. The
ECO's repair on the extracted wires resized 65 cells, 64 of them threshold
swaps, and left the path at -0.6 ps, and the own-twin swap then swapped one
cell, which gave +3.5 ps. The rx_clk worst path is the header accept into
``u_insert.reserved``, as in release 2.1.

Earlier builds of this work were stopped, each for a fault of the RTL's
structure that its reports showed. ``trial1`` was a copy of the work tree with
the content of commit e4d45fc, ``final_a`` a clone of 60de19d (the same RTL),
stopped in global placement once 1a754ec was made, and a clone of 1a754ec ran
to placement.

============= ========== ======================================================== ==========
Build         Commit     Worst fab_clk path                                       Mended by
============= ========== ======================================================== ==========
``trial1``    e4d45fc    ``restart_notice`` to ``line_sequence[30]``, -33.4 ps at 1a754ec
                         global route. ABC made the late issue term the carry
                         input of a 32-bit ripple chain
clone         1a754ec    ``restart_notice`` to ``read_enable_copy[4]``, -52.8 ps  88e954f
                         at placement. The issue term stood at the head of an AND
                         chain through the 40-tag free test
============= ========== ======================================================== ==========

3. Sign-off
-----------

``make signoff SIGNOFF_ARGS=--record`` at 5560e93 ran from 14:14 to 14:42.
A first run at 716ad6d had been stopped at 14:14 after its crossings check
failed on three crossings of ``config_busy``, which the configuration had
named ``u_csr.config_busy``; 5560e93 names the flattened register, and the
check then passed 17 of 17 items. The run ended::

    SIGNOFF FAIL mra_1250 (not signed off): 26 passed; failed: rtl; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    fail outputs: 6 of 709 outputs differ from the RTL: csr_rdata[20],
    csr_rdata[22], csr_rdata[24], csr_rdata[26], csr_rdata[27] and 1 more
    fail registers: 158 of 10779 registers' next states differ from the RTL:
    u_rx_occ.u_sync.meta, commit_count_gray[2], commit_count_gray[3],
    dropped_lines[1], read_pointer_gray[6] and 153 more
    fail macros: 1 of 1460 macro inputs differ from the RTL:
    u_line_buffer.u_header.u_macro/wdata_in[56]
    note: 24 registers of the RTL have no partner: u_insert.in_order[2],
    u_insert.in_order[1], u_insert.in_order[0], u_insert.cover_end[6],
    u_insert.cover_end[5] and 19 more

The registers without a partner are those that synthesis keeps once: the RTL
loads ``cover_end`` and ``cover_base`` from ``in_order`` in every cycle, and
the low three bits of ``in_order`` and ``cover_stop`` take the same value,
so the netlist holds ``cover_base`` and ``cover_stop`` alone. The list also
holds registers that release 2.1's netlist merged as well (bit 56 of
``line_header``, which is ``line_barrier``, and the constant bits of
``csr_rdata``). Commit a67fd3a listed ``u_insert.in_order*`` and
``u_insert.cover_end*`` as moved registers, and ``signoff run
signoff/mra_1250.toml -j 8 --record`` ran again on the same build from 14:44
to 15:10 (the make target was not run again). It failed the same check with
253 registers, and with ``u_insert.group``, ``u_insert.cover_groups`` and
``u_insert.in_order[7]`` unpaired on both sides. Every other check passed in
both runs with the same figures. The check's ``points.txt`` was read, and no
point was traced to a cause beyond the merged registers.

The own checks ran after the first run: ``scan``, ``occ``, ``latency``
(barrier 16, acknowledge 7 on the final netlist), ``xprop``, ``clock-tree``
and ``cells`` passed, and ``layers`` failed on its floorplan part::

    floorplan: FAIL rx port register u_link_rx.flit_valid$_SDFF_PP0_ found by
    the walk, not by port_registers (310 against 309)

On the final database the port reaches ``flit_valid``'s AND3 through two hold
cells and the port buffer, and the walk of the flow's ``port_registers``
through any cell stopped four cells deep, one short of the register. Commit ce94b05 looks six deep, and the check
then passed on this database (README, section 1.6).

4. Figures against release 2.1
------------------------------

The figures of the command and the own checks against ``release_2_1`` are
given below.

========================================== ======================= ======================
Figure                                     release_2_1             release_2_2
========================================== ======================= ======================
Power at TT (clock, sequential, macro)     66.58 mW (6.87, 9.52,   66.57 mW (7.61, 9.42,
                                           42.68)                  42.20)
Workload energy                            833.7 nJ                916.1 nJ over 13.76 us
Setup, func and capture at SS              +3.9 ps                 +3.5 ps
Hold SS / TT / FF                          +9.3 / +11.0 / +5.9 ps  +13.8 / +11.4 / +5.9 ps
Insertion fab / rx at SS                   281.3-333.8 /           288.3-342.1 /
                                           248.0-300.6 ps          251.4-313.1 ps
Skew fab / rx                              52.5 / 52.6 ps          53.8 / 61.7 ps
Gated groups outside 15 ps, fab / rx       46 of 541 / 13 of 51    67 of 556 / 18 of 49
Hold cells on paths under 25 ps of setup   5 of 3,114              9 of 3,499
IR drop VDD / VSS                          0.51% / 0.61%           0.45% / 0.57%
Utilization, SLVT                          51.54%, 3.59%           51.75%, 3.33%
Synthesized cells                          41,211                  40,743
Mutants, lines, branches                   29 of 30, 99.77%,       28 of 30, 99.78%,
                                           99.68%                  99.70%
========================================== ======================= ======================

The workload run is longer by the 128 one-line epochs of the apply case, so
its energy rose and its power stayed level. The hold cells on setup paths and
the gated groups come from the scripts of ``make hold-on-setup`` and ``make
final-clock-groups``, run on the final database and its SPEF outside make.

5. The rtl check on RTL without the copies
------------------------------------------

The RTL was then changed in the clone alone: the window stall takes
``cover_base`` in place of ``cover_end``, and the ready stage forms its stop
from a one-bit ``cover_done`` and the low bits of ``in_order`` in place of
``cover_stop``. Neither changes the function. ``signoff run`` with the
configuration of 5560e93 and ``--only rtl`` then compared that RTL with the
same final netlist::

    PASS  rtl          7 of 7 items passed, 333 s

Commit c233431 carries the change. The head's RTL thus differs from the RTL
that this run synthesized, and the run does not sign the head off.

6. Not run
----------

``make eco-repeat`` and the ``--release`` run of the command were not run for
this build, and no fresh clone of the head was built through. The abstract
view was compared with release 1.1's by ``tests/handoff/compare_lef.py``
(what ``make abstract-compare`` runs): equal apart from comment lines, 1,113
pins. The command's figures were not written to ``runs/signoff.csv``, which
keeps release 2.1's, because this build is not signed off.
