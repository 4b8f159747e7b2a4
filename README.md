# Hannayite-BRX

`brx` is the burst-mode SOQPSK-TG receiver of an airborne TDMA telemetry transceiver, in IHP SG13G2 at 136 MHz.
It takes 12-bit complex samples at four samples per bit for 34 Mb/s bursts, finds each burst's preamble, estimates
its frequency, timing and phase offsets while the samples wait in a 2,048-sample replay line, then derotates,
interpolates and decides one bit per `clk_rx_d4` cycle. Payload words and a four-word descriptor per burst leave
through asynchronous FIFOs on `hclk`, and an AHB-Lite slave holds the configuration and status. The block is one
flat level of about 44,000 synthesized cells and nine two-port SRAMs, with three related clocks (`clk_rx`,
`clk_rx_d2`, `clk_rx_d4`) and an asynchronous `hclk`, in two modes (`func`, `shift`).

![Placed brx: replay banks 0 to 7 along the north edge, preamble buffer in the south-west corner, keep-out in the southern half, a white mark at each spare cell group](doc/images/placed.png)

The placed design of release 1.1, which release 1.2 keeps cell for cell, cells coloured by unit as the key below the
die gives, with a white mark at each of the 47 spare cell groups. The labelled blocks are the nine SRAMs: replay
banks 0 to 7 in two columns, and the preamble buffer. The core stands 2.88 um inside the die's west and east edges
and 3.78 um inside its north and south edges. `make doc-picture` draws it, the routed design
(`doc/images/final.png`) and the edit of release 1.2 (`doc/images/eco.png`) from `build/eco`.

**Release 1.2 is commit 2bcae23, and it is not signed off: its `make signoff` from a clean checkout with an empty
build folder gives SIGNOFF PASS with 30 checks passed, but its own check `make check-config-race` fails** (design
review Y1, below), and a design is signed off only when the sign-off run and every own check pass (runs/release-1.2). It adds `STATUS[4]` (`RX_RESET_SEEN`, a sticky
record of any rx reset, cleared by writing 1) and reads ID version 2 (0x4252_5802), as a metal-only change of
release 1.1's layout made with spare cells alone, the way a change after tape-out is made. `rtl/`, `tb/` and the
documents describe release 1.2. `make signoff` rebuilds release 1.1's database from its own sources in
`build/base`, holds its GDS to release 1.1's per-layer digest (all 34 layers equal in the release run), makes the
edit in `build/eco` and runs the sign-off tool and every own check on it. `frozen` passed with no cell added,
removed, moved or resized and Via4 to TopMetal1 unchanged; 7 masks changed (Metal1 to Metal4, Via1 to Via3), and 10
of the 752 spare cells are in use. Every own check passed but the configuration race below, and `make handoff` and
`make handoff-compare` passed on the edited database. `signoff run --release` on the same sources and an equal
database also gave SIGNOFF PASS (31 checks, `goals` and `record` among them). To build it again, clone the
repository into a clean folder, check out 2bcae23, make `build/` empty, and run `make signoff`, then `make handoff`
(5 h 9 min for `make signoff` in the release run at six threads, 3 h 8 min of it release 1.1's flow). What is open:

- An rx reset against a configuration write (design review Y1): `make check-config-race` fails, since
  `a_hold_acknowledged` fires when `rst_rx_n` falls from 20 ns before to 40 ns after the end of a register
  write's data phase, and a pulse under about 9 ns inside the data phase can let the receiving side take a mix of
  old and new configuration words for 3 to 4 `clk_rx_d2` cycles. Release 1.1 is the same. A metal-only release
  cannot change the handshake, so it stands in `signoff/pending` for the next full-layer release.
- Mutants: the draw catches 26 of 30 (the bar) and 14 of 20 in control logic (the bar) in the release run and in
  the `--release` run, and 15 of 20 in the development run, since one mutant (`brx_detect_estimator.sv:299`) is set
  aside as unobservable in one draw and survives in another. The control bar holds with no margin.
- Dynamic IR drop is not analysed (the decaps are placed for it).
- Met with thin margins, as in release 1.1: setup +0.047 ns on a `u_derot` table path, and `clk_rx` insertion
  2.584 ns against 2.7. A metal-only release cannot resize either.

**Release 1.1 is commit 4b3af86, and it is not signed off: its `make signoff` gives SIGNOFF OPEN with the mutant bar
alone open** (25 of 30 against 26), every other check and every own check passing (runs/release-1.1). To build it
again, clone the repository into a clean folder without the lock beside it (no `../shared`), check out 4b3af86,
make `build/` empty, and run `make signoff`, then `make handoff` (about 2 h 46 min of flow and 1 h 15 min of
sign-off at six threads). Its final GDS has the per-layer digest in `eco/release-1.1/final_gds.digest`.

**Release 1.0 is commit c429c42, and it is not signed off.** It misses the skew target with OCV (`clk_rx` 0.674 ns
against 0.6, runs/clock-skew-ocv), and its `make signoff` gave SIGNOFF OPEN with the mutant bar alone open. To build
it again, clone into a clean folder without the lock beside it, check out c429c42, and run `make signoff`, then
`make handoff`, from an empty `build/`; that commit's own README and records describe it.

The RTL is frozen from commit 10b632f on: a change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit message. Two changes have been made since: commit 37f9abd (P14 in the design review) and commit
a8cccd9, the chip team's change request for release 1.2.

## Targets

Figures are at slow_1p08V_125C with 5% OCV and the 3% setup uncertainty, hold at fast_1p32V_m40C, unless the row says
otherwise. Release 1.1's come from its release run (runs/release-1.1, `make signoff` at 4b3af86), release 1.2's
from its release run (runs/release-1.2, `make signoff` at 2bcae23 from an empty build folder). Release 1.0's figures
are in its own README.

| Target | Limit | Release 1.1 | Release 1.2 |
| --- | --- | --- | --- |
| Setup, every clock and crossing, routed and extracted, func and shift | slack >= 0 | met at every corner in both modes, worst +0.047 ns (`u_derot.table_phase[1]` to `u_derot.trig_sin_magnitude[3]`) | met, worst +0.047 ns, the same path; the edit's paths at least +3.806 ns (to `hrdata[1]`) |
| Setup at placement, every clock pair (ideal clocks) | within 5% of each budget | worst +0.758 ns | the placement of release 1.1 |
| Hold and removal, every corner, routed, func and shift | slack >= 0 | met, worst +0.051 ns at fast, +0.140 ns at slow | met, worst +0.051 ns at fast, +0.140 ns at slow; every path through the reused flip-flop's next state at least +0.309 ns at fast |
| Slew, capacitance and fanout, every corner | within the kit's limits | met (19 of 19 items) | met (19 of 19 items) |
| Skew within each clock, SRAM clock pins included, and at every rx-clock crossing (final database) | <= 0.6 ns at slow with OCV | met: clk_rx 0.473, clk_rx_d2 0.374, clk_rx_d4 0.389, hclk 0.218 ns, crossings at most 0.461 ns | met, the same figures with the reused flip-flop among hclk's 603 pins; reported: 0.308 ns at fast, 0.524 ns in shift |
| Insertion delay clk_rx / divided clocks with the divider, at the late arrival | <= 2.7 / 3.0 ns | 2.584 / 2.539 and 2.484 ns | 2.584 / 2.539 and 2.484 ns; hclk 1.289 ns |
| Static IR drop per rail, at slow on the workload | <= 3% | 0.34% on VDD, 0.11% on VSS (power 37.6 mW) | 0.34% on VDD, 0.11% on VSS (power 37.61 mW) |
| DRC and LVS (kit decks) | clean | sign-off DRC no marker, LVS clean, the kit's tables alone and with abutting neighbours no marker | sign-off DRC no marker, LVS clean, the kit's tables alone and with abutting neighbours no marker; every GDS shape inside the outline |
| Keep-out: no cell, no Metal1 to Metal5 of the block | none | none (`make check-keepout`) | none; Metal5 unchanged |
| Metal-only: no cell added, removed, moved or resized; masks held | none; Via4 to TopMetal1 unchanged | | none (`frozen` 12 of 12; 30 nets rerouted); 7 masks changed, Metal1 to Metal4 and Via1 to Via3; the GDS digest of every other layer unchanged |
| Sample-to-bit latency | <= 2,400 clk_rx cycles | 2,326 | 2,326 |
| Throughput | 1 bit per clk_rx_d4 cycle | 1.0 | 1.0 |
| Dividers' phase after reset and after scan shift | designed phase | shown by the dividers run and the u_clkgen assertions | the same bench |
| Gate-level simulation, equivalence, register-by-register check against the RTL | pass | pass | pass, against release 1.2's RTL and its synthesis with release 1.1's settings |
| Coverage (lines, branches) | 90% | 99.1%, 98.8% | 99.2%, 98.8% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 25 of 30 / 15 of 20, missed | 26 of 30 / 14 of 20, met with no margin (15 of 20 in the development run of the same RTL) |
| Cells | about 32,000 | 43,683 logic cells; 58,288 placed with 958 hold buffers and 940 spare and tie cells, 978,842 um2, 64.2% of the inset core | the same cells, 10 spare cells now in use |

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
simulation through every chain of the placed database (`make check-scan`), the four-state simulation of the RTL in
Icarus (`make check-four-state`), and the bench's run `config_race`, an rx reset around the end of a register write
(`make check-config-race`). CI runs it through `.ci/run`. Everything lands under `build/`, which may be a link to a cache folder.

Other entry points:

| Command | What it does |
| --- | --- |
| `make cases` | regenerates the bench's inputs in `tests/cases/` from the reference model |
| `make units` | the unit benches, each comparing its RTL with the bit-true model |
| `make flow-place`, `make flow-report` | the flow through placement, and its timing reports by clock pair |
| `make flow-cts`, `make flow-groute`, `make flow-route`, `make flow-eco`, `make flow-final` | clock tree, global route, detailed route, the three ECO stages on extracted parasitics (repair, functional hold, shift-mode hold), and the final database with fill and GDS |
| `make flow-pair-report`, `make flow-hold-report` | the worst setup and hold path of each clock pair on the sign-off's parasitics, and the hold buffers by stage, clock pair and pin kind |
| `make signoff` | the whole flow to the final database and GDS in `build/flow`, then the full `signoff run` and every own check (`make own-checks`) on it (hours) |
| `make check-clocks`, `make check-keepout`, `make check-floorplan-routed` | skew and insertion delay, the keep-out, and the floorplan targets with the routed wires' layers |
| `make check-kit-drc` | the kit's own NWell and Metal DRC tables on the final GDS (about 8 minutes), which see the space between SRAMs that the sign-off's DRC reads as black boxes |
| `make check-gds-outline`, `make check-kit-drc-abutment` | every shape of the final GDS inside the die outline (seconds), and the kit's NWell, Metal1, Metaln and TopMetal1 tables with neighbours abutting every edge (about 15 minutes) |
| `make check-config-race` | the bench's run `config_race`, kept out of the sign-off's bench: an rx reset around the end of a register write (design review Y1) |
| `make flow-checks-caps-fault` | the placed-design checks on constraints whose d2 and d4 caps leave out the unit gates' enables, where they must fail |
| `make flow-picture`, `make doc-picture` | the layout picture of the placed design, and the README's pictures of the release |
| `make handoff` | the hand-off views from the release's final database, read back against each other, and the netlist with supplies against the database (below) |
| `make handoff-compare` | every arc of the early and late models, the clock-tree arcs included, read as a chip tool reads them, against flat routed timing in each mode at each corner, and each corner's stand-alone SDC against the committed one |
| `make check-scan-fault`, `make check-four-state-fault`, `make flow-checks-caps-fault`, `make handoff-fault`, `make handoff-compare-fault`, `make handoff-lvs-fault`, `make check-kit-drc-fault`, `make check-gds-outline-fault`, `make check-keepout-fault`, `make check-floorplan-fault` | each own check on a deliberately broken input, where it must fail |

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff/` from `build/flow/final.odb`
and `final.gds`, in about ten minutes once the database is routed. None of them is committed. Their notes, in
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
| `eco/` | release 1.2's metal-only edit and the patch back to release 1.1's build sources, kept outside the build and CI; they run at commit 2bcae23, whose `make signoff` builds release 1.2 with them. The metal-only trial and the ID version 2 trial on release 1.1 were retired with release 1.2; their records stay in `runs/` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and records |
