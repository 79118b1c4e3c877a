include = "signoff/pme_slice.limits.toml"
design = "designs/pme_slice_final.json"

[files]
synth = "build/final/pme_slice/synth/pme_slice.v"
def = "build/final/pme_slice/final.def"
gds = "build/final/pme_slice/final.gds"

# The final revision is an ECO of the base slice: its pins and outline stay the base's.
[frozen]
start = "build/pme_slice/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the top places the final slice where the base one stands, and routes to the same pins"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched by place after placement, so the scan ports carry no function in the RTL"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no test multiplexer: its flops are scan flops and its clock gates take scan_en, so scan_mode reaches nothing"

[[mode]]
name = "func"
sdc = ["constraints/pme_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_slice.sdc"]

# The reset's last register in the top stands beside the slice, and its tree inside takes 70% of
# the period. Every other slice port is registered on both sides of the top's wire, which takes 60%.
[[timing.port]]
name = "rst_n"
input_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2
