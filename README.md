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

The picture shows the routed, filled block of run route-7 before its ECO
round (`flow/image.tcl` on its `6_final.odb`, reduced as `make
doc/images/aniso_routed.png` does; `make signoff` draws it from the ECO
database): the
eight bank macros in the macro row at the south with their lane channels, the
tag macro in the north band, the request and result pins on the north edge,
the probe and return pins on the south edge, and the pass-through and ring
pins on the west and east edges. The placed block of run place-1 is in
`doc/images/aniso_placed.png`.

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

The block is not signed off. The last whole run, `make signoff` from a clean
checkout of a247422 with an empty build (run route-4, `runs/route-4.rst`),
ended SIGNOFF FAIL on hold after its ECO reroute and on two clock checks.
The ECO rounds of commit e00a130 then ran on route-4's routed block (run
route-5, `runs/route-5.rst`): hold passes at every corner in both modes and
setup stays positive, and sign-off ended SIGNOFF FAIL with 25 checks passed
and clock checks failing on route-4's tree (66.0 ps of port skew at SS on one
register, limit 58.8; 72.7 ps of clock-pin slew at TT on lane 0's seven far
A2 flops, limit 60). The tree of commit e00a130 answers both on estimates
(run cts-3) and has not been routed yet: the next whole run, `make signoff`
from a clean clone of 0bb1420 beside the checkout (run route-6,
`runs/route-6.rst`), reached detailed routing, where the machine's
out-of-memory killer stopped the router while other runs shared the
machine, so sign-off did not run. Its tree and global-route stages led to
the tree of commit 7628ea2 (the register files on one clock driver, 5.7 to
12.2 ps from the median register arrival instead of 30 to 68 ps after it,
and no clock pin over 55 ps on estimates; run cts-4) and to ECO rounds that
route again the nets of the rows around each change and time the nets that
their repairs change (run eco-1). The next whole run, `make -k -j 2
signoff` from a clean clone of 5dc569c beside the checkout (run route-7,
`runs/route-7.rst`), routed that tree clean: on its extraction before any
ECO round, setup was +12.9 ps at SS, hold +15.0 ps at SS and -1.4 ps at FF
on one register, and no clock pin was over 55 ps of slew at SS (worst
51.7 ps). Its ECO round first stopped on a crash of OpenROAD's net
estimate (fixed in 0d1f917), then in the router with DRT-1231 on a pin
that the round had not touched, and the run was stopped in the router's
retry, so the ECO database, the views and the full sign-off run were not
made. Its detailed router took 111 minutes and 30.9 GB, against 40 minutes
and 16 GB in route-4 with the same violation counts pass by pass.
Each miss is listed in `signoff/pending`. The figures below come from the runs named in the last
column, which `runs/runs.rst` lists with their commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Collision stream, probes per cycle | 4.00 | 4.00 | bench-1, route-4 |
| Isotropic stream, quads per cycle | 1.00 | 1.00 | bench-1, route-4 |
| Collision and isotropic rates at `PROBE_LANES` 2 and 3 | 2.00 and 0.50, 2.91 and 0.50 | 2.00 and 0.50, 2.91 and 0.50 | lanes-1 |
| Pass-through latency | exactly 2 cycles | 2 cycles on every word | bench-1 |
| Bench runs bit-exact against the model, RTL and both netlists | all | all 16 runs on the RTL, 24 netlist runs pass | route-4 |
| Line and branch coverage | 90% each | 99.0% lines, 98.6% branches | bench-1 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | bench-1 |
| Setup slack at SS, 1.176 ns, both modes | not negative | +11.6 ps | route-5 |
| Hold slack at SS, TT and FF, both modes | not negative | +25.8 ps (SS), +16.2 ps (TT), +9.6 ps (FF) | route-5 |
| Slew, capacitance and clock checks | sign-off's limits | slew and capacitance pass; clock-pin slew 72.7 ps at TT on 7 pins (limit 60); port skew 66.0 ps at SS on 1 of 3,424 port registers (limit 58.8), within the limit at TT and FF | route-5 |
| Static IR drop per rail | 3% | 1.87% (13.1 mV) on VDD, 1.52% on VSS | route-5 |
| DRC, LVS and routing | clean | 0 router violations; routing (0 of 103,492 nets open), DRC and LVS pass | route-5 |
| Routing layers | signals on M1 to M7 | M2 to M7, supplies up to M9 | route-4 |
| SLVT share of placed cells | at most 25% | 1.16% of 88,813 cells | route-4 |
| Starting utilization | 52% | 51.97% | place-1 |
| Die outline | 1.5:1, long axis east-west | 206.39 x 137.70 um (1.499:1) | place-1 |
| Synthesized cells | at most 1.5 times the planned 100,000 | 85,568 | route-4 |
| Scan shift through all 17 chains | no wrong bit | 17 of 17 chains pass on the ECO database | route-4 |
| Die area, outline fixed at RTL freeze | at most 28,420 um2 | 28,420 um2 | route-5 |
| Hand-off views accepted as the top owner uses them | LEF, both SDC and both Liberty views pass | all pass, each check seen to fail on a spoiled view; Liberty within 8 ps of the flat block's port slack | route-5 |
| Power on the isotropic workload | reported | 95.4 mW at TT | route-5 |

Synthesis gave 81,543 cells at `PROBE_LANES` = 2, 86,359 at 3 and 85,577 at 4
(commit b0ef6fd, `make synth-lanes`). The planned size of about 50,000 cells
was corrected to about 94,000 after the first synthesis (see the plan's Size
section).

## Using the repository

The test command, which CI runs, is:

    make test

It runs the test of the ECO status checks (`tests/run_eco_status.sh`, which
feeds them good and spoiled status files), `signoff run signoff/aniso.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through
placement, `signoff run --early` on the placed database, and the floorplan and
scan-target check (`scripts/flow_check.tcl`). It takes about 15 minutes from a
clean checkout. Other targets:

| Target | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs its twelve runs |
| `make lanes` | Runs the workload and isotropic runs at `PROBE_LANES` of 2 and 3 |
| `make ring-chain` | Chains two blocks on the register ring and checks replies |
| `make synth`, `scan`, `floorplan`, `macros`, `pins`, `pdn`, `place` | One flow stage and those before it, each from its saved database |
| `make flow` | The flow through placement with its reports and the cell counts at 2, 3 and 4 lanes |
| `make chains`, `make scan-sim` | Stitches the scan chains, then shifts a pattern through every chain |
| `make cts`, `grt`, `route`, `final` | Clock tree, global and detailed routing, fill and GDS (`flow/backend.mk`) |
| `make eco` | The ECO rounds on the routed block, each on its own extraction, with fill and GDS, then timing in both modes at SS, TT and FF; fails on a setup or hold miss. No round runs when the extracted routed block meets timing, has no pin over its slew or capacitance limit and no port register more than 50 ps from the mean arrival |
| `make eco-status` | Feeds the ECO's status checks good and spoiled status files |
| `make views` | LEF, netlist, SPEF, Liberty at SS and at FF and an SDC for each mode, each corner and mode in a session of its own, in `build/flow/views/` |
| `make accept-views` | Uses the views as the top owner does, in fresh sessions without the database, and shows each check failing once on a spoiled view (`scripts/accept_views.sh`) |
| `make scan-sim-final` | The shift simulation on the database after the ECO round |
| `make xcheck` | Four-state simulation (Icarus) showing no unknown control output after both resets |
| `make signoff` | Everything from a clean checkout to the ECO database, the shift and four-state simulations, the floorplan check, the views and their acceptance, the routed picture and the full sign-off run |
| `make flow-reports` | Timing, utilization by band and unit, and the SLVT share after placement |

`make -k -j 2 signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
`-k` keeps it going past a failed check, and `-j 2` runs the sign-off
command (8 threads) beside the views, their acceptance and the simulations,
which it does not read. A stage runs again only when the content
of its inputs changes. Outputs go to `build/`, which you can make a link to
a folder of your choice. From an empty build the flow took about 4 h 10 min
to the ECO database on 15 cores, with other sessions beside it for part of
the time, and the views and the sign-off run about an hour more (route-4).
In route-7 the tree took 45 minutes (73 in route-6), global routing 35
(105 in route-6) and detailed routing 123 (49 in route-4): about 4 h 10 min
from an empty build to the routed block, before an ECO round of about an
hour and the sign-off run of about an hour, so a whole run does not yet fit
in a working session. The detailed router needs about 31 GB: run nothing
of that size beside it on a 47 GB machine.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with its
built-in `read_slang`, Verilator, Icarus Verilog and KLayout. ImageMagick's
`convert` makes the README pictures. Only `SIGNOFF PASS` from `signoff run
signoff/aniso.toml` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for the macros, clock gates and synchronizers |
| `model/` | The bit-exact reference model |
| `tb/` | The self-checking testbench, its run scripts and the macro and clock-gate simulation models |
| `tests/` | The ring chain test, the scan and four-state benches and the ECO status test |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis settings and the OpenROAD stages |
| `scripts/` | Flow reports and checks (band utilization, SLVT share, floorplan check, scan and four-state simulations) |
| `signoff/` | The sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | Plan, interface specification, integration guide for the top owner and design review |
| `runs/` | The runs table, `signoff.csv` and a record of each run that decided something |

## Open items

- No whole run has reached sign-off since route-4. Route-7 routed the tree
  of 7628ea2 clean and stopped in its ECO round (`runs/route-7.rst`).
- The ECO round's router still stops with DRT-1231 on pins that the round
  did not touch (an SE pin twice in run eco-1, lane 1's `sum_q[6]` D in
  route-7), after its rows around each change are taken off. Each retry
  runs the router's whole-block pin access and first pass again.
- Detailed routing took 111 minutes at 30.9 GB in route-7 against 40
  minutes at 16 GB in route-4, with the same violation counts pass by
  pass. The tree has been built with `-apply_ndr half` since e00a130, and
  route-7's block carries 54 non-default rules on 114 clock nets; whether
  they cost the time and memory has not been tested.
- The two clock misses of route-5 stand until a sign-off run on a routed
  block of the new tree: port skew at
  `u_accum.g_lane[2].u_lane.u_flags.slot_done[85]`, the last flop of chain
  5, which drives `scan_out[5]` (no input port reaches it), and clock-pin
  slew at lane 0's four far `a2_slot_q` flops on a leaf with 77 um of wire.
  The committed tree counts the scan ports among the port registers, judges
  them on a global-route estimate and on sign-off's midway latency, and
  gives far sinks a buffer of their own (run cts-3).
- The trunk net `clknet_1_1_0_clk_regs`, which feeds the nine macro clock
  buffers and some port-register buffers, reads 247 ps of slew at SS on
  route-4's extraction and 119.0 ps on route-7's (below the nine macro
  drivers since 7628ea2), and `clknet_1_0_0_clk` 125.7 ps on route-7's. Sign-off holds only clock pins to 60 ps, and the
  macro pins behind it pass after the ECO round's BUFx12, but the net makes
  the macros' arrival sensitive to the routed wire.
- Each ECO round spends 10 to 17 minutes in the router's pin access of the
  whole block and 10 to 24 minutes in each of its first passes, however few
  nets changed (route-5, route-7).
- In shift mode OpenSTA passes no clock through a clock gate whose SE pin
  is held at 1, so the ECO stage's own check and the views' acceptance do
  not time the registers behind the gates in that mode (11,936 endpoints);
  sign-off times them. The Liberty views model the functional mode.
- The block has about 100,700 placed cells after the tree, repair and the
  ECO round (route-3), above the 100,000 planned cells of the limits; the
  size check applies 1.5 times that plan to the synthesized netlist. About
  10,000 of the placed cells are hold delay cells, over half of them on
  scan hops. The larger hold margins of e00a130 (15 ps after the tree,
  20 ps at global route) will add more.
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
  repeats exactly from one database at one thread count. No whole run has
  used the new netlist yet.
- The four-state check runs on the synthesized netlist, not on the RTL,
  because Icarus 13 can't read the RTL's packed-array parameters.
- The DRC deck runs on 59 of the die's 294 windows, and its markers in the
  19 rules that stock blocks break too are not judged. The register files
  have no layout, so DRC and LVS take them as their LEF pins, and timing,
  power and IR figures that involve them rest on their typical-only view
  and are estimates.
- A duplicate return that arrives while its lane is still waiting can't be
  detected. Exactly-once delivery is a rule on the texel unit.
