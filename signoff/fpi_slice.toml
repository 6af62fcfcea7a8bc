include = "signoff/fpi_slice.limits.toml"
design = "designs/fpi_slice.json"

# The slice's layout is the ECO's seventh round (variant eco7). Each round reads sign-off's extraction
# of the one before through -D slice_layout=eco, eco2, eco3, eco4, eco5 or eco6 (mk/flow.mk).
[vars]
slice_layout = "eco7"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# IMPLEMENTATION
[files]
synth = "build/fpi_slice/results/asap7/fpi_slice/base/1_2_yosys.v"
odb = "build/fpi_slice/results/asap7/fpi_slice/$slice_layout/6_final.odb"
gds = "build/fpi_slice/results/asap7/fpi_slice/$slice_layout/6_final.gds"

# PORT BUDGETS
# One set for all eight placements, from the mean clock arrival at the registers. The token stage
# meets the next slice without a spine register between, so its two max budgets add up to more than
# a cycle, and its input's min budget counts on the token output's guarantee (constraints/fpi_slice.sdc).
[[timing.port]]
name = ["tok_in*", "tok_out*"]
input_ns = [0.02, 0.6]
output_ns = [-0.06, 0.56]

# In shift the scan ports carry the top's 4 ns tester budget and the spine's wires.
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.01, 4.5]
output_ns = [-0.03, 4.5]

[[timing.port]]
name = ["*"]
input_ns = [-0.01, 0.45]
output_ns = [-0.03, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/fpi_slice.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fpi_slice_shift.sdc"]

# The top's bench passes the token bus through four slices in each column, so a fault that every
# slice copy shares can cancel at the top's ports. This bench checks one slice's stage alone.
[[extra_bench]]
top = "fpi_slice_token_tb"
files = ["tests/fpi_slice_token_tb.sv"]
plusargs = ["+seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# ECO
# The signed-off slice is the base route with timing repair only (flow/slice/eco.tcl).
[frozen]
start = "build/fpi_slice/results/asap7/fpi_slice/base/6_final.odb"
keep = ["logic", "pins", "outline"]
