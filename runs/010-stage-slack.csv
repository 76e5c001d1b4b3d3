# Written by scripts/stage_slack.py from the endpoint slack reports of run 010, make signoff at 725ca35 (the placed column from make ci-check run by hand afterwards); setup slack at SS in ps, empty where an endpoint was not among a stage's worst
endpoint,place,cts,grt,final
u_tracker.g_entry[6].u_entry.u_payload_gate.u_icg/ENA,,32.4,12.4,16.3
u_tracker.g_entry[8].u_entry.u_payload_gate.u_icg/ENA,,10.9,14.0,17.5
head_data[263]$_DFFE_PP_/D,,,25.6,18.0
u_tracker.g_entry[5].u_entry.u_payload_gate.u_icg/ENA,,8.3,31.0,18.4
head_data[298]$_DFFE_PP_/D,,,30.5,19.1
head_data[283]$_DFFE_PP_/D,,,31.0,20.7
u_hint.g_way[3].u_way.u_macro/wd_in[25],,54.6,27.9,21.8
head_data[274]$_DFFE_PP_/D,,,28.7,22.1
head_data[262]$_DFFE_PP_/D,,,30.6,22.7
head_data[285]$_DFFE_PP_/D,,,31.0,23.7
head_data[286]$_DFFE_PP_/D,,,31.0,24.2
head_data[329]$_DFFE_PP_/D,,,,24.9
u_mem_if.u_queue.read_pointer[4]$_SDFFE_PP0P_/D,67.3,22.2,18.8,25.0
u_tracker.g_entry[15].u_entry.u_payload_gate.u_icg/ENA,,,28.5,25.1
head_data[273]$_DFFE_PP_/D,,,34.5,25.5
u_tracker.g_entry[21].u_entry.hint_way[0]$_DFFE_PP_/D,,,,25.7
head_data[299]$_DFFE_PP_/D,,,36.1,25.9
head_data[268]$_DFFE_PP_/D,,,35.3,26.5
u_tracker.g_entry[23].u_entry.buffer_is_forward$_SDFFE_PP0P_/D,62.7,33.4,26.4,26.5
head_data[276]$_DFFE_PP_/D,,,,26.9
head_data[289]$_DFFE_PP_/D,,,35.7,27.2
u_hint.g_way[0].u_way.u_macro/wd_in[32],,,,27.4
head_data[259]$_DFFE_PP_/D,,,,27.6
mesh_rsp_data[158]$_DFFE_PP_/D,,51.6,,28.6
u_tracker.g_entry[9].u_entry.u_payload_gate.u_icg/ENA,,27.6,32.7,28.6
u_tracker.g_entry[3].u_entry.u_payload_gate.u_icg/ENA,,45.8,26.0,28.7
head_data[305]$_DFFE_PP_/D,,,14.1,28.8
head_data[321]$_DFFE_PP_/D,,,,29.0
u_tracker.g_entry[14].u_entry.u_payload_gate.u_icg/ENA,,16.2,25.9,29.6
u_hint.g_way[0].u_way.u_macro/wd_in[30],,,,29.8
u_tracker.g_entry[1].u_entry.u_payload_gate.u_icg/ENA,,12.9,30.0,30.5
head_data[334]$_DFFE_PP_/D,,,28.7,30.7
u_tracker.g_entry[12].u_entry.u_payload_gate.u_icg/ENA,,35.3,15.9,31.0
u_hint.g_way[4].u_way.u_macro/wd_in[5],,,,31.4
head_data[279]$_DFFE_PP_/D,64.8,54.8,,31.4
mesh_rsp_data[141]$_DFFE_PP_/D,,53.0,,31.4
head_data[302]$_DFFE_PP_/D,,,,31.5
u_mem_if.head_addr[14]$_DFFE_PP_/D,19.2,17.8,6.9,31.7
u_tracker.g_entry[28].u_entry.hint_way[0]$_DFFE_PP_/D,,,,31.9
u_hint.g_way[6].u_way.u_macro/wd_in[6],,56.3,30.3,32.0
u_hint.g_way[0].u_way.u_macro/wd_in[28],,,,32.1
u_tracker.g_entry[10].u_entry.u_payload_gate.u_icg/ENA,,33.8,7.6,32.3
head_data[293]$_DFFE_PP_/D,,,,32.5
u_hint.g_way[6].u_way.u_macro/wd_in[8],,56.4,28.3,32.6
u_databuf.g_macro[0].u_macro.u_macro/addr_in[0],33.9,35.3,34.9,32.8
u_tracker.g_entry[26].u_entry.buffer_is_forward$_SDFFE_PP0P_/D,60.3,36.7,31.5,33.0
u_hint.g_way[0].u_way.u_macro/wd_in[31],,,,33.2
u_hint.g_way[6].u_way.u_macro/wd_in[15],,56.0,29.4,33.3
u_hint.g_way[0].u_way.u_macro/wd_in[20],,,,33.7
u_tracker.g_entry[0].u_entry.u_payload_gate.u_icg/ENA,,20.2,13.5,34.1
mesh_rsp_dst[5]$_DFFE_PP_/D,51.7,50.7,,34.5
u_tracker.g_entry[30].u_entry.forward_expect_beat$_SDFF_PP0_/D,59.0,,35.9,34.6
head_data[277]$_DFFE_PP_/D,67.7,55.0,12.7,35.1
u_tracker.g_entry[22].u_entry.buffer_is_forward$_SDFFE_PP0P_/D,60.1,41.7,32.6,35.1
head_data[291]$_DFFE_PP_/D,,,,35.3
u_mem_if.u_queue.count[3]$_SDFF_PP0_/D,65.7,32.6,25.8,35.9
u_hint.g_way[0].u_way.u_macro/wd_in[29],,,,36.2
head_data[567]$_DFFE_PP_/D,,,29.3,36.2
head_data[301]$_DFFE_PP_/D,,,,36.4
u_hint.g_way[0].u_way.u_macro/wd_in[19],,,,36.5
mesh_rsp_data[152]$_DFFE_PP_/D,,53.4,,36.7
u_hint.g_way[0].u_way.u_macro/wd_in[26],,,,36.8
u_hint.g_way[4].u_way.u_macro/wd_in[4],,,,37.1
mesh_rsp_data[27]$_DFFE_PP_/D,,,,37.1
u_tracker.g_entry[31].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,,,,37.2
head_data[284]$_DFFE_PP_/D,65.5,,,37.4
u_tracker.g_entry[28].u_entry.buffer_is_forward$_SDFFE_PP0P_/D,,40.7,36.7,37.6
u_mem_if.u_queue.read_pointer[3]$_SDFFE_PP0P_/D,,27.7,25.2,37.7
mesh_rsp_data[11]$_DFFE_PP_/D,,,,37.7
head_data[906]$_DFFE_PP_/D,54.4,,,37.7
u_hint.g_way[1].u_way.u_macro/wd_in[21],,,,38.0
u_tracker.g_entry[26].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,,41.2,35.1,38.1
head_data[319]$_DFFE_PP_/D,,58.0,27.1,38.2
mesh_rsp_tag[6]$_DFFE_PP_/D,,53.1,5.1,38.2
u_hint.g_way[7].u_way.u_macro/wd_in[6],,,35.0,38.3
u_hint.g_way[0].u_way.u_macro/wd_in[27],,,,38.3
head_data[316]$_DFFE_PP_/D,,,30.2,38.3
u_hint.g_way[1].u_way.u_macro/wd_in[26],,,,38.3
u_hint.g_way[5].u_way.u_macro/wd_in[5],,,,38.4
u_databuf.g_macro[0].u_macro.u_macro/addr_in[3],33.3,37.8,35.3,38.5
mesh_rsp_data[0]$_DFFE_PP_/D,,,,38.5
u_tracker.g_entry[22].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,,45.0,,38.6
head_data[278]$_DFFE_PP_/D,67.0,55.9,,38.8
mesh_rsp_data[144]$_DFFE_PP_/D,,54.1,,38.8
head_data[266]$_DFFE_PP_/D,67.5,55.6,,38.8
u_tracker.g_entry[12].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,38.4,47.3,25.3,38.9
mesh_rsp_data[8]$_DFFE_PP_/D,,,,38.9
mesh_rsp_data[30]$_DFFE_PP_/D,,,,39.2
u_hint.g_way[0].u_way.u_macro/wd_in[16],,,,39.3
head_data[325]$_DFFE_PP_/D,,,28.6,39.4
u_hint.g_way[5].u_way.u_macro/wd_in[17],,,,39.5
u_tracker.g_entry[27].u_entry.u_payload_gate.u_icg/ENA,,14.0,21.6,39.6
mesh_rsp_data[29]$_DFFE_PP_/D,,,,39.6
head_data[186]$_DFFE_PP_/D,51.9,32.6,8.0,39.6
u_hint.g_way[5].u_way.u_macro/wd_in[4],,,,39.6
u_mem_if.head_addr[1]$_DFFE_PP_/D,46.9,16.7,31.5,39.8
u_tracker.g_entry[31].u_entry.forward_expect_beat$_SDFF_PP0_/D,63.7,,,39.9
head_data[193]$_DFFE_PP_/D,40.9,38.0,13.1,39.9
mesh_rsp_data[38]$_DFFE_PP_/D,,,,40.0
u_hint.g_way[7].u_way.u_macro/wd_in[15],,,35.5,40.0
head_data[296]$_DFFE_PP_/D,,,,40.0
u_mem_if.u_queue.count[1]$_SDFF_PP0_/D,54.3,27.1,8.6,40.1
mesh_rsp_data[130]$_DFFE_PP_/D,,59.1,,40.1
u_hint.g_way[0].u_way.u_macro/wd_in[23],,,,40.2
head_data[271]$_DFFE_PP_/D,58.2,48.7,35.5,40.2
u_hint.g_way[5].u_way.u_macro/wd_in[1],54.0,,,40.2
u_mem_if.head_addr[20]$_DFFE_PP_/D,,40.8,20.5,40.3
u_hint.g_way[5].u_way.u_macro/wd_in[0],54.6,,,40.6
u_mem_if.head_addr[4]$_DFFE_PP_/D,,48.8,22.5,40.7
u_hint.g_way[6].u_way.u_macro/wd_in[18],,,34.9,40.8
head_data[531]$_DFFE_PP_/D,,,33.0,40.9
u_hint.g_way[7].u_way.u_macro/wd_in[8],,,36.7,41.0
u_tracker.g_entry[30].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,,,,41.0
u_databuf.g_macro[0].data[136]$_DFF_P_/D,,,,41.1
u_hint.g_way[6].u_way.u_macro/wd_in[17],,,,41.2
mesh_rsp_data[134]$_DFFE_PP_/D,,57.0,,41.3
u_databuf.g_macro[0].u_macro.u_macro/addr_in[1],39.1,39.7,,41.3
u_hint.g_way[0].u_way.u_macro/wd_in[24],,,,41.5
u_hint.g_way[6].u_way.u_macro/wd_in[22],,,37.1,41.6
u_tracker.g_entry[4].u_entry.u_payload_gate.u_icg/ENA,,18.2,35.9,41.6
u_tracker.g_entry[2].u_entry.u_payload_gate.u_icg/ENA,,14.7,36.0,41.7
u_databuf.g_macro[0].u_macro.u_macro/addr_in[2],34.0,38.8,,41.8
u_mem_if.head_addr[10]$_DFFE_PP_/D,38.6,6.5,15.3,41.9
head_data[519]$_DFFE_PP_/D,,,34.5,41.9
head_data[272]$_DFFE_PP_/D,63.7,51.1,7.5,42.2
head_data[536]$_DFFE_PP_/D,,,36.0,42.3
head_data[539]$_DFFE_PP_/D,,,33.9,42.4
head_data[517]$_DFFE_PP_/D,,,34.5,42.5
u_mem_if.head_addr[8]$_DFFE_PP_/D,65.0,34.3,,42.5
head_data[516]$_DFFE_PP_/D,,,37.8,42.6
head_data[257]$_DFFE_PP_/D,60.5,49.6,,42.6
mesh_rsp_data[160]$_DFFE_PP_/D,,57.2,,42.6
mesh_rsp_data[58]$_DFFE_PP_/D,,,,42.8
u_tracker.g_entry[28].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,,44.8,,42.8
u_mem_if.head_addr[15]$_DFFE_PP_/D,49.1,19.5,30.8,42.9
head_data[594]$_DFFE_PP_/D,,,,42.9
u_tracker.g_entry[21].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,,46.0,,43.1
head_data[282]$_DFFE_PP_/D,66.0,56.6,11.2,43.1
u_tracker.g_entry[26].u_entry.forward_expect_beat$_SDFF_PP0_/D,61.9,,,43.1
u_hint.g_way[0].u_way.u_macro/wd_in[21],,,,43.1
u_databuf.g_macro[0].u_macro.u_macro/addr_in[4],37.9,38.2,,43.2
u_tracker.g_entry[26].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,62.4,46.3,32.5,43.2
u_hint.g_way[7].u_way.u_macro/wd_in[18],,,,43.3
head_data[269]$_DFFE_PP_/D,55.7,45.3,,43.3
u_tracker.g_entry[17].u_entry.u_payload_gate.u_icg/ENA,,11.1,7.7,43.4
head_data[181]$_DFFE_PP_/D,46.1,43.9,16.9,43.5
head_data[907]$_DFFE_PP_/D,61.3,,,43.5
head_data[534]$_DFFE_PP_/D,,,35.3,43.6
u_hint.g_way[7].u_way.u_macro/wd_in[17],,,,43.7
head_data[106]$_DFFE_PP_/D,49.3,,,43.8
u_tracker.g_entry[22].u_entry.hint_hit$_SDFFE_PP1P_/D,,51.8,36.1,43.8
u_tracker.g_entry[20].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,,46.0,,44.0
mesh_rsp_dst[6]$_DFFE_PP_/D,,,,44.1
head_data[338]$_DFFE_PP_/D,,,6.4,44.2
head_data[578]$_DFFE_PP_/D,,,36.4,44.3
mesh_rsp_data[44]$_DFFE_PP_/D,,,,44.3
head_data[169]$_DFFE_PP_/D,34.1,43.2,16.9,44.3
u_tracker.g_entry[27].u_entry.forward_expect_beat$_SDFF_PP0_/D,64.6,,,44.4
head_data[91]$_DFFE_PP_/D,38.5,53.3,28.0,44.4
u_tracker.g_entry[23].u_entry.hint_way[0]$_DFFE_PP_/D,,,,44.4
head_data[108]$_DFFE_PP_/D,56.8,44.3,37.8,44.5
head_data[518]$_DFFE_PP_/D,,,35.1,44.5
head_data[176]$_DFFE_PP_/D,59.0,46.5,20.5,44.6
head_data[327]$_DFFE_PP_/D,,57.8,26.8,44.6
head_data[560]$_DFFE_PP_/D,,,34.5,44.7
u_tracker.g_entry[31].u_entry.hint_hit$_SDFFE_PP1P_/D,,51.4,38.1,44.8
head_data[133]$_DFFE_PP_/D,43.1,29.7,21.6,44.9
u_tracker.g_entry[20].u_entry.hint_way[0]$_DFFE_PP_/D,,,,44.9
head_data[288]$_DFFE_PP_/D,,,,45.0
u_tracker.g_entry[21].u_entry.hint_hit$_SDFFE_PP1P_/D,,52.2,36.4,45.1
u_tracker.g_entry[23].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,,52.5,,45.3
head_data[294]$_DFFE_PP_/D,,,17.9,45.3
head_data[525]$_DFFE_PP_/D,,,,45.4
head_data[521]$_DFFE_PP_/D,,,,45.6
head_data[524]$_DFFE_PP_/D,,,,45.7
head_data[178]$_DFFE_PP_/D,38.9,54.2,28.6,45.7
u_tracker.g_entry[24].u_entry.tail$_SDFFE_PP0P_/D,,,38.1,45.8
u_databuf.g_macro[0].u_macro.u_macro/ce_in,40.5,37.0,,45.8
u_tracker.g_entry[27].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,,,,45.9
mesh_rsp_dst[0]$_DFFE_PP_/D,,,,45.9
mesh_rsp_data[43]$_DFFE_PP_/D,,,,46.0
u_tracker.g_entry[13].u_entry.u_payload_gate.u_icg/ENA,,,36.8,46.0
u_mem_if.head_addr[13]$_DFFE_PP_/D,,36.8,15.3,46.0
head_data[559]$_DFFE_PP_/D,,,37.9,46.0
mesh_rsp_data[16]$_DFFE_PP_/D,,,,46.1
u_tracker.g_entry[20].u_entry.forward_beats[1]$_SDFF_PP0_/D,,,,46.2
u_tracker.g_entry[28].u_entry.hint_hit$_SDFFE_PP1P_/D,,54.0,35.5,46.2
head_data[528]$_DFFE_PP_/D,,,37.1,46.2
head_data[545]$_DFFE_PP_/D,,,37.8,46.2
head_data[138]$_DFFE_PP_/D,38.7,26.1,28.3,46.3
u_tracker.g_entry[30].u_entry.hint_hit$_SDFFE_PP1P_/D,,54.9,,46.3
u_tracker.g_entry[7].u_entry.u_payload_gate.u_icg/ENA,,,,46.5
head_data[307]$_DFFE_PP_/D,,,,46.5
mesh_rsp_data[140]$_DFFE_PP_/D,,,,46.6
mesh_rsp_data[120]$_DFFE_PP_/D,,,,46.6
head_data[183]$_DFFE_PP_/D,40.3,47.6,26.1,46.8
head_data[609]$_DFFE_PP_/D,,,,46.8
mesh_rsp_data[93]$_DFFE_PP_/D,,,,46.9
u_hint.g_way[0].u_way.u_macro/wd_in[11],,,,46.9
mesh_rsp_tag[23]$_DFFE_PP_/D,,,,46.9
