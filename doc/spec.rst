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

Releases 1.0 and 1.1 run ``fab_clk`` at 1.125 GHz. Release 1.1 is release 1.0
with ECO 1 (sections 4.6 and 9). Release 2.0 is the function of release 1.1
implemented again from RTL with ``fab_clk`` at 1.25 GHz, as a drop-in for
release 1.1 (section 10). The figures of runs in sections 6 to 9 are those of
releases 1.0 and 1.1, with ``fab_clk`` at 888.888 ps.

2 Clocking
==========

2.1 Clocks
----------

The block has four clocks, listed below with their loads. The periods are those
of release 2.0. Releases 1.0 and 1.1 run ``fab_clk`` at 888.888 ps and the
other clocks at the same periods (section 10.1).

========= ========== ============ ====================================================
Clock     Period     Uncertainty  Reaches
                     setup / hold
========= ========== ============ ====================================================
fab_clk   800 ps     25 / 8 ps    Apply, hazard, tags, commit, macro read ports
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
and a clock mux (``mra_clock_mux``) that selects ``scan_clk`` when ``test_mode``
and ``scan_en`` are both 1. The gate is open whenever ``test_mode`` = 0.

In capture, a capture request is the first rising edge of ``scan_clk`` after
``scan_en`` falls. A flop on ``scan_clk`` holds the inverse of ``scan_en``, which
rises on the capture request. Two flops on the raw fast clock synchronize it
together with ``scan_en``. A two-bit count steps while the synchronized request
is 1 and the count is below two, and a flop that follows the count's step
enable opens the gate, so the gate enable comes from a flop and is high for
exactly two fast cycles. The count is held clear while the synchronized
``scan_en`` is 1, so it counts only once per capture window. The test enable of
the OCC's own gate is tied low. In capture the fast domain therefore receives
only its two fast pulses, while the reg_clk domain receives the ``scan_clk``
edge.

The tester keeps ``scan_clk`` low for at least 20 ns around each edge of
``scan_en``, and the gate is closed then, so the OCC's output mux switches only
between two low inputs. The OCC control flops run on the raw fast clock and stay
off the scan chains, as do the reset synchronizers.

2.4 Clock domain crossings
--------------------------

Only the signals below cross between clocks. Each Gray count steps at most once
per cycle of its source clock.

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
config_busy        1          reg_clk  rx_clk   Level, two-stage synchronizer
snapshot           per domain both     reg_clk  Held counters and status, four-phase handshake
snapshot_req/ack   1 each     both     reg_clk  Level, two-stage synchronizer
capture request    1          scan_clk fast     Level, two-stage synchronizer in the OCC
resets             1 each     pin      each     Asynchronous assertion, two-stage release
================== ========== ======== ======== ============================================

A destination takes a table entry only after its synchronized count has changed,
and then takes the newest entry, ``table[(count - 1) % 8]``. The ready table
writes each entry in ``rx_clk`` one cycle before its count steps, and the ack
table writes each entry in ``fab_clk`` on the edge that steps its count. With
one step a cycle at most and eight entries, an entry is rewritten no sooner
than eight source cycles after it is written. A ready table entry therefore
holds for seven ``rx_clk`` cycles after the step that names it, and an ack
table entry for eight ``fab_clk`` cycles.

The synchronized count passes one further register stage before it is used, so
that a restart notice launched in the same cycle as a count reset always
arrives first (section 4.3). The entry is read at the fourth destination edge
after the first synchronizer flop takes the new count: two synchronizer
stages, the delay stage, and the register that takes the entry (the ready
pointer in ``mra_apply``, the link outputs in ``mra_ack``). Every path between
``fab_clk`` and ``rx_clk`` is bounded to 800 ps, and the first synchronizer
flop takes the new count at the first destination edge after it arrives, or at
the next when it resolves late. The latest read thus falls 800 ps and five
destination cycles after the step. The earliest read falls three destination
cycles after the step, when the entry, bounded to the same 800 ps, is already
in place. The times of both speed grades are given below. In releases 1.0 and
1.1 the bound was 888.888 ps.

============ ================ =========== ============================ ==========
Table        fab_clk period   Entry holds Latest read after the step   Margin
             and bound        after the
                              step
============ ================ =========== ============================ ==========
ready_table  800 ps           7.0 ns      0.8 + 5 x 0.8 = 4.8 ns       2.2 ns
ready_table  888.888 ps       7.0 ns      0.889 + 5 x 0.889 = 5.33 ns  1.67 ns
ack_table    800 ps           6.4 ns      0.8 + 5 x 1.0 = 5.8 ns       0.6 ns
ack_table    888.888 ps       7.11 ns     0.889 + 5 x 1.0 = 5.89 ns    1.22 ns
============ ================ =========== ============================ ==========

The times count from the clock pins. Each fast tree's insertion delay is at most
350 ps (section 8.1), so the difference between the two trees moves a margin by
less than 350 ps, which is less than the smallest margin. Each entry is stable
when it is read at either speed grade. The ack table keeps the smaller margin,
because its entries last eight of the faster cycles while the slower clock reads
them, so no register stage may be added between the synchronized commit count
and the read of the ack table.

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

The receive pipeline has fixed stages in ``rx_clk``. The port registers sample
every flit, and a flit is taken only while ``link_up`` is 1, so a flit that
arrives while the link is down never reaches the framing logic. In the next
cycle ``mra_link_rx`` registers the header fields or the data flit's line and
half, ``mra_crc32`` registers the message part of the flit, and ``mra_insert``
registers the flit's four and a half (72,64) codewords. A header is checked and
its slot reserved in the cycle after the framing stage. A data flit is written
into the line buffer from the framing stage, with the slot and write enable
taken from the line registers that the header check wrote. The CRC state steps
in the stage after framing, and the comparison with the received CRC sets the
valid bit or releases the reservation one cycle later. The in-order pointer
moves in the next cycle, the ready pointer and its table entry in the cycle
after, and the Gray ready count one cycle after the entry. The barrier line's
last data flit thus steps the ready count six ``rx_clk`` cycles after the edge
that sampled it at the port.

The header fields of the framing stage are loaded whenever the port register
holds a flit marked as a header, because they are used only in the cycle in
which the header is taken, so their wide load enable comes straight from a port
flop. The header macro has one write port and a header flit can carry two
headers, so each stored header word is written together with the first data
flit of its line, at the same slot. A line whose header is refused writes
nothing.

Half 0 of a line (data flit 0) is codeword bits 287 to 0 and half 1 codeword
bits 575 to 288. Data macros 0 to 3 are written only by half 0 and macros 5 to 8
only by half 1, with every write mask bit set. Macro 4 is written by both, its
low 32 bits from the top of half 0 and its high 32 bits from the bottom of half
1, with the write mask selecting the half. The write data of every macro thus
needs no multiplexer.

A header flit that arrives while data flits are due ends every line of the
earlier header flit whose data is incomplete. The reservations of those lines
are released in the same cycle in which the new header flit is checked, so a
replay of a cut-short line in that very flit is accepted. A header flit that
both arrives early and has line header 0 absent counts two framing errors.

Each line is counted in one counter at most. A refused header (outside the
window, below the in-order sequence, a busy slot, or header 1 naming header 0's
slot) counts in ``DROPPED_LINES``. Its data flits are consumed for framing but
neither written nor checked, so a refused line never counts in ``CRC_ERRORS``.
``CRC_ERRORS`` counts accepted lines whose CRC differs and accepted lines cut
short by a framing error.

The insert unit keeps the full 32-bit read sequence ``R``. It extends the
synchronized 8-bit Gray read pointer by the distance between the two, at most
four slots a cycle, and clears the valid bits of exactly those slots in the
same cycle, so the window check and the valid bits always agree. The read
pointer advances at most three slots in one ``rx_clk`` cycle at either speed
grade, because one ``rx_clk`` cycle and the crossing bound of 800 ps (888.888
ps in releases 1.0 and 1.1) hold at most three ``fab_clk`` steps, so the limit
of four never holds ``R`` back. The window test ``seq - R < 128`` compares the
upper 25 bits of ``seq`` with those of ``R`` when the low seven bits of ``seq``
are at or above those of ``R``, and otherwise with a registered copy of the
upper bits of ``R`` plus one, so no 32-bit subtraction lies in the path. The
test ``seq >= I`` uses eight bits, because both lie within 128 of ``R``.

The 128 slots form 16 groups of eight. In one ``rx_clk`` cycle the in-order
pointer ``I`` passes the valid slots from ``I`` to the end of its group and,
when it reaches that end, every following group whose eight slots are all
valid, so any run of received lines is passed within two cycles. ``I`` never
passes ``R + 128``, where the slots of unread lines come round again. ``R``'s
group is never passed whole, and within it ``I`` stops at ``R``'s slot once
``I`` lies eight or more beyond ``R``.

The ready pointer is the slot after the last barrier at or below the in-order
pointer. The ready stage, one cycle after ``I`` moves, finds the last barrier in
the range that ``I`` passed from the barrier bits: those of the passed slots of
the first group, then, for the whole groups, a barrier flag and the offset of
the last barrier of each group. The barrier bit of a passed slot does not
change until its line is read, which is after the ready pointer passes it, so
the stage can read the bits a cycle after ``I`` passed them. Each new ready
pointer value is written into the eight-entry ready table and the Gray ready
count steps once.

The six cycles from the barrier line's last data flit to the ready count hold
when the barrier line is the last of its epoch to arrive. The last data flit of
any earlier line comes at least two cycles before the barrier's, and ``I``
passes that line and every valid line behind it within two cycles of its valid
bit, so ``I`` stands at the barrier's slot when the barrier's valid bit is set.
A line that fills a gap behind which the barrier already waits steps the ready
count at most seven cycles after its own last data flit, whatever the number of
lines between them.

An epoch longer than ``CTRL.credit_limit`` stalls the link, and the stall is
detected from the credit limit ``L`` of the acknowledge unit, ``R``, the
ready pointer, and ``I`` registered once more beside the ready pointer. The
error is raised when ``L - R`` is at least ``CTRL.credit_limit``, ``I`` has
reached ``L``, and the ready pointer equals ``R``, each distance taken in eight
bits because it lies between 0 and 128. The registered ``I`` covers the same
lines as the ready pointer, so a barrier that ``I`` has just passed is never
mistaken for its absence. With a ``credit_limit`` of 128 this is the full
window without a barrier. ``STATUS.window_error`` stays set until the next link
restart, and ``WINDOW_ERRORS`` counts once per occurrence.

3.3 Apply pipeline
------------------

The apply pipeline has four line stages. The macro register captures the ten
macro outputs in every cycle, with no logic ahead of it. The check stage takes
the oldest waiting line, checks and corrects the header word and every data
word in one cycle, and compares the line's address with the outstanding writes.
The issue stage holds the corrected line until it can be issued. The line port
registers drive ``line_*``. The macro output of a read is valid in the next
cycle, and the line reaches ``line_valid`` four cycles after the read.

A read is started in the cycle in which ``read_enable`` is 1. ``read_enable``
is 1 when the read sequence differs from the ready pointer, ``apply_enable`` is
1, no restart is in progress or announced, the commit ring has a free entry and
the skid has room for every line in flight. ``read_slot`` is the low seven bits
of the read sequence register, so the macro address comes straight from a flop.

The issue stage is held when its line waits for a write to the same address,
for a write credit, for a tag, or for a ring entry (a line that opens an epoch).
The hold is a flop, computed one cycle early from the next state of each of
these conditions, so the enables of the wide stages fan out from a register. A
hold freezes the check stage input and the issue stage together. Lines already
read when a hold begins go into a two-entry skid between the macro register and
the check stage. A read is made only when the skid and the macro register can
take every line in flight should the hold last, which allows one read per cycle
while nothing is held. No line already read is ever dropped, except by a link
restart. The macro output is never assumed to hold its value between reads.

The address is compared as read, in the same cycle as the header check, against
every outstanding write and against the line in the issue stage. When the
header word shows any error (a non-zero syndrome or a parity error), the line
instead waits until no write is outstanding, which are the writes outstanding
when it arrived, because no write can issue while it holds the issue stage.
This costs time only on a header error, and keeps the check stage one cycle
long. The line keeps a vector of the tags it waits for, and each completion
clears its bit.

A line counts once in ``ECC_CORRECTED`` when any of its data words or its header
word had a corrected single-bit error, including an error in ``c[7]`` or in the
header's overall parity bit. A line counts once in ``ECC_UNCORRECTABLE`` when
any data word had an uncorrectable syndrome. Both events are raised in the
cycle the line is issued, so a line discarded by a restart is not counted.

A header word with an uncorrectable error holds the line in the issue stage.
``HEADER_ERRORS`` counts it once, ``fab_restart_req`` rises, reading stops, and
no later line is issued. The lines before it have been issued already, because
the issue stage takes lines in order.

The data registers of the issue stage and of the line ports load without a
reset. ``line_addr``, ``line_data``, ``line_check`` and ``line_tag`` follow the
issue stage in every cycle and are valid only while ``line_valid`` is 1.
``CTRL.apply_enable`` = 0 stops new reads, and lines already read are issued.

The ready count passes ``mra_gray_sync`` and one delay register, which is held
at zero while a restart is announced or in progress. When the delayed count
differs from the count last taken, the ready pointer register takes
``ready_table[(count - 1) % 8]``. From the ``rx_clk`` edge that steps the ready
count to the ``fab_clk`` edge that raises ``line_valid`` of the epoch's first
line, an idle pipeline takes 7 to 8 ``fab_clk`` cycles: two synchronizer
stages, the delay stage, the ready pointer, the read, the macro register, the
check stage and the issue stage. The read pointer steps once per read, and its
Gray value is registered. The 32-bit sequence used by the acknowledge counts
issued lines from zero after each restart, which equals the read sequence of
each line because lines issue in read order.

3.4 Tags and commit
-------------------

``line_credit``, ``line_cpl_valid`` and ``line_cpl_tag`` are registered at the
ports. The credit counter is eight bits wide. It rises by one for each credit
and falls by one for each issue, both in one cycle allowed, and it saturates at
255. Credits are kept across a link restart, because only ``fab_rst_n`` resets
the fabric side of the line interface.

``mra_tags`` holds ``TAGS`` = ``OUTSTANDING`` + 4 tags. The tag pool is the
complement of the outstanding-tag bits, and a registered ``next_tag`` holds the
lowest free tag, computed from the next state of the outstanding bits. A
completion clears its tag's bit in the cycle after the port register captures
it, and the tag can be issued from the cycle after that, so a tag freed in
cycle t is offered from cycle t + 1. A completion whose tag is not outstanding,
including a tag at or above ``TAGS``, changes nothing and is counted in
``COMPLETION_ERRORS``. A completion does not match a tag allocated in the
previous cycle, because the port register took it at the edge that launched
that tag's write onto ``line_valid``, so it came before the write. The tag
table holds, per tag, the outstanding bit, the 40-bit address for the hazard
compare and the index of the line's commit ring entry.

The tag loop is ``OUTSTANDING`` + 3 cycles when every completion returns
exactly ``OUTSTANDING`` cycles after its ``line_valid``: the completion port
register, the release into ``next_tag``, and the line port register of the next
write with that tag. ``TAGS`` = ``OUTSTANDING`` + 4 tags therefore keep one
line per cycle flowing with one tag to spare.

``mra_commit`` keeps a ring of ``TAGS`` entries, one per epoch in flight. An
entry holds a valid bit, the epoch's outstanding write count, a barrier-issued
bit, and the barrier line's 32-bit sequence and 16-bit epoch, which are written
when the barrier line issues. The first line after a barrier (or after a
restart) opens the entry at the tail. An issue and a completion may change one
entry's count in the same cycle. A line that opens an entry waits in the issue
stage when the tail entry is in use. The entry that the tail offers next is
valid only when every other entry is, and it is then the head. The free-entry
flag therefore counts a finished head entry as free in the cycle that commits
it.

From the edge at which the port register captures an epoch's last completion,
the commit count steps on the third ``fab_clk`` edge. On the first edge the
entry's count is decremented and its finished flag is registered. On the second
edge the whole leading run of finished entries is committed in one step (the
search wraps once around the ring, and a full ring of finished epochs commits
at once), and the newest committed entry is registered. On the third edge its
``{epoch, seq}`` is written into ``ack_table[count % 8]`` and the Gray commit
count steps. The count therefore never names an entry that is not yet written.

3.5 Acknowledge and credits
---------------------------

The commit count passes two synchronizer flops and the delay stage of section
4.3, and the index of the newest entry, ``(count - 1) % 8``, is registered
beside the delay stage so that the 48-bit table select comes from flops. In the
next cycle the newest ack table entry is registered into the link outputs, with
``link_ack_valid`` high for that one cycle. From the ``fab_clk`` edge that steps
the commit count, the acknowledge is launched by the fourth ``rx_clk`` edge, or
the fifth when the first synchronizer flop resolves late. With the fab_clk
side's three cycles (2.4 ns at 1.25 GHz, 2.7 ns at 1.125 GHz) the acknowledge
follows the last completion within eight ``rx_clk`` cycles, nine in the late
case, at either speed grade. No acknowledge is sent in the first cycle with
``link_up`` at 0, and ``link_ack_seq`` and ``link_ack_epoch`` are 0 from that
cycle until the next acknowledge.

The acknowledge unit keeps the credit limit ``L`` and its target
``R + CTRL.credit_limit`` modulo 512, because their distance stays between -127
and 128. The target is registered, so it lags ``R`` by one cycle. Credits are
granted only while ``link_up`` is 1 in the current and the next cycle, so the
first credit follows the cycle in which ``link_up`` rises and no credit is
granted in the cycle in which it falls. ``L`` returns to 0 whenever the link is
down. A ``credit_limit`` of 0 or above 128 is stored as 128 when ``CTRL`` is
written. ``L`` also goes to the insert unit for the window error (section 3.2).

4 Resets and link restart
=========================

4.1 Resets
----------

Each domain has its own active-low reset input, asserted asynchronously and
released through ``mra_reset_sync``. The reset synchronizer's flops carry an
asynchronous reset. Every other flop has a synchronous reset from the
synchronizer's output or none, because no ASAP7 scan flop has an asynchronous
reset. Each reset must be held, with its clock running, for at least the minimum
of the interface description: 3.6 ns for ``fab_rst_n`` at either speed grade
(four cycles at 1.125 GHz, 4.5 at 1.25 GHz), and four cycles of its clock for
``rx_rst_n`` and ``reg_rst_n``. The synchronizer output is then asserted for at
least two clock edges and every synchronous reset acts. The constraints bound
each reset pin to that length less one period of its domain (section 10.4). The
restart and configuration handshakes that a reset starts run after the reset
ends, so they add nothing to its length. In ``test_mode`` the output of
``mra_reset_sync`` follows its reset pin directly, so the tester controls the
reset of every domain in shift and capture.

4.2 Link restart
----------------

The rx_clk side leads the restart with ``mra_restart``, which has three states.
In ``UP`` the link is up. A synchronized ``fab_restart_req`` or
``CTRL.link_enable`` = 0 moves it to ``NOTICE``, which lowers ``link_up`` and
raises ``rx_restart``. ``NOTICE`` waits for a synchronized ``fab_restart_ack``
with ``fab_restart_req`` low, so an acknowledge left over from before a
``fab_rst_n`` is never taken, and then moves to ``RELEASE``, which lowers
``rx_restart``. ``RELEASE`` returns to ``NOTICE`` if ``fab_restart_req`` rises
again. It raises ``link_up`` once ``fab_restart_ack`` is low, at least
``STOP_CYCLES`` (32) cycles have passed since ``link_up`` fell, the rx_clk copy
of the configuration is loaded, the synchronized configuration busy flag
(section 4.4) is low and ``CTRL.link_enable`` is 1. The count starts at the
first edge after ``link_up`` falls, so a restart whose other conditions are all
met first keeps ``link_up`` at 0 for ``STOP_CYCLES`` + 1 = 33 ``rx_clk``
cycles. A header error with no write outstanding is such a restart: the
handshake takes fewer cycles than the count, and the configuration stays
loaded. ``rx_rst_n`` starts
the unit in ``NOTICE``, so the reset value of ``rx_restart`` is 1 in the cycle
that clears the counts.

The receive state (valid and reserved bits, read, in-order and ready pointers,
ready count, credits and the acknowledge) is held clear in every state but
``UP``, and also in the first cycle in which a synchronized ``fab_restart_req``
is seen. ``RESTARTS`` counts each entry into ``NOTICE`` after the rx_clk reset,
and the restart that the reset itself starts is not counted.
``STATUS.rx_restarting`` is 1 in every state but ``UP``.

The fab_clk side follows with ``mra_fab_restart``, which has six states. ``RUN``
is normal operation. ``REQUEST`` drives ``fab_restart_req`` and is entered on
``fab_rst_n`` (the reset value of the request is 1) and on a header error.
``DRAIN`` is entered when the synchronized ``rx_restart`` is seen, from ``RUN``
or ``REQUEST``. In ``DRAIN`` no line is read or issued, every line read but not
issued is discarded, and completions are processed until every tag is free. A
one-cycle ``EMPTY`` state then clears the read sequence and read pointer, the
ready count and ready pointer, the commit ring, the issue sequence and the
commit count. ``LOAD`` waits for the fab_clk copy of the configuration, and
``ACK`` drives ``fab_restart_ack`` until the synchronized ``rx_restart`` falls,
after which the side returns to ``RUN`` and takes the ready count afresh from
zero. No line is issued from the cycle in which the restart notice is first
seen until the side is back in ``RUN``.

4.3 Restart notice and Gray counts
----------------------------------

A reset of one fast domain clears its Gray counts in the same cycle as it sets
its restart notice (``rx_restart`` for rx_clk, ``fab_restart_req`` for fab_clk).
The notice and the count cross in separate synchronizers, so the notice can
arrive one destination cycle after the count. Each destination therefore
delays its synchronized counts by one further register stage, and a notice
cancels any count change in that stage. A count that drops to zero on a reset
is never taken as a new entry, so no acknowledge from an old session and no
stale ready pointer is used.

4.4 Configuration transfer
--------------------------

``mra_csr`` keeps one held word and transfers it to both fast domains at once,
with one request and one acknowledge per domain. A transfer starts when one is
pending and both handshakes are idle (request low, synchronized acknowledge
low), and the held word is loaded only then. A transfer is made pending by a
write to ``CTRL``, by ``reg_rst_n``, and by a snapshot that shows a fast domain's
copy not loaded. The snapshots run continuously (section 4.5), so a fast domain
that was reset is reloaded within about 0.2 us of the end of its reset, and
the link stays down until both copies are loaded. ``STATUS.config_pending`` is
1 while a transfer is pending, requested or not yet acknowledged back.

``reg_rst_n`` clears the request flops but never the held word. A fast domain
that has already seen a request therefore still copies a whole word, and its
acknowledge reaches reg_clk within the minimum reset length of four ``reg_clk``
cycles. No new transfer starts until that acknowledge has dropped, and the
defaults then follow as a new transfer, so neither domain sees a mixed word.
Clearing the request on reset also keeps a random power-up state from loading
a random word into a fast domain.

``mra_csr`` also keeps a busy flag, ``config_busy``, which is 1 from the edge
that accepts a ``CTRL`` write, or that finds a fast domain's copy not loaded,
until both acknowledges of the last transfer have dropped. It rises no later
than the request of any transfer, is 1 in reset, and falls one cycle after the
last acknowledge is seen low. It crosses to ``rx_clk`` through a two-stage
synchronizer (``u_busy_sync`` in ``mra_restart``), and ``link_up`` rises only
with it low. A fast domain that leaves reset takes the word of the transfer
then under way, which can be older than a write accepted during the reset, so
without the flag the link could rise before that write arrived. With it, a
``CTRL`` write accepted before a fast domain's reset ends is in force in both
fast domains before ``link_up`` rises.

A fast domain copies the word when it sees the request rise with its
acknowledge low, marks its copy loaded and raises its acknowledge. On its own
reset its copy returns to 0x8003, is marked not loaded and its acknowledge
falls. A request that is still high after that reset is taken again.

4.5 Counters and snapshots
--------------------------

Each fast domain counts its own events in ``mra_domain_port``, in 16-bit
counters that saturate, except ``LINES_APPLIED`` and ``EPOCHS_COMMITTED``, which
wrap. An event input may add more than one in a cycle (two CRC errors, two
dropped lines, or several committed epochs). ``mra_csr`` requests a snapshot
from each fast domain again as soon as the previous handshake has ended. The
fast domain copies its counters and status bits into held registers when it
sees the request and acknowledges, and ``mra_csr`` copies the held registers
once it sees the acknowledge. The fast domain's side of the handshake has no
reset and runs on while the domain is in reset, so a snapshot taken then holds
the cleared counters, the status of a domain in reset (restarting, and on
``rx_clk`` with ``link_up`` 0) and its copy marked not loaded, which makes a
transfer pending at once. One round takes about six ``reg_clk`` cycles, so
every snapshot is less than 0.1 us old when it is read. The reg_clk copies are
cleared by ``reg_rst_n``, so a counter read within about 0.1 us after
``reg_rst_n`` alone can return 0 until the next snapshot arrives.

``mra_csr`` raises ``csr_ack`` in the cycle after it first sees ``csr_req`` and
lowers it in the cycle after ``csr_req`` falls, with ``csr_rdata`` returning to
0 then.

4.6 Counter clear (ECO 1)
-------------------------

Release 1.1 adds ``CTRL.clear_counters`` (interface description, section 6.3)
as an ECO on the routed database of release 1.0. The RTL of release 1.0 stays
as it is, and the change is a patch that the build applies to a copy.

In ``mra_csr``, bit 2 of the control register is a held request. A write with
bit 2 = 1 sets it, and it is cleared at the edge that loads the held word for a
transfer, unless a write with bit 2 = 1 is accepted at that same edge. Bit 2 of
the held word carries it to both fast domains, and ``CTRL`` reads the bit as 0.
The revision byte of ``ID`` is 0x02.

In ``mra_domain_port``, a new flop ``counter_clear`` is loaded with bit 2 of the
held word at the edge at which the domain copies the word (request seen,
acknowledge low), and is 0 at every other edge and in reset. While it is 1,
every counter of the domain loads 0 at the next edge in place of its sum. The
flop reads the held word under the same qualification as the configuration
copy, so its crossing is the held-word scheme of section 2.4. A domain whose
reset ends with the request still up copies the word as its reset ends, as in
release 1.0, and so clears once more, before an event of its first cycle after
the reset reaches a counter.

The three new flops (the held request in ``mra_csr`` on ``reg_clk``, and
``counter_clear`` in each fast domain) are scan flops like every other. Each
joins a chain of its own domain next to a flop that it lies beside, and no
chain grows past 400 flops. The held word's bit 2 is a fourth new flop, on the
clock gate of the other held word bits.

The times of the interface description follow from the handshakes. With the
write accepted at ``reg_clk`` edge 0, a transfer starts at edge 1 when none is
in flight. A transfer that started at edge 0 raises its acknowledges within
4 ns, which reach ``mra_csr`` through two synchronizer stages after edge 2. The
request falls at edge 3, the acknowledges fall within 4 ns and are seen low
after edge 5, so the next transfer starts at edge 6 at the latest. A fast domain
sees the request after two or three of its edges, copies the word at the next
and clears at the one after, within five cycles (5 ns at ``rx_clk``), so both
domains are clear before edge 7. A snapshot round starts every six ``reg_clk``
cycles and captures within 4 ns of its start, so the first round that starts
after the clear starts by edge 12 and is copied at edge 15. A read accepted at
edge 16 or later returns counts taken after the clear. The interface
description gives 20 cycles, which leaves four cycles for a synchronizer that
resolves one edge late in each handshake.

5 Latency budgets
=================

The latency budgets are given below. The barrier latency is defined for an
epoch whose earlier lines have all been issued, with a write credit, a tag and
a commit ring entry free and no outstanding write to its first line's address,
because a backlog ahead of it delays it by design. It runs from the ``rx_clk``
edge that samples the barrier line's last data flit at the port to the
``fab_clk`` edge that launches the epoch's first line on ``line_valid``,
counted in ``fab_clk`` cycles. The acknowledge latency runs from the
``fab_clk`` edge that samples the epoch's last completion to the ``rx_clk``
edge that launches its ``link_ack_valid``, counted in ``rx_clk`` cycles.

============================================ =========== ==============================
Path                                         Budget      Plan
============================================ =========== ==============================
Barrier's last flit to epoch's first write   22 fab_clk  6 rx_clk + 10 fab_clk
Last completion to acknowledge               10 rx_clk   3 fab_clk + 5 rx_clk
============================================ =========== ==============================

The six ``rx_clk`` cycles of the barrier plan hold for an epoch whose barrier
line arrives after every other line of the epoch, because the in-order pointer
then already stands at the barrier's slot (section 3.2). The budgets stay in
cycles at both speed grades. Section 10.5 gives the plans in the budget's own
cycles at 1.125 GHz and 1.25 GHz.

6 Sizing
========

6.1 Outstanding writes
----------------------

``OUTSTANDING`` in ``mra_pkg`` sizes the tag pool, the tag table, the hazard
entries and the commit ring, which hold most of the variable logic. The
specification accepts 32 to 128, and the tag field of ``line_tag`` limits the
pool to 128, so ``OUTSTANDING`` is at most 124. It is set to 36, which gives 40
tags, 40 hazard entries and a 40-entry commit ring. The choice rests on the
placements of section 6.3.

6.2 Reorder buffer
------------------

The reorder buffer holds 128 lines of 576 codeword bits and a 64-bit header
word each, in ten ``fakeregfile_128x64`` macros of 8.36 x 33.6 um (280.9 um2
each, 2,809 um2 in all). The window of 128 lines covers the hub's round trip at
the peak ingress of two lines per five ``rx_clk`` cycles for 320 cycles.

6.3 Cell counts
---------------

Placements at four sizes, each taken through placement with the same flow,
gave the counts below. The placed count includes the repair buffers and
excludes taps. The runs at 64, 32 (first) and 35 came before the skid select
of the apply pipeline was replicated. These placements were made for release
1.0, with ``fab_clk`` at 888.888 ps.

============= ============ ============ ============ ==========================
OUTSTANDING   Synthesis    Flops        Placed       Placed fab_clk WNS at SS
============= ============ ============ ============ ==========================
64            48,896       13,926       59,705       -221.9 ps
32 (first)    39,072       10,345       47,030       -36.0 ps
35            40,041       not recorded 48,528       -96.9 ps
32            39,113       10,345       46,155       +1.2 ps
36            40,287       10,803       47,827       -36.7 ps
============= ============ ============ ============ ==========================

36 lies nearest the planned 48,000 placed cells with placed timing inside the
targets (-44 ps on fab_clk and -50 ps on rx_clk), so it is used.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of aspect 2.5:1 with the long side north, sized so
that standard cells and macros fill 52% of the core on the final database. The
first estimate, 7,500 um2 of cells after scan and clock tree and 2,809 um2 of
macros, gives a core of about 19,800 um2, or 223 x 89 um. The outline is fixed
at RTL freeze from the routed database.

The first full pass placed a core of 225.45 x 90.18 um, and its routed database
holds 8,654 um2 of standard cells, 125 um2 of taps and 2,809 um2 of macros,
57.0% of that core. The clock trees, their hold buffers and the repair after
routing added 13% to the placed cell area (7,666 um2).

The outline was fixed at RTL freeze from the second full pass
(``signoff_6``), whose routed database holds 11,547 um2 of cells, taps and
macros. The die, which integration sees in the LEF, is the 2.5:1 rectangle.
The core margin is 2.16 um on every side, the smallest distance that is a
multiple of the row height (0.27 um), the site width (0.054 um) and the track
pitches of M1 to M3 (0.036 um) and of M4 and M5 (0.048 um), so that rows, sites
and tracks start on their grids at the core edge. The outline is given below.

============ ================= ============ ==================================
Item         Size (um)         Area (um2)   Derivation
============ ================= ============ ==================================
Die          243.00 x 97.20    23,620       2.5:1, within the goal of 23,800
Core         238.68 x 92.88    22,169       die less 2.16 um a side
Utilization                    52.1%        11,547 um2 of ``signoff_6``
============ ================= ============ ==================================

The floorplan stage places this outline in place of the first estimate, which
it still prints for comparison.

7.2 Pins
--------

All wide buses share the north edge, about 950 signals in the hub's order from
west to east: the rx_clk control group (``link_flit_valid``, ``link_flit_head``,
``link_up``, ``link_credit``, ``link_ack_*``), then 32 byte pairs of link byte n
and write byte n with check byte k after write byte 8k+7, then write bytes 32 to
63 with their check bytes, and the fab_clk control group (``line_valid``,
``line_addr``, ``line_tag``, ``line_credit``, ``line_cpl_*``) last. Pins
alternate between M5 and M7 at a uniform pitch. The west edge holds the register
port, ``reg_clk``, ``scan_clk``, the scan ports, ``test_mode`` and the three
resets. ``fab_clk`` and ``rx_clk`` sit at the centre of the south edge, each
beside its OCC.

7.3 Macros and placement
------------------------

The ten macros stand in one row, unrotated with their pins facing west on M4,
flush with the south core edge so that no short rows remain beside them. Data
macros 0 to 8 run west to east, each below the write bits that it holds as
nearly as channels of at least 6 um allow. The header macro sits at the east
end below the fab_clk control group. The port registers of both fast domains
form a band along the north edge. The CRC engine sits below link bytes 8 to
23, the encoders and write staging beside each macro, and the correction and
output staging below each write byte group. Hazard, tags and commit sit in the
east above data macros 6 to 8 and the header macro, and the correction and
output staging of write bytes 40 to 63 move up against the port band there.

8 Clock, power and physical plan
================================

8.1 Plan
--------

Each fast tree starts at its pin in the channel nearest the middle of the south
edge, passes its OCC beside the pin, and runs a trunk north and along the die
to branches over the three sink groups: the port band within 15 um of the north
edge (2,804 fab_clk flops), the macro row along the south edge, and the tag,
hazard and commit tables in the east above data macros 6 to 8. The farthest
sinks lie about 90 um north and 130 um east or west of the pin. The budget from
pin to every flop and macro clock pin is 350 ps with 80 ps of skew in func and
capture at SS with the 5% derate. It is divided as follows, from the delays of
the cells on that outline measured on placement parasitics.

=================== ========= ========= ============================================
Stage               fab_clk   rx_clk    Derivation
                    (ps)      (ps)
=================== ========= ========= ============================================
Pin to OCC          15        15        pin and OCC in the same channel, under 5 um
OCC                 95        110       ICGx4 and the AO22x2 clock mux beside it
Trunk               90        75        root and two levels of BUFx12f and BUFx16f,
                                        about 35 um of wire each on M5 to M7
Branches            60        50        two levels, one for each sink region
Leaves              90        80        a leaf buffer or a clock gate, with up to
                                        50 ps of balancing delay
Total               350       330
=================== ========= ========= ============================================

The skew budget is spent within the leaves. Every group of sinks behind one
leaf buffer or clock gate must arrive within 50 ps of its domain's latest
group, and the spread inside a group is about 20 ps. Gated flops must not
arrive later than ungated ones, so each clock gate drives its flops directly
and is sized for their number. Macro clock pins may be clocked up to 40 ps
early and never late, within the skew budget, to meet the 50 ps hold of the
macro inputs with fewer delay cells. Trunks route on M4 to M7 with a
double-spacing rule.

The grid uses M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh that
carries the block's supply pins on M9, with M7 used only for via landings.
Signals route on M1 to M7. The layers of the grid are listed below. A pair is
one VSS and one VDD strap, VSS to the west or south.

======== =========== ============= ========= =========================================
Layer    Direction   Width, pair   Pitch     Placement
                     pitch (um)    (um)
======== =========== ============= ========= =========================================
M1, M2   east-west   0.018         0.54      On every row boundary
M5       north-south 0.12, 0.192   5.4 max   From the macro row (below)
M5       north-south 0.12, 0.192   1.08      Across each macro's M4 supply bars
M6       east-west   0.288, 0.384  5.4
M8       east-west   0.6, 1.4      5.4       In the gaps between M6 pairs
M9       north-south 1.6, 3.2      16.2      Block supply pins
======== =========== ============= ========= =========================================

A rail is fed only where an M5 strap of its own supply crosses it, and a row's
cells draw their current over both of its rails. Both supplies therefore need
the same number of straps over every stretch of rows, and the rails of both
supplies must reach a strap over the same distance. A fixed strap
pattern does not give this beside the macros, because the rows there are cut
2 um clear of each macro and the macro halo removes whichever strap of a pair
falls inside it. In ``signoff_6`` the channel between data macros 3 and 4 kept
one VDD strap against two VSS straps, the cells at the east end of its rows drew
VDD over 5 um of rail, and VDD dropped 2.52% (17.6 mV) against 1.68% on VSS.

The M5 pairs are therefore placed from the macro row. A pair stands against each
end of every stretch of rows, with its first strap on the first M5 track clear
of the halo, and further pairs split each wider gap evenly, one M5 track closer
than 5.4 um. Every rail then lies within half the pitch of a strap of its own
supply, and the two supplies have equal strap counts over every stretch. The
stretches of the floorplan are given below, with the farthest point of any rail
from a strap of its supply.

==================================== ================ ====== =========
Stretch of rows                      x (um)           Pairs  Farthest
                                                             (um)
==================================== ================ ====== =========
West of data macro 0                 2.16 to 48.22    10     2.54
Data macros 0 and 1                  60.64 to 71.28   3      2.57
Data macros 1 and 2                  83.70 to 94.50   3      2.59
Data macros 2 and 3                  106.92 to 117.72 3      2.59
Data macros 3 and 4                  130.14 to 139.05 3      2.11
Each 6 um channel, macro 4 to header 1.94 wide        2      0.77
East of the header macro             223.29 to 240.84 5      2.11
Above the macros                     2.16 to 240.84   57     2.59
==================================== ================ ====== =========

The even fill also places two pairs across each macro, which the halo limits to
the rows above it. The macro grid's halo is 2 um on the west, east and south
sides and 1.9 um on the north side. The first rail above a macro lies at least
2 um above it, since the rows are cut 2 um clear, and with a 2 um halo and the
0.072 um strap spacing the VSS straps stopped 0.03 um short of that rail, which
was then fed from the channels 6.4 um away. The grid check
(``tests/physical/check_grid_straps.tcl``) holds every database to this rule.
It fails a span of rails whose VDD and VSS strap counts differ, or any rail
farther than 2.892 um (half the pitch plus the pair pitch) from a strap of its
supply.

The macros draw most of the current. Each is counted at its Liberty power plus
3 mW, so the ten macros take 88 of the 113 mW in ``ir_2``. Their M5 straps are
stacked to the M8 mesh over each macro, and a macro, 33.6 um tall, is crossed
by three M8 straps of each supply at a pitch of 10.8 um and by six at 5.4 um.
M8 therefore runs at the M6 pitch of 5.4 um. The stacks from M5 to M8 take M8's
width on M6, where a shape may be at most 640 nm tall, so M8 straps are 0.6 um
wide and run in the gaps between the M6 pairs.

Static IR drop must stay within 2% per rail with each macro counted at 3 mW.
The drop of each grid is given below. ``signoff_6`` is the sign-off check on
the routed database of the previous outline. ``ir_2`` is an estimate, because
the sign-off check reads only a routed database. It is analyze_power_grid on a
clock tree database of the current placement, with the activity of the sign-off
workload, at TT and 0.7 V, fed over the M9 straps. It draws each macro's
current at one point, so its worst spots are the macros, and the worst
standard cells are listed apart. Its worst spots are in ``runs/ir_2_worst.txt``.

========== ====================================== =============== ================
Run        Grid                                   Worst drop      Worst standard
                                                  VDD / VSS       cell VDD / VSS
========== ====================================== =============== ================
signoff_6  Fixed M5 pattern, M8 at 10.8 um        2.52% / 1.68%   2.52% / not kept
ir_2       Fixed M5 pattern, M8 at 10.8 um        2.41% / 2.54%   1.63% / 1.33%
ir_2       M5 from the macro row, M8 at 10.8 um   2.40% / 2.52%   0.90% / 0.93%
ir_2       Fixed M5 pattern, M8 at 5.4 um         1.28% / 1.34%   1.06% / 0.93%
ir_2       M5 from the macro row, M8 at 5.4 um,   1.27% / 1.33%   0.55% / 0.80%
           2 um north halo
ir_2       M5 from the macro row, M8 at 5.4 um,   1.27% / 1.33%   0.55% / 0.53%
           1.9 um north halo (the flow's grid)
========== ====================================== =============== ================

Cells use LVT, with SLVT only on paths that need it and never more than 32% of
cells. Every flop has a scan twin and is swapped to SDFH after synthesis, and
placement stitches the chains, each within one domain and never ending on a
synchronizer's first stage.

8.2 Clock trees as built
------------------------

The trees are built in the clock tree stage in the following order.

1. The OCC clock gates are sized to ICGx4, and each OCC (gate, mux, control
   flops and synchronizer) is moved into the channel beside its clock pin.
   Where placement left it, the gate sat by the pin and the AO22x2 mux drove
   about 50 um of wire. At the sinks' centroid the pin's own wire took 105 ps
   to the control flops. The cells that synthesis left without the unit's name
   but whose every signal net reaches the unit (inverters after the
   synchronizer, the enable's NAND) move with it; left behind, they drove 85 um
   of wire, and the gate's enable came to 358 ps of slew at SS against the
   constraints' 320 ps.
2. Synthesis infers 106 clock gates (one per enable of at least 8 flops). A
   gate of more than 20 flops is cloned, one copy for each group of nearby
   flops, and each gate is sized for its flops (ICGx2 up to 6, ICGx3 up to 14,
   else ICGx4) as a start.
3. One tree is built from each OCC mux output and from the register port's
   clock mux, with leaf clusters of at most 32 sinks and 60 um. Each clock
   gate is a sink of its domain's tree and drives its flops directly, because
   the builder does not balance a gate's own tree against its parent, and such
   trees arrived 35 to 45 ps after the ungated flops. The short nets from the
   clock pins to the OCCs are left out. The seven control flops of each OCC get
   one BUFx4f of their own after the tree.
4. Clock slew is repaired at every sink against 50 ps at SS on placement
   parasitics, which keeps the 60 ps limit at TT on extracted wires: on the
   pins over it in the third pass, TT extracted read 0.64 to 0.77 of SS
   estimated, and in the fourth, with a target of 65 ps, five flops behind one
   ICGx5 read 61.2 ps estimated and 65.5 ps at TT extracted (1.07 times).
   Each gate or clock buffer whose sinks see more is sized up one
   step (ICGx2 to ICGx5, BUFx2 to BUFx16f), and one that is already the largest
   is split in two by location. The third pass, with gates sized by count
   alone, left 396 flop clock pins over the limit at TT (82.3 ps at worst),
   behind gates of 14 to 46 flops, and the macro clock pins, at 25 fF each,
   behind leaf buffers of three to seven macros. A clock mux whose sinks see
   more gets one BUFx16f beside it that takes over its loads: the rx_clk mux
   otherwise drove 28.6 fF at 187 ps of slew and took 104 ps. The repair runs
   before the balancing and again after it, up to eight rounds each. Each
   round measures every clock net on one estimate before it changes anything.
   Resizing while the nets were walked stopped the stage with EST-0104
   (inconsistent parasitics state) at a root buffer inserted later in the same
   walk; that a resized cell leaves the estimate pending is inferred from the
   message and the walk's order, and measuring first removed the stop
   (``runs/cts_4.rst``). The gates' output
   nets, which synthesis leaves as signal nets, are marked as clock nets when
   the gates are sized, as their copies are. Before that, the repair took clock
   nets only and never measured nine gates of 14 to 20 flops, which left 127
   flop clock pins at up to 85.1 ps at TT in the fifth pass (``signoff_9``).
5. The sinks are then balanced on placement parasitics. A gate whose flops
   arrive after its domain's latest ungated flop or macro pin is sped up: the
   leaf buffer that drives it is sized up one step, or else the gate, or else
   a gate of at least 8 flops is split in two; up to four rounds. The sizing
   and splitting for slew load the leaf buffers that drive gates more than
   those that drive flops. In ``cts_4`` (this clock tree stage on the
   placement of ``signoff_9``, own clock-tree check on placement parasitics),
   the latest gated fab_clk flops hung off six BUFx8 leaf buffers whose gate
   pins came 11 to 26 ps after the other gates', and set the insertion at
   384.6 ps (skew 84.4 ps) with gates only split; with the leaf buffers sized
   first, 371.7 ps (skew 82.4 ps). On the same estimate the tree of
   ``signoff_8``, which passed the check on extracted wires at 338.7 ps (skew
   73.3 ps), read 371.6 ps (skew 88.8 ps). The loop does not settle within its
   four rounds: in ``signoff_10`` the last round still sized one leaf buffer
   and three gates and split 36 gates (120 splits in all). The tree passed the
   check on extracted wires all the same (``runs/signoff_10.rst``).
   Every leaf group that starts more than 50 ps before its domain's latest
   group, and ends more than 25 ps before it, then gets a BUFx2 at its input.
   Three rounds are run. Macro clock pins are not padded in releases 1.0 and
   1.1. Release 2.0 adds a step for them (section 10.8).
6. Nets that drive only clock buffers and gates take a rule of twice the
   spacing on M4 to M7. The plan's double width is not used, because ASAP7's
   M4 and M5 take rectangles of their own width only, and the router left 989
   rectangle-only markers on the wider trunks. The tree is built against the
   M5 wire resistance.

The builder still puts the macro clock pins on a branch of their own, whose
arrivals it does not balance against the flops. With the tree of ``cts_2`` on
placement parasitics, the fab_clk flops arrive at 315 to 387 ps (mean 345 ps),
and its macro pins from 43 ps early to 21 ps late. The rx_clk flops arrive at
298 to 351 ps, and its macro pins from 47 ps early to 86 ps late, since the
rx_clk flops lie in the west half and the tree reaches the header macro at the
east end last. The extracted figures of the sign-off run are given in the
README. Taking the macro pins off the builder's tree and hanging them on the
nearest leaf net was tried and left the rx_clk macros up to 448 ps, because
several macros then loaded one net.

8.3 Scan enable
---------------

``scan_en`` has about 10,900 loads. Repair builds it as a tree of at most 16
loads a stage. With slew repair alone it became a chain of over 900 buffers and
4 ns. The tester moves ``scan_en`` while ``scan_clk`` is low, half a period
before the next rising edge, so the flow bounds it to 4 ns. The sign-off modes
hold it constant.

In the flow's constraints ``scan_clk`` reaches every flop, since
``test_mode`` is free. Shift counts the ``scan_in`` hold budget from the mean
``scan_clk`` arrival over all flops, and capture counts the register port's
chains from the mean over that port's flops alone, which lies about 160 ps
earlier. Each chain's minimum ``scan_in`` delay in the flow therefore counts
from a flop of its own domain: for a fast domain, its flop nearest the mean
over all flops, and for the register port, its flop nearest its own mean. A
fast domain's own mean is not used, because fab_clk's lies up to 6 ps after
the mean over all flops, which would leave shift short by that much. Before,
every chain counted from a register port flop, which gave the fast domains'
chain inputs about 130 ps more hold delay than they need.

Each chain ends on a bit of its domain's port register (``line_data`` for
fab_clk, ``flit`` for rx_clk, ``csr_rdata`` for reg_clk), the free bit nearest
the chain's last flop. The scan stage enforces this rule, so the sign-off
crossing entry for ``scan_out`` names these three registers and holds for any
placement.

8.4 Timing exceptions
---------------------

The mode constraints hold the following exceptions. Each crossing keeps a
bound with ``set_max_delay -ignore_clock_latency`` and loses only its hold
check.

=========================== ================ ==================================================
Exception                   Modes            Reason
=========================== ================ ==================================================
Case analysis on test_mode  all              selects the mode (section 2.2)
and scan_en
Resets, bound to the held   all              asynchronous assertion, release through each
length less one period, no                   domain's reset synchronizer (sections 4.1 and
hold                                         10.4)
fab_clk and rx_clk, both    func, capture    Gray counts into two-stage synchronizers and
ways, bound to 800 ps                        table words stable for seven or eight cycles
                                             (section 2.4)
reg_clk and each fast       func             configuration and counters cross by four-phase
clock, bound to the fast                     handshake, and the configuration busy flag into
period                                       a two-stage synchronizer (section 4.4)
scan_clk and each fast      all              capture request into the OCC synchronizers
clock, bound to the fast
period
scan_in and scan_out to a   func, capture    the tester reads the chains only in shift
fast clock, one scan_clk
period
Functional ports, one       shift, capture   the tester holds the inputs and ignores the
scan_clk period, no hold                     outputs while it shifts, and the register port
                                             while it captures
Hold of every scan flop's   shift            ``scan_en`` is held at 1, so each SDFH cell
data pin                                     captures its scan input and never its data pin.
                                             ``make check-scan`` proves this. It traces every
                                             SE pin back to ``scan_en`` through buffers and
                                             inverter pairs alone, reads in the Liberty view
                                             that SE = 1 selects SI, and shifts a pattern
                                             through every flop of the 40 chains.
=========================== ================ ==================================================

8.5 Ports and tie cells
-----------------------

The flow inserts a BUFx2 at every input and output port except the clocks
before repair, so that the wires outside the block see one known load or
driver. Synthesis leaves a single tie cell of each kind for the whole
block. Placement then gives each tied pin its own tie cell, placed 1 um from it,
because one tie-low cell drove the reset synchronizers across the die with
2.7 ns of slew.

8.6 Repair margins
------------------

Each repair after placement keeps back the slack that the next, more exact
estimate is expected to take away. The margins come from the run table, which
holds the worst slack of each stage. They are given below, with the worst slack
of the two fast clocks at each step.

============================= ================ ================ ===================
Step (run)                    Setup, fab / rx  Hold, fab / rx   Margin of the
                              (ps)             (ps)             repair before it
============================= ================ ================ ===================
Tree estimate (``pass2_cts``) +2.9 / +5.7      +2.5 / +3.0
Global route (``pass2_grt``)  -5.4 / -2.0      -4.3 / -0.6      tree: setup 10,
                                                                hold 8
Detailed route on global      -7.0 / -4.8      -28.2 / -4.4
route wires (``drt_2``)
Same database extracted       -4.1 / -4.8      -7.7 / -1.3      global route:
(``eco_1``)                                                     setup 5, hold 5
============================= ================ ================ ===================

From the tree's estimate to global route, setup fell by 7.7 to 8.3 ps and hold
by 3.6 to 6.8 ps on the same netlist, so the tree's repair keeps 10 ps of setup
and 8 ps of hold. Extraction read setup equal or up to 2.9 ps better than the
global route wires, and hold better, so global route keeps 5 ps of each for
what detailed routing moves. The ECO on the routed database keeps 3 ps of
setup and 6 ps of hold. It routes the whole block again after its repair, and
in the third pass (``signoff_7``) the hold paths that it had repaired to a 3 ps
margin came out at -0.6 ps at FF after that route, while setup came out at
+11.9 ps.

Design repair in the clock tree, global route and ECO stages keeps 10% of the
slew limit back (the capacitance limit keeps none): in the fourth pass, with no
margin, ten enable pins of clock gate copies read 338 ps extracted at SS
against the constraints' 320 ps.

Every stage after the clock tree reads the constraints once the parasitics of
its wires are in place (the estimate from global routing, or the extraction),
because the port budgets count from the registers' mean clock arrival, which is
measured when the constraints are read. Read before the parasitics, on the
third pass's final database, they gave the worst shift hold of a chain input at
SS as +5.4 ps; read after them, -6.2 ps, where sign-off found -8.5 ps.

Release 1.0's ECO routes the whole block again and not only the nets that it
touched. The first ECO (``eco_1``) kept the untouched nets' wires and destroyed those of
the 201 changed cells' nets; the router then assigned tracks for every net
again and routed them over the kept wires, with 784,851 markers at 40% of its
first iteration and 1,257,386 at 60%, and was stopped. The cause is that the
router routes every net that has a guide, and the database held one for every
net. ECO 1 removes the other nets' guides and routes the touched nets alone
(section 9.1). The timing ECO of release 1.0 is left as it is, so that the
release 1.0 database is rebuilt unchanged.

Release 2.0's ECO routes the touched nets alone: every net on a pin of a cell
that the repair added, resized or moved, and every net whose pins changed.
Those nets lose their wires and keep their guides; every other net keeps its
wires and loses its guides, as in ECO 1. The routed database is extracted for
the repair in a session of its own, since extraction rewrites every kept wire
in an order that the detailed router then reads as broken (about two million
markers after the first iteration in ``pass_2``, ``runs/eco_route_3.rst``).
As a stage of a full pass the route of 94 touched nets ended its first
attempt with 11 markers, routed 8 nets again in a second attempt that ended
with none, and gave every net's wires again when repeated from the same
inputs (``runs/eco_route_4.rst``). ``ECO_WHOLE=1`` routes every net again
instead.

9 ECO 1
=======

9.1 Method
----------

ECO 1 (section 4.6) is made on the final database of release 1.0 as the build
makes it. The RTL and scripts of release 1.0 are not changed. The build
applies the RTL patch to a copy of the sources, synthesizes the copy with the
synthesis script of release 1.0, and then runs the steps below in a build
folder of its own. The final stage, the GDS and the hand-off views of release
1.0 then finish the ECO's database unchanged.

1. The changed registers are found by simulation. Both synthesized netlists
   are evaluated on the same random values of every register output, macro
   output and input, in five groups of 1,024 patterns whose share of ones is
   0.5, 0.125, 0.03, 0.875 and 0.97, so that rare conditions such as a decoded
   register address are met. A register whose next state differs in any
   pattern is changed. ECO 1 changes 178 registers (the 176 counter bits and
   ``csr_rdata`` bits 0 and 1) and adds 4. The step fails on a register that
   moves to another clock, on a clock gate whose enable changes, and on a
   changed output that no register drives, which ECO 1 does not need.
2. Each changed register's new next-state cone is carried into the database.
   A node of the cone is taken from a net of the database when both have the
   same word over all patterns, the same leaves, and the same value under
   every assignment of those leaves (at most 22 of them, else the node is
   copied). Only the rest becomes new cells, 233 for ECO 1. The words alone
   once took, for ``csr_rdata`` bits 0 and 1, a read multiplexer of other
   register bits, which the patterns never told apart, and sign-off's
   equivalence check failed on those two registers.
3. The registers' old next-state nets, and every cell that then drives
   nothing, are removed (219 cells for ECO 1). The same change, planned the
   same way against the synthesized netlist of release 1.0, gives the ECO's
   netlist, with which sign-off's equivalence check compares the final
   database. Against the resynthesized netlist itself that check left 654
   registers undecided after 47 minutes (``eco1_2``), because synthesis had
   mapped the untouched CRC and commit logic into other XOR trees than the
   netlist that the database keeps. The netlist-against-RTL check compares
   the final database with the patched RTL directly.
4. A new flop takes its clock from the leaf net of the nearest flop with the
   same clock in the new synthesis (the same clock gate, or the same ungated
   domain root), so no tree is rebuilt. It joins a scan chain of its own domain
   after the nearest flop of that domain that neither ends a chain nor is a
   synchronizer's first stage, and takes that flop's scan enable net.
5. Each new cell starts at the mean position of the cells it connects to and
   is legalized with every start cell locked, one site clear of its
   neighbours.
6. The touched nets (those of new cells, and old nets that lost or gained a
   pin) are routed globally, incrementally.
7. Only the touched nets are routed in detail. The router routes every net
   that has a guide, and routes it again over any wires that the net still
   has. The final database of release 1.0 holds a guide for every net, which
   is why the first ECO (``eco_1``) routed the whole block over its kept
   wires. Here every other net loses its guides and keeps its wires.
8. A new cell that drives more than 16 loads gets a BUFx4f for each 16 of
   them, taken in order of position. The new ``counter_clear`` flops drive
   every counter bit of their domain (96 loads on fab_clk, 80 on rx_clk), and
   without the buffers the first database read 364 ps of slew at SS against
   the 320 ps limit. The resizer's design repair, with every start cell fixed,
   stopped on a touched net (RSZ-3006). ECO 1 adds 11 such buffers.
9. Before routing, the touched paths are repaired. The start database's
   extracted wires stand for its nets and the placement estimate for the new
   ones. Every touched endpoint (a register pin on a touched net) whose hold
   slack at SS or FF is under the tree stage's margin of 8 ps gets a hold cell
   (HB4xp67), one a round, until none is short. The cell goes in front of the
   first new cell on the endpoint's worst hold path, so that it delays that
   branch alone: at the endpoint it also delayed the reset path into the
   ``counter_clear`` flops, which then missed its one-period bound by 12.2 ps. No start cell
   is resized. The stage fails if a touched endpoint's setup slack is under
   10 ps. The resizer's own hold repair was tried first. With every start cell
   fixed it stopped on the new counter clear flop (RSZ-3009, insert_buffer
   failed on its output, with no loads left to it).
10. The router stops at DRT-1231 on a pin of a net that was not touched,
    ``line_data[489]``'s scan enable, whose access point lies under kept
    wires. It also leaves a few markers between new wires and kept ones, and
    the incremental global route strips the wires of some nets beside the
    touched ones, which the router then leaves unrouted. Each attempt
    therefore runs at most 20 iterations. An attempt that stops at DRT-1231
    lists that pin's net, and one that leaves markers or nets without a wire
    lists those nets. The next attempt starts from the wires of the last
    attempt that finished and routes the listed nets alone, from the ECO's
    global route. The router still moves the wires of nets beside the ones it
    routes, and sign-off counts every net whose wires changed.
11. The final stage of release 1.0 fills the rows, writes the netlist and
    extracts the wires, and the GDS and hand-off views follow as for release
    1.0.

9.2 Targets
-----------

The ECO's own targets stand as goals in its sign-off configuration, on the
figures of the frozen check, which compares the final database with the
final database of release 1.0.

================ ========= ==============================================================
Figure           Target    Derivation
================ ========= ==============================================================
cells_added      260       One cell for each of the 178 changed and 4 new registers at
                           least. Synthesis gives the new cones about 1.3 cells a
                           register, and hold and port buffers add up to a tenth more:
                           182 x 1.3 x 1.1 = 260
cells_removed    260       The old cones that the new ones replace, on the same count
cells_moved      0         Every start cell is locked while the new cells are placed
cells_resized    0         The repair adds hold cells and resizes no start cell
nets_rerouted    2,625     One net in twenty of the block's 52,500. An ECO that rewires
                           more is no longer local
================ ========= ==============================================================

10 Speed grade at 1.25 GHz
==========================

The node controller's faster bin runs the memory fabric at 1.25 GHz. Release
2.0 (level ``mra_1250``) is the function of release 1.1, the counter clear of
ECO 1 included, implemented again from RTL with ``fab_clk`` at 800 ps in every
constraint file that declares it (``func``, ``shift``, ``capture`` and the
flow's own). The register map and the revision of ``ID`` (0x02) are those of
release 1.1. The RTL takes ECO 1's change, and then only changes for which a
timing report gives the reason (section 10.9). Every other clock, port budget
in ns, mode and target stays as it is. Releases 1.0 and 1.1 stay frozen at
their release commit (tag ``v1.1``), and ``make release-1.1`` rebuilds them
from that commit under ``build/release_1.1``.

10.1 Clocks
-----------

The clocks of both speed grades are listed below. The uncertainties are the
same in both, and in capture each OCC passes its two pulses at the functional
period.

========= ======================== ===================== ============
Clock     Releases 1.0 and 1.1     Release 2.0           Uncertainty
                                                         setup / hold
========= ======================== ===================== ============
fab_clk   888.888 ps (1.125 GHz)   800 ps (1.25 GHz)     25 / 8 ps
rx_clk    1000 ps                  1000 ps               30 / 8 ps
reg_clk   10 ns                    10 ns                 300 / 8 ps
scan_clk  10 ns                    10 ns                 300 / 8 ps
========= ======================== ===================== ============

10.2 Abstract and area
----------------------

Release 2.0 is a drop-in for release 1.1. It keeps the die of 243.00 x 97.20
um, the pins, their order, their layers and the supply pins, so its abstract
view must compare equal to release 1.1's. ``make abstract-compare`` checks
this against the view that ``make release-1.1`` writes. Cells, taps and macros
stay within 52% of the fixed core of section 7.1, about 11,530 um2, which is
about 280 um2 above release 1.1. Speed therefore comes from structure and
threshold voltage before area. SLVT cells stay at most 32% of cells.

10.3 Timing budgets
-------------------

A ``fab_clk`` register-to-register path loses 25 ps of uncertainty, about 20 ps
of setup and the skew left after reconvergence credit from its 800 ps. That
leaves about 720 ps for logic and wire at SS with the 5% derate. Release 1.1's
worst path had 817 ps of data path, most of it a linear chain of AND5 cells in
the commit unit's search for the leading run of finished entries. Every path
class over about 700 ps at the trial placement is fixed in the RTL first, then
by placement, and by SLVT last. The budgets of release 2.0 are listed below.

================================== ============ ===============================================
Path                               Budget       Derivation
================================== ============ ===============================================
fab_clk register to register       about 720 ps 800 less 25 uncertainty, about 20 setup and
                                                the skew left after reconvergence credit
Line output, clock to output and   375 ps       800 less 400 output delay and 25 uncertainty,
wire                                            from the mean clock arrival at the port
                                                registers
Line input to its first register   about 355 ps 800 less 400 input delay, 25 uncertainty and
                                                about 20 setup
Link ports                         450 ps       Input and output delay on rx_clk, unchanged
Crossings into and out of fab_clk  800 ps       The shorter period of each pair of clocks, so
                                                that the bits of a Gray count stay apart
Read pointer and commit count into 700 ps       Both can step every fab_clk cycle, so 800 less
rx_clk                                          the 80 ps skew budget and 20 ps keeps two
                                                steps' bits in order
Crossings of rx_clk with reg_clk   1000 ps      Unchanged
and scan_clk
================================== ============ ===============================================

The crossing bounds are datapath-only (``set_max_delay -ignore_clock_latency``)
and stand in every mode file, shift included, because the OCC control flops run
on the raw fast clock there. The Gray and handshake depths are those of release
1.1. The table-entry margins at 800 ps are given in section 2.4.

10.4 Resets
-----------

Each reset pin has two bounds and no hold check. The release (rising edge)
reaches the clear pins of its domain's reset synchronizer within one period of
the domain, so that the domain leaves reset by the third rising edge that the
interface description states. The assertion (falling edge) runs on through the
synchronizer's clear arcs to the registers of the domain, and is bounded to the
minimum held length less one period. The bounds are listed below.

=========== ============ ========= ========== ==========
Reset       Minimum      Period    Release    Assertion
            held length            bound      bound
=========== ============ ========= ========== ==========
fab_rst_n   3.6 ns       800 ps    800 ps     2800 ps
rx_rst_n    4 ns         1000 ps   1000 ps    3000 ps
reg_rst_n   40 ns        10 ns     10000 ps   30000 ps
=========== ============ ========= ========== ==========

The assertion reaches every register of a domain within its bound, and the
release comes no sooner than the held length after it, so every register of
the domain sees the reset together for at least one cycle. A release bound
taken from the held length would let a release 0.2 ns after an edge reach the
synchronizer after the fourth edge, and the domain would then start two cycles
late and lose the first inputs after the reset (design review, finding V1). The
one-period bound of releases 1.0 and 1.1 on the assertion would take 89 ps, at
800 ps, from paths that cross the die through the synchronizer's clear arc, and
ECO 1 had such a path within one hold cell of its bound (section 9.1, step 9).
A region far from its synchronizer gets a synchronizer of its own, never a
registered copy of the release, which would start that region one edge late
(finding V2).

The ``fab_rst_n`` minimum stays 3.6 ns at both speed grades, which is four
cycles at 1.125 GHz and 4.5 cycles at 1.25 GHz, so one system reset serves
both. The release from each reset synchronizer to the flops of its domain is a
one-cycle path, at 800 ps on ``fab_clk``, and is reported as a path class of
its own.

10.5 Latency
------------

The latency budgets stay in cycles at both speed grades: 22 ``fab_clk`` cycles
from the barrier's last flit to the epoch's first write, and 10 ``rx_clk``
cycles from the last completion to the acknowledge (section 5). At 800 ps the
receive side's six ``rx_clk`` cycles count as 7.5 ``fab_clk`` cycles instead of
6.75, while the three ``fab_clk`` cycles of the acknowledge path take 2.4 ns
instead of 2.7 ns. The plans of section 5, counted in the cycles of each
budget, and the worst figures of release 1.1's RTL on release 1.1's
testbench, which release 2.0 keeps locked, are given below.

================================ ========== ============ ============ =========== ===========
Path                             Budget     Plan at      Plan at      Release 1.1 Release 1.1
                                            1.125 GHz    1.25 GHz     RTL at      RTL at
                                                                      888.888 ps  800 ps
================================ ========== ============ ============ =========== ===========
Barrier's last flit to epoch's   22 fab_clk 6.75 + 10,   7.5 + 10,    15          16
first write                                 about 17     about 18
Last completion to acknowledge   10 rx_clk  2.7 + 5,     2.4 + 5,     7           7
                                            about 8      about 8
================================ ========== ============ ============ =========== ===========

10.6 Loops
----------

The commit search and the flags that it clears, tag release and ``next_tag``,
the issue hold, the credit count and the in-order pointer are loops, each of
which reads in one cycle the state that it writes for the next. They take
log-depth or lookahead forms, such as the leading run of finished entries as a
parallel prefix over the ring, and never an added register stage. A stage in
the commit search would commit one run twice or commit only every other cycle.
The tag loop takes 39 cycles against 40 tags (section 3.4), so one stage in it
uses the spare tag and a second drops apply to about 976 lines per 1000
cycles. The commit ring loop of one-line epochs takes ``OUTSTANDING`` + 4 (40)
cycles when every completion returns exactly ``OUTSTANDING`` cycles after its
``line_valid``: the completion port register, the entry's finished flag, the
free-entry flag, which counts the finished head as free in the cycle that
commits it, and the line port register of the next write that opens the entry.
The ring of 40 entries thus offers an entry again 40 cycles after the issue
that opened it, and one-line epochs run at one line per ``fab_clk`` cycle with
no entry to spare, so one stage in that loop drops them to about 976 lines per
1000 cycles. A stage anywhere in the tag loop must therefore add one tag and
one commit ring entry for each cycle that it adds, within the 128 tags that
``line_tag`` names, and the apply figure is measured again. A stage elsewhere
must stay inside the latency budgets of section 10.5.

10.7 Port band
--------------

The port registers of both fast domains stand in the north band of section
7.3, within 15 um of the north edge and beside their pins. On ``rx_clk`` these are the flit,
valid and head input registers and the acknowledge, credit and ``link_up``
output registers. On ``fab_clk`` they are the line output registers and the
credit and completion input registers.

10.8 Macro clock pins
---------------------

The clock tree stage adds one step after the balancing of section 8.2. Each
macro clock pin is measured against the mean arrival of its domain's flops.
An early pin is padded on its branch and a late one has its leaf sped up, so
that every macro clock pin arrives 5 to 35 ps before that mean. The project's
clock-tree check fails a macro clock pin outside 0 to 40 ps early. Release 1.1
left two ``rx_clk`` macro clock pins 44.9 and 41.0 ps early, so without this
step the check would fail in a domain that the speed grade leaves as it is.

10.9 RTL changes for the speed grade
------------------------------------

Each change to the RTL of release 1.1 is listed below, with the reason that
the placed timing report gives and the proof that the change keeps the
function.

=================================== ======================================== =====================
Change                              Reason                                   Proof
=================================== ======================================== =====================
Commit unit's leading-run search    Release 1.1's worst path, 817 ps of data ``make proof-commit``
kept as a log-depth prefix: every   path in a linear chain of AND5 cells,
OR of the doubling prefix is a kept  which ABC's area rewriting made of the
wire                                RTL's log-depth loop
Header syndrome and parity of       trial_2: the front select's fan-out      ``make proof-apply``
``mra_apply`` taken from skid_0     (about 110 ps) stood ahead of the seven
and from the macro register, then   XNOR levels on the issue hold and issue
selected                            header paths, 699 ps of data path
Registered copy of the front        pass_1: skid_select[9] to the issue      ``make proof-apply``
address (``front_addr``) for the    hold through the front mux and the       (``front_addr`` as an
hazard match, loaded from the       hazard match of every tag, 731 ps of     added copy)
next-state terms                    data path, -51.9 ps at placement
=================================== ======================================== =====================

No register stage was added, so the latency figures of the locked bench stand
(barrier to write 16 of 22 fab_clk cycles, completion to acknowledge 7 of 10
rx_clk cycles), and the tag loop keeps 40 tags for 39 cycles. The copy
``front_addr`` always equals the front header's address, which an assertion in
``mra_apply`` checks in every bench run.

10.10 Port register groups
--------------------------

The mode constraints count each port delay of a fast domain from one
reference register, the register nearest the mean clock arrival of the
domain's flops. A setup check starts from the reference's late arrival and a
hold check from its early arrival. The timer removes no common path pessimism
between the reference and a port register, so every input hold check also
carries the reference's own spread between late and early arrival. At SS that
spread was 53.7 ps on ``fab_clk`` and 50.2 ps on ``rx_clk`` in ``pass_2``, and
at FF 31.1 and 24.8 ps. No tree removes it, since it comes from the early
and late derates and slews over about 300 ps of insertion.

The tree's plan for each fast domain's port register group is given below.
The group is every register that the domain's input ports reach and every
register that drives its output ports.

============================== ============== ====================================
Item                           Target         Reason
============================== ============== ====================================
Group's late mean less the     within 15 ps   an output gives any lateness of the
reference's late arrival                      group from its 400 ps budget, and
                                              an input gives it from hold
Group's late spread            within 30 ps   below the sign-off port skew limit
                                              of 40 ps (5% of 800 ps), with room
                                              for extraction
============================== ============== ====================================

The project's clock-tree check measures both at SS and FF in func and capture
and fails outside the targets. In ``pass_2`` the ``fab_clk`` group of 632
registers lay 5.9 ps before the reference at SS (spread 23.9 ps) and 5.1 ps
before it at FF (spread 16.2 ps). The ``rx_clk`` group of 310 registers lay
0.6 ps after it at SS (spread 13.1 ps) and 3.9 ps after it at FF (spread 7.9
ps). The group is therefore not late. The input registers with no logic ahead
of them, such as the completion tag registers, miss hold by the reference's
spread, the group's spread and the 8 ps hold uncertainty less their port
buffer's delay. Their hold is the hold repair's task, with delay cells that
the plan allows for, and is not the tree's.

10.11 Clock cell swap after routing
-----------------------------------

The tree stage balances on placement parasitics. In ``release_2_0`` the
extracted wires moved its branches by up to about 10 ps and left one
``fab_clk`` gate group 6.6 ps over the 350 ps insertion limit and one
``rx_clk`` macro clock pin 0.5 ps after the flop mean, where the
specification asks for 0 to 40 ps early. A stage on the routed database,
``5_5_clock`` after the threshold swap for setup, measures every sink of both
fast domains as the project's clock-tree check does: func with ``test_mode``
free, SS, the extracted wires of the routed database. A sink later than 344
ps, or a macro clock pin less than 5 ps ahead of its domain's flop mean, gets
the nearest clock cell above it that is not yet SLVT swapped to its SLVT
twin, up to four rounds. The twins share footprint and pins, so no wire
moves. The stage then times the flow constraints at SS and FF and stops if
the swaps leave hold negative and worse than before. On ``release_2_0``'s
database it swapped 58 cells, and the flow's hold went from +13.2 / +4.9 ps
to +5.5 / +3.9 ps at SS and FF. In the release run ``release_2_0c``, after
the touched-net ECO route, it swapped 30 cells, with hold +12.5 / +5.5 ps
after them, and the clock-tree check read ``fab_clk`` 287.0 to 344.0 ps and
macro clock pins at least 6 ps early at SS.

11 Power recovery (release 2.1)
===============================

Release 2.1 is release 2.0's function at 800 ps with the same pins, register
map (``ID`` revision 0x02), modes and targets, and one more goal: ``power_mw``
at most 75 mW on the locked workload run at TT. Release 2.0 stays the
signed-off release of the 1.25 GHz grade until release 2.1 is signed off, and
``make release-2.0`` rebuilds it from its release commit 696989c in a worktree
under ``build/release_2.0``.

11.1 Power and goal
-------------------

The macro's Liberty view charges 1.345 pJ at every rising edge of each clock
pin, whether or not the port is enabled. In release 2.0 the ten read clocks run
free at 1.25 GHz and the ten write clocks at 1 GHz, so the macro clock pins take
33.6 and 26.9 mW, 60.5 of the 117.6 mW that ``release_2_0c`` reported at TT.
The sign-off command adds 3 mW for each macro. The rest, 57.1 mW, is the
logic, its clock trees and the macros' fixed share.

Release 2.1 gates each macro clock pin with its own port enable, so that a pin
spends 2.69 pJ per access and nothing in an idle cycle. A stored line costs 21
accesses (eleven writes and ten reads, section 11.3), or 56.5 pJ. The locked
workload run stores 2,503 lines in 12.52 us, 0.20 lines per ns against a peak
of 0.40, so the gated pins take about 11.3 mW and the block about 68.4 mW. The
goal of 75 mW adds 10% for the gates, the registered enables, the changed trees
and the gate-level activity, which the estimate from RTL figures does not give.
Every power figure rests on the macro's abstract, typical-only view and is an
estimate.

11.2 Macro clock gates
----------------------

Each of the ten ``mra_ram_128x64`` wrappers holds two ``mra_clock_gate``
instances, ``u_write_clock_gate`` on ``wclk`` (``rx_clk``) and
``u_read_clock_gate`` on ``rclk`` (``fab_clk``). Their properties are listed
below.

==================== ========================================================
Property             Value
==================== ========================================================
Cell                 ``ICGx5_ASAP7_75t_L``, fixed in the RTL (``DRIVE`` = 5)
                     and never cloned or resized by the flow; the clock
                     cell swap after routing (section 10.11) may take its
                     SLVT twin of the same size
Enable               the macro's own port enable, ``wen_in`` or ``ren_in``
Test enable          ``test_mode``
Output               the macro clock pin alone, a net of a few um
Placement            beside its macro's clock pin, before global placement
Flattened name       ``...u_<read|write>_clock_gate.g_icg.u_cell``
==================== ========================================================

A macro clock pin is 25 fF. A one-sink ICGx2, which the flow's sizing by sink
count would give, drives it with about 99 ps of slew at TT against the 60 ps
clock slew limit, hence the fixed ICGx5. The scan step ties the test enable of
every inferred gate to ``scan_en`` and leaves the OCC gates' tied low. It
leaves the macro gates on ``test_mode``, and the floorplan and scan check fails
on a macro gate whose test enable is any other net. With ``scan_en`` there,
``scan_en`` = 0 in capture would close every write gate after traffic, and no
OCC pulse would reach the write clocks.

In shift and capture ``test_mode`` = 1 holds every macro gate open, so shift
and capture clock each macro exactly as release 2.0 does: one edge per shift
pulse and two pulses per capture request at every macro clock pin. The gates'
enable pins are therefore not observed by capture. A gate whose enable is
stuck at 1 leaves the data path unchanged, since the macro acts only with its
own enable at 1, and only the edge count of section 11.3 sees it.

11.3 Macro accesses
-------------------

In func each macro clock pin sees exactly one rising edge per access of its
port and none in any other cycle. The accesses of each kind of traffic are
listed below, by macro. Data macros are 0 to 8 and the header macro is macro 9.

=============================== ============================================
Traffic                         Accesses
=============================== ============================================
Stored line                     one write to each of data macros 0 to 3 and
                                5 to 8, two writes to data macro 4 (one per
                                half) and one write to the header macro:
                                eleven writes
Line whose CRC fails            the same eleven writes, made as its flits
                                arrive, before the CRC is known
Line cut short by framing       one write to each of data macros 0 to 4 and
after its first data flit       to the header macro
Line cut short before its       none
first data flit
Refused header (section 3.2)    none, and none for its data flits
Read made                       one read of each of the ten macros
Idle block                      none
=============================== ============================================

Reads are counted as reads made, not as issued lines. A read is made in each
``fab_clk`` cycle in which ``read_enable`` is 1 (section 3.3). A line that
fails its CRC or is cut short never becomes ready and is never read. A link
restart of any cause (an uncorrectable header, ``fab_rst_n``, ``rx_rst_n`` or
``CTRL.link_enable``) discards every line read and not yet issued (section
3.3). The hub then resends every line that was not acknowledged, and
each resent line that is stored is written and read again, whether or not it
was issued before. Their number depends on the timing of the restart, so
after a restart only the rule, not a count, is exact. A resend of a line that
is still stored (its slot busy, or below the in-order sequence, section 3.2)
is refused and makes no access, so a resend after the hub's time-out costs
nothing.

11.4 Enable timing
------------------

The gate's latch samples its enable while its clock is low, so the enable must
settle a gate delay plus the gate's enable setup ahead of the macro pin's
rising edge, about 50 and 45 ps at SS for an ICGx5 at 25 fF, against the 50 ps
``ren_in`` setup of release 2.0: 45 to 75 ps less for the path. Every macro
gate enable therefore comes from registers through little logic.

``read_enable`` of release 2.0 is a compare of the read sequence with the ready
pointer and four flags, fanned out along the 200 um macro row. Release 2.1
computes it one cycle ahead, from the next state of each term, into five copy
registers ``read_enable_copy``: copy 0 for the apply unit and one for each macro
group (data macros 0 to 3, data macro 4, data macros 5 to 8, the header macro).
Each copy feeds back its own output, so that synthesis keeps the copies apart.
The terms and their next states are listed below.

============================== ================================================
Term of release 2.0            Next state taken
============================== ================================================
Read sequence and ready        the unit's own next state, with the compare made
pointer differ                 for both the held and the stepped sequence and
                               for both the held and the loaded pointer
``apply_enable``               the fab_clk configuration copy's D input
                               (``config_next`` of ``mra_domain_port``)
No restart in progress         the D input of ``restarting``
                               (``restarting_next`` of ``mra_fab_restart``)
Commit ring has a free entry   the D input of ``ring_free``
Skid has room                  worked out for both values of the next hold, with
                               the hazard unit's next hold selecting last
Reset or clear                 every copy is 0 after the first edge in reset
============================== ================================================

The one term with no next state is the restart notice, the last stage of a
two-stage synchronizer, whose next value stands only in the first stage, which
nothing else may read. Each macro group's enable is therefore its copy ANDed
with the notice flop, one gate between two registers. A read enable without the
notice term would make one more read in the notice's first cycle, and another
synchronizer stage would lengthen the restart handshake, so neither is taken.
Every enable holds in each cycle exactly the value of release 2.0's
combinational ``read_enable``, so no read is delayed. ``make proof`` proves the
apply unit, ``mra_fab_restart`` and ``mra_domain_port`` equal to their release
2.0 forms, with the repairs of section 12 applied to those forms, each with a
planted failure that it must reject, and an assertion in
the apply unit compares every copy with release 2.0's expression in every
simulated cycle.

The write enables come from the registers of the framing stage and the insert
unit's accept flags through a select, an AND and the half decode of the line
buffer, three levels with no lookup. Registering them one cycle ahead would put
the header's accept decision, with its window compare and 128-entry lookups, in
front of the enable flop, deeper than what it saves at 1000 ps.

In shift and capture the test enable holds every gate open, so the enable pins
are timed in ``func`` alone, at SS and FF. The macros' own enable pins are
timed in ``func`` and ``capture``.

11.5 Clock tree through the gates
---------------------------------

The gate is the last cell before its macro pin. Insertion delay (at most 350
ps) and the macro pin offset (0 to 40 ps ahead of the domain's flop mean, 5 to
35 ps planned) are measured at the macro pin, through the gate, so the tree
stage balances each gate's clock pin one gate delay ahead of where the macro
pin must be. Padding goes on the gate's clock input, and no cell stands between
a gate and its macro pin.

OpenSTA passes no rising edge through an ICG cell whose enable or test enable
is held at 1. ``test_mode`` = 1 does that to every macro gate in shift and
capture, ``test_mode`` = 0 to each OCC gate in func and ``scan_en`` = 1 to
every inferred gate in shift. Every OpenROAD stage of the flow, the hand-off's
latency sessions and the project's clock-tree check therefore read the
sequential views through one copy whose ICG fall arc has no condition
(``flow/icg_views.tcl``). The clock-tree check gives every macro pin's arrival
and offset in func and capture and fails on a macro pin with no arrival in any
mode.

11.6 Gated groups against the register tree
-------------------------------------------

Section 8.1 asks that gated flops arrive no later than the ungated ones. In
release 2.0 the balancing step padded a gated group only when it started more
than 50 ps before the domain's latest flop, so a group could stand up to 50 ps
from the ungated register tree either way, and the worst setup paths of both
fast domains crossed between the two with about 44 ps given away.

From release 2.1 the tree stage balances each gated group's mean arrival to
within 15 ps of its domain's ungated flop mean, in both directions, on
placement parasitics. The tree builder gives the gates' clock pins the
register tree's latency, so each gated group stands about one gate delay
behind the ungated flops, about 29 ps on fab_clk. The OCC control buffers go
in first, since they change the load on the clock pins' nets. Then a domain
whose gated groups stand late as a whole has its register tree delayed at the
root, one BUFx2 at a time at the input of the tree's top buffer, while the
median gated group is more than half a pad step late and the latest ungated
flop stays under the insertion ceiling. A group later than that has its leaf buffer sized up,
then its gate, and a gate of at least 8 flops is split. A group earlier than
that gets one delay pad (a BUFx2 of about 25 ps) when the pad lands it inside
the window and below the insertion ceiling or the latest ungated flop,
whichever is higher. The pad goes on the group's own flops where its driver
also feeds other branches of the tree. The window of 15 ps is half the 25 ps step of one pad
plus 2.5 ps for the pads' spread, the finest the pad allows. With a group
spread of about 20 ps, no gated flop then stands more than about 25 ps from
the register tree's mean. The macro clock pins are not gated groups and keep
their own target of 5 to 35 ps early.

11.7 Insertion ceiling
----------------------

The tree stage builds to 340 ps of insertion on placement parasitics, and
sizes up a register tree leaf above it. On release 2.0's routed database the
latest sink of each group read between 20 ps earlier and 7 ps later on
extracted wires than on the estimate, so 340 ps keeps that shift inside the
350 ps limit, and the clock cell swap after routing (section 10.11) trims
rather than rescues. The tree stage's group report
(``4_cts_clock_groups.txt``) gives, per domain, the placed arrivals of the
ungated flops, the gated flops and the macro pins, with the count of sinks
over the ceiling, and the clock-tree check gives the extracted figure.

11.8 RTL changes after the freeze
---------------------------------

The RTL freeze of release 2.0 is lifted for the changes of release 2.1 and
for the repairs of release 2.2 (section 12). Each change of release 2.1 and its reason from release 2.0's power report or from the
enable budget are listed below.

=================================== ==========================================
Change                              Reason
=================================== ==========================================
A clock gate per macro clock pin    The macro clock pins took 60.5 of 117.6 mW
(``mra_ram_128x64``,                at TT in ``release_2_0c``, an edge at every
``mra_clock_gate`` with ``DRIVE``)  cycle with or without an access
``read_enable`` computed one cycle  The gate enable must settle a gate delay
ahead into five copy registers      plus its setup, about 95 ps, ahead of the
(``mra_apply``)                     macro pin's edge (section 11.4)
Next-state outputs of the restart   Terms of the read enable taken one cycle
unit and the fab_clk configuration  ahead, each the D input of its register
copy (``mra_fab_restart``,
``mra_domain_port``)
``test_mode`` to the line buffer    Test enable of the macro gates
=================================== ==========================================

12 Repairs (release 2.2)
========================

Release 2.2 is release 2.1 with seven repairs of behaviour at the ports, and
keeps its pins, register map (``ID`` revision 0x02), modes, clocks and
targets. Each repair is listed below with the unit it changes and the bench
case that fails without it (verification plan). The proofs of ``make proof``
compare a restructured unit with its release 1.1 or 2.0 form, so the repairs
that change a proved unit are applied to that form too, one line each, by
``make proof-references``.

=================================== =========================================== ======================
Repair                              Change                                      Proved against
=================================== =========================================== ======================
Window error at the credit limit    ``window_stall`` in ``mra_insert`` from     none
                                    ``L`` of ``mra_ack`` (section 3.2)
Completion before its write         ``allocated`` in ``mra_tags`` leaves out    none
                                    the tags allocated one cycle before
                                    (section 3.4)
Commit ring free flag               ``head_leaving`` in ``mra_commit`` counts   release 1.1 form with
                                    a finished head as free (section 3.4)       the repair
Acknowledge fields at link_up 0     ``mra_ack`` clears them with                none
                                    ``link_up_next`` (section 3.5)
Snapshots in reset                  ``mra_domain_port`` runs its snapshot       release 2.0 form with
                                    acknowledge on in reset (section 4.5)       the repair
In-order pointer                    ``mra_insert`` passes whole groups of       none
                                    eight valid slots (section 3.2)
Configuration busy flag             ``config_busy`` of ``mra_csr`` holds        none
                                    ``link_up`` (sections 4.2 and 4.4)
=================================== =========================================== ======================

The in-order pointer and the ready stage each stay one register stage deep,
so the barrier plan of section 5 keeps its cycle counts.
