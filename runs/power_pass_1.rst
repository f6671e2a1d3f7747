.. ----------------------------------------------------------------------------
.. power_pass_1.rst : first full pass of release 2.1
.. ----------------------------------------------------------------------------

Release 2.1, first full pass
============================

1. Run
------

``power_pass_1`` is one fresh clone of commit 0b1821c with no earlier build
folder, ``make signoff SIGNOFF_ARGS=--record`` from synthesis, with every log
kept. It stopped in the threshold swap stage (``5_4_vt``): the stage's repair
offered ``BUFx4_ASAP7_75t_SL`` for four hold cells ``HB4xp67_ASAP7_75t_L``,
and the stage's guard that every swap keeps the routed wires stopped it.
Commit 438dbb8 changed ``flow/eco_vt.tcl`` alone, so that such a change is
taken as the old cell's own twin in the new flavor (here
``HB4xp67_ASAP7_75t_SL``). The same clone was pulled to 438dbb8 and ``make
signoff SIGNOFF_ARGS=--record`` ran again. The content stamps left every stage
up to the ECO route as built, since none of them reads that file, and
``5_4_vt`` and every later stage ran. The own check ``layers`` then failed on
a fault of its own (section 5), mended in commit 83ba4f7; the clone was pulled
to it and ``make check-layers`` and ``make signoff-verdict`` ran again on the
same database. The trial ``power_trial_1`` (``runs/power_trial_1.rst``) built
the same ``3_place.odb`` and ``4_cts.odb``, byte for byte. A second fresh
clone of 438dbb8, started as a confirmation, had built the same
``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb`` when this record was
written, and did not reach its end.

The picture ``runs/power_pass_1.png`` is ``make picture`` on this pass's
final database, and ``runs/power_pass_1_paths.txt`` is
``runs/worst_paths.py`` on its sign-off reports. ``runs/signoff.csv`` is the
run's ``--record`` output.

2. Verdict
----------

The sign-off command passed::

    SIGNOFF PASS mra_1250: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

Of the seven own checks, scan, occ, latency, xprop and layers passed, and
clock-tree and cells failed (``signoff: build/checks own checks open:
clock-tree cells``). Both misses stand in ``tb/pending`` with their figure and
cause:

* clock-tree: the fab_clk port register group stands -27.6 ps from its
  reference register at SS and -17.4 ps at FF, against 15 ps. The gated
  fab_clk groups stand about 30 ps after the ungated register tree (design
  review H2, ``runs/power_trial_1.rst``), which lifts the domain's mean
  arrival, and with it the reference register, above the ungated port
  registers. Insertion, skew and macro pins meet their targets.
* cells: utilization is 52.34% against 52%. The pass has 8,667.7 um2 of cells
  against release 2.0's 8,551.6 um2, and 120.5 um2 of the difference are 367
  more clock gates (999 against 632) that the tree stage split while it sped
  up the late gated fab_clk groups (H2). SLVT is 2.84% of 54,071 cells.

3. Figures against release 2.0
------------------------------

The figures of the pass and of release 2.0 (``release_2_0_full``, equal to
``release_2_0c``) are listed below.

======================================== ===================== =====================
Item                                     release 2.0           power_pass_1
======================================== ===================== =====================
Setup at SS, func / capture (WNS, TNS)   +3.2 ps, 0            +1.4 ps, 0
Setup at SS, shift (WNS, TNS)            +492.3 ps, 0          +567.6 ps, 0
Hold, func and capture, SS / TT / FF     +12.5 / +9.7 / +5.5   +16.2 / +11.7 / +5.9
Hold, shift, SS / TT / FF                +12.5 / +9.7 / +5.5   +10.9 / +11.7 / +6.0
Clock slew at TT                         54.0 ps               54.7 ps
fab_clk insertion, skew (SS)             287.0-344.0, 57.0     276.0-343.7, 67.7
rx_clk insertion, skew (SS)              255.6-295.0, 39.4     252.7-308.0, 55.4
Macro pins against the flop mean (SS)    fab 33 to 10, rx 19   fab 33.4 to 7.2, rx
                                         to 6 early            32.6 to 6.4 early
Macro pins at FF (information)           up to 2 / 3 ps late   fab 21.4 to 1.4, rx
                                                               23.1 to 9.6 early
fab_clk port group offset, spread (SS)   -8.6, 22.5 ps         -27.6, 21.3 ps (miss)
rx_clk port group offset, spread (SS)    +3.7, 13.4 ps         -3.1, 13.6 ps
Port registers in the north band         632 / 310 of all      632 / 310 of all
IR drop, VDD / VSS                       0.87% / 0.91%         0.50% / 0.63%
Utilization                              51.82%                52.34% (miss)
SLVT share of cells                      2.33% of 53,446       2.84% of 54,071
Cell area                                8,551.6 um2           8,667.7 um2
Wire, vias                               433,673 um, 587,943   438,647 um, 595,963
Abstract view against release 1.1        equal                 equal, 1,113 pins
Mutants caught                           29 of 30 (96.7%)      28 of 30 (93.3%)
Lines, branches covered                  99.50%, 99.31%        99.53%, 99.36%
======================================== ===================== =====================

The ECO stage added or resized 212 cells and routed 424 touched nets, with no
marker after its second attempt. The threshold swap took 5 cells to SLVT, four
of them the hold cells of section 1, and the clock swap stage 4 clock cells,
among them the header macro's read gate (``ICGx5_ASAP7_75t_SL``, the same
size), with hold at 5.9 ps before and after.

The worst setup paths at SS in func are listed below with their clock
arrivals (5% derates included). The launch is the late arrival of the start
register's clock, the capture the early arrival of the end register's.

========= ======= ======================================= ======== ========
Clock     Slack   Path                                    Launch   Capture
========= ======= ======================================= ======== ========
fab_clk   +1.4    ``macro_reg[273]`` (ungated) to         290.4    258.0
                  ``issue_data[238]`` (gated clone)
rx_clk    +3.7    ``header_seq[33]`` (gated) to           284.5    233.8
                  ``u_insert.reserved[60]`` (ungated)
========= ======= ======================================= ======== ========

In ``release_2_0c`` the same classes closed at +4.1 ps (fab_clk, launch 312.4
ps, capture 269.0 ps, 43.4 ps apart) and +3.2 ps (rx_clk, 279.3 and 234.9 ps,
44.4 ps apart). The fab_clk path's clocks now stand 32.4 ps apart, the rx_clk
path's 50.7 ps, of which the two derates give about 27 ps. The setup margin of
+1.4 ps is below release 2.0's +3.2 ps, which the plan asks to keep.

4. Power
--------

The power check's lines in the command's output were::

    PASS  power        6 of 6 items passed, 511 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=68.249 ...

The goals check's item in the run's ``report.json`` reads ``power_mw: 68.249
(at most 75)``.

Its groups against release 2.0's, in mW at TT on the workload run, are given
below.

============================== ========== ============ ==========
Figure                         Release    power_pass_1 Change
                               2.0
============================== ========== ============ ==========
``power_mw``                   117.63     68.25        -49.38
``clock_power_mw``             8.73       8.54         -0.20
``sequential_power_mw``        9.48       9.50         +0.02
``combinational_power_mw``     7.53       7.53         0.00
``macro_power_mw``             91.88      42.68        -49.19
``leakage_power_mw``           1.38       1.38         +0.00
``internal_power_mw``          76.16      26.83        -49.33
``switching_power_mw``         10.08      10.03        -0.05
``pad_power_mw``               0.00       0.00         0.00
``workload_ns``                12,522.7   12,522.7     0.0
``workload_energy_nj``         1,473.0    854.7        -618.3
============================== ========== ============ ==========

The macros' internal power in the command's instance table, their clock pins'
share, fell from 60.53 mW to 11.34 mW (16.6% of ``power_mw``), and the twenty
macro gates take 0.08 mW. The trial's estimate was 69.0 mW. Every power
figure rests on the macro's typical-only view and is an estimate.

5. The layers check's fault
---------------------------

The floorplan part of the ``layers`` own check reported 16 inferred clock
gates whose test enable was not ``scan_en``. On the final database
``scan_en`` reaches those gates through a tree of 16 repair buffers and hold
cells, and the check's walk back to the port stopped after 16 cells. The walk
goes up to 64 cells from commit 83ba4f7. Run again on the same database, the
check passed (``layers: pass ... floorplan pass``), with 977 clock gates on
``scan_en``, 2 OCC gates and 20 macro gates 2.4 to 2.8 um from their pins.
Before that change the check had passed only on placed databases, where
``scan_en`` is not yet buffered.
