# Written by scripts/stage_slack.py from the endpoint slack reports of make signoff at 3761d13 (run 012); setup slack at SS in ps
endpoint,place,cts,grt,final
u_mem_if.head_addr[4]$_DFFE_PP_/D,53.1,56.6,9.6,10.6
head_data[44]$_DFFE_PP_/D,60.8,49.7,24.3,12.4
u_databuf.g_macro[0].data[20]$_DFF_P_/D,105.3,90.7,57.1,14.5
head_data[284]$_DFFE_PP_/D,80.6,66.3,23.9,14.6
u_snoop.head_addr[18]$_DFFE_PP_/D,91.8,49.5,7.1,14.7
u_tracker.g_entry[30].u_entry.targets[1]$_SDFFE_PP0P_/D,103.3,55.3,14.8,16.3
u_snoop.head_addr[14]$_DFFE_PP_/D,97.5,55.6,13.3,17.5
u_databuf.g_macro[0].data[11]$_DFF_P_/D,96.5,83.1,48.6,18.2
u_databuf.g_macro[0].data[22]$_DFF_P_/D,97.6,84.7,51.0,18.3
u_tracker.g_entry[9].u_entry.write_data_sent$_SDFFE_PP0P_/D,96.8,48.8,58.6,21.5
head_data[600]$_DFFE_PP_/D,119.1,76.2,44.4,22.2
u_tracker.g_entry[25].u_entry.targets[1]$_SDFFE_PP0P_/D,103.9,56.5,12.7,22.6
head_data[593]$_DFFE_PP_/D,120.8,78.1,48.3,22.7
u_tracker.g_entry[26].u_entry.targets[1]$_SDFFE_PP0P_/D,102.4,56.5,16.7,23.6
head_data[602]$_DFFE_PP_/D,120.5,76.2,46.1,23.9
u_databuf.g_macro[0].data[39]$_DFF_P_/D,102.1,88.7,57.3,24.0
u_tracker.g_entry[1].u_entry.write_data_sent$_SDFFE_PP0P_/D,98.0,51.4,60.5,24.0
mesh_rsp_data[165]$_DFFE_PP_/D,65.6,44.3,43.4,24.2
head_data[323]$_DFFE_PP_/D,93.3,64.4,35.7,24.4
u_tracker.g_entry[27].u_entry.targets[1]$_SDFFE_PP0P_/D,103.0,57.7,17.7,24.6
u_databuf.g_macro[0].data[17]$_DFF_P_/D,104.4,89.5,56.1,25.2
u_databuf.g_macro[0].data[12]$_DFF_P_/D,102.9,89.5,54.5,25.2
u_mem_if.u_queue.storage[170]$_DFF_P_/D,67.0,50.0,14.7,25.8
head_data[696]$_DFFE_PP_/D,129.6,88.4,47.4,25.8
u_databuf.g_macro[0].data[25]$_DFF_P_/D,105.2,89.2,58.8,26.2
u_mem_if.head_addr[22]$_DFFE_PP_/D,58.5,51.0,29.5,26.4
u_databuf.g_macro[0].data[38]$_DFF_P_/D,105.0,90.6,58.0,26.7
u_mem_if.u_queue.storage[99]$_DFF_P_/D,58.9,42.7,21.2,26.9
u_mem_if.u_queue.storage[168]$_DFF_P_/D,66.7,50.6,15.3,27.1
u_databuf.g_macro[0].data[31]$_DFF_P_/D,107.4,92.6,60.2,27.3
u_databuf.g_macro[0].data[64]$_DFF_P_/D,104.8,91.2,59.7,27.3
u_mem_if.u_queue.storage[169]$_DFF_P_/D,66.5,50.5,16.1,27.4
u_databuf.g_macro[0].data[26]$_DFF_P_/D,104.8,90.3,56.8,27.4
u_mem_if.u_queue.storage[171]$_DFF_P_/D,66.7,49.9,16.6,27.5
u_mem_if.u_queue.storage[120]$_DFF_P_/D,63.1,47.2,16.9,27.7
u_mem_if.u_queue.storage[123]$_DFF_P_/D,63.3,47.4,17.5,27.8
u_mem_if.head_addr[33]$_DFFE_PP_/D,50.6,63.7,31.1,27.9
u_tracker.g_entry[28].u_entry.targets[1]$_SDFFE_PP0P_/D,104.3,55.2,17.5,28.0
u_mem_if.u_queue.storage[124]$_DFF_P_/D,63.3,47.4,17.2,28.0
u_mem_if.head_addr[27]$_DFFE_PP_/D,59.7,56.8,31.0,28.3
u_tracker.g_entry[5].u_entry.write_data_sent$_SDFFE_PP0P_/D,101.0,53.5,63.9,28.5
u_databuf.g_macro[0].data[13]$_DFF_P_/D,107.3,92.2,61.0,28.7
u_tracker.g_entry[30].u_entry.targets[0]$_SDFFE_PP0P_/D,107.5,60.1,20.6,29.1
u_tracker.g_entry[24].u_entry.targets[1]$_SDFFE_PP0P_/D,103.6,55.5,17.3,29.2
mesh_rsp_data[254]$_DFFE_PP_/D,106.3,101.9,33.6,29.7
head_data[694]$_DFFE_PP_/D,130.1,89.6,49.1,29.7
u_tracker.g_entry[25].u_entry.targets[0]$_SDFFE_PP0P_/D,106.8,61.2,25.5,29.9
u_tracker.g_entry[27].u_entry.targets[0]$_SDFFE_PP0P_/D,107.8,60.9,24.0,30.0
u_tracker.g_entry[29].u_entry.targets[1]$_SDFFE_PP0P_/D,104.5,56.5,18.9,30.0
head_data[684]$_DFFE_PP_/D,128.6,88.7,48.8,30.0
u_tracker.g_entry[14].u_entry.u_payload_gate.u_icg/ENA,107.3,58.8,32.5,30.0
u_tracker.g_entry[13].u_entry.write_data_sent$_SDFFE_PP0P_/D,102.0,56.2,66.4,30.0
u_mem_if.u_queue.storage[172]$_DFF_P_/D,67.0,51.1,20.0,30.0
mesh_rsp_data[251]$_DFFE_PP_/D,126.9,103.0,38.5,30.2
head_data[572]$_DFFE_PP_/D,124.3,83.3,48.8,30.2
u_databuf.g_macro[0].data[29]$_DFF_P_/D,112.0,98.2,73.5,30.4
u_tracker.g_entry[19].u_entry.targets[1]$_SDFFE_PP0P_/D,106.9,58.8,22.1,30.4
head_data[76]$_DFFE_PP_/D,73.3,47.6,32.9,30.5
u_tracker.g_entry[25].u_entry.u_payload_gate.u_icg/ENA,110.5,73.4,43.2,30.6
u_combiner.g_data[1].u_skid.spare_data[32]$_DFFE_PP_/D,158.3,105.2,84.7,30.6
u_tracker.g_entry[21].u_entry.targets[1]$_SDFFE_PP0P_/D,106.3,59.2,21.9,30.8
head_data[579]$_DFFE_PP_/D,127.6,86.4,53.3,31.0
mesh_rsp_data[154]$_DFFE_PP_/D,59.5,41.0,38.8,31.1
u_tracker.g_entry[20].u_entry.targets[1]$_SDFFE_PP0P_/D,108.7,58.5,19.6,31.3
mesh_rsp_tag[12]$_DFFE_PP_/D,76.5,66.5,26.1,31.3
u_tracker.g_entry[22].u_entry.targets[1]$_SDFFE_PP0P_/D,104.2,54.6,20.0,31.4
u_databuf.g_macro[0].data[27]$_DFF_P_/D,106.4,92.2,65.1,31.6
u_combiner.g_data[1].u_skid.spare_data[46]$_DFFE_PP_/D,158.8,105.3,86.7,31.6
u_databuf.g_macro[0].data[28]$_DFF_P_/D,107.8,93.5,62.9,31.6
mesh_rsp_tag[11]$_DFFE_PP_/D,73.0,62.3,26.2,31.7
u_combiner.g_data[1].u_skid.spare_data[92]$_DFFE_PP_/D,159.6,104.5,84.1,32.0
u_tracker.g_entry[23].u_entry.targets[1]$_SDFFE_PP0P_/D,105.0,56.8,20.6,32.0
mesh_rsp_data[174]$_DFFE_PP_/D,72.3,51.2,49.4,32.0
mesh_rsp_data[250]$_DFFE_PP_/D,125.0,98.2,31.4,32.0
u_tracker.g_entry[16].u_entry.targets[1]$_SDFFE_PP0P_/D,109.3,59.3,20.0,32.2
u_tracker.g_entry[26].u_entry.targets[0]$_SDFFE_PP0P_/D,107.9,62.0,24.9,32.3
mesh_rsp_data[249]$_DFFE_PP_/D,133.0,109.2,45.2,32.5
mesh_rsp_tag[17]$_DFFE_PP_/D,72.7,63.3,22.8,32.6
u_databuf.g_macro[0].data[15]$_DFF_P_/D,108.2,93.8,62.1,32.7
u_snoop.u_queue.storage[205]$_DFF_P_/D,91.2,52.4,39.5,32.7
head_data[298]$_DFFE_PP_/D,80.1,64.3,45.6,32.7
u_snoop.u_queue.storage[106]$_DFF_P_/D,91.8,53.0,39.4,32.8
mesh_rsp_tag[27]$_DFFE_PP_/D,68.1,58.7,22.6,32.9
u_combiner.g_data[1].u_skid.spare_data[45]$_DFFE_PP_/D,158.3,104.9,84.0,33.1
u_tracker.g_entry[21].u_entry.targets[0]$_SDFFE_PP0P_/D,109.7,61.3,23.6,33.2
u_combiner.g_data[1].u_skid.spare_data[23]$_DFFE_PP_/D,155.5,102.5,83.3,33.2
u_combiner.g_data[1].u_skid.spare_data[19]$_DFFE_PP_/D,158.1,104.8,87.1,33.3
u_databuf.g_macro[0].data[59]$_DFF_P_/D,109.6,95.5,69.7,33.4
u_tracker.g_entry[0].u_entry.write_data_sent$_SDFFE_PP0P_/D,91.8,43.2,52.0,33.7
head_data[613]$_DFFE_PP_/D,126.4,84.9,54.4,33.7
mesh_rsp_tag[20]$_DFFE_PP_/D,68.0,57.3,23.5,33.8
head_data[621]$_DFFE_PP_/D,126.7,85.5,54.4,33.8
u_tracker.g_entry[18].u_entry.targets[1]$_SDFFE_PP0P_/D,107.5,60.6,23.3,33.9
mesh_rsp_tag[28]$_DFFE_PP_/D,67.1,57.1,18.9,34.0
mesh_rsp_tag[25]$_DFFE_PP_/D,70.1,60.2,22.7,34.2
head_data[287]$_DFFE_PP_/D,86.7,71.5,40.4,34.7
u_tracker.g_entry[28].u_entry.targets[0]$_SDFFE_PP0P_/D,107.2,59.0,24.4,34.8
u_combiner.g_data[1].u_skid.spare_data[47]$_DFFE_PP_/D,156.9,103.7,82.3,34.8
u_databuf.g_macro[0].u_macro.u_macro/addr_in[1],58.5,40.0,32.2,34.8
u_databuf.g_macro[0].data[19]$_DFF_P_/D,107.9,93.7,65.4,34.9
head_data[296]$_DFFE_PP_/D,84.7,69.6,45.0,34.9
mesh_rsp_tag[24]$_DFFE_PP_/D,76.1,65.3,33.3,34.9
u_snoop.u_queue.storage[127]$_DFF_P_/D,91.4,52.5,43.5,35.1
u_mem_if.head_addr[6]$_DFFE_PP_/D,61.3,57.6,29.1,35.2
u_tracker.g_entry[29].u_entry.targets[0]$_SDFFE_PP0P_/D,108.3,60.2,26.2,35.3
head_data[294]$_DFFE_PP_/D,86.1,70.7,46.3,35.3
mesh_rsp_data[97]$_DFFE_PP_/D,63.2,42.6,47.8,35.3
mesh_rsp_tag[19]$_DFFE_PP_/D,87.7,67.9,18.4,35.4
u_tracker.g_entry[25].u_entry.targets[2]$_SDFFE_PP0P_/D,123.1,71.7,28.6,35.4
u_mem_if.head_addr[13]$_DFFE_PP_/D,62.6,56.6,27.1,35.5
head_data[580]$_DFFE_PP_/D,131.1,89.7,58.1,35.5
mesh_rsp_tag[21]$_DFFE_PP_/D,71.6,60.5,19.9,35.5
head_data[307]$_DFFE_PP_/D,84.9,69.2,44.6,35.6
mesh_rsp_data[252]$_DFFE_PP_/D,134.1,112.2,48.2,35.6
mesh_rsp_tag[8]$_DFFE_PP_/D,76.1,65.4,15.9,35.7
u_mem_if.head_addr[21]$_DFFE_PP_/D,66.9,57.7,23.6,35.7
mesh_rsp_data[184]$_DFFE_PP_/D,67.9,47.3,43.4,35.7
u_databuf.g_macro[0].data[30]$_DFF_P_/D,111.2,97.1,65.9,35.8
u_tracker.g_entry[24].u_entry.targets[0]$_SDFFE_PP0P_/D,108.7,60.5,24.2,35.9
u_tracker.g_entry[19].u_entry.targets[0]$_SDFFE_PP0P_/D,110.1,62.3,25.5,36.1
u_combiner.g_data[1].u_skid.spare_data[20]$_DFFE_PP_/D,156.0,103.2,81.3,36.1
u_databuf.g_macro[0].data[68]$_DFF_P_/D,111.0,96.3,68.1,36.3
u_tracker.g_entry[17].u_entry.targets[1]$_SDFFE_PP0P_/D,108.7,60.9,22.4,36.4
u_databuf.g_macro[0].data[60]$_DFF_P_/D,112.4,98.9,73.3,36.4
u_combiner.g_data[1].u_skid.spare_data[7]$_DFFE_PP_/D,158.6,105.6,91.2,36.5
u_combiner.g_data[1].u_skid.spare_data[29]$_DFFE_PP_/D,156.7,98.7,83.1,36.6
u_mem_if.u_queue.storage[49]$_DFF_P_/D,73.3,53.5,32.3,36.6
head_data[655]$_DFFE_PP_/D,135.8,92.3,57.6,36.7
u_mem_if.u_queue.storage[155]$_DFF_P_/D,68.6,52.3,28.9,36.7
u_snoop.u_queue.storage[139]$_DFF_P_/D,89.0,51.5,42.0,36.8
mesh_rsp_tag[14]$_DFFE_PP_/D,70.3,59.8,29.2,37.0
u_mem_if.u_queue.storage[52]$_DFF_P_/D,72.0,53.7,31.9,37.1
u_databuf.g_macro[0].data[70]$_DFF_P_/D,105.8,92.8,68.4,37.2
head_data[691]$_DFFE_PP_/D,131.6,90.8,54.2,37.3
u_snoop.head_item[6]$_DFFE_PP_/D,86.3,61.1,31.0,37.3
u_databuf.g_macro[1].u_macro.u_macro/addr_in[4],73.8,40.5,27.0,37.4
u_combiner.g_data[1].u_skid.spare_data[37]$_DFFE_PP_/D,155.2,102.5,79.5,37.5
u_tracker.g_entry[8].u_entry.write_data_sent$_SDFFE_PP0P_/D,94.8,46.5,56.3,37.7
u_tracker.g_entry[12].u_entry.write_data_sent$_SDFFE_PP0P_/D,96.2,48.6,56.0,37.8
u_databuf.g_macro[0].data[7]$_DFF_P_/D,97.0,79.9,54.5,37.8
head_data[310]$_DFFE_PP_/D,88.9,73.1,52.6,38.0
u_combiner.g_data[1].u_skid.spare_data[25]$_DFFE_PP_/D,145.4,94.8,60.1,38.0
head_data[321]$_DFFE_PP_/D,91.6,75.5,49.4,38.1
head_data[106]$_DFFE_PP_/D,68.4,46.7,37.0,38.1
u_databuf.g_macro[0].data[69]$_DFF_P_/D,109.4,96.2,70.3,38.4
u_snoop.u_queue.storage[281]$_DFF_P_/D,91.9,51.9,43.6,38.4
u_databuf.g_macro[0].data[73]$_DFF_P_/D,112.0,97.9,70.4,38.6
u_mem_if.u_queue.storage[9]$_DFF_P_/D,74.0,55.5,29.9,38.6
head_data[311]$_DFFE_PP_/D,84.9,68.7,35.1,38.6
u_mem_if.u_queue.storage[100]$_DFF_P_/D,70.3,54.3,32.2,38.7
u_combiner.g_data[1].u_skid.spare_data[24]$_DFFE_PP_/D,145.5,94.9,63.8,38.7
u_tracker.g_entry[30].u_entry.targets[2]$_SDFFE_PP0P_/D,121.4,73.3,31.0,38.7
u_tracker.g_entry[23].u_entry.targets[0]$_SDFFE_PP0P_/D,109.6,60.8,27.7,38.7
head_data[278]$_DFFE_PP_/D,88.6,74.2,39.8,38.8
u_combiner.g_data[1].u_skid.spare_data[11]$_DFFE_PP_/D,145.4,94.8,62.5,38.9
u_mem_if.u_queue.storage[48]$_DFF_P_/D,71.8,53.0,24.7,38.9
u_databuf.g_macro[0].data[51]$_DFF_P_/D,110.6,96.5,71.7,39.0
u_databuf.g_macro[0].data[18]$_DFF_P_/D,95.3,78.2,52.2,39.0
u_snoop.u_queue.storage[292]$_DFF_P_/D,93.1,53.3,39.6,39.0
mesh_rsp_data[245]$_DFFE_PP_/D,70.5,49.9,41.6,39.1
head_data[695]$_DFFE_PP_/D,119.7,79.4,55.7,39.2
u_combiner.g_data[1].u_skid.spare_data[33]$_DFFE_PP_/D,146.3,95.4,63.5,39.4
u_snoop.u_queue.storage[117]$_DFF_P_/D,90.4,51.4,35.1,39.4
u_mem_if.u_queue.storage[10]$_DFF_P_/D,74.4,55.8,29.5,39.5
u_combiner.g_data[1].u_skid.spare_data[10]$_DFFE_PP_/D,145.8,95.0,60.2,39.6
u_combiner.g_data[1].u_skid.spare_data[8]$_DFFE_PP_/D,147.2,95.0,62.1,39.6
u_tracker.g_entry[20].u_entry.targets[0]$_SDFFE_PP0P_/D,113.1,65.5,30.7,39.6
u_snoop.u_queue.storage[270]$_DFF_P_/D,93.3,53.6,41.4,39.6
u_combiner.g_data[1].u_skid.spare_data[27]$_DFFE_PP_/D,146.2,95.5,62.9,39.7
u_tracker.g_entry[4].u_entry.write_data_sent$_SDFFE_PP0P_/D,94.0,47.0,58.5,39.7
u_combiner.g_data[1].u_skid.spare_data[12]$_DFFE_PP_/D,147.4,95.8,65.3,39.8
u_combiner.g_data[1].u_skid.spare_data[43]$_DFFE_PP_/D,155.5,104.7,81.9,39.8
u_snoop.u_queue.storage[303]$_DFF_P_/D,93.1,53.1,42.2,39.8
u_mem_if.u_queue.storage[96]$_DFF_P_/D,72.0,56.0,34.6,39.8
u_tracker.g_entry[17].u_entry.targets[0]$_SDFFE_PP0P_/D,112.6,65.1,29.4,39.8
mesh_rsp_data[102]$_DFFE_PP_/D,131.1,109.8,60.4,40.0
u_combiner.g_data[1].u_skid.spare_data[22]$_DFFE_PP_/D,147.3,96.5,63.9,40.0
head_data[685]$_DFFE_PP_/D,128.8,87.7,62.2,40.1
u_mem_if.head_addr[25]$_DFFE_PP_/D,67.0,48.8,16.7,40.1
u_mem_if.u_queue.storage[158]$_DFF_P_/D,73.7,57.7,31.9,40.2
u_tracker.g_entry[1].u_entry.forward_socket[0]$_DFF_P_/D,86.9,44.9,45.8,40.3
head_data[271]$_DFFE_PP_/D,80.6,65.5,56.0,40.3
u_combiner.g_data[1].u_skid.spare_data[13]$_DFFE_PP_/D,146.2,94.9,63.4,40.4
u_databuf.g_macro[0].data[71]$_DFF_P_/D,108.2,94.2,68.2,40.4
u_tracker.g_entry[12].u_entry.targets[1]$_SDFFE_PP0P_/D,111.5,63.9,27.6,40.5
mesh_rsp_data[103]$_DFFE_PP_/D,125.4,105.4,60.5,40.5
u_snoop.head_addr[19]$_DFFE_PP_/D,120.8,78.9,38.0,40.5
head_data[675]$_DFFE_PP_/D,128.7,87.9,61.0,40.6
u_databuf.g_macro[0].u_macro.u_macro/addr_in[0],60.8,42.1,36.9,40.6
u_mem_if.u_queue.storage[98]$_DFF_P_/D,72.7,56.5,34.3,40.6
data_htid[0]$_DFFE_PP_/D,67.5,46.5,41.6,40.7
u_combiner.g_data[1].u_skid.spare_data[9]$_DFFE_PP_/D,164.6,104.0,85.3,40.7
u_combiner.g_data[1].u_skid.spare_data[17]$_DFFE_PP_/D,146.4,95.1,60.3,40.7
u_snoop.u_queue.storage[204]$_DFF_P_/D,91.7,51.0,42.1,40.7
head_data[664]$_DFFE_PP_/D,142.2,99.5,61.0,40.8
u_tracker.g_entry[22].u_entry.targets[0]$_SDFFE_PP0P_/D,110.2,61.4,29.0,40.8
u_snoop.u_queue.storage[183]$_DFF_P_/D,91.1,52.3,39.2,40.8
mesh_rsp_data[155]$_DFFE_PP_/D,82.7,62.7,55.6,40.8
u_hint.g_slot[0].u_slot_gate.u_icg/ENA,247.4,75.3,54.3,40.9
u_mem_if.u_queue.storage[74]$_DFF_P_/D,75.7,55.0,30.8,40.9
