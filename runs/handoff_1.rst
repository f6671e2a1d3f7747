.. ----------------------------------------------------------------------------
.. handoff_1.rst : hand-off views of the third pass, built and read back
.. ----------------------------------------------------------------------------

Hand-off views of the third pass
================================

``make handoff`` ran on a copy of the final database of ``signoff_7`` (the
``6_final`` views of the clone of commit 516e9fa), with the hand-off scripts
that the commit of this record adds. The views took about 7 minutes and the
read-back about 8. Every view was read back by the tool that takes it, and the
13 read-back parts passed. ``make handoff-bad`` made each of its 9 planted
faults fail for its own reason.

The views and their sizes are given below.

=========================== ============
View                        Bytes
=========================== ============
mra.odb                     207,036,636
mra.def                     88,784,005
mra.gds                     94,556,882
mra.lef                     176,107
mra.v                       6,387,140
mra.spef                    97,419,391
mra_scan_chains.txt         894,217
mra_north_pins.txt          56,129
mra_func.sdc                11,183
mra_shift.sdc               7,115
mra_capture.sdc             8,701
mra_SS.lib                  1,046,738
mra_TT.lib                  1,043,926
mra_FF.lib                  1,042,571
=========================== ============

The stand-alone constraints first left ``scan_out`` 151 ps too loose against
the committed ones, because their ``set_max_delay -ignore_clock_latency``
bounds to the output ports did not allow for the arrival that the output delay
holds. ``flow/mode_sdc.tcl`` now shortens them by that arrival, and the
read-back compares setup at SS and hold at FF of all 1,111 ports with the
committed constraints, to within 0.01 ps. The read-back's own timing, OpenSTA
and not the sign-off verdict, gives +11.9 ps of setup at SS and -0.6 ps (func)
and -3.5 ps (shift) of hold at FF, as ``signoff_7`` does.

Not run: ``make signoff`` with these scripts. The LEF's layer and size checks
have no planted case in ``make handoff-bad`` and were seen to fail only by hand.
