# Hannayite-BRX

`brx` is the burst-mode SOQPSK-TG receiver of an airborne TDMA telemetry transceiver, in IHP SG13G2 at 136 MHz.
It takes 12-bit complex samples at four samples per bit for 34 Mb/s bursts, finds each burst's preamble, estimates
its frequency, timing and phase offsets while the samples wait in a 2,048-sample replay line, then derotates,
interpolates and decides one bit per `clk_rx_d4` cycle. Payload words and a four-word descriptor per burst leave
through asynchronous FIFOs on `hclk`, and an AHB-Lite slave holds the configuration and status. The block is one
flat level of about 44,000 synthesized cells and nine two-port SRAMs, with three related clocks (`clk_rx`,
`clk_rx_d2`, `clk_rx_d4`) and an asynchronous `hclk`, in two modes (`func`, `shift`).

![Placed brx: replay banks along the north edge, preamble buffer in the south-west corner, keep-out in the southern half](doc/images/placed.png)

The placed design, cells coloured by unit (`make doc-picture`). The legend is written on the eight replay banks,
where the darker colours read poorly.

**The design is not signed off.** It has been taken through placement; the clock tree, routing, GDS and the full
sign-off run are the next work. Every target that is not yet met or not yet measured stands in `signoff/pending`.

## Targets

Figures are at slow_1p08V_125C with 5% OCV and the 3% setup uncertainty, hold at fast_1p32V_m40C, unless the row says
otherwise. "Run" names the record in `runs/` or the command that gave the figure.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup, clk_rx (placed, ideal clocks) | slack >= 0 (>= -0.37 at placement) | +0.064 ns | runs/placement-repaired |
| Setup, clk_rx_d2 (placed) | slack >= 0 | +1.267 ns | runs/placement-repaired |
| Setup, clk_rx_d4 (placed) | slack >= 0 | +16.17 ns | runs/placement-repaired |
| Setup, hclk (placed) | slack >= 0 | +4.511 ns | runs/placement-repaired |
| Setup, crossings among the rx clocks, one clk_rx period (placed) | slack >= 0 | +0.194 ns worst (clk_rx to clk_rx_d2) | runs/placement-repaired |
| Hold at fast (placed, before repair) | slack >= 0 | -0.646 ns | runs/placement-repaired; repaired after the clock tree |
| Skew within each clock and across the rx clocks (clock tree, placement parasitics) | <= 0.6 ns | 0.50 ns worst (clk_rx_d2, and across the family) | runs/placement-repaired |
| Insertion delay clk_rx / divided clocks (clock tree, placement parasitics) | <= 2.7 / 3.0 ns | 3.54 / 3.56 ns, missed | runs/placement-repaired; pending |
| Sample-to-bit latency | <= 2,400 clk_rx cycles | 2,326 | `signoff run --only bench`, runs/bench-integration |
| Throughput | 1 bit per clk_rx_d4 cycle | 1.0 | `signoff run --only bench`, runs/bench-integration |
| Dividers' phase after reset and after scan shift | designed phase | shown by the dividers run and the u_clkgen assertions | `signoff run --only bench` |
| Static IR drop per rail | <= 3% | not yet run | pending |
| Coverage (lines, branches) | 90% | 99.1%, 98.7% | `signoff run --only coverage`, commit e69ed0e |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 25 of 30 / 15 of 20, missed after three rounds of better tests | `signoff run --only mutants`; pending |
| Cells | about 32,000 | 43,797 synthesized without ABC buffers; 54,488 placed after repair, 877,320 um2, 60.2% | runs/synthesis-span, runs/placement-repaired |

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
| `make flow-cts`, `make flow-groute` | clock-tree synthesis and global route on the placed database |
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
