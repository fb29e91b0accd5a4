# Saumur-VBR

Saumur-VBR is the visibility-buffer tile reader of one shader cluster of a
binning GPU. It takes a tile's visibility runs from the tile store, resolves
each run's bin-local primitive number into draw, instance and primitive,
gives every distinct primitive an 8-bit ordinal in first-appearance order,
writes one ordinal per pixel into a pixel map, and gathers a 64-byte
attribute record per ordinal from the attribute cache for the shader. It is
one flat level, `saumur_vbr`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Placement of run ci2](doc/images/saumur_vbr_placed.png)

The picture is run `ci2` at global placement (commit 96b8a69): macros in
dark grey, cells coloured by unit (ingest orange, base light blue, ordinal
green, lane 0 yellow, lane 1 red, expand pink, gather blue, shade purple,
registers grey).

**Status: not signed off.** The design has been taken through global
placement in CI. Clock tree, routing, GDS and the whole sign-off run are
open, and RTL freeze has not been declared.

## Targets and results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack >= 0 | -48.9 ps at global placement, before resizing | ci2, 96b8a69 | open |
| Hold at FF | >= 0 | not run | none | open |
| Runs per kcycle in a tile | >= 2000 | 2467 | func4, ed4aada | met |
| Pixels per kcycle in a tile | >= 8000 | 9869 | func4, ed4aada | met |
| Returns per kcycle in a tile | >= 1000 | 1000 | func4, ed4aada | met |
| Sustained tile period | <= 300 cycles | 287 | func4, ed4aada | met |
| No macro enabled without an access | every macro, every run | reads and writes checked against the model's counts in every run | func4, ed4aada | met |
| Coverage, lines and branches | >= 90% | 99.6% and 99.5% | func4, ed4aada | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | func4, ed4aada | met |
| Outline | 3:2, 54% utilization | 1.500, 54.56% (264.87 x 176.58 um) | ci2, 96b8a69 | met at placement |
| Full scan | eight chains | 8 chains of 1490 to 1491 flops, 11 lockup latches | ci2, 96b8a69 | met at placement |
| Cells | about 50,000 (ceiling 100,000) | 80,830 synthesized | ci2, 96b8a69 | over plan, under ceiling |
| SLVT share | <= 28% of cells | 17.3% at placement | place48, 748625a | open until routed |
| Static IR drop at full load | <= 2.4% per rail | not run | none | open |
| Idle and partial standard-cell power | <= 15% and <= 40% of full | not run | none | open |
| Memory BIST on the final netlist | passes | passes on RTL only | func4, ed4aada | open |

Run records and the run table are in `runs/`.

## Closed and open

Closed: the specification (`doc/specification.rst`), the review table
(`doc/design_review.rst`), the protocol models (`doc/protocol_model.rst`),
the RTL of every unit at full size, the testbench and reference model, the
constraints of the three modes, and the flow through global placement with
the designed floorplan, grid and scan chains.

Open: clock tree, routing and GDS; the whole sign-off run; the project's
own scripts for scan shift, four-state simulation, power ratios and SLVT
share; RTL freeze.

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
| `make flow` | the whole flow to GDS |
| `make signoff` | the flow and the whole sign-off run |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder outside the checkout.
