group,x_um,y_um,cells,flops,unit
spare_088,264.4,1214.1,14,0,u_active_edge_table
spare_089,585.0,1878.2,14,0,u_edge_bucket
spare_090,2845.9,2541.8,14,0,u_row_buffer
spare_091,1271.8,458.3,14,0,u_active_edge_table
spare_092,2610.7,425.5,14,0,u_row_buffer
spare_093,3518.7,915.1,14,0,u_row_buffer
spare_094,2645.4,2291.8,14,0,u_row_buffer
spare_095,970.8,1093.8,14,0,u_active_edge_table
spare_096,817.2,915.1,14,0,u_active_edge_table
spare_097,1754.5,96.6,14,0,u_row_buffer
spare_098,1398.5,2596.4,14,0,u_band_sequencer
spare_099,264.0,795.8,14,0,u_active_edge_table
spare_100,1303.0,580.7,14,0,u_active_edge_table
spare_101,2609.7,795.4,14,0,u_row_buffer
spare_102,3401.6,1263.4,14,0,u_phy_feeder
spare_103,417.8,966.6,14,0,u_active_edge_table
spare_104,3127.5,834.3,14,0,u_row_buffer
spare_105,3183.0,1904.8,14,0,u_row_buffer
spare_106,264.2,539.9,14,0,u_active_edge_table
spare_107,264.5,1989.3,14,0,u_edge_bucket
spare_108,3350.2,1866.9,14,0,u_row_buffer
spare_109,26.5,814.6,14,0,u_active_edge_table
spare_110,75.9,1674.2,14,0,u_stream_ingest
spare_111,634.5,482.2,14,0,u_active_edge_table
spare_112,1193.0,980.6,14,0,u_active_edge_table
spare_113,1397.4,1899.9,14,0,u_band_sequencer
spare_114,969.8,813.5,14,0,u_active_edge_table
spare_115,2723.0,2014.2,14,0,u_row_buffer
spare_116,2770.6,746.4,14,0,u_row_buffer
spare_117,2641.6,1801.4,14,0,u_row_buffer
spare_118,1328.3,803.8,14,0,u_active_edge_table
spare_121,1275.0,1810.2,14,0,u_active_edge_table
spare_122,2192.3,17.7,14,0,u_row_buffer
spare_123,702.9,1448.0,14,0,u_active_edge_table
spare_124,1667.2,1382.1,14,0,u_active_edge_table
spare_125,3083.5,635.1,14,0,u_row_buffer
spare_126,3036.4,760.0,14,0,u_row_buffer
spare_127,1034.2,539.9,14,0,u_active_edge_table
spare_128,3661.4,1279.6,14,0,u_phy_feeder
spare_129,847.4,2362.1,14,0,u_edge_bucket
spare_130,2313.6,2018.8,14,0,u_row_buffer
spare_131,3840.9,1051.3,14,0,u_row_buffer
spare_132,2398.0,746.6,14,0,u_row_buffer
spare_133,2222.0,1382.7,14,0,u_row_buffer
spare_134,2539.0,2019.2,14,0,u_row_buffer
spare_135,1397.8,472.9,14,0,u_active_edge_table
spare_136,1397.8,1620.3,14,0,u_band_sequencer
spare_137,1843.7,719.2,14,0,u_active_edge_table
spare_138,1370.9,325.0,14,0,u_active_edge_table
spare_043,745.9,1879.1,14,0,u_edge_bucket
spare_087,2762.8,199.3,14,0,u_row_buffer
spare_001,85.7,1541.0,16,2,u_stream_ingest
spare_002,116.7,1342.2,16,2,u_stream_ingest
spare_003,85.3,1443.3,16,2,u_stream_ingest
spare_004,222.0,1562.0,16,2,u_stream_ingest
spare_005,252.9,950.8,16,2,u_active_edge_table
spare_006,219.2,1323.4,16,2,u_stream_ingest
spare_007,213.9,1432.2,16,2,u_stream_ingest
spare_008,2621.6,1573.5,16,2,u_row_buffer
spare_009,2618.0,2153.1,16,2,u_row_buffer
spare_010,2930.6,1288.1,16,2,u_row_buffer
spare_011,3094.9,1283.2,16,2,u_row_buffer
spare_012,3230.6,1997.7,16,2,u_row_buffer
spare_013,1005.3,1584.2,16,2,u_active_edge_table
spare_014,991.5,1720.7,16,2,u_active_edge_table
spare_015,1001.6,1290.5,16,2,u_active_edge_table
spare_016,996.7,1437.5,16,2,u_active_edge_table
spare_017,1086.3,1595.6,16,2,u_active_edge_table
spare_018,1139.8,1290.8,16,2,u_active_edge_table
spare_019,1125.2,1443.0,16,2,u_active_edge_table
spare_020,1338.0,1108.6,16,2,u_active_edge_table
spare_021,1271.3,1296.4,16,2,u_active_edge_table
spare_022,1287.0,1430.0,16,2,u_active_edge_table
spare_023,1371.3,1437.9,16,2,u_active_edge_table
spare_086,2398.7,1381.8,14,0,u_row_buffer
spare_085,3350.9,956.1,14,0,u_row_buffer
spare_084,3352.7,2323.9,14,0,u_row_buffer
spare_067,536.2,2364.8,14,0,u_edge_bucket
spare_068,1321.0,2829.2,14,0,u_band_sequencer
spare_069,500.3,912.4,14,0,u_active_edge_table
spare_071,2638.4,1148.8,14,0,u_row_buffer
spare_070,2582.5,17.5,14,0,u_row_buffer
spare_065,512.6,1932.2,14,0,u_edge_bucket
spare_064,2848.4,811.9,14,0,u_row_buffer
spare_061,3350.4,1652.4,14,0,u_row_buffer
spare_060,2775.3,2111.9,14,0,u_row_buffer
spare_059,1398.5,15.0,14,0,u_active_edge_table
spare_058,1397.8,1753.0,14,0,u_band_sequencer
spare_057,1018.2,1013.0,14,0,u_active_edge_table
spare_056,3199.9,1450.9,14,0,u_phy_feeder
spare_055,2985.1,2541.6,14,0,u_row_buffer
spare_054,3184.7,760.2,14,0,u_row_buffer
spare_053,1396.7,932.4,14,0,u_active_edge_table
spare_052,514.1,1393.8,14,0,u_active_edge_table
spare_051,2880.8,1943.2,14,0,u_row_buffer
spare_050,3647.7,1037.5,14,0,u_row_buffer
spare_049,2610.7,2574.3,14,0,u_row_buffer
spare_048,970.9,2073.8,14,0,u_edge_bucket
spare_047,2620.3,670.3,14,0,u_row_buffer
spare_046,1381.6,1236.0,14,0,u_active_edge_table
spare_045,1148.4,1736.3,14,0,u_active_edge_table
spare_042,1287.9,1576.0,14,0,u_band_sequencer
spare_120,3348.2,2114.6,14,0,u_row_buffer
spare_119,1166.3,792.7,14,0,u_active_edge_table
spare_077,1179.2,1151.9,14,0,u_active_edge_table
spare_072,263.8,1843.4,14,0,u_edge_bucket
spare_073,3125.5,2068.2,14,0,u_row_buffer
spare_076,2903.4,683.9,14,0,u_row_buffer
spare_075,1397.1,2172.5,14,0,u_band_sequencer
spare_074,1043.1,868.7,14,0,u_active_edge_table
spare_083,364.9,1447.4,14,0,u_edge_bucket
spare_078,1303.4,1984.0,14,0,u_active_edge_table
spare_081,2693.5,1453.6,14,0,u_row_buffer
spare_079,3194.3,2541.6,14,0,u_row_buffer
spare_080,1397.4,677.9,14,0,u_active_edge_table
spare_082,3346.7,724.7,14,0,u_row_buffer
spare_066,1305.2,2419.2,14,0,u_active_edge_table
spare_063,461.4,482.0,14,0,u_active_edge_table
spare_062,3355.5,1154.4,14,0,u_row_buffer
spare_044,2844.6,1477.3,14,0,u_row_buffer
spare_041,2640.8,1948.7,14,0,u_row_buffer
spare_040,698.5,939.6,14,0,u_active_edge_table
spare_039,3001.3,2110.5,14,0,u_row_buffer
spare_038,3042.4,1905.4,14,0,u_row_buffer
spare_037,806.8,1394.4,14,0,u_active_edge_table
spare_036,701.9,2362.3,14,0,u_edge_bucket
spare_035,2982.7,835.4,14,0,u_row_buffer
spare_034,1405.2,2028.3,14,0,u_band_sequencer
spare_033,2642.4,1309.1,14,0,u_row_buffer
spare_032,3023.7,1475.0,14,0,u_row_buffer
spare_031,915.4,966.8,14,0,u_active_edge_table
spare_030,2627.8,294.9,14,0,u_row_buffer
spare_029,2638.6,912.4,14,0,u_row_buffer
spare_028,882.1,1880.1,14,0,u_edge_bucket
spare_027,3303.6,1336.1,14,0,u_phy_feeder
spare_026,198.6,1693.2,14,0,u_stream_ingest
spare_025,1066.1,1137.9,14,0,u_active_edge_table
spare_024,1224.3,1646.8,14,0,u_band_sequencer
