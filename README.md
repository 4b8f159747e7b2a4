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

**The design is not signed off.** It has been routed to GDS and through one full sign-off run, which gave SIGNOFF
FAIL (runs/route-first-signoff): setup misses by 0.756 ns on three endpoints and a few slew, capacitance and clock-slew
limits are exceeded, all on long nets of the replay line; clock insertion delay misses its limits; one DRC marker, two
antenna nets and a register mismatch against the RTL remain. Every miss stands in `signoff/pending` with its figure.

## Targets

Figures are at slow_1p08V_125C with 5% OCV and the 3% setup uncertainty, hold at fast_1p32V_m40C, unless the row says
otherwise. "Run" names the record in `runs/` or the command that gave the figure.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup, every clock and crossing, routed and extracted, func and shift | slack >= 0 | -0.756 ns on 3 endpoints (u_replay capture select to output), all else met | runs/route-first-signoff, 761f283 |
| Setup at placement, every clock pair (ideal clocks) | within 5% of each budget | worst +0.064 ns (clk_rx) | runs/placement-repaired, aef7656 |
| Hold, slow and fast, routed | slack >= 0 | -0.007 ns on 1 endpoint (an SRAM address pin) | runs/route-first-signoff |
| Skew within each clock and at rx-clock crossings (final database) | <= 0.6 ns | clk_rx 0.545, clk_rx_d2 0.255, clk_rx_d4 0.200, hclk 0.069, crossings 0.448 ns | `make check-clocks`, runs/route-first-signoff |
| Insertion delay clk_rx / divided clocks with the divider (final database) | <= 2.7 / 3.0 ns | 3.36 / 3.37 and 3.25 ns, missed | `make check-clocks`; pending |
| Static IR drop per rail, at slow on the workload | <= 3% | 0.21% (power 39.5 mW) | runs/route-first-signoff |
| DRC and LVS (kit decks) | clean | DRC 1 marker (M2.b), LVS clean | runs/route-first-signoff |
| Sample-to-bit latency | <= 2,400 clk_rx cycles | 2,326 | `signoff run --only bench`, runs/bench-integration |
| Throughput | 1 bit per clk_rx_d4 cycle | 1.0 | `signoff run --only bench`, runs/bench-integration |
| Dividers' phase after reset and after scan shift | designed phase | shown by the dividers run and the u_clkgen assertions | `signoff run --only bench` |
| Gate-level simulation (synthesised and final netlists) | every run passes | pass | runs/route-first-signoff |
| Coverage (lines, branches) | 90% | 99.1%, 98.8% | runs/route-first-signoff |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 25 of 30 / 15 of 20, missed after three rounds of better tests | runs/route-first-signoff; pending |
| Cells | about 32,000 | 44,009 synthesised logic cells; 59,353 placed after repair, 998,092 um2, 64.3% | runs/synthesis-span, runs/route-first-signoff |

## Building and testing

The project needs these tools on the machine, all used where they are installed:

- `signoff`, the machine's sign-off command. It is the project's sign-off; nothing in this repository wraps or
  repeats its checks.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5.046, Icarus Verilog 13.
- The IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2` (standard cells and `RM_IHPSG13_2P_256x32_c2_bm_bist`).
- Python 3.11 with NumPy.

The test command is

    make test

which runs `signoff run signoff/brx.toml --only lock,design,bench,mutants`, the unit benches under `tests/unit/`,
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
| `make flow-cts`, `make flow-groute`, `make flow-route`, `make flow-final` | clock tree, global route, detailed route, and the final database with fill and GDS |
| `make signoff` | everything to GDS, then the full `signoff run` and every own check (hours) |
| `make check-clocks`, `make check-keepout` | skew and insertion delay, and the keep-out, on the final database |
| `make flow-picture` | the layout picture of the placed design |
| `make check-scan-fault`, `make check-four-state-fault` | each own check on a deliberately broken input, where it must fail |

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `brx.sv` is the top |
| `model/brx_model/` | bit-true reference model, one file per unit, `receiver.py` for the whole chain, `modem.py` for the test signals |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | the bench's inputs, with their generator |
| `tests/unit/` | unit benches |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | the floorplan targets check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | the run table and records |
