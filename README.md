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

The picture shows the routed block after the ECO round (run route-4): the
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

The block is not signed off. `make signoff` ran end to end from a clean
checkout of a247422 with an empty build (run route-4, `runs/route-4.rst`),
and the sign-off command ended SIGNOFF FAIL with 25 checks passed and two
failed: hold on one scan hop after the ECO round's reroute (-23.9 ps at FF)
and clock checks (67.6 ps of clock-pin slew at TT on lane 0's A2 leaf, limit
60; one port register 70.6 ps late at SS, limit 58.8). Structure, routing,
DRC, LVS, electrical, IR, power, equivalence, gate simulation, coverage and
mutants passed. Each miss is listed in `signoff/pending`. The figures below
come from the runs named in the last column, which `runs/runs.rst` lists
with their commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Collision stream, probes per cycle | 4.00 | 4.00 | bench-1, route-4 |
| Isotropic stream, quads per cycle | 1.00 | 1.00 | bench-1, route-4 |
| Collision and isotropic rates at `PROBE_LANES` 2 and 3 | 2.00 and 0.50, 2.91 and 0.50 | 2.00 and 0.50, 2.91 and 0.50 | lanes-1 |
| Pass-through latency | exactly 2 cycles | 2 cycles on every word | bench-1 |
| Bench runs bit-exact against the model, RTL and both netlists | all | all 16 runs on the RTL, 24 netlist runs pass | route-4 |
| Line and branch coverage | 90% each | 99.0% lines, 98.6% branches | bench-1 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | bench-1 |
| Setup slack at SS, 1.176 ns, both modes | not negative | +12.2 ps | route-4 |
| Hold slack at SS, TT and FF, both modes | not negative | -23.9 ps (FF), -16.4 ps (TT), -2.9 ps (SS), one scan hop | route-4 |
| Slew, capacitance and clock checks | sign-off's limits | slew and capacitance pass; clock-pin slew 67.6 ps at TT on 7 pins (limit 60); port skew 70.6 ps at SS on 2 of 3,424 port registers (limit 58.8) | route-4 |
| Static IR drop per rail | 3% | 1.87% (13.1 mV) | route-4 |
| DRC, LVS and routing | clean | 0 router violations; routing, DRC and LVS pass | route-4 |
| Routing layers | signals on M1 to M7 | M2 to M7, supplies up to M9 | route-4 |
| SLVT share of placed cells | at most 25% | 1.16% of 88,813 cells | route-4 |
| Starting utilization | 52% | 51.97% | place-1 |
| Die outline | 1.5:1, long axis east-west | 206.39 x 137.70 um (1.499:1) | place-1 |
| Synthesized cells | at most 1.5 times the planned 100,000 | 85,568 | route-4 |
| Scan shift through all 17 chains | no wrong bit | 17 of 17 chains pass on the ECO database | route-4 |
| Power on the isotropic workload | reported | 95.4 mW at TT | route-4 |

Synthesis gave 81,543 cells at `PROBE_LANES` = 2, 86,359 at 3 and 85,577 at 4
(commit b0ef6fd, `make synth-lanes`). The planned size of about 50,000 cells
was corrected to about 94,000 after the first synthesis (see the plan's Size
section).

## Using the repository

The test command, which CI runs, is:

    make test

It runs `signoff run signoff/aniso.toml --only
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
| `make eco` | The ECO round on the routed block, timed on its own extraction, with fill and GDS |
| `make views` | GDS, LEF, Liberty at SS and at FF (each in a session of its own), netlist, SPEF and SDC in `build/flow/views/` |
| `make scan-sim-final` | The shift simulation on the database after the ECO round |
| `make xcheck` | Four-state simulation (Icarus) showing no unknown control output after both resets |
| `make signoff` | Everything from a clean checkout to the ECO database, the full sign-off run, the shift and four-state simulations, the floorplan check, the views and the routed picture |
| `make flow-reports` | Timing, utilization by band and unit, and the SLVT share after placement |

`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; it runs the
project's own checks first and the sign-off command last, so give `make -k`
to keep going past a failed check. A stage runs again only when the content
of its inputs changes. Outputs go to `build/`, which you can make a link to
a folder of your choice. From an empty build the flow took about 4 h 10 min
to the ECO database on 15 cores, with other sessions beside it for part of
the time, and the views and the sign-off run about an hour more (route-4);
most of it is the clock tree, global routing, the detailed route and the
ECO round.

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
| `tests/` | The ring chain test and the scan and four-state benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis settings and the OpenROAD stages |
| `scripts/` | Flow reports and checks (band utilization, SLVT share, floorplan check, scan and four-state simulations) |
| `signoff/` | The sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | Plan, interface specification and design review |
| `runs/` | The runs table, `signoff.csv` and a record of each run that decided something |

## Open items

- In route-4 one scan hop misses hold after the ECO round's reroute:
  `u_split.output_slot[2]` QN to `u_accum.g_lane[1].u_lane.u_flags.slot_active[24]`
  SI, -23.9 ps at FF, -16.4 ps at TT and -2.9 ps at SS in both modes
  (+0.2 ps before the reroute). The round has no hold step after its
  reroute; a delay cell on that SI, placed and routed by the same kind of
  round, is the next change.
- Lane 0's A2 leaf (`clknet_4_15_0`) reads 76 to 79 ps of clock slew at SS
  on its routed wires behind a BUFx12, where the wire and not the driver
  sets the slew, so the SLVT driver that the ECO round gives it takes off
  only 3 ps. Splitting the leaf with a buffer by its far sinks was tried
  on the tree database of this flow with placement parasitics, and is not
  in the flow: inserting a buffer after a driver swap in one session
  stopped OpenROAD (EST-0104), and the split was not run on a routed block.
- The ECO round's last report printed a worst setup slack of -419 ps on
  one endpoint outside the path groups it lists (route-4); sign-off's setup
  items passed, and the endpoint was not traced.
- The ECO round routes the whole block again, because rerouting only the
  touched nets left breaks in untouched nets and the router stopped.
- The block has about 100,700 placed cells after the tree, repair and the
  ECO round (route-3), above the 100,000 planned cells of the limits; the
  size check applies 1.5 times that plan to the synthesized netlist. About
  10,000 of the placed cells are hold delay cells, over half of them on
  scan hops.
- The port-register search in `flow/cts.tcl` walks the netlist forward from
  the inputs and back from the outputs in two loops of the same shape, and
  the hold check after an SLVT swap in `flow/eco.tcl` is written twice.
- The macro clock buffers are hung one at a time with a parasitic estimate
  for each candidate net, about 12 minutes of the tree stage.
- Four mutants survive the mutant check. Three cannot be reached by any input
  that the interface allows, and one changes only how often the ring side
  resends an unchanged configuration (see `runs/bench-1.rst`).
- Timing repair at placement does not repeat to the picosecond between two
  runs of the same commit at the same thread count (-0.5 ps and +0.4 ps).
- The four-state check runs on the synthesized netlist, not on the RTL,
  because Icarus 13 can't read the RTL's packed-array parameters.
- The DRC deck runs on 59 of the die's 294 windows, and its markers in the
  19 rules that stock blocks break too are not judged. The register files
  have no layout, so DRC and LVS take them as their LEF pins, and timing,
  power and IR figures that involve them rest on their typical-only view
  and are estimates.
- A duplicate return that arrives while its lane is still waiting can't be
  detected. Exactly-once delivery is a rule on the texel unit.
