# Eumenes-ANISO

`aniso` is the anisotropic footprint builder and probe accumulator of a GPU
texture unit. It takes one texture quad per cycle from the shader core, works
out the anisotropic footprint (major axis, probe count N from 1 to 16, LOD),
sends N probes per lane to the texel address unit, adds the weighted probe
returns exactly into 28-bit partial sums held in eight register-file macros,
and returns one FP16 result per lane. It also carries the L1 load-return bus
from west to east and is a node of the register ring. The block is closed
flat on ASAP7 at 850 MHz (SS, 0.63 V, 100 C, hold at FF), with nine
`fakeregfile_128x64` macros.

![Routed layout](doc/images/aniso_routed.png)

The picture shows the 850 MHz grade's routed, filled metal revision 2 of
run shift-1 (release 1.2's base, built again from an empty folder, with
the metal revision that times and mends the scan enable), drawn by `flow/image.tcl` and
reduced by `make doc/images/aniso_routed.png`: the eight bank macros in the macro row at the south with their lane channels, the
tag macro in the north band, the request and result pins on the north edge,
the probe and return pins on the south edge, and the pass-through and ring
pins on the west and east edges. The spare clusters are too small to see
at this scale; `doc/images/aniso_spares.png` shows them. The placed block
of run place-1 is in `doc/images/aniso_placed.png`.

## Outline

The RTL is frozen, and the outline with it. Both come from the 52% starting
utilization of the first placement (run place-1) and have not changed since.

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 206.388 | 137.700 | 28,420 |
| Core | 202.068 | 133.380 | 26,952 |

After the freeze an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

### Speed grades

The block now has two speed grades in the same outline and pins: the
850 MHz grade (`aniso`, release 1.2's) and a 950 MHz grade (`aniso_950`,
1.052 ns at SS), built from the same RTL, netlist, testbench and stage
scripts with their own constraints and build folders (`GRADE=950`; the
plan's Speed grades section). Release 1.3 is to carry both; it has not
been made yet, and neither grade has been built from an empty folder at
this commit.

The 850 MHz grade's layout is metal revision 2 of release 1.2's base
(Shift mode and scan enable, below). The base was built again from an
empty folder in run shift-1 and is release 1.2's: its stages through
`6_final` kept their keys, its ECO stage ran no round, and the GDS digest
of `7_eco_final.gds` with its dates set aside is release 1.2's
(afce798da5786aa9). Its metal stage gives the clock-tree rule the layer's
own spacing for the router (runs `ndr-2` and `drc-1`).

The 950 MHz grade is not closed and not signed off. Its first whole run
(run route-950, `runs/route-950.rst`) routed the block without overflow
and to 0 router violations, and held every clock net to 65.2 ps at SS,
but its ECO stage did not close timing: after round 1 setup read
-7.87 ps and hold -9.21 ps at FF, and round 2 stopped in its setup repair
with RSZ-0074 on the splitter's worst net. `tb/pending` lists its open
checks.

![950 MHz grade, routed](doc/images/aniso_950_routed_base.png)

The picture shows the 950 MHz grade's routed block before its ECO rounds
(`6_final.odb` of run route-950), drawn by `flow/image.tcl` with
`IMAGE_SOURCE` set to that database and reduced with `convert -resize 800x
-colors 64`, as the make rule of the released pictures does. Its figures so
far, against the grade's targets:

| Target | 950 MHz grade target | Measured (run) |
|---|---|---|
| Setup at SS, 1.052 ns | not negative | +1.6 ps placed (pull-950), -2.5 ps after the tree, -24.0 ps at global route, -33.6 ps extracted before the ECO rounds, -7.87 ps after round 1; round 2 stopped with RSZ-0074 (route-950; open) |
| Hold at FF | not negative | +4.1 ps extracted before the rounds, -9.21 ps after round 1 (route-950; open) |
| Port registers from the mean arrival | within 5% of the period (52.6 ps) | none over 50 ps before the rounds, 32 after round 1 (route-950; open) |
| Every clock net, trunk included, at SS on the extraction | at most 85 ps | 65.2 ps on the routed block (route-950, `scripts/clock_slew.tcl`; release 1.2 read 133.5 ps) |
| Port registers' clock spread by edge, SS | reported | north 82.2, south 46.5, west 24.0, east 3.1 ps on the routed block (route-950) |
| SLVT share | at most 25% | 4.14% of 90,240 placed cells (route-950) |
| Spare cells: every standard cell within 25 um, 1% to 2% of the cell area | as release 1.2 | 63 clusters, 183.7 um2 (1.45% of 12,636 um2), worst 22.70 um; `scripts/spare_report.tcl` PASS on the routed block before the rounds (route-950) |
| Bench at the grade's clock; lock; design description | pass | pass (`signoff run signoff/aniso_950.toml --only lock,design,bench`) |
| Early sign-off on the placed database | pass | pass (CI, runs ci-18 and ci-20) |
| Abstract LEF | release 1.2's, byte for byte | the abstract of the routed block before the rounds, written by the views' command (`write_abstract_lef -bloat_occupied_layers`), equals `views/aniso.lef` byte for byte below its three comment lines (route-950); not yet written by `make views` |
| Power at TT, isotropic; IR drop per rail | at most 106.0 mW; at most 2.01% | not yet read |

### Shift mode and scan enable

The shift mode times `scan_en` as an input, at the mode's budget (4000 ps
outside the block, 40% of the 10 ns period, from the mean register
arrival) against `clk` and `ring_clk`, so its paths to the SE pin of every
scan flop and every clock gate have setup and hold checks at SS and FF; the
functional mode holds it at 0. Before, the two modes held it at 0 and at 1
by case analysis and no mode timed it. The ECO and metal stages' shift
sessions now read the shift constraints (they had read the functional
ones since 8076400): each session takes its mode and file from one
setting, `FLOW_OPENROAD_MODE` in `flow/flow.mk`. Timed so, release 1.2's
base misses hold in the shift mode on the eight ring-node flops that the
`scan_en` port drives itself, beside its pin, so the base's check (`make
eco`) fails on it, and metal revision 2 (`eco/metal_2.txt`: revision 1's
18 spares and a chain of three between `scan_en` and its loads) mends it.
Revision 1's list, `eco/metal_1.txt`, is the first part of revision 2's;
`make metal` ran it alone at 8349513.

| Check | Limit | Release 1.2's base (run shift-1) | Metal revision 2 (run shift-1) |
|---|---|---|---|
| SE pins with a timed setup and hold path from `scan_en`, SS and FF (`make scan-enable-final`) | all 10,542 (10,491 flops, 51 clock gates) | 10,542 (none at 8349513's constraints) | 10,542 (PASS; self-test FAIL with `scan_en` held at 1, as it must) |
| Scan enable, worst setup at SS and FF | not negative | +3417.46 and +4479.82 ps | +3336.00 and +4434.04 ps |
| Scan enable, worst hold at SS and FF | not negative | -15.34 and -12.39 ps (`u_ring.u_node.second_data[7]`) | +60.88 and +27.44 ps (`u_ring.u_node.second_data[9]`) |
| Clock gates' SE pins, worst hold at SS and FF | not negative | +217.88 and +109.03 ps | +293.26 and +150.68 ps |
| Stage check, shift mode at SS, TT and FF, shift file | no miss | setup +3417.5, +4100.9, +4479.8 ps; hold -15.3, -14.4, -12.4 ps (FAIL) | setup +3336.0, +4042.5, +4434.0 ps; hold +31.68, +16.35, +9.66 ps (PASS) |
| Stage check, functional mode at SS, TT and FF | no miss | setup +8.36 ps; hold +30.31, +16.35, +7.79 ps (PASS) | setup +7.81 ps; hold +31.68, +16.35, +9.66 ps (PASS) |
| Timing sessions that read another mode's file (`make mode-sdc`) | none | 2 of 4 at 8349513 (FAIL) | none in either grade (PASS) |

Metal revision 2 is signed off at 4421eb7 (run shift-1,
`runs/shift-1.rst`): in a clean clone with an empty build, `make -k -j 2
signoff SIGNOFF_FLAGS=--record` built the base from an empty folder, the
revision, its views and their acceptance, and the project's own checks
(shift simulation of all 17 chains, four-state check, spare report,
scan-enable check, ECO round test: all PASS); its sign-off run failed
`rebuilt` on run metal-3's Liberty views and was stopped, and with the
revision's views committed (4421eb7) `make signoff-full
SIGNOFF_FLAGS=--record` on the same build ended `SIGNOFF PASS aniso: 29
passed; not applicable: lock, antenna, levels, faults, record` (`lock`:
the clone stood beside no specification lock, and `signoff run --only
lock` in the project's checkout passed; `record`: written, and
`runs/signoff.csv` holds it). `frozen` PASS, 8 of 8, with 217 nets
rerouted; setup +7.81 ps and hold +9.66 ps at FF in both modes; power
93.49 mW; IR drop 2.01% on VDD and 1.51% on VSS. The timed endpoints rose
from 45,210 to 55,752 (the 10,542 SE pins), and the endpoints under
exceptions from 108 to 21,192: the enable's paths across clocks, each SE
pin keeping its own clock's checks (`runs/shift-1.rst`). This is not a
release: release 1.2 stays commit 1824430.

Release 1.2 is commit 1824430, and the block is signed off at it: in run
release-1.2 (`runs/release-1.2.rst`) its `make signoff` ended SIGNOFF
PASS (31 passed, among them `lock`, `rebuilt`, `record` and `frozen`, and
4 of 4 goals; not applicable: `antenna`, `levels` and `faults`), and its
`--release` run ended SIGNOFF PASS as well. Its layout is the first metal revision (`8_metal_final`) of a new base
(`7_eco_final`), both built by the same `make signoff` from the committed
files: the base layers hold 63 clusters of spare cells (the plan's Spare
cells section), and the metal revision, `make metal`, connects 18 of them
by the change list `eco/metal_1.txt` (a spare buffer in front of the first
flop of each scan input, and one between `prb_credit` and its port buffer;
the plan's Metal-only ECO section), in metal only. Sign-off judges the
metal revision, with `[frozen]` on the base. The picture
`doc/images/aniso_spares.png`, drawn by `scripts/spare_picture.py` from
run shift-1's metal revision 2, shows the clusters in red, the 21 spares
in use in yellow and the macros in blue. Release 1.2's views and record came from
part 1 of run release-1.2: `make -k -j 2 signoff SIGNOFF_FLAGS=--record`
in a clean clone beside the checkout, with an empty build and an empty
home, which passed every check but `rebuilt`, since the committed Liberty
views were release 1.1's. At 1824430, which adds them, the same clone's
`make -k -j 2 signoff` reran the sign-off run, the simulations and the
views' acceptance on that build, and `signoff run signoff/aniso.toml
--release` (the command of `make signoff-release`) ran beside it; neither
started from an empty build. The project's own checks passed in part 1's
make: the spare report with its self-test, the shift simulation through
all 17 chains of the metal revision, the four-state check, the floorplan
and scan check, the views' acceptance with its self-tests, and the
all-layer ECO round test on a copy of the routed base. One target stays
open: the delay cells' own power, which release 1.1 missed after three
attempts, reads 0.733 mW (Open items; `tb/pending` lists it as the
project's own row, under which no sign-off check fails).

Release 1.2's targets against release 1.1 (`runs/release-1.2.rst` has the
full table):

| Target | Release 1.2 target | Release 1.1 (1789876) | Release 1.2 (run release-1.2, 1824430) |
|---|---|---|---|
| Spare clusters: every standard cell within 25 um, the kinds, area | 1% to 2% of the base's cell area | none | 63 clusters, 1,197 cells, 183.7 um2 (1.46% of 12,548 um2), worst 23.12 um, 95th percentile 17.73 um; `scripts/spare_report.tcl` PASS on the released database, and FAIL on the base with one cluster out (met) |
| Metal revision: no cell added, removed, moved or resized | sign-off's `frozen` PASS | not applicable | PASS, 8 of 8, 363 nets rerouted (met) |
| Router of the metal change | 0 violations at the first attempt | not applicable | one run: 619, 376, 368, 1, 1, 0 (met) |
| All-layer ECO round on a copy of the routed base, setup target raised by 30 ps | routes clean with no whole-block retry | run eco-2, on release 1.1's block | 211 cells changed, 584 nets routed again, one router run to 0 violations, 1,747 s (met) |
| LEF | unchanged | release 1.0's | byte for byte release 1.1's (met) |
| Hold at FF, each input port group | +10 ps flat, +8 ps on the model | `scan_` +5.95 and +4.64 | every group +15.57 and +14.79 or more (`req_`); `scan_` +25.17 and +24.64, `prb_` +25.73 and +23.72 (met) |
| Placed cells, fill and taps aside, spares and the 9 macros included | at most 97,000 | 95,143 | 96,332 (met) |
| HB delay cells | at most 4,000 | 3,465 | 3,458 (met) |
| Delay cells' own power (sign-off's power by instance) | reported | 0.724 mW | 0.733 mW (open row) |
| Setup at SS, both modes, sign-off | not negative, TNS 0 | +15.0 ps | +7.99 ps, TNS 0 (met) |
| Hold at SS, TT and FF, both modes, sign-off | not negative | +31.4, +16.4, +6.1 ps | +31.7, +16.4, +9.7 ps (met) |
| Power at TT, isotropic | at most 93.7 mW | 93.44 mW | 93.49 mW (met) |
| IR drop per rail; SLVT share; slew; outline | 3%; 25%; 320 ps; unchanged | 2.02% and 1.51%; 0.88%; 268.6 ps | 2.01% and 1.51%; 0.87%; 262.2 ps; 206.39 x 137.70 um (met) |
| Shift simulation, all 17 chains; four-state check; floorplan and scan check | pass | pass | pass (met) |
| Views' acceptance with its self-tests | pass | pass | pass (met) |

Release 1.1 is commit 1789876, signed off in run release-1.1
(`runs/release-1.1.rst`): its clean-clone `make signoff` and its
`--release` run both ended SIGNOFF PASS (30 passed; `frozen` not
applicable). It recovered the area and power that hold repair took in
release 1.0 and gave the input ports a hold margin at FF; the chains are
ordered on the clock tree's leaves and hold is repaired to a margin for
each class of path (the plan's Hold and Scan sections). Its commit keeps
all its files in the history; it has not been rebuilt since run
release-1.1.

Release 1.0 is commit e2ff31a, signed off in run
release-1.0 (`runs/release-1.0.rst`): SIGNOFF PASS in a clean clone from
an empty build and in its `--release` run. The figures below come from the
runs named in the last column, with their commits; those of run
release-1.2 are its sign-off run's and, for the views, the scan shift and
the SLVT share, its own checks in the same make. `runs/runs.rst` lists
every run.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Collision stream, probes per cycle | 4.00 | 4.00 | bench-1 (b0ef6fd), release-1.0 (e2ff31a) |
| Isotropic stream, quads per cycle | 1.00 | 1.00 | bench-1 (b0ef6fd), release-1.0 (e2ff31a) |
| Collision and isotropic rates at `PROBE_LANES` 2 and 3 | 2.00 and 0.50, 2.91 and 0.50 | 2.00 and 0.50, 2.91 and 0.50 | lanes-1 (8073699) |
| Pass-through latency | exactly 2 cycles | 2 cycles on every word | bench-1 (b0ef6fd) |
| Bench runs bit-exact against the model, RTL and both netlists | all | all 12 runs on the RTL, 24 netlist runs pass | release-1.2 (1824430) |
| Line and branch coverage | 90% each | 99.0% lines, 98.6% branches | bench-1 (b0ef6fd), release-1.2 (1824430) |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | bench-1 (b0ef6fd), release-1.2 (1824430) |
| Setup slack at SS, 1.176 ns, both modes | not negative | +7.99 ps, TNS 0 | release-1.2 (1824430) |
| Hold slack at SS, TT and FF, both modes | not negative | +31.7 ps (SS), +16.4 ps (TT), +9.7 ps (FF) | release-1.2 (1824430) |
| Slew, capacitance and clock checks | sign-off's limits | slew at most 262.2 ps at SS (limit 320); clock-pin slew 33.4 ps at TT (limit 60); port skew 40.1 ps at SS (limit 58.8) | release-1.2 (1824430) |
| Static IR drop per rail | 3% | 2.01% (14.1 mV) on VDD, 1.51% on VSS | release-1.2 (1824430) |
| DRC, LVS and routing | clean | 0 router violations; routing (0 of 96,429 signal nets open), DRC and LVS pass | release-1.2 (1824430) |
| Routing layers | signals on M1 to M7 | no signal net above M7, supplies up to M9 | release-1.2 (1824430) |
| SLVT share of placed cells | at most 25% | 0.87% of 89,872 cells on the placed database | release-1.2 (1824430) |
| Starting utilization | 52% | 51.97% | place-1 (b0ef6fd) |
| Die outline | 1.5:1, long axis east-west | 206.39 x 137.70 um (1.499:1) | place-1 (b0ef6fd) |
| Synthesized cells | at most 1.5 times the planned 100,000 | 78,754 cells with buffers and ties aside (85,568 in all) | release-1.2 (1824430) |
| Scan shift through all 17 chains | no wrong bit | 17 of 17 chains pass on the metal revision | release-1.2 (1824430) |
| Die area, outline fixed at RTL freeze | at most 28,420 um2 | 28,420 um2 | release-1.0 (e2ff31a) |
| Hand-off views accepted as the top owner uses them | LEF, both SDC and both Liberty views pass | all pass, each check seen to fail on a spoiled view; Liberty within 8 ps of the flat block's port slack | release-1.2 (1824430) |
| Power on the isotropic workload | reported | 93.5 mW at TT | release-1.2 (1824430) |

Release 1.1's targets, against release 1.0. Where a row says sign-off,
the figure comes from release-1.1's sign-off run at 1789876; the delay
cells by class and their power come from `scripts/hold_classes.tcl` on
each release's ECO database with its extraction and the power by instance
of its sign-off run (release 1.0: run hold-1); the input groups' hold comes
from the acceptance of each release's views. `runs/release-1.1.rst` has
the full table.

| Target | Release 1.1 target | Release 1.0 (e2ff31a) | Release 1.1 (run release-1.1) |
|---|---|---|---|
| HB delay cells on the final database | at most 4,000 | 8,575 | 3,465: 611 scan, 1,113 register, 1,741 input paths (met) |
| Placed cells, fill and taps aside | at most 97,000 | 100,240 | 95,143 (met) |
| Cell area | | 13,068 um2 | 12,548 um2 |
| Power at TT, isotropic workload | at most 93.7 mW | 93.7 mW | 93.44 mW, sign-off (met) |
| Delay cells' own power (sign-off's power by instance) | at most half of release 1.0's | 1.121 mW | 0.724 mW, 35% less (missed after three attempts: target 0.561 mW; `runs/power-1.rst`) |
| Hold at FF, each input port group | +5 ps flat, +3 ps on the Liberty model | `ret_` +0.44 flat, -0.86 model | every group at least +5.95 flat and +4.64 model (`scan_`); `ret_` +15.82 and +14.38 (met) |
| Setup at SS, both modes | not negative, TNS 0 | +18.6 ps | +15.0 ps, sign-off, no ECO round (met) |
| Hold at SS, TT and FF, both modes | not negative | +29.8, +14.9, +0.19 ps | +31.4, +16.4, +6.1 ps, sign-off (met) |
| Tree and global-route stage times | | 1,943 s and 2,076 s | 1,714 s and 3,567 s (trials shared the cores) |

Synthesis gave 81,543 cells at `PROBE_LANES` = 2, 86,359 at 3 and 85,577 at 4
(commit b0ef6fd, `make synth-lanes`). The planned size of about 50,000 cells
was corrected to about 94,000 after the first synthesis (see the plan's Size
section).

## Using the repository

The test command, which CI runs, is:

    make -j 2 test

It runs the tests of the ECO status checks and of the ECO round test's own
checks (`tests/run_eco_status.sh` and `tests/run_eco_round.sh self-test`,
which feed them good and spoiled inputs), the check that every timing
session of the ECO and metal stages reads its own mode's constraints
(`make mode-sdc`, with its self-test), `signoff run signoff/aniso.toml
--only lock,design,bench,coverage,mutants`, the flow from synthesis through
placement, `signoff run --early` on the placed database, the floorplan and
scan-target check (`scripts/flow_check.tcl`), the spare report on the placed
database (`scripts/spare_report.tcl`) and the test of the flow's filter for
the spare flops' tied clock pins (`tests/spare_clocks.tcl`), the scan
enable's timing in the shift mode on the placed database (`make
scan-enable`, with its self-test), and then the 950 MHz grade's part (`make
test-950`): `signoff run signoff/aniso_950.toml --only lock,design,bench`,
its flow through placement, its early sign-off run, its floorplan check and
its scan enable check. It took 16 minutes in a clean clone of 23551e7
(run ci-20), and 30 minutes in a clean clone of 60fd3af with an empty
home, at low priority beside a detailed route (run ci-21, exit 0).

Every target takes the grade from `GRADE`: 850 (the default, level
`aniso`, `signoff/aniso.toml`, build folder `build/flow`) or 950 (level
`aniso_950`, `signoff/aniso_950.toml`, build folder `build/aniso_950/flow`),
for example `make GRADE=950 -k -j 2 signoff`. The plan's Speed grades
section says what the grades share. Other targets:

| Target | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs its twelve runs |
| `make lanes` | Runs the workload and isotropic runs at `PROBE_LANES` of 2 and 3 |
| `make ring-chain` | Chains two blocks on the register ring and checks replies |
| `make synth`, `scan`, `floorplan`, `macros`, `pins`, `pdn`, `place` | One flow stage and those before it, each from its saved database |
| `make flow` | The flow through placement with its reports and the cell counts at 2, 3 and 4 lanes |
| `make chains`, `make scan-sim` | Stitches the scan chains, then shifts a pattern through every chain |
| `make cts`, `grt`, `route`, `final` | Clock tree, global and detailed routing, fill and GDS (`flow/backend.mk`) |
| `make metal` | The metal-only revision of the base's final database by the change list `eco/metal_2.txt`, its extraction, GDS without new fill and timing in both modes at SS, TT and FF, each mode in a session that reads that mode's constraints (`flow/eco_metal.tcl`); fails on a setup or hold miss |
| `make spare-report` | The spare report on the base and on the metal revision, and its self-test on the base with one cluster taken out |
| `make eco-round-test` | One all-layer ECO round, its setup target raised by 30 ps, on a copy of the routed base in `build/eco_round`, and the checks of its result (`tests/run_eco_round.sh`) |
| `make eco` | The ECO rounds on the routed block, each on its own extraction, with fill and GDS, then the base's check: timing in both modes at SS, TT and FF, each mode in a session that reads that mode's constraints (`build/flow/reports/eco_check.txt`); fails on a setup or hold miss. No round runs when the extracted routed block meets timing, has no pin over its slew or capacitance limit and no port register more than 50 ps from the mean arrival. The 950 MHz grade's sign-off needs the check; the 850 MHz grade's metal stage starts from the base without it. On the 850 MHz grade's base the check fails, on the scan enable's hold in the shift mode that metal revision 2 mends (run shift-1) |
| `make mode-sdc` | Checks in make's expansion of both grades' ECO and metal stages that every timing session reads its own mode's constraints (`tests/mode_sdc.py`), after its self-test on the expansion that read the functional file twice |
| `make scan-enable`, `make scan-enable-final` | The scan enable's paths in the shift mode: every SE pin of a scan flop and of a clock gate must have a timed setup and hold path from `scan_en`, on the placed database at SS or on the released layout at SS and FF with its extraction; prints the worst slack of each and writes each pin's (`scripts/scan_enable.tcl`). Its self-test holds `scan_en` at 1 and must fail |
| `make eco-status` | Feeds the ECO's status checks good and spoiled status files |
| `make views` | LEF, netlist, SPEF, Liberty at SS and at FF and an SDC for each mode, each corner and mode in a session of its own, in `build/flow/views/` |
| `make accept-views` | Uses the views as the top owner does, in fresh sessions without the database, and shows each check failing once on a spoiled view (`scripts/accept_views.sh`) |
| `make scan-sim-final` | The shift simulation on the database after the ECO round |
| `make xcheck` | Four-state simulation (Icarus) showing no unknown control output after both resets |
| `make signoff` | Everything from a clean checkout to the base's final database and its metal revision, the spare report, the shift and four-state simulations, the scan enable's timing, the floorplan check, the views and their acceptance, the ECO round test, the pictures and the full sign-off run |
| `make signoff-release` | `signoff run signoff/aniso.toml --release` (or the 950 MHz grade's configuration) on a finished build: the release bars, with nothing open |
| `make clock-slew` | Every clock net of the released layout against 85 ps at SS on its extraction, and the port registers' clock arrivals by edge (`scripts/clock_slew.tcl`; part of the 950 MHz grade's `make signoff`) |
| `make slvt-final` | The SLVT share of the released layout |
| `make flow-reports` | Timing, utilization by band and unit, and the SLVT share after placement |

`make -k -j 2 signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
`-k` keeps it going past a failed check, and `-j 2` runs the sign-off
command (8 threads) beside the views' acceptance and the simulations. The
command starts once the LEF and both Liberty views are written, since its
`rebuilt` check compares them with the committed copies in `views/`. A stage runs again only when the content
of its inputs changes. Outputs go to `build/`, which you can make a link to
a folder of your choice. From an empty build, release-1.2 took 1 h 57 min
to the base's final database on 15 cores (23 minutes in the tree, 35 in
global routing and 42 in detailed routing, at 15.7 GB), 30 minutes more to
the metal revision (24 minutes in the metal stage, at 17.2 GB, beside the
ECO round test at 18.3 GB), and the views, their acceptance and the
sign-off run 38 minutes more: 3 h 05 min in all (release-1.1, beside trial
runs: 3 h 58 min). `make signoff-release` takes about 33 minutes (release-1.2,
beside a whole sign-off run).
`make eco-round-test`, which `make signoff` runs, copies the routed base
into `build/eco_round` and runs one all-layer ECO round on it (about an
hour); once a round has passed there, it is checked again but not run again
until the base, the ECO stage's scripts or the test change.
An ECO round, when the routed block needs one, adds about an hour.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with its
built-in `read_slang`, Verilator, Icarus Verilog and KLayout. ImageMagick's
`convert` makes the README pictures. Only `SIGNOFF PASS` from `signoff run
signoff/aniso.toml` (and, for the 950 MHz grade, `signoff run
signoff/aniso_950.toml`) counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for the macros, clock gates and synchronizers |
| `model/` | The bit-exact reference model |
| `tb/` | The self-checking testbench, its run scripts, the macro and clock-gate simulation models and the pending list (`tb/pending`), all locked by the specification; the project's copy of the pending list holds its open items: sign-off items, and its own targets under the key `project:` |
| `tests/` | The ring chain test, the scan and four-state benches, the ECO status test, the ECO round test, the spare report's self-test, the test of the flow's filter for tied spare clocks and the check of the timing sessions' constraints |
| `constraints/` | SDC for the `func` mode of each grade and for the `shift` mode |
| `flow/` | Synthesis settings and the OpenROAD stages, the spare cells (`spares.tcl`) and the metal-only ECO stage (`eco_metal.tcl`) among them |
| `eco/` | Change lists of the metal revisions |
| `scripts/` | Flow reports and checks (band utilization, SLVT share, floorplan check, scan and four-state simulations, the views' acceptance), hold and delay cells by path class on any stage's database (`hold_classes.tcl`, `hold_shift.py`) and a GDS digest that sets the files' dates aside |
| `signoff/` | The sign-off configuration of each grade, the settings that they share (`aniso_common.toml`) and the specification's locked limits |
| `doc/` | Plan, interface specification, integration guide for the top owner and design review |
| `runs/` | The runs table, `signoff.csv`, a record of each run that decided something and, in `runs/trials/`, the code of trials that a record cites and the flow does not use |
| `views/` | The abstract LEF that both grades share and each grade's Liberty models at SS and FF, generated by `make views`; sign-off's `rebuilt` check compares them with each build's own |

## Open items

- The 850 MHz grade's base, release 1.2's, misses hold in the shift mode
  on the eight ring-node flops that the `scan_en` port drives itself
  (-15.34 ps at SS, -12.39 ps at FF; run shift-1), so `make eco`, whose
  check times the base, fails on that grade. The base's layers are frozen;
  metal revision 2 mends the misses, and sign-off judges the revision. The
  950 MHz grade's stages are the same, and its enable has not been timed
  on a routed block of that grade.
- The detailed router's own check (`drt::check_drc`) reads 447 false
  markers on a routed block read back from its database (the figure of
  452 given before came from that check): OpenROAD 26Q2's check misreads a
  wire segment whose edge lies 6 to 10 nm from the middle line of its
  7-gcell window, and no marker is common to the stored grid and a grid
  moved by half a gcell (run drc-1, with the standalone case
  `runs/trials/drc-1_case.tcl`). The wires are sound. The router itself
  rerouted release 1.2's clock tree in the metal stage for another reason:
  read back, the clock rule's tapered pin stubs look like double-spacing
  faults on M1 and M2, so the router cleared them by rerouting 102 of the
  114 nets on the rule (run ndr-2, with the standalone case
  `runs/trials/ndr-2_case.tcl`). The metal stage and the ECO round now
  give the rule the layer's own spacing on M1 to M3 for the router session
  (`relax_rule_pin_spacing` in `flow/access.tcl`). On a copy of release
  1.2's base the metal change then rerouted 116 nets instead of 353 and
  none on the clock rule (trial ndr-2); 35 of them, beyond the stage's own
  48 and 33 of the access nets, are neighbours that the router moves in its late passes while it clears the
  new routes' last markers, so the stage still changes more wires than its
  own nets and those of `flow/access.tcl`. A router run on a routed block
  that changes nothing still stops in its first pass with DRT-1231 on a
  pin of the 35 nets that `flow/access.tcl` routes again (run drc-1).
- The views' check that the metal revision's abstract equals the LEF
  catches a changed pin (seen failing on a LEF with one pin moved), but the
  abstract's obstructions cover every layer over the whole outline, so it
  would not see a change that they hide.

- The delay cells' own power fell from 1.121 mW (release 1.0) to
  0.724 mW in run release-1.1 (sign-off's power report by instance, TT,
  isotropic), 35% less, short of the target of half (0.561 mW) after three
  attempts (`runs/power-1.rst`); release 1.2 reads 0.733 mW for its 3,458
  delay cells, 0.525 mW of it on the 1,770 of the input-port paths (run
  release-1.2, measured in the same way). The three attempts were this
  flow, a trial that clocked the
  input-capture gates earlier at the tree (the input paths' hold need grew:
  -65.2 ps against -43.9 ps at the first global-route estimate) and a trial
  that trimmed the delay cells that repair made longer than their paths
  need (3,465 to 3,213 cells at global route, but the input paths' cells
  stayed, and the projection is 0.584 mW at best). Neither trial is in the
  flow; what is kept of their code is in `runs/trials/`. `tb/pending`
  lists the target as the project's own row, since no sign-off check fails
  under it. In release 1.1, 0.513 mW of it was on the 1,741 delay
  cells of the input-port paths, which toggle with the port data: the
  registers that capture `l1_in_data` and lane 0's `ret_data` were clocked
  13 to 17 ps after the mean arrival at FF, from which the input budgets
  count, since their clock gates hang on `clkbuf_leaf_13_clk`, whose long
  wires took 71.8 ps at FF (run release-1.1; not measured again on release
  1.2).
- Release 1.0's hold at FF passed by 0.19 ps on the input path from
  `ret_data[40]` to lane 0's `a0_data_q[40]`, which left the top owner no
  hold margin on that port group (+0.44 ps flat and -0.86 ps on the
  Liberty model in the views' acceptance). Release 1.1 left the least, +5.95 ps
  flat and +4.64 ps on the model, on the `scan_` inputs, which release
  1.2's metal change raised to +25.17 and +24.64 ps. In release 1.2 the
  least margin at FF is on the `req_` inputs, +15.57 ps flat and +14.79 ps
  on the model, and sign-off's worst hold at FF, +9.66 ps, is a scan hop
  inside the block (`u_split.exponent3[30]` to `u_split.magnitude3[165]`
  SI; run release-1.2). That is above the 4 to 6 ps by which the sign-off
  tool's closing notes (`signoff help closing`, "asap7, at 20,000 cells
  and more") report hold inside a flat top reading worse than in the block
  alone (`doc/integration.rst`), but it is not proven at a top.
- The trunk nets `clknet_1_0_0_clk` and `clknet_1_1_0_clk_regs` read
  125.7 and 119.0 ps of slew at SS on route-7's extraction (247 ps on
  route-4's for the second, which feeds the register files' clock driver).
  Sign-off limits only clock pins (60 ps at TT; route-7 read 32.0 ps), so
  these nets no longer start an ECO round, but they make the register
  files' arrival sensitive to the routed wire.
- Each ECO round spends 10 to 17 minutes in the router's pin access of the
  whole block and 10 to 24 minutes in each of its first passes, however few
  nets changed (route-5, route-7).
- The Liberty views model the functional mode only.
- Release 1.0 has 100,240 placed cells besides fill and taps, above the
  100,000 planned cells of the limits (the size check applies 1.5 times
  that plan to the synthesized netlist); 8,575 of them are HB delay cells.
  Release 1.1 has 95,143, 3,465 of them delay cells.
- `remove_buffers` stops with EST-0104 (inconsistent parasitics state) on
  placement and on global-route parasitics, inside an incremental route or
  not (trial trim-1), so a flow step that removes delay cells must do so in
  the database and estimate again.
- The chains ordered on the tree's leaves have 35.4 mm of wire from flop to
  flop (centre to centre), against 18.6 mm stitched by location, about 2%
  of the block's wire.
- One global route's estimate of the input paths differs from another's by
  several ps: route-9's stage repaired the `ret_` paths to 20 ps on its
  own estimate, and a fresh global route of its saved database read them
  at 12.65 ps.
- The port-register walk in `flow/corners.tcl` goes forward from the inputs
  and back from the outputs in two loops of the same shape, and two checks
  in `scripts/accept_views_lef.tcl` and one in `scripts/accept_views_top.tcl`
  repeat a loop of the same shape.
- The macro clock buffers are hung one at a time with a parasitic estimate
  and a timing update for each candidate net, about 30 minutes of the tree
  stage.
- Four mutants survive the mutant check. Three cannot be reached by any input
  that the interface allows, and one changes only how often the ring side
  resends an unchanged configuration (see `runs/bench-1.rst`).
- Synthesis before e7768a7 named about 60 to 900 nets differently in each
  run, which moved the placement (-0.5, +0.4 and +0.7 ps of placement slack
  on one commit); two syntheses now give the same netlist, and placement
  repeats exactly from one database at one thread count.
- The four-state check runs on the synthesized netlist, not on the RTL,
  because Icarus 13 can't read the RTL's packed-array parameters.
- The DRC deck runs on 59 of the die's 294 windows, and its markers in the
  19 rules that stock blocks break too are not judged. The register files
  have no layout, so DRC and LVS take them as their LEF pins, and timing,
  power and IR figures that involve them rest on their typical-only view
  and are estimates.
- A duplicate return that arrives while its lane is still waiting can't be
  detected. Exactly-once delivery is a rule on the texel unit.
