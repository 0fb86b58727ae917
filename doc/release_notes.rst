Glandon-PEN release notes
=========================

Release 1.4
-----------

Release 1.4 repairs four faults of the RTL at the ports and lays both levels
out once with all four repairs. It was cut from commit ``1510176``:
``make signoff SIGNOFF_FLAGS=--record`` and then ``make release`` in one
clean clone (run 019 of the run records, which says how the run was
restarted once on its kept build after a sign-off configuration fix). The
outlines, floorplans, flow and constraints are those of release 1.3.

Sign-off state:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Release run
   * - ``channel_group``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (``lock`` not applicable in the clone)
   * - ``pen_processor``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``lock`` not applicable in the clone)

Changes since release 1.3:

- Peak interpolation moves the position towards the larger neighbour. The
  offset is 32 (c - a) / (2b - a - c), in the interface document, the
  reference model and the RTL alike, so it lies in -31..32 and the position
  in 0..4032. Release 1.3 reported a pen mirrored about the peak electrode
  (1259 for a tip at 1301).
- The timeout flag and ``TIMEOUT_COUNT`` mark a slot only when the cut left
  a group short of its samples. Release 1.3 also marked a slot whose last
  sample came in the 12 cycles before the cut (13 with six tones).
- A transfer that the AXI front end held while the core was in reset is
  answered SLVERR, also when it starts only after the reset because it
  waited behind an untaken response. Release 1.3 performed it.
- The strobe capture's hold counter and pending events are cleared on a
  ``disp_clk`` edge, so a display reset cannot hand the core a half-old
  strobe word. Capture now stops within two ``disp_clk`` cycles of the
  fall of ``disp_rst_n``.
- The RTL checks of the slot start and the search start are back (outside
  synthesis).
- The interface document, the specification and the integration notes
  close fifteen gaps at the ports (the slot's first and last samples, the
  fall of ``afe<g>_ctrl_slot``, the line of a report, reserved register
  bits, the gain trim's start, the drain at six tones and others).
- ``make reset-steering`` joins the own checks.

Figures that moved (sign-off, platform Liberty):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 018)
     - Release 1.4 (run 019)
   * - partition setup / hold slack
     - +0.268 / +0.072 ns
     - +0.268 / +0.072 ns (same layout)
   * - top setup / hold slack
     - +0.429 / +0.065 ns
     - +0.324 / +0.075 ns
   * - top synthesized cells
     - 12,123
     - 12,129
   * - top cell area
     - 432,310 um2
     - 436,920 um2
   * - power, partition / top, workload, typical
     - 12.80 / 79.86 mW
     - 12.80 / 81.27 mW
   * - top mutants caught (sign-off)
     - 26 of 30, 18 of 20 in control
     - 26 of 30, 18 of 20 in control
   * - partition mutants caught (sign-off)
     - 27 of 30, 15 of 20 in control
     - 27 of 30, 16 of 20 in control
   * - tolerated ``axi_aclk`` lag at the ports, narrowest run
     - -0.045 to +0.699 ns (kit Liberty, fast, func)
     - -0.050 to +0.728 ns (kit Liberty, fast, shift)

Known limits:

- The AXI reset's port state steers the grant flops, which it does not
  clear; a write whose grant edge meets the fall of ``axi_aresetn`` is
  handed over or dropped as a whole (``flow/reset_steering.txt``).
- The sequencer repeats the partitions' flush length to judge a timeout.
- The limits of release 1.3 stand: flat timing reads the partition's SPEF
  with its coupling grounded, the earliest clock-to-output arcs are read at
  half the load, the partition's scan enable tree keeps run 017's form,
  top mutant #24 (formerly #23) has no proof and no test that catches it,
  and sign-off times with the platform's Liberty revision 0.1.3.


Release 1.3
-----------

Release 1.3 was cut from a clean checkout of commit ``78b427f`` with an empty
build folder: ``make signoff SIGNOFF_FLAGS=--record`` and then the steps of
``make release`` in the same clone (run 018 of the run records). A first cut
from ``d335ec4`` (run 017) left the partition views' comparison with flat
timing failing on four pins and the top's hand-off Liberty unwritten; run 018
replaces it. The design is that of release 1.2, at full size, with the same
RTL, outline and floorplan.

Sign-off state:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Release run
   * - ``channel_group``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (``lock`` not applicable in the clone)
   * - ``pen_processor``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``lock`` not applicable in the clone)

Changes since release 1.2:

- The partition's timing views and the top's hand-off Liberty carry port
  arcs that the view's own session times again, derated as the constraints
  say, over a grid of clock and data transitions and output loads:
  two-dimensional setup and hold tables, and a latest and an earliest
  clock-to-output arc on every output. The partition's clock root buffer
  sits next to its clock pin. The output arcs are timed on parasitics loaded
  again at every load, since the timer keeps a net's reduction from the
  first load it saw, and indexed past the output pin's own capacitance,
  which the parent adds to the load. Ports that reach one clock read their
  slack from the port once the grid's first point has shown it equal to the
  path search's, which brings the top's hand-off Liberty from over an hour
  a corner to minutes. ``make signoff`` compares both views with flat timing
  on sign-off's extraction, pin by pin, and fails where a view reads more
  than 10 ps more slack than flat. The flat sessions read the partition's
  SPEF with its coupling capacitance grounded, since OpenSTA as installed
  here dropped the coupling of the partition's part of every net that
  crosses its boundary (a probe on run 017's layout).
- The integration notes give one balance figure for each clock and corner,
  the mean clock arrival that the constraints, the hand-off SDC and the
  hand-off Liberty's clock tree paths all use, and state the ``axi_aclk``
  window once, at the ports. ``make clock-window`` measures the lag that
  flat timing tolerates.
- Shift mode times ``scan_en`` as a tester input with the same 10 ns budget
  as the other ports. Both levels build the buffer trees of ``scan_en`` and
  ``test_mode`` by location in a stage of their own (``8_test_trees``, which
  moves the later stages' numbers up by one). The top's trees have
  repeaters on connections longer than 400 um; the partition's tree keeps
  the form, and the names, of run 017's. ``make check-test-trees`` shows
  that no repair cell sits in them and no net of them drives more than eight
  loads. The top's stages repair hold on the enable's paths.
- Tables of more than a few figures in the README and the integration notes
  are generated from a committed figures file of the run that made them.
- Top mutant #4 is proved to change no output; ``make port-trace``
  compares every top port under mutant #23 over the twelve sign-off runs.
- ``make signoff`` runs its own checks three at a time.

The sign-off runs of ``make signoff`` count one check fewer than the release
runs, because ``record`` is not applicable in a run that records. The steps
of ``make release`` were run one by one in the same clone (run 018's record
says how).

Figures that moved (sign-off, platform Liberty):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 016)
     - Release 1.3 (run 018)
   * - partition setup / hold slack
     - +0.223 / +0.096 ns
     - +0.268 / +0.072 ns
   * - top setup / hold slack
     - +0.398 / +0.065 ns
     - +0.429 / +0.065 ns
   * - top shift hold from ``scan_en``, fast
     - not timed
     - +0.379 ns
   * - timed endpoints, partition / top
     - 9,340 / 21,981
     - 10,841 / 25,403
   * - top cell area
     - 420,698 um2
     - 432,310 um2
   * - power, partition / top, workload, typical
     - 12.79 / 79.74 mW
     - 12.80 / 79.86 mW
   * - partition views against flat timing, most optimistic pin
     - +0.226 ns (slow setup, run 016's layouts)
     - none optimistic; all 8 to 268 ps pessimistic
   * - top hand-off Liberty against flat timing, most optimistic port
     - not compared
     - +0.005 ns (``scan_in[5]``, slow setup)
   * - tolerated ``axi_aclk`` lag at the ports, narrowest run
     - not measured
     - -0.045 to +0.699 ns (kit Liberty, fast, func)

Known limits:

- The flat timing that the views are compared with reads the partition's
  SPEF with its coupling grounded, because OpenSTA, reading it under each
  partition instance, kept only the ground capacitance of the partition's
  part of every boundary net.
- The views' earliest clock-to-output arcs are read at half the parent's
  load. The top's hand-off Liberty reads up to 1.56 ns less hold slack than
  flat on the AFE control outputs and 10.4 ns less setup slack on
  ``axi_aresetn``; these pessimisms were not examined.
- The partition's scan enable tree keeps run 017's form and names, without
  repeaters: two clean runs with other forms stopped in the partition's ECO.
- Top mutant #23 has no proof and no test that catches it; ``make
  port-trace`` finds every port equal over sign-off's twelve runs.
- Sign-off times with the platform's copy of the standard-cell Liberty
  (revision 0.1.3); flat timing on the kit's newer views (0.1.4) is an own
  check.


Release 1.2
-----------

Release 1.2 is the first release in which both levels are signed off. It was
cut from a clean checkout of commit ``4166c82`` with an empty build folder:
``make signoff`` and then ``make release`` in the same clone (run 016 of the
run records).

Sign-off state:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Release run
   * - ``channel_group``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks (``lock`` not applicable in the clone)
   * - ``pen_processor``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (``lock`` not applicable in the clone)

Every own check of ``make signoff`` passed on the same layouts, flat timing
on both Liberty revisions and the process-step antenna check among them, and
``make handoff`` wrote both levels' hand-off sets with every hand-off check
passing. ``make handoff-timing``, added after the release run and run in its
clone, times each level from its hand-off set alone with the kit's Liberty:
every mode and corner passes (top setup +0.287 ns at slow, hold +0.047 ns at
fast).

Changes since release 1.1:

- The top balances its partition clock trunks on the latency of the
  partitions' port registers, which puts every partition within 0.3 ns of
  the top's core registers at slow and fast (flat); release 1.1 missed that
  bound by up to 0.22 ns.
- Both levels' ECO stages keep the wires of untouched nets, the top runs two
  ECO rounds, and both levels end in an antenna stage that repairs what the
  kit's antenna deck, made strict by process step, finds. Each level got one
  diode from it.
- The partition puts an antenna diode beside each non-clock input pin.
- The interface specification states exactly which write an AXI reset lets
  through, and the bench checks it; with it the top's mutant bar is met
  (26 of 30). The RTL is that of release 1.1.

Known limits:

- The top's mutant bar is met with no margin (26 of 30 against 26); two of
  the four survivors are proved to change no output only by our own proof.
- The partition's Liberty views read register paths into the partition 0.10
  to 0.23 ns better than flat timing at slow setup (scalar arcs written with
  ideal port transitions). Flat timing passes with at least +1.94 ns of setup
  and +0.197 ns of hold through every partition pin.
- Sign-off times with the platform's copy of the standard-cell Liberty
  (revision 0.1.3); flat timing on the kit's newer views (0.1.4) passes with
  setup +0.117 ns and hold +0.047 ns.
- Views that rest on the SRAMs' behavioral or abstract models are marked as
  estimates in the integration notes. Sign-off was not run on the hand-off
  views themselves.

Release 1.1
-----------

Release 1.1 holds the design and layouts of release 1.0, rebuilt from a clean
checkout of commit ``7b6b670`` with an empty build folder by ``make signoff``
and ``make release`` (run 010 of the run records). Every sign-off figure of
both levels came out equal to release 1.0's, so 1.0's databases are shown to
follow from the committed files. Between the two, only documents, own checks
and the Makefile changed.

Sign-off state:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Release run
   * - ``channel_group``
     - SIGNOFF PASS, 29 checks
     - PASS, 29 checks (``lock`` not applicable in the clone)
   * - ``pen_processor``
     - SIGNOFF OPEN, 29 checks pass, open: mutants
     - FAIL on mutants only, 29 checks pass

Known limits, besides those of 1.0 below that still hold (the mutant bar, the
Liberty revisions, the estimated SRAM views):

- Measured flat on this release's extraction, the partitions' port registers
  see the clock 0.35 to 0.52 ns before the top's core registers at slow, over
  the 0.3 ns that the flow aims for. Both levels' timing counts it, since the
  views carry each port's own clock path. The flow after this release fixes
  the balancing (run 011), which is not in 1.1.
- The hand-off views come from the clean build. Sign-off was not run on the
  hand-off views themselves.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``pen_processor`` to chip integration:
four hardened ``channel_group`` partitions under the top, with all 11 SRAMs,
on IHP SG13G2 at 137.5 MHz. Its figures come from run 009 of the run records,
and the README names the commit.

The release holds:

- the RTL, the testbench and the reference model, with the bench's 12 runs
  passing at RTL and on both final netlists;
- both levels routed to GDS with fill, with their SDC per mode and the flow
  that rebuilds them (``make route-channel_group``, ``make route-pen_processor``);
- ``make handoff``, which writes each level's GDS, LEF abstract, Liberty per
  corner, netlists, sign-off SPEF, stand-alone SDC and a manifest;
- the integration notes and the generated pin table of the top.

Sign-off state:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Release run
   * - ``channel_group``
     - SIGNOFF PASS, 29 checks
     - PASS, 30 checks
   * - ``pen_processor``
     - SIGNOFF OPEN, 29 checks pass, open: mutants
     - FAIL on mutants only, 30 checks pass

Known limits
------------

- The top's mutant bar (26 of 30) is met only with two mutants that our own
  proof shows to change no output. Sign-off's proof stops undecided on them,
  so the top's run is open on that one item and its release run cannot pass.
- Sign-off times with the platform's copy of the standard-cell Liberty
  (revision 0.1.3). The kit's newer views (0.1.4) are met too, by our flat
  timing across the hierarchy, with less margin (setup +0.094 ns, hold
  +0.016 ns).
- Views that rest on the SRAMs' behavioral or abstract models are marked as
  estimates in the integration notes.
- The release run was made on the databases that the stamped flow had built in
  this session, not from a clean checkout with an empty build folder. Release
  1.1 repeats it from a clean checkout.
