include = ["signoff/tansy_dpd.limits.toml", "signoff/tansy_dpd.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tansy_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tansy_dpd_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset pin, sampled as a level by a two-flop synchronizer in each domain to clear the far half of the packet bridge"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_bridge.u_fab_reset.stage"]
modes = ["func"]
reason = "outside reset pin, asserted asynchronously and released by the fabric reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.command_write_gray", "u_bridge.command_read_gray", "u_bridge.response_write_gray", "u_bridge.response_read_gray"]
reason = "Gray-coded pointers of the command and response FIFOs, four stages each"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_ack", "u_bridge.grant", "u_bridge.u_core_reset.stage[1]", "u_bridge.u_fab_reset.stage[1]", "u_bridge.u_fabric_running_core.q"]
reason = "levels of the reset bridge's handshake: each side's reset state and its acknowledge, two stages each"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.command_fifo_word"]
to = ["u_bridge.rx_data", "u_bridge.rx_last"]
reason = "command FIFO words, read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_fifo_word"]
to = ["u_bridge.pkt_out_data", "u_bridge.pkt_out_last", "u_bridge.out_open"]
reason = "response FIFO words, read only at entries that the synchronized write pointer shows written"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/*.lef"
built = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/flow/views/*.sdc"

[[rebuilt]]
committed = "views/*.txt"
built = "build/flow/views/*.txt"
