.. ----------------------------------------------------------------------------
.. release_2_2b.rst : signed-off release run of release 2.2
.. ----------------------------------------------------------------------------

Release 2.2, run b
==================

1. Runs
-------

``release_2_2b`` is the release run of release 2.2. It is one fresh clone of
commit 4a6daa7 with no earlier build folder, made at 17:03, in which ``make
signoff SIGNOFF_ARGS=--record`` built the block from synthesis (17:04) to the
final database (18:39) and its hand-off views, ran the sign-off command (to
19:11) and the seven own checks (to 19:36). ``signoff run
signoff/mra_1250.toml --release -j 8 --out build/signoff/release`` then ran on
the same build from 19:13 to 19:41, beside the own checks. No file of the
clone was changed before these runs, and the flow ran each stage once.

``repeat_2_2`` is a second fresh clone, of commit 84b95a9, started at 16:40
with ``make signoff SIGNOFF_ARGS=--record``. Commit 4a6daa7 differs from it
only in the bench, the design specification and the verification plan, so
every flow input is the same. Its synthesized netlist, placed, ECO and final
databases and final netlist equal those of ``release_2_2b`` byte for byte
(sha1 of ``1_synth.v``, ``3_place.odb``, ``5_4_vt.odb``, ``6_final.odb`` and
``6_final.v``). Its sign-off command also passed (``SIGNOFF PASS mra_1250: 27
passed``), and so did its seven own checks. Its mutant draw ran the bench of
84b95a9, without the stop length case.

The RTL is that of commit c233431, without the register copies that failed
the rtl check of ``release_2_2`` (``runs/release_2_2.rst``, section 3), and
the flow has the port register walk of ce94b05, six cells deep.

2. Verdicts
-----------

The command's verdicts and the own checks' end line::

    SIGNOFF PASS mra_1250: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

    signoff: build/checks command exit status 0
    signoff: build/checks own checks open: none

    SIGNOFF PASS mra_1250: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults          (--release, record 19 of 19 items)

The lock is not applicable in a clone, which has no locked copy beside it.
The own checks' lines::

    scan: pass 40 chains, 10829 flops of 10829 SDFH, lengths 236 to 275
    occ: pass 24 capture requests per OCC, two pulses each at 800 and 1000 ps
    latency: pass barrier_to_write_cycles 16 <= 22, completion_to_ack_cycles 7 <= 10
    xprop: pass every control output ... known in all 7043 sampled cycles
    clock-tree: pass func pass SS fab_clk 8504 sinks insertion 286.5-330.1 ps
        skew 43.7 ps macros -24 to -14 port group 632 -3.3 ps spread 18.4 ps;
        rx_clk 2113 sinks insertion 257.3-309.8 ps skew 52.5 ps macros -28 to
        -11 port group 310 -3.1 ps spread 9.8 ps
    cells: pass SLVT 3.83% of 52273 cells (limit 32%), utilization 51.28%
    layers: pass ... floorplan pass; grid-straps pass 12 rail spans

The mutant draw caught 29 of 30 and 20 of 20 in control logic. Number 15 of
``release_2_2``'s draw, the stop count compared with 48, was caught by the
stop length case (``runs/bench_2_2.rst``, section 4), and number 4, the apply
skid select copies, is the one survivor, as in release 2.1 (verification
plan, section 11.5).

3. Stages
---------

The flow's own reports, with the flow constraints, are given below. Setup is
at SS and hold at FF. The 5_3 before row is the ECO stage's timing on the
extracted route before its repair.

============== ================= ================= ================ =========== ==============
Stage          fab_clk setup     rx_clk setup      Hold FF fab / rx Cells       Cell area
============== ================= ================= ================ =========== ==============
3_place        -17.0 ps, -85.2   -1.2 ps, -1.6     ideal clocks     51,912      7,943.5 um2
4_cts          -16.3 ps, -74.4   +6.5 ps, 0        +6.2 / +0.1 ps   56,436      8,537.3 um2
5_2_route      -28.2 ps, -622.0  +3.9 ps, 0        -2.0 / +5.6 ps   56,527      8,548.7 um2
5_3 before     -11.8 ps, -51.7   +5.9 ps, 0        -6.2 / +1.5 ps   56,527      8,548.7 um2
5_4_vt         +2.8 ps, 0        +6.0 ps, 0        +6.0 / +6.2 ps   56,630      8,559.1 um2
5_5_clock      +2.8 ps, 0        +6.0 ps, 0        +6.0 / +6.2 ps   56,630      8,559.1 um2
============== ================= ================= ================ =========== ==============

Global routing ended with no overflow (23.23% of the tracks used), and
detailed routing with no violation. The ECO repaired setup on the extracted
wires to +3.6 ps with 46 resized cells and two pin swaps, and hold with 99
buffers. Its route of the 361 touched nets left 19 markers in the first
attempt and none in the second (12 nets routed again). The worst fab_clk path
runs from ``candidate_addr[13]`` through the hazard match to
``read_enable_copy[0]`` at +2.8 ps, and the worst rx_clk path from
``header_seq[32]`` to ``u_insert.reserved[44]`` at +6.0 ps.

4. Figures against release_2_2
------------------------------

The figures of the command, the own checks and the two record scripts (``make
final-clock-groups``, ``make hold-on-setup``) are given below against
``release_2_2``.

========================================== ======================= ======================
Figure                                     release_2_2             release_2_2b
========================================== ======================= ======================
Power at TT (clock, sequential, macro)     66.57 mW (7.61, 9.42,   65.70 mW (6.72, 9.47,
                                           42.20)                  42.20)
Workload energy                            916.1 nJ                904.2 nJ
Setup, func and capture at SS              +3.5 ps                 +2.8 ps
Setup, shift at SS                         +561.3 ps               +557.2 ps
Hold SS / TT / FF                          +13.8 / +11.4 / +5.9 ps +15.7 / +10.5 / +4.9 ps
Clock slew at TT                           not recorded            45.7 ps
Insertion fab / rx at SS                   288.3-342.1 /           286.5-330.1 /
                                           251.4-313.1 ps          257.3-309.8 ps
Skew fab / rx                              53.8 / 61.7 ps          43.7 / 52.5 ps
Macro pins early, fab / rx                 28 to 6 / 31 to 10 ps   24 to 14 / 28 to 11 ps
Port groups, offset and spread, fab / rx   -2.2, 18.1 / -7.2,      -3.3, 18.4 / -3.1, 9.8
                                           19.8 ps                 ps
Gated groups outside 15 ps, fab / rx       67 of 556 / 18 of 49    21 of 495 / 18 of 49
Latest gated fab_clk flop, tree stage /    355.3 / 341.5 ps        347.1 / 329.8 ps
extracted
Hold cells on paths under 25 ps of setup   9 of 3,499              23 of 3,391
IR drop VDD / VSS                          0.45% / 0.57%           0.51% / 0.65%
Utilization, SLVT                          51.75%, 3.33%           51.28%, 3.83%
Synthesized cells                          40,743                  40,838
Mutants, lines, branches                   28 of 30, 99.78%,       29 of 30, 99.78%,
                                           99.70%                  99.70%
Abstract view against release 1.1          equal, 1,113 pins       equal, 1,113 pins
========================================== ======================= ======================

The extracted group report is kept in ``runs/release_2_2b_clock_groups.txt``.
The gated groups still miss the 15 ps of specification section 11.6 in both
domains, and the tree stage's estimate of the latest gated fab_clk flop
(347.1 ps, 164 flops over) still stands above its 340 ps ceiling, although
the extracted tree meets it. The row of ``tb/pending`` carries these figures.
The nearest of the 23 hold cells on paths under 25 ps of setup lies on a path
with +5.2 ps of setup (``hold20219``, 111.5 ps of hold slack).

5. Not run
----------

``make eco-repeat`` was not run for this build. The abstract view was
compared by ``make abstract-compare``: ``lef-compare: pass macro mra, size 243
BY 97.2 and 1113 pins as in tests/handoff/release_1_1.lef, file identical
apart from comment lines``.
