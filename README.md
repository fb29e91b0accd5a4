# Saumur-VBR

Saumur-VBR is the visibility-buffer tile reader of one shader cluster of a
binning GPU. It takes a tile's visibility runs from the tile store, resolves
each run's bin-local primitive number into draw, instance and primitive,
gives every distinct primitive an 8-bit ordinal in first-appearance order,
writes one ordinal per pixel into a pixel map, and gathers a 64-byte
attribute record per ordinal from the attribute cache for the shader. It is
one flat level, `saumur_vbr`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Routed placement of run route5](doc/images/saumur_vbr_routed.png)

The picture is the routed database of run `route5`'s base run (RTL of
commit ed4aada, flow of commit 2413447): macros in dark grey, cells
coloured by unit (ingest orange, base light blue, ordinal green, lane 0
yellow, lane 1 red, expand pink, gather blue, shade purple, registers
grey). `doc/images/saumur_vbr_placed.png` is run `ci2` at global
placement, and `doc/images/saumur_vbr_ir.png` is the static drop at full
load from sign-off run `full3` (VDD left, VSS right, white none, red the
worst pin), drawn by `scripts/ir_picture.py` (`make ir-picture`).

**Status: not signed off.** Sign-off run `full3` judged the routed GDS of
run `route5`'s base run whole, in all three modes, at commit 25bbeff
(layout of the flow of commit 2413447). Of its checks 24 pass; slack fails at one scan output in
shift mode, rtl fails only on a pending row that nothing fails under any
more, and clocks is open at one clock pin 0.8 ps over its slew limit. The run wrote
`runs/signoff.csv`. What is still missed stands in `signoff/pending` with
its figures.

Run `route5` takes the synthesis of commit 9574aa6, which keeps every RTL
register name, through a redesigned clock tree: leaves of at most 12 sinks
within 20 um, and a clock buffer of its own beside each SRAM clock pin
(the SRAM pins hung on register leaves were the cause of the 75.9 ps
clock slew of run `full2`). Its base run routed with no violation and
its final report reads setup +27.7 ps and hold +3.5 ps, so no ECO was run
on it. Records: `runs/route5.rst`.

## RTL freeze

The RTL is frozen at commit ed4aada. After freeze an RTL change needs a
reason from a report, a review or a failing test. The outline is fixed in
the flow (`flow/floorplan.py`) and held by `scripts/check_floorplan.py`.

| Figure | Value |
|---|---|
| Die | 264.87 x 176.58 um (3:2), 46,771 um2 |
| Standard cells | 90,656 (taps, fill, decap and macros left out) |
| Macros | 14, 13,247 um2 |
| Utilization at placement | 54.53% (run `route5`), 54.54% (CI at commit 2413447) |
| Utilization after routing | 58.34% (cells, taps and macros over the core) |

## Targets and results

Each figure names the run that made it. `full3` is the sign-off run on run
`route5`'s base run (layout flow of commit 2413447), at commit 25bbeff.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack >= 0 | +29.9 ps (`run_valid` to `u_ingest/held_data[230]`), func and bist | full3 | met |
| Hold at FF | >= 0 | +3.9 ps (`attr_valid` to `u_shade/shade_attr_address[7]`), func and bist; +11.9 ps in shift | full3 | met |
| Scan ports in shift, tester timing 0 to 4 ns | slack >= 0 | `test_scan_out[7]` misses setup by 3.30 ns: chain 7 ends on a `pclk` flip-flop, and the 909 ps bound of the `pclk` to `clk` crossing applies to it | full3 | open |
| Slew, capacitance, port buffers | Liberty's and the SDC's | met | full3 | met |
| Clocks: propagated tree, edges, port registers | sign-off `clocks` | 60.8 ps clock slew at TT at `u_regs/base_write`, 1 of 11,926 pins over 60 ps (full2: 75.9 ps, 11 pins); tree and port skew pass | full3 | open |
| Routing on M2 to M7, no marker, open or short | 0 | no marker, open or short | full3 | met |
| DRC (the flow's KLayout deck) | no new class of marker | 0 violations; 83,993 markers in rules that stock blocks also break are not judged | full3 | met |
| LVS (metal traced to every pin) | clean | clean | full3 | met |
| Equivalence, final against synthesized netlist | proved | proved | full3 | met |
| Final netlist against the RTL (`rtl` check) | every register and macro input | every output, clock, reset and macro input proved; 11,892 of 11,930 register next states proved, the rest equal in 64 random runs | full3 | met |
| Gate simulation, synthesized and final netlists, BIST run included | every run passes | 20 of 20 items pass | full3 | met |
| Static IR drop at full load, bumps at 50 um | <= 2.4% per rail | VDD 2.25% (at `u_gather/u_bank7/u_ram`), VSS 2.00% | full3 | met |
| Standard-cell power at full load | figure only | 155.0 mW, macros at the locked figures included (estimate); clock 17.7 mW | full3 | measured |
| Idle and partial standard-cell power | <= 15% and <= 40% of full | 9.5% and 36.2% (47.8 mW full, clock 17.7 mW full and 2.65 mW idle; route3: 17.98 and 2.80) | own script on route5 base | met |
| SLVT share | <= 28% of cells | 13.83% | own script on route5 base | met |
| Scan | eight chains, shift through every chain | 8 chains of 1489 or 1490 flops, 11 lockup latches, shifted on the routed netlist | own script on route5 base | met |
| No unknown control output after reset | four-state simulation | passes | own script, RTL of ed4aada | met |
| Runs per kcycle in a tile | >= 2000 | 2467 | full3 | met |
| Pixels per kcycle in a tile | >= 8000 | 9869 | full3 | met |
| Returns per kcycle in a tile | >= 1000 | 1000 | full3 | met |
| Sustained tile period | <= 300 cycles | 287 | full3 | met |
| Coverage, lines and branches | >= 90% | passes | full3 | met |
| Mutants caught | 26 of 30, 14 of 20 | passes | full3 | met |
| Outline | 3:2, <= 46,800 um2 | 264.87 x 176.58 um, 46,771 um2, 1.500 | full3 | met |
| Cells | about 50,000 (ceiling 100,000) | 80,952 synthesized, 90,656 routed; the plan is corrected in the specification, section 11.5 | full3 | over plan, under ceiling |

Power and IR drop rest on the fakeram models' Liberty and the locked macro
power figures, and paths through the macros on their typical-only timing
views, so those figures are estimates. Run records and the run table are in
`runs/`, the power reports in `runs/power.rst`.

## Closed and open

Closed: the specification with its physical plan (`doc/specification.rst`,
section 11), the review table (`doc/design_review.rst`), the protocol
models (`doc/protocol_model.rst`), the RTL of every unit at full size
(frozen), the testbench and reference model, the constraints of the three
modes, the flow from RTL to GDS with the designed floorplan, grid, scan
chains and clock tree, and, in run `full3`: setup and hold in every mode
but the one scan output below, clock slew, the rtl check and IR drop.

Open:

- The scan output `test_scan_out[7]` in shift mode (three pending rows,
  one per corner): chain 7 ends on a `pclk` flip-flop of `u_regs`, whose
  path to the port is bounded by the 909 ps `pclk` to `clk` crossing
  while the tester strobes 4 ns ahead of the `clk` edge. The chain's end
  or the port's reference in shift mode must change.
- Clock slew: one register clock pin at 60.8 ps against 60 ps at TT
  (three pending rows, one per mode). The ECO stage's clock-net split
  (`flow/eco_clock.tcl`) has not run on this base run.
- The rtl check passes, but its pending row was still in the list during
  `full3`; the row is removed.
- The reset sweep (`+test=reset_sweep` of the testbench) misses on the
  RTL: with `rst_n` asserted in 180 of 198 points of an APB handshake, an
  access whose setup edge is the first `pclk` edge after the `clk` logic
  leaves reset is served, where the specification says it completes with
  `pslverr` (`u_regs` sees an access one `pclk` edge after its setup edge).
  Either the RTL or the specification's wording must change. The sweep is
  kept in the testbench but not yet in the bench's run list, because a
  failing run also stops the coverage and mutant checks (run `check5`).
- The hold repair after the tree still ends at its 5% limit (RSZ-0064):
  it stalls on port registers of `u_shade` whose setup slack leaves no
  room at the flip-flop, and the 25 ps hold margin puts a delay cell on
  most scan chain links (`runs/route5.rst`).
- Hand-off views are not committed and release 1.0 is not made.

The project's own checks (`make own-checks`) pass on route5's base
database: scan shift through the eight chains, the four-state reset
simulation (on the RTL), the power ratios and the SLVT share. Each was
seen to fail on its bad input (`make own-checks-bad`, on route2's ECO
database; not run again since). The four-state simulation runs on copies
of the macro models without their access counters, which Icarus cannot
read.

## Hand-off views

`make handoff HANDOFF_RESULTS=build/flow/results/asap7/saumur_vbr/base`
writes into `build/handoff` the GDS, the abstract LEF, Liberty models at
the slow and fast corners, the netlists with and without supply pins, the
SPEF and the SDC of each mode (`doc/integration.rst`). It ran on run
`route5`'s base run and its cross-checks passed. The LEF and Liberty
models are not committed yet, so sign-off does not yet hold them to the
layout (`[[rebuilt]]`), and release 1.0 has not been made.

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
| `make handoff` | the hand-off views of a routed database |
| `make power-reports` | standard-cell power at full, partial and idle load, by group |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder outside the checkout.
