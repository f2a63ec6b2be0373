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

The picture shows the routed block after the ECO round (run route-2): the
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

The block is not signed off: the full sign-off run (route-2) ended SIGNOFF FAIL with 26 checks passed and two failed, a 10 ps setup miss and a clock-slew miss, both listed in `signoff/pending`. The figures below come from the runs named in the last column,
which `runs/runs.rst` lists with their commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Collision stream, probes per cycle | 4.00 | 4.00 | bench-1, route-2 |
| Isotropic stream, quads per cycle | 1.00 | 1.00 | bench-1, route-2 |
| Collision and isotropic rates at `PROBE_LANES` 2 and 3 | 2.00 and 0.50, 2.91 and 0.50 | 2.00 and 0.50, 2.91 and 0.50 | lanes-1 |
| Pass-through latency | exactly 2 cycles | 2 cycles on every word | bench-1 |
| Bench runs bit-exact against the model, RTL and both netlists | all | all 16 runs on the RTL, 24 netlist runs pass | route-2 |
| Line and branch coverage | 90% each | 99.0% lines, 98.6% branches | bench-1 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | bench-1 |
| Setup slack at SS, 1.176 ns, both modes | not negative | -9.95 ps (func, SS, 4 endpoints), +5.38 ns in shift | route-2 |
| Hold slack at SS, TT and FF, both modes | not negative | +6.8 ps (FF), +15.2 ps (SS) | route-2 |
| Slew, capacitance and clock checks | sign-off's limits | slew, capacitance and port skew (48 ps) pass; clock-pin slew 111.75 ps at TT on 15 pins, limit 60 | route-2 |
| Static IR drop per rail | 3% | 1.86% (13.1 mV) | route-2 |
| DRC, LVS and routing | clean | 0 router violations, DRC and LVS pass | route-2 |
| Routing layers | signals on M1 to M7 | M2 to M7, supplies up to M9 | route-2 |
| SLVT share of placed cells | at most 25% | 0.97% | place-1 |
| Starting utilization | 52% | 51.97% | place-1 |
| Die outline | 1.5:1, long axis east-west | 206.39 x 137.70 um (1.499:1) | place-1 |
| Synthesized cells | at most 1.5 times the planned 100,000 | 85,568 | route-2 |
| Scan shift through all 17 chains | no wrong bit | 17 of 17 chains pass | route-2 |
| Power on the isotropic workload | reported | 95.2 mW at TT, 58.8 mW of it in the macros | route-2 |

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

`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. A stage runs
again only when the content of its inputs changes. Outputs go to `build/`,
which you can make a link to a folder of your choice. The whole flow took
2 h 45 min from an empty build to the ECO database on 15 cores, with a
second run beside it, and the sign-off run 30 minutes more (route-3); most
of it is the clock tree, global routing and the two detailed routes.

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

- `make signoff` has run once from an empty build (route-3, a clean clone of
  a98452c with the ECO script of 978065b), and its sign-off failed, partly
  on two faults of the flow that are now fixed: the chains were never
  stitched from an empty build, and the ECO round's extraction rewrote the
  saved wires. No run of the fixed flow from an empty build has been made.
  See `runs/route-3.rst`.
- In route-3 the pass-through's `entry_valid` was clocked 65.4 ps before the
  mean at SS (port-skew limit 58.8 ps), four flops of lane 0's A2 leaf saw
  65.4 ps of clock slew at TT (limit 60), and `output2269/A` saw 0.3268 ns of
  slew at SS (limit 0.32). The ECO round now buffers an early port register;
  the leaf slew and the output-net slew have no fix yet.
- Repair in the ECO round sees the nets that it changes without wires until
  the reroute, so a net can leave the round over a limit that repair had
  met (`output2269/A` in route-3).
- The block has 100,737 placed cells after the tree, repair and the ECO
  round (route-3), above the 100,000 planned cells of the limits; the size
  check applies 1.5 times that plan to the synthesized netlist (78,754 logic
  cells). About 10,000 of the placed cells are hold delay cells, over half
  of them on scan hops.
- The ECO round routes the whole block again, because rerouting only the
  touched nets left breaks in untouched nets and the router stopped.
- The port-register search in `flow/cts.tcl` walks the netlist forward from
  the inputs and back from the outputs in two loops of the same shape.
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
