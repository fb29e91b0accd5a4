# Saumur-VBR

Saumur-VBR is the visibility-buffer tile reader of one shader cluster of a
binning GPU. It takes a tile's visibility runs from the tile store, resolves
each run's bin-local primitive number into draw, instance and primitive,
gives every distinct primitive an 8-bit ordinal in first-appearance order,
writes one ordinal per pixel into a pixel map, and gathers a 64-byte
attribute record per ordinal from the attribute cache for the shader. It is
one flat level, `saumur_vbr`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Routed placement of run route1](doc/images/saumur_vbr_routed.png)

The picture is the routed database of run `route1` (RTL of commit ed4aada):
macros in dark grey, cells coloured by unit (ingest orange, base light
blue, ordinal green, lane 0 yellow, lane 1 red, expand pink, gather blue,
shade purple, registers grey). `doc/images/saumur_vbr_placed.png` is run
`ci2` at global placement.

**Status: not signed off.** Run `route1` reached a routed GDS with no
router markers, and sign-off run `layout2` judged its timing, macros and
routing. One setup endpoint, two hold endpoints, the scan port buffering
and the clock slew at 12 lockup-latch pins fail there, the whole sign-off run has not been made, and RTL
freeze has not been declared. Run `route1` also predates the exact 3:2
floorplan that CI now builds.

## Targets and results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack >= 0 | -32.1 ps, one endpoint (`u_bank7` address), after routing | layout2 on route1, ed4aada | open |
| Hold at FF | >= 0 | -9.1 ps, two `ret_data` port registers | layout2 on route1, ed4aada | open |
| Slew, capacitance, port buffers | Liberty's and the SDC's | two scan-out buffers at 334 and 322 ps against 320; three `test_scan_in` bits unbuffered | layout2 on route1, ed4aada | open |
| Routing on M2 to M7, no marker, open or short | 0 | 0 | layout2 on route1, ed4aada | met |
| Clock-pin slew at TT | <= 60 ps | 84 ps at 12 lockup-latch and nearby clock pins | layout2 on route1, ed4aada | open |
| Port registers against the mean clock arrival | within the clocks check | passed | layout2 on route1, ed4aada | met |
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
| SLVT share | <= 28% of cells | 17.5% at placement | own script on route1's placement | open until routed |
| Static IR drop at full load | <= 2.4% per rail | sign-off `ir` not run | none | open |
| Idle and partial standard-cell power | <= 15% and <= 40% of full | 10.1% and 39.0%, estimates on the placed netlist with estimated parasitics | own script on route1's placement | open |
| Memory BIST on the final netlist | passes | passes on RTL only | func4, ed4aada | open |

Run records and the run table are in `runs/`.

## Closed and open

Closed: the specification (`doc/specification.rst`), the review table
(`doc/design_review.rst`), the protocol models (`doc/protocol_model.rst`),
the RTL of every unit at full size, the testbench and reference model, the
constraints of the three modes, and the flow through global placement with
the designed floorplan, grid and scan chains.

Open: the setup, hold and scan-buffer misses of run `layout2`, to be fixed
by a run from the floorplan with gate cloning off and an ECO stage on the
routed database; the whole sign-off run (gate simulation, equivalence,
structure, power, IR drop, DRC and LVS were not run) and its pending list;
the project's own checks on a routed database; RTL freeze. The port
registers of `attr_data` and `ret_data` lie up to 41 ps from the mean
clock arrival in run `route1`.

The project's own checks (`make own-checks`: scan shift through the eight
chains, a four-state reset simulation, the power ratios and the SLVT
share) pass on run `route1`'s placed database, and each fails on its bad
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
| `make flow` | the whole flow to GDS |
| `make signoff` | the flow and the whole sign-off run |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder outside the checkout.
