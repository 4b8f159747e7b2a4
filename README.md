# Hannayite-BRX

`brx` is the burst-mode SOQPSK-TG receiver of an airborne TDMA telemetry transceiver, in IHP SG13G2 at 136 MHz.
It takes 12-bit complex samples at four samples per bit for 34 Mb/s bursts, finds each burst's preamble, estimates
its frequency, timing and phase offsets while the samples wait in a 2,048-sample replay line, then derotates,
interpolates and decides one bit per `clk_rx_d4` cycle. Payload words and a four-word descriptor per burst leave
through asynchronous FIFOs on `hclk`, and an AHB-Lite slave holds the configuration and status. The block is one
flat level of about 44,000 synthesized cells and nine two-port SRAMs, with three related clocks (`clk_rx`,
`clk_rx_d2`, `clk_rx_d4`) and an asynchronous `hclk`, in two modes (`func`, `shift`).

![Placed brx: replay banks along the north edge, preamble buffer in the south-west corner, keep-out in the southern half](doc/images/placed.png)

The placed design, cells coloured by unit (`make doc-picture`, which also draws the routed design with its fill as
`doc/images/final.png`). The bank columns stand 50 um in from the die edges, so each bank channel has a second exit.
The legend is written on the eight replay banks, where the darker colours read poorly.

**The design is not signed off.** It has been routed to GDS three times and judged by five full sign-off runs. The
latest (the fifth, runs/route-third-signoff) gave SIGNOFF OPEN with 27 checks passed. Setup and hold are met in both
modes at every corner (worst setup +0.023 ns, worst hold +0.030 ns), and slew, capacitance, fanout, clock slew, port
skew, crossings, equivalence, the register-by-register `rtl` check, gate-level simulation, antennas, routing, LVS, IR
drop and DRC (no marker) all pass. The one open item is the mutant bar: 25 of 30 caught against 26 after five rounds
of better tests, with the survivors and their reasons in `signoff/pending`. The committed flow rebuilds this database
up to the fill, and `make flow-final` found every stage up to date in the cache that the run used. The final stage has
since filled the gaps with decap cells where they fit (runs/decap-fill, 68,863 decaps, about 2.2 nF). That database
passes the kit's Metal1 rules but has not been through a full sign-off run.

The RTL is frozen from commit 10b632f on: a change to `rtl/` now needs a reason from a report, a review or a failing
test, named in its commit message. One change has been made since (commit 37f9abd, P14 in the design review): after
`hresetn` the configuration transfer waits until the receiving side has seen the reset, which the `sync` run's new
checks of `STATUS` after short `hresetn` pulses called for.

## Targets

Figures are at slow_1p08V_125C with 5% OCV and the 3% setup uncertainty, hold at fast_1p32V_m40C, unless the row says
otherwise. "Run" names the record in `runs/` or the command that gave the figure.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup, every clock and crossing, routed and extracted, func and shift | slack >= 0 | met at slow, typical and fast in both modes, worst +0.023 ns (func, slow) | runs/route-third-signoff, dd7f38c |
| Setup at placement, every clock pair (ideal clocks) | within 5% of each budget | worst +0.701 ns | runs/route-third-signoff, dd7f38c |
| Hold and removal, every corner, routed, func and shift | slack >= 0 | met at every corner in both modes, worst +0.030 ns (fast) | runs/route-third-signoff, dd7f38c |
| Skew within each clock, SRAM clock pins included, and at every rx-clock crossing (final database) | <= 0.6 ns | clk_rx 0.370, clk_rx_d2 0.492, clk_rx_d4 0.179, hclk 0.059, crossings 0.471 (data) and 0.511 (reset) ns | `make check-clocks`, runs/clock-check, a23c4a5 on the dd7f38c database |
| Insertion delay clk_rx / divided clocks with the divider (final database) | <= 2.7 / 3.0 ns | 2.38 / 2.33 and 2.24 ns | `make check-clocks`, runs/clock-check, a23c4a5 on the dd7f38c database |
| Static IR drop per rail, at slow on the workload | <= 3% | 0.19% on VDD, 0.12% on VSS (power 37.4 mW) | runs/route-third-signoff, dd7f38c |
| DRC and LVS (kit decks) | clean | DRC no marker (862 rules), LVS clean | runs/route-third-signoff, dd7f38c |
| Sample-to-bit latency | <= 2,400 clk_rx cycles | 2,326 | `signoff run --only bench`, runs/bench-integration |
| Throughput | 1 bit per clk_rx_d4 cycle | 1.0 | `signoff run --only bench`, runs/bench-integration |
| Dividers' phase after reset and after scan shift | designed phase | shown by the dividers run and the u_clkgen assertions | the `bench` check of runs/route-third-signoff, dd7f38c |
| Gate-level simulation (synthesised and final netlists) | every run passes | pass | runs/route-third-signoff, dd7f38c |
| Final netlist against the RTL, register by register | equal | equal (the `rtl` check) | runs/route-third-signoff, dd7f38c |
| Coverage (lines, branches) | 90% | 99.1%, 98.8% | runs/route-third-signoff, dd7f38c |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 25 of 30 / 15 of 20, missed after five rounds of better tests | runs/route-third-signoff; pending |
| Cells | about 32,000 | 43,683 logic cells by the sign-off's count (buffers and ties aside); 58,674 placed, 987,358 um2, 63.9% | runs/synthesis-span, runs/route-third-signoff |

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
| `make flow-picture` | the layout picture of the placed design |
| `make handoff` | the hand-off views from the final database, read back against each other (below) |
| `make handoff-compare` | each port group's timing in the models against flat routed timing at slow and fast |
| `make check-scan-fault`, `make check-four-state-fault`, `make handoff-fault` | each own check on a deliberately broken input, where it must fail |

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff/` from `build/flow/final.odb` and
`final.gds`, in about six minutes once the database is routed. None of them is committed. Their notes, in
`brx_notes.txt`, say what each model covers and that the GDS holds the SRAM layouts. The comparison with flat
timing is in `runs/handoff-views.rst`.

| File | Contents |
| --- | --- |
| `brx.gds` | the final GDS with fill and the SRAM layouts |
| `brx.lef` | outline, signal pins, VDD and VSS on TopMetal1, obstructions per layer, open on Metal1 to Metal4 over the monitor's keep-out |
| `lib/brx_<corner>.lib` | functional-mode timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, with the clock pins' insertion delay |
| `verilog/brx.v`, `verilog/brx_lvs.v` | netlist without fill, and the netlist with supply connections for LVS |
| `spef/brx_<corner>.spef` | extracted parasitics, capacitance scaled by 1.12 at slow and 0.88 at fast |
| `sdc/brx_func.sdc`, `sdc/brx_shift.sdc` | stand-alone constraints, port delays counted from the clock edge at the port |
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
| `scripts/` | the floorplan targets check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and records |
