include = "signoff/dpm_beam.limits.toml"
design = "designs/dpm_beam.json"

[files]
synth = "build/dpm_beam/synth/netlist.v"
def = "build/dpm_beam/final.def"
gds = "build/dpm_beam/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's extra rules run on one core and took over two hours here; a
# release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/dpm_beam/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpm_beam/shift.sdc"]

# Partition budgets: 4.5 ns outside plus the 0.52 ns reserve. An input may
# change from 0.1 ns after the mean clock arrival on, and an output holds
# 0.2 ns past it.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.10, 5.02]
output_ns = [-0.20, 5.02]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift at 25 MHz: 40% of the period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.10, 16.0]
output_ns = [-0.20, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan, and the chains are stitched by location after the first placement"

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAMs' Liberty gives the read data's load limit as 6.4e-14 pF, 64 fF written in farads; the constraints hold these pins to 64 fF"

[[allow]]
what = "unread_input"
names = ["cfg_gates[9]"]
reason = "G runs from 16 to 512 and the beam keeps only G - 1 in nine bits, which bit 9 does not change"
