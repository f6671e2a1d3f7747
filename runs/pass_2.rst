.. ----------------------------------------------------------------------------
.. pass_2.rst : first full pass of release 2.0 at fab_clk 800 ps
.. ----------------------------------------------------------------------------

First full pass of release 2.0
==============================

1. Run
------

``pass_2`` is ``make handoff`` in a fresh clone of commit af8427e, moved to
commit db62bed before its ECO stage (the commits between change the ECO stage
and documents only, so every earlier stage ran the inputs of db62bed), then
``signoff run signoff/mra_1250.toml`` and the seven own checks on its final
database. A restart of ``make`` at the ECO stage first started the tree stage
again, because a later commit's ``flow/hold.tcl`` had been pulled into the
clone. That run was stopped within two minutes, the clone was set back to
db62bed and the tree stage's stamp to db62bed's inputs, and ``make`` went on
from the ECO stage. The stopped run overwrote the tree stage's log, so the
tree figures below come from its reports and from lines read before that.
The layers check ran a second time with this commit's ``flow/port_band.tcl``
(section 4). The sign-off command took 19 minutes and the own checks 21.

2. Stages
---------

The flow's own reports, with the flow constraints (``test_mode`` and
``scan_en`` free), are given below. Setup is at SS, hold at SS and FF.

============== ============== ================ ================ =============
Stage          fab_clk setup  fab_clk hold     Cells            Cell area
                              SS / FF
============== ============== ================ ================ =============
3_place        -1.6 ps (3)    ideal clocks     52,666           7,963.1 um2
4_cts          -3.4 ps (1)    -50.4 / -33.8 ps 57,634           8,662.5 um2
5_1_grt        -7.1 ps (20)   -49.9 ps (SS)
5_3 before     -11.7 ps (26)  -48.9 ps (SS)
5_4_vt         +3.6 ps        -53.8 / -36.5 ps 57,790           8,677.3 um2
============== ============== ================ ================ =============

The tree stage moved the macro clock pins from -48.6..-6.9 ps to -33.8..-6.8
ps against the flop mean (nine padded, one sped up) and put 1,237 hold cells
with the HB delay cells free. Global route left no overflow, and detailed
route ended with 0 violations. The ECO stage changed 55 cells, touched 119
nets and routed the whole block again (``ECO_WHOLE=1``), which ended its first
attempt with 0 markers. The threshold swap changed no cell.

3. Sign-off
-----------

The command ended::

    SIGNOFF FAIL mra_1250 (not signed off): 24 passed; failed: slack, clocks,
    electrical, record; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

The timing by mode is given below (SS setup, hold at each corner).

========= ============ ========= ==================================
Mode      Setup at SS  TNS at SS Hold SS / TT / FF
========= ============ ========= ==================================
func      +3.6 ps      0         -52.0 / -41.5 / -36.1 ps, 9 endpoints
capture   +3.6 ps      0         -52.0 / -41.5 / -36.1 ps, 9 endpoints
shift     +494.0 ps    0         +10.5 / +7.6 / +4.5 ps
========= ============ ========= ==================================

The hold TNS of the nine endpoints is -352 ps at SS and -259 ps at FF. The
worst path of each report is in ``runs/pass_2_paths.txt``. The misses are::

    fail hold/func/SS: -0.052016 ns (at least 0), line_cpl_tag[4] to
         u_fab_domain.u_tags.cpl_tag[4]$_DFF_P_/D; 9 of 23080 endpoints miss
    fail slew/func/TT: 215.66 ps (at most 60), u_fab_occ.request$_DFF_P_/CLK;
         1 of 10841 pins over
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
    error run: runs/signoff.csv has no row for mra_1250

The hold misses are the seven completion tag registers, ``cpl_valid`` and
``credit_in``, the fab_clk input port registers at the east end of the north
band. Their clock arrives about 70 ps after the port registers' mean, to which
the input delays are referred, and their data comes straight from the port
buffers. Hold repair in the tree and ECO stages left them (RSZ-0064), and
``flow/hold.tcl`` skipped them, because the flow constraints also time them
against ``scan_clk`` with -8.2 ps of setup slack. Commit a650a4f judged that
reserve on the hold check's own clock, but it was taken back (b45ec58) so that
the head rebuilds this database, and it has not run in a stage.

``scan_clk`` drives the three clock muxes and the fab OCC's request flop with no
buffer. In release 1.1 the clock slew repair had put a BUFx6f on that net. The
tree stage's log of this pass was overwritten, so why the repair left it
is not known.

Figures of the run are listed below.

==================================== ==========================================
Item                                 pass_2
==================================== ==========================================
Other checks                         design, bench, coverage, mutants (29 of 30,
                                     the skid select survivor), gatesim 24 of 24,
                                     equiv, crossings, rtl, structure, size,
                                     placement, macros, grid, routing, power, ir,
                                     drc, lvs, corners, parasitics, constrained,
                                     exceptions, sdc, goals pass
Port skew at SS                      fab_clk 11.6 ps of 40 (632 registers),
                                     rx_clk 9.1 ps of 50 (310)
Power at TT, workload                117.6 mW (release 1.1: 112.6 mW)
Static IR drop, VDD / VSS            0.87% / 0.91%
Wire length                          433,446 um, 0 router violations
Synthesis cells (command's count)    40,962
==================================== ==========================================

4. Own checks
-------------

All seven passed on the final database.

=========== ===================================================================
Check       Result
=========== ===================================================================
scan        40 chains of 235 to 274 flops, 10,820 SDFH, each shifted
occ         24 requests per OCC, two pulses at 800 and 1000 ps, none near
            ``scan_en`` edges
latency     barrier to write 16 of 22, completion to acknowledge 7 of 10, on
            the final netlist, 11 bench runs
xprop       every control output known in all 7,043 sampled cycles
clock-tree  fab_clk 8,460 sinks 283.6 to 349.1 ps, skew 65.5 ps, macro pins
            34 to 6 ps early; rx_clk 2,149 sinks 247.7 to 295.3 ps, skew 47.6
            ps, macro pins 33 to 5 ps early (func and capture alike)
cells       SLVT 2.38% of 53,433 cells, utilization 51.81% (limit 52%)
layers      signal nets on M2 to M7, supplies on M8 and M9, floorplan with
            310 of 310 rx_clk and 632 of 632 fab_clk port registers in the band
=========== ===================================================================

The first layers run failed its floorplan part on ``link_flit_valid has no port
register``: on the final database a hold cell and the port buffer stand ahead
of the AND3 that qualifies the bit, four cells deep, and the check followed
three. The register stood in the band. The check now follows four cells, and
passed. ``make abstract-compare`` with ``signoff_11``'s abstract view passed
(``file identical``, 1,113 pins, 243 x 97.2 um), and ``abstract-compare-bad``
failed as planted. The hand-off read-back passed 13 of 13 parts.

5. Not run
----------

``make eco-repeat`` was not run, because the ECO stage routes the whole block.
The touched-net route ended its first attempt on this pass's ECO (119 nets)
with 2,091,861 markers after its first iteration and 5,288 connectivity breaks
on nets that it did not route, such as ``header_crc[21]`` and ``scan_clk``, as
it had on release 1.1's database (design review, finding S6, stays open).
``signoff run --release`` and ``--record`` were not run.
