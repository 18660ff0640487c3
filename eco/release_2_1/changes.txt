# Release 2.1 training fix on the release 2.0 layout, written by eco/release_2_1/map_fix.py
connect _075901_/B net14917
net eco21_reference_term_n
connect spare_010_inv_0/A _029140_
connect spare_010_inv_0/Y eco21_reference_term_n
# lane 0
net eco21_lane_0_sync_n
connect spare_092_nand2/A u_training.frame_sync
connect spare_092_nand2/B u_training.sync_lanes[0]
connect spare_092_nand2/Y eco21_lane_0_sync_n
net eco21_lane_0_ready_d
connect spare_009_oai21/A1 eco21_lane_0_sync_n
connect spare_009_oai21/A2 eco21_lane_0_sync_n
connect spare_009_oai21/B1 net11441
connect spare_009_oai21/Y eco21_lane_0_ready_d
connect spare_001_flop/D eco21_lane_0_ready_d
net eco21_lane_0_ready_n
connect spare_010_inv_1/A scan_spare_001_flop
connect spare_010_inv_1/Y eco21_lane_0_ready_n
net eco21_reference_term_0
connect spare_010_mux2/A0 _029140_
connect spare_010_mux2/A1 eco21_lane_0_ready_n
connect spare_010_mux2/S eco21_lane_0_ready_n
connect spare_010_mux2/X eco21_reference_term_0
connect _086450_/A eco21_reference_term_0
# lane 1
net eco21_lane_1_sync_n
connect spare_092_oai21/A1 u_training.frame_sync
connect spare_092_oai21/A2 u_training.frame_sync
connect spare_092_oai21/B1 u_training.sync_lanes[1]
connect spare_092_oai21/Y eco21_lane_1_sync_n
net eco21_lane_1_ready_d
connect spare_009_aoi21/A1 eco21_lane_1_sync_n
connect spare_009_aoi21/A2 net11441
connect spare_009_aoi21/Y eco21_lane_1_ready_d
connect spare_092_flop/D eco21_lane_1_ready_d
net eco21_reference_term_1
connect spare_010_nand2/A eco21_reference_term_n
connect spare_010_nand2/B scan_spare_092_flop
connect spare_010_nand2/Y eco21_reference_term_1
connect _082200_/A eco21_reference_term_1
# lane 2
net eco21_lane_2_sync_n
connect spare_013_nand2/A net14917
connect spare_013_nand2/B u_training.sync_lanes[2]
connect spare_013_nand2/Y eco21_lane_2_sync_n
net eco21_lane_2_ready_d
connect spare_013_oai21/A1 eco21_lane_2_sync_n
connect spare_013_oai21/A2 eco21_lane_2_sync_n
connect spare_013_oai21/B1 net11484
connect spare_013_oai21/Y eco21_lane_2_ready_d
connect spare_013_flop/D eco21_lane_2_ready_d
net eco21_reference_term_2
connect spare_010_oai21/A1 eco21_reference_term_n
connect spare_010_oai21/A2 eco21_reference_term_n
connect spare_010_oai21/B1 scan_spare_013_flop
connect spare_010_oai21/Y eco21_reference_term_2
connect _084491_/A eco21_reference_term_2
# lane 3
net eco21_lane_3_sync_n
connect spare_013_aoi21/A1 net14917
connect spare_013_aoi21/A2 u_training.sync_lanes[3]
connect spare_013_aoi21/Y eco21_lane_3_sync_n
net eco21_lane_3_ready_d
connect spare_092_aoi21/A1 eco21_lane_3_sync_n
connect spare_092_aoi21/A2 net11482
connect spare_092_aoi21/Y eco21_lane_3_ready_d
connect spare_014_flop/D eco21_lane_3_ready_d
net eco21_reference_term_3
connect spare_010_aoi21/A1 eco21_reference_term_n
connect spare_010_aoi21/A2 scan_spare_014_flop
connect spare_010_aoi21/Y eco21_reference_term_3
connect _084525_/A eco21_reference_term_3
