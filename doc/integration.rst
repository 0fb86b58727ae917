Glandon-PEN integration notes
=============================

``pen_processor`` is a hard block of 3,627.36 x 1,451.52 um (5.27 mm2, the die
area that sign-off measures on the current layout) on IHP SG13G2. It holds
four hardened ``channel_group`` partitions along its south edge, three SRAMs
along its north edge and the top's logic in the band between them. These notes
are for the chip team that places it. The ports, registers and the behaviour
of each reset are in the Glandon-PEN interface document, and the plan is in
the Glandon-PEN specification.

Both levels pass sign-off on their current layouts, which are those of
release 1.4, run 019 in the run records: one ``make signoff`` and ``make
release`` in a clean clone. The partition's layout is the same as runs 017
and 018's, byte for byte up to its clock tree and in every sign-off figure,
so figures of the partition named as run 017's or 018's hold for run 019.
The block's release status is kept
in the README. Every measured figure below names the report or run that it
comes from. Figures named as an older run's were measured on an earlier
layout and are marked so.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - core
     - ``clk``
     - 7.27 ns (137.5 MHz)
     - main clock
   * - AXI
     - ``axi_aclk``
     - 14.54 ns
     - ``clk`` divided by two outside the block, rising edges aligned
   * - display
     - ``disp_clk``
     - 13.33 ns (75 MHz)
     - asynchronous to both

The divider outside the block makes ``axi_aclk`` late. Each rising edge of
``axi_aclk`` must reach its port 0 to 0.6 ns after the matching ``clk`` edge
reaches the ``clk`` port. This window is a requirement at the ports only. The
constraints model it as a source latency of 0 ns early and 0.6 ns late on
``axi_aclk``, and paths between the two clocks are timed as synchronous paths
of one core period. As it does for every input, the SDC drives both clock
ports from an ``sg13g2_buf_4`` and places the clock edge, and with it the
window, at that buffer's input.

Only the display strobe word, its toggle and the display heartbeat cross from
``disp_clk`` into the core domain, each bounded to one core period and
synchronized in two flops.

Balance point
~~~~~~~~~~~~~

Each clock has one balance point, the mean clock arrival over all registers
of its tree in the top. The SDC hangs every port budget on it
(``at_mean_arrival``), sign-off times the block against it, and the hand-off
SDC and the hand-off Liberty views carry it. The chip's clock tree should
deliver ``clk`` and ``disp_clk`` to their ports early by the figures below,
as it would for any hardened block with a balanced tree.

``axi_aclk`` comes out of the divider and must not be balanced on its own.
Only the window at the ports counts. The block's ``axi_aclk`` tree is matched
to its core tree, but not exactly. Two clocks each delivered by its own
figure would put ``axi_aclk`` close to the early end of the window at fast
(the row below the clocks), and the Liberty rows, which leave out the
modelled buffer, can put it ahead of ``clk``.

.. begin generated table: clock balance (flow/scripts/notes_clocks.py, do not edit by hand)

Measured on run 019, from sign-off's timing of the top in functional mode with
its own extraction. Each figure is the mean clock arrival over every register
of the tree (partitions and SRAMs left out), counted from the clock's own port
as the SDC defines it, at the input of its ``sg13g2_buf_4``. Sign-off and the
SDC count ``axi_aclk`` from the ``clk`` edge, so their figure is 0.300 ns
higher (the middle of the window). The Liberty rows come from the hand-off
views written by run 019. They count from the pin, without the buffer, and are
0.013 to 0.189 ns lower.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Clock
     - Registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``
     - 3,011
     - 2.821
     - 1.765
     - 1.188
   * - ``axi_aclk``
     - 164
     - 2.632
     - 1.656
     - 1.139
   * - ``disp_clk``
     - 224
     - 0.844
     - 0.523
     - 0.339
   * - ``axi_aclk`` behind ``clk`` at the ports, both delivered by these figures
     -
     - 0.189
     - 0.109
     - 0.049
   * - ``clk`` in the hand-off Liberty view, from the pin
     -
     - 2.708
     - 1.696
     - 1.146
   * - ``axi_aclk`` in the hand-off Liberty view, from the pin
     -
     - 2.595
     - 1.634
     - 1.126
   * - ``disp_clk`` in the hand-off Liberty view, from the pin
     -
     - 0.656
     - 0.419
     - 0.285
   * - hand-off SDC reference of ``clk``, ``u_profile_unit/u_memory/bank0_data[59]``, off the point
     -
     - +1.6 ps
     - -1.5 ps
     - +0.9 ps
   * - hand-off SDC reference of ``axi_aclk``, ``u_axi_frontend/s_axi_rdata[4]``, off the point
     -
     - -0.2 ps
     - -0.1 ps
     - +0.0 ps
   * - hand-off SDC reference of ``disp_clk``, ``u_display_pipeline/pixel_out[31]``, off the point
     -
     - -0.1 ps
     - +0.2 ps
     - +0.3 ps

.. end generated table: clock balance

The hand-off SDC hangs each budget on one register clock pin
(``-reference_pin``), the register nearest the balance point at all three
corners at once, which is off the point by the amounts in the last rows. In
the hand-off Liberty view of the top, ``min_clock_tree_path`` and
``max_clock_tree_path`` of each clock pin both give the balance point, on the
kit's Liberty and counted from the pin, since the chip's timing adds the delay
of its own driver. The views handed off with release 1.2 (run 016) were
written before this. Their clock tree paths are the earliest and the latest
sink, for ``clk`` a partition clock pin among them, and must not be used for
balancing.

Partition clocks
~~~~~~~~~~~~~~~~

Each partition's clock pin has a trunk of its own from the ``clk`` port, with
an ``sg13g2_buf_8`` every 300 um. The top's core register tree starts behind
5 delay buffers at its root (run 019; 6 in runs 017 and 018), so that the slowest trunk plus the partition's
insertion delay meets the mean arrival at the top's core registers, and the
nearer trunks have delay buffers at their start. The trunks are balanced on
the mean latency of the partition's port registers in its timing view
(1.586 ns at slow, 0.694 ns at fast, run 017). In the partition alone the
mean clock arrival over all its registers is 1.566 ns at slow, 0.989 ns at
typical and 0.666 ns at fast (sign-off's ``clocks`` check of the partition,
run 017). The partition's clock root buffer sits next to its clock pin, so
the pin itself carries a short wire only.

Measured flat on sign-off's extraction of both levels (``make flat-timing``
with the kit's Liberty, run 019), register by register, the partitions' port
registers see the clock -0.004 to +0.176 ns from the top's core registers'
mean at slow and +0.008 to +0.112 ns at fast. Both levels' timing counts this, since the views carry each
port's own clock path, and the chip's clock needs nothing more. The partition
registers are not part of the top's balance point.

The top's clock report (``make clock-pen_processor``) is taken after the
clock tree stage with placement parasitics. Its latencies are estimates
before routing and are not the balance point.

Sign-off's clock skew figure, over all registers, is 0.585 ns in the top and
0.611 ns in the partition (run 019). Sign-off's worst clock pin slew at the
typical corner is 80 ps in the top and 138 ps in the partition (run 019).
The partition's is 117 ps in run 016, since its root buffer now drives the
wire that its pin drove before; the top's was 111 ps in run 017 and 62 ps in
run 018, and why it moved was not looked at.

AXI clock window
~~~~~~~~~~~~~~~~

We measure how far the lag of ``axi_aclk`` behind ``clk`` at the ports can
move before the first path fails. Both levels are timed flat with the source
latency of ``axi_aclk`` set to one lag for early and late alike, in both
modes, on the platform's Liberty that sign-off reads and on the kit's. Every path between
and around the two clocks counts, including the port paths whose budgets hang
on either clock. The check (``make clock-window``) fails unless every run
tolerates the required window.

.. begin generated table: axi_aclk window (flow/scripts/notes_clocks.py, do not edit by hand)

Measured flat on run 019 (``make clock-window``), both levels' netlists with
sign-off's extraction. Each edge is the lag at which the first path fails, and
was confirmed by timing the whole design 1 ps inside and 1 ps outside it.

.. list-table::
   :header-rows: 1
   :widths: 10 8 16 14 26 26

   * - Liberty
     - Mode
     - Corner
     - Tolerated lag (ns)
     - Earliest limited by
     - Latest limited by
   * - kit
     - func
     - slow_1p08V_125C
     - -0.175 to +1.187
     - hold ``axi_aclk`` to ``clk``, ``u_axi_frontend/req_address[12]`` to ``u_register_file/mem_select[1]``
     - setup ``axi_aclk`` to ``clk``, ``u_axi_frontend/req_address[6]`` to ``u_register_file/rsp_rdata[9]``
   * - kit
     - func
     - fast_1p32V_m40C
     - -0.050 to +0.742
     - hold ``axi_aclk`` to ``clk``, ``u_axi_frontend/req_wdata[8]`` to ``u_register_file/mem_wdata[8]``
     - hold ``clk`` to ``axi_aclk``, ``u_reset_control/core_delay[3]`` to ``u_axi_frontend/core_in_reset``
   * - kit
     - shift
     - slow_1p08V_125C
     - -0.175 to +1.924
     - hold ``axi_aclk`` to ``clk``, ``u_axi_frontend/req_address[12]`` to ``u_register_file/mem_select[1]``
     - hold ``clk`` to ``axi_aclk``, ``scan_en`` to ``u_axi_frontend/req_wdata[18]``
   * - kit
     - shift
     - fast_1p32V_m40C
     - -0.050 to +0.728
     - hold ``axi_aclk`` to ``clk``, ``u_axi_frontend/req_wdata[8]`` to ``u_register_file/mem_wdata[8]``
     - hold ``clk`` to ``axi_aclk``, ``scan_en`` to ``u_axi_frontend/req_wdata[18]``
   * - platform
     - func
     - slow_1p08V_125C
     - -0.235 to +1.350
     - hold ``axi_aclk`` to ``clk``, ``u_axi_frontend/req_address[12]`` to ``u_register_file/mem_select[1]``
     - setup ``axi_aclk`` to ``clk``, ``u_axi_frontend/req_address[6]`` to ``u_register_file/rsp_rdata[9]``
   * - platform
     - func
     - fast_1p32V_m40C
     - -0.080 to +0.784
     - hold ``axi_aclk`` to ``clk``, ``u_axi_frontend/req_wdata[8]`` to ``u_register_file/mem_wdata[8]``
     - hold ``clk`` to ``axi_aclk``, ``u_reset_control/core_delay[3]`` to ``u_axi_frontend/core_in_reset``
   * - platform
     - shift
     - slow_1p08V_125C
     - -0.235 to +1.985
     - hold ``axi_aclk`` to ``clk``, ``u_axi_frontend/req_address[12]`` to ``u_register_file/mem_select[1]``
     - hold ``clk`` to ``axi_aclk``, ``scan_en`` to ``u_axi_frontend/req_wdata[18]``
   * - platform
     - shift
     - fast_1p32V_m40C
     - -0.080 to +0.764
     - hold ``axi_aclk`` to ``clk``, ``u_axi_frontend/req_wdata[8]`` to ``u_register_file/mem_wdata[8]``
     - hold ``clk`` to ``axi_aclk``, ``scan_en`` to ``u_axi_frontend/req_wdata[18]``

The narrowest window is -0.050 to +0.728 ns (kit Liberty, shift mode,
fast_1p32V_m40C). Every run holds the required window.

.. end generated table: axi_aclk window

Port budgets
------------

Every budget counts from the balance point of its clock (the mean clock
arrival at the block's own registers), not from the clock port. The chip's
clock tree must therefore deliver ``clk`` and ``disp_clk`` to their ports
early by the balance figures in the Clocks section, and ``axi_aclk`` within
its window behind ``clk``, as for any hardened block with a balanced tree. In the hand-off SDC each budget
hangs on one register clock pin (``-reference_pin``), the register nearest the
mean arrival at all three corners, so the SDC carries this reference with it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, max / min
   * - ``afe<g>_sample``, ``afe<g>_channel``, ``afe<g>_frame``, ``afe<g>_valid`` in, ``afe<g>_ctrl_*`` out
     - ``clk``
     - 3.3 / 0 ns
   * - ``rpt_ready`` in, ``rpt_data``, ``rpt_last``, ``rpt_valid`` out
     - ``clk``
     - 3.6 / 0 ns
   * - ``s_axi_*``
     - ``axi_aclk``
     - 7.3 / 0 ns
   * - ``disp_pixel_in``, ``disp_vsync``, ``disp_hsync``, ``disp_de`` in
     - ``disp_clk``
     - 6.0 / 0 ns
   * - ``disp_pixel_out`` out
     - ``disp_clk``
     - 7.3 / 0 ns
   * - ``scan_in``, ``scan_out`` in functional mode
     - the chain's clock
     - 2.0 / 0 ns
   * - every data and scan port in shift mode
     - the port's clock
     - 10.0 / 0 ns
   * - ``rst_n``, ``axi_aresetn``, ``disp_rst_n``
     - none
     - one period of their own clock in functional mode, 40 ns in shift, no hold check

Each input is driven as by an ``sg13g2_buf_4`` and each output loaded with
10 fF. The setup uncertainty is 0.22 ns on ``clk``, 0.44 ns on ``axi_aclk``
and 0.40 ns on ``disp_clk`` (1.2 ns in shift), hold uncertainty 0.05 ns, and
cell and net delays are derated by 5% early and late.

Measured, the reference registers that the hand-off SDC of release 1.2
names (``make handoff`` in run 016).

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference clock pin
   * - ``clk``
     - ``u_profile_unit/u_search/report_word1[0]$_DFFE_PN0P_/CLK``
   * - ``axi_aclk``
     - ``u_axi_frontend/req_write$_SDFFE_PN0P_/CLK``
   * - ``disp_clk``
     - ``u_display_pipeline/stage1[7]$_DFF_PN0_/CLK``

Resets
------

The three resets are active low, asynchronous at the ports and independent.
Each may be asserted at any time, and its clock must run while it is low.
Each is taken in on its own clock through a synchronizer, so none needs to be
timed against a clock edge outside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``rpt_valid`` and the AFE control outputs go low at once. The AXI
       ready outputs fall within four ``clk`` cycles, the top's core logic
       enters reset six cycles after ``rst_n`` falls and the partitions two
       cycles later. Reports, an open slot and a drain are dropped, SRAM
       contents are kept. The AXI front end answers a transfer
       that it had accepted with SLVERR, unless the core had already
       answered it. The display domain runs on.
   * - ``axi_aresetn``
     - 8 ``axi_aclk`` cycles
     - The AXI outputs go low at once and a transfer in progress is
       forgotten without a response. A write that the front end had already
       handed to the core (at the first ``axi_aclk`` edge after both its
       handshakes) is performed, any other is dropped. The rest of the block
       runs on.
   * - ``disp_rst_n``
     - 8 ``disp_clk`` cycles
     - The pixel pipeline clears at once, and ``disp_pixel_out`` is zero
       until two cycles after release. The strobe word last received is
       kept, and the display heartbeat stops.

AXI masters on ``axi_aresetn`` must be reset with the block. In
``test_mode`` the synchronizers are bypassed and the reset ports reach the
flops directly.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its
supply pins are the top's TopMetal2 straps, which run east to west over the
whole block. The block owns TopMetal2 over its whole outline and TopMetal1
outside the partitions, and each partition's supply pins are its own
TopMetal1 straps, which the top reaches from TopMetal2 by vias.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, spacing, pitch
   * - Metal1
     - cell rails
     - 0.44 um, on every row
   * - Metal5
     - stripes over each SRAM to its Metal4 supply pins
     - 2.2 um, 2.2 um, 20 um
   * - TopMetal1
     - straps of the top and of each partition
     - 2.2 um, 2.2 um, 75.6 um
   * - TopMetal2
     - the block's supply pins
     - 4.0 um, 6.0 um, 60.48 um (one VDD and one VSS strap per pitch)

The straps stay at most 5 um wide, so the kit's wide-line spacing rule for
TopMetal2 does not apply inside the block. A chip TopMetal2 line wider than
5 um that runs beside a strap for over 50 um must keep 5 um from it. The
straps end 7.68 um inside the east and west edges.

The static drop of 3% of the supply is shared out as 1.5% inside the
partition and 1.5% in the top, because the drops of the two levels add. The
chip must deliver the supply to the straps within its own share.

.. begin generated table: power (flow/scripts/doc_tables.py from runs/figures/run019.json)

Measured in run 019 (release 1.4), from sign-off's ``ir`` and ``power`` checks
of both levels, static, with ideal supplies at the pins:

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - supply pin shapes
     - 11 VDD, 13 VSS, TopMetal1
     - 24 VDD, 24 VSS, TopMetal2
   * - worst static drop, VDD / VSS
     - 0.113% / 0.082% (1.35 mV)
     - 0.107% / 0.124% (1.49 mV)
   * - share of the 1.5% budget used
     - 8%
     - 8%
   * - power, bench workload, typical corner (estimate)
     - 12.80 mW
     - 81.27 mW with the four partitions at 12.80 mW each, and 4.24 mW of it in
       the three SRAMs (sign-off's macro power less the partitions)

The two levels together drop at most 0.24% of the supply (2.84 mV), against the
3% that they share.

.. end generated table: power

Keep-outs
---------

Nothing of the chip may route over the block. Its LEF abstract obstructs
Metal1 to TopMetal2 over the whole outline, and the block uses every one of
these layers inside. The chip reaches the signal pins only from outside the
edge, on the pin's own layer: Metal2 on the north and south edges and Metal3
on the west and east edges. Each pin is 0.26 um wide and 0.78 um deep, on the
routing tracks, and neighbouring pins are at least two tracks apart.

Scan
----

``test_mode`` and ``scan_en`` are held low in functional use. In shift
``test_mode`` is high and the reset synchronizers are bypassed. ``scan_en`` is
high while every flop of the block shifts along its chain, with the clock gates
open, and low for the capture cycle. The tester must change it 0 to 10 ns after
the ``clk`` edge, as it does every other test port. All three clock ports run
at 25 MHz in shift on the same tester edge, with ``axi_aclk`` keeping its 0 to
0.6 ns lag. No chain mixes clock domains, because the approved list has no
lockup latch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Path
   * - 0 to 3
     - ``scan_in[0..3]``, ``scan_out[0..3]``
     - ``clk``
     - through ``u_group0`` to ``u_group3``, then a segment of the top
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``axi_aclk``
     - AXI front end
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``disp_clk``
     - display pipeline and strobe capture

.. begin generated table: scan-chains (flow/scripts/doc_tables.py from runs/figures/run019.json)

Measured, from the partition's scan chain list and the top's scan stitching log
of run 019:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops in the partitions
     - Flops in the top
     - Length
   * - 0
     - 4 x 375
     - 753
     - 2,253
   * - 1, 2
     - 4 x 374
     - 753
     - 2,249
   * - 3
     - 4 x 374
     - 752
     - 2,248
   * - 4
     -
     - 164
     - 164
   * - 5
     -
     - 224
     - 224

The 9,387 flops equal the registers that sign-off counts (3,399 in the top,
1,497 in each partition).

.. end generated table: scan-chains

``make scan-shift`` shifts a pattern through every chain of each level in
gate-level simulation.

Approved cells
--------------

The foundry's approved subset is derived at build time from the installed
kit's Liberty by ``flow/scripts/approved_cells.py``. It removes the
four-input NAND, NOR, AND and OR, the four-input mux, the tristate buffers
and inverters, every latch other than the integrated clock gates, and the 16x
inverter and buffer. Synthesis, placement, the clock trees, every repair and
the ECOs read the same filtered Liberty, and ``flow/scripts/check_cells.py``
shows that no instance at either level is off the list. An ECO by the chip
team inside the block must use the same list.

Measured, from the list's build log: 63 of the kit's 84 cells are approved and
21 removed. The list check passes on both levels' final netlists of the
current layouts (36,254 instances in the partition, 20,756 in the top, run
016). In runs 007 and 008 it also passed on both hand-off netlists with
their physical cells, on earlier layouts.

Estimates
---------

Some views and figures rest on models that are typical-only or abstract, and
should be read as estimates:

* Power and static IR drop are computed at the typical corner only, with the
  bench workload's activity and the SRAMs' power from the kit's SRAM
  Liberty.
* The clock-pin slew limit (150 ps) is checked at the typical corner only.
* The top's timing, its Liberty views and its SDC time each partition
  through the partition's abstract Liberty, one view per corner, and not
  through its netlist. Our flat timing of the two levels together, on
  sign-off's extraction of the current layouts (run 019), passes in both
  modes at the slow and fast corners. Its worst slacks are 0.121 ns setup and
  0.050 ns hold with the kit's Liberty, and 0.258 ns and 0.075 ns with the
  platform's copy.
* The SRAMs are timed with the kit's Liberty, whose fast view is
  characterized at -55 C while the cells' fast view is at -40 C. Gate-level
  simulation uses the kit's behavioral SRAM models.
* The block's views use the kit's cell Liberty (revision 0.1.4), and
  sign-off times with the platform's older copy (revision 0.1.3). In the
  flat timing run of the current layouts (run 019) the worst setup slack is
  0.137 ns larger with the older copy.
* The clock tree path arcs of the Liberty views come from
  ``write_timing_model``. In the slow views of run 016 the partition's
  ``clk`` arcs read 1.16 to 1.21 ns (min, rise and fall) and 1.98 to 2.03 ns
  (max). The top's ``clk`` arcs read 2.42 ns rising and 1.30 ns falling
  (min), and 1.45 ns rising and 1.55 ns falling (max), so the min arc of the
  rising edge lies above the max arc and neither bounds the tree. We have not
  found out why. The chip should balance on the mean insertion delay in the
  Clocks section, not on these arcs.

Display bus pin order
---------------------

``disp_pixel_in[99:0]`` enters on the west edge and ``disp_pixel_out[99:0]``
leaves on the east edge, two ``disp_clk`` cycles later. The pin placement
puts ``disp_pixel_in[0]`` to ``[99]`` from south to north on the west edge,
followed by ``disp_vsync``, ``disp_hsync``, ``disp_de``, ``disp_rst_n`` and
``disp_clk``, all on Metal3. Each ``disp_pixel_out[i]`` leaves the east edge
at the height where ``disp_pixel_in[i]`` enters, so the display block can
keep its bus straight through.

The whole pin table of the top is committed as ``doc/pen_processor_pins.csv``.
It is written by ``flow/scripts/pin_table.py`` from the routed top database,
names that database and its checksum in its first line, and lists every
signal port with its edge, layer, position along the edge (from the south or
west end) and centre, ordered by edge and position. ``make pin-table``
writes it for both levels and checks the display bus order against the
placement rule, and ``make doc-pin-table`` refreshes the committed copy.

.. begin generated table: display-pins (flow/scripts/doc_tables.py from runs/figures/run019.json)

Measured, from the pin table of run 019 (positions in um from the south edge):

.. list-table::
   :header-rows: 1

   * - Port
     - West edge
     - East edge
   * - ``disp_pixel_in[0]``, ``disp_pixel_out[0]``
     - 800.100
     - 800.100
   * - ``disp_pixel_in[1]``, ``disp_pixel_out[1]``
     - 805.140
     - 805.140
   * - ``disp_pixel_in[99]``, ``disp_pixel_out[99]``
     - 1,290.240
     - 1,290.240
   * - ``disp_vsync``, ``disp_hsync``, ``disp_de``
     - 1,295.280, 1,300.320, 1,305.360
     -
   * - ``disp_rst_n``, ``disp_clk``
     - 1,310.400, 1,315.020
     -

.. end generated table: display-pins

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``
from the routed database and sign-off's extraction. It stops if any input is
missing, if sign-off's run did not pass, or if the database, GDS or partition
views differ from the files that sign-off judged.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout with fill
   * - ``LEVEL.lef``
     - abstract: pins with layers and shapes, obstructions on every routing
       layer, supply pins (TopMetal1 for the partition, TopMetal2 for the
       top). The partition's is the abstract that the top was built on.
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views, each written in a session with only its corner loaded,
       the top's from sign-off's extraction of that corner
   * - ``LEVEL.v``, ``LEVEL_physical.v``
     - final netlist without fill, decap, tap and antenna cells, and with
       every cell and the supply connections
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - sign-off's extraction at each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, written out with the clock trees built, so
       that every clock, latency, budget and exception is explicit and no
       other file is sourced
   * - ``pins.csv``
     - pin table
   * - ``manifest.tsv``
     - every file with its SHA-256, size, source, the git commit of the
       checkout and the sign-off run that it comes from

Each LEF is compared with its database (size, and every pin's name,
direction, layer and shapes), and each SDC is checked to stand alone and to
keep every clock, every exception and every kind of constraint of its source.
``make check-partition-abstract`` compares the partition's abstract with the
routed partition in the same way. ``make handoff-timing`` times each level
from its hand-off set alone, as a chip team would read it: the physical
netlist, the SPEF of each corner and the SDC of each mode, with the kit's
Liberty and, for the top, the partition's hand-off views. It fails where a
level does not link, where a driver with a load lacks parasitics, or where
setup or hold slack is negative. ``make test-handoff`` shows each of these
checks failing on a bad input.

Measured, by ``make handoff-timing`` on release 1.4's hand-off sets (run
019). These read the kit's Liberty (revision 0.1.4), so they differ from
sign-off's figures, which read the platform's copy:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slack, slow / typical / fast (func)
     - Hold slack, slow / typical / fast (func)
   * - ``channel_group``
     - +0.121 / +0.993 / +1.377 ns
     - +0.281 / +0.141 / +0.054 ns
   * - ``pen_processor``
     - +0.240 / +1.447 / +2.141 ns
     - +0.160 / +0.088 / +0.050 ns

Shift mode passes at every corner with the same hold slacks.

The port arcs of every timing view, the partition's and the top's, are not
``write_timing_model``'s, which leaves out the timing derates and takes an
ideal transition at every port. The view's own session times each port
again, derated as the constraints say, for every clock that reaches it, and
writes the results as tables:

* setup and hold arcs indexed by the clock pin's transition and the data
  pin's transition (0.01 to 0.5 ns), each the worst path from the pin;
* two clock-to-output arcs on every output, indexed by the clock pin's
  transition and the output load (0.001 to 0.3 pF): one with the latest
  path and one with the earliest. The earliest arc takes the delay at half
  the load, because the session lumps the parent's load at the pin, where a
  parent's distributed wire shields part of it. The two arcs differ only in
  a condition on their clock pin, which is never constant, so that the
  timer keeps both and takes the larger for setup and the smaller for hold.

The model still gives the view its pins, their capacitance and its clock
tree paths. ``write_timing_model`` moved the clock-to-output arcs by 46 ps
when a path search had run before it in the same session. Compared with flat
timing on release 1.2's layouts, the arcs written first read the
partition's outputs within 16 ps of flat at slow setup (mean +5 ps), those
written after a search 34 to 101 ps pessimistic at setup and 23 to 80 ps
optimistic at hold, so the first order was the right one. The port arcs no
longer come from the model in either order.

The partition's clock root buffer is placed next to its clock pin, so that
the pin drives short wires only. Before, the pin carried some 450 um of wire
to the root, which a view can only lump, and the top then saw the partition's
clock about 0.04 ns late at the slow corner against flat timing.

``make view-correlation`` compares the partition's views with flat timing at
every partition pin, and ``make topview-correlation`` the top's hand-off
Liberty at every port of the top. Each times the worst setup and hold slack
through every pin twice, at the slow and fast corners: flat, on the
platform's Liberty that sign-off reads with sign-off's extraction of both
levels, and on the view, under the same budgets. Flat, the budgets count from
the register that the top on its partition views picks for each clock, as in
sign-off, since the mean arrival would otherwise take in the partitions'
registers too. The top's view has no registers, so its budgets are moved by
the flat clock arrival at that register, late for ``-max`` and early for
``-min``. Both checks run in ``make signoff`` and fail where a pin or port
reads more than 10 ps more slack on the view than flat, or where a pin or a
path is on one side only.

The partition's views, as ``make view-correlation`` printed it in run 019
(view slack minus flat slack per pin, so a positive figure is optimistic)::

    | Corner | Check | Pin direction | Path ends | Pins | View minus flat, min / mean / max (ns) | Pins over the limit | Worst flat slack (ns) |
    |---|---|---|---|---|---|---|---|
    | slow_1p08V_125C | setup | input | port | 84 | -0.017 / -0.016 / -0.014 | 0 | +2.070 (u_group0/afe_channel[2]) |
    | slow_1p08V_125C | setup | input | register | 168 | -0.022 / -0.016 / -0.013 | 0 | +3.305 (u_group0/cfg_addr[5]) |
    | slow_1p08V_125C | setup | output | port | 32 | -0.017 / -0.015 / -0.014 | 0 | +2.049 (u_group2/afe_ctrl_slot) |
    | slow_1p08V_125C | setup | output | register | 240 | -0.021 / -0.015 / -0.011 | 0 | +4.464 (u_group3/res_magnitude[12]) |
    | slow_1p08V_125C | hold | input | port | 84 | -0.015 / -0.014 / -0.013 | 0 | +0.582 (u_group2/afe_channel[3]) |
    | slow_1p08V_125C | hold | input | register | 168 | -0.017 / -0.015 / -0.011 | 0 | +0.827 (u_group2/seq_afe_ctrl[0]) |
    | slow_1p08V_125C | hold | output | port | 32 | -0.043 / -0.032 / -0.025 | 0 | +0.795 (u_group0/afe_ctrl_gain[1]) |
    | slow_1p08V_125C | hold | output | register | 240 | -0.256 / -0.094 / -0.023 | 0 | +0.625 (u_group0/res_magnitude[5]) |
    | fast_1p32V_m40C | setup | input | port | 84 | -0.010 / -0.009 / -0.008 | 0 | +3.067 (u_group0/afe_channel[2]) |
    | fast_1p32V_m40C | setup | input | register | 168 | -0.011 / -0.009 / -0.008 | 0 | +5.562 (u_group0/cfg_addr[5]) |
    | fast_1p32V_m40C | setup | output | port | 32 | -0.010 / -0.009 / -0.008 | 0 | +3.092 (u_group2/afe_ctrl_slot) |
    | fast_1p32V_m40C | setup | output | register | 240 | -0.012 / -0.009 / -0.008 | 0 | +6.034 (u_group3/stat_overrun) |
    | fast_1p32V_m40C | hold | input | port | 84 | -0.009 / -0.009 / -0.008 | 0 | +0.167 (u_group2/afe_channel[3]) |
    | fast_1p32V_m40C | hold | input | register | 168 | -0.010 / -0.009 / -0.007 | 0 | +0.235 (u_group2/seq_afe_ctrl[0]) |
    | fast_1p32V_m40C | hold | output | port | 32 | -0.017 / -0.015 / -0.013 | 0 | +0.281 (u_group0/afe_ctrl_gain[1]) |
    | fast_1p32V_m40C | hold | output | register | 240 | -0.076 / -0.033 / -0.012 | 0 | +0.195 (u_group0/res_magnitude[5]) |
    
    Largest pessimism: the view reads 255.8 ps less slack than flat (slow_1p08V_125C hold, u_group0/res_phase[14]).
    PASS no pin reads more than 10 ps more slack on the view than flat

The views' output arcs are timed on parasitics loaded again at every load
and indexed past the output pin's own capacitance, and the flat side reads
the partition's SPEF with its coupling capacitance grounded; run 018's
record says what each of these changed. The largest pessimism, on the
result-link outputs at slow hold, comes from the earliest clock-to-output
arcs, which are read at half the parent's load.

``make topview-correlation`` compares the top's hand-off Liberty with flat
timing in the same way, at every port of the top (run 019)::

    | Corner | Check | Direction | Ports | View minus flat, min / mean / max (ns) | Over 10 ps optimistic | Most pessimistic | Most optimistic |
    |---|---|---|---|---|---|---|---|
    | slow_1p08V_125C | setup | input | 266 | -10.498 / -0.095 / +0.005 | 0 | axi_aresetn (-10.498) | scan_in[5] (+0.005) |
    | slow_1p08V_125C | setup | output | 243 | -0.068 / -0.036 / -0.026 | 0 | afe2_ctrl_run (-0.068) | s_axi_rvalid (-0.026) |
    | slow_1p08V_125C | hold | input | 263 | -0.049 / -0.029 / -0.024 | 0 | rpt_ready (-0.049) | scan_in[4] (-0.024) |
    | slow_1p08V_125C | hold | output | 243 | -1.477 / -0.156 / -0.001 | 0 | afe1_ctrl_slot (-1.477) | disp_pixel_out[59] (-0.001) |
    | fast_1p32V_m40C | setup | input | 266 | -8.564 / -0.072 / +0.004 | 0 | axi_aresetn (-8.564) | scan_in[5] (+0.004) |
    | fast_1p32V_m40C | setup | output | 243 | -0.043 / -0.022 / -0.014 | 0 | afe0_ctrl_slot (-0.043) | s_axi_rvalid (-0.014) |
    | fast_1p32V_m40C | hold | input | 263 | -0.027 / -0.018 / -0.014 | 0 | rpt_ready (-0.027) | scan_in[4] (-0.014) |
    | fast_1p32V_m40C | hold | output | 243 | -0.661 / -0.076 / +0.000 | 0 | afe3_ctrl_run (-0.661) | disp_pixel_out[20] (+0.000) |
    PASS no port reads more than 10 ps more slack in the view than flat

The largest pessimisms, ``axi_aresetn`` at setup and the AFE control outputs
at slow hold, were not examined.

What was run
------------

On the current layouts, in a clean clone of release 1.4 (run 019): ``make
signoff SIGNOFF_FLAGS=--record`` with both levels' whole sign-off and our own
checks (the top's clock report, flat timing on both Liberty revisions in both
modes at the slow and fast corners with its clock measurement, the comparison
of the partition's views and of the top's hand-off Liberty with flat timing,
the ``axi_aclk`` window, the process-step antenna check on both levels' GDS,
the scan shift through every chain, the test signal trees, the reset steering
check, the four-state and six-tone simulations, the three mutant proofs and
the port trace of mutant #24, the floorplan and approved-cell checks), all
passing, then ``make release``: both levels' release sign-off, the hand-off
sets and ``make handoff-timing``, all passing. The clock balance and window
tables above, the power table and the hand-off timing figures name the run
that they come from; those of run 016 were measured on release 1.2's layout.

Not run on any layout: sign-off on the hand-off views themselves and any
trial placement of the block in a chip. The hand-off timing run reads the
hand-off SDC with the hand-off netlist and SPEF, but with OpenSTA and the
kit's Liberty, not with sign-off.
