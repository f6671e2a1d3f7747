.. ---------------------------------------------------------------------------
.. interface.rst : ports, formats, protocols and registers of mra
.. ---------------------------------------------------------------------------

====================================
DAWSONITE-MRA interface description
====================================

1 Overview
==========

The block ``mra`` receives line writes from the I/O hub over the mirror link on
``rx_clk``, holds them in a 128-line reorder buffer, and applies each complete
epoch to the memory fabric on ``fab_clk``. The hub learns which lines are
applied from a cumulative acknowledge and may send new lines as window credits
return. This document gives everything that is visible at the ports and
registers. Internal structure is in the design specification.

This description is of release 1.1, which is release 1.0 with ECO 1, and of
release 2.0. ECO 1 adds the counter clear of section 6.3 and raises the
revision in ``ID`` from 0x01 to 0x02. Everything else is as in release 1.0.
Release 2.0 is the speed grade at 1.25 GHz. It has the function, ports, pins,
register map and ``ID`` revision of release 1.1, and differs from it only in
the ``fab_clk`` frequency (section 2.1). Everything in this description holds
for both speed grades.

All multi-bit fields are little-endian: bit 0 is the least significant bit, and
byte n of a bus is bits 8n+7 to 8n.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=============== ===== ==================================================================
Port            Dir   Description
=============== ===== ==================================================================
fab_clk         in    Fabric clock, 1.125 GHz (888.888 ps) in releases 1.0 and 1.1,
                      1.25 GHz (800 ps) in release 2.0
rx_clk          in    Link clock, 1.0 GHz, asynchronous to fab_clk
reg_clk         in    Register port clock, 100 MHz, asynchronous to both fast clocks
scan_clk        in    Tester clock, 100 MHz, for scan shift and capture sequencing
fab_rst_n       in    Asynchronous active-low reset of the fab_clk domain
rx_rst_n        in    Asynchronous active-low reset of the rx_clk domain
reg_rst_n       in    Asynchronous active-low reset of the reg_clk domain
test_mode       in    1 selects scan shift or capture, 0 selects functional operation
scan_en         in    1 shifts the scan chains, 0 captures (only with test_mode = 1)
scan_in[N-1:0]  in    Scan chain inputs, N = ``SCAN_CHAINS`` in ``mra_pkg``
scan_out[N-1:0] out   Scan chain outputs, each driven by its chain's last flop in every mode
=============== ===== ==================================================================

2.2 Link interface (rx_clk)
---------------------------

Every link port is registered next to its pin, and is timed with 450 ps of
input or output delay from the mean clock arrival at the port registers.

==================== ===== ==========================================================
Port                 Dir   Description
==================== ===== ==========================================================
link_flit[255:0]     in    Flit, valid when link_flit_valid is 1
link_flit_valid      in    A flit is presented in this cycle
link_flit_head       in    The flit is a header flit (section 3.1)
link_up              out   The block accepts flits; flits are dropped while it is 0
link_credit[1:0]     out   Number of window credits granted in this cycle (0 to 3)
link_ack_valid       out   One-cycle pulse, the cumulative acknowledge has advanced
link_ack_seq[31:0]   out   Sequence of the last line of the newest committed epoch
link_ack_epoch[15:0] out   Epoch number of the newest committed epoch
==================== ===== ==========================================================

``link_ack_seq`` and ``link_ack_epoch`` hold their value between pulses of
``link_ack_valid``, and return to 0 while ``link_up`` is 0. All link outputs are
0 from the first ``rx_clk`` edge that an assertion of ``rx_rst_n`` reaches
(within the assertion bound of the design specification, section 10.4) to the
end of the first cycle after the reset ends (section 5).

2.3 Line write interface (fab_clk)
----------------------------------

Every line port is registered next to its pin, and is timed with 400 ps of
input or output delay from the mean clock arrival at the port registers.

================= ===== ==========================================================
Port              Dir   Description
================= ===== ==========================================================
line_valid        out   A line write is presented in this cycle
line_addr[39:0]   out   Line address
line_data[511:0]  out   Line data, byte n is line byte n
line_check[63:0]  out   SEC-DED check byte k covers data bytes 8k to 8k+7
line_tag[6:0]     out   Tag of the write, returned with its completion
line_credit       in    One write credit is returned in this cycle
line_cpl_valid    in    A write completes in this cycle
line_cpl_tag[6:0] in    Tag of the completing write
================= ===== ==========================================================

2.4 Register port (reg_clk)
---------------------------

The register port is synchronous to ``reg_clk`` and is timed with 4 ns of input
and output delay. It uses the four-phase handshake of section 6.1.

================= ===== ==========================================================
Port              Dir   Description
================= ===== ==========================================================
csr_req           in    Request, held until csr_ack rises
csr_write         in    1 for a write, 0 for a read, stable while csr_req is 1
csr_addr[11:0]    in    Register word address, stable while csr_req is 1
csr_wdata[31:0]   in    Write data, stable while csr_req is 1
csr_ack           out   Acknowledge. csr_rdata is valid and holds its value
                        while it is 1
csr_rdata[31:0]   out   Read data, 0 for a write
================= ===== ==========================================================

3 Link protocol
===============

3.1 Flits
---------

A transfer is one flit of 256 bits in a cycle with ``link_flit_valid`` = 1. A
header flit (``link_flit_head`` = 1) carries one or two line headers. Each line
header is followed by exactly two data flits of that line, the lines in the order
of their headers, so a header flit with two headers is followed by four data
flits. Idle cycles (``link_flit_valid`` = 0) may appear between any two flits.

The header flit is laid out as follows.

=============== =====================================================
Bits            Field
=============== =====================================================
127:0           Line header 0
255:128         Line header 1
=============== =====================================================

A line header holds these fields.

======== ========= =====================================================
Bits     Field     Description
======== ========= =====================================================
31:0     seq       Sequence number of the line
71:32    addr      Line address, 40 bits
87:72    epoch     Epoch number
88       present   1 when the header holds a line
89       barrier   1 for the last line of its epoch
95:90    reserved  Sent as 0, covered by the CRC, otherwise ignored
127:96   crc       CRC-32 of the line (section 3.2)
======== ========= =====================================================

Line header 0 must be present. When line header 1 is absent (``present`` = 0)
only two data flits follow. Data flit 0 of a line carries line bytes 0 to 31
and data flit 1 carries line bytes 32 to 63, link byte n holding line byte n or
n + 32.

3.2 CRC-32
----------

The CRC covers the 96 bits 95:0 of the line header followed by the 512 data
bits, 608 message bits in all, fed bit 0 first: header bits 0 to 95, then data
bits 0 to 511 (data flit 0 bit 0 is data bit 0, data flit 1 bit 0 is data bit
256). The generator polynomial is 0x04C11DB7, the register starts at all ones,
and the result is sent without reflection or final inversion. One step of the
serial definition is::

    feedback = crc[31] ^ message_bit
    crc      = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0)

A line whose CRC differs is dropped, counted in ``CRC_ERRORS``, and never
acknowledged. The hub resends it after a time-out of its own or after the next
restart.

3.3 Framing errors
------------------

The following cases are framing errors. Each is counted in ``FRAMING_ERRORS``.

* A header flit arrives while data flits of an earlier header are still due.
  Every line whose data is incomplete is ended as a CRC failure and counted in
  ``CRC_ERRORS`` as well. The new header flit is then taken normally.
* A data flit arrives when no data flit is due. It is dropped.
* A header flit has line header 0 absent. The flit is dropped.

3.4 Window and acceptance
-------------------------

The reorder buffer has 128 slots, and line ``seq`` is held in slot
``seq % 128``. The window runs from the read sequence ``R`` (the first line not
yet read by the apply engine) to ``R + 127``. A line header is accepted when all
of the following hold. A header that fails the first condition is treated as
section 3.8 gives, and one that fails any other is dropped and counted in
``DROPPED_LINES``.

* ``link_up`` is 1 in the cycle in which the header flit arrives, and that cycle
  is not one of the last four in which ``link_up`` is 1 (section 3.8).
* ``seq - R`` is below 128 (unsigned 32-bit arithmetic).
* ``seq`` is at or above the in-order sequence ``I``, the first sequence not yet
  received intact.
* Its slot is neither valid (holding a received line) nor reserved (a line with
  that slot is being received).
* For line header 1, its slot differs from the slot of line header 0 of the same
  flit.

An accepted line reserves its slot and is written as its data flits arrive. The
slot becomes valid only when the CRC passes, and a failed CRC releases the
reservation. A copy whose header flit arrives in the cycle right after the
failed line's last data flit is dropped as a copy of a reserved line. One that
arrives a cycle later or after is checked like any other header. A duplicate
or a corrupted copy therefore never overwrites a held line.

3.5 Credits
-----------

The hub may send the line with sequence ``seq`` only when ``seq`` is below the
credit limit ``L``. ``L`` is 0 when ``link_up`` rises and each credit granted on
``link_credit`` raises it by one. The block grants credits, at most three a
cycle, until ``L`` = ``R`` + ``CTRL.credit_limit`` (128 after reset), so the
whole window is granted shortly after ``link_up`` rises and every slot that the
apply engine reads is granted again.

A credit gives the right to send a sequence, not one transmission. Resending a
line whose sequence is below ``L`` (after a CRC failure, a framing error or a
drop) uses no credit. A lost line therefore never costs a credit, and the link
recovers when the line is resent.

3.6 Epochs and barriers
-----------------------

Lines carry consecutive sequence numbers from 0 after each rise of ``link_up``.
An epoch is a run of consecutive lines with one epoch number, ended by a line
with ``barrier`` = 1. Epoch numbers increase by one from epoch to epoch and wrap
at 16 bits. The epoch number is not checked by the block, and is returned with
the acknowledge.

An epoch must not be longer than ``CTRL.credit_limit`` lines (128 at most). No
line of an epoch is read before its barrier arrives, and the hub may send only
below ``L``, so a longer epoch stalls the link. The block detects the stall
when every line below ``L`` has been received, none of those from ``R`` on is a
barrier, and ``L`` stands at least ``CTRL.credit_limit`` beyond ``R``. It then
sets ``STATUS.window_error``, counts ``WINDOW_ERRORS`` once and keeps the link
up. With ``credit_limit`` = 128 this is the full window without a barrier. The
link stays stalled until software restarts it (``CTRL.link_enable`` = 0, or a
reset).

3.7 Acknowledge
---------------

An epoch commits when every line of it and of every earlier epoch has completed
on the line interface. The block then pulses ``link_ack_valid`` with
``link_ack_seq`` equal to the barrier sequence of the newest committed epoch and
``link_ack_epoch`` equal to its epoch number. Several epochs that commit close
together may be acknowledged by one pulse, which names the newest. Every line
with a sequence at or below ``link_ack_seq`` has been written to the fabric and
completed, and the hub may release it.

The acknowledge follows the last completion of the epoch within 10 ``rx_clk``
cycles.

3.8 Link restart
----------------

The block lowers ``link_up`` and restarts the link after any of these events:
an assertion of ``rx_rst_n`` or ``fab_rst_n``, an uncorrectable error in a stored
line header (section 4.3), and ``CTRL.link_enable`` = 0. The hub must stop
sending flits within 16 ``rx_clk`` cycles of ``link_up`` falling (the hub's stop
latency). ``link_up`` stays 0 for at least 32 ``rx_clk`` cycles, and until both
fast domains are out of reset, have emptied their link state and have received
the configuration, no register write is still on its way to them, and every
write already issued on the line interface has completed (except after
``fab_rst_n``, which resets the fabric side of the line interface as well).
Every flit that arrives while ``link_up`` is 0 is dropped. A flit that arrives
in one of the last four ``rx_clk`` cycles in which ``link_up`` is 1 may be
dropped, and such a drop is not counted.

When ``link_up`` rises, the hub starts again at sequence 0, with a credit limit
of 0, and resends every line that was not acknowledged. The acknowledge of the
new session starts from nothing, and no acknowledge of the old session is sent
after ``link_up`` falls.

4 Line write protocol
=====================

4.1 Writes and credits
----------------------

The block issues a line write by asserting ``line_valid`` for one cycle with the
address, data, check bytes and a tag. Each write uses one write credit. The
block holds no credit after ``fab_rst_n`` and gains one for each cycle with
``line_credit`` = 1, up to 255 unused credits. The fabric must not return more.

Lines are issued in sequence order. A line whose address equals the address of a
write still outstanding (issued and not completed) is held until that write
completes, so two writes to one address always complete in sequence order,
whether they belong to one epoch or to two.

4.2 Tags and completions
------------------------

A tag names one outstanding write. At most ``OUTSTANDING`` + 4 writes are
outstanding, and a tag is reused only after its completion. The fabric returns
exactly one completion for each write, in any order, by asserting
``line_cpl_valid`` with ``line_cpl_tag``. A completion whose tag is not
outstanding is ignored and counted in ``COMPLETION_ERRORS``. A write is
outstanding from the cycle in which ``line_valid`` presents it, so a completion
in that cycle completes it, and one in an earlier cycle does not.

The block issues one line per cycle as long as each completion returns within
``OUTSTANDING`` cycles of its write, a credit is available, and no address is
held.

4.3 Error correction
--------------------

Each 64-bit data word k (line bytes 8k to 8k+7) is protected by check byte k of
an extended Hamming (72,64) code, and the stored line header by a (64,57) code
of the same construction (section 4.4). The block corrects every single-bit
error in a stored data word and writes the corrected word with its corrected
check byte. It counts the line in ``ECC_CORRECTED`` when any of its words, or its
stored header, was corrected. A data word with a double-bit error is written as read, with its
check byte as read, so the fabric's own check still flags it, and the line is
counted in ``ECC_UNCORRECTABLE``.

A stored header with an uncorrectable error has no trustworthy address. The
block then issues nothing from that line on, counts it in ``HEADER_ERRORS`` and
restarts the link. The hub resends from the oldest unacknowledged line.

4.4 SEC-DED code
----------------

The (72,64) code is an extended Hamming code. Code positions 1 to 71 are used.
The seven check bits c[0] to c[6] sit at positions 1, 2, 4, 8, 16, 32 and 64,
and data bits d[0] to d[63] fill the other positions in ascending order
(d[0] at position 3, d[1] at 5, d[2] at 6, d[3] at 7, d[4] at 9 and so on).
Check bit c[i] is the XOR of every data bit whose position has bit i set. The
overall parity c[7] is the XOR of all 64 data bits and c[0] to c[6]. Check byte
k is {c[7], ..., c[0]}.

On reading, the syndrome s is the XOR of the stored c[6:0] with c[6:0] computed
again from the stored data, and p is the XOR of all 72 stored bits.

============== ===== ==================================================
Syndrome s     p     Action
============== ===== ==================================================
0              0     No error
0              1     c[7] is wrong, and it is corrected
1 to 71        1     The bit at position s is inverted
not 0          0     Double error, uncorrectable
72 to 127      1     Uncorrectable
============== ===== ==================================================

The (64,57) header code is built the same way over positions 1 to 63, with six
check bits at positions 1 to 32, the 57 header bits at the other positions, and
the overall parity as check bit 6. The 57 header bits are the address (bits
39:0), the epoch (bits 55:40) and the barrier flag (bit 56).

5 Reset behaviour
=================

Each domain has its own reset input, asserted asynchronously and released
through a two-stage synchronizer. Each reset must be held for at least the
length below, with its clock running. At power-up all three are asserted
together for at least the longest of these.

=========== ========= =================================================
Reset       Minimum   Cycles of its clock
=========== ========= =================================================
fab_rst_n   3.6 ns    4 at 1.125 GHz (releases 1.0 and 1.1), 4.5 at
                      1.25 GHz (release 2.0)
rx_rst_n    4 ns      4
reg_rst_n   40 ns     4
=========== ========= =================================================

The ``fab_rst_n`` minimum is a time and not a number of cycles, so one system
reset serves both speed grades.

The effect of each reset alone is listed below.

============ ==================================================================
Reset        Effect
============ ==================================================================
rx_rst_n     Clears the link receiver, the reorder state and the acknowledge
             unit. ``link_up`` falls and the link restarts (section 3.8). The
             fab_clk side stops reading, lets its outstanding writes complete,
             and then empties. The rx_clk copy of the configuration returns to
             its default and is loaded again from the register block. A
             counter clear whose request is still up is taken after the
             reset (section 7).
fab_rst_n    Clears the apply engine, tags, credits and commit state, and the
             fabric side of the line interface with them. ``line_valid`` is 0
             from the first ``fab_clk`` edge that the assertion reaches
             (within the assertion bound of the design specification, section
             10.4). The link restarts. The fab_clk copy of the configuration
             is loaded again from the register block. A counter clear whose
             request is still up is taken after the reset (section 7).
reg_rst_n    Returns the configuration registers to their defaults and clears
             the register port. Traffic continues. A configuration transfer in
             flight completes in each fast domain that has seen its request,
             and the defaults then reach the fast domains as a normal
             transfer, so neither sees a mixed word. A counter clear not yet
             taken by a domain is lost there (section 7).
============ ==================================================================

A reset ends when the domain's reset synchronizer has released it, which is
taken as the third rising edge of the domain's clock after the reset input
rises (two synchronizer stages and one edge for the release to meet a setup
window). A transfer sampled at that edge may or may not be taken. One sampled
at any later edge is taken, under the rules of its port. In the first cycle
after a reset ends, the port behind it behaves as follows. ``link_up`` and
``link_credit`` are 0 and a flit is dropped. ``line_valid`` is 0, a
``line_credit`` pulse is counted, and a completion is ignored and counted as in
section 4.2 because no tag is outstanding. A register request with ``csr_req``
= 1 is accepted and acknowledged normally. No port accepts a transfer while the
logic behind it is in reset.

6 Registers
===========

6.1 Register access
-------------------

A register access is a four-phase handshake on ``reg_clk``. The requester raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable. The block
performs the access and raises ``csr_ack``, with ``csr_rdata`` valid for a read,
within four cycles. The requester then lowers ``csr_req`` and the block lowers
``csr_ack`` in the next cycle. A new request may start once ``csr_ack`` is 0.
``csr_addr`` is a word address. Reads of unmapped addresses return 0 and writes
to them, or to read-only registers, are ignored and acknowledged.

6.2 Register map
----------------

The registers are listed below. Counters are 16 bits wide, saturate at 0xFFFF,
are cleared by the reset of the domain that counts them and by
``CTRL.clear_counters`` (section 6.3), and are read as a snapshot that is at most
0.1 us old, as are ``STATUS`` bits 0 to 3. The snapshot of a fast domain is
also taken while that domain is in reset. While a reset lasts, a read made 0.1
us or more after its assertion therefore returns 0 for every counter of that
domain and shows it restarting in ``STATUS`` (bit 1 for ``rx_rst_n``, bit 2 for
``fab_rst_n``) with ``link_up`` 0. After ``reg_rst_n`` alone a counter, or
``STATUS`` bits 0 to 3, can read 0 for up to 0.1 us, until the first snapshot
arrives.

======= ================== ===== ============ ======================================================
Address Name               Type  Reset        Description
======= ================== ===== ============ ======================================================
0x000   ID                 RO    0x4D52_4102  Block identifier and revision (0x02)
0x001   CTRL               RW    0x0000_8003  Bit 0 link_enable, bit 1 apply_enable,
                                              bit 2 clear_counters (write 1 to clear, reads 0),
                                              bits 15:8 credit_limit (1 to 128; 0 reads as 128).
                                              Other bits read 0, and writes to them are ignored
0x002   STATUS             RO    0            Bit 0 link_up, bit 1 rx_restarting,
                                              bit 2 fab_restarting, bit 3 window_error,
                                              bit 4 config_pending
0x010   CRC_ERRORS         RO    0            Lines dropped for a CRC failure (rx_clk)
0x011   FRAMING_ERRORS     RO    0            Framing errors (rx_clk)
0x012   DROPPED_LINES      RO    0            Lines outside the window, duplicates, refused (rx_clk)
0x013   WINDOW_ERRORS      RO    0            Stalls with no barrier in the granted window (rx_clk)
0x014   RESTARTS           RO    0            Link restarts since the rx_clk reset or clear (rx_clk)
0x018   ECC_CORRECTED      RO    0            Lines with a corrected data or header word (fab_clk)
0x019   ECC_UNCORRECTABLE  RO    0            Lines with an uncorrectable data word (fab_clk)
0x01A   HEADER_ERRORS      RO    0            Uncorrectable stored headers (fab_clk)
0x01B   COMPLETION_ERRORS  RO    0            Completions with no outstanding tag (fab_clk)
0x01C   LINES_APPLIED      RO    0            Line writes issued, low 16 bits, wrapping (fab_clk)
0x01D   EPOCHS_COMMITTED   RO    0            Epochs committed, low 16 bits, wrapping (fab_clk)
======= ================== ===== ============ ======================================================

``CTRL.link_enable`` = 0 holds ``link_up`` at 0 and restarts the link when it is
set again. ``CTRL.apply_enable`` = 0 stops the apply engine before its next read.
Lines already read are still issued, and the hub stalls once the window fills.
A write to ``CTRL`` reaches both fast domains through one configuration transfer.
``STATUS.config_pending`` is 1 while a transfer has not been taken by both.

6.3 Clearing the counters
-------------------------

A write to ``CTRL`` with bit 2 (``clear_counters``) set clears every counter of
the register map, from ``CRC_ERRORS`` to ``EPOCHS_COMMITTED``, while traffic
runs. No link restarts. The other ``CTRL`` fields take the written value as in
any ``CTRL`` write, and bit 2 always reads as 0.

The clear travels with the configuration transfer that carries the write. Each
fast domain takes the transfer at a rising edge of its own clock, and at its
next rising edge every counter of that domain loads 0 in place of its count.
Events of the cycle that ends at that edge are not counted, and events of every
later cycle are. A saturated counter and a wrapping counter are cleared alike.
With both fast domains out of reset, the two clear independently, a few
nanoseconds apart.

Software reads the counters through snapshots (section 6.2), so a read shortly
after the write can still return a count taken before the clear. The times
below are counted in ``reg_clk`` cycles from the edge at which the block
accepts the write, which is the edge after which ``csr_ack`` rises. They hold
with both fast domains out of reset and their clocks at the frequencies of
section 2.1, at either speed grade.

=================================================== ============================
Event                                               ``reg_clk`` cycles after the
                                                    write is accepted
=================================================== ============================
Transfer starts, none in flight                     1
Transfer starts, one already in flight              6 at most
Counters of both domains cleared                    7 at most
Read sure to return only events after the clear     20 and later
=================================================== ============================

A read that the block accepts 20 or more ``reg_clk`` cycles after it accepted
the write returns, for each counter, the number of events counted after that
counter's domain cleared it. An earlier read may return either that number or
the count of a snapshot taken before the clear.

``clear_counters`` is held in the register block from the write until a transfer
carries it. A later ``CTRL`` write with bit 2 = 0 does not cancel it, and
writes of 1 that are accepted before one transfer starts share one clear. A
write of 1 that is accepted after a transfer has started is carried by the next
transfer, and so clears the counters once more.

7 Outcomes where requests meet
==============================

The outcome is fixed wherever two requests can meet on one address or resource.

================================================ =====================================================
Case                                             Outcome
================================================ =====================================================
Two headers in one flit name one slot            Header 0 is taken as usual, header 1 is dropped
A copy of a held or reserved line arrives        Dropped, and the held line is kept
Two writes to one address in one epoch           Issued and completed in sequence order
Two writes to one address in different epochs    Issued and completed in sequence order
A completion and a write issue in one cycle      Both take effect, and a tag freed in cycle t is
                                                 reused no earlier than cycle t + 1
A credit return and a credit use in one cycle    Both take effect
A register write and a fast-domain reset         The domain takes the new value after its reset.
                                                 A write accepted before the reset ends is in
                                                 force in both fast domains before ``link_up``
                                                 rises
A register write during a transfer               The new value follows as the next transfer
A header error and a completion in one cycle     The completion is counted, and the restart waits
                                                 for the remaining writes
A flit while link_up is 0                        Dropped, not counted
A counted event and a counter clear in one cycle The counter holds 0 at the end of that cycle,
                                                 so the event is lost. Reads follow section 6.3.
A counter clear and a saturated counter          The counter loads 0 and counts again
A counter clear and a link restart by the same   The restart is counted after the clear, so
``CTRL`` write (link_enable 0)                   ``RESTARTS`` reads 1
A counter clear and a fast-domain reset          The reset clears the domain's counters. A domain
                                                 that finds the request still up when its reset
                                                 ends takes it as the reset ends and clears before
                                                 an event of its first cycle after the reset
                                                 reaches a counter, so every event after the reset
                                                 is counted.
A counter clear while a fast domain is held in   The clear may wait for that reset to end, since
reset                                            a transfer requested before or during the reset
                                                 (including the reload that the reset itself can
                                                 start) holds the next one back. It then reaches
                                                 the running domain within 7 ``reg_clk`` cycles of
                                                 the end of the reset.
A counter clear and ``reg_rst_n``                A clear whose transfer has not started is lost. A
                                                 transfer in flight is taken by each fast domain
                                                 that had seen its request, and may be lost in the
                                                 other. Software writes the bit again after reset.
Two ``CTRL`` writes, the first with              The writes are merged. One transfer carries the
clear_counters, before its transfer starts       second write's fields and one clear, and the first
                                                 write's other fields never reach the fast domains.
A counter read and a clear in flight             The read returns the count before or after the
                                                 clear, and only after it from 20 ``reg_clk``
                                                 cycles after the write (section 6.3)
================================================ =====================================================
