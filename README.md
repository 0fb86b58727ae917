# Glandon-PEN

Glandon-PEN is the active pen processor of a touch-display controller. It takes
samples from four analog front ends of 32 electrodes each, demodulates four pen
tones on every electrode, finds the tip and ring positions to 1/64 of the
electrode pitch and the tilt, decodes the pen's data packets with CRC-16, and
sends 64-bit reports. Software reaches it over AXI4-Lite, and the display's
100-bit pixel bus passes through it. It is built on IHP SG13G2 with the
foundry's approved cell subset at 137.5 MHz, as four hardened `channel_group`
partitions under the `pen_processor` top, with 11 SRAMs.

<img src="runs/pictures/pen_processor_routed_016.png" width="700" alt="pen_processor after routing, run 016">

The routed top: the four partitions along the south edge, the three SRAMs along
the north edge, the top's logic in the band between.

**Release 1.2** is the hand-off to chip integration and the first in which
both levels are signed off: one `make signoff` from a clean checkout of
commit `4166c82` with `build/` empty gave SIGNOFF PASS at both levels, every
own check passed, and `make release` in the same clone gave SIGNOFF PASS in
both levels' release runs and wrote the hand-off views, recorded as
[run 016](runs/016_signed_off.rst). See the [release notes](doc/release_notes.rst).
Release 1.1 (run 010, commit `7b6b670`) was the hand-off before it, with the
top's sign-off open on the mutant bar.

**Since release 1.1**: the top balances its partition clock trunks on the
latency of the partitions' port registers rather than on their latest
register ([run 011](runs/011_partition_clocks.rst)); the partition puts an
antenna diode beside each non-clock input pin; both levels' ECO stages keep
the wires of every net that the repair did not touch, and the top runs two
ECO rounds ([run 013](runs/013_eco_stored_wires.rst)); both levels end in an
antenna stage that repairs what the process-step antenna check finds
([run 015](runs/015_antenna_stage.rst)); the testbench builds in about a
minute, so CI takes about four minutes; and the bench checks exactly which
write an AXI reset lets through, which the interface specification now
states, so that sign-off's draw of top mutants is caught 26 of 30
([run 016](runs/016_signed_off.rst)).

The layouts and figures below are those of [run 016](runs/016_signed_off.rst)
(release 1.2), made from commit `4166c82`. The commits on `main` since then
change both levels' flows, so `make` from `main` no longer rebuilds those
layouts: the partition's and the top's timing views carry derated,
slew-indexed port arcs, the partition's clock root buffer sits next to its
pin, the partition builds its scan enable tree in a stage of its own
(`8_scan_enable`, which moves the later stage numbers up by one), shift mode
times `scan_en` as a tester input, and the top's hold repair sees it. No
whole sign-off run of those commits is recorded yet.

**Status.** Both levels give SIGNOFF PASS in whole sign-off runs:
`channel_group` with 29 checks and `pen_processor` with 30 (DRC, LVS,
gate-level simulation, mutants, the die-area goals and the top's check of its
partition's verdict among them), and `signoff/pending` is empty. The block is
signed off on the approved cell list at both levels. What stays weak is
listed under Open items below.

RTL freeze was declared at `96bc216`. Since then the RTL changed once, at
`458c7b8`, to hold the AFE controls and the report valid low from the moment
`rst_n` falls (a failing reset-entry test), and the assertions restored at
`5942baa` sit outside synthesis. Both runs below use that RTL; run 016's
change is in the bench and the specification only.

<!-- begin generated table: status (flow/scripts/doc_tables.py from runs/figures/run016.json and runs/figures/run016.json) -->

| Target | Specification | Release 1.2, run 016 (`4166c82`) | Release 1.2, run 016 (`4166c82`) |
|---|---|---|---|
| core clock, slow corner, sign-off | 7.27 ns, slack >= 0 | partition +0.223 ns, top +0.398 ns | partition +0.223 ns, top +0.398 ns |
| hold, worst mode and corner, sign-off | >= 0 | partition +0.096 ns, top +0.065 ns | partition +0.096 ns, top +0.065 ns |
| flat timing, kit Liberty 0.1.4 (own check) | >= 0 | setup +0.117 ns, hold +0.047 ns | setup +0.117 ns, hold +0.047 ns |
| flat timing, platform Liberty 0.1.3 (own check) | >= 0 | setup +0.223 ns, hold +0.065 ns | setup +0.223 ns, hold +0.065 ns |
| partitions' port registers against the top's core registers, flat (own check) | within 0.3 ns | -0.032 to +0.149 ns slow, -0.007 to +0.097 ns fast | -0.032 to +0.149 ns slow, -0.007 to +0.097 ns fast |
| clock-pin slew, typical corner | at most 150 ps | partition 117.1 ps, top 110.1 ps | partition 117.1 ps, top 110.1 ps |
| frame time | 64 cycles | 64 cycles | 64 cycles |
| die area | partition at most 656,000 um2, top at most 5,320,000 um2 | 649,196 um2 (863 x 752 um), 5,265,186 um2 (3,627 x 1,452 um) | 649,196 um2 (863 x 752 um), 5,265,186 um2 (3,627 x 1,452 um) |
| partition cells | about 15,000 | 14,310 synthesized, 17,015 placed | 14,310 synthesized, 17,015 placed |
| top cells of its own | about 14,000 | 12,123 synthesized, 20,749 placed | 12,123 synthesized, 20,749 placed |
| static IR drop | 1.5% a level | partition 0.125%, top 0.126% | partition 0.125%, top 0.126% |
| power, workload, typical | | partition 12.79 mW, top 79.74 mW | partition 12.79 mW, top 79.74 mW |
| DRC, LVS, antennas (sign-off) | clean | both levels clean | both levels clean |
| antennas by process step (own check) | no marker | both levels 0 markers (one diode each from the antenna stage) | both levels 0 markers (one diode each from the antenna stage) |
| mutants | 26 of 30, 14 of 20 in control | partition 27 and 15; top 26 and 18 | partition 27 and 15; top 26 and 18 |
| approved cell list | no instance off the list | both levels pass | both levels pass |

<!-- end generated table: status -->

Sign-off figures are from the whole sign-off runs of each level (run 010's in
its clean clone, run 016's in its clean clone, recorded in `runs/signoff.csv`);
the own checks' from the same runs' `make own-checks` pass (flat timing, the
process-step antenna check and the others) on the same layouts.

## Using it

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench, mutant and coverage checks, the partition flow
through global placement with its constraint and supply checks, `signoff run
--early` on both levels, and the floorplan and scan target check. `.ci/run` on
a clean clone of commit `0c6a92e` passed in 177 seconds here with an empty
`HOME` on an idle machine (252 seconds at `4166c82` with run 016's partition
flow beside it; 26.5 minutes before the testbench was restructured).
Sign-off's bench check takes one to three minutes.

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
on both levels' GDS), and the floorplan and cell checks. The same deck also
runs inside each level's flow, in an antenna stage after the ECO
(`14_antenna`). It streams the routed database (the top's with its
partitions' layouts), puts a diode at the input pin nearest each gate that
the deck marks (at the top, for a gate inside a partition, on the top's net
at the nearest partition pin), routes those nets again while every other net
keeps its wires, and repeats until the deck finds nothing. After three rounds
with markers left, or on a marker that a diode cannot mend, the stage fails. Flat timing also
measures the clock at every core register and every partition port register,
and fails where a partition's mean is more than 0.3 ns off the core's.
`make test-checks` shows each of our checks failing on a bad input (16
targets, 18 bad inputs, all of which failed as they should in run 016's
clone of `4166c82`).
`make signoff` runs in three passes (partition sign-off beside the top's
flow, the top's sign-off, then the own checks), each of which runs even where
an earlier one failed, and the target fails where any failed. It took
2 hours 43 minutes (partition sign-off beside the top's flow) from an empty
`build/` in run 016, of which the two antenna stages took 33 minutes. `make signoff
SIGNOFF_FLAGS=--record` also writes the figures of both levels' runs to
`runs/signoff.csv`. `make release` then runs `signoff run --release` on both
levels side by side, `make handoff` and `make handoff-timing`, and fails
where any of them failed (11 minutes in run 016, which ran `make
handoff-timing` after it, since that target came later). `make worst-paths` writes the run records' table of worst paths by mode and
corner from each level's sign-off report, and a second table that splits the
shift mode's paths into those from `scan_en`, the capture paths and the shift
paths.

Longer runs stay outside those targets: `make long-packets` sends 2,050
packets so that bit 11 of the packet counter is reached (about 35 minutes
here), and `make test-long-packets` repeats it with that bit dropped and must
fail. `make congestion`, `make cell-breakdown` and `make correlation` write the
run records' congestion maps, cell counts by function, and the comparison of
the flow's estimates with extraction, and `make view-correlation` compares
the partition's Liberty views with flat timing at every partition pin.
`make topview-correlation` compares the top's hand-off Liberty with flat
timing at every port of the top and fails where the view reads more than
10 ps more slack than flat (it needs `make handoff` first).

`make route-channel_group gds-channel_group` and
`make route-pen_processor gds-pen_processor` build each level under `build/`.
Make `build` a link to a folder outside the checkout first if it should survive
a fresh clone. Each stage reruns only when the content of its inputs changes.
`make handoff` writes the hand-off views of both levels under
`build/handoff/` once both have been signed off, `make handoff-timing` times
each level from its hand-off set alone (netlist, SPEF and SDC with the kit's
Liberty, both modes, every corner; it fails on negative slack or missing
parasitics), and `make check-partition-abstract` compares the partition's
LEF with its routed database. `make test-handoff` shows each hand-off check
failing on a bad input.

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

- The top's mutant bar is met with no margin: 26 of 30 caught against 26
  (run 016). Until run 015 it caught 25 and stood open as a `tool:` row. The
  interface specification now states exactly which write an AXI reset lets
  through (one that the front end had handed to the core before
  `axi_aresetn` fell), and the `reset_axi` run checks it in every phase of
  its sweep; that catches survivor #24 (the request flops reset straight from
  `axi_aresetn`), and `make test-axi-reset-write` shows the run failing on
  that change. Four survivors stay: #8 and #19 change no output, which `make
  mutant-proofs` proves on their modules while sign-off's proof on the whole
  design stops undecided at its 20 s CPU limit; #4 (the search's ring column
  flag loaded in the interpolator's busy cycles rather than its done cycle)
  loads the same value one cycle earlier, which no proof here has shown for
  all inputs; and #23 (the partition reset's retiming flop bypassed) moves
  the partitions' reset entry by one cycle, which by our reading of the
  design the output gating hides at every port (no test or proof shows it).
  A change to the RTL or the bench that moves the draw can drop
  the top below the bar again.
- In release 1.1 the partitions' port registers are clocked 0.35 to 0.52 ns
  before the top's core registers at slow, over the 0.3 ns bound that flat
  timing now checks. Timing passes with it, since the views carry each port's
  clock path. Release 1.2 (runs 011 to 016) fixes it.
- OpenROAD's `write_timing_model` gave the partition's views 46 ps more
  clock-to-output when a path search had run before it in the same session.
  The views are written first, which gives the release's views byte for byte,
  but which of the two is right was not settled. Flat timing does not use the
  views.
- The partition trunks of release 1.2 differ by up to 0.18 ns among the four
  partitions at slow (flat, run 015's layouts), since their delay buffers are
  sized on placement estimates.
- Setup repair in the flow still aims 0.3 ns over, which the calibrated
  Metal5 estimate no longer needs. The top now reads about 0.34 ns better
  extracted than estimated on its worst 100 endpoints.
- The top's electrical repair adds 5,235 cells, mostly fanout trees on the
  scan enable and the resets and repeaters every 500 um (run 009). Dedicated
  trees for those nets and a longer wire limit would reduce it; neither was
  tried.
- The ECO stages keep the wires of untouched nets, but the top's still
  routes globally in full: its incremental global router stops inside the
  repair with GRT-0703 when the buffer chains are removed (run 013). The
  top's first ECO round costs 0.16 ns of setup on the writer path whose
  chain it removes, and its hold repair left paths under its 0.05 ns
  margin that the extraction after it read (run 014: +0.015 ns on the kit's
  views, at the profile link's entries); the second round repairs them
  (+0.04 ns). The cause, found by repeating round 1 on run 014's routed
  database up to its hold repair: the round first gives far clock sinks a
  buffer of their own, which changes four clock nets, and the repair times
  those nets on the placement estimate. On `clknet_5_2_1_clk_regs` the
  estimate made the launch clock of `g_link[0].u_link/res_channel[4]` 0.034
  ns later than the routed wire does (leaf buffer 0.128 against 0.087 ns at
  the fast corner), so the repair read +0.063 ns at
  `u_profile_unit/g_link[0].u_link/entry[39]` where the routed database has
  +0.027 ns (flow extraction, kit views); see run 015's record. Mending
  those sinks in the clock tree stage, before routing, would remove the
  cause; it was not tried.
- The antenna stage finds a marked gate's pin by distance: the input of the
  marked instance nearest the gate whose net has no diode of the stage yet.
  That served both gates of runs 014 and 015 (SRAM inputs 10 um from their
  gates), but on a partition or a cell with many inputs the nearest pin may
  not be the gate's, and a marker that stays then takes the next pin in the
  next round, up to three. Tracing the gate's net in the layout would be
  exact; it was not written. No run has yet had a marker in a standard cell
  or behind a partition pin. The first case was tried on a database of one
  buffer. The second was tried on run 015's routed top up to legalization,
  not routed: a marker put 12 um inside `u_group2` behind its `test_mode`
  pin gave a diode on that pin's top net, legalized 33 um from the pin.
- The partition's Liberty views, which the top's sign-off reads, are
  optimistic against flat timing at the partition's pins (`make
  view-correlation`, run 015): register paths into its inputs read 0.10 to
  0.23 ns more setup slack at slow and up to 0.03 ns more hold slack at fast,
  and paths out of it up to 0.05 ns more hold slack at fast. Their setup and
  hold arcs are scalars written with ideal transitions at the ports. Flat
  timing passes with at least +1.94 ns (setup) and +0.197 ns (hold) through
  every partition pin, and it is the check that covers this; a chip team
  timing the top on these views should know it.
- Before any ECO, the routed, extracted databases read partition -0.19 /
  -0.03 ns and top +0.37 / +0.02 ns on the kit's views (runs 014 and 015, the
  stages' two-digit reports). The partition misses the aim of +0.05 / +0.02
  ns before the ECO; its ECO closes it.
- The routed top's floorplan is the 2.5:1 outline set by the four partitions,
  so the band under the SRAMs is about four fifths empty.
- The two levels' setup scripts share about 40 lines that belong in one file,
  and the top's ECO repeats the steps of the shared ECO round with a full
  global route in place of the incremental one. Folding them together changes
  the partition's ECO stage, and with it every later stage of both levels.
  The correlation script repeats the top's routing-layer settings, and the
  hand-off and pin-table scripts share a small file-hash helper.
