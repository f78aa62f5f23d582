# ==============================================================================
# cauca_slice_eco_removed.toml : start cells that the ECO stage removes or moves
# ==============================================================================
# Written by make eco-frozen-except from build/cauca_slice_eco/reports/eco_change.txt
[frozen]
except = [
    "_29001_",
    "_29003_",
    "_29533_",
    "_30978_",
    "_30980_",
    "_31457_",
    "_36049_",
    "_36053_",
    "_36054_",
    "_36057_",
    "_36058_",
    "_36060_",
    "_36061_",
    "_36063_",
    "_36064_",
    "_36066_",
    "_36067_",
    "_36068_",
    "_36070_",
    "_36071_",
    "_36074_",
    "_36075_",
    "_36076_",
    "_36077_",
    "_36080_",
    "_36081_",
    "_36082_",
    "_36083_",
    "_36084_",
    "_36085_",
    "_36086_",
    "_36087_",
    "_36089_",
    "_36090_",
    "_36091_",
    "_36092_",
    "_36093_",
    "_36094_",
    "_36095_",
    "_36096_",
    "_36097_",
    "_36098_",
    "_36099_",
    "_36101_",
    "_36102_",
    "_36103_",
    "_36104_",
    "_36107_",
    "_36108_",
    "_36109_",
    "_36110_",
    "_36111_",
    "_36112_",
    "_36113_",
    "_36114_",
    "_36117_",
    "_36118_",
    "_36119_",
    "_36120_",
    "_36121_",
    "_36122_",
    "_36123_",
    "_36124_",
    "_36125_",
    "_36126_",
    "_36127_",
    "_36128_",
    "_36129_",
    "_36131_",
    "_36132_",
    "_36133_",
    "_36134_",
    "_36135_",
    "_36139_",
    "_36140_",
    "_36141_",
    "_36142_",
    "_36144_",
    "_36145_",
    "_36146_",
    "_36148_",
    "_36149_",
    "_36150_",
    "_36152_",
    "_36153_",
    "_36154_",
    "_36155_",
    "_36159_",
    "_36160_",
    "_36161_",
    "_36162_",
    "_36163_",
    "_36165_",
    "_36167_",
    "_36168_",
    "_36169_",
    "_36170_",
    "_36171_",
    "_36172_",
    "_36174_",
    "_36175_",
    "_36176_",
    "_36179_",
    "_36180_",
    "_36181_",
    "_36182_",
    "_36183_",
    "_36184_",
    "_36185_",
    "_36186_",
    "_36188_",
    "_36189_",
    "_36190_",
    "_36193_",
    "_36194_",
    "_36195_",
    "_36197_",
    "_36198_",
    "_36199_",
    "_36202_",
    "_36203_",
    "_36204_",
    "_36206_",
    "_36207_",
    "_36208_",
    "_36209_",
    "_36210_",
    "_36211_",
    "_36212_",
    "_36213_",
    "_36214_",
    "_36216_",
    "_36217_",
    "_36219_",
    "_36220_",
    "_36221_",
    "_36222_",
    "_36226_",
    "_36227_",
    "_36228_",
    "_36229_",
    "_36230_",
    "_36232_",
    "_36233_",
    "_36234_",
    "_36235_",
    "_36236_",
    "_36238_",
    "_36239_",
    "_36240_",
    "_36241_",
    "_36242_",
    "_36243_",
    "_36244_",
    "_36246_",
    "_36247_",
    "_36248_",
    "_36249_",
    "_36250_",
    "_36251_",
    "_36252_",
    "_36254_",
    "_36255_",
    "_36257_",
    "_36258_",
    "_36259_",
    "_36260_",
    "_36261_",
    "_36262_",
    "_36263_",
    "_36264_",
    "_36265_",
    "_36266_",
    "_36267_",
    "_36268_",
    "_36360_",
    "_36362_",
    "_36363_",
    "_36365_",
    "_36367_",
    "_36368_",
    "_36371_",
    "_36372_",
    "_36373_",
    "_36375_",
    "_36376_",
    "_36377_",
    "_36378_",
    "_36379_",
    "_38949_",
    "_38950_",
    "_38951_",
    "_38952_",
    "_38954_",
    "_38958_",
    "_38959_",
    "_38961_",
    "_38962_",
    "_38963_",
    "_38964_",
    "_38971_",
    "_38972_",
    "_38973_",
    "_38974_",
    "_38976_",
    "_38977_",
    "_38978_",
    "_38979_",
    "_38984_",
    "_38985_",
    "_38986_",
    "_38997_",
    "_38998_",
    "_38999_",
    "_39001_",
    "_39002_",
    "_39007_",
    "_39009_",
    "_39010_",
    "_39011_",
    "_39013_",
    "_39020_",
    "_39036_",
    "_39038_",
    "_39039_",
    "_39040_",
    "_39046_",
    "_39047_",
    "_39049_",
    "_39050_",
    "_41227_",
    "_41228_",
    "_41231_",
    "_41232_",
    "_41235_",
    "_41236_",
    "_41379_",
    "_41380_",
    "_41381_",
    "_41382_",
    "_41383_",
    "_41415_",
    "_41416_",
    "_41613_",
    "_41614_",
    "_41616_",
    "_41617_",
    "_41618_",
    "_41619_",
    "_41620_",
    "_41622_",
    "_41623_",
    "_41624_",
    "_41626_",
    "_41627_",
    "_41628_",
    "_41629_",
    "_41630_",
    "_41631_",
    "_41632_",
    "_41633_",
    "_41634_",
    "_41635_",
    "_41638_",
    "_41639_",
    "_41640_",
    "_41646_",
    "_41647_",
    "_41725_",
    "_41803_",
    "_41804_",
    "_41805_",
    "_41944_",
    "_41945_",
    "_41966_",
    "_41968_",
    "_41969_",
    "_41970_",
    "_42005_",
    "_42006_",
    "_42007_",
    "_42008_",
    "_42009_",
    "_42010_",
    "_42011_",
    "_42012_",
    "_42014_",
    "_42015_",
    "_42017_",
    "_42018_",
    "_42024_",
    "_42025_",
    "_42026_",
    "_42027_",
    "_42028_",
    "_42029_",
    "_42030_",
    "_42031_",
    "_42032_",
    "_42036_",
    "_42065_",
    "_42066_",
    "_42067_",
    "_42068_",
    "_42069_",
    "_42070_",
    "_42071_",
    "_42072_",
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
    "place3060",
    "place3081",
    "place3093",
    "place3094",
    "place3095",
    "place3096",
    "place3097",
    "place3098",
    "place3099",
    "place3100",
    "place3101",
    "place3137",
    "place3138",
    "place3139",
    "place3140",
    "place3196",
    "place3197",
    "place3198",
    "place3199",
    "place3218",
    "place3250",
    "place3252",
    "place3253",
    "place3254",
    "place3255",
    "place3271",
    "place3282",
    "place4425",
    "place4426",
    "place4638",
    "rebuffer5807",
    "u_fill_engine.aborted_reg",
    "u_install.port_last_reg",
    "u_install.read_last_reg",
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
    "_22257_",
    "_22350_",
    "_22357_",
    "_23317_",
    "_24132_",
    "_24137_",
    "_25292_",
    "_25356_",
    "_25422_",
    "_25442_",
    "_25874_",
    "_25890_",
    "_25895_",
    "_25900_",
    "_25904_",
    "_25908_",
    "_25913_",
    "_25914_",
    "_25945_",
    "_25949_",
    "_25952_",
    "_25957_",
    "_25961_",
    "_25962_",
    "_25965_",
    "_25970_",
    "_26156_",
    "_26185_",
    "_26382_",
    "_26553_",
    "_26561_",
    "_27607_",
    "_29178_",
    "_31279_",
    "_31559_",
    "_31578_",
    "_31691_",
    "_35594_",
    "_36048_",
    "_36056_",
    "_36583_",
    "_36585_",
    "_36588_",
    "_36634_",
    "_36670_",
    "_37100_",
    "_41388_",
    "_41407_",
    "fanout1110",
    "fanout1135",
    "fanout1173",
    "fanout1188",
    "fanout1220",
    "fanout1256",
    "fanout1269",
    "fanout1270",
    "fanout1285",
    "fanout1290",
    "fanout1292",
    "fanout1297",
    "fanout1298",
    "fanout1301",
    "fanout1302",
    "fanout1306",
    "fanout1328",
    "fanout1332",
    "fanout1340",
    "fanout5748",
    "fanout5749",
    "fanout5751",
    "fanout5756",
    "fanout5757",
    "fanout5758",
    "fanout5765",
    "fanout5777",
    "place3088",
    "place3216",
    "place3257",
    "place3276",
    "place3359",
    "place3410",
    "place3508",
    "place3514",
    "place3516",
    "place3519",
    "place3525",
    "place3528",
    "place3541",
    "place3546",
    "place3643",
    "place3712",
    "place3721",
    "place3726",
    "place3732",
    "place3849",
    "place4213",
    "place4216",
    "place4452",
    "place4509",
    "place4510",
    "place4511",
    "place4513",
    "place4514",
    "place4518",
    "place4694",
    "rebuffer5366",
    "u_response.lane_first_reg",
]
