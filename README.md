# Sutlej-HBU

Sutlej-HBU is the non-opaque hit batching and resume unit of a GPU ray-tracing core.
Traversal hands it each ray whose candidate hit lies on alpha-tested geometry. The
unit spills the ray's 512-bit state into SRAM, bins the candidate by material, sends
full or aged bins to the any-hit shaders as batches of up to 32 lanes, matches each
out-of-order verdict to its suspended rays, and resumes every ray towards traversal
with its state restored. It sustains one ray in and one ray out every two cycles at
800 MHz. The block is one flat level, `sutlej_hbu`, in ASAP7 with nine SRAM macros.

<img src="doc/images/routed.png" alt="Routed layout" width="420">

The picture shows the routed design of run R07: the four state banks in the north
row as two mirrored pairs around their logic channels, the candidate banks in the
south-west, the commit bank and link RAM in the centre and the lane map on the south
edge. The pass-through bus pins are on the west and east edges at the height of the
state banks. `make route-image` draws it from the final database.

## Status

The design is **not signed off**. The figures in the table below are those of run
R08 (the flow of commit `1280eba` with `HOLD_ECO=none`, routed by R07), the first
whole sign-off run, unless a row names R09. Sign-off's verdict on R08:

```
SIGNOFF FAIL sutlej_hbu (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

Run R09 (the flow of commit `df9db68`) addresses those failures and is in progress:

- **Power grid.** M7 straps every 5.4 um and M8/M9 pairs of 2.0 um every 25 um.
  On R08's final database OpenROAD's static analysis gives 1.96% on VSS (R08 2.82%,
  limit 2.4%) and 1.67% on VDD.
- **Clock tree.** Root gates are cloned at their branch points, port gates are
  balanced 30 ps early instead of 70, leaf buffers drive at most 20 flops, and the
  tree stage buffers the scan enable nets under the gate clones. After global
  routing the intake entry registers sit within -30 to +31 ps of the mean clock
  arrival at SS and -23 to +51 ps at FF (window 62.5 ps; R08 +80 and +102 ps at
  sign-off).
- **Hold ECO.** It now extracts in a session of its own, because the extractor
  rewrites the router's patches and the router then counted millions of markers.
  It routes only its changes, repairs setup before hold, and stops after 20 router
  passes.
- **Routing.** R09's detailed routing converged to one marker in 7,672 s, the same
  M4 spacing as R07's: the pin `rd_out[0]` of candidate bank 1 lies 48 nm above the
  bank's lower edge, and the floorplan stacks bank 1 directly on bank 0.
- **Clean checkout.** `make signoff` in a fresh clone of commit `de487ef` rebuilt the
  same global-route and routed databases byte for byte; it was stopped in the ECO
  stage for time.

| target (specification) | limit | measured | run |
|---|---|---|---|
| intake interval, full load | at most 2500 ps | 2500 ps | bench `workload` |
| resume interval, full load | at most 2500 ps | 2500 ps | bench `workload` |
| verdict to first resume | at most 10 cycles | 7 cycles | bench `latency` |
| setup, every mode and corner | no negative slack | +13.7 ps at SS in `func` (sign-off, extracted wires); R07: -8.8 ps after the tree and +6.7 ps at global route | R08 `signoff`, R07 |
| hold, every mode and corner | no negative slack | -51.8 ps at SS, -68.8 at TT, -97.1 at FF (524 endpoints), `intake_data` into the intake entry registers, without the hold ECO | R08 `signoff`, open |
| global routing overflow | none | 0 (R05 29.5%, R06 29.7% of the derated tracks used; R07 33.4%) | R05, R06, R07 |
| utilization | 52% | 52.8% routed (die 207.36 um square) | R08 `make targets` |
| clock gating | at least 92% of flops | 99.8% (13,402 of 13,433) | R08 `make targets` |
| SLVT share | at most 25% of cells | 11.8% | R08 `make targets` |
| clock skew at the flops | 40 ps | 148.2 ps SS, 146.7 TT, 146.9 FF (extracted wires) | R08 `make clock-report`, open |
| clock insertion | 350 ps | 475.5 ps SS, 405.9 TT, 372.6 FF (extracted wires) | R08 `make clock-report`, open |
| placed cells | about 50,000 | 83,367 standard cells without taps or fillers, tree and hold buffers included | R08, open |
| scan chains | 16 on `clk`, 1 on `reg_clk` | 17, balanced to one flop; each traced and flushed in the final netlist | R08 `make scan-shift` |
| idle and quarter-load power | 15% and 40% of full load | 9.3% and 40.1% of the standard cells' full-load power (extracted wires, TT); 35.4% for the quarter load with the macros | R08 `make power-ratios`, open |
| static IR drop | at most 2.4% at full load | VDD within the limit; VSS 2.82% at candidate bank 0 | R08 `signoff`, open |
| DRC, LVS, antennas, routing | clean | DRC and LVS pass; the kit has no antenna rules; the router left one marker | R08 `signoff` |

The bench passes all eleven runs on the RTL and the final netlist, coverage is 100%
of lines and branches, and mutants pass (R08). Both protocol models pass
(`make model`).

The worst path of each mode and corner in sign-off (R08):

| mode | corner | setup (ps) | worst setup path | hold (ps) | worst hold path |
|---|---|---|---|---|---|
| `func` | SS | +13.7 | `u_return.r3_valid_reg` to `u_return.slot_verdict[250]_reg` | -51.8 | `intake_data[595]` to `u_intake.entry1[595]_reg` |
| `func` | TT | +174.7 | `verdict_valid` to `u_return.u_entry1_gate.u_icg` | -68.8 | `intake_data[234]` to `u_intake.entry1[234]_reg` |
| `func` | FF | +246.5 | `verdict_valid` to `u_return.u_entry1_gate.u_icg` | -97.1 | `intake_data[234]` to `u_intake.entry1[234]_reg` |
| `shift` | SS | +1,008.7 | `u_regs.ack_level_reg` to `u_regs.u_ack_sync.meta_reg` (maximum delay) | -51.8 | `intake_data[595]` to `u_intake.entry1[595]_reg` |
| `shift` | TT | +1,093.0 | the same | -68.8 | `intake_data[234]` to `u_intake.entry1[234]_reg` |
| `shift` | FF | +1,141.4 | the same | -97.1 | `intake_data[234]` to `u_intake.entry1[234]_reg` |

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

Every miss stands in `signoff/pending`, one row each with its figure, sign-off's
under `sutlej_hbu:CHECK` and the project's own under keys without a colon.

- **Hold ECO routing.** The ECO's router now routes only the changes, but its
  first two passes still visit the whole die (about 13 to 20 minutes each), and a
  pin without access point on an untouched net (DRT-1231) restarts it from the
  beginning, as it did once in R09. It stops after 20 passes; on R07's database it
  had 20 markers left after 12 passes.
- **Detailed routing.** Global placement pads every cell by two sites a side, which
  took the slot fan-out of return matching from about 20 to 14 pins per um2, and
  routing converges (R07, R09). The one marker that stays is an M4 spacing at pin
  `rd_out[0]` of candidate bank 1, 48 nm above the bank's lower edge, because the
  floorplan stacks bank 1 directly on bank 0. The two banks need a gap, which
  changes the floorplan and so needs a whole new run.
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
- **`make signoff` from a clean checkout** has not reached sign-off's verdict yet.
  A clean clone of commit `de487ef` rebuilt R09's global-route and routed databases
  byte for byte (about three hours to there) and was stopped in its ECO stage for
  time. A whole rebuild with sign-off takes about five hours on this machine.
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
- **Scan budget in `func`.** The specification budgets the scan pins in `shift` only.
  The configuration adds a `func` budget of half the core period for `scan_in` and
  `scan_out` on chains 0 to 15, because the timer checks the stitched scan inputs in
  every mode. This value is the project's choice.
