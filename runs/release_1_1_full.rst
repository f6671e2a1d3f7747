.. ----------------------------------------------------------------------------
.. release_1_1_full.rst : release 1.1 rebuilt through make release-1.1
.. ----------------------------------------------------------------------------

Release 1.1 rebuilt
===================

1. Run
------

``release_1.1_full`` is ``make release-1.1`` at commit d9f6ecb of the head,
which checked commit 93a5807 out into a new worktree under
``build/release_1.1`` and ran that commit's ``make signoff`` there, through its
end. The worktree's build folder held only release 1.0's synthesis from an
earlier ``RELEASE_GOAL=synth`` run, whose stamp the new worktree did not
match, so every stage ran. It ran beside the release run of release 2.0 and
ended with exit status 0.

2. Verdicts against signoff_11
------------------------------

The verdicts of this run and of ``signoff_11`` are compared below.

=================== ======================================= =======================================
Configuration       signoff_11                              release_1.1_full
=================== ======================================= =======================================
mra                 SIGNOFF PASS, 27 passed (record not     SIGNOFF PASS, 28 passed (record passed)
                    applicable under --record)
mra_eco1            SIGNOFF PASS, 28 passed (record not     SIGNOFF PASS, 29 passed (record passed)
                    applicable under --record)
Own checks          7 of 7 on each database                 7 of 7 on each database
Abstract views      file identical                          file identical
=================== ======================================= =======================================

The one difference in the verdicts is the record check. ``signoff_11`` ran
with ``--record`` and wrote the figures, so the check did not apply. This run
compared its figures with the committed ``runs/signoff.csv`` of 93a5807 and
passed. The lock was not applicable in either, since neither folder has a
locked copy beside it.

3. Figures
----------

Release 1.0's stages gave ``signoff_11``'s final database byte for byte:
``6_final.odb``, ``.def`` and ``.v`` have the same checksums as those kept in
``signoff_11``'s build folder. Its sign-off figures are those of
``signoff_11``: setup +6.1 ps at SS, hold +16.5 / +10.4 / +4.3 ps in func,
51,715 cells, 8,310.6 um2, 411,835 um of wire, 112.6 mW.

ECO 1 took the same route attempts with slightly different markers.

================================== ============== ==================
Item                               signoff_11     release_1.1_full
================================== ============== ==================
Attempt 1                          DRT-1231 on    DRT-1231 on
                                   line_data[489] line_data[489]
Attempt 2 markers, nets again      72, 47         84, 49
Attempt 3                          0 markers      0 markers
Wire length, vias                  415,919 um,    415,937 um,
                                   572,426        572,430
Cells, cell area                   51,751,        51,751,
                                   8,315.5 um2    8,315.5 um2
Setup SS, hold SS / TT / FF        +6.1, +16.5 /  +6.1, +16.5 /
                                   +10.4 / +4.3   +10.4 / +4.3
Hold shift SS                      +15.9 ps       +15.9 ps
================================== ============== ==================

The ECO's route depends on the order of its nets and on the thread
schedule of the router (``runs/signoff_11.rst``, section 3), and the two
runs differ in their second attempt. Both routes end clean, with the same
cells and within 18 um of wire. The ECO's DEF and netlist therefore differ
from ``signoff_11``'s, and its abstract view does not: it is byte for byte
``signoff_11``'s, and is committed as ``tests/handoff/release_1_1.lef`` by
``make release-1.1-abstract``, with two comment lines that name its
generator and this run.

4. Not run
----------

The worktree's ``--release`` run was not repeated.
