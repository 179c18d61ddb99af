# Oxeye-LSR

Oxeye-LSR checks four scheduled chip-to-chip links against the compiler's schedule and replays them after a
violation. Every received flit is classified as on time, early, late or missing against a slot-indexed schedule
context, violations go to the chip's checkpoint controller within 9 core cycles, and every transmitted payload is
kept for two checkpoint intervals so that all four links can be sent again from the last checkpoint. The block is
one flat level, `oxeye_lsr`, in ASAP7 at 1.0625 GHz (941.176 ps), with 16 SRAM macros, signed off in the modes
`full`, `half` and `shift`.

![Routed design, run r09](doc/layout.png)

*Routed design (run r09), cells only: links 0 to 3 from west to east in green, yellow, cyan and magenta, each between its
retention macros (south) and its context and log macros (north); shared logic in grey.*

## Status

The design is **not signed off**. The last run through the whole sign-off is r09 (record `runs/r09_routed.rst`),
the frozen RTL with the pin channels, the new power mesh, shift-mode hold repair, the chains stitched again by
clock leaf and the scripted core trunk, built stage by stage from the build cache and signed off without the switch
trim or the post-route ECO. It closed crossings, clocks (clock-pin slew at most 31.4 ps) and setup in every mode, met the insertion delay and
skew targets and shifted all 16 chains on the routed netlist, and took IR from 8.5% to 4.1%; routing,
drc, lvs, hold, electrical and ir stay open. Its routing misses all sit at the log macros' pins, whose cause was
then found (the pins sat 12 nm off the routing tracks) and fixed in the floorplan; the switch trim and a
post-route ECO of hold, setup and slew are now stages of `make final`. No run with those three changes has been
routed yet, and no closing run (`make signoff` from a clean checkout) has been made, so release 1.0 has not been
made. Each row below names the run that made its figure, and the sign-off misses stand in `signoff/pending` with
their figures and causes.

**RTL freeze.** The RTL is frozen at commit bef48a3, with a core of 307.80 x 153.90 um (47,370 um2) at 51.90%
and a die of 309.96 x 156.06 um (48,372 um2), now one of the locked goals. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Receive and transmit throughput, four links | 4.0 flits/cycle each way, 544 Gb/s | 4.000 and 4.000 flits/cycle | bench `+test=workload`, r05 sign-off |
| Violation flag latency | at most 9 core cycles | 8 | bench, r05 sign-off |
| First replayed flit | at most 7 core cycles | 5 | bench, r05 sign-off |
| Setup at SS, every mode | no negative slack | met in every mode: +22.4 ps in `full`, +265.1 ps in `half`, +3.80 ns in `shift` | r09 sign-off |
| Hold at SS and FF, every mode | no negative slack | `full` and `half` -1.8 ps at FF (3 PCS inputs); `shift` -24.4 ps at FF on 502 endpoints, mostly input ports (missed); the post-route ECO repairs them in the flow's extraction, not yet signed off | r09 sign-off; r09 ECO |
| Slew and capacitance, every mode and corner | Liberty limits (320 ps at SS) | 6 pins over at SS, worst 326.9 ps (missed) | r09 sign-off |
| Clock-domain crossings | every crossing synchronized | pass on the routed netlist | r09 sign-off |
| Insertion delay, core / rx | 380 / 350 ps | routed, scripted trunk: core 304.4 to 365.9 ps at SS in `full` (302.2 to 363.6 in `half`), 193.4 to 245.0 ps at FF; rx at most 219.2 ps at SS | r09, `make clock-report` |
| Skew per domain and mode | 80 ps | core 61.5 ps at SS, 51.6 ps at FF; rx at most 16.6 ps; hclk 19.7 ps | r09, `make clock-report` |
| Clock switch: no root pulse under 470 ps, distortion 0.5 ps | 470 ps, 0.5 ps | routed: 468.2 ps and 2.5 ps (missed); after the post-route trim: 470.52 ps and 0.085 ps at SS, 0.037 ps at FF; trim stage on r09: 0.858 to 0.076 ps at SS, 0.343 to -0.016 ps at FF | r05, r05 trimmed, r09 (`make switch-sim` not run on it) |
| Live switch FULL to HALF to FULL, whole block with SDF | no false violation, no pulse under 470 ps | 0 violations, all traffic checked; shortest pulse 468.17 ps at SS, 469.36 ps at FF (missed, untrimmed) | r05, `make switch-sim-block` |
| Gray pointer skew into the core | one core period | 19.9 ps at SS | r05, `make check-gray-skew` |
| SLVT share | at most 32% of cells | 18.49% | r05, `make check-slvt` |
| Die area | at most 48,373 um2 | 48,372 um2 | every run |
| Cells | about 46,000 planned, 92,000 limit | 63,167 placed standard cells after routing, without taps and fill (53,438 synthesized) | r09 |
| Static IR drop | 2% per rail | 3.52% VDD, 4.12% VSS (missed; average 0.9%, the worst at one spot where trunk branch buffers meet a macro halo's corner) | r09 sign-off |
| Routing, DRC, LVS | clean | 1,605 router markers, deck markers in five rules, 76 shorts, all at the log macros' pins (missed); cause found (pins off the tracks) and fixed in the floorplan, not yet routed | r09 sign-off |
| Scan shift through 16 chains | every chain | 16 chains pass on the routed netlist, 998 to 999 flops each (15,979 flops) | r09, `make scan-shift` |

Coverage is 98.3% of lines and 98.0% of branches, and the mutant check passes with two survivors, both shown
equivalent in `doc/verification.rst`. The macros have only typical timing views, so every timing and power figure
that involves them is an estimate.

## Hand-off views

`make handoff` builds, into `build/handoff/`, the GDS, a LEF abstract, the netlist with and without physical
cells, SPEF at SS and FF, flat SDC for `full`, `half` and `shift`, and Liberty models of the block for FULL and
HALF at SS and FF, and reads them all back (`doc/handoff.rst`). They have been built from r05 only. The chip
team's notes are in `doc/integration.rst`.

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
| `doc/` | specification, interface, design review, verification, integration notes, hand-off views |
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

`make signoff` rebuilds everything from a clean checkout to GDS (`make final`, whose last stages on the routed
database are the clock switch trim, `flow/switch_trim.tcl`, and the post-route ECO of hold, setup and slew in
every mode, `flow/route_eco.tcl`), runs `signoff run signoff/oxeye_lsr.toml` in every mode and corner, and beside
it the project's own checks on the final database
(`make own-checks`): insertion delay and skew of every tree in each mode at SS and FF, the floorplan and scan
plan, the SLVT share, the Gray pointer skew in each mode at SS and FF, the scan shift simulation through all 16
chains, the clock switch simulation with SDF at SS and FF, and the whole block's gate-level run through a live
switch FULL to HALF to FULL with SDF at SS and FF (about 35 minutes). It takes about three and a half hours with
8 threads. Each own
check has a target of its own and a bad input in `tests/cases/` (`doc/verification.rst`).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make model` (the Murphi models, outside CI, about 3 minutes), `make vectors` (regenerates `tb/vectors/`),
`make bench`, `make xcheck`, `make handoff`, `make -f flow/switch_trim.mk switch-trim` (the switch's post-route
trim) and `make layout-image STAGE=6_final PNG=FILE`. `build/` holds everything that is
built and is never committed.
