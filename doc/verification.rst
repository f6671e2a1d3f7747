.. ---------------------------------------------------------------------------
.. verification.rst : testbench, runs and coverage of the review findings
.. ---------------------------------------------------------------------------

================================
DAWSONITE-MRA verification plan
================================

1 Testbench
===========

The self-checking testbench ``mra_tb`` drives the block ``mra`` (instance
``dut``) at its ports only. It was written from the DAWSONITE-MRA interface
description and the DAWSONITE-MRA design specification, not from the RTL. It
is built with Verilator 5 (``--binary --timing``, time scale 1 ns / 1 ps) from
the RTL files of ``design.json``, the macro model
``model/fakeregfile_128x64.sv`` and the files below.

================================ ===================================================================
File                             Content
================================ ===================================================================
``tb/mra_tb.sv``                 Top: clocks, resets, instances, the twelve tests, figures, verdict
``tb/mra_hub.sv``                I/O hub model on the link interface, credit and acknowledge checks
``tb/mra_fabric.sv``             Memory fabric model on the line write interface, tag and credit checks
``tb/mra_csr_driver.sv``         Four-phase register port driver and handshake checks
``tb/mra_bench_pkg.sv``          Common state, random numbers, scoreboard, figure measurement
``tb/mra_fault_pkg.sv``          Bit masks inverted on every read of a line buffer slot, and the
                                 clock pin edges that each macro model counts
``tb/mra_skid_check.sv``         Check of the apply skid select copies, bound into ``mra_apply``
                                 and built only by ``make bench-skid`` (section 8)
``model/mra_ref.sv``             Reference model: CRC-32, SEC-DED, line writes and acknowledges
================================ ===================================================================

A run is selected with ``+test=NAME`` and ``+seed=N``, and the fabric clock
period comes from ``+period_ns``. A run prints ``BENCH PASS`` as its last line
only when every check passed, and ``BENCH FAIL`` with the error count
otherwise. Every error is printed as ``BENCH ERROR`` with its time. A watchdog
ends a run that exceeds 400 us of simulated time or makes no progress (no
write, completion or acknowledge) for 40 us while lines are unacknowledged.
The bench uses its own xorshift generator, so a seed gives the same run in
every simulator.

1.1 Clocks and resets
---------------------

``fab_clk`` runs at the period given by ``+period_ns`` rounded to 1 ps
(801 ps at the 800 ps of release 2.0, since the bench adds 0.5 ps before it
rounds, and 889 ps at the 888.888 ps of releases 1.0 and 1.1), ``rx_clk`` at 1000 ps, ``reg_clk`` and ``scan_clk`` at 10 ns, each
with a random start phase. All three resets are asserted 1 ps after time 0 and
held for at least 40 ns. Inputs change 100 ps (1 ns on the register port)
after the rising edge of their clock, because the block samples on clocks that
pass its OCC and clock muxes a delta cycle later than the bench's clock.
Outputs are taken at the rising edge of the port clock, or at the falling edge
on the register port.

A reset ends at the third rising edge of its domain's clock after the reset
input rises (interface section 5). A reset for an access in the first cycle
after it ends is released 0.2 ns after a rising edge, and the access is
presented after the third edge that follows, so that the fourth samples it: a
header flit with a good CRC, a ``line_credit`` pulse with a completion for a tag
that is not outstanding, or a read of ``ID``. The fabric model gives no credit
or completion, and the register driver starts no access, before the reset of
its domain has ended.

1.2 Hub model
-------------

The hub sends header flits with one or two line headers and their data flits,
with the CRC computed by the serial definition of interface section 3.2. It
sends a sequence only below its credit limit ``L`` (interface section 3.5),
starts every session at sequence 0 with ``L`` = 0 when ``link_up`` rises, and
resends every unacknowledged line in the new session. After ``link_up`` falls it
goes on sending for a random 0 to 12 cycles (within the stop latency of
interface section 3.8). When no acknowledge has advanced for a time-out, it
resends from the oldest unacknowledged line without new credit. Epochs hold 1
to 128 lines with the barrier on the last, addresses are random with a set
share drawn from the last 12 addresses, and data is random.

On demand the hub damages the first copy of a line (a data bit, the CRC field
or the address field), ends a line after its first data flit or loses both
data flits of a one-line header flit (framing error), sends a stray data flit or a header flit with header 0 absent, follows a line
with a forged copy (same sequence, other data, good or bad CRC), or puts a forged
copy of a line into header 1 of the same flit. It can also send a line at
sequence 0 with a good CRC a set number of cycles after ``link_up`` falls, or
send a run of new lines in a set order, one line a header flit, with a set
number of idle cycles before each (section 12.1). It keeps the expected values
of ``CRC_ERRORS``, ``FRAMING_ERRORS`` and ``DROPPED_LINES``.

1.3 Fabric model
----------------

The fabric model returns one write credit per cycle from a pool of 160 (200 in
the workload), returns each credit again with the completion of a write, and
completes writes in one of four orders: exactly ``OUTSTANDING`` cycles after
each write, at a random latency, in order at a random latency, or in batches
newest first. On ``fab_rst_n`` it drops its pending completions, since the
fabric side of the interface is reset as well (interface section 3.8).

For the directed cases of section 4.1 the model has a scripted mode. It then
gives credits only when the test asks for them, and each write takes the
cycle, counted from its launch edge, of the edge that samples its completion
and of a credit returned for it, or holds its completion until the test
releases it. The model records the launch cycle of every write and the
sampling cycle of every completion, so a case can check its own timing.

A case can also drive the completion pins itself for one cycle, with a tag of
its choice, in place of the fabric model (section 12.1).

1.4 Checks
----------

The checks below are made in every run.

===================================================== ==========================================
Check                                                 Document
===================================================== ==========================================
Every write is the next line of the session, written  Interface 3.6, 4.1
once, in sequence order
Address, data and check bytes equal the model's       Interface 4.3, 4.4
prediction (single errors corrected, double written
as read)
No write of a line whose stored header is             Interface 4.3
uncorrectable, nor of any later line in that session
No write before its epoch's barrier arrived intact    Interface 3.6
No write without a credit, no tag reused while        Interface 4.1, 4.2, 7
outstanding, at most ``OUTSTANDING`` + 4 outstanding,
a tag freed at a completion used no earlier than the
next cycle
No write to an address with a write outstanding       Interface 4.1, 7
Each acknowledge advances, names a barrier of the     Interface 3.7
session with its epoch, and follows the completion
of every line up to it
No acknowledge while ``link_up`` is 0; held ack       Interface 2.2, 3.8
values change only with ``link_ack_valid``, or
return to 0 while ``link_up`` is 0
Every completed epoch acknowledged within 40 rx_clk   Interface 3.7
cycles (the figure holds it to 10)
No ``link_credit`` while ``link_up`` is 0, ``L``       Interface 3.5
never above the lines received plus
``CTRL.credit_limit``, ``L`` = lines read +
``credit_limit`` when idle, credits within 300 cycles
of ``link_up`` rising
``link_up`` rises only with no write outstanding,     Interface 3.8
and only after at least 32 rx_clk cycles at 0;
exactly 33 after a header error on an idle link
Link outputs 0 in rx_clk reset and in the first       Interface 2.2, 5
cycle after it ends, ``line_valid`` 0 in fab_clk
reset and in the first cycle after it ends
Four-phase handshake: acknowledge within four         Interface 6.1
cycles, held until the request falls, low in the
next cycle, read data 0 for a write, no acknowledge
without a request
A fab_clk counter read in the first cycle after       Specification 4.4, 4.5
``reg_rst_n`` ends returns 0, because the reg_clk
copy is cleared and no snapshot can have crossed
the synchronizers yet
Every line acknowledged at the end, counters and      Interface 6.2
``STATUS`` after 2.2 us of idle
===================================================== ==========================================

1.5 Reference model
-------------------

``model/mra_ref.sv`` holds the CRC-32, the (72,64) encoder and decoder of
interface section 4.4, and a session model. The hub registers each line with it
when the line is first sent in a session, with the bit masks injected into its
stored codeword and header. From these the model predicts every line write in
order, with corrected data and check bytes, and decides whether an
acknowledge is legal. It counts the lines that ``ECC_CORRECTED``,
``ECC_UNCORRECTABLE`` and ``HEADER_ERRORS`` must show.

Errors are injected through ``mra_fault_pkg::read_flip``, which the macro model
inverts on every read of a slot. The hub sets the mask of slot ``seq % 128``
when it first sends ``seq``, which is safe because that sequence is below ``L``
and so the line 128 earlier has been read. The mask is cleared when the line
is written and at the start of every session. Faults are applied only in the
first session that sends a line, so a resent line is clean.

2 Runs
======

The twelve runs are listed below with what each covers. The duration is the
wall-clock time of one run built as the sign-off bench check builds it, four
runs at a time on this machine, against the RTL of the same date, before the
slot release case was added to ``crc``. In the last
``signoff run signoff/mra.toml --only lock,design,bench,goals`` the twelve runs
simulated for 3.9 s in all, ``crc`` for 0.43 s. With the directed cases of
section 4.1 added to ``crc``, ``hazard``, ``order`` and ``reset_rx``, the
twelve runs of the ``bench`` check of
``signoff run signoff/mra.toml --only lock,design,bench,goals,mutants,coverage -j 2``
took 3.0 s in all, ``crc`` 0.36 s and ``reset_rx`` 0.57 s, and ``crc``
simulated 28 us against 17 us before.

=============================== ========= ==============================================================
Plusargs                        Duration  Covers
=============================== ========= ==============================================================
``+test=workload +seed=1``      0.28 s    Ingress at two lines per five cycles, three 128-line backlogs
                                          released by a late barrier with completions exactly
                                          ``OUTSTANDING`` cycles after each write, mixed traffic with
                                          address reuse; every figure
``+test=crc +seed=2``           0.15 s    Damaged first copies (data, CRC, address), forged copies, two
                                          headers naming one slot, lines cut after one data flit, stray
                                          data flits, header 0 absent, time-out resends, a full 128-line
                                          epoch with every credit used and one line lost, lines at slots
                                          112 to 119 cut short or failing their CRC as header 0 and as
                                          header 1, resent only after later lines; the
                                          directed cases of REFUSE_SAME_SLOT, FRAMING_END,
                                          CREDIT_PER_SEQ and the lost tail (section 4.1)
``+test=ecc +seed=3``           0.11 s    Single- and double-bit errors in data words and check bytes,
                                          single errors in stored headers, three double errors in stored
                                          headers with restart and resend, then one single error at each
                                          of the 72 bit positions of every data word and at each of the
                                          64 header bits
``+test=hazard +seed=4``        0.24 s    The directed cases of HAZARD_TAG_TABLE and HAZARD_OUTPUT_STAGE
                                          (section 4.1), then addresses reused within and across epochs
                                          under random, in-order and reverse completions
``+test=order +seed=5``         0.20 s    The ack table case (section 4.1), one- to three-line epochs
                                          completing newest first in batches of
                                          5 and 22, a full commit ring of ``TAGS`` one-line epochs whose
                                          oldest completes last, exactly ``OUTSTANDING`` cycles, and at
                                          random
``+test=reset_fab +seed=6``     0.21 s    ``fab_rst_n`` alone at 3.6 ns in mid-traffic three times, with
                                          one credit given only in the first cycle after it ends; no old
                                          acknowledge after a second session with two commits; a second
                                          ``fab_rst_n`` 8 to 44 ns into the restart of the first;
                                          ``apply_enable`` = 0 kept over ``fab_rst_n``
``+test=reset_rx +seed=7``      0.38 s    ``rx_rst_n`` alone at 4 ns in mid-traffic with completions 200 to
                                          500 cycles late; no stale ready pointer after a second session
                                          with two commits; the directed cases of DRAIN_TAGS,
                                          STOP_BEFORE_UP, STOP_LENGTH and COUNT_DELAY (section 4.1);
                                          ``credit_limit`` = 8 kept over ``rx_rst_n``
``+test=sweep_config +seed=8``  0.26 s    ``rx_rst_n`` (10 phases), ``fab_rst_n`` (6) and ``reg_rst_n`` (8)
                                          swept across a configuration transfer; the fast domains end with
                                          the value written or the defaults
``+test=sweep_gray +seed=9``    0.17 s    ``fab_rst_n`` and ``rx_rst_n`` 0 to 11 cycles after an epoch's
                                          last completion (commit count), and 0 to 13 cycles after a
                                          barrier's last flit (ready count)
``+test=reset_all +seed=10``    0.15 s    Power-up at 40 ns from random flop and memory contents, all
``+verilator+rand+reset+2``               three resets together at their minimum lengths and for 40 ns in
``+verilator+seed+10``                    mid-traffic, ``reg_rst_n`` alone in mid-traffic with a counter
                                          read in the first cycle after it ends, each fast reset alone
``+test=registers +seed=11``    0.23 s    Every register after reset, unmapped and read-only writes,
                                          ``CTRL`` fields and credit_limit 0, ``credit_limit`` and
                                          ``apply_enable`` in effect, ``link_enable``, ``reg_rst_n`` during
                                          a transfer, a full window without a barrier
``+test=occ +seed=12``          0.03 s    Macro clock edges equal to the accesses of the functional
                                          traffic and none when idle, shift selected while lines issue,
                                          shift and four capture
                                          requests in test mode with ``fab_rst_n`` low through the first:
                                          two pulses of each fast clock per request at every macro clock
                                          pin, ``line_valid`` cleared by the reset
=============================== ========= ==============================================================

The runs ``crc``, ``ecc``, ``reset_fab``, ``reset_rx``, ``sweep_config``,
``sweep_gray`` and ``reset_all`` also count the macro clock edges of their
traffic (section 11.1), and ``sweep_config`` ends with the reset sweeps of
section 11.2.

Every run except ``sweep_config``, ``sweep_gray`` and ``reset_all`` starts
with an ID read, a credit with a stray completion and a header flit in the
first cycle after the reset of their domain ends, since its power-up releases
each reset that way. ``reset_all`` makes the same accesses after its resets in
mid-traffic.

The directed cases of section 12 run inside ``workload``, ``hazard``,
``order``, ``reset_fab``, ``reset_rx`` and ``registers``. Their durations are
recorded in ``runs/bench_2_2.rst``.

3 Figures
=========

The figures are printed as ``FIGURE name value``, and a figure that misses its
bound is printed and fails its run. They are measured as follows.

================================ ============ ===================================================================
Figure                           Bound        Measurement
================================ ============ ===================================================================
``ingress_lines_per_kcycle``     >= 400       ``workload``: lines received intact per 1000 rx_clk cycles, from the
                                              cycle of the first header flit to the cycle of the last data flit,
                                              over 1,228 lines offered at two per five cycles with no address reuse
``apply_lines_per_kcycle``       >= 1000      ``workload``: the slowest of three 128-line backlogs and of 128
                                              one-line epochs released together (section 12), lines per 1000
                                              fab_clk cycles from the launch of the first to the launch of the last
``barrier_to_write_cycles``      <= 22        Worst case, every run: fab_clk edges after the rx_clk edge sampling
                                              the barrier's last data flit up to the edge launching the epoch's
                                              first line, for epochs whose earlier lines were all issued, whose
                                              lines all arrived intact, with a credit and a tag free, no write to
                                              the first line's address outstanding, ``apply_enable`` = 1 and fewer
                                              than ``TAGS`` - 1 epochs open, including the 127-line epochs of
                                              ``order`` whose lines 2 to 41 or second line come last (section 12)
``completion_to_ack_cycles``     <= 10        Worst case, every run: rx_clk edges after the fab_clk edge sampling
                                              the completion that finished an epoch (and every earlier one) up to
                                              the edge launching the first acknowledge naming it or a later one
================================ ============ ===================================================================

The figures printed against the RTL of this date, in the runs of
``signoff run signoff/mra.toml --only lock,design,bench``, are below. Every
figure is within its bound.

=============== ============== =========== ============= ===============
Run             ingress        apply       barrier       ack
=============== ============== =========== ============= ===============
``workload``    400            1000        15            7
other runs                                 15            7
=============== ============== =========== ============= ===============

The ingress and apply figures are rounded down and meet their bounds exactly.

4 Review findings
=================

Each finding of the design review that a simulation can reach is mapped below
to the run and check that covers it.

===== ============================================ ========================================================
Id    Case                                         Run and check
===== ============================================ ========================================================
R1    Backlog released by a late barrier           ``workload``: ``apply_lines_per_kcycle`` over three
                                                   128-line epochs whose barrier follows 400 cycles late
R2    Small epochs completing newest first         ``order``: one-line epochs, batches of 5 and 22 newest
                                                   first; ``completion_to_ack_cycles``
R3    Completions exactly ``OUTSTANDING`` cycles   ``workload`` backlogs and ``order``: fabric order exact;
      after each write                             ``apply_lines_per_kcycle``
R4    Barrier latency definition                   Every run: qualification of section 3
R5    No credit needed to start                    Every run: credits required within 300 cycles of
                                                   ``link_up``; the hub sends nothing without credit
R6    Two headers naming one slot                  ``crc``: header 1 is a forged copy of header 0 with a good
                                                   or a bad CRC; the held line must be written intact
R7    ``fab_rst_n`` with the hub still sending     ``reset_fab``, ``reset_all``: hub sends for up to 12 cycles
                                                   after ``link_up`` falls; no old line stored or written
R8    ``rx_rst_n`` with writes outstanding         ``reset_rx``: completions 200 to 500 cycles late;
                                                   ``link_up`` may rise only with nothing outstanding
R9    Head flit after one data flit                ``crc``: lines cut after their first data flit, then resent
R10   Double error in a stored header              ``ecc``: three header words with two bits inverted; no write
                                                   of the line or later ones, restart, resend, counters
R11   OCC pulses                                   ``occ``: two pulses of each fast clock per capture request at
                                                   every macro clock pin, at the functional period, none on
                                                   ``scan_en`` edges
===== ============================================ ========================================================

The three cases of the second review are covered as directed tests.

=== ======================================================== ==============================================
No  Case                                                     Run
=== ======================================================== ==============================================
1   No old acknowledge after ``fab_rst_n`` following a        ``reset_fab``, ``sweep_gray`` (commit count);
    second session with two commits; the ready count race     ``reset_rx``, ``sweep_gray`` (ready count)
    under ``rx_rst_n``
2   Resend of one lost line in a full 128-line epoch with    ``crc``: ``L`` stays at the window while stalled,
    every credit used                                        the epoch completes after the time-out resend
3   Programmed configuration kept over ``fab_rst_n`` and     ``reset_fab`` (``apply_enable`` = 0), ``reset_rx``
    ``rx_rst_n``                                             (``credit_limit`` = 8), ``sweep_config``
=== ======================================================== ==============================================

4.1 Model counterexamples
-------------------------

Each counterexample of the Murphi models is a directed case, named in
DAWSONITE-MRA protocol models, section 5.4, which gives the events and checks
of each. The cases run inside the runs below, because the bench is limited to
twelve runs, and each prints a ``bench:`` line with its name when it passes.

=================================== =============
Case                                Run
=================================== =============
``ack table trace`` (9 rounds)      ``order``
``REFUSE_SAME_SLOT trace`` (2)      ``crc``
``FRAMING_END trace``               ``crc``
``lost tail trace``                 ``crc``
``CREDIT_PER_SEQ trace``            ``crc``
``DRAIN_TAGS trace``                ``reset_rx``
``STOP_BEFORE_UP trace``            ``reset_rx``
``STOP_LENGTH trace``               ``reset_rx``
``COUNT_DELAY trace`` (4)           ``reset_rx``
``HAZARD_TAG_TABLE trace`` (8)      ``hazard``
``HAZARD_OUTPUT_STAGE trace`` (6)   ``hazard``
=================================== =============

The two hazard cases were seen to fail on copies of ``rtl/mra_hazard.sv``
with the output-stage compare or the tag table compare removed (protocol
models, section 5.4). The other cases were not run against a faulty design.
The ``COUNT_DELAY trace`` cannot make the synchronizer order of its trace,
because the RTL simulation has no metastability.

5 Results against the current RTL
=================================

Against the RTL of this date all twelve runs pass, and the lock, design and
bench checks of ``signoff run signoff/mra.toml --only lock,design,bench``
pass (SIGNOFF PARTIAL). With the end of a reset taken as the third rising edge
after the reset input rises (interface section 5), the credit and the stray
completion presented in the first cycle after ``fab_rst_n`` ends are counted,
and ``COMPLETION_ERRORS`` reads 1 as expected in every run.

6 Capture pulse observation
===========================

The OCC outputs are observed at the clock pins of the ten line buffer macros.
The macro model ``model/fakeregfile_128x64.sv`` counts the rising edges of its
own ``rclk`` (fab_clk tree) and ``wclk`` (rx_clk tree) into arrays of
``mra_fault_pkg``, indexed by the macro number that it takes from its instance
path, and keeps the times of the last two rising edges and of the last falling
edge. The bench reads and clears these arrays and reads no signal of the
design. The macro model stands in for the macro in the netlist as well, so the
same check runs on a netlist. In functional mode each macro clock pin must
see exactly one rising edge per access of specification section 11.3 (release
2.1, whose macro clocks are gated by their port enables). ``occ`` clears the
counts once the link is up and the block is idle, sends its 42 lines, and
compares the counts when every line is acknowledged. Each of these lines is
sent intact and stored once, and no restart or uncorrectable header occurs, so
every macro must see one read edge per line and one write edge per line, with
two write edges per line at data macro 4. A resend after the hub's time-out is
refused and makes no access. The run fails when a restart, a CRC error or a
framing error is seen in this traffic, because the count would then not be
exact. The counts are then cleared again, and no macro may see an edge on
either pin in the following 200 ns. In ``occ`` the tester sequence is
eight shift pulses, ``scan_clk`` low for 25 ns around each ``scan_en`` edge,
and one ``scan_clk`` pulse as the capture request. Every macro must see the
eight shift edges on both pins. In each capture window every macro must see
no edge within 20 ns of ``scan_en`` falling, exactly two rising edges of each
pin, one period apart (800 ps or 1000 ps), the last pulse at least 40% of a
period high, and no edge within 20 ns before or after ``scan_en`` rises.

The functional-mode check is seen to fail on three planted faults by ``make
occ-edge-bad`` (``tests/occ/Makefile.inc``), as ``make proof-bad`` does for
the proofs. ``tests/cases/macro_gate_plants.py`` writes the RTL of each plant
into the target's folder (``build/occ_edge_bad`` unless ``OCC_EDGE_DIR`` is
set). Each replacement must match exactly once, so a changed source stops the
plant. Verilator builds each copy with the bench, without C++ optimization,
and the bench runs once with ``+test=occ +seed=12`` at the ``fab_clk`` period
of ``design.json``. A target passes only when the run ends with ``BENCH
FAIL`` and the first line of the edge count meets the plant's condition, which
is judged on the figures of that line. It then prints ``pass edge count failed
as planted`` with the line. A missing tool or bench file, a plant that is not
written, a failed build or one over 1200 s, a run that passes, runs over 300 s
or crashes, and a log without a line of the edge count all fail the target.
The plants and the first line of the check in each run are listed below.

====================================== ====================================================================
Planted fault                          First line of the check
====================================== ====================================================================
Release 2.0's RTL (commit 696989c),    ``functional mode: 42 lines, macro 0 saw 250 read and 200 write``
macro clocks not gated                 ``edges, expected 42, 42`` at 292.497 ns
Read gate enable tied to 1 in every    ``functional mode: 42 lines, macro 0 saw 250 read and 42 write``
macro                                  ``edges, expected 42, 42`` at 292.497 ns
Write gate enable of data macro 2      ``functional mode: 42 lines, macro 2 saw 42 read and 0 write``
tied to 0                              ``edges, expected 42, 42`` at 292.497 ns
====================================== ====================================================================

The condition of each plant names the macro of its first line and compares
the edges with the line count. Release 2.0's RTL must show macro 0 with more
read and more write edges than lines. The open read gate must show macro 0 with
more read edges than lines and one write edge a line. The closed write gate
must show macro 2 with one read edge a line and no write edge. Data macro 2
takes a renamed copy of the wrapper for that plant, so the other macros keep
their gates.

With the read gate enable tied to 1 the data path is unchanged, and the run's
20 errors all come from this check, which is the only one that sees that
fault. With a write gate enable tied to 0 the data checks fail first, and the
bench prints only its first 40 errors. The target therefore builds that plant
with a copy of ``tb/mra_bench_pkg.sv`` that prints every error (one line
changed), and requires its first error to be the line that the bench as it
stands prints first (``write of sequence 0: data differs from the model``).
Both benches counted 125 errors. With the write gate enables of all ten macros
tied to 0 no line is acknowledged, and the run ends at 1 us with 105 errors
before the check is reached, so that fault is not among the plants.

On the RTL of commit 908bdec ``make occ-edge-bad`` passed all three targets
in 2 min 19 s, one at a time (43 to 48 s each), and in 1 min 54 s with
``make -j2``. Almost all of that time is the build, which takes about 50 s
without optimization and about 400 s with Verilator's default. Each run takes
less than a second.

The target was seen to fail when a plant did not take effect. With
``OCC_EDGE_RELEASE=HEAD`` the release 2.0 plant took the gated RTL of commit
908bdec, the bench passed, and the target failed with
``occ-edge-bad-release_2_0: fail run passed``. A copy of the generator whose
read gate replacement left the line as it was gave the same failure of
``occ-edge-bad-read_gate_open``. Judged by the write gate plant's condition,
the read gate plant failed with ``edge count line not as planted: functional
mode: 42 lines, macro 0 saw 250 read and 42 write edges, expected 42, 42``. A
missing Verilator, a build time-out of 5 s and a run time-out of 0.05 s each
failed the target as well. ``make ci`` runs ``make occ-edge-bad``.

``occ`` selects shift 0.1 ns after a fab_clk edge while lines issue one per
cycle, and the bench models stand still from then on. Every macro clock pin
that was high must be low 50 ps later, because the clock mux passes the low
``scan_clk`` as soon as ``test_mode`` and ``scan_en`` are both 1. ``fab_rst_n``
is held low through the first capture, and ``line_valid`` must be 0 after its
two pulses, because in test mode the reset pin acts directly (specification
section 4.1).

7 Not covered
=============

The following were not covered by these runs.

* Scan shift through the chains, which exist only in the netlist. The
  project's scan shift check covers it on the placed and final netlists
  (doc/checks.rst, section 2).
* The snapshot age of 2 us, beyond reading counters after 2.2 us of idle.
* Counter saturation at 0xFFFF and the 16-bit wrap of ``LINES_APPLIED`` and
  ``EPOCHS_COMMITTED``, which need more than 65,535 events.
* The exact ``CRC_ERRORS`` count for a refused line with a bad CRC, which the
  documents leave open. It is checked as a range.
* Whether a line with only a corrected stored header counts in
  ``ECC_CORRECTED``, which the documents leave open. It is checked as a range.
* ``STATUS`` bits 1 and 2 (restarting), whose timing the documents do not fix.
* The exact ``RESTARTS`` count after ``rx_rst_n``, which is checked allowing
  one for the restart that the reset itself causes, and after restarts in
  quick succession, which is checked as a lower bound.
* The line bit order on flits and writes is taken from the documents as
  written. A design that mirrored both sides the same way would not be seen.
* Epoch numbers near the 16-bit wrap.
* Out-of-order first sends by the hub. The hub sends new lines in sequence
  order, and only resends arrive out of order.
* Completions to a line issued before ``fab_rst_n`` that the fabric still
  returns after it. The fabric model drops them, as the interface description
  states.
* The capture of functional state into the chains, and any port behaviour in
  test mode besides the macro clock pins and ``line_valid`` under
  ``fab_rst_n``. The register port's ``csr_ack`` is not judged in test mode,
  because on the netlist its register is a chain flop and shifts.
* The default branch of the ``mra_fab_restart`` state decode, which no input
  reaches (section 7.1).

7.1 Coverage
------------

``signoff run signoff/mra.toml --only coverage`` over the twelve runs against
the RTL of this date reached 99.7% of the RTL's lines (770 of 772) and 99.6% of
its branches (273 of 274). The only points not reached are the default branch
of the state decode in ``rtl/mra_fab_restart.sv`` (lines 76 and 77), which
holds for none of the six state codes that the unit uses. With the directed
cases of section 4.1, the coverage check of the run of section 8 reached
99.7% of the lines (771 of 773) and 99.6% of the branches (273 of 274), with
the same points not reached.

8 Mutants
=========

The first mutant runs could not start. Before drawing mutants, sign-off runs
the bench on the RTL as Yosys reads it, and ``workload`` failed there because
the Verilog that Yosys wrote for the ready table write of ``rtl/mra_insert.sv``
(a part-select with an index that changes at run time) read the 8-bit value at
a negative start index, which Verilator returns as 0. The RTL now writes the
table with one enable per entry, and the check runs on the whole RTL.

Before that change, a score was taken from a configuration that includes
``signoff/mra.toml`` and keeps ``mra_insert`` unmutated (``[[mutants.keep]]``).
It caught 29 of 30 mutants drawn over all modules and 20 of 20 in control logic
(one more proved equivalent). The first draw left five survivors, and each got
a better test, listed below.

================================================= =================================================
Survivor                                          Test that now catches it
================================================= =================================================
``mra_csr`` fab_clk snapshot copy enabled in      ``reset_all``: ``LINES_APPLIED`` read in the first
every cycle                                       cycle after ``reg_rst_n`` ends must return 0
``mra_clock_mux`` of the fab_clk OCC passing      ``occ``: macro read clocks low 50 ps after shift
the gated clock in shift                          is selected while fab_clk is high
``mra_reset_sync`` of fab_clk not following       ``occ``: ``line_valid`` 0 after a capture with
``fab_rst_n`` in test mode (apply engine)         ``fab_rst_n`` low
Correction of check bit errors in data word 5     ``ecc``: a single error at each of the 72 bit
not made                                          positions of every data word
``mra_restart`` stop count never cleared          ``link_up`` must stay 0 for at least 32 rx_clk
                                                  cycles at every restart (caught in ``sweep_gray``)
================================================= =================================================

One mutant of that draw survives (number 4). It sets the word select copies
of the apply skid (``rtl/mra_apply.sv`` line 221) to 1 instead of 0 during
reset and flush. Each copy is cleared with ``skid_one`` by reset and flush and
takes the same next-state expression, so every copy must equal ``skid_one``
at each fab_clk edge at which the apply reset is low (line 388 asserts this
in the RTL). With the mutant the copies read 1 against 0 at the first edge
after a reset ends and at every edge of a flush, and the front stage then
selects the skid entry instead of the macro register. No line is valid in
those cycles, so ``line_valid``, the acknowledge and the counters do not
change. Reading the RTL shows that the values of ``line_addr``, ``line_data``
and ``line_check`` can change while ``line_valid`` is 0, which the interface
description leaves free, so no port check can see the mutant. That port
difference was not simulated.

The invariant is checked by the testbench in ``tb/mra_skid_check.sv``, bound
into ``mra_apply``. The bind reaches inside the block, which the sign-off
bench does not allow, and the sign-off mutant and netlist runs simulate a
flattened netlist that holds no ``mra_apply``, none of its signal names and
none of the RTL's assertions. The check therefore has its own targets.
``make bench-skid`` builds the bench with the check against ``rtl/`` in
Verilator on two threads, runs the twelve runs of ``design.json`` one after
another, and passes when every run ends with ``BENCH PASS``, has no error and
has compared the copies. ``make bench`` and ``make ci`` run it before the
sign-off command. ``make bench-skid-bad`` builds the same bench on a copy of
``rtl/mra_apply.sv`` with the mutant planted and the RTL's assertions left
out, as the mutant runs see it, and passes only when the check stops
``hazard`` with its own error.

The run of each target below used two threads, and its time includes the
build (about a minute).

================== =========================================================== =====
Target             Result                                                      Time
================== =========================================================== =====
``bench-skid``     12 of 12 runs pass, the copies compared at 837 (``occ``)    65 s
                   to 35,352 (``reset_rx``) fab_clk edges a run
``bench-skid-bad`` ``hazard`` ends in ``BENCH FAIL`` with 48 errors, and the    61 s
                   40 printed all come from the check, the first at 44.881 ns:
                   ``skid select copies 1111111111 differ from skid_one 0``
================== =========================================================== =====

The sign-off mutant check cannot see this test, so the mutant stays a
survivor there. In the run of this change,
``signoff run signoff/mra.toml --only lock,design,bench,goals,mutants,coverage -j 2``,
the draw again caught 29 of 30 mutants and 20 of 20 in control logic, with
number 4 the only survivor.

A later draw, against the RTL with the ready table written per entry, left
one more survivor. Bit 14 of the slot group decode in the release mask of
``rtl/mra_insert.sv`` (line 288) stuck at 0 loses the release of a line in
slots 112 to 119, in the netlist that Yosys writes that of slot 113 in header
1. ``crc`` now ends with five directed rounds over slots 112 to 119. Every
slot is cut short as header 0 and as header 1 and fails its CRC as header 0
and as header 1, the resend comes only with the time-out after the header
flits of later lines, and every resend must be written and acknowledged. In
``signoff run signoff/mra.toml --only mutants`` this draw then caught 29 of
30 mutants and 20 of 20 in control logic, the mutant in ``crc``, with only the
apply skid mutant above left. The draw of release 2.1 and its survivor are
given in section 11.5.

9 ECO 1 counter clear
=====================

Release 1.1 adds ``CTRL.clear_counters`` and raises the revision in ``ID`` to
0x02 (interface description, sections 6.2, 6.3 and 7, and the reset table of
section 5). Its testbench is the bench above with the additions of this
section. They are kept as a patch to the bench beside the RTL patch of ECO 1
and are applied with it to a copy of the sources, so release 1.0 builds and
runs the bench of sections 1 to 8 unchanged. The cases were written from the
interface description and the design specification, section 4.6, and not from
the RTL. The bench already has twelve runs, so the cases run inside existing
runs. No run was renamed, and no figure moved.

Every run except ``sweep_config`` and ``sweep_gray`` reads ``ID`` in the first
cycle after ``reg_rst_n`` ends, and now expects 0x4D52_4102.

9.1 Bench additions
-------------------

The models gained the stimulus and bookkeeping below.

=================== ==================================================================
Part                Addition
=================== ==================================================================
Fabric model        Completions with a tag that is not outstanding, each counted in
                    ``COMPLETION_ERRORS``: at a chosen sampling edge, in every cycle
                    for a chosen number of cycles, or in a chosen share of cycles
Hub model           Stray data flits, each a framing error, at a chosen sampling edge
                    or in a chosen share of the cycles between flit groups. Runs of
                    header flits of two lines, each ending the two lines of the one
                    before as CRC failures (interface section 3.3), closed by data
                    flits that fail their CRC
Register driver     Accesses back to back from a chosen ``reg_clk`` edge. The next
                    request is raised in the cycle in which ``csr_ack`` is seen low,
                    so the accesses are accepted two cycles apart. The driver records
                    the edge that accepted each access, and ``csr_rdata`` must be 0 in
                    the cycle after ``csr_ack`` falls (specification section 4.5)
Scoreboard          The sampling edge of every completion error, stray data flit,
                    line write and epoch completion, and expected counts that restart
                    at a counter clear
=================== ==================================================================

9.2 Counts across a clear
-------------------------

A port shows neither the edge at which a domain clears nor the cycle in which
an event reaches its counter, so most checks bracket the count. Let T0 be the
edge that accepts the ``CTRL`` write. With no transfer in flight the transfer
starts at T0 + 1 cycle, and both domains are cleared by T0 + 7 cycles
(interface section 6.3). The interface description gives no latency from a
port to a counter, and the bench allows 10 ns either way. A read accepted at
Tr, 20 or more cycles after T0, returns a snapshot taken after the clear and at
most 0.1 us old. Its count must therefore lie between the number of events
sampled from T0 + 7 cycles + 10 ns to Tr - 110 ns and the number sampled from
T0 to Tr + 10 ns. A case that allows a clear to be taken or lost compares the
count with this bracket and with the bracket of the previous clear, and the
two must not overlap. Counters that see no event in a case must read exactly 0.

9.3 Cases
---------

The cases, their runs and the review findings that they cover are listed
below. The findings F1 to F9 are those of the design review of ECO 1.

============================== ================ ===================================================== ============
Case                           Run              Drives and checks                                     Covers
============================== ================ ===================================================== ============
New ``ID``                     all but          ``ID`` = 0x4D52_4102 in the first cycle after         Change
                               ``sweep_config`` ``reg_rst_n`` ends, and in ``registers`` after reset
                               and              and after a write to ``ID``
                               ``sweep_gray``
Every counter from non-zero    ``registers``    All eleven counters made non-zero and checked         Change, F6
in mid-traffic                                  exactly: damaged, forged, corrected and
                                                uncorrectable lines, a stored header error, the full
                                                window of the ``registers`` case, three restarts,
                                                stray flits and completions. Then 0x0000_8007 while
                                                lines flow and stray events come in 10% of cycles on
                                                both links. At 20 cycles the seven counters with no
                                                event read 0 (``RESTARTS`` from 3), the other four
                                                lie in their bracket, ``CTRL`` reads 0x0000_8003 and
                                                ``link_up`` stays 1. The counts at the end of the run
                                                are exact from the clear on
Saturated counters             ``registers``    32,771 cutting header flits, then 32,770 stray data   Change
                                                flits, with 65,540 stray completions: ``CRC_ERRORS``,
                                                ``FRAMING_ERRORS`` and ``COMPLETION_ERRORS`` read
                                                0xFFFF. 0x0000_8007 while lines flow: 0 and the
                                                brackets at 20 cycles, then one event of each is
                                                counted
Clear that drops the link      ``registers``    ``RESTARTS`` = 1, then 0x0000_8006: ``RESTARTS`` = 1  F1, F6
                                                at 20 cycles, ``link_up`` falls, ``CTRL`` reads
                                                0x0000_8002. 0x0000_8003: the link comes up and
                                                ``RESTARTS`` stays 1. 0x0000_8007: ``RESTARTS`` = 0
                                                and ``link_up`` stays 1
Merged writes                  ``registers``    0x0000_8003, 0x0000_8006 and 0x0000_8003 accepted two F5, change
                                                cycles apart: both counters lie in the bracket of the
                                                second write, ``RESTARTS`` = 0, ``CTRL`` reads
                                                0x0000_8003 and ``link_up`` stays 1 for 0.6 us
Two clears                     ``registers``    Clears accepted four cycles apart with events in      Change
                                                every cycle on both links: both counters lie in the
                                                bracket of the second
Clear, then other fields       ``registers``    0x0000_8007, then 0x0000_2503 two cycles later: the   Change
                                                bracket of the first, ``CTRL`` reads 0x0000_2503
Clear on a load edge           ``registers``    0x0000_8003 twice, then 0x0000_8007 at each cycle     Change
                                                from 4 to 10 after the first, so that one clear meets
                                                the edge that loads the pending word: the bracket of
                                                each clear
Early reads                    ``registers``    Events in every cycle for 0.5 us, then in 20%. A      F7, change
                                                clear, then reads of ``COMPLETION_ERRORS`` or of
                                                ``FRAMING_ERRORS`` at every other cycle from 2 to 24
                                                and from 3 to 25. Before cycle 20 a read must lie in
                                                the bracket of this clear or of the one before, from
                                                cycle 20 only in this one
Event in the clear's cycle     ``registers``    One stray completion, or one stray data flit with the F8, change
                                                link idle, at each offset from -4 to 12 edges from
                                                the domain's first edge after the transfer start,
                                                one before the write is accepted and one after cycle
                                                7, with two earlier events. Each read at 20 cycles is
                                                0 or 1, 0 before the write, 1 after cycle 7, and
                                                rises once. Events at the last lost offset and the
                                                next one read 1
``fab_rst_n`` with a clear     ``sweep_config`` ``fab_rst_n`` held 40 ns from before the write over   F2, change
                                                the transfer start, 20 ns from the first ``fab_clk``
                                                edge after it, 3.6 ns after the transfer, and 3.6 ns
                                                from each ``fab_clk`` edge 0 to 12 of it. One stray
                                                completion in each of the six cycles after the reset
                                                ends, and ``COMPLETION_ERRORS`` must read 6 (section
                                                9.5). ``FRAMING_ERRORS`` reads 0 after the first
``rx_rst_n`` with a clear      ``sweep_config`` ``rx_rst_n`` for 4 ns from -3, 0, 3, 6 and 9 ns after Change
                                                the first ``rx_clk`` edge after the transfer start:
                                                ``COMPLETION_ERRORS`` lies in its bracket, and three
                                                stray data flits once the link is up read exactly 3
``reg_rst_n`` with a clear     ``sweep_config`` ``reg_rst_n`` for 40 ns from 2 ns after each edge     F9, change
                                                from -1 to 4 of the acceptance, events in 20% of
                                                cycles on both links. Before the transfer start
                                                neither domain clears, from cycle 2 both do, and at
                                                cycle 1 either may. A cleared count must fit a clear
                                                no later than 10 ns after the assertion, so none
                                                comes with the defaults. ``CTRL`` reads 0x0000_8003
                                                and ``link_up`` stays 1
``rx_rst_n`` held 2 us         ``reset_rx``     Lines in flight and stray completions in 10% of       F3, change
                                                cycles. A clear 0.3 us into the reset must clear the
                                                fab_clk counters within 7 cycles or not at all
                                                (section 9.5). A second clear at 1 us must not reach
                                                them, and must clear them within 7 cycles of the end
                                                of the reset
``fab_rst_n`` held 2 us        ``reset_fab``    The same with ``fab_rst_n``. ``FRAMING_ERRORS`` and   F3, change
                                                ``RESTARTS`` read 0 (first clear taken) or their
                                                values before the reset, ``RESTARTS`` one higher
                                                (held back), and do not change at the second clear.
                                                Stray completions and
                                                data flits after the reset lie in the bracket of a
                                                clear within 7 cycles of its end
============================== ================ ===================================================== ============

The cases below answer the survivors of the seed-2 mutant draw (section 9.4).
They were written after reading the RTL around each survivor, but they check
only release 1.0 behaviour that the interface description and the design
specification (sections 2.3, 4.2, 4.4 and 4.5) give. They run only in the
release 1.1 bench, since the bench of release 1.0 is not changed. The last
column gives the survivor's number in the draw.

============================== ================ ===================================================== ========
Case                           Run              Drives and checks                                     Survivor
============================== ================ ===================================================== ========
``RESTARTS`` across            ``reset_rx``     Ten ``rx_rst_n`` of 40 ns, released at each of the    5
``rx_rst_n``                                    ten ``rx_clk`` cycles of a ``reg_clk`` period, with
                                                ``RESTARTS`` read at every other ``reg_clk`` cycle
                                                from the assertion to 0.2 us after the end. Each
                                                read is the count before the reset, or 0 or 1 after
                                                it
``STATUS`` during the drain    ``reset_rx``     In the ``DRAIN_TAGS`` trace, 1.3 us after             11
                                                ``rx_rst_n`` with a write of the earlier session
                                                still withheld, ``STATUS`` bits 2 to 0 read 110
                                                (both sides restarting, ``link_up`` 0)
``config_pending`` during      ``reset_fab``    Six ``fab_rst_n`` of 0.3 us, 1.51 us apart, so that   13
``fab_rst_n``                                   they meet the snapshot handshake at successive
                                                ``reg_clk`` cycles. 0.2 us into each, ``STATUS``
                                                shows ``config_pending``, ``fab_restarting`` and
                                                ``link_up`` 0. Then six minimum resets placed the
                                                same way, each with 16 reads two cycles apart.
                                                ``config_pending`` reads 1 in one read and 0 in
                                                every read from 15 cycles after the release. The
                                                case's first form is recorded in
                                                ``runs/bench_2_2.rst``
Register port in capture       ``occ``          Two capture windows with no shift pulse between       19
                                                them: ``reg_rst_n`` low over the first, a read of
                                                ``ID`` held over the second. ``csr_ack`` reads 0
                                                after the first, and 1 with 0x4D52_4102 after the
                                                second
Acknowledge as ``link_up``     every run        In the first ``rx_clk`` cycle with ``link_up`` 0,     93
falls                                           ``link_ack_seq`` and ``link_ack_epoch`` read 0. If
                                                a ``CTRL`` write with ``link_enable`` 0 was
                                                accepted in the 2 us before, they read 0 from the
                                                second cycle, since only such a restart clears them
                                                one cycle later
Ack table with eight epochs    ``order``        Nine more rounds of the ack table trace with eight    94
                                                one-line epochs, whose completions are sampled on
                                                eight consecutive ``fab_clk`` edges, so the commit
                                                count steps eight times in a row. Every acknowledge
                                                must advance
Held line of another address   ``hazard``       The first write holds the only credit and its         95
                                                completion. The second line, at another address,
                                                waits only for a credit returned 2, 3, 4 or 6 cycles
                                                after the first write, and must issue within 60
                                                cycles of it while the first is still outstanding
============================== ================ ===================================================== ========

9.4 Results
-----------

Against the RTL of ECO 1 (the RTL patch applied to a copy of release 1.0),
``signoff run signoff/mra_eco1.toml --only lock,design,bench -j 4`` printed the
lines below.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        18 of 18 items passed, 44 s
    figures: bench_ingress_lines_per_kcycle=400 bench_apply_lines_per_kcycle=1000 bench_barrier_to_write_cycles=15 bench_completion_to_ack_cycles=7
    SIGNOFF PARTIAL mra_eco1 (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The four figures, and their minimum and maximum over the runs, equal those of
release 1.0. The twelve runs simulated for 4.42 s in all against 2.49 s for
release 1.0 in the same kind of run, far inside the 40 s of the bench check.
The runs that gained cases are listed below, with the simulated time and the
wall-clock time of each in that run.

================= ======================= ================== ===========
Run               Simulated, release 1.0  Simulated, ECO 1   Wall, ECO 1
================= ======================= ================== ===========
``registers``     20 us                   120 us             1.93 s
``sweep_config``  19 us                   38 us              0.48 s
``reset_rx``      31 us                   34 us              0.46 s
``reset_fab``     14 us                   17 us              0.23 s
================= ======================= ================== ===========

Of the 100 us that ``registers`` gained, 66 us are the saturation case.

``signoff run signoff/mra_eco1.toml --only mutants,coverage -j 4`` passed both
checks. Coverage reached 99.746% of the lines (784 of 786) and 99.643% of the
branches (279 of 280), with only the default branch of the state decode in
``mra_fab_restart`` missed, as in section 7.1. The mutant draw caught 29 of 30
mutants (96.667%) and 20 of 20 in control logic. The one survivor, number 4,
is the apply skid mutant of section 8. One mutant of the draw lay in the logic
of ECO 1 (``counter_clear`` of the rx_clk port with its request inverted), and
``reset_fab`` caught it.

The default draw holds few mutants of the ECO, so faults were also planted by
hand, each on one line of the RTL patch in a copy of the patched sources, and
the twelve runs were made against each. The table quotes the first
``BENCH ERROR`` text of the first failing run.

=============================== ================================ ===========================================================
Fault                           Runs that failed                 First error
=============================== ================================ ===========================================================
``ID`` left at 0x4D52_4101      every run but ``sweep_config``   read of 0x000 in the first cycle after reg_rst_n gave
                                and ``sweep_gray``               0x4d524101, expected 0x4d524102
Counters never loaded with 0    ``registers``, ``reset_fab``,    register counter after the clear (0x010) reads
                                ``reset_rx``, ``sweep_config``   0x00000002, expected 0x00000000
Held request never cleared      ``registers``, ``sweep_config``  RESTARTS after link_enable is set again reads 0,
                                                                 expected 1
Load takes priority over a      ``registers``                    clear 7 cycles after a CTRL write: COMPLETION_ERRORS
clear written at the same edge                                   reads 786, expected 22 to 258 after the clear
Clear held while the            ``registers``, ``reset_fab``,    RESTARTS after a clear with link_enable 0 reads 0,
acknowledge is high             ``sweep_config``                 expected 1
``CTRL`` stores bit 2           ``registers``                    register CTRL after a write of 0x0000_8007 (0x001)
                                                                 reads 0x00008007, expected 0x00008003
Every ``CTRL`` write clears     ``registers``                    WINDOW_ERRORS reads 0, expected 1
``counter_clear`` without reset none                             (see below)
=============================== ================================ ===========================================================

The load-edge fault first passed every run, because no clear met a load edge.
The case "clear on a load edge" was added for it. ``counter_clear`` without its
reset is equivalent at the ports. While its domain is in reset the counters are
held at 0 and the acknowledge is held low, so the flop takes the same value at
the first edge after the reset as with its reset.

The two faults of the first rows were planted in copies of the patched
sources outside the build folder and built with Verilator as the bench check
builds them. ``registers`` gave the error above for the counters at 21.217 us,
``reset_rx`` gave ``second clear after the held reset: COMPLETION_ERRORS reads
312, expected 23 to 53 after the clear``, and ``sweep_config`` gave
``FRAMING_ERRORS after a clear during fab_rst_n reads 2, expected 0``.

A second draw, ``signoff run signoff/mra_eco1.toml --only mutants --seed 2``,
was made as a probe. It first left ten survivors. One of them, ``csr_rdata``
kept after ``csr_ack`` falls, was answered with the ``csr_rdata`` check of
section 9.1 and is now caught in ``occ``. The draw then caught 25 of 30
(83.333%, under the bar of 85%) and 16 of 20 in control logic (80%), and the
check failed. None of the nine survivors lies in the logic of ECO 1. Seven were
answered with the cases at the end of section 9.3, and two change nothing that
a port check may judge.

Each answered survivor was planted by hand in a copy of the patched RTL outside
the build folder, behind a plusarg so that one Verilator build served all of
them, and the twelve runs were made against each. The table quotes the first
``BENCH ERROR`` of the first failing run. With no fault planted, all twelve
runs passed. The new bench was also run on the sign-off command's own mutant
netlist of the draw, one mutant at a time, and each of the seven failed with
the same check.

=== ================================ ============================ =====================================================
No  Survivor                         Runs that failed             First error
=== ================================ ============================ =====================================================
5   Bit 14 of the ``RESTARTS``       ``reset_rx``                 RESTARTS 89 ns after rx_rst_n, release phase 0, reads
    snapshot held inverted                                        16384, expected 0 or 0 to 1
11  ``restarting`` of                ``reset_rx``                 DRAIN_TAGS trace: STATUS reads 0x00000002 while the
    ``mra_fab_restart`` stuck at 0                                restart waits for a write, expected bits 2:0 = 110
13  fab_clk term of ``not_loaded``   ``reset_fab``                STATUS.config_pending reads 1 during each of six
    taken without a finished                                      fab_rst_n at successive phases, expected 0 in one
    snapshot
19  ``reg_clk`` clock mux passing 1  ``occ``                      csr_ack 0, csr_rdata 0x00000000 after a capture with
    in test mode                                                  a read of ID held, expected 1 and 0x4d524102
93  Receive clear without the        ``ecc``, ``registers``,      link_ack_seq 163, link_ack_epoch 0x000c in the first
    synchronized restart request     ``reset_fab``,               cycle with link_up 0, expected 0
                                     ``sweep_config``,
                                     ``sweep_gray``
94  Bit 0 of the commit count's next ``order``                    acknowledge 31 does not advance beyond 34
    value stuck at 1
95  ``waiting_all`` of               ``hazard``                   held line of another address, credit 2 cycles after
    ``mra_hazard`` stuck at 1                                     the first write: second line not issued within 60
                                                                  cycles of the credit, the first still outstanding
=== ================================ ============================ =====================================================

Survivor 94 holds bit 0 of the commit count at 1 in every cycle, not only at
a restart, so the count steps by two, only four of the eight ack table entries
are used, and an entry is rewritten four commits after it was written. With
commits on consecutive ``fab_clk`` edges the ``rx_clk`` side can then read an
entry that a later commit has already rewritten, and the next acknowledge goes
back. The three commits in a row of the ack table trace are too few, so the
rounds with eight were added.

Survivor 25 clears the skid select copies of ``mra_apply`` on ``flush`` alone,
not on the apply reset. A ``fab_clk`` reset sets ``restarting`` at its first
edge, so ``flush`` clears the copies from the second edge on, and the two
designs differ only between those edges. The front stage then takes the skid
entry for one cycle, and ``line_addr``, ``line_data`` and ``line_check`` hold
other values for one cycle while ``line_valid`` is 0. The interface description
leaves those outputs free while ``line_valid`` is 0, so no port check may judge
them. The fault was planted and the outputs were logged at each change in all
twelve runs, with ``line_data`` and ``line_check`` folded to 32 bits by
exclusive or. The only differences were three single cycles, at the
``fab_clk`` edges of 766.521 ns in ``reset_all`` and of 1733.709 ns and
3424.587 ns in ``reset_fab``, each sampled at the fourth edge after
``fab_rst_n`` fell and each with ``line_valid`` 0. At 1733.709 ns ``line_addr`` read
0x3F_D753_90A2 against 0x66_E092_A6BC. It still survives.

Survivor 103 loads ``ready_count_taken`` of ``mra_apply`` in every cycle out of
reset and clear, while ``ready_pointer`` keeps its own enable. The two designs
can differ in the count only while ``flush`` is 1, when neither loads the
pointer, and every flush runs through the ``EMPTY`` state of
``mra_fab_restart``, whose clear sets the count to 0 in both before ``flush``
falls. The count is used only in the pointer's enable, so the pointer and every
output are the same in every cycle. A k-induction proof with SymbiYosys
(``sby``, depth 20) passed on a miter that drives one ``mra_fab_restart`` and
both versions of the ready count logic from free inputs after a reset, and
asserts the two pointers equal. The same miter with the pointer's ``flush``
term also removed failed at step 8. ``make eco1-proof`` runs both
(``tests/eco/ready_count.sv``), and CI runs it with the bench. The miter writes
the ready count logic out again rather than reading ``mra_apply``, so it must
follow any change there. With the fault planted and the outputs
logged as for survivor 25, no output differed in any of the twelve runs. The
mutant is equivalent, and it still survives, since the sign-off command does
not decide it.

With these cases, the runs of ``signoff run signoff/mra_eco1.toml`` below were
made on the patched sources of ``make eco1-src``, each with ``-j 4`` and its
own folder under ``build/signoff``, and then ``make ci-bench-eco1``.

=========================================== ==================================================================
Run                                         Result
=========================================== ==================================================================
``--only design,bench``                     design 14 of 14 and bench 18 of 18 PASS, figures 400, 1000, 15
                                            and 7 as in ``runs/signoff.csv``, twelve runs simulated in
                                            7.298 s (``rtl_simulation_s``, on a machine shared with
                                            another long run)
``--only mutants --seed 2``                 PASS, 29 of 30 (96.667%) and 19 of 20 in control logic (95%),
                                            survivors 25 and 103, 218 s
``--only mutants``, the default draw        PASS, 29 of 30 (96.667%) and 20 of 20 in control logic,
                                            survivor 4 (the skid mutant of section 8), 173 s
``make ci-bench-eco1 SIGNOFF_JOBS=4``       design, bench, coverage and mutants PASS, lock N/A since this
                                            checkout has no locked limits to compare, 784 of 786 lines and 279
                                            of 280 branches, the default draw as above, 3 min 39 s
=========================================== ==================================================================

The acknowledge check was then made to expect the clear in the second cycle
after a ``link_enable`` restart, where it had left such falls out (section
9.5). With it, ``--only design,bench`` passed again (design 14 of 14, bench 18
of 18, the same four figures), the seed-2 draw caught 29 of 30 with the same
two survivors, and ``make ci-bench-eco1 SIGNOFF_JOBS=8`` passed in 2 min 14 s
(lock, design, bench, coverage, and the default draw with the skid survivor
alone), with ``make eco1-proof`` ahead of it.

Four runs simulate longer than before. ``hazard`` went from 16 to 17 us,
``order`` from 11 to 12 us, ``reset_fab`` from 17 to 25 us and ``reset_rx``
from 34 to 40 us. No other run changed, and neither did the workload or any
figure.

``signoff run signoff/mra.toml --only design,bench -j 4`` still passes on
release 1.0, whose RTL and bench were not changed (design 14 of 14, bench 18
of 18, the same four figures).

9.5 Where the bench departs from the interface description
----------------------------------------------------------

The points below were found while the cases were written and run. The bench
follows what the ports show in each, and the interface description needs the
change named.

* Section 7, a counter clear and a fast-domain reset, says that a domain that
  finds the request still up when its reset ends loses the events of its
  first two cycles after the reset. At the ports none is lost. In all 16
  placements of ``fab_rst_n`` in the ``sweep_config`` case, with one
  completion error in each of the six cycles after the reset ends,
  ``COMPLETION_ERRORS`` reads 6. A first version of the case expected 4, as
  the row reads, and failed with ``COMPLETION_ERRORS reads 6``. The domain
  takes the request at the edge that ends its reset and clears one edge
  later, before the first event presented after the reset reaches its
  counter. That agrees with section 5, which counts a completion in the first
  cycle after the reset. The bench now requires 6, and the row should say
  that no event after the reset is lost.
* Section 7, a clear while the other fast domain is held in reset, speaks of a
  request that is up. A fast-domain reset can raise such a request itself. When
  the reset meets a snapshot whose acknowledge is high, the snapshot shows the
  domain's copy not loaded, and a reload transfer starts that waits for the
  end of the reset (design specification, section 4.4). A clear written during
  the reset then reaches neither domain until the reset ends. In ``reset_fab``
  the first clear was held back in this way, in ``reset_rx`` it was taken. The
  ports do not show which, so the bench accepts both for the first clear. The
  row should say that any clear written while a fast domain is held in reset
  may wait for the end of that reset.
* The interface description gives no latency from an event at a port to its
  counter. The bench allows 10 ns (section 9.2), and states the clear's
  cycle only through the swept offsets.
* Section 6.3 gives its times with both fast domains out of reset. For a
  clear written while one fast domain is in reset with no request up, the
  bench takes the transfer to start as usual (design specification, section
  4.4), and checks that the running domain clears within 7 cycles.
* Section 2.2 says that ``link_ack_seq`` and ``link_ack_epoch`` return to 0
  while ``link_up`` is 0. After a restart started by a ``CTRL`` write with
  ``link_enable`` 0 they keep their value in the first cycle with ``link_up``
  0 and read 0 from the next cycle. After the other restarts they read 0 in
  that first cycle. The acknowledge check of section 9.3 therefore expects
  the clear in the second cycle after a fall within 2 us of an accepted
  ``CTRL`` write with ``link_enable`` 0, and in the first cycle otherwise.
  With the clear of ``mra_restart`` planted two cycles late for every restart
  that ``link_enable`` starts, in a copy of the patched RTL under the build
  folder, ``signoff run --only bench`` failed in ``registers`` with
  ``link_ack_seq 346, link_ack_epoch 0x0021 in the second cycle with link_up
  0, expected 0``. The sentence should allow the one cycle after such a
  restart. The RTL clears them from the first cycle (section 12), and the
  hub model keeps its allowance, which the directed case of section 12.2
  does not give.
* Section 3.4 reads as if every header flit taken with ``link_up`` 1 is
  either accepted or counted in ``DROPPED_LINES``. A trace made while the
  seed-2 cases were written showed a header taken in the last cycles before
  a restart requested by the fab_clk domain that was neither. No case checks
  this, and the bench's counts already allow for lines lost around a
  restart.

9.6 Not tested
--------------

The following were not tested, or not exactly.

* The edge at which a domain clears. The event sweep places the last lost
  event at offset 1 of the first edge after the transfer start in both
  domains, and checks only that the step is single and lies between the
  write's acceptance and cycle 7.
* Saturation of the other eight counters, and the 16-bit wrap of
  ``LINES_APPLIED`` and ``EPOCHS_COMMITTED``. Each needs 65,536 events at
  rates that take 160 us or more of traffic.
* Events in the first cycles after ``rx_rst_n`` with a clear pending (F2 for
  rx_clk), and rx_clk events while ``fab_rst_n`` is held (the rx_clk half of
  F3). Flits are dropped uncounted while ``link_up`` is 0, and the link stays
  down through both.
* Two events of one counter in the clear's cycle. The cutting header flits add
  two CRC failures a cycle, but not at the clear's edge.
* A synchronizer that resolves one edge late, since the RTL simulation has no
  metastability. The 20-cycle bound is checked only as the RTL times it.
* The scan treatment of the new flops (F4), which is a matter for the scan
  shift check on the netlist of ECO 1.
* The gate-level runs of these cases, since no netlist of ECO 1 existed when
  they were written. The bench reaches only the ports, so the same runs apply.
* The age of a counter snapshot while a fast domain is held in reset. Its
  snapshot is not refreshed during the reset, so a read can be older than the
  0.1 us of section 6.2.
* The gate-level runs of the cases for the seed-2 survivors were first made
  only on the RTL and on the sign-off command's mutant netlist. They were
  then run at gate level within ``signoff run signoff/mra_eco1.toml
  --release`` on the build of ``signoff_11`` at commit 1bcb8a3, whose
  ``gatesim`` check passed the twelve runs on the ECO's netlist and on the
  final netlist (24 of 24). On a netlist with scan chains the register port's
  flops shift, so the register port case of ``occ`` starts with a capture
  under ``reg_rst_n`` and puts no shift pulse between its two windows.

10 Speed grade at 1.25 GHz
==========================

10.1 Bench
----------

Release 2.0 is judged by the bench that signed off release 1.1 (the bench of
release 1.0 with ECO 1's cases), which stays as it is for the whole speed
grade. The sign-off command passes it ``+period_ns=0.8`` from
``design.json``, so ``fab_clk`` runs at 801 ps, because the bench adds 0.5 ps
before it rounds the period to 1 ps (design review, finding S10). The 1%
tolerance of the command covers the difference, and the bench cannot change
while it is locked. ``fab_rst_n`` is held for 3.6 ns, which is the minimum that
the interface description states for both speed grades (finding S2).

The runs on the RTL of release 2.0 are listed below. Each is ``signoff run
signoff/mra_1250.toml`` with the checks named.

=================== ========= ================================== =================================
Run                 Commit    Checks                             Result
=================== ========= ================================== =================================
``ci_bench_1``      f4a8791   lock, design, bench, mutants,      all pass; one survivor, the skid
                              coverage (release 1.1's RTL)       select copy
``bench_rtl``       a363664   design, bench (kept prefix,        12 of 12 runs pass
                              header check)
``ci_bench_2``      a363664   lock, design, bench, mutants,      all pass; mutants 29 of 30,
                              coverage                           control 20 of 20
``bench_rtl2``      af8427e   design, bench (front address       12 of 12 runs pass
                              copy)
=================== ========= ================================== =================================

Every run printed the same figures: 400 ingress lines per 1000 ``rx_clk``
cycles, 1000 apply lines per 1000 ``fab_clk`` cycles, 16 ``fab_clk`` cycles
from the barrier's last flit to the epoch's first write, and 7 ``rx_clk``
cycles from the last completion to the acknowledge. The survivor of each
mutant draw is the skid select copy of release 1.1 (section 7), whose check
``make bench-skid`` binds into the bench.

10.2 Proofs
-----------

The RTL changes of the speed grade are proved equal to release 1.1's units by
``make proof`` (DAWSONITE-MRA checks, section 3). ``mra_commit`` keeps every
register, and ``mra_apply`` adds ``front_addr``, a copy of the front header's
address, which the two-step induction ties to the logic that it copies. The
assertion ``front_addr == front_header[ADDR_BITS-1:0]`` in ``mra_apply`` held
in every run of ``bench_rtl2``.

10.3 Netlist runs
-----------------

On the final netlist of ``pass_2`` (README, section 1.2) the sign-off command's
``gatesim`` passed the twelve bench runs on the synthesized and the final
netlist (24 of 24), and the project's netlist checks passed: scan shift
through all 40 chains, the OCC pulses at 800 ps and 1000 ps, the latency runs
(16 of 22 and 7 of 10) and the four-state outputs after reset
(DAWSONITE-MRA checks, sections 2.2 to 2.5).

11 Release 2.1 bench additions
==============================

Release 2.1 gates each macro clock pin with its own port enable (design
specification, section 11). The first part of the release changed the
functional-mode check of ``occ`` to count the accesses of intact traffic
(section 6). The second part adds the two checks of this section to
``tb/mra_tb.sv``: the macro accesses of error and reset traffic, and each
reset at its minimum length in each cycle of a configuration transfer. The
other bench files and both models are unchanged. The sign-off command allows
twelve runs and the bench already has twelve, so the additions run inside
existing runs, and ``design.json`` keeps its runs and seeds. ``workload``
runs none of the added checks. Its log is the same line for line as with the
bench of the first part, apart from Verilator's closing report of wall-clock
time.

11.1 Macro accesses of error and reset traffic
----------------------------------------------

A link monitor in the bench follows every flit that the block takes, with the
framing of interface section 3.3 and the acceptance of interface section 3.4.
The hub sends a sequence only below its credit limit, so a header is refused
only when its line is already stored in the session, or when it is header 1
and names header 0's slot. The monitor counts the data flits written for each
half of a line, and the lines stored with a good CRC. The accesses of design
specification section 11.3 then give the edges at each macro clock pin. A
first data flit writes data macros 0 to 4 and the header macro, and a second
data flit writes data macros 4 to 8. A line that fails its CRC is written in
full, a line cut short after its first data flit writes its first half alone,
and a refused header and its data flits write nothing. A read is made at all
ten macros.

A flit sampled with ``link_up`` 1 is taken (design specification, section
3.2). The receive state is cleared as soon as the restart is requested
(design specification, section 4.2), which can be before ``link_up`` falls.
The accesses of a flit that ``link_up`` follows by a fall within three
``rx_clk`` cycles are therefore counted as possible, not certain. A restart discards
every line read and not yet issued. Such lines can stand only in the macro
register, the two skid entries, the check stage and the issue stage (design
specification, section 3.3), so a restart discards at most five reads. The
bounds that each window checks are listed below.

=============================== =================================== =====================================
Macro clock pins                Window without a link restart       Window with link restarts
=============================== =================================== =====================================
Write, data macros 0 to 3 and   first data flits written            from the certain first data flits to
header macro                                                        the certain and possible ones
Write, data macros 5 to 8       second data flits written           the same for second data flits
Write, data macro 4             the sum of both halves              the sum of both bounds
Read, each of the ten macros    lines issued, which must equal      from the lines issued to the lines
                                the lines stored                    issued plus five per restart, and at
                                                                    most the lines stored
Every pin, for 200 ns after     none                                none
the window
=============================== =================================== =====================================

A window opens with the link up and the block idle, and closes 100 ns after
every line is acknowledged. ``crc`` gained one directed case for it, which no
run had sent before. A line is cut short after its first data flit by a
header flit with line header 0 absent, which ends the line, counts two
framing errors and is dropped (design specification, section 3.2). The
windows and their counts in ``so_bench_2`` (section 11.4) are listed below,
each count with its bounds.

================= ================================ ======== ====== ================= ================= =================
Run               Window                           Restarts Issued Reads             First halves      Second halves
================= ================================ ======== ====== ================= ================= =================
``crc``           the whole run after link-up      0        1,539  1,539             1,753             1,716
``ecc``           stored word errors               3        752    761 (752 to 767)  864 (862 to 866)  862 (861 to 864)
``ecc``           single errors at every position  0        72     72                72                72
``reset_fab``     the whole run after link-up      24       1,621  1,629 (1,621 to   1,747 (1,746 to   1,746 (1,745 to
                                                                   1,741)            1,749)            1,748)
``reset_rx``      the whole run after link-up      23       1,840  1,849 (1,840 to   2,217 (2,216 to   2,216 (2,216 to
                                                                   1,955)            2,217)            2,217)
``sweep_config``  the whole run after link-up      172      555    557 (555 to 564)  564               564
``sweep_gray``    the whole run after link-up      52       1,057  1,084 (1,057 to   1,253 (1,252 to   1,252 (1,251 to
                                                                   1,253)            1,253)            1,253)
``reset_all``     from link-up after power-up      4        990    995 (990 to       1,033 (1,032 to   1,032 (1,032 to
                                                                   1,010)            1,034)            1,034)
================= ================================ ======== ====== ================= ================= =================

11.2 Resets in each cycle of a configuration transfer
-----------------------------------------------------

Each reset must be tested at its minimum length in each cycle of a transfer
between clocks. ``sweep_config`` therefore ends with three sweeps over a
configuration transfer. Each step writes ``CTRL`` from a chosen ``reg_clk``
edge and asserts one reset at its minimum length, 0.2 ns after the edge of a
fast clock that lies a given number of cycles from the transfer start, or
0.6 ns after it when a ``reg_clk`` edge lies within 0.1 ns. The transfer
starts one ``reg_clk`` cycle after the edge that accepts the write. The steps
run from that edge to 50 ns after the start, which covers the request, the
copy and the acknowledge of both fast domains. The sweeps are listed below,
with the cycles counted from the transfer start.

=============== ========================== =============================== =============================================
Reset           Cycles                     Word written                    Outcome required
=============== ========================== =============================== =============================================
``reg_rst_n``,  -10 to 49 of ``rx_clk``,   0x0000_0807 (counter clear and  Interface sections 5 and 7 (a counter clear
40 ns           then -12 to 62 of          ``credit_limit`` 8)             and ``reg_rst_n``). A reset that acts at the
                ``fab_clk``                                                edge that would start the transfer loses the
                                                                           write, and neither domain clears. Once the
                                                                           transfer has started, its request stays high
                                                                           until the first ``reg_clk`` edge after the
                                                                           assertion, so both domains take the word and
                                                                           clear (design specification, sections 4.1
                                                                           and 4.4). One stray completion and one stray
                                                                           data flit before each write, and the counts
                                                                           read after it, show which. ``CTRL`` then
                                                                           reads 0x0000_8003 and ``link_up`` never falls
``rx_rst_n``,   -10 to 49 of ``rx_clk``    0x0000_8002 (``link_enable``    Interface section 7 (a register write and a
4 ns                                       0) at even cycles, 0x0000_0203  fast-domain reset): the domain takes the new
                                           (``credit_limit`` 2) at odd     value after its reset. With ``link_enable``
                                                                           0, ``link_up`` stays 0 for 0.6 us after the
                                                                           reset, with ``STATUS.config_pending`` 0 at
                                                                           the end. With ``credit_limit`` 2, the hub's
                                                                           credit check is on and the new session is
                                                                           granted exactly two credits
``fab_rst_n``,  -12 to 62 of ``fab_clk``   0x0000_8001 (``apply_enable``   The same row. With ``apply_enable`` 0 a line
3.6 ns                                     0) at even cycles, 0x0000_8003  sent once the link is up again is not written
                                           at odd                          in 0.4 us, and with 1 it is written and
                                                                           acknowledged
=============== ========================== =============================== =============================================

The mutant that the ``rx_rst_n`` sweep answers, ``'!config_ack' inverted`` in
``u_rx_port.config_next`` (``rtl/mra_domain_port.sv``, line 54), raises the
acknowledge and ``config_loaded`` at the edge that sees the request, and
loads the copy one edge later. In a transfer without a reset the copy is
then one cycle late, and the interface description gives no time from a
``CTRL`` write to its effect, so no port may judge that. The mutant shows
only when ``config_loaded`` is the last condition for ``link_up`` to rise.
This happens when ``rx_rst_n`` ends after the request has fallen, so that the
domain is loaded again by a later transfer, about 0.2 us after the reset
(design specification, section 4.4), when the restart handshake and the
32-cycle stop are long over. For one cycle the domain then acts on the
default copy that its reset left. ``link_up`` rises although ``link_enable``
0 was written, or the first grant is three credits against a
``credit_limit`` of 2. A ``reg_rst_n`` in any cycle of the transfer cannot
show the mutant, because the request stays high for at least one
``reg_clk`` cycle, ten ``rx_clk`` cycles, and the domain takes the word one
cycle late but completely.

11.3 Planted faults
-------------------

Each check was run against faults planted in a copy of ``rtl/`` outside the
repository. Every fault sits behind a plusarg of its own, so that one
Verilator build serves all of them, built with the options of the sign-off
bench check. With no plusarg the twelve runs all pass (``plant4_none``). Each
row below gives the runs that failed, with the folder of their logs, and the
first ``BENCH ERROR`` line of the first run listed.

======================================== ================================ ===========================================
Planted fault                            Runs that failed (folder)        First error
======================================== ================================ ===========================================
The mutant of section 11.2: the rx_clk   ``sweep_config``                 at 131358.501 ns: rx_rst_n 24 rx_clk cycles
copy loads when the request is seen      (``plant4_rx_config_late``),     from the transfer start, link_enable 0:
with the acknowledge high                12 errors at ``rx_rst_n``        link_up rose with link_enable 0
                                         cycles 24, 37, 38, 40, 41, 42,
                                         45 and 46
A line cut short by framing writes       ``crc`` (``plant4_cut_write``)   at 26185.771 ns: macro accesses, crc: macro
every data macro: the header flit that                                    4 saw 3509 write edges, expected 3469
ends it writes data macros 4 to 8
A refused header's data flits are        ``crc``, ``reset_fab``           ``reset_fab`` at 22374.661 ns: macro
written                                  (``plant4_refused_write``)       accesses, reset_fab: macro 0 saw 1798 write
                                                                          edges, expected 1746 to 1749
The read clock gates are held open       ``ecc``, ``reset_fab``,          ``reset_fab`` at 22374.661 ns: macro
while the fab_clk side flushes a         ``reset_rx``, ``sweep_config``,  accesses, reset_fab: macro 0 saw 7740 read
restart                                  ``sweep_gray``, ``reset_all``    edges, expected 1621 to 1741
                                         (``plant4_flush_read``)
======================================== ================================ ===========================================

In ``crc`` the refused-header fault is first seen by the data check, since
the forged copies of that run overwrite held lines (``write of sequence 102:
data differs from the model``), and the edge count follows at the end of the
run. In ``reset_fab`` the refused headers are time-out resends of held lines,
which write the same data, so only the edge count sees the fault there. The
fault on the read gates changes no data and no port, and only the edge count
sees it, in every run with a restart. The planted runs are not part of
``make ci``.

11.4 Results
------------

The runs below were made on the RTL of this date with the bench of this
section. The sign-off runs used ``-j 4``, and each run had its own output
folder.

=============== ====================================== =====================================================
Run             Checks                                 Result
=============== ====================================== =====================================================
``so_bench_2``  lock, design, bench                    All pass, bench 18 of 18, with the figures 400,
                                                       1000, 16 and 7. The twelve runs simulated for 9.6 s
                                                       in all.
``so_full_2``   lock, design, bench, mutants,          All pass. Mutants 29 of 30 (96.667%) and 20 of 20 in
                coverage                               control logic, lines 99.765% (850 of 852) and
                                                       branches 99.678% (310 of 311). The twelve runs
                                                       simulated for 7.5 s in all.
``skid``        ``make bench-skid`` with ``SKID_DIR``  12 of 12 runs pass, the copies compared at 1,072
                in the build folder                    (``occ``) to 215,108 (``sweep_config``) fab_clk
                                                       edges a run
=============== ====================================== =====================================================

The mutant and coverage figures are compared below with those of release
2.0 and of the first part of release 2.1.

=============================== ===================== ================= =================
Figure                          ``release_2_0_full``  ``power_pass_1``  ``so_full_2``
=============================== ===================== ================= =================
Mutants caught                  29 of 30              28 of 30          29 of 30
Lines covered                   99.50%                99.53%            99.77%
Branches covered                99.31%                99.36%            99.68%
=============================== ===================== ================= =================

The directed case of section 11.1 reaches the clear of ``line_accepted`` by
a header flit with line header 0 absent while data flits are due
(``rtl/mra_insert.sv``, lines 232 and 233), which no run reached before. The
only points not reached are the default branch of the ``mra_fab_restart``
state decode (lines 77 and 78), as in section 7.1.

The release run of release 2.1, ``release_2_1`` (commit a10cff9), gave the
same figures: bench 18 of 18, mutants 29 of 30 with the skid select
survivor, lines 99.77% and branches 99.68%, and the gate-level runs 24 of 24
on the synthesized and final netlists.

``sweep_config`` now simulates 173 us against 38 us before, and takes about
3 s of the twelve runs' wall-clock time. ``crc`` simulates 1 us more for its
directed case, and no other run changed by a whole microsecond.

11.5 Mutant survivors
---------------------

The draw of ``so_full_2`` caught the mutant of section 11.2 (number 24) in
``sweep_config``. The one survivor is listed below with the reason that no
run catches it.

=== =========================================== ===================================================================
No  Mutant                                      Reason
=== =========================================== ===================================================================
4   ``rtl/mra_apply.sv`` line 331: the skid     The apply skid select copies of section 8. They read 1 instead of
    select copies set to 1 instead of 0 on      0 only at the first edge after a reset and during a flush, when
    reset and flush                             no line is valid, so only ``line_addr``, ``line_data`` and
                                                ``line_check`` can differ, while ``line_valid`` is 0, and the
                                                interface description leaves them free then. ``make bench-skid``
                                                checks the copies inside ``mra_apply``, which the sign-off
                                                command's runs cannot reach
=== =========================================== ===================================================================

11.6 Not covered
----------------

The following are not covered by these additions, or not exactly.

* After a restart the reads are bounded, not counted. A fault that adds
  fewer reads than the restarts' allowance (five each, up to the lines
  stored) is seen only in a window without a restart, in ``crc``, ``ecc``
  and ``occ``.
* The accesses of flits within three ``rx_clk`` cycles before a fall of
  ``link_up`` are allowed either way.
* The ``rx_rst_n`` sweep sees a late ``rx_clk`` copy only at the cycles
  where the reload comes after the restart handshake. A copy that is late
  in a transfer without a reset is not seen, as section 11.2 explains.
* The gate-level runs of the additions. The sign-off command's ``gatesim``
  was not run for this change.
* The bounds of section 11.1 rest on the acceptance rules as the hub
  exercises them. A header outside the window or below the in-order
  sequence, other than that of a line already held, never arrives.

12 Directed cases of release 2.2
================================

Each repair of release 2.2 (design specification, section 12) has a directed
case, written from the interface description and not from the RTL change.
The bench keeps its twelve runs, so the cases run inside existing runs, and
``design.json`` keeps its runs and seeds. The results of each case on the
RTL before the repairs (commit 54c173f) and on the repaired RTL are recorded
in ``runs/bench_2_2.rst``.

12.1 Bench additions
--------------------

The bench has the parts below for these cases.

======================== ============================================================================================
Part                     Addition
======================== ============================================================================================
Completion pins          ``line_cpl_valid`` and ``line_cpl_tag`` are driven by the fabric model, or for one cycle by
                         a case that places a completion with a tag of its choice. The fabric model does not see a
                         placed completion, so the case keeps the expected counts and the scoreboard itself.
Tags of writes           The tag of every write, taken at the edge after its launch.
Hub model, set order     A run of new lines sent in a set order, one line a header flit, with a set number of idle
                         cycles before each line. The whole run is registered with the reference model in sequence
                         order at its first line, and waits until every line of it lies below ``L``.
Hub model, stop length   The number of ``rx_clk`` cycles at 0 before each rise of ``link_up``.
``config_pending`` case  The fab_clk snapshot is taken while the domain is in reset and shows the copy not loaded
                         (design specification, section 4.5). The case of survivor 13 (section 9.3) therefore
                         requires the reload pending in every held ``fab_rst_n`` and one reload after each minimum
                         reset.
======================== ============================================================================================

12.2 Cases
----------

The cases are listed below with the run that holds them.

=========================== ============== ================================================
Case                        Run            Drives and checks
=========================== ============== ================================================
Epoch over ``credit_limit`` ``registers``  ``CTRL`` = 0x0000_0402, then 0x0000_0403. Eight
                                           epochs of one to four lines raise no window
                                           error. An epoch of eight lines then stalls after
                                           four. ``L`` stays four lines beyond the read
                                           sequence, nothing is written, ``WINDOW_ERRORS``
                                           counts exactly once (also 1.5 us later),
                                           ``STATUS`` shows ``window_error`` and
                                           ``link_up``, and the link stays up until
                                           ``link_enable`` 0
Early completion            ``hazard``     The block idle with no credit and a one-line
                                           epoch read. One credit at a chosen edge, and a
                                           completion for the tag of the coming write
                                           placed 8 down to 1 cycles before the cycle in
                                           which ``line_valid`` presents the write. It is
                                           ignored and counted once in
                                           ``COMPLETION_ERRORS``, and no acknowledge comes
                                           before the fabric completes the write. Placed in
                                           the cycle of ``line_valid`` it completes the
                                           write. Two probes first find the tag (0) and the
                                           launch (two edges after the edge that samples
                                           the credit)
One-line epochs             ``workload``   128 one-line epochs fill the window with
                                           ``apply_enable`` 0 and 200 credits held, then
                                           ``apply_enable`` 1, with every completion
                                           sampled exactly ``OUTSTANDING`` edges after the
                                           edge that samples its write. The 128 lines must
                                           issue in 128 cycles, and
                                           ``apply_lines_per_kcycle`` takes the slowest of
                                           these and the three backlogs
Ack after ``link_enable`` 0 ``registers``  Four rounds of acknowledged traffic, each
                                           followed by ``CTRL`` = 0x0000_8002.
                                           ``link_ack_seq`` and ``link_ack_epoch`` read 0
                                           in each of the first 40 cycles with ``link_up``
                                           0
Counters in reset           ``reset_fab``, 120 lines with damaged first copies, forged
                            ``reset_rx``   copies and single and double word errors, then
                                           three stray data flits and three stray
                                           completions. Each counter that this traffic
                                           reaches is above 0. The domain's reset is then
                                           held 2 us, and its counters and ``STATUS`` are
                                           read back to back from 0.4 us after the
                                           assertion and every 0.5 us after. Every counter
                                           of the domain reads 0, and ``STATUS`` shows the
                                           domain restarting with ``link_up`` 0
Barrier after held lines    ``order``      The block idle, the whole window granted, each
                                           completion 4 cycles after its write. A 127-line
                                           epoch sent one line a header flit with no idle
                                           cycle. Its second line follows lines 3 to 126,
                                           and the barrier line follows it 0, 5, 10, 20 or
                                           40 ns later. Then lines 2 to 41 are held back
                                           the same way, with the barrier 0 or 10 ns later.
                                           Each epoch must enter the barrier figure and
                                           issue its first line at most 22 cycles after the
                                           barrier's last flit
``CTRL`` over a reset       ``reset_fab``, The link up and idle, a reset of 120 ns, and
                            ``reset_rx``   ``CTRL`` accepted at 36 times from 20 ns before
                                           the assertion to the release, 4 ns apart, each
                                           with 0x0000_8002 and then with 0x0000_8001
                                           (``fab_rst_n``) or 0x0000_1003 (``rx_rst_n``).
                                           The assertion lies at least 150 ps from every
                                           edge of the domain's clock. ``link_up`` must not
                                           rise with ``link_enable`` 0, no line of the new
                                           session may be written with ``apply_enable`` 0,
                                           and ``L`` must stay at or below 16
Stop length                 ``reset_rx``   The link quiet, then a one-line epoch whose
                                           stored header has a double-bit error.
                                           ``link_up`` must be 0 for exactly 33 ``rx_clk``
                                           cycles (design specification, section 4.2), and
                                           the resent line is then acknowledged
=========================== ============== ================================================

12.3 Not covered
----------------

The following are not covered by these cases, or not exactly.

* The completion case places its completion on the tag and at the launch
  that two probes find just before (tag 0, and the launch two edges after the
  edge that samples the credit). A design that gave a lone write another tag
  or launch time on the next write would stop the case with its own error
  rather than be judged. The fabric model does not see the placed
  completion, so the case keeps the scoreboard for it.
* In the held-lines case the delay of the barrier is counted as idle
  ``rx_clk`` cycles between the last flit of the held lines and the barrier's
  header flit.
* The counters in a held reset are read from 0.4 us after the assertion. The
  bound of 0.1 us of interface section 6.2 is not probed at its edge.
* ``workload`` also sends the 128 one-line epochs, so the activity that it
  gives for power differs from that of the runs of release 2.1.
* The stop length case checks the one restart whose length the design
  specification states. Every other restart of the bench waits for a
  configuration transfer or a drain, and is held only to the 32 cycles of
  interface section 3.8.
