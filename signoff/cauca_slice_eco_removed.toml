# ==============================================================================
# cauca_slice_eco_removed.toml : start cells that the ECO stage removes or moves
# ==============================================================================
# Written by make eco-frozen-except from build/cauca_slice_eco/reports/eco_change.txt
[frozen]
except = [
    "_23320_",
    "_30478_",
    "_30480_",
    "_31013_",
    "_32463_",
    "_32465_",
    "_32944_",
    "_37993_",
    "_37995_",
    "_37996_",
    "_37997_",
    "_37998_",
    "_37999_",
    "_38000_",
    "_38001_",
    "_38002_",
    "_38003_",
    "_38004_",
    "_38005_",
    "_38006_",
    "_38007_",
    "_38008_",
    "_38009_",
    "_38010_",
    "_38011_",
    "_38012_",
    "_38013_",
    "_38014_",
    "_38015_",
    "_38016_",
    "_38017_",
    "_38018_",
    "_38019_",
    "_38020_",
    "_38021_",
    "_38023_",
    "_38024_",
    "_38029_",
    "_38030_",
    "_38031_",
    "_38032_",
    "_38033_",
    "_38035_",
    "_38036_",
    "_38039_",
    "_38041_",
    "_38042_",
    "_38043_",
    "_38044_",
    "_38045_",
    "_38046_",
    "_38051_",
    "_38052_",
    "_38053_",
    "_38054_",
    "_38055_",
    "_38056_",
    "_38059_",
    "_38060_",
    "_38061_",
    "_38062_",
    "_38063_",
    "_38065_",
    "_38066_",
    "_38067_",
    "_38068_",
    "_38069_",
    "_38070_",
    "_38072_",
    "_38073_",
    "_38075_",
    "_38076_",
    "_38077_",
    "_38078_",
    "_38079_",
    "_38080_",
    "_38081_",
    "_38082_",
    "_38083_",
    "_38084_",
    "_38085_",
    "_38086_",
    "_38088_",
    "_38089_",
    "_38090_",
    "_38091_",
    "_38092_",
    "_38093_",
    "_38094_",
    "_38095_",
    "_38096_",
    "_38097_",
    "_38098_",
    "_38099_",
    "_38100_",
    "_38101_",
    "_38104_",
    "_38105_",
    "_38106_",
    "_38107_",
    "_38108_",
    "_38109_",
    "_38120_",
    "_38121_",
    "_38122_",
    "_38123_",
    "_38132_",
    "_38133_",
    "_38134_",
    "_38146_",
    "_38147_",
    "_38148_",
    "_38162_",
    "_38163_",
    "_38164_",
    "_38165_",
    "_38166_",
    "_38167_",
    "_38168_",
    "_38169_",
    "_38170_",
    "_38180_",
    "_38189_",
    "_38190_",
    "_38191_",
    "_38192_",
    "_38193_",
    "_38194_",
    "_38195_",
    "_38205_",
    "_38214_",
    "_38215_",
    "_38216_",
    "_38227_",
    "_38228_",
    "_38238_",
    "_38239_",
    "_38240_",
    "_38241_",
    "_38242_",
    "_38243_",
    "_38244_",
    "_38245_",
    "_38246_",
    "_38247_",
    "_38248_",
    "_38263_",
    "_38264_",
    "_38265_",
    "_38266_",
    "_38267_",
    "_38268_",
    "_38269_",
    "_38270_",
    "_38271_",
    "_38285_",
    "_38286_",
    "_38287_",
    "_38288_",
    "_38289_",
    "_38299_",
    "_38300_",
    "_38301_",
    "_38302_",
    "_38303_",
    "_38304_",
    "_38314_",
    "_38315_",
    "_38325_",
    "_38326_",
    "_38327_",
    "_38328_",
    "_38329_",
    "_38330_",
    "_38331_",
    "_38332_",
    "_38356_",
    "_38357_",
    "_38358_",
    "_38359_",
    "_38360_",
    "_38361_",
    "_38362_",
    "_38364_",
    "_38365_",
    "_38366_",
    "_38367_",
    "_38368_",
    "_38369_",
    "_38370_",
    "_38371_",
    "_38372_",
    "_38375_",
    "_38376_",
    "_38377_",
    "_38379_",
    "_38380_",
    "_38381_",
    "_38382_",
    "_38383_",
    "_38384_",
    "_38386_",
    "_38387_",
    "_38388_",
    "_38389_",
    "_38390_",
    "_38393_",
    "_38394_",
    "_38395_",
    "_38396_",
    "_38397_",
    "_38398_",
    "_38399_",
    "_38400_",
    "_38401_",
    "_38402_",
    "_38403_",
    "_38404_",
    "_38405_",
    "_38406_",
    "_38407_",
    "_38408_",
    "_38409_",
    "_38414_",
    "_38416_",
    "_38417_",
    "_38418_",
    "_38419_",
    "_38420_",
    "_38421_",
    "_38422_",
    "_38423_",
    "_38424_",
    "_38425_",
    "_38426_",
    "_38427_",
    "_38430_",
    "_38431_",
    "_38432_",
    "_38433_",
    "_38434_",
    "_38435_",
    "_38436_",
    "_38437_",
    "_38439_",
    "_38440_",
    "_38441_",
    "_38442_",
    "_38443_",
    "_38444_",
    "_38445_",
    "_38446_",
    "_38447_",
    "_38449_",
    "_38450_",
    "_38451_",
    "_38452_",
    "_38454_",
    "_38455_",
    "_38456_",
    "_38457_",
    "_38458_",
    "_38459_",
    "_38461_",
    "_38462_",
    "_38463_",
    "_38465_",
    "_38466_",
    "_38467_",
    "_38468_",
    "_38469_",
    "_38470_",
    "_38471_",
    "_38472_",
    "_38475_",
    "_38476_",
    "_38477_",
    "_38478_",
    "_38479_",
    "_38480_",
    "_38481_",
    "_38482_",
    "_38484_",
    "_38486_",
    "_38487_",
    "_38488_",
    "_38489_",
    "_38490_",
    "_38491_",
    "_38494_",
    "_38495_",
    "_38496_",
    "_38497_",
    "_38501_",
    "_38502_",
    "_38503_",
    "_38504_",
    "_38505_",
    "_38507_",
    "_38508_",
    "_38509_",
    "_38510_",
    "_38511_",
    "_38513_",
    "_38514_",
    "_38516_",
    "_38517_",
    "_38518_",
    "_38519_",
    "_38520_",
    "_38522_",
    "_38523_",
    "_38524_",
    "_38525_",
    "_38526_",
    "_38527_",
    "_38528_",
    "_38529_",
    "_38530_",
    "_38617_",
    "_38619_",
    "_38620_",
    "_38621_",
    "_38622_",
    "_38624_",
    "_38626_",
    "_38627_",
    "_38628_",
    "_38629_",
    "_38630_",
    "_38631_",
    "_38632_",
    "_41246_",
    "_41247_",
    "_41248_",
    "_41249_",
    "_41250_",
    "_41251_",
    "_41252_",
    "_41253_",
    "_41254_",
    "_41255_",
    "_41258_",
    "_41259_",
    "_41260_",
    "_41261_",
    "_41262_",
    "_41263_",
    "_41264_",
    "_41265_",
    "_41266_",
    "_41267_",
    "_41275_",
    "_41276_",
    "_41277_",
    "_41282_",
    "_41283_",
    "_41284_",
    "_41285_",
    "_41286_",
    "_41287_",
    "_41288_",
    "_41289_",
    "_41296_",
    "_41297_",
    "_41298_",
    "_41300_",
    "_41301_",
    "_41310_",
    "_41311_",
    "_41313_",
    "_41314_",
    "_41315_",
    "_41316_",
    "_41322_",
    "_41323_",
    "_41324_",
    "_41325_",
    "_41326_",
    "_41331_",
    "_41332_",
    "_41874_",
    "_43532_",
    "_43533_",
    "_43537_",
    "_43538_",
    "_43539_",
    "_43544_",
    "_43545_",
    "_43704_",
    "_43705_",
    "_43706_",
    "_43707_",
    "_43750_",
    "_43751_",
    "_43949_",
    "_43950_",
    "_43951_",
    "_43952_",
    "_43953_",
    "_43954_",
    "_43955_",
    "_43956_",
    "_43957_",
    "_43958_",
    "_43959_",
    "_43960_",
    "_43961_",
    "_43962_",
    "_43963_",
    "_43964_",
    "_43965_",
    "_43966_",
    "_43967_",
    "_43968_",
    "_43969_",
    "_43970_",
    "_43971_",
    "_43974_",
    "_43975_",
    "_43976_",
    "_43977_",
    "_43978_",
    "_43979_",
    "_43980_",
    "_43981_",
    "_43989_",
    "_43990_",
    "_44082_",
    "_44183_",
    "_44184_",
    "_44310_",
    "_44311_",
    "_44342_",
    "_44366_",
    "_44367_",
    "_44368_",
    "_44374_",
    "_44375_",
    "_44376_",
    "_44377_",
    "_44378_",
    "_44379_",
    "_44381_",
    "_44382_",
    "_44383_",
    "_44384_",
    "_44385_",
    "_44386_",
    "_44387_",
    "_44388_",
    "_44389_",
    "_44390_",
    "_44394_",
    "_44395_",
    "_44399_",
    "_44400_",
    "_44432_",
    "_44433_",
    "_44434_",
    "_44435_",
    "_44436_",
    "_44437_",
    "_44438_",
    "_44439_",
    "cauca_slice",
    "entry_aborted*0*_reg",
    "entry_aborted*1*_reg",
    "entry_aborted*2*_reg",
    "entry_aborted*3*_reg",
    "entry_aborted*4*_reg",
    "entry_aborted*5*_reg",
    "entry_aborted*6*_reg",
    "entry_aborted*7*_reg",
    "entry_aborted*8*_reg",
    "entry_aborted*9*_reg",
    "entry_aborted*10*_reg",
    "entry_aborted*11*_reg",
    "entry_aborted*12*_reg",
    "entry_aborted*13*_reg",
    "entry_aborted*14*_reg",
    "entry_aborted*15*_reg",
    "gate_delay_225809",
    "place3374",
    "place3376",
    "place3406",
    "place3425",
    "place3485",
    "place3486",
    "place3487",
    "place3488",
    "place3489",
    "place3490",
    "place3559",
    "place3560",
    "place3561",
    "place3562",
    "place3563",
    "place3564",
    "place3565",
    "place3566",
    "place3567",
    "place3592",
    "place3593",
    "place3594",
    "place3595",
    "place3597",
    "place3646",
    "place3980",
    "place3981",
    "place4006",
    "place4023",
    "place4094",
    "place4096",
    "place4922",
    "place4923",
    "rebuffer5891",
    "rebuffer5892",
    "u_fill_engine.aborted_reg",
    "u_install.port_last_reg",
    "u_install.read_last_reg",
    "u_install.u_port.g_entry*0*.u_gate.u_icg_copy16",
    "u_miss_table.entry_fill_done*0*_reg",
    "u_miss_table.entry_fill_done*1*_reg",
    "u_miss_table.entry_fill_done*2*_reg",
    "u_miss_table.entry_fill_done*3*_reg",
    "u_miss_table.entry_fill_done*4*_reg",
    "u_miss_table.entry_fill_done*5*_reg",
    "u_miss_table.entry_fill_done*6*_reg",
    "u_miss_table.entry_fill_done*7*_reg",
    "u_miss_table.entry_fill_done*8*_reg",
    "u_miss_table.entry_fill_done*9*_reg",
    "u_miss_table.entry_fill_done*10*_reg",
    "u_miss_table.entry_fill_done*11*_reg",
    "u_miss_table.entry_fill_done*12*_reg",
    "u_miss_table.entry_fill_done*13*_reg",
    "u_miss_table.entry_fill_done*14*_reg",
    "u_miss_table.entry_fill_done*15*_reg",
    "u_response.read_first_reg",
    "u_response.replay_held*24*_reg",
    "_25052_",
    "_25136_",
    "_25138_",
    "_25142_",
    "_25164_",
    "_25166_",
    "_25192_",
    "_25275_",
    "_25289_",
    "_25304_",
    "_25310_",
    "_25331_",
    "_25357_",
    "_25358_",
    "_25360_",
    "_25361_",
    "_25366_",
    "_25375_",
    "_25398_",
    "_25465_",
    "_26797_",
    "_26850_",
    "_26855_",
    "_27302_",
    "_27303_",
    "_27307_",
    "_27308_",
    "_27317_",
    "_27320_",
    "_27321_",
    "_27327_",
    "_27350_",
    "_27356_",
    "_27359_",
    "_27368_",
    "_27394_",
    "_27409_",
    "_27417_",
    "_27432_",
    "_27530_",
    "_27532_",
    "_27596_",
    "_27614_",
    "_27719_",
    "_27743_",
    "_27836_",
    "_27888_",
    "_27997_",
    "_28008_",
    "_28058_",
    "_28086_",
    "_28120_",
    "_28153_",
    "_28275_",
    "_28992_",
    "_30499_",
    "_30500_",
    "_30636_",
    "_32771_",
    "_32796_",
    "_32893_",
    "_32895_",
    "_33217_",
    "_33933_",
    "_37013_",
    "_38498_",
    "_38851_",
    "_38853_",
    "_38861_",
    "_38881_",
    "_38902_",
    "_38923_",
    "_38980_",
    "_38999_",
    "_43702_",
    "_43710_",
    "_43739_",
    "_44320_",
    "fanout1174",
    "fanout1177",
    "fanout1178",
    "fanout1207",
    "fanout1210",
    "fanout1224",
    "fanout1261",
    "fanout1271",
    "fanout1275",
    "fanout1315",
    "fanout1318",
    "fanout1339",
    "fanout1341",
    "fanout1344",
    "fanout1345",
    "fanout1348",
    "fanout1353",
    "fanout1361",
    "fanout1362",
    "fanout1365",
    "fanout1369",
    "fanout6445",
    "fanout6447",
    "fanout6449",
    "fanout6454",
    "fanout6456",
    "fanout6458",
    "fanout6462",
    "fanout6464",
    "fanout6470",
    "place3576",
    "place3577",
    "place3721",
    "place4103",
    "place4122",
    "place4123",
    "place4124",
    "place4128",
    "place4712",
    "place4715",
    "place4717",
    "place4933",
    "place4984",
    "place4985",
    "rebuffer5782",
    "u_response.lane_first_reg",
]
