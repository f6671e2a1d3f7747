.. ---------------------------------------------------------------------------
.. models.rst : Murphi models of the link and apply pipeline
.. ---------------------------------------------------------------------------

==========================================
DAWSONITE-MRA protocol models
==========================================

1 Models
========

Two Murphi models under ``model/`` check the link protocol and the apply
pipeline. ``make model`` (``model/Makefile.inc``) generates each checker with
rumur, compiles it with ``-O2 -mcx16``, runs it on four threads and fails on a
reported error, a crash, a missing result line or a run past 300 s. Outputs go
to ``build/model/``. ``make model-faults`` sets each design rule of a model
false in a copy and fails unless that copy ends in a reported error with its
trace. A clean run, a time-out or a crash of a fault copy fails the target.

Both models pass and every fault copy gives a counterexample. Section 5 gives
the figures of each run.

2 Link model (mra_link.m)
=========================

2.1 Contents
------------

The model holds the hub, the link, the rx_clk side (insert, ready table, credits,
acknowledge), the fab_clk side (apply issue, tags, commit ring, ack table) and
the fabric. Header flits carry one or two line headers and are followed by one
item standing for the line's data flits. The link loses any item and the hub
may corrupt any header, including a header 1 that names header 0's sequence.
Each domain has a clock edge rule that moves its synchronizers. A restart
notice may arrive one destination edge after a Gray count launched with it.
Both fast resets and the header-error restart may occur in any state while
faults remain.

Every sequence counts from the hub's oldest unacknowledged line. An
acknowledge moves every sequence down by the lines it retires and turns the
slot array with them, so states that differ only in absolute sequence numbers
are one state. The session that ends at a restart is relabelled "earlier", so
the current session is always 0. Both are renamings and drop no behaviour of
the design rules. The fields of a corrupted header other than its sequence,
and the contents of a slot whose line failed its CRC or was cut short, are left
undefined, because the design never uses them.

The sizes are listed below.

=================== ===== =================================================
Item                Size  Reason
=================== ===== =================================================
Window              4     Two lines share a slot after one wrap
Sequence space      8     Credit limit reaches six past the oldest line
Hub unacked buffer  2     Smallest with two epochs in flight
Lines per epoch     1-2   Leading-run commit of two epochs
Tags                2     Completions in either order
Commit ring         2     Two epochs open at once
Table depth / count 2 / 4 Smallest table that is overwritten
Link items          2     One header flit and its data in flight
Addresses           1     Address hazards are checked in the apply model
Faults per run      2     A restart during a restart, a loss with a restart
=================== ===== =================================================

2.2 Properties
--------------

Assertions check that a slot is written by one line at a time, that every line
read carries the header and data the hub sent under that sequence in the
current session, that every acknowledge names a barrier line whose lines have
all completed in the current session, and that a ready or commit count names a
table entry that has been written. Invariants check that a reserved slot
belongs to one line in flight, that a tag is owned by one write, that
outstanding writes belong to one session and that the hub sends only within
its credit limit. Deadlock is approximated by rumur's stuttering check. After
the faults end, the hub resends only a line that is lost, so a state in which
no rule changes anything is a deadlock.

The model holds six design rules as constants, listed below. Each is true in
the design and is set false by ``make model-faults``.

================ ========================================== =================================
Rule             Design behaviour                           Specification section
================ ========================================== =================================
REFUSE_SAME_SLOT Header 1 naming header 0's slot is refused 3.2 Receive pipeline
STOP_BEFORE_UP   No old flit is on the link at ``link_up``  4.2 Link restart (``STOP_CYCLES``)
FRAMING_END      A header flit ends lines whose data is due 3.2 Receive pipeline
DRAIN_TAGS       ``DRAIN`` waits until every tag is free    4.2 Link restart
COUNT_DELAY      Counts pass one delay stage after sync     4.3 Restart notice and Gray counts
CREDIT_PER_SEQ   A credit raises the highest sequence by 1  3.5 Acknowledge and credits
================ ========================================== =================================

2.3 What it leaves out
----------------------

The model leaves out the following, each to bring the run under 300 s or
because another model or a guard covers it.

#. Addresses and the hazard compare. They are checked in the apply model.
#. Line write credits, ``CTRL.link_enable``, configuration loading, the window
   error and the ``STOP_CYCLES`` count.
#. The hub's stop latency. It is a guard, so no flit is on the link when
   ``link_up`` rises.
#. The timing that keeps the eight-entry tables stable. It is a guard, so no
   entry is rewritten before the destination has taken the count that names
   it (decision 1).
#. The loss of one of a line's two data flits. It is modelled as the loss of
   both.
#. More than two faults before the faults end. A fault is the loss of a link
   item, a corrupted header flit, a resend of a line that is not lost,
   ``rx_rst_n``, ``fab_rst_n`` or a header error. Three restarts in a row, or
   two losses with a restart, are not checked.
#. A hub holding three unacknowledged lines. With a buffer of two, a two-line
   epoch is never in flight together with a second epoch. A run with a buffer of
   three did not finish in 290 s on two threads (13.2 M states, 1.4 M
   queued).
#. Absolute offsets between a cleared count and the hub's sequences. A domain
   reset clears its counts to the hub's oldest unacknowledged sequence, where
   the design clears them to 0 whatever the hub holds. With the design's rules
   the model never uses a cleared count, which suggests the offset does not
   matter, but no run was made at another offset.
#. Livelock. The stuttering check finds a state with no move, not a loop that
   makes no progress (for example a resend that is refused forever). The
   reservation invariant of section 2.2 covers the one such loop the fault runs
   produced. Progress is not proved.

3 Apply model (mra_apply.m)
===========================

The model steps the fab_clk pipeline one cycle per rule: read, register stage,
correct stage with the hazard compare, output stage, tag pool and table, write
credits, completion register and release, and the commit ring with the
leading-run commit. The only stalls are the hazard hold, no credit, no tag,
ring full and restart. A restart discards every unissued line and waits for
every tag. The inputs of each cycle are one completion of any outstanding
tag, one returned credit and a restart request. Sequences are counted from
the oldest uncommitted line, so states that differ only in absolute numbers
are merged. A line's address is chosen when it is read.

The sizes are 2 addresses, 3 tags, 4 slots, 2 ring entries and 2 write
credits. Assertions check that lines are issued in sequence order, that no
line is issued while a write to its address is outstanding, and that an epoch
commits only when every earlier line has been issued and completed.
Invariants check tag ownership and the credit count. Deadlock is rumur's
stuttering check. Two design rules are constants that ``make model-faults``
sets false, ``HAZARD_OUTPUT_STAGE`` (the compare covers the output stage) and
``HAZARD_TAG_TABLE`` (the compare covers the tag table). The model leaves out
SEC-DED, header errors other than as a restart request, the ready table
crossing and the configuration.

4 Decisions the models forced
=============================

The following rules must be stated in the design specification.

1. A table entry (ready table, ack table) is never rewritten before the far
   side has taken the count that names it. With two entries and no timing the
   model found an acknowledge repeated after the fab side committed twice
   between two rx_clk samples (section 5.1). The design holds the rule by
   timing. The specification must give that argument, and must state that the
   rx side never pulses ``link_ack_valid`` for an entry it has already sent.
2. The fab side's apply stages hold their line on a stall and never read the
   macro again, because the read pointer has already freed the slot.
3. The macros keep their contents through ``rx_rst_n``. A line that the fab
   side reads before it sees ``rx_restart`` is still the line of the current
   session, and its write is harmless because no acknowledge is sent before
   the new session.
4. A reservation whose data flits are lost is released only by the next header
   flit. The hub's time-out resend is therefore required, not only a
   recovery aid, and the interface description must say so.
5. The hazard compare of the correct stage covers the tag table and the line
   in the output stage. "Every line in flight after it" in the design
   specification, section 3.3, must name the output stage.
6. ``seq`` at or above ``I`` and "at or below ``link_ack_seq``" must be stated
   in modulo-2^32 arithmetic relative to ``R``, as the window check is. A 32-bit
   sequence wraps after about 10 s at the peak ingress rate.

5 Runs and counterexamples
==========================

5.1 Counterexamples found while the models were built
-----------------------------------------------------

One counterexample came from the link model before the table guard of
decision 1 was added (first run on the model, two-entry tables). In short
form:

#. The hub sends lines 0 to 2, each its own epoch. The fab side issues, completes
   and commits epochs 0 and 1, and the rx side samples commit count 1.
#. Line 2 completes and commits. The commit count steps from 2 to 3 and
   entry 0 is rewritten with sequence 2 before the rx side samples again.
#. The rx side sees count 3 (delayed count 1 taken first), reads entry 0 and
   acknowledges sequence 2. At its next edge it takes count 3, reads entry 0
   again and acknowledges sequence 2 a second time.

The directed test is to complete three one-line epochs within two rx_clk
cycles and check that ``link_ack_valid`` pulses exactly once per new
``link_ack_seq``.

A second run found a deadlock after data flits were lost at the end of
traffic (lines 1 and 2 reserved, no later header flit), with the hub not
resending reserved lines. It was traced to the hub model, and it gives
decision 4. The directed test is to drop the two data flits of the last header
flit sent, send nothing new, and check that the hub's time-out resend is
accepted and acknowledged.

5.2 Counterexamples of the design rules
---------------------------------------

Each trace below comes from the ``make model-faults`` run of section 5.3, with
the one rule set false. Every link trace starts with the link down, so its
first steps are the restart handshake that raises ``link_up``. Line numbers
are the model's, counted from 0 after that handshake. Each item ends with the
directed test a testbench takes from it.

#. REFUSE_SAME_SLOT false, "slot written by two lines at once". The hub sends
   one header flit whose header 0 is line 0 and whose header 1 is corrupted
   and names sequence 0. Insert reserves slot 0 for both headers, and the data
   flits write the slot twice. The test sends such a flit (header 1 with a bad
   CRC naming header 0's sequence) and checks that header 1 is refused and
   counted in ``DROPPED_LINES``, and that line 0 is written once and accepted.
#. STOP_BEFORE_UP false, "apply reads data of another line or session". The
   hub sends lines 0 and 1 (1 the barrier) in one header flit. ``rx_rst_n``
   is asserted while the flit is on the link, and the restart handshake ends
   with the flit still there. ``link_up`` rises, insert takes the old flit
   under the new session's numbers and the fab side issues line 0 with data of
   the earlier session. The test holds a header flit and its data in the hub
   model across an ``rx_rst_n`` with the shortest handshake, and checks that
   ``link_up`` stays low for ``STOP_CYCLES`` and that no flit sent before the
   restart is written.
#. FRAMING_END false, "a reserved slot belongs to one line in flight". The hub
   sends line 0, insert takes its header and the link loses its data flits.
   The hub sends line 1 and insert takes its header without ending line 0, so
   slot 0 stays reserved with no line to write it, and a resend of line 0
   would be refused. The test drops both data flits of line 0, sends line 1,
   then resends line 0 and checks that it is accepted and acknowledged.
#. DRAIN_TAGS false, "outstanding writes belong to one session". The hub sends
   lines 0 and 1, each its own epoch, and the fab side issues both. The
   fabric holds both completions. ``rx_rst_n`` starts a restart, the fab side
   leaves ``DRAIN`` with two tags busy, one completion returns, and the new
   session's line 0 issues on the freed tag while the other write of the
   earlier session is outstanding. The test holds two completions across an
   ``rx_rst_n``, returns one, and checks that ``fab_restart_ack`` stays low and
   no line issues until the second has returned.
#. COUNT_DELAY false, "ready count names a table entry never written". The hub
   sends lines 0 and 1 (1 the barrier) in one header flit. The rx side
   publishes ready count 1 and the fab side takes it. ``rx_rst_n`` clears the
   ready count to 0 and raises ``rx_restart`` in the same cycle, the count
   crosses first and the notice one fab_clk edge later. The fab side takes
   the drop from 1 to 0 as a new count and reads table entry 1, which was
   never written. This is the ready count case of design review finding R18.
   The test would force the ``rx_restart`` synchronizer to resolve one edge
   after the ready count synchronizer at an ``rx_rst_n`` and check that the fab
   side's ready pointer does not move and no line is read. The RTL simulation
   has no metastability, so both synchronizers always take the values that
   one rx_clk edge launched at the same fab_clk edge, and the directed case
   of section 5.4 can only reach the trace's state and vary the reset's
   timing.
#. CREDIT_PER_SEQ false, deadlock. The hub counts a credit per header. With
   four credits it sends line 0 with a corrupted header 1 (two credits) and
   then line 1, the barrier, with both headers corrupted (two credits). Line
   1 fails its CRC, line 0 waits for the barrier, the read pointer never moves
   and no credit returns, so the hub cannot resend line 1. This is design
   review finding R19 at the model's size. The test spends the whole window
   on header flits whose headers fail their CRC and checks that the resend of
   the failed barrier line goes out without a new credit, is accepted and is
   acknowledged.
#. HAZARD_OUTPUT_STAGE false (apply model), "two outstanding writes to one
   address". Lines 0 and 1 (1 the barrier) both address A and are read on
   consecutive cycles. Line 1 is compared in the correct stage in the cycle
   in which line 0 issues from the output stage, so line 0 is not yet in the
   tag table and the output stage is not compared. Line 1 issues in the next
   cycle while line 0's write is outstanding. The test sends two lines to one
   address back to back with credits and tags free and checks that the second
   write is not issued before the first completes.
#. HAZARD_TAG_TABLE false (apply model), "two outstanding writes to one
   address". Lines 0 and 1 both address A. The output-stage compare holds
   line 1 for one cycle, then line 1 passes once line 0 has moved into the tag
   table, and it issues when a write credit returns while line 0's write is
   outstanding. The test sends two lines to one address back to back with one
   write credit, withholds the first completion, returns a credit, and checks
   that the second line stays in the correct stage until the completion
   returns. The RTL keeps the wait that the output-stage compare finds until
   that tag completes, where the model compares again in every cycle, so in
   the RTL this order is held by the output-stage compare. The tag table
   compare alone holds a second line only when that line is read after the
   first has issued, and the directed case of section 5.4 sends both orders.

5.3 Run figures
---------------

The figures below come from the runs of ``make -f model/Makefile.inc model``
and ``make -f model/Makefile.inc model-faults`` on the models in their present
state, each on four threads. Both full runs come from one ``make model`` run
from clean checkers.

========== ========================== =========== =========== ======= ==========================
Model      Run                        States      Rules fired Seconds Result
========== ========================== =========== =========== ======= ==========================
mra_link   full, stuttering check     7,584,378   30,011,597  97      No error found
mra_apply  full, stuttering check     5,783,616   77,324,474  155     No error found
mra_link   REFUSE_SAME_SLOT false     479         1,268       0       Counterexample, assertion
mra_link   STOP_BEFORE_UP false       5,542       17,493      0       Counterexample, assertion
mra_link   FRAMING_END false          907         2,380       0       Counterexample, invariant
mra_link   DRAIN_TAGS false           55,497      178,419     1       Counterexample, invariant
mra_link   COUNT_DELAY false          1,885       5,408       0       Counterexample, assertion
mra_link   CREDIT_PER_SEQ false       8,736       30,551      0       Counterexample, deadlock
mra_apply  HAZARD_OUTPUT_STAGE false  1,179       6,988       0       Counterexample, assertion
mra_apply  HAZARD_TAG_TABLE false     3,927       22,523      0       Counterexample, assertion
========== ========================== =========== =========== ======= ==========================

The ``make model`` target was also run on a copy of the link model with
REFUSE_SAME_SLOT false, where it failed on the reported error, and on the apply
model with a 10 s limit, where it failed on the time-out.

A fault run stops at its first error, and its threads race, so its figures and
its trace can differ from one run to the next. The full runs explore the whole
state space and repeat their state and rule counts.

The link model with the renamings of section 2.1 but without the cuts of
section 2.3 items 6 and 7 ran past 300 s on four threads (34.5 M states, 2.4 M
queued). An earlier apply run with a
liveness property finished its exploration but not the liveness proof, so that
property was replaced by the stuttering check. Neither model proves progress,
and the properties hold only at the sizes of sections 2.1 and 3.

5.4 Directed tests
------------------

Each counterexample above is a directed case of the testbench, in the run
named below (DAWSONITE-MRA verification plan, section 4.1). Each case drives
the trace's events at the ports, mostly with the fabric model in a scripted
mode that gives credits and completions at set cycles after a write's launch,
and checks the outcome that the property asks for. The reference model and
the port checks of every run stay active as well.

=================== ============ ============================================================
Counterexample      Run          Directed case and its checks
=================== ============ ============================================================
Ack table (5.1)     ``order``    ``ack table trace``: three one-line epochs whose completions
                                 are sampled on three consecutive fab_clk edges, in nine
                                 rounds whose release moves by one fab_clk cycle each; every
                                 acknowledge advances, at most three pulses, all acknowledged
Lost tail (5.1)     ``crc``      ``lost tail trace``: the last two lines each lose both data
                                 flits and nothing new is sent; both are resent after the
                                 time-out, written and acknowledged, with no new line between
REFUSE_SAME_SLOT    ``crc``      ``REFUSE_SAME_SLOT trace``: header 1 names header 0's
                                 sequence, once with a bad and once with a good CRC;
                                 ``DROPPED_LINES`` rises by exactly 1 each time, and the line
                                 is written once with its own data and acknowledged
STOP_BEFORE_UP      ``reset_rx`` ``STOP_BEFORE_UP trace``: after ``rx_rst_n`` at 4 ns with the
                                 fab side idle, a header flit of a line at sequence 0 with a
                                 good CRC and its two data flits arrive 14 to 16 rx_clk
                                 cycles after ``link_up`` fell; ``link_up`` is still 0 then,
                                 and the line is never written
FRAMING_END         ``crc``      ``FRAMING_END trace``: line 0 loses both data flits, line 1
                                 follows in its own header flit, and the time-out resend of
                                 line 0 arrives after line 1 and is written and acknowledged
DRAIN_TAGS          ``reset_rx`` ``DRAIN_TAGS trace``: two one-line epochs issued with both
                                 completions withheld, ``rx_rst_n``, one completion 300 ns
                                 later; 1 us after that ``link_up`` is still 0 and no line
                                 has issued; the second completion returns, and both lines
                                 are resent, written and acknowledged
COUNT_DELAY         ``reset_rx`` ``COUNT_DELAY trace``: a two-line epoch in one header flit is
                                 applied, then ``rx_rst_n`` 0 to 3 fab_clk cycles after the
                                 second write; the lines are written once in the new session
                                 and acknowledged (the synchronizer order of the trace cannot
                                 be made in the RTL simulation, item 5)
CREDIT_PER_SEQ      ``crc``      ``CREDIT_PER_SEQ trace``: a 128-line epoch sent two lines a
                                 header flit, every CRC failing; the credit limit stays at
                                 the window while stalled, and the resends go out without
                                 new credit and are written and acknowledged
HAZARD_OUTPUT_STAGE ``hazard``   ``HAZARD_OUTPUT_STAGE trace``: two lines to one address in
                                 one header flit, two credits and every tag free, the first
                                 completion sampled exactly 2, 3, 4, 5, 6 or 40 cycles after
                                 the first launch; the second write launches after that
                                 completion
HAZARD_TAG_TABLE    ``hazard``   ``HAZARD_TAG_TABLE trace``: the block holds one credit, the
                                 first completion is withheld, and a credit returns 2, 3, 4
                                 or 6 cycles after the first launch, once with both lines in
                                 one header flit and once with the second line sent as its
                                 own epoch after the first write; the second line does not
                                 issue in the next credit plus 60 cycles, and launches only
                                 after the completion
=================== ============ ============================================================

The hazard cases were seen to fail on copies of ``rtl/mra_hazard.sv`` with
one compare removed, built with the bench outside ``rtl/``. With the
output-stage compare removed, ``hazard`` failed in the first
``HAZARD_TAG_TABLE trace`` case with a write to an outstanding address. With
the tag table compare removed, the one-header-flit order passed and the
later-read order failed in its first case, as item 8 of section 5.2 explains.
