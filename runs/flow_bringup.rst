.. ----------------------------------------------------------------------------
.. flow_bringup.rst : first runs of the placement flow
.. ----------------------------------------------------------------------------

Flow bring-up through placement
===============================

1. Purpose
----------

These runs brought the flow under ``flow/`` up from synthesis to detailed
placement before the RTL was complete. They used a development netlist of the
same ports, hierarchy names and ten register file macros, with about 6,300
flops and 22,000 cells. That netlist was generated in the build folder only and
is not part of the repository, so none of its timing figures are quoted here.
Each finding below changed a committed script.

2. Findings
-----------

2.1 Clock gates were not inferred
  ``clockgate`` converted no flops when run after ``synth -run :fine``, because
  the enables are only split into fine-grained cells by the full ``synth``.
  Run after it, 4,256 flops went behind 101 ``ICGx1`` cells. Flop instance
  names were kept by ``rename -wire {t:$_*DFF*}`` ahead of ``dfflibmap``; the
  first form of the pattern matched nothing because of its case.

2.2 The scan twin cannot be swapped in place
  ``swapMaster`` from ``DFFHQNx1`` to ``SDFHx1`` stopped with
  ``ODB-0045 Failed(termSize) to swap``, because the scan flop has two more
  pins. ``flow/scan.tcl`` now replaces each flop under its own name and nets.

2.3 The grid did not reach M8
  ``pdngen`` stopped with ``PDN-0179 Unable to repair all channels`` on M6
  when M8 was connected to M6, since both run east-west. With M8 joined to
  the M5 straps instead, no via was made above V5 and ``check_power_grid``
  reported every rail as unconnected (``PSM-0038``). The M5 to M8 stacks met
  M6 straps of the other supply under the 1.6 um M8 straps. M8 now runs 1.2 um
  wide in the gaps between M6 pairs, at three times their pitch, and both
  supplies report ``PSM-0040 All shapes on net ... are connected``.

2.4 Asynchronous inputs counted as unconstrained
  ``check_setup -unconstrained_endpoints`` listed every scan enable pin while
  ``scan_en`` had only a ``set_max_delay`` and no input delay. The resets,
  ``test_mode`` and ``scan_en`` now carry a zero input delay against their
  clock's mean arrival as well as their bound.

2.5 Buffers from timing-driven placement had no supplies
  The CI check found about 6,300 supply pins unconnected on the globally
  placed database, all on buffers that timing-driven ``global_placement`` had
  kept. ``global_connect`` now follows global placement and repair.

2.6 Synchronizer stages in the chains
  Stitching by location first put a synchronizer's second stage ahead of its
  first stage. The first stages are now ordered first, each joined by its
  second stage, and a chain that would end on a flop that takes data straight
  from another domain starts with that flop instead.

2.7 Timing report crash
  ``find_timing_paths -path_group`` on every path group ended in a
  segmentation fault of openroad in the first placement run. The report now
  groups paths by their capturing clock.

2.8 Assertions in the netlist
  The first synthesis of the full RTL wrote ``$check`` cells into the netlist,
  which openroad refused (``STA-0171 syntax error``). ``chformal -remove`` now
  follows generic synthesis.

2.9 Mode constraints against the early sign-off
  A first ``signoff run signoff/mra.toml --early`` on a globally placed
  database of the full RTL failed ``exceptions``, because the bounds from
  fab_clk and rx_clk to scan_clk in shift mode matched no path in any mode,
  and failed ``sdc``, because the functional ports in shift and the register
  port in capture had delays that no port budget of the specification covers.
  Those bounds were removed, and those ports are now bounded from or to the
  port by ``set_max_delay`` with a zero delay, as asynchronous inputs are.
