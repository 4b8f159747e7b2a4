include = "signoff/brx.limits.toml"
design = "design.json"

# DRC and LVS of a 2.9 mm2 block with 60,000 cells run past the tools' usual time limits.
patience = 3

# The three receiver clocks come from one pin through the root gates in u_clkgen with a
# fixed phase, and every path among them is timed.
related_clocks = [["clk_rx", "clk_rx_d2", "clk_rx_d4"]]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement"

# Crossings between hclk and the receiver clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.config_request", "u_ahb.hclk_reset_flag", "u_ahb.status_ack", "u_ahb.u_rx.config_ack",
  "u_ahb.u_rx.rx_reset_flag", "u_ahb.u_rx.status_request", "u_ahb.u_rx.u_sync_hclk_reset.q", "u_ahb.u_sync_rx_reset.q",
  "u_cdc.fifo_ready", "u_cdc.hclk_reset_ack", "u_cdc.hclk_reset_request", "u_cdc.rx_reset_ack", "u_cdc.rx_reset_request",
  "u_cdc.u_data_fifo.read_pointer[4]", "u_cdc.u_data_fifo.read_pointer_gray", "u_cdc.u_data_fifo.write_pointer[4]",
  "u_cdc.u_data_fifo.write_pointer_gray", "u_cdc.u_desc_fifo.read_pointer[4]", "u_cdc.u_desc_fifo.read_pointer_gray",
  "u_cdc.u_desc_fifo.write_pointer[4]", "u_cdc.u_desc_fifo.write_pointer_gray"]
reason = "request and acknowledge flags, reset flags and Gray-coded FIFO pointers, each into a two-flop brx_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx_n"]
to = ["u_clkgen.u_reset_sync.q", "u_clkgen.u_reset_sync.stage1"]
reason = "the receiver reset pin is asserted asynchronously and released through the reset synchroniser in u_clkgen"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.rx_running"]
reason = "the receiver side's running flag, a clk_rx_d4 register cleared by rst_rx_n, reaches hclk as data through the two-flop u_sync_rx_running, which hresetn resets; the hclk side uses it only to hold back a new packet or descriptor while the rx family is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_data_fifo.storage", "u_cdc.u_desc_fifo.storage"]
reason = "FIFO words are read on hclk only once the synchronised Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_*", "u_ahb.u_rx.snapshot_*"]
reason = "configuration and status words are held through a request and acknowledge handshake and taken when the synchronised request arrives"

# AHB-Lite slave
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "every transfer completes with zero wait states and an OKAY response, as the register map states"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot", "hmastlock"]
reason = "the slave decodes word registers from haddr[11:2], takes a transfer on htrans[1], and ignores burst, protection and lock, which AHB-Lite allows"
