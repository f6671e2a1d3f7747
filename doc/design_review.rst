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


3 Review of the speed grade
===========================

3.1 Review
----------

The speed grade of release 2.0, which runs ``fab_clk`` at 800 ps in every mode
(level ``mra_1250``), was reviewed before any RTL change. One reviewer, who had
no part in its plan, received the requirements, the plan, the locked limits and
the built design's records, and reported S1 to S10. A second reviewer, who also
had no part in the plan and received the same documents with release 1.1 as
built (its RTL with the counter clear, the constraints already at 800 ps, the
documents and the sign-off records at 888.888 ps), worked the plan and S1 to
S10 through again and reported V1 to V3. The second reviewer's figures were
recomputed from those records, and none was measured on a new layout. S7 and
S10 rest on runs of the locked bench at 800 ps on a copy of the project.

3.2 Serious findings
--------------------

The serious findings of the speed grade and their cover are listed below.

===== ========================================== ================================================ ==========================
Id    Failing case                               Fix                                              Covered by
===== ========================================== ================================================ ==========================
S1    The commit unit's search for the leading   Loops take log-depth or lookahead forms, with    The locked bench's apply
      run of finished entries has 817 ps of data the leading run as a parallel prefix over the    figure at 800 ps (at least
      path in release 1.1. At 800 ps that path   ring, never an added stage. A stage in the tag   1000) and its commit and
      has 734 ps (25 ps uncertainty, 18.5 ps     loop adds a tag and a commit ring entry for each acknowledge checks, and
      setup, 50.6 ps skew less 28 ps             cycle, within the 128 tags of line_tag.          the commit equivalence
      reconvergence credit), so it fails by 83                                                    proof (make proof-commit)
      ps. A register stage in the search commits
      a run twice or commits every other cycle.
      In the tag loop (39 cycles against 40
      tags) two added stages give 40 lines in 41
      cycles, or 976 per 1000.
S2    The locked bench holds fab_rst_n for       The interface description states the fab_rst_n   The locked bench's reset
      exactly 3.6 ns, which is 4.5 cycles at 800 minimum as 3.6 ns for both speed grades.         runs and the interface
      ps. A minimum stated as four cycles (3.2                                                    reset table
      ns) would never be tested.
S3    Release 1.1 left two rx_clk macro clock    A tree step measures each macro clock pin        The clock-tree check on
      pins 44.9 and 41.0 ps early, so a          against its domain's flop mean and pads an early extracted wires and its
      clock-tree check that fails outside 0 to   pin or speeds a late one, aiming at 5 to 35 ps   planted failure
      40 ps early fails in a domain that the     early.
      speed grade leaves as it is.
S4    A one-period bound from fab_rst_n at 800   The bound through the clear arc follows from the Setup at SS on the release
      ps takes 89 ps from a path that crosses    held length (2.8 ns) with its reason. The        paths in func and capture,
      the die through the synchronizer's clear   release from the synchronizer is a one-cycle     and the locked bench's
      arc, and after ECO 1 such a path was       path class at 800 ps. The bound into the         reset runs
      within one hold cell of its bound.         synchronizer is that of V1, and copies of the
                                                 release follow V2.
V1    The bounds of 2.8, 3 and 30 ns from the    Each reset pin is bounded to its synchronizer's  Timing at SS in func of
      reset pins also bound the release into     clear pins at one period of its domain (800,     each reset pin to its
      each synchronizer's clear pin. fab_rst_n   1000 and 10,000 ps), which keeps the third-edge  synchronizer against one
      released 0.2 ns after edge 0, as the       end of the interface description. The            period, with the figure in
      locked bench releases it, may then reach   held-length bound stays only on the paths        the run record, and the
      the synchronizer at 3.0 ns, after edge 3   through the clear arc beyond the synchronizer.   interface reset table
      (2.4 ns). The domain runs from edge 6
      instead of edge 4 at the latest, so the
      events sampled at edges 4 and 5, in the
      first cycles after the reset ends, are
      lost. COMPLETION_ERRORS then reads 4 where
      the interface description and the bench's
      clear cases expect 6, and a line_credit
      pulse there is lost for good. The rx_rst_n
      and reg_rst_n bounds allow the same late
      end. Runs without delays cannot show it.
V2    A registered copy of the release adds one  A far region gets its own two-stage              The release path class at
      edge. When the release misses edge 1,      synchronizer, cleared by the pin within one      SS in func and capture,
      which the third-edge end allows, a region  period (V1), rather than a registered copy, so   with every flop behind a
      behind a copy runs from edge 5. A          every region runs by edge 4. A registered copy   copy in the run record
      completion or line_credit pulse sampled at feeds only flops whose first cycle after a reset against the
      edge 4, in the first cycle after the reset no port register or counter observes, and the    specification's list
      ends, is lost there. Runs without delays   specification lists them.
      release the copy at edge 4 and pass.
===== ========================================== ================================================ ==========================

3.3 Minor findings
------------------

The minor findings of the speed grade and their cover are listed below.

===== ========================================== ================================================ ==========================
Id    Failing case                               Fix                                              Covered by
===== ========================================== ================================================ ==========================
S5    Sizing the drop-in outline by whatever the Cells, taps and macros stay within 52% of the    The cells check on the
      cells need lets it pass 52%. The fixed     fixed core, so speed comes from structure and    final database and the
      core of 238.68 x 92.88 um holds 11,528 um2 threshold voltage before area.                   abstract comparison (make
      at 52%, and release 1.1 used 11,251 um2                                                     abstract-compare)
      (50.75%), which leaves 277 um2.
S6    ECO 1's incremental route held every start The touched nets are every net on a changed      The timing ECO stage's
      cell fixed. A setup repair resizes and     cell's pins, and the route is shown to repeat    repeat run (``make
      moves cells, and ECO 1's route changed     before it replaces the whole-block route.        eco-repeat``) and
      1,579 nets and depended on the order in                                                     ``runs/eco_route_4.rst``
      which nets were created.
S7    The latency margin was quoted at the old   At 800 ps release 1.1's RTL measures 16 of 22    The locked bench's latency
      clock ratio.                               fab_clk cycles and 7 of 10 rx_clk cycles on the  figures and the latency
                                                 locked bench.                                    check on the final netlist
S8    A line input has about 355 ps to its first Corrected in the port row of the plan.           Port budgets of the
      register (800 less 400, 25 and about 20 ps                                                  sign-off command in func
      of setup), not 375 ps.                                                                      and capture
S9    The shift constraints still declared       Every mode file declares fab_clk at 800 ps.      Sign-off timing in shift
      fab_clk at 888.888 ps, while the OCC
      control flops run on the raw clock in that
      mode.
S10   The locked bench rounds the period plus    Within the command's 1% tolerance. It cannot     Every bench run prints
      0.5 ps, so 0.8 ns runs at 801 ps (and      change while the bench is locked, so the         fab_clk 801 ps
      0.888888 ns ran at 889 ps).                verification plan states it.
V3    The read pointer and the commit count step The bits of each count that steps on fab_clk are Timing at SS of the
      on fab_clk, at most once every 800 ps, and bounded to 700 ps (800 ps less the 80 ps skew    crossings in func and
      their bits are bounded to 800 ps with no   budget and 20 ps), with the reason. The ready    capture, with each count's
      skew bound. A bit launched 40 ps late over count steps at most once every 1000 ps, so its   widest bit spread in the
      790 ps arrives after the next step's bit   800 ps bound leaves 200 ps.                      run record
      launched 40 ps early over 30 ps, so rx_clk
      can take commit count 0 as 3 (Gray 010)
      and acknowledge an entry not yet written.
      The bound equalled the step in release 1.1
      too.
===== ========================================== ================================================ ==========================

3.4 Budgets at 800 ps
---------------------

The budgets that the second reviewer recomputed at 800 ps are listed below.
For the ready and acknowledge tables the figure is the time from an entry's
write to its earliest overwrite, and the note gives the latest read on the far
side with a full crossing path and one metastable sample. The acknowledge table
keeps 600 ps (1,222 ps at 888.888 ps), so no stage may be added on the
``rx_clk`` side of the commit count. The worst completion to acknowledge, with
the same crossing and sample, is about 9 ``rx_clk`` cycles against 10.

============================== ================= ============================
Item                           At 800 ps         Note
============================== ================= ============================
Worst reg to reg path of 1.1   817 ps of 734 ps  Fails by 83 ps (S1)
Line output after mean arrival 375 ps            Clock to output and wire
Line input to first register   about 355 ps      S8
Crossings of fab_clk           800 ps            Every mode, shift included
Ready table entry life         8,000 ps          Read within 4,800 ps
Acknowledge table entry life   6,400 ps          Read within 5,800 ps
Ready count bit spread         200 ps            Step 1000, bound 800
Read pointer, commit count     0 ps              Step 800, bound 800 (V3)
fab_rst_n minimum              3.6 ns            4.5 cycles (S2)
Barrier to first write         16 of 22 cycles   Locked bench (S7)
Completion to acknowledge      7 of 10 cycles    Locked bench, about 9 worst
Tag loop                       39 of 40 tags     One spare (S1)
Room below 52%                 277 um2           S5
============================== ================= ============================

Hold at FF, the macro clock pin offsets after the new tree step, the area of
the restructured commit search and the OCC pulses on a netlist at 800 ps were
not recomputed, because they need the new layout.

4 Reading of the first full pass
================================

4.1 Reading
-----------

The records of ``pass_2``, the first full pass of release 2.0, were read
after it ended: the README, ``runs/pass_2.rst``, its worst paths, the layout
picture, the mode and flow constraints, this review table and the closing
record. The findings P1 to P8 came from that reading. Each serious finding is
listed with the run or test that covers it. The release run is
``release_2_0c`` (``runs/release_2_0c.rst``), one fresh clone of commit
696989c, which passed the sign-off command and every own check.

4.2 Serious findings
--------------------

The serious findings of the reading and their cover are listed below.

===== ========================================== ================================================ ==========================
Id    Failing case                               Fix                                              Covered by
===== ========================================== ================================================ ==========================
P1    With test_mode and scan_en free, the flow  The flow constraints bound each fast domain's    The record of the release
      constraints let scan_clk capture the       port paths to or from scan_clk at one scan_clk   run: the nine endpoints'
      line_cpl_tag, line_cpl_valid and           period with no hold check, as the shift mode     hold at SS, TT and FF by
      line_credit registers from their ports     does. Every mode keeps its own timing of them.   mode, before and after,
      under the 800 ps fab_clk to scan_clk bound                                                  and the tree stage's
      and scan_clk's 300 ps uncertainty, at                                                       figures under the flow
      -8.2 ps of setup. No mode has that path,                                                    constraints
      and hold repair left the nine at -52.0 ps
      (SS).
P2    The port register group's arrival against  Each fast domain's port register group is        The clock-tree check's
      the reference of the port budgets was not  measured at SS and FF against the reference      port group rows at SS and
      stated. A late group gives its lateness    register. The tree's plan holds the group's      FF in func and capture,
      from every output budget and from every    late mean within 15 ps of the reference and its  its planted failure, and
      input's hold.                              spread within 30 ps (specification, section      the port slacks of the
                                                 10.10). Hold cells on the nine stand for the     hand-off
                                                 reference's own early to late spread, which no
                                                 tree removes.
P3    scan_clk reached three clock muxes and the The tree stage buffers scan_clk at its pin and   The sign-off command's
      fab OCC's request flop with no buffer,     at its far loads (specification, section 8.2).   clocks and electrical
      215.7 ps of clock slew at TT. Release 1.1  Release 1.1's buffer came from placement's slew  checks on the release run
      had a buffer there.                        repair, which 2.0's placement did not need on
                                                 that net. The net is about 170 um, under the
                                                 tree's wire length limit of 173 um.
P4    pass_2 ran one commit from scratch, was    Release 2.0's figures come from one fresh clone  The release run's record
      moved to another before its ECO stage, and of one commit, with every log kept.
      lost its tree stage log.
===== ========================================== ================================================ ==========================

4.3 Minor findings
------------------

The minor findings of the reading and their cover are listed below.

===== ========================================== ================================================ ==========================
Id    Failing case                               Fix                                              Covered by
===== ========================================== ================================================ ==========================
P5    The touched-net ECO route (S6) ended both  A third attempt looks for the cause in the       ``runs/eco_route_3.rst``
      attempts with about two million markers    router's first iteration and in one changed net  (cause) and
      on nets it did not route.                  on a copy of the routed database.                ``runs/eco_route_4.rst``
                                                                                                  (stage of a full pass)
P6    The port band check counted registers with The check finds each port's register by its own  ``make check-floorplan``
      the placement's own procedure.             walk and fails on any difference from the flow's and ``make
                                                 procedure.                                       check-floorplan-walk-bad``
P7    The shift mode's false hold path on every  The scan check proves its premise: every SE pin  ``make check-scan`` and
      scan flop's data pin had no proof.         is scan_en through buffers, and SE = 1 selects   ``make
                                                 SI in the cells' Liberty function.               check-scan-enable-bad``
P8    The worst setup path (skid_select to       The record states why the launch flop sits on    The release run's record
      issue_data, +3.6 ps) launches on the       the ungated subtree and how the tree's groups
      ungated subtree and captures behind a gate serve the path, and the fixes above must keep
      clone 55 ps earlier.                       its margin.
===== ========================================== ================================================ ==========================

5 Review of the power recovery plan
===================================

5.1 Review
----------

Release 2.1 gates every macro clock pin with its own port enable (specification,
section 11). Its plan was reviewed before any change by one reviewer who had no
part in it. The reviewer received the requirements, the whole plan, the locked
limits, bench and models, the built project of release 2.0 and the macro's
Liberty view, and worked ordinary operation, limits, mode changes and the
budgets through the plan by reading. The workload's line count and length were
then measured on a copy of the project (the workload run's log of the sign-off
command's bench: 2,503 lines in 12.52 us). The findings G1 to G5 follow, each
with its failing case and the fix now in the plan.

5.2 Serious findings
--------------------

The serious findings of the power recovery plan and their cover are listed
below.

===== ========================================== ================================================ ==========================
Id    Failing case                               Fix                                              Covered by
===== ========================================== ================================================ ==========================
G1    The scan step ties the test enable of      The macro gates carry an instance name that the  The OCC run on the final
      every clock gate but the OCC gates to      scan, clone and sizing steps skip, and their     netlist (gate-level runs
      scan_en, and the tree stage clones and     test enable is test_mode. The floorplan and      of the sign-off command),
      sizes every other gate by sink count. The  scan check fails on a macro gate whose test      and the floorplan and
      macro gates would be caught. In capture    enable is any other net.                         scan check with its
      scan_en is 0, so every write gate would                                                     planted macro gate on
      follow its enable of 0 after traffic and                                                    scan_en
      pass neither OCC pulse.
G2    A macro clock pin is 25 fF. A one-sink     Each macro gate is a fixed ICGx5, and meets 60   The sign-off command's
      ICGx2 drives it with about 99 ps of slew   ps at TT on extracted wires. Every gate enable   clocks check (slew at
      at TT against 60 ps. With a stronger gate  comes straight from a register, and              TT), setup at the gates'
      the enable must still settle gate delay    read_enable is computed one cycle ahead into a   enable pins in func at SS,
      plus enable setup, about 95 ps, ahead of   register, with a proof of the apply unit         and ``make proof`` with
      the macro pin's edge, against release      against its release 2.0 form.                    its planted failure
      2.0's 50 ps ren_in setup.
G3    OpenSTA passes no rising edge through an   The tree stage, the mode constraints and the     The clock-tree check in
      ICG whose enable or test enable is held at clock-tree check read the gate views with the    func and capture, with
      1. test_mode = 1 does that to every macro  fall arc open, and the check fails on a macro    every macro pin's arrival
      gate in shift and capture, so a check on   pin with no arrival in any mode. The enable      and offset in the record,
      the stock views finds no arrival at the    pins are timed in func alone.                    and its planted failure
      macro clock pins in capture.
===== ========================================== ================================================ ==========================

5.3 Minor findings
------------------

The minor findings of the power recovery plan are listed below.

===== ========================================== ================================================
Id    Failing case                               Fix
===== ========================================== ================================================
G4    One read of every macro per issued line    The specification states every access exactly
      fails on the locked ecc and reset_fab      (section 11.3), reads counted as reads made, and
      runs: a flush after an uncorrectable       the bench's edge count follows it.
      header, or a fab_rst_n reset, discards up
      to three lines already read, which are
      read again. Lines that fail their CRC,
      are cut short or are refused write
      differently.
G5    A goal of 85 mW rested on the peak line    The goal is 75 mW: the estimate from the
      rate, where the workload stores 0.20       workload's own line count and length, plus 10%
      lines per ns.                              for the gates, registered enables, trees and
                                                 gate-level activity.
===== ========================================== ================================================

The reviewer also suspected, without showing it, that a registered
``read_enable`` puts the hazard match in series, that hold cells could take
the utilization room of about 40 um2, that the macros' 50 ps input hold at FF
changes once a gate stands ahead of the clock pin, and that a ``read_enable``
register with no reset could clock a macro once before reset in a gate-level
run. What the design and the runs show on each is given in section 6.3.

6 Reading of release 2.0
========================

6.1 Reading
-----------

The records of release 2.0's release run ``release_2_0c`` were read before the
power recovery: the sign-off command's power report and instance table, the
tree stage's figures, the worst paths, the hand-off's port slack files and the
clock swap stage. The findings H1 to H6 came from that reading.

6.2 Findings
------------

The findings of the reading and their cover are listed below.

===== ========================================== ================================================ ==========================
Id    Failing case                               Fix                                              Covered by
===== ========================================== ================================================ ==========================
H1    Serious. The macro clocks run free. The    Every macro clock pin is gated by its own port   The sign-off command's
      ten read clocks spend 3.36 mW and the ten  enable (specification, section 11).              power figures before and
      write clocks 2.69 mW each at every edge,                                                    after, in the first full
      60.5 of 117.6 mW, while the workload                                                        pass's record
      stores 2,503 lines in 12.52 us (0.20
      lines per ns against a peak of 0.40).
H2    Serious. The tree breaks its own rule,     The tree stage balances each gated group's mean  The tree stage's group
      and the setup margin rests on that. The    arrival to within 15 ps of its domain's ungated  report (``4_cts_clock_
      worst rx_clk path launches from            flop mean, in both directions: a late group is   groups.txt``) with the
      header_seq[32] behind a gate copy at       sped up, an early one padded. 15 ps is half the  worst setup path of each
      279.3 ps and is captured on the ungated    25 ps step of one delay pad plus 2.5 ps for the  class and its launch and
      register tree at 234.9 ps (+3.2 ps). The   pad's spread (specification, section 11.6).      capture arrivals, before
      worst fab_clk path (skid_select[1] to                                                       and after, in the first
      issue_data[74], +4.1 ps) launches on the                                                    full pass's record
      ungated tree at 312.4 ps and captures
      behind a gate copy at 269.0 ps. The
      balancing step padded a gated group only
      when it started more than 50 ps before
      the domain's latest flop.
H3    The tree stage has no insertion ceiling.   The tree stage builds to 340 ps on placement     The group report's placed
      350 ps is met only after routing, by       parasitics, which keeps the extraction's         figure per group and the
      swapping 30 clock cells to SLVT.           measured shift (20 ps earlier to 7 ps later on   clock-tree check's
                                                 release_2_0's routed database) inside 350 ps,    extracted figure, in the
                                                 so that the clock swap stage trims.              record
H4    Every fab_clk sink arrived about 6 ps      Traced, not mended. The tree builder moves each  The first full pass's
      later from release_2_0 on than in pass_2,  OCC mux from beside its gate to the middle of    record (OCC gate to mux
      and the cause was not traced.              its sinks, so the OCC gate drives about 50 um of net load)
                                                 wire to its mux. That wire's load follows the
                                                 signal nets routed beside it: 9.1 fF in pass_2,
                                                 11.6 fF in release_2_0, which accounts for the
                                                 shift. The scan_clk buffer added in abf587d
                                                 comes after the builder and couples nothing to
                                                 that net. Moving the mux back beside its gate
                                                 made fab_clk 4 ps later in a trial, from the
                                                 root buffer's slew over the long wire, so it is
                                                 not taken.
H5    The tree stage and the clock swap stage    One description, ``flow/clock_groups.tcl``,      The swap stage's find step
      keep separate descriptions of the tree's   serves both: domains, OCC and macro gates, each  on release_2_0c's routed
      groups.                                    sink's driver chain, gated and ungated flops,    database, before and
                                                 and each macro pin as a group measured at the    after: the same 30 cells
                                                 pin.                                             and cell types
H6    The hand-off's port slack files give the   A port that no path passes, such as an input     The hand-off's read-back
      21 csr_wdata inputs that no register       that reaches no register, is written ``none``    (``sdc_*`` in ``make
      reads -4172.4 ps of setup, which an        in the port slack files, and the integration     handoff``) and
      integrator reads as a violation.           notes say so (section 10.2).                     ``runs/port_slacks.py`` on
                                                                                                  release_2_0c's database
===== ========================================== ================================================ ==========================

6.3 What the runs showed
------------------------

The covers of G1 to G3 and H1 to H6 ran in ``power_trial_1`` and
``power_pass_1`` as listed below.

===== ===========================================================================
Id    Result
===== ===========================================================================
G1    The OCC run passed on both netlists in the sign-off command's gate-level
      runs, and the OCC own check passed on the final netlist. The floorplan
      and scan check failed as planted on a macro gate moved to scan_en.
G2    Clock slew 54.7 ps at TT, the macro pins 37.6 ps at most on the trial's
      tree. Setup at the gates' enable pins +204.6 ps on the trial's tree. The
      apply unit's proof passed and rejected its plant.
G3    Every macro pin had an arrival in func and capture at SS and FF, 33.4 to
      6.4 ps early at SS. The check failed as planted on a stopped gate.
H1    Power 117.63 to 68.25 mW, macro clock pins 60.53 to 11.34 mW.
H2    Met on rx_clk, missed on fab_clk (gated groups about 30 ps late). The
      worst setup paths' clocks stand 32.4 ps apart on fab_clk and 50.7 ps on
      rx_clk, against 43.4 and 44.4 ps in release_2_0c.
H3    Missed on the placement estimate (up to 357.0 ps); 343.7 ps after the
      clock swap of 4 cells.
H4    Traced, not mended.
H5    The swap stage's find step gave the same 30 cells on release_2_0c's
      database.
H6    33 ports listed without a path in the pass's port slack file of func at
      SS; the hand-off read-back passed 13 of 13.
===== ===========================================================================

On the reviewer's unshown suspicions, the runs show the following. The
registered read enable selects by the hazard unit's next hold last, and the
copies were among the worst endpoints of the trial's tree stage (+3.8 ps), and
the pass's worst endpoint is another (``issue_data[238]``, +1.4 ps). Hold cells and the tree's gate splits took the utilization
to 52.34%, over 52% (``tb/pending``). Hold at the macros' input pins is
within the pass's hold of +5.9 ps at FF, with every macro clock pin 1.4 to
23.1 ps early at FF. The read enable copies are cleared by reset, and the
gate-level runs of the sign-off command, from three random starts and from
all ones, passed.

7 Reading of release 2.1's first full pass
==========================================

7.1 Reading
-----------

The records of ``power_pass_1`` were read before release 2.1 was closed: the
tree stage's group reports, the worst paths with their clock arrivals, the
hold cells on them, the mutant draw, the proofs' frames and the threshold
swap stage. The findings K1 to K7 came from that reading.

7.2 Findings
------------

The findings of the reading and their cover are listed below.

===== ========================================== ================================================ ==========================
Id    Failing case                               Fix                                              Covered by
===== ========================================== ================================================ ==========================
K1    Serious. The gated fab_clk groups are      The OCC control buffers go in before balancing.  The tree stage's group
      late. In ``power_trial_1`` they stood      Each fast register tree is delayed at its root   report at the tree and on
      +2.9 to +53.7 ps from the register tree,   towards its gated groups' median, as far as the  the routed database, the
      the port register group stood -27.6 ps     insertion ceiling allows, so that the register   gate count, and the own
      from its reference at SS, and the          tree and the gate tree meet instead of every     checks clock-tree and
      late-group loop split 367 more gates       late gate being split. An early pad above a      cells, in the release
      (52.34% utilization). The OCC control      driver that also feeds branches goes on that     run's record
      buffers went in after balancing and moved  driver's own flops alone.
      every sink about 13 ps.
K2    Serious. The hold cell ``hold19025`` sits  Hold repair at every stage keeps 25 ps of setup  ``make hold-on-setup``
      on the worst setup path                    slack on each load that it delays                (``runs/hold_on_setup.tcl``)
      (``macro_reg[273]`` to                     (``-setup_margin``), so that no delay goes on a  on the final database,
      ``issue_data[238]``, +1.4 ps).             stem shared with a setup-critical branch. The    with its count before and
                                                 flow's own endpoint delay cells already keep     after
                                                 60 ps.
K3    Serious. The mutant ``'!config_ack'        Resets in each cycle of a configuration          ``sweep_config``, the
      inverted`` in ``u_rx_port.config_next``    transfer, for both fast copies, with the         mutant draw and its
      survives (28 of 30), and no run asserts    outcome of the interface description             planted run
      a reset in each rx_clk cycle of a          (verification plan, section 11).
      configuration transfer.
K4    The macro access rules are checked on      The edge count of every macro pin is checked in  The error and reset runs,
      intact traffic alone.                      the error and reset runs against the rules for   and their planted runs
                                                 damaged, cut and refused lines and reads after   (verification plan,
                                                 a flush or reset.                                section 11)
K5    The apply proof assumes that               The commit unit stands in the proof's frame, so  ``make proof`` and
      ``ring_free_next`` is ``ring_free``'s      that both registers are its own.                 ``make proof-bad``
      next state.                                                                                 (``proof-apply-2.0-
                                                                                                  ring_free-bad``)
K6    The threshold swap stage maps a change of  The stage swaps each cell on the worst path of   The stage's guard and log
      function to the old cell's flavor twin     an endpoint below its margin to its own SLVT     in the release run
      after the repair, untimed.                 twin alone, timing every trial swap.
K7    The three planted failures of the OCC      ``make occ-edge-bad``, in ``make ci``.           ``make occ-edge-bad``
      edge count ran outside the repository.
===== ========================================== ================================================ ==========================

7.3 What the runs showed
------------------------

The covers of K1 to K7 ran in ``release_2_1``, release 2.1's release run, as
listed below, against ``power_pass_1`` (whose flow ``pass_1_rebuild`` built
again with the same figures). H2 and H3 are judged with K1.

===== ===========================================================================
Id    Result
===== ===========================================================================
K1    Partly met. At SS on the extracted final database the fab_clk gated groups
      stand -14.7 to +22.5 ps from the register tree, 46 of 541 outside 15 ps
      (before: +1.3 to +52.1 ps, 885 of 925), and the rx_clk groups -7.7 to
      +22.2 ps, 13 of 51 outside (before: 17 of 51). The clock-tree and cells
      own checks pass: fab_clk port register group -5.0 ps at SS and -2.5 ps at
      FF (before -27.6 and -17.4 ps), utilization 51.54% (before 52.34%), 615
      clock gates (before 999). The remaining groups stand in ``tb/pending``
      under the three-attempt rule, and H2 stays open with them. H3: the
      latest gated fab_clk flop stood at 353.2 ps on the placement estimate,
      over the 340 ps ceiling (before 359.4 ps), and the latest ungated one
      at 339.4 ps; on the extracted wires insertion is 333.8 ps and the clock
      swap stage swapped nothing. H3 stays open on the estimate.
K2    Met on the worst paths. Hold delay cells on paths with less than 25 ps of
      setup slack at SS in func: 5 of 3,114 (before 72 of 3,425, among them
      ``hold19025`` on the +1.4 ps path). The nearest stands on a path of
      +7.1 ps; none is on a path of the worst endpoints (+3.9 ps fab_clk, +7.2
      ps rx_clk).
K3    Met. Mutants 29 of 30, control 20 of 20; ``sweep_config`` catches the
      mutant, and failed on it as planted (verification plan, section 11).
K4    Met. The edge count ran in eight windows of seven runs and failed on three
      planted faults.
K5    Met. ``make proof`` passed with the commit unit in the frame, and
      ``proof-apply-2.0-ring_free-bad`` failed as planted.
K6    Met. The stage's find step swapped no cell in the release run, since no
      endpoint stood below its 2 ps margin after the ECO (+3.9 ps). Its swap
      procedure was tried once outside the flow, on ``pass_1_rebuild``'s tree
      stage database with a 30 ps margin: 142 cells to their own SLVT twins
      in two rounds, worst setup -6.3 to +4.7 ps on the placement estimate.
      The stage itself ran once with a 10 ps margin on ``release_2_1``'s ECO
      database (``vt_trial``, outside the flow): 37 endpoints below it, 26
      cells swapped to their own SLVT twins in one round, worst setup +3.9
      to +10.0 ps, and the apply step kept every wire.
K7    Met. ``make occ-edge-bad`` passed its three targets and runs in ``make ci``.
===== ===========================================================================

