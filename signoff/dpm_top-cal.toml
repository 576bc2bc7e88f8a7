include = ["signoff/dpm_top-cal.limits.toml", "eco/frozen.toml"]
design = "eco/dpm_top-cal.json"
patience = 3

[files]
synth = "build/eco/patch/netlist.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Beam partition, hardened
[[macro]]
name = "dpm_beam"
lef = "build/dpm_beam/views/dpm_beam.lef"
gds = "build/dpm_beam/views/dpm_beam.gds"
lib = { slow = "build/dpm_beam/views/dpm_beam_slow.lib", typical = "build/dpm_beam/views/dpm_beam_typ.lib", fast = "build/dpm_beam/views/dpm_beam_fast.lib" }

# SRAMs inside the partition
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dpm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpm_top/shift.sdc"]

# Scan, idle in functional operation
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The top's four chains are stitched in the layout; the partitions bring
# their own, which their RTL ties off as the top's does.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's chains are put in after the floorplan"

# APB inputs the slave has no use for
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, and a transfer starts at psel with pready rising only in the access cycle"

# APB handshake between the two clock domains
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_slave.request", "u_apb_regs.u_register_file.acknowledge"]
reason = "request and acknowledge flags of the handshake, each sampled by two flops in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_slave.request_address", "u_apb_regs.u_slave.request_write", "u_apb_regs.u_slave.request_write_data"]
reason = "held by the APB end from the request until the acknowledge returns; the core takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_register_file.response_data", "u_apb_regs.u_register_file.response_error"]
reason = "held by the core from its acknowledge until the next request; the APB end takes them after the synchronized acknowledge"

# Each domain's reset state as the other domain sees it
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage[1]", "u_apb_reset_sync.stage[1]"]
reason = "the released reset of one domain is a level that the other samples through two flops"

# Asynchronous resets; test mode bypasses both synchronizers, and shift
# mode holds the pins inactive
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "asserts at once and releases through the core domain's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage"]
modes = ["func"]
reason = "asserts at once and releases through the APB domain's two-flop synchronizer"

# The kit's extra rules take hours on this die, most of it in one latch-up
# rule on a single core; a release leaves them out at this size too, and a
# scratch run with them gives their verdict (README). The block holds no
# fill, so the density rules belong to the chip, whose fill covers it.
[decks]
extra_rules = false
density = false
