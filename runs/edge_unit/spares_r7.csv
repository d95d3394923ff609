group,x_um,y_um,cells,flops,unit
spare_001,77.2,74.6,16,2,u_setup
spare_002,224.3,77.2,16,2,u_setup
spare_003,372.2,74.6,16,2,u_setup
spare_004,521.6,77.7,16,2,u_accumulator
spare_005,669.1,76.8,16,2,u_accumulator
spare_006,816.8,77.9,16,2,u_accumulator
spare_007,964.8,76.8,16,2,u_accumulator
spare_008,1112.7,77.5,16,2,u_accumulator
spare_009,76.7,221.3,16,2,u_setup
spare_010,225.1,223.9,16,2,u_setup
spare_011,372.2,221.5,16,2,u_setup
spare_012,521.6,224.2,16,2,u_accumulator
spare_013,669.3,224.2,16,2,u_accumulator
spare_014,816.8,224.7,16,2,u_accumulator
spare_015,963.8,224.2,16,2,u_accumulator
spare_016,1112.6,224.6,16,2,u_accumulator
spare_017,77.2,374.2,16,2,u_setup
spare_018,224.8,371.1,16,2,u_setup
spare_019,372.7,374.3,16,2,u_setup
spare_020,521.9,371.3,16,2,u_setup
spare_021,669.3,371.5,16,2,u_accumulator
spare_022,816.0,371.1,16,2,u_accumulator
spare_023,964.5,372.6,16,2,u_accumulator
spare_024,1112.6,371.1,16,2,u_accumulator
spare_025,77.2,521.1,16,2,u_setup
spare_026,224.1,518.5,16,2,u_setup
spare_027,371.9,521.7,16,2,u_setup
spare_028,520.8,517.8,16,2,u_finish
spare_029,668.9,518.8,16,2,u_accumulator
spare_030,816.0,518.0,16,2,u_accumulator
spare_031,963.9,519.4,16,2,u_accumulator
spare_032,1112.7,518.2,16,2,u_accumulator
