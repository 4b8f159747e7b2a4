# Hannayite-BRX

`brx` is the burst-mode SOQPSK-TG receiver of an airborne TDMA telemetry transceiver, in IHP SG13G2 at 136 MHz.
It takes 12-bit complex samples at four samples per bit for 34 Mb/s bursts, finds each burst's preamble, estimates
its frequency, timing and phase offsets while the samples wait in a 2,048-sample replay line, then derotates,
interpolates and decides one bit per `clk_rx_d4` cycle. Payload words and a four-word descriptor per burst leave
through asynchronous FIFOs on `hclk`, and an AHB-Lite slave holds the configuration and status. The block is one
flat level of about 45,500 logic cells (buffers and ties aside) and nine two-port SRAMs, with three related clocks (`clk_rx`,
`clk_rx_d2`, `clk_rx_d4`) and an asynchronous `hclk`, in two modes (`func`, `shift`).

![Placed brx: replay banks 0 to 7 along the north edge, preamble buffer in the south-west corner, keep-out in the southern half, a white mark at each spare cell group](doc/images/placed.png)

The placed design of release 1.4's release run (runs/release-1.4), cells coloured by unit as the key
below the die gives, with a white mark at each of the 48 spare cell groups. The labelled blocks are the nine SRAMs: replay
banks 0 to 7 in two columns, and the preamble buffer. The core stands 2.88 um inside the die's west and east edges
and 3.78 um inside its north and south edges. `make doc-picture` draws the placed and the routed design from
`build/flow`.

**Release 1.4 is commit 7244768, and it is signed off: its `make signoff` from a clean clone with an empty build
folder gives SIGNOFF PASS with 29 checks passed, and every own check passes** (runs/release-1.4). Release 1.4 is a
full-layer release that mends bursts dropped after a second rx reset (design review Z3): the `hclk` side of `u_cdc`
now queues a stop for every rx reset and acknowledges at once, so a burst after any number of rx resets is admitted
by the free counts alone, however long the sinks hold `tready` low. `rtl/`, `tb/` and the documents describe release
1.4. Its flow is release 1.3's with the eco stage able to buffer a long net whose driver has no stronger size, which
this layout needed once. `make signoff` builds the whole flow from synthesis in `build/flow` and runs the sign-off
tool and every own check on its final database (2 h 30 min in the release run: 1 h 40 min of flow at six threads,
the sign-off tool at `-j 8`, then the own checks); `make handoff` then writes the hand-off views. To build it
again, clone the repository into a clean folder, check out 7244768, make `build/` empty, and run `make signoff`, then
`make handoff`. What is open:

- A payload that repeats a short bit pattern close to the preamble's (words of 0xCCCC_CCCC reach 4.1 times the
  amplitude) can be taken for a preamble at the default threshold (design review Z6). The default holds for random
  payloads, as the interface states.
- Found while mending release 1.3 and not mended, since each report asked for no other work: `hresetn` clears the
  status handshake's `hclk` side and not the rx side's request, so a `STATUS` read soon after `hresetn` may mix two
  snapshots; an rx reset in the `hclk` cycle that captures a snapshot may give one read of old and zero bits; and
  with Verilator's random initial values every bench run stops at 187 ns on the immediate assertion at
  `rtl/brx_detect_estimator.sv` line 273, which is not held off by reset.
- Mutants: 26 of 30 (the bar) and 16 of 20 in control logic. A queue of 15 stops in place of 16 is not seen at the
  ports, since the 16th stop exists only when the data FIFO has one free entry. Dynamic IR drop is not analysed.

**Release 1.3 is commit 2e8f4b0, and it is signed off** (runs/release-1.3): SIGNOFF PASS with 29 checks and every own
check from a clean clone, 2 h 8 min for `make signoff`. It mends five receiver defects shown at the ports of release
1.2 and the configuration race of design review Y1 (rows Z1 to Z5 and Y1), and leaves the case of release 1.4
open. To build it again, clone the repository into a clean folder, check out 2e8f4b0, make `build/` empty, and run
`make signoff`, then `make handoff`.

**Release 1.2 is commit 2bcae23, and it is not signed off: its `make signoff` from a clean checkout with an empty
build folder gives SIGNOFF PASS with 30 checks passed, but its own check `make check-config-race` fails** (design
review Y1), and a design is signed off only when the sign-off run and every own check pass (runs/release-1.2). It
adds `STATUS[4]` (`RX_RESET_SEEN`) and reads ID version 2 (0x4252_5802), as a metal-only change of release 1.1's
layout made with spare cells alone. Its edit (`eco/release.mk`, `eco/release-1.2/`) and the patch that turns the
tree's build sources back into release 1.1's (`eco/release-1.1/`) stay in the tree, outside the build and CI, and
run at 2bcae23. To build it again, clone the repository into a clean folder, check out 2bcae23, make `build/` empty,
and run `make signoff`, then `make handoff` (5 h 9 min for `make signoff` in the release run at six threads, 3 h 8
min of it release 1.1's flow). Its `make signoff` rebuilds release 1.1's database from its own sources, holds its
GDS to release 1.1's per-layer digest, makes the edit in `build/eco` and signs it off with a `[frozen]` table: no
cell added, removed, moved or resized, and 7 masks changed (Metal1 to Metal4, Via1 to Via3). Its setup margin was
+0.047 ns and its `clk_rx` insertion 2.584 ns against 2.7.

**Release 1.1 is commit 4b3af86, and it is not signed off: its `make signoff` gives SIGNOFF OPEN with the mutant bar
alone open** (25 of 30 against 26), every other check and every own check passing (runs/release-1.1). To build it
again, clone the repository into a clean folder without the lock beside it, check out 4b3af86,
make `build/` empty, and run `make signoff`, then `make handoff` (about 2 h 46 min of flow and 1 h 15 min of
sign-off at six threads). Its final GDS has the per-layer digest in `eco/release-1.1/final_gds.digest`.

**Release 1.0 is commit c429c42, and it is not signed off.** It misses the skew target with OCV (`clk_rx` 0.674 ns
against 0.6, runs/clock-skew-ocv), and its `make signoff` gave SIGNOFF OPEN with the mutant bar alone open. To build
it again, clone into a clean folder without the lock beside it, check out c429c42, and run `make signoff`, then
`make handoff`, from an empty `build/`; that commit's own README and records describe it.

The RTL is frozen from commit 10b632f on: a change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit message. The changes since are commit 37f9abd (P14 in the design review), commit a8cccd9 (the chip
team's change request for release 1.2), for release 1.3 the mends of the report of five receiver defects at the
ports: commits 1a7c4ec (derotator), da49e2e (`u_ahb` handshakes, also Y1), fecb2d4 (`u_cdc`), 93a2aff, ee29e60 and
9cd3b52 (detector and its reset threshold), and for release 1.4 the mend of the report of bursts dropped after a
second rx reset: commits 0c8adb1 and dfd2fd1 (`u_cdc`'s queue of stops).

## Targets

Figures are at slow_1p08V_125C with 5% OCV and the 3% setup uncertainty, hold at fast_1p32V_m40C, unless the row says
otherwise. Release 1.4's come from its release run (runs/release-1.4, `make signoff` at 7244768 from an empty build
folder), and release 1.3's from its release run (runs/release-1.3, `make signoff` at 2e8f4b0 from an empty build
folder). Earlier releases' figures are in their records.

| Target | Limit | Release 1.4 | Release 1.3 |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS and every own check | SIGNOFF PASS (29 checks) and every own check | SIGNOFF PASS (29 checks) and every own check |
| Setup, every clock and crossing, routed and extracted, func and shift | slack >= 0 | met at every corner in both modes, worst +0.474 ns (`u_detect.u_estimator.est_freq[0]` on clk_rx_d2 to `u_derot.start_phase[23]` on clk_rx) | met, worst +0.719 ns (`u_derot.sample_sum[0]` to `u_derot.k1_low[18]`) |
| Setup at placement, every clock pair (ideal clocks) | within 5% of each budget | worst +0.659 ns (`make flow-report` on the same placement in the development checkout) | worst +0.709 ns |
| Hold and removal, every corner, routed, func and shift | slack >= 0 | met, worst +0.051 ns at fast (`u_replay.write_row[19]` to replay bank 5's `A_ADDR[3]`) | met, worst +0.029 ns at fast (`u_detect.u_correlator.ram_write_data[7]` to the preamble buffer's `A_DIN[7]`) |
| Slew, capacitance and fanout, every corner | within the kit's limits | met (19 of 19 items) | met (19 of 19 items) |
| Skew within each clock, SRAM clock pins included, and at every rx-clock crossing (final database) | <= 0.6 ns at slow with OCV | met: clk_rx 0.501, clk_rx_d2 0.482, clk_rx_d4 0.383, hclk 0.324 ns, crossings at most 0.501 ns | met: clk_rx 0.570, clk_rx_d2 0.398, clk_rx_d4 0.310, hclk 0.249 ns, crossings at most 0.531 ns |
| Insertion delay clk_rx / divided clocks with the divider, at the late arrival | <= 2.7 / 3.0 ns | 2.566 / 2.539 and 2.437 ns | 2.640 / 2.497 and 2.411 ns |
| Static IR drop per rail, at slow on the workload | <= 3% | 0.16% on VDD, 0.11% on VSS (power 38.63 mW) | 0.29% on VDD, 0.14% on VSS (power 37.81 mW) |
| DRC and LVS (kit decks) | clean | sign-off DRC and LVS passed, the kit's tables alone and with abutting neighbours no marker, every GDS shape inside the outline | the same |
| Keep-out: no cell, no Metal1 to Metal5 of the block | none | none (`make check-keepout`) | none |
| Outline fixed at RTL freeze | die <= 2.9e6 um2 | met: 2.8992e6 um2 (1,903.20 x 1,523.34 um) | the same |
| Sample-to-bit latency | <= 2,400 clk_rx cycles | 2,326 | 2,326 |
| Throughput | 1 bit per clk_rx_d4 cycle | 1.0 | 1.0 |
| Dividers' phase after reset and after scan shift | designed phase | shown by the dividers run and the u_clkgen assertions | the same bench |
| Gate-level simulation, equivalence, register-by-register check against the RTL | pass | pass (`gatesim` 24 of 24, `equiv`, `rtl` 7 of 7) | pass |
| Coverage (lines, branches) | 90% | 99.06%, 98.72% | 99.05%, 98.70% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 16 of 20 | 26 of 30 / 16 of 20 |
| Cells | about 32,000 | 61,015 standard cells placed without fill and decap (852 of them antenna diodes), 1,019,833 um2, 95,351 synthesised | 60,314 placed, 998,009 um2, 94,177 synthesised |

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
say that the GDS holds the SRAM layouts. The integration notes say how to read the models. Release 1.4's views and
their comparison with flat timing are in runs/release-1.4, and the first study of the comparison in
`runs/handoff-views-1.1.rst`.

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
