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
    "place4922",
    "place4923",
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
    "_25065_",
    "_25136_",
    "_25138_",
    "_25142_",
    "_25218_",
    "_25219_",
    "_25237_",
    "_25331_",
    "_25465_",
    "_26850_",
    "_26855_",
    "_26859_",
    "_28992_",
    "_30499_",
    "_30636_",
    "_32796_",
    "_32893_",
    "_32895_",
    "_33217_",
    "_33933_",
    "_38857_",
    "_38861_",
    "_38881_",
    "_38902_",
    "_38903_",
    "_38923_",
    "_38961_",
    "_38980_",
    "_38999_",
    "_43739_",
    "_44320_",
    "fanout1174",
    "fanout1177",
    "fanout1178",
    "fanout1182",
    "fanout1207",
    "fanout1210",
    "fanout1224",
    "fanout1271",
    "fanout1275",
    "fanout1315",
    "fanout1318",
    "fanout1339",
    "fanout1341",
    "fanout1344",
    "fanout1345",
    "fanout1346",
    "fanout1348",
    "fanout1362",
    "fanout1369",
    "fanout6445",
    "fanout6447",
    "fanout6454",
    "fanout6456",
    "fanout6458",
    "fanout6462",
    "fanout6464",
    "fanout6470",
    "place3383",
    "place4484",
    "place4497",
    "place4555",
    "place5173",
    "place5174",
    "u_response.lane_first_reg",
]
