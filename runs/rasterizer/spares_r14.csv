group,x_um,y_um,cells,flops,unit
spare_105,264.2,539.9,14,0,u_active_edge_table
spare_106,264.5,1989.3,14,0,u_edge_bucket
spare_107,1918.8,1361.4,14,0,u_active_edge_table
spare_108,846.1,915.5,14,0,u_active_edge_table
spare_109,33.2,634.9,14,0,u_active_edge_table
spare_110,3252.5,1326.6,14,0,u_phy_feeder
spare_111,264.3,823.6,14,0,u_active_edge_table
spare_112,1396.1,1257.2,14,0,u_active_edge_table
spare_113,83.8,961.3,14,0,u_active_edge_table
spare_114,1762.4,102.0,14,0,u_row_buffer
spare_115,3340.4,2109.2,14,0,u_row_buffer
spare_116,1551.0,1364.1,14,0,u_active_edge_table
spare_117,1060.0,17.5,14,0,u_active_edge_table
spare_118,2478.7,39.2,14,0,u_row_buffer
spare_119,1304.5,637.8,14,0,u_active_edge_table
spare_120,1048.1,398.5,14,0,u_active_edge_table
spare_121,2188.8,17.7,14,0,u_row_buffer
spare_122,1804.8,719.4,14,0,u_active_edge_table
spare_123,2821.7,640.4,14,0,u_row_buffer
spare_124,896.8,482.2,14,0,u_active_edge_table
spare_125,917.3,1878.2,14,0,u_edge_bucket
spare_127,2380.2,2019.4,14,0,u_row_buffer
spare_128,2803.0,2542.0,14,0,u_row_buffer
spare_129,3813.6,1072.8,14,0,u_row_buffer
spare_130,2331.3,748.8,14,0,u_row_buffer
spare_131,3061.9,1436.9,14,0,u_row_buffer
spare_047,3168.8,2073.8,14,0,u_row_buffer
spare_058,461.4,482.0,14,0,u_active_edge_table
spare_059,263.6,1708.2,14,0,u_edge_bucket
spare_104,3320.3,1924.2,14,0,u_row_buffer
spare_001,76.6,1535.3,16,2,u_stream_ingest
spare_002,98.3,1342.7,16,2,u_stream_ingest
spare_003,81.6,1437.7,16,2,u_stream_ingest
spare_004,223.9,1562.6,16,2,u_stream_ingest
spare_005,249.9,959.0,16,2,u_active_edge_table
spare_006,224.5,1323.1,16,2,u_stream_ingest
spare_007,214.4,1421.4,16,2,u_stream_ingest
spare_008,2618.3,1565.4,16,2,u_row_buffer
spare_009,2620.0,2147.4,16,2,u_row_buffer
spare_010,2922.0,1283.2,16,2,u_row_buffer
spare_011,3101.3,1285.4,16,2,u_row_buffer
spare_012,1001.5,1584.6,16,2,u_active_edge_table
spare_013,995.2,1720.7,16,2,u_edge_bucket
spare_014,1002.0,1285.4,16,2,u_active_edge_table
spare_015,996.9,1437.3,16,2,u_active_edge_table
spare_016,1074.7,1612.3,16,2,u_active_edge_table
spare_017,1149.4,1288.4,16,2,u_active_edge_table
spare_018,1137.9,1440.6,16,2,u_active_edge_table
spare_019,1333.4,1160.4,16,2,u_active_edge_table
spare_020,1277.5,1295.4,16,2,u_active_edge_table
spare_021,1294.7,1426.1,16,2,u_active_edge_table
spare_103,1383.5,368.4,14,0,u_active_edge_table
spare_102,858.6,1445.5,14,0,u_stream_ingest
spare_101,3351.9,1005.0,14,0,u_row_buffer
spare_100,1354.7,771.1,14,0,u_active_edge_table
spare_099,1201.2,518.0,14,0,u_active_edge_table
spare_098,970.9,833.3,14,0,u_active_edge_table
spare_097,2607.8,566.7,14,0,u_row_buffer
spare_096,1397.7,199.9,14,0,u_active_edge_table
spare_095,2401.9,1382.9,14,0,u_row_buffer
spare_094,1397.5,1524.9,14,0,u_active_edge_table
spare_091,1117.8,572.6,14,0,u_active_edge_table
spare_077,1229.8,1984.0,14,0,u_active_edge_table
spare_076,3347.0,746.3,14,0,u_row_buffer
spare_078,2762.2,2111.3,14,0,u_row_buffer
spare_079,1397.9,672.8,14,0,u_active_edge_table
spare_075,263.0,1131.5,14,0,u_active_edge_table
spare_074,2610.6,831.0,14,0,u_row_buffer
spare_069,566.3,1448.0,14,0,u_active_edge_table
spare_067,1228.7,1203.2,14,0,u_active_edge_table
spare_066,1044.1,1894.5,14,0,u_edge_bucket
spare_065,1111.3,839.1,14,0,u_active_edge_table
spare_064,3438.9,1143.6,14,0,u_row_buffer
spare_062,3350.7,1616.7,14,0,u_row_buffer
spare_061,1405.0,15.2,14,0,u_active_edge_table
spare_060,1326.3,2829.2,14,0,u_phy_feeder
spare_057,3164.1,1905.6,14,0,u_row_buffer
spare_055,969.9,2218.2,14,0,u_edge_bucket
spare_054,3664.7,1035.0,14,0,u_row_buffer
spare_053,1045.8,985.8,14,0,u_active_edge_table
spare_052,2823.2,768.2,14,0,u_row_buffer
spare_051,435.8,1415.6,14,0,u_active_edge_table
spare_050,1397.8,956.9,14,0,u_active_edge_table
spare_048,2939.0,2541.5,14,0,u_row_buffer
spare_086,2761.9,199.3,14,0,u_row_buffer
spare_084,3352.6,2326.6,14,0,u_row_buffer
spare_082,1185.6,1669.3,14,0,u_active_edge_table
spare_126,970.6,1065.1,14,0,u_active_edge_table
spare_093,2640.8,218.8,14,0,u_row_buffer
spare_092,3525.3,1040.2,14,0,u_row_buffer
spare_090,1339.3,2571.8,14,0,u_phy_feeder
spare_081,478.0,2362.3,14,0,u_edge_bucket
spare_080,1397.2,2149.0,14,0,u_phy_feeder
spare_085,821.3,2362.5,14,0,u_edge_bucket
spare_083,379.5,1932.2,14,0,u_edge_bucket
spare_089,2644.6,2311.8,14,0,u_row_buffer
spare_087,3001.1,675.7,14,0,u_row_buffer
spare_088,3703.6,1154.4,14,0,u_row_buffer
spare_073,2762.2,1477.5,14,0,u_row_buffer
spare_072,494.2,928.7,14,0,u_active_edge_table
spare_071,3167.0,2541.6,14,0,u_row_buffer
spare_070,1397.6,1834.6,14,0,u_phy_feeder
spare_068,2644.9,1731.3,14,0,u_row_buffer
spare_063,2579.1,110.2,14,0,u_row_buffer
spare_056,1338.3,2411.1,14,0,u_phy_feeder
spare_049,2846.3,1976.1,14,0,u_row_buffer
spare_046,3157.7,752.3,14,0,u_row_buffer
spare_045,567.2,1878.0,14,0,u_edge_bucket
spare_044,2610.2,2596.0,14,0,u_row_buffer
spare_043,3164.6,1476.2,14,0,u_row_buffer
spare_042,2653.4,1328.5,14,0,u_row_buffer
spare_041,2641.5,675.3,14,0,u_row_buffer
spare_040,2625.3,1928.9,14,0,u_row_buffer
spare_039,706.0,961.1,14,0,u_active_edge_table
spare_038,2982.2,836.0,14,0,u_row_buffer
spare_037,2964.7,2111.1,14,0,u_row_buffer
spare_036,1403.7,1366.0,14,0,u_active_edge_table
spare_035,971.3,1992.6,14,0,u_edge_bucket
spare_034,765.6,1394.6,14,0,u_active_edge_table
spare_033,663.2,2363.1,14,0,u_edge_bucket
spare_032,3003.1,1905.0,14,0,u_row_buffer
spare_031,1409.6,2002.7,14,0,u_phy_feeder
spare_030,915.8,966.6,14,0,u_active_edge_table
spare_029,185.0,1665.6,14,0,u_stream_ingest
spare_028,812.0,1883.4,14,0,u_edge_bucket
spare_027,2962.8,1476.0,14,0,u_row_buffer
spare_026,2643.4,349.3,14,0,u_row_buffer
spare_025,2631.3,1070.1,14,0,u_row_buffer
spare_024,3324.3,1269.1,14,0,u_phy_feeder
spare_023,1282.1,1573.7,14,0,u_phy_feeder
spare_022,1042.2,1132.3,14,0,u_active_edge_table
