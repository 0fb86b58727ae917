First placement of both levels
==============================

Both levels ran through detailed placement with scan inserted, the power grid
built and the project SDC, at the slow corner with ideal clocks, 5% derates and
the full uncertainty (``make place-channel_group place-pen_processor
report-pen_processor``, about two minutes each).

.. image:: pictures/channel_group_placed.png
   :width: 45%

.. image:: pictures/pen_processor_placed.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - ``channel_group``
     - ``pen_processor``
   * - die, um
     - 843 x 771
     - 3,428 x 1,372
   * - placed cells
     - 15,566
     - 
   * - utilization, cells over core less SRAMs
     - 51.9%
     - 
   * - sign-off's figure, with the SRAMs
     - 67.0%
     - 
   * - worst setup, ``clk``
     - +0.70
     - -0.073
   * - worst setup, ``axi_aclk`` / ``disp_clk``
     - 
     - +2.850 / +3.528
   * - TNS
     - 0.00
     - -0.52
   * - worst hold, fast corner, before the tree
     - -0.37
     - -0.67
   * - floorplan and scan check
     - 0 misses
     - 0 misses

The partition's worst paths are the 16-bit forward add of
``u_accumulator_odd`` (+0.70 ns) and the reference lookup. Hold misses come
from the SRAM inputs' 0.85 to 1.0 ns hold times, as the plan expected, and
are repaired after the tree.

At the top the first placement missed by 0.154 ns on a path from one link
receiver's read pointer, through the FIFO head, the writer's round robin and
pop, to another link receiver's ``res_ready``, 27 stages between links about
2.5 mm apart::

    Startpoint: u_profile_unit/g_link[0].u_link/read_pointer[1]
    Endpoint:   u_profile_unit/g_link[3].u_link/res_ready
    slack (VIOLATED) -0.154

``res_ready`` now leaves the cycle's pop out of its decision, which costs a
cycle of ready now and then and took the top to -0.073 ns. The rest of the
path (head to pop to pointers) remains the worst and is left to the placer and
timing repair after the tree.

At 2.5:1 the four partitions set the width and the height leaves a band of
about 410 um under the SRAMs, of which the top's logic uses about a fifth. The
flow keeps the logic near the middle under the slot banks, and the band's
spare area goes to routing.
