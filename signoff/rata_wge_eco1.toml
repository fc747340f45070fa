# ECO 1: release 1.0's top with the PADDING register
include = ["signoff/rata_wge.limits.toml", "flow/rata_wge/bumps/power_sources.toml"]
design = "designs/rata_wge_eco1.json"
patience = 4

[vars]
part_views = "build/wge_part/views"

# The resynthesised netlist of the patched RTL, and the ECO's final layout
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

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


# ECO 1 against release 1.0's final database
# Only the ECO's cells and nets may differ. The gates that the swept cones leave
# are listed by name (build/eco1/reports/eco1_removed.txt, written by the ECO's
# netlist stage), and the added registers are the clock tree's new sinks.
[frozen]
start = "build/rata_wge/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_core_regs.pack_counted*", "u_core_regs.padding*",
    "_25391_", "_25392_", "_25395_", "_25397_", "_25399_", "_25400_", "_25401_", "_25402_",
    "_25403_", "_25404_", "_25408_", "_25409_", "_25410_", "_25412_", "_25413_", "_25414_",
    "_25416_", "_25417_", "_25653_", "_25658_", "_25663_", "_25664_", "_25665_", "_25666_",
    "_25667_", "_25668_", "_25669_", "_25670_", "_25671_", "_25672_", "_25673_", "_25674_",
    "_25675_", "_25676_", "_25677_", "_25678_", "_25679_", "_25680_", "_25681_", "_25682_",
    "_25683_", "_25684_", "_25685_", "_25686_", "_25687_", "_25688_", "_25691_", "_25692_",
    "_25693_", "_25696_", "_25698_", "_25699_", "_25700_", "_25701_", "_25702_", "_25703_",
    "_25704_", "_25705_", "_25706_", "_25707_", "_25708_", "_25709_", "_25710_", "_25711_",
    "_25712_", "_25713_", "_25714_", "_25715_", "_25716_", "_25717_", "_25718_", "_25719_",
    "_25720_", "_25721_", "_25722_", "_25723_", "_25724_", "_25725_", "_25726_", "_25728_",
    "_25730_", "_25731_", "_25732_", "_25733_", "_25734_", "_25735_", "_25736_", "_25737_",
    "_25738_", "_25739_", "_25740_", "_25741_", "_25742_", "_25743_", "_25744_", "_25745_",
    "_25746_", "_25747_", "_25748_", "_25749_", "_25751_", "_25752_", "_25753_", "_25754_",
    "_25755_", "_25756_", "_25757_", "_25758_", "_25759_", "_25760_", "_25761_", "_25762_",
    "_25763_", "_25764_", "_25765_", "_25767_", "_25768_", "_25769_", "_25770_", "_25771_",
    "_25772_", "_25773_", "_25774_", "_37109_", "_37132_", "_37152_", "_37153_", "_37155_",
    "_37156_", "_37157_", "_37158_", "_37159_", "_37160_", "_37161_", "_37162_", "_37163_",
    "_37164_", "_37165_", "_37187_", "_37188_", "_37189_", "place5957", "place5964", "place6036",
    "place6037", "place6038", "place6039", "place7561", "place7562", "wire7722", "wire8216",
]
reason = "the 151 gates are the released cones of the 46 registers whose next state ECO 1 changes, swept once nothing read them; the 46 added registers (PADDING, its step and the take flag) join the clock tree on the leaves of the counter beside them"

# The ECO's size, derived in runs/rata_wge_eco1_1.rst
# Added: the resynthesised cones (435 cells) and registers (46), one buffered scan link
# for each register and one out (47), and a fifth more for repair.
[[goal]]
figure = "cells_added"
max = 625

# Removed: at most the 193 cells of the changed registers' cones in release 1.0's netlist
[[goal]]
figure = "cells_removed"
max = 193

[[goal]]
figure = "cells_moved"
max = 0

# Resized: only flavour swaps of the 46 changed registers' cells in the timing repair
[[goal]]
figure = "cells_resized"
max = 46

# Rerouted: the new cells' nets (625), the nets the cones read (218), the released nets
# at the swept gates and the changed pins (200), and the released nets whose M1 and M2
# wires cross the new cells (984 in the first layout, 1,150 allowed)
[[goal]]
figure = "nets_rerouted"
max = 2200

# A fault planted in the ECO's patched copy, which the top's bench must catch
[[fault]]
patch = "tests/cases/faults/eco1_padding_counts_tokens.patch"
fails = "bench"
