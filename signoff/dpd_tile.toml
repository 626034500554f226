include = "signoff/dpd_tile.limits.toml"
design = "designs/dpd_tile.json"

[files]
synth = "build/dpd_tile/results/asap7/dpd_tile/base/1_2_yosys.v"
odb = "build/dpd_tile/results/asap7/dpd_tile/base/7_eco.odb"
gds = "build/dpd_tile/results/asap7/dpd_tile/base/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_tile.sdc"]

# Port budgets of the tile, derived from the top's budgets in the floorplan notes.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "SDFH flops replace the plain flops before floorplanning, and the chains are stitched after global placement"

# The top's bench around the tile holds the record SRAMs, so their model is needed here.
[[macro]]
name = "fakeram_256x64"

# The LMS takes lms_state >>> (8 + mu) and lms_target >>> 2, so these bits carry nothing into the tile.
[[allow]]
what = "unread_input"
names = ["lms_state[0]", "lms_state[1]", "lms_state[2]", "lms_state[3]", "lms_state[4]", "lms_state[5]", "lms_state[6]", "lms_state[7]", "lms_target[0]", "lms_target[1]"]
reason = "the LMS step is lms_state >>> (8 + mu) and the error uses lms_target >>> 2, so the low bits are never read"
