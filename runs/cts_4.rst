.. ----------------------------------------------------------------------------
.. cts_4.rst : inferred gates' nets in the clock slew repair; late gate groups
.. ----------------------------------------------------------------------------

Clock slew on inferred gates, and late gate groups
==================================================

``cts_4`` is the clock tree stage of the commit that carries this record, run
on the placement database of ``signoff_9`` (its placement inputs are
unchanged), and judged by the own clock-tree check on placement parasitics
(``CHECK_PARASITICS=placement``, func mode, SS). It is a dev run, not a
sign-off run.

1. Cause
--------

* ``signoff_9`` failed only the sign-off command's clock slew limit: 127 flop
  clock pins at up to 85.1 ps at TT behind nine gates as synthesis inferred
  them (ICGx3/ICGx4 of 14 to 20 flops). Their output nets are signal nets, and
  ``repair_clock_slews`` took clock nets only.
* The two fixes tried before (take a gate's net by its driver; mark the gates'
  nets as clock nets) stopped the stage in the repair's first round::

      [ERROR EST-0104] inconsistent parasitics state
      Error: cts.tcl, 67 EST-0104

  The repair resized cells while it walked the nets, which leaves the
  estimate pending, and inserted a clock mux's root buffer (insert_buffer)
  in the same walk. The resizer raises EST-0104 when it is entered with
  pending estimates; with the gates' nets included, a resize came before the
  root buffer in the walk. This cause is inferred from the message and the
  order of the walk; the change below, which measures first and acts after,
  removed the error.
* The own clock-tree check on ``signoff_9``'s routed database failed:
  fab_clk insertion 360.9 ps (limit 350) and skew 95.3 ps (limit 80), from
  gated flops at 277.0 to 360.9 ps against ungated flops at 311.7 to
  344.6 ps.

2. Change
---------

* ``size_clock_gates`` marks each gate's output net as a clock net, as
  ``copy_gate`` does for copies.
* ``repair_clock_slews`` measures every clock net on one estimate, then
  inserts the mux root buffers, then resizes and splits.
* ``balance_clock_groups``: a gate whose flops arrive after the domain's
  latest ungated flop or macro pin gets its leaf buffer sized up one step, or
  else is sized up itself, or else (largest, at least 8 flops) is split; up to
  four rounds (``clock_late_rounds``). Before, such a gate was only split.

3. Figures (own clock-tree check, placement parasitics, func, SS)
-----------------------------------------------------------------

================================= ========== ========= ========== =========
Tree                              fab_clk    fab_clk   rx_clk     rx_clk
                                  max (ps)   skew (ps) max (ps)   skew (ps)
================================= ========== ========= ========== =========
``signoff_8`` (78394c9)           371.6      88.8      337.1      83.7
``signoff_9`` (74cdbae)           394.3      104.1     381.9      109.7
gate nets repaired, gates split   384.6      84.4      333.0      65.9
gate nets repaired, leaf sized    371.7      82.4      333.0      65.9
================================= ========== ========= ========== =========

On extracted wires the check read 338.7 ps and 73.3 ps for fab_clk on the
tree of ``signoff_8`` (checks_6) and 360.9 ps and 95.3 ps on the tree of
``signoff_9``, 33 ps and 9 to 15 ps below the placement figures. The last
row is therefore expected to pass on extracted wires by about 10 ps; this is
a prediction, judged by the next sign-off run.

Slew log of the last row: 8 drivers left over 50 ps at SS estimated after
the final round, seven leaf buffers at 51.7 to 53.7 ps and the rx_clk mux's
root buffer at 67.5 ps (it is never split, since a copy would load the mux
again). In ``signoff_9`` the same root and leaf buffers were within the limit
at TT extracted. Timing at the end of the stage: setup +14.1 ps (fab_clk) and
+16.4 ps (rx_clk) at SS, hold at least +6.0 ps (FF).

4. Latency histograms on extracted wires
----------------------------------------

``runs/cts_4/`` holds the histograms by group (ungated flops, gated flops,
north band, macro row) that the own clock-tree check (``make
check-clock-tree``, ``tests/physical/check_clock_tree.tcl``) wrote in func
mode at SS on the extracted wires, copied unedited: ``signoff_9_*`` for the
routed tree of ``signoff_9`` (the check run on that run's clone after it),
``signoff_10_*`` for the routed tree of ``signoff_10``, which this record's
changes built. fab_clk went from 265.5 to 360.9 ps (skew 95.3 ps, fail) to
268.4 to 328.0 ps (skew 59.6 ps, pass), and the prediction of section 3
held with more margin than expected.
