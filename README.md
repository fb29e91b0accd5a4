# Saumur-VBR

Saumur-VBR is the visibility-buffer tile reader of one shader cluster of a
binning GPU. It takes a tile's visibility runs from the tile store, resolves
each run's bin-local primitive number into draw, instance and primitive,
gives every distinct primitive an 8-bit ordinal in first-appearance order,
writes one ordinal per pixel into a pixel map, and gathers a 64-byte
attribute record per ordinal from the attribute cache for the shader. It is
one flat level, `saumur_vbr`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Routed placement of run eco5](doc/images/saumur_vbr_routed.png)

The picture is the signed-off database, run `eco5` (route5's base run
with the ECO of commit 81c257d): macros in dark grey, cells coloured by
unit (ingest orange, base light blue, ordinal green, lane 0 yellow, lane
1 red, expand pink, gather blue, shade purple, registers grey).
`doc/images/saumur_vbr_placed.png` is run `ci2` at global placement, and
`doc/images/saumur_vbr_ir.png` is the static drop at full load from
sign-off run `full4` (VDD left, VSS right, white none, red the worst pin),
drawn by `scripts/ir_picture.py` (`make ir-picture`).

**Status: signed off, release 1.0.** Sign-off run `full4` judged the
routed GDS of run `eco5` whole, in all three modes, from a clean checkout
of commit 81c257d, and gave SIGNOFF PASS (27 checks pass; lock, frozen,
antenna, rebuilt, levels, faults and record not applicable there). Its
figures are in `runs/signoff.csv` and in the table below. The release run
`release1` on the same database, at commit 88f6d19, also passed, with the
lock, the committed views and the record compared (Release 1.0).

The signed-off layout was not made by one command from a clean checkout.
Run `route5`'s base run took the synthesis and placement of run `route4`
(flow of commit 9574aa6) and the tree onward from the flow of commit
2413447; the ECO (`eco5`) is that of commit 81c257d, which changed only
threshold flavours. `make signoff` from a clean checkout of commit 5a7fec0
(run `route6`) rebuilt everything with the flow as committed, and its base
run came out worse than route5's: hold -13.45 ps at FF, 33 slew misses in
`u_ingest` and a register clock pin at 71.2 ps at TT. Its ECO needs new
cells and a reroute and has not been run, so a PASS from one `make
signoff` on a clean checkout is still open (`runs/route6.rst`).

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

Each figure names the run that made it. `full4` is the sign-off run on run
`eco5`, at commit 81c257d.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack >= 0 | +21.5 ps, func and bist | full4 | met |
| Hold at FF | >= 0 | +6.2 ps, func and bist; +11.9 ps in shift | full4 | met |
| Scan ports in shift, tester timing 0 to 4 ns | slack >= 0 | shift setup +484 ps; each scan port timed against the clock of its chain's end register | full4 | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's | met | full4 | met |
| Clocks: propagated tree, edges, port registers | sign-off `clocks` | 58.9 ps worst clock pin slew at TT; skew 111 ps; port skew 39 ps | full4 | met |
| Routing on M2 to M7, no marker, open or short | 0 | no marker, open or short | full4 | met |
| DRC (the flow's KLayout deck) | no new class of marker | 0 violations; 83,993 markers in rules that stock blocks also break are not judged | full4 | met |
| LVS (metal traced to every pin) | clean | clean | full4 | met |
| Equivalence, final against synthesized netlist | proved | proved | full4 | met |
| Final netlist against the RTL (`rtl` check) | every register and macro input | passes | full4 | met |
| Gate simulation, synthesized and final netlists, BIST run included | every run passes | 20 of 20 items pass | full4 | met |
| Static IR drop at full load, bumps at 50 um | <= 2.4% per rail | VDD 2.25% (15.74 mV), VSS 2.00% (14.00 mV) | full4 | met |
| Standard-cell power at full load | figure only | 155.0 mW, macros at the locked figures included (estimate); clock 17.7 mW | full4 | measured |
| Idle and partial standard-cell power | <= 15% and <= 40% of full | 9.5% and 36.2% (47.8 mW full, clock 17.7 mW full and 2.65 mW idle) | own script on eco5 | met |
| SLVT share | <= 28% of cells | 13.83% (12,536 of 90,656) | own script on eco5 | met |
| Scan | eight chains, shift through every chain | 8 chains of 1489 or 1490 flops, 11 lockup latches, shifted on the routed netlist | own script on eco5 | met |
| No unknown control output after reset | four-state simulation | passes | own script, RTL of ed4aada | met |
| Runs per kcycle in a tile | >= 2000 | 2467 | full4 | met |
| Pixels per kcycle in a tile | >= 8000 | 9869 | full4 | met |
| Returns per kcycle in a tile | >= 1000 | 1000 | full4 | met |
| Sustained tile period | <= 300 cycles | 287 | full4 | met |
| Coverage, lines and branches | >= 90% | 99.6% and 99.5% | full4 | met |
| Mutants caught | 26 of 30, 14 of 20 | 100% | full4 | met |
| Outline | 3:2, <= 46,800 um2 | 264.87 x 176.58 um, 46,771 um2, 1.500 | full4 | met |
| Cells | about 50,000 (ceiling 100,000) | 80,952 synthesized, 90,656 routed; the plan is corrected in the specification, section 11.5 | full4 | over plan, under ceiling |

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
chains and clock tree, an ECO stage that trims by threshold flavour and
keeps the routing where that closes, the hand-off views, and sign-off of
run `eco5` in run `full4`.

Open:

- One `make signoff` from a clean checkout does not yet give SIGNOFF PASS.
  It rebuilds from synthesis with the committed flow (run `route6`), whose
  base run misses hold by 13.45 ps, has 33 slew misses in `u_ingest` and a
  register clock pin at 71.2 ps at TT (`u_gather/attr_word[128]`, a long
  leaf of the `u_gather` gated tree). The flavour trims close its timing
  (setup +10.35 ps, hold +0.77 ps) but not the clock pin or the slews,
  which need the ECO's new cells and a reroute (not run). The tree must be
  fixed at its cause so that the base run needs no such ECO.
- The hold repair after the tree still ends at its 5% area limit
  (RSZ-0064) on the `attr_` port registers of `u_shade`, in route5 and in
  route6: the short path from `attr_valid` and the long one from
  `attr_addr` share their last gates, and the registers sit on a late leaf
  (47.6 ps of leaf delay at FF in route6).
- The clock gate `u_gather/u_gate/u_icg` sees 102.3 ps at its own clock
  pin at TT in eco5 (72.2 ps in route6). Sign-off's limit is on the pins
  that it drives, which meet it.
- The reset sweep (`+test=reset_sweep`, `make -f tb/reset_sweep.mk
  reset-sweep`) misses 179 of 227 points on the frozen RTL, so it is not
  in the bench's run list. The cause is in `u_regs`: the APB inputs are
  registered, so the side decides on an access one `pclk` edge after its
  setup edge, and by then its synchronized copy of the `clk` reset may
  already have fallen. An access that starts while the APB side still sees
  the `clk` reset is then served, where the specification (section 7)
  requires `pslverr`. Keeping the reset view of the setup cycle in one
  more register, and refusing on either, passes the sweep (0 misses) and
  the bench on the RTL. The change is not in the frozen RTL of the
  signed-off layout; it needs a new run from synthesis.
- The full-load window of the bench has both lanes busy with a return and
  an attribute read in 989 of its 1,434 cycles (`bench_full_load_busy_cycles`),
  so it is not full load in every cycle as the specification defines it.

The project's own checks (`make own-checks`) pass on eco5's database:
scan shift through the eight chains, the four-state reset simulation (on
the RTL), the power ratios and the SLVT share. `make power-reports` on
eco5 had finished only its full-load analysis when these figures were
written, so the power reports in `runs/power.rst` are still those of run
route3. Each own
check was seen to fail on its bad input (`make own-checks-bad`, on
route2's ECO database; not run again since). The four-state simulation
runs on copies of the macro models without their access counters, which
Icarus cannot read.

## Hand-off views

`make handoff` writes into `build/handoff`, from the routed database of
the ECO stage, the GDS, the abstract LEF, Liberty models at the slow and
fast corners (one session a corner), the netlists with and without supply
pins, the SPEF and the SDC of each mode (`doc/integration.rst`). It ran on
run `eco5` and its cross-checks passed. The LEF and the two Liberty models
are committed in `views/` (`make handoff-views`), each naming its
generator, and sign-off holds them to the layout under `[[rebuilt]]`;
`make signoff` builds them before its run.

## Release 1.0

Release 1.0 is commit 88f6d19 (tag `release-1.0`): the layout of run
`eco5`, the views in `views/`, and the sign-off record of run `full4` in
`runs/signoff.csv`. The release run, `signoff run signoff/saumur_vbr.toml
--release` from a clean checkout of that commit (run `release1`), gave:

```
PASS  lock         2 of 2 items passed, 0 s
PASS  rebuilt      3 of 3 items passed, 2 s
PASS  gatesim      20 of 20 items passed, 2268 s
PASS  clocks       24 of 24 items passed, 2301 s
PASS  record       37 of 37 items passed, 0 s
SIGNOFF PASS saumur_vbr: 30 passed; not applicable: frozen, antenna, levels, faults
```

Its memory BIST lines on the final netlist, each of the 14 macros named,
are kept in `runs/release1.rst`. `make handoff` ran on the same database
before the release run and its cross-checks passed. The release was not
built by one `make signoff` from a clean checkout (see Status).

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
| `make signoff` | the flow, the hand-off views and the whole sign-off run, which records `runs/signoff.csv`, then the own checks |
| `make handoff` | the hand-off views of a routed database |
| `make power-reports` | standard-cell power at full, partial and idle load, by group |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder outside the checkout. The base run and
the ECO keep a stamp of their inputs' content (`scripts/stamp.py`), so a
fresh checkout whose inputs match keeps them whatever the files' dates.
