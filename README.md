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

The design is **signed off**. Run R21 ran `make signoff SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record` in a fresh clone of commit `5a9796e` with an empty build
folder, in 2 h 21 min, and every project check passed, with `signoff/pending` empty:

```
SIGNOFF PASS sutlej_hbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
signoff: sign-off and the project's checks passed
```

**Release 1.1 is commit `5a9796e`.** Sign-off with its release bars, `signoff run
signoff/sutlej_hbu.toml --release` in R21's clone and build folder, printed:

```
SIGNOFF PASS sutlej_hbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The repository holds no tags. Release 1.1 closes the two misses of R19, skew at FF and
slew on one data net, at their cause (design review SO-1 and SO-2). The commits after
it change only records, documents and checks that are not stages of the flow.

| target (specification) | limit | measured | run |
|---|---|---|---|
| intake interval, full load | at most 2500 ps | 2500 ps | bench `workload` |
| resume interval, full load | at most 2500 ps | 2500 ps | bench `workload` |
| verdict to first resume | at most 10 cycles | 7 cycles | bench `latency` |
| setup, every mode and corner | no negative slack | +7.1 ps at SS (`func`) | R21 `signoff` |
| hold, every mode and corner | no negative slack | +1.0 ps at SS, +7.4 at TT, +5.6 at FF | R21 `signoff` |
| slew and capacitance | within the Liberty limits | no pin over; the slowest at 92.4% of the slew limit at SS | R21 `signoff`, `make worst-slew` |
| global routing overflow | none | 0 | R21 |
| utilization | 52% | 52.8% routed (die 207.36 um square) | R21 `make targets` |
| clock gating | at least 92% of flops | 99.8% (13,402 of 13,434) | R21 `make targets` |
| SLVT share | at most 25% of cells | 10.5% | R21 `make targets` |
| clock skew at the flops | 40 ps | 34.6 ps SS, 32.1 TT, 33.6 FF (extracted wires) | R21 `make clock-report` |
| clock insertion | 350 ps | 344.5 ps SS, 277.0 TT, 243.0 FF (extracted wires) | R21 `make clock-report` |
| port registers against the mean clock arrival | within 62.5 ps | 24.8 ps | R21 `signoff` |
| clock slew | at most 60 ps | 39.8 ps | R21 `signoff` |
| placed cells | about 82,000 | 81,926 standard cells without fillers, tree, hold and ECO buffers included | R21 `make targets` |
| die area | at most 43,000 um2 | 42,998 um2 (207.36 um square) | R21 |
| scan chains | 16 on `clk`, 1 on `reg_clk` | 17, balanced to one flop; each traced and flushed in the final netlist | R21 `make scan-shift` |
| idle power | at most 15% of full load, standard cells | 9.6% (extracted wires, TT) | R21 `make power-ratios` |
| quarter-load power | at most 40% of full load, standard cells and macros | 33.9%; the standard cells alone 37.3%, which the project also judges | R21 `make power-ratios` |
| static IR drop | at most 2.4% at full load | 1.81% (worst rail) | R21 `signoff` |
| DRC, LVS, antennas, routing | clean | DRC and LVS pass; the kit has no antenna rules; no router marker | R21 `signoff` |

The bench passes all eleven runs on the RTL and the final netlist, coverage is 100%
of lines and branches, and mutants pass with the same four survivors as release 1.0
(R21 `signoff`). Both protocol models pass (`make model`, run on commit `b3f1519`). Sign-off's notes list
what it does not judge: the macros have typical timing views only and no layout (DRC
and LVS take them as their LEF pins), the kit has no antenna rules and no LVS deck,
and power comes from activity without cell delays.

The worst path of each mode and corner in sign-off (R21):

| mode | corner | setup (ps) | worst setup path | hold (ps) | worst hold path |
|---|---|---|---|---|---|
| `func` | SS | +7.1 | `u_intake.head_material[9]_reg` to the enable of root gate `_131320_` | +1.0 | `intake_data[514]` to `u_intake.entry1[514]_reg` |
| `func` | TT | +155.7 | `verdict_valid` to `u_return.u_entry1_gate.u_icg_1/ENA` | +7.4 | `intake_data[609]` to `u_intake.entry0[609]_reg` |
| `func` | FF | +227.3 | the same | +5.6 | the same |
| `shift` | SS | +1,044.6 | `u_regs.port_addr[3]_reg` to `u_regs.command_addr[3]_reg` | +1.0 | as in `func` |
| `shift` | TT | +1,115.8 | the same | +7.4 | as in `func` |
| `shift` | FF | +1,155.5 | the same | +5.6 | as in `func` |

### Skew at FF and slew, closed at their cause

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
| quarter load, standard cells / with macros | 41.4% / 36.1% | 37.3% / 33.9% | 37.3% / 33.9% | 37.3% / 33.9% |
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

- **Hold at SS.** +0.98 ps in R21 on `intake_data[514]` into
  `u_intake.entry1[514]_reg`; hold at FF is +5.6 ps. The input's budget is referred
  to the clock arrival at `u_resume.tags[194][1]_reg`. On the ECO's last extraction,
  a session with SS and FF loaded, as the ECO's hold repair has them, puts that
  external delay at 302.9 ps at SS and the slack at +10.9 ps, while a session of SS
  alone puts it at 291.5 ps and the slack at -0.5 ps. The ECO's repair therefore saw
  the port paths' hold at SS about 11 ps better than sign-off, which loads one corner
  at a time. The fix, not yet made, is to repair hold in one session a corner. No
  change was made for it in R21.
- **Setup at SS.** +7.1 ps in R21 (+2.8 ps in trial R20b), on root gate enables from
  `u_intake.head_material[9]_reg`, which are also the worst paths at global route.
- **Hold buffers.** The ECO added 219 hold buffers in R21, 416 in trial R20b and 218 in
  R19. The trim lifts early port registers into its window (design review RV-4).
- **Run time.** R21 took 2 h 21 min from a clean clone on 14 cores: the tree 6
  minutes, global routing 5, detailed routing 32 and the ECO 45 with one slew round,
  and sign-off about 37.
- **ECO router stop.** Every ECO's first router start stops on the `SE` pin of one
  flop (`net15463` in R19 and R21, `net16232` in R16, DRT-1231), and the ECO recovers by
  destroying that net's wires and starting again, which costs a few minutes. Pin
  access alone finds access points for every pin on the routed and the ECO databases.
  The stop comes from a routing worker that finds the pin through the net's existing
  wire but holds none of its access points. No placement or grid change is made for
  it.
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
- **CI time.** A clean clone of commit `4eac148` ran `.ci/run` with an empty HOME in
  about 35 minutes on one pinned core beside run R21, 6 passed and 0 failed; one of
  `8c366a1` took about 9 minutes on an otherwise idle machine.
- **Binning unit gate.** R17's split shows it open in every quarter-load cycle, 0.53
  mW over its share, because one bin is always open. Changing its enable needs a new
  root gate and about 500 cells of age compares, and was left out; the quarter-load
  ratio passes without it.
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
