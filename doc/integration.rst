======================================
Caliper-IMG imaging engine: integration
======================================

1. Clocks
=========

The block takes two clocks on two pins. ``clk`` runs at 1.0 GHz. The
AXI4-Lite clock on ``s_axil_aclk`` must be ``clk`` divided by two outside the
block, rising with every second rising edge of ``clk``. Every path between
the two clocks is timed inside the block, and there is no synchronizer, so
the chip must keep the two clock pins aligned.

The table below gives the allowance that the block's timing assumes between
the two pins. The chip's clock tree must keep the arrival of
``s_axil_aclk`` within it, measured against ``clk`` at the block pins, at
every corner.

=====================================  ========
item                                   value
=====================================  ========
skew between ``s_axil_aclk`` and       25 ps, either sign
``clk`` at the pins
extra setup uncertainty, both ways     25 ps
extra hold uncertainty, both ways      25 ps
=====================================  ========

The block's timing views do not show the paths between the two clock pins.
A chip that cannot hold 25 ps must retime the block with its own skew.

2. Resets
=========

Both resets are synchronous and active low. ``rst_n`` must be low for at
least 4 ``clk`` cycles and ``s_axil_aresetn`` for at least 2 ``lite_clk``
cycles. Either can be asserted alone. After ``rst_n`` the block needs 256
more cycles before ``s_axis_tready`` rises.

3. Power
========

Supply enters at the block's M9 pins ``VDD`` and ``VSS``. The static drop
figures assume that the chip feeds every M9 pin of the block. The block's
own drop must stay within its share of the chip's 3% budget.
