.. ----------------------------------------------------------------------------
.. cts_2.rst : clock trees balanced through the gates, OCCs at their pins
.. ----------------------------------------------------------------------------

Clock trees balanced through the gates
======================================

1. Cause
--------

The clock-tree check of ``signoff_6`` failed on both fast domains::

    FAIL fab_clk insertion 384.7 ps ... exceeds 350 ps
    FAIL fab_clk skew 118.1 ps exceeds 80 ps
    FAIL rx_clk insertion 388.2 ps ... exceeds 350 ps
    FAIL rx_clk skew 142.5 ps exceeds 80 ps

Each inferred clock gate had a tree of its own, which the builder does not
balance against its parent, so the gated flops arrived about 45 ps after the
ungated ones. The OCC gate sat by its pin and its AO22x2 mux, placed midway to
the sinks, drove about 50 um of wire.

2. Attempts
-----------

All figures are the check's on placement parasitics (``CHECK_PARASITICS=
placement``), func mode, SS with the 5% derate, on one placement of the
243.00 x 97.20 um outline. Placement figures lie 6 to 8% above extracted ones.

1. OCC moved whole to the centroid of its domain's sinks. The pin's unbuffered
   wire then took 105 ps to the control flops, and fab_clk reached 458 ps.
   Dropped.
2. OCC moved whole into the channel beside its pin, so that the root buffer
   drives the long wire. The control flops arrive at 32 ps, and fab_clk's
   latest flop came 13 ps earlier than with the OCC where placement left it.
   Kept.
3. Gates drive their flops directly: clones of at most 20 flops, sized by
   their count, each gate a sink of its domain's tree. Late gates are then
   split, and early leaf groups padded with a BUFx2 at their input in up to
   three rounds. The first form of the padding measured arrivals with
   ``scan_clk`` reaching every flop through the OCC muxes, and padded macro
   pins with a BUFx2 that drove their whole wire (85 ps). Both were mended:
   the muxes' ``scan_clk`` inputs are disabled while arrivals are measured, and
   macro pins are not padded. Kept.
4. Macro clock pins taken off before the tree and hung on the input net of the
   nearest leaf buffer afterwards, to save the register tree's extra root
   stage (``clkbuf_regs_*``). Six rx_clk macros ended on one net up to 80 um
   away, and rx_clk reached 448 ps. Dropped. Removing the extra root stage
   alone saved 6 ps on the fab_clk mean and 12 ps on rx_clk, and moved no
   latest arrival.
5. Macro clock pins more than 35 ps ahead of their domain's flop mean padded
   with a BUFx2 placed beside the pin, after the flop balancing. The buffer
   drives the macro's clock pin alone, and moved the fab_clk header macro from
   43 ps early to 23 ps late and rx_clk data macro 3 from 47 ps early to 22 ps
   late, while the late macro pins stayed (rx_clk header +83 ps). Dropped,
   since one cell's step is wider than the window it must hit.

3. Figures
----------

The old tree (the flow of commit adc8177) and the new one were built on the
same placement. The group histograms, written by
``tests/physical/check_clock_tree.tcl``, are in
``runs/cts_2/``, 10 ps bins, before and after.

============================ =================== ===================
Item                         Before              After (``cts_2``)
============================ =================== ===================
fab_clk flops                264.1 to 407.4 ps   315.2 to 387.2 ps
fab_clk ungated / gated mean 319.4 / 364.6 ps    340.1 / 346.4 ps
fab_clk north band           302.7 to 391.6 ps   322.9 to 376.6 ps
fab_clk macro pins           -54.1 to +3.6 ps    -43.3 to +20.5 ps
fab_clk skew                 143.3 ps            85.7 ps
rx_clk flops                 316.2 to 436.6 ps   297.9 to 350.9 ps
rx_clk ungated / gated mean  325.4 / 371.2 ps    316.3 / 317.1 ps
rx_clk macro pins            -76.9 to +51.9 ps   -46.6 to +85.7 ps
rx_clk skew                  172.4 ps            132.4 ps
Cells after the tree stage   not kept            56,550
============================ =================== ===================

Among the flops both domains now meet the skew limit (72 and 53 ps), and the
gated flops no longer trail the ungated ones. The check still fails on both
domains. fab_clk's latest flops are gated flops at 387 ps, 37 ps over the
limit, and its header macro pin is 43 ps early. rx_clk's macro pins span 132
ps, because the builder gives them a branch of their own and reaches the
header macro at the east end last. The setup slack after the tree's repair
is +13.1 ps on fab_clk and +14.0 ps on rx_clk, and hold +5.7 ps, with the
margins of section 8.6 of the design specification.

4. Not done
-----------

Macro pins on dedicated buffers balanced to the flops, and a faster OCC mux,
were not tried. The commit message of the tree change quotes the old tree's
fab_clk flops as 282 to 396 ps, which no run measured; the figures above are
the measured ones.
