.. ----------------------------------------------------------------------------
.. release_2_1.rst : release run of release 2.1
.. ----------------------------------------------------------------------------

Release 2.1
===========

1. Run
------

``release_2_1`` is one fresh clone of commit a10cff9 with no earlier build
folder. In it, ``make signoff SIGNOFF_ARGS=--record`` built the block from
synthesis to its hand-off views, ran ``signoff run signoff/mra_1250.toml
--record`` and then the seven own checks. It started at 22:34, the sign-off
command started at 00:50 and ended at 01:15, and the own checks ended at
01:40, and the make target ended with exit status 0. Once the command had ended, ``signoff run
signoff/mra_1250.toml --release -j 8 --out build/signoff/mra_1250_release``
judged the same build with the release bars, while the own checks ran.
``make picture`` ran on the final database during the command. After it,
the abstract view was compared with release 1.1's by
``tests/handoff/compare_lef.py`` (what ``make abstract-compare`` runs), and
the scripts of ``make hold-on-setup`` and ``make final-clock-groups``
(commit eb9ab68) ran on the same final database and SPEF from a folder
outside the clone, so that the clone's Makefile stayed the release commit's.
Every stage log, the command's folders and the make output were kept with the
clone.

The verdicts::

    SIGNOFF PASS mra_1250: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

    SIGNOFF PASS mra_1250: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults          (--release, record 19 of 19 items)

    signoff: build/checks own checks open: none

The lock is not applicable in a clone, which has no locked copy beside it,
and ``signoff lock`` in the repository ends LOCK PASS. The record check is
not applicable under ``--record``, which wrote the run's figures to
``runs/signoff.csv``; the ``--release`` run compared them.

Two other runs used the machine at the same time. ``k1_trial`` built the same
commit's flow from the tree stage on in a clone of its own, about 40 minutes
ahead, and gave the same reports in every stage that both wrote; its hand-off
and own checks ``clock-tree`` and ``cells`` gave this run's figures in
advance. ``pass_1_rebuild``, a fresh clone of commit 908bdec (the flow of
``power_pass_1``), built to its final database with ``power_pass_1``'s
figures (setup +1.4 ps on fab_clk and +3.7 ps on rx_clk at SS, hold +5.9 ps
at FF), and gave the before figures that ``power_pass_1``'s database, no
longer on the machine, would have given: the hold cells on setup paths and
the tree groups on the extracted final database.

2. Stages
---------

The flow's own reports, with the flow constraints (``test_mode`` and
``scan_en`` free), are given below. Setup is at SS, hold at SS and FF.

============== ============== ============= ================ =========== ==============
Stage          fab_clk setup  rx_clk setup  Hold SS / FF     Cells       Cell area
============== ============== ============= ================ =========== ==============
3_place        -18.1 ps       +14.1 ps      ideal clocks     53,060      8,007.1 um2
4_cts          -5.4 ps        +14.9 ps      +8.5 / +5.0 ps   57,386      8,592.4 um2
5_1_grt        -12.2 ps       +0.7 ps       +7.8 / -0.4 ps   57,516      8,605.9 um2
5_2_route      -11.1 ps       +1.1 ps       +7.6 / -0.3 ps   57,516      8,605.9 um2
5_3 before     -1.7 ps        -9.6 ps       -13.4 / -0.5 ps  57,516      8,605.9 um2
5_4_vt         +3.9 ps        +7.2 ps       +9.2 / +5.9 ps   57,627      8,617.2 um2
5_5_clock      +3.9 ps        +7.2 ps       +9.2 / +5.9 ps   57,627      8,617.2 um2
============== ============== ============= ================ =========== ==============

The tree stage delayed the fab_clk register tree at its root::

    clock: fab register tree mean 303.7 latest 319.3 ps, gated groups median +28.8 ps
    clock: fab register tree delayed by 19.4 ps at clkbuf_regs_0_
    clock: fab register tree mean 323.1 latest 338.7 ps, gated groups median +2.4 ps
    clock: rx register tree mean 296.8 latest 305.7 ps, gated groups median -15.2 ps

The rx_clk register tree was left, since its gated groups stand early as a
whole and are padded. The late-group loop split 46 gates (367 in
``power_pass_1``), and the early loop padded 49 groups in three rounds. On
the placement estimate the fab_clk gated groups stood -12.4 to +29.0 ps from
the register tree, 56 of 541 outside 15 ps (``pass_1_rebuild``: +2.8 to
+54.2 ps, 886 of 925), the latest gated flop at 353.2 ps (359.4 ps) and the
latest ungated flop at 339.4 ps, under the 340 ps ceiling.

The ECO's repair resized 37 cells for setup (34 of them threshold swaps) and
added 108 hold buffers and 3 slew buffers, which touched 334 nets. Only
those were routed again::

    eco: attempt 1 routes 334 nets
    eco: DRT-1231 on line_check\[8\]$_DFF_P_/SE, 1 nets are routed again in the next attempt
    eco: attempt 2 routes 335 nets
    eco: DRT-1231 on u_insert.barrier\[49\]$_DFFE_PP_/SI, 1 nets are routed again in the next attempt
    eco: attempt 3 routes 336 nets
    eco: attempt 3 left 2 markers and 0 nets without a wire
    eco: attempt 4 routes 4 nets
    eco: attempt 4 left 0 markers and 0 nets without a wire

The threshold swap stage found no endpoint below its 2 ps margin and swapped
nothing. The clock cell swap stage found no sink over the ceiling on the
extracted wires and swapped nothing, so it trimmed and did not rescue.

3. Closure by class
-------------------

Clock tree (K1, H2, H3). The builder gives the gate tree and the register
tree the same latency, and each gate adds its own delay, so the gated
fab_clk groups stood about 30 ps behind the register tree. The tree stage now
delays the register tree at its root by one BUFx2 (19.4 ps) towards the gated
groups' median, after the OCC control buffers are in, and the late loop then
sizes and splits only the tail. A pad on an early group goes on a driver's own
flops where that driver also feeds branches: in the first trial of the root
delay, a pad above a register tree buffer of nine loads took six leaf groups
19 to 30 ps late, over the ceiling. The gated group means at SS on the
extracted final database (``make final-clock-groups``) are given below.

========= ============================ ============================ ===============
Domain    pass_1_rebuild               release_2_1                  Limit
========= ============================ ============================ ===============
fab_clk   +1.3 to +52.1 ps, 885 of     -14.7 to +22.5 ps, 46 of     within 15 ps
          925 outside                  541 outside
rx_clk    -8.3 to +26.1 ps, 17 of 51   -7.7 to +22.2 ps, 13 of 51   within 15 ps
          outside                      outside
========= ============================ ============================ ===============

The target is missed by 59 groups, whose figure and cause stand in
``tb/pending`` with the attempts made (section 7). Insertion, skew, macro pins
and the port register groups meet their limits (section 4), and the clock
swap stage swapped nothing.

Area. 615 clock gates (``power_pass_1`` 999, release 2.0 632 without macro
gates), utilization 51.54% and SLVT 3.59% of 53,270 cells (own check
``cells``).

Setup. The worst paths at SS in func, from the tree group report on the
extracted final database with the 5% derates, are listed below.

========= ======= ============================================= ======== ========
Clock     Slack   Path                                          Launch   Capture
========= ======= ============================================= ======== ========
fab_clk   +3.9    ``skid_select[2]`` (ungated) to               320.4    259.7
                  ``issue_data[172]`` (gated)
fab_clk   +5.7    ``hold`` (ungated) to ``read_enable_copy[2]`` 290.7    264.4
                  (ungated)
rx_clk    +7.2    ``header_seq[2]`` (gated) to                  295.7    229.1
                  ``u_insert.reserved[114]`` (ungated)
========= ======= ============================================= ======== ========

The fab_clk worst path's clocks stand 60.7 ps apart, about 27 ps of it the
two derates: its launch register sits on a late branch of the delayed
register tree, and its capture behind an early gate. WNS in func at SS is
+3.9 ps against release 2.0's +3.2 ps.

Hold (K2). ``make hold-on-setup`` lists every hold delay cell on a path with
less than 25 ps of setup slack at SS in func::

    hold_on_setup: 3114 hold delay cells, 5 on paths with less than 25 ps of setup slack at SS in func
    hold_on_setup: hold16612                HB4xp67_ASAP7_75t_L      setup    +7.1 ps  hold  +101.9 ps
    hold_on_setup: hold17285                HB4xp67_ASAP7_75t_L      setup   +15.3 ps  hold  +105.2 ps
    hold_on_setup: hold17058                HB4xp67_ASAP7_75t_L      setup   +17.5 ps  hold   +99.9 ps
    hold_on_setup: hold16858                HB4xp67_ASAP7_75t_L      setup   +22.3 ps  hold   +88.5 ps
    hold_on_setup: hold17772                HB4xp67_ASAP7_75t_L      setup   +24.6 ps  hold   +98.7 ps

On ``pass_1_rebuild`` the same report gave 72 of 3,425, the first
``hold19025`` on the +1.4 ps path. Hold repair reserved 25 ps of setup slack
on the placement and global route estimates; the five were placed with that
reserve and lost it on the extracted wires. None stands on the worst paths of
section 3.

Power. 66.58 mW on the workload at TT against the 75 mW goal (``power_pass_1``
68.25 mW), with the clock network 1.67 mW lower (section 5).

4. Figures against power_pass_1 and release 2.0
-----------------------------------------------

The figures of the run, of ``power_pass_1`` and of release 2.0
(``release_2_0c``) are listed below. ``power_pass_1``'s tree figures on the
extracted database come from ``pass_1_rebuild``.

=========================================== ===================== ===================== =====================
Item                                        Release 2.0           power_pass_1          release_2_1
=========================================== ===================== ===================== =====================
Verdict                                     PASS 27 (28 with      PASS 27, own checks   PASS 27 (28 with
                                            ``--release``), own   clock-tree and cells  ``--release``), own
                                            checks all pass       open                  checks all pass
Setup at SS, func / capture (WNS, TNS)      +3.2 ps, 0            +1.4 ps, 0            +3.9 ps, 0
Setup at SS, shift (WNS, TNS)               +492.3 ps, 0          +567.6 ps, 0          +557.9 ps, 0
Hold, func and capture, SS / TT / FF        +12.5 / +9.7 / +5.5   +16.2 / +11.7 / +5.9  +15.6 / +11.0 / +5.9
Hold, shift, SS / TT / FF                   +12.5 / +9.7 / +5.5   +10.9 / +11.7 / +6.0  +9.3 / +11.0 / +5.9
``power_mw`` at TT, workload                117.63 mW             68.25 mW              66.58 mW
Static IR drop, VDD / VSS                   0.87% / 0.91%         0.50% / 0.63%         0.51% / 0.61%
Utilization                                 51.82%                52.34% (miss)         51.54%
SLVT share of cells                         2.33% of 53,446       2.84% of 54,071       3.59% of 53,270
Clock gates                                 632                   999                   615
Clock slew at TT                            54.0 ps               54.7 ps               47.9 ps
fab_clk insertion, skew (SS)                287.0-344.0, 57.0     276.0-343.7, 67.7     281.3-333.8, 52.5
rx_clk insertion, skew (SS)                 255.6-295.0, 39.4     252.7-308.0, 55.4     248.0-300.6, 52.6
fab_clk gated groups against the register   not measured          +1.3 to +52.1, 885    -14.7 to +22.5, 46
tree, extracted, SS (ps, groups outside                           of 925                of 541
15 ps)
rx_clk gated groups, the same               not measured          -8.3 to +26.1, 17     -7.7 to +22.2, 13
                                                                  of 51                 of 51
Port group offset, spread, SS: fab / rx     -8.6, 22.5 / +3.7,    -27.6, 21.3 (miss) /  -5.0, 20.6 / -3.9,
(ps)                                        13.4                  -3.1, 13.6            12.7
Port group offset at FF: fab / rx (ps)      -7.2 / +2.5           -17.4 (miss) / not    -2.5 / +0.3
                                                                  listed
Macro pins against the flop mean, SS        fab 33 to 10, rx 19   fab 33.4 to 7.2, rx   fab 30 to 13, rx 32
(ps early)                                  to 6                  32.6 to 6.4           to 7
Cell area (command's count), wire, vias     8,551.6 um2, 433,673  8,667.7 um2, 438,647  8,490.1 um2, 433,923
                                            um, 587,943           um, 595,963           um, 585,118
Hold cells on paths under 25 ps of setup    not measured          72 of 3,425           5 of 3,114
Mutants caught                              29 of 30              28 of 30              29 of 30
Lines, branches covered                     99.50%, 99.31%        99.53%, 99.36%        99.77%, 99.68%
Abstract view against release 1.1           equal                 equal                 equal, 1,113 pins
=========================================== ===================== ===================== =====================


5. Power
--------

The power check's lines in the command's output were::

    PASS  power        6 of 6 items passed, 708 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  goals        6 of 6 items passed, 0 s

The goals check's item reads ``power_mw: 66.575 (at most 75)``. The groups,
in mW at TT on the workload run (``+test=workload +seed=1``, mode func), are
given below against ``power_pass_1``'s and release 2.0's.

============================== ========== ============ ============ ==========
Figure                         Release    power_pass_1 release_2_1  Change from
                               2.0                                  power_pass_1
============================== ========== ============ ============ ==========
``power_mw``                   117.63     68.25        66.58        -1.67
``clock_power_mw``             8.73       8.54         6.87         -1.67
``sequential_power_mw``        9.48       9.50         9.52         +0.02
``combinational_power_mw``     7.53       7.53         7.50         -0.03
``macro_power_mw``             91.88      42.68        42.68        0.00
``leakage_power_mw``           1.38       1.38         1.39         +0.01
``internal_power_mw``          76.16      26.83        25.89        -0.94
``switching_power_mw``         10.08      10.03        9.30         -0.73
``workload_ns``                12,522.7   12,522.7     12,522.7     0.0
``workload_energy_nj``         1,473.0    854.7        833.7        -21.0
============================== ========== ============ ============ ==========

The clock network's power fell by 1.67 mW with 384 fewer clock gates and
their clock wire. Every power figure rests on the macro's typical-only view,
the workload's activity from a run without cell delays, and is an estimate.

6. Hand-off views
-----------------

``make handoff`` wrote the fourteen views to ``build/mra_1250/handoff`` and
read each back::

    views: pass all 14 views
    odb: pass mra.odb: 379851 instances, 54036 of 54108 nets routed, 1113 ports; mra.lef: 243.000 x 97.200 um as the die, every port a pin, supplies on M9 and signals on M1 to M7
    def: pass mra.def: 379851 instances, 54036 of 54108 nets routed, 1113 ports, as in mra.odb
    gds: pass mra.gds read by KLayout 0.30.12: 243.000 x 97.200 um as the DEF's die, 379851 components and 655094 vias
    chains: pass 40 chains of 235 to 274 flops, 10824 flops, order, inversion and domain as traced in mra.v
    pins: pass 943 north pins in the hub's order, 0.192 um pitch, M5/M7 alternating, each on its interface's clock
    liberty: pass mra_SS, mra_TT and mra_FF read, 1111 ports each, every interface port timed but 10 constant outputs and 21 unused inputs, operating points as the cells', insertion SS > TT > FF
    handoff-check: pass 13 parts read back from build/mra_1250/handoff

The six mode constraint files (func, shift and capture at SS and FF) were
each read with the netlist, its Liberty and the SPEF, with every endpoint
constrained and 1,080 port slacks within 0.01 ps of the committed
constraints'. The abstract view equals release 1.1's::

    lef-compare: pass macro mra, size 243 BY 97.2 and 1113 pins as in tests/handoff/release_1_1.lef, file identical apart from comment lines

7. Open
-------

One target is missed under the three-attempt rule and stands in
``tb/pending`` as ``gated-groups``: 46 of 541 fab_clk and 13 of 51 rx_clk
gated groups lie more than 15 ps from their register tree at SS on the
extracted wires. The attempts were:

1. A late gate moved up one tree level, to the net ahead of its leaf buffer,
   so that it takes that buffer's place. Once with every fab_clk gate late
   (1,579 moves, the fab_clk mean at 476 ps) and once after the root delay
   (about 60 gates a round, worst clock slew 554.6 ps, the register tree
   28 ps late), the moves loaded the upper nets until their other gates came
   late too. Not taken.
2. An insertion delay on the gates' clock pins for the tree builder (a
   ``max_clock_tree_path`` arc in the run-time views), so that the builder
   would pull the gates ahead by their own delay. The tree came out the same
   as without it. In this run's tree stage log the builder's latency
   balancer reports no timing path to its sinks (``CTS-0179``, over 1,000
   times) and inserts no buffer, which is the likely reason. Not taken.
3. The register tree delayed at its root towards the gated groups' median.
   Taken: 885 to 46 fab_clk groups outside 15 ps.

A fourth attempt, moving a late gate's leaf buffer up one level once, was
stopped by a machine restart before its result was read. The groups left
outside stand on both sides (-14.7 to +22.5 ps), so the next fix is a finer
one: the late tail's leaf buffers sized or moved with the gate tree's load
in view.

Not checked in this run: ``make eco-repeat`` and the gate-level runs of the
bench additions of this release (verification plan, section 11).
