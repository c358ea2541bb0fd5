# Sutlej-HBU

Sutlej-HBU is the non-opaque hit batching and resume unit of a GPU ray-tracing core.
Traversal hands it each ray whose candidate hit lies on alpha-tested geometry. The
unit spills the ray's 512-bit state into SRAM, bins the candidate by material, sends
full or aged bins to the any-hit shaders as batches of up to 32 lanes, matches each
out-of-order verdict to its suspended rays, and resumes every ray towards traversal
with its state restored. It sustains one ray in and one ray out every two cycles at
800 MHz. The block is one flat level, `sutlej_hbu`, in ASAP7 with nine SRAM macros.

<img src="doc/images/placed.png" alt="Placed layout" width="420">

The picture shows the placed design: the four state banks in the north row as two
mirrored pairs around their logic channels, the candidate banks in the south-west,
the commit bank and link RAM in the centre and the lane map on the south edge. The
pass-through bus pins are on the west and east edges at the height of the state
banks.

## Status

The design is **not signed off**. Run R05 (the flow of commit `bceaa0c`) took it through
placement, the clock trees and global routing, and its detailed routing stalled at
about 41,000 violations. Run R06 (the flow of commit `a6a589a`) moved the unit clock
gates to the branch points of the tree, which passes the load power ratios. Run R07
(the flow of commit `0f939c2`) found the cause of the stalled routing, the pins of
the slot fan-out in return matching, and spreads them by padding every cell during
global placement. Its detailed routing converged: 47,506 violations after the first
iteration, 15,292 and 13,903 after the next two, 706 after the fourth and 1 from the
ninth on, against 69,441 and 41,120 after the first two in R06. The one marker left
is an M4 spacing at a pin of candidate bank 0. The hold ECO, GDS and sign-off run on
this database were still to come when these figures were taken.

| target (specification) | limit | measured | run |
|---|---|---|---|
| intake interval, full load | at most 2500 ps | 2500 ps | bench `workload` |
| resume interval, full load | at most 2500 ps | 2500 ps | bench `workload` |
| verdict to first resume | at most 10 cycles | 7 cycles | bench `latency` |
| setup at SS, `func`, after the tree | no negative slack | R05: +53.7 ps after the tree, +40.3 ps at global route; R06: +5.5 ps and +8.3 ps; R07: -8.8 ps and +6.7 ps | R05, R06, R07 |
| hold at FF, `func`, after the tree | no negative slack | R05: +9.0 ps after the tree, -10.2 ps (TNS -299 ps) at global route; R06: +5.4 ps and -69.3 ps (TNS -4,668 ps); R07: +1.3 ps and -88.6 ps (TNS -8,756 ps), left to the ECO stage | R05, R06, R07, open |
| global routing overflow | none | 0 (R05 29.5%, R06 29.7% of the derated tracks used; R07 33.4%) | R05, R06, R07 |
| utilization | 52% | 52.0% at global route (die 207.36 um square) | R05 `make targets` |
| clock gating | at least 92% of flops | 99.8% (13,402 of 13,433) | R05 `make targets` |
| SLVT share | at most 25% of cells | 9.9% | R05 `make targets` |
| clock skew at the flops | 40 ps | R05: 83.6 ps SS, 62.4 TT, 54.1 FF; R06: 93.1, 72.4, 63.4 (placement estimates) | `checks/clock_report.py`, open |
| clock insertion | 350 ps | R05: 345.3 ps SS; R06: 439.9 ps SS | `checks/clock_report.py`, open |
| placed cells | about 50,000 | 79,634 standard cells without taps, tree and hold buffers included | R05, open |
| scan chains | 16 on `clk`, 1 on `reg_clk` | 17, balanced to one flop; flushed by `make scan-shift` | R05 |
| idle and quarter-load power | 15% and 40% of full load | R05 tree: 23.2% and 47.4%; R06 tree: 8.5% and 39.1% (placement estimates, TT) | R05, R06 `make power-ratios` |
| static IR drop | at most 2.4% at full load | not run | open |
| DRC, LVS, antennas, routing | clean | not run | open |

The bench passes all eleven runs on the RTL, coverage is 100% of lines and branches,
and mutants pass (`signoff run signoff/sutlej_hbu.toml --only
lock,design,bench,coverage,mutants`). Both protocol models pass (`make model`).

### RTL freeze

The RTL is frozen at commit `af5b04c` (the last change to `rtl/`). From now on an
RTL change needs a reason from a report, a review or a failing test. At placement
(R05) the standard cells take 10,782 um2, the taps 179 um2 and the nine macros
9,632 um2 of the 41,225 um2 core (50.0%). With the clock trees and hold buffers
the standard cells grow to 11,629 um2, and utilization reaches the planned 52.0%
on the 203.04 um core of the 207.36 um square die, which therefore stays as it
is. `CORE_SIDE` in `flow/settings.py` now holds that side.

## Using the repository

You need the tools of the ASAP7 chip machine: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME`, and the
installed sign-off command `signoff`, which is the project's sign-off. `rumur` is
needed only for `make model`. Make `build/` a link to a folder outside the checkout if
you want results to outlive it.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, design, lock, coverage and mutant checks, the flow through placement, the early sign-off check, the floorplan check and the four-state check |
| `make bench` | all bench runs in Verilator, one line a run |
| `make model` | the protocol model checks with rumur (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement, scan stitch, repair and detailed placement |
| `make cts`, `global-route`, `route`, `eco`, `finish`, `gds`, `views` | the stages after placement, each restarting from the one before (see the back-end flow page) |
| `make signoff` | everything above, then `signoff run signoff/sutlej_hbu.toml` with every group and the project's own checks |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make targets` | utilization, clock-gating share and SLVT share of a database |
| `make clock-report` | skew and insertion at the flops from the extracted wires, at SS, TT and FF |
| `make scan-shift` | flushes six patterns through all 17 scan chains of the final netlist |
| `make power-ratios` | idle and quarter-load power against full load from the bench's runs on the final netlist |
| `make cases` | regenerates the bench's stimulus and expected results from the reference model |

Each check of the project has a `-fault` target that shows it failing on a bad input.

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `sutlej_hbu` |
| `sim/macros/` | simulation models of the four SRAM macro types |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/cases/` | stimulus and expected results generated by the reference model |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD and Yosys stages, OpenDB scripts for floorplan, pins and scan |
| `checks/` | the project's own checks: floorplan and scan, design targets, clock report, four-state, gate-level scan shift and power ratios |
| `signoff/` | the sign-off configuration, the locked limits and the bump generator |
| `doc/` | specification, interface, unit connections, protocol model, design review, flows before and after placement, integration notes |
| `runs/` | the runs table and a record of each run that decided something |

## Open items

The project's own misses stand in `signoff/pending`, one row each with its figure.
The whole sign-off run has not been made, because detailed routing did not finish,
so sign-off's own misses are not listed yet.

- **Detailed routing.** The slot fan-out of return matching packed about 20 pins
  per um2 east of the lane map, which global routing does not see, and routing of
  R05 and R06 stalled at about 41,000 violations there. Global placement now pads
  every cell by two sites a side, which brings that area to about 14 pins per um2,
  and R07's routing converged to one marker, an M4 spacing at a pin of candidate
  bank 0 that 56 further iterations did not move. The ECO, finishing, GDS, views and
  sign-off stages have run only on the dirty database of R05, which found and fixed
  their faults (run R07).
- **Clock tree depth.** With the unit gates at the branch points (R06) the load
  power ratios pass, but insertion is 439.9 ps at SS against 350 ps and setup slack
  after the tree is down to +5.5 ps. The quarter ratio has under one point of
  margin. None of these has been measured on extracted wires.
- **Clock skew.** 93.1 ps at SS against 40 ps (R06), from placement estimates. Part
  of it is the 70 ps by which the tree clocks the intake entry registers and the
  macros early, which saves about 2,000 hold buffers behind the ports. The plan's
  skew target does not allow for such useful skew yet.
- **Size.** The design has 79,634 standard cells without taps at global routing
  against the planned 50,000, with `NUM_BINS` already at 32, the low end of its
  range. The return unit alone synthesizes to about 38,000 cells. Run R01 has the
  cause and a proposal (retired lanes fanned out one a cycle) that needs its own
  review before it is built. The RTL is frozen as it is.
- **`make signoff` from a clean checkout** has not been run. The stages after
  placement ran one by one in R05, the routing stage failed once on a deprecated
  flag, and its global part was reused after the stage was split.
- **Mutants.** 26 of 30 mutants over all modules are caught (bar 26) and 19 of 20
  in control logic (bar 14). Three survivors change only orders that the
  specification leaves free. The fourth (a BIST start held at 1 inside the hold
  logic) differs from the design only with `scan_en` at 1, which functional mode
  never has. The draw over all modules sits exactly at its bar.
- **Hold cells.** Hold repair uses the `HB` delay cells, which the platform keeps
  from synthesis. Their slew, capacitance and routability have not been judged by
  sign-off yet.
- **CI time.** A clean-clone run of `.ci/run` on commit `a6a589a` took 23 minutes
  (6 passed, 0 failed), against an aim of 20. Placement is about 17 of them. A
  clean-clone run on commit `0f939c2` passed as well (6 passed, 0 failed) in 35
  minutes, while two routing runs shared the machine.
- **Scan-shift check.** Each chain is traced in the netlist and held to its own
  simulated length, and two chains with swapped scan inputs fail
  (`make scan-shift-fault`). The earlier testbench had fed every chain the patterns
  of chain 0, because Verilator 5.046 copies each queue of an array of queues into
  the next. The traced and simulated lengths come from the same netlist, so no
  fault target shows them disagreeing.
- **Scan enable under the gate clones.** The tree stage hangs the `SE` pins of its
  clock gate clones on the scan enable nets without buffers (up to 192 pins, 2.18 ns
  of slew at SS on the dirty R05 database). The hold ECO now repairs these nets, but
  the tree stage should buffer them itself.
- **Scan budget in `func`.** The specification budgets the scan pins in `shift` only.
  The configuration adds a `func` budget of half the core period for `scan_in` and
  `scan_out` on chains 0 to 15, because the timer checks the stitched scan inputs in
  every mode. This value is the project's choice.
