include = "signoff/bac.limits.toml"
design = "design.json"
patience = 4

# the database judged: the finished one, or an earlier stage while working (-D stage=4_place)
[vars]
stage = "6_final"

[files]
synth = "build/synth/bac.v"
odb = "build/pnr/$stage.odb"
gds = "build/pnr/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/bac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bac_shift.sdc"]

# a bench of its own for service pool uses above 2^19 cells and a release from them, which the
# locked bench does not reach; it runs in the coverage and mutant checks
[[extra_bench]]
top = "pool_use_tb"
files = ["tests/pool_use_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+run=pool_use"]

# the fault that the pool-use bench must catch; the coverage and mutant checks report a failing
# run as an error, which is no catch, so the bench's own script is the test
[[fault]]
patch = "tests/cases/pool_use_borrow.patch"
command = "tests/pool_use.sh"
says = "ingress use of pool 1 after a release of 127 cells from 533400: expected 533273, seen 0"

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

# unused bus qualifiers and reserved fields
[[allow]]
what = "unread_input"
names = ["ahb_hprot", "ahb_hmastlock"]
reason = "the register slave gives every transfer the same response whatever its protection and lock attributes"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ is taken as NONSEQ and BUSY as IDLE, so only bit 1 of the transfer type is read"

[[allow]]
what = "unread_input"
names = ["adm_req_data[35]", "adm_req_data[36]", "adm_req_data[37]", "adm_req_data[38]", "adm_req_data[39]", "rel_data[28]", "rel_data[29]"]
reason = "reserved bits of the request and release formats, ignored by the specification"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["ready", "u_bridge.acknowledge_toggle", "u_bridge.request_toggle"]
reason = "the core's ready state and the bridge's request and acknowledge toggles, each through a bac_sync pair"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_bridge.u_core_reset_sync.first_stage"]
reason = "rst_n reaches the hclk side only through three plain flops, which synchronise its assertion and release"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "profile_write_data"]
reason = "the access held by the hclk side from its request toggle until the acknowledge returns; the core reads it only after the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_rdata", "u_bridge.response_error"]
reason = "the response held by the clk side from its acknowledge toggle until the next request; the slave reads it only after the synchronised toggle"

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
