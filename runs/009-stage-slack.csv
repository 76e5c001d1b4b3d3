# Written by scripts/stage_slack.py from the endpoint slack reports of run 009 (checkout at 23ea6f8; the cts column from a rerun of that stage at 2 threads in the same build folder, see the run record); setup slack at SS in ps, empty where an endpoint was not among a stage's worst
endpoint,place,cts,grt,final
u_snoop.u_queue.storage[294]$_DFF_P_/D,,28.4,28.0,13.8
u_snoop.u_queue.storage[283]$_DFF_P_/D,,28.9,28.0,14.0
u_tracker.g_entry[23].u_entry.buffer_is_forward$_SDFFE_PP0P_/D,62.7,25.7,37.3,15.3
u_mem_if.head_addr[7]$_DFFE_PP_/D,51.4,14.7,26.1,15.7
u_snoop.u_queue.storage[52]$_DFF_P_/D,,30.0,32.1,16.5
u_snoop.u_queue.storage[85]$_DFF_P_/D,,32.3,30.3,17.0
u_snoop.u_queue.storage[305]$_DFF_P_/D,,30.5,32.5,17.0
u_tracker.g_entry[31].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,,,,17.2
u_snoop.u_queue.storage[63]$_DFF_P_/D,,32.3,33.9,17.4
u_tracker.g_entry[30].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,,,,17.5
u_snoop.u_queue.storage[118]$_DFF_P_/D,,29.7,30.1,17.8
u_snoop.u_queue.storage[272]$_DFF_P_/D,,33.2,33.0,18.2
head_data[194]$_DFFE_PP_/D,32.2,32.7,20.8,20.4
head_data[172]$_DFFE_PP_/D,31.9,32.3,21.6,20.4
head_data[136]$_DFFE_PP_/D,48.2,21.7,21.0,21.7
u_tracker.g_entry[26].u_entry.buffer_is_forward$_SDFFE_PP0P_/D,60.3,29.0,,21.8
head_data[189]$_DFFE_PP_/D,32.3,20.4,10.0,21.8
u_tracker.g_entry[12].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,38.4,30.0,24.3,21.8
u_mem_if.u_queue.count[3]$_SDFF_PP0_/D,65.7,25.0,22.2,21.9
u_snoop.u_queue.storage[74]$_DFF_P_/D,,36.3,37.4,22.0
head_data[192]$_DFFE_PP_/D,32.8,22.4,11.6,22.3
head_data[190]$_DFFE_PP_/D,31.9,32.9,23.3,22.5
u_tracker.g_entry[16].u_entry.link[3]$_DFFE_PP_/D,,,24.2,22.8
u_tracker.g_entry[27].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,,,,22.9
head_data[198]$_DFFE_PP_/D,32.1,33.6,23.2,23.0
u_mem_if.u_queue.read_pointer[4]$_SDFFE_PP0P_/D,67.3,32.7,34.1,23.1
u_tracker.g_entry[16].u_entry.link[1]$_DFFE_PP_/D,,,25.2,23.5
u_tracker.g_entry[23].u_entry.hint_way[0]$_DFFE_PP_/D,,,,23.6
entry_addr[968]$_DFFE_PP_/D,,,21.8,24.0
head_data[196]$_DFFE_PP_/D,34.1,34.1,24.7,24.1
u_snoop.u_queue.storage[107]$_DFF_P_/D,,38.5,40.2,24.1
entry_addr[994]$_DFFE_PP_/D,,,21.6,24.2
u_tracker.g_entry[21].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,,38.3,,24.2
u_tracker.g_entry[20].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,57.7,34.7,26.3,24.3
u_snoop.u_queue.storage[129]$_DFF_P_/D,,39.2,40.2,24.3
u_tracker.g_entry[18].u_entry.u_payload_gate.u_icg/ENA,,,22.8,24.4
head_data[200]$_DFFE_PP_/D,33.4,34.0,25.3,24.7
u_tracker.g_entry[21].u_entry.hint_way[0]$_DFFE_PP_/D,,,,24.9
u_tracker.g_entry[20].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,,38.3,,25.0
head_data[176]$_DFFE_PP_/D,59.0,31.0,19.1,25.0
u_snoop.head_item[8]$_DFFE_PP_/D,,32.6,38.9,25.4
u_tracker.g_entry[9].u_entry.u_payload_gate.u_icg/ENA,,27.6,36.3,25.5
head_data[185]$_DFFE_PP_/D,34.5,19.4,13.9,25.7
u_tracker.g_entry[23].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,,,,25.8
u_tracker.g_entry[0].u_entry.u_payload_gate.u_icg/ENA,,19.8,21.7,25.8
u_tracker.g_entry[28].u_entry.buffer_is_forward$_SDFFE_PP0P_/D,,33.0,,26.2
u_tracker.g_entry[22].u_entry.buffer_is_forward$_SDFFE_PP0P_/D,60.1,34.0,32.4,26.4
u_mem_if.u_queue.count[1]$_SDFF_PP0_/D,54.3,16.1,18.9,26.5
u_tracker.g_entry[15].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,,,,26.6
mesh_rsp_data[11]$_DFFE_PP_/D,,,,26.8
u_tracker.g_entry[26].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,,33.5,40.1,27.5
u_tracker.g_entry[20].u_entry.forward_beats[1]$_SDFF_PP0_/D,,,,27.5
u_tracker.g_entry[22].u_entry.write_command_sent$_SDFFE_PP0P_/D,25.5,9.1,25.9,27.6
u_hint.g_way[3].u_way.u_macro/wd_in[25],,,31.2,28.1
head_data[295]$_DFFE_PP_/D,,,,28.2
u_tracker.g_entry[5].u_entry.u_payload_gate.u_icg/ENA,,7.6,28.2,28.5
u_tracker.g_entry[26].u_entry.hint_way[0]$_DFFE_PP_/D,,,,28.6
u_tracker.g_entry[28].u_entry.hint_way[0]$_DFFE_PP_/D,,,,29.0
head_data[174]$_DFFE_PP_/D,30.5,35.3,26.9,29.1
u_tracker.g_entry[22].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,,37.2,,29.2
head_data[91]$_DFFE_PP_/D,38.5,35.8,29.6,29.4
u_tracker.g_entry[20].u_entry.hint_way[0]$_DFFE_PP_/D,,,,29.7
head_data[93]$_DFFE_PP_/D,45.3,21.0,32.0,29.9
head_data[60]$_DFFE_PP_/D,31.4,35.5,27.0,30.0
head_data[261]$_DFFE_PP_/D,63.5,,10.3,30.0
head_data[92]$_DFFE_PP_/D,48.1,26.0,23.8,30.1
head_data[178]$_DFFE_PP_/D,38.9,36.7,29.9,30.1
u_tracker.g_entry[21].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,62.3,39.9,32.8,30.3
u_tracker.g_entry[28].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,,37.1,,30.4
u_hint.g_way[0].u_way.u_macro/wd_in[33],,,37.8,30.5
head_data[790]$_DFFE_PP_/D,58.7,39.3,26.8,30.6
u_tracker.g_entry[31].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,58.9,38.9,30.3,30.6
head_data[285]$_DFFE_PP_/D,,,,30.8
head_data[119]$_DFFE_PP_/D,28.3,29.7,27.4,30.9
u_tracker.g_entry[27].u_entry.hint_way[0]$_DFFE_PP_/D,,,,31.0
head_data[271]$_DFFE_PP_/D,58.2,41.0,38.6,31.3
head_data[106]$_DFFE_PP_/D,49.3,23.9,30.4,31.4
u_mem_if.head_addr[14]$_DFFE_PP_/D,19.2,24.8,31.5,31.6
entry_addr[973]$_DFFE_PP_/D,,,32.6,31.7
u_mem_if.u_queue.storage[162]$_DFF_P_/D,,,,31.9
u_tracker.g_entry[26].u_entry.write_command_sent$_SDFFE_PP0P_/D,37.5,9.3,28.9,32.0
u_tracker.g_entry[26].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,62.4,38.6,33.5,32.0
head_data[815]$_DFFE_PP_/D,61.8,41.3,30.8,32.2
head_data[16]$_DFFE_PP_/D,36.1,35.8,32.7,32.2
head_data[145]$_DFFE_PP_/D,34.6,34.9,29.8,32.2
head_data[273]$_DFFE_PP_/D,,,,32.4
u_tracker.g_entry[23].u_entry.u_payload_gate.u_icg/ENA,,,19.0,32.4
head_data[163]$_DFFE_PP_/D,34.6,34.7,29.7,32.6
head_data[299]$_DFFE_PP_/D,,,,32.7
head_data[36]$_DFFE_PP_/D,34.1,,32.1,32.7
u_tracker.g_entry[12].u_entry.u_payload_gate.u_icg/ENA,,35.0,18.9,32.9
u_tracker.g_entry[10].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,39.4,25.1,20.0,33.1
u_tracker.g_entry[25].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,,,,33.2
head_data[168]$_DFFE_PP_/D,37.8,,38.6,33.2
u_tracker.g_entry[23].u_entry.forward_beats[1]$_SDFF_PP0_/D,,,,33.2
head_data[14]$_DFFE_PP_/D,32.6,41.9,31.9,33.2
head_data[794]$_DFFE_PP_/D,59.0,39.9,28.4,33.3
head_data[17]$_DFFE_PP_/D,37.0,30.2,28.0,33.3
head_data[59]$_DFFE_PP_/D,34.3,,31.7,33.3
u_tracker.g_entry[22].u_entry.hint_way[2]$_DFFE_PP_/D,,,,33.3
u_tracker.g_entry[23].u_entry.write_command_sent$_SDFFE_PP0P_/D,28.8,12.4,28.3,33.4
head_data[31]$_DFFE_PP_/D,33.2,43.6,33.9,33.4
head_data[191]$_DFFE_PP_/D,37.9,40.1,30.7,33.4
head_data[29]$_DFFE_PP_/D,33.5,42.9,33.4,33.4
head_data[812]$_DFFE_PP_/D,62.0,41.3,30.6,33.5
head_data[108]$_DFFE_PP_/D,56.8,28.8,35.6,33.5
u_tracker.g_entry[31].u_entry.hint_way[2]$_DFFE_PP_/D,,,,33.5
u_tracker.g_entry[27].u_entry.write_command_sent$_SDFFE_PP0P_/D,42.0,13.6,30.9,33.5
u_hint.g_way[4].u_way.u_macro/wd_in[18],,,,33.7
head_data[272]$_DFFE_PP_/D,63.7,,25.2,33.8
head_data[11]$_DFFE_PP_/D,32.6,,30.9,33.8
mesh_rsp_data[38]$_DFFE_PP_/D,,,,33.9
u_mem_if.u_queue.storage[133]$_DFF_P_/D,,,,33.9
head_data[41]$_DFFE_PP_/D,33.9,,31.7,34.0
head_data[160]$_DFFE_PP_/D,35.4,40.7,30.6,34.0
head_data[30]$_DFFE_PP_/D,34.1,,31.0,34.1
mesh_rsp_dst[5]$_DFFE_PP_/D,51.7,35.4,,34.3
u_tracker.g_entry[21].u_entry.write_command_sent$_SDFFE_PP0P_/D,39.9,11.7,32.4,34.3
u_tracker.g_entry[31].u_entry.forward_expect_beat$_SDFF_PP0_/D,63.7,,,34.4
head_data[51]$_DFFE_PP_/D,32.3,27.2,23.6,34.4
u_mem_if.u_queue.storage[109]$_DFF_P_/D,,,,34.5
u_tracker.g_entry[25].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,63.2,40.9,34.2,34.7
head_data[268]$_DFFE_PP_/D,,,,34.7
head_data[995]$_DFFE_PP_/D,,34.0,,34.7
head_data[114]$_DFFE_PP_/D,30.7,32.0,30.2,34.8
u_mem_if.u_queue.storage[9]$_DFF_P_/D,,,,34.9
u_tracker.g_entry[10].u_entry.u_payload_gate.u_icg/ENA,,33.4,11.2,34.9
u_tracker.g_entry[26].u_entry.forward_expect_beat$_SDFF_PP0_/D,61.9,,,35.0
head_data[810]$_DFFE_PP_/D,61.3,42.2,31.4,35.0
head_data[153]$_DFFE_PP_/D,31.1,,37.2,35.0
u_hint.g_way[4].u_way.u_macro/wd_in[4],,,,35.0
head_data[799]$_DFFE_PP_/D,61.3,42.3,32.0,35.1
head_data[61]$_DFFE_PP_/D,35.7,,31.0,35.2
head_data[43]$_DFFE_PP_/D,42.7,,,35.3
head_data[140]$_DFFE_PP_/D,38.8,42.8,34.6,35.3
u_hint.g_way[6].u_way.u_macro/wd_in[5],,,34.7,35.4
head_data[807]$_DFFE_PP_/D,64.6,44.3,31.2,35.4
u_tracker.g_entry[30].u_entry.hint_way[2]$_DFFE_PP_/D,,,,35.5
head_data[58]$_DFFE_PP_/D,36.7,38.7,36.0,35.5
u_mem_if.u_queue.storage[136]$_DFF_P_/D,,,,35.6
u_snoop.head_addr[14]$_DFFE_PP_/D,,,,35.7
head_data[99]$_DFFE_PP_/D,32.8,36.6,31.4,35.7
u_tracker.g_entry[3].u_entry.u_payload_gate.u_icg/ENA,,,30.9,35.7
u_tracker.g_entry[8].u_entry.u_payload_gate.u_icg/ENA,,10.6,24.6,35.8
u_mem_if.u_queue.storage[163]$_DFF_P_/D,,,,35.8
head_data[18]$_DFFE_PP_/D,33.9,42.4,32.9,35.8
head_data[806]$_DFFE_PP_/D,61.5,42.4,31.1,35.9
head_data[71]$_DFFE_PP_/D,56.4,36.1,,35.9
head_data[201]$_DFFE_PP_/D,37.3,40.0,34.0,35.9
head_data[116]$_DFFE_PP_/D,36.6,38.2,30.6,36.0
head_data[157]$_DFFE_PP_/D,47.9,24.2,23.2,36.1
u_tracker.g_entry[28].u_entry.write_command_sent$_SDFFE_PP0P_/D,30.0,13.0,29.5,36.1
head_data[286]$_DFFE_PP_/D,,,,36.1
data_htid[19]$_DFFE_PP_/D,63.4,43.8,31.9,36.1
u_mem_if.u_queue.storage[22]$_DFF_P_/D,,,,36.2
u_tracker.g_entry[27].u_entry.forward_expect_beat$_SDFF_PP0_/D,64.6,,,36.2
head_data[141]$_DFFE_PP_/D,42.1,44.4,34.9,36.3
head_data[86]$_DFFE_PP_/D,51.7,34.2,30.8,36.3
head_data[144]$_DFFE_PP_/D,42.3,43.9,35.1,36.4
head_data[146]$_DFFE_PP_/D,42.7,,33.3,36.4
u_tracker.g_entry[15].u_entry.hint_way[0]$_DFFE_PP_/D,,,,36.4
head_data[788]$_DFFE_PP_/D,63.9,44.4,32.5,36.4
u_tracker.g_entry[22].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,67.7,,,36.5
u_tracker.g_entry[23].u_entry.hint_way[2]$_DFFE_PP_/D,,,,36.5
head_data[784]$_DFFE_PP_/D,62.6,43.5,33.4,36.6
u_tracker.g_entry[4].u_entry.u_payload_gate.u_icg/ENA,,17.8,35.0,36.7
u_mem_if.u_queue.storage[40]$_DFF_P_/D,,,,36.7
head_data[817]$_DFFE_PP_/D,63.3,44.3,31.9,36.7
head_data[302]$_DFFE_PP_/D,,,,36.8
head_data[100]$_DFFE_PP_/D,37.0,10.2,33.5,36.8
u_tracker.g_entry[19].u_entry.write_command_sent$_SDFFE_PP0P_/D,36.3,14.0,37.0,36.8
u_mem_if.u_queue.storage[58]$_DFF_P_/D,,,,36.9
u_mem_if.u_queue.storage[88]$_DFF_P_/D,,,,36.9
head_data[38]$_DFFE_PP_/D,38.2,31.5,28.5,36.9
u_tracker.g_entry[7].u_entry.u_payload_gate.u_icg/ENA,,,,36.9
u_tracker.g_entry[25].u_entry.hint_way[0]$_DFFE_PP_/D,,,,36.9
u_hint.g_way[0].u_way.u_macro/wd_in[32],,,,37.0
u_tracker.g_entry[16].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,,,,37.1
u_tracker.g_entry[18].u_entry.hint_way[0]$_DFFE_PP_/D,,,,37.1
head_data[101]$_DFFE_PP_/D,31.4,35.8,33.6,37.1
head_data[781]$_DFFE_PP_/D,54.0,28.1,20.9,37.1
u_tracker.g_entry[19].u_entry.hint_way[0]$_DFFE_PP_/D,,,,37.1
head_data[122]$_DFFE_PP_/D,53.1,25.4,37.3,37.1
head_data[109]$_DFFE_PP_/D,37.5,39.1,33.4,37.2
u_mem_if.u_queue.storage[56]$_DFF_P_/D,,,,37.2
u_mem_if.u_queue.storage[135]$_DFF_P_/D,,,,37.2
u_mem_if.u_queue.storage[37]$_DFF_P_/D,,,,37.2
u_mem_if.u_queue.storage[85]$_DFF_P_/D,,,,37.2
u_tracker.g_entry[6].u_entry.u_payload_gate.u_icg/ENA,,32.1,15.8,37.2
u_mem_if.u_queue.storage[112]$_DFF_P_/D,,,,37.3
u_hint.g_way[6].u_way.u_macro/wd_in[6],,,38.2,37.3
head_data[8]$_DFFE_PP_/D,33.1,42.4,34.0,37.3
head_data[52]$_DFFE_PP_/D,34.8,43.8,35.5,37.4
head_data[166]$_DFFE_PP_/D,37.4,43.1,36.5,37.4
head_data[795]$_DFFE_PP_/D,63.1,43.8,33.4,37.4
u_tracker.g_entry[27].u_entry.buffer_beats[1]$_SDFFE_PP0P_/D,41.0,18.8,11.8,37.4
u_tracker.g_entry[13].u_entry.buffer_beats[0]$_SDFFE_PP0P_/D,,,,37.4
u_tracker.g_entry[24].u_entry.u_payload_gate.u_icg/ENA,,,35.6,37.5
u_mem_if.u_queue.read_pointer[3]$_SDFFE_PP0P_/D,,38.2,,37.5
head_data[797]$_DFFE_PP_/D,53.6,30.0,20.9,37.6
