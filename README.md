# Sutlej-HBU

Sutlej-HBU is the non-opaque hit batching and resume unit of a GPU ray-tracing core.
Traversal hands it each ray whose candidate hit lies on alpha-tested geometry. The
unit spills the ray's 512-bit state into SRAM, bins the candidate by material, sends
full or aged bins to the any-hit shaders as batches of up to 32 lanes, matches each
out-of-order verdict to its suspended rays, and resumes every ray towards traversal
with its state restored. It sustains one ray in and one ray out every two cycles at
800 MHz. The block is one flat level, `sutlej_hbu`, in ASAP7 with nine SRAM macros.

<img src="doc/images/routed.png" alt="Routed layout" width="420">

The picture shows the routed design of run R13: the four state banks in the north
row as two mirrored pairs around their logic channels, the candidate banks in the
south-west, the commit bank and link RAM in the centre and the lane map on the south
edge. The pass-through bus pins are on the west and east edges at the height of the
state banks. `make route-image` draws it from the final database.

## Status

The design is **not signed off**. The project counts a design as signed off only
when one `make signoff` gives SIGNOFF PASS and every project check passes. The latest
full runs, R13, R14 and the clean run R16 at the release commit (all with identical
figures), reached SIGNOFF PASS from the sign-off command, but two project checks
failed, the clock report and the quarter-load power ratio. These items hold sign-off:

- clock skew at the flops, 63.4 ps at SS against 40 ps;
- clock insertion at SS, 360.9 ps against 350 ps;
- standard-cell power at a quarter of full load, 41.4% of full load against 40%.

R13 ran `make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record` at commit `8958b5a`
with an empty build folder, from synthesis through the ECO with its slew rounds, GDS,
views, sign-off in `func` and `shift` at SS, TT and FF, and the project's checks. The
sign-off command gave:

```
SIGNOFF PASS sutlej_hbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

- Setup +13.1 ps at SS and hold +4.9 ps at FF in both modes, no slew, capacitance or
  fanout miss, no router marker, DRC and LVS clean, IR drop and port-register skew
  within their limits. `runs/signoff.csv` holds this run's figures. The ECO's slew
  rounds read the routed wires again and mended the 36 pins that routing had left
  over the limit.
- The project's misses, each in `signoff/pending`: clock skew 63.4 ps against 40 ps,
  insertion 360.9 ps at SS against 350 ps, and quarter-load power of the standard
  cells at 41.4% of full load against 40%.
- Sign-off's notes list what it does not judge: the macros have typical timing views
  only and no layout (DRC and LVS take them as their LEF pins), the DRC deck ran on
  89 of the die's 441 windows, the kit has no antenna rules and no LVS deck, and
  power comes from activity without cell delays.

| target (specification) | limit | measured | run |
|---|---|---|---|
| intake interval, full load | at most 2500 ps | 2500 ps | bench `workload` |
| resume interval, full load | at most 2500 ps | 2500 ps | bench `workload` |
| verdict to first resume | at most 10 cycles | 7 cycles | bench `latency` |
| setup, every mode and corner | no negative slack | +13.1 ps at SS (`func`) | R13 `signoff` |
| hold, every mode and corner | no negative slack | +6.9 ps at SS, +8.5 at TT, +4.9 at FF | R13 `signoff` |
| slew and capacitance | within the Liberty limits | no pin over | R13 `signoff` |
| global routing overflow | none | 0 (30.9% of the derated tracks used) | R13 |
| utilization | 52% | 52.7% routed (die 207.36 um square) | R13 `make targets` |
| clock gating | at least 92% of flops | 99.8% (13,402 of 13,433) | R13 `make targets` |
| SLVT share | at most 25% of cells | 11.2% | R13 `make targets` |
| clock skew at the flops | 40 ps | 63.4 ps SS, 52.2 TT, 46.7 FF (extracted wires) | R13 `make clock-report`, open |
| clock insertion | 350 ps | 360.9 ps SS, 290.6 TT, 254.3 FF (extracted wires) | R13 `make clock-report`, open at SS |
| port registers against the mean clock arrival | within 62.5 ps | 33.3 ps at SS | R13 `signoff` |
| clock slew | at most 60 ps | 45.4 ps at TT | R13 `signoff` |
| placed cells | about 82,000 | 81,951 standard cells without fillers, tree, hold and ECO buffers included | R13 `signoff` |
| die area | at most 43,000 um2 | 42,998 um2 (207.36 um square) | R13 |
| scan chains | 16 on `clk`, 1 on `reg_clk` | 17, balanced to one flop; each traced and flushed in the final netlist | R13 `make scan-shift` |
| idle power | at most 15% of full load, standard cells | 11.7% (extracted wires, TT) | R13 `make power-ratios` |
| quarter-load power | at most 40% of full load, standard cells and macros | 36.1%; the standard cells alone 41.4%, which the project also judges | R13 `make power-ratios`, open for the standard cells |
| static IR drop | at most 2.4% at full load | VSS 1.826%, VDD 1.702% | R13 `signoff` |
| DRC, LVS, antennas, routing | clean | DRC and LVS pass; the kit has no antenna rules; no router marker | R13 `signoff` |

The bench passes all eleven runs on the RTL and the final netlist, coverage is 100%
of lines and branches, and mutants pass (R13 `signoff`). Both protocol models pass
(`make model`).

The worst path of each mode and corner in sign-off (R13):

| mode | corner | setup (ps) | worst setup path | hold (ps) | worst hold path |
|---|---|---|---|---|---|
| `func` | SS | +13.1 | `u_bist.bist_active_reg` to the enable of a root gate clone (`_132235__2/ENA`) | +6.9 | `intake_data[555]` to `u_intake.entry0[555]_reg` |
| `func` | TT | +173.4 | `verdict_valid` to `u_return.u_entry1_gate.u_icg_3/ENA` | +8.5 | `intake_data[554]` to `u_intake.entry1[554]_reg` |
| `func` | FF | +250.1 | the same | +4.9 | the same |
| `shift` | SS | +1,047.9 | `u_regs.port_wdata[3]_reg` to `u_regs.command_wdata[3]_reg` | +6.9 | `intake_data[555]` to `u_intake.entry0[555]_reg` |
| `shift` | TT | +1,119.3 | the same | +8.5 | `intake_data[554]` to `u_intake.entry1[554]_reg` |
| `shift` | FF | +1,157.3 | the same | +4.9 | the same |

### RTL freeze

The RTL was frozen at commit `af5b04c`. After the freeze an RTL change needs a reason
from a report, a review or a failing test. At placement (R05) the standard cells take
10,782 um2, the taps 179 um2 and the nine macros 9,632 um2 of the 41,225 um2 core
(50.0%). With the clock trees and hold buffers the standard cells grow to 11,629 um2,
and utilization reaches the planned 52.0% on the 203.04 um core of the 207.36 um
square die, which therefore stays as it is. `CORE_SIDE` in `flow/settings.py` holds
that side.

One change was made after the freeze, in commit `19c6516`: the dispatch unit's clock
gate no longer stays open while batches wait for their verdicts (design review PW-1).
Its reason is R17's power split by root gate, and the bench, its assertions, coverage
and mutants pass on it with the same four survivors as before.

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
| `make power-ratios` | idle and quarter-load power against full load from the bench's runs on the final netlist; `NETLIST=`, `ODB=`, `SPEF=` and `POWER_ARGS=--global-route` judge an earlier database |
| `make clock-power`, `gate-power` | after `power-ratios`, the power of the tree above the gates by cell kind and branch, and of everything below each root gate |
| `make enable-slack` | setup slack at SS at the enable of every root clock gate |
| `make clock-offsets` | each top-level clock branch's arrivals on the global routes against the routed wires' extraction |
| `make bist-fault`, `bist-fault-netlist` | the bench's `bist` run, then the same run with a stuck bit planted in one macro, on the RTL or on the final netlist; passes only when BIST names that macro alone |
| `make cases` | regenerates the bench's stimulus and expected results from the reference model |

Each check of the project has a `-fault` target that shows it failing on a bad input.

CI runs `.ci/run`, which installs what it uses and calls `make ci`.

### Hand-off views

`make signoff` builds every view from the final database. None of them is committed.

| view | file under `build/` | target | built from |
|---|---|---|---|
| GDS | `flow/final.gds` | `make gds` | `final.def` streamed by KLayout with the kit's LEF and cell GDS |
| LEF abstract | `views/sutlej_hbu.lef` | `make views` | `final.odb`, by `write_abstract_lef`: pins by side and layer, obstructions over the die on M1 to M9, the `VDD` and `VSS` straps on M9 that carry the bump feed points |
| Liberty at SS, TT and FF | `views/sutlej_hbu_ss.lib`, `_tt.lib`, `_ff.lib` | `make views` | `final.odb` with the view SPEF and `func.sdc` without `set_driving_cell`, one session a corner, by `write_timing_model` |
| netlist with scan chains | `flow/final.v` | `make finish` | `final.odb`, taps and fillers left out |
| SPEF | `views/sutlej_hbu.spef` | `make views` | `final.odb`, extracted with the kit's rules |
| SDC for `func` and `shift` | `views/sutlej_hbu_func.sdc`, `_shift.sdc` | `make views` | `constraints/` read on `final.odb` and written back by the timer, with each port budget's reference register named |

The Liberty views of R14 give, for example:

| arc | SS | TT | FF |
|---|---|---|---|
| `clk` to `resume_valid`, rising, smallest load of the table | 520.3 ps | 397.6 ps | 330.3 ps |
| `intake_valid` setup to `clk` | 264.0 ps | 181.2 ps | 129.7 ps |
| `intake_valid` hold after `clk` | 136.5 ps | 125.0 ps | 123.4 ps |

The hold figures are large because the clock reaches the block's registers 300 ps or
more (SS) after the pin, while the input's path to its register is short.

The kit's fakeram macros have no layout. The GDS holds each one as a reference to an
empty cell of its own name, and integration must merge the memory layouts under
those names. *Integration notes* give the pins, clocks, resets, bumps, scan, BIST and
the figures that rest on estimates.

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

- **Clock skew and insertion.** 63.4 ps and 360.9 ps at SS on extracted wires (R13 and
  R14), against 40 ps and 350 ps; TT and FF insertion pass. Three attempts have been
  made, and none meets both limits.
  1. The present tree (from R10) balances each gate's branches on placement estimates
     with `BUFx2` delay steps of 16.5 to 20.7 ps. Routing then moves each flop by +0.4
     to +32.3 ps, more the deeper it is, and the spread grows from 40.8 ps to 65.0 ps
     at global routing and 63.4 ps extracted. Moving each root gate's delay behind the
     gate saved clock power but made skew worse (70 to 72 ps at global route).
  2. A study balanced the branches again on a trial global route inside the tree
     stage and trimmed each leaf driver by size and threshold voltage. The trial route
     read about 30 ps later than the global-route stage then did, so every branch was
     raised too far: skew 56.4 ps at SS and 57.0 at FF, insertion 406.5 ps, and hold
     -25.0 ps at FF. It was not taken.
  3. Run R15 balanced the tree again in the global-route stage on its own routes
     (`CLOCK_TRIM=1`, off by default): delay buffers out of late branches, then early
     branches slowed by threshold voltage, each trial judged on a whole new estimate.
     On global-route wires it read 38.1 ps of skew at SS and 28.1 at FF. After
     routing and the ECO the clock report gave 49.6 ps and 357.1 ps at SS, 41.5 ps at
     TT and 36.9 ps at FF, a fifth less skew than R14 at every corner, with 311 hold
     buffers against 148 and the quarter-load ratio unchanged at 41.4%. Sign-off did
     not run on it. The offset
     between global-route and extracted arrivals differs by top-level branch (20 to
     41 ps on average), and the latest flops sit on the branch with the smallest one.
     Done on R15's extracted wires instead, the flavor step brought skew to 38.1,
     35.3 and 35.2 ps at SS, TT and FF, with insertion still 357.1 ps at SS and hold
     not yet repaired (R15 record). The changes that follow are the flavor step in the
     ECO on the extracted wires, a window for each top-level branch at global
     routing, and the port registers' early offset kept.
  Sign-off's own clock checks pass.
- **Quarter-load power of the standard cells.** 41.4% of their full-load power
  against 40% (R13 and R14). The specification's ratio, which counts the macros,
  passes at 36.1%, and idle passes at 11.7%. R14's split by part shows the cause: the
  tree above the gates draws 1.647 mW at every load, 19% of the quarter-load figure,
  and the tree below the gates still draws 43% of its full-load power at a quarter of
  the load. The ratio needs 0.48 mW less power that does not follow the load, for
  example 29% of the tree above the gates. Putting every root gate's delay behind it
  lowered an earlier estimate from 41.7% to 40.3% at the cost of skew, and was not
  taken.
- **Run time.** R14 rebuilt everything and ran sign-off and the project's checks in
  3 h 8 min on the present machine at the pinned thread counts: 11 minutes to
  placement, 9 for the tree and global routing, 41 for detailed routing, 67 for the
  ECO, 9 for finishing, GDS and views, 33 for sign-off and 25 for the project's checks.
  `make signoff` now runs the project's checks beside sign-off, which saves the 25.
  R13 took about six hours on the older machine. The ECO is the longest stage.
- **ECO router stop.** Every ECO's first router start stops on the `SE` pin of
  `u_dispatch.batch_in_flight[10]_reg` (`net16232`, DRT-1231), and the ECO recovers by
  destroying that net's wires and starting again, which costs a few minutes. Pin
  access alone finds access points for every pin on the routed and the ECO
  databases. The stop comes from a routing worker that finds the pin through the
  net's existing wire but holds none of its access points; the pin's M2 bar crosses
  a worker edge (R14 record). No placement or grid change is made, since any flop
  whose `SE` bar crosses such an edge could meet it.
- **Mutants.** 27 of 30 mutants over all modules are caught (bar 26) and 19 of 20 in
  control logic (bar 14). The limits run now checks that a full table closes the
  oldest open bin (*Sutlej-HBU interface*, section "Bins and ageing"), which catches
  a flipped write address in the binning unit's group valid bits. Two survivors change
  only orders that *Sutlej-HBU interface*, section "Where requests meet", leaves free:
  one passes over slot 203 in resume merge's round-robin pick straight after slot 202,
  the other offers closed bin 11 only when the offer wraps round. Slot and bin numbers
  are not seen at the ports. The third survivor (a BIST start held at 1 inside the
  hold logic) differs from the design only with `scan_en` at 1, which opens the BIST
  unit's clock gate. Section "Test modes" of the same document holds `scan_en` at 0 in
  functional mode.
- **Hold cells.** Hold repair uses the `HB` delay cells, which the platform keeps
  from synthesis. Sign-off judged all of them (2,297 in R11, the ECO's 148 included),
  with no slew or capacitance miss on them.
- **CI time.** A clean clone of commit `e05a53e` ran `.ci/run` with an empty HOME in
  about 14 minutes on three pinned cores beside a routing run, 6 passed and 0 failed.
  Earlier clean-clone runs on the older machine took 19 to 35 minutes.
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
