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

**Release 1.0** is the first hand-off to chip integration, cut from run 009 at
commit `61528a5` (see the [release notes](doc/release_notes.rst)). It is not
signed off: the top's sign-off is open on one item, the mutant bar, described
below.

**Status.** The partition `channel_group` gives SIGNOFF PASS in a whole
sign-off run (29 checks, the die-area goal included). The top `pen_processor`
gives SIGNOFF OPEN: 29 checks pass, DRC, LVS and gate-level simulation among
them, and one is open, the mutant bar, as a `tool:` row in `signoff/pending`
(see the open items). The block is therefore not signed off. Our own checks
pass, flat timing across the hierarchy on both Liberty revisions included.
Every open item is in `signoff/pending` and below. The figures come from run
009 ([closure on the kit's Liberty](runs/009_closure.rst)): the partition's
database built by the flow of commit `458c7b8`, the top's by `c98cc3e`, both on
the RTL of `458c7b8`, and the sign-off runs recorded in `runs/signoff.csv`.

RTL freeze was declared at `96bc216`. Since then the RTL changed once, at
`458c7b8`, to hold the AFE controls and the report valid low from the moment
`rst_n` falls (a failing reset-entry test), and the assertions restored at
`5942baa` sit outside synthesis.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner, sign-off | 7.27 ns, slack >= 0 | partition +0.202 ns, top +0.409 ns | run 009 |
| hold, worst mode and corner, sign-off | >= 0 | partition +0.061 ns, top +0.044 ns | run 009 |
| flat timing, kit Liberty 0.1.4 (own check) | >= 0 | setup +0.094 ns, hold +0.016 ns | run 009, `make flat-timing` |
| flat timing, platform Liberty 0.1.3 (own check) | >= 0 | setup +0.202 ns, hold +0.044 ns | run 009, `make flat-timing` |
| partition registers against the top's (own check) | within 0.3 ns | -0.024 to -0.013 ns slow, -0.050 to -0.027 ns fast | run 009, `make clock-pen_processor` |
| clock-pin slew, typical corner | at most 150 ps | partition 132.3 ps, top 107.3 ps | sign-off `clocks` |
| frame time | 64 cycles | 64 cycles (bench `workload`) | sign-off bench |
| die area | partition at most 656,000 um2, top at most 5,320,000 um2 | 649,196 um2 (863 x 752 um), 5,265,186 um2 (3,627 x 1,452 um) | sign-off goals |
| partition cells | about 15,000 | 14,310 synthesized, 16,891 placed | sign-off `size` |
| top cells of its own | about 14,000 | 12,123 synthesized, 20,992 placed | sign-off `size`, `make cell-breakdown` |
| static IR drop | 1.5% a level | partition 0.089%, top 0.131% | sign-off `ir` |
| power, workload, typical | | partition 12.77 mW, top 79.76 mW with its partitions | sign-off `power` |
| DRC, LVS, antennas | clean | partition clean, top clean (DRC 55 minutes) | sign-off |
| mutants | 26 of 30, 14 of 20 in control | partition passes; top 25 of 30 (two survivors proved equivalent by `make mutant-proofs`) | sign-off `mutants` |
| approved cell list | no instance off the list | both levels pass | sign-off `structure` |

## Using it

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench, mutant and coverage checks, the partition flow
through global placement with its constraint and supply checks, `signoff run
--early` on both levels, and the floorplan and scan target check. `.ci/run` on
a clean clone of commit `f921456` passed in 26.5 minutes here, most of it in
compiling the testbench, whose main process Verilator now writes as one
function of about 313,000 lines (sign-off's bench check took 2.5 minutes
before the reset-entry checks and the long packet run were added, and 22
minutes now).

`make signoff` rebuilds both levels to GDS, ECOs included, and runs the whole
sign-off of each, then our own checks: `make tones6` (the bench at six tones),
`make fourstate` (no control output unknown after reset, in Icarus),
`make scan-shift` (a pattern through every chain of each level),
`make flat-timing` (both levels flat in OpenSTA, on the kit's Liberty and on
the platform's copy that sign-off reads), `make mutant-proofs` (the two top
mutants that sign-off cannot decide, proved on their modules),
`make clock-pen_processor` (tree latencies, and the partitions' registers
within 0.3 ns of the top's), and the floorplan and cell checks.
`make test-checks` shows each of our checks failing on a bad input.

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
  is open. It ran on this layout and gave `SIGNOFF FAIL pen_processor: 30 passed; failed: mutants`; the partition's release run passed (30 checks).
- The release figures come from databases that the stamped flow built in this
  session, each stage rebuilt where its inputs' content changed. No full
  `make signoff` from a clean checkout with an empty build folder was run for
  the release.
- Setup repair in the flow still aims 0.3 ns over, which the calibrated
  Metal5 estimate no longer needs. The top now reads about 0.34 ns better
  extracted than estimated on its worst 100 endpoints.
- The top's electrical repair adds 5,235 cells, mostly fanout trees on the
  scan enable and the resets and repeaters every 500 um (run 009). Dedicated
  trees for those nets and a longer wire limit would reduce it; neither was
  tried.
- The testbench's main process compiles to one function of about 313,000
  lines, and its compile now takes most of CI's 26.5 minutes. Splitting the
  runs into processes of their own, or building the long packet run only
  where it is used, would shorten it; neither was tried.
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
