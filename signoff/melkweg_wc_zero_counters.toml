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

# the release is the start; only the cells of the ECO may differ
[frozen]
start = "build/melkweg_wc/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO cells: the zero_counters and command_zeroed_q flops are new clock sinks and the eco_zero_counters_* cells are the new cone gates, their buffer trees and the hold buffers; the removed cells are the release's next-state gates of the counters that no load uses after the ECO"
except = [
    # new flop and new cells
    "u_lite_regs.zero_counters*",
    "u_lite_regs.command_zeroed_q*",
    "eco_zero_counters_*",
    # cells removed with the old next-state logic
    "_37402_", "_37403_", "_37405_", "_37407_", "_37408_", "_39823_", "_39900_", "_57731_",
    "_57732_", "_57735_", "_57736_", "_57737_", "_57738_", "_57739_", "_57740_", "_57741_",
    "_57742_", "_57743_", "_57744_", "_57745_", "_57746_", "_57747_", "_57748_", "_57749_",
    "_57756_", "_57757_", "_57758_", "_57759_", "_57760_", "_57761_", "_57762_", "_57763_",
    "_57764_", "_57765_", "_57766_", "_57767_", "_57769_", "_57771_", "_57772_", "_57773_",
    "_57780_", "_57781_", "_57782_", "_57783_", "_57784_", "_57785_", "_57786_", "_57787_",
    "_57788_", "_57789_", "_57790_", "_57791_", "_57792_", "_57793_", "_57794_", "_57795_",
    "_57796_", "_57797_", "_57799_", "_57800_", "_57801_", "_57802_", "_57803_", "_57805_",
    "_57809_", "_57810_", "_57811_", "_57812_", "_57813_", "_57815_", "_57817_", "_57820_",
    "_57821_", "_57822_", "_57823_", "_57824_", "_57825_", "_57826_", "_57827_", "_57828_",
    "_57829_", "_57830_", "_57831_", "_57832_", "_57833_", "_57834_", "_57835_", "_57836_",
    "_57837_", "_57838_", "_57839_", "_57840_", "_57841_", "_57842_", "_57843_", "_57844_",
    "_57845_", "_57846_", "_57847_", "_57848_", "_57849_", "_57850_", "_57851_", "_57852_",
    "_57853_", "_57854_", "_57855_", "_57857_", "_57859_", "_57860_", "_57861_", "_57868_",
    "_57869_", "_57870_", "_57871_", "_57872_", "_57873_", "_57874_", "_57875_", "_57876_",
    "_57877_", "_57878_", "_57879_", "_57880_", "_57881_", "_57882_", "_57883_", "_57884_",
    "_57885_", "_57887_", "_57888_", "_57889_", "_57890_", "_57891_", "_57893_", "_57895_",
    "_57896_", "_57897_", "_57898_", "_57899_", "_57901_", "_57903_", "_57904_", "_57905_",
    "_57906_", "_57907_", "_57908_", "_57909_", "_57910_", "_57911_", "_57915_", "_57916_",
    "_57917_", "_57918_", "_57919_", "_57920_", "_57921_", "_57922_", "_57923_", "_57924_",
    "_57925_", "_57930_", "_57931_", "_57932_", "_57933_", "_57934_", "_57935_", "_57936_",
    "_57937_", "_57938_", "_57939_", "_57940_", "_57941_", "_57942_", "_57943_", "_57945_",
    "_57947_", "_57949_", "_57950_", "_57951_", "_57958_", "_57959_", "_57960_", "_57961_",
    "_57962_", "_57963_", "_57964_", "_57965_", "_57966_", "_57967_", "_57968_", "_57969_",
    "_57970_", "_57971_", "_57972_", "_57973_", "_57974_", "_57975_", "_57977_", "_57978_",
    "_57979_", "_57980_", "_57981_", "_57983_", "_57985_", "_57986_", "_57987_", "_57988_",
    "_57989_", "_57991_", "_57995_", "_57998_", "_57999_", "_58000_", "_58001_", "_58002_",
    "_58003_", "_58004_", "_58005_", "_58006_", "_58007_", "_58008_", "_58009_", "_58010_",
    "_58011_", "_58012_", "_58013_", "_58014_", "_58015_", "_58016_", "_58017_", "_58018_",
    "_58019_", "_58020_", "_58021_", "_58022_", "_58023_", "_58024_", "_58025_", "_58027_",
    "_58028_", "_58029_", "_58030_", "_58031_", "_58033_", "_58034_", "_58035_", "_58042_",
    "_58043_", "_58044_", "_58045_", "_58046_", "_58047_", "_58048_", "_58049_", "_58050_",
    "_58051_", "_58052_", "_58053_", "_58054_", "_58055_", "_58056_", "_58057_", "_58058_",
    "_58059_", "_58061_", "_58062_", "_58063_", "_58064_", "_58065_", "_58067_", "_58069_",
    "_58070_", "_58071_", "_58072_", "_58073_", "_58075_", "_58077_", "_58082_", "_58083_",
    "_58084_", "_58085_", "_58086_", "_58087_", "_58088_", "_58089_", "_58090_", "_58091_",
    "_58097_", "_58098_", "_58099_", "_58100_", "_58101_", "_58102_", "_58103_", "_58104_",
    "_58105_", "_58106_", "_58107_", "_58108_", "_58109_", "_58110_", "_58111_", "_58113_",
    "_58114_", "_58115_", "_58116_", "_58117_", "_58119_", "_58121_", "_58122_", "_58123_",
    "_58130_", "_58131_", "_58132_", "_58133_", "_58134_", "_58135_", "_58136_", "_58137_",
    "_58138_", "_58139_", "_58140_", "_58141_", "_58142_", "_58143_", "_58144_", "_58145_",
    "_58146_", "_58147_", "_58149_", "_58150_", "_58151_", "_58153_", "_58154_", "_58156_",
    "_58158_", "_58161_", "_58162_", "_58163_", "_58164_", "_58166_", "_58168_", "_58171_",
    "_58172_", "_58173_", "_58174_", "_58175_", "_58176_", "_58177_", "_58178_", "_58179_",
    "_58180_", "_58181_", "_58182_", "_58183_", "_58184_", "_58185_", "_58186_", "_58187_",
    "_58188_", "_58189_", "_58190_", "_58191_", "_58192_", "_58193_", "_58194_", "_58195_",
    "_58196_", "_58197_", "_58198_", "_58200_", "_58201_", "_58202_", "_58203_", "_58204_",
    "_58206_", "_58207_", "_58208_", "_58215_", "_58216_", "_58217_", "_58218_", "_58219_",
    "_58220_", "_58221_", "_58222_", "_58223_", "_58224_", "_58225_", "_58226_", "_58227_",
    "_58228_", "_58229_", "_58230_", "_58231_", "_58232_", "_58234_", "_58235_", "_58236_",
    "_58237_", "_58238_", "_58240_", "_58242_", "_58243_", "_58244_", "_58245_", "_58246_",
    "_58248_", "_58253_", "_58257_", "_58258_", "_58259_", "_58260_", "_58261_", "_58262_",
    "_58263_", "_58264_", "_58265_", "_58266_", "_58267_", "_58268_", "_58269_", "_58270_",
    "_58271_", "_58272_", "_58273_", "_58274_", "_58275_", "_58276_", "_58277_", "_58278_",
    "_58279_", "_58280_", "_58281_", "_58282_", "_58283_", "_58285_", "_58286_", "_58287_",
    "_58288_", "_58289_", "_58291_", "_58293_", "_58294_", "_58295_", "_58302_", "_58303_",
    "_58304_", "_58305_", "_58306_", "_58307_", "_58308_", "_58309_", "_58310_", "_58311_",
    "_58312_", "_58313_", "_58314_", "_58315_", "_58316_", "_58317_", "_58318_", "_58319_",
    "_58321_", "_58322_", "_58323_", "_58324_", "_58325_", "_58329_", "_58331_", "_58332_",
    "_58333_", "_58334_", "_58335_", "_58337_", "_58339_", "_58340_", "_58341_", "_58346_",
    "_58347_", "_58348_", "_58349_", "_58350_", "_58351_", "_58352_", "_58353_", "_58354_",
    "_58355_", "_58356_", "_58357_", "_58358_", "_58359_", "_58360_", "_58361_", "_58362_",
    "_58363_", "_58364_", "_58366_", "_58367_", "_58368_", "_58369_", "_58370_", "_58371_",
    "_58372_", "_58373_", "_58374_", "_58376_", "_58378_", "_58379_", "_58380_", "_58387_",
    "_58388_", "_58389_", "_58390_", "_58391_", "_58392_", "_58393_", "_58394_", "_58395_",
    "_58396_", "_58397_", "_58398_", "_58399_", "_58400_", "_58401_", "_58402_", "_58403_",
    "_58404_", "_58406_", "_58407_", "_58408_", "_58409_", "_58410_", "_58412_", "_58414_",
    "_58415_", "_58416_", "_58420_", "_58421_", "_58423_", "_58425_", "_58426_", "_58427_",
    "_58432_", "_58433_", "_58434_", "_58435_", "_58436_", "_58437_", "_58438_", "_58439_",
    "_58440_", "_58441_", "_58442_", "_58443_", "_58444_", "_58445_", "_58446_", "_58447_",
    "_58448_", "_58449_", "_58450_", "_58452_", "_58453_", "_58454_", "_58455_", "_58456_",
    "_58457_", "_58458_", "_58459_", "_58460_", "_58462_", "_58464_", "_58465_", "_58466_",
    "_58473_", "_58474_", "_58475_", "_58476_", "_58477_", "_58478_", "_58479_", "_58480_",
    "_58481_", "_58482_", "_58483_", "_58484_", "_58486_", "_58487_", "_58488_", "_58489_",
    "_58490_", "_58491_", "_58493_", "_58494_", "_58495_", "_58496_", "_58497_", "_58499_",
    "_58501_", "_58502_", "_58503_", "_58504_", "_58505_", "_58507_", "_58509_", "_58512_",
    "_58513_", "_58515_", "_58516_", "_58517_", "_58518_", "_58519_", "_58520_", "_58521_",
    "_58522_", "_58523_", "_58524_", "_58525_", "_58526_", "_58527_", "_58528_", "_58529_",
    "_58530_", "_58532_", "_58533_", "_58534_", "_58536_", "_58537_", "_58538_", "_58539_",
    "_58540_", "_58541_", "_58542_", "_58543_", "_58544_", "_58546_", "_58547_", "_58548_",
    "_58550_", "_58551_", "_58552_", "_58553_", "_58554_", "_58555_", "_58556_", "_58557_",
    "_58558_", "_58560_", "_58561_", "_58562_", "_58564_", "_58565_", "_58566_", "_58567_",
    "_58568_", "_58569_", "_58570_", "_58571_", "_58573_", "_58574_", "_58575_", "_58576_",
    "_58585_", "_58587_", "_58588_", "_58589_", "_58591_", "_58592_", "_58593_", "_58594_",
    "_58595_", "_58596_", "_58597_", "_58598_", "_58599_", "_58601_", "_58602_", "_58603_",
    "_58605_", "_58606_", "_58607_", "_58608_", "_58609_", "_58610_", "_58611_", "_58612_",
    "_58613_", "_58615_", "_58616_", "_58617_", "_58619_", "_58623_", "_58624_", "_58625_",
    "_58626_", "_58627_", "_58628_", "_58630_", "_58632_", "_58633_", "_58634_", "_58635_",
    "_58638_", "_58639_", "_58640_", "_58641_", "_58642_", "_58643_", "_58645_", "_58647_",
    "_58648_", "_58650_", "_58652_", "_58653_", "_58654_", "_58655_", "_58656_", "_58658_",
    "_58660_", "_58661_", "_58662_", "_58663_", "_58664_", "_58666_", "_58668_", "_58669_",
    "_58670_", "_58671_", "_58672_", "_58674_", "_58675_", "_58676_", "_58680_", "_58682_",
    "_58683_", "_58684_", "_58687_", "_58688_", "_58690_", "_58692_", "_58693_", "_58694_",
    "_58695_", "_58696_", "_58698_", "_58700_", "_58701_", "_58702_", "_58703_", "_58704_",
    "_58706_", "_58707_", "_58708_", "_58709_", "_58710_", "_58711_", "_58712_", "_58714_",
    "_58716_", "_58717_", "_58719_", "_58721_", "_58722_", "_58723_", "_58724_", "_58725_",
    "_58727_", "_58729_", "_58730_", "_58731_", "_58732_", "_58733_", "_58735_", "_58737_",
    "_58738_", "_58739_", "_58740_", "_58741_", "_58743_", "_58744_", "_58745_", "_58747_",
    "_58749_", "_58750_", "_58751_", "_58752_", "_58753_", "_58755_", "_58762_", "_58763_",
    "_58764_", "_58765_", "_58766_", "_58768_", "_58770_", "_58771_", "_58772_", "_58773_",
    "_58774_", "_58776_", "_58777_", "_58778_", "_58779_", "_58780_", "_58781_", "_58782_",
    "_58784_", "_58785_", "_58786_", "_58787_", "_58788_", "_58789_", "_58790_", "_58791_",
    "_58792_", "_58793_", "_58794_", "_58795_", "_58796_", "_58797_", "_58798_", "_58799_",
    "_58800_", "_58801_", "_58802_", "_58803_", "_58804_", "_58805_", "_58806_", "_58808_",
    "_58809_", "_58810_", "_58811_", "_58812_", "_58813_", "_58816_", "_58817_", "_58818_",
    "_58819_", "_58820_", "_58821_", "_58822_", "_58823_", "_58824_", "_58825_", "_58826_",
    "_58827_", "_58828_", "_58829_", "_58830_", "_58831_", "_58832_", "_58833_", "_58834_",
    "_58835_", "_58836_", "_58837_", "_58838_", "_58839_", "_58840_", "_58841_", "_58842_",
    "_58843_", "_58844_", "_58845_", "_58846_", "_58847_", "_58848_", "_58849_", "_58850_",
    "_58851_", "_58853_", "_58855_", "_58856_", "_58858_", "_58860_", "_58861_", "_58862_",
    "_58863_", "_58864_", "_58866_", "_58868_", "_58869_", "_58870_", "_58871_", "_58872_",
    "_58874_", "_58876_", "_58877_", "_58878_", "_58879_", "_58880_", "_58882_", "_58883_",
    "_58884_", "_58889_", "_58891_", "_58892_", "_58893_", "_58894_", "_58895_", "_58897_",
    "_58899_", "_58900_", "_58901_", "_58902_", "_58903_", "_58905_", "_58907_", "_58908_",
    "_58909_", "_58910_", "_58911_", "_58913_", "_58914_", "_58915_", "_58916_", "_58917_",
    "_58918_", "_58919_", "_58920_", "_58922_", "_58923_", "_58925_", "_58927_", "_58928_",
    "_58929_", "_58930_", "_58931_", "_58939_", "_58941_", "_58942_", "_58943_", "_58946_",
    "_58947_", "_58949_", "_58951_", "_58952_", "_58953_", "_58954_", "_58955_", "_58957_",
    "_58958_", "_58959_", "_58961_", "_58963_", "_58964_", "_58965_", "_58966_", "_58967_",
    "_58969_", "_58971_", "_58972_", "_58973_", "_58974_", "_58975_", "_58977_", "_58979_",
    "_58980_", "_58981_", "_58982_", "_58983_", "_58985_", "_58986_", "_58987_", "_58988_",
    "_58989_", "_58990_", "_58991_", "_58992_", "_58994_", "_58995_", "_58997_", "_58999_",
    "_59000_", "_59001_", "_59002_", "_59003_", "_59005_", "_59007_", "_59008_", "_59009_",
    "_59010_", "_59011_", "_59013_", "_59018_", "_59019_", "_59020_", "_59021_", "_59022_",
    "_59024_", "_59025_", "_59026_", "_59028_", "_59030_", "_59031_", "_59032_", "_59033_",
    "_59034_", "_59036_", "_59038_", "_59039_", "_59040_", "_59041_", "_59042_", "_59044_",
    "_59046_", "_59047_", "_59048_", "_59049_", "_59050_", "_59052_", "_59053_", "_59054_",
    "_59055_", "_59056_", "_59057_", "_59058_", "_59061_", "_59063_", "_59064_", "_59066_",
    "_59068_", "_59071_", "_59072_", "_59073_", "_59074_", "_59076_", "_59078_", "_59079_",
    "_59080_", "_59081_", "_59082_", "_59084_", "_59086_", "_59087_", "_59088_", "_59089_",
    "_59090_", "_59092_", "_59093_", "_59094_", "_59096_", "_59098_", "_59099_", "_59100_",
    "_59101_", "_59102_", "_59104_", "_59106_", "_59107_", "_59108_", "_59109_", "_59110_",
    "_59112_", "_59114_", "_59115_", "_59116_", "_59117_", "_59118_", "_59120_", "_59121_",
    "_59122_", "_59123_", "_59124_", "_59125_", "_59126_", "_59128_", "_59130_", "_59131_",
    "_59133_", "_59135_", "_59136_", "_59137_", "_59138_", "_59139_", "_59144_", "_59146_",
    "_59147_", "_59148_", "_59149_", "_59150_", "_59152_", "_59154_", "_59155_", "_59156_",
    "_59157_", "_59158_", "_59160_", "_59161_", "_59162_", "_59164_", "_59166_", "_59167_",
    "_59168_", "_59169_", "_59170_", "_59172_", "_59174_", "_59175_", "_59176_", "_59177_",
    "_59178_", "_59180_", "_59182_", "_59183_", "_59184_", "_59185_", "_59186_", "_59188_",
    "_59189_", "_59190_", "_59191_", "_59192_", "_59193_", "_59194_", "_59195_", "_59197_",
    "_59198_", "_59200_", "_59202_", "_59203_", "_59204_", "_59205_", "_59206_", "_59208_",
    "_59210_", "_59211_", "_59212_", "_59213_", "_59214_", "_59216_", "_59218_", "_59219_",
    "_59220_", "_59221_", "_59222_", "_59224_", "_59225_", "_59226_", "_59228_", "_59230_",
    "_59231_", "_59232_", "_59233_", "_59234_", "_59236_", "_59238_", "_59239_", "_59240_",
    "_59241_", "_59242_", "_59244_", "_59246_", "_59247_", "_59248_", "_59249_", "_59250_",
    "_59252_", "_59253_", "_59254_", "_59255_", "_59256_", "_59257_", "_59258_", "_59259_",
    "_59261_", "_59262_", "_59264_", "_59268_", "_59269_", "_59270_", "_59271_", "_59272_",
    "_59274_", "_59276_", "_59277_", "_59278_", "_59279_", "_59280_", "_59282_", "_59289_",
    "_59291_", "_59292_", "_59293_", "_59294_", "_59301_", "_59302_", "_59303_", "_59305_",
    "_59307_", "_59308_", "_59309_", "_59310_", "_59311_", "_59313_", "_59315_", "_59316_",
    "_59317_", "_59318_", "_59319_", "_59321_", "_59323_", "_59324_", "_59325_", "_59326_",
    "_59327_", "_59329_", "_59330_", "_59331_", "_59332_", "_59333_", "_59334_", "_59335_",
    "_59336_", "_59338_", "_59339_", "_59341_", "_59343_", "_59344_", "_59345_", "_59346_",
    "_59347_", "_59349_", "_59351_", "_59352_", "_59353_", "_59354_", "_59355_", "_59357_",
    "_59359_", "_59360_", "_59361_", "_59362_", "_59363_", "_59365_", "_59366_", "_59367_",
    "_59369_", "_59371_", "_59372_", "_59373_", "_59374_", "_59375_", "_59377_", "_59379_",
    "_59380_", "_59381_", "_59382_", "_59383_", "_59385_", "_59387_", "_59388_", "_59389_",
    "_59390_", "_59391_", "_59393_", "_59394_", "_59395_", "_59396_", "_59397_", "_59398_",
    "_59399_", "_66136_", "_66137_", "_66142_", "_66143_", "_66148_", "_66149_", "_66150_",
    "_66151_", "_66158_", "_66159_", "_66164_", "_66165_", "_66166_", "_66167_", "_66168_",
    "_66169_", "_66170_", "_66171_", "_66172_", "_68346_", "_68347_", "_68348_", "_68355_",
    "_68356_", "_68363_", "_68364_", "_68372_", "_68373_", "_68380_", "_68381_", "_68388_",
    "_68389_", "_68400_", "_68401_", "_68408_", "_68409_", "_68416_", "_68417_", "_68425_",
    "_68426_", "_68433_", "_68434_", "_68440_", "_68441_", "_68470_", "_68471_", "_68472_",
    "_68473_", "_68474_", "_68475_", "_68480_", "_68481_", "_68482_", "_68483_", "_68484_",
    "_68485_", "_68486_", "_68491_", "_68492_", "_68493_", "_68494_", "_68495_", "_68501_",
    "_68502_", "_68503_", "_68504_", "_68505_", "_68507_", "_68508_", "_68509_", "_68515_",
    "_68516_", "_68517_", "_68518_", "_68519_", "_68520_", "_68521_", "_68527_", "_68528_",
    "_68529_", "_68530_", "_68531_", "_68532_", "_68533_", "_68534_", "_68535_", "_68544_",
    "_68545_", "_68546_", "_68547_", "_68548_", "_68554_", "_68555_", "_68556_", "_68557_",
    "_68558_", "_68559_", "_68564_", "_68565_", "_68566_", "_68567_", "_68568_", "_68569_",
    "_68570_", "place13416", "place13520", "place13603", "place13674", "place13725", "place14023", "place14024",
    "place14397", "place14400", "place14403", "place14408", "place14411", "place14414", "place14415", "place14416",
    "place14417", "place14420", "place14423", "place14426", "place16949", "place16950", "place16951", "place16952",
    "place16953", "place16954", "place16955", "place16956", "place16957", "place16958", "place16960", "place16961",
    "place19001", "place19002", "place19003", "place19004", "place19007", "place19008", "place19009", "place19010",
    "place19011", "place19012",
]

# Targets of the ECO, from the cone stage's count before placement and routing. The cone stage adds
# 1,499 cells (1,455 cone gates, the zero_counters and command_zeroed_q flops and 42 buffers on new
# nets of more than 24 loads), and the repair may add at most 32 hold buffers: 1,531. The legalizer
# moves new cells only, so no more cells than that can move. The cone stage changes the pins of
# 2,303 nets, and the router also takes the 2,270 held nets that cross the 13 crowded 10 um tiles of
# new cells; each hold buffer changes two nets: 2,303 + 2,270 + 64 = 4,637.
[[goal]]
figure = "cells_added"
max = 1531

[[goal]]
figure = "cells_moved"
max = 1531

[[goal]]
figure = "nets_rerouted"
max = 4637
