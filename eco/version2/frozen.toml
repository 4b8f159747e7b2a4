# The ECO's [frozen] table, appended by eco/version2/version2.mk to a copy of
# signoff/brx.toml that names the patched design, its synthesis and the ECO's database
# and GDS. Against the released final database only wires, vias and the spare muxes'
# connections may change: every cell keeps its master and its place (base layers, fill
# included), the ports, pins and outline stay, and the clock trees are untouched. The
# logic changes, so equiv proves the netlist against the patched RTL's synthesis.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "ID version 2 as a metal-only ECO: two spare muxes are connected in front of the hrdata[1:0] output buffers, and no cell is added, moved or resized"
