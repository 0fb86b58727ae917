Design review
=============

The plan was read by engineers who had no part in it, against the
requirements. They worked concrete cases through it and reported only faults
that they could show. A second reading of the plan later found five more
cases, and a reading of release 1.2's hand-off as the chip team receives it
found five more (R3). The table keeps each failing case, its severity, the fix or the reason
for none, and the bench run or flow run that covers it. Bench runs are named by
their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Group 0 sends channel 5 in cycles 0 and 2. Port B writes the first
       sample's word at edge 2 while port A reads the same word for the
       second sample. The macro has no collision handling and its model
       returns the old word, so no simulation shows the fault.
     - medium
     - The read is not issued when its address equals the pending write,
       and the write's value is forwarded. The SRAM wrapper asserts when
       both ports are enabled on one address in one cycle.
     - ``accumulate`` (back-to-back samples of one channel, checked
       exactly, wrapper assertion active); gate-level runs of sign-off
   * - DR-2
     - With six tones the slot bank needs 192 magnitude words and a tone
       field that names tones 4 and 5, but the layout held four fields a
       word and a 2-bit tone field.
     - medium
     - Tones 4 and 5 in bank words 128 to 191, phases four a word in 192 to
       223, a 3-bit tone field on the result link.
     - the six-tone elaboration and short bench run (``make tones6``),
       outside the twelve sign-off runs
   * - DR-3
     - During a slot each accumulator SRAM's port A is read every cycle, so
       the drain can only run after the slot. One engine took
       128 x 18 = 2,304 cycles, and a slot started by a timed gap would
       overwrite undrained words.
     - medium
     - One CORDIC engine per SRAM (1,152 cycles), and the sequencer starts a
       slot only when every partition reports its drain done.
     - ``skip`` (a slot in every window that comes while idle, skipped
       windows counted against the bench's own count); the partition's
       assertion that port A never has two requesters
   * - DR-4
     - Three 256 x 64 SRAMs take 6,144 bytes, more than a 12-bit address
       maps before registers and gain tables.
     - medium
     - A 14-bit byte address: registers at 0x0000, noise floors at 0x2000,
       slot banks at 0x3000 and 0x3800.
     - ``registers`` (first and last word of every window and the highest
       register, written and read back while slots run)
   * - DR-5
     - ``rst_n`` falls just after an ``axi_aclk`` edge. The register file is
       in reset at once, but the AXI ready flop accepts a write at the next
       AXI edge. And an AXI reset alone left a finished read response in
       the core, which answered the first read after release.
     - high
     - Replaced by the fix of R2-1: the core reset enters on the clock, and
       the ready outputs fall two core cycles before any core logic is in
       reset. The AXI front end issues a request only when the core side is
       idle, and takes a response only for its own request.
     - ``reset_traffic``, ``reset_minimum`` (each reset at each core-cycle
       phase of a read and of a write, with an access in the first cycle
       after release)
   * - DR-6
     - A divider outside the block makes ``axi_aclk`` late by at least a
       flop's clock-to-Q. A core-to-AXI path closed with 30 ps of hold
       margin then misses hold in the chip.
     - medium
     - The integration notes require the ``axi_aclk`` edge 0 to 0.6 ns after
       the ``clk`` edge, and the constraints model it as a source latency of
       0 early and 0.6 ns late in every mode.
     - sign-off timing with the window; the flat timing run shows
       core-to-AXI hold at both ends (open until the first routed run)
   * - DR-7
     - A display reset in mid-line clears the capture and toggle flops. The
       core sees de low, which looks like blanking, and a toggle falling,
       which looks like an hsync, and opens a slot in active video. With the
       display clock stopped, no slot is placed and nothing says why.
     - high
     - A display heartbeat crossing (``STATUS.display_running``), slots only
       while it is set and from the first vsync after it starts, the strobe
       word and toggle kept through a display reset, and edge detectors that
       load from the synchronizer outputs while the core is in reset.
     - ``display`` (display reset in active video and on a toggle cycle, a
       core reset with the strobes held, a stopped display clock)
   * - DR-8
     - Vsync starts on the leading edge of hsync, both toggles flip in one
       display cycle, and each synchronizer may resolve a cycle apart. A
       line count cleared by vsync and advanced by hsync ends at 0 or 1 at
       random.
     - medium
     - The strobes cross as one word under a single toggle, and a word with
       both events counts as a vsync that starts line 0.
     - ``strobes`` (coincident vsync and hsync, line numbers in every report
       against the bench's count)
   * - DR-9
     - With ``rpt_ready`` low longer than the FIFO holds, the peak search
       waits and keeps its slot bank, the drains stop, and a later slot
       overwrites undrained words.
     - medium
     - A report that does not fit is dropped whole and counted. The peak
       search never waits.
     - ``backpressure`` (``rpt_ready`` low for ten slots, then random)
   * - DR-10
     - Sign-off's ``utilisation_pct`` counts cells and macros over the core
       and reads (306,000 + 192,533) / 782,100 = 63.7% for a partition sized
       at 52%. Raised as high.
     - none
     - No change. The plan's 52% is standard-cell area over the core less
       the SRAM footprints, which is what routability depends on in a block
       that is a quarter SRAM. Our floorplan check measures it and prints
       the tool's figure beside it.
     - ``check_floorplan.py`` on each placed partition (seen to fail on a
       floorplan that is too small)
   * - R2-1
     - The front end has accepted a read and the response is pending.
       ``rst_n`` falls alone. A front end reset by either reset forgets the
       read, and no RVALID ever comes, so the master hangs. A response
       already waiting is withdrawn, and ready falls asynchronously to
       ``axi_aclk``.
     - high
     - The front end is reset by ``axi_aresetn`` only. The core reset is
       taken in on ``clk`` and delayed four cycles, the front end drops its
       ready outputs on the request and answers every accepted transfer
       that the core did not answer with SLVERR.
     - ``reset_traffic``, ``reset_minimum``; the bench's AXI master fails
       on a response withdrawn before its handshake or one it did not ask
       for
   * - R2-2
     - The core-side bridge holds a write to a noise-floor word, and
       ``axi_aresetn`` falls just before a ``clk`` edge. The bridge's valid,
       address and data flops clear each at its own time, so another word
       can be overwritten or a flop go metastable.
     - high
     - The bridge's request flops are cleared by a copy of the AXI reset
       that changes only on ``axi_aclk`` edges, and the core side of the
       bridge is reset by the core reset only. Nothing crosses between the
       two domains except on a clock edge.
     - ``reset_axi`` (AXI resets at every phase of writes to the SRAM
       windows, contents checked afterwards)
   * - R2-3
     - The decoder compares the data tone's phase from slot to slot, and
       slot spacing varies. A reference that pauses or restarts between
       slots turns a spacing of 3,072 and then 3,200 cycles into a
       180-degree step, so a bit is wrong and the CRC fails.
     - high
     - Every phase accumulator follows core time from one common start in
       all partitions, and each sample is mixed with the phase of its own
       sampling time. The interface document states the phase exactly.
     - ``packets`` (good and bad packets with slots at irregular spacing);
       every run's report check, which uses the stated phase
   * - R2-4
     - An hsync changes the strobe word and a vsync follows two display
       cycles later. Within the signed-off delay bound the core may take
       the word up to 29.1 ns after the first change, when it already shows
       the second event.
     - medium
     - Each word is held for at least three display cycles (40 ns) and
       events that come meanwhile are merged into the next word. The
       interface document states the spacing.
     - ``strobes`` (events closer than three display cycles)
   * - R2-5
     - The report budget of 3.45 ns assumed a launch at the ``clk`` port's
       edge, but the flop launches after two stacked clock trees. The
       partition's limits held no port budget, so it could be hardened
       clean and miss only at the top.
     - medium
     - Port budgets count from the mean clock arrival at the block's port
       registers, and the integration notes give the insertion delay for
       the chip's tree to balance. The top's tree allows for the
       partition's insertion delay. The partition's own configuration
       carries AFE port budgets of 3.3 ns plus the top's edge wire (3.7 ns)
       and 5.0 ns on its links.
     - sign-off port budgets and clock checks at both levels; flat timing
       across the hierarchy (open until the first routed run)
   * - R3-1
     - The partition's timing views, on which the top's sign-off and the
       top's own hand-off Liberty rest, carried scalar arcs from
       ``write_timing_model``, which leaves out the timing derates and takes
       an ideal transition at every port. On release 1.2's layouts they read
       the AFE inputs 0.17 to 0.18 ns better than flat timing at slow setup,
       the link inputs 0.10 to 0.23 ns better, and the AFE control outputs
       about 0.05 ns better at fast hold. The chip times the 3.3 ns AFE
       budget on the top's view.
     - high
     - Every port arc is timed again in the view's own session, derated,
       over a grid of clock and data transitions and output loads, and
       written as two-dimensional tables, with a latest and an earliest
       clock-to-output arc. The partition's clock root buffer sits next to
       its pin, so that the pin carries no long wire that a view can only
       lump. Three further causes came out of run 017's misses: the timer
       kept each net's parasitic reduction when the session changed an
       output's load, so the session reloads the parasitics at every load;
       the view's output pin capacitance (the level's own wire) was counted
       again by the parent, so the output tables are indexed past it; and
       flat sessions dropped the coupling capacitance of the partition's part
       of every net that crosses its boundary, so they read the partition's
       SPEF with its coupling grounded. The comparison with flat timing
       fails over 10 ps of optimism.
     - ``make view-correlation`` and ``make topview-correlation`` in ``make
       signoff`` (run 019)
   * - R3-2
     - The integration notes gave each clock an insertion delay over the
       registers that face the ports, while the constraints count every
       budget from the mean arrival over all registers. Balanced by that
       table, ``axi_aclk`` arrives 0.19 to 0.28 ns ahead of ``clk``,
       outside the 0 to 0.6 ns window, where the hold margin from
       ``axi_aclk`` to ``clk`` at fast is 90 ps.
     - high
     - One balance figure per clock and corner, the mean arrival that the
       constraints, the hand-off SDC and the hand-off Liberty's clock tree
       paths all use, and the window stated once, at the ports. The lag
       that flat timing tolerates is measured at both corners.
     - ``make clock-window`` in ``make signoff`` (run 019); the clock tables
       of the integration notes, generated by ``make notes-clocks``
   * - R3-3
     - Both modes held ``scan_en`` constant, so neither the enable's tree
       nor its paths to the scan flops and clock gates were timed. Timed
       in shift, the enable missed hold at the fast corner on nine AXI
       front-end flops by up to 0.107 ns (``axi_aclk`` 0.6 ns late), and one
       net of the partition's enable tree read 338 fF against 300 fF.
     - medium
     - Shift mode times ``scan_en`` as a tester input with the same 10 ns
       budget as the other ports. The top's stages give ``scan_en`` the
       shift mode's earliest arrival, so hold repair sees those paths. Both
       levels build the trees of ``scan_en`` and ``test_mode`` by location in
       a stage of their own (``8_test_trees``), with repeaters on long
       connections, where run 017's top still left them to the electrical
       repair.
     - sign-off's shift mode at both levels; the shift table of ``make
       worst-paths``; ``make check-test-trees`` in ``make signoff`` (run 019)
   * - R3-4
     - The integration notes labelled run 009's IR drop and power and run
       008's Liberty clock arcs as current, and the clock section named 11
       root delay buffers where the layouts had 6.
     - low
     - Every figure comes from the release run or names its run, and
       tables of more than a few figures are generated from a committed
       figures file of the run.
     - ``make check-doc-tables`` (run 019)
   * - R3-5
     - Two top mutants that sign-off's bench does not catch stood on a
       reading of the code alone: #4 (the search's ring column flag loaded
       in the interpolator's busy cycles) and #24 (a partition's reset
       retiming flop bypassed).
     - low
     - #4 is proved to change no output on its module. #24 is compared
       port by port against the RTL over all twelve sign-off runs, which is
       evidence and not a proof, and stays open.
     - ``make mutant-proofs`` and ``make port-trace`` in ``make signoff``
       (run 019)

Near misses
-----------

The first plan turned the SRAMs (R90 and R270), and their Metal2 pins could be
reached only by wrong-way stubs. The plan now keeps both partition macros
unturned with their pin edges facing a shared channel. The top band is about
54% full before keep-outs, so its routing is watched at the first global route.
