# Hannayite-BRX

`brx` is the burst-mode SOQPSK-TG receiver of an airborne TDMA telemetry transceiver, in IHP SG13G2 at 136 MHz.
It takes 12-bit complex samples at four samples per bit for 34 Mb/s bursts, finds each burst's preamble, estimates
its frequency, timing and phase offsets while the samples wait in a 2,048-sample replay line, then derotates,
interpolates and decides one bit per `clk_rx_d4` cycle. Payload words and a four-word descriptor per burst leave
through asynchronous FIFOs on `hclk`, and an AHB-Lite slave holds the configuration and status. The block is one
flat level of about 44,000 synthesized cells and nine two-port SRAMs, with three related clocks (`clk_rx`,
`clk_rx_d2`, `clk_rx_d4`) and an asynchronous `hclk`, in two modes (`func`, `shift`).

![Placed brx: replay banks 0 to 7 along the north edge, preamble buffer in the south-west corner, keep-out in the southern half, a white mark at each spare cell group](doc/images/placed.png)

The placed design of release 1.1 (its release run, runs/release-1.1), cells coloured by unit as the key below the
die gives, with a white mark at each of the 47 spare cell groups. The labelled blocks are the nine SRAMs: replay
banks 0 to 7 in two columns, and the preamble buffer. The core stands 2.88 um inside the die's west and east edges
and 3.78 um inside its north and south edges, and the bank columns stand 50 um in from the core's edges, so each
bank channel has a second exit. `make doc-picture` draws it and the routed design with its fill (grey,
`doc/images/final.png`, the same run).

**Release 1.1 is commit 4b3af86, and it is not signed off: `make signoff` gives SIGNOFF OPEN with the mutant bar
alone open.** Every other check of the sign-off tool passed (28), every own check passed, and `make handoff` built
and read back every view, with each timing model within 1 ps of flat timing (runs/release-1.1). A clone built the
flow from an empty build folder at 1c1361f; 4b3af86 only removes a pending row that no longer matched a failure
and commits the recorded figures, so `make signoff` there rebuilt no stage and is the release run. A later clean
clone of 4b3af86 itself, on a new machine with an empty build folder, gave the same verdict and the same recorded
figures digit for digit, and `make handoff` and `make handoff-compare` passed (runs/release-1.1, "Clean rebuild at
the release commit": 2 h 12 min of flow, 3 h 24 min for `make signoff` in all). Against release
1.0 it brings: the core inset inside the unchanged die, so that every shape lies inside the outline and the kit's
tables find nothing with neighbours abutting every edge; Metal5 kept free over the monitor's keep-out; 47 spare cell
groups on the scan chains; skew measured with OCV and the common path's pessimism removed, met after a stage that
rebalances the trees on the routed extraction (`clk_rx` 0.473 ns, against release 1.0's 0.674); hold repaired one
corner per session with slow setup guarded (958 hold buffers against 1,672); and early and late timing models and
an SDC for each mode and corner, with the netlist with supplies checked against the database. To build it again,
check out 4b3af86 into a clean folder with an empty `build/` and run `make signoff`, then `make handoff` (about
2 h 46 min of flow and 1 h 15 min of sign-off at six threads).

**Release 1.0 is commit c429c42, and it is not signed off.** `make signoff` on a rebuild from a clean checkout gives
SIGNOFF OPEN with the mutant bar alone open (runs/route-fifth-signoff, runs/release-1.0, runs/route-fifth-rebuild),
but release 1.0 misses the skew target as the specification states it, since every target holds at slow with OCV:
its clock check averaged each pin's early and late arrivals, and with the derates in and the common path's
pessimism removed `clk_rx` reads 0.674 ns against 0.6 (runs/clock-skew-ocv). To build it again, check out
c429c42 into a clean folder with an empty `build/` and run `make signoff`, then `make handoff`; that commit's own
README and records describe it. Still open in release 1.1:

- Mutants: 25 of 30 caught against 26 after five rounds of better tests (control 15 of 20). Scoreboards inside the
  top-level bench cannot help, since the sign-off's design check fails a bench that reaches inside the design, and
  the mutants run on a flattened netlist; the bench now stands in the lock. The survivors and the reason no test
  reaches each are in `signoff/pending`. Since something is open, `signoff run --release` was not run.
- Dynamic IR drop is not analysed (the decaps are placed for it).
- Met with thin margins: setup +0.047 ns on a `u_derot` table path, where one weak gate drives a 0.139 pF net that
  the last repair left under its slew mark; `clk_rx` insertion 2.584 ns against 2.7, since the rebalance stage
  holds early arrivals back rather than pulling the latest forward.
- Spare cells: a metal-only trial on a copy of the final database (`make eco-trial-signoff`, runs/eco-trial-1.1)
  put a buffer, an inverter pair and a delay cell with 286 and 251 um routes between registers, with spare cells
  alone; the sign-off's `frozen` check found no cell added, moved or resized, and antenna, DRC, LVS, equivalence
  and timing passed, with no diode needed. A functional ECO on another copy, the ID read as version 2
  (`make eco-version2-signoff`, runs/eco-version2-1.1), took two spare muxes with the read mux's own decode of
  offset 0 as select: all 27 sign-off checks that it ran passed, `equiv` and `rtl` against the patched RTL
  among them, with no cell added, moved or resized. Not yet shown: a change with a spare flip-flop, and a spare
  diode mending a real antenna break, since none occurred.

The RTL is frozen from commit 10b632f on: a change to `rtl/` now needs a reason from a report, a review or a failing
test, named in its commit message. One change has been made since (commit 37f9abd, P14 in the design review): after
`hresetn` the configuration transfer waits until the receiving side has seen the reset, which the `sync` run's new
checks of `STATUS` after short `hresetn` pulses called for. Release 1.1 changed no RTL.

## Targets

Figures are at slow_1p08V_125C with 5% OCV and the 3% setup uncertainty, hold at fast_1p32V_m40C, unless the row says
otherwise. Release 1.0's figures come from its seventh and eighth full runs (runs/route-fifth-signoff at c429c42,
runs/route-fifth-rebuild at 33383cc, runs/clock-skew-ocv), release 1.1's from its release run (runs/release-1.1,
`make signoff` at 4b3af86, with `make flow-report` on the same run's placed database). Neither release is signed
off: the mutant bar is open in both.

| Target | Limit | Release 1.0 | Release 1.1 |
| --- | --- | --- | --- |
| Setup, every clock and crossing, routed and extracted, func and shift | slack >= 0 | met at every corner in both modes, worst +0.231 ns (a recovery check), worst data path +0.393 ns | met at every corner in both modes, worst +0.047 ns (`u_derot.table_phase[1]` to `u_derot.trig_sin_magnitude[3]`) |
| Setup at placement, every clock pair (ideal clocks) | within 5% of each budget | worst +0.578 ns | worst +0.758 ns |
| Hold and removal, every corner, routed, func and shift | slack >= 0 | met, worst +0.048 ns | met, worst +0.051 ns at fast, +0.140 ns at slow |
| Slew, capacitance and fanout, every corner | within the kit's limits | met (19 of 19 items) | met (19 of 19 items) |
| Skew within each clock, SRAM clock pins included, and at every rx-clock crossing (final database) | <= 0.6 ns at slow with OCV | **missed**: clk_rx 0.674 ns (`make check-clocks`; 0.533 ns with early and late averaged, as its own check measured) | met (`make check-clocks`): clk_rx 0.473 (spare flip-flop `spare_c1r5_flop_1` against `u_in.ahead_high[14]`), clk_rx_d2 0.374, clk_rx_d4 0.389, hclk 0.218 ns, crossings at most 0.461 ns; reported: 0.308 ns at fast, 0.524 ns in shift |
| Insertion delay clk_rx / divided clocks with the divider, at the late arrival | <= 2.7 / 3.0 ns | 2.473 / 2.341 and 2.374 ns | 2.584 / 2.539 and 2.484 ns |
| Static IR drop per rail, at slow on the workload | <= 3% | 0.54% (power 37.3 mW) | 0.34% on VDD, 0.11% on VSS (power 37.6 mW) |
| DRC and LVS (kit decks) | clean | sign-off DRC no marker, LVS clean, the kit's NWell and Metal tables no marker | sign-off DRC no marker, LVS clean, the kit's NWell and Metal tables no marker; every GDS shape inside the outline; the kit's NWell, Metal and TopMetal1 tables with neighbours abutting every edge no marker (`make check-kit-drc-abutment`; release 1.0 rebuild 8,789) |
| Keep-out: no cell, no Metal1 to Metal5 of the block | none | 2,277 um2 of Metal5 routes in the square | none (`make check-keepout`) |
| Sample-to-bit latency | <= 2,400 clk_rx cycles | 2,326 | 2,326 |
| Throughput | 1 bit per clk_rx_d4 cycle | 1.0 | 1.0 |
| Dividers' phase after reset and after scan shift | designed phase | shown by the dividers run and the u_clkgen assertions | the same bench |
| Gate-level simulation, equivalence, register-by-register check against the RTL | pass | pass | pass, with the spare cells in the netlist |
| Coverage (lines, branches) | 90% | 99.1%, 98.8% | unchanged (the RTL and bench are the same) |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 25 of 30 / 15 of 20, missed after five rounds of better tests | the same; pending |
| Cells | about 32,000 | 43,683 logic cells by the sign-off's count; 58,055 placed with 1,672 hold buffers, 977,160 um2, 63.6% | 43,683 logic cells; 58,288 placed with 958 hold buffers and 940 spare and tie cells, 978,842 um2, 64.2% of the inset core |

## Building and testing

The project needs these tools on the machine, all used where they are installed:

- `signoff`, the machine's sign-off command. It is the project's sign-off; nothing in this repository wraps or
  repeats its checks.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5.046, Icarus Verilog 13.
- KLayout for the GDS, and OpenSTA (`sta`) and `tclsh` with tcllib's `json` package for the hand-off views.
- The IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2` (standard cells and `RM_IHPSG13_2P_256x32_c2_bm_bist`).
- Python 3.11 with NumPy.

The test command is

    make test

which runs `signoff run signoff/brx.toml --only lock,design,bench,mutants,coverage`, the unit benches under `tests/unit/`,
and the flow through placement with its checks (`make ci-flow`: synthesis, floorplan, placement and repair, a check
for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies in both modes, the
floorplan targets check and `signoff run --early` on the placed database in both modes), then the scan shift
simulation through every chain of the placed database (`make check-scan`) and the four-state simulation of the RTL in
Icarus (`make check-four-state`). CI runs it through `.ci/run`. Everything lands under `build/`, which may be a link to a cache folder.

Other entry points:

| Command | What it does |
| --- | --- |
| `make cases` | regenerates the bench's inputs in `tests/cases/` from the reference model |
| `make units` | the unit benches, each comparing its RTL with the bit-true model |
| `make flow-place`, `make flow-report` | the flow through placement, and its timing reports by clock pair |
| `make flow-cts`, `make flow-groute`, `make flow-route`, `make flow-eco`, `make flow-final` | clock tree, global route, detailed route, the three ECO stages on extracted parasitics (repair, functional hold, shift-mode hold), and the final database with fill and GDS |
| `make flow-pair-report`, `make flow-hold-report` | the worst setup and hold path of each clock pair on the sign-off's parasitics, and the hold buffers by stage, clock pair and pin kind |
| `make signoff` | everything to GDS, then the full `signoff run` and every own check (hours) |
| `make check-clocks`, `make check-keepout`, `make check-floorplan-routed` | skew and insertion delay, the keep-out, and the floorplan targets with the routed wires' layers, on the final database |
| `make check-kit-drc` | the kit's own NWell and Metal DRC tables on the final GDS (about 8 minutes), which see the space between SRAMs that the sign-off's DRC reads as black boxes |
| `make check-gds-outline`, `make check-kit-drc-abutment` | every shape of the final GDS inside the die outline (seconds), and the kit's NWell, Metal1, Metaln and TopMetal1 tables with neighbours abutting every edge (about 15 minutes) |
| `make flow-picture` | the layout picture of the placed design |
| `make handoff` | the hand-off views from the final database, read back against each other, and the netlist with supplies against the database (below) |
| `make handoff-compare` | every arc of the early and late models, read as a chip tool reads them, against flat routed timing in each mode at each corner, and each corner's stand-alone SDC against the committed one |
| `make eco-trial`, `make eco-trial-signoff` | a trial of a metal-only ECO on a copy of the final database: three edits that keep the function, made with spare cells alone and routed again, then the sign-off tool on the copy with a `[frozen]` table against the final database, and the keep-out, outline and clock checks (runs/eco-trial-1.1) |
| `make eco-version2`, `make eco-version2-signoff`, `make eco-version2-fault` | a functional metal-only ECO on a copy of the final database: the ID reads version 2 (0x4252_5802) through two spare muxes. It patches a copy of the RTL, bench and interface description (`eco/version2/design.patch`), synthesises the copy, makes and routes the edit, then runs the sign-off tool with the patched design, the new synthesis and a `[frozen]` table, and the keep-out, outline, clock and scan shift checks; the fault target runs the equivalence check against the release's synthesis, where it must fail (runs/eco-version2-1.1) |
| `make check-scan-fault`, `make check-four-state-fault`, `make handoff-fault`, `make handoff-compare-fault`, `make handoff-lvs-fault`, `make check-kit-drc-fault`, `make check-gds-outline-fault`, `make check-keepout-fault`, `make check-floorplan-fault` | each own check on a deliberately broken input, where it must fail |

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff/` from `build/flow/final.odb` and
`final.gds`, in about ten minutes once the database is routed. None of them is committed. Their notes, in
`brx_notes.txt`, give the insertion delays, the arcs that the models leave out and the keep-out's free area, and
say that the GDS holds the SRAM layouts. The integration notes say how to read the models, and the comparison with
flat timing is in `runs/handoff-views-1.1.rst`.

| File | Contents |
| --- | --- |
| `brx.gds` | the final GDS with fill and the SRAM layouts |
| `brx.lef` | outline, signal pins, VDD and VSS on TopMetal1, obstructions per layer, open over the monitor's keep-out on Metal1 to Metal5 and on TopMetal1 between the straps |
| `lib/brx_<mode>_<corner>_early.lib`, `lib/brx_<mode>_<corner>_late.lib` | timing models for min and max paths, with the block's 5% OCV, in `func` and `shift` at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C |
| `verilog/brx.v`, `verilog/brx_lvs.v` | netlist without fill, and the netlist with supply connections for LVS, checked against the database |
| `spef/brx_<corner>.spef` | extracted parasitics, capacitance scaled by 1.12 at slow and 0.88 at fast |
| `sdc/brx_<mode>_<corner>.sdc` | stand-alone constraints, port delays counted from the clock edge at the port with that corner's clock arrival |
| `brx_pins.csv` | the pin table `flow/pin_table.csv` with each pin's edge, layer and centre as placed |

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `brx.sv` is the top |
| `model/brx_model/` | bit-true reference model, one file per unit, `receiver.py` for the whole chain, `modem.py` for the test signals |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | the bench's inputs, with their generator |
| `tests/unit/` | unit benches |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS synthesis settings, the project's own OpenROAD stages, and the hand-off views' scripts in `flow/handoff/` |
| `scripts/` | the project's own checks: floorplan targets and spare groups, clocks with OCV, keep-out, GDS outline, scan shift, four-state simulation, the kit-deck counts alone and with abutting neighbours |
| `eco/` | the ECO scripts' shared start, procedures and checks; `trial/`, the metal-only trial with function-keeping edits; `version2/`, the ID version 2 ECO with its patch, edit, `[frozen]` table and make file |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and records |
