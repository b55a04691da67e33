# Zapateado-XCDR sign-off configuration
include = "signoff/xcdr.limits.toml"
design = "design.json"
patience = 6

[vars]
results = "build/flow/results/asap7/xcdr/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/xcdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcdr_shift.sdc"]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "reset pins, asserted asynchronously into each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
modes = ["shift"]
reason = "reset pins in shift mode: test_mode at 1 passes each pin straight through its reset synchronizer to the domain's registers and clock gate enables (specification, Clocks, modes and resets), and the tester holds the pins inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_ebuf_write.write_gray", "u_ebuf_read.read_gray"]
reason = "Gray buffer pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_ebuf_write.flush_ack", "g_lane[*].u_ebuf_write.lane_in_reset", "u_ebuf_read.flush_request"]
reason = "buffer reset handshake levels"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_ebuf_write.hole_held"]
reason = "lane stream hole level, set by a dropped block or an input gap and held until the next flush"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.config_request", "g_lane[*].u_lane_rx.config_ack", "u_mgmt.snapshot_request", "g_lane[*].u_lane_rx.snapshot_ack"]
reason = "four-phase request and acknowledge levels of the configuration and snapshot handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.block_lock", "g_lane[*].u_lane_rx.marker_seen", "g_lane[*].u_lane_rx.lane_number", "g_lane[*].u_lane_rx.clock_toggle"]
reason = "lane status levels and the clock-present toggle; the lane number changes only at a marker"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_ebuf_write.flag_bits"]
to = ["u_ebuf_read.flags_value"]
reason = "block flags, read only for entries that the synchronized Gray write pointer covers, published one rx cycle after the write"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.snapshot_data"]
to = ["u_mgmt.g_lane[*].copied"]
reason = "counter snapshot, held by the lane while its synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.g_lane[*].sent_config"]
to = ["g_lane[*].u_lane_rx.lane_config"]
reason = "lane configuration, held by the core while its synchronized request is high"

# Coverage
[[coverage.exclude]]
module = "xcdr_lane_merge"
text = ["2'd2: held_after = {held_next[1:0], held_next[3:2]};"]
reason = "no item adds two blocks: a read keeps four or three blocks at 128GFC and one or none at a single-lane rate, and an insertion or a stream close completes the entry"
