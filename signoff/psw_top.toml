include = "signoff/psw_top.limits.toml"
design = "designs/psw_top.json"
# a top of 45,000 cells over four partitions: the deck and the netlist
# simulations take several times a block's time
patience = 3

[files]
synth = "build/psw_top/1_synth.v"
odb = "build/psw_top/6_final.odb"
gds = "build/psw_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psw_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psw_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "psw_link"
lef = "build/psw_link/psw_link.lef"
gds = "build/psw_link/6_final.gds"
lib = { slow = "build/psw_link/psw_link.slow.lib", typical = "build/psw_link/psw_link.typical.lib", fast = "build/psw_link/psw_link.fast.lib" }

# the memories' read data against core_clk, which the ports cannot show
[[extra_bench]]
top = "psw_top_tb"
files = ["tb/psw_top_tb.sv", "tb/psw_top_memories.sv"]
inc = ["tb"]
plusargs = ["+test=registers"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_request_sync.data_in[0]", "u_registers.u_ack_sync.data_in[0]", "u_registers.u_init_sync.data_in[0]"]
reason = "two-flop synchronizers: the register port's request and acknowledge, and the end of the core's initialization sweep"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_root.u_core_reset.sync_stage1", "u_clock_root.u_core_reset.sync_stage2"]
reason = "asserted asynchronously and released through the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_clock_root.u_reg_reset.sync_stage1", "u_clock_root.u_reg_reset.sync_stage2"]
reason = "asserted asynchronously and released through the reg domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_root.u_core_reset.sync_stage2"]
to = ["u_registers.u_core_down.sync_stage1", "u_registers.u_core_down.sync_stage2"]
reason = "the synchronized core reset, released into the reg domain through its own reset synchronizer to hold the acknowledge low"

[[crossing]]
scheme = "reset"
from = ["u_clock_root.u_reg_reset.sync_stage2"]
to = ["u_registers.u_reg_down.sync_stage1", "u_registers.u_reg_down.sync_stage2"]
reason = "the synchronized reg reset, released into the core domain through its own reset synchronizer to clear the core side of the register crossing"

[[crossing]]
scheme = "qualified"
from = ["u_registers.write_q", "u_registers.address_q", "u_registers.wdata_q"]
to = ["cfg_write", "cfg_slot", "cfg_status", "cfg_wdata", "state_plane", "u_registers.access_address"]
reason = "register access fields, held from before the request rises until the acknowledge returns and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.answer_data"]
to = ["reg_rdata"]
reason = "read data, written with the acknowledge and left unchanged until the next access, taken by the reg side only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_link*.core_rst_n"]
reason = "the core reset goes straight to each partition, whose own core reset synchronizer releases it"

[[crossing]]
scheme = "other"
from = ["rx*_rst_n"]
to = ["u_link*.rx_rst_n"]
reason = "each link's rx reset goes straight to its partition, whose own rx reset synchronizer releases it"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_link*.scan_in"]
reason = "partition scan chain inputs, which their scan flip-flops take only while scan_en is high, and scan_en is held low in this mode"

# the chip's bumps, one of each rail every 50 um on its M9 straps, in rows
# 50 um apart through the middle of the die, which the M8 pairs straddle
[power]
mode = "func"
sources.VDD = [["M9", 13.58, 28.84], ["M9", 63.58, 28.84], ["M9", 113.58, 28.84], ["M9", 163.58, 28.84], ["M9", 213.58, 28.84], ["M9", 263.58, 28.84], ["M9", 313.58, 28.84], ["M9", 363.58, 28.84], ["M9", 413.58, 28.84], ["M9", 463.58, 28.84], ["M9", 13.58, 78.84], ["M9", 63.58, 78.84], ["M9", 113.58, 78.84], ["M9", 163.58, 78.84], ["M9", 213.58, 78.84], ["M9", 263.58, 78.84], ["M9", 313.58, 78.84], ["M9", 363.58, 78.84], ["M9", 413.58, 78.84], ["M9", 463.58, 78.84], ["M9", 13.58, 128.84], ["M9", 63.58, 128.84], ["M9", 113.58, 128.84], ["M9", 163.58, 128.84], ["M9", 213.58, 128.84], ["M9", 263.58, 128.84], ["M9", 313.58, 128.84], ["M9", 363.58, 128.84], ["M9", 413.58, 128.84], ["M9", 463.58, 128.84]]
sources.VSS = [["M9", 38.58, 28.84], ["M9", 88.58, 28.84], ["M9", 138.58, 28.84], ["M9", 188.58, 28.84], ["M9", 238.58, 28.84], ["M9", 288.58, 28.84], ["M9", 338.58, 28.84], ["M9", 388.58, 28.84], ["M9", 438.58, 28.84], ["M9", 38.58, 78.84], ["M9", 88.58, 78.84], ["M9", 138.58, 78.84], ["M9", 188.58, 78.84], ["M9", 238.58, 78.84], ["M9", 288.58, 78.84], ["M9", 338.58, 78.84], ["M9", 388.58, 78.84], ["M9", 438.58, 78.84], ["M9", 38.58, 128.84], ["M9", 88.58, 128.84], ["M9", 138.58, 128.84], ["M9", 188.58, 128.84], ["M9", 238.58, 128.84], ["M9", 288.58, 128.84], ["M9", 338.58, 128.84], ["M9", 388.58, 128.84], ["M9", 438.58, 128.84]]

# the top's own chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flip-flops for scan flip-flops and stitches its four chains after placement"

# register port bits that no register takes
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the port decodes word addresses, and the widest writable field, a slot configuration entry, has 23 bits"
