include = "signoff/wge_part.limits.toml"
design = "designs/wge_part.json"
patience = 2

[files]
synth = "build/wge_part/1_synth.v"
odb = "build/wge_part/6_final.odb"
gds = "build/wge_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wge_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wge_part_shift.sdc"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "part_id is tied to a constant at the top and never changes while the clock runs"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed netlist by the flow; functional mode holds scan_en and test_mode at 0"

[[extra_bench]]
top = "wge_part_tb"
files = ["tb/wge_part_tb.sv"]
inc = ["rtl"]
plusargs = [
    "+test=dense +part=0",
    "+test=x_late +part=5 +seed=1",
    "+test=x_late +part=2 +case=part_special +seed=2",
    "+test=random +part=7 +seed=3 +invert=random +reset_at=15000",
    "+test=random +part=3 +case=part_special +seed=4",
    "+test=x_late +part=4 +case=part_cancel +seed=6",
]

# Faults planted in a copy of the project, each of which a test must catch
[[fault]]
name = "gate_adder_xor"
build = "tests/cases/faults/gate_adder_xor.sh"
needs = ["build/wge_part/6_final.v"]
command = "scripts/part_gate_bench.sh --jobs 4"
says = "part_gate_bench: FAILED"
