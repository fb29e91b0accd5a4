# Saumur-VBR

Saumur-VBR is the visibility-buffer tile reader of one shader cluster of a
binning GPU. It takes a tile's visibility runs from the tile store, resolves
each run's bin-local primitive number into draw, instance and primitive,
gives every distinct primitive an 8-bit ordinal in first-appearance order,
writes one ordinal per pixel into a pixel map, and gathers a 64-byte
attribute record per ordinal from the attribute cache for the shader. It is
one flat level, `saumur_vbr`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Routed placement of run route8](doc/images/saumur_vbr_routed.png)

The picture is the signed-off database, run `route8` after its ECO
(sign-off run `full9`): macros in dark grey, cells coloured by unit (ingest
orange, base light blue, ordinal green, lane 0 yellow, lane 1 red, expand
pink, gather blue, shade purple, registers grey).
`doc/images/saumur_vbr_placed.png` is run `ci2` at global placement, and
`doc/images/saumur_vbr_ir.png` is the static drop at full load from
release run `release3` (VDD left, VSS right, white none, red the worst pin),
drawn by `scripts/ir_picture.py` (`make ir-picture`).

**Status: signed off from one `make signoff`.** `make signoff` at commit
9f58ad1 (sign-off run `full9`) kept the base run and the ECO of run
`route8` by their input stamps, built the hand-off views, judged the
routed GDS whole in all three modes and gave SIGNOFF PASS (29 checks pass;
frozen, antenna, levels, faults and record not applicable there); the
project's own checks then passed in the same target. Run `route8` is
`make flow` from a clean checkout of commit 5b6f2ba in an empty build
folder; its ECO stage, both rounds, ran again from the base run at commit
33a4137, whose ECO scripts are those of 9f58ad1, so that the database is
what a clean checkout of 9f58ad1 builds. The figures are in
`runs/signoff.csv` and in the table below; the record is `runs/route8.rst`
(sections 10 and 11).

The release run `release3`, `signoff run signoff/saumur_vbr.toml
--release` from a clean checkout of commit dc6f707 on the same database,
also passed, with the lock, the committed views and the record compared
(Release 1.2, below).

Route8 changes three things against route7 (release 1.1): the lanes'
reciprocal sum is a carry-save tree, so that the `rtl` check proves every
register with no point left to random cycles (commit 453bbdd); the hold
repair's margin is 10 ps instead of 25 (commit 5b6f2ba), which placed
2,360 hold delay cells after the tree where route7's repair placed over
11,000, most on scan shift hops, and stopped at its area limit; and the
ECO runs in two rounds, routes once a session and fails on any marker
the router leaves. Sign-off runs
`full6` and `full7` on route8 failed the port registers' clock skew: the
ECO's data-side hold trim had slowed three clock buffers of the branch
that clocks `u_ingest`'s `held_data` registers, which the tree step had
left 27.6 ps from the mean (commit 2c4c547 keeps the trims off the clock
tree; `runs/route8.rst`, section 9). Run `full8` (commit c4e24c5) passed,
with setup +4.04 ps and hold +0.24 ps, on a database whose first ECO
round had run at an older commit; the ECO ran again and `full9` is its
sign-off.

The RTL was frozen at commit ed4aada. After freeze an RTL change needs a
reason from a report, a review or a failing test. Two changes followed.
At commit 45a4300, for the failing reset sweep, `u_regs` keeps the reset
view of an access's setup cycle in one more register and refuses the
access on either view (`runs/route7.rst`, section 1). At commit 453bbdd,
for the `rtl` check's report of 39 points left to random cycles, each
lane writes its six-operand reciprocal sum as a carry-save tree, the same
sum modulo 2^41 (`runs/route8.rst`, section 1). The outline is fixed in the
flow (`flow/floorplan.py`) and held by `scripts/check_floorplan.py`.

| Figure | Value |
|---|---|
| Die | 264.87 x 176.58 um (3:2), 46,771 um2 |
| Standard cells | 81,647 placed (run `route8`; taps, fill, decap and macros left out) |
| Macros | 14, 13,247 um2 |
| Utilization at global placement | 54.67% (run `route8`) |
| Utilization after routing | 56.34% (cells, taps and macros over the core, `full9`) |

## Targets and results

Each figure names the run that made it. `full9` is the sign-off run of
`make signoff` on run `route8`, at commit 9f58ad1.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack >= 0 | +17.27 ps, func and bist (+111 ps at TT) | full9 | met |
| Hold at FF | >= 0 | +5.09 ps, func, bist and shift, over 8 ps of hold uncertainty and 5% derates | full9 | met |
| Scan ports in shift, tester timing 0 to 4 ns | slack >= 0 | shift setup +494 ps; each scan port timed against the clock of its chain's end register | full9 | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's | met | full9 | met |
| Clocks: propagated tree, edges, port registers | sign-off `clocks` | 36.8 ps worst clock pin slew at TT; skew 112 ps; port skew 28.2 ps (limit 45.45) | full9 | met |
| Routing on M2 to M7, no marker, open or short | 0 | no marker, open or short | full9 | met |
| DRC (the flow's KLayout deck) | no new class of marker | 0 violations; 83,847 markers in 17 rules that stock blocks also break are not judged | full9 | met |
| LVS (metal traced to every pin) | clean | clean | full9 | met |
| Equivalence, final against synthesized netlist | proved | proved, with the scan enable and test mode at 0 | full9 | met |
| Final netlist against the RTL (`rtl` check) | every register and macro input | proved, no point left to random cycles | full9 | met |
| Gate simulation, synthesized and final netlists, BIST run and reset sweep included | every run passes | 22 of 22 items pass, each from three random starts and all ones | full9 | met |
| Static IR drop at full load, bumps at 50 um | <= 2.4% per rail | VDD 2.27% (15.9 mV), VSS 2.09% (14.6 mV) | full9 | met |
| Power at full load | figure only | 159.8 mW, macros at the locked figures included (estimate); clock 18.6 mW | full9 | measured |
| Idle and partial standard-cell power | <= 15% and <= 40% of full | 8.9% and 33.6% (51.4 mW full; clock 18.6 mW full and 2.67 mW idle) | own script on route8 (`full9`'s `make signoff`) | met |
| SLVT share | <= 28% of cells | 17.50% (14,285 of 81,647) | own script on route8 | met |
| Scan | eight chains, shift through every chain | 8 chains of 1489 or 1490 flops, 11 lockup latches, shifted on the routed netlist | own script on route8 | met |
| No unknown control output after reset | four-state simulation | passes | own script, RTL of 9f58ad1 | met |
| Reset sweep, `presetn` and `rst_n` over a whole APB handshake | no miss | 227 points, 0 misses (RTL and both netlists) | full9 | met |
| Runs per kcycle in a tile | >= 2000 | 2467 | full9 | met |
| Pixels per kcycle in a tile | >= 8000 | 9869 | full9 | met |
| Returns per kcycle in a tile | >= 1000 | 1000 | full9 | met |
| Sustained tile period | <= 300 cycles | 287 | full9 | met |
| Full load in every cycle (both lanes, a return, a read) | the power window | 199 cycles, 6886 to 7066 ns of the workload run | full9 | met |
| Coverage, lines and branches | >= 90% | 99.6% and 99.5% | full9 | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 | full9 | met |
| Outline | 3:2, <= 46,800 um2 | 264.87 x 176.58 um, 46,771 um2, 1.500 | full9 | met |
| Cells | about 50,000 (ceiling 100,000) | 81,006 synthesized, 81,647 placed; the plan is corrected in the specification, section 11.5 | full9 | over plan, under ceiling |

Power and IR drop rest on the fakeram models' Liberty and the locked macro
power figures, and paths through the macros on their typical-only timing
views, so those figures are estimates. Run records and the run table are in
`runs/`, the power reports in `runs/power.rst`.

## Closed and open

Closed: the specification with its physical plan (`doc/specification.rst`,
section 11), the review table (`doc/design_review.rst`), the protocol
models (`doc/protocol_model.rst`), the RTL of every unit at full size, the
testbench and reference model with the reset sweep in its run list, the
constraints of the three modes, the flow from RTL to GDS with the designed
floorplan, grid, scan chains and clock tree, an ECO stage of two rounds
that trims by threshold flavour and keeps the routing where that closes,
the hand-off views, the power reports by group at the three loads, and
SIGNOFF PASS from one `make signoff` (run `full9`) with the own checks
passing on the same database and `runs/signoff.csv` recorded from it.
`signoff/pending` is empty.

Closed by cause since release 1.1 (`runs/route8.rst`):

- the `rtl` check's 39 points on random cycles: the lanes' six-operand sum
  is written as a carry-save tree, and every point is proved (section 1);
- the hold repair at its 5% area limit (RSZ-0064): the margin of 25 ps put
  a cell on nearly every scan shift hop; at 10 ps route8's tree step
  repaired 2,118 hold endpoints for +0.8% area (sections 2 and 3). It
  still ends with RSZ-0064, at `u_shade/shade_attr_address[5]`, well
  under the area limit, and 29 delay cells on short paths' own pins
  (`flow/hold_mend.tcl`) leave no endpoint below zero;
- the port registers' clock skew of `full6` and `full7`: the ECO's
  data-side hold trim changed the flavour of launch-clock buffers; it now
  leaves every cell that drives a clock net alone, and the port-skew trim
  measures as sign-off does (sections 9 and 10);
- the ECO's routing: one detailed route a session, a failure on any
  marker left, and a new session that reroutes every net of a pin's
  instance after a DRT-1231 stop. The guard that fails the stage on a
  marker is seen to fail on a bad input by `make own-route-guard-bad`
  (part of `make ci` and `make own-checks-bad`).

Open:

- The cause of DRT-1231 at `u_gather/queue_entry[10][41]`'s SE pin is
  not found. The router's source raises it when none of a pin's access
  points lies inside the routing worker's box after it has taken the pin
  into one of that worker's nets; which net did so is not read. Since
  commit be4fbcc the pin's instance is rerouted with the touched nets, and
  route8's second ECO routed clean in one attempt with it (section 10).
- Hold at FF is +5.09 ps in `full9`, on `u_gather/ret_data_q[241]` into
  `u_bank7`'s `wd_in[49]`, over the SDC's 8 ps of hold uncertainty and the
  5% derates. Inside a chip's flat timing a block can read a few
  picoseconds less hold than alone; no chip-level run has judged that.
- The ECO's attempt logs of a stopped route are kept in the ECO's log
  folder from run to run: `5_6_eco_round2_attempt1.log` of route8's
  folder is from a run before section 10's, which needed no retry.
- `make power-reports-bad` was last run on route3's database.

The project's own checks on route8's database: `make signoff` ran them
after `full9` and all four passed (scan shift through the eight chains,
the four-state reset simulation on the RTL, the power ratios and the SLVT
share), and the whole target ended with status 0. `make power-reports`
on the same database gives the same ratios by group (`runs/power.rst`),
and `make own-checks-bad` on it failed each bad input as it must. The
four-state simulation runs on copies of the macro models without their
access counters, which Icarus cannot read.

## Hand-off views

`make handoff` writes into `build/handoff`, from the routed database of
the ECO stage, the GDS, the abstract LEF, Liberty models at the slow and
fast corners (one session a corner, without the clock ports' driving
cells), the netlists with and without supply pins, the SPEF and the SDC of
each mode (`doc/integration.rst`). Its cross-checks passed on route8's
database; on the fast model every clock-to-output is shorter than on the
slow one. The LEF and the two Liberty models are committed in `views/`
(`make handoff-views`), each naming its generator, and sign-off holds them
to the layout under `[[rebuilt]]`; `make signoff` builds them before its
run. The committed views are those of the signed-off database (commit
9f58ad1); their port timing is in `doc/integration.rst`, section 4.3,
read by `scripts/model_figures.py`.

## Release 1.2

Release 1.2 is commit dc6f707: the RTL of route8, the layout of run
`route8` with the ECO of commit 33a4137, the views in `views/`, and the
sign-off record of run `full9` in `runs/signoff.csv`. The release run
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

Its memory BIST lines on the final netlist, each of the 14 macros named,
and the reset sweep's lines are kept in `runs/release3.rst`. The drop map
`doc/images/saumur_vbr_ir.png` is drawn from its `ir` output: worst VDD
pin 15.91 mV (2.27%) at `u_gather/u_bank7/u_ram` (254.33, 51.41 um),
worst VSS pin 14.65 mV (2.09%) at `clkbuf_3_2__f_u_ingest/gated_clk`
(116.69, 129.60 um). Release 1.1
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
| `make ci` | the test command: function checks, flow to global placement, early sign-off, floorplan check, the ECO routing guard's bad inputs (`.ci/run` calls it) |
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
