# Oxeye-LSR

Oxeye-LSR checks four scheduled chip-to-chip links against the compiler's schedule and replays them after a
violation. Every received flit is classified as on time, early, late or missing against a slot-indexed schedule
context, violations go to the chip's checkpoint controller within 9 core cycles, and every transmitted payload is
kept for two checkpoint intervals so that all four links can be sent again from the last checkpoint. The block is
one flat level, `oxeye_lsr`, in ASAP7 at 1.0625 GHz (941.176 ps), with 16 SRAM macros, signed off in the modes
`full`, `half` and `shift`.

![Placed design, run r02](doc/layout.png)

*Placed design (run r02): links 0 to 3 from west to east in green, yellow, cyan and magenta, each between its
retention macros (south) and its context and log macros (north); shared logic in grey.*

## Status

The design is **not signed off**. The RTL and the testbench are complete at full size, and the design is placed
with setup met at the slow corner. The clock trees are built and globally routed with no overflow (run r04),
but the core tree misses its insertion-delay and skew limits. Detailed routing, GDS and the full sign-off run are
the next work, and every target that needs them stands open in `signoff/pending`.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Receive throughput, four links | 4.0 flits/cycle, 544 Gb/s | 4.000 flits/cycle, 544 Gb/s | bench `+test=workload` (`signoff --only bench`), 0ba966e |
| Transmit throughput, four links | 4.0 flits/cycle, 544 Gb/s | 4.000 flits/cycle, 544 Gb/s | bench `+test=workload`, 0ba966e |
| Violation flag latency | at most 9 core cycles | 8 | bench `+test=faults`, 0ba966e |
| First replayed flit | at most 7 core cycles | 5 | bench `+test=workload`, `+test=rewind`, 0ba966e |
| Placed setup at SS, `full`, within about 5% of 941 ps | WNS no worse than about -47 ps | 0.00 ps, worst endpoint +138.8 ps (all paths, scan flops and clock gates in) | r03, 0ba966e |
| Starting utilization | 52% | 51.90% (307.80 x 153.90 um core) | r03, 0ba966e |
| Cells | about 46,000 planned, 92,000 limit | 56,371 placed standard cells (53,438 synthesized at `EB_DEPTH` = 3; 55,024 at 4) | r03, 0ba966e |
| Setup and hold in every mode, SS and FF, routed | no negative slack | at global route in `full`: setup +10.4 ps (SS), hold +5.0 ps (FF, estimated RC); not routed yet | r04 |
| Insertion delay core / rx, skew | 380 / 350 ps, 80 ps | after the tree at SS: core 650 ps, skew 99 ps (missed); rx 319 ps, skew 28 ps; not yet on a routed design | r04 |
| SLVT share | at most 32% of cells | 19.8% after synthesis (r01), not measured on a routed design | open |
| Static IR drop | 2% per rail | not run | open |
| Gray pointer skew into the core | one core period | constrained by `set_max_delay`, not measured | open |
| Clock switch gate-level simulation | no root pulse under 470 ps | not run | open |

Verification at commit 0c0c5d2: the ten bench runs pass (`signoff --only lock,design,bench`), coverage is 97.7%
of lines and 97.4% of branches, and the mutant bars are met with five survivors still without a test
(`lsr_tx_retention` `start_wait1`, the reset values of the checker's `cur_iv` and the buffer's `wr_gray`, the
checker's look-ahead `ahead_d + 4` and the `rebase` stop term). The two Murphi models pass (`make model`) and each
of their eight deliberately wrong readings of the specification fails. A live clock switch or an rx reset with
receive traffic still running drops the flits in the elastic buffer and then raises false violations, so the
specification requires the traffic to stop three slots before (Core clock switch).

Figures name their run in `runs/` (the run table is `runs/runs.rst`). The macros have only typical timing
views, so every figure that involves them is an estimate.

## What is here

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `oxeye_lsr` |
| `tb/` | the self-checking testbench `oxeye_lsr_tb`, its vector files and the SRAM models |
| `model/` | the Python reference model, the vector generator and the two Murphi models |
| `constraints/` | one SDC per mode (`oxeye_lsr_full.sdc`, `_half.sdc`, `_shift.sdc`) and their shared files |
| `flow/` | OpenROAD-flow-scripts settings and the hooks for synthesis, floorplan, pins, macros, power grid, scan and clock tree |
| `scripts/` | the project's own checks (floorplan and scan plan, flow health, four-state run, timing and layout pictures) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | inputs of the project's own checks |

## Tools

The project needs the installed `signoff` command, which is its sign-off: a design is signed off only when a
whole run ends in SIGNOFF PASS. It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3, and, for `make model` only, Debian's
`rumur`.

## Use

The test command, which CI runs, is:

    bash .ci/run

It runs `signoff run signoff/oxeye_lsr.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement with
its own health checks (constraints that match nothing, unconstrained endpoints, illegal macros, unconnected
supplies), `signoff run --early` on the placed database, the floorplan and scan-plan check (and shows that check
failing on a wrong placement), and the four-state Icarus run (and shows it failing with a reset left undriven).

Other targets: `make synth`, `make floorplan`, `make place`, `make model` (the Murphi models, outside CI, about
3 minutes), `make vectors` (regenerates `tb/vectors/`), `make bench`, `make xcheck`, and
`make layout-image STAGE=3_place PNG=FILE`. `build/` holds everything that is built and is never committed.
