# Sutlej-HBU

Sutlej-HBU is the non-opaque hit batching and resume unit of a GPU ray-tracing core.
Traversal hands it each ray whose candidate hit lies on alpha-tested geometry. The
unit spills the ray's 512-bit state into SRAM, bins the candidate by material, sends
full or aged bins to the any-hit shaders as batches of up to 32 lanes, matches each
out-of-order verdict to its suspended rays, and resumes every ray towards traversal
with its state restored. It sustains one ray in and one ray out every two cycles at
800 MHz. The block is one flat level, `sutlej_hbu`, in ASAP7 with nine SRAM macros.

<img src="doc/images/routed.png" alt="Routed layout" width="420">

The picture shows the routed design of run R10b: the four state banks in the north
row as two mirrored pairs around their logic channels, the candidate banks in the
south-west, the commit bank and link RAM in the centre and the lane map on the south
edge. The pass-through bus pins are on the west and east edges at the height of the
state banks. `make route-image` draws it from the final database.

## Status

The design is **not signed off**. The latest sign-off run is R10b: run R10 took the
flow of commit `2642ee9` from synthesis to routing in this checkout, and the ECO,
finishing, GDS and views of commit `88bb8a6` followed on its routed database. Then
`signoff run -j 10 --record signoff/sutlej_hbu.toml` gave:

```
SIGNOFF FAIL sutlej_hbu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

- **electrical** fails on 10 pins over the slew limit at SS (worst 0.333 ns against
  0.32 ns), at the far loads of two nets of placement's `BUFx5` buffers. The edge
  leaves the driver at 0.133 ns and slows along 35 um of wire; the ECO's
  `repair_design` leaves such nets. Capacitance passes. The ECO of commit `761b6f9`
  buffers such loads first; on R10's routed database it (run R10c) passed every item of
  `electrical` and `slack` in a partial run of sign-off (`--only`, no verdict),
  worst slew 0.309 ns at SS.
- Every other group passes: setup +3.8 ps at SS and hold +6.4 ps at FF in both
  modes, no router marker, VSS drop 1.910%, port registers within 42.2 ps of the mean
  clock arrival, DRC, LVS, equivalence, crossings, the bench on the final netlist,
  coverage and mutants. `runs/signoff.csv` holds this run's figures.
- R10's own sign-off (its ECO extracted vias at 0 ohm) had 13 slew pins, worst
  0.402 ns. Commit `88bb8a6` gives the flow's extractions the via resistance that
  sign-off uses.
- **Hold ECO.** It keeps every net's guides now; it added 220 hold buffers and 70
  slew buffers and routed them to no marker in about 40 minutes.
- **Global routing.** At the old layer adjustments its overflow passes detoured the
  clock branch nets and clocked the intake entry registers up to 157 ps late (hold
  -155 ps at FF). Commit `2642ee9` keeps less of M4 to M7 free.
- **Clock tree.** Commit `30bae94` changes the tree (skew 40.3 ps and insertion 357.0
  ps at SS on placement estimates, against 66.3 and 410.9 ps); the figures below
  come from the earlier tree, and the new one has not been routed.

| target (specification) | limit | measured | run |
|---|---|---|---|
| intake interval, full load | at most 2500 ps | 2500 ps | bench `workload` |
| resume interval, full load | at most 2500 ps | 2500 ps | bench `workload` |
| verdict to first resume | at most 10 cycles | 7 cycles | bench `latency` |
| setup, every mode and corner | no negative slack | +3.8 ps at SS (`func` and `shift`) | R10b `signoff` |
| hold, every mode and corner | no negative slack | +8.4 ps at SS, +9.1 at TT, +6.4 at FF | R10b `signoff` |
| slew and capacitance | within the Liberty limits | slew: 10 pins over at SS, worst 0.333 ns against 0.32 ns; capacitance passes | R10b `signoff`, open |
| global routing overflow | none | 0 (31.6% of the derated tracks used) | R10 |
| utilization | 52% | 52.8% routed (die 207.36 um square) | R10b `make targets` |
| clock gating | at least 92% of flops | 99.8% (13,402 of 13,433) | R10b `make targets` |
| SLVT share | at most 25% of cells | 11.4% | R10b `make targets` |
| clock skew at the flops | 40 ps | 75.1 ps SS, 53.5 TT, 50.8 FF (extracted wires) | R10b `make clock-report`, open |
| clock insertion | 350 ps | 400.9 ps SS, 317.7 TT, 284.1 FF (extracted wires) | R10b `make clock-report`, open at SS |
| port registers against the mean clock arrival | within 62.5 ps | 42.2 ps at SS | R10b `signoff` |
| clock slew | at most 60 ps | 57.1 ps at TT | R10b `signoff` |
| placed cells | about 50,000 | 82,753 standard cells without fillers, tree, hold and ECO buffers included | R10b `signoff`, open |
| scan chains | 16 on `clk`, 1 on `reg_clk` | 17, balanced to one flop; each traced and flushed in the final netlist | R10b `make scan-shift` |
| idle power | at most 15% of full load, standard cells | 11.6% (extracted wires, TT) | R10b `make power-ratios` |
| quarter-load power | at most 40% of full load, standard cells and macros | 36.1%; the standard cells alone 41.3%, which the project also judges | R10b `make power-ratios`, open for the standard cells |
| static IR drop | at most 2.4% at full load | VSS 1.910%, VDD 1.645% | R10b `signoff` |
| DRC, LVS, antennas, routing | clean | DRC and LVS pass; the kit has no antenna rules; no router marker | R10b `signoff` |

The bench passes all eleven runs on the RTL and the final netlist, coverage is 100%
of lines and branches, and mutants pass (R10b `signoff`). Both protocol models pass
(`make model`).

The worst path of each mode and corner in sign-off (R10b):

| mode | corner | setup (ps) | worst setup path | hold (ps) | worst hold path |
|---|---|---|---|---|---|
| `func` | SS | +3.8 | `u_intake.pipe_busy_reg` to `u_intake.offer_slot[3]_reg` | +8.4 | `scan_in[15]` to `u_resume.tags[14][3]_reg/SI` |
| `func` | TT | +170.1 | `verdict_valid` to `u_return.u_entry0_gate.u_icg_4/ENA` | +9.1 | `scan_in[15]` to `u_resume.tags[14][3]_reg/SI` |
| `func` | FF | +247.9 | `verdict_valid` to `u_return.u_entry0_gate.u_icg_4/ENA` | +6.4 | `intake_data[492]` to `u_intake.entry1[492]_reg` |
| `shift` | SS | +1,044.7 | `u_regs.request_level_reg` to `u_regs.u_request_sync.meta_reg` | +8.4 | `scan_in[15]` to `u_resume.tags[14][3]_reg/SI` |
| `shift` | TT | +1,111.2 | the same | +9.1 | the same |
| `shift` | FF | +1,149.0 | the same | +6.4 | `intake_data[492]` to `u_intake.entry1[492]_reg` |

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

- **Slew at SS.** 10 pins over the limit at the far loads of two long nets of
  placement's `BUFx5` buffers (R10b, worst 0.333 ns against 0.32 ns; R10 13 pins,
  0.402 ns, before the vias had their resistance in the flow's extraction). The
  ECO's `repair_design` leaves nets whose driver's edge is fast and whose far loads'
  is slow. The ECO now buffers those loads ahead of it (18 buffers on 10 nets on
  R10's database); `signoff run --only electrical,slack` then passed both groups
  (R10c), but no whole sign-off has run on that ECO.
- **Clock skew and insertion.** 75.1 ps and 400.9 ps at SS on extracted wires (R10b),
  against the plan's 40 ps and 350 ps (R09: 88.4 and 439.2 ps); TT and FF insertion
  pass. Part of the skew is deliberate: the port gates are balanced 30 ps early and
  the macro gates 70 ps early, which the plan's skew target does not allow for.
  Sign-off's own clock checks pass. The tree of commit `30bae94` (one leaf level
  below each root gate, shared delay chains, port gates 20 ps early) gave 40.3 ps
  and 357.0 ps on placement estimates, where R10's tree gave 66.3 and 410.9 ps, and
  held up at global routing; it has not been routed (run R10's record).
- **Quarter-load power of the standard cells.** 41.3% of their full-load power
  against 40% (R10; R09 41.2%). The specification's ratio, which counts the macros,
  passes at 36.1%, and idle passes at 11.6%. The root gate clones hang on the root
  tree, whose buffers run whenever the clock does.
- **Size.** The design has 82,753 standard cells without fillers at sign-off (R10b),
  tree, hold and ECO buffers included, against the planned 50,000, with `NUM_BINS`
  already at 32, the low end of its range. The return unit alone synthesizes to about
  38,000 cells. Run R01 has the cause and a proposal (retired lanes fanned out one a
  cycle) that needs its own review before it is built. The RTL is frozen as it is.
- **`make signoff` from a clean checkout** has not reached sign-off's verdict in one
  command. R10 rebuilt every stage from the committed files in a checkout with an
  empty build folder, stage by stage, in about 2 h 40 min to the routed database at
  12 routing threads, 40 minutes of ECO and 65 minutes of sign-off. A clean clone of
  commit `de487ef` had rebuilt R09's global-route and routed databases byte for byte.
- **Mutants.** 26 of 30 mutants over all modules are caught (bar 26) and 19 of 20
  in control logic (bar 14). Three survivors change only orders that the
  specification leaves free. The fourth (a BIST start held at 1 inside the hold
  logic) differs from the design only with `scan_en` at 1, which functional mode
  never has. The draw over all modules sits exactly at its bar.
- **Hold cells.** Hold repair uses the `HB` delay cells, which the platform keeps
  from synthesis. Sign-off (R10, R10b) judged all 2,895 of them, the ECO's 220
  included, with no slew or capacitance miss on them.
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
