include = "signoff/melkweg_wc_d16.limits.toml"
name = "melkweg_wc_d16"
design = "build/melkweg_wc_d16/design.json"

[files]
synth = "build/melkweg_wc_d16/synth.v"
odb = "build/melkweg_wc_d16/final.odb"
gds = "build/melkweg_wc_d16/final.gds"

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
