# Hannayite-BRX

`brx` is the burst-mode SOQPSK-TG receiver of an airborne TDMA telemetry transceiver, in IHP SG13G2 at 136 MHz.
It takes 12-bit complex samples at four samples per bit for 34 Mb/s bursts, finds each burst's preamble, estimates
its frequency, timing and phase offsets while the samples wait in a 2,048-sample replay line, then derotates,
interpolates and decides one bit per `clk_rx_d4` cycle. Payload words and a four-word descriptor per burst leave
through asynchronous FIFOs on `hclk`, and an AHB-Lite slave holds the configuration and status. The block is one
flat level of about 44,000 synthesized cells and nine two-port SRAMs, with three related clocks (`clk_rx`,
`clk_rx_d2`, `clk_rx_d4`) and an asynchronous `hclk`, in two modes (`func`, `shift`).

![Placed brx: replay banks 0 to 7 along the north edge, preamble buffer in the south-west corner, keep-out in the southern half](doc/images/placed.png)

The placed design of the release 1.0 rebuild (commit 33383cc, runs/route-fifth-rebuild), cells coloured by unit as
the key below the die gives. The labelled blocks are the nine SRAMs: replay banks 0 to 7 in two columns, and the
preamble buffer. The bank columns stand 50 um in from the die edges, so each bank channel has a second exit. The
picture's script, that of `make doc-picture`, was run on copies of that rebuild's placed and final databases, and it
also draws the routed design with its fill (grey) as `doc/images/final.png`.

**Release 1.0, commit c429c42. The design is not signed off:** `make signoff` on a rebuild from a
clean checkout into an empty build folder gives SIGNOFF OPEN, in which every check of the sign-off tool passes but the
mutant bar, which stands on the pending list. Only SIGNOFF PASS is a sign-off. That run, the seventh full sign-off run
(runs/route-fifth-signoff, runs/release-1.0), met setup and hold in both modes at every corner (worst setup
+0.231 ns, a reset recovery check; worst hold +0.048 ns), and slew, capacitance, fanout, clock slew, port skew,
crossings, equivalence, the register-by-register `rtl` check, gate-level simulation, antennas, routing, LVS, IR drop
(0.54% on VDD) and DRC (862 rules, no marker) all pass, as do the project's own checks, among them the kit's own
NWell and Metal tables on the whole GDS. Inside that `make signoff` the scan shift simulation ran on the placed
database; run afterwards on the final one it passed too, and `make signoff` now runs it there (commit 5318521).
`make handoff` builds every hand-off view from that database and reads them back. Still open:

- Mutants: 25 of 30 caught against 26 after five rounds of better tests (control 15 of 20). Scoreboards inside the
  top-level bench cannot help, since the sign-off's design check fails a bench that reaches inside the design, and
  the mutants run on a flattened netlist. The survivors and the reason no test reaches each are in `signoff/pending`.
  Since something is open, `signoff run --release` was not run.
- About 1,670 hold buffers, most on SRAM inputs (the macro's own hold need) and on data crossings between the clock
  trees; useful skew at the crossing leaves has not been tried.
- Release 1.0 misses the skew target as the specification states it, since every target holds at slow with OCV
  (the specification, section Targets). The release's clock check averaged each pin's early and late arrivals, so
  that the 5% derates cancelled, and gave 0.533 ns on `clk_rx`. A reading of the rebuild's final database at slow
  with the derates in and the common path's pessimism removed gives 0.674 ns (runs/route-fifth-rebuild). Release 1.1
  is to measure skew this way and close it.
- Dynamic IR drop is not analysed (the decaps are placed for it). The static figure's worst point sits where the
  analysis carries almost no current along one rail under two decap cells, which the database draws as one wire
  (runs/route-fifth-rebuild); this was not taken further, since the figure is far under its limit.

The design was rebuilt on a new machine from a clean checkout of commit 33383cc, whose stage inputs are those of
c429c42, with `make flow-final`, `make signoff` and `make handoff` (the eighth full run, runs/route-fifth-rebuild),
and every figure came out as in the seventh run. After it, `make handoff-compare` at commit 588f0a6, which adds the
typical corner, compared the typical-corner timing model with flat timing on the rebuild's database for the first
time. At the release the comparison covered slow and fast only (runs/release-1.0).

The RTL is frozen from commit 10b632f on: a change to `rtl/` now needs a reason from a report, a review or a failing
test, named in its commit message. One change has been made since (commit 37f9abd, P14 in the design review): after
`hresetn` the configuration transfer waits until the receiving side has seen the reset, which the `sync` run's new
checks of `STATUS` after short `hresetn` pulses called for.

## Targets

Figures are at slow_1p08V_125C with 5% OCV and the 3% setup uncertainty, hold at fast_1p32V_m40C, unless the row says
otherwise. "Run" names the record in `runs/` or the command that gave the figure.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup, every clock and crossing, routed and extracted, func and shift | slack >= 0 | met at slow, typical and fast in both modes; worst +0.231 ns (func, slow, recovery of the `u_replay` registers from the rx reset synchroniser), worst data path +0.393 ns | runs/route-fifth-signoff, c429c42 |
| Setup at placement, every clock pair (ideal clocks) | within 5% of each budget | worst +0.578 ns | runs/route-fifth-signoff, c429c42 |
| Hold and removal, every corner, routed, func and shift | slack >= 0 | met at every corner in both modes, worst +0.048 ns (fast) | runs/route-fifth-signoff, c429c42 |
| Slew, capacitance and fanout, every corner | within the kit's limits | met (19 of 19 items) | runs/route-fifth-signoff, c429c42 |
| Skew within each clock, SRAM clock pins included, and at every rx-clock crossing (final database) | <= 0.6 ns at slow with OCV | **missed**: with the derates in and the common path's pessimism removed, clk_rx 0.674 (`u_replay.next_select[1]` against `u_replay.capture_word[88]`), clk_rx_d2 0.470, clk_rx_d4 0.458, hclk 0.251 ns, each a lower bound from the extreme pair of its clock, crossings not read so. With early and late arrivals averaged, as the release's clock check measured: clk_rx 0.533, clk_rx_d2 0.331, clk_rx_d4 0.315, hclk 0.137, crossings 0.380 (data) and 0.310 (reset) ns | derates in: a reading of the rebuild's final database, runs/route-fifth-rebuild, 33383cc; averaged: `make check-clocks` in `make signoff`, runs/route-fifth-signoff, c429c42 |
| Insertion delay clk_rx / divided clocks with the divider (final database) | <= 2.7 / 3.0 ns | 2.36 / 2.23 and 2.26 ns, early and late averaged; the latest clk_rx late arrival is 2.473 ns on the rebuild's final database (runs/route-fifth-rebuild) | `make check-clocks` in `make signoff`, runs/route-fifth-signoff, c429c42 |
| Static IR drop per rail, at slow on the workload | <= 3% | 0.54% on VDD, 0.13% on VSS (power 37.3 mW, with decaps) | runs/route-fifth-signoff, c429c42 |
| DRC and LVS (kit decks) | clean | sign-off DRC no marker (862 rules; the SRAMs are black boxes to it), LVS clean; the kit's NWell and Metal tables on the whole GDS (`make check-kit-drc`) no marker | runs/route-fifth-signoff, c429c42 |
| Sample-to-bit latency | <= 2,400 clk_rx cycles | 2,326 | `signoff run --only bench`, runs/bench-integration |
| Throughput | 1 bit per clk_rx_d4 cycle | 1.0 | `signoff run --only bench`, runs/bench-integration |
| Dividers' phase after reset and after scan shift | designed phase | shown by the dividers run and the u_clkgen assertions | the `bench` check of runs/route-fifth-signoff, c429c42 |
| Gate-level simulation (synthesised and final netlists) | every run passes | pass (20 of 20 items) | runs/route-fifth-signoff, c429c42 |
| Final netlist against the RTL, register by register | equal | equal (the `rtl` check) | runs/route-fifth-signoff, c429c42 |
| Coverage (lines, branches) | 90% | 99.1%, 98.8% | runs/route-fifth-signoff, c429c42 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 25 of 30 / 15 of 20, missed after five rounds of better tests | runs/route-fifth-signoff, c429c42; pending |
| Cells | about 32,000 | 43,683 logic cells by the sign-off's count (buffers and ties aside); 58,055 placed, 977,160 um2, 63.6% | runs/synthesis-span, runs/route-fifth-signoff |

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
| `scripts/` | the project's own checks: floorplan targets, clocks, keep-out, scan shift, four-state simulation, the kit-deck count |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and records |
