# Oxeye-LSR

Oxeye-LSR checks four scheduled chip-to-chip links against the compiler's schedule and replays them after a
violation. Every received flit is classified as on time, early, late or missing against a slot-indexed schedule
context, violations go to the chip's checkpoint controller within 9 core cycles, and every transmitted payload is
kept for two checkpoint intervals so that all four links can be sent again from the last checkpoint. The block is
one flat level, `oxeye_lsr`, in ASAP7 at 1.0625 GHz (941.176 ps), with 16 SRAM macros, signed off in the modes
`full`, `half` and `shift`.

![Routed design, run r25](doc/layout.png)

*Routed design (run r25, release 1.5), cells only: links 0 to 3 from west to east in green, yellow, cyan and
magenta, each between its retention macros (south) and its context and log macros (north); shared logic in grey;
the 33 islands of spare cells in red.*

## Status

Release 1.5, the RTL on main, is release 1.3's with the log hold
(`LINKn_CTRL.LOG_HOLD`, which stops a link's log while software reads it; `ID` 0x4F4C_5303, layout revision 3)
and four repairs:

- the schedule checker keeps the first three context entries from arming, so a mark that comes once a rewind,
  an rx reset or a clock switch has ended starts checking of its interval from slot 0 (before, a mark up to seven
  cycles after the stop was accepted and its interval went unchecked);
- the elastic buffer forwards a word only if the rx side has written its entry since the core side last read it,
  so no flit is forwarded twice when an rx clock slows, stops or restarts, and a centring after a hold or a core
  reset takes the toggles of the words held at that edge, so only flits written after it are forwarded, even
  where the read side runs faster than the write side (the core on `clk_full` against a PHY at the HALF rate
  after a core reset);
- the clock switch takes the select through a two-flop synchronizer whose first stage feeds its second alone,
  holds its decided select for 8 `clk_full` cycles, and its status is raised by the select pin and held by that
  decision, so every lost or stretched root cycle is seen by the links as a switch, the links
  act at the fourth root edge after the pin changes, in time for the three empty slots of a live switch, and a
  core reset released in HALF holds the links until the switch back to `clk_half` has ended;
- the AHB bridge keeps the answer that the core acknowledged while it crosses, so a core reset gives a clean
  OKAY or a clean two-cycle ERROR.

Each repair has a test that fails on the unit as it was before (`make repairs-delivered`, `tests/cases/repairs/`):
the whole-block run `+test=repairs` (live switches with three empty slots, resumption, forwarding and resets in
HALF) and the unit benches of the switch, the bridge and the buffer (`make unit-benches`). The documents describe
release 1.5.

**Release 1.5 is signed off.** It is the closing run r25 (record `runs/r25_closing.rst`): one `make signoff`
in a clean clone of main at 9c7e5bf, at the Makefile's 12 threads, from r24's databases up to the clock tree,
whose inputs had the content recorded with r24's build (only `flow/config.mk` and `flow/route_eco.tcl` differ,
and both are read from global routing on), then the post-route hold fix of 7d94e32 on
its trim's database and `make signoff SIGNOFF_FLAGS=--record` again in the same build folder, which rebuilt only
the hold fix, the final views and the sign-off. The sign-off command ended in **SIGNOFF PASS** with 28 checks
passed (frozen, antenna, rebuilt, levels, faults and record not applicable, the record being written by
`--record`), every own check passed; the one row of `signoff/pending`, the `scan_clk` skew in `shift` that r23 missed,
is met in r25 (63.5 ps at SS against 80 ps) and is removed. `signoff run --release` on the same database, against
the recorded row of `runs/signoff.csv`, passed with 29 checks (record 22 of 22 items), and `make handoff` built every view and read it back (HANDOFF
CHECK PASS). The
first sign-off of r25,
on the trim's database without the hold fix, failed on `slack` alone: 12 register inputs at tester ports missed
hold in `shift` by up to 7.2 ps at FF.

r25 differs from r24 (`runs/r24_closing.rst`, SIGNOFF FAIL) in three flow changes, each traced to a miss of r24:

- the global router runs in its resistance-aware mode, which keeps every core clock trunk net on M6 and M7 (r24
  put the west half on M4 and M5): the core tree now reaches 373.6 ps at SS with 54.1 ps of skew (r24: 494.6 and
  179.4 ps), and `scan_clk` in `shift` 63.5 ps of skew at SS;
- the post-route ECO's setup repair removes no buffer, since that merged two nets' routes from stored guides
  and stopped r24's `full` session on GRT-0703;
- a hold fix after the clock switch trim (`flow/hold_fix.tcl`) puts a delay cell before each register input
  still within 2 ps of a hold miss in `shift` and routes only those nets, every other net held.

Both switch simulations, the switch offset, scan shift, floorplan, SLVT share, Gray pointer skew and switch
distortion pass on r25's final database. The layouts r21 to r24 were of earlier states of the release 1.5 RTL or
of its flow.

The metal-only change of release 1.4 on release 1.3's spare cells (trial run r20) was not released; its scripts
stay in the tree outside the build and CI and run at commit 2c81eae.

Release 1.3, the previous signed-off release, is the closing run r19 (record `runs/r19_closing.rst`): one
`make signoff` in a clean clone of main at commit 85e76d8 from an empty build folder, 328 minutes, SIGNOFF PASS
with 29 checks passed, `signoff run --release` passed on the same database, and `make handoff` built every view
and read it back. Release 1.3 times capture in the `shift` mode (`scan_en` free, with the tester's budget), places
660 spare cells and 33 tie cells in 33 islands for metal-only changes, runs the clock switch trim after the
post-route ECO and the slew swap, so that the switch pairs keep the wires it measured, hands off late and early
timing models for setup and hold, states the allowed offset between `clk_full` and `clk_half` at the pins
(10 ps either way) with its cause traced, and measures the power of every mode at TT, SS and FF; release 1.5
keeps all of it. Release 1.2 is run r16 (`runs/r16_closing.rst`, commit b974c1c); releases 1.0 and 1.1 (runs
r10 and r12) were not signed off.

The figures below are r25's, of release 1.5's layout, unless a row names another run. In r25 routing, DRC and
LVS are clean, setup and hold are met in every mode at SS, TT and FF (`full` setup +4.7 ps at SS, on a
pass-through input; hold at least +1.3 ps at FF, in `shift` on a pass-through input), no pin is over its slew or
capacitance limit (worst slew 286.5 ps against 320 ps), the clock-pin slew is at most 20.3 ps, and the IR drop is
1.74% (an estimate, as the SRAMs' power comes from typical views only).

**RTL freeze.** The RTL is frozen at commit bef48a3, with a core of 307.80 x 153.90 um (47,370 um2) at 51.90%
and a die of 309.96 x 156.06 um (48,372 um2), now one of the locked goals. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Receive and transmit throughput, four links | 4.0 flits/cycle each way, 544 Gb/s | 4 and 4 flits/cycle | bench `+test=workload`, r25 sign-off |
| Violation flag latency | at most 9 core cycles | 8 | bench, r25 sign-off |
| First replayed flit | at most 7 core cycles | 5 | bench, r25 sign-off |
| Setup at SS, every mode | no negative slack | `full` +4.7 ps (`pt_in[421]` into the pass-through's west stage), `half` +180.7 ps, `shift` +3.57 ns | r25 sign-off |
| Hold at SS and FF, every mode | no negative slack | `full` and `half` +22.1 ps at SS (a scan hop in link 0's transmit path) and +4.3 ps at FF (into link 3's retention macro); `shift`, which times shift and capture, +3.4 ps at SS and +1.3 ps at FF (from `pt_in[185]` and `pt_in[452]` into the pass-through's west stage) | r25 sign-off |
| Slew and capacitance, every mode and corner | Liberty limits (320 ps at SS) | 0 pins over; worst slew 286.5 ps at SS, worst load 15.85 of 23.04 fF | r25 sign-off |
| Clock-pin slew | 60 ps | at most 20.3 ps at TT (16,342 pins) | r25 sign-off |
| Clock-domain crossings | every crossing synchronized | pass on the routed netlist | r25 sign-off |
| Insertion delay, core / rx | 380 / 350 ps | core 319.4 to 373.6 ps at SS in `full` (314.0 to 368.1 in `half`), 199.4 to 236.8 ps at FF; rx at most 250.0 ps at SS | r25, `make clock-report` |
| Skew per domain and mode | 80 ps | `full` and `half`: core 54.1 ps at SS, 37.3 ps at FF; rx at most 20.1 ps; hclk 6.5 ps. `shift`: `scan_clk` 63.5 ps at SS and 44.2 ps at FF | r25, `make clock-report` |
| Clock switch: no root pulse under 470 ps, distortion 0.5 ps | 470 ps, 0.5 ps | shortest high pulse 470.272 ps at SS and 470.273 ps at FF; distortion -0.316 ps and -0.315 ps | r25, `make switch-sim` |
| Live switch FULL to HALF to FULL, whole block with SDF | no false violation, no pulse under 470 ps | 0 violations, all traffic checked (7,209 flits forwarded at SS); shortest pulse 470.270 ps at SS and FF (high); the late-stop bad input fails with 116 violations (r10) | r25, `make switch-sim-block` |
| Gray pointer skew into the core | one core period | 80.1 ps at SS, 39.2 ps at FF | r25, `make check-gray-skew` |
| SLVT share | at most 32% of cells | 18.18% | r25, `make check-slvt` |
| Die area | at most 48,373 um2 | 48,372 um2 | every run |
| Cells | about 46,000 planned, 92,000 limit | 68,439 placed standard cells with 693 spare and tie cells, without taps and fill (55,659 synthesized) | r25 |
| Static IR drop | 2% per rail | 1.74% VDD, 1.52% VSS (estimates) | r25 sign-off |
| Routing, DRC, LVS | clean | 0 routing violations; no judged deck marker; 0 shorts and 0 opens | r25 sign-off |
| Scan shift through 16 chains | every chain | 16 chains pass on the routed netlist, 1,017 to 1,018 flops each (16,277 flops) | r25, `make scan-shift` in `make signoff` |
| Hand-off views | built and read back | every view built and read back: views, constraints of `full`, `half` and `shift`, and the models of FULL and HALF at SS and FF, late and early, pass (at most 0.4 ps from the netlist on every sampled setup and hold check with the models' own transitions; behind `BUFx4` never more than 0.4 ps optimistic, up to 19.1 ps pessimistic); the four bad inputs are rejected | r25, `make handoff` and `make check-handoff-bad` |
| Offset of `clk_half` against `clk_full` at the pins | 10 ps either way | timing passes at -10 and +10 ps (r25); the switch's own flops allow -17 to +24 ps, and hold fails at FF 1 ps beyond; both switch simulations pass at -17 and +24 ps (r19) | r25 `make switch-offset`; r19 `make switch-sim-offset` and `make switch-sim-block-offset` |
| Spare cells | about 1% of the placed cells, a group within 30 um of every register | 660 spares and 33 tie cells in 33 islands; farthest register 26.4 um from an island | r25, `make check-floorplan` |
| Power by mode | reported | FULL 135.7 / 129.5 / 152.3 mW at TT / SS / FF, HALF 87.5 / 85.3 / 95.8, SHIFT 52.4 / 52.4 / 55.3 (estimates) | r25, `make mode-power` |

On release 1.5's RTL, coverage is 99.1% of lines and 98.6% of branches, and the mutant check passes with 29 of
30 and 19 of 20 caught (CI's sign-off run at 469c336). The two survivors are shown equivalent in
`doc/verification.rst`. At 7127757 the check counted 28 of 30, because the proof of a third equivalent mutant
(a session stop setting `back_valid` to 1), found equivalent at f2c8bad, reached its CPU limit. The macros have only typical timing views, so every timing and power figure
that involves them is an estimate.

Known weaknesses of the checks: the whole-block switch simulation's late-stop input was chosen at four slots
past the select change because, in an RTL run before the status and centring repairs, traffic going on for six
slots was hidden by the rebase on the newest tag (the specification, Core clock switch, gives the mechanism), so
such a break of the switch procedure is not always flagged, and that run has not been repeated on d5adacc;
two weaknesses of the elastic buffer outside the specification's procedures are not tested (`doc/verification.rst`,
Repairs);
the main testbench's `+switch_exact_start` option stops the peers at the select change itself, which breaks step 1
of the procedure (a flit sent in the last slots before the change may be dropped), and no check uses it; the
hand-off models' output tables come from the
same timer and netlist as their read-back check, which therefore tests the clock arcs and the interpolation but
not the delay calculation. The internal guards of the models' table rewrite (the pi-model sum, missing or
extra clock tree paths) have not been seen failing on a bad input; the guard against an earliest arrival after
the latest failed on r25's first hand-off, at a table point below a port's own capacitance, which the rewrite
now holds at the late value, and has no bad input of its own. The
read-back's tolerances were derived on r16 and now sit close to their own bounds on r19: behind drivers the bound
on the sampled ports is 31.7 ps at SS against the 30 ps allowed (19.9 ps measured; not derived again on r25, where 19.1 ps was measured), and the interpolation bound
of one output table is 2.81 ps against 3 ps, so a correct model of a later database can fail the check (a false
failure, not a false pass).

## Hand-off views

`make handoff` builds, into `build/handoff/`, the GDS, a LEF abstract, the netlist with and without physical
cells, SPEF at SS and FF, flat SDC for `full`, `half` and `shift`, and Liberty models of the block for FULL and
HALF at SS and FF, each model as a late library for setup and an early one for hold, and reads them all back
(`doc/handoff.rst`). Built from r25's final database (release 1.5), every view reads back within its tolerance, and the check
rejects each of its four bad inputs. The chip team's notes are in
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
| `eco/` | release 1.4's metal-only change of release 1.3 (not released; its scripts run at commit 2c81eae) |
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
the SLVT share of the synthesized netlist (each also shown failing on its bad input), the four-state Icarus
run (shown failing with a reset left undriven), the unit benches of the clock switch, the AHB bridge
and the buffer (`make unit-benches`), and `make repairs-delivered`, which must see each of release 1.5's seven
repair tests fail on its unit as it was before the repair (`tests/cases/repairs/`).

`make signoff` rebuilds everything from a clean checkout to GDS (`make final`, whose last stages on the routed
database are the post-route ECO of hold, setup and slew in every mode, `flow/route_eco.tcl`, the slew swap,
`flow/slew_swap.tcl`, which gives the driver of a pin still over its slew limit a faster threshold voltage of the
same footprint, a cell on a path still short of hold a slower one and a cell on a path still short of setup a faster one, the clock switch trim, `flow/switch_trim.tcl`, the last stage that changes a switch net, so that the switch pairs keep the wires
it measured, and last the hold fix, `flow/hold_fix.tcl`, which puts a delay cell before each register input
within 2 ps of a hold miss in `shift` and routes only those nets with every other net held), runs `signoff run signoff/oxeye_lsr.toml` in every mode and corner, and beside it the project's
own checks on the final database (`make own-checks`): the switch nets and cells of the final DEF against the
trim's database (`make check-switch-wires`), insertion delay and skew of every tree in each mode at SS and FF
(in `shift` the one `scan_clk` domain, with a copy whose scan flop has a delayed clock pin rejected,
`make clock-report-bad`),
the floorplan and scan plan with the spare cells' spread, the SLVT share, the Gray pointer skew in each mode at
SS and FF, the scan shift simulation through all 16 chains, the clock switch simulation with SDF at SS and FF,
FULL and HALF timing with `clk_half` 10 ps early and late at its pin (`make switch-offset`), and the whole
block's gate-level run through a live switch FULL to HALF to FULL with SDF at SS and FF (about 35 minutes).
The power of every mode at TT, SS and FF (`make mode-power`) follows the sign-off, whose parasitics and
workload activity it reads. With 12 threads, `make signoff` took 328 minutes from an empty build folder in r19
(37 minutes up to global route, 1 h 36 min of detailed routing, 2 h 13 min of post-route ECO, of which
1 h 58 min routing, and 46 minutes of sign-off, own checks and mode power). In r25, from the clock tree on, it
took 18 minutes of global route, 1 h 51 min of detailed routing, 2 h 14 min of post-route ECO, 12 minutes of
slew swap and trim, 11 minutes of hold fix, 8 minutes of final views and about an hour of sign-off, own checks
and mode power. Each own
check has a target of its own and a bad input in `tests/cases/` (`doc/verification.rst`). A release's closing run is `make signoff SIGNOFF_FLAGS=--record`, which writes the
run's figures to `runs/signoff.csv`; they are committed only when the run signs off.

The metal-only change of release 1.4 on release 1.3's spare cells was tried (run r20) and not released. Its
patch, scripts and make targets (`eco/`, `flow/eco*.mk`, `flow/eco_*.tcl`, `signoff/oxeye_lsr_eco.toml`) stay in
the tree outside the build and CI, and run at commit 2c81eae (`eco/README.rst`); its routing of changed nets
alone, `flow/eco_route.tcl`, also serves the hold fix. `make base-reuse` keeps the
stages of an earlier build folder where every stage input has the content recorded with it, before
`make signoff`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make model` (the Murphi models, outside CI, about 3 minutes), `make vectors` (regenerates `tb/vectors/`),
`make bench`, `make xcheck`, `make handoff`, `make -f flow/switch_trim.mk switch-trim` (the switch's post-route
trim), `make check-switch-wires`, `make switch-offset`, `make mode-power`, `make hold-classes` (the hold buffers of the
final database by what they delay) and
`make layout-image STAGE=6_final PNG=FILE` (`LAYOUT_SPARES=1` marks the spare cells). `build/` holds everything that is
built and is never committed.
