.. ---------------------------------------------------------------------------
.. spec.rst : design specification of the receive and apply engine
.. ---------------------------------------------------------------------------

=====================================
DAWSONITE-MRA design specification
=====================================

1 Design
========

``mra`` is the mirror receive and apply engine of a node controller. It takes
line writes from the I/O hub on the link clock ``rx_clk``, checks each line's
CRC, stores it with SEC-DED protection in a 128-line reorder buffer, and applies
every complete epoch to the memory fabric in sequence order on ``fab_clk``. An
epoch commits when its last write completes, and a cumulative acknowledge and
window credits return to the hub. A register port on ``reg_clk`` holds the
configuration, error counters and status. The ports, formats and registers are
given in the DAWSONITE-MRA interface description. The block is implemented flat
in ASAP7 as one level.

2 Clocking
==========

2.1 Clocks
----------

The block has four clocks, listed below with their sources and loads.

========= ========== ============ ====================================================
Clock     Period     Uncertainty  Reaches
                     setup / hold
========= ========== ============ ====================================================
fab_clk   888.888 ps 25 / 8 ps    Apply, hazard, tags, commit, macro read ports
rx_clk    1000 ps    30 / 8 ps    Link receiver, CRC, insert, acknowledge, macro write ports
reg_clk   10 ns      300 / 8 ps   Register port, through a test clock mux
scan_clk  10 ns      300 / 8 ps   Every flop in shift, reg_clk domain in capture, OCC trigger
========= ========== ============ ====================================================

``fab_clk``, ``rx_clk`` and ``reg_clk`` are asynchronous to each other. Line data
crosses between the fast clocks inside the dual-clock macros. Every other
crossing is listed in section 2.4.

2.2 Modes
---------

The three modes are set by ``test_mode`` and ``scan_en`` as follows.

======== ========= ======= ===================================================
Mode     test_mode scan_en Clocking
======== ========= ======= ===================================================
func     0         x       Each fast domain on its port clock through its OCC
shift    1         1       Every flop on scan_clk through the OCC and test muxes
capture  1         0       Each OCC passes one launch and one capture pulse of
                           its fast clock; the reg_clk domain runs on scan_clk
======== ========= ======= ===================================================

2.3 On-chip clock controllers
-----------------------------

Each fast clock has one ``mra_occ``, placed beside its clock pin at the south
edge. It holds an integrated clock gate (``mra_clock_gate``) on the fast clock
and a clock mux (``mra_clock_mux``) that selects ``scan_clk`` in shift. The gate
is open whenever ``test_mode`` = 0. In capture, a capture request is the first
rising edge of ``scan_clk`` after ``scan_en`` falls. A flop on ``scan_clk``
records the request, a two-stage synchronizer on the raw fast clock carries it
into the OCC, and a two-bit pulse counter opens the gate for exactly two cycles
of the fast clock. The counter is held clear while the synchronized ``scan_en``
is 1, so it can count only once per capture window. The test enable of the OCC's
own gate is tied low.

The tester keeps ``scan_clk`` low for at least 20 ns around each edge of
``scan_en``, and the gate is closed then, so the OCC's output mux switches only
between two low inputs. The OCC control flops run on the raw fast clock and stay
off the scan chains, as do the reset synchronizers.

2.4 Clock domain crossings
--------------------------

Only the signals below cross between clocks. Each Gray count steps at most once
per cycle of its source clock. Each table entry is written no sooner than eight
cycles of its source clock after the count that names it was last stepped, so it
is stable when the destination reads it.

================== ========== ======== ======== ============================================
Signal             Width      From     To       Scheme
================== ========== ======== ======== ============================================
ready_table        8 x 8      rx_clk   fab_clk  Held words, named by ready_count
ready_count        4, Gray    rx_clk   fab_clk  Gray count, two-stage synchronizer
read_pointer       8, Gray    fab_clk  rx_clk   Gray count, two-stage synchronizer
ack_table          8 x 48     fab_clk  rx_clk   Held words, named by commit_count
commit_count       4, Gray    fab_clk  rx_clk   Gray count, two-stage synchronizer
rx_restart         1          rx_clk   fab_clk  Level, two-stage synchronizer
fab_restart_req    1          fab_clk  rx_clk   Level, two-stage synchronizer
fab_restart_ack    1          fab_clk  rx_clk   Level, two-stage synchronizer
config_word        16         reg_clk  both     Held word, four-phase handshake per domain
config_req         1 each     reg_clk  both     Level, two-stage synchronizer
config_ack         1 each     both     reg_clk  Level, two-stage synchronizer
snapshot           per domain both     reg_clk  Held counters and status, four-phase handshake
snapshot_req/ack   1 each     both     reg_clk  Level, two-stage synchronizer
capture request    1          scan_clk fast     Level, two-stage synchronizer in the OCC
resets             1 each     pin      each     Asynchronous assertion, two-stage release
================== ========== ======== ======== ============================================

A destination takes a table entry only after its synchronized count has changed,
and then takes the newest entry, ``table[(count - 1) % 8]``. The synchronized
count passes one further register stage before it is used, so that a restart
notice launched in the same cycle as a count reset always arrives first (section
4.3).

3 Units and pipeline
====================

3.1 Units
---------

The RTL holds one module per file under ``rtl/``. The units are listed in data
flow order.

================= ========= ===============================================================
Unit              Clock     Function
================= ========= ===============================================================
mra_link_rx       rx_clk    Port registers, framing, header split, data steering
mra_crc32         rx_clk    CRC-32 of each line over header and data flits
mra_insert        rx_clk    Window check, slot reservation, SEC-DED encode, macro writes,
                            valid bits, in-order and ready pointers, ready table
mra_line_buffer   both      Nine data macros and one header macro
mra_ram_128x64    both      Wrapper of one fakeregfile_128x64
mra_apply         fab_clk   Read sequencing, SEC-DED correction, output staging
mra_hazard        fab_clk   Address match against outstanding and in-flight writes
mra_tags          fab_clk   Tag pool, tag table, write credits, completions
mra_commit        fab_clk   Outstanding count per epoch, in-order commit, ack table
mra_fab_restart   fab_clk   Fab side of the link restart and drain
mra_restart       rx_clk    Link restart sequencing and link_up
mra_ack           rx_clk    Cumulative acknowledge and window credits
mra_csr           reg_clk   Register port, configuration, counter snapshots
mra_domain_port   fast      Fast-domain end of configuration transfer, counters, snapshots
mra_occ           fast      On-chip clock controller
mra_clock_gate    fast      Integrated clock gate wrapper
mra_clock_mux     any       Clock mux wrapper
mra_sync          any       Two-stage synchronizer
mra_reset_sync    any       Reset synchronizer, asynchronous assertion
mra_gray_sync     any       Gray count synchronizer with binary output
================= ========= ===============================================================

3.2 Receive pipeline
--------------------

The link port registers sample every flit. ``mra_link_rx`` tracks how many data
flits are due and marks each data flit with its line (0 or 1 of the header flit)
and its half (flit 0 or 1). Framing errors are handled as the interface
description states.

For each header flit, ``mra_insert`` checks both headers in one cycle against the
window, the in-order sequence and the valid and reserved bits, refuses header 1
when its slot equals header 0's, and reserves the accepted slots. Each data flit
is encoded (four and a half (72,64) codewords) and written into five macros at
the line's slot, macro 4 with the half of its write mask that the flit covers.
The header word, with its (64,57) check, is written into the header macro when
the header is accepted.

``mra_crc32`` computes the header part of both lines' CRC in the header flit's
cycle and continues each line over its two data flits, one 256-bit step per data
flit. The CRC result of a line is compared in the cycle after its last data
flit. On a match the slot becomes valid, on a mismatch its reservation is
released and the error is counted.

The in-order pointer advances over valid slots, up to four slots a cycle. The
ready pointer is the slot after the last barrier at or below the in-order
pointer. Each new ready pointer value is written into the eight-entry ready
table and the Gray ready count steps once. Valid bits of slots below the
synchronized read pointer are cleared, and those slots return to the window.

3.3 Apply pipeline
------------------

``mra_apply`` reads every line below the ready pointer in order, one line per
``fab_clk`` cycle, by giving the slot to all ten macros. The macro outputs are
registered with no logic ahead of the flops. The header word is then checked and
corrected, and each data word's syndrome is computed. The next stage corrects
the data words and the check bytes, while ``mra_hazard`` compares the line's
address against every outstanding write and every line in flight after it.
A line that matches is held until the matching write completes, and the lines
behind it wait. Once a tag and a write credit are free, the line is issued from
the output registers with its tag.

A stored header with an uncorrectable error stops the pipeline before that line.
It is counted, no later line is issued, and the link restarts.

3.4 Tags and commit
-------------------

``mra_tags`` holds ``TAGS`` = ``OUTSTANDING`` + 4 tags and a table with each
tag's address and epoch entry. The tag loop (output register, completion
register and release) takes at most four cycles, so ``OUTSTANDING`` + 4 tags
keep one line per cycle flowing when every completion returns within
``OUTSTANDING`` cycles of its write.

``mra_commit`` keeps one entry per epoch in flight, ``TAGS`` entries in a ring.
An entry holds the epoch's outstanding write count, whether its barrier line has
been issued, its barrier sequence and its epoch number. The apply engine stalls
when the ring is full. An epoch is finished when its barrier has been issued and
its count is zero. In one cycle the unit commits the whole leading run of
finished epochs, writes the newest committed barrier's sequence and epoch into
the eight-entry ack table, and steps the Gray commit count once.

4 Resets and link restart
=========================

4.1 Resets
----------

Each domain has its own active-low reset input, asserted asynchronously and
released through ``mra_reset_sync``. The reset synchronizer's flops carry an
asynchronous reset. Every other flop has a synchronous reset from the
synchronizer's output or none, because no ASAP7 scan flop has an asynchronous
reset. Each reset must be held for at least four cycles of its own clock with
the clock running, so that the synchronizer output is asserted for at least two
clock edges and every synchronous reset acts. The restart and configuration
handshakes that a reset starts run after the reset ends, so they add nothing to
its length.

4.2 Link restart
----------------

The rx_clk side leads the restart with ``mra_restart``. It lowers ``link_up``,
clears the receive state (valid and reserved bits, in-order and ready pointers,
ready count, credits) and raises ``rx_restart``. The fab_clk side stops reading
when it sees ``rx_restart``, discards the lines not yet issued, waits until
every tag is free, clears its state (read pointer, commit ring, commit count),
and raises ``fab_restart_ack`` once its configuration is loaded. The rx_clk side
then lowers ``rx_restart``, the fab_clk side lowers ``fab_restart_ack``, and
when the rx_clk side sees that, its configuration is loaded and at least
``STOP_CYCLES`` (32) cycles have passed since ``link_up`` fell, it raises
``link_up``.

The fab_clk side asks for a restart by raising ``fab_restart_req`` after
``fab_rst_n`` and after a header error. It lowers the request when it sees
``rx_restart``. Each side ignores the other's Gray counts from the restart
notice until the handshake completes, and both restart from zero.

4.3 Restart notice and Gray counts
----------------------------------

A reset of one fast domain clears its Gray counts in the same cycle as it sets
its restart notice (``rx_restart`` for rx_clk, ``fab_restart_req`` for fab_clk).
The notice and the count cross in separate synchronizers, so the notice can
arrive one destination cycle after the count. Each destination therefore
delays its synchronized counts by one further register stage, and a notice
cancels any count change in that stage. A count that drops to zero on a reset is
never taken as a new entry, so no acknowledge from an old session and no stale
ready pointer is used.

4.4 Configuration transfer
--------------------------

``mra_csr`` holds the configuration word and transfers it to each fast domain
with a four-phase handshake. After any write to ``CTRL``, after ``reg_rst_n``, and
whenever a fast domain reports that its copy is not loaded, it starts a
transfer to that domain. A fast domain's copy returns to the default value and
is marked not loaded on its own reset, and the link stays down until both copies
are loaded again. A transfer in flight when ``reg_rst_n`` is asserted completes
first, because the handshake flops are not cleared while the acknowledge is
high, and the defaults then follow as a new transfer.

5 Latency budgets
=================

The latency budgets are given below. The barrier latency is defined for an
epoch whose earlier lines have all been issued, with a write credit and a tag
free and no outstanding write to its first line's address, because a backlog
ahead of it delays it by design. It runs from the ``rx_clk`` edge that samples
the barrier line's last data flit at the port to the ``fab_clk`` edge that
launches the epoch's first line on ``line_valid``, counted in ``fab_clk``
cycles. The acknowledge latency runs from the ``fab_clk`` edge that samples the
epoch's last completion to the ``rx_clk`` edge that launches its
``link_ack_valid``, counted in ``rx_clk`` cycles.

============================================ =========== ==============================
Path                                         Budget      Plan
============================================ =========== ==============================
Barrier's last flit to epoch's first write   22 fab_clk  6 rx_clk + 10 fab_clk
Last completion to acknowledge               10 rx_clk   3 fab_clk + 5 rx_clk
============================================ =========== ==============================
