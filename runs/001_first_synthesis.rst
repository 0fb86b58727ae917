First synthesis and the tone count
==================================

The first synthesis of each level at full size sets the tone count and the
partition outline. We ran ``make synth-channel_group synth-pen_processor`` at
four tones with the approved cell list.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Cells
     - Of which buffers
     - Flops
     - Cell area um2
   * - ``channel_group``, flat
     - 15,000
     - 13,390
     - 
     - 
     - 182,320
   * - ``channel_group``, hierarchical
     - 15,000
     - 14,308
     - 728
     - 1,497
     - 191,107
   * - ``pen_processor``, own logic
     - 14,000
     - 11,983
     - 619
     - 3,383
     - 242,664

Four tones come nearest the planned sizes while keeping 64 cycles a frame.
Five or six tones would take 96 cycles a frame, and three would only take logic
away from a partition that is already below its plan. We did not synthesize
three tones. ``NUM_TONES`` stays at 4.

The average cell is 13.4 um2 rather than the plan's 17, so the partition's free
area at 52% is 1.20 x 182,267 / 0.52 = 420,600 um2, and with the two SRAMs the
core is 823 x 748 um.

ABC's delay script was judged on placed timing, not on its own report: it gave
+0.95 ns of placed slack in the partition, the default script -0.05 ns for 7%
less area. We kept the delay script.

Synthesis keeps the module hierarchy. The placer can then hold the
accumulators, CORDIC engines and result link in the channel between the two
SRAMs by instance path. Flat, they drifted south of ``u_acc_even``. It costs
about 5% of area and 20 flops that flat synthesis had merged.
