include = "signoff/psw_top.limits.toml"
design = "designs/psw_top.json"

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
