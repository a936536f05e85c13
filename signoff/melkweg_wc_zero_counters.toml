include = "signoff/melkweg_wc.limits.toml"
name = "melkweg_wc-zero_counters"
design = "build/melkweg_wc_zero_counters/design.json"

[files]
synth = "build/melkweg_wc_zero_counters/synth.v"
odb = "build/melkweg_wc_zero_counters/final.odb"
gds = "build/melkweg_wc_zero_counters/final.gds"

# kit memories: tags and staging, dirty map and drive queues, in-flight map
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/melkweg_wc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/melkweg_wc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 16 chains are inserted and stitched after synthesis, so the synthesized netlist has the scan ports tied off"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lite_rst_n", "fab_rst_n"]
modes = ["func", "shift"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain, and the synchronizer flops stay off the scan chains, so shift has the same structure"

[[allow]]
what = "constant_output"
names = ["ddr_arlen", "ddr_arsize", "ddr_arburst"]
reason = "every destage burst is one aligned 4 KiB sector, 128 beats of 32 bytes, incrementing"

[[allow]]
what = "constant_output"
names = ["ddr_araddr[0]", "ddr_araddr[1]", "ddr_araddr[2]", "ddr_araddr[3]", "ddr_araddr[4]", "ddr_araddr[5]",
    "ddr_araddr[6]", "ddr_araddr[7]", "ddr_araddr[8]", "ddr_araddr[9]", "ddr_araddr[10]", "ddr_araddr[11]"]
reason = "burst addresses are aligned to the 4 KiB sector"

[[allow]]
what = "constant_output"
names = ["lite_bresp[0]", "lite_rresp[0]"]
reason = "the AXI4-Lite slave answers only OKAY or SLVERR, never EXOKAY or DECERR"

[[allow]]
what = "constant_output"
names = ["rsp_data[25]"]
reason = "stall and error reasons run from 1 to 7, so the top bit of the reason field stays 0"

[[allow]]
what = "unread_input"
names = [
    "cmd_desc[65]", "cmd_desc[66]", "cmd_desc[67]", "cmd_desc[68]", "cmd_desc[69]", "cmd_desc[70]",
    "cmd_desc[71]", "cmd_desc[72]", "cmd_desc[73]", "cmd_desc[74]", "cmd_desc[75]", "cmd_desc[76]",
    "cmd_desc[77]", "cmd_desc[78]", "cmd_desc[79]", "cmd_desc[80]", "cmd_desc[81]", "cmd_desc[82]",
    "cmd_desc[83]", "cmd_desc[84]", "cmd_desc[85]", "cmd_desc[86]", "cmd_desc[87]", "cmd_desc[88]",
    "cmd_desc[89]", "cmd_desc[90]", "cmd_desc[91]", "cmd_desc[92]", "cmd_desc[93]", "cmd_desc[94]",
    "cmd_desc[95]", "cmd_desc[96]", "cmd_desc[97]", "cmd_desc[98]", "cmd_desc[99]", "cmd_desc[100]",
    "cmd_desc[101]", "cmd_desc[102]", "cmd_desc[103]", "cmd_desc[104]", "cmd_desc[105]",
    "cmd_desc[106]", "cmd_desc[107]", "cmd_desc[108]", "cmd_desc[109]", "cmd_desc[110]",
    "cmd_desc[111]", "cmd_desc[112]", "cmd_desc[113]", "cmd_desc[114]", "cmd_desc[115]",
    "cmd_desc[116]", "cmd_desc[117]", "cmd_desc[118]", "cmd_desc[119]", "cmd_desc[120]",
    "cmd_desc[121]", "cmd_desc[122]", "cmd_desc[123]", "cmd_desc[124]", "cmd_desc[125]",
    "cmd_desc[126]", "cmd_desc[127]"
]
reason = "descriptor bits 127 to 65 are reserved and ignored"

[power]
workload = "test=workload"

# the release is the start; only the cells of the ECO may differ. The except list is written by
# eco/except_list.py from the ECO run's change reports (cones and repair stages).
[frozen]
start = "build/melkweg_wc/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the zero_counters and command_zeroed_q flops are new clock sinks, and the removed cells are the release's next-state gates and reset buffers of the counters that no load uses after the ECO"
except = [
    # new flops
    "u_lite_regs.zero_counters*",
    "u_lite_regs.command_zeroed_q*",
    # 242 cells removed with the counters' old next-state and reset gates
    "_58527_", "_58530_", "_58534_", "_58537_", "_58541_", "_58544_", "_58548_", "_58551_",
    "_58555_", "_58558_", "_58562_", "_58564_", "_58565_", "_58568_", "_58571_", "_58574_",
    "_58585_", "_58589_", "_58592_", "_58596_", "_58599_", "_58603_", "_58606_", "_58610_",
    "_58613_", "_58617_", "_58619_", "_58623_", "_58626_", "_58630_", "_58632_", "_58633_",
    "_58638_", "_58641_", "_58647_", "_58648_", "_58652_", "_58661_", "_58662_", "_58663_",
    "_58664_", "_58666_", "_58669_", "_58670_", "_58671_", "_58672_", "_58700_", "_58701_",
    "_58702_", "_58709_", "_58710_", "_58716_", "_58717_", "_58724_", "_58725_", "_58727_",
    "_58729_", "_58730_", "_58731_", "_58740_", "_58741_", "_58743_", "_58773_", "_58774_",
    "_58779_", "_58780_", "_58792_", "_58793_", "_58794_", "_58795_", "_58796_", "_58800_",
    "_58801_", "_58802_", "_58803_", "_58804_", "_58806_", "_58809_", "_58810_", "_58811_",
    "_58818_", "_58819_", "_58823_", "_58824_", "_58825_", "_58831_", "_58846_", "_58847_",
    "_58863_", "_58864_", "_58869_", "_58870_", "_58876_", "_58894_", "_58895_", "_58918_",
    "_58919_", "_58922_", "_58923_", "_58927_", "_58928_", "_58929_", "_58930_", "_58931_",
    "_58952_", "_58953_", "_58954_", "_58955_", "_58957_", "_58958_", "_58959_", "_58979_",
    "_58980_", "_58981_", "_58982_", "_58983_", "_58985_", "_58986_", "_58987_", "_58988_",
    "_58989_", "_58994_", "_58995_", "_58997_", "_58999_", "_59000_", "_59001_", "_59002_",
    "_59003_", "_59005_", "_59007_", "_59008_", "_59009_", "_59013_", "_59018_", "_59019_",
    "_59020_", "_59021_", "_59022_", "_59025_", "_59026_", "_59030_", "_59033_", "_59034_",
    "_59038_", "_59044_", "_59046_", "_59047_", "_59048_", "_59052_", "_59053_", "_59054_",
    "_59055_", "_59056_", "_59066_", "_59130_", "_59131_", "_59135_", "_59146_", "_59157_",
    "_59158_", "_59164_", "_59166_", "_59180_", "_59183_", "_59184_", "_59189_", "_59190_",
    "_59197_", "_59198_", "_59200_", "_59205_", "_59206_", "_59208_", "_59210_", "_59211_",
    "_59212_", "_59213_", "_59214_", "_59216_", "_59219_", "_59220_", "_59221_", "_59222_",
    "_59225_", "_59226_", "_59228_", "_59236_", "_59244_", "_59246_", "_59247_", "_59248_",
    "_59249_", "_59250_", "_59253_", "_59254_", "_59302_", "_59303_", "_59305_", "_59308_",
    "_59309_", "_59310_", "_59311_", "_59323_", "_59329_", "_59349_", "_59351_", "_59387_",
    "_66166_", "_68346_", "_68388_", "_68389_", "_68416_", "_68417_", "_68433_", "_68434_",
    "place13416", "place13520", "place13603", "place13674", "place13725", "place16949", "place16950", "place16951",
    "place16952", "place16953", "place16955", "place16956", "place16957", "place16958", "place16960", "place16961",
    "place19001", "place19002", "place19003", "place19004", "place19007", "place19008", "place19009", "place19010",
    "place19011", "place19012",
]

# Targets of the ECO, from the cone stage's count before placement and routing. The cone stage added
# 329 cells (275 cone gates, the zero_counters and command_zeroed_q flops and 52 buffers on new nets
# of more than 24 loads), and the repair may add at most 32 hold buffers: 361. The legalizer moves
# new cells only, so no more cells than that can move. The cone stage changed the pins of 543 nets
# that the placement leaves to route, and the router also takes the 2,595 held nets that cross the
# 8 crowded 10 um tiles of new cells; each hold buffer changes two nets: 543 + 2,595 + 64 = 3,202.
# The buffer trees were regrouped afterwards (six buffers to a driver above the first level), which
# adds 12 buffers; the goals stay as counted.
[[goal]]
figure = "cells_added"
max = 361

[[goal]]
figure = "cells_moved"
max = 361

[[goal]]
figure = "nets_rerouted"
max = 3202
