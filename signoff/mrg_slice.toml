include = "signoff/mrg_slice.limits.toml"
design = "designs/mrg_slice.json"

[files]
synth = "build/mrg_slice/synth.v"
odb = "build/mrg_slice/final.odb"
gds = "build/mrg_slice/final.gds"

# PORT BUDGETS
# The slice's budgets, derived in the constraints note from the top's
# budgets, its landing registers under each slice and the clock tree.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [-0.03, 0.46]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mrg_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrg_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node*request_toggle*"]
reason = "ring request toggle into the core through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node*acknowledge_toggle*"]
reason = "core acknowledge toggle into the ring through u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset*rst_n_out*"]
reason = "synchronized ring reset into the core through u_ring_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node*packet*"]
reason = "address, data and write flag are held from the request toggle until the acknowledge, and loaded when the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node*core_read_data*", "u_ring_node*core_refused*"]
reason = "read data and refused flag are held from the acknowledge toggle until the next request, and loaded when the synchronized acknowledge matches"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pin resets, each into its own two-flop synchronizer"
