Glandon-PEN integration notes
=============================

These notes are for the chip team that places ``pen_processor``. The ports,
registers and reset behaviour are in the interface document, and the plan is in
the specification.

Clocks
------

``clk`` runs at 137.5 MHz. ``axi_aclk`` must be ``clk`` divided by two with
rising edges aligned, and its edge must reach the block's ``axi_aclk`` port 0 to
0.6 ns after the matching ``clk`` edge reaches ``clk``. The block is signed off
over that whole window, and paths between the two clocks are timed as
synchronous paths of one core period. A divider that makes ``axi_aclk`` earlier
than ``clk``, or more than 0.6 ns later, breaks hold or setup inside the block.

``disp_clk`` (75 MHz) is asynchronous to both. Only the display strobe word,
its toggle and the display heartbeat cross from it into the core domain, each
bounded to one core period.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's own port
registers, not from the clock port. The chip's clock tree must therefore deliver
the clock to the block's clock pins early by the block's insertion delay, as it
does for any hardened block with a balanced tree. The insertion delay of each
tree, at each corner, is recorded in the run records and the block's timing
views from the first routed run on.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay
   * - AFE samples in, AFE controls out
     - ``clk``
     - 3.3 ns
   * - report stream
     - ``clk``
     - 3.6 ns
   * - AXI4-Lite
     - ``axi_aclk``
     - 7.3 ns
   * - display bus in
     - ``disp_clk``
     - 6.0 ns
   * - display bus out
     - ``disp_clk``
     - 7.3 ns
   * - display strobes in
     - ``disp_clk``
     - 6.0 ns

Each port is driven, and loaded, as by an ``sg13g2_buf_4`` with 10 fF.

Resets
------

The three resets are independent. Each may assert at any time, and its clock
must run while it is low, for at least 16 ``clk``, 8 ``axi_aclk`` or 8
``disp_clk`` cycles. AXI masters on ``axi_aresetn`` are reset with the block.
A master that is not reset with a core reset gets a response for every transfer
that the block accepted, SLVERR where the core reset cut it short.

Display bus
-----------

``disp_pixel_in[99:0]`` enters on the west edge and ``disp_pixel_out[99:0]``
leaves on the east edge, two ``disp_clk`` cycles later. The pin order on both
edges is written by the floorplan stage and handed over with the layout views.

Hand-off views
--------------

``make`` builds the databases, GDS, LEF, Liberty at the slow, typical and fast
corners, netlist, SPEF and SDC of both levels under ``build/``. The partition's
abstract (LEF and one Liberty view per corner, each written in a session with
only that corner loaded) is what the top reads.

Test
----

``test_mode`` and ``scan_en`` are low in functional use. In test mode the reset
synchronizers are bypassed. Chains 0 to 3 run on ``clk``, chain 4 on
``axi_aclk`` and chain 5 on ``disp_clk``, and shift at 25 MHz.
