# Oxeye-LSR

Oxeye-LSR checks four scheduled chip-to-chip links against the compiler's schedule and replays them after a
violation. Every received flit is classified as on time, early, late or missing against a slot-indexed schedule
context, violations go to the chip's checkpoint controller within 9 core cycles, and every transmitted payload is
kept for two checkpoint intervals so that all four links can be sent again from the last checkpoint. The block is
one flat level, `oxeye_lsr`, in ASAP7 at 1.0625 GHz (941.176 ps), with 16 SRAM macros, signed off in the modes
`full`, `half` and `shift`.

![Routed design, run r05](doc/layout.png)

*Routed design (run r05), cells only: links 0 to 3 from west to east in green, yellow, cyan and magenta, each between its
retention macros (south) and its context and log macros (north); shared logic in grey.*

## Status

The design is **not signed off**. Run r05 took it from a clean build to a routed, filled GDS and through the whole
sign-off in `full`, `half` and `shift`. It ended in SIGNOFF OPEN: 21 checks pass, and crossings, routing, ir,
drc, lvs, slack, clocks and electrical are open. Its figures and every miss are in `runs/r05_first_full_pass.rst`
and `signoff/pending`. The design is one flat level with no hardened partition, so there is no hierarchy to time
across and no flat-timing script.

**RTL freeze.** The RTL is frozen at commit bef48a3. That commit made the last two changes that the first
routed pass called for (design review R20 and R21, from the sign-off crossings check), so run r05 was built from
the RTL just before them. The frozen RTL passes the bench, coverage and mutants, and the crossings check on its
placed netlist; its first full pass is the next run. The 52% starting utilization gives the same outline before
and after the change: a core of 307.80 x 153.90 um (47,370 um2) at 51.90% and a die of 309.96 x 156.06 um
(48,372 um2), now held as the target. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Receive and transmit throughput, four links | 4.0 flits/cycle each way, 544 Gb/s | 4.000 and 4.000 flits/cycle | bench `+test=workload`, r05 sign-off |
| Violation flag latency | at most 9 core cycles | 8 | bench, r05 sign-off |
| First replayed flit | at most 7 core cycles | 5 | bench, r05 sign-off |
| Setup at SS, every mode | no negative slack | -73 ps on one scan-input path in `full` (the kit's scan flop times SI whatever `scan_en` is); functional worst slack +58 ps in the flow's final report | r05 |
| Hold at SS and FF, every mode | no negative slack | `full`: -8.4 ps at FF on 34 PCS input paths; `shift`: -123 ps on 734 paths between trees | r05 |
| Insertion delay, core / rx | 380 / 350 ps | core 384 to 463 ps at SS (missed); rx 220 to 246 ps | r05, `make clock-report` |
| Skew per domain and mode | 80 ps | core 78 ps, rx at most 16 ps, hclk 14 ps at SS | r05, `make clock-report` |
| Clock switch: no root pulse under 470 ps, distortion 0.5 ps | 470 ps, 0.5 ps | shortest high pulse 468.2 ps, distortion 2.5 ps at SS (missed) | r05, `make switch-sim` |
| Gray pointer skew into the core | one core period | 19.9 ps at SS | r05, `make check-gray-skew` |
| SLVT share | at most 32% of cells | 18.49% | r05, `make check-slvt` |
| Starting utilization | 52% | 51.90% (core 307.80 x 153.90 um) | r05, `make check-floorplan` |
| Cells | about 46,000 planned, 92,000 limit | 65,451 placed standard cells after routing (53,438 synthesized) | r05 |
| Static IR drop | 2% per rail | 8.16% VDD, 8.50% VSS (missed) | r05 sign-off |
| Routing, DRC, LVS | clean | 2,003 router markers (1,996 in the router's own report), 148 deck markers, 97 shorts, all at the log macros' pin edges | r05 sign-off |
| Scan shift through 16 chains | every chain | 15 pass; chain 7 two stages short | r05, `make scan-shift` |

Coverage is 98.3% of lines and 98.0% of branches, and the mutant check passes with two survivors, both shown
equivalent in `doc/verification.rst`. The macros have only typical timing views, so every timing and power figure
that involves them is an estimate. Each miss stands in `signoff/pending` with its figure and cause.

## What is here

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `oxeye_lsr` |
| `tb/` | the self-checking testbench `oxeye_lsr_tb`, its vector files and the SRAM models |
| `model/` | the Python reference model, the vector generator and the two Murphi models |
| `constraints/` | one SDC per mode (`oxeye_lsr_full.sdc`, `_half.sdc`, `_shift.sdc`) and their shared files |
| `flow/` | OpenROAD-flow-scripts settings and the hooks for synthesis, floorplan, pins, macros, power grid, scan and clock tree |
| `scripts/` | the project's own checks (floorplan and scan plan, SLVT share, Gray pointer skew, clock insertion and skew, scan shift and clock switch simulations, flow health, four-state run) and pictures |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, verification |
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

It runs `signoff run signoff/oxeye_lsr.toml --only lock,design,bench,coverage,mutants`, the flow through
detailed placement with its own health checks (constraints that match nothing, unconstrained endpoints, illegal
macros, unconnected supplies), `signoff run --early` on the placed database, the floorplan and scan-plan check and
the SLVT share of the synthesized netlist (each also shown failing on its bad input), and the four-state Icarus
run (shown failing with a reset left undriven).

`make signoff` rebuilds everything from a clean checkout to GDS (`make final`), runs `signoff run
signoff/oxeye_lsr.toml` in every mode and corner, and then the project's own checks on the final database
(`make own-checks`): insertion delay and skew of every tree in each mode at SS and FF, the floorplan and scan
plan, the SLVT share, the Gray pointer skew in each mode at SS and FF, the scan shift simulation through all 16
chains and the clock switch simulation with SDF at SS and FF. It takes about three hours with 8 threads. Each own
check has a target of its own and a bad input in `tests/cases/` (`doc/verification.rst`).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make model` (the Murphi models, outside CI, about 3 minutes), `make vectors` (regenerates `tb/vectors/`),
`make bench`, `make xcheck`, and `make layout-image STAGE=6_final PNG=FILE`. `build/` holds everything that is
built and is never committed.
