include = ["signoff/rata_wge.limits.toml", "flow/rata_wge/bumps/power_sources.toml"]
design = "designs/rata_wge.json"
patience = 4

[vars]
part_views = "build/wge_part/views"

[files]
synth = "build/rata_wge/1_synth.v"
odb = "build/rata_wge/6_final.odb"
gds = "build/rata_wge/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rata_wge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rata_wge_shift.sdc"]

[[macro]]
name = "wge_part"
lef = "$part_views/wge_part.lef"
gds = "build/wge_part/6_final.gds"
lib = { slow = "$part_views/wge_part_slow.lib", fast = "$part_views/wge_part_fast.lib", typical = "$part_views/wge_part_typical.lib" }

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

# Inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
         "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
         "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
         "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
         "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
         "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the writable registers hold bits 3 to 0 at most (CTRL bit 0, ERROR bits 3 to 0); writes to reserved bits are ignored, as the interface's register table says"

[[allow]]
what = "unread_input"
names = ["desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]"]
reason = "bits 31 to 27 of a segment descriptor are ignored, as the interface's descriptor table says"

# Crossings between clk, pclk and the reset inputs
# The register handshake of the APB port: the APB side raises request with the
# index, write flag and write data held, the core side takes them once its
# synchronised request is high and raises acknowledge with the read value held,
# and each side sees the other's flag through a two-stage synchroniser.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_core_regs.acknowledge"]
reason = "the register handshake's request and acknowledge flags, each taken through a two-stage synchroniser (wge_sync2) in the other clock's domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "the core reset input, asserted asynchronously and released through the two-stage reset synchroniser of clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1"]
reason = "the APB reset input, asserted asynchronously and released through the two-stage reset synchroniser of pclk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the core's synchronised reset, which the APB side reads only through its two-stage synchroniser u_state_sync to refuse register writes while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_index", "u_apb.request_wdata", "u_apb.request_write"]
to = ["u_core_regs.enable", "u_core_regs.error_bits", "u_core_regs.read_value"]
reason = "held by the APB side from before request rises until acknowledge returns; the core takes them only on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_value"]
to = ["u_apb.prdata"]
reason = "held by the core while acknowledge is high; the APB side takes it only on its synchronised acknowledge"

# Faults planted in a copy of the project, each of which a test must catch
[[fault]]
patch = "tests/cases/faults/bus_invert_count_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/core_regs_enable_reset.patch"
command = "scripts/xcheck.sh"
says = "xcheck: FAILED"

[[fault]]
patch = "tests/cases/faults/padding_counts_tokens.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/apb_prdata_ungated.patch"
fails = "bench"
