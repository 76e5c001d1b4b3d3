# Written by scripts/stage_slack.py from the endpoint slack reports of run 015 (b1efca0 to 2dee4ee); setup slack at SS in ps
endpoint,place,cts,grt,final
mesh_rsp_data[16]$_DFFE_PP_/D,97.8,55.8,8.3,10.0
u_databuf.g_macro[0].data[93]$_DFF_P_/D,89.6,83.3,34.0,15.4
u_mem_if.head_addr[21]$_DFFE_PP_/D,50.4,41.6,9.3,15.9
u_mem_if.head_addr[8]$_DFFE_PP_/D,52.6,39.5,9.1,16.5
u_mem_if.head_addr[13]$_DFFE_PP_/D,53.0,42.3,9.8,16.6
u_mem_if.head_addr[22]$_DFFE_PP_/D,52.4,41.7,9.8,16.8
u_mem_if.head_addr[27]$_DFFE_PP_/D,53.1,42.4,11.4,16.9
u_mem_if.head_addr[7]$_DFFE_PP_/D,52.0,41.2,8.9,16.9
u_mem_if.head_addr[29]$_DFFE_PP_/D,52.2,41.8,8.0,17.7
u_databuf.g_macro[1].data[241]$_DFF_P_/D,130.9,51.3,29.2,17.9
u_mem_if.head_addr[24]$_DFFE_PP_/D,53.3,42.6,8.9,18.3
u_databuf.g_macro[0].data[108]$_DFF_P_/D,90.9,82.1,31.3,18.8
u_mem_if.head_addr[30]$_DFFE_PP_/D,53.2,42.6,14.3,19.4
u_snoop.head_item[6]$_DFFE_PP_/D,57.0,41.1,13.5,19.5
u_snoop.u_queue.storage[116]$_DFF_P_/D,62.5,46.7,24.6,19.5
u_snoop.u_queue.storage[94]$_DFF_P_/D,63.0,47.3,23.5,19.5
u_databuf.g_macro[0].data[119]$_DFF_P_/D,51.2,47.0,20.7,19.6
u_snoop.u_queue.storage[128]$_DFF_P_/D,91.8,83.5,55.1,20.2
u_snoop.u_queue.storage[95]$_DFF_P_/D,90.6,83.3,54.4,20.3
u_databuf.g_macro[0].data[76]$_DFF_P_/D,92.0,85.9,33.8,20.3
u_snoop.u_queue.storage[105]$_DFF_P_/D,63.4,48.3,25.7,20.6
u_mem_if.head_addr[33]$_DFFE_PP_/D,53.3,44.1,15.4,20.7
u_snoop.u_queue.storage[227]$_DFF_P_/D,90.1,84.5,57.6,20.8
u_tracker.g_entry[14].u_entry.u_payload_gate.u_icg/ENA,202.6,58.4,19.0,21.2
u_snoop.u_queue.storage[249]$_DFF_P_/D,93.5,85.2,57.9,21.3
u_snoop.u_queue.storage[83]$_DFF_P_/D,72.0,42.5,21.1,21.5
u_snoop.u_queue.storage[127]$_DFF_P_/D,63.5,48.5,24.5,21.6
u_snoop.u_queue.storage[61]$_DFF_P_/D,70.6,41.3,20.9,21.9
u_databuf.g_macro[0].data[97]$_DFF_P_/D,90.9,82.4,29.3,22.2
mesh_rsp_tag[25]$_DFFE_PP_/D,58.5,41.1,16.7,22.3
u_databuf.g_macro[0].data[86]$_DFF_P_/D,92.9,83.9,29.2,22.4
u_databuf.g_macro[0].data[79]$_DFF_P_/D,95.1,88.2,35.9,22.4
u_snoop.u_queue.storage[171]$_DFF_P_/D,72.7,43.2,20.7,22.5
u_snoop.u_queue.storage[270]$_DFF_P_/D,65.6,49.9,24.0,22.5
u_snoop.u_queue.storage[292]$_DFF_P_/D,65.1,49.8,22.8,22.6
u_databuf.g_macro[0].data[35]$_DFF_P_/D,92.2,85.5,33.3,22.7
u_snoop.u_queue.storage[194]$_DFF_P_/D,98.9,85.6,56.3,22.8
u_snoop.u_queue.storage[259]$_DFF_P_/D,65.7,48.7,27.3,22.8
mesh_rsp_data[128]$_DFFE_PP_/D,69.6,40.4,9.3,22.9
u_mem_if.head_addr[2]$_DFFE_PP_/D,52.1,46.2,17.3,22.9
u_combiner.g_data[1].u_skid.spare_data[72]$_DFFE_PP_/D,55.3,47.1,15.6,23.0
u_snoop.u_queue.storage[282]$_DFF_P_/D,96.0,85.2,53.5,23.0
u_snoop.u_queue.storage[281]$_DFF_P_/D,64.3,48.9,23.7,23.3
mesh_rsp_data[193]$_DFFE_PP_/D,70.5,43.4,9.1,23.4
u_mem_if.head_addr[5]$_DFFE_PP_/D,49.9,45.1,17.9,23.5
u_mem_if.head_addr[4]$_DFFE_PP_/D,52.4,43.8,17.7,23.7
u_combiner.g_data[1].u_skid.spare_data[89]$_DFFE_PP_/D,54.9,46.7,14.5,23.7
mesh_rsp_data[188]$_DFFE_PP_/D,68.8,41.4,8.0,23.7
u_snoop.u_queue.storage[216]$_DFF_P_/D,96.6,85.5,56.1,23.8
u_databuf.g_macro[0].data[95]$_DFF_P_/D,90.6,83.6,31.3,23.9
u_databuf.g_macro[0].data[87]$_DFF_P_/D,95.7,89.4,34.6,24.0
u_snoop.u_queue.storage[326]$_DFF_P_/D,93.1,85.7,54.4,24.1
u_mem_if.head_addr[34]$_DFFE_PP_/D,51.4,46.7,12.9,24.1
u_combiner.g_data[1].u_skid.spare_data[33]$_DFFE_PP_/D,61.5,54.7,22.2,24.1
u_snoop.u_queue.storage[293]$_DFF_P_/D,95.4,85.4,52.5,24.2
u_combiner.g_data[1].u_skid.spare_data[73]$_DFFE_PP_/D,54.7,48.0,15.8,24.3
u_snoop.u_queue.storage[271]$_DFF_P_/D,96.2,85.4,53.2,24.5
u_snoop.u_queue.storage[304]$_DFF_P_/D,95.4,85.5,54.0,24.5
u_combiner.g_data[1].u_skid.spare_data[9]$_DFFE_PP_/D,54.1,47.6,16.1,24.5
u_combiner.g_data[1].u_skid.spare_data[13]$_DFFE_PP_/D,61.9,55.3,24.8,24.6
u_snoop.u_queue.storage[336]$_DFF_P_/D,67.1,50.7,25.0,24.6
u_combiner.g_data[1].u_skid.spare_data[101]$_DFFE_PP_/D,55.4,48.8,20.4,24.7
u_snoop.u_queue.storage[325]$_DFF_P_/D,63.2,48.4,27.4,24.8
u_snoop.u_queue.storage[303]$_DFF_P_/D,64.9,49.7,23.7,24.8
u_combiner.g_data[1].u_skid.spare_data[19]$_DFFE_PP_/D,56.2,49.6,20.0,24.9
u_combiner.g_data[1].u_skid.spare_data[10]$_DFFE_PP_/D,61.4,54.9,24.0,24.9
u_snoop.u_queue.storage[348]$_DFF_P_/D,99.1,88.0,53.8,25.0
u_databuf.g_macro[0].data[78]$_DFF_P_/D,92.9,84.4,32.3,25.1
u_combiner.g_data[1].u_skid.spare_data[27]$_DFFE_PP_/D,62.0,55.5,23.2,25.1
u_snoop.u_queue.storage[215]$_DFF_P_/D,68.1,51.6,22.7,25.2
u_snoop.u_queue.storage[117]$_DFF_P_/D,89.5,85.7,53.9,25.3
u_combiner.g_data[1].u_skid.spare_data[17]$_DFFE_PP_/D,62.1,55.6,24.7,25.3
u_databuf.g_macro[0].data[114]$_DFF_P_/D,49.2,45.0,29.9,25.4
u_combiner.g_data[1].u_skid.spare_data[26]$_DFFE_PP_/D,55.1,48.6,15.9,25.5
u_combiner.g_data[1].u_skid.spare_data[34]$_DFFE_PP_/D,55.0,48.0,15.8,25.6
u_databuf.g_macro[1].data[240]$_DFF_P_/D,136.5,57.3,33.3,25.8
mesh_rsp_data[66]$_DFFE_PP_/D,68.7,45.7,21.5,26.0
mesh_rsp_tag[27]$_DFFE_PP_/D,61.2,44.8,14.6,26.0
u_snoop.u_queue.storage[106]$_DFF_P_/D,91.0,86.2,56.5,26.0
u_snoop.u_queue.storage[183]$_DFF_P_/D,91.4,86.8,57.4,26.1
u_combiner.g_data[1].u_skid.spare_data[23]$_DFFE_PP_/D,53.9,47.4,19.1,26.1
u_snoop.u_queue.storage[205]$_DFF_P_/D,91.5,86.4,54.7,26.1
u_snoop.u_queue.storage[314]$_DFF_P_/D,67.2,51.0,26.3,26.1
u_snoop.u_queue.storage[238]$_DFF_P_/D,95.3,86.1,55.2,26.2
u_snoop.u_queue.storage[248]$_DFF_P_/D,66.9,52.0,31.5,26.2
u_snoop.u_queue.storage[6]$_DFF_P_/D,61.7,49.9,31.7,26.2
u_combiner.g_data[1].u_skid.spare_data[22]$_DFFE_PP_/D,62.7,56.3,25.4,26.4
u_databuf.g_macro[1].data[248]$_DFF_P_/D,121.1,51.6,32.8,26.5
u_combiner.g_data[1].u_skid.spare_data[70]$_DFFE_PP_/D,55.9,47.3,11.3,26.6
u_combiner.g_data[1].u_skid.spare_data[18]$_DFFE_PP_/D,56.1,49.7,20.2,26.8
mesh_rsp_data[34]$_DFFE_PP_/D,69.9,46.4,16.0,26.8
mesh_rsp_data[120]$_DFFE_PP_/D,75.6,53.7,19.9,26.9
u_snoop.u_queue.storage[193]$_DFF_P_/D,68.8,54.4,24.0,26.9
u_combiner.g_data[1].u_skid.spare_data[117]$_DFFE_PP_/D,56.7,48.2,17.8,26.9
u_databuf.g_macro[1].data[244]$_DFF_P_/D,128.4,49.9,32.3,26.9
u_snoop.u_queue.storage[204]$_DFF_P_/D,63.0,50.6,27.1,27.1
u_snoop.u_queue.storage[139]$_DFF_P_/D,89.3,82.2,63.3,27.1
u_combiner.g_data[1].u_skid.spare_data[37]$_DFFE_PP_/D,54.7,48.4,16.4,27.1
u_snoop.u_queue.storage[182]$_DFF_P_/D,63.5,49.9,28.1,27.4
u_combiner.g_data[1].u_skid.spare_data[83]$_DFFE_PP_/D,56.6,49.5,20.1,27.4
u_tracker.g_entry[15].u_entry.u_payload_gate.u_icg/ENA,217.6,53.3,11.9,27.5
u_snoop.u_queue.storage[226]$_DFF_P_/D,64.4,51.8,27.8,27.7
mesh_rsp_data[42]$_DFFE_PP_/D,67.9,44.6,18.1,27.7
u_combiner.g_data[1].u_skid.spare_data[43]$_DFFE_PP_/D,55.4,49.0,21.5,27.8
u_databuf.g_macro[1].data[242]$_DFF_P_/D,138.1,62.4,37.7,27.8
u_databuf.g_macro[0].data[107]$_DFF_P_/D,55.5,46.1,27.3,27.8
u_combiner.g_data[1].u_skid.spare_data[76]$_DFFE_PP_/D,56.9,49.5,17.7,27.9
u_combiner.g_data[1].u_skid.spare_data[24]$_DFFE_PP_/D,61.8,55.3,26.1,27.9
u_combiner.g_data[1].u_skid.spare_data[11]$_DFFE_PP_/D,61.6,55.1,24.9,28.0
mesh_rsp_data[118]$_DFFE_PP_/D,72.4,48.2,22.6,28.3
u_combiner.g_data[1].u_skid.spare_data[102]$_DFFE_PP_/D,56.9,48.6,14.4,28.3
u_combiner.g_data[1].u_skid.spare_data[82]$_DFFE_PP_/D,57.3,50.2,17.9,28.4
u_tracker.g_entry[13].u_entry.u_payload_gate.u_icg/ENA,233.2,55.9,18.8,28.7
u_combiner.g_data[1].u_skid.spare_data[67]$_DFFE_PP_/D,57.0,49.9,15.7,28.7
u_combiner.g_data[1].u_skid.spare_data[91]$_DFFE_PP_/D,57.9,51.1,14.3,28.7
u_databuf.g_macro[0].data[113]$_DFF_P_/D,55.3,45.5,24.7,28.7
u_snoop.u_queue.storage[260]$_DFF_P_/D,93.8,85.9,62.2,29.0
mesh_rsp_data[157]$_DFFE_PP_/D,64.8,46.6,13.6,29.1
u_databuf.g_macro[0].data[52]$_DFF_P_/D,82.3,74.6,35.8,29.2
u_combiner.g_data[1].u_skid.spare_data[8]$_DFFE_PP_/D,63.0,56.5,26.1,29.4
mesh_rsp_tag[28]$_DFFE_PP_/D,63.0,43.1,17.4,29.4
mesh_rsp_data[254]$_DFFE_PP_/D,54.2,54.7,35.2,29.6
u_databuf.g_macro[0].data[58]$_DFF_P_/D,82.3,72.2,33.9,29.6
u_databuf.g_macro[0].data[184]$_DFF_P_/D,77.2,66.3,30.6,29.7
u_databuf.g_macro[1].data[246]$_DFF_P_/D,132.1,52.6,36.0,29.7
u_snoop.u_queue.storage[347]$_DFF_P_/D,68.4,53.9,29.7,29.7
u_combiner.g_data[1].u_skid.spare_data[29]$_DFFE_PP_/D,56.1,49.8,20.4,29.8
u_databuf.g_macro[0].data[43]$_DFF_P_/D,82.5,71.4,37.7,29.9
u_combiner.g_data[1].u_skid.spare_data[94]$_DFFE_PP_/D,57.3,50.3,14.8,29.9
u_combiner.g_data[1].u_skid.spare_data[85]$_DFFE_PP_/D,57.9,51.1,16.8,30.0
u_combiner.g_data[1].u_skid.spare_data[25]$_DFFE_PP_/D,61.9,55.2,23.5,30.2
u_combiner.g_data[1].u_skid.spare_data[47]$_DFFE_PP_/D,56.2,49.5,20.6,30.3
u_snoop.u_queue.storage[237]$_DFF_P_/D,68.2,53.6,27.5,30.3
u_snoop.u_queue.storage[17]$_DFF_P_/D,65.4,53.2,33.8,30.4
mesh_rsp_tag[21]$_DFFE_PP_/D,62.9,43.5,13.5,30.5
u_combiner.g_data[1].u_skid.spare_data[116]$_DFFE_PP_/D,59.3,50.8,21.3,30.7
u_tracker.g_entry[11].u_entry.u_payload_gate.u_icg/ENA,225.6,61.2,9.1,30.8
u_mem_if.head_addr[12]$_DFFE_PP_/D,51.2,53.2,33.4,30.9
u_combiner.g_data[1].u_skid.spare_data[88]$_DFFE_PP_/D,57.6,49.3,19.2,30.9
u_combiner.g_data[1].u_skid.spare_data[12]$_DFFE_PP_/D,63.6,56.9,26.6,30.9
u_snoop.u_queue.storage[51]$_DFF_P_/D,87.2,85.0,62.1,31.1
u_combiner.g_data[1].u_skid.spare_data[20]$_DFFE_PP_/D,56.3,50.0,17.1,31.2
u_snoop.u_queue.storage[337]$_DFF_P_/D,97.6,86.8,64.4,31.6
u_mem_if.head_addr[35]$_DFFE_PP_/D,48.1,52.4,19.2,31.8
mesh_rsp_data[185]$_DFFE_PP_/D,70.1,40.4,9.2,31.9
u_databuf.g_macro[0].data[185]$_DFF_P_/D,77.2,66.2,30.8,32.0
u_snoop.u_queue.storage[315]$_DFF_P_/D,97.8,86.1,64.7,32.1
mesh_rsp_tag[7]$_DFFE_PP_/D,56.1,53.0,15.2,32.2
u_databuf.g_macro[0].data[65]$_DFF_P_/D,81.7,71.9,34.3,32.4
u_tracker.g_entry[22].u_entry.u_payload_gate.u_icg/ENA,227.7,60.9,22.6,32.5
u_databuf.g_macro[0].data[84]$_DFF_P_/D,82.2,70.9,35.6,32.6
u_databuf.g_macro[0].data[34]$_DFF_P_/D,83.5,75.9,36.4,32.9
mesh_rsp_tag[19]$_DFFE_PP_/D,65.2,45.5,16.0,33.0
mesh_rsp_data[113]$_DFFE_PP_/D,76.6,56.0,30.8,33.0
u_databuf.g_macro[1].data[253]$_DFF_P_/D,119.1,60.9,41.7,33.2
mesh_rsp_tag[29]$_DFFE_PP_/D,60.0,51.6,16.9,33.3
u_databuf.g_macro[0].data[50]$_DFF_P_/D,83.0,73.0,36.0,33.3
u_databuf.g_macro[1].data[250]$_DFF_P_/D,120.8,64.0,40.7,33.4
u_databuf.g_macro[0].data[89]$_DFF_P_/D,79.9,70.9,36.6,33.4
u_databuf.g_macro[0].data[92]$_DFF_P_/D,81.0,70.0,37.1,33.5
mesh_rsp_tag[17]$_DFFE_PP_/D,60.2,46.2,17.2,33.6
u_databuf.g_macro[0].data[83]$_DFF_P_/D,80.0,68.9,36.4,33.6
u_combiner.g_data[1].u_skid.spare_data[90]$_DFFE_PP_/D,59.6,51.1,18.7,33.6
u_databuf.g_macro[0].data[120]$_DFF_P_/D,59.2,50.1,28.5,33.6
u_mem_if.u_queue.storage[170]$_DFF_P_/D,88.0,82.3,26.7,33.7
u_databuf.g_macro[0].data[109]$_DFF_P_/D,51.2,48.1,35.8,33.8
mesh_rsp_tag[26]$_DFFE_PP_/D,66.3,45.4,24.5,33.9
u_databuf.g_macro[1].data[49]$_DFF_P_/D,137.3,60.3,38.1,33.9
u_databuf.g_macro[0].data[53]$_DFF_P_/D,85.0,75.8,36.5,34.0
u_databuf.g_macro[0].data[99]$_DFF_P_/D,59.5,50.5,27.5,34.0
u_mem_if.u_queue.storage[169]$_DFF_P_/D,87.6,82.7,27.4,34.0
u_databuf.g_macro[0].data[55]$_DFF_P_/D,85.2,77.8,35.8,34.1
u_databuf.g_macro[0].data[96]$_DFF_P_/D,82.9,73.8,39.8,34.2
u_snoop.u_queue.storage[7]$_DFF_P_/D,104.0,88.0,67.1,34.2
u_mem_if.u_queue.storage[168]$_DFF_P_/D,87.4,82.5,27.0,34.3
u_databuf.g_macro[0].data[33]$_DFF_P_/D,84.9,76.0,36.6,34.5
mesh_rsp_tag[12]$_DFFE_PP_/D,69.2,49.7,19.3,34.5
mesh_rsp_data[245]$_DFFE_PP_/D,75.4,44.9,38.5,34.6
u_databuf.g_macro[1].data[44]$_DFF_P_/D,126.5,47.6,36.7,34.8
u_databuf.g_macro[0].data[183]$_DFF_P_/D,76.4,65.4,32.7,34.8
u_snoop.u_queue.storage[73]$_DFF_P_/D,86.9,86.9,66.9,35.0
u_databuf.g_macro[1].data[52]$_DFF_P_/D,137.9,61.0,40.7,35.0
u_databuf.g_macro[0].data[102]$_DFF_P_/D,61.9,52.6,31.6,35.0
u_snoop.u_queue.storage[62]$_DFF_P_/D,89.1,85.2,67.8,35.1
u_databuf.g_macro[1].data[120]$_DFF_P_/D,67.9,50.0,24.4,35.1
u_mem_if.u_queue.storage[120]$_DFF_P_/D,84.1,79.3,29.6,35.1
u_databuf.g_macro[0].data[75]$_DFF_P_/D,81.2,72.5,37.5,35.2
mesh_rsp_data[153]$_DFFE_PP_/D,60.6,56.0,42.6,35.3
u_mem_if.u_queue.storage[171]$_DFF_P_/D,87.9,82.4,28.9,35.4
u_snoop.u_queue.storage[84]$_DFF_P_/D,89.7,85.5,66.3,35.4
mesh_rsp_dst[6]$_DFFE_PP_/D,59.0,54.3,19.8,35.5
mesh_rsp_tag[11]$_DFFE_PP_/D,70.1,50.5,17.1,35.6
mesh_rsp_data[83]$_DFFE_PP_/D,78.8,55.0,30.1,35.6
u_databuf.g_macro[0].data[42]$_DFF_P_/D,81.8,71.4,35.2,35.6
u_databuf.g_macro[0].data[45]$_DFF_P_/D,85.4,76.2,37.9,35.6
u_mem_if.u_queue.count[5]$_SDFF_PP0_/D,78.1,50.3,25.8,35.7
u_tracker.g_entry[16].u_entry.u_payload_gate.u_icg/ENA,258.0,56.2,18.4,35.7
u_mem_if.u_queue.storage[123]$_DFF_P_/D,84.5,79.8,31.0,35.7
u_mem_if.u_queue.storage[124]$_DFF_P_/D,84.4,79.6,30.3,35.9
mesh_rsp_data[251]$_DFFE_PP_/D,59.7,70.6,19.3,35.9
