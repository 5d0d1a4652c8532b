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

# the crossing FIFO at both ends of its accepted depth range
[[extra_bench]]
top = "psw_link_tb"
files = ["tb/psw_link_tb.sv"]
defines = ["PSW_FIFO_DEPTH=8"]
plusargs = ["+test=normal", "+test=overflow"]

[[extra_bench]]
top = "psw_link_tb"
files = ["tb/psw_link_tb.sv"]
defines = ["PSW_FIFO_DEPTH=14"]
plusargs = ["+test=normal", "+test=overflow"]
