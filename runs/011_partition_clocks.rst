Partition clocks measured flat
==============================

The top balances each partition's clock trunk so that the partition's port
registers see the clock together with the top's core registers, within
0.3 ns at slow and at fast. Its clock report said they did, -0.024 to
-0.013 ns in run 009. That report adds the partition view's
``max_clock_tree_path`` to each pin's arrival on placement estimates. We
added the same measurement to flat timing, register by register on
sign-off's extraction of both routed levels, and on run 009's layout (the
release layout) it failed at the slow corner::

    core registers: 3009, clock at 3.266 to 3.814 ns, mean 3.511 ns
    u_group0 port registers: 131, clock at 2.785 to 3.113 ns, mean 2.989 ns, -0.522 ns from the core's mean
    u_group2 port registers: 131, clock at 2.960 to 3.288 ns, mean 3.163 ns, -0.348 ns from the core's mean
    FAIL the port registers of u_group0, u_group1, u_group2, u_group3 are clocked more than 0.30 ns off the core's mean

Cause
-----

``max_clock_tree_path`` in the partition's view is the clock of its latest
register (1.953 ns at slow), and the registers behind the data ports are not
the latest ones. Timed in the partition alone, those 131 registers see the
clock 1.276 to 1.604 ns after the pin, 1.479 ns on average. The top therefore
held its core tree back about 0.47 ns too long, with 11 root delay buffers.
Timing passed regardless, since the views carry each port's own clock path,
but the link budget assumed both ends clocked together.

Fix
---

Each view's session of the partition abstract now writes the mean, least and
greatest latency of the registers behind the data ports (reset, scan and test
ports left out) to ``channel_group_CORNER.clock``, and the top's clock tree
stage and clock report balance on it. The analysis runs after
``write_timing_model``: ahead of it, the path search moved the view's
clock-to-output arcs by 46 ps, while after it the three views stay
byte-identical to the release's. Flat timing fails where a partition's port
registers average more than 0.3 ns from the core's (``make test-flat-clock``
shows it failing with a 10 ps bound, and ``make test-clock-report`` the clock
report with 1 ps).

The top was rebuilt from its clock tree stage by the flow of commit
``cc50d4a``, on the partition and RTL of the release::

    [INFO FLW-0086] partition insertion delay allowed for: 1.4791 ns
    [INFO FLW-0090] 6 root delay buffers: core registers' mean clock latency 3.117 ns, latest trunk 1.661 ns

.. list-table::
   :header-rows: 1

   * - Item
     - Run 009 (release)
     - This run
   * - root delay buffers, AXI root buffers
     - 11, 26
     - 6, 21
   * - core registers' mean latency, clock report, slow / fast
     - 3.619 / 1.595 ns
     - 3.113 / 1.375 ns
   * - partitions against the core's mean, clock report, slow
     - -0.024 to -0.012 ns
     - -0.005 to +0.019 ns
   * - partitions against the core's mean, flat, slow
     - -0.522 to -0.348 ns
     - -0.008 to +0.165 ns
   * - partitions against the core's mean, flat, fast
     - -0.219 to -0.120 ns
     - +0.008 to +0.104 ns
   * - global route, after repair, kit views
     - -0.14 / +0.10 ns
     - -0.03 / +0.10 ns
   * - detailed route, extracted, before the ECO
     - +0.39 / +0.03 ns
     - +0.37 / +0.01 ns
   * - after the ECO, extracted
     - +0.26 / +0.02 ns
     - +0.30 / +0.03 ns
   * - flat timing, kit Liberty, setup / hold
     - +0.094 / +0.016 ns
     - +0.094 / +0.028 ns
   * - flat timing, platform Liberty, setup / hold
     - +0.202 / +0.044 ns
     - +0.202 / +0.056 ns

The flat figures are from ``make flat-timing`` on sign-off's netlists and
parasitics (all eight runs pass in this run). The worst flat setup path is
still inside a partition's accumulator, so it does not move. The spread among
the four partitions (0.17 ns at slow) comes from the trunks, whose delay
buffers were sized on placement estimates; it fits the bound and was not
worked on.

Sign-off
--------

The first whole sign-off run of the rebuilt top failed only its ``record``
check, since ``runs/signoff.csv`` still held run 009's figures
(``excepted_endpoints: 6898, recorded as 6892``). The figures were then
written with ``signoff run --only ... --record`` and the whole run repeated::

    OPEN  mutants      1 of 2 items passed, 496 s
    PASS  drc          3 of 3 items passed, 2571 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN pen_processor (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

Setup +0.448 ns (was +0.409), hold +0.056 ns (was +0.044), clock-pin slew
113.5 ps at typical, IR drop 0.127%, 79.59 mW, 20,789 placed cells. The
mutant draw and its survivors are those of run 009. The partition and its
sign-off are unchanged. With the new testbench the top's bench check took 163
seconds and gate-level simulation 325 (1,717 and 2,719 in run 010). Worst
paths by mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, func, slow
     - +0.448
     - ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_DOUT[57]`` to ``u_profile_unit/u_memory/bank1_data[57]``
   * - hold, func, slow
     - +0.157
     - ``g_link[1].u_link/res_channel[0]`` to ``u_profile_unit/g_link[1].u_link/entry[35]``
   * - setup, func, typ
     - +1.665
     - ``rpt_ready`` to ``u_profile_unit/u_report/rpt_data[7]``
   * - hold, func, typ
     - +0.100
     - ``g_link[1].u_link/res_magnitude[7]`` to ``u_profile_unit/g_link[1].u_link/entry[23]``
   * - setup, func, fast
     - +2.289
     - ``rpt_ready`` to ``u_profile_unit/u_report/rpt_data[7]``
   * - hold, func, fast
     - +0.056
     - ``g_link[1].u_link/res_magnitude[7]`` to ``u_profile_unit/g_link[1].u_link/entry[23]``
   * - setup, shift, slow
     - +22.809
     - ``s_axi_wvalid`` to ``u_axi_frontend/w_data[22]``
   * - hold, shift, slow
     - +0.158
     - ``g_link[1].u_link/res_channel[0]`` to ``u_profile_unit/g_link[1].u_link/entry[35]``
   * - setup, shift, typ
     - +24.880
     - ``s_axi_wvalid`` to ``u_axi_frontend/w_data[22]``
   * - hold, shift, typ
     - +0.100
     - ``g_link[1].u_link/res_magnitude[7]`` to ``u_profile_unit/g_link[1].u_link/entry[23]``
   * - setup, shift, fast
     - +26.020
     - ``s_axi_wvalid`` to ``u_axi_frontend/w_data[22]``
   * - hold, shift, fast
     - +0.056
     - ``g_link[1].u_link/res_magnitude[7]`` to ``u_profile_unit/g_link[1].u_link/entry[23]``

The writer's path to the noise floor SRAM's address, the worst in run 009,
now has more than 0.448 ns, and slot bank 1's read data into its DOUT flop
(``A_DOUT[57]`` into ``bank1_data[57]``) is the worst setup path.

Process-step antennas
---------------------

``make antenna-strict`` on this top's GDS fails where the release's passed::

    Ant.b_Metal3: 4 markers
    Ant.b_Metal4: 8 markers
    36 markers in 32 rule categories of build/checks/antenna/pen_processor/antenna.lyrdb

The markers sit on four gates, each counted at every layer from the one
where it first breaks: inside the noise floor SRAM near ``A_ADDR[6]``
(cumulative ratio 207 at Metal3), inside slot bank 1 behind ``A_DIN[63]``
(204 at Metal4), inside partition ``u_group2`` (222 at Metal4) and at one top
flop, ``u_writer/pending_magnitude[28]`` (203 at Metal3), against a limit of
200. Each net has a diode that joins it only above that layer, which the
kit's deck and sign-off accept. The reroute that came with the new clock tree
moved these nets; the release's routing of the same nets passed. A diode at
each gate by an ECO was not done, and ``signoff/pending`` lists the item as
``antenna-strict``.

.. image:: pictures/pen_processor_routed_011.png
   :width: 90%

What was not run
----------------

This layout was built in the working build from the clock tree stage on, not
from a clean checkout, and ``make handoff`` was not run on it.
