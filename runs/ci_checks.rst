.. ----------------------------------------------------------------------------
.. ci_checks.rst : the flow's own checks, each seen to fail once
.. ----------------------------------------------------------------------------

Flow checks on planted faults
=============================

1. Checks
---------

``flow/ci_checks.tcl`` runs on the globally placed database
(``build/mra/3_1_place_gp.odb``) in ``make ci``. It fails on any of the
following.

* A warning or error while ``read_sdc`` reads the flow constraints, such as a
  name that matches nothing (``STA-0366``).
* Unconstrained endpoints, unclocked registers, combinational loops or faulty
  generated clocks in ``check_setup``.
* A macro that is not fixed, lies outside the core, is off the manufacturing
  grid or overlaps another macro. ``check_placement`` joins these on a
  legalized database (``CHECK_LEGAL=1``, in ``make check-floorplan``).
* An unconnected supply pin on any instance, and ``check_power_grid
  -floorplanning`` on VDD and VSS. Cells stand in no row before legal
  placement, so the grid is checked from its pins down at this stage.

``tests/floorplan/check_floorplan.tcl`` holds the same database to the
floorplan and scan targets.

2. Planted faults
-----------------

Each fault was planted in a copy of the globally placed database of the full
RTL, or of the flow constraints, under ``build/mra/faults``, and the check was
run as ``make ci`` runs it, with ``CHECK_ODB`` and ``CHECK_SDC`` pointing at
the copy. The planting scripts stay in the build folder. The clean database
gave ``ci: pass`` before each run.

The table below lists each fault and the lines that the check printed.

=====================================  =================================================================
Fault                                  Check output (exit status 1 in every case)
=====================================  =================================================================
``link_flit_valid`` misspelt in the    ``ci: FAIL ...bad_name.sdc: [WARNING STA-0366] port
flow constraints                       'link_flit_vald' not found.`` (twice, for -max and -min)
Output delays of ``csr_ack`` and       ``ci: FAIL check_setup: Warning: There are 24 unconstrained
``csr_rdata`` removed                  endpoints.``
``u_data_1`` moved onto ``u_data_0``   ``ci: FAIL macro u_line_buffer.u_data_1.u_macro overlaps
                                       u_line_buffer.u_data_0.u_macro``
VDD of one scan flop disconnected      ``ci: FAIL supply pin _78848_/VDD is unconnected``
Two north pins swapped, header macro   ``floorplan: FAIL u_line_buffer.u_header.u_macro is MX, not R0``,
mirrored (floorplan check)             ``... is not flush with the south core edge``, ``link_flit[0] is
                                       on M7``, ``north pins are out of order or their pitch is not
                                       uniform``
First flop of chain 39 (reg) fed from  ``floorplan: FAIL chain 38 holds 588 flops``, ``chain 38 spans rx
the last flop of chain 38 (rx)         reg``, ``chain 39 does not reach scan_out[39]``
=====================================  =================================================================

Only 24 of the 33 register port outputs were reported as unconstrained. Why
the other nine were not was not examined.

3. Not checked
--------------

``check_power_grid`` on instances was not planted with a fault at the global
placement stage, where it cannot run. On the legal database the chain trace
first failed on every chain that repair had buffered, and now follows buffers
and inverters. The first run of the floorplan check on
the real database failed for a real fault, the M7 north pins sitting up to
20 nm off the uniform pitch, which ``flow/pins.tcl`` then corrected.
