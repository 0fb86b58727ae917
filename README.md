# Glandon-PEN

Glandon-PEN is the active pen processor of a touch-display controller. It takes
samples from four analog front ends of 32 electrodes each, demodulates four pen
tones on every electrode, finds the tip and ring positions to 1/64 of the
electrode pitch and the tilt, decodes the pen's data packets with CRC-16, and
sends 64-bit reports. Software reaches it over AXI4-Lite, and the display's
100-bit pixel bus passes through it. It is built on IHP SG13G2 with the
foundry's approved cell subset at 137.5 MHz, as four hardened `channel_group`
partitions under the `pen_processor` top, with 11 SRAMs.

<img src="runs/pictures/pen_processor_routed.png" width="700" alt="pen_processor after routing">

The routed top: the four partitions along the south edge, the three SRAMs along
the north edge, the top's logic in the band between.

**Release 1.1** is the hand-off to chip integration, cut from a clean
checkout of commit `7b6b670` with `build/` empty: `make signoff`, then
`make release` (both levels' release sign-off and `make handoff`), recorded
as [run 010](runs/010_release.rst). It holds the design and layouts of
release 1.0 (commit `61528a5`), whose figures came from databases built stage
by stage over several sessions. The clean rebuild gave the same sign-off
figures to the last digit. See the [release notes](doc/release_notes.rst).
The block is not signed off: the top's sign-off is open on one item, the
mutant bar, described below.

**Since the release**, on `main`: the top balances its partition clock trunks
on the latency of the partitions' port registers rather than on their latest
register, which flat timing showed to leave the partitions 0.35 to 0.52 ns
early at slow ([run 011](runs/011_partition_clocks.rst)); the testbench
builds in about a minute rather than 23, so CI takes 4 to 6 minutes; and a
process-step antenna check was added, which the release layouts pass and run
011's top fails on 4 gates. The layouts that `make` builds from `main` are run
011's. They are not released.

**Status.** The partition `channel_group` gives SIGNOFF PASS in a whole
sign-off run (29 checks, the die-area goal included). The top `pen_processor`
gives SIGNOFF OPEN: 29 checks pass, DRC, LVS and gate-level simulation among
them, and one is open, the mutant bar, as a `tool:` row in `signoff/pending`.
This holds for the release (run 010) and for run 011. The block is therefore
not signed off. Every open item is in `signoff/pending` and below.

RTL freeze was declared at `96bc216`. Since then the RTL changed once, at
`458c7b8`, to hold the AFE controls and the report valid low from the moment
`rst_n` falls (a failing reset-entry test), and the assertions restored at
`5942baa` sit outside synthesis. Both runs below use that RTL and the same
partition database.

| Target | Specification | Release 1.1, run 010 (`7b6b670`) | `main`, run 011 (`cc50d4a`) |
|---|---|---|---|
| core clock, slow corner, sign-off | 7.27 ns, slack >= 0 | partition +0.202 ns, top +0.409 ns | top +0.448 ns |
| hold, worst mode and corner, sign-off | >= 0 | partition +0.061 ns, top +0.044 ns | top +0.056 ns |
| flat timing, kit Liberty 0.1.4 (own check) | >= 0 | setup +0.094 ns, hold +0.016 ns | setup +0.094 ns, hold +0.028 ns |
| flat timing, platform Liberty 0.1.3 (own check) | >= 0 | setup +0.202 ns, hold +0.044 ns | setup +0.202 ns, hold +0.056 ns |
| partitions' port registers against the top's core registers, flat (own check) | within 0.3 ns | -0.52 to -0.35 ns slow (missed), -0.22 to -0.12 ns fast | -0.008 to +0.165 ns slow, +0.008 to +0.104 ns fast |
| clock-pin slew, typical corner | at most 150 ps | partition 132.3 ps, top 107.3 ps | top 113.5 ps |
| frame time | 64 cycles | 64 cycles (bench `workload`) | 64 cycles |
| die area | partition at most 656,000 um2, top at most 5,320,000 um2 | 649,196 um2 (863 x 752 um), 5,265,186 um2 (3,627 x 1,452 um) | same outlines |
| partition cells | about 15,000 | 14,310 synthesized, 16,891 placed | same partition |
| top cells of its own | about 14,000 | 12,123 synthesized, 20,992 placed | 12,123 synthesized, 20,789 placed |
| static IR drop | 1.5% a level | partition 0.089%, top 0.131% | top 0.127% |
| power, workload, typical | | partition 12.77 mW, top 79.76 mW with its partitions | top 79.59 mW |
| DRC, LVS, antennas (sign-off) | clean | both levels clean | top clean |
| antennas by process step (own check) | no marker | both levels 0 markers | partition 0, top 36 markers on 4 gates (open) |
| mutants | 26 of 30, 14 of 20 in control | partition 27 and 15; top 25 and 18 (two survivors proved equivalent by `make mutant-proofs`) | top 25 and 18 |
| approved cell list | no instance off the list | both levels pass | top passes |

Sign-off figures are from the whole sign-off runs of each level (run 010's in
the clean clone, run 011's in the working build, recorded in
`runs/signoff.csv`); the own checks' from `make flat-timing` and
`make antenna-strict` on the same layouts. The flat clock measurement and the
process-step antenna check are newer than `7b6b670`, and were run on the
release layouts from `main`.

## Using it

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench, mutant and coverage checks, the partition flow
through global placement with its constraint and supply checks, `signoff run
--early` on both levels, and the floorplan and scan target check. `.ci/run` on
a clean clone of commit `ee3cd58` passed in 245 seconds here with an empty
`HOME` (335 seconds at `cc50d4a` with two sign-off runs beside it), against
26.5 minutes before the testbench was restructured. Sign-off's bench check
now takes one to three minutes.

`make signoff` rebuilds both levels to GDS, ECOs included, and runs the whole
sign-off of each, then our own checks: `make tones6` (the bench at six tones),
`make fourstate` (no control output unknown after reset, in Icarus),
`make scan-shift` (a pattern through every chain of each level),
`make flat-timing` (both levels flat in OpenSTA, on the kit's Liberty and on
the platform's copy that sign-off reads), `make mutant-proofs` (the two top
mutants that sign-off cannot decide, proved on their modules),
`make clock-pen_processor` (tree latencies after the clock tree stage, and
each partition within 0.3 ns of the top's core registers),
`make antenna-strict` (the kit's antenna deck made stricter at run time, so
that a diode protects a gate only from the layer at which it joins the net,
on both levels' GDS), and the floorplan and cell checks. Flat timing also
measures the clock at every core register and every partition port register,
and fails where a partition's mean is more than 0.3 ns off the core's.
`make test-checks` shows each of our checks failing on a bad input (13
tests, all failing as they should at `ee3cd58`).
`make signoff` runs in three passes (partition sign-off beside the top's
flow, the top's sign-off, then the own checks), and about three hours from
an empty `build/`. `make release` then runs `signoff run --release` on both
levels side by side and `make handoff`, and fails where any of them failed.

Longer runs stay outside those targets: `make long-packets` sends 2,050
packets so that bit 11 of the packet counter is reached (about 35 minutes
here), and `make test-long-packets` repeats it with that bit dropped and must
fail. `make congestion`, `make cell-breakdown` and `make correlation` write the
run records' congestion maps, cell counts by function, and the comparison of
the flow's estimates with extraction.

`make route-channel_group gds-channel_group` and
`make route-pen_processor gds-pen_processor` build each level under `build/`.
Make `build` a link to a folder outside the checkout first if it should survive
a fresh clone. Each stage reruns only when the content of its inputs changes.
`make handoff` writes the hand-off views of both levels under
`build/handoff/` once both have been signed off, and
`make check-partition-abstract` compares the partition's LEF with its routed
database.

Tools needed, all installed on the build machine: `signoff` (the project's
sign-off command, which judges every result; only its SIGNOFF PASS signs the
block off), yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

## Contents

| Folder | What |
|---|---|
| `doc/` | [specification](doc/specification.rst) (the plan), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [release notes](doc/release_notes.rst), [top pin table](doc/pen_processor_pins.csv) |
| `rtl/` | SystemVerilog: `common` wrappers and package, `channel_group`, `pen_processor` |
| `model/` | bit-exact reference model package |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, pins, grid, scan, placement, clock tree, routing, ECO and check scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | [run table](runs/index.rst) and records |
| `tests/cases/` | inputs that the project writes for its own tests |

## Open items

- The top's mutant bar: 25 of 30 caught against 26. Two survivors change no
  output, which `make mutant-proofs` proves on their modules, but sign-off's
  proof on the whole design stops undecided, so the item stands in
  `signoff/pending` as a `tool:` row and the top's run is open on it. Three
  more survive with no test: the search's ring column flag inverted on every
  interpolation (it toggles back before it is read), and the partition reset's
  retiming flop and the AXI request reset's synchronizer each bypassed (with
  the output gating no port shows the cycle that they change).
- The top's release run (`signoff run --release`) cannot pass while that row
  is open. In run 010 it gave `SIGNOFF FAIL pen_processor: 29 passed; failed:
  mutants`, and the partition's gave SIGNOFF PASS (29 checks).
- Run 011's top breaks the process-step antenna rule on 4 gates (cumulative
  ratios 203 to 222 against 200 at Metal3 and Metal4, behind the inputs of two
  SRAMs, one partition and one top flop), which `make antenna-strict` reports
  and sign-off and the kit's deck do not. The row `antenna-strict` of
  `signoff/pending` holds it. A diode placed at each of those gates by an ECO
  would clear it; that was not done. The release layouts have no marker.
- In release 1.1 the partitions' port registers are clocked 0.35 to 0.52 ns
  before the top's core registers at slow, over the 0.3 ns bound that flat
  timing now checks. Timing passes with it, since the views carry each port's
  clock path. Run 011 fixes it on `main`.
- OpenROAD's `write_timing_model` gave the partition's views 46 ps more
  clock-to-output when a path search had run before it in the same session.
  The views are written first, which gives the release's views byte for byte,
  but which of the two is right was not settled. Flat timing does not use the
  views.
- Run 011 was built in the working build from its clock tree stage on, not
  from a clean checkout, and is not released. Its partition trunks still
  differ by up to 0.17 ns among the four partitions at slow, since their delay
  buffers are sized on placement estimates.
- Setup repair in the flow still aims 0.3 ns over, which the calibrated
  Metal5 estimate no longer needs. The top now reads about 0.34 ns better
  extracted than estimated on its worst 100 endpoints.
- The top's electrical repair adds 5,235 cells, mostly fanout trees on the
  scan enable and the resets and repeaters every 500 um (run 009). Dedicated
  trees for those nets and a longer wire limit would reduce it; neither was
  tried.
- The ECO routes the whole level again in detail, because the detailed router
  does not take up stored wires in a new session (run 009). One round closed
  this layout.
- The routed top's floorplan is the 2.5:1 outline set by the four partitions,
  so the band under the SRAMs is about four fifths empty.
- The two levels' setup scripts share about 40 lines that belong in one file,
  and the top's ECO repeats the steps of the shared ECO round with a full
  global route in place of the incremental one. Folding them together changes
  the partition's ECO stage, and with it every later stage of both levels.
  The correlation script repeats the top's routing-layer settings, and the
  hand-off and pin-table scripts share a small file-hash helper.
