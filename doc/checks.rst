.. ---------------------------------------------------------------------------
.. checks.rst : the project's own checks of the final design
.. ---------------------------------------------------------------------------

=============================
DAWSONITE-MRA project checks
=============================

1 Physical checks
=================

The physical checks hold the final database of ``mra`` to the targets of the
DAWSONITE-MRA implementation specification (section Targets) that the
sign-off command does not judge: the insertion delay and skew of the two fast
clock trees and the clock arrival at their port registers, the SLVT share, the
utilization against the planned outline, and the layer plan together with the
floorplan, pin and chain targets. Each check
is an OpenROAD script under ``tests/physical/`` that takes its inputs from
environment variables, so ``make signoff`` runs it on the final database.
Each writes its log and report under ``build/checks/NAME/`` and one line,
``NAME: pass ...`` or ``NAME: fail ...``, to ``build/checks/NAME/result.txt``,
and exits non-zero on a failure. A missing file, an unread report, a crash or
an undecided figure is a failure.

The make targets are listed below. ``tests/physical/Makefile.inc`` holds the
first six and is included by the top Makefile. The three floorplan bad targets
stand in the top Makefile, run on the flow's global placement
(``build/mra_1250/3_1_place_gp.odb``) and are part of ``make ci``.

======================== ==================================================== ===========================
Target                   Runs                                                 Result
======================== ==================================================== ===========================
check-clock-tree         ``check_clock_tree.tcl`` in func and capture, at SS  build/checks/clock-tree
                         and at FF
check-cells              ``check_cells.tcl``                                  build/checks/cells
check-layers             ``check_layers.tcl``, then ``check_floorplan.tcl``   build/checks/layers
check-clock-tree-bad     The clock check on its five planted cases            build/checks/clock-tree-bad
check-cells-bad          The cell check on its two planted cases              build/checks/cells-bad
check-layers-bad         The layer check on its planted case                  build/checks/layers-bad
check-floorplan-bad      ``check_floorplan.tcl`` on a port register moved     build/mra_1250/logs
                         off the band
check-floorplan-walk-bad ``check_floorplan.tcl`` with a ``port_registers``    build/mra_1250/logs
                         that leaves out one register
check-floorplan-gate-bad ``check_floorplan.tcl`` on a copy with one macro      build/mra_1250/logs
                         gate's test enable on ``scan_en`` and another
                         macro gate made an ICGx2
======================== ==================================================== ===========================

The inputs are set by the variables below, as make variables or in the
environment of a script run by hand.

================= =========================== ===============================================
Variable          Default                     Meaning
================= =========================== ===============================================
CHECK_ODB         build/mra_1250/6_final.odb  Database under check
CHECK_SPEF        build/mra_1250/6_final.spef Extracted parasitics for the clock check
CHECK_PARASITICS  spef                        ``placement`` estimates them instead, which is
                                              no sign-off figure
CHECK_IDEAL_ODB   build/mra_1250/3_place.odb  Placed database before the tree (bad case)
CHECK_LIMITS      none                        Tcl file that sets other limits (bad cases)
================= =========================== ===============================================

A bad target passes only when every one of its cases makes the check exit
non-zero with a result line that names the planted reason among its findings. Each script uses
two threads.

1.1 Clock tree
--------------

``check_clock_tree.tcl`` runs once per mode and corner. The make target runs it
in four parts, ``func`` and ``capture`` at the SS corner and ``func_ff`` and
``capture_ff`` at the FF corner. Each part reads the database with the
libraries of ``flow/setup.tcl`` at its corner alone (``TIMING_CORNERS=SS`` or
``FF``), the mode's own constraints (``constraints/mra_func.sdc`` or
``constraints/mra_capture.sdc``, with their 5% derates), and the SPEF, and
propagates every clock. The sinks are every register clock pin that STA lists,
clock gates left out, and the ``rclk`` and ``wclk`` pins of the ten
``fakeregfile_128x64`` macros. Each sink is assigned to a domain by tracing its
clock net back through buffers, inverters and clock gates to the OCC output
mux (``u_fab_occ.u_mux.u_cell``, ``u_rx_occ.u_mux.u_cell``), the domain roots
of ``flow/scan.tcl``. The OCC control flops run on the raw clock ahead of the
OCC and are listed apart (``port:fab_clk``, ``port:rx_clk``), not measured.

The insertion delay of a sink is the late arrival of the rising clock edge at
its pin, counted from the clock port. The skew of a domain is its largest
insertion delay minus its smallest. The macro offset of each macro clock pin is
its insertion delay minus the mean of the domain's flops. The plan allows a
macro clock pin up to 40 ps early and never late, and the tree stage aims at 5
to 35 ps early.

The mode constraints count every port delay of a fast domain from one
reference register, the one that ``at_mean_arrival`` gives for the domain's
clock. A setup check starts from its late arrival and a hold check from its
early arrival (DAWSONITE-MRA design specification, section 10.10). The check
reads both arrivals at the reference's clock pin. The port register group of a
domain is every DFF or SDF register on the domain's clock that the timer finds
in the fan-out of the domain's input ports or in the fan-in of its output
ports. The flow's placement procedure is not used for this. The ports of each
group are listed below.

========= ============================================= ======================================================
Clock     Input ports                                   Output ports
========= ============================================= ======================================================
fab_clk   line_credit, line_cpl_valid, line_cpl_tag     line_valid, line_addr, line_data, line_check, line_tag
rx_clk    link_flit, link_flit_valid, link_flit_head    link_ack_valid, link_ack_seq, link_ack_epoch,
                                                        link_credit, link_up
========= ============================================= ======================================================

The group offset is the mean late arrival of the group less the late arrival
of the reference. The group spread is the latest late arrival of the group
less its earliest. The port hold debt, the latest late arrival of the group
less the early arrival of the reference, is reported for information.

A part passes when the conditions below hold for both fast clocks, and the
check passes when all four parts pass. The limits of insertion, skew and macro
clock pins are judged at SS only, and at FF their figures are reported for
information.

==================================================================== ====== ===================
Condition                                                            Corner Limit
==================================================================== ====== ===================
Database, constraints and SPEF are read                              both   none missing
Tree drivers without parasitics in the SPEF                          both   none
OCC output net driving a sink directly, or a tree without a buffer   both   none (no tree
                                                                            otherwise)
Sinks of the domain that the rising edge of its clock does not reach both   none
Largest insertion delay                                              SS     350 ps
Skew                                                                 SS     80 ps
Macro clock pin against the domain's flop mean                       SS     0 to 40 ps early
Reference register given by ``at_mean_arrival``                      both   present
Port register group found from the ports                             both   not empty
Group offset                                                         both   within 15 ps
Group spread                                                         both   30 ps
==================================================================== ====== ===================

With ``CHECK_PARASITICS=placement`` the parasitics are estimated from the
placement (``estimate_parasitics -placement``), and the report says so. That
setting is for a database before routing and gives no sign-off figure. The
default needs the SPEF and fails without it.

No routed database or SPEF existed when the check was written, so it was run
on the flow's ``build/mra/4_cts.odb`` with placement parasitics
(``CHECK_PARASITICS=placement``). The figures are therefore estimates and no
sign-off figure. The tree step of ``flow/cts.tcl`` run alone on the same placed
database, without the repair that follows it, gave the same figures to 0.1 ps.
In capture mode both trees were measured, with the results below.

========= =============== ========= ========= ========= ======== ==================
Clock     Sinks           Min ps    Max ps    Mean ps   Skew ps  Macro offset ps
========= =============== ========= ========= ========= ======== ==================
fab_clk   8,415 flops,    207.2     308.3     256.3     101.1    -49.2 to -9.5
          10 macro pins
rx_clk    2,138 flops,    183.3     307.5     225.9     124.2    -42.7 to -3.5
          10 macro pins
========= =============== ========= ========= ========= ======== ==================

The earliest sinks are the clock pins of data macro 0 (``rclk`` and ``wclk``),
and the latest are ``u_fab_domain.u_apply.skid_0[554]`` and
``header_epoch[23]``. Both trees meet the 350 ps limit and miss the 80 ps skew.
No macro clock pin is late, and four ``rclk`` pins and one ``wclk`` pin are more
than 40 ps early. Seven OCC control flops per fast clock run on the raw clock
and are not measured.

In func mode the database fails before any figure, as below.

.. code-block:: text

   FAIL no rising fab_clk edge reaches 8425 of 8425 sinks, lost at
        u_fab_occ.u_gate.u_cell (ICGx4_ASAP7_75t_L, CLK to GCLK)
   FAIL no rising rx_clk edge reaches 2148 of 2148 sinks, lost at
        u_rx_occ.u_gate.u_cell (ICGx4_ASAP7_75t_L, CLK to GCLK)

The cause lies in the ASAP7 Liberty of the ICG cells. The ``CLK`` to ``GCLK``
arcs that carry a ``when`` condition have falling tables only, and the one
unconditional arc holds the rising table. In func the constraints set
``test_mode`` to 0, so the enable of each OCC gate is a constant 1, its
condition evaluates true, and OpenSTA disables the unconditional arc as the
default of an enabled conditional one. No rising edge of either fast clock then
passes its OCC. The same reading leaves the func timing of both fast domains
without clocked endpoints (``check_setup`` with the func constraints reports
22,428 unconstrained endpoints on the placed database). In capture the enable
comes from the ``gate_open`` flop and is no constant, so the rising edge
passes. The check therefore leaves ``test_mode`` free in func, with
``scan_en`` held at 0 as the mode sets it. The OCC mux then still selects the
fast clock, the gate's enable is no constant, and the path through the gate is
timed as it runs. The failure above was seen before that change.

From release 2.1 each macro clock pin is driven by its own clock gate
(specification, section 11.2), and in shift and capture ``test_mode`` = 1 holds
every macro gate open. The check reads the sequential views through
``flow/setup.tcl``, which opens the ICG fall arc in every mode
(``flow/icg_views.tcl``), so ``test_mode`` keeps the value that each mode's
constraints give it. For each macro clock pin the report gives its arrival, its
offset from the domain's flop mean, its gate and the arrival at the gate's
clock pin. A macro clock pin with no rising arrival of its clock in a mode is a
finding that names the cell where the edge is lost, and fewer than 20 measured
macro clock pins fail the part. The fifth bad case, ``gate``, runs capture at
SS with ``tests/cases/clock_tree_gate_stopped.tcl``, which disables the clock
arc of the cell that drives data macro 0's read clock pin. On the tree stage's
``4_1_cts_built.odb`` of a trial with the gates, with placement parasitics, it
failed as planted with ``macro clock pin u_line_buffer.u_data_0.u_macro/rclk
has no rising fab_clk arrival in capture, lost at
u_line_buffer.u_data_0.u_read_clock_gate.g_icg.u_cell (ICGx5_ASAP7_75t_L, CLK
to GCLK)``, and on release 2.0's final database at the clock cell ahead of that
pin.

The port register parts were run in func at SS and at FF on the final database
of ``pass_2`` (``6_final.odb`` with its SPEF), and both passed. The reference
registers are listed below.

====== ========= ======================================== ======= ========
Corner Clock     Reference register                       Late ps Early ps
====== ========= ======================================== ======= ========
SS     fab_clk   ``u_fab_domain.u_tags.ring_index[148]``  318.0   264.3
SS     rx_clk    ``u_insert.line_header[1][60]``          282.1   231.9
FF     fab_clk   ``u_fab_domain.outstanding_addr[235]``   191.3   160.2
FF     rx_clk    ``flit[36]``                             165.3   140.5
====== ========= ======================================== ======= ========

The port register groups measured against them are given below.

====== ========= ================ ========= ========= ============
Corner Clock     Group late ps    Offset ps Spread ps Hold debt ps
====== ========= ================ ========= ========= ============
SS     fab_clk   303.7 to 327.6   -5.9      23.9      63.2
SS     rx_clk    275.6 to 288.7   +0.6      13.1      56.8
FF     fab_clk   179.8 to 196.1   -5.1      16.2      35.9
FF     rx_clk    164.6 to 172.5   +3.9      7.9       32.0
====== ========= ================ ========= ========= ============

At SS the groups held 632 ``fab_clk`` and 310 ``rx_clk`` registers. The late
mean of the ``fab_clk`` group was 312.1 ps at SS and 186.2 ps at FF. Its latest
register at SS, which sets the hold debt, is ``cpl_tag[6]``. Every offset and
spread lies within its target.

The bad cases are the placed database before the tree
(``build/mra/3_place.odb``, capture mode, placement parasitics) and the check
database with ``tests/cases/clock_tree_tight.tcl``, which sets limits of 100 ps
and 5 ps. They failed as planted, with ``build/mra/4_cts.odb`` as the check
database.

.. code-block:: text

   clock-tree-bad: pass ideal failed as planted: fab_clk has no clock tree: the
   OCC output drives 2228 of 8425 sinks itself (2 findings); tight failed as
   planted: fab_clk insertion 308.3 ps at u_fab_domain.u_apply.skid_0\[554\]
   $_DFFE_PN_/CLK exceeds 100 ps (4 findings) (49 s)

Two more cases run on the check database.
``tests/cases/clock_tree_macro_tight.tcl`` allows a macro clock pin only 1 ps
early (func, SS), and ``tests/cases/clock_tree_port_tight.tcl`` holds the port
register group to an offset and a spread of 1 ps (func, FF). On the final
database of ``pass_2`` the port case failed as planted, with the finding below.
No result of the macro case is recorded in this document.

.. code-block:: text

   fab_clk port register group mean -5.1 ps from the reference
   u_fab_domain.outstanding_addr[235]$_DFFE_PP_/CLK at FF, outside 1 ps

With the default parasitics and no SPEF, the check fails at once with
``build/mra/6_final.spef not found``. One mode takes 30 to 40 s with placement
parasitics, and the run of both modes about 35 to 70 s. The time of the four
parts with the SPEF of the routed block has not been measured.

1.2 Cells
---------

``check_cells.tcl`` reads the database and sorts its instances by their LEF
class. Standard cells are every core cell but taps (class ``CORE WELLTAP``) and
fill and decap (class ``CORE SPACER``). Tie cells count as standard cells. The
SLVT share is the number of standard cells on ``*_ASAP7_75t_SL`` masters over
the number of standard cells, with taps, fill, decap and macros left out. Its
share of the standard cell area is reported for information.

The utilization is the area of the standard cells, taps and macros over the
core area, with fill and decap left out. Taps are counted because they take
row space as any cell does, as in the floorplan check and in the sign-off
command's own figure. The check also reports the core and die outline that the
planned 52% would give for the same area, at an aspect of 2.5 with the long
side north, rounded to whole rows and sites as ``flow/floorplan.tcl`` rounds
it, with the flow's 2.16 um core margin.

The check passes under the conditions below.

==================================== =========
Condition                            Limit
==================================== =========
SLVT share of standard cells         32%
Utilization                          52%
==================================== =========

The outline was fixed at RTL freeze of release 1.0 for 52%. Releases 1.0 and
1.1 allowed 54%, the same 2 points above the plan that the placed floorplan
check allows for legalization and for the rounding of the outline to whole
rows and sites. Release 2.0 keeps that outline as a drop-in, so its cells,
taps and macros must stay within the plan's 52% of the fixed core, and speed
must come from structure and threshold voltage before area (design review,
finding S5). A utilization below the plan costs area but no target, so it is
reported and not failed.

The figures seen so far are given below. The placed and clock tree databases
are the flow's ``build/mra/3_place.odb`` and ``build/mra/4_cts.odb``. The third
row is the tree step of ``flow/cts.tcl`` run alone (section 1.1), before any
repair, with fill from ``filler_placement`` added in the checks' build folder,
which stands in for a database with fill.

=========================== ============ ======= =========== =========================
Database                    Std cells    SLVT    Utilization Core at 52%
=========================== ============ ======= =========== =========================
Placed (3_place)            44,208       0.25%   51.52%      224.100 x 89.640 um
Clock tree (4_cts)          53,319       1.01%   56.33%      234.900 x 93.960 um
Tree step, with fill        46,517       0.89%   53.88%      229.500 x 91.800 um
=========================== ============ ======= =========== =========================

The core is 225.45 x 90.18 um (20,331 um2) and the die 229.77 x 94.50 um. The
clock tree database fails the check.

.. code-block:: text

   cells: fail utilization 56.33% exceeds 54% (8 s)

Its 11,453 um2 of cells, taps and macros need a core of 234.900 x 93.960 um
(die 239.220 x 98.280 um) at 52%. Of the 979 um2 added since placement, about
480 um2 comes with the tree step (gate cloning and the trees) and about 500 um2
with the repair after it.

The bad cases are a copy of the check database from
``tests/cases/plant_slvt.tcl``, which swaps LVT cells to their SLVT twins of the
same footprint until 33% of the standard cells are SLVT, and the check database
with ``tests/cases/cells_tight.tcl``, which sets a utilization limit of 50%. On
the placed database they failed as planted.

.. code-block:: text

   cells-bad: pass slvt failed as planted: SLVT share 33.00% exceeds 32%;
   utilization failed as planted: utilization 51.52% exceeds 50% (18 s)

The check takes about 9 s on the placed database and 15 s with fill, and the bad
target about 20 s.

1.3 Layers, chains and pins
---------------------------

``check_layers.tcl`` reads the database alone and decodes the wire of every
signal net, clock nets included, together with any special wire that a signal
net carries. It fails when a wire segment or via of a signal net lies on a layer
above M7, when no signal net has a wire (an unrouted database has nothing to
read), or when a net of two or more pins has none. For ``VDD`` and ``VSS`` it
requires wires on both M8 and M9 and none above M9. Signal wire length per
layer is reported for information. It then writes a copy of the database
without fill and decap, and ``tests/floorplan/check_floorplan.tcl`` runs on
that copy for the floorplan, macro, pin, port band, supply layer and scan
chain targets, because that check counts every instance in its utilization.
The check passes when both scripts pass.

The port register part of ``check_floorplan.tcl`` finds the register of every
bit of the link and line interfaces by its own walk. The walk shares no code
with ``port_registers`` (``flow/port_band.tcl``), which placement uses to hold
these registers in the band. A fault in either then shows as a difference. Cells
are told apart by their pins, not their names. A register has D and CLK
inputs, and a repeater (buffer, inverter or hold cell) has one signal input
and one output. The walk of each port direction is given below.

========= ============================================== ==============================
Port      Walk                                           Port register
========= ============================================== ==============================
Input     Forward through repeaters and at most one      Every register reached on its
          other gate, such as the AND that qualifies a   D pin
          valid bit with reset or ``link_up``
Output    Back through repeaters, at most 16 stages      The register that drives it on
                                                         Q or QN, or none for a tie cell
========= ============================================== ==============================

The part fails on a bit without a register, unless a tie cell drives it, and
on a register in the other domain. It then compares the registers of each
domain with those of ``port_registers`` and fails on the first name that only
one of the two finds. Last, it fails on a register whose lower edge lies more
than 15 um below the north die edge, and prints the count of each domain's
port registers in the band.

On ``pass_2`` the walk and ``port_registers`` found the same counts, 310 rx and
632 fab port registers, on ``3_place.odb`` and on the copy of the final
database without fill. The comparison has three weaknesses. The flow's
traversal follows any cell up to four deep where a port is qualified before its
register, which is looser than the walk's one gate. Duplicates from
``port_registers`` are merged before the comparison. An extra register found
by ``port_registers`` alone would fail the check, but that case has not been
planted.

The clock gate part (release 2.1) holds each of the 20 macro clock pins to its
own gate (specification, section 11.2). It fails when a pin's net has another
load or another driver than a clock gate, when the gate is not named by
``::macro_gate_pattern`` (the name that the scan, cloning and sizing steps
skip), when the gate is weaker than ICGx5, when its test enable, traced
through buffers and hold cells (up to 64 cells, since the repair's tree of
``scan_en`` stood 16 cells deep at one gate of ``power_pass_1``), is not
``test_mode``, when the pin is clocked from the other
fast domain, and when the gate is unplaced or stands more than 10 um from its
pin. The rows end 2 um clear of each macro, so a gate in its channel row stands
about 2.5 um from the pin, and 10 um keeps the gated wire under about 1.5 fF
against the pin's 25 fF. The part also fails on any other inferred gate whose
test enable is not ``scan_en``, and on OCC gates that are not tied low or not
exactly two. On a trial placement of release 2.1 it passed with 20 gates 2.4 to
2.5 um from their pins after global placement and 2.4 to 3.1 um after
legalization. ``check-floorplan-gate-bad`` plants a copy with one macro gate's
test enable moved to ``scan_en`` and another macro gate made an ICGx2
(``tests/cases/plant_macro_gate.tcl``), and the check failed as planted with
``macro gate u_line_buffer.u_data_0.u_read_clock_gate.g_icg.u_cell test enable
is scan_en, not test_mode`` and ``macro gate
u_line_buffer.u_header.u_write_clock_gate.g_icg.u_cell of
u_line_buffer.u_header.u_macro/wclk is ICGx2_ASAP7_75t_L, weaker than ICGx5``.

``check-floorplan-bad`` moves the register of ``link_flit[0]`` 40 um south in
a copy of the placed database, and the check must fail on it. On
``trial_2``'s placement it did (``rx port register flit[0]$_DFF_P_ stands 40.0
um below the north edge``), and the unplanted database passed with 310 of 310
and 632 of 632 port registers in the band. ``check-floorplan-walk-bad`` sources
``tests/cases/plant_port_registers.tcl`` through ``CHECK_PLANT``, which wraps
``port_registers`` so that it leaves out the last rx register it finds. The
check failed as planted.

.. code-block:: text

   floorplan: FAIL rx port register link_up$_SDFF_PP0_ found by the walk, not by
   port_registers (310 against 309)

Note that the sign-off command's routing check also keeps signal nets at or
below its top layer, M7. This check adds the supply mesh layers and the
unrouted nets, and runs on any database that the flow writes.

No routed database existed when the check was written, so the signal part has
been run only on the placed database and on copies with wires written into
them. On ``build/mra/3_place.odb`` it fails as it must, since that database is
not routed, and the floorplan part passes.

.. code-block:: text

   layers: fail layers fail no signal net has a wire: build/mra/3_place.odb is
   not routed; floorplan pass (32 s)

The supply wires of the placed database lie on the layers below, counted in
rectangles per net. The M3 rectangles are 0.090 x 0.034 um patches of shape
type DRCFILL, which the grid generator adds at the via stacks from the M2 rails
to the M5 straps.

====== ======= =======
Layer  VDD     VSS
====== ======= =======
M1     827     828
M2     827     828
M3     5,764   5,783
M5     126     126
M6     235     212
M8     6       6
M9     14      14
====== ======= =======

The floorplan part reported 40 chains holding 10,782 flops and a north pin
pitch of 0.188 to 0.196 um. On the tree step database with fill of section 1.2
it also passed, on the copy with the 281,834 fill cells left out. On
``build/mra/4_cts.odb`` the signal part fails the same way, and the floorplan
part fails on its own utilization band
(``floorplan: FAIL utilization 56.3% outside 52% -5/+2 points``). A copy of
the placed database with a short M2 to M3 path on two nets and an M7 path
ending in an M7 to M8 via on a third was reported with 4.0 um on M2, 8.0 um on
M3 and 2.0 um on M7, and the via net was reported on M8, which shows that the
wire decoding reads segments and vias.

The bad case is a copy of the check database from
``tests/cases/plant_m8_wire.tcl``, which appends a 10 um M8 segment to the wire
of the first two-pin signal net between cells. On the placed database it
failed as planted (the unrouted nets are reported as well).

.. code-block:: text

   layers-bad: pass layers failed as planted: 45187 signal nets have no wire,
   such as _00000_; 1 signal nets on M8 above M7, such as _00001_ (2 s)

The check takes about 32 s on the placed database, most of it in the floorplan
part. The time on a routed database has not been measured.

2 Netlist simulation checks
===========================

The netlist checks simulate the scan netlist that layout writes
(``build/mra/6_final.v``), in which every flop of the three domains is an SDFH
cell on one of 40 chains and each fast clock passes its OCC. They cover the
scan shift, the capture pulses of both OCCs, the two latency targets of the
DAWSONITE-MRA implementation specification (section Targets) and the outputs
after reset in a four-state simulation, none of which the sign-off command
judges, and prove the scan enables that the shift constraints rely on. Each
check copies the netlist named by the make variable ``NETLIST``
into its folder ``build/checks/NAME/``, records its date and checksum, and
writes its log there with one line, ``NAME: pass ...`` or ``NAME: fail ...``,
in ``result.txt``. It exits non-zero on a failure. A missing netlist, a cell
type without a model, a failed build, a crash or time-out of the simulator and
a missing output line are failures.

The make targets are listed below. ``tests/Makefile.inc`` holds them and is
included by the top Makefile.

======================= ========================================== ==========================
Target                  Runs                                       Result
======================= ========================================== ==========================
check-scan              Chain trace and shift simulation           build/checks/scan
check-occ               Capture and functional clock simulation    build/checks/occ
check-latency           Bench runs against the netlist             build/checks/latency
check-xprop             Four-state simulation after reset          build/checks/xprop
check-netlist           The four checks above
check-scan-bad          The scan check on its planted case         build/checks/scan-bad
check-scan-enable-bad   The scan check on a scan enable tied high  build/checks/scan-enable-bad
check-occ-bad           The OCC check on its planted case          build/checks/occ-bad
check-latency-bad       The latency check on its planted case      build/checks/latency-bad
check-xprop-bad         The four-state check on its planted case   build/checks/xprop-bad
check-netlist-bad       The five planted targets above
======================= ========================================== ==========================

The inputs are set by the make variables below.

=============== ================================ ==================================================
Variable        Default                          Meaning
=============== ================================ ==================================================
NETLIST         build/mra_1250/6_final.v         Netlist under check
NETLIST_JOBS    4                                Verilator build threads and parallel bench runs
LATENCY_LIMITS  signoff/mra_1250.limits.toml     Limits file whose goals bound the latency figures
LATENCY_SKIP    test=occ                         Bench runs left out of the latency check (2.4)
XPROP_RESET_NS  40                               Length of the power-up reset
XPROP_RUN_NS    3000                             Simulated time after the reset
SCAN_LIBERTY    $(FLOW_HOME)/platforms/asap7/lib Liberty folder read for the SDFH cell functions
=============== ================================ ==================================================

A bad target passes only when its check exits non-zero, its result line says
``fail`` and its log names the planted reason. The bad netlists are written
from ``NETLIST`` into the bad target's folder.

2.1 Cell models and simulators
------------------------------

The scan, OCC and four-state benches share ``tests/netlist/mra_idle_dut.svh``,
which instantiates the netlist with the link, line and register port inputs
idle.

The platform holds Verilog models for the RVT cells only.
``tests/netlist/cell_models.py`` writes a run-time copy,
``build/checks/netlist/asap7_cells.v``, with every cell under its ``_R``,
``_L`` and ``_SL`` names. Combinational cells keep the platform's gate
primitives without their timing blocks. Flops, latches and clock gates are
written again as behavioural models, because Verilator reads no UDP table and
a zero-delay UDP flop changes its output in the active region, where a flop
further down the same clock tree would take the new value. Each model gives X
for an unknown clock edge, enable or reset, as the platform's tables do. An
SDFH flop stores SI when SE is 1 and D otherwise, and has only the QN output,
so every flop of a chain inverts. The latch of an ICG cell is open while CLK is
low. The macros use the project's model ``model/fakeregfile_128x64.sv`` with
``tb/mra_fault_pkg.sv``. ``tests/netlist/netlist.py`` reads the flat netlist,
and every check fails when a cell type of the netlist has no model.

Verilator 5.046 builds the scan, OCC and latency simulations
(``--binary --timing --x-initial unique --x-assign unique``), which run with
``+verilator+rand+reset+2``, so every flop starts at a random value. Icarus
Verilog 13 runs the four-state simulation. Every simulation has zero delay, so
these checks cover logic and sequence, and timing stays with the sign-off
command.

2.2 Scan shift
--------------

``tests/scan/check_scan.py`` traces each chain from ``scan_in[k]`` through the
SI and QN pins of its flops, and through any buffers and inverters between
them, to a scan output. ``tests/scan/scan_tb.sv`` then shifts all 40 chains at
once with ``test_mode`` = 1 and ``scan_en`` = 1 and ``scan_clk`` at 10 ns,
while ``fab_clk``, ``rx_clk`` and ``reg_clk`` keep running, so every flop must
take ``scan_clk`` through the OCC muxes or the reg clock mux. Each chain gets
its own xorshift sequence, one bit per shift, for 100 shifts beyond the longest
chain or the specification's limit of 400 flops, whichever is more. ``scan_in`` changes while
``scan_clk`` is low and ``scan_out`` is logged after each rising edge.

The shift constraints (``constraints/mra_shift.sdc``) remove the hold check of
every SDFH D pin, since ``scan_en`` is 1 in that mode and each scan flop then
takes SI. The check proves the two premises of that exception. It walks back
from every SE pin of an SDFH cell through buffers and inverters, and fails on
any other driver (a tie cell, another gate, a constant, an undriven net or a
net with two drivers) and on an odd number of inverters. It then reads the
sequential Liberty views of each SDFH type in the netlist, at the type's own
threshold voltage, under ``SCAN_LIBERTY``. For each view it evaluates the
``ff`` group's ``next_state`` and every output function at SE = 1 and SE = 0.
The ASAP7 SDFH views give the next state
``(!D * !SE) + (!D * !SI) + (SE * !SI)`` and QN = IQN. QN is then the inverse
of SI at SE = 1 and of D at SE = 0, as the chain trace counts it. An output
that follows anything else fails, and so do a view that is not read, a type
without a view and a ``clear`` or ``preset`` function.

The check passes under the conditions below.

======================================================== ============================================
Condition                                                Limit
======================================================== ============================================
Chain k ends at ``scan_out[k]``                          every chain, with no fork, dead end or loop
Flops on one chain                                       400
Flops on all chains against SDFH cells in the netlist    equal, each once
Delay of ``scan_out[k]`` against the input sequence      the traced length in every shift from that
                                                         length to the last (at least 64), every
                                                         chain, and no other delay matches
Polarity of ``scan_out[k]``                              inverted when the flops and inverters on the
                                                         chain are odd in number
Source of each SDFH cell's SE pin, through buffers       ``scan_en``, through an even number of
                                                         inverters
QN of each SDFH type in its Liberty views                !SI at SE = 1 and !D at SE = 0
======================================================== ============================================

The chains seen in ``build/mra/3_place.v`` are summarized below, with the
domain of each chain traced from its clock pins to the OCC and reg clock muxes.

======== ======= ================ ======= =============================
Domain   Chains  Flops per chain  Flops   Simulated shift
======== ======= ================ ======= =============================
fab_clk  0-30    271 and 272      8,413   length and polarity as traced
rx_clk   31-38   267              2,136   length and polarity as traced
reg_clk  39      233              233     length and polarity as traced
======== ======= ================ ======= =============================

All 10,782 SDFH cells lie on the chains, each once, and no chain link holds an
inverter yet, so a chain of odd length inverts. The 21 flops without a scan
input, the OCC control flops and the reset synchronizers, stay off the chains
as the DAWSONITE-MRA design specification, section 2.3, requires. The run took
70 s, of which about 60 s build the simulation.

The bad case is written by ``tests/cases/scan_skip_flop.py``. The SI pin of the
21st flop of chain 7 takes the QN of the 19th, so the 20th leaves the chain and
the 19th feeds two scan inputs. The check failed as planted::

    scan: FAIL chain 7 broken after 19 flops at u_fab_domain.u_apply.macro_reg[91]$_DFF_P_:
          reaches u_fab_domain.u_apply.macro_reg[106]$_DFF_P_, u_fab_domain.u_apply.macro_reg[120]$_DFF_P_
    scan: FAIL 10530 flops on the chains, 10782 SDFH cells in the netlist

The shift of that copy showed chain 7 one flop shorter, 270 shifts with its
polarity turned.

On the final netlist of ``pass_2`` (``6_final.v``) the check passed in 103 s
with the result below.

.. code-block:: text

   scan: pass 40 chains, 10820 flops of 10820 SDFH, lengths 235 to 274, every
   chain shifted its pattern after exactly its length, 10820 of 10820 SDFH scan
   enables are scan_en through buffers, SE = 1 selects SI in the Liberty views
   of 5 SDFH types

The second bad case is written by ``tests/cases/scan_enable_tie.py``. It moves
the SE pin of the 21st flop of chain 7 from the ``scan_en`` tree to the output
of the first TIEHI cell in the netlist. That flop still shifts with SE tied
high, so only the proof of the scan enables catches it. On the same netlist
the check failed as planted in 115 s. It named the SE pin of
``u_fab_domain.u_apply.skid_0[4]$_DFFE_PN_``, traced to a
``TIEHIx1_ASAP7_75t_L`` cell after 0 stages, as 1 of 10,820 SDFH scan enables
not driven by ``scan_en`` through buffers.

The check does not read whether the shift constraints hold ``scan_en`` at 1 by
case analysis, which the sign-off command reads, and it does not trace the SE
pins of the clock gates.

2.3 OCC pulses
--------------

``tests/occ/occ_probes.py`` finds the output mux of each OCC
(``u_fab_occ.u_mux.u_cell``, ``u_rx_occ.u_mux.u_cell``) and follows its output
through buffers, inverters and clock gates to the flop and macro clock pins.
Each OCC is probed at four points: its fast clock port, the mux output, the
clock pin of the ungated flop furthest down its tree, and the header macro's
clock pin (``rclk`` for fab_clk, ``wclk`` for rx_clk). From release 2.1 each
macro clock pin stands behind its own clock gate, which closes while its port
is idle (specification, section 11.2), so the clock pin of that gate is a
fifth probe. In functional mode the port, mux, flop and gate probes must show
the fast clock's edges. The bench sends no traffic, so in the functional
interval after the power-up reset the macro probe must show no rising edge.
After test mode the shifted and captured state is no reset state, and the
macro probe is not judged in the second functional interval. In test mode
every probe, the macro pin included, must show the shift and capture pulses,
since ``test_mode`` holds the gate open. The reg clock mux
(``u_reg_clock_mux.u_cell``) is probed at its output and at the clock pin of
one reg_clk flop, since that domain takes the capture edge of ``scan_clk``
itself. ``tests/occ/occ_tb.sv``
runs 200 ns in functional mode, then test mode with nine bursts of eight shift
pulses and eight capture windows, and 200 ns in functional mode again. The
tester sequence of one capture window is given below.

=================================== ==========================================
Step                                Time
=================================== ==========================================
Last shift pulse falls              scan_clk stays low from here
``scan_en`` falls                   25 ns + 0.111 ns x window later
Capture request (scan_clk rises)    25 ns + 0.253 ns x window after scan_en
``scan_clk`` falls                  5 ns later
``scan_en`` rises                   100 ns later
Next shift burst                    25 ns later
=================================== ==========================================

On the placed netlist of a release 2.1 trial the check passed with the five
probes. With the header macro's read gate enable tied to 1 in a copy of that
netlist (``tests/cases/occ_gate_open.py --gate
u_line_buffer.u_header.u_read_clock_gate.g_icg.u_cell``) it failed as planted,
in each of the three runs, with ``fab macro: functional interval 0 shows 250
rising edges at an idle macro, expected none``. On release 2.0's final netlist
it stops at the probes, since no macro pin there has a clock gate.

Three simulations start ``fab_clk`` and ``rx_clk`` at different phases, so the
24 capture requests of each OCC fall at varied phases of its fast clock.
``fab_clk`` runs at 800 ps (400 ps high), the functional period of release
2.0, and ``rx_clk`` at 1000 ps.

The check passes under the conditions below, at every probe of both OCCs,
and when the reg_clk probes show the edges of ``reg_clk`` in functional mode
and those of ``scan_clk``, one edge for each capture request, in test mode.

============================================================= ================
Condition                                                     Limit
============================================================= ================
Edges in functional mode, against the fast clock port         the same times
                                                              and values
Rising edges of ``scan_clk`` in each shift burst              all present
Rising edges between ``scan_en`` falling and rising           exactly 2
Of these, within 20 ns of a ``scan_en`` edge                  none
Their distance                                                one period,
                                                              +/- 1 ps
Each pulse                                                    on a fast clock
                                                              edge, high for
                                                              its high time
Other rising edges in test mode                               none
Spread of the request phases over each fast clock period      half a period
============================================================= ================

In ``build/mra/3_place.v`` every one of the 24 requests of each OCC gave two
pulses at every probe, 889 ps and 1000 ps apart, 444 ps and 500 ps high, with
none near a ``scan_en`` edge. The requests fell from 3 ps to 877 ps after a
``fab_clk`` edge and from 15 ps to 923 ps after an ``rx_clk`` edge, and the
first pulse followed the request by 3.0 to 4.0 fast cycles. Both functional
intervals passed the fast clocks unchanged, and the reg_clk probes followed
``reg_clk`` and then ``scan_clk`` edge for edge. The run took 135 s, of which
about 125 s build the simulation.

The bad case is written by ``tests/cases/occ_gate_open.py``, which ties the
enable of the fab_clk OCC's clock gate (``u_fab_occ.u_gate.u_cell`` pin ENA) to
1. The check failed as planted, in every window of every run::

    occ: FAIL run 0 fab_mux window 0: 146 pulses in the capture window, 45 within 20 ns of a scan_en edge

2.4 Latency
-----------

The testbench of ``design.json`` (``tb/mra_tb.sv`` with its files) is built
with Verilator against the netlist in place of the RTL, with
``rtl/mra_pkg.sv`` for the sizes that the bench imports and the macro model.
``tests/latency/check_latency.py`` runs the bench runs of ``design.json``, four
at a time, each with ``+period_ns=0.8`` added as the sign-off bench check
adds it, and reads their ``FIGURE`` and ``BENCH`` lines. The figures are
``barrier_to_write_cycles`` and ``completion_to_ack_cycles``, defined in the
DAWSONITE-MRA design specification, section 5, and measured as the
DAWSONITE-MRA verification plan, section 3, describes. Their limits are the
specification's, read from the goals ``bench_max_barrier_to_write_cycles``
(22 fab_clk cycles) and ``bench_max_completion_to_ack_cycles`` (10 rx_clk
cycles) of ``signoff/mra_1250.limits.toml``.

The check passes when every run ends with ``BENCH PASS``, the workload run
prints both figures, and the worst value of each figure over all runs is within
its limit. A figure that no run prints fails the check.

The ``occ`` run is left out. It enters test mode, where the netlist's chains
shift through the port registers, and the register port driver of the bench
then sees ``csr_ack`` rise without a request (16 times in
``build/mra/3_place.v``, the first at 831 ns), while its pulse checks at the
macro clock pins pass. On the RTL the chains do not exist and the run passes.

The figures seen in ``build/mra/3_place.v`` are given below, with the number
of epochs that each figure was measured on.

=================== ======= ======= ====== ===== ====== =======
Run                 Verdict Barrier Epochs Ack   Epochs Seconds
=================== ======= ======= ====== ===== ====== =======
workload seed 1     pass    15      55     7     81     17.5
crc seed 2          pass    15      13     7     53     21.7
ecc seed 3          pass    15      7      7     54     11.6
hazard seed 4       pass    15      13     7     147    18.6
order seed 5        pass    15      72     7     806    13.3
reset_fab seed 6    pass    15      54     7     134    18.2
reset_rx seed 7     pass    15      57     7     113    38.4
sweep_config seed 8 pass    15      43     7     120    24.7
sweep_gray seed 9   pass    15      118    7     254    15.3
reset_all seed 10   pass    15      19     7     61     9.5
registers seed 11   pass    15      39     7     73     24.3
=================== ======= ======= ====== ===== ====== =======

The worst barrier latency is 15 fab_clk cycles against 22 and the worst
acknowledge latency 7 rx_clk cycles against 10, the same figures as on the RTL.
The check took 310 s, of which about 250 s build the bench.

The bad case is ``tests/cases/latency_tight.limits.toml``, whose barrier goal is
12 cycles. ``check-latency-bad`` judges the run logs of ``check-latency`` with
it, and the check failed as planted::

    latency: FAIL barrier_to_write_cycles 15 in workload_1 above the limit of 12

2.5 Four-state outputs after reset
----------------------------------

``tests/xprop/xprop_tb.sv`` runs in Icarus Verilog on the netlist itself.
Every flop and every macro word starts at X. The inputs are idle (all 0,
``test_mode`` = 0, ``scan_en`` = 0), and the clocks run at their periods with
unrelated phases. All three resets are held low together for 40 ns, the
power-up minimum of the DAWSONITE-MRA interface description, section 5 (the
longest of four cycles of each clock, four reg_clk cycles). Each output is
sampled at the falling edge of its domain's clock from the first cycle after
its reset ends, which is the third rising edge after the reset input rises, for
3 us, so about 3,750 fab_clk, 2,997 rx_clk and 298 reg_clk cycles are sampled
(3,372 fab_clk cycles at the 889 ps of releases 1.0 and 1.1).

Icarus reads no call of a package function as a statement, so the Makefile
copies the macro model with its four calls of ``mra_fault_pkg::clock_edge`` left
out. These only count clock edges for the bench, and the memory is unchanged.

The outputs are counted in three classes, listed below.

========== =========================================================== ==============
Class      Outputs                                                     Rule
========== =========================================================== ==============
control    link_up, link_credit, link_ack_valid, line_valid, line_tag, 0 or 1 in
           csr_ack                                                     every sample
specified  link_ack_seq, link_ack_epoch, csr_rdata, whose idle value   0 or 1 in
           the interface description gives                             every sample
reported   line_addr, line_data, line_check (valid with line_valid),   reported only
           scan_out (a test output)
========== =========================================================== ==============

The check passes when no bit of a control or specified output is X or Z in any
sample, every domain has at least 200 samples, and the simulation ends with its
end line and no simulator error.

In ``build/mra/3_place.v`` every control and specified output was known in
all 6,667 samples. ``line_addr``, ``line_data`` and ``line_check`` were unknown
in every fab_clk sample, since no line was loaded, and up to 29 of the 40
``scan_out`` bits were unknown in every reg_clk sample. The run took 25 s, so
the netlist itself is simulated and no RTL stand-in is needed.

The bad case is written by ``tests/cases/xprop_lost_reset.py``. The register
behind ``link_up`` (``link_up$_SDFF_PP0_``) takes its own QN as D, so it never
leaves X. The check failed as planted::

    xprop: FAIL link_up unknown in 2997 cycles, first 3.077 ns after release
    xprop: FAIL link_credit unknown in 2964 cycles, first 36.077 ns after release

2.6 Limits of the netlist checks
--------------------------------

The following are not covered, or are covered only in part.

* Every simulation has zero delay. Pulse widths and spacings are those of the
  logic, and the insertion delay and skew are the clock tree check's.
* The figures above come from ``build/mra/3_place.v``, before the clock tree.
  The final netlist adds clock tree and hold buffers, which the chain trace and
  the OCC probes follow through buffers and inverters. A chain link through any
  other cell is reported as broken. As a trial, netlists written by
  ``write_verilog`` from two databases of the physical checks' development were
  run, one with trial clock trees and one with 281,834 fill and decap cells.
  The scan and OCC checks passed on the first, with the probed flops 14 and 9
  cells down the fab_clk and rx_clk trees. The scan and four-state checks passed
  on the second in 91 s and 43 s. Neither is a database of the flow.
* The OCC check probes one flop and one macro pin of each domain besides the mux
  output. Flops behind clock gates are not probed. The edges at the moments when
  ``test_mode`` changes are not judged for the reg clock mux.
* The latency check leaves out the bench's ``occ`` run (2.4). That run failed
  on the placed netlist because the register driver judged ``csr_ack`` while
  its register shifted on a chain. The driver no longer judges the port in test
  mode, and the sign-off command's gate-level bench check then passed every run
  on the final netlist, ``occ`` included. The run prints no latency figure, and
  is still left out here.
* Each ``scan_out[k]`` is driven by the last flop of its chain in every mode,
  and up to 29 of its 40 bits were unknown after reset. The interface
  description now says so.
* The four-state check makes one power-up with idle inputs. A reset of one
  domain alone, in traffic, is covered by the bench on the RTL and in the
  latency runs, in two-state simulation only.
* The capture of functional data into the chains and the test patterns of a
  scan test are not checked.

3 Equivalence of restructured units
===================================

``make proof`` proves each unit that the speed grade restructured equal to its
release 1.1 form, and each unit that release 2.1 changed equal to its release
2.0 form (section 3.1) (``tests/cases/mra_commit_1_1.sv``, ``mra_apply_1_1.sv``,
written from commit 93a5807 by ``make proof-references``).
``tests/proof/unit_equiv.tcl`` reads both with ``read_slang``, removes the
immediate assertions, flattens both, requires the same set of register names
in each, and runs Yosys ``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2`` and ``equiv_status -assert``. Its log lists the source
files that it read. A unit passes only when every equivalence point is proven.
A time-out (300 s), a crash or an unread status fails. ``make proof-bad``
changes one line in a copy of each unit (an OR of the commit prefix into an
AND, the front address copy of ``mra_apply`` loaded from ``skid_1`` under hold
rather than without it), and passes only when the proof fails on the planted
point. On commit 1692f4f, whose apply plant inverted the header parity, both
proofs passed (commit 4,400 of 4,400 points with 22 registers, apply 5,395 of
5,395 with 31) and both plants failed as planted (``upper_prefix[39]``,
``header_parity``).

3.1 Units changed for release 2.1
---------------------------------

Release 2.1 computes the read enable one cycle ahead (specification, section
11.4). Three units changed, and each is proved equal to its release 2.0 form
(``tests/cases/mra_apply_2_0.sv``, ``mra_fab_restart_2_0.sv``,
``mra_domain_port_2_0.sv``, written from commit 696989c by ``make
proof-references``). The apply unit takes next-state terms of other units, so
both forms are proved inside a frame (``tests/proof/mra_apply_frame.sv``) that
holds the logic behind those terms as the block holds it. ``apply_enable`` is
a flop of ``apply_enable_next``, and ``restarting`` a flop of
``restarting_next`` with ``flush`` its OR with the restart notice. The commit
unit stands in the frame whole (``rtl/mra_commit.sv``, given to the script as
``PROOF_FRAME_RTL``) and is connected to the apply unit as in
``mra_fab_domain``, so ``ring_free``, ``ring_free_next``, ``epoch_open`` and
``epoch_open_next`` are its own outputs. Every other input, the completions
included, is free in every cycle. The read enable copies are added registers,
tied to the logic they copy by the induction. ``mra_fab_restart`` and
``mra_domain_port`` export the D input of a register (``restarting_next``,
``config_next``), and the proof script first checks in the netlist that the
export drives that register's D pin and nothing else before it compares the
two forms.

Each frame holds its own copy of the commit unit, driven by its own form of
the apply unit, and the registers of both copies are paired by name like the
others. Eight of them reach the apply unit (``tail``, ``head_mask``,
``entry_valid``, ``entry_finished``, ``entry_level``, ``entry_barrier``,
``ring_free`` and ``epoch_open``). The others, such as the ack table, the
commit count and the sequence and epoch of each entry, drive no output of the
frame and are removed from both before the registers are compared. The commit
unit is unchanged since release 2.0, and the proof against release 1.1 takes
the present unit in both frames as well.

In the frame of commit 908bdec ``ring_free`` was a flop of a free input
``ring_free_next``, set by reset or clear, and ``epoch_open`` and
``epoch_open_next`` were free inputs. The relation between ``ring_free`` and
``ring_free_next`` rested on the commit unit's code and was checked only by the
apply unit's assertions in simulation. It is now part of the proof. The inputs
that the commit unit gives are limited to what that unit can drive, which is
the block's own connection. The two frames compare as follows, each run with
its plants.

================== ======================================= =======================================
Proof              Frame of commit 908bdec                 Frame with the commit unit
================== ======================================= =======================================
apply              6,873 points, 34 registers              8,665 points, 41 registers
apply-2.0          6,968 points, 35 registers              8,760 points, 42 registers
apply-bad          80 unproven, first ``candidate_addr``   80 unproven, first ``candidate_addr``
apply-2.0-bad      6 unproven, first ``read_enable_macro`` 6 unproven, first ``read_enable_macro``
================== ======================================= =======================================

Each proof has a planted failure of one line: the read enable selected under a
hazard by the current hold in place of the next one, the restarting flop
loaded from its own expression rather than the export, and the configuration
copy loaded from the inverted word. One more plant changes the commit unit.
Its ``ring_free`` is loaded from the free test of the present tail rather than
from ``ring_free_next``, which tests the entry after the tail when an issued
line opens an epoch. ``proof-apply-2.0-ring_free-bad`` puts that copy in both
frames and passes only when the apply proof against release 2.0 fails on the
read enable. The results of ``make proof proof-bad`` on release 2.1's RTL
(unchanged since commit 908bdec), run one proof at a time in 3 min 26 s, are
listed below.

.. code-block:: text

   proof-commit: pass 4400 of 4400 equivalence points proven, 22 registers paired by name (8 s)
   proof-apply: pass 8665 of 8665 equivalence points proven, 41 registers paired by name (35 s)
   proof-apply-2.0: pass 8760 of 8760 equivalence points proven, 42 registers paired by name (32 s)
   proof-fab_restart-2.0: pass 18 of 18 equivalence points proven, 8 registers paired by name (0 s)
   proof-domain_port-2.0: pass 82 of 82 equivalence points proven, 9 registers paired by name (0 s)
   proof-commit-bad: pass proof failed as planted: 40 of 4400 equivalence points unproven, first upper_prefix[39]
   proof-apply-bad: pass proof failed as planted: 80 of 8665 equivalence points unproven, first candidate_addr[39]
   proof-apply-2.0-bad: pass proof failed as planted: 6 of 8760 equivalence points unproven, first read_enable_macro[3]
   proof-fab_restart-2.0-bad: pass proof failed as planted: ... export restarting_next is not the D input of register restarting alone (0 flops take it)
   proof-domain_port-2.0-bad: pass proof failed as planted: 16 of 82 equivalence points unproven, first config_copy[15]
   proof-apply-2.0-ring_free-bad: pass proof failed as planted: 6 of 8760 equivalence points unproven, first read_enable_macro[3]

The ``domain_port`` proof runs at the module's default parameters, and the
changed configuration logic does not depend on them.

4 Verdict of make signoff
=========================

``make signoff`` runs the sign-off command and then every own check, and ends
with ``make signoff-verdict``, which prints the command's exit status and each
check's result line. The target fails when the command failed, when an own
check failed and ``tb/pending`` has no row of the check's name, and when
a check passed and still has a row there, so that a stale row cannot hide a
later failure. Otherwise it prints the own checks that are open and passes.

``make signoff-verdict-bad`` plants both faults on the present results: a copy
of the pending list without the ``clock-tree`` row, and one with a row for
``scan``. It needs ``clock-tree`` failed and ``scan`` passed, and refuses to
run otherwise. On the results of the clean run ``signoff_4`` both copies failed
as planted (``signoff: clock-tree did not pass`` and ``signoff: scan passes
but has a row in build/checks/verdict/pending_added``).

5 Results of the first full pass
================================

``make signoff`` ran every check on the final database and netlist of the
first full pass (commit a65bc72's flow, run ``checks_1`` in ``runs/``). The
results are listed below.

=========== ====== =======================================================================
Check       Result Figures
=========== ====== =======================================================================
scan        pass   40 chains, 10,782 flops of 10,782 SDFH, lengths 233 to 272 (84 s)
occ         pass   24 capture requests per OCC, two pulses each at 889 and 1000 ps (159 s)
latency     pass   barrier to write 15 fab_clk cycles, completion to ack 7 rx_clk cycles
                   over 11 bench runs (289 s)
xprop       pass   every control output known in all 6,667 sampled cycles (38 s)
clock-tree  fail   fab_clk 287.9 to 419.2 ps, skew 131.4 ps; rx_clk 272.9 to 412.3 ps,
                   skew 139.4 ps; macro pins 51.2 ps early to 22.6 ps late (68 s)
cells       fail   SLVT 1.05% of 55,136 cells; utilization 57.0% (10 s)
layers      fail   signals on M2 to M7 and supplies on M8 and M9 pass; the floorplan part
                   fails on the same utilization (35 s)
=========== ====== =======================================================================

6 Results of the second pass
============================

``make signoff`` ran every check on the final database and netlist of the
second pass, on the outline fixed at RTL freeze (run ``checks_4`` in
``runs/``, after ``signoff_6``). The results are listed below.

=========== ====== =======================================================================
Check       Result Figures
=========== ====== =======================================================================
scan        pass   40 chains, 10,776 flops of 10,776 SDFH, lengths 233 to 272 (89 s)
occ         pass   24 capture requests per OCC, two pulses each at 889 and 1000 ps (141 s)
latency     pass   barrier to write 15 fab_clk cycles, completion to ack 7 rx_clk cycles
                   over 11 bench runs (303 s)
xprop       pass   every control output known in all 6,667 sampled cycles (30 s)
clock-tree  fail   fab_clk 266.6 to 384.7 ps, skew 118.1 ps; rx_clk 245.8 to 388.2 ps,
                   skew 142.5 ps; macro pins 64.7 ps early to 0.8 ps early (65 s)
cells       pass   SLVT 1.04% of 54,668 cells; utilization 51.72% (12 s)
layers      pass   signals on M2 to M7, supplies on M8 and M9, floorplan part passes (38 s)
=========== ====== =======================================================================

Every check but the clock tree's passed, and that one stands in
``signoff/pending``, so ``make signoff-verdict`` ended with
``signoff: own checks open: clock-tree``. ``make signoff-verdict-bad`` on
these results again saw both planted cases fail.

7 Results of the sixth pass
===========================

``make signoff`` ran every check on the final database and netlist of the
sixth pass, in the same command as the sign-off run ``signoff_10`` (fresh
clone of commit a90a036). The results are listed below.

=========== ====== =======================================================================
Check       Result Figures
=========== ====== =======================================================================
scan        pass   40 chains, 10,776 flops of 10,776 SDFH, lengths 233 to 273 (87 s)
occ         pass   24 capture requests per OCC, two pulses each at 889 and 1000 ps (185 s)
latency     pass   barrier to write 15 fab_clk cycles, completion to ack 7 rx_clk cycles
                   over 11 bench runs (336 s)
xprop       pass   every control output known in all 6,667 sampled cycles (30 s)
clock-tree  pass   fab_clk 268.4 to 328.0 ps, skew 59.6 ps; rx_clk 242.0 to 310.9 ps,
                   skew 69.0 ps; macro pins 45 to 21 ps early, none late (81 s)
cells       pass   SLVT 0.95% of 51,715 cells; utilization 50.73% (13 s)
layers      pass   signals on M2 to M7, supplies on M8 and M9, floorplan and grid strap
                   parts pass (58 s)
=========== ====== =======================================================================

Every check passed with ``signoff/pending`` empty, and ``make
signoff-verdict`` ended with ``signoff: own checks open: none``. ``make
signoff-verdict-bad`` needs a failed ``clock-tree`` result to plant its cases
on, so it refuses to run on these results and was not run; its planted cases
were last seen to fail on the results of ``checks_4`` (section 5).
