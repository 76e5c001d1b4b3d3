# Written by scripts/stage_slack.py from the endpoint slack reports of run 011 (31f6019, repair stage from abe189d); setup slack at SS in ps
endpoint,place,cts,grt,final
u_snoop.head_addr[14]$_DFFE_PP_/D,97.5,94.0,25.1,16.3
u_mem_if.head_addr[22]$_DFFE_PP_/D,58.5,39.5,10.8,18.9
u_snoop.head_addr[18]$_DFFE_PP_/D,91.8,87.9,19.4,19.2
u_databuf.g_macro[0].data[18]$_DFF_P_/D,95.3,94.2,66.5,30.7
head_data[284]$_DFFE_PP_/D,80.6,53.4,7.4,31.2
u_databuf.g_macro[0].data[16]$_DFF_P_/D,95.6,94.7,68.4,31.6
u_mem_if.head_addr[6]$_DFFE_PP_/D,61.3,41.4,22.0,31.7
u_databuf.g_macro[0].data[25]$_DFF_P_/D,105.2,105.3,67.6,32.1
u_databuf.g_macro[0].data[1]$_DFF_P_/D,96.3,95.4,67.0,32.1
u_databuf.g_macro[0].data[39]$_DFF_P_/D,102.1,104.7,71.0,32.6
u_databuf.g_macro[0].data[7]$_DFF_P_/D,97.0,95.9,67.5,32.9
u_databuf.g_macro[0].data[0]$_DFF_P_/D,94.4,94.0,68.5,32.9
u_databuf.g_macro[0].data[20]$_DFF_P_/D,105.3,106.7,75.8,33.1
u_databuf.g_macro[0].data[3]$_DFF_P_/D,96.6,96.3,69.2,33.7
u_databuf.g_macro[0].data[5]$_DFF_P_/D,97.8,97.3,69.9,33.9
u_databuf.g_macro[0].data[22]$_DFF_P_/D,97.6,100.7,67.5,34.1
u_databuf.g_macro[0].data[93]$_DFF_P_/D,116.4,115.8,71.1,34.9
u_databuf.g_macro[0].data[9]$_DFF_P_/D,100.9,101.1,68.8,35.5
u_databuf.g_macro[0].data[4]$_DFF_P_/D,97.1,97.2,64.7,35.8
u_databuf.g_macro[0].data[2]$_DFF_P_/D,97.6,97.5,72.2,35.9
u_tracker.g_entry[16].u_entry.u_payload_gate.u_icg/ENA,152.7,49.6,10.2,36.3
u_databuf.g_macro[0].data[10]$_DFF_P_/D,98.7,99.1,70.1,36.5
u_mem_if.head_addr[24]$_DFFE_PP_/D,65.8,44.4,19.3,36.5
u_databuf.g_macro[0].data[8]$_DFF_P_/D,98.7,99.0,71.3,36.7
u_snoop.u_queue.storage[270]$_DFF_P_/D,93.3,50.1,28.8,36.9
u_databuf.g_macro[0].data[12]$_DFF_P_/D,102.9,105.5,71.2,36.9
u_databuf.g_macro[0].data[35]$_DFF_P_/D,117.9,115.8,70.8,37.7
u_snoop.head_item[6]$_DFFE_PP_/D,86.3,43.3,31.5,37.7
u_snoop.head_addr[36]$_DFFE_PP_/D,115.8,112.5,48.3,38.1
u_mem_if.head_addr[27]$_DFFE_PP_/D,59.7,40.3,24.6,38.1
u_databuf.g_macro[0].data[76]$_DFF_P_/D,113.2,112.8,73.1,38.5
u_databuf.g_macro[0].data[106]$_DFF_P_/D,102.0,102.0,76.6,39.0
u_databuf.g_macro[0].data[6]$_DFF_P_/D,99.0,99.1,69.7,39.2
u_snoop.u_queue.storage[281]$_DFF_P_/D,91.9,48.3,27.9,39.3
u_databuf.g_macro[0].data[23]$_DFF_P_/D,99.3,98.4,75.4,39.3
u_tracker.g_entry[9].u_entry.u_payload_gate.u_icg/ENA,123.4,53.8,10.0,39.6
u_snoop.u_queue.storage[303]$_DFF_P_/D,93.1,49.5,26.7,39.7
u_tracker.g_entry[22].u_entry.u_payload_gate.u_icg/ENA,156.5,55.5,16.8,39.8
u_databuf.g_macro[0].data[32]$_DFF_P_/D,100.1,99.3,73.8,40.1
u_databuf.g_macro[0].data[97]$_DFF_P_/D,117.3,114.0,76.9,40.7
u_mem_if.head_addr[4]$_DFFE_PP_/D,53.1,41.2,8.0,41.1
u_databuf.g_macro[0].data[17]$_DFF_P_/D,104.4,105.5,73.3,41.2
u_databuf.g_macro[0].data[29]$_DFF_P_/D,112.0,114.3,88.1,41.3
u_databuf.g_macro[0].data[41]$_DFF_P_/D,100.8,100.6,78.3,41.5
u_mesh_out.u_out_gate.u_icg/ENA,261.5,57.2,17.7,41.5
u_databuf.g_macro[0].data[14]$_DFF_P_/D,100.0,99.2,74.7,41.7
u_databuf.g_macro[0].data[79]$_DFF_P_/D,115.1,114.2,71.9,41.8
u_mem_if.head_addr[10]$_DFFE_PP_/D,66.7,63.1,19.9,42.1
u_databuf.g_macro[0].data[112]$_DFF_P_/D,146.8,144.7,84.1,42.7
u_databuf.g_macro[0].data[87]$_DFF_P_/D,116.0,115.3,77.9,42.8
u_databuf.g_macro[0].data[26]$_DFF_P_/D,104.8,106.4,72.7,42.9
u_snoop.u_queue.storage[292]$_DFF_P_/D,93.1,49.9,25.9,43.1
u_databuf.g_macro[0].data[11]$_DFF_P_/D,96.5,99.2,72.7,43.1
u_databuf.g_macro[0].data[38]$_DFF_P_/D,105.0,106.6,77.2,43.3
u_tracker.g_entry[19].u_entry.u_payload_gate.u_icg/ENA,99.7,52.5,15.0,43.5
head_data[311]$_DFFE_PP_/D,84.9,55.8,8.8,43.5
u_tracker.g_entry[28].u_entry.targets[1]$_SDFFE_PP0P_/D,104.3,55.9,29.2,43.9
u_tracker.g_entry[30].u_entry.targets[1]$_SDFFE_PP0P_/D,103.3,57.0,27.8,43.9
u_databuf.g_macro[0].data[24]$_DFF_P_/D,116.3,117.6,56.5,44.0
u_databuf.g_macro[0].data[21]$_DFF_P_/D,102.6,101.4,77.1,44.1
u_tracker.g_entry[22].u_entry.targets[1]$_SDFFE_PP0P_/D,104.2,56.0,28.7,44.3
u_databuf.g_macro[0].data[92]$_DFF_P_/D,87.0,83.3,69.9,44.3
u_databuf.g_macro[0].data[153]$_DFF_P_/D,147.4,146.8,83.3,44.8
u_tracker.g_entry[1].u_entry.write_data_sent$_SDFFE_PP0P_/D,98.0,42.2,38.5,44.9
head_data[290]$_DFFE_PP_/D,80.8,52.1,18.9,44.9
u_databuf.g_macro[0].data[78]$_DFF_P_/D,117.9,114.7,76.7,44.9
u_databuf.g_macro[0].data[108]$_DFF_P_/D,116.9,113.3,76.9,44.9
u_tracker.g_entry[24].u_entry.targets[1]$_SDFFE_PP0P_/D,103.6,56.3,29.0,44.9
u_tracker.g_entry[26].u_entry.targets[1]$_SDFFE_PP0P_/D,102.4,58.0,31.2,45.1
u_tracker.g_entry[29].u_entry.targets[1]$_SDFFE_PP0P_/D,104.5,57.2,30.5,45.1
u_snoop.head_addr[19]$_DFFE_PP_/D,120.8,117.2,49.9,45.2
u_snoop.u_queue.storage[127]$_DFF_P_/D,91.4,49.1,28.8,45.4
u_tracker.g_entry[25].u_entry.targets[1]$_SDFFE_PP0P_/D,103.9,59.2,29.9,45.4
u_databuf.g_macro[0].data[86]$_DFF_P_/D,118.0,114.6,74.7,45.4
u_databuf.g_macro[0].data[169]$_DFF_P_/D,152.7,151.1,90.0,45.4
u_snoop.u_queue.storage[347]$_DFF_P_/D,96.5,53.3,30.7,45.5
u_tracker.g_entry[14].u_entry.u_payload_gate.u_icg/ENA,107.3,60.9,24.6,45.5
u_snoop.u_queue.storage[117]$_DFF_P_/D,90.4,48.3,21.8,45.5
u_tracker.g_entry[27].u_entry.targets[1]$_SDFFE_PP0P_/D,103.0,58.9,32.4,45.6
u_databuf.g_macro[0].data[46]$_DFF_P_/D,121.0,122.6,61.2,45.6
u_mem_if.u_queue.storage[184]$_DFF_P_/D,87.7,58.8,32.2,45.7
u_databuf.g_macro[0].data[95]$_DFF_P_/D,117.3,115.9,75.4,45.7
u_snoop.u_queue.storage[128]$_DFF_P_/D,91.6,49.8,25.2,45.8
u_tracker.g_entry[13].u_entry.write_data_sent$_SDFFE_PP0P_/D,102.0,46.1,43.3,46.0
u_databuf.g_macro[0].data[51]$_DFF_P_/D,110.6,112.5,85.8,46.0
head_data[301]$_DFFE_PP_/D,83.3,50.6,23.0,46.1
mesh_rsp_data[102]$_DFFE_PP_/D,131.1,101.0,60.3,46.2
u_databuf.g_macro[0].data[84]$_DFF_P_/D,83.2,80.1,65.0,46.4
u_tracker.g_entry[20].u_entry.targets[1]$_SDFFE_PP0P_/D,108.7,59.9,30.2,46.5
u_tracker.g_entry[23].u_entry.targets[1]$_SDFFE_PP0P_/D,105.0,57.9,31.3,46.6
u_tracker.g_entry[15].u_entry.u_payload_gate.u_icg/ENA,121.2,43.9,24.6,46.6
u_snoop.u_queue.storage[106]$_DFF_P_/D,91.8,49.5,25.5,46.7
u_databuf.g_macro[0].data[28]$_DFF_P_/D,107.8,109.5,79.7,46.7
u_tracker.g_entry[12].u_entry.u_payload_gate.u_icg/ENA,162.0,81.1,21.6,46.8
u_tracker.g_entry[5].u_entry.write_data_sent$_SDFFE_PP0P_/D,101.0,44.0,40.8,46.8
u_tracker.g_entry[21].u_entry.u_payload_gate.u_icg/ENA,155.9,54.7,23.7,46.8
u_tracker.g_entry[19].u_entry.targets[1]$_SDFFE_PP0P_/D,106.9,59.7,30.8,46.9
u_snoop.u_queue.storage[183]$_DFF_P_/D,91.1,48.8,25.1,46.9
u_mem_if.head_addr[33]$_DFFE_PP_/D,50.6,44.5,24.9,47.0
u_databuf.g_macro[0].data[13]$_DFF_P_/D,107.3,108.3,81.1,47.1
u_databuf.g_macro[0].data[83]$_DFF_P_/D,85.6,83.0,69.2,47.2
u_tracker.g_entry[16].u_entry.targets[1]$_SDFFE_PP0P_/D,109.3,60.4,30.8,47.3
u_databuf.g_macro[0].data[27]$_DFF_P_/D,106.4,108.3,80.7,47.3
head_data[286]$_DFFE_PP_/D,83.0,55.5,28.4,47.4
u_snoop.u_queue.storage[205]$_DFF_P_/D,91.2,49.0,25.5,47.6
u_snoop.u_queue.storage[215]$_DFF_P_/D,96.1,53.3,30.7,47.6
head_data[572]$_DFFE_PP_/D,124.3,90.6,53.5,47.6
mesh_rsp_tag[26]$_DFFE_PP_/D,56.6,57.6,14.5,47.7
u_snoop.u_queue.storage[204]$_DFF_P_/D,91.7,49.7,29.8,47.7
u_mem_if.u_queue.storage[136]$_DFF_P_/D,87.6,60.2,31.0,47.7
u_databuf.g_macro[0].data[75]$_DFF_P_/D,86.3,85.9,68.8,47.7
mesh_rsp_data[100]$_DFFE_PP_/D,122.5,94.8,67.5,47.7
u_databuf.g_macro[0].data[15]$_DFF_P_/D,108.2,109.8,79.8,47.7
u_snoop.u_queue.storage[182]$_DFF_P_/D,91.2,49.2,30.2,47.8
u_databuf.g_macro[0].data[113]$_DFF_P_/D,102.1,101.5,71.9,47.8
u_mem_if.u_queue.storage[163]$_DFF_P_/D,79.4,59.1,37.0,47.8
u_snoop.u_queue.storage[105]$_DFF_P_/D,91.1,49.4,28.4,47.8
u_mem_if.head_addr[8]$_DFFE_PP_/D,62.8,44.7,16.0,47.9
u_databuf.g_macro[0].data[89]$_DFF_P_/D,84.9,84.4,67.3,47.9
u_databuf.g_macro[0].data[96]$_DFF_P_/D,86.4,85.9,69.7,47.9
u_hint.g_way[2].u_way.u_macro/wd_in[33],144.7,142.7,50.5,47.9
u_hint.g_way[2].u_way.u_macro/wd_in[28],144.9,142.6,49.8,48.0
u_snoop.u_queue.storage[94]$_DFF_P_/D,91.6,49.9,26.8,48.0
u_hint.g_way[2].u_way.u_macro/wd_in[24],145.2,141.6,51.0,48.1
u_databuf.g_macro[0].data[107]$_DFF_P_/D,102.2,101.9,70.9,48.2
u_databuf.g_macro[0].data[47]$_DFF_P_/D,119.5,118.1,58.3,48.2
u_snoop.u_queue.storage[6]$_DFF_P_/D,89.7,49.8,31.3,48.2
u_snoop.u_queue.storage[116]$_DFF_P_/D,90.6,48.9,27.7,48.3
u_snoop.u_queue.storage[95]$_DFF_P_/D,91.6,49.8,26.4,48.5
u_mem_if.u_queue.storage[48]$_DFF_P_/D,71.8,69.7,44.1,48.5
u_mem_if.head_addr[20]$_DFFE_PP_/D,82.6,60.2,9.3,48.7
head_data[281]$_DFFE_PP_/D,88.0,60.2,32.1,48.7
mesh_rsp_data[103]$_DFFE_PP_/D,125.4,96.6,59.1,48.7
u_databuf.g_macro[0].data[19]$_DFF_P_/D,107.9,109.7,81.2,48.8
u_snoop.u_queue.storage[193]$_DFF_P_/D,97.0,54.0,30.9,48.8
u_tracker.g_entry[21].u_entry.targets[1]$_SDFFE_PP0P_/D,106.3,60.4,34.3,49.2
head_data[312]$_DFFE_PP_/D,89.3,60.5,25.1,49.4
u_snoop.u_queue.storage[259]$_DFF_P_/D,94.5,50.2,30.8,49.4
u_databuf.g_macro[0].data[62]$_DFF_P_/D,105.8,102.2,75.5,49.5
u_mem_if.head_addr[36]$_DFFE_PP_/D,75.1,60.7,35.9,49.5
u_mem_if.u_queue.storage[183]$_DFF_P_/D,86.1,61.9,35.8,49.5
u_snoop.u_queue.storage[336]$_DFF_P_/D,95.7,51.5,34.4,49.6
head_data[298]$_DFFE_PP_/D,80.1,51.4,34.5,49.6
u_databuf.g_macro[0].data[98]$_DFF_P_/D,107.5,109.0,86.0,49.6
u_mem_if.u_queue.storage[181]$_DFF_P_/D,86.7,62.2,35.0,49.7
u_mem_if.u_queue.storage[123]$_DFF_P_/D,63.3,43.1,11.3,49.8
u_databuf.g_macro[0].data[44]$_DFF_P_/D,105.6,101.9,81.0,49.8
u_mem_if.u_queue.count[5]$_SDFF_PP0_/D,69.4,61.1,37.2,49.9
mesh_rsp_tag[25]$_DFFE_PP_/D,70.1,53.4,18.7,49.9
u_mem_if.u_queue.storage[11]$_DFF_P_/D,84.3,57.4,32.8,49.9
u_mem_if.u_queue.storage[157]$_DFF_P_/D,92.0,62.3,37.1,50.0
u_hint.g_way[2].u_way.u_macro/wd_in[22],145.4,143.2,53.3,50.1
u_snoop.u_queue.storage[150]$_DFF_P_/D,88.3,47.1,26.7,50.1
head_data[600]$_DFFE_PP_/D,119.1,83.5,49.6,50.1
u_snoop.u_queue.storage[139]$_DFF_P_/D,89.0,47.7,27.8,50.1
u_mem_if.u_queue.storage[120]$_DFF_P_/D,63.1,42.9,10.4,50.1
u_mem_if.u_queue.storage[159]$_DFF_P_/D,92.1,61.2,35.8,50.2
u_mem_if.head_addr[0]$_DFFE_PP_/D,78.8,64.0,10.5,50.3
u_snoop.u_queue.storage[314]$_DFF_P_/D,94.9,51.0,31.8,50.3
u_mem_if.u_queue.storage[170]$_DFF_P_/D,67.0,46.2,9.2,50.3
u_mem_if.u_queue.storage[160]$_DFF_P_/D,91.4,62.6,37.0,50.4
head_data[53]$_DFFE_PP_/D,58.3,50.1,29.8,50.5
u_mem_if.head_addr[17]$_DFFE_PP_/D,47.2,41.4,15.0,50.5
head_data[282]$_DFFE_PP_/D,80.7,52.4,36.6,50.5
u_databuf.g_macro[0].data[67]$_DFF_P_/D,85.7,86.7,72.7,50.6
u_databuf.g_macro[0].data[139]$_DFF_P_/D,149.1,148.2,90.4,50.6
u_databuf.g_macro[0].data[30]$_DFF_P_/D,111.2,113.1,79.9,50.6
u_databuf.g_macro[0].data[43]$_DFF_P_/D,87.9,84.9,68.4,50.7
u_tracker.g_entry[18].u_entry.targets[1]$_SDFFE_PP0P_/D,107.5,61.2,32.7,50.8
u_databuf.g_macro[0].data[58]$_DFF_P_/D,88.6,86.8,66.3,50.8
u_databuf.g_macro[0].data[40]$_DFF_P_/D,112.3,112.2,83.3,50.9
u_snoop.u_queue.storage[238]$_DFF_P_/D,96.2,52.2,29.1,50.9
u_snoop.u_queue.storage[237]$_DFF_P_/D,96.0,52.7,32.7,50.9
mesh_rsp_tag[12]$_DFFE_PP_/D,76.5,60.9,21.6,51.0
u_mem_if.u_queue.storage[172]$_DFF_P_/D,67.0,47.2,11.8,51.0
u_mem_if.head_addr[3]$_DFFE_PP_/D,62.7,42.9,19.0,51.0
u_databuf.g_macro[0].data[148]$_DFF_P_/D,146.2,144.5,86.8,51.0
u_databuf.g_macro[0].data[42]$_DFF_P_/D,88.4,86.4,66.5,51.0
u_mem_if.head_addr[14]$_DFFE_PP_/D,89.3,80.4,37.5,51.1
head_data[593]$_DFFE_PP_/D,120.8,85.4,54.0,51.1
mesh_rsp_data[124]$_DFFE_PP_/D,136.1,104.7,66.6,51.1
head_data[74]$_DFFE_PP_/D,65.1,49.1,12.7,51.1
u_mem_if.u_queue.storage[124]$_DFF_P_/D,63.3,43.0,10.7,51.1
mesh_rsp_tag[27]$_DFFE_PP_/D,68.1,53.2,18.5,51.2
u_snoop.u_queue.storage[325]$_DFF_P_/D,91.4,51.8,28.5,51.2
u_databuf.g_macro[0].data[50]$_DFF_P_/D,88.9,87.2,68.5,51.2
mesh_rsp_tag[17]$_DFFE_PP_/D,72.7,52.2,18.3,51.4
u_databuf.g_macro[0].data[74]$_DFF_P_/D,86.1,84.0,67.3,51.4
u_mem_if.u_queue.storage[168]$_DFF_P_/D,66.7,46.3,9.6,51.5
u_mem_if.u_queue.storage[156]$_DFF_P_/D,92.0,63.1,38.2,51.5
u_databuf.g_macro[0].data[48]$_DFF_P_/D,112.4,114.9,85.4,51.6
u_snoop.head_addr[12]$_DFFE_PP_/D,114.7,119.5,49.2,51.6
u_databuf.g_macro[0].data[31]$_DFF_P_/D,107.4,108.6,79.6,51.7
head_data[602]$_DFFE_PP_/D,120.5,83.5,50.9,51.7
u_mem_if.u_queue.storage[180]$_DFF_P_/D,86.4,63.9,39.1,51.7
u_databuf.g_macro[0].data[65]$_DFF_P_/D,86.6,84.9,65.7,51.7
mesh_rsp_tag[28]$_DFFE_PP_/D,67.1,51.6,14.8,51.7
head_data[695]$_DFFE_PP_/D,119.7,86.6,63.4,51.8
mesh_rsp_tag[11]$_DFFE_PP_/D,73.0,56.7,21.7,51.8
mesh_rsp_data[104]$_DFFE_PP_/D,136.9,107.2,67.2,51.8
