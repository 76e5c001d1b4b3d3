# Written by scripts/stage_slack.py from the endpoint slack reports of make signoff at 130f10b; setup slack at SS in ps
endpoint,place,cts,grt,final
mesh_rsp_data[169]$_DFFE_PP_/D,64.5,46.9,21.5,7.5
mesh_rsp_data[174]$_DFFE_PP_/D,61.3,43.6,31.0,9.7
mesh_rsp_data[183]$_DFFE_PP_/D,66.9,51.3,38.5,10.1
mesh_rsp_data[144]$_DFFE_PP_/D,68.3,47.9,32.9,10.9
mesh_rsp_data[182]$_DFFE_PP_/D,59.5,43.8,30.9,11.9
mesh_rsp_data[163]$_DFFE_PP_/D,60.3,42.3,29.9,12.4
mesh_rsp_data[176]$_DFFE_PP_/D,57.3,41.5,28.6,12.7
mesh_rsp_data[167]$_DFFE_PP_/D,63.6,46.2,18.5,12.9
mesh_rsp_data[173]$_DFFE_PP_/D,60.9,43.1,24.0,13.3
mesh_rsp_data[178]$_DFFE_PP_/D,70.4,52.8,39.7,13.8
mesh_rsp_data[180]$_DFFE_PP_/D,55.7,39.7,25.6,15.1
u_tracker.g_entry[31].u_entry.targets[0]$_SDFFE_PP0P_/D,67.3,52.9,19.4,15.5
mesh_rsp_data[181]$_DFFE_PP_/D,60.9,45.5,31.7,16.0
mesh_rsp_data[157]$_DFFE_PP_/D,60.4,42.8,29.9,16.5
u_tracker.g_entry[9].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,59.5,42.3,28.8,17.4
u_tracker.g_entry[15].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,60.6,40.8,26.3,18.3
u_tracker.g_entry[19].u_entry.sibling$_SDFFE_PP0P_/D,77.0,59.5,35.9,18.3
u_hint.g_slot[1].u_slot_gate.u_icg/ENA,174.3,48.0,23.2,19.0
mesh_rsp_data[160]$_DFFE_PP_/D,63.3,45.7,22.7,19.1
mesh_rsp_data[140]$_DFFE_PP_/D,65.9,45.4,33.1,19.2
mesh_rsp_data[190]$_DFFE_PP_/D,66.2,50.8,37.4,19.5
mesh_rsp_data[155]$_DFFE_PP_/D,65.4,50.4,36.5,19.6
u_tracker.g_entry[8].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,61.9,42.0,26.7,19.7
u_mem_if.head_addr[29]$_DFFE_PP_/D,50.5,41.6,13.1,19.8
u_tracker.g_entry[13].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,60.2,41.0,28.3,19.9
mesh_rsp_data[158]$_DFFE_PP_/D,65.5,50.4,23.2,19.9
u_tracker.g_entry[10].u_entry.sibling$_SDFFE_PP0P_/D,76.8,61.5,36.2,20.6
mesh_rsp_data[97]$_DFFE_PP_/D,66.7,46.5,34.8,21.0
u_mem_if.head_addr[32]$_DFFE_PP_/D,35.8,48.6,35.6,21.1
mesh_rsp_data[184]$_DFFE_PP_/D,67.2,51.2,30.4,21.4
mesh_rsp_data[152]$_DFFE_PP_/D,63.2,42.5,33.7,21.6
u_tracker.g_entry[30].u_entry.targets[0]$_SDFFE_PP0P_/D,65.2,39.3,18.8,22.0
u_tracker.g_entry[16].u_entry.sibling$_SDFFE_PP0P_/D,77.3,62.8,38.1,22.1
u_tracker.g_entry[3].u_entry.sibling$_SDFFE_PP0P_/D,77.3,63.2,37.0,22.2
u_tracker.g_entry[14].u_entry.sibling$_SDFFE_PP0P_/D,77.5,64.0,37.5,22.3
mesh_rsp_data[145]$_DFFE_PP_/D,67.7,50.4,37.0,22.4
u_mem_if.head_addr[34]$_DFFE_PP_/D,57.5,60.8,39.5,22.5
u_tracker.g_entry[1].u_entry.sibling$_SDFFE_PP0P_/D,77.6,64.1,37.7,22.5
u_tracker.g_entry[29].u_entry.targets[0]$_SDFFE_PP0P_/D,69.4,44.1,18.5,23.0
u_hint.g_slot[0].mask[5]$_DFF_P_/D,195.1,178.1,11.7,23.0
mesh_rsp_data[137]$_DFFE_PP_/D,66.8,47.2,15.9,23.1
u_mem_if.head_addr[12]$_DFFE_PP_/D,79.8,57.2,23.4,23.2
u_hint.g_slot[1].mask[5]$_DFF_P_/D,195.1,177.9,11.7,23.7
mesh_rsp_data[125]$_DFFE_PP_/D,70.6,50.1,38.9,23.7
mesh_rsp_data[177]$_DFFE_PP_/D,68.6,51.0,35.8,23.9
u_mem_if.head_addr[2]$_DFFE_PP_/D,55.0,39.7,45.4,24.0
mesh_rsp_data[120]$_DFFE_PP_/D,69.1,48.9,31.2,24.1
u_mem_if.head_addr[26]$_DFFE_PP_/D,54.5,49.7,33.3,25.0
u_tracker.g_entry[28].u_entry.targets[0]$_SDFFE_PP0P_/D,79.0,63.1,28.3,25.1
u_hint.g_slot[0].u_slot_gate.u_icg/ENA,174.3,50.8,26.5,25.3
mesh_rsp_data[79]$_DFFE_PP_/D,79.2,50.7,33.8,25.6
mesh_rsp_tag[26]$_DFFE_PP_/D,56.9,47.7,20.9,25.6
u_tracker.g_entry[14].u_entry.u_payload_gate.u_icg/ENA,150.4,60.6,34.3,25.7
mesh_rsp_data[100]$_DFFE_PP_/D,72.0,51.9,40.1,26.1
u_tracker.g_entry[2].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,55.8,40.4,26.3,26.4
u_mem_if.head_addr[17]$_DFFE_PP_/D,37.3,64.4,33.5,26.5
u_tracker.g_entry[11].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,67.6,48.9,35.9,26.5
mesh_rsp_data[101]$_DFFE_PP_/D,73.4,53.3,41.6,26.6
mesh_rsp_data[142]$_DFFE_PP_/D,71.6,51.2,39.0,26.7
mesh_rsp_dst[2]$_DFFE_PP_/D,63.6,48.3,18.2,27.0
u_mem_if.head_addr[6]$_DFFE_PP_/D,57.6,62.8,38.6,27.1
u_mem_if.head_addr[18]$_DFFE_PP_/D,35.4,59.9,34.1,27.4
mesh_rsp_data[179]$_DFFE_PP_/D,70.1,54.4,42.1,28.1
sock2_snp_type[0]$_DFFE_PP_/D,83.2,44.9,16.8,28.5
mesh_rsp_dst[4]$_DFFE_PP_/D,60.5,45.7,20.0,28.6
mesh_rsp_data[9]$_DFFE_PP_/D,40.8,70.1,40.4,28.8
u_mem_if.head_addr[30]$_DFFE_PP_/D,36.7,58.4,19.7,28.8
sock2_snp_addr[33]$_DFFE_PP_/D,83.7,44.6,13.9,29.0
u_tracker.g_entry[21].u_entry.targets[0]$_SDFFE_PP0P_/D,81.0,51.7,25.1,29.0
mesh_rsp_data[141]$_DFFE_PP_/D,72.1,51.3,41.7,29.0
u_tracker.g_entry[1].u_entry.u_payload_gate.u_icg/ENA,236.9,45.3,38.7,29.1
sock2_snp_addr[22]$_DFFE_PP_/D,98.7,60.1,26.3,29.3
sock2_snp_addr[9]$_DFFE_PP_/D,64.0,46.0,15.4,29.3
mesh_rsp_dst[8]$_DFFE_PP_/D,69.3,45.4,22.3,29.5
u_mem_if.head_addr[3]$_DFFE_PP_/D,58.1,62.0,30.1,29.8
mesh_rsp_tag[15]$_DFFE_PP_/D,64.2,61.6,28.7,29.8
u_tracker.g_entry[19].u_entry.targets[0]$_SDFFE_PP0P_/D,77.5,51.1,26.2,29.8
u_tracker.g_entry[25].u_entry.targets[0]$_SDFFE_PP0P_/D,78.6,48.8,26.1,29.9
u_mem_if.head_addr[14]$_DFFE_PP_/D,31.3,56.4,26.3,30.0
u_tracker.g_entry[27].u_entry.targets[0]$_SDFFE_PP0P_/D,81.1,66.4,33.4,30.2
mesh_rsp_data[171]$_DFFE_PP_/D,83.9,66.3,38.3,30.2
pending_data[260]$_DFF_P_/D,88.2,61.0,27.2,30.7
sock2_snp_htid[4]$_DFFE_PP_/D,83.3,44.2,13.8,30.9
u_tracker.g_entry[16].u_entry.forward_socket[0]$_DFF_P_/D,74.7,58.1,20.9,31.0
pending_data[282]$_DFF_P_/D,95.4,66.0,27.4,31.0
u_mem_if.head_addr[0]$_DFFE_PP_/D,57.0,54.5,39.3,31.1
mesh_rsp_data[255]$_DFFE_PP_/D,70.8,56.1,14.3,31.2
u_databuf.g_macro[0].u_macro.u_macro/addr_in[3],45.1,38.8,19.4,31.3
pending_data[283]$_DFF_P_/D,88.5,61.3,28.7,31.3
u_tracker.g_entry[6].u_entry.u_payload_gate.u_icg/ENA,254.9,63.7,40.9,31.4
u_tracker.g_entry[15].u_entry.u_payload_gate.u_icg/ENA,236.7,48.2,38.5,31.5
mesh_rsp_dst[5]$_DFFE_PP_/D,66.7,44.4,21.3,31.6
u_mem_if.head_addr[24]$_DFFE_PP_/D,53.2,40.2,16.4,31.8
u_tracker.g_entry[23].u_entry.targets[0]$_SDFFE_PP0P_/D,77.9,63.8,32.7,31.8
u_tracker.g_entry[24].u_entry.targets[2]$_SDFFE_PP0P_/D,75.1,65.6,30.4,31.8
pending_data[284]$_DFF_P_/D,88.2,61.0,28.9,31.9
sock2_snp_addr[13]$_DFFE_PP_/D,85.0,45.7,18.4,31.9
pending_data[285]$_DFF_P_/D,89.3,62.4,28.6,31.9
sock2_snp_addr[35]$_DFFE_PP_/D,82.6,43.2,14.6,32.0
mesh_rsp_tag[28]$_DFFE_PP_/D,60.0,48.1,20.2,32.1
u_tracker.g_entry[25].u_entry.targets[2]$_SDFFE_PP0P_/D,76.3,65.3,30.8,32.2
u_tracker.g_entry[8].u_entry.u_payload_gate.u_icg/ENA,273.3,63.4,38.0,32.2
mesh_rsp_tag[24]$_DFFE_PP_/D,62.4,47.3,20.1,32.2
u_tracker.g_entry[14].u_entry.buffer_is_forward$_SDFFE_PP0P_/D,58.6,55.8,39.3,32.2
sock2_snp_htid[3]$_DFFE_PP_/D,83.9,45.6,17.9,32.3
sock2_snp_type[1]$_DFFE_PP_/D,84.1,45.6,16.8,32.3
pending_data[290]$_DFF_P_/D,87.3,61.2,27.9,32.3
mesh_rsp_tag[22]$_DFFE_PP_/D,66.0,60.7,18.8,32.4
u_tracker.g_entry[26].u_entry.targets[2]$_SDFFE_PP0P_/D,74.5,64.2,30.4,32.5
u_mem_if.head_addr[38]$_DFFE_PP_/D,57.7,67.7,46.9,32.6
u_tracker.g_entry[3].u_entry.u_payload_gate.u_icg/ENA,239.0,53.7,42.1,32.6
mesh_rsp_data[175]$_DFFE_PP_/D,73.8,55.5,28.5,32.7
mesh_rsp_data[172]$_DFFE_PP_/D,80.8,55.0,25.3,33.0
mesh_rsp_tag[25]$_DFFE_PP_/D,51.0,45.9,17.9,33.0
u_tracker.g_entry[18].u_entry.targets[0]$_SDFFE_PP0P_/D,77.0,49.7,27.8,33.1
pending_data[288]$_DFF_P_/D,87.7,61.6,28.9,33.2
u_tracker.g_entry[12].u_entry.buffer_is_forward$_SDFFE_PP0P_/D,76.5,56.8,42.0,33.2
u_tracker.g_entry[2].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,62.4,47.4,36.1,33.2
u_mem_if.head_addr[35]$_DFFE_PP_/D,58.2,47.8,45.3,33.3
sock2_snp_addr[31]$_DFFE_PP_/D,88.2,49.0,20.5,33.4
u_tracker.g_entry[20].u_entry.targets[0]$_SDFFE_PP0P_/D,78.4,64.0,35.0,33.6
u_tracker.g_entry[2].u_entry.u_payload_gate.u_icg/ENA,244.6,66.9,56.7,33.6
u_mem_if.head_addr[20]$_DFFE_PP_/D,34.0,61.2,33.8,33.8
pending_data[291]$_DFF_P_/D,88.6,61.5,28.6,34.0
u_tracker.g_entry[24].u_entry.targets[0]$_SDFFE_PP0P_/D,79.5,65.1,33.7,34.1
pending_data[293]$_DFF_P_/D,90.6,63.4,29.2,34.3
u_hint.g_slot[0].tag[25]$_DFF_P_/D,142.3,115.9,38.1,34.3
u_tracker.g_entry[9].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,79.3,57.8,39.3,34.3
u_tracker.g_entry[28].u_entry.u_payload_gate.u_icg/ENA,266.0,67.6,30.9,34.3
u_mem_if.head_addr[7]$_DFFE_PP_/D,51.7,41.4,62.3,34.4
u_tracker.g_entry[11].u_entry.buffer_is_forward$_SDFFE_PP0P_/D,76.5,54.4,36.2,34.4
sock2_snp_addr[7]$_DFFE_PP_/D,87.5,48.1,21.9,34.4
u_tracker.g_entry[31].u_entry.targets[2]$_SDFFE_PP0P_/D,74.1,66.1,33.3,34.4
u_tracker.g_entry[13].u_entry.buffer_is_forward$_SDFFE_PP0P_/D,78.6,55.2,34.9,34.6
u_tracker.g_entry[12].u_entry.u_payload_gate.u_icg/ENA,279.8,88.6,57.7,34.7
u_snoop.g_link[0].u_queue.push_valid[1]$_SDFF_PP0_/D,86.5,66.6,38.4,34.7
u_tracker.g_entry[21].u_entry.targets[2]$_SDFFE_PP0P_/D,76.7,66.7,32.4,34.7
u_tracker.g_entry[20].u_entry.targets[2]$_SDFFE_PP0P_/D,77.0,66.1,32.1,34.8
mesh_rsp_dst[1]$_DFFE_PP_/D,65.9,50.5,27.8,34.8
u_tracker.g_entry[18].u_entry.targets[1]$_SDFFE_PP0P_/D,73.3,66.2,39.4,34.9
pending_data[280]$_DFF_P_/D,95.2,68.5,32.4,34.9
u_tracker.g_entry[15].u_entry.buffer_is_forward$_SDFFE_PP0P_/D,78.7,55.3,34.8,35.0
u_mem_if.head_addr[28]$_DFFE_PP_/D,36.4,55.9,25.9,35.1
pending_data[276]$_DFF_P_/D,90.8,62.2,32.7,35.3
u_tracker.g_entry[26].u_entry.targets[0]$_SDFFE_PP0P_/D,78.6,65.4,34.4,35.4
u_tracker.g_entry[28].u_entry.targets[2]$_SDFFE_PP0P_/D,77.0,66.9,32.4,35.4
mesh_rsp_tag[19]$_DFFE_PP_/D,52.3,50.2,19.4,35.5
mesh_rsp_tag[6]$_DFFE_PP_/D,58.9,62.9,34.8,35.6
u_tracker.g_entry[30].u_entry.link[4]$_DFFE_PP_/D,84.1,86.2,22.0,35.8
u_tracker.g_entry[8].u_entry.buffer_is_forward$_SDFFE_PP0P_/D,79.8,56.0,35.5,35.9
sock2_snp_htid[1]$_DFFE_PP_/D,83.3,44.2,17.1,36.0
u_tracker.g_entry[22].u_entry.targets[0]$_SDFFE_PP0P_/D,78.7,52.0,29.2,36.0
u_tracker.g_entry[7].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,66.8,46.8,38.5,36.1
u_tracker.g_entry[7].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,80.6,59.7,37.0,36.1
u_tracker.g_entry[19].u_entry.targets[2]$_SDFFE_PP0P_/D,76.6,69.0,34.7,36.5
u_tracker.g_entry[27].u_entry.targets[2]$_SDFFE_PP0P_/D,78.8,68.8,34.5,36.6
mesh_rsp_tag[17]$_DFFE_PP_/D,57.2,40.1,7.8,36.6
u_mem_if.head_addr[27]$_DFFE_PP_/D,49.1,60.1,28.2,36.6
pending_data[14]$_DFF_P_/D,102.3,78.8,42.9,36.7
sock2_snp_htid[0]$_DFFE_PP_/D,86.4,47.3,17.4,36.7
u_tracker.g_entry[22].u_entry.targets[2]$_SDFFE_PP0P_/D,76.0,68.6,32.9,36.8
u_tracker.g_entry[23].u_entry.targets[2]$_SDFFE_PP0P_/D,75.7,67.5,35.2,36.9
u_tracker.g_entry[29].u_entry.u_payload_gate.u_icg/ENA,281.9,71.7,32.0,37.0
mesh_rsp_tag[9]$_DFFE_PP_/D,71.8,60.2,30.5,37.0
u_mem_if.head_addr[10]$_DFFE_PP_/D,51.1,41.8,34.3,37.1
u_tracker.g_entry[11].u_entry.targets[0]$_SDFFE_PP0P_/D,82.1,68.2,38.6,37.1
mesh_rsp_dst[3]$_DFFE_PP_/D,59.1,42.6,17.4,37.1
sock2_snp_addr[15]$_DFFE_PP_/D,84.2,45.3,19.9,37.2
u_tracker.g_entry[18].u_entry.targets[2]$_SDFFE_PP0P_/D,76.1,67.9,33.8,37.3
u_tracker.g_entry[11].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,72.5,50.5,38.1,37.4
u_mem_if.head_addr[11]$_DFFE_PP_/D,49.1,45.8,30.3,37.7
u_databuf.g_macro[0].u_macro.u_macro/addr_in[0],59.0,43.8,27.0,37.8
mesh_rsp_tag[20]$_DFFE_PP_/D,53.2,49.0,25.6,37.8
u_tracker.g_entry[30].u_entry.targets[2]$_SDFFE_PP0P_/D,73.6,66.8,34.6,37.9
u_tracker.g_entry[17].u_entry.targets[0]$_SDFFE_PP0P_/D,81.8,68.0,35.8,38.1
sock2_snp_htid[2]$_DFFE_PP_/D,84.5,46.2,17.3,38.1
u_tracker.g_entry[3].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,78.2,61.7,39.6,38.2
u_tracker.g_entry[16].u_entry.targets[2]$_SDFFE_PP0P_/D,79.6,69.4,35.9,38.4
mesh_rsp_data[5]$_DFFE_PP_/D,83.2,82.4,9.9,38.4
u_tracker.g_entry[31].u_entry.link[4]$_DFFE_PP_/D,84.4,91.2,25.4,38.6
u_tracker.g_entry[16].u_entry.targets[0]$_SDFFE_PP0P_/D,81.9,68.3,37.6,38.6
u_combiner.data_head[1042]$_DFFE_PP_/D,60.6,45.9,14.9,38.8
u_databuf.g_macro[0].u_macro.u_macro/addr_in[4],71.3,41.7,25.6,39.1
u_tracker.g_entry[9].u_entry.u_payload_gate.u_icg/ENA,254.4,65.4,45.9,39.1
u_tracker.g_entry[14].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,63.0,61.1,44.8,39.1
u_tracker.g_entry[16].u_entry.forward_socket[1]$_DFF_P_/D,82.8,59.3,24.6,39.4
mesh_rsp_data[17]$_DFFE_PP_/D,89.1,61.1,48.8,39.4
mesh_rsp_tag[13]$_DFFE_PP_/D,54.9,50.0,15.2,39.6
pending_data[20]$_DFF_P_/D,102.1,77.1,41.7,39.6
sock2_snp_addr[0]$_DFFE_PP_/D,83.9,45.0,19.9,39.7
mesh_rsp_tag[27]$_DFFE_PP_/D,60.7,55.4,25.1,39.7
u_tracker.g_entry[23].u_entry.link[4]$_DFFE_PP_/D,85.5,90.2,26.5,39.8
pending_data[47]$_DFF_P_/D,109.1,80.1,46.2,39.8
mesh_rsp_data[8]$_DFFE_PP_/D,43.2,71.9,42.9,40.2
pending_data[302]$_DFF_P_/D,93.9,66.9,37.7,40.3
mesh_rsp_tag[14]$_DFFE_PP_/D,61.3,47.2,24.8,40.3
mesh_rsp_data[3]$_DFFE_PP_/D,67.4,57.7,47.7,40.8
u_tracker.g_entry[10].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,78.7,63.2,46.1,40.8
u_tracker.g_entry[17].u_entry.targets[2]$_SDFFE_PP0P_/D,79.0,72.6,37.7,40.8
mesh_rsp_data[64]$_DFFE_PP_/D,75.9,59.2,25.8,40.8
