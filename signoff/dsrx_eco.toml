# Release 1.1: release 1.0 with the functional ECO of the room check (doc/eco.rst)
include = ["signoff/dsrx.limits.toml", "signoff/dsrx_power.toml"]
name = "dsrx-eco"
design = "build/eco/source/design.json"

[vars]
layout = "build/eco/flow"
netlist = "build/eco/synth/dsrx.v"

[files]
synth = "$netlist"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = """a functional ECO on the routed layout of release 1.0, which the chip has already placed. The new \
registers of the room check and the nine inverters of their clock branch join the clock tree, because the \
leaves near the change were full at the fanout limit. The cells of the old room-check cone, which nothing \
reads after the patch, are removed (the list of make eco-report, build/eco/removed_cells.txt); no release \
cell moves"""
except = [
    "eco_clock_*", "u_bufmgr.query_store*", "u_bufmgr.query_channel*", "u_bufmgr.query_cells*",
    "u_bufmgr.sum_channel*", "u_bufmgr.sum_held_old*", "u_bufmgr.sum_quota_old*", "u_bufmgr.free_ahead*",
    "u_bufmgr.shared_ahead*",
    "fanout27410", "fanout27413", "fanout27414", "fanout33040", "fanout33050", "fanout33051", "fanout33052",
    "fanout33069", "fanout33094", "rebuffer11995", "rebuffer14781", "rebuffer14782", "rebuffer14784",
    "rebuffer14785", "rebuffer14788", "rebuffer14789", "rebuffer15170", "rebuffer15172", "rebuffer15179",
    "rebuffer15180", "rebuffer15181", "rebuffer15182", "rebuffer15213", "rebuffer15215", "rebuffer15216",
    "rebuffer15217", "rebuffer15219", "rebuffer15220", "rebuffer15223", "rebuffer15224", "rebuffer15225",
    "rebuffer15226", "rebuffer15227", "rebuffer15229", "rebuffer15230", "rebuffer15231", "rebuffer15232",
    "rebuffer15233", "rebuffer15234", "rebuffer15235", "rebuffer15271", "rebuffer15272", "rebuffer15275",
    "rebuffer15276", "rebuffer15278", "rebuffer15279", "rebuffer23812", "rebuffer30773", "rebuffer30774",
    "rebuffer30775", "rebuffer30776", "rebuffer30777", "rebuffer30778", "rebuffer30779", "rebuffer30780",
    "rebuffer30781", "rebuffer30782", "rebuffer30783", "rebuffer30784", "rebuffer30785", "rebuffer30786",
    "rebuffer30847", "rebuffer30848", "remap29327", "remap29328", "remap31639", "remap31640",
    "u_bufmgr._06701_", "u_bufmgr._06756_", "u_bufmgr._06757_", "u_bufmgr._06758_", "u_bufmgr._06839_",
    "u_bufmgr._06933_", "u_bufmgr._07044_", "u_bufmgr._07045_", "u_bufmgr._07325_", "u_bufmgr._07444_",
    "u_bufmgr._07445_", "u_bufmgr._07446_", "u_bufmgr._07447_", "u_bufmgr._07451_", "u_bufmgr._07466_",
    "u_bufmgr._07467_", "u_bufmgr._07468_", "u_bufmgr._07469_", "u_bufmgr._07470_", "u_bufmgr._07471_",
    "u_bufmgr._07741_", "u_bufmgr._07834_", "u_bufmgr._07835_", "u_bufmgr._07836_", "u_bufmgr._07837_",
    "u_bufmgr._07838_", "u_bufmgr._07839_", "u_bufmgr._07840_", "u_bufmgr._07841_", "u_bufmgr._07842_",
    "u_bufmgr._07843_", "u_bufmgr._07844_", "u_bufmgr._07845_", "u_bufmgr._07846_", "u_bufmgr._07847_",
    "u_bufmgr._07848_", "u_bufmgr._07849_", "u_bufmgr._07850_", "u_bufmgr._07851_", "u_bufmgr._07852_",
    "u_bufmgr._07853_", "u_bufmgr._07854_", "u_bufmgr._07857_", "u_bufmgr._07858_", "u_bufmgr._07859_",
    "u_bufmgr._07860_", "u_bufmgr._07861_", "u_bufmgr._07862_", "u_bufmgr._07864_", "u_bufmgr._07881_",
    "u_bufmgr._07885_", "u_bufmgr._07890_", "u_bufmgr._08652_", "u_bufmgr._08653_", "u_bufmgr._08654_",
    "u_bufmgr._08657_", "u_bufmgr._08658_", "u_bufmgr._08662_", "u_bufmgr._08666_", "u_bufmgr._08667_",
    "u_bufmgr._08671_", "u_bufmgr._08672_", "u_bufmgr._08675_", "u_bufmgr._08676_", "u_bufmgr._08680_",
    "u_bufmgr._08684_", "u_bufmgr._08685_", "u_bufmgr._08686_", "u_bufmgr._08689_", "u_bufmgr._08692_",
    "u_bufmgr._08695_", "u_bufmgr._08698_", "u_bufmgr._08699_", "u_bufmgr._08700_", "u_bufmgr._08703_",
    "u_bufmgr._08704_", "u_bufmgr._08705_", "u_bufmgr._08708_", "u_bufmgr._08709_", "u_bufmgr._08713_",
    "u_bufmgr._08717_", "u_bufmgr._08718_", "u_bufmgr._08721_", "u_bufmgr._08722_", "u_bufmgr._08725_",
    "u_bufmgr._08729_", "u_bufmgr._08730_", "u_bufmgr._08733_", "u_bufmgr._08734_", "u_bufmgr._08735_",
    "u_bufmgr._08736_", "u_bufmgr._08737_", "u_bufmgr._08738_", "u_bufmgr._08739_", "u_bufmgr._08740_",
    "u_bufmgr._08741_", "u_bufmgr._08742_", "u_bufmgr._08743_", "u_bufmgr._08744_", "u_bufmgr._08745_",
    "u_bufmgr._08746_", "u_bufmgr._08747_", "u_bufmgr._08748_", "u_bufmgr._08749_", "u_bufmgr._08750_",
    "u_bufmgr._08751_", "u_bufmgr._08752_", "u_bufmgr._08753_", "u_bufmgr._08754_", "u_bufmgr._08755_",
    "u_bufmgr._08756_", "u_bufmgr._08757_", "u_bufmgr._08758_", "u_bufmgr._08759_", "u_bufmgr._08760_",
    "u_bufmgr._08761_", "u_bufmgr._08762_", "u_bufmgr._08763_", "u_bufmgr._08764_", "u_bufmgr._08765_",
    "u_bufmgr._08766_", "u_bufmgr._08767_", "u_bufmgr._08768_", "u_bufmgr._08769_", "u_bufmgr._08770_",
    "u_bufmgr._08771_", "u_bufmgr._08772_", "u_bufmgr._08773_", "u_bufmgr._08774_", "u_bufmgr._08775_",
    "u_bufmgr._08776_", "u_bufmgr._08777_", "u_bufmgr._08778_", "u_bufmgr._08779_", "u_bufmgr._08780_",
    "u_bufmgr._08781_", "u_bufmgr._08782_", "u_bufmgr._08783_", "u_bufmgr._08784_", "u_bufmgr._08785_",
    "u_bufmgr._08786_", "u_bufmgr._08787_", "u_bufmgr._08788_", "u_bufmgr._08789_", "u_bufmgr._08790_",
    "u_bufmgr._08791_", "u_bufmgr._08792_", "u_bufmgr._08793_", "u_bufmgr._08794_", "u_bufmgr._08795_",
    "u_bufmgr._08796_", "u_bufmgr._08797_", "u_bufmgr._08798_", "u_bufmgr._08799_", "u_bufmgr._08800_",
    "u_bufmgr._08801_", "u_bufmgr._08802_", "u_bufmgr._08803_", "u_bufmgr._08804_", "u_bufmgr._08805_",
    "u_bufmgr._08806_", "u_bufmgr._08807_", "u_bufmgr._08808_", "u_bufmgr._08809_", "u_bufmgr._08810_",
    "u_bufmgr._08811_", "u_bufmgr._08812_", "u_bufmgr._08813_", "u_bufmgr._08814_", "u_bufmgr._08815_",
    "u_bufmgr._08816_", "u_bufmgr._08817_", "u_bufmgr._08818_", "u_bufmgr._08819_", "u_bufmgr._08820_",
    "u_bufmgr._08821_", "u_bufmgr._08822_", "u_bufmgr._08823_", "u_bufmgr._08824_", "u_bufmgr._08825_",
    "u_bufmgr._08826_", "u_bufmgr._08827_", "u_bufmgr._08828_", "u_bufmgr._08829_", "u_bufmgr._08830_",
    "u_bufmgr._08831_", "u_bufmgr._08832_", "u_bufmgr._08833_", "u_bufmgr._08834_", "u_bufmgr._08835_",
    "u_bufmgr._08836_", "u_bufmgr._08837_", "u_bufmgr._08838_", "u_bufmgr._08839_", "u_bufmgr._08840_",
    "u_bufmgr._08841_", "u_bufmgr._08842_", "u_bufmgr._08843_", "u_bufmgr._08844_", "u_bufmgr._08845_",
    "u_bufmgr._08846_", "u_bufmgr._08847_", "u_bufmgr._08848_", "u_bufmgr._08849_", "u_bufmgr._08850_",
    "u_bufmgr._08851_", "u_bufmgr._08852_", "u_bufmgr._09107_", "u_bufmgr._09108_", "u_bufmgr._09596_",
    "u_bufmgr._09600_", "u_bufmgr._09601_", "u_bufmgr._09604_", "u_bufmgr._09607_", "u_bufmgr._09610_",
    "u_bufmgr._09611_", "u_bufmgr._09612_", "u_bufmgr._09613_", "u_bufmgr._09614_", "u_bufmgr._09615_",
    "u_bufmgr._09616_", "u_bufmgr._09617_", "u_bufmgr._09618_", "u_bufmgr._09619_", "u_bufmgr._09620_",
    "u_bufmgr._09621_", "u_bufmgr._09622_", "u_bufmgr._09623_", "u_bufmgr._09624_", "u_bufmgr._09625_",
    "u_bufmgr._09626_", "u_bufmgr._09627_", "u_bufmgr._09628_", "u_bufmgr._09629_", "u_bufmgr._09630_",
    "u_bufmgr._09631_", "u_bufmgr._09632_", "u_bufmgr._09633_", "u_bufmgr._09634_", "u_bufmgr._09635_",
    "u_bufmgr._09636_", "u_bufmgr._09637_", "u_bufmgr._09638_", "u_bufmgr._09741_", "u_bufmgr._09742_",
    "u_bufmgr._09743_", "u_bufmgr._09744_", "u_bufmgr._09745_", "u_bufmgr._09746_", "u_bufmgr._09747_",
    "u_bufmgr._09748_", "u_bufmgr._09749_", "u_bufmgr._09750_", "u_bufmgr._09751_", "u_bufmgr._09752_",
    "u_bufmgr._09753_", "u_bufmgr._09754_", "u_bufmgr._09755_", "u_bufmgr._09756_", "u_bufmgr._09757_",
    "u_bufmgr._09758_", "u_bufmgr._09759_", "u_bufmgr._09760_", "u_bufmgr._09761_", "u_bufmgr._09762_",
    "u_bufmgr._09763_", "u_bufmgr._09764_", "u_bufmgr._09765_", "u_bufmgr._09766_", "u_bufmgr._09767_",
    "u_bufmgr._09768_", "u_bufmgr._09769_", "u_bufmgr._09770_", "u_bufmgr._09771_", "u_bufmgr._09772_",
    "u_bufmgr._09773_", "u_bufmgr._09774_", "u_bufmgr._09775_", "u_bufmgr._09776_", "u_bufmgr._09777_",
    "u_bufmgr._09778_", "u_bufmgr._09779_", "u_bufmgr._09780_", "u_bufmgr._09781_", "u_bufmgr._09782_",
    "u_bufmgr._09783_", "u_bufmgr._09784_", "u_bufmgr._09785_", "u_bufmgr._09786_", "u_bufmgr._09787_",
    "u_bufmgr._09788_", "u_bufmgr._09789_", "u_bufmgr._09790_", "u_bufmgr._09791_", "u_bufmgr._09792_",
    "u_bufmgr._09793_", "u_bufmgr._09794_", "u_bufmgr._09795_", "u_bufmgr._09796_", "u_bufmgr._09797_",
    "u_bufmgr._09798_", "u_bufmgr._09799_", "u_bufmgr._09800_", "u_bufmgr._09801_", "u_bufmgr._09802_",
    "u_bufmgr._09803_", "u_bufmgr._09804_", "u_bufmgr._09805_", "u_bufmgr._09806_", "u_bufmgr._09807_",
    "u_bufmgr._09808_", "u_bufmgr._09809_", "u_bufmgr._09810_", "u_bufmgr._09811_", "u_bufmgr._09812_",
    "u_bufmgr._09813_", "u_bufmgr._09814_", "u_bufmgr._09875_", "u_bufmgr._09876_", "u_bufmgr._09877_",
    "u_bufmgr._09878_", "u_bufmgr._09879_", "u_bufmgr._09880_", "u_bufmgr._09885_", "u_bufmgr._09886_",
    "u_bufmgr._09887_", "u_bufmgr._09888_", "u_bufmgr._09916_", "u_bufmgr._09917_", "u_bufmgr._09920_",
    "u_bufmgr._09921_", "u_bufmgr._09924_", "u_bufmgr._09925_", "u_bufmgr._09926_", "u_bufmgr._09928_",
    "u_bufmgr._09929_", "u_bufmgr._09930_", "u_bufmgr._09931_", "u_bufmgr._09932_", "u_bufmgr._09933_",
    "u_bufmgr._09934_", "u_bufmgr._09935_", "u_bufmgr._09936_", "u_bufmgr._09937_", "u_bufmgr._09938_",
    "u_bufmgr._10605_", "u_bufmgr._10606_", "u_bufmgr._10607_", "u_bufmgr._10608_", "u_bufmgr._10609_",
    "u_bufmgr._10610_", "u_bufmgr._10611_", "u_bufmgr._10612_", "u_bufmgr._10613_", "u_bufmgr._10614_",
    "u_bufmgr._10723_", "u_bufmgr._10724_", "u_bufmgr._10725_", "u_bufmgr._10726_", "u_bufmgr._10727_",
    "u_bufmgr._10728_", "u_bufmgr._10729_", "u_bufmgr._10730_", "u_bufmgr._10731_", "u_bufmgr._10732_",
    "u_bufmgr._10733_", "u_bufmgr._10734_", "u_bufmgr._10735_", "u_bufmgr._10736_", "u_bufmgr._10737_",
    "u_bufmgr._10738_", "u_bufmgr._10739_", "u_bufmgr._10740_", "u_bufmgr._10741_", "u_bufmgr._10742_",
    "u_bufmgr._10743_", "u_bufmgr._10744_", "u_bufmgr._10745_", "u_bufmgr._10746_", "u_bufmgr._10747_",
    "u_bufmgr._10748_", "u_bufmgr._10749_", "u_bufmgr._10750_", "u_bufmgr._10751_", "u_bufmgr._10752_",
    "u_bufmgr._10753_", "u_bufmgr._10754_", "u_bufmgr._10755_", "u_bufmgr._10756_", "u_bufmgr._10757_",
    "u_bufmgr._10758_", "u_bufmgr._10759_", "u_bufmgr._10760_", "u_bufmgr._10761_", "u_bufmgr._10762_",
    "u_bufmgr._10763_", "u_bufmgr._10764_", "u_bufmgr._10765_", "u_bufmgr._10766_", "u_bufmgr._10767_",
    "u_bufmgr._10768_", "u_bufmgr._10769_", "u_bufmgr._10770_", "u_bufmgr._10771_", "u_bufmgr._10772_",
    "u_bufmgr._10773_", "u_bufmgr._10774_", "u_bufmgr._10775_", "u_bufmgr._10776_", "u_bufmgr._10777_",
    "u_bufmgr._10778_", "u_bufmgr._10779_", "u_bufmgr._10780_", "u_bufmgr._10781_", "u_bufmgr._10782_",
    "u_bufmgr._10783_", "u_bufmgr._10784_", "u_bufmgr._10785_", "u_bufmgr._10786_", "u_bufmgr._10787_",
    "u_bufmgr._10788_", "u_bufmgr._10789_", "u_bufmgr._10790_", "u_bufmgr._10791_", "u_bufmgr._10792_",
    "u_bufmgr._10793_", "u_bufmgr._10794_", "u_bufmgr._10795_", "u_bufmgr._10796_", "u_bufmgr._10797_",
    "u_bufmgr._10798_", "u_bufmgr._10799_", "u_bufmgr._10800_", "u_bufmgr._10801_", "u_bufmgr._10802_",
    "u_bufmgr._10803_", "u_bufmgr._10804_", "u_bufmgr._10824_", "u_bufmgr._10825_", "u_bufmgr._11013_",
    "u_bufmgr._11014_", "u_bufmgr._11280_", "u_bufmgr._11281_", "u_bufmgr._11282_", "u_bufmgr._11283_",
    "u_bufmgr._11284_", "u_bufmgr._11401_", "u_bufmgr._11405_", "u_bufmgr._11495_", "u_bufmgr._11496_",
    "u_bufmgr._11497_", "u_bufmgr._11498_", "u_bufmgr._11556_", "u_bufmgr._11557_", "u_bufmgr._11558_",
    "u_bufmgr._11559_", "u_bufmgr._11560_", "u_bufmgr._11561_", "u_bufmgr._11562_", "u_bufmgr._11563_",
    "u_bufmgr._11564_", "u_bufmgr._11565_", "u_bufmgr._11566_", "u_bufmgr._11567_", "u_bufmgr._11568_",
    "u_bufmgr._11569_", "u_bufmgr._11570_", "u_bufmgr._11571_", "u_bufmgr._11572_", "u_bufmgr._11573_",
    "u_bufmgr._11574_", "u_bufmgr._11575_", "u_bufmgr._11576_", "u_bufmgr._11577_", "u_bufmgr._11578_",
    "u_bufmgr._11579_", "u_bufmgr._11580_", "u_bufmgr._11581_", "u_bufmgr._11582_", "u_bufmgr._11583_",
    "u_bufmgr._11584_", "u_bufmgr._11585_", "u_bufmgr._11586_", "u_bufmgr._11587_", "u_bufmgr._11588_",
    "u_bufmgr._11589_", "u_bufmgr._11590_", "u_bufmgr._11591_", "u_bufmgr._11593_", "u_bufmgr._11594_",
    "u_bufmgr._11595_", "u_bufmgr._11597_", "u_bufmgr._11598_", "u_bufmgr._11599_", "u_bufmgr._11695_",
    "u_bufmgr._11696_", "u_bufmgr._11697_", "u_bufmgr._11698_", "u_bufmgr._11699_", "u_bufmgr._11700_",
    "u_bufmgr._11701_", "u_bufmgr._11702_", "u_bufmgr._11703_", "u_bufmgr._11704_", "u_bufmgr._11705_",
    "u_bufmgr._11706_", "u_bufmgr._11707_", "u_bufmgr._11708_", "u_bufmgr._11709_", "u_bufmgr._11710_",
    "u_bufmgr._11711_", "u_bufmgr._11712_", "u_bufmgr._11713_", "u_bufmgr._11714_", "u_bufmgr._11715_",
    "u_bufmgr._11716_", "u_bufmgr._11717_", "u_bufmgr._11718_", "u_bufmgr._11719_", "u_bufmgr._11720_",
    "u_bufmgr._11721_", "u_bufmgr._11722_", "u_bufmgr._11723_", "u_bufmgr._11724_", "u_bufmgr._11725_",
    "u_bufmgr._11726_", "u_bufmgr._11727_", "u_bufmgr._11728_", "u_bufmgr._11729_", "u_bufmgr._11730_",
    "u_bufmgr._11731_", "u_bufmgr._11732_", "u_bufmgr._11733_", "u_bufmgr._11734_", "u_bufmgr._11735_",
    "u_bufmgr._11736_", "u_bufmgr._11737_",
]

# ECO TARGETS (derived in the ECO note, section Targets)
[[goal]]                       # copied cones and new registers 1,573, clock branch 9, repair up to 40% of the copied gates
figure = "cells_added"
max = 2200

[[goal]]                       # every release cell is locked through the ECO
figure = "cells_moved"
max = 0

[[goal]]                       # new nets, the old cone's nets, and release nets with other pins or relaid beside them
figure = "nets_rerouted"
max = 4450

[[mode]]
name = "func"
sdc = ["constraints/dsrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsrx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the ECO's new registers join them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "block reset, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_d2_n", "rst_d4_n"]
modes = ["func"]
reason = "divided-domain resets, synchronized on both edges in their own domain"

# The layout was made with the kit's own technology and cell LEFs, whose via rules the DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The extra rules run on one core for hours at this die size; a release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false
