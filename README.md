# Saumur-VBR

Saumur-VBR is the visibility-buffer tile reader of one shader cluster of a
binning GPU. It takes a tile's visibility runs from the tile store, resolves
each run's bin-local primitive number into draw, instance and primitive,
gives every distinct primitive an 8-bit ordinal in first-appearance order,
writes one ordinal per pixel into a pixel map, and gathers a 64-byte
attribute record per ordinal from the attribute cache for the shader. It is
one flat level, `saumur_vbr`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Routed placement of run route7](doc/images/saumur_vbr_routed.png)

The picture is the signed-off database, run `route7` (its ECO stage
changed nothing): macros in dark grey, cells coloured by unit (ingest
orange, base light blue, ordinal green, lane 0 yellow, lane 1 red, expand
pink, gather blue, shade purple, registers grey).
`doc/images/saumur_vbr_placed.png` is run `ci2` at global placement, and
`doc/images/saumur_vbr_ir.png` is the static drop at full load from
release run `release2` (VDD left, VSS right, white none, red the worst pin),
drawn by `scripts/ir_picture.py` (`make ir-picture`).

**Status: signed off from one `make signoff` on a clean checkout.**
`make signoff` in a clean checkout of commit cc8d851 (sign-off run
`full5`) kept the base run and the ECO of run `route7` by their input
stamps, built the hand-off views, judged the routed GDS whole in all three
modes and gave SIGNOFF PASS (29 checks pass; frozen, antenna, levels,
faults and record not applicable there). Run `route7` is `make flow` from
a clean checkout of commit 45a4300 in an empty build folder: synthesis to
GDS with the flow as committed, and its ECO stage changed nothing. The
checkout of `full5` is that of `route7`, moved on to cc8d851 by a
fast-forward with no local change, since the ECO's stamp names the base
run's stamp by its path. The figures are in `runs/signoff.csv` and in the
table below; the record is `runs/route7.rst`.

The release run `release2`, `signoff run signoff/saumur_vbr.toml
--release` from a clean checkout of commit 6402ccf on the same database,
also passed, with the lock, the committed views and the record compared
(Release 1.1).

**Later commits are not signed off yet.** Commit 453bbdd writes the lanes'
reciprocal sum as a carry-save tree, so that the `rtl` check can prove
every register (run `rtl8`), and commit 5b6f2ba lowers the hold repair's
margin from 25 to 10 ps (run `probe8`). Run `route8` is `make flow` of
these from a clean checkout; its record is `runs/route8.rst`. Its ECO
stopped on DRT-1231, routed clean once it ran again in a new session
(commit be4fbcc), and a second round (commit 0de1916) closed the one hold
miss that its routing left. Sign-off run `full6`, `make signoff` at commit
961b375 on route8, passed every check but `clocks`: 22 port registers of
`u_ingest` came 57.4 ps after the mean clock arrival at SS, over the
45.45 ps limit. Commits bb189ac to 58582f5 add a trim of those registers'
clock buffers to the ECO; run again on route8, its three changes were
taken back by the data-side hold trim that follows it, and sign-off run
`full7` (commit e50c26b) failed the same items at 58.0 ps. Commit 2c4c547
keeps the trims off the clock tree; with it the second round kept the
three changes and the routing (setup +15.84 ps, hold +0.24 ps in the
flow's final report), and the `clocks` check alone passed on it; no
whole sign-off run has judged that database yet. Every figure below is route7's, at commit cc8d851.

## RTL freeze

The RTL was frozen at commit ed4aada. After freeze an RTL change needs a
reason from a report, a review or a failing test. One change followed, at
commit 45a4300, for the failing reset sweep: `u_regs` keeps the reset view
of an access's setup cycle in one more register and refuses the access on
either view (`runs/route7.rst`, section 1). The outline is fixed in the
flow (`flow/floorplan.py`) and held by `scripts/check_floorplan.py`.

| Figure | Value |
|---|---|
| Die | 264.87 x 176.58 um (3:2), 46,771 um2 |
| Standard cells | 90,947 placed (run `route7`; taps, fill, decap and macros left out) |
| Macros | 14, 13,247 um2 |
| Utilization at the floorplan | 54.5% estimated (run `route7`) |
| Utilization after routing | 58.39% (cells, taps and macros over the core, `full5`) |

## Targets and results

Each figure names the run that made it. `full5` is the sign-off run of
`make signoff` on run `route7`, at commit cc8d851.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack >= 0 | +10.68 ps, func and bist (+118 ps at TT) | full5 | met |
| Hold at FF | >= 0 | +15.8 ps, func and bist; +15.8 ps in shift | full5 | met |
| Scan ports in shift, tester timing 0 to 4 ns | slack >= 0 | shift setup +482 ps; each scan port timed against the clock of its chain's end register | full5 | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's | met | full5 | met |
| Clocks: propagated tree, edges, port registers | sign-off `clocks` | 41.6 ps worst clock pin slew at TT; skew 99 ps; port skew 35 ps | full5 | met |
| Routing on M2 to M7, no marker, open or short | 0 | no marker, open or short | full5 | met |
| DRC (the flow's KLayout deck) | no new class of marker | 0 violations; 85,387 markers in 17 rules that stock blocks also break are not judged | full5 | met |
| LVS (metal traced to every pin) | clean | clean | full5 | met |
| Equivalence, final against synthesized netlist | proved | proved, with the scan enable and test mode at 0 | full5 | met |
| Final netlist against the RTL (`rtl` check) | every register and macro input | passes; 39 of 37,975 compare points rest on 20,000 random cycles, not on a proof | full5 | met, see Open |
| Gate simulation, synthesized and final netlists, BIST run and reset sweep included | every run passes | 22 of 22 items pass, each from three random starts and all ones | full5 | met |
| Static IR drop at full load, bumps at 50 um | <= 2.4% per rail | VDD 2.27% (15.90 mV), VSS 1.81% (12.7 mV) | full5 | met |
| Power at full load | figure only | 160.2 mW, macros at the locked figures included (estimate); clock 18.6 mW | full5 | measured |
| Idle and partial standard-cell power | <= 15% and <= 40% of full | 8.6% and 33.3% (51.9 mW full; clock 18.6 mW full and 2.58 mW idle) | own script on route7 (`full5`'s `make signoff`) | met |
| SLVT share | <= 28% of cells | 14.17% (12,891 of 90,947) | own script on route7 | met |
| Scan | eight chains, shift through every chain | 8 chains of 1489 or 1490 flops, 11 lockup latches, shifted on the routed netlist | own script on route7 | met |
| No unknown control output after reset | four-state simulation | passes | own script, RTL of cc8d851 | met |
| Reset sweep, `presetn` and `rst_n` over a whole APB handshake | no miss | 227 points, 0 misses (RTL and both netlists) | full5 | met |
| Runs per kcycle in a tile | >= 2000 | 2467 | full5 | met |
| Pixels per kcycle in a tile | >= 8000 | 9869 | full5 | met |
| Returns per kcycle in a tile | >= 1000 | 1000 | full5 | met |
| Sustained tile period | <= 300 cycles | 287 | full5 | met |
| Full load in every cycle (both lanes, a return, a read) | the power window | 199 cycles, 6886 to 7066 ns of the workload run | full5 | met |
| Coverage, lines and branches | >= 90% | 99.6% and 99.5% | full5 | met |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 | full5 | met |
| Outline | 3:2, <= 46,800 um2 | 264.87 x 176.58 um, 46,771 um2, 1.500 | full5 | met |
| Cells | about 50,000 (ceiling 100,000) | 80,653 synthesized, 90,947 placed; the plan is corrected in the specification, section 11.5 | full5 | over plan, under ceiling |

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
floorplan, grid, scan chains and clock tree, an ECO stage that trims by
threshold flavour and keeps the routing where that closes, the hand-off
views, the power reports by group at the three loads, and SIGNOFF PASS
from one `make signoff` on a clean checkout (run `full5`).

The causes that route6 left are fixed in the tree step, and route7's base
run needed no ECO change (`runs/route7.rst`): clock nets with a load over
50 ps at the estimate are split (route6's `u_gather/attr_word[128]` and
the `u_gather` gate, 71.2 and 72.2 ps routed at TT; route7's worst pins
41.6 and 45.2 ps), delay cells on the short path mend the hold endpoints
that the repair leaves (route6 -13.45 ps routed at FF, route7 +15.78 ps),
and `repair_design` keeps 25% of the slew limit in hand (route6 33 misses,
route7 none).

Open:

- Route8 is not signed off: `full6` and `full7` failed the port
  registers' clock skew (57.4 and 58.0 ps against 45.45 at SS), on one
  branch of the `clk_regs` tree behind a 26 ps leaf wire. The tree step
  does not balance port registers against the mean arrival; the ECO's
  trim of commit bb189ac mends the symptom by flavour, not that cause.
  With commit 2c4c547 the trim's changes stay in the database, which no
  sign-off run has judged yet (`runs/route8.rst`, sections 5 to 7). The
  flow's final report keeps only 0.24 ps of hold at FF on it.
- The hold repair after the tree stopped at its 5% area limit (RSZ-0064)
  in route7: 10,399 of route6's 11,015 HB4 hold cells fed the SI pins of
  the 11,915 scan flops, whose direct hops have less hold slack at FF than
  the 25 ps margin. At 10 ps (commit 5b6f2ba) route8's tree step repaired
  2,118 endpoints for +0.8% area, and `full6` read +5.77 ps of hold at FF;
  route8 is not signed off.
- Setup at SS is +10.68 ps in `full5`, against +21.5 ps in `full4`; route7
  lost 9.4 ps between global and detailed routing. Route8 read +17.28 ps
  in `full6`, 4.8 ps under its global route.
- The `rtl` check passes, but in `full5` 39 of its 37,975 compare points
  (`u_lane0.estimate_p6[*]` and others) rest on 20,000 random cycles rather
  than on a proof (38 in `full4`). On route8's routed netlist, with the
  RTL of commit 453bbdd, the check passed in `full6` with no such note;
  route8 is not signed off.
- Route8's ECO stopped on DRT-1231 at `u_gather/queue_entry[10][41]`'s SE
  pin, a flop whose neighbourhood the ECO had not changed, as route3's did
  at another flop of the same array. A retry in the same session started
  from the stopped routing and kept 439 violations through 64 iterations.
  Since commit be4fbcc the stage fails on any routing violation, and
  after a DRT-1231 stop `flow/flow.mk` runs it again in a new session
  with every net of the pin's instance rerouted; route8's ECO routed clean
  so. The cause of the lost access point is not found
  (`runs/route8.rst`, section 4).
- Up to commit 58582f5 the ECO rerouted every net of a cell whose flavour
  had changed, clock nets of trimmed clock buffers among them; route8's
  first round did so.
- The ECO's guard that fails the stage on any marker left in the router's
  report (commit be4fbcc) has not yet been seen to fail on a bad input;
  the in-session retry of section 4 of `runs/route8.rst`, which left 439
  markers, ran before it existed.

The project's own checks on route7's database: `make signoff` ran them
after `full5` and all four passed (scan shift through the eight chains,
the four-state reset simulation on the RTL, the power ratios and the SLVT
share), and the whole target ended with status 0. `make power-reports` on
the same database gives the same ratios by group (`runs/power.rst`).
`make own-checks-bad` on route7's database failed each bad input as it
must (`runs/route7.rst`). The four-state simulation runs on copies of the
macro models without their access counters, which Icarus cannot read.

## Hand-off views

`make handoff` writes into `build/handoff`, from the routed database of
the ECO stage, the GDS, the abstract LEF, Liberty models at the slow and
fast corners (one session a corner, without the clock ports' driving
cells), the netlists with and without supply pins, the SPEF and the SDC of
each mode (`doc/integration.rst`). It ran on runs `route7` and `route8`
and its cross-checks passed; on the fast model every clock-to-output is
shorter than on the slow one. The LEF and the two Liberty models are
committed in `views/` (`make handoff-views`), each naming its generator,
and sign-off holds them to the layout under `[[rebuilt]]`; `make signoff`
builds them before its run. The committed views are route8's (commit
e50c26b, the database of `full7`), which is not signed off; route7's,
which release 1.1 carries, are those of commit cc8d851.

## Release 1.1

Release 1.1 is commit 6402ccf: the RTL with the reset sweep fix, the
layout of run `route7`, the views in `views/`, and the sign-off record of
run `full5` in `runs/signoff.csv`. The release run, `signoff run
signoff/saumur_vbr.toml --release -j 10` from a clean checkout of that
commit (run `release2`), gave:

```
PASS  lock         2 of 2 items passed, 0 s
PASS  rebuilt      3 of 3 items passed, 1 s
PASS  rtl          7 of 7 items passed, 1248 s
PASS  clocks       24 of 24 items passed, 1607 s
PASS  gatesim      22 of 22 items passed, 1873 s
PASS  drc          3 of 3 items passed, 2146 s
PASS  record       42 of 42 items passed, 0 s
SIGNOFF PASS saumur_vbr: 30 passed; not applicable: frozen, antenna, levels, faults
```

Its memory BIST lines on the final netlist, each of the 14 macros named,
and the reset sweep's lines are kept in `runs/release2.rst`. The drop map
`doc/images/saumur_vbr_ir.png` is drawn from its `ir` output: worst VDD
pin 15.90 mV (2.27%) at `u_gather/u_bank7/u_ram` (254.33, 51.41 um),
worst VSS pin 12.66 mV (1.81%) at `u_gather/u_bank5/u_ram` (254.33, 122.30
um). Release 1.0 (commit 88f6d19, run `release1` on run `eco5`) holds the
RTL before the reset sweep fix and a layout that one `make signoff` did
not rebuild.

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
