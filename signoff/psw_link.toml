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
