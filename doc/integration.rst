.. ---------------------------------------------------------------------------
.. integration.rst : outline, clocks, test and views of mra for the chip
.. ---------------------------------------------------------------------------

==================================
DAWSONITE-MRA integration notes
==================================

1 Block
=======

``mra`` is the mirror receive and apply engine of the node controller, which
holds two of them, one per mirror link. It is a hard block in ASAP7 with one
cell ``mra``, four clock inputs, three resets, a test port of 40 scan chains
and 1,111 signal pins, 943 of them on its north edge. The ports and their
protocols are given in the DAWSONITE-MRA interface description, and the
internal design in the DAWSONITE-MRA design specification. This document gives
what the chip needs to place, clock, power, test and time the block.

The figures come from the final database of ``signoff_10``, the sign-off run
of the sixth pass (a fresh clone of commit a90a036, one ``make signoff``), and
from the hand-off views that the same run built from it. That run ended in
SIGNOFF PASS (README, section 1).

2 Outline and pins
==================

2.1 Outline
-----------

The outline is fixed by ``flow/settings.tcl`` and placed by the floorplan stage.
Its dimensions are listed below.

==================== =============================== ==========================
Item                 Value                           Note
==================== =============================== ==========================
Die                  243.00 x 97.20 um (23,620 um2)  origin at the south-west
                                                     corner, long side north
Core                 238.68 x 92.88 um               2.16 um margin on every side
Rows                 344 rows of 0.27 um             ``asap7sc7p5t`` site
Orientation          R0 only                         the hub's bit order runs
                                                     west to east
==================== =============================== ==========================

2.2 Signal pins
---------------

Every signal pin lies on the die edge. Pins of one edge alternate between two
layers at a uniform pitch, as listed below.

======= ================================================== ========= ======== ===========================
Edge    Ports                                              Layers    Pitch    Extent
======= ================================================== ========= ======== ===========================
North   ``link_*`` and ``line_*``, 943 pins in the hub's   M5, M7    0.192 um x = 31.116 to 211.980 um
        order (section 2.3)
West    register port, ``reg_clk``, ``scan_clk``,          M4, M6    0.384 um y = 80.272 (``csr_req``)
        ``scan_en``, ``scan_in``, ``scan_out``,                               to 16.908 um (``reg_rst_n``)
        ``test_mode`` and the three resets, 166 pins
South   ``rx_clk`` and ``fab_clk``                         M5        1.920 um x = 111.372 and 113.292 um
======= ================================================== ========= ======== ===========================

The west edge runs from north to south in the order ``csr_req``,
``csr_write``, ``csr_addr``, ``csr_wdata``, ``csr_ack``, ``csr_rdata``,
``reg_clk``, ``scan_clk``, ``scan_en``, ``scan_in``, ``scan_out``,
``test_mode``, ``fab_rst_n``, ``rx_rst_n``, ``reg_rst_n``, each bus from bit 0.
The LEF abstract holds the place of every pin.

2.3 North pin order
-------------------

The north edge follows the hub's order from west to east: the rx_clk control
group (``link_flit_valid``, ``link_flit_head``, ``link_up``, ``link_credit``,
``link_ack_valid``, ``link_ack_seq``, ``link_ack_epoch``), then link byte n
beside write byte n for n = 0 to 31 with check byte k after write byte 8k+7,
then write bytes 32 to 63 with their check bytes, and the fab_clk control
group (``line_valid``, ``line_addr``, ``line_tag``, ``line_credit``,
``line_cpl_valid``, ``line_cpl_tag``). Each byte runs from its bit 0 in the
west. The port registers of both fast domains therefore alternate along the
edge.

``mra_north_pins.txt`` lists every north pin with its port, bit, clock domain,
layer and x position (the centre of the pin in um). It is generated from the
final database by ``flow/pin_order.tcl``, and ``tests/handoff/check_pins.py``
holds it to the order above, one pitch apart with the layers alternating, and
to the clock of each interface. ``line_tag[6]`` is driven by a tie cell,
because 40 tags need six bits, and is listed with the domain ``constant``.

2.4 Supply pins
---------------

``VDD`` and ``VSS`` are pins on M9 only. Each supply has 15 vertical straps,
1.6 um wide at a pitch of 16.2 um, from y = 2.151 to 95.049 um. The first
``VSS`` strap starts at x = 5.36 um and each ``VDD`` strap lies 3.2 um east of
its ``VSS`` strap. The chip grid must meet every strap of both supplies from
above or by abutment on M9. The block's own grid (M1 and M2 rails, M5 and M6
straps, M8 and M9 mesh) is complete, so no other supply connection is needed.

2.5 Keep-outs
-------------

The abstract obstructs every layer from M1 to M9 from x = 0 to 240.84 um over
the whole height, so the chip can route over the block on no layer and reaches
its pins at the edges only. The 2.16 um strip at the east edge holds no shape
of the block. The chip must leave room outside the north edge for 943 pins at
0.192 um on M5 and M7, because each leaves the block straight north on its own
track.

Inside the block the ten register file macros stand in one row on the south
core edge with 2 um halos and channels of at least 6 um. These keep-outs are
internal and need nothing from the chip.

3 Clocks
========

3.1 Clock pins and insertion delay
----------------------------------

The clocks enter at the pins listed below. Each fast clock passes its OCC at
the south edge, then its tree reaches the port registers along the north edge
and the clock pins of all ten macros. ``reg_clk`` and, in test mode,
``scan_clk`` pass the register port's clock mux.

========= ========== =========== ==================================================
Clock     Pin        Period      Reaches
========= ========== =========== ==================================================
fab_clk   south, M5  800 ps      apply, hazard, tags, commit, macro read ports
rx_clk    south, M5  1000 ps     link receiver, insert, acknowledge, macro write ports
reg_clk   west, M4   10 ns       register port
scan_clk  west, M6   10 ns       every flop in shift, reg_clk domain in capture, OCCs
========= ========== =========== ==================================================

The insertion delay of each domain as built is given below. It is the clock
arrival at the reference register of the domain, the register nearest the
mean arrival over all its registers, measured from the clock pin with the
SPEF of the final database and the 5% derates. The late arrival at SS and the
early arrival at FF are the figures that the chip's port budgets count from
(section 3.2). The macro clock pins are left out of the mean, as the committed
constraints leave them out when OpenROAD reads them.

========= ======= =============== =============== =============== ===============
Clock     Mode    Mean at SS (ps) Late at SS (ps) Mean at FF (ps) Early at FF (ps)
========= ======= =============== =============== =============== ===============
fab_clk   func    281.7           306.1           169.3           154.6
rx_clk    func    262.8           285.3           157.2           144.8
reg_clk   func    168.6           182.2           98.5            90.8
fab_clk   capture 281.7           306.1           169.3           154.6
rx_clk    capture 262.8           285.3           157.2           144.8
scan_clk  capture 173.3           188.0           100.0           92.3
scan_clk  shift   306.7           332.8           188.5           173.7
========= ======= =============== =============== =============== ===============

The specification allows at most 350 ps from pin to every flop and macro clock
pin of each fast domain, with 80 ps of skew, in func and capture at SS. The
reference register of each row and the figures to three decimals are in the
header of the mode's constraints file.

3.2 Port budgets and the stand-alone constraints
------------------------------------------------

The link ports are timed with 450 ps of input and output delay and the line
ports with 400 ps, both counted from the mean clock arrival at the port
registers, and the register port with 4 ns. The committed constraints
(``constraints/mra_{func,shift,capture}.sdc``) find that arrival in the
session with a procedure of the installed sign-off command, so they only run
where that command is installed.

The hand-off constraints ``mra_func.sdc``, ``mra_shift.sdc`` and
``mra_capture.sdc`` stand alone. ``flow/port_latency.tcl`` measures the
arrivals of section 3.1 for each mode at SS and at FF, and
``flow/mode_sdc.tcl`` writes every port delay as a number relative to the
clock edge at the block's clock pin, with the clocks propagated. The numbers
assume the following clock latency:

* every maximum input or output delay holds the late arrival at SS of its
  clock's reference register, 5% derate included,
* every minimum input or output delay holds the early arrival at FF of that
  register, 5% derate included,
* a ``set_max_delay -ignore_clock_latency`` to output ports is shortened by
  the late arrival at SS, because the committed form leaves the arrival out of
  the required time there.

An input delay thus grows by the arrival (for example, a link input must
arrive within 450 ps plus the late arrival of rx_clk after the rx_clk edge at
the pin) and an output delay shrinks by it. Setup at SS and hold at FF then
match the committed constraints. ``tests/handoff/check_sdc.tcl`` compares the
setup slack at SS and the hold slack at FF of all 1,111 ports under the
stand-alone files with the slacks that the committed files give on the same
database, and allows 0.01 ps for the rounding. At TT, and for hold at SS and
setup at FF, the budgets differ from the committed ones by the difference of
the arrivals.

OpenSTA passes no rising edge through an ICG cell whose ``ENA`` or ``SE`` pin
is held at 1, which ``test_mode`` = 0 does to each OCC gate in func and
``scan_en`` = 1 does to every inferred clock gate in shift. The ICG views must
therefore be read with the condition of their fall arc removed, as the flow's
own timing does, or the registers behind those gates stay untimed in these
modes. The header of each file says so.

3.3 Clock domain crossings
--------------------------

The signals that cross between clocks are listed in the DAWSONITE-MRA design
specification, section 2.4. Each crossing path is bounded with
``set_max_delay -ignore_clock_latency`` and has no hold check. The bounds of the
mode constraints are listed below, each for both directions.

==================== ======= ======================================================
Clocks               Bound   Crossings
==================== ======= ======================================================
fab_clk and rx_clk   800 ps  Gray counts into two-stage synchronizers (the bits of
                             the read pointer and the commit count into rx_clk
                             take 700 ps), ready and ack table words, restart levels
reg_clk and fab_clk  800 ps  configuration word, request and acknowledge, snapshots
reg_clk and rx_clk   1000 ps configuration word, request and acknowledge, snapshots,
                             and the configuration busy flag, one bit from reg_clk
                             to rx_clk through ``mra_sync``
scan_clk and fab_clk 800 ps  capture request into the OCC
scan_clk and rx_clk  1000 ps capture request into the OCC
==================== ======= ======================================================

The reg_clk rows hold in func. In capture the reg_clk domain runs on
``scan_clk``, whose rows take the same bounds.

4 Test
======

4.1 Modes
---------

``test_mode`` and ``scan_en`` select the mode as listed below.

======== ========= ======= ===================================================
Mode     test_mode scan_en Clocking
======== ========= ======= ===================================================
func     0         x       each fast domain on its pin through its OCC
shift    1         1       every chain flop on ``scan_clk``
capture  1         0       two pulses of each fast clock through its OCC per
                           capture request, the reg_clk domain on ``scan_clk``
======== ========= ======= ===================================================

In test mode each reset synchronizer passes its reset pin directly, so the
tester holds all three resets released (1) through shift and capture.

4.2 Scan chains
---------------

The block has 40 chains (``SCAN_CHAINS`` in ``mra_pkg``), each within one
clock domain and at most 400 flops long, as the specification requires. Chain
k runs from ``scan_in[k]`` to ``scan_out[k]``. The OCC control flops and the
reset synchronizers, 21 flops in all, have no scan input and stay off the
chains. The chains of the final database are listed below.

======== ====================== ====================== ======================
Domain   Chains                 Flops per chain        Flops
======== ====================== ====================== ======================
fab_clk  0 to 30                266 to 273             8,407
rx_clk   31 to 38               265 to 268             2,136
reg_clk  39                     233                    233
======== ====================== ====================== ======================

``mra_scan_chains.txt`` gives the tester each chain's ``scan_in`` and
``scan_out`` ports, domain, length and inversion, and its flops in shift order
from the flop next to ``scan_in``. Each SDFH flop passes its bit on from
``QN``, so the description marks the flops that hold the complement of the bit
shifted in, and a chain of odd length delivers the complement at
``scan_out``. The description is generated from the final database by
``flow/scan_chains.tcl``, and ``tests/handoff/check_chains.py`` traces every
chain in ``mra.v`` again and compares order, inversion and domain.

4.3 Shift
---------

In shift the tester drives ``test_mode`` = 1 and ``scan_en`` = 1 and pulses
``scan_clk`` at 100 MHz. The functional clocks may keep running, because the
OCC and register port muxes pass ``scan_clk`` alone. ``scan_in`` changes while
``scan_clk`` is low, and ``scan_out`` is valid after each rising edge, with
40% of the period (4 ns) given to the tester on either side.

4.4 Capture
-----------

A capture request is the first rising edge of ``scan_clk`` after ``scan_en``
falls. Each OCC synchronizes the request to its raw fast clock and then opens
its clock gate for exactly two fast cycles, so its domain receives one launch
and one capture pulse at the functional period. The first pulse follows the
request by three to four fast cycles. The reg_clk domain captures on the
request edge of ``scan_clk`` itself. One capture window runs as follows.

==== ========================================================= =====================
Step Tester action                                             Timing
==== ========================================================= =====================
1    Last shift pulse, then ``scan_clk`` stays low
2    ``scan_en`` falls                                         at least 20 ns after
                                                               ``scan_clk`` fell
3    Capture request: ``scan_clk`` rises                       at least 20 ns after
                                                               ``scan_en`` fell
4    ``scan_clk`` falls                                        5 ns later
5    ``scan_en`` rises                                         at least 20 ns after
                                                               ``scan_clk`` fell
6    Next shift burst                                          at least 20 ns after
                                                               ``scan_en`` rose
==== ========================================================= =====================

The two fast pulses end within 5 ns of the request, before step 5 at the
latest. A request can be made once per window, because the OCC count is held
clear only while the synchronized ``scan_en`` is 1.

4.5 scan_en timing
------------------

``scan_en`` reaches about 10,900 loads through a buffer tree that the flow
bounds to 4 ns. The tester must keep ``scan_clk`` low for at least 20 ns around
every edge of ``scan_en``, so that each OCC output mux switches only between
two low inputs and the tree has settled before the next rising edge. Sign-off
holds ``scan_en`` constant within each mode, so this timing is the tester's
to keep and is not checked at the block.

5 Resets
========

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer. Each reset must be held with its clock
running for at least the lengths below.

============ ========= ================= =====================================
Reset        Clock     Minimum length    Ends
============ ========= ================= =====================================
fab_rst_n    fab_clk   3.6 ns            third fab_clk edge after release
rx_rst_n     rx_clk    4 cycles, 4 ns    third rx_clk edge after release
reg_rst_n    reg_clk   4 cycles, 40 ns   third reg_clk edge after release
============ ========= ================= =====================================

At power-up all three are asserted together for at least 40 ns and may be
released in any order. After the releases the register port loads the
configuration into both fast domains, about 0.2 us, and ``link_up`` rises no
sooner than 32 ``rx_clk`` cycles after it fell and only when both copies are
loaded. Each reset may also be asserted alone in operation, with the effects
given in the DAWSONITE-MRA interface description, section 5.

6 Power
=======

6.1 IR-drop share
-----------------

The block takes 2% of the supply per rail of the chip's static IR-drop budget,
the specification's limit, measured from its M9 pins to every cell with each
macro counted at 3 mW. Drops of the levels add, so the chip grid must hold its
own static drop to the block's M9 straps within the chip's budget less 2% per
rail. The block's figures as built are listed below.

================================= ============== ==========================
Figure                            Limit          As built
================================= ============== ==========================
Static IR drop, VDD               2%             0.84% (``signoff_10``)
Static IR drop, VSS               2%             0.88% (``signoff_10``)
Power at TT                       none           112.6 mW (``signoff_10``)
================================= ============== ==========================

7 Views
=======

7.1 Hand-off views
------------------

``make handoff`` builds every view below into ``build/mra/handoff`` from the
final database (``build/mra/6_final.*``), then reads each back with the tool
that consumes it. A view that is missing or cannot be read fails the target.

============================ ======================================== ==================================== ===============================
View                         Content                                  Made by                              Read back by
============================ ======================================== ==================================== ===============================
``mra.odb``                  routed database                          copy of ``6_final.odb``              OpenROAD ``read_db``
``mra.def``                  routed DEF                               ``flow/handoff.tcl``                 OpenROAD ``read_def``, counts
                                                                                                           against ``mra.odb``
``mra.gds``                  layout                                   copy of ``6_final.gds``              KLayout, top cell and outline
                                                                                                           against the DEF
``mra.lef``                  abstract with the die as its size        ``flow/handoff.tcl``                 OpenROAD ``read_lef``, size,
                                                                                                           pins and pin layers
``mra.v``                    final netlist with its scan chains       copy of ``6_final.v``                OpenSTA, with each check
``mra.spef``                 extracted parasitics                     copy of ``6_final.spef``             OpenSTA ``read_spef``
``mra_scan_chains.txt``      chain description (section 4.2)          ``flow/scan_chains.tcl``             ``check_chains.py``
``mra_north_pins.txt``       north pin order (section 2.3)            ``flow/pin_order.tcl``               ``check_pins.py``
``mra_func.sdc``,            stand-alone mode constraints             ``flow/port_latency.tcl``,           OpenSTA, at SS and FF
``mra_shift.sdc``,           (section 3.2)                            ``flow/mode_sdc.tcl``                (section 3.2)
``mra_capture.sdc``
``mra_SS.lib``,              timing views of the block                ``flow/handoff.tcl``, one session    OpenSTA, ports, arcs, operating
``mra_TT.lib``,                                                       per corner                           point and insertion by corner
``mra_FF.lib``
============================ ======================================== ==================================== ===============================

The timing views are written from the func constraints with the port drivers
left out, because the chip times its own drivers. Each corner is written in an
OpenROAD session of its own, since with several corners loaded the fast view
takes the slow delays. The read-back requires the clock insertion of each view
to fall from SS to TT to FF for that reason. Outputs held by a tie cell
(``line_tag[6]`` and the bits of ``csr_rdata`` that no register drives) have no
arc, and neither have the bits of ``csr_wdata`` that reach no register (bits 3
to 7 and 16 to 31, where ``CTRL`` holds no field). The read-back log lists
both.

7.2 Rebuilding
--------------

The targets below build and check the views. Each read-back part writes its
log and a one-line result under ``build/mra/reports/handoff/check``.

======================= ==========================================================
Target                  Does
======================= ==========================================================
``make handoff``        Views from ``build/mra/6_final.*``, then their read-back
``make handoff-check``  Read-back alone, of ``HANDOFF_DIR`` (default the views)
``make handoff-bad``    Read-back of planted views, which must fail each part for
                        its planted reason
======================= ==========================================================

``make handoff-bad`` plants one fault for each part: the LEF left out, the DEF
and the GDS cut short, two neighbouring flops of chain 5 swapped in the chain
description, ``link_flit[47]`` and ``line_data[40]`` swapped on the north edge,
one link input delay moved by 5 ps, a ``source`` of the sign-off command's
SDC procedures added to the shift constraints, and an FF timing view with the
SS delays. ``make signoff`` runs ``make handoff`` first. The views that
``signoff_10`` built and read back are listed in ``runs/signoff_10.rst`` with
their sizes.

8 Estimates
===========

The register file macros have a typical timing view only, which every corner
reads with a derate of 10% instead of 5%. The figures below rest on it and are
estimates.

* Setup and hold at SS and FF of every path into and out of the macros, which
  includes the read paths of the apply pipeline and the write paths of the
  insert unit. No port path passes a macro, because every port is registered.
* The clock pin load of the macros at SS and FF, and with it the insertion
  delays of section 3.1 and the skew of both fast trees.
* The power and IR-drop figures of section 6, which count each macro at the
  specification's 3 mW rather than a figure of the model.
* The timing views ``mra_SS.lib`` and ``mra_FF.lib``, so far as their clock
  insertion and port arcs depend on the items above.

9 Release 1.1
=============

Release 1.1 is release 1.0 with ECO 1, the counter clear of the interface
description (section 6.3). It is made as an ECO on the final database of
release 1.0 (design specification, section 9), so its outline, pins, pin
order, grid and clock trees are those of release 1.0, and sections 2 to 8
hold for it with the changes below. Its views were built and read back, and
its abstract view compared with that of release 1.0, in the sign-off run
``signoff_11`` (``runs/signoff_11.rst``).

======================== ================================================================
Item                     Change in release 1.1
======================== ================================================================
Register map             ``ID`` reads 0x4D52_4102. ``CTRL`` bit 2 is ``clear_counters``:
                         writing 1 clears every counter, and the bit reads 0 (interface
                         description, sections 6.2, 6.3 and 7)
``csr_wdata[2]``         Now read, through a port buffer like every other input, and
                         timed in the timing views
Scan chains              Four more scan flops, one in a fab_clk chain, one in an rx_clk
                         chain and two in the reg_clk chain. Lengths and inversions are
                         in the chain description of release 1.1
Abstract view            Equal to release 1.0 in size and in every pin (``make eco1``
                         compares them)
Views                    Built by ``make eco1`` into ``build/mra_eco1/handoff`` and read
                         back as in section 7
======================== ================================================================

10 Release 2.0
==============

10.1 Changes
------------

Release 2.0 runs ``fab_clk`` at 800 ps (1.25 GHz) and is the function of
release 1.1, implemented again from RTL as a drop-in for it. Sections 2 to 8
describe release 1.0, and release 2.0 differs from it as listed below. The
figures of release 2.0 come from its release run ``release_2_0c`` (README,
section 1.1).

======================== ================================================================
Item                     Change in release 2.0
======================== ================================================================
fab_clk                  800 ps in every mode. Crossings into and out of fab_clk are
                         bounded to 800 ps, and the bits of the read pointer and the
                         commit count to 700 ps
fab_rst_n                At least 3.6 ns, as for release 1.1, which is 4.5 cycles at
                         800 ps (interface description, section 5)
Register map             As release 1.1, ``ID`` 0x4D52_4102
Outline, pins, supplies  As release 1.1. The abstract view compares equal to release
                         1.1's in size and every pin (``make abstract-compare``)
Port registers           Every register of a link or line port stands within 15 um of
                         the north edge, beside its pin
Macro clock pins         5 to 35 ps before the flop mean of their domain
Timing views and scan    Built by ``make handoff`` into ``build/mra_1250/handoff``. Clock
chains                   latencies, port slacks and chain lengths are those of the new
                         database, not release 1.1's
======================== ================================================================

For the integrator nothing changes at the pins. The line ports keep 400 ps of
input and output delay, now of an 800 ps cycle, and the link ports keep 450
ps of a 1000 ps cycle.

10.2 Clock arrivals and port timing
-----------------------------------

The arrival at each fast domain's reference register in ``release_2_0c`` is
given below, measured as in section 3.1 (func; capture is the same).

========= =============== =============== =============== ===============
Clock     Mean at SS (ps) Late at SS (ps) Mean at FF (ps) Early at FF (ps)
========= =============== =============== =============== ===============
fab_clk   293.7           321.6           177.5           161.6
rx_clk    256.5           278.4           153.4           139.7
reg_clk   159.3           172.4           90.2            83.2
========= =============== =============== =============== ===============

The worst port slacks in func under the committed constraints, setup at SS
and hold at FF, are given below, as ``runs/port_slacks.py`` writes them from
the hand-off's port slack files of ``release_2_0c``.

=============================== ========= ============= =============
Ports                           Count     Setup at SS   Hold at FF
=============================== ========= ============= =============
Line outputs                    624       +65.6 ps      +41.0 ps
Line credit and completions in  9         +122.4 ps     +8.5 ps
Link flit inputs                258       +262.0 ps     +6.3 ps
Link acknowledge and credits    52        +350.6 ps     +52.5 ps
=============================== ========= ============= =============

A port that no timing path passes is listed with ``none`` in place of both
slacks in the port slack files, and the worst slacks above leave it out.
These are the 21 bits of ``csr_wdata`` that no register reads (bits 3 to 7 and
16 to 31, where ``CTRL`` holds no field), the outputs that a tie cell holds
(section 7.1) and the supply pins. OpenSTA gives each such input its own
arrival, negated, as a setup slack (-4172.4 ps at SS in func), which is not a
violation.

The completion and credit inputs carry hold delay cells. The mode
constraints count a hold check from the reference register's early arrival
and remove no common path pessimism between it and the port register, so an
input with no logic ahead of its register needs delay for that spread
(design specification, section 10.10).

10.3 Latency, power and IR drop
-------------------------------

The latency figures stay in cycles. On the final netlist, the worst barrier
to first write is 16 ``fab_clk`` cycles (limit 22) and the worst completion
to acknowledge 7 ``rx_clk`` cycles (limit 10), as in release 1.1's RTL at 800
ps. The power and IR figures beside release 1.1's are given below.

================================= ============== ============== ==============
Figure                            Limit          Release 1.1    Release 2.0
================================= ============== ============== ==============
Power at TT, sign-off workload    none           112.6 mW       117.6 mW
Static IR drop, VDD               2%             0.84%          0.87%
Static IR drop, VSS               2%             0.88%          0.91%
================================= ============== ============== ==============

The chip's grid must hold its own static drop to the block's M9 straps within
its budget less 2% per rail, as in section 6.1.

11 Release 2.1
==============

Release 2.1 is signed off at the commit that the README names, for the
1.25 GHz grade, beside release 2.0. It is release 2.0's function with every
macro clock pin gated by its own port enable, for a power goal of at most
75 mW on the workload at TT.

11.1 Changes seen from outside
------------------------------

Release 2.1 keeps release 2.0's pins, register map (``ID`` revision 0x02),
modes, clocks, port budgets and abstract view. Every macro clock pin is gated
by its own port enable (specification, section 11), so an idle block clocks no
macro in func. Nothing at the ports changes cycle for cycle: the read enable
is computed one cycle ahead and proved equal to release 2.0's.

11.2 Test
---------

In shift and capture ``test_mode`` holds every macro gate open, so that every
macro clock pin follows its domain's OCC output, and the tester's sequences of
section 4 stand as they are. The macro gates' enable pins are not observed by
capture: a fault on a gate's enable, or on the logic that drives it, is not
seen by the scan test. The gates' own test enables are tied to ``test_mode``
and not to ``scan_en``.

11.3 Macro accesses
-------------------

Each macro clock pin sees one rising edge per access of its port in func and
none in any other cycle (specification, section 11.3). A stored line writes
each data macro once, data macro 4 twice (once per half) and the header macro
once. A line that fails its CRC makes the same eleven writes, since they are
made before the CRC is known. A line cut short by framing after its first
data flit writes data macros 0 to 4 and the header macro, and one cut before
it writes nothing. A refused header writes nothing for itself or its data
flits. Each read made reads all ten macros. A link restart discards the lines
read and not yet issued, and each resent line that is stored is written and
read again, so after a restart only the rule holds, not a count. Macro power
therefore follows the traffic that the hub sends, errors and resends
included.

11.4 Power
----------

The block's power on the workload run at TT is 66.6 mW in ``release_2_1``,
against release 2.0's 117.6 mW and the goal of at most 75 mW. Almost all of
the fall is at the macro clock pins, and the tree's clock power is 6.9 mW. The
figure is an estimate, and an integrator should budget with margin on it, for
three reasons. The register file macro has a typical-only timing and power
view, so its 42.7 mW is what that view states (section 8). The activity is the
sign-off workload's (``+test=workload +seed=1``, 2,503 lines stored in 12.5
us), taken from a run without cell delays, so glitch power is left out. Macro
power follows the traffic (section 11.3), so a hub that sends at the peak of
0.40 lines per ns, or that resends often, draws more than the workload.
Static IR drop on the same run is 0.51% on VDD and 0.61% on VSS.

12 Release 2.2
==============

Release 2.2 is built by the commit that the README names, for the 1.25 GHz
grade, and the README gives its sign-off status. It is release 2.1 with seven repairs at the link, line and
register ports, and keeps release 2.1's pins, register map (``ID`` revision
0x02), modes, clocks, port budgets and abstract view.

12.1 Changes seen from outside
------------------------------

Each behaviour that a repair changes at the ports is listed below with the
section of the interface description that states it.

========================================= ========================================= =========
Case                                      Release 2.2                               Interface
========================================= ========================================= =========
An epoch longer than ``credit_limit``     The stall is reported as a window error   3.6
                                          (``STATUS.window_error``, one count in
                                          ``WINDOW_ERRORS``)
A completion one cycle before its write   Ignored and counted in                    4.2
                                          ``COMPLETION_ERRORS``
One-line epochs, completions at           One line per ``fab_clk`` cycle            4.2
``OUTSTANDING`` cycles
First cycle with ``link_up`` 0            ``link_ack_seq`` and ``link_ack_epoch``   2.2
                                          read 0
Counters and ``STATUS`` during a fast     0 and the domain restarting, from 0.1 us  6.2
domain's reset                            after the assertion
A gap filled just before a long           The barrier latency stays within 22       3.6, spec 5
epoch's barrier                           ``fab_clk`` cycles
A ``CTRL`` write during a fast domain's   In force in both fast domains before      3.8, 7
reset                                     ``link_up`` rises
========================================= ========================================= =========

``link_up`` also waits until the register port's last configuration transfer
has finished, about six ``reg_clk`` cycles after the fast domains take the
word, so it rises up to about 60 ns later than in release 2.1 after a ``CTRL``
write that enables the link or after a fast domain's reset.
