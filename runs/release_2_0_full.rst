.. ----------------------------------------------------------------------------
.. release_2_0_full.rst : release 2.0 rebuilt through make release-2.0
.. ----------------------------------------------------------------------------

Release 2.0 rebuilt
===================

1. Run
------

``release_2_0_full`` is ``make release-2.0``, run from the head's working
tree at 5e242bd with the target as commit 0b1821c holds it, which checked commit 696989c out into a new worktree under
``build/release_2.0`` and ran that commit's ``make signoff`` there, through its
end, with no earlier build folder. It ran beside the trials of release 2.1 and
the first part of its full pass, at the commit's fixed thread counts. Its log
was kept outside the repository.

2. Verdicts against release_2_0c
--------------------------------

The verdicts of this run and of the release run ``release_2_0c`` (one fresh
clone of 696989c, ``runs/release_2_0c.rst``) are compared below.

=================== ======================================= =======================================
Item                release_2_0c                            release_2_0_full
=================== ======================================= =======================================
``make signoff``    SIGNOFF PASS, 27 passed (record not     SIGNOFF PASS, 28 passed (record 19 of
                    applicable under ``--record``)          19 passed)
Own checks          7 of 7                                  7 of 7, every result line as in
                                                            ``release_2_0c``
=================== ======================================= =======================================

The one difference in the command's verdict is the record check.
``release_2_0c`` ran with ``--record`` and wrote the figures, so the check did
not apply. This run compared its figures with the ``runs/signoff.csv`` of
696989c and passed. The lock was not applicable in either, since neither
folder has a locked copy beside it.

3. Figures
----------

Every figure of the command's report equals ``release_2_0c``'s except
``rtl_simulation_s``, the time of the RTL simulation (6.159 s against 7.075
s), which follows the machine's load. The setup slack is +3.2 ps, hold +5.5 ps
at the command's corner, 53,446 cells by the stages, 8,551.6 um2 of cells,
433,670 um of wire and 117.63 mW, as in ``release_2_0c``. The own checks gave
the same lines as there: ``fab_clk`` insertion 287.0 to 344.0 ps with 57.0 ps
of skew and macro pins 33 to 10 ps early at SS, SLVT 2.33% of 53,446 cells,
utilization 51.82%, 40 chains of 235 to 274 flops.

4. Power before release 2.1
---------------------------

The power check's lines in the command's output were these::

    PASS  power        6 of 6 items passed, 555 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: ... power_mw=117.63 ...

Its groups, from the run's ``report.json``, are the before figures of release
2.1, in mW at TT on the workload run.

============================== ==========
Figure                         Value
============================== ==========
``power_mw``                   117.63
``clock_power_mw``             8.73
``sequential_power_mw``        9.48
``combinational_power_mw``     7.53
``macro_power_mw``             91.88
``leakage_power_mw``           1.38
``internal_power_mw``          76.16
``switching_power_mw``         10.08
``pad_power_mw``               0.00
``workload_ns``                12,522.7
``workload_energy_nj``         1,473.0
============================== ==========

The command's instance table (``power/instances.tsv``) gives each of the ten
macros 6.054 mW of internal power (6.051 mW for data macro 4), 60.53 mW in
all, 51.5% of ``power_mw``. 6.054 mW is 2.25 clock cycles per ns (1.25 on
``rclk``, 1.00 on ``wclk``) at 2.690 pJ a cycle, the view's 1.345 pJ at each
clock edge, so this is the macro clock pins' share. With the 3 mW
that the command adds for each macro and 1.29 mW of macro leakage it makes up
``macro_power_mw``.
