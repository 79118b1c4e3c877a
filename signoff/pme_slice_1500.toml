include = "signoff/pme_slice_1500.limits.toml"
design = "designs/pme_slice_1500.json"

[files]
synth = "build/s1500/pme_slice/synth/pme_slice.v"
def = "build/s1500/pme_slice/final.def"
gds = "build/s1500/pme_slice/final.gds"

# The speed grade is laid out over the base slice's floorplan: its pins and outline stay the base's.
[frozen]
start = "build/pme_slice/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "a chip places the 1.5 GHz slice where the base one stands, and the top routes to the same pins"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched by place after placement, so the scan ports carry no function in the RTL"

[[allow]]
what = "constant_output"
names = ["scale_flag"]
reason = "the block-scaling flags belong to the final revision and are tied low in this one"

[[allow]]
what = "unread_input"
names = ["seq_cmd[14]", "seq_cmd[15]"]
reason = "the command's stage shift belongs to the final revision and is not read in this one"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no test multiplexer: its flops are scan flops and its clock gates take scan_en, so scan_mode reaches nothing"

# The period and the top's share of each slice port group and of the reset at 1.5 GHz, as the speed
# grade's layout settings give them (derived from flat timing of both routed levels)
[[mode]]
name = "func"
sdc = ["constraints/pme_slice.sdc"]
vars = { PME_PERIOD_PS = "666", PME_PORT_SHARE = "0.5", PME_RESET_SHARE = "0.30", PME_PORT_SHARES = "gin_data* 0.63 gin_valid 0.51 xb_in_data* 0.57 xb_in_valid 0.56 xb_out_data* 0.55 xb_out_valid 0.61 pout_data* 0.56 pout_valid 0.70 pout_ready 0.61 seq_cmd* 0.64 seq_cmd_valid 0.56 seq_done 0.63 seq_clk_en 0.55" }

[[mode]]
name = "shift"
sdc = ["constraints/pme_slice.sdc"]
vars = { PME_PERIOD_PS = "666", PME_PORT_SHARE = "0.5", PME_RESET_SHARE = "0.30", PME_PORT_SHARES = "gin_data* 0.63 gin_valid 0.51 xb_in_data* 0.57 xb_in_valid 0.56 xb_out_data* 0.55 xb_out_valid 0.61 pout_data* 0.56 pout_valid 0.70 pout_ready 0.61 seq_cmd* 0.64 seq_cmd_valid 0.56 seq_done 0.63 seq_clk_en 0.55" }

# At 1.5 GHz each slice port group has the top's share of the period that flat timing of both routed
# levels gives it, and the reset's tree inside takes 70% of the period as in the base. Every other
# port, chiefly the scan ports that function leaves unused, gives the top half. For each key the first
# entry that matches binds, so seq_cmd_valid stands before seq_cmd*.
[[timing.port]]
name = "rst_n"
input_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "seq_cmd_valid"
input_pct = [0, 56]

[[timing.port]]
name = "gin_data*"
input_pct = [0, 63]

[[timing.port]]
name = "gin_valid"
input_pct = [0, 51]

[[timing.port]]
name = "xb_in_data*"
input_pct = [0, 57]

[[timing.port]]
name = "xb_in_valid"
input_pct = [0, 56]

[[timing.port]]
name = "xb_out_data*"
output_pct = [0, 55]

[[timing.port]]
name = "xb_out_valid"
output_pct = [0, 61]

[[timing.port]]
name = "pout_data*"
output_pct = [0, 56]

[[timing.port]]
name = "pout_valid"
output_pct = [0, 70]

[[timing.port]]
name = "pout_ready"
input_pct = [0, 61]

[[timing.port]]
name = "seq_cmd*"
input_pct = [0, 64]

[[timing.port]]
name = "seq_done"
output_pct = [0, 63]

[[timing.port]]
name = "seq_clk_en"
input_pct = [0, 55]

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2
