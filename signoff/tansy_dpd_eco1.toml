include = ["signoff/tansy_dpd.limits.toml", "signoff/tansy_dpd.power.toml", "signoff/tansy_dpd_eco1.frozen.toml"]
design = "eco/tansy_dpd_eco1.json"
patience = 4

# ECO 1 on release 1.0's final database: STATUS bit 6 and registers of their own for the
# coefficient port's word select and commit pulse
[files]
synth = "build/eco1/build/flow/1_synth.v"
odb = "build/eco1/build/flow/6_final.odb"
gds = "build/eco1/build/flow/6_final.gds"

# FROZEN LAYOUT
# The [frozen] table, with every cell that the patch adds to the clock tree or removes, is in the
# included file written from the ECO's cone file. The bounds below come from the same file, as
# flow/eco1_cones.py gave it before the first ECO run: 745 cone cells and 6 new registers, 494
# cells of release 1.0 made dead, 751 new nets and 557 nets of release 1.0 with new connections.
# Repair may add buffers up to half the cone again (release 1.0's repair and clock tree added a
# third to its synthesized cells), and the router may rip up as many neighbouring nets again as
# the patch changes.
[[goal]]
figure = "cells_added"
max = 1130                        # 1.5 x (745 + 6)

[[goal]]
figure = "cells_moved"
max = 0                           # every cell of release 1.0 is locked

[[goal]]
figure = "nets_rerouted"
max = 2620                        # 2 x (751 + 557)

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
committed = "views/1.1/*.lef"
built = "build/eco1/build/flow/views/*.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "build/eco1/build/flow/views/*.lib"

[[rebuilt]]
committed = "views/1.1/*.sdc"
built = "build/eco1/build/flow/views/*.sdc"

[[rebuilt]]
committed = "views/1.1/*.txt"
built = "build/eco1/build/flow/views/*.txt"
