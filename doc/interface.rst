Glandon-PEN interface
=====================

Glandon-PEN takes samples from four analog front ends (AFEs), demodulates four
pen tones on each of 128 electrodes, finds the pen's tip and ring positions and
its tilt, decodes the pen's data packets and sends one 64-bit report pair per
pen slot. This document gives everything that is seen at the ports and
registers of ``pen_processor``, and the arithmetic that the reference model and
the RTL share bit for bit. The plan in the specification explains why the block
is built this way.

Normal operation
----------------

Software writes the tone increments, gain trims, slot settings and noise floors
over AXI4-Lite and then sets ``CTRL.enable``. The block then drives
``afe<g>_ctrl_run`` high on all four AFE control ports in the same cycle, and
from that edge on every reference phase advances with core time.

The display sends its timing strobes. Once the display is running and its first
vsync has arrived, the block starts a pen slot at the start of a blanking window
(``disp_de`` falling) whenever the previous slot is finished. During a slot the
AFEs send frames of 32 samples, one sample every two cycles per group. After
``SLOT_CFG.frames`` frames the slot's accumulation ends, the partitions compute
magnitude and phase of every channel and tone, the top subtracts the noise
floors, stores the profiles in a slot bank, searches the peaks and sends a
report on the report stream.

Ports
-----

All ports are active high unless the name ends in ``_n``. Outside delays are the
budgets that the constraints use, counted from the block's mean clock arrival at
its port registers.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 8 48

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 
     - north
     - core clock, 137.5 MHz (7.27 ns)
   * - ``rst_n``
     - in
     - async
     - north
     - core reset
   * - ``axi_aclk``
     - in
     - 
     - north
     - AXI clock, ``clk`` divided by two outside the block, rising edges
       aligned, arriving 0 to 0.6 ns after the matching ``clk`` edge
   * - ``axi_aresetn``
     - in
     - async
     - north
     - AXI reset
   * - ``disp_clk``
     - in
     - 
     - west
     - display clock, 75 MHz (13.33 ns), asynchronous to the others
   * - ``disp_rst_n``
     - in
     - async
     - west
     - display reset
   * - ``afe<g>_sample[13:0]``
     - in
     - ``clk``
     - south
     - sample of group g (g = 0 to 3), two's complement; 3.3 ns outside
   * - ``afe<g>_channel[4:0]``
     - in
     - ``clk``
     - south
     - electrode of the sample within the group
   * - ``afe<g>_frame``
     - in
     - ``clk``
     - south
     - the sample starts a frame (read only with ``afe<g>_valid`` high)
   * - ``afe<g>_valid``
     - in
     - ``clk``
     - south
     - the sample fields are valid in this cycle
   * - ``afe<g>_ctrl_run``
     - out
     - ``clk``
     - south
     - reference phases running; 3.3 ns outside
   * - ``afe<g>_ctrl_slot``
     - out
     - ``clk``
     - south
     - a pen slot is open, the AFE should send frames
   * - ``afe<g>_ctrl_type[1:0]``
     - out
     - ``clk``
     - south
     - ``SLOT_CFG.type`` of the open slot
   * - ``afe<g>_ctrl_intrst``
     - out
     - ``clk``
     - south
     - integrator reset, high for the first 16 cycles of a slot
   * - ``afe<g>_ctrl_gain[2:0]``
     - out
     - ``clk``
     - south
     - ``SLOT_CFG.gain`` of the open slot
   * - ``rpt_data[63:0]``
     - out
     - ``clk``
     - north
     - report word; 3.6 ns outside
   * - ``rpt_last``
     - out
     - ``clk``
     - north
     - last word of a report
   * - ``rpt_valid``
     - out
     - ``clk``
     - north
     - word valid
   * - ``rpt_ready``
     - in
     - ``clk``
     - north
     - receiver takes the word
   * - ``s_axi_*``
     - 
     - ``axi_aclk``
     - north
     - AXI4-Lite slave, 14-bit byte address, 32-bit data, no protection
       signals; 7.3 ns outside
   * - ``disp_pixel_in[99:0]``
     - in
     - ``disp_clk``
     - west
     - pixel bus from the display block; 6.0 ns outside
   * - ``disp_pixel_out[99:0]``
     - out
     - ``disp_clk``
     - east
     - the same bus two ``disp_clk`` cycles later; 7.3 ns outside
   * - ``disp_vsync``, ``disp_hsync``, ``disp_de``
     - in
     - ``disp_clk``
     - west
     - display timing strobes; 6.0 ns outside
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - north
     - scan shift enable, test mode (both low in functional use)
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - chain's
     - north
     - scan chains 0 to 3 on ``clk``, 4 on ``axi_aclk``, 5 on ``disp_clk``

The AXI4-Lite signals are ``s_axi_awaddr[13:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[13:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``.

Clocks and resets
-----------------

Each reset is active low and belongs to one domain. A reset is taken in on its
own clock through a two-stage synchronizer, so each clock must run while its
reset is low. In ``test_mode`` the synchronizers are bypassed and the reset
ports act directly.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The AXI ready outputs fall within four ``clk`` cycles of ``rst_n``
       falling. The top's core logic enters reset six ``clk`` cycles after
       ``rst_n`` falls and the partitions two cycles later, so the front end
       has stopped accepting before any core logic is in reset. Every core register, counter, FIFO and
       pipeline goes to its reset value. ``rpt_valid`` and every AFE control
       output are low. Reports in the FIFO, a report being sent, an open
       slot and a running drain are dropped. SRAM contents are kept. The AXI
       front end stays out of reset: it accepts nothing while the core is in
       reset, and answers a transfer that it accepted before with SLVERR
       (read data 0), unless the core had already answered it. A write
       counts as accepted at the later of its AW and W handshakes. The
       display domain runs on. After release, the AXI ready outputs rise
       again within four ``axi_aclk`` cycles.
   * - ``axi_aresetn``
     - 8 ``axi_aclk`` cycles
     - The AXI outputs go low at once, and the front end forgets any
       transfer in progress. No response is ever given for it. A write that
       the front end had handed to the core before ``axi_aresetn`` fell is
       performed, and any other is dropped. The front end hands a write over
       at the first ``axi_aclk`` edge after both its AW and W handshakes,
       once every earlier transfer has been answered, and keeps the request
       until the third ``axi_aclk`` edge after the fall, while the core takes
       it within one ``clk`` cycle. Registers,
       SRAMs and the rest of the block run on. After release, the ready
       outputs rise at the second ``axi_aclk`` edge, so the first transfer
       can be accepted at the third, and it is answered with its own
       response.
   * - ``disp_rst_n``
     - 8 ``disp_clk`` cycles
     - The pixel pipeline clears at once and ``disp_pixel_out`` is zero
       until two cycles after release. Strobe capture stops within two
       ``disp_clk`` cycles and the strobe word that the core last received
       is kept, so a display reset never looks like a blanking window or a
       sync. Events while ``disp_rst_n`` is low are lost, except that an
       event in the first two ``disp_clk`` cycles after it falls may still
       be sent. After release, de is compared with the last word's de, so a
       de fall during the reset starts a window once the reset has ended.
       The display heartbeat stops, so ``STATUS.display_running`` falls 256
       ``clk`` cycles later at the latest.

No port accepts a transfer while the logic behind it is in reset. When several
resets overlap, each acts as above.

Reset entry
~~~~~~~~~~~

The core reset is taken in as data, so the outputs of the core domain do not
all reach their reset values at the same moment. The table counts ``clk``
rising edges after ``rst_n`` falls: an output with count n holds its reset
value from the n-th edge on, for as long as ``rst_n`` stays low, and count 0
means at once, before any edge. At power-up, with ``rst_n`` low from the
start, there is no fall to count from, and the same counts hold from the
first ``clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Output
     - Reset
     - Cycles
     - Why
   * - ``afe<g>_ctrl_run``, ``afe<g>_ctrl_slot``, ``afe<g>_ctrl_type``,
       ``afe<g>_ctrl_intrst``, ``afe<g>_ctrl_gain``
     - 0
     - 0
     - The top gates them with an output enable that a reset synchronizer on
       ``clk`` clears asynchronously. The partitions behind the gate enter
       reset only at the eighth edge.
   * - ``rpt_valid``
     - 0
     - 0
     - Gated with the same output enable. The report stream behind it enters
       reset at the sixth edge.
   * - ``rpt_data``, ``rpt_last``
     - 0
     - 6
     - Not gated. They come from the report stream's output flops, which the
       core reset clears after two synchronizer flops and four delay flops.
       They carry no transfer while ``rpt_valid`` is low.
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - 0
     - 4
     - The reset request leaves the synchronizer at the second edge, and the
       AXI front end takes it at the next ``axi_aclk`` edge, which comes with
       the third or the fourth. The readies fall up to 0.6 ns after that
       edge, as ``axi_aclk`` arrives.
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - 0
     - none
     - The AXI front end is not reset by ``rst_n``. It gives the response of
       every transfer that it accepted before its readies fell, with SLVERR
       where the core did not answer, and holds it until it is taken. Once
       those responses are taken both stay low, since nothing new is
       accepted. Only ``axi_aresetn`` clears them at once.

So no AFE control rises and no report word is transferred while ``rst_n`` is
low, whatever state the core was in when it fell (in mid slot, with a report
word waiting, or from a random start).

Display strobes and slot placement
----------------------------------

The display domain captures ``disp_vsync``, ``disp_hsync`` and ``disp_de``
and sends the core a strobe word {vsync event, hsync event, de} under a single
toggle. A vsync event is a rising edge of ``disp_vsync``, and likewise for
hsync. A word is sent as soon as an event comes or de differs from the de of
the last word sent, unless the last word was sent fewer than three
``disp_clk`` cycles before. Then the word is held, and everything that comes
until the three cycles are over is merged into the next word, which is sent
when they are. Events within those three cycles
(40 ns) therefore arrive in the core together, and two events of one kind that
are merged into one word count once. The core applies a word that carries both
events as a vsync that starts line 0.

A heartbeat toggles every 64 ``disp_clk`` cycles while the display domain is
out of reset. The display counts as running (``STATUS.display_running``) from
the first heartbeat and until 256 ``clk`` cycles pass without one. The core
counts lines: a vsync sets the line count to 0 and an hsync adds one.
``LINE`` reads the count.

A blanking window starts when the core receives a word with de low after one
with de high. A slot starts at a window start if all of these hold:
``CTRL.enable`` is set, the display is running, a vsync has arrived since the
display started running, and the previous slot, its drain and its peak search
are finished. A window start that meets the first three conditions but not the
last is counted in ``SKIP_COUNT``. The AFE slot control rises a fixed number of
cycles after the window start and never outside a window start.

Slots
-----

When a slot starts, ``afe<g>_ctrl_slot`` rises on all four groups in the same
cycle, with ``afe<g>_ctrl_type`` and ``afe<g>_ctrl_gain`` from ``SLOT_CFG``,
and ``afe<g>_ctrl_intrst`` high for the first 16 cycles. ``SLOT_CFG`` is read
once, at the slot start. A group takes samples from the ``clk`` edge at which
``afe<g>_ctrl_slot`` rises, so a sample presented in the cycle before can be
the first.

Each group then ignores samples until one with ``afe<g>_frame`` high, which it
takes as the first of the slot's ``frames`` x 32 samples. It takes the others
from the samples that follow with ``afe<g>_valid`` high, in any channel order,
and ignores any after them. ``afe<g>_frame`` has no effect after the first
sample. A sample that follows the last taken sample by fewer than two cycles
(three with five or six tones) is dropped and counted as an overrun of its
group while the group still takes samples; samples after its last are ignored
and not counted. Samples outside a slot are ignored and not counted.

``afe<g>_ctrl_slot`` falls once all four groups have taken their samples. It
falls 14 cycles (15 with five or six tones) after the last group's last
sample. If they have not after ``frames`` x 128 + 512 cycles, the slot is cut
short: the samples taken so far are used and the report carries the timeout
flag. After a timeout the groups take samples until ``frames`` x 128 + 512
cycles after the edge at which ``afe<g>_ctrl_slot`` rose, and it falls 13
cycles (14) later. Samples in between are ignored and not counted.

The frame time is measured at the ports as the number of cycles from one
frame's first sample to the next frame's first sample. At one sample every two
cycles it is 64 cycles, which is 2.15 MS/s per channel.

Reference phase
---------------

Each tone k has a 16-bit phase that follows core time from one common start in
all four groups. Let e0 be the first ``clk`` edge at which
``afe<g>_ctrl_run`` is sampled high after being low. A sample taken at edge e
(``afe<g>_valid`` sampled high at e) is mixed with the phase

    P_k(e) = ((e - e0) x TONE_INC[k]) mod 65536

where e - e0 counts ``clk`` edges. ``afe<g>_ctrl_run`` is high while
``CTRL.enable`` is set and stays high until a slot in progress has finished
after ``CTRL.enable`` is cleared. ``TONE_INC`` must only be written while
``afe<g>_ctrl_run`` is low. A write while it is high takes effect at once and
breaks the phase relation above. A ``TONE_INC`` write answered before the
write that sets ``CTRL.enable`` applies from e0.

Because each sample is mixed with the phase of its own sampling time, the phase
seen on an electrode depends on its place in the frame. A tone that is steady in
time reads the same phase on one electrode in every slot, however the slots are
spaced.

Signal processing
-----------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right, which
rounds towards minus infinity. sat16(v) limits v to -32768..32767.

Gain trim
~~~~~~~~~

Each channel of each group has an 8-bit unsigned gain G (``GAIN_TRIM``, reset
value 128, which is unity). The trimmed sample is t = (x x G) >>> 7, a 15-bit
signed value.

Reference tables
~~~~~~~~~~~~~~~~

The table index is the top byte of the phase, p = P[15:8]. With quadrant
q = p[7:6] and i = p[5:0], the quarter-wave table is
Q[i] = round(511 x sin((i + 0.5) x pi / 128)) for i = 0 to 63, and

.. list-table::
   :header-rows: 1

   * - q
     - sine S(p)
   * - 0
     - +Q[i]
   * - 1
     - +Q[63 - i]
   * - 2
     - -Q[i]
   * - 3
     - -Q[63 - i]

The cosine is C(p) = S((p + 64) mod 256). Both lie in -511..511.

Mixing and accumulation
~~~~~~~~~~~~~~~~~~~~~~~

For tone k and a sample with trimmed value t and phase index p:

    i_mix = (t x C(p)) >>> 12
    q_mix = (-(t x S(p))) >>> 12

Each lies in -2037..2036. Every channel and tone has an accumulator pair
(I, Q) of 16 bits. The first sample of a channel in a slot starts from zero,
each later one adds: I = sat16(I + i_mix), Q = sat16(Q + q_mix). Saturation
holds at the limit and later samples may bring the value back. A channel that
took no sample in the slot (after a timeout, or with an AFE that skips it) reads
I = Q = 0.

Magnitude and phase (CORDIC)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a slot, each (I, Q) pair is converted by 16 vectoring iterations on
18-bit signed x and y and a 16-bit angle z:

1. x = I, y = Q, z = 0. If x < 0, then x = -x, y = -y and z = 32768.
2. For n = 0 to 15, from the old x and y: if y >= 0, then
   x = x + (y >>> n), y = y - (x >>> n), z = z + A[n]; otherwise
   x = x - (y >>> n), y = y + (x >>> n), z = z - A[n]. z wraps modulo 65536.
3. magnitude = x >> 1 (16 bits, unsigned), phase = z.

A[n] = round(atan(2^-n) x 65536 / (2 pi)), which is 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. The magnitude therefore carries
the CORDIC gain, 1.6468 / 2 = 0.8234 times the vector length. The phase is
the angle of (I, Q) in units of 2 pi / 65536. The zero vector gives magnitude 0
and phase 18182, since every step then takes the y >= 0 branch.

Channels, tones and baseline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel c of group g is global channel ch = 32 g + c. Global channels 0 to 63
(groups 0 and 1) are the column electrodes, which give x. Global channels 64
to 127 (groups 2 and 3) are the row electrodes, which give y, with row index
ch - 64. Tone 0 is the tip, tone 1 the ring, tone 2 the data tone and tone 3
the noise scan, which is stored but not searched.

For every result the noise floor F of its channel and tone is subtracted:
m = magnitude - F if magnitude > F, else 0.

Peak search and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the tip and the ring, the columns and the rows are searched separately.
Over the 64 values m[0..63] of one axis, i is the lowest index holding the
largest value, b = m[i], a = m[i - 1] (0 when i = 0) and c = m[i + 1] (0 when
i = 63). The parabola through (i - 1, a), (i, b) and (i + 1, c) has its
vertex at i + (c - a) / (2 (2 b - a - c)), so with num = 32 (c - a) and
den = 2 b - a - c the offset is off = num / den, truncated towards zero, or 0
when den = 0. It lies in -31..32 and points towards the larger neighbour. The
position is i x 64 + off in 1/64 of the electrode pitch, so it lies in
0..4032.

The tip is valid when both its column peak b and its row peak b are greater
than ``THRESHOLD``, and likewise the ring. When both are valid, the tilt is
tilt_x = sat8((ring_x - tip_x) >>> 2) and likewise tilt_y, in 1/16 pitch,
where sat8 limits to -128..127. Otherwise both are 0.

Packet decoder
~~~~~~~~~~~~~~

The pen sends one bit per slot by shifting the phase of the data tone. In a slot
with a valid tip, the decoder reads the data tone's phase at the tip's column
peak channel. If the previous slot also had a valid tip, the difference
d = (phase - previous phase) mod 65536 gives the bit
b = 1 if ((d + 16384) mod 65536) >= 32768, else 0, which is shifted into a
40-bit register from the low end. A slot without a valid tip clears the
register, its bit count and the previous phase.

After each shift with at least 40 bits counted, the decoder looks at the
register as {sync[7:0], pressure[11:0], buttons[3:0], crc[15:0]}. If sync is
0xA5 and crc equals the CRC-16 of the 16 bits {pressure, buttons} (polynomial
0x1021, initial value 0xFFFF, most significant bit first, no reflection and no
final inversion), pressure and buttons are taken and the report's packet flag
is set. If sync is 0xA5 and the CRC differs, the report's CRC error flag is set.
Either way the register and its bit count are cleared. Otherwise the count
stays at 40 and the check repeats after every shift. After reset the register,
its count and the previous phase are cleared, and pressure and buttons read 0
until the first good packet. A report carries the pressure and buttons of a
packet completed in its own slot.

Report stream
-------------

Every completed slot gives one report of two 64-bit words, the second with
``rpt_last`` high. A word is transferred in a cycle where ``rpt_valid`` and
``rpt_ready`` are both high. ``rpt_data`` and ``rpt_last`` hold while
``rpt_valid`` is high and ``rpt_ready`` low. The FIFO holds 8 words. A report
that does not fit whole is dropped whole and counted in ``DROP_COUNT``, so the
slot processing never waits for the receiver.

.. list-table:: Word 0
   :header-rows: 1

   * - Bits
     - Field
   * - 63:52
     - tip x
   * - 51:40
     - tip y
   * - 39:28
     - ring x
   * - 27:16
     - ring y
   * - 15:0
     - tip column peak magnitude b

.. list-table:: Word 1 (``rpt_last`` high)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - tilt x, signed
   * - 55:48
     - tilt y, signed
   * - 47:36
     - pressure of the last good packet
   * - 35:32
     - buttons of the last good packet
   * - 31:16
     - slot number, counting from 0 after reset, modulo 65536
   * - 15
     - tip valid
   * - 14
     - ring valid
   * - 13
     - packet received in this slot
   * - 12
     - CRC error in this slot
   * - 11
     - slot cut short by the timeout
   * - 10:0
     - line count at the slot start, before the events of the word that
       starts the window, modulo 2048

Positions are reported whether or not they are valid.

Register map
------------

The 14-bit byte address maps registers at 0x0000 to 0x0FFF and the three SRAMs
from 0x2000. Accesses are 32 bits wide at aligned addresses (address bits 1:0
are ignored). A write honours ``s_axi_wstrb`` byte by byte. An address that
maps nothing answers SLVERR, reads as 0 and writes nothing. A write to a
read-only register is ignored and answered OKAY. Bits that a register's row
does not list read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50454E01
     - identification
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] enable
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [0] display_running, [1] slot_open, [2] draining, [3] search_busy,
       [4] run (the value of ``afe<g>_ctrl_run``)
   * - 0x000C
     - ``SLOT_CFG``
     - RW
     - 0x00000004
     - [5:0] frames (0 acts as 1), [9:8] type, [14:12] gain
   * - 0x0010
     - ``THRESHOLD``
     - RW
     - 0x00000100
     - [15:0] pen detection threshold
   * - 0x0014
     - ``TONES``
     - RO
     - 4
     - [2:0] number of tones built
   * - 0x0020 + 4 k
     - ``TONE_INC[k]``
     - RW
     - 0
     - [15:0] phase increment per ``clk`` cycle of tone k, k = 0 to
       TONES - 1
   * - 0x0040
     - ``SLOT_COUNT``
     - RO
     - 0
     - [15:0] slots completed
   * - 0x0044
     - ``SKIP_COUNT``
     - RO
     - 0
     - [15:0] blanking windows skipped because a slot was still busy
   * - 0x0048
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] reports dropped
   * - 0x004C
     - ``TIMEOUT_COUNT``
     - RO
     - 0
     - [15:0] slots cut short
   * - 0x0050
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - [8g+7:8g] overruns of group g, holding at 255
   * - 0x0054
     - ``PACKET_COUNT``
     - RO
     - 0
     - [15:0] good packets
   * - 0x0058
     - ``CRC_ERROR_COUNT``
     - RO
     - 0
     - [15:0] packets with a bad CRC
   * - 0x0060
     - ``TIP_POS``
     - RO
     - 0
     - [11:0] x, [27:16] y of the last slot's report, whether it was sent
       or dropped
   * - 0x0064
     - ``RING_POS``
     - RO
     - 0
     - [11:0] x, [27:16] y of the last slot's report, whether it was sent
       or dropped
   * - 0x0068
     - ``PEN_DATA``
     - RO
     - 0
     - [11:0] pressure, [19:16] buttons of the last good packet
   * - 0x006C
     - ``LAST_FLAGS``
     - RO
     - 0
     - [4:0] bits 15 to 11 of word 1 of the last slot's report, whether it
       was sent or dropped
   * - 0x0070
     - ``LINE``
     - RO
     - 0
     - [15:0] line count
   * - 0x0800 + 4 (32 g + c)
     - ``GAIN_TRIM[g][c]``
     - RW
     - 128
     - [7:0] gain of channel c of group g; the highest register is at
       0x09FC
   * - 0x2000 + 8 w
     - noise floor word w
     - RW
     - none
     - low half [31:0] at +0, high half [63:32] at +4, w = 0 to 255
   * - 0x3000 + 8 w
     - slot bank 0 word w
     - RW
     - none
     - as above
   * - 0x3800 + 8 w
     - slot bank 1 word w
     - RW
     - none
     - as above

The counters wrap at 65536.

SRAM word layout
~~~~~~~~~~~~~~~~

Slot bank word ch (0 to 127) holds the baseline-subtracted magnitudes m of
tones 0 to 3 of global channel ch, tone t in bits 16 t + 15 to 16 t. Words 128
to 191 hold tones 4 and 5 (built only with five or six tones): word
128 + ch / 2, field 2 (ch mod 2) + t - 4. Words 192 to 223 hold the data tone's
phase, four channels a word: word 192 + ch / 4, field ch mod 4. The noise floor
SRAM uses the magnitude layout of words 0 to 191. Slot n writes bank n mod 2,
and every field that the slot writes is written in every slot.

Arbitration
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - AXI and the profile writer on the noise floor SRAM, or AXI and the
       slot processing on a slot bank
     - The hardware goes first. The AXI access waits for a free cycle, which
       comes within 4 ``clk`` cycles.
   * - AXI write and the profile writer on one slot bank word
     - Each access acts in its own cycle and the later one wins. Which is
       later is not specified.
   * - AXI write to ``SLOT_CFG`` or ``THRESHOLD`` during a slot
     - ``SLOT_CFG`` applies from the next slot start. ``THRESHOLD`` applies
       to the next peak search.
   * - AXI write to ``GAIN_TRIM`` during a slot
     - The gain applies to every sample taken 8 or more ``clk`` cycles
       after the write response. An earlier sample may use either gain.
   * - AXI read and AXI write waiting together
     - One transfer is served at a time. When both are waiting, the one that
       did not go last goes first.
   * - A blanking window while a slot, drain or search is busy
     - No slot starts, the window is counted in ``SKIP_COUNT``.
   * - ``CTRL.enable`` cleared during a slot
     - The slot, its drain, search and report complete (the report is
       queued or dropped, and the receiver is not waited for). Then
       ``afe<g>_ctrl_run`` falls.
   * - Report stream full
     - The report is dropped whole and counted. Slot processing never
       waits.

Display bus
-----------

``disp_pixel_out`` is ``disp_pixel_in`` delayed by exactly two ``disp_clk``
cycles: a value sampled at edge e appears at the output after edge e + 1. The
bus is not interpreted.

Test
----

In ``test_mode`` the reset synchronizers are bypassed and the reset ports reach
the flops directly. With ``scan_en`` high, every flop shifts along its chain
and the clock gates are open. With it low, the flops capture as in functional
use. Chain 0 to 3 run on ``clk`` through the partitions ``u_group0`` to
``u_group3`` and then a segment of the top. Chain 4 runs on ``axi_aclk`` and
chain 5 on ``disp_clk``. Functional use holds ``scan_en`` and ``test_mode``
low.

Partition interface
-------------------

The top drives each ``channel_group`` through registered links. Every
partition output comes from a flop and every input goes straight into one, so
a command takes one cycle to reach the partition's logic and a status one cycle
to come back. The table lists the partition's own ports.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock, core reset already synchronized by the top
   * - ``afe_sample``, ``afe_channel``, ``afe_frame``, ``afe_valid``
     - in
     - the group's AFE sample port
   * - ``afe_ctrl_run``, ``afe_ctrl_slot``, ``afe_ctrl_type[1:0]``,
       ``afe_ctrl_intrst``, ``afe_ctrl_gain[2:0]``
     - out
     - the group's AFE controls, two cycles after the ``seq_*`` inputs
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[5:0]``,
       ``cfg_wdata[15:0]``
     - in
     - configuration access: addresses 0 to 31 are ``GAIN_TRIM`` of
       channels 0 to 31 (8 bits), 32 to 37 ``TONE_INC[0..5]`` (16 bits)
   * - ``stat_cfg_rdata[15:0]``
     - out
     - read data, valid from the second cycle after a read on the cfg bus
       until the next read
   * - ``seq_run``
     - in
     - reference phases run
   * - ``seq_start``, ``seq_buffer``, ``seq_frames[5:0]``
     - in
     - one-cycle slot start, with the accumulator buffer and frame count
   * - ``seq_abort``
     - in
     - one-cycle end of the accumulation (timeout)
   * - ``seq_afe_ctrl[6:0]``
     - in
     - {slot, type[1:0], intrst, gain[2:0]} for the AFE control pins
   * - ``stat_slot_done``
     - out
     - low from the second cycle after ``seq_start`` until the slot's
       accumulation has ended and its last write is done
   * - ``stat_drain_done``
     - out
     - low from the second cycle after ``seq_start`` until every result of
       the slot has left on the result link
   * - ``stat_overrun``
     - out
     - one-cycle pulse per dropped sample
   * - ``res_valid``, ``res_channel[4:0]``, ``res_tone[2:0]``,
       ``res_magnitude[15:0]``, ``res_phase[15:0]``
     - out
     - one result per cycle with ``res_valid`` high
   * - ``res_ready``
     - in
     - the top can take results; after it falls at the partition's pin,
       at most two more results are sent
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - test

The accumulator address is {buffer, tone pair, channel}: each
``RM_IHPSG13_2P_256x32_c2_bm_bist`` holds the even tones (``u_acc_even``) or
the odd tones (``u_acc_odd``) of two buffers, with I in bits 31:16 and Q in
15:0. The drain reads the buffer of the finished slot in the order tone pair 0
upwards, channel 0 to 31, one CORDIC engine per SRAM.
