Top rebuilt on the partition with 70 um margins
===============================================

After the partition was routed again with 70 um side margins, the top's
LVS failed on the partition GDS that its own GDS held (``gds/macros``). We
rebuilt the top from synthesis on the new abstract with the same settings
(``make route-pen_processor gds-pen_processor``, commit ``d1ced86``, 39
minutes) and judged it with ``signoff run signoff/pen_processor.toml --only
timing,layout,lvs``. DRC and the function checks were not run on it.

.. list-table::
   :header-rows: 1

   * - Item
     - Top of run 005
     - Rebuilt top
   * - die
     - 3,428 x 1,372 um
     - 3,627 x 1,452 um
   * - LVS
     - ``gds/macros`` fails
     - pass
   * - setup, func, slow
     - -0.113 ns, 3 endpoints
     - -0.274 ns, 18 endpoints, 2.46 ns in all
   * - output hold, fast
     - pass
     - -0.017 ns at ``scan_out[4]``
   * - clock-pin slew, typical
     - 167.4 ps, 2 pins
     - 150.35 ps, 1 pin
   * - antennas, electrical, routing, IR, power
     - pass
     - pass

The setup misses are the link path of the earlier records, now from a link
receiver's ``count`` through the profile writer's round robin to the noise
floor SRAM's enable flop::

    fail setup/func/slow_1p08V_125C: -0.27369 ns, u_profile_unit/g_link[0].u_link/count[1]
      to u_profile_unit/u_memory/sram_enable[0]; 18 of 7479 endpoints miss

The wider die spreads the four link receivers further apart, and the writer's
take decision reaches all of them and the SRAM pins in one cycle. The fix that
follows is in the RTL or an ECO: register the take decision, or repair those
nets on the routed database. The hold miss is the AXI chain's last flop driving
``scan_out[4]`` with no hold buffer.

.. image:: pictures/pen_processor_routed.png
   :width: 100%
