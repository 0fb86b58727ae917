# Glandon-PEN

Glandon-PEN is the active pen processor of a touch-display controller. It takes
samples from four analog front ends of 32 electrodes each, demodulates four pen
tones on every electrode, finds the tip and ring positions to 1/64 of the
electrode pitch and the tilt, decodes the pen's data packets with CRC-16, and
sends 64-bit reports. Software reaches it over AXI4-Lite, and the display's
100-bit pixel bus passes through it. It is built on IHP SG13G2 with the
foundry's approved cell subset at 137.5 MHz, as four hardened `channel_group`
partitions under the `pen_processor` top, with 11 SRAMs.

<img src="runs/pictures/pen_processor_routed_019.png" width="700" alt="pen_processor after routing, run 019">

The routed top: the four partitions along the south edge, the three SRAMs along
the north edge, the top's logic in the band between.

**Release 1.4** is the current hand-off to chip integration. It repairs four
faults of the RTL at the ports and lays both levels out once with all four
repairs. One `make signoff SIGNOFF_FLAGS=--record` in a clean clone,
started at `849eb8f` and restarted once at commit `1510176` on its kept
build after a sign-off configuration fix, gave SIGNOFF PASS at both levels,
and every own check passed; `make release` then passed in the same clone.
It is recorded as [run 019](runs/019_rtl_repairs.rst). See the [release notes](doc/release_notes.rst). Release 1.3 (run 018,
commit `78b427f`) was the hand-off before it.

**Since release 1.3** the outline, floorplan, flow and constraints are
unchanged, and the RTL was repaired where it broke the specification or the
interface document:

- Peak interpolation moves the position towards the larger neighbour: the
  offset is 32 (c - a) / (2b - a - c) in the interface document, the
  reference model and the RTL, so it lies in -31..32 and the position in
  0..4032. Before, a pen was reported mirrored about the peak electrode.
- The timeout flag and `TIMEOUT_COUNT` mark a slot only when the cut left a
  group short of its samples. Before, a group whose last sample came in the
  12 cycles before the cut (13 with six tones) was counted as timed out.
- The AXI front end answers SLVERR for every transfer that it held while the
  core was in reset, also one that starts only after the reset because it
  waited behind an untaken response. Before, such a transfer was performed.
- The strobe capture's hold counter and pending events are cleared on a
  `disp_clk` edge, so a display reset cannot change the D inputs of the
  unreset strobe word flops inside their setup window. `make
  reset-steering` shows that no other flop takes an input that an
  asynchronously asserting reset changes, apart from two exemptions in the
  AXI front end with their reasons.
- The RTL checks of the slot start and the search start are back, and the
  bench has a test of each repair, each seen to fail on the RTL before it,
  and a display reset program that catches two new mutants.
- The documents close fifteen gaps at the ports.

The layouts and figures below are those of [run 019](runs/019_rtl_repairs.rst)
(release 1.4). The commits after `1510176` change documents, run records and
one comment only, so `make` from `main` rebuilds the same layouts.

**Status.** Both levels give SIGNOFF PASS in whole sign-off runs:
`channel_group` with 28 checks and `pen_processor` with 29 (DRC, LVS,
gate-level simulation, mutants, the die-area goals and the top's check of its
partition's verdict among them; `record` is not applicable in a run that
records), and `signoff/pending` is empty. The block is signed off on the
approved cell list at both levels, and every own check of `make signoff`
passes (run 019). What stays weak is listed under Open items below.

RTL freeze was declared at `96bc216`. Since then the RTL changed at
`458c7b8`, to hold the AFE controls and the report valid low from the moment
`rst_n` falls (a failing reset-entry test), and at the four repairs of
release 1.4 (`cb649d6`, `fdfd84b`, `80f273b`, `746cb3b`). Synthesis reads
the RTL with its assertions ignored. Every assertion of a unit with a reset
is enabled once the unit has seen a reset: those of the AXI front end, the
link receivers, the profile writer and the slot memory since `5942baa`, those
of the slot start and the search start since `2b5a773`, and the
accumulator's. The two-port SRAM wrapper's collision check, which has no
reset, holds from the start.

<!-- begin generated table: status (flow/scripts/doc_tables.py from runs/figures/run018.json and runs/figures/run019.json) -->

| Target | Specification | Release 1.3, run 018 (`78b427f`) | Release 1.4, run 019 (`1510176`) |
|---|---|---|---|
| core clock, slow corner, sign-off | 7.27 ns, slack >= 0 | partition +0.268 ns, top +0.429 ns | partition +0.268 ns, top +0.324 ns |
| hold, worst mode and corner, sign-off | >= 0 | partition +0.072 ns, top +0.065 ns | partition +0.072 ns, top +0.075 ns |
| flat timing, kit Liberty 0.1.4 (own check) | >= 0 | setup +0.121 ns, hold +0.045 ns | setup +0.121 ns, hold +0.050 ns |
| flat timing, platform Liberty 0.1.3 (own check) | >= 0 | setup +0.268 ns, hold +0.065 ns | setup +0.258 ns, hold +0.075 ns |
| partitions' port registers against the top's core registers, flat (own check) | within 0.3 ns | -0.044 to +0.130 ns slow, +0.002 to +0.099 ns fast | -0.004 to +0.176 ns slow, +0.008 to +0.112 ns fast |
| clock-pin slew, typical corner | at most 150 ps | partition 138.2 ps, top 62.5 ps | partition 138.2 ps, top 80.4 ps |
| frame time | 64 cycles | 64 cycles | 64 cycles |
| die area | partition at most 656,000 um2, top at most 5,320,000 um2 | 649,196 um2 (863 x 752 um), 5,265,186 um2 (3,627 x 1,452 um) | 649,196 um2 (863 x 752 um), 5,265,186 um2 (3,627 x 1,452 um) |
| partition cells | about 15,000 | 14,310 synthesized, 16,924 placed | 14,310 synthesized, 16,924 placed |
| top cells of its own | about 14,000 | 12,123 synthesized, 21,085 placed | 12,129 synthesized, 21,319 placed |
| static IR drop | 1.5% a level | partition 0.113%, top 0.128% | partition 0.113%, top 0.124% |
| power, workload, typical | | partition 12.80 mW, top 79.86 mW | partition 12.80 mW, top 81.27 mW |
| DRC, LVS, antennas (sign-off) | clean | both levels clean | both levels clean |
| antennas by process step (own check) | no marker | both levels 0 markers (partition 1, top 0 diodes from the antenna stage) | both levels 0 markers (one diode each from the antenna stage) |
| mutants | 26 of 30, 14 of 20 in control | partition 27 and 15; top 26 and 18 | partition 27 and 16; top 26 and 18 |
| approved cell list | no instance off the list | both levels pass | both levels pass |

<!-- end generated table: status -->

The table is written by `make doc-tables RELEASE_RUN=019 PREVIOUS_RUN=018`
from `runs/figures/run018.json` and `runs/figures/run019.json`, which `make
run-figures` wrote from each run's build.

## Using it

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench, mutant and coverage checks, the partition flow
through global placement with its constraint and supply checks, `signoff run
--early` on both levels, and the floorplan and scan target check. `.ci/run` on
a clean clone of commit `c4f31d9` passed in 202 seconds here with an empty
`HOME` (7 of 7 steps; 177 seconds at `0c6a92e` on an idle machine).
Sign-off's bench check takes one to three minutes.

`make signoff` rebuilds both levels to GDS, ECOs included, and runs the whole
sign-off of each, then our own checks: `make tones6` (the bench at six tones),
`make fourstate` (no control output unknown after reset, in Icarus),
`make scan-shift` (a pattern through every chain of each level),
`make flat-timing` (both levels flat in OpenSTA, on the kit's Liberty and on
the platform's copy that sign-off reads), `make view-correlation` (the
partition's views against flat timing at every partition pin, failing over
10 ps of optimism), `make clock-window` (the `axi_aclk` lag that flat timing
tolerates, which must contain the required 0 to 0.6 ns), `make
mutant-proofs` (the three top mutants that sign-off cannot decide, proved on
their modules), `make port-trace` (every top port under mutant #24 against
the RTL's over sign-off's twelve runs),
`make clock-pen_processor` (tree latencies after the clock tree stage, and
each partition within 0.3 ns of the top's core registers),
`make check-test-trees` (the `scan_en` and `test_mode` trees of both
routed levels as `8_test_trees` planned them: no net over eight loads and no
repair cell in them), `make reset-steering` (no flop takes a D, enable or
synchronous reset input that an asynchronously asserting reset changes
unless that reset also clears it, on the RTL of the whole design in
function, with the exemptions and their reasons in
`flow/reset_steering.txt`),
`make antenna-strict` (the kit's antenna deck made stricter at run time, so
that a diode protects a gate only from the layer at which it joins the net,
on both levels' GDS), the floorplan and cell checks, and the top's hand-off
Liberty, written by `make handoff-pen_processor` and compared with flat
timing at every port by `make topview-correlation`. The same deck also
runs inside each level's flow, in an antenna stage after the ECO
(`15_antenna` at both levels). It streams the routed database (the top's with its
partitions' layouts), puts a diode at the input pin nearest each gate that
the deck marks (at the top, for a gate inside a partition, on the top's net
at the nearest partition pin), routes those nets again while every other net
keeps its wires, and repeats until the deck finds nothing. After three rounds
with markers left, or on a marker that a diode cannot mend, the stage fails. Flat timing also
measures the clock at every core register and every partition port register,
and fails where a partition's mean is more than 0.3 ns off the core's.
`make test-checks` shows each of our checks failing on a bad input (26
targets; the new and changed ones were seen to fail on their bad inputs
before they were merged. On run 019's layouts 25 of them passed as one run,
and `test-notes-clocks`, which needs the top's hand-off Liberty, passed on
its own after `make release`).
`make signoff` runs in three passes (partition sign-off beside the top's
flow, the top's sign-off, then the own checks), each of which runs even where
an earlier one failed, and the target fails where any failed. It took
2 hours 55 minutes from an empty `build/` in run 018, with development
sessions beside it on the same machine (2 hours 43 minutes in run 016). In
run 019 it took 35 minutes until it was stopped and 1 hour 34 minutes after
its restart on the kept build, beside a second whole run on the same
machine. `make signoff
SIGNOFF_FLAGS=--record` also writes the figures of both levels' runs to
`runs/signoff.csv`; a run whose figures move by more than sign-off's
`record` check allows needs it, and the file is then committed. `make
release` then runs `signoff run --release` on both levels side by side,
`make handoff` and `make handoff-timing`, and fails where any of them failed
(11 minutes in run 016, 16 minutes in run 019). `make worst-paths` writes the run records' table of worst paths by mode and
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
10 ps more slack than flat (it needs the top's hand-off views, which `make
signoff` writes for it).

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

- The views agree with flat timing only as flat timing is built here: the
  flat sessions read each level's SPEF into OpenSTA, which, reading the
  partition's SPEF under each partition instance, keeps only the ground
  capacitance of the partition's part of a net that crosses the boundary
  (8.9 fF of wire on `u_group0/res_magnitude[0]` at slow, where the two
  SPEFs hold 3.9 and 15.3 fF). The flat sessions therefore read the
  partition's SPEF with its coupling grounded, which the timer does anyway
  at its coupling factor of 1; a merged flat SPEF from one extraction was
  not built.
- The views' earliest clock-to-output arcs are still read at half the
  parent's load, a margin for the lumped load. The partition's views read
  up to 0.26 ns less hold slack than flat at slow on the result-link outputs
  (run 019). The top's hand-off Liberty reads up to 1.48 ns less hold slack
  than flat at slow on the AFE control outputs and 10.5 ns less setup slack
  on `axi_aresetn`; neither pessimism was examined. The 0.03 ns of optimism
  that first led to the half load came from the two output faults fixed in
  release 1.3.
- The top's mutant bar is met with no margin: 26 of 30 caught against 26
  (run 019). Four survivors stay in sign-off's count, since sign-off reads
  neither our proofs nor our traces. #9, #20 and #4 change no output, which
  `make mutant-proofs` proves on their modules while sign-off's proof on the
  whole design stops undecided. #24 (partition 0's reset retiming flop
  bypassed) has no proof and no test that catches it: partition 0 enters and
  leaves reset one cycle before the others, which the core reset and the
  output gating hide, and after a reset in mid-slot the original partition
  can write one more word to each accumulator SRAM, which only the
  first-sample rule keeps out of reports. `make port-trace` finds every output
  port of the mutant cycle-identical to the RTL's over all twelve runs of
  sign-off's bench, which is evidence and not a proof.
- `make reset-steering` exempts the AXI front end, with reasons: the AXI
  reset clears the port state at once, and the port state steers the grant
  flops and the load enables of the held address and data, which that reset
  does not clear. One grant flop decides, and a field that may be loaded in
  part is never read, so a write whose grant edge meets the fall of
  `axi_aresetn` is handed over or dropped as a whole. The interface
  document's rule (a write handed over before `axi_aresetn` fell is
  performed) holds only outside that edge's setup window. No simulation
  shows this, and the front end was not changed.
- The sequencer judges a timeout from the cycle at which the partitions'
  done flags arrive, so it repeats the partitions' flush length and the
  link's one register (`FLUSH_CYCLES` in `slot_sequencer.sv` and
  `group_control.sv`). The bench's timeout boundary program covers both
  four and six tones, each cycle on both sides of the cut.
- Two checks of the bench's core reset runs (`reset_axi` and
  `reset_traffic`) still accept results that would mean a transfer held
  through the reset was performed after it (THRESHOLD 0x777 after a core
  reset met its write, or a read of 0x100 or 0x555). The RTL did not
  produce them in instrumented runs, and the program for transfers held
  through a core reset checks that case exactly, but those two checks were
  not tightened.
- The bench's display model was not checked against the line rule for a
  word that carries both an event and the fall of de that starts a window:
  the slot programs avoid restarting a display in mid-frame. The display
  reset program assumes the first heartbeat after a release at the 66th
  `disp_clk` edge, which the interface document does not state.
- The partition's scan enable tree has no repeaters and keeps run 017's
  cell names and load places: with repeaters, and then under new names, two
  clean runs stopped in the partition's ECO (congestion in its incremental
  global route, GRT-0116; then -1.00 ns before the ECO, where run 017 had
  -0.39 ns, and a resizer error, RSZ-0074). The partition's ECO depends on
  cell names through the placement, and its resizer can stop on a net
  whose global route it cannot rebuild; neither was worked on further.
- The SDC drives every input from an `sg13g2_buf_4`, the clock ports
  included, so the `axi_aclk` window that the constraints model sits at that
  buffer's input, about 31 to 80 ps earlier than at the real pins (estimated
  from the figures, not measured). The window that flat timing tolerates
  covers a pin lag of 0 to 0.6 ns with margin (run 017).
- The partition trunks differ by up to 0.18 ns among the four partitions at
  slow (flat, run 015's layouts), since their delay buffers are sized on
  placement estimates.
- Setup repair in the flow still aims 0.3 ns over, which the calibrated
  Metal5 estimate no longer needs.
- The top's electrical repair adds about 5,000 cells, mostly fanout trees on
  the resets and repeaters every 500 um (run 009; the scan enable's and
  `test_mode`'s fanout are planned trees since release 1.3).
- The ECO stages keep the wires of untouched nets, but the top's still
  routes globally in full: its incremental global router stops inside the
  repair with GRT-0703 when the buffer chains are removed (run 013). The
  top's first ECO round mends far clock sinks and then times those clock
  nets on the placement estimate, which left hold paths under its margin in
  runs 014 and 015 that the second round repairs. Mending those sinks in the
  clock tree stage would remove the cause; it was not tried.
- The antenna stage finds a marked gate's pin by distance, not by tracing
  the gate's net; no run has yet had a marker in a standard cell or behind a
  partition pin (run 015's record has the trials).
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
