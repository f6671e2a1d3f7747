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
``tb/mra_clock_probe.sv``        Edge recorder bound onto every macro model's clock pins
``tb/mra_bench_pkg.sv``          Common state, random numbers, scoreboard, figure measurement
``tb/mra_fault_pkg.sv``          Bit masks inverted on every read of a line buffer slot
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
(889 ps), ``rx_clk`` at 1000 ps, ``reg_clk`` and ``scan_clk`` at 10 ns, each
with a random start phase. All three resets are asserted 1 ps after time 0 and
held for at least 40 ns. Inputs change 100 ps (1 ns on the register port)
after the rising edge of their clock, because the block samples on clocks that
pass its OCC and clock muxes a delta cycle later than the bench's clock.
Outputs are taken at the rising edge of the port clock, or at the falling edge
on the register port.

A reset for an access in the first cycle after it ends is released 0.2 ns after
a rising edge, and the access is presented so that the next rising edge samples
it: a header flit with a good CRC, a ``line_credit`` pulse with a completion for
a tag that is not outstanding, or a read of ``ID``.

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
or the address field), ends a line after its first data flit (framing error),
sends a stray data flit or a header flit with header 0 absent, follows a line
with a forged copy (same sequence, other data, good or bad CRC), or puts a forged
copy of a line into header 1 of the same flit. It keeps the expected values of
``CRC_ERRORS``, ``FRAMING_ERRORS`` and ``DROPPED_LINES``.

1.3 Fabric model
----------------

The fabric model returns one write credit per cycle from a pool of 160 (200 in
the workload), returns each credit again with the completion of a write, and
completes writes in one of four orders: exactly ``OUTSTANDING`` cycles after
each write, at a random latency, in order at a random latency, or in batches
newest first. On ``fab_rst_n`` it drops its pending completions, since the
fabric side of the interface is reset as well (interface section 3.8).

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
values change only with ``link_ack_valid`` (a
clear to 0 is accepted)
Every completed epoch acknowledged within 40 rx_clk   Interface 3.7
cycles (the figure holds it to 10)
No ``link_credit`` while ``link_up`` is 0, ``L``       Interface 3.5
never above the lines received plus
``CTRL.credit_limit``, ``L`` = lines read +
``credit_limit`` when idle, credits within 300 cycles
of ``link_up`` rising
``link_up`` rises only with no write outstanding      Interface 3.8
Link outputs 0 in rx_clk reset and the cycle after,   Interface 2.2, 5
``line_valid`` 0 in fab_clk reset and the cycle after
Four-phase handshake: acknowledge within four         Interface 6.1
cycles, held until the request falls, low in the
next cycle, read data 0 for a write, no acknowledge
without a request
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

The twelve runs are listed below with what each covers. The durations are
wall-clock times of one run each on this machine against the RTL of the
same date. All twelve together take about 2 s.

=============================== ======================================================================
Plusargs                        Covers
=============================== ======================================================================
``+test=workload +seed=1``      Ingress at two lines per five cycles, three 128-line backlogs released
                                by a late barrier with completions exactly ``OUTSTANDING`` cycles after
                                each write, mixed traffic with address reuse; every figure
``+test=crc +seed=2``           Damaged first copies (data, CRC, address), forged copies, two headers
                                naming one slot, lines cut after one data flit, stray data flits, header
                                0 absent, time-out resends, a full 128-line epoch with every credit used
                                and one line lost
``+test=ecc +seed=3``           Single- and double-bit errors in data words and check bytes, single errors
                                in stored headers, three double errors in stored headers with restart
                                and resend
``+test=hazard +seed=4``        Addresses reused within and across epochs under random, in-order and
                                reverse completions
``+test=order +seed=5``         One- to three-line epochs completing newest first in batches of 5 and 22,
                                exactly ``OUTSTANDING`` cycles, and at random
``+test=reset_fab +seed=6``     ``fab_rst_n`` alone at 3.6 ns in mid-traffic three times, with one credit
                                given only in the first cycle after it; no old acknowledge after a second
                                session with two commits; ``apply_enable`` = 0 kept over ``fab_rst_n``
``+test=reset_rx +seed=7``      ``rx_rst_n`` alone at 4 ns in mid-traffic with completions 200 to 500
                                cycles late; no stale ready pointer after a second session with two
                                commits; ``credit_limit`` = 8 kept over ``rx_rst_n``
``+test=sweep_config +seed=8``  ``rx_rst_n`` (10 phases), ``fab_rst_n`` (6) and ``reg_rst_n`` (8) swept
                                across a configuration transfer; the fast domains end with the value
                                written or the defaults
``+test=sweep_gray +seed=9``    ``fab_rst_n`` and ``rx_rst_n`` 0 to 11 cycles after an epoch's last
                                completion (commit count), and 0 to 13 cycles after a barrier's last flit
                                (ready count)
``+test=reset_all +seed=10      Power-up at 40 ns from random flop and memory contents, all three resets
+verilator+rand+reset+2         together at their minimum lengths and for 40 ns in mid-traffic,
+verilator+seed+10``            ``reg_rst_n`` alone in mid-traffic, each fast reset alone
``+test=registers +seed=11``    Every register after reset, unmapped and read-only writes, ``CTRL``
                                fields and credit_limit 0, ``credit_limit`` and ``apply_enable`` in
                                effect, ``link_enable``, ``reg_rst_n`` during a transfer, a full window
                                without a barrier
``+test=occ +seed=12``          Shift and four capture requests in test mode: two pulses of each fast
                                clock per request at every macro clock pin
=============================== ======================================================================

Every run except ``sweep_config``, ``sweep_gray`` and ``reset_all`` starts
with an ID read, a credit with a stray completion and a header flit in the
first cycle after the reset of their domain ends, since its power-up releases
each reset that way. ``reset_all`` makes the same accesses after its resets in
mid-traffic.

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
``apply_lines_per_kcycle``       >= 1000      ``workload``: the slowest of three 128-line backlogs, lines per 1000
                                              fab_clk cycles from the launch of the first to the launch of the last
``barrier_to_write_cycles``      <= 22        Worst case, every run: fab_clk edges after the rx_clk edge sampling
                                              the barrier's last data flit up to the edge launching the epoch's
                                              first line, for epochs whose earlier lines were all issued, whose
                                              lines all arrived intact, with a credit and a tag free, no write to
                                              the first line's address outstanding, ``apply_enable`` = 1 and fewer
                                              than ``TAGS`` - 1 epochs open
``completion_to_ack_cycles``     <= 10        Worst case, every run: rx_clk edges after the fab_clk edge sampling
                                              the completion that finished an epoch (and every earlier one) up to
                                              the edge launching the first acknowledge naming it or a later one
================================ ============ ===================================================================

The figures printed against the RTL of this date are below.

=============== ============== =========== ============= ===============
Run             ingress        apply       barrier       ack
=============== ============== =========== ============= ===============
``workload``    400            1000        15            7
other runs                                 15            7
``reset_fab``                              2993 (1)      7
=============== ============== =========== ============= ===============

(1) The only credit was the one given in the first cycle after ``fab_rst_n``,
which the block did not count (section 5), so the epoch waited for the
fallback credits 3,000 cycles later. The bench's own credit count still showed
one credit, so the epoch qualified.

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

5 Results against the current RTL
=================================

Against the RTL of this date, ``sweep_config``, ``sweep_gray`` and ``occ`` pass,
and the other nine runs fail on one common cause.

* Every run with a fab_clk reset followed by a first-cycle access reads
  ``COMPLETION_ERRORS`` = 0 where 1 is expected. The completion presented in
  the first cycle after ``fab_rst_n`` is released is not counted. In
  ``reset_fab`` the fabric gives one credit, in that same cycle, and then waits
  for a write. No write came within 3,000 cycles, so that credit was not counted
  either. The DAWSONITE-MRA interface description, section 5, states that in
  the first cycle after the release a ``line_credit`` pulse is counted and a
  completion is ignored and counted as in section 4.2. The bench follows the
  document. The same section also says that no port accepts a transfer while
  the logic behind it is in reset, and with a two-stage reset synchronizer the
  two statements conflict unless the line port registers leave reset first.
  Either the RTL or the document has to change.

Besides the listed seeds, every test except ``reset_all`` was also run with
seeds 21 to 23, and ``reset_all`` from random starts with seeds 3 to 8. No
other error was seen.

6 Capture pulse observation
===========================

The OCC outputs are observed at the clock pins of the ten line buffer macros.
``mra_clock_probe`` is bound onto every instance of ``fakeregfile_128x64`` and
records each edge of ``rclk`` (fab_clk tree) and ``wclk`` (rx_clk tree). It
reads no signal of the RTL, only the pins of the macro model, which stand in
the netlist as they stand in the RTL, so the same check runs on a netlist. In
functional mode both pins must toggle at the fast clock rates. In ``occ`` the
tester sequence is eight shift pulses, ``scan_clk`` low for 25 ns around each
``scan_en`` edge, and one ``scan_clk`` pulse as the capture request. In each
capture window every macro must see exactly two rising edges of each pin, one
period apart (889 ps or 1000 ps), each pulse at least 40% of a period high,
and no edge within 20 ns of a ``scan_en`` edge. Over the run the header macro
must see the 32 shift edges and the 8 capture edges and no others.

7 Not covered
=============

The following were not covered by these runs.

* Scan shift through the chains, which exist only in the netlist.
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
