.. ---------------------------------------------------------------------------
.. design_review.rst : review findings on the architecture and their cover
.. ---------------------------------------------------------------------------

=============================
DAWSONITE-MRA design review
=============================

1 Review
========

The architecture was reviewed before design work by reviewers who had no part
in it and were given only the requirements and the plan. Each worked concrete
cases through the plan and reported only faults that a failing case shows. A
second review of the plan later added three cases (R18 to R20). The table below
gives each finding with its severity, the fix in the design, and the testbench
run or flow run that covers it. Run names are those of the testbench runs in
the DAWSONITE-MRA verification plan.

2 Findings
==========

2.1 Serious findings
--------------------

The serious findings and their cover are listed below.

===== ========================================== ================================================ ==========================
Id    Failing case                               Fix                                              Covered by
===== ========================================== ================================================ ==========================
R1    A 40-line epoch whose barrier comes last   The ready pointer goes through an eight-entry    ``workload``
      is released one slot per rx_clk cycle,     table, and a Gray count steps once per new
      so apply runs at 889 lines per 1000        value. fab_clk takes the newest entry.
      fab_clk cycles.
R2    Five one-line epochs completing newest     The leading run of finished epochs commits in    ``order``
      first commit one a cycle, and the ack      one cycle, and the ack table gets only the
      comes 10.2 to 25 rx_clk cycles late.       newest barrier.
R3    Completions exactly 64 cycles after each   Tags, tag table and hazard entries number        ``workload``, ``order``
      write, with 64 tags and a 2 to 4 cycle     OUTSTANDING plus the four-cycle tag loop.
      tag loop, give 0.94 to 0.97 lines a cycle.
R4    A one-line epoch waiting behind a 40-line  The barrier latency is defined for an epoch      Every run
      epoch can never meet 22 cycles.            with nothing unissued ahead of it.
R5    After link_up rises the hub holds no       The ack unit grants credits up to the read       Every run
      credit, so nothing is ever sent.           pointer plus 128, three a cycle.
R6    Two headers of one flit name one slot,     Header 1 is refused when its slot equals         ``crc``, Murphi REFUSE_SAME_SLOT
      and a corrupted copy overwrites the good   header 0's.                                      and its directed case
      line, which is then acked.                                                                  ``REFUSE_SAME_SLOT trace``
                                                                                                  (``crc``)
R7    fab_rst_n during traffic: the rx side      Every flit is dropped while link_up is low, and  ``reset_fab``, ``reset_all``, Murphi STOP_BEFORE_UP
      stores old lines under the new numbering.  link_up stays low for the hub's stop latency.    and its directed case
                                                                                                  ``STOP_BEFORE_UP trace``
                                                                                                  (``reset_rx``)
R8    rx_rst_n with writes outstanding: their    The fab side is empty only when every tag is     ``reset_rx``, Murphi DRAIN_TAGS
      completions hit reused epoch counts.       free, and link_up waits for the drain.           and its directed case
                                                                                                  ``DRAIN_TAGS trace``
                                                                                                  (``reset_rx``)
R9    A lost data flit leaves a slot reserved,   A head flit before a line's second data flit     ``crc``, Murphi FRAMING_END
      and every replay is then dropped.          ends that line as a CRC failure.                 and its directed cases
                                                                                                  ``FRAMING_END trace`` and
                                                                                                  ``lost tail trace``
                                                                                                  (``crc``)
R10   A double-bit error in a stored header      Apply stops before the line, counts it and       ``ecc``
      sends good data to a wrong address.        restarts the link.
R11   OCC control flops on a scan chain shift    OCC control flops and reset synchronizers stay   ``occ``, check-scan and
      every fast cycle and can give 1 or 3       off the chains, the pulse counter is clear while check-occ on the final
      pulses or a runt.                          scan_en is high, the OCC gate's test enable is   netlist (pass)
                                                 tied low.
R12   Macro clock pins 40 ps late worsen the     Macro clock pins may be up to 40 ps early.       Routed timing at FF in
      50 ps hold of 1,440 macro inputs.                                                           ``signoff_10``: every
                                                                                                  hold path met, macro
                                                                                                  inputs included, worst
                                                                                                  +4.3 ps; check-clock-tree
                                                                                                  (``signoff_10``):
                                                                                                  fab_clk pins 39 to 21 ps
                                                                                                  early, rx_clk 45 to 29
                                                                                                  ps early, none late
                                                                                                  (rx_clk past 40: open,
                                                                                                  README 1.1)
===== ========================================== ================================================ ==========================

2.2 Minor findings
------------------

The minor findings are listed below.

===== ========================================== ================================================
Id    Failing case                               Fix
===== ========================================== ================================================
R13   A 129-line epoch never finds its barrier.  Epochs are limited to 128 lines, and a full
                                                 window without a barrier is reported.
R14   A Gray pointer jumps to 0 on a reset and   Each side ignores the other's Gray values until
      the far side acts on a torn value.         the restart handshake completes.
R15   reg_rst_n lands while a fast domain takes  A transfer in flight completes, and the defaults
      a configuration word.                      follow as a normal transfer.
R16   The first outline estimate gives 47.8%     The outline is recomputed from the synthesized
      utilization, not 52%.                      area and fixed at RTL freeze from the routed
                                                 database (51.72% in the second pass, 50.62% in
                                                 the third).
R17   The strip east of the header macro is too  Hazard, tags and commit sit above data macros 6
      small for the hazard entries.              to 8 and the header macro.
===== ========================================== ================================================

2.3 Second review
-----------------

The second review's cases held for the plan, which left each behaviour open.
The design settled each one before its RTL was written, so each is handled
and covered as listed below.

===== ========================================== ================================================ ==========================
Id    Failing case                               Outcome                                          Covered by
===== ========================================== ================================================ ==========================
R18   fab_rst_n alone drops the commit count to  Each reset sets its restart notice in the same   ``reset_fab``,
      0 while the restart notice lags one        cycle as it clears its counts, and each          ``reset_rx``,
      rx_clk cycle, so the ack unit reads a      destination delays its synchronized counts by    ``sweep_gray``; Murphi
      stale entry of an old session and acks     one more stage, which the notice cancels.        link model, rule
      lines never applied. The ready count has                                                    COUNT_DELAY and its
      the same race on rx_rst_n.                                                                  directed case
                                                                                                  ``COUNT_DELAY trace``
                                                                                                  (``reset_rx``)
R19   A resend after a CRC failure in a full     A credit raises the highest sequence the hub     ``crc``; Murphi link
      128-line epoch deadlocks if a resend       may send by one, and a resend below that limit   model, rule
      spends a credit.                           uses no credit.                                  CREDIT_PER_SEQ and its
                                                                                                  directed case
                                                                                                  ``CREDIT_PER_SEQ trace``
                                                                                                  (``crc``)
R20   After a fast-domain reset its copy of the  The domain's copy returns to the default and is  ``reset_fab``,
      configuration differs from what the        marked not loaded, the register block sends the  ``reset_rx``,
      register port reads.                       whole word again, and link_up stays low until    ``sweep_config``
                                                 both copies are loaded.
===== ========================================== ================================================ ==========================

2.4 Review of ECO 1
-------------------

The counter clear of ECO 1 (design specification, section 4.6) was reviewed
before its RTL patch was written, by a reviewer who had no part in it and was
given only the requirements, the specification and the change. The reviewer
worked each phase of the transfer, each reset alone and the snapshot through
the documents and recomputed the times of the interface description (1, 6, 7,
16 and 20 ``reg_clk`` cycles), which held. None of the findings is serious.
Each was fixed in the documents, and the cover runs are those of the
verification plan, section 9.

===== ========================================== ================================================ ==========================
Id    Failing case                               Fix                                              Covered by
===== ========================================== ================================================ ==========================
E1    A ``CTRL`` write that clears and sets      Stated: the restart is counted after the         ``registers``
      link_enable to 0 leaves ``RESTARTS`` at 0  clear, so ``RESTARTS`` reads 1. The restart
      or 1 depending on the cycle of the         event is registered one cycle after the
      restart event.                             state change.
E2    A fast reset while a clear is pending      Stated: a domain that finds the request up as    ``sweep_config``
      can lose events of the first cycles after  its reset ends clears before its first event
      the reset, against the reset table.        after the reset reaches a counter. The bench
                                                 found the first version of this row wrong and
                                                 it was corrected.
E3    A fast domain held in reset holds back     Stated: a clear written during a held fast       ``reset_rx``,
      the other domain's clear until the reset   reset may wait for its end, and then reaches     ``reset_fab``
      ends.                                      the running domain within 7 cycles.
E4    The scan treatment of the new flops is     Stated: every new flop is a scan flop in a       Own scan check on the
      unstated.                                  chain of its own domain, at most 400 long.       ECO database
E5    Two merged ``CTRL`` writes were said to    Reworded: the second write's fields and one      ``registers``
      both be carried.                           clear are carried.
E6    ``RESTARTS`` was described as counting     Reworded: since the rx_clk reset or the last     ``registers``
      since the rx_clk reset.                    clear.
E7    Early reads were said to return the last   Reworded: a snapshot taken before the clear.     ``registers``
      snapshot before the clear.
E8    "The counter reads 0" confused the         Reworded: the counter holds 0 at the end of the  ``registers``
      counter with the register read.            clear's cycle, and reads follow section 6.3.
E9    The reset table said that a transfer in    Reworded: a transfer completes in each domain    ``sweep_config``
      flight completes on ``reg_rst_n``, while   that has seen its request, and a clear not yet
      a domain that has not seen it does not     taken is lost there.
      take it.
===== ========================================== ================================================ ==========================

