# Sutlej-HBU

Sutlej-HBU is the non-opaque hit batching and resume unit of a GPU ray-tracing core.
Traversal hands it each ray whose candidate hit lies on alpha-tested geometry. The
unit spills the ray's 512-bit state into SRAM, bins the candidate by material, sends
full or aged bins to the any-hit shaders as batches of up to 32 lanes, matches each
out-of-order verdict to its suspended rays, and resumes every ray towards traversal
with its state restored. It sustains one ray in and one ray out every two cycles at
800 MHz. The block is one flat level, `sutlej_hbu`, in ASAP7 with nine SRAM macros.

<img src="doc/images/routed.png" alt="Routed layout" width="420">

The picture shows the routed design of run R21: the four state banks in the north
row as two mirrored pairs around their logic channels, the candidate banks in the
south-west, the commit bank and link RAM in the centre and the lane map on the south
edge. The pass-through bus pins are on the west and east edges at the height of the
state banks. `make route-image` draws it from the final database.

## Status

At `main` the sign-off command gives `SIGNOFF PASS`, but the quarter-load power target
is missed, so the design is **not signed off**. The RTL is that of commit `d68d7e4`.
Run R25 ran `make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record` in a fresh clone of
commit `c3f17f4` with an empty build folder, in 3 h 45 min; its checkout moved to
`c957fce`, which only takes the slew row out of `signoff/pending`, before sign-off
started:

```
SIGNOFF PASS sutlej_hbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
signoff: failed:  power-ratios
```

Two misses stand in `signoff/pending`, both the project's own: the quarter-load ratio
of the standard cells and of the whole block, now that the bus stays as at full load.
They cannot reach 40% in this design (see open items), so the project's check
`make power-ratios` fails on them. Commit `c3f17f4` lets the ECO run up to five slew
rounds; R25 needed four, and no pin is over the slew limit. The release bars were not
applied to R25: they fail any open item, and the two ratio misses are open.

**Release 1.1 is commit `5a9796e`**, the last design signed off with the release bars
(run R21, `SIGNOFF PASS sutlej_hbu: 29 passed`). It has neither RTL change of commits
`156524d` and `d68d7e4`, and its quarter run held the bus valid in a quarter of the
cycles. The repository holds no tags.

| target (specification) | limit | measured | run |
|---|---|---|---|
| intake interval, full load | at most 2500 ps | 2500 ps | bench `workload` |
| resume interval, full load | at most 2500 ps | 2500 ps | bench `workload` |
| verdict to first resume | at most 10 cycles | 7 cycles | bench `latency` |
| setup, every mode and corner | no negative slack | +13.0 ps at SS (`func`) | R25 `signoff` |
| hold, every mode and corner | no negative slack | +8.1 ps at SS, +9.1 at TT, +4.8 at FF | R25 `signoff` |
| slew and capacitance | within the Liberty limits | worst slew 296.0 ps at SS against 320 ps (92.5%) | R25 `signoff` |
| global routing overflow | none | 0 | R25 |
| utilization | 52% | 52.6% routed (die 207.36 um square) | R25 `make targets` |
| clock gating | at least 92% of flops | 99.8% (13,403 of 13,435) | R25 `make targets` |
| SLVT share | at most 25% of cells | 11.2% | R25 `make targets` |
| clock skew at the flops | 40 ps | 34.0 ps SS, 32.1 TT, 33.0 FF (extracted wires) | R25 `make clock-report` |
| clock insertion | 350 ps | 330.1 ps SS, 265.5 TT, 232.7 FF (extracted wires) | R25 `make clock-report` |
| port registers against the mean clock arrival | within 62.5 ps | 19.3 ps | R25 `signoff` |
| clock slew | at most 60 ps | 38.8 ps | R25 `signoff` |
| placed cells | about 82,000 | 81,563 standard cells without fillers, tree, hold and ECO buffers included | R25 `make targets` |
| die area | at most 43,000 um2 | 42,998 um2 (207.36 um square) | R25 |
| scan chains | 16 on `clk`, 1 on `reg_clk` | 17, balanced to one flop; each traced and flushed in the final netlist | R25 `make scan-shift` |
| idle power | at most 15% of full load, standard cells | 9.6% (extracted wires, TT) | R25 `make power-ratios` |
| quarter-load power (intake at one ray in eight cycles, the bus as at full load) | at most 40% of full load, standard cells and macros | **missed**: 44.8%; the standard cells alone, which the project also judges, 58.2% | R25 `make power-ratios` |
| static IR drop | at most 2.4% at full load | 1.81% on VSS, 1.64% on VDD | R25 `signoff` |
| DRC, LVS, antennas, routing | clean | DRC and LVS pass; the kit has no antenna rules; no router marker | R25 `signoff` |

The bench passes all eleven runs on the RTL and the final netlist, and coverage is 100%
of lines and branches (R25 `signoff`). Mutants pass with four survivors, listed under
open items. Both protocol models pass (`make model`, run on commit `b3f1519`). Sign-off's
notes list what it does not judge: the macros have typical timing views only and no
layout (DRC and LVS take them as their LEF pins), the kit has no antenna rules and no
LVS deck, and power comes from activity without cell delays.

The worst path of each mode and corner in sign-off (R25):

| mode | corner | setup (ps) | worst setup path | hold (ps) | worst hold path |
|---|---|---|---|---|---|
| `func` | SS | +13.0 | `u_return.r3_valid_reg` to `u_return.slot_verdict[280]_reg` | +8.1 | `intake_data[605]` to `u_intake.entry1[605]_reg` |
| `func` | TT | +162.1 | `verdict_valid` to `u_return.u_entry1_gate.u_icg_1/ENA` | +9.1 | the same |
| `func` | FF | +242.7 | the same | +4.8 | `verdict_data[40]` to `u_return.entry0[39]_reg` |
| `shift` | SS | +1,031.3 | `u_regs.port_addr[3]_reg` to `u_regs.command_addr[3]_reg` | +8.1 | as in `func` |
| `shift` | TT | +1,107.6 | the same | +9.1 | as in `func` |
| `shift` | FF | +1,149.6 | the same | +4.8 | as in `func` |

### Release 1.1: skew at FF and slew, closed at their cause

- **Skew at FF.** The threshold-voltage trim on the extracted wires judged SS alone,
  and a flavor swap moves a branch by a different amount at each corner. It now reads
  SS, TT and FF in one session, each against a 33 ps window below its own latest
  flop, and keeps a swap only where no corner moves away from its window. R19's worst
  pair at FF (`u_return.outstanding[12][17]_reg` to `u_resume.resume_data[467]_reg`)
  closed to 31 ps; the earliest flops at FF are now intake entry registers, which the
  tree clocks early by design.
- **Slew.** Estimates give a wire about a fifth less capacitance than extraction, so
  a net that repair at global route left 4% inside the limit read 22% over it routed.
  An `AND4x1` kept among the decoders that share its inputs drove net `_043861_` 30 to
  45 um to its loads, and the ECO's slew rounds could neither upsize it further nor
  buffer behind a slow driver. Repair at global route now works 20% inside the limit,
  and the ECO puts the far loads of a slow driver behind a `BUFx12f` beside it and
  runs its slew rounds while a pin is over 93% of the limit.

| figure | R16 (release 1.0) | R19 | R20b (trial) | R21 |
|---|---|---|---|---|
| skew, SS / TT / FF (ps) | 63.4 / 52.2 / 46.7 | 36.0 / 37.7 / 40.5 | 35.4 / 33.2 / 36.5 | 34.6 / 32.1 / 33.6 |
| insertion, SS (ps) | 360.9 | 346.7 | 346.8 | 344.5 |
| setup at SS, hold at FF (sign-off, ps) | +13.1, +4.9 | +9.3, +1.2 | +2.8, +10.0 | +7.1, +5.6 |
| worst hold, any corner (sign-off, ps) | +4.9 | +1.2 | +10.0 | +1.0 at SS |
| worst slew at SS, share of the limit | under 100% | 111.4% | 92.3% | 92.4% |
| ECO hold buffers | 148 | 218 | 416 | 219 |
| quarter load with the bus valid in a quarter of the cycles, standard cells / with macros | 41.4% / 36.1% | 37.3% / 33.9% | 37.3% / 33.9% | 37.3% / 33.9% |
| idle, standard cells | 11.7% | 9.5% | 9.5% | 9.6% |

The clock network of release 1.1 (R17 to R19) is described in the back-end page,
section "Clock network for release 1.1", and its findings are in the design review
table (DR-16 to DR-20, RV-1 to RV-5 and PW-1). The trials are in the runs record R20
and the clean run in R21.

### Release 1.0

Release 1.0 was commit `c08fd9d`, replaced by release 1.1. The repository holds no tags. Run R16 ran `make
signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record` from a clean clone of that commit with
an empty build folder in 2 h 37 min and gave `SIGNOFF PASS sutlej_hbu: 28 passed`,
with setup +13.1 ps at SS, hold +4.9 ps at FF and no slew, capacitance or fanout miss.
Its project checks failed: skew 63.4 ps at SS, 52.2 at TT and 46.7 at FF, insertion
360.9 ps at SS, and the standard cells' quarter-load ratio 41.4%. The release bars
(`signoff run --release`) were not run, since they allow nothing open. Release 1.0
builds from its commit as before.

### RTL freeze

The RTL was frozen at commit `af5b04c`. After the freeze an RTL change needs a reason
from a report, a review or a failing test. At placement (R05) the standard cells take
10,782 um2, the taps 179 um2 and the nine macros 9,632 um2 of the 41,225 um2 core
(50.0%). With the clock trees and hold buffers the standard cells grow to 11,629 um2,
and utilization reaches the planned 52.0% on the 203.04 um core of the 207.36 um
square die, which therefore stays as it is. `CORE_SIDE` in `flow/settings.py` holds
that side.

Two changes were made after the freeze. In commit `19c6516` the dispatch unit's clock
gate stopped staying open while batches wait for their verdicts (design review PW-1),
for R17's power split by root gate. Commits `156524d` and `d68d7e4` mend the lookup
hint and the held-slots close, for the two limits cases of the locked testbench that
failed on the frozen RTL.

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
| `make worst-slew` | the ten slowest edges at SS on sign-off's extraction, each with its share of the slew limit |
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

- **Quarter-load power.** With the bus valid in every cycle, as at full load, the
  quarter-load ratio is 44.8% with the macros and 58.2% for the standard cells (R23 and R25).
  The two bus stages, with their tree, 1,024 data flops and the repeaters that carry
  512 bits across the block, draw 5.18 mW of standard-cell power in both runs, 26% of
  full load. The standard cells would need 6.03 mW less in both runs to reach 40%,
  more than the bus draws, and the whole block 3.07 mW less, which would leave the bus
  about the power of its wire. The figures are in the runs record R23.
- **Repeatability.** R25 ran the same synthesis netlist and global placement as R23,
  but detailed placement mirrored 27,115 cells against R23's 27,116, and every later
  stage differed: R25's ECO added 177 hold buffers where R23's added 135 and needed
  four slew rounds where R23's two left a miss. A run at a fixed thread count does
  not repeat exactly, so a trial restarted from another run's database shows only
  what that database gives.
- **Slew rounds.** Each slew round routes its nets again, and a net that the router
  detours can come back slow: R25's rounds found 88, 48, 23 and 4 pins over 93% of the
  limit, and the last, like R24's, on the net of a buffer that an earlier round had
  put in. Up to five rounds run; R25 needed four, and its worst slew is 92.5% of the
  limit. The ECO took 110 minutes with its rounds.
- **Hold margin at the ports.** Hold is +8.1 ps at SS and +4.8 ps at FF in R25, on
  paths from `intake_data` and `verdict_data` into the entry registers. In R21, on the ECO's
  last extraction, a session with SS and FF loaded, as the ECO's hold repair has them,
  read the port paths' hold at SS about 11 ps better than a session of SS alone, as
  sign-off loads it. Repairing hold in one session a corner is not yet done.
- **Hold buffers.** The ECO added 177 hold buffers in R25, 135 in R23, 219 in R21 and 218 in R19.
  The trim lifts early port registers into its window (design review RV-4).
- **Run time.** R25 took 3 h 45 min from a clean clone on 14 cores: the tree 8 minutes,
  global routing 6, detailed routing 41, the ECO 110 with four slew rounds, and
  sign-off 32.
- **ECO router stop.** In R16 to R21 every ECO's first router start stopped on the `SE`
  pin of one flop (DRT-1231), and the ECO recovered by destroying that net's wires and
  starting again. The ECOs of R23 and R25 did not stop. The stop comes from a routing worker that
  finds the pin through the net's existing wire but holds none of its access points.
- **Mutants.** 27 of 30 mutants over all modules are caught (bar 26) and 19 of 20 in
  control logic (bar 14), in R25 as in R23. Two survivors change only orders that *Sutlej-HBU
  interface*, section "Where requests meet", leaves free: one passes over slot 203 in
  resume merge's round-robin pick straight after slot 202, the other offers closed bin
  11 only when the offer wraps round. Slot and bin numbers are not seen at the ports.
  The third (a BIST start held at 1 inside the hold logic) differs from the design
  only with `scan_en` at 1. The fourth holds `u_binning.match_any_q` at 1, which sets
  the lookup hint in every I1, so a refused ray's state is also written into the free
  slot that is offered. Nothing at the ports or registers shows that write, and the
  locked testbench has no check on bank writes.
- **CI time.** A clean clone of commit `63f5bb2` ran `.ci/run` with an empty HOME on two
  pinned cores beside run R23 in about 22 minutes, 6 passed and 0 failed.
- **Binning unit gate.** R17's split shows it open in every quarter-load cycle, because
  one bin is always open; in R23 everything below it draws 0.63 mW at quarter load
  against 0.66 at full load. Changing its enable needs a new root gate and about 500
  cells of age compares, and was left out. It would not bring either quarter-load ratio
  to 40%.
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
