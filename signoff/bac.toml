include = "signoff/bac.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/bac.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/bac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bac_shift.sdc"]

# macros with own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"

# unused bus qualifiers
[[allow]]
what = "unread_input"
names = ["ahb_hprot", "ahb_hmastlock"]
reason = "the register slave gives every transfer the same response whatever its protection and lock attributes"

# resets: half a period from the partition's reset distribution, so that every flop leaves reset at one edge
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# scan ports: half a period of their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
