# Saumur-VBR

Saumur-VBR is the visibility-buffer tile reader of one shader cluster of a
binning GPU. It takes a tile's visibility runs from the tile store, resolves
each run's bin-local primitive number into draw, instance and primitive,
gives every distinct primitive an 8-bit ordinal in first-appearance order,
writes one ordinal per pixel into a pixel map, and gathers a 64-byte
attribute record per ordinal from the attribute cache for the shader. It is
one flat level, `saumur_vbr`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Routed placement of run route2 after its ECO](doc/images/saumur_vbr_routed.png)

The picture is the routed database of run `route2` after its ECO stage
(RTL of commit ed4aada, flow of commit d2dcd9b): macros in dark grey, cells
coloured by unit (ingest orange, base light blue, ordinal green, lane 0
yellow, lane 1 red, expand pink, gather blue, shade purple, registers
grey). `doc/images/saumur_vbr_placed.png` is run `ci2` at global
placement, and `doc/images/saumur_vbr_ir.png` is the static drop at full
load from sign-off run `full1` (VDD left, VSS right, white none, red the
worst pin at 21.9 mV), drawn by `scripts/ir_picture.py` (`make ir-picture`).

**Status: not signed off.** Sign-off run `full1` judged the routed GDS of
run `route2` whole, in all three modes, at commit d2dcd9b. Of its checks
24 pass and four fail (rtl, slack, clocks and ir). Frozen, antenna,
rebuilt, levels, faults and record had nothing to judge, and the run wrote
`runs/signoff.csv`. The misses stand in `signoff/pending` with their
figures.

Run `route3` (flow of commit 9e25db4) answers full1's misses: it keeps the
RTL's register names through synthesis, restores the rail vias along the
macros, splits slow clock nets in the ECO and keeps 5 ps of setup in the
ECO's delay cells. Its base run and ECO are recorded in
`runs/route3.rst`; until its whole sign-off run is in, the figures below
are full1's. The rtl check's three causes are fixed in the flow of commit
9574aa6 and proved on a floorplan database (run `rtl3`); run `route3`
carries only the first of them.

## RTL freeze

The RTL is frozen at commit ed4aada. After freeze an RTL change needs a
reason from a report, a review or a failing test. The frozen RTL gives the
following outline, measured on run `route2` after its ECO stage.

| Figure | Value |
|---|---|
| Die | 264.87 x 176.58 um (3:2), 46,771 um2 |
| Standard cells | 91,302 (taps, fill and macros left out), 12,828 um2 |
| Macros | 14, 13,247 um2 |
| Utilization at placement | 54.56% (run `ci2`) |
| Utilization after routing | 58.48% (cells, taps and macros over the core) |

## Targets and results

Each figure names the run that made it. `full1` is the sign-off run on run
`route2` after its ECO stage, with the flow of commit d2dcd9b.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack >= 0 | -0.78 ps at `u_shade/attr_valid_q`, 3 endpoints, 1.9 ps in all (func and bist) | full1 | open |
| Hold at FF | >= 0 | met in every mode | full1 | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's | met | full1 | met |
| Clocks: propagated tree, edges, port registers | sign-off `clocks` | 61.6 ps clock slew at TT at one pin (`u_lane0/desc_read_data[197]`) against 60 ps; the rest pass | full1 | open |
| Routing on M2 to M7, no marker, open or short | 0 | no marker, open or short | full1 | met |
| DRC (the flow's KLayout deck) | no new class of marker | passes on 98 of the 486 windows that the check draws; 83,800 markers in 16 rules that stock blocks also break are not judged | full1 | met |
| LVS (metal traced to every pin) | clean | clean | full1 | met |
| Equivalence, final against synthesized netlist | proved | proved | full1 | met |
| Final netlist against the RTL (`rtl` check) | every register and macro input | 468 registers and 2 macro inputs differ | full1 | open |
| Gate simulation, synthesized and final netlists, BIST run included | every run passes | 20 of 20 items pass | full1 | met |
| Static IR drop at full load, bumps at 50 um | <= 2.4% per rail | VDD 2.25%, VSS 3.13% (21.9 mV at a `u_ordinal` clock buffer) | full1 | open |
| Standard-cell power at full load | figure only | 155.15 mW, macros at the locked figures included (estimate) | full1 | measured |
| Idle and partial standard-cell power | <= 15% and <= 40% of full | 9.6% and 36.2% (48.0 mW full, routed netlist, extracted parasitics, TT) | own script on route2 ECO | met |
| SLVT share | <= 28% of cells | 15.02% | own script on route2 ECO | met |
| Scan | eight chains, shift through every chain | 8 chains of 1490 to 1491 flops, 11 lockup latches, shifted on the routed netlist | own script on route2 ECO | met |
| No unknown control output after reset | four-state simulation | passes | own script, RTL of ed4aada | met |
| Runs per kcycle in a tile | >= 2000 | 2467 | func4, ed4aada | met |
| Pixels per kcycle in a tile | >= 8000 | 9869 | func4, ed4aada | met |
| Returns per kcycle in a tile | >= 1000 | 1000 | func4, ed4aada | met |
| Sustained tile period | <= 300 cycles | 287 | func4, ed4aada | met |
| Coverage, lines and branches | >= 90% | passes (3 of 3 items) | full1 | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | full1 | met |
| Outline | 3:2, 54% utilization | 1.500, 54.56% at placement | ci2, 96b8a69 | met |
| Cells | about 50,000 (ceiling 100,000) | 80,816 synthesized, 91,302 routed | full1 | over plan, under ceiling |

Power and IR drop rest on the fakeram models' Liberty and the locked macro
power figures, and paths through the macros on their typical-only timing
views, so those figures are estimates. Run records and the run table are in
`runs/`.

## Closed and open

Closed: the specification (`doc/specification.rst`), the review table
(`doc/design_review.rst`), the protocol models (`doc/protocol_model.rst`),
the RTL of every unit at full size (frozen), the testbench and reference
model, the constraints of the three modes, the flow from RTL to GDS with
the designed floorplan, grid, scan chains and clock tree, and the routed
ECO stage.

Open, each in `signoff/pending`:

- Setup at SS misses by 0.78 ps at three `u_shade` registers that sample
  `attr_valid` and `attr_addr`. They hang on a clock leaf whose long input
  wire gives it nearly the same delay at both corners, so they are clocked
  42 ps early at SS and 64 ps late at FF against the mean arrival, and the
  ECO's hold delay cells took all but 2 ps of their setup slack, which
  routing then used up. The next ECO keeps 5 ps of setup, or the leaf is
  fed by a repeater.
- The VSS drop is 3.13% against 2.4%, at the pins of the largest clock
  buffers, where the M1 rails carry their current to the grid.
- One clock pin (`u_lane0/desc_read_data[197]`) has a 61.6 ps edge at TT
  against 60 ps. The 84 ps edges at the lockup latches of run `route1`
  are gone.
- The `rtl` check finds 468 of 11,939 registers whose next state differs
  from the RTL, all in element 1 of unpacked arrays written in a loop
  (`u_base.base_table`, `u_base.select_q`, `u_gather.queue_entry`), and two
  macro address pins. The cause is not yet found. Equivalence of the final
  and synthesized netlists passes, and so does every gate-simulation run on
  both. A front-end fault of this kind was met before (see
  `runs/function_checks.rst`), so the synthesized netlist is the first
  suspect.

The project's own checks (`make own-checks`) pass on the routed ECO
database: scan shift through the eight chains, the four-state reset
simulation, the power ratios and the SLVT share. Each fails on its bad
input (`make own-checks-bad`). The four-state simulation runs on copies of
the macro models without their access counters, which Icarus cannot read.

## Building

The tools needed are the machine's `signoff` command (sign-off is only what
it passes), OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Python 3, and `rumur` for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, flow to global placement, early sign-off, floorplan check (`.ci/run` calls it) |
| `make check` | lock, design, bench, coverage and mutants |
| `make place` | synthesis, floorplan and global placement into `build/flow` |
| `make flow` | the whole flow to GDS: the base run, then the ECO stage on its routed database |
| `make signoff` | the flow and the whole sign-off run |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder outside the checkout.
