# Sutlej-HBU

Sutlej-HBU is the non-opaque hit batching and resume unit of a GPU ray-tracing core.
Traversal hands it each ray whose candidate hit lies on alpha-tested geometry. The
unit spills the ray's 512-bit state into SRAM, bins the candidate by material, sends
full or aged bins to the any-hit shaders as batches of up to 32 lanes, matches each
out-of-order verdict to its suspended rays, and resumes every ray towards traversal
with its state restored. It sustains one ray in and one ray out every two cycles at
800 MHz. The block is one flat level, `sutlej_hbu`, in ASAP7 with nine SRAM macros.

<img src="doc/images/routed.png" alt="Routed layout" width="420">

The picture shows the routed design of run R09: the four state banks in the north
row as two mirrored pairs around their logic channels, the candidate banks in the
south-west, the commit bank and link RAM in the centre and the lane map on the south
edge. The pass-through bus pins are on the west and east edges at the height of the
state banks. `make route-image` draws it from the final database.

## Status

The design is **not signed off**. The latest sign-off run is R09's: the flow of
commit `df9db68` to detailed routing, then finishing, GDS and sign-off on the routed
database without the hold ECO (`HOLD_ECO=none`), because the ECO's router did not
converge (below). Sign-off's verdict:

```
SIGNOFF FAIL sutlej_hbu (not signed off): 22 passed; failed: ir, clocks, record; open: routing, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
```

- **ir** and **clocks** pass and fail only on their stale pending rows, which are now
  removed: VSS drops 1.861% and VDD 1.576% against 2.4% (R08: 2.82%), after the grid
  gained M7 straps every 5.4 um and M8/M9 pairs of 2.0 um every 25 um; port skew is
  44.3 ps against 62.5 ps (R08: 102 ps) and clock slew 53.9 ps against 60 ps, after
  the tree stage began to clone each root gate at its branch points.
- **record** fails because `runs/signoff.csv` still holds R08's figures; R09's
  sign-off ran in a scratch copy without `--record` (so `lock` was not applicable
  there; it passes in the checkout).
- **slack** (open): setup -15.8 ps at SS on two endpoints, which the ECO's setup repair
  took to +12.0 ps; hold -22.3 ps at SS, -21.0 at TT, -35.3 at FF (R08: -97.1).
- **electrical** (open): slew on 686 `SE` pins of gate clones on scan enable nets at
  SS; capacitance passes.
- **routing** (open): one M4 spacing at candidate bank 1's pin `rd_out[0]`, 48 nm
  above the bank's lower edge, because the floorplan stacked bank 1 directly on bank
  0. Commit `4ec0225` puts 4 um between them; that floorplan has not been routed.
- **Hold ECO.** It now extracts in a session of its own (the extractor rewrote the
  router's patches, and the router then counted millions of markers), routes only
  its changes, and repairs setup before hold. On R09 its router stopped twice on a
  pin without access point of an untouched net; the retry removed that net's wires
  after the ECO had removed its guides, and the third start stayed at 1,831 markers.
- **Clean checkout.** `make signoff` in a fresh clone of commit `de487ef` rebuilt R09's
  global-route and routed databases byte for byte, and was stopped in its ECO stage
  for time. No clean-checkout run has reached sign-off's verdict yet.

| target (specification) | limit | measured | run |
|---|---|---|---|
| intake interval, full load | at most 2500 ps | 2500 ps | bench `workload` |
| resume interval, full load | at most 2500 ps | 2500 ps | bench `workload` |
| verdict to first resume | at most 10 cycles | 7 cycles | bench `latency` |
| setup, every mode and corner | no negative slack | -15.8 ps at SS in `func` on 2 endpoints without the ECO; +12.0 ps after the ECO's setup repair (extracted wires, not signed off) | R09 `signoff`, open |
| hold, every mode and corner | no negative slack | -22.3 ps at SS, -21.0 at TT, -35.3 at FF (341 endpoints), scan inputs, without the hold ECO | R09 `signoff`, open |
| global routing overflow | none | 0 (34.9% of the derated tracks used) | R09 |
| utilization | 52% | 52.6% routed (die 207.36 um square) | R09 `make targets` |
| clock gating | at least 92% of flops | 99.8% (13,402 of 13,433) | R09 `make targets` |
| SLVT share | at most 25% of cells | 11.2% | R09 `make targets` |
| clock skew at the flops | 40 ps | 88.4 ps SS, 76.8 TT, 78.1 FF (extracted wires) | R09 `make clock-report`, open |
| clock insertion | 350 ps | 439.2 ps SS, 361.1 TT, 323.8 FF (extracted wires) | R09 `make clock-report`, open |
| port registers against the mean clock arrival | within 62.5 ps | 44.0 ps SS, 43.9 TT, 44.3 FF | R09 `signoff` |
| placed cells | about 50,000 | 81,915 standard cells without fillers, tree buffers included, without the ECO's cells | R09 `signoff`, open |
| scan chains | 16 on `clk`, 1 on `reg_clk` | 17, balanced to one flop; each traced and flushed in the final netlist | R09 `make scan-shift` |
| idle and quarter-load power | 15% and 40% of full load | 11.6% and 41.2% of the standard cells' full-load power (extracted wires, TT); 36.1% for the quarter load with the macros | R09 `make power-ratios`, open |
| static IR drop | at most 2.4% at full load | VSS 1.861%, VDD 1.576% | R09 `signoff` |
| DRC, LVS, antennas, routing | clean | DRC and LVS pass; the kit has no antenna rules; the router left one marker | R09 `signoff`, open |

The bench passes all eleven runs on the RTL and the final netlist, coverage is 100%
of lines and branches, and mutants pass (R09 `signoff`). Both protocol models pass
(`make model`).

The worst path of each mode and corner in sign-off (R09, without the hold ECO):

| mode | corner | setup (ps) | worst setup path | hold (ps) | worst hold path |
|---|---|---|---|---|---|
| `func` | SS | -15.8 | `resume_ready` to `u_resume.resume_data[475]_reg` | -22.3 | `scan_in[11]` to `u_return.slot_verdict[437]_reg/SI` |
| `func` | TT | +151.8 | `verdict_valid` to `u_return.u_entry1_gate.u_icg` | -21.0 | `scan_in[11]` to `u_return.slot_verdict[437]_reg/SI` |
| `func` | FF | +226.8 | `verdict_valid` to `u_return.u_entry1_gate.u_icg` | -35.3 | `u_resume.second_data[218]_reg` to `u_resume.resume_data[240]_reg/SI` |
| `shift` | SS | +1,101.6 | `u_regs.request_level_reg` to `u_regs.u_request_sync.meta_reg` | -22.3 | `scan_in[11]` to `u_return.slot_verdict[437]_reg/SI` |
| `shift` | TT | +1,150.2 | the same | -21.0 | the same |
| `shift` | FF | +1,176.2 | the same | -35.3 | `u_resume.second_data[218]_reg` to `u_resume.resume_data[240]_reg/SI` |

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

- **Hold ECO routing.** The ECO's router routes only the changes now, but its first
  two passes visit the whole die (13 to 20 minutes each), and a pin without access
  point on an untouched net (DRT-1231) restarts it from the beginning. Its retry
  removes that net's wires after the ECO has removed the net's guides, and in R09
  the third start stayed at 1,831 markers. The retry has to route such a net
  globally again first, or the ECO has to keep every net's guides; neither has been
  tried. Until then hold (-35.3 ps at FF) and the scan enable slew stay open.
- **Detailed routing.** Global placement pads every cell by two sites a side, which
  took the slot fan-out of return matching from about 20 to 14 pins per um2, and
  routing converges in about two hours (R07, R09). The one marker that stays is an
  M4 spacing at pin `rd_out[0]` of candidate bank 1, 48 nm above the bank's lower
  edge, because the floorplan stacked bank 1 directly on bank 0. Commit `4ec0225`
  puts 4 um between them; placed with the flow of that commit, the floorplan check
  passes (bank 1 at y = 48.192 um, 47.6 um2 of hold room for 74 inputs), but it
  has not been routed.
- **Clock skew and insertion.** 88.4 ps and 439.2 ps at SS on extracted wires
  (R09), against the plan's 40 ps and 350 ps (R08: 148.2 and 475.5 ps). Part of the
  skew is deliberate: the macro gates are balanced 70 ps early and the port gates
  30 ps early, which the plan's skew target does not allow for. Sign-off's own
  clock checks pass.
- **Load power ratios.** Quarter load takes 41.2% of full-load standard-cell power
  against 40%, and idle 11.6% against 15% (R09; R08 40.1% and 9.3%). The root gate
  clones hang on the root tree, whose buffers run whenever the clock does.
- **Size.** The design has 81,915 standard cells without fillers at sign-off (R09),
  tree buffers included, against the planned 50,000, with `NUM_BINS` already at 32,
  the low end of its range. The return unit alone synthesizes to about 38,000 cells.
  Run R01 has the cause and a proposal (retired lanes fanned out one a cycle) that
  needs its own review before it is built. The RTL is frozen as it is.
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
  from synthesis. R09's sign-off judged the tree stage's 2,594 of them (no slew or
  capacitance miss on them); the ECO's have not been judged.
- **CI time.** Clean-clone runs of `.ci/run` took 23 minutes (commit `a6a589a`),
  35 minutes (`0f939c2`, two routing runs on the machine) and 32 minutes (`27bba9f`,
  an ECO on the machine), all 6 passed and 0 failed, against an aim of 20.
  Placement is about 17 minutes of it.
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
