.. ----------------------------------------------------------------------------
.. release_2_0c.rst : release run of release 2.0 at fab_clk 800 ps
.. ----------------------------------------------------------------------------

Release 2.0
===========

1. Run
------

``release_2_0c`` is one fresh clone of commit 696989c with no earlier build
folder. In it, ``make signoff SIGNOFF_ARGS=--record`` built the block from
synthesis to its hand-off views, ran ``signoff run signoff/mra_1250.toml
--record`` and then the seven own checks. It started at 08:34, the sign-off
command ended at 10:51 and the own checks at 11:10, and the make target
ended with exit status 0. Once the command had ended, ``signoff run
signoff/mra_1250.toml --release -j 8 --out build/signoff/mra_1250_release``
judged the same build with the release bars, while the own checks ran.
``make picture`` and ``make abstract-compare`` ran on the build during the
own checks, and ``make eco-repeat`` routed the ECO again in a folder of its
own after the ``--release`` run. Every stage log, the command's folders and
the make output were kept with the clone. The machine also ran the own
checks of ``eco_route_4`` until 08:45, ``release_2_0b`` until 09:58, and a CI
rehearsal from 11:13.

The verdicts::

    SIGNOFF PASS mra_1250: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

    SIGNOFF PASS mra_1250: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults          (--release, record 19 of 19 items)

    signoff: build/checks own checks open: none

The lock is not applicable in a clone, which has no locked copy beside it,
and ``signoff lock`` in the repository ends LOCK PASS. The record check is not
applicable under ``--record``, which wrote the run's figures to
``runs/signoff.csv``; the ``--release`` run, from 10:51 to 11:19, compared
them.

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
5_4_vt         +4.1 ps        +12.5 / +5.9 ps  57,803      8,678.7 um2
5_5_clock      +4.1 ps        +12.5 / +5.5 ps  57,803      8,678.7 um2
============== ============== ================ =========== ==============

Every stage up to the ECO's repair gave the figures of ``release_2_0`` and
``release_2_0b``, from a third clone. rx_clk hold at FF read -14.0 ps on the
routed database and -5.2 ps before the ECO's repair, and +6.1 ps after it;
rx_clk setup at SS read +3.2 ps after it. Detailed route ended with 0
violations and 433,638 um of wire.

The ECO's repair added 41 hold buffers and 5 slew repair buffers and swapped
one cell's threshold for setup (47 cells), which touched 94 nets. Only those
nets were routed again (``ECO_WHOLE=0``, the default from this commit)::

    eco: attempt 1 routes 94 nets
    eco: attempt 1 left 11 markers and 0 nets without a wire
    eco: attempt 2 routes 8 nets
    eco: attempt 2 left 0 markers and 0 nets without a wire

The two attempts took 7 and 6 minutes. The threshold swap found nothing to
swap, and the clock cell swap swapped 30 clock cells to SLVT (worst hold
under the flow constraints 5.9 ps before, 5.5 ps after). ``make
eco-repeat`` ended::

    eco-repeat: pass the repeated route gave every net's wires as the stage
    did (54287 nets)

The stage's wire digest (``tests/eco/wire_digest.tcl``) also equals
``eco_route_4``'s, line for line over 54,287 nets, from another clone.

Every figure of this section, of section 3 and of the own checks equals
``eco_route_4``'s, which ran the same stages on ``release_2_0``'s routed
database.

3. Sign-off figures
-------------------

The timing by mode is given below, from the command's report. Every check of
the slack group passed, so each TNS is 0.

========= ============ ========= =============================
Mode      Setup at SS  TNS at SS Hold SS / TT / FF
========= ============ ========= =============================
func      +3.2 ps      0         +12.5 / +9.7 / +5.5 ps
capture   +3.2 ps      0         +12.5 / +9.7 / +5.5 ps
shift     +492.3 ps    0         +12.5 / +9.7 / +5.5 ps
========= ============ ========= =============================

Other figures of the command's report are listed below.

==================================== ==========================================
Item                                 release_2_0c
==================================== ==========================================
Clock slew at TT                     54.0 ps at ``macro_reg[192]``, 0 of
                                     10,841 pins over 60 ps
Port skew at SS                      fab_clk 13.4 ps of 40 (632 registers),
                                     rx_clk 9.0 ps of 50 (310)
Static IR drop, VDD / VSS            0.87% / 0.91%
Power at TT, workload                117.6 mW (release 1.1: 112.6 mW)
Placed cells, cell area              53,446, 8,551.6 um2 (command's count)
Utilization                          51.82%
Wire length, vias                    433,673 um, 587,943
Routing, DRC, LVS                    0 violations, 0, pass
Bench                                ingress 400, apply 1000, barrier to write
                                     16, completion to acknowledge 7
Mutants                              29 of 30, the skid select survivor
Gate-level simulation                24 of 24
==================================== ==========================================

The worst paths of the command's reports are in
``runs/release_2_0c_paths.txt``.

4. Findings of the reading of pass_2
------------------------------------

4.1 The nine input port registers (P1)
``````````````````````````````````````

The worst port slacks of ``line_cpl_tag[6:0]``, ``line_cpl_valid`` and
``line_credit``, from the hand-off's port slack files, are compared below.

=========================== ================ ================
Mode and corner             pass_2           release_2_0c
                            setup / hold     setup / hold
=========================== ================ ================
func and capture, SS        +255.2 / -52.0   +122.4 / +25.8
func and capture, FF        +305.9 / -36.1   +242.7 / +8.5
shift, SS                   +9541.7 / none   +9382.8 / none
=========================== ================ ================

In shift the data pins keep no hold check. Under the flow constraints the
nine were captured by ``scan_clk`` at -8.2 ps of setup in ``pass_2``, and are
now bounded to one ``scan_clk`` period. The tree stage's hold repair then
took them: its fab_clk hold rose from -50.4 / -33.8 ps in ``pass_2`` to
+14.2 / +3.7 ps at SS and FF.

4.2 Port register groups (P2)
`````````````````````````````

The own clock-tree check measured each fast domain's port register group
against the reference register of the port budgets. Its rows are given
below (func and capture alike).

========= ====== ========================= ========= ======== =========
Clock     Corner Reference, late / early   Group     Offset   Spread
                 (ps)                      mean (ps) (ps)     (ps)
========= ====== ========================= ========= ======== =========
fab_clk   SS     321.6 / 265.8             313.0     -8.6     22.5
rx_clk    SS     278.4 / 234.5             282.1     +3.7     13.4
fab_clk   FF     193.4 / 161.6             186.3     -7.2     15.1
rx_clk    FF     167.2 / 139.7             169.7     +2.5     8.6
========= ====== ========================= ========= ======== =========

Each group lies within 15 ps of its reference with a spread under 30 ps, the
plan of specification section 10.10, and no group is late. The nine input
registers carry hold delay cells, which stand for the reference's early to
late spread (55.8 ps on ``fab_clk`` at SS) that no tree removes. The
hand-off's port slacks in func are +65.6 ps of setup at SS on the line
outputs and +6.3 ps of hold at FF on the link inputs (integration notes,
section 10.2).

4.3 Scan clock (P3)
```````````````````

The tree stage buffered ``scan_clk`` at its pin and at its three far loads,
as in ``release_2_0``. The command's clock slew figure is 54.0 ps at a
``fab_clk`` flop, and its port buffer check passes.

4.4 Worst setup paths (P8)
``````````````````````````

The worst setup path at SS is now on ``rx_clk``: ``header_seq[32]`` to
``u_insert.reserved[109]``, 920.6 ps of data path, at +3.2 ps. It launches
behind a split copy of a clock gate at 279.3 ps and captures on the ungated
register tree (``rx_clock_regs``) at 234.9 ps, 44.4 ps earlier. Before the
ECO the worst path was an ``issue_data`` endpoint at +0.3 ps under the flow
constraints; the repair's one threshold swap raised it, which left this
endpoint worst at +3.3 ps, over the repair's 3 ps margin.

The worst ``fab_clk`` path is the class that ``pass_2`` named:
``skid_select[1]`` to ``issue_data[74]`` through the SEC-DED correction,
730.9 ps of data path, at +4.1 ps. It launches on the ungated register tree
(``fab_clock_regs``) at 312.4 ps and captures behind a copy of its clock
gate at 269.0 ps, 43.4 ps earlier. ``skid_select`` has no enable, so
synthesis gives it no clock gate, and the tree builder hangs every ungated
flop on its domain's register tree. The balancing step (specification,
section 8.2) pads a gated group only when it starts more than 50 ps before
the domain's latest flop, so a gated group may stand up to 50 ps early or
late against the register tree, and a path between the two loses that much.
The tree's groups therefore do not serve either path. The port and scan
clock changes and the clock cell swap left the margin: +4.1 ps on
``fab_clk`` against +3.6 ps in ``pass_2``.

5. Own checks
-------------

All seven own checks passed on the final database. The results::

    scan: pass 40 chains, 10820 flops of 10820 SDFH, lengths 235 to 274, every
      chain shifted its pattern after exactly its length, 10820 of 10820 SDFH
      scan enables are scan_en through buffers, SE = 1 selects SI in the
      Liberty views of 5 SDFH types
    occ: pass 24 capture requests per OCC, two pulses each at 800 and 1000 ps
      on mux, flop and macro clock pins, none within 20 ns of a scan_en edge,
      functional clocks passed unchanged, reg_clk domain on scan_clk in test
      mode
    latency: pass barrier_to_write_cycles 16 <= 22, completion_to_ack_cycles
      7 <= 10, worst over 11 bench runs, every run BENCH PASS, occ_12 left
      out (the bench's OCC run, left out as the project's checks, section 2.4,
      describe)
    xprop: pass every control output (link_up, link_credit, link_ack_valid,
      line_valid, line_tag, csr_ack) and link_ack_seq, link_ack_epoch,
      csr_rdata known in all 7043 sampled cycles after a 40 ns reset
    clock-tree: pass in func, capture, func_ff and capture_ff
    cells: pass SLVT 2.33% of 53446 cells (limit 32%), utilization 51.82%
      (limit 52%)
    layers: pass signal nets 54205 routed on M2 to M7, none above M7,
      supplies on M8 and M9; floorplan pass; grid-straps pass

The figures at SS in func are given below (capture is the same).

============================= ======================= =======================
Item                          fab_clk                 rx_clk
============================= ======================= =======================
Insertion                     287.0 to 344.0 ps       255.6 to 295.0 ps
Skew                          57.0 ps                 39.4 ps
Macro pins against flop mean  33 to 10 ps early       19 to 6 ps early
Port group against reference  -8.6 ps, spread 22.5 ps +3.7 ps, spread 13.4 ps
============================= ======================= =======================

At FF, which the check gives as information, the macro clock pins read 16
early to 2 ps late on ``fab_clk`` and 12 early to 3 ps late on ``rx_clk``.

6. Hand-off and abstract view
-----------------------------

The hand-off read-back passed 13 of 13 parts (``handoff-check: pass 13 parts
read back``). The abstract view compared with release 1.1's, the committed
reference ``tests/handoff/release_1_1.lef``::

    lef-compare: pass macro mra, size 243 BY 97.2 and 1113 pins as in
    tests/handoff/release_1_1.lef, file identical apart from comment lines

The hand-off's Liberty views read the 21 unused ``csr_wdata`` inputs as
untimed, and its port slack files give them -4172.4 ps of setup at SS in func,
as in ``release_2_0``. No register reads those bits.

7. Not run
----------

The hand-off writes port slacks at SS and FF only, so the nine input
registers have no TT row in section 4.1; the command's hold at TT, +9.7 ps,
covers every endpoint. ``make check-netlist-bad`` and the other planted failures of the own checks
were not run on this database; CI runs them on their own inputs. The
picture of ``README.rst`` was made from this run's final database after the
run ended.
