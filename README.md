# Saumur-VBR

Saumur-VBR is the visibility-buffer tile reader of one shader cluster of a
binning GPU. It takes a tile's visibility runs from the tile store, resolves
each run's bin-local primitive number into draw, instance and primitive,
gives every distinct primitive an 8-bit ordinal in first-appearance order,
writes one ordinal per pixel into a pixel map, and gathers a 64-byte
attribute record per ordinal from the attribute cache for the shader. It is
one flat level, `saumur_vbr`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Routed placement of run route11](doc/images/saumur_vbr_routed.png)

The picture is run `route11` after its ECO stage (sign-off run `full14`):
macros in dark grey, cells coloured by unit (ingest orange, base light
blue, ordinal green, lane 0 yellow, lane 1 red, expand pink, gather blue,
shade purple, registers grey), and the 77 spare cell groups in black.
`doc/images/saumur_vbr_placed.png` is run `ci2` at global placement, and
`doc/images/saumur_vbr_ir.png` is the static drop at full load from
sign-off run `full14` (VDD left, VSS right, white none, red the worst pin),
drawn by `scripts/ir_picture.py` (`make ir-picture`).

**Status: release 1.4 is signed off: `make signoff THREADS=14` on run
`route11` at commit 610960a (sign-off run `full14`) gave SIGNOFF PASS in
all three modes (29 checks pass; frozen, antenna, levels, faults and record
not applicable), and the own checks passed on the same database. Setup
at SS is +11.81 ps and hold at FF +9.43 ps in every mode, above the
targets of +10 ps and +6 ps that release 1.3 set for a chip's flat
timing. The release run of release 1.4 has not been run (Releases,
below).**

Release 1.4 changes the RTL in three places, each with a bench test that
fails on the RTL before it (`make bench-before-mend`):

- a rising edge of `test_bist_en` starts BIST only while `ENABLE` is 0 and
  the block is idle, and a refused edge clears the BIST results
  (specification 9, interface datasheet 8.3, cases C26 and C27, review
  rows R17 to R19). Release 1.3 started BIST on an edge in any state
  outside a run, so a tile in flight was lost;
- `u_shade` counts an `attr_release` pulse only from the cycle of the
  tile's first pixel word transfer (datasheet 5.3, case C19, review row
  R21). Release 1.3 took a pulse in the cycles between a tile's start and
  its first pixel word as that tile's release, and every later tile then
  ended at its `pix_last`;
- `test_bist_en` is timed for setup and hold against `clk` with a 590 ps
  input budget in the func and bist modes, in place of a constant, so
  that the hand-off models carry its arcs (integration notes 4.2, review
  row R22, `scripts/bist_pin_timing.py`).

Release 1.4 is a new layout of these sources, run `route11`: `make flow`
in a clean clone of commit 0beb06a with an empty build folder, 10 threads
(`NUM_CORES` in `flow/config.mk`), and then the ECO stage again at commit
b7c0e5e, which repairs slew, capacitance and fanout misses that the stage
had kept (106 scan enable pins over the slew limit in sign-off run
`full13`, `runs/route11.rst`). The metal-only ECO of release 1.3's
layout that was tried first for the pin start did not route clean (run
records `runs/bistpin1.rst`); its patch, scripts and sign-off
configuration stay in `eco/`, outside the build and CI, and run at commit
24bd822. The outline is fixed in the flow (`flow/floorplan.py`) and held
by `scripts/check_floorplan.py`.

| Figure | Value |
|---|---|
| Die | 264.87 x 176.58 um (3:2), 46,771 um2 |
| Standard cells | 84,163 placed, 1,001 of them spare (run `route11`; taps, fill, decap and macros left out) |
| Macros | 14, 13,247 um2 |
| Utilization at global placement | 54.91% (run `route11`, spares included) |
| Utilization after routing | 56.82% (cells, taps and macros over the core, `full14`) |

## Targets and results

Each figure names the run that made it. `full14` is the sign-off run of
`make signoff` on run `route11` at commit 610960a. The project's
own checks on that database are listed as own scripts.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack >= 0 | +11.81 ps func and bist (+118.2 ps at TT) | full14 | met |
| Setup margin of releases 1.3 and 1.4 | >= +10 ps at SS | +11.81 ps | full14 | met |
| Hold at FF | >= 0 | +9.43 ps func, bist and shift, over 8 ps of hold uncertainty and 5% derates | full14 | met |
| Hold margin for a chip's flat timing | >= +6 ps at FF | +9.43 ps at `u_gather/ret_data_q[200]` into `u_gather/u_bank7/u_ram/wd_in[8]` | full14 | met |
| `test_bist_en` input budget, 590 ps against `clk` | setup and hold slack >= 0, arcs in the models | setup +110.81 ps and hold +110.87 ps into `u_bist/pin_level` in bist mode at SS; setup and hold arcs in both models | own script on route11 (`make signoff` at 610960a) | met |
| Scan ports in shift, tester timing 0 to 4 ns | slack >= 0 | shift setup +480.8 ps; each scan port timed against the clock of its chain's end register | full14 | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's | no slew, capacitance or fanout miss in any mode or corner (19 of 19 items) | full14 | met |
| Clocks: propagated tree, edges, port registers | sign-off `clocks` | 34.5 ps worst clock pin slew at TT; skew 92.2 ps; port skew 37.4 ps (limit 45.45) | full14 | met |
| Routing on M2 to M7, no marker, open or short | 0 | no marker, open or short; 619,249 um | full14 | met |
| DRC (the flow's KLayout deck) | no new class of marker | 0 violations; 85,400 markers in 17 rules that stock blocks also break are not judged | full14 | met |
| LVS (metal traced to every pin) | clean | clean | full14 | met |
| Equivalence, final against synthesized netlist | proved | proved, with the scan enable and test mode at 0, spare cells in the netlist | full14 | met |
| Final netlist against the RTL (`rtl` check) | every register and macro input | proved, no point left to random cycles | full14 | met |
| Gate simulation, synthesized and final netlists, BIST run, reset sweep and collision run included | every run passes | 24 of 24 items pass, each from three random starts and all ones | full14 | met |
| Static IR drop at full load, bumps at 50 um | <= 2.4% per rail | VDD 2.27% (15.9 mV), VSS 1.81% (12.7 mV) | full14 | met |
| Power at full load | figure only | 159.9 mW, macros at the locked figures included (estimate); clock 18.6 mW | full14 | measured |
| Idle and partial standard-cell power | <= 15% and <= 40% of full | 8.7% and 33.4% (51.6 mW full; clock 18.6 mW full and 2.59 mW idle) | own script on route11 (`make signoff` at 610960a) | met |
| SLVT share | <= 28% of cells | 16.06% (13,516 of 84,163) | own script on route11 (`make signoff` at 610960a) | met |
| Scan | eight chains, shift through every chain | 8 chains of 1489 or 1490 flops, 11 lockup latches, shifted on the routed netlist; 77 spare flops off the chains | own script on route11 (`make signoff` at 610960a) | met |
| No unknown control output after reset | four-state simulation | passes | own script, RTL of 610960a | met |
| Reset sweep, `presetn` and `rst_n` over a whole APB handshake | no miss | 227 points, 0 misses (RTL and both netlists) | full14 | met |
| Runs per kcycle in a tile | >= 2000 | 2467 | full14 | met |
| Pixels per kcycle in a tile | >= 8000 | 9869 | full14 | met |
| Returns per kcycle in a tile | >= 1000 | 1000 | full14 | met |
| Sustained tile period | <= 300 cycles | 287 | full14 | met |
| Full load in every cycle (both lanes, a return, a read) | the power window | 199 cycles, 6886 to 7066 ns of the workload run | full14 | met |
| Coverage, lines and branches | >= 90% | 99.6% and 99.5% | full14 | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 | full14 | met |
| Outline | 3:2, <= 46,800 um2 | 264.87 x 176.58 um, 46,771 um2, 1.500 | full14 | met |
| Cells | about 50,000 (ceiling 100,000) | 81,063 synthesized, 84,163 placed with 1,001 spare cells; the plan is corrected in the specification, section 11.5 | full14 | over plan, under ceiling |

Power and IR drop rest on the fakeram models' Liberty and the locked macro
power figures, and paths through the macros on their typical-only timing
views, so those figures are estimates. Run records and the run table are in
`runs/`, the power reports in `runs/power.rst`.

## Closed and open

Closed: the specification with its physical plan (`doc/specification.rst`,
section 11), the interface datasheet (`doc/interface.rst`: ports,
transfers, registers, resets and the collision cases, each with its bench
test), the review table (`doc/design_review.rst`), the protocol models
(`doc/protocol_model.rst`), the RTL of every unit at full size, the
testbench and reference model with the reset sweep and the collision run
in its run list, the constraints of the three modes, the flow from RTL to
GDS with the designed floorplan, grid, scan chains, clock tree and spare
cells, an ECO stage of two rounds that trims by threshold flavour and
keeps the routing where that closes, the hand-off views, and the power
reports by group at the three loads. `signoff/pending` is empty.

Closed in release 1.4 (`runs/route11.rst`):

- the BIST pin start, the release counting and the timed `test_bist_en`
  (above). The collide run ends with nine groups of three tiles in which
  an extra `attr_release` pulse comes 1 to 9 cycles after the previous
  tile's release, the last while the next tile's word 0 waits on the
  port, and reads are checked up to each tile's own pulse. The bench's
  five pin tests (`+test=bist +pin=tile`, `enabled`, `held`, `clear` and
  `falls`) cover the pin start. `make bench-before-mend` builds the bench
  on the RTL with each change taken back (`tests/cases/*_before*.patch`):
  both fail there, as they must, and pass on the current RTL;
- `scripts/bist_pin_timing.py` reports `test_bist_en`'s setup and hold
  paths in bist mode and finds its setup and hold arcs in the hand-off
  models. It fails with the pin held constant, as release 1.3's
  constraints held it, and on release 1.3's models, which have no arc
  (`make own-bist-pin-bad`). CI runs the timing half and its bad input on
  the placed database (`make ci-bist-pin`); the own checks run both
  halves on the routed database and the built views;
- the flow's ECO stage repairs slew, capacitance and fanout misses even
  where flavour changes alone close timing (commit b7c0e5e). It had kept
  106 scan enable pins over the slew limit, on which `full13` failed;
- one sign-off level again: `make signoff` runs the flow, the hand-off
  views, and the sign-off run beside the own checks;
- the datasheet's corrections (`apb_prdata` free during the `presetn`
  reset, case C22's outcome, release 1.3's pin rule) and the rules that it,
  the specification and the integration notes lacked (when a tile is being
  shaded, beats taken ahead of resolution, base-table order, `RANGE`, the
  `ERRORS` and `IDLE` timing, `DESC_CTRL` during BIST, the clocks' phase,
  the cost of empty slots, a pin edge at the end of a run, BIST with
  `pclk` stopped, and the `test_bist_en` budget).

Closed in release 1.3 (`runs/route9.rst`, `runs/route10.rst`):

- spare cells: 75 groups of 13 cells on a 20 um grid and beside `u_bist`,
  inputs tied low, off the scan chains; the floorplan check counts them by
  region and fails on a layout without them (`make floorplan-check-bad`,
  part of `make ci`);
- hold lost in routing: routing took up to 27 ps from route8's base run,
  because the estimate at global route reads short nets at about twice
  their routed capacitance and the clock branches route 2 to 14 ps away
  from their estimate. The repair at global route keeps 15 ps, and the
  ECO stage reads the constraints again after the parasitics, so that it
  measures the ports as sign-off does;
- the ECO's attempt logs of a stopped route are cleared at the start of
  each ECO run;
- `make ci` runs the function checks and the bad inputs beside synthesis
  and placement, and the floorplan check beside the early sign-off run:
  20.7 min (1,241 s) in a clean clone with an empty HOME at commit
  c392d48, against 22.7 min at 19b4d79 and 25.1 min before both;
- `make handoff` keeps a content stamp, so `make signoff` after it does not
  build the same views again (12 minutes).

Open:

- Release 1.4's release run, `signoff run signoff/saumur_vbr.toml
  --release` from a clean checkout on route11's database, has not been
  run, and `make signoff` has not been run whole from an empty build
  folder at the final commit: `full14` kept the base run and the repaired
  ECO stage of the same clone by their stamps (`runs/route11.rst`).
- `runs/power.rst` holds release 1.3's power reports by group (`make
  power-reports` on route10); they are not renewed for route11. The own
  power-ratio check ran on route11 (table above).
- The specification's measured figures of the clock targets, the
  attribute port's budget, power and IR drop (section 11.2 and 11.3) are
  still those of release 1.3's `full11`; `full14`'s are in this README
  and `runs/route11.rst`.
- `make ci` is still over its 20-minute aim (20.7 min at c392d48, before
  the BIST pin timing check joined the early run's stage). Its critical
  path is synthesis (about 6 min, 2.2 of them in ABC), global placement
  (5.6 min) and the early sign-off run on the placed database (5.7 min),
  each of which needs the one before it (times of the run at c392d48).
  `make bench-before-mend` (about 6 minutes) stays outside CI for that
  reason. A clean clone of commit aa80cd6 passed `.ci/run` with an empty
  HOME in 30.7 min, while a layout and a sign-off run shared the machine,
  so that time does not measure the aim.
- The release test reaches no old-RTL failure with the extra pulse one
  cycle after the previous release (that pulse falls in the cycle in which
  the tile's start clears the count, and the old RTL ignored it too), and
  `make bench-before-mend` stops at the first failing group. Its tiles are
  built in the bench from workload tiles' numbers, not from a case file of
  the reference model.
- A `BIST_START` write during a run with `ENABLE` 1, which datasheet 7.2
  refuses with `apb_pslverr` (case C22), is not driven by any bench run
  (datasheet 10.2).
- The cause of DRT-1231 at `u_gather/queue_entry[10][41]`'s SE pin in
  route8's ECO is found as far as the geometry (`runs/route10.rst`,
  section 5): the pin's one access point lies 9 nm west of a border of
  the router's first-iteration boxes, while its shapes reach 26 nm east
  of it, and none of the flop's nets was touched. The same geometry holds
  for 20,530 pins that never stopped, so it is not the whole cause. The
  reroute of a stopped pin's instance in a new session stays the guard.

## Hand-off views

`make handoff` writes into `build/handoff`, from the routed database of
the flow's ECO stage, the GDS, the abstract LEF, Liberty models at the
slow and fast corners (one session a corner, without the clock ports'
driving cells), the netlists with and without supply pins, the SPEF and
the SDC of each mode (`doc/integration.rst`). The LEF and the two Liberty
models are committed in `views/` (`make handoff-views`), each naming its
generator, and sign-off holds them to the layout under `[[rebuilt]]`;
`make signoff` builds them before its run. The views are built again only
when the routed database or a hand-off script changes (a content stamp in
`build/handoff`). The committed views are those of route11's routed database after its repaired ECO stage (commit 610960a), which `full14` signed off; their port timing is in `doc/integration.rst`, section 4.3, read by `scripts/model_figures.py`, and both models carry setup and hold arcs of `test_bist_en` to `clk`.

## Releases

The releases made so far are listed below.

| Release | Commit | Layout | Sign-off run | Release run |
|---|---|---|---|---|
| 1.3 | aef85f3 | `route10` (base run and ECO from an empty build folder) | `full11` | `release4` |
| 1.2 | dc6f707 | `route8` with the ECO of commit 33a4137 | `full9` | `release3` |
| 1.1 | 6402ccf | `route7` | `full5` | `release2` |
| 1.0 | 88f6d19 | `eco5` | `full4` | `release1` |

Release 1.4 (run `route11`, sign-off run `full14` at commit 610960a) is signed off by `make signoff` but not yet made: its release run has not been run (Closed and open).

### Release 1.3

Release 1.3 is commit aef85f3: the RTL of release 1.2, the layout of run
`route10` with its spare cells and ECO, the views in `views/`, and the
sign-off record of run `full11` in that commit's `runs/signoff.csv`. The
release run `release4`, `signoff run signoff/saumur_vbr.toml --release
-j 12` from a clean checkout of that commit on the same database, gave
the same figures as `full11` (only the RTL simulation time differs):

```
PASS  lock         2 of 2 items passed, 0 s
PASS  rebuilt      3 of 3 items passed, 1 s
PASS  slack        54 of 54 items passed, 579 s
PASS  equiv        6 of 6 items passed, 971 s
PASS  clocks       24 of 24 items passed, 1448 s
PASS  ir           2 of 2 items passed, 1553 s
PASS  gatesim      24 of 24 items passed, 1574 s
PASS  rtl          6 of 6 items passed, 1622 s
PASS  drc          3 of 3 items passed, 1626 s
PASS  record       42 of 42 items passed, 0 s
SIGNOFF PASS saumur_vbr: 30 passed; not applicable: frozen, antenna, levels, faults
```

Its memory BIST lines on the final netlist, each of the 14 macros named,
and the reset sweep's lines are kept in `runs/release4.rst`. The drop map
`doc/images/saumur_vbr_ir.png` is drawn from its `ir` output: worst VDD
pin 15.92 mV (2.27%) at `u_gather/u_bank7/u_ram` (254.33, 51.41 um),
worst VSS pin 12.76 mV (1.82%) at `clkbuf_3_2__f_u_ingest/gated_clk`
(116.69, 129.60 um).

### Release 1.2

Release 1.2 is commit dc6f707: the RTL of route8, the layout of run
`route8` with the ECO of commit 33a4137, the views in `views/`, and the
sign-off record of run `full9` in that commit's `runs/signoff.csv`. The release run
`release3`, `signoff run signoff/saumur_vbr.toml --release -j 12` from a
clean checkout of that commit on the same database, gave:

```
PASS  lock         2 of 2 items passed, 0 s
PASS  rebuilt      3 of 3 items passed, 1 s
PASS  slack        54 of 54 items passed, 468 s
PASS  clocks       24 of 24 items passed, 1281 s
PASS  gatesim      22 of 22 items passed, 1317 s
PASS  ir           2 of 2 items passed, 1454 s
PASS  rtl          6 of 6 items passed, 1454 s
PASS  drc          3 of 3 items passed, 1464 s
PASS  record       42 of 42 items passed, 0 s
SIGNOFF PASS saumur_vbr: 30 passed; not applicable: frozen, antenna, levels, faults
```

Its memory BIST lines on the final netlist and the reset sweep's lines
are kept in `runs/release3.rst`; its worst pins were VDD 15.91 mV (2.27%)
and VSS 14.65 mV (2.09%). Release 1.1
(commit 6402ccf, run `release2` on run `route7`, sign-off run `full5`)
holds the RTL before the carry-save sum and route7's layout; release 1.0
(commit 88f6d19, run `release1` on run `eco5`) holds the RTL before the
reset sweep fix and a layout that one `make signoff` did not rebuild.

## Building

The tools needed are the machine's `signoff` command (sign-off is only what
it passes), OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Python 3, and `rumur` for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks beside the flow to global placement, early sign-off, floorplan check, the BIST pin timing check, and the bad inputs of the ECO routing guard, the floorplan check and the BIST pin timing check (`.ci/run` calls it) |
| `make check` | lock, design, bench, coverage and mutants |
| `make bench-before-mend` | the release test and the pin tests on the RTL before each change, each of which must fail |
| `make place` | synthesis, floorplan and global placement into `build/flow` |
| `make flow` | the whole flow to GDS: the base run, then the ECO stage on its routed database |
| `make signoff` | the flow, the hand-off views, the whole sign-off run (records `runs/signoff.csv`) and beside it the own checks |
| `make handoff` | the hand-off views of a routed database |
| `make own-checks` | scan shift, four-state reset, power ratios, SLVT share and the BIST pin timing on the routed database |
| `make power-reports` | standard-cell power at full, partial and idle load, by group |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder outside the checkout. The base run and
the ECO stage keep a stamp of their inputs' content (`scripts/stamp.py`),
so a fresh checkout whose inputs match keeps them whatever the files'
dates.
