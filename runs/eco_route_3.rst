.. ----------------------------------------------------------------------------
.. eco_route_3.rst : third attempt at the touched-net ECO route
.. ----------------------------------------------------------------------------

Touched-net ECO route, third attempt
====================================

1. Runs
-------

The touched-net route (``ECO_WHOLE=0``) twice stopped after its first
iteration with about two million markers on nets that it did not route
(``runs/pass_2.rst``, design review finding S6). These runs looked for the
cause on copies of ``pass_2``'s databases, in build folders of their own, with
the installed OpenROAD on 2 threads a run. The runs are listed below.

==== ======================================== ========================= ============
Run  Input and nets routed                    Guides                    Iterations
==== ======================================== ========================= ============
A    ``5_3_eco_placed.odb``, 119 touched nets Routed nets only          1
B2   ``5_2_route.odb``, ``_00003_``           Routed net only           1
B2b  ``5_2_route.odb``, ``_00003_`` and       Routed nets only          3
     ``net10863``
B3   ``5_2_route.odb`` after extraction,      Routed net only           1
     ``_00003_``
F    ``5_3_eco_placed.odb`` of the fixed      Routed nets only          up to 20,
     stage, 147 touched nets                                            attempts
==== ======================================== ========================= ============

Run A is ``flow/eco_route.tcl`` as the Makefile runs it, with the iteration
count set to 1 and the wire digests of ``tests/eco/wire_digest.tcl`` taken
before ``detailed_route``, and after it where the router finished. The B runs destroy the wire of the named
nets and clear every other net's guides, as the stage does.

2. Reproduction
---------------

Right before ``detailed_route``, run A's database held a wire on each of the
54,073 untouched nets with pins, and a guide on none of them. The 119 touched
nets had guides and no wires. The router read only those guides::

    [INFO DRT-0157] Number of guides:     1253
    [INFO DRT-0184] Done with 589 vertical wires in 9 frboxes and 420 horizontal wires in 4 frboxes.

Its first iteration then ended as in ``pass_2``::

    Completing 100% with 2091861 violations.
    Error2: bp.y() >= ep.y()( 102213 38457 ) ( 102213 38457 )
    Error: checkConnectivity break, net _00009_
    Objs not visited:
    Command terminated by signal 11

The connectivity check named 5,288 nets, among them ``header_crc[21]`` and
``scan_clk``, and 8,849 nets with a pin not reached. None of them is a
touched net. The router crashed in that check, so it wrote neither its table
of violations by type and layer nor the DRC report. The 312 markers that it
printed during the iteration lie on M3 (231) and M2 (81). The untouched nets
therefore kept their wires and had no guides, as intended, and the router
still read those wires as broken.

3. Cause
--------

The ECO stage extracted the routed database in the session that repaired it
and saved. Extraction rewrites every net's wire in its own order. The wire
digests of ``5_3_eco_placed.odb`` equal those of ``5_2_route.odb`` extracted
alone for all 54,073 untouched nets, and differ from the routed database's for
every one of them. The encodings compare as follows.

=============================== ================ ==================
Wire content, untouched nets    ``5_2_route``    ``5_3_eco_placed``
=============================== ================ ==================
Wire entries                    5,937,124        2,690,076
Junctions                       0                78,404 (24,103 nets)
Collinear points                0                78,881
Patches (RECT)                  85,814           0
=============================== ================ ==================

The router reads a stored wire path by path, taking each path's first point
as its begin point. A branch from a junction carries no such point, so the
router cannot place it where the wire has it, and the 198 ``Error2`` lines are
zero-length segments read from the reordered wires. The patches are gone as
well. Of the 5,288 broken nets, 4,091 had patches in the routed database and
3,457 have junctions in the extracted one.

Runs B2 and B3 route the same single net. On the routed database's own wires
(B2) the first iteration held 2 markers at 90%. On the same database after
extraction (B3) it ended with 2,098,092 markers and 5,343 broken nets, and
crashed as run A did. The ECO's repair therefore plays no part. The router's
handling of guides does not either: it took only the routed nets' guides in
every run.

B2 then stopped at 100% of its first iteration on a pin of an untouched net,
as the router can on this database::

    [ERROR DRT-1231] Pin u_fab_domain.outstanding_addr\[1542\]$_DFFE_PP_/D does not have access point

The stage's attempt loop routes that pin's net (``net10863``) again in its
next attempt. Run B2b routes both nets in one attempt.

Its first iteration left 32 markers, shorts and spacing between the two new
wires and kept ones on M2 to V4, and its second left none. The router took
31 minutes, 16 of them in the first iteration and 9 in pin access. Every
untouched net kept a wire. The digests of 327 untouched nets changed, 236 of
them clock nets (``clknet*``, ``clkdelay*``), with no junction and as many
patches as before. Run F changed the digests of the same 327 nets, so the
router rewrites them whatever it routes. Whether their shapes moved, or only
their encoding, was not checked.

4. Fix
------

The extraction moves to a session of its own, ``flow/eco_extract.tcl``, which
writes ``5_3_eco_before.spef`` from ``5_2_route.odb`` and saves no database.
``flow/eco.tcl`` reads that SPEF at both corners as before, and the Makefile
builds it ahead of the placed ECO database. Its SPEF equals the one extracted
in the ECO session, apart from the date line. The untouched nets of the fixed
``5_3_eco_placed.odb`` have the routed database's wire digests, with no
exception.

``flow/eco_route.tcl`` now stops before routing when a kept net's wire holds a
junction. On ``pass_2``'s ``5_3_eco_placed.odb`` it stopped in 9 s::

    Error: eco_route.tcl, 97 eco: 24103 kept nets have junctions in their wires, as extraction writes them

5. Touched-net route after the fix
----------------------------------

Run F is the stage's attempt loop of the Makefile, run on the fixed stage's
``5_3_eco_placed.odb`` with ``ECO_WHOLE=0``. Its figures are given below.

================================ ============================================
Item                             Run F
================================ ============================================
Nets routed                      147 touched, then ``net10863`` as well
Attempt 1                        DRT-1231 on ``outstanding_addr[1542]``'s
                                 ``D`` pin at the end of iteration 0, 26 min
Attempt 2, markers by iteration  340, 13, 3, 2, then 2 to iteration 20
Attempt 2, connectivity breaks   0
Attempt 2, detailed route        37 min (pin access 9, iteration 0 16)
Markers left                     2 shorts on M2, each between a routed net
                                 (``net18533``, ``net18535``) and a kept one
                                 (``_34984_``, ``_13308_``)
Untouched nets                   54,140, all with a wire, 327 digests changed
================================ ============================================

The 340 markers after the first iteration lay on M2 to V6 (171 shorts, 66
end-of-line keep-outs, 40 cut spacings). Attempt 3 routed the four nets of the two markers (``net18533``,
``net18535``, ``_34984_``, ``_13308_``) on the wires of attempt 2, with the
stage's own attempt loop continued from attempt 3 on 4 threads. It ended in
11 minutes::

    [INFO DRT-0199]   Number of violations = 0.
    eco: attempt 3 left 0 markers and 0 nets without a wire

The wire digests of its ``5_3_eco.odb`` against the placed ECO database are
compared below.

================================ ============================================
Item                             After attempt 3
================================ ============================================
Routed nets with a wire          148 of 148
Untouched nets changed           245, all clock nets: 239 named ``clk*``
                                 and the six root nets (``fab_clock``,
                                 ``rx_clock``, ``reg_clock`` and their
                                 ``_regs`` nets)
Other nets changed               the two kept nets of attempt 3, which it
                                 routed
Nets without a wire              82, the nets that had none before the route
================================ ============================================

The touched-net route therefore completes on this repair in three attempts,
and keeps the wire of every signal net that it does not route. Whether the
clock nets' shapes moved, or only their encoding, was not checked.

6. Not run
----------

Run F is not a stage of a full pass: its fixed ECO stage ran in a copy of
the project, on ``pass_2``'s routed database. The repair of the fixed stage
ran with the flow constraints of commit abf587d, which differ from
``pass_2``'s, so it touched 147 nets (69 cells) against
``pass_2``'s 119 (55 cells). The comparison of the touched-net route with the
whole-block route was therefore not made on the same repair. Timing, antennas
and the sign-off command were not run on the routed ECO database. The
whole-block route (``ECO_WHOLE=1``) was not run again, and ``make eco-repeat``
was not run.
