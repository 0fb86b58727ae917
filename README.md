# Glandon-PEN

Glandon-PEN is the active pen processor of a touch-display controller. It takes
samples from four analog front ends of 32 electrodes each, demodulates four pen
tones on every electrode, finds the tip and ring positions to 1/64 of the
electrode pitch and the tilt, decodes the pen's data packets with CRC-16, and
sends 64-bit reports. Software reaches it over AXI4-Lite, and the display's
100-bit pixel bus passes through it. It is built on IHP SG13G2 with the
foundry's approved cell subset at 137.5 MHz, as four hardened `channel_group`
partitions under the `pen_processor` top, with 11 SRAMs.

<img src="runs/pictures/pen_processor_placed.png" width="600" alt="pen_processor after detailed placement">

The top after detailed placement: the four partitions along the south edge,
the three SRAMs along the north edge, the top's logic in the band between.

**Status: not signed off.** Both levels are synthesized at full size and placed
on the designed floorplan. The clock trees, routing, GDS and the whole sign-off
run are the next work. The figures below come from commit `1431d17` unless a
row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner, placed, ideal clocks | 7.27 ns, WNS >= 0 | partition +0.70 ns, top -0.073 ns | [first placement](runs/003_first_placement.rst) |
| AXI clock / display clock, placed | 14.54 / 13.33 ns | +2.85 / +3.53 ns slack | [first placement](runs/003_first_placement.rst) |
| frame time | 64 cycles | see bench | bench `workload` |
| partition cells | about 15,000 | 14,308 (13,390 flat) | [first synthesis](runs/001_first_synthesis.rst) |
| top cells of its own | about 14,000 | 11,983 | [first synthesis](runs/001_first_synthesis.rst) |
| partition utilization | 52% | 51.9% (67.0% with SRAMs) | [first placement](runs/003_first_placement.rst) |
| channels between partitions | at most 40 um | 39.84 um | floorplan check |
| outline | about 2.5:1 | 3,428 x 1,372 um (2.50:1) | floorplan check |
| approved cell list | no instance off the list | both synthesized netlists pass | `make ci-flow` |
| static IR drop | 3% per rail (1.5% a level) | not yet run | |
| DRC, LVS, antennas | clean | not yet run | |

## Using it

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench and mutant checks, the partition flow through
global placement with its constraint and supply checks, `signoff run --early` on
both levels, and the floorplan and scan target check.

`make place-channel_group place-pen_processor` builds both levels through
detailed placement under `build/`. Make `build` a link to a folder outside the
checkout first if it should survive a fresh clone. Each stage reruns only when
the content of its inputs changes.

Tools needed, all installed on the build machine: `signoff` (the project's
sign-off command, which judges every result; only its SIGNOFF PASS signs the
block off), yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

## Contents

| Folder | What |
|---|---|
| `doc/` | [specification](doc/specification.rst) (the plan), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst) |
| `rtl/` | SystemVerilog: `common` wrappers and package, `channel_group`, `pen_processor` |
| `model/` | bit-exact reference model package |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, pins, grid, scan, placement and check scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | [run table](runs/index.rst) and records |
| `tests/cases/` | inputs that the project writes for its own tests |

## Open items

- Clock trees, routing, fill and GDS at both levels, and the first whole
  sign-off run.
- The flat timing run across the hierarchy, the scan shift simulation and the
  four-state simulation.
