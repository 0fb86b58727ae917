Partition clock tree, routing and first whole sign-off
======================================================

The partition's new stages (clock tree, global route, detailed route, fill,
GDS) were first run on the netlist of commit ``d41a676``, and judged with
``signoff run signoff/channel_group.toml --only timing,layout``. Three runs
decided the settings.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Sign-off
   * - A
     - first route
     - overflow 0, setup +0.06, hold +0.01
     - setup -0.68 (chains of 1x buffers at 1.3 ns slew), hold -0.013 on
       ``B_DIN[18]``, 7 antenna nets up to 232/200, clock fanout 16, clock
       slew 182 ps
   * - B
     - flow-only slew limit of 0.5 ns, 20% slew and capacitance margin,
       antenna repair rounds after routing, wide clock leaves split at 150 um
     - overflow 0, +0.21 / +0.08
     - setup +0.390, hold +0.048, antennas clean, IR 0.142%; ``B_DIN[13]``
       slew 0.761 ns against 0.595 (76 fF of coupling on a 1x driver),
       clock slew 152.9 ps
   * - C
     - 2x drivers on every SRAM input, leaves split at 100 um
     - overflow 0, +0.02 / +0.03
     - setup +0.239, hold +0.031, electrical clean, IR 0.116%, 12.67 mW;
       clock slew 157.3 ps on 4 of 1,497 clock pins

The tree builder left ``u_acc_even`` clocked 23 ps after its DOUT flops. The
tree stage now takes delay buffers out of each SRAM's clock path until the SRAM
leads its DOUT flops by 0.08 ns. A buffer at every SRAM input pin, tried
instead of the 2x drivers, overflowed global route by 872 gcells.

Side margins
------------

A later netlist (after the changes of commit ``b8e4f09``) placed differently
and overflowed global route by 266 gcells, all vertical demand at zero capacity
over ``u_acc_even`` and ``u_acc_odd``::

    [ERROR GRT-0116] Global routing finished with congestion.

Nothing crosses the SRAMs below Metal5, so the north-south wires must fit in
the side margins (see the first margins record). Lowering the Metal2
adjustment to 0.2 made it 323. The margins grew from 60 to 70 um (commit
``54a78bb``), and global route then reached zero overflow at 25.4% usage, and
detailed route zero violations after 20 minutes on 6 threads.

.. image:: pictures/channel_group_routed.png
   :width: 45%

The first whole sign-off run on that database is recorded in the run table.
