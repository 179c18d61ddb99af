# Oxeye-LSR

Oxeye-LSR checks four scheduled chip-to-chip links against the compiler's schedule and replays them after a
violation. Every received flit is classified as on time, early, late or missing against a slot-indexed schedule
context, violations go to the chip's checkpoint controller within 9 core cycles, and every transmitted payload is
kept for two checkpoint intervals so that all four links can be sent again from the last checkpoint. The block is
one flat level, `oxeye_lsr`, in ASAP7 at 1.0625 GHz (941.176 ps), with 16 SRAM macros, signed off in the modes
`full`, `half` and `shift`.

![Routed design, run r12](doc/layout.png)

*Routed design (run r12, release 1.1), cells only: links 0 to 3 from west to east in green, yellow, cyan and
magenta, each between its retention macros (south) and its context and log macros (north); shared logic in grey.*

## Status

**Release 1.1 is not signed off.** It is the closing run r12 (record `runs/r12_closing.rst`): `make signoff`
from a clean checkout of main with an empty build folder, started at commit 9c79b99 and moved during the switch
trim, after detailed routing, to 8290bc8, whose changes touch only the post-route ECO's routing step, the
whole-block switch bench, the hand-off scripts, the documents and `signoff/pending`. Its GDS and views come from
that run's `6_final` database. Release 1.0 was run r10 (`runs/r10_closing.rst`).

The sign-off command ended in SIGNOFF FAIL with 24 checks passed. DRC, LVS, IR drop (1.64% and 1.61%),
crossings, power, equivalence and the gate-level runs pass, setup is met in every mode, and hold is met in
`full` and `half`. Four classes were open in its `signoff/pending`:

- **slack**: `shift` hold misses by 23.8 ps at SS and 47.1 ps at FF (491 endpoints), on paths between the rx
  and core trees on `scan_clk` and from `pt_in` ports;
- **electrical**: 6 scan-enable pins over the 320 ps slew limit, worst 430.7 ps at a clock gate in
  `u_link0/u_log`;
- **routing**: one cut-spacing violation, one of three markers that detailed routing left on two clock nets of
  `u_link0/u_checker`;
- **clocks**: 65.4 ps of clock-pin slew at TT against 60 ps on the two flops of one gated hclk branch, whose
  leaf buffer stands about 80 um away.

The post-route ECO of `make final` repaired the first two in the flow's extraction with 324 cells and would have
routed the markers away, but its routing stopped on a pin without access point (DRT-1231), so r12 has no ECO.
Each row below names the run that made its figure.

**Runs r13 to r15, after release 1.1, are not closing runs** (records `runs/r13_closing.rst`,
`runs/r14_closing.rst` and `runs/r15_slew_swap.rst`). All three continue r12's checkout from the switch trim on.
r13 (ECO at 607ddf0) routes the whole design again in the post-route ECO, which closed routing, clocks and hold,
but its own hold cells at the `pt_in` ports cost 126.1 ps of `full` setup and 146 slew misses, because its
repair sessions judged their new nets with no wire. r14 (ECO at dfa0f20) judges them on placement estimates and
hands long wires of new delay cells to a buffer: slack met in every mode, one slew pin 0.2 ps over. r15
(64b4011) adds the slew swap after the ECO, which gives that pin's driver the faster threshold voltage of the
same footprint. r15's sign-off passed every check but electrical, which failed only because nothing failed
under its pending row any more: routing (0 violations), DRC, LVS, clocks, crossings, electrical limits in every
mode and corner, IR drop (1.64%, estimate) and slack in every mode at SS, TT and FF, with `full` setup +25.1 ps
at SS and hold at least +2.5 ps (FF); every own check passes, the whole-block switch simulation included. The
row is removed, so `signoff/pending` is empty, and `runs/signoff.csv` holds r15's figures. A second `make signoff` on r15's database with that pending file and those
figures gave **SIGNOFF PASS** (29 checks passed, the rest not applicable), with every own check passing. r15 is
not a release: it was not made from a clean checkout, though its stages up to the clock tree rebuild bit for bit
from one.

**RTL freeze.** The RTL is frozen at commit bef48a3, with a core of 307.80 x 153.90 um (47,370 um2) at 51.90%
and a die of 309.96 x 156.06 um (48,372 um2), now one of the locked goals. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Receive and transmit throughput, four links | 4.0 flits/cycle each way, 544 Gb/s | 4.000 and 4.000 flits/cycle | bench `+test=workload`, r12 sign-off |
| Violation flag latency | at most 9 core cycles | 8 | bench, r12 sign-off |
| First replayed flit | at most 7 core cycles | 5 | bench, r12 sign-off |
| Setup at SS, every mode | no negative slack | `full` +20.7 ps, `half` +265.3 ps, `shift` +3.79 ns | r12 sign-off |
| Hold at SS and FF, every mode | no negative slack | `full` and `half` +0.001 ps at FF (estimate at the SRAMs); `shift` -23.8 ps at SS and -47.1 ps at FF on 491 endpoints (missed) | r12 sign-off |
| Slew and capacitance, every mode and corner | Liberty limits (320 ps at SS) | 6 pins over at SS, worst 430.7 ps (missed) | r12 sign-off |
| Clock-pin slew | 60 ps | 65.4 ps at TT on 2 of 16,010 pins (missed) | r12 sign-off |
| Clock-domain crossings | every crossing synchronized | pass on the routed netlist | r12 sign-off |
| Insertion delay, core / rx | 380 / 350 ps | core 320.3 to 375.0 ps at SS in `full` (308.2 to 362.9 in `half`), 200.9 to 249.3 ps at FF; rx at most 244.3 ps at SS | r12, `make clock-report` |
| Skew per domain and mode | 80 ps | core 54.8 ps at SS, 48.4 ps at FF; rx at most 16.0 ps; hclk 34.2 ps | r12, `make clock-report` |
| Clock switch: no root pulse under 470 ps, distortion 0.5 ps | 470 ps, 0.5 ps | shortest high pulse 470.573 ps at SS and 470.539 ps at FF; distortion -0.015 ps and -0.049 ps | r12, `make switch-sim` |
| Live switch FULL to HALF to FULL, whole block with SDF | no false violation, no pulse under 470 ps | 0 violations, all traffic checked; shortest pulse 470.572 ps at SS, 470.537 ps at FF; the late-stop bad input fails with 116 violations (r10) | r12, `make switch-sim-block` |
| Gray pointer skew into the core | one core period | 73.4 ps at SS, 36.4 ps at FF | r12, `make check-gray-skew` |
| SLVT share | at most 32% of cells | 18.84% | r12, `make check-slvt` |
| Die area | at most 48,373 um2 | 48,372 um2 | every run |
| Cells | about 46,000 planned, 92,000 limit | 64,956 placed standard cells, without taps and fill (53,421 synthesized) | r12 |
| Static IR drop | 2% per rail | 1.64% VDD, 1.61% VSS (estimates) | r12 sign-off |
| Routing, DRC, LVS | clean | 1 routing violation (missed); no judged deck marker; 0 shorts and 0 opens | r12 sign-off |
| Scan shift through 16 chains | every chain | 16 chains pass on the routed netlist, 998 to 999 flops each (15,979 flops), after a script fix; inside `make signoff` the script stopped on an RVT lockup latch | r12, `make scan-shift` |
| Hand-off views | built and read back | every view built and read back: views, constraints of `full`, `half` and `shift`, and the models of FULL and HALF at SS and FF pass; the bad inputs are rejected | r12, `make handoff` |

Coverage is 98.6% of lines and 98.2% of branches, and the mutant check passes with two survivors, both shown
equivalent in `doc/verification.rst`. The macros have only typical timing views, so every timing and power figure
that involves them is an estimate.

Known weaknesses of the checks: the whole-block switch simulation's late-stop input was chosen at four slots
past the select change because an RTL run showed that traffic going on for six slots is hidden by the rebase on
the newest tag (the specification, Core clock switch, states this), so such a break of the switch procedure is not flagged;
the main testbench's `+switch_exact_start` option stops the peers at the select change, which loses no flit and
so does not break the procedure either, and no check uses it; the hand-off models' output tables come from the
same timer and netlist as their read-back check, which therefore tests the clock arcs and the interpolation but
not the delay calculation.

## Hand-off views

`make handoff` builds, into `build/handoff/`, the GDS, a LEF abstract, the netlist with and without physical
cells, SPEF at SS and FF, flat SDC for `full`, `half` and `shift`, and Liberty models of the block for FULL and
HALF at SS and FF, and reads them all back (`doc/handoff.rst`). Built from r12's final database, every view reads back within its tolerance, and the check rejects each of
its three bad inputs. The chip team's notes are in
`doc/integration.rst`.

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
database are the clock switch trim, `flow/switch_trim.tcl`, the post-route ECO of hold, setup and slew in
every mode, `flow/route_eco.tcl`, and the slew swap, `flow/slew_swap.tcl`, which gives the driver of a pin still
over its slew limit a faster threshold voltage of the same footprint), runs `signoff run signoff/oxeye_lsr.toml` in every mode and corner, and beside
it the project's own checks on the final database
(`make own-checks`): insertion delay and skew of every tree in each mode at SS and FF, the floorplan and scan
plan, the SLVT share, the Gray pointer skew in each mode at SS and FF, the scan shift simulation through all 16
chains, the clock switch simulation with SDF at SS and FF, and the whole block's gate-level run through a live
switch FULL to HALF to FULL with SDF at SS and FF (about 35 minutes). It took four hours and twelve minutes in r12 with
12 threads. Each own
check has a target of its own and a bad input in `tests/cases/` (`doc/verification.rst`).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make model` (the Murphi models, outside CI, about 3 minutes), `make vectors` (regenerates `tb/vectors/`),
`make bench`, `make xcheck`, `make handoff`, `make -f flow/switch_trim.mk switch-trim` (the switch's post-route
trim) and `make layout-image STAGE=6_final PNG=FILE`. `build/` holds everything that is
built and is never committed.
