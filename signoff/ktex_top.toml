include = ["signoff/ktex_top.limits.toml", "signoff/ktex_top.sources.toml"]
design = "designs/ktex_top.json"
# The top's layout is read flat with its four partitions, about four and a half times the
# partition's content, so every tool gets four times its usual time.
patience = 4

[vars]
pixel_views = "build/flow/ktex_pixel"

[files]
synth = "build/flow/ktex_top/orfs/results/asap7/ktex_top/base/1_2_yosys.v"
odb = "build/flow/ktex_top/8_final.odb"
gds = "build/flow/ktex_top/8_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "ktex_pixel"
lef = "$pixel_views/ktex_pixel.lef"
gds = "build/flow/ktex_pixel/8_final.gds"
lib = { slow = "$pixel_views/ktex_pixel_slow.lib", typical = "$pixel_views/ktex_pixel_typ.lib", fast = "$pixel_views/ktex_pixel_fast.lib" }

[[timing.port]]
name = "*"
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/ktex_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ktex_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["west_data[661]", "west_data[662]", "west_data[663]", "west_data[669]", "west_data[670]", "west_data[671]", "west_data[677]", "west_data[678]", "west_data[679]", "west_data[685]", "west_data[686]", "west_data[687]"]
reason = "reserved offset bits of pixel 3, which no beat type uses"
