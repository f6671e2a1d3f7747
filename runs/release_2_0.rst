.. ----------------------------------------------------------------------------
.. release_2_0.rst : release run of release 2.0 at fab_clk 800 ps
.. ----------------------------------------------------------------------------

Release 2.0
===========

1. Run
------

``release_2_0`` is one fresh clone of commit abf587d with no earlier build
folder. In it, ``make signoff SIGNOFF_ARGS=--record`` built the block from
synthesis to its hand-off views, ran ``signoff run signoff/mra_1250.toml
--record`` and then the seven own checks. It started at 01:55 and the sign-off
command ended at 04:30. The own checks ended at 04:48, and the make target then failed on the
clock-tree check (section 5). Once the command had ended, ``signoff run
signoff/mra_1250.toml --release --out build/signoff/mra_1250_release`` judged
the same build with the release bars, while the own checks ran. After the ECO
stage, ``make eco-repeat`` routed the ECO again in a folder of its own. Every
stage log, the command's folders and the make output were kept with the
clone. The machine also ran the rebuild of release 1.1 (``release_1.1_full``)
and, for part of the time, a copy of the ECO stage on 2 to 4 threads.

The verdicts::

    SIGNOFF PASS mra_1250: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

    SIGNOFF PASS mra_1250: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults          (--release, record 19 of 19 items)

    signoff: clock-tree did not pass

The lock is not applicable in a clone, which has no locked copy beside it,
and ``signoff lock`` in the repository ends LOCK PASS. The record check is not
applicable under ``--record``, which wrote 17 figures to ``runs/signoff.csv``.
The ``--release`` run compared them.

2. Stages
---------

The flow's own reports, with the flow constraints (``test_mode`` and
``scan_en`` free), are given below. Setup is at SS, hold at SS and FF.

============== ============== ================ =========== ==============
Stage          fab_clk setup  fab_clk hold     Cells       Cell area
                              SS / FF
============== ============== ================ =========== ==============
3_place        -1.6 ps        ideal clocks     52,666      7,963.1 um2
4_cts          +1.9 ps        +14.2 / +3.7 ps  57,636      8,662.5 um2
5_1_grt        -4.2 ps        +16.7 / +2.5 ps  57,757      8,674.1 um2
5_2_route      -4.2 ps        +16.7 / +2.4 ps  57,757      8,674.1 um2
5_3 before     +0.3 ps        +12.4 / +2.3 ps  57,757      8,674.1 um2
5_4_vt         +4.9 ps        +13.2 / +4.9 ps  57,803      8,678.7 um2
============== ============== ================ =========== ==============

The tree stage gave the same figures as ``tree_1`` on ``pass_2``'s
placement, which this run's placement equals in its timing (-1.6 ps). rx_clk
hold at FF read -14.0 ps on the routed estimate and +4.9 ps after the ECO.
Detailed route ended with 0 violations and 433,638 um of wire. The ECO stage
added or resized 47 cells, touched 94 nets and routed all 54,205 signal nets
again in one attempt with 0 markers. The threshold swap changed 2 cells.

``make eco-repeat`` ended::

    eco-repeat: pass the repeated route gave every net's wires as the stage
    did (54287 nets)

3. Sign-off figures
-------------------

The timing by mode is given below, from the command's report. Every check of
the slack group passed, so each TNS is 0.

========= ============ ========= =============================
Mode      Setup at SS  TNS at SS Hold SS / TT / FF
========= ============ ========= =============================
func      +4.9 ps      0         +13.2 / +10.0 / +4.9 ps
capture   +4.9 ps      0         +13.2 / +10.0 / +4.9 ps
shift     +492.8 ps    0         +13.2 / +10.0 / +4.9 ps
========= ============ ========= =============================

Other figures of the command's report are listed below.

==================================== ==========================================
Item                                 release_2_0
==================================== ==========================================
Clock slew at TT                     54.9 ps at ``macro_reg[192]``, 0 of
                                     10,841 pins over 60 ps
Port skew at SS                      fab_clk 13.8 ps of 40 (632 registers),
                                     rx_clk 9.4 ps of 50 (310)
Port buffers                         0 ports meet logic with no buffer
Static IR drop, VDD / VSS            0.87% / 0.91%
Power at TT, workload                117.6 mW (release 1.1: 112.6 mW)
Placed cells, cell area              53,446, 8,551.6 um2 (command's count)
Utilization                          51.82%
Wire length, vias                    433,653 um, 588,315
Routing, DRC, LVS                    0 violations, 0, pass
Bench                                ingress 400, apply 1000, barrier to write
                                     16, completion to acknowledge 7
Mutants                              29 of 30, the skid select survivor
Gate-level simulation                24 of 24
==================================== ==========================================

4. Findings of the reading of pass_2
------------------------------------

4.1 The nine input port registers (P1)
``````````````````````````````````````

The worst port slacks of ``line_cpl_tag[6:0]``, ``line_cpl_valid`` and
``line_credit``, from the hand-off's port slack files, are compared below.

=========================== ================ ================
Mode and corner             pass_2           release_2_0
                            setup / hold     setup / hold
=========================== ================ ================
func and capture, SS        +255.2 / -52.0   +125.1 / +28.7
func and capture, FF        +305.9 / -36.1   +242.7 / +8.6
shift, SS                   +9541.7 / none   +9383.8 / none
=========================== ================ ================

In shift the data pins keep no hold check. Under the flow constraints the
nine were captured by ``scan_clk`` at -8.2 ps of setup in ``pass_2``, and are
now bounded to one ``scan_clk`` period. The tree stage's hold repair then
took them, and its fab_clk hold rose from -50.4 / -33.8 ps to +14.2 / +3.7 ps
at SS and FF. Cell area grew by 1.4 um2 against ``pass_2``.

4.2 Port register groups (P2)
`````````````````````````````

The own clock-tree check measured each fast domain's port register group
against the reference register of the port budgets. Its rows are given
below (func and capture alike).

========= ====== ========================= ========= ======== =========
Clock     Corner Reference, late / early   Group     Offset   Spread
                 (ps)                      mean (ps) (ps)     (ps)
========= ====== ========================= ========= ======== =========
fab_clk   SS     321.9 / 271.7             316.3     -5.6     23.1
rx_clk    SS     278.7 / 234.6             282.0     +3.4     13.8
fab_clk   FF     195.1 / 163.5             188.3     -6.8     15.4
rx_clk    FF     165.7 / 141.2             169.5     +3.8     7.7
========= ====== ========================= ========= ======== =========

Each group lies within 15 ps of its reference with a spread under 30 ps, the
plan of specification section 10.10. The group is not late. The nine input
registers carry hold delay cells (an HB4xp67 on each side of the port buffer
of ``line_cpl_tag[4]``, and one ahead of the port buffer of
``line_cpl_valid`` and ``line_credit``), which stand for the reference's early
to late spread of 50.2 ps at SS that no tree removes. The hand-off's port
slacks in func are +58.4 ps of setup at SS on the line outputs and +8.1 ps of
hold at FF on the link inputs.

4.3 Scan clock (P3)
```````````````````

The tree stage buffered ``scan_clk`` at its pin (BUFx12f at 2.2, 49.6 um) and
at its three far loads (BUFx12f at 114.4, 33.6 um). The command's clock slew
figure is now 54.9 ps at a ``fab_clk`` flop, and its port buffer check
passes. The cause is in ``runs/tree_1.rst``.

4.4 Worst setup path (P8)
`````````````````````````

The worst setup path at SS runs from ``skid_select[2]`` to ``issue_data[137]``
through the SEC-DED correction, 714.6 ps of data path, at +4.9 ps
(``runs/release_2_0_paths.txt``). Its launch clock arrives at 313.7 ps and its
capture clock at 259.9 ps, 53.8 ps earlier. ``skid_select`` has no enable, so
synthesis gives it no clock gate, and the tree builder hangs every ungated
flop on its register tree (``fab_clock_regs``), six buffers below the root.
``issue_data`` loads under an enable, so it sits behind a copy of its clock
gate on the gate tree (``fab_clock``). The balancing step (specification,
section 8.2) pads a gated group only when it starts more than 50 ps before the
domain's latest flop, so a gated group may stand up to 50 ps early, and a path
from a late ungated flop into it loses that much. The tree's groups therefore
do not serve this path. The port and scan clock changes left it its margin:
+4.9 ps against +3.6 ps in ``pass_2``, from a path of the same class.

5. Own checks
-------------

Six of the seven own checks passed on the final database. The results::

    scan: pass 40 chains, 10820 flops of 10820 SDFH, lengths 235 to 274, every
      chain shifted its pattern after exactly its length, 10820 of 10820 SDFH
      scan enables are scan_en through buffers, SE = 1 selects SI in the
      Liberty views of 5 SDFH types
    occ: pass 24 capture requests per OCC, two pulses each at 800 and 1000 ps
      on mux, flop and macro clock pins, none within 20 ns of a scan_en edge
    latency: pass barrier_to_write_cycles 16 <= 22, completion_to_ack_cycles
      7 <= 10, worst over 11 bench runs
    xprop: pass every control output known in all 7043 sampled cycles after a
      40 ns reset
    clock-tree: fail func fail fab_clk insertion 356.6 ps at
      u_fab_domain.u_apply.skid_0[168] exceeds 350 ps (2 findings); capture
      the same; func_ff and capture_ff pass
    cells: pass SLVT 2.28% of 53446 cells (limit 32%), utilization 51.82%
      (limit 52%)
    layers: pass signal nets 54205 routed on M2 to M7, supplies on M8 and M9;
      floorplan pass; grid-straps pass

The second clock-tree finding is the ``rx_clk`` macro clock pin of
``u_line_buffer.u_data_5`` at +0.5 ps from the flop mean, where the plan
allows 0 to 40 ps early. The figures at SS in func are given below.

============================= ======================= =======================
Item                          fab_clk                 rx_clk
============================= ======================= =======================
Insertion                     289.8 to 356.6 ps       255.9 to 295.0 ps
Skew                          66.8 ps                 39.1 ps
Macro pins against flop mean  33.9 to 5.2 ps early    19.3 early to 0.5 late
Ungated, gated flops          307.0-341.8,            274.6-293.8,
                              304.1-356.6 ps          255.9-295.0 ps
============================= ======================= =======================

``pass_2`` read 283.6 to 349.1 ps on ``fab_clk`` at the same latest flop, and
its ``rx_clk`` macro pins 33 to 5 ps early. Every ``fab_clk`` sink now arrives
about 6 ps later: the OCC gate's output net carries 11.6 fF against 9.1 fF,
and the gate and mux take about 5 ps more on the worst path's launch clock.
The new ``scan_clk`` buffer's net runs from 114.4, 33.5 um to the OCC muxes,
in the channel of that net. Whether its wire is the neighbour that adds the
capacitance was not checked. The tree stage
balances on placement parasitics, on which the latest ungated flop read 359.4
ps, and the extracted wires then moved the branches by up to about 10 ps.
Both limits were within 1 and 5 ps in ``pass_2``.

At FF, which the check gives as information, the macro clock pins read 16
early to 4 ps late on ``fab_clk`` and 11 early to 5 ps late on ``rx_clk``.

The clock cell swap stage, ``5_5_clock`` (commit dc7e05d), was written after
this run. On a copy of this run's ``5_4_vt.odb`` with its extraction, it
swapped 58 clock cells to SLVT in three rounds (50, 7 and 1) and left no sink
over 344 ps and no macro clock pin less than 5 ps early. The clock-tree check
on that database then passed at SS (fab_clk 289.8 to 344.0 ps, skew 54.1 ps,
macro pins 33 to 11 ps early; rx_clk 255.9 to 295.0 ps, macro pins 19 to 6
ps early), and the flow's hold went from +13.2 / +4.9 ps to +5.5 / +3.9 ps at
SS and FF, setup unchanged at +4.9 ps.

6. Hand-off and abstract view
-----------------------------

The hand-off read-back passed 13 of 13 parts (``handoff-check: pass 13 parts
read back``). The abstract view compared with release 1.1's, the committed
reference ``tests/handoff/release_1_1.lef``::

    lef-compare: pass macro mra, size 243 BY 97.2 and 1113 pins as in
    tests/handoff/release_1_1.lef, file identical apart from comment lines

The hand-off's Liberty views read the 21 unused ``csr_wdata`` inputs as
untimed, and its port slack files give them -4171.0 ps of setup at SS in
func, as in ``pass_2`` (-4182.1 ps). No register reads those bits.

7. Not run
----------

The clock cell swap stage was not part of this run, so release 2.0 has no
run of one fresh clone that passes every check. The picture of
``README.rst`` was made from this run's final database after it ended.
``make check-netlist-bad`` and the other planted failures of the own checks
were not run on this database.
