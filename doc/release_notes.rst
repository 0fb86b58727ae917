Glandon-PEN release notes
=========================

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
