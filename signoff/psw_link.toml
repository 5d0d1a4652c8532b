include = "signoff/psw_link.limits.toml"
design = "designs/psw_link.json"

[files]
synth = "build/psw_link/1_synth.v"
odb = "build/psw_link/6_final.odb"
gds = "build/psw_link/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psw_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psw_link.shift.sdc"]

# south: phy word, 40% of the recovered period
[[timing.port]]
name = ["rx_data", "rx_lock"]
modes = ["func"]
input_ns = [0.0, 0.480]

# north: cell port and status towards the top, 60% of the core period outside
[[timing.port]]
name = ["cell_valid", "cell_payload", "cell_slot", "cell_seq", "cell_send_time", "cell_arrival_time", "link_fault", "link_sync", "bad_crc_pulse", "drop_pulse", "overflow_pulse"]
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = ["cell_ready"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["tod"]
modes = ["func"]
input_pct = [0, 60]

# scan ports on their chains' clocks
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0, 50]

# every port in scan shift: half the scan period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops and stitches the chains after placement"

# the crossing FIFO at the low end of its accepted range and at its planned depth
[[extra_bench]]
top = "psw_link_tb"
files = ["tb/psw_link_tb.sv"]
defines = ["PSW_FIFO_DEPTH=8"]
plusargs = ["+test=normal", "+test=overflow"]

[[extra_bench]]
top = "psw_link_tb"
files = ["tb/psw_link_tb.sv"]
defines = ["PSW_FIFO_DEPTH=12"]
plusargs = ["+test=normal", "+test=overflow"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["heartbeat", "in_sync", "lock", "overflow_toggle", "u_fifo.flush_ack", "u_fifo.flush_busy", "u_fifo.flush_request", "u_fifo.read_gray", "u_fifo.u_read_sync.data_in"]
reason = "two-flop synchronizers: the FIFO's Gray pointers, the flush request and acknowledge with its busy flag, and the monitor's heartbeat, sync state, lock and overflow toggle"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.sync_stage1", "u_rx_reset_sync.sync_stage2"]
reason = "asserted asynchronously and released through the rx domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2"]
reason = "asserted asynchronously and released through the core domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry_data"]
to = ["read_end", "read_good", "read_start", "read_word"]
reason = "FIFO words, read only from entries that the synchronized write pointer shows written"
