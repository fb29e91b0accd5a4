# Saumur-VBR

Saumur-VBR is the visibility-buffer tile reader of one shader cluster of a
binning GPU. It takes a tile's visibility runs from the tile store, resolves
each run's bin-local primitive number into draw, instance and primitive,
gives every distinct primitive an 8-bit ordinal in first-appearance order,
writes one ordinal per pixel into a pixel map, and gathers a 64-byte
attribute record per ordinal from the attribute cache for the shader. It is
one flat level, `saumur_vbr`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Routed placement of run route3](doc/images/saumur_vbr_routed.png)

The picture is the routed database of run `route3`'s base run (RTL of
commit ed4aada, flow of commit 9e25db4): macros in dark grey, cells
coloured by unit (ingest orange, base light blue, ordinal green, lane 0
yellow, lane 1 red, expand pink, gather blue, shade purple, registers
grey). `doc/images/saumur_vbr_placed.png` is run `ci2` at global
placement, and `doc/images/saumur_vbr_ir.png` is the static drop at full
load from sign-off run `full2` (VDD left, VSS right, white none, red the
worst pin at 15.8 mV), drawn by `scripts/ir_picture.py` (`make ir-picture`).

**Status: not signed off.** Sign-off run `full2` judged the routed GDS of
run `route3`'s base run whole, in all three modes, at commit 08feae0 (flow
of commit 9e25db4 for the layout). Of its checks 24 pass, three fail (rtl,
slack, ir) and one is open (clocks). The ir failure and two of the slack
and rtl items are only pending rows that nothing fails under any more:
the drop now passes on both rails. The run wrote `runs/signoff.csv`. The
misses stand in `signoff/pending` with their figures.

Run `route3` answers the misses of the earlier run `full1`: it keeps the
RTL's register names through synthesis, restores the rail vias along the
macros, and its ECO splits slow clock nets and keeps 5 ps of setup in its
delay cells. The ECO stopped in detailed routing on DRT-1231, so `full2`
judged the base run, without the ECO's hold and clock repairs. The rtl
check's three causes are fixed in the flow of commit 9574aa6 and proved on
a floorplan database (run `rtl3`); run `route3` carries only the first of
them. Records: `runs/route3.rst`.

## RTL freeze

The RTL is frozen at commit ed4aada. After freeze an RTL change needs a
reason from a report, a review or a failing test; the fixes of this
session are in the flow's synthesis step, not in the RTL. The frozen RTL
gives the following outline, measured on run `route3`'s base run.

| Figure | Value |
|---|---|
| Die | 264.87 x 176.58 um (3:2), 46,771 um2 |
| Standard cells | 91,519 (taps, fill and macros left out), 12,845 um2 |
| Macros | 14, 13,247 um2 |
| Utilization at placement | 54.58% (run `route3`), 54.53% (flow of 9574aa6, CI) |
| Utilization after routing | 58.51% (cells, taps and macros over the core) |

## Targets and results

Each figure names the run that made it. `full2` is the sign-off run on run
`route3`'s base run (layout flow of commit 9e25db4), at commit 08feae0.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack >= 0 | +1.32 ps (`u_gather/u_bank3/u_ram/addr_in[5]`) | full2 | met |
| Hold at FF | >= 0 | -4.7 ps at `u_shade/shade_attr_address[7]` from `attr_valid`, 5 endpoints (func, bist); -1.7 ps at `u_ingest` SRAM data pins, 4 endpoints (shift) | full2 | open |
| Slew, capacitance, port buffers | Liberty's and the SDC's | met | full2 | met |
| Clocks: propagated tree, edges, port registers | sign-off `clocks` | 75.9 ps clock slew at TT at `u_ingest/current_data[236]`, 11 of 11,931 pins over 60 ps; tree and port skew pass | full2 | open |
| Routing on M2 to M7, no marker, open or short | 0 | no marker, open or short | full2 | met |
| DRC (the flow's KLayout deck) | no new class of marker | passes on 98 of the 486 windows that the check draws; 84,068 markers in 17 rules that stock blocks also break are not judged | full2 | met |
| LVS (metal traced to every pin) | clean | clean | full2 | met |
| Equivalence, final against synthesized netlist | proved | proved | full2 | met |
| Final netlist against the RTL (`rtl` check) | every register and macro input | 98 registers differ (`u_regs`, `u_bist`); macro inputs proved. With the flow of 9574aa6 every point is proved or sampled | full2; rtl3 | open |
| Gate simulation, synthesized and final netlists, BIST run included | every run passes | 20 of 20 items pass | full2 | met |
| Static IR drop at full load, bumps at 50 um | <= 2.4% per rail | VDD 2.26% (at `u_gather/u_bank7/u_ram`), VSS 2.11% | full2 | met |
| Standard-cell power at full load | figure only | 155.6 mW, macros at the locked figures included (estimate) | full2 | measured |
| Idle and partial standard-cell power | <= 15% and <= 40% of full | 9.7% and 36.2% (48.3 mW full, routed netlist, extracted parasitics, TT) | own script on route3 base | met |
| SLVT share | <= 28% of cells | 15.01% | own script on route3 base | met |
| Scan | eight chains, shift through every chain | 8 chains of 1490 flops, 11 lockup latches, shifted on the routed netlist | own script on route3 base | met |
| No unknown control output after reset | four-state simulation | passes | own script, RTL of ed4aada | met |
| Runs per kcycle in a tile | >= 2000 | 2467 | full2 | met |
| Pixels per kcycle in a tile | >= 8000 | 9869 | full2 | met |
| Returns per kcycle in a tile | >= 1000 | 1000 | full2 | met |
| Sustained tile period | <= 300 cycles | 287 | full2 | met |
| Coverage, lines and branches | >= 90% | 99.63% and 99.52% | full2 | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | full2 | met |
| Outline | 3:2, 54% utilization | 1.500, 54.58% at placement | route3 | met |
| Cells | about 50,000 (ceiling 100,000) | 80,782 synthesized, 91,519 routed | full2 | over plan, under ceiling |

Power and IR drop rest on the fakeram models' Liberty and the locked macro
power figures, and paths through the macros on their typical-only timing
views, so those figures are estimates. Run records and the run table are in
`runs/`.

## Closed and open

Closed: the specification (`doc/specification.rst`), the review table
(`doc/design_review.rst`), the protocol models (`doc/protocol_model.rst`),
the RTL of every unit at full size (frozen), the testbench and reference
model, the constraints of the three modes, the flow from RTL to GDS with
the designed floorplan, grid, scan chains and clock tree, the IR drop
(both rails under 2.4% in `full2`), and setup at SS.

Open, each in `signoff/pending`:

- Hold at FF misses by 4.7 ps at five endpoints (the `attr_` port
  registers of `u_shade` and two `u_ingest` SRAM data pins) and by 1.7 ps
  in shift mode. The ECO stage mends exactly these (61 delay cells, +4.1 ps
  of hold before routing), but its detailed routing stopped on DRT-1231
  at a pin it had not touched. `flow/eco.tcl` now clears the named
  instances' wires and routes again; that path has not yet run.
- Eleven register clock pins have edges up to 75.9 ps at TT against 60 ps.
  `flow/eco_clock.tcl` splits the clock nets behind them in the ECO stage
  (six nets in route3's ECO), so this too waits for a routed ECO.
- The `rtl` check finds 98 registers different in run `route3`: Yosys
  recoded `u_regs`' state machine one-hot and moved `u_bist`'s element
  register behind a ROM. Both are fixed in the flow's synthesis step at
  commit 9574aa6; the check on that synthesis (run `rtl3`, floorplan
  database) proves every register, output and macro input, 38 points
  resting on random cycles. A run through layout with that flow
  (`route4`) has reached global routing (setup +20.6 ps, hold -2.85 ps,
  no overflow) and goes on next.

The project's own checks (`make own-checks`) pass on route3's base
database: scan shift through the eight chains, the four-state reset
simulation (on the RTL), the power ratios and the SLVT share. Each was
seen to fail on its bad input (`make own-checks-bad`, on route2's ECO
database; not run again on route3). The four-state simulation runs on copies of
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
