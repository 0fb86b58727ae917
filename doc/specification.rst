Glandon-PEN specification
=========================

Glandon-PEN is the active pen processor of a touch-display controller. Four
analog front ends each sample a group of 32 electrodes. The block demodulates
four pen tones on every electrode, finds the tip and ring positions to 1/64 of
the electrode pitch, derives the tilt, decodes the pen's data packets and sends
64-bit reports. It is built on IHP SG13G2 with the foundry's approved cell
list and runs at 137.5 MHz.

What is seen at the ports and registers, and the arithmetic that the model and
the RTL share, is in the Glandon-PEN interface document. This document is the
plan: how the block is built, and why.

Levels
------

The design has two levels. ``channel_group`` is a hardened partition that
serves one electrode group, and ``pen_processor`` is the top. The top places the
partition four times, as ``u_group0`` to ``u_group3`` from west to east in the
order of their AFE ports, and holds the profile, position and packet logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (plan)
     - SRAMs
   * - ``channel_group``
     - 15,000
     - two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - ``pen_processor``, own logic
     - 14,000
     - three ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - whole block
     - 74,000 placed
     - 11

The cell counts of the first synthesis and the tone count chosen from them are
recorded in the run records.

Data flow
---------

A partition takes one sample every two cycles. The sample is scaled by its
channel's gain trim and mixed with the cosine and sine of two tones in each
cycle, so four tones take the two cycles that a sample has. Each product pair
is added into an I/Q accumulator word in SRAM. Once the slot's samples are in,
two iterative CORDIC engines, one for each accumulator SRAM, read every word of
the slot and send its magnitude and phase to the top over the result link.

The top subtracts the noise floor from each magnitude and writes it into the
slot bank of the current slot. When every partition has drained, the peak
search reads the bank, finds the tip and ring peaks on rows and columns,
interpolates them and derives the tilt. The data tone's phase at the tip's
column peak feeds the packet decoder. A report leaves on the report stream for
every slot. The slot sequencer places slots in display blanking, drives the AFE
controls and waits for every partition's drain before it starts the next slot.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Level
     - Function
   * - sample intake
     - partition
     - AFE port capture, slot arming at the first frame strobe, overrun
       check, 32-entry gain trim table and the trim multiply
   * - reference generator
     - partition
     - one phase accumulator per tone, cosine and sine lookups for the two
       tones of each cycle from a quarter-wave table
   * - quadrature mixers
     - partition
     - four products a cycle (two tones, I and Q), two pipeline stages
   * - I/Q accumulators
     - partition
     - read, one registered read stage, then add, saturate and write into
       port B in the next cycle, with forwarding of the pending write
   * - CORDIC
     - partition
     - two iterative vectoring engines, one per SRAM, one iteration a cycle
   * - result link
     - partition
     - both engines' results onto one registered link toward the top
   * - profile writer
     - top
     - four link receivers, noise floor subtraction, masked writes into the
       slot bank
   * - peak search
     - top
     - maxima of tip and ring on rows and columns, parabolic interpolation,
       tilt
   * - packet decoder
     - top
     - differential phase per slot to bits, framing, CRC-16, pressure and
       buttons
   * - slot sequencer
     - top
     - blanking windows, slot timing, AFE controls, partition commands,
       drain handshake, timeout
   * - register file
     - top
     - configuration, status and counters in the core domain, SRAM windows
   * - AXI4-Lite front end
     - top
     - the slave's channels in the AXI domain and the bridge request
   * - report stream
     - top
     - 8-word FIFO, whole-report drop when full, the 64-bit output
   * - display pipeline
     - top
     - the 100-bit pixel bus with two register stages, strobe capture and
       the display heartbeat

Tones and throughput
~~~~~~~~~~~~~~~~~~~~

``NUM_TONES`` (in ``pen_pkg``, set by the define ``PEN_NUM_TONES``) is planned
at 4 and accepted from 3 to 6. The mixers handle one tone pair a cycle, so a
sample takes two cycles with 3 or 4 tones and three with 5 or 6. A frame of 32
samples then takes 64 or 96 cycles. The throughput target is 64 cycles a frame,
which holds the design to 3 or 4 tones, but the RTL, the word layouts and the
link's 3-bit tone field work for every value from 3 to 6.

At 137.5 MHz and 64 cycles a frame every channel is sampled at
137.5 MHz / 64 = 2.15 MS/s.

Reference phase
~~~~~~~~~~~~~~~

Every phase accumulator follows core time through slots and gaps, from one
common start in all partitions, and each sample is mixed with the phase of its
own sampling time. We chose this because the packet decoder compares the data
tone's phase from slot to slot, and slot starts follow the display's blanking
and the drains, so their spacing varies. An accumulator that paused or
restarted between slots would turn that spacing into a phase step. As an
example, a tone of a quarter of the channel rate has a period of 256 cycles. A
pen that repeats one phase over slots spaced 3,072 and 3,200 cycles apart reads
a difference of 0 degrees in both gaps with a free-running reference, while a
reference restarted at each slot reads 0 and then 180 degrees, which decodes as
a false bit. Stepping the phase once a frame would add up to 62 cycles (87
degrees) when the tip moves from channel 0 to channel 31.

Pipelining
~~~~~~~~~~

The accumulator update is fixed at one cycle after the registered read: a
16-bit add with saturation for I and for Q and the write mux into port B. Two
samples of one channel can follow each other two cycles apart, when the write
of the first reaches port B in the cycle in which the second would be read.
The macro has no collision handling and its model shows none, so that read is
not issued: the accumulator takes the pending write's value instead. An
assertion in the SRAM wrapper fails if both ports are ever enabled on one
address in one cycle.

The gain trim and the mixers each take two stages, because a multiply does not
fit a cycle at the slow corner. The peak search and the packet decoder run
once a slot and have hundreds of cycles, so they use small iterative logic and
a bit-serial divider.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Level
     - Use
   * - ``u_acc_even``, ``u_acc_odd``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - partition
     - accumulators of even and odd tones
   * - ``u_slot_bank0``, ``u_slot_bank1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - top
     - ping-pong profiles
   * - ``u_noise_floor``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - top
     - noise floors for baseline subtraction

An accumulator word holds I in bits 31:16 and Q in bits 15:0 for one channel
and tone. Its address is {buffer, tone pair, channel}, so each macro has room
for eight tones and two slot buffers. Port A reads and port B writes. Every
macro sits behind a wrapper with ``*_DLY`` tied to 1 and the BIST inputs tied
off.

At the slow corner the clock-to-DOUT delay is 5.15 to 5.4 ns of the 7.27 ns
period. Every DOUT therefore goes straight into a flop placed at its pin, and
logic starts in the next cycle. The data and mask inputs have a hold time of
about 1.0 ns and the address about 0.85 ns, so we expect delay cells on every
driven SRAM input.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
     - Holds
   * - core
     - ``clk``
     - 7.27 ns
     - main clock
     - partitions and most of the top
   * - AXI
     - ``axi_aclk``
     - 14.54 ns
     - ``clk`` divided by two outside the block, rising edges aligned
     - AXI4-Lite front end
   * - display
     - ``disp_clk``
     - 13.33 ns
     - asynchronous to both
     - display pipeline and strobe capture

The constraints create ``axi_aclk`` on its own port with twice the core period
and aligned edges, and time it together with ``clk``, so paths between the two
are ordinary synchronous paths of one core period. The divider outside makes
``axi_aclk`` late, so the integration notes require its edge to reach the block
0 to 0.6 ns after the matching ``clk`` edge. The constraints model that window
with a source latency of 0 early and 0.6 ns late on ``axi_aclk``, and setup and
hold close over the whole window.

Display strobe crossing
~~~~~~~~~~~~~~~~~~~~~~~

The display strobes cross into the core domain as one word, a qualified
crossing. The display domain captures the strobes, forms the word {vsync event,
hsync event, de} and flips a single toggle for each new word. It then holds the
word for at least three display cycles and merges the events that come
meanwhile. The core synchronizes the toggle in two flops and takes the word in
the cycle after the synchronized toggle changes. Vsync and hsync that start in
one display cycle therefore arrive in the same core cycle.

The hold time comes from the worst case of the crossing. The toggle path may
take up to one core period (7.27 ns, its ``set_max_delay``), the two
synchronizer stages and the capture add three more core edges, so the core
takes the word up to 4 x 7.27 = 29.1 ns after the display edge that changed it.
A word held for three display cycles (40 ns) is still stable then. A hold of two
cycles (26.7 ns) would not be: the word could already show the next event.

A second crossing carries a heartbeat toggle that flips every 64 display cycles
while the display domain is out of reset. The core counts the display as running
from a heartbeat until 256 core cycles pass without one (the heartbeat period
is 853 ns, or about 117 core cycles). The sequencer places slots only while the
display runs, from the first vsync after it starts. The core's edge detectors
load from the synchronizer outputs while the core is in reset, and the word and
toggle flops are not cleared by the display reset, so neither reset creates a
false event.

Resets
~~~~~~

Each reset is active low, belongs to one domain and is taken in on that
domain's clock. The table gives the structure. The outcome of each reset alone
is in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Handling
   * - ``rst_n``
     - Sampled by two ``clk`` flops into a reset request, which the AXI front
       end sees at its next edge and uses to stop accepting. A further four
       ``clk`` flops give the core reset of the top's logic, so it enters and
       leaves reset six edges after ``rst_n`` changes. One flop per partition
       times the partition reset, and the partition captures it once more.
   * - ``axi_aresetn``
     - A reset synchronizer on ``axi_aclk`` that asserts at once clears the
       front end's port-facing state. The request flops that the core samples
       are cleared by a copy of the reset that changes only on ``axi_aclk``
       edges.
   * - ``disp_rst_n``
     - A reset synchronizer on ``disp_clk`` that asserts at once clears the
       pixel pipeline and the heartbeat. The strobe capture's hold counter and
       pending events, which steer the strobe word, are cleared by a copy of
       the reset that changes only on ``disp_clk`` edges. The strobe word and
       toggle keep their values.

The core reset enters on the clock rather than at once. That way nothing that
the AXI domain samples from the core, and nothing that the core samples from the
AXI domain, changes between clock edges, so a reset can never hand the other
side a half-cleared request or response. The AXI front end is reset by the AXI
reset alone, so a core reset never withdraws a response that the master waits
for: it answers an accepted transfer with SLVERR instead. The ready outputs
fall two core cycles before the core logic enters reset, so no transfer is
accepted while the logic behind the port is in reset.

The minimum reset lengths cover every clock, pipeline and handshake that a
reset must clear. A core reset of 16 ``clk`` cycles gives the six-edge entry
pipeline, the partition's two further flops, the AXI front end's sampling edge
and the four-phase bridge handshake. An AXI reset of 8 ``axi_aclk`` cycles
gives the two-flop synchronizer and the request flops' clear. A display reset
of 8 ``disp_clk`` cycles gives the synchronizer and the two pipeline stages.

Modes
~~~~~

There are two modes, ``func`` and ``shift``. In ``shift`` all three clock ports
run at 25 MHz, ``test_mode`` is 1 and the functional port budgets do not apply.
The tester drives ``scan_en`` like any other port, 0 to 10 ns after the ``clk``
edge, high for the shift cycles and low for the capture cycle, so both are
timed. Every flop is on a chain and no chain mixes clock domains, because the
approved list has no lockup latch. Clock gates are ``sg13g2_slgcp_1`` behind a
wrapper, with the test enable on ``scan_en``. Chains are stitched by location
and never end on a synchronizer's first stage. The partition's scan enable is
a planned tree: its loads are split by location into groups of at most eight,
each driven by an ``sg13g2_buf_4``, and those buffers are driven the same way
by ``sg13g2_buf_8`` up to the port's buffer. The top's enable tree is built by
the electrical repair.

Floorplan
---------

The outline is a rectangle of about 2.5:1. The four partitions stand in a row
along the south edge, in the order of their AFE ports, with plain routing
channels of at most 40 um between them. The three top SRAMs lie in a row along
the north edge at R0, so their pins face south. The band between the partitions
and the SRAMs holds the top's logic. The result links rise from the partitions'
north edges into it, and the display bus crosses it from west to east with
stage one at the west edge and stage two at the east edge.

The AXI, report and test ports enter the north edge through the gaps between
the SRAMs. The register file sits under the AXI gap and the report FIFO under
the report gap. The profile writer, peak search and decoder sit in the middle
under the slot banks, with a DOUT flop under every data pin.

Inside a partition the two SRAMs are stacked in its northern half with their
pin edges facing a shared channel: ``u_acc_odd`` at R0 above the channel and
``u_acc_even`` at MX below it. Both macros then have data bit i at the same x,
so the accumulator logic of both runs along the channel bit by bit, which
matters because each macro spreads its 32 data bits over 700 um. The two CORDIC
engines sit in the channel next to the DOUT flops. The AFE intake, reference
generator and mixers fill the southern half next to the AFE pins, and their
products rise to the channel through the margins beside ``u_acc_even``. We keep
the macros unturned, because each Metal2 pin is reached by a wire that leaves
the pin edge, and only an east-west pin edge lets that wire run in Metal2's
preferred direction.

Utilization is standard-cell area (no fill, decap or tap) over the core less
the SRAM footprints, measured by our own script after placement. The
``utilisation_pct`` that sign-off prints counts the macros too, so it reads
higher, and we record it beside ours. The partition's outline follows from its
synthesized area, 20% more for the clock tree, scan and repair, and 52%
utilization. The first estimate was about 17 um2 a cell, so 306,000 um2 of
cells in a partition. At 52% that needs 590,000 um2 of free area plus
192,500 um2 of SRAM, about 790 x 990 um, and a die of about 3,320 x 1,330 um
with a top band of about 180 um. The outline is derived again from each first
synthesis and stated in the run records.

Measured at the first routed partition, the average cell is 13.4 um2, so the
partition's core is 843 x 730 um, and the side margins beside the SRAM stack
are 70 um wide, because every north-south wire of the partition passes through
them. The partition is then 863 x 752 um. Four of them with three 40 um channels
and 20 um side margins make the top's core 3,612 um wide, and at 2.5:1 the die
is 3,627 x 1,452 um, or 5.27 mm2. The partitions reach 790 um up from the
south edge and the SRAMs start 1,325 um up, which leaves a band of about
535 um for the top's logic. That band is far larger than the top's logic
needs, which leaves its routing uncongested.

The routed partition holds 57.5% by the same measure, because the clock tree,
hold buffers and antenna diodes come on top of the placed 51.7%.

Power
-----

Signals use Metal1 to Metal5 at both levels. A partition's grid uses Metal1
rails, Metal5 stripes and TopMetal1 straps, and its TopMetal1 straps are its
supply pins. Its SRAMs' Metal4 supply pins connect through Metal5 stripes. The
top owns TopMetal2 everywhere and TopMetal1 outside the partitions, runs Metal5
stripes over its own SRAMs, and joins each partition from TopMetal2 by a macro
grid. The static drop of 3% a rail is shared out as 1.5% inside the partition
and 1.5% at the top, because the drops of the two levels add. TopMetal2 lines
wider than 5 um keep 5 um from a neighbour that runs beside them for over
50 um, rings and straps included.

Clock trees
-----------

IHP's fanout limit of 8 binds the tree, and the 16x buffers are not on the
approved list, so the trees use ``sg13g2_buf_8`` and smaller in clusters of at
most 8. The partition builds its own tree, and its root buffer is placed next
to the clock pin, so that the pin drives no long wire that a parent's timing
view would have to lump at the pin. The top's core tree drives its own
flops and its SRAMs, and each of the four partition clock pins gets a buffered
trunk of its own from the ``clk`` port, with an ``sg13g2_buf_8`` every 300 um.
A partition's port flops see the clock at its pin's arrival plus their own
latency inside the partition. The partition's view sessions write that
latency for each corner, as the mean over the 131 registers behind its data
ports (1.479 ns at slow, 0.661 ns at fast). The view's own
``max_clock_tree_path`` (1.953 ns at slow) belongs to the latest register and
is not used for this. The register tree's root is delayed by six
``sg13g2_buf_8`` until the slowest trunk plus that latency meets the mean
arrival at the top's core registers, and each nearer trunk gets delay buffers
at its start (5, 10 and 5). An SRAM's clock must not arrive later than its
DOUT flops. The AXI tree gets 21 root buffers, so that its insertion delay
matches the core tree's and hold repair between the two stays small. The
display tree spans the die from the west to the east stage.

Measured after the clock tree stage with placement parasitics (the top's clock
report), the core registers' mean clock latency is 3.113 ns at slow and
1.375 ns at fast, and each partition's pin arrival plus its port registers'
latency comes within 0.02 ns of it at both corners. The report fails a
partition that is more than 0.3 ns off. Flat timing measures the same on
sign-off's extraction of both routed levels, register by register, and fails
on the same bound. There the partitions' port registers come -0.008 to
+0.165 ns from the core registers' mean at slow and +0.008 to +0.104 ns at
fast (run 011). Before this balancing, with the view's latest register as the
allowance, they came 0.35 to 0.52 ns early at slow (run 009).

Timing budgets
--------------

At the slow corner a cycle leaves about 6.7 ns for logic once the 0.22 ns
uncertainty and the 5% derates are taken. Port budgets count from the mean
clock arrival at the block's registers, so the insertion delay of the trees is
the chip's to balance (see the integration notes). The budgets that bind:

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Path
     - Budget
     - Expected
   * - SRAM clock to DOUT flop
     - 7.27 ns less 5.4 ns x 1.05 of access, 0.22 ns uncertainty and setup
     - about 1.2 ns for wire and skew
   * - accumulator update, read flop to port B
     - one cycle
     - 16-bit add, saturation and mux, about 3.5 ns
   * - AFE port to first flop
     - 7.27 - 3.3 - 0.22 = 3.75 ns
     - flop at the partition pin, wire across the top's edge
   * - report port paths
     - 7.27 - 3.6 - 0.22 = 3.45 ns
     - report FIFO output flop near the pins
   * - AXI port paths
     - 14.54 - 7.3 - 0.44 = 6.8 ns
     - short
   * - display in, out
     - 13.33 - 6.0 - 0.40 = 6.93 ns, 13.33 - 7.3 - 0.40 = 5.63 ns
     - flops at the edges
   * - display stage one to stage two
     - 13.33 - 0.40 = 12.9 ns for about 3.2 mm
     - buffered wire
   * - partition link, flop to flop across the boundary
     - one cycle less the uncertainty, 7.27 - 0.22 = 7.05 ns
     - flops at both pins
   * - CORDIC drain after a slot
     - until every partition reports its drain done
     - 32 words an engine a tone pair at 18 cycles: 1,152 cycles (8.4 us)
       with 3 or 4 tones, 1,728 with 5 or 6

The trunks clock the partitions' port registers within 0.17 ns of the top's
core registers at the slow corner (flat timing, run 011), so the link has a
cycle less the uncertainty and that offset, about 6.9 ns. Measured in run
009's top sign-off at the slow corner, the worst path from a partition's result pins into
the top's link registers (``u_group2/res_magnitude[4]`` into
``g_link[2].u_link``) has 4.51 ns of slack, and the worst path from those
registers on to the receivers in ``u_profile_unit`` has 3.84 ns. The worst
path into a partition is its timed reset (``g_link[0].u_link`` to
``u_group0/rst_n``) at 1.32 ns. The flat timing run's report at the same corner
(kit Liberty) lists no link path, because its worst ``clk`` paths are inside
the partitions' accumulators.

Long paths are pipelined in the RTL before placement. The sequencer starts a
slot only when every partition reports its drain done, so no timed gap can cut
a drain short.

A slot of ``frames`` frames takes ``frames`` x 64 cycles of accumulation, then
the drain and a peak search of about 300 cycles. The drain takes 32 words an
engine a tone pair at 18 cycles: 1,152 cycles (8.4 us) with 3 or 4 tones, 1,728
with 5 or 6. With the reset value of four frames and four tones a slot takes
about 1,700 cycles, or 12.4 us. Blanking windows that start within that time
are skipped and counted.

Cell list
---------

A script derives the approved list from the installed kit's Liberty at build
time. It removes the four-input NAND, NOR, AND and OR, the four-input mux, the
tristate buffers and inverters, every latch other than the integrated clock
gates, and the 16x inverter and buffer. Synthesis, placement, the tree, every
repair and the ECOs read the same filtered Liberty, and a short script shows
that no instance at either level is off the list.

Library views
-------------

The flow reads the kit's own Liberty at every stage from synthesis to the ECO
(revision 0.1.4 of the standard cells, filtered to the approved list, and the
kit's SRAM views). The sign-off command reads, by default for this kit, the
OpenROAD platform's copy of the standard cells (revision 0.1.3) and that
copy's view of the single-port SRAM. On the top's longest paths the older
copy is about 0.1 ns faster at the slow corner. We build against the newer,
slower views, so that the layout meets both, and ``make flat-timing`` times
the whole hierarchy on each revision, in both modes, at the slow and fast
corners, and fails where either misses. Sign-off's own figures in the run
records are therefore on the older copy, and the flat run's figures on both.

Verification
------------

The reference model (``pen_model_pkg``) and the testbench (``pen_tb``) were
written from the interface document, by engineers who did not write the RTL.
The bench drives all four AFE ports from a pen model, computes the expected
accumulators from exactly the samples it sends, and checks every report word
and register against the model. Its runs are listed in the README with what
each covers. A further run elaborates the design with six tones.

Sign-off names
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - levels
     - ``channel_group``, ``pen_processor``
   * - limits
     - ``signoff/channel_group.limits.toml``, ``signoff/pen_processor.limits.toml``
   * - modes
     - ``func``, ``shift``
   * - clocks
     - ``clk``, ``axi_aclk``, ``disp_clk``
   * - throughput figure
     - the workload run prints ``FIGURE frame_cycles N``, the most cycles any
       partition took for a 32-channel frame
