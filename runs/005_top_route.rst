Top clock trees and routing
===========================

The top's stages from the clock trees to the GDS ran on the placed top with the
routed partition's views (insertion delay 1.02 ns slow, 0.45 ns fast), commit
``68817e4``.

The tree builder's own handling of macros put the four partitions and all 21
clock gates on one macro tree. With the placed partition's views it added 357
delay buffers and the core latency reached 10 ns, so we build the register tree
with the SRAM and partition clock pins taken off the net, then hang each
partition pin on the tree net that reaches it 1.02 ns before the registers'
mean, and each SRAM on the latest net that still leads its earliest DOUT flop by
0.1 ns. Hanging the partitions' taps at their pins slowed the whole tree by
0.2 ns. The AXI tree gets buffers at its root until its mean matches the core
tree's.

.. list-table:: Trees after the clock tree stage (placement estimate)
   :header-rows: 1

   * - Figure
     - slow
     - fast
   * - ``clk`` mean latency / skew
     - 2.246 / 0.374 ns
     - 1.033 / 0.246 ns
   * - ``axi_aclk`` mean latency / skew
     - 2.276 / 0.044 ns
     - 1.089 / 0.026 ns
   * - ``disp_clk`` mean latency / skew
     - 0.922 / 0.015 ns
     - 0.475 / 0.011 ns
   * - partition port flops against the core mean
     - -0.18 to -0.10 ns
     - -0.10 to +0.15 ns
   * - SRAM clock ahead of its earliest DOUT flop
     - 0.15 to 0.17 ns
     - 0.06 to 0.08 ns
   * - hold ``clk`` to ``axi_aclk``, window 0 / 0.6 ns
     - 1.939 / 1.339 ns
     - 0.685 / 0.085 ns
   * - hold ``axi_aclk`` to ``clk``, window 0 / 0.6 ns
     - 0.211 / 0.811 ns
     - 0.051 / 0.651 ns

Global route overflowed by 41 gcells with ``set_macro_extension 2`` and by none
without it, at 17.6% usage, so the band under the SRAMs is not congested. 556
``sg13g2_antennanp`` diodes stand beside the partition inputs and the gates that
the partitions drive, because the abstract carries no antenna values.

.. list-table:: ``signoff run --only timing,layout``
   :header-rows: 1

   * - Item
     - First routed run
     - Final run
   * - antenna
     - 4 nets
     - pass
   * - electrical
     - 19 SRAM DOUT nets over 64 fF
     - pass
   * - hold
     - -0.267 ns, partition ``res_*`` into the link flops
     - pass (+0.018 ns)
   * - setup, func, slow
     - 
     - -0.113 ns on 3 endpoints
   * - clock pin slew, typical
     - 
     - 167.4 ps on 2 of 3,383 pins (limit 150)
   * - power, IR
     - 
     - 28.97 mW, pass

The setup miss runs from one link receiver's read pointer through the profile
writer to another link receiver, the path of the first placement record. An
``a22oi_1`` drives 114 fF (1.2 ns) and a ``nor2_2`` 110 fF. The global-route
estimate showed -0.03 ns, so repair stopped short of what extraction finds. The
clock slew is on two flops that the builder hung directly on an upper tree net.
Both are listed open.

.. image:: pictures/pen_processor_routed.png
   :width: 100%
