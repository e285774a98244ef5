class,level,startpoint,endpoint,slack_900_ps,projected_1000_ps,measured_1000_ps
"register to register, top",sf_top_eco,u_core_reset.u_sync.stage2$_DFF_P_/QN,u_registers.error_log_set[0]$_DFFE_PP_/D,107.4,-3.6,147.2
"register to register, top",sf_top_eco,u_core_reset.u_sync.stage2$_DFF_P_/QN,u_registers.error_log_set[2]$_DFFE_PP_/D,107.5,-3.5,168.9
"register to register, top",sf_top_eco,u_core_reset.u_sync.stage2$_DFF_P_/QN,u_registers.error_log_bank[1]$_DFFE_PP_/D,108.4,-2.6,234.6
"register to register, top",sf_top_eco,u_core_reset.u_sync.stage2$_DFF_P_/QN,u_registers.error_log_set[6]$_DFFE_PP_/D,109.9,-1.1,161.1
"register to register, top",sf_top_eco,u_core_reset.u_sync.stage2$_DFF_P_/QN,u_registers.error_log_set[7]$_DFFE_PP_/D,110.0,-1.0,153.6
"register to register, top",sf_top_eco,u_core_reset.u_sync.stage2$_DFF_P_/QN,error_valid_q[6]$_DFF_P_/D,114.0,3.0,274.7
"register to register, top",sf_top_eco,u_core_reset.u_sync.stage2$_DFF_P_/QN,u_registers.error_log_set[1]$_DFFE_PP_/D,118.1,7.1,177.2
"register to register, bank",sf_bank_eco,u_victims.created_slot[0]$_SDFFE_PP0P_/QN,u_victims.decisions_outstanding[2]$_SDFFE_PP0P_/D,113.3,9.7,126.6
"register to register, bank",sf_bank,u_victims.created_slot[0]$_SDFFE_PP0P_/QN,u_victims.decisions_outstanding[2]$_SDFFE_PP0P_/D,113.3,10.0,126.9
queue to SRAM,flat,u_bank0/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank0/u_way2.u_macro/addr_in[4],123.3,12.3,194.7
queue to SRAM,flat,u_bank1/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank1/u_way2.u_macro/addr_in[4],123.3,12.3,194.7
queue to SRAM,flat,u_bank2/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank2/u_way2.u_macro/addr_in[4],123.3,12.3,194.7
queue to SRAM,flat,u_bank3/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank3/u_way2.u_macro/addr_in[4],123.3,12.3,194.7
queue to SRAM,flat,u_bank4/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank4/u_way2.u_macro/addr_in[4],123.3,12.3,194.7
queue to SRAM,flat,u_bank5/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank5/u_way2.u_macro/addr_in[4],123.3,12.3,194.7
queue to SRAM,flat,u_bank6/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank6/u_way2.u_macro/addr_in[4],123.3,12.3,194.7
queue to SRAM,flat,u_bank7/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank7/u_way2.u_macro/addr_in[4],123.3,12.3,194.7
queue to SRAM,sf_bank_eco,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_way2.u_macro/addr_in[4],123.3,12.3,194.7
queue to SRAM,sf_bank,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_way2.u_macro/addr_in[4],123.4,12.4,194.9
"register to register, top",sf_top_eco,u_core_reset.u_sync.stage2$_DFF_P_/QN,bank_rst_n[7]$_DFF_P_/D,125.4,14.4,356.1
"register to register, top",sf_top_eco,u_local_stage.skid_valid$_DFF_P_/QN,u_local_stage.out_data[24]$_DFFE_PP_/D,116.5,15.2,118.0
"register to register, top",sf_top_eco,u_local_stage.skid_valid$_DFF_P_/QN,u_local_stage.out_data[21]$_DFFE_PP_/D,116.9,15.6,116.5
queue to SRAM,flat,u_bank0/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank0/u_way2.u_macro/addr_in[2],129.7,18.7,199.6
queue to SRAM,flat,u_bank1/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank1/u_way2.u_macro/addr_in[2],129.7,18.7,199.6
queue to SRAM,flat,u_bank2/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank2/u_way2.u_macro/addr_in[2],129.7,18.7,199.5
queue to SRAM,flat,u_bank4/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank4/u_way2.u_macro/addr_in[2],129.7,18.7,199.5
queue to SRAM,flat,u_bank5/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank5/u_way2.u_macro/addr_in[2],129.7,18.7,199.6
queue to SRAM,flat,u_bank6/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank6/u_way2.u_macro/addr_in[2],129.7,18.7,199.6
queue to SRAM,sf_bank_eco,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_way2.u_macro/addr_in[2],129.7,18.7,199.6
queue to SRAM,flat,u_bank3/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank3/u_way2.u_macro/addr_in[2],129.8,18.8,199.6
queue to SRAM,flat,u_bank7/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank7/u_way2.u_macro/addr_in[2],129.8,18.8,199.5
queue to SRAM,sf_bank,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_way2.u_macro/addr_in[2],129.8,18.8,199.9
"register to register, top",sf_top_eco,u_counters.u_parity.count[0]$_DFF_P_/QN,u_counters.u_parity.count[31]$_DFF_P_/D,135.7,24.7,99.4
"register to register, bank",sf_bank,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_issue.access_plru[0]$_DFFE_PP_/D,140.8,29.8,120.0
"register to register, bank",sf_bank_eco,u_local_queue.head[0]$_SDFFE_PP0P_/QN,u_issue.access_plru[0]$_DFFE_PP_/D,141.2,30.2,120.1
"register to register, bank",sf_bank,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_issue.access_plru[1]$_DFFE_PP_/D,142.5,31.5,112.8
top to bank across the edge,sf_top_eco,u_bank3/response_out_region[1],u_reorder_buffer.entry_region[28][1]$_DFFE_PP_/D,142.7,31.7,116.9
"register to register, top",sf_top_eco,u_counters.u_lookups.count[0]$_DFF_P_/QN,u_counters.u_lookups.count[31]$_DFF_P_/D,142.8,31.8,107.7
"register to register, bank",sf_bank_eco,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_issue.access_plru[1]$_DFFE_PP_/D,143.1,32.1,112.7
"register to register, top",sf_top_eco,u_counters.snoop_event$_DFF_P_/QN,u_counters.u_snoops.count[31]$_DFF_P_/D,143.1,32.1,88.7
top to bank across the edge,sf_top_eco,u_bank3/response_out_region[1],u_reorder_buffer.entry_region[44][1]$_DFFE_PP_/D,143.1,32.1,124.7
"register to register, top",sf_top_eco,u_core_reset.u_sync.stage2$_DFF_P_/QN,u_registers.error_log_set[4]$_DFFE_PP_/D,143.5,32.5,147.1
"register to register, top",sf_top_eco,u_backinv_merge.g_fifo[6].u_fifo.read_pointer[1]$_DFFE_PP_/QN,u_backinv_merge.backinv_addr[2]$_DFFE_PP_/D,143.6,32.6,136.5
top to bank across the edge,flat,u_bank3/u_update.response_out_region[1]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[28][1]$_DFFE_PP_/D,143.9,32.9,117.7
top to bank across the edge,flat,u_bank3/u_update.response_out_region[1]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[44][1]$_DFFE_PP_/D,144.3,33.3,125.6
"register to register, bank",sf_bank,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_issue.access_plru[2]$_DFFE_PP_/D,145.0,34.0,115.2
"register to register, top",sf_top_eco,u_local_stage.skid_valid$_DFF_P_/QN,u_local_stage.out_data[18]$_DFFE_PP_/D,142.4,34.2,117.2
"register to register, bank",sf_bank_eco,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_issue.access_plru[2]$_DFFE_PP_/D,145.5,34.5,115.1
"register to register, top",sf_top_eco,u_local_stage.skid_valid$_DFF_P_/QN,u_local_stage.out_data[12]$_DFFE_PP_/D,142.7,34.6,125.3
"register to register, top",sf_top_eco,u_local_stage.skid_valid$_DFF_P_/QN,u_local_stage.out_data[19]$_DFFE_PP_/D,143.4,35.2,116.8
"register to register, top",sf_top_eco,u_local_stage.skid_valid$_DFF_P_/QN,u_local_stage.out_data[14]$_DFFE_PP_/D,143.5,35.4,166.3
"register to register, top",sf_top_eco,u_local_stage.skid_valid$_DFF_P_/QN,u_local_stage.out_data[13]$_DFFE_PP_/D,143.7,35.5,166.7
top to bank across the edge,sf_top_eco,u_bank1/response_out_region[0],u_reorder_buffer.entry_region[44][0]$_DFFE_PP_/D,147.0,36.0,108.9
top to bank across the edge,sf_top_eco,u_bank1/response_out_region[0],u_reorder_buffer.entry_region[46][0]$_DFFE_PP_/D,147.2,36.2,90.5
top to bank across the edge,sf_top_eco,u_bank3/response_out_region[1],u_reorder_buffer.entry_region[45][1]$_DFFE_PP_/D,147.4,36.4,101.0
queue to SRAM,flat,u_bank0/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank0/u_way2.u_macro/addr_in[6],147.6,36.6,202.7
queue to SRAM,flat,u_bank1/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank1/u_way2.u_macro/addr_in[6],147.6,36.6,202.7
queue to SRAM,flat,u_bank2/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank2/u_way2.u_macro/addr_in[6],147.6,36.6,202.7
queue to SRAM,flat,u_bank3/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank3/u_way2.u_macro/addr_in[6],147.6,36.6,202.7
queue to SRAM,flat,u_bank4/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank4/u_way2.u_macro/addr_in[6],147.6,36.6,202.7
queue to SRAM,flat,u_bank5/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank5/u_way2.u_macro/addr_in[6],147.6,36.6,202.7
queue to SRAM,flat,u_bank6/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank6/u_way2.u_macro/addr_in[6],147.6,36.6,202.7
queue to SRAM,flat,u_bank7/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank7/u_way2.u_macro/addr_in[6],147.6,36.6,202.7
queue to SRAM,sf_bank,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_way2.u_macro/addr_in[6],147.6,36.6,202.7
queue to SRAM,sf_bank_eco,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_way2.u_macro/addr_in[6],147.6,36.6,202.7
top to bank across the edge,sf_top_eco,u_bank1/response_out_region[0],u_reorder_buffer.entry_region[14][0]$_DFFE_PP_/D,147.8,36.8,108.8
top to bank across the edge,sf_top_eco,u_bank3/response_out_region[1],u_reorder_buffer.entry_region[29][1]$_DFFE_PP_/D,147.9,36.9,105.1
"register to register, top",sf_top_eco,u_backinv_merge.g_fifo[6].u_fifo.read_pointer[1]$_DFFE_PP_/QN,u_backinv_merge.backinv_addr[7]$_DFFE_PP_/D,148.1,37.1,109.9
top to bank across the edge,flat,u_bank1/u_update.response_out_region[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[44][0]$_DFFE_PP_/D,148.3,37.3,110.1
top to bank across the edge,flat,u_bank1/u_update.response_out_region[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[46][0]$_DFFE_PP_/D,148.5,37.5,91.5
top to bank across the edge,flat,u_bank3/u_update.response_out_region[1]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[45][1]$_DFFE_PP_/D,148.5,37.5,102.0
top to bank across the edge,flat,u_bank1/u_update.response_out_region[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[14][0]$_DFFE_PP_/D,149.1,38.1,110.0
top to bank across the edge,flat,u_bank3/u_update.response_out_region[1]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[29][1]$_DFFE_PP_/D,149.1,38.1,106.5
top to bank across the edge,sf_top_eco,u_bank1/response_out_region[0],u_reorder_buffer.entry_region[43][0]$_DFFE_PP_/D,149.2,38.2,81.0
top to bank across the edge,sf_top_eco,u_bank3/response_out_region[1],u_reorder_buffer.entry_region[13][1]$_DFFE_PP_/D,149.5,38.5,100.5
SRAM loop,sf_bank,u_way0.u_macro/rd_out[21],u_victims.live[1]$_SDFFE_PP0P_/D,149.8,38.8,119.9
top to bank across the edge,sf_top_eco,u_bank1/response_out_region[0],u_reorder_buffer.entry_region[45][0]$_DFFE_PP_/D,150.2,39.2,101.8
SRAM loop,sf_bank,u_way0.u_macro/rd_out[21],u_victims.unwalked[3]$_SDFFE_PP0P_/D,150.4,39.4,126.2
"register to register, bank",sf_bank,u_local_queue.head[3]$_SDFFE_PP0P_/QN,u_issue.access_victim_clean$_DFFE_PP_/D,150.4,39.4,101.0
top to bank across the edge,sf_top_eco,u_bank1/response_out_region[0],u_reorder_buffer.entry_region[13][0]$_DFFE_PP_/D,150.4,39.4,109.7
top to bank across the edge,flat,u_bank1/u_update.response_out_region[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[43][0]$_DFFE_PP_/D,150.5,39.5,82.0
top inputs and outputs,sf_top_eco,response_ready,u_reorder_buffer.retired[3]$_DFFE_PP_/D,95.6,39.6,87.8
top to bank across the edge,sf_top_eco,u_bank3/response_out_region[1],u_reorder_buffer.entry_region[11][1]$_DFFE_PP_/D,150.6,39.6,125.9
"register to register, bank",sf_bank_eco,u_local_queue.head[3]$_SDFFE_PP0P_/QN,u_issue.access_victim_clean$_DFFE_PP_/D,150.7,39.7,101.3
top to bank across the edge,flat,u_bank3/u_update.response_out_region[1]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[13][1]$_DFFE_PP_/D,150.7,39.7,101.8
top to bank across the edge,sf_top_eco,u_bank1/response_out_region[0],u_reorder_buffer.entry_region[59][0]$_DFFE_PP_/D,150.9,39.9,107.4
top to bank across the edge,flat,u_bank2/retired_tag[1][22]$_DFFE_PP_/QN,scan_out[4],106.2,40.2,151.8
top to bank across the edge,flat,u_bank1/u_update.response_out_region[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[45][0]$_DFFE_PP_/D,151.4,40.4,102.7
queue to SRAM,flat,u_bank0/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank0/u_way2.u_macro/addr_in[1],151.6,40.6,159.9
queue to SRAM,flat,u_bank1/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank1/u_way2.u_macro/addr_in[1],151.6,40.6,159.8
queue to SRAM,flat,u_bank2/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank2/u_way2.u_macro/addr_in[1],151.6,40.6,159.8
queue to SRAM,flat,u_bank3/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank3/u_way2.u_macro/addr_in[1],151.6,40.6,159.9
queue to SRAM,flat,u_bank4/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank4/u_way2.u_macro/addr_in[1],151.6,40.6,159.9
queue to SRAM,flat,u_bank5/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank5/u_way2.u_macro/addr_in[1],151.6,40.6,159.9
queue to SRAM,flat,u_bank6/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank6/u_way2.u_macro/addr_in[1],151.6,40.6,159.9
queue to SRAM,flat,u_bank7/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank7/u_way2.u_macro/addr_in[1],151.6,40.6,159.9
queue to SRAM,sf_bank_eco,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_way2.u_macro/addr_in[1],151.6,40.6,159.9
top to bank across the edge,flat,u_bank1/u_update.response_out_region[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[13][0]$_DFFE_PP_/D,151.7,40.7,110.6
queue to SRAM,sf_bank,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_way2.u_macro/addr_in[1],151.8,40.8,160.1
top to bank across the edge,flat,u_bank3/u_update.response_out_region[1]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[11][1]$_DFFE_PP_/D,151.8,40.8,127.0
top to bank across the edge,flat,u_bank1/u_update.response_out_region[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[59][0]$_DFFE_PP_/D,152.2,41.2,108.4
"register to register, top",sf_top_eco,u_local_stage.skid_valid$_DFF_P_/QN,u_local_stage.out_data[22]$_DFFE_PP_/D,149.7,41.4,118.0
SRAM loop,sf_bank,u_way0.u_macro/rd_out[21],u_victims.tail[1]$_SDFFE_PP0P_/D,152.6,41.6,127.2
top to bank across the edge,sf_top_eco,u_bank1/response_out_region[0],u_reorder_buffer.entry_region[61][0]$_DFFE_PP_/D,152.9,41.9,114.3
top inputs and outputs,sf_top_eco,snoop_type[3],u_snoop_stage.out_data[3]$_DFFE_PP_/D,98.2,42.2,119.7
queue to SRAM,flat,u_bank0/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank0/u_way2.u_macro/addr_in[3],153.9,42.9,191.8
queue to SRAM,flat,u_bank1/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank1/u_way2.u_macro/addr_in[3],153.9,42.9,191.8
queue to SRAM,flat,u_bank2/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank2/u_way2.u_macro/addr_in[3],153.9,42.9,191.8
queue to SRAM,flat,u_bank3/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank3/u_way2.u_macro/addr_in[3],153.9,42.9,191.8
queue to SRAM,flat,u_bank4/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank4/u_way2.u_macro/addr_in[3],153.9,42.9,191.8
queue to SRAM,flat,u_bank5/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank5/u_way2.u_macro/addr_in[3],153.9,42.9,191.8
queue to SRAM,flat,u_bank6/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank6/u_way2.u_macro/addr_in[3],153.9,42.9,191.8
queue to SRAM,flat,u_bank7/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank7/u_way2.u_macro/addr_in[3],153.9,42.9,191.8
queue to SRAM,sf_bank,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_way2.u_macro/addr_in[3],153.9,42.9,192.3
queue to SRAM,sf_bank_eco,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_way2.u_macro/addr_in[3],153.9,42.9,191.8
top to bank across the edge,flat,u_bank1/u_update.response_out_region[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[61][0]$_DFFE_PP_/D,154.1,43.1,115.3
top to bank across the edge,sf_top_eco,u_bank4/response_out_seq[0],u_reorder_buffer.entry_valid[55]$_DFFE_PP_/D,154.6,43.6,102.6
top inputs and outputs,sf_top_eco,snoop_addr[34],u_snoop_stage.out_data[29]$_DFFE_PP_/D,100.1,44.1,109.5
top to bank across the edge,sf_top_eco,u_bank1/response_out_seq[5],u_reorder_buffer.entry_region[12][0]$_DFFE_PP_/D,155.4,44.4,107.2
top to bank across the edge,flat,u_bank4/u_update.response_out_seq[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_valid[55]$_DFFE_PP_/D,155.5,44.5,109.9
top to bank across the edge,sf_top_eco,u_bank3/response_out_region[0],u_reorder_buffer.entry_region[28][0]$_DFFE_PP_/D,155.8,44.8,107.2
top to bank across the edge,sf_top_eco,u_bank4/response_out_seq[0],u_reorder_buffer.entry_valid[23]$_DFFE_PP_/D,156.1,45.1,97.1
top inputs and outputs,sf_top_eco,snoop_addr[35],u_snoop_stage.out_data[30]$_DFFE_PP_/D,101.3,45.3,110.6
"register to register, bank",sf_bank,u_local_queue.head[3]$_SDFFE_PP0P_/QN,u_issue.access_tag_parity$_DFFE_PP_/D,156.3,45.3,143.6
top to bank across the edge,flat,u_bank1/u_update.response_out_seq[5]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[12][0]$_DFFE_PP_/D,156.3,45.3,108.4
top inputs and outputs,sf_top_eco,snoop_addr[44],u_snoop_stage.out_data[39]$_DFFE_PP_/D,101.5,45.5,115.2
"register to register, bank",sf_bank_eco,u_local_queue.head[3]$_SDFFE_PP0P_/QN,u_issue.access_tag_parity$_DFFE_PP_/D,156.5,45.5,143.8
"register to register, top",sf_top_eco,u_counters.u_parity.count[0]$_DFF_P_/QN,u_counters.u_parity.count[30]$_DFF_P_/D,156.8,45.8,116.8
top inputs and outputs,sf_top_eco,u_bank2/scan_out[0],scan_out[4],111.9,45.9,167.2
top to bank across the edge,flat,u_bank4/u_update.response_out_seq[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_valid[23]$_DFFE_PP_/D,157.0,46.0,98.2
top to bank across the edge,flat,u_bank3/u_update.response_out_region[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[28][0]$_DFFE_PP_/D,157.1,46.1,108.3
"register to register, top",sf_top_eco,u_local_stage.skid_valid$_DFF_P_/QN,u_local_stage.out_data[16]$_DFFE_PP_/D,155.5,47.4,117.9
top to bank across the edge,sf_top_eco,u_bank4/response_out_seq[0],u_reorder_buffer.entry_valid[3]$_DFFE_PP_/D,158.5,47.5,108.8
top to bank across the edge,sf_top_eco,u_bank2/response_out_seq[4],u_reorder_buffer.entry_valid[44]$_DFFE_PP_/D,158.7,47.7,86.5
"register to register, top",sf_top_eco,u_backinv_merge.g_fifo[6].u_fifo.read_pointer[1]$_DFFE_PP_/QN,u_backinv_merge.backinv_addr[0]$_DFFE_PP_/D,159.1,48.1,130.9
top inputs and outputs,sf_top_eco,snoop_addr[24],u_snoop_stage.out_data[19]$_DFFE_PP_/D,104.3,48.3,85.7
"register to register, top",sf_top_eco,u_backinv_merge.g_fifo[0].u_fifo.read_pointer[1]$_DFFE_PP_/QN,u_backinv_merge.backinv_addr[23]$_DFFE_PP_/D,159.4,48.4,121.8
top to bank across the edge,flat,u_bank4/u_update.response_out_seq[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_valid[3]$_DFFE_PP_/D,159.4,48.4,109.6
top to bank across the edge,flat,u_bank2/u_update.response_out_seq[4]$_DFFE_PP_/QN,u_reorder_buffer.entry_valid[44]$_DFFE_PP_/D,159.7,48.7,87.5
top inputs and outputs,sf_top_eco,snoop_addr[29],u_snoop_stage.out_data[24]$_DFFE_PP_/D,104.8,48.8,84.2
top to bank across the edge,sf_top_eco,u_bank4/response_out_seq[0],u_reorder_buffer.entry_region[23][0]$_DFFE_PP_/D,159.8,48.8,90.7
top to bank across the edge,sf_top_eco,u_bank4/response_out_seq[0],u_reorder_buffer.entry_region[23][1]$_DFFE_PP_/D,159.8,48.8,91.1
top inputs and outputs,sf_top_eco,snoop_valid,u_snoop_stage.out_data[22]$_DFFE_PP_/D,105.3,49.3,86.6
top inputs and outputs,sf_top_eco,snoop_addr[23],u_snoop_stage.out_data[18]$_DFFE_PP_/D,105.6,49.6,84.9
top inputs and outputs,sf_top_eco,snoop_addr[36],u_snoop_stage.out_data[31]$_DFFE_PP_/D,105.6,49.6,115.7
top to bank across the edge,flat,u_bank4/u_update.response_out_seq[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[23][0]$_DFFE_PP_/D,160.7,49.7,91.9
top to bank across the edge,flat,u_bank4/u_update.response_out_seq[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[23][1]$_DFFE_PP_/D,160.7,49.7,92.3
"register to register, bank",sf_bank_eco,u_victims.created_slot[0]$_SDFFE_PP0P_/QN,u_victims.waits[0][1]$_DFFE_PP_/D,157.1,49.9,138.5
top inputs and outputs,sf_top_eco,snoop_valid,u_snoop_stage.out_data[20]$_DFFE_PP_/D,106.0,50.0,85.6
"register to register, bank",sf_bank,u_victims.created_slot[0]$_SDFFE_PP0P_/QN,u_victims.waits[0][1]$_DFFE_PP_/D,157.1,50.2,138.5
"register to register, top",sf_top_eco,u_counters.snoop_event$_DFF_P_/QN,u_counters.u_snoops.count[30]$_DFF_P_/D,161.7,50.7,117.4
top inputs and outputs,sf_top_eco,snoop_valid,u_snoop_stage.out_data[15]$_DFFE_PP_/D,106.9,50.9,87.3
"register to register, top",sf_top_eco,u_backinv_merge.g_fifo[6].u_fifo.read_pointer[1]$_DFFE_PP_/QN,u_backinv_merge.backinv_addr[10]$_DFFE_PP_/D,162.3,51.3,114.8
top inputs and outputs,sf_top_eco,snoop_addr[45],u_snoop_stage.out_data[40]$_DFFE_PP_/D,107.6,51.6,115.2
queue to SRAM,flat,u_bank0/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank0/u_way2.u_macro/addr_in[5],162.8,51.8,193.4
queue to SRAM,flat,u_bank1/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank1/u_way2.u_macro/addr_in[5],162.8,51.8,193.4
queue to SRAM,flat,u_bank2/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank2/u_way2.u_macro/addr_in[5],162.8,51.8,193.4
queue to SRAM,flat,u_bank3/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank3/u_way2.u_macro/addr_in[5],162.8,51.8,193.4
queue to SRAM,flat,u_bank4/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank4/u_way2.u_macro/addr_in[5],162.8,51.8,193.4
queue to SRAM,flat,u_bank5/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank5/u_way2.u_macro/addr_in[5],162.8,51.8,193.4
queue to SRAM,flat,u_bank6/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank6/u_way2.u_macro/addr_in[5],162.8,51.8,193.4
queue to SRAM,flat,u_bank7/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank7/u_way2.u_macro/addr_in[5],162.8,51.8,193.4
queue to SRAM,sf_bank_eco,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_way2.u_macro/addr_in[5],162.8,51.8,193.4
SRAM loop,sf_bank,u_way0.u_macro/rd_out[21],u_victims.live_count[1]$_SDFFE_PP0P_/D,162.9,51.9,124.4
"register to register, top",sf_top_eco,u_backinv_merge.g_fifo[0].u_fifo.read_pointer[1]$_DFFE_PP_/QN,u_backinv_merge.backinv_addr[1]$_DFFE_PP_/D,162.9,51.9,141.6
queue to SRAM,sf_bank,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_way2.u_macro/addr_in[5],163.1,52.1,193.6
top inputs and outputs,sf_top_eco,snoop_type[1],u_snoop_stage.out_data[1]$_DFFE_PP_/D,108.2,52.2,150.3
top inputs and outputs,sf_top_eco,snoop_addr[28],u_snoop_stage.out_data[23]$_DFFE_PP_/D,108.5,52.5,83.8
top inputs and outputs,sf_top_eco,snoop_addr[40],u_snoop_stage.out_data[35]$_DFFE_PP_/D,108.5,52.5,113.0
top to bank across the edge,sf_top_eco,u_bank3/response_out_region[1],u_reorder_buffer.entry_region[14][1]$_DFFE_PP_/D,163.6,52.6,108.5
top inputs and outputs,sf_top_eco,snoop_addr[32],u_snoop_stage.out_data[27]$_DFFE_PP_/D,109.4,53.4,115.8
"register to register, top",sf_top_eco,u_counters.u_lookups.count[0]$_DFF_P_/QN,u_counters.u_lookups.count[30]$_DFF_P_/D,164.8,53.8,128.5
top to bank across the edge,flat,u_bank3/u_update.response_out_region[1]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[14][1]$_DFFE_PP_/D,164.8,53.8,109.7
top inputs and outputs,sf_top_eco,snoop_addr[16],u_snoop_stage.out_data[11]$_DFFE_PP_/D,109.9,53.9,84.5
"register to register, top",sf_top_eco,u_router.snoop_credits[6][1]$_DFF_P_/QN,u_router.snoop_credits[1][4]$_DFF_P_/D,165.4,54.4,195.7
top to bank across the edge,sf_top_eco,u_bank4/response_out_seq[0],u_reorder_buffer.entry_valid[19]$_DFFE_PP_/D,165.4,54.4,113.5
queue to SRAM,flat,u_bank0/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank0/u_way2.u_macro/addr_in[0],165.6,54.6,171.3
queue to SRAM,flat,u_bank1/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank1/u_way2.u_macro/addr_in[0],165.6,54.6,171.3
queue to SRAM,flat,u_bank2/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank2/u_way2.u_macro/addr_in[0],165.6,54.6,171.3
queue to SRAM,flat,u_bank3/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank3/u_way2.u_macro/addr_in[0],165.6,54.6,171.3
queue to SRAM,flat,u_bank4/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank4/u_way2.u_macro/addr_in[0],165.6,54.6,171.3
queue to SRAM,flat,u_bank5/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank5/u_way2.u_macro/addr_in[0],165.6,54.6,171.2
queue to SRAM,flat,u_bank6/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank6/u_way2.u_macro/addr_in[0],165.6,54.6,171.3
queue to SRAM,flat,u_bank7/u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_bank7/u_way2.u_macro/addr_in[0],165.6,54.6,171.3
queue to SRAM,sf_bank_eco,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_way2.u_macro/addr_in[0],165.6,54.6,171.3
SRAM loop,sf_bank,u_way0.u_macro/rd_out[21],u_victims.live_count[2]$_SDFFE_PP0P_/D,165.8,54.8,83.0
queue to SRAM,sf_bank,u_local_queue.head[1]$_SDFFE_PP0P_/QN,u_way2.u_macro/addr_in[0],166.1,55.1,171.3
"register to register, top",sf_top_eco,u_backinv_merge.g_fifo[0].u_fifo.read_pointer[1]$_DFFE_PP_/QN,u_backinv_merge.backinv_addr[31]$_DFFE_PP_/D,166.1,55.1,136.2
top to bank across the edge,flat,u_bank4/u_update.response_out_seq[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_valid[19]$_DFFE_PP_/D,166.3,55.3,114.7
top inputs and outputs,sf_top_eco,snoop_addr[39],u_snoop_stage.out_data[34]$_DFFE_PP_/D,111.5,55.5,114.6
top inputs and outputs,sf_top_eco,snoop_addr[26],u_snoop_stage.out_data[21]$_DFFE_PP_/D,111.6,55.6,85.8
"register to register, top",sf_top_eco,u_backinv_merge.g_fifo[0].u_fifo.read_pointer[1]$_DFFE_PP_/QN,u_backinv_merge.backinv_addr[8]$_DFFE_PP_/D,166.6,55.6,127.1
"register to register, top",sf_top_eco,u_snoop_stage.out_data[6]$_DFFE_PP_/QN,u_router.snoop_credits[6][4]$_DFF_P_/D,167.0,56.0,145.2
top to bank across the edge,sf_top_eco,u_bank3/response_out_region[1],u_reorder_buffer.entry_region[46][1]$_DFFE_PP_/D,167.1,56.1,90.3
top to bank across the edge,sf_top_eco,u_bank1/response_out_seq[5],u_reorder_buffer.entry_region[12][1]$_DFFE_PP_/D,167.6,56.6,131.8
top to bank across the edge,sf_top_eco,u_bank4/response_out_seq[0],u_reorder_buffer.entry_region[39][1]$_DFFE_PP_/D,167.6,56.6,115.0
top to bank across the edge,sf_top_eco,u_bank4/response_out_seq[0],u_reorder_buffer.entry_region[27][1]$_DFFE_PP_/D,167.8,56.8,104.3
"register to register, top",sf_top_eco,u_backinv_merge.g_fifo[0].u_fifo.read_pointer[1]$_DFFE_PP_/QN,u_backinv_merge.backinv_addr[35]$_DFFE_PP_/D,136.8,56.9,134.5
"register to register, top",sf_top_eco,u_backinv_merge.g_fifo[0].u_fifo.read_pointer[1]$_DFFE_PP_/QN,u_backinv_merge.backinv_addr[15]$_DFFE_PP_/D,168.0,57.0,132.7
SRAM loop,sf_bank,u_way0.u_macro/rd_out[21],u_victims.created_slot[0]$_SDFFE_PP0P_/D,168.2,57.2,110.1
top to bank across the edge,flat,u_bank3/u_update.response_out_region[1]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[46][1]$_DFFE_PP_/D,168.3,57.3,91.3
top to bank across the edge,flat,u_bank1/u_update.response_out_seq[5]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[12][1]$_DFFE_PP_/D,168.5,57.5,133.2
top to bank across the edge,flat,u_bank4/u_update.response_out_seq[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[39][1]$_DFFE_PP_/D,168.5,57.5,116.2
top to bank across the edge,flat,u_bank4/u_update.response_out_seq[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[27][1]$_DFFE_PP_/D,168.6,57.6,105.5
top to bank across the edge,sf_top_eco,u_bank1/response_out_region[1],u_reorder_buffer.entry_region[59][1]$_DFFE_PP_/D,168.7,57.7,110.4
top to bank across the edge,sf_top_eco,u_bank4/response_out_seq[0],u_reorder_buffer.entry_region[43][1]$_DFFE_PP_/D,168.7,57.7,81.8
top to bank across the edge,sf_top_eco,u_bank4/response_out_seq[0],u_reorder_buffer.entry_region[55][0]$_DFFE_PP_/D,168.7,57.7,104.1
"register to register, top",sf_top_eco,u_core_reset.u_sync.stage2$_DFF_P_/QN,u_registers.error_log_bank[2]$_DFFE_PP_/D,168.8,57.8,337.7
top to bank across the edge,sf_top_eco,u_bank4/response_out_seq[0],u_reorder_buffer.entry_region[55][1]$_DFFE_PP_/D,168.9,57.9,104.0
"register to register, top",sf_top_eco,u_core_reset.u_sync.stage2$_DFF_P_/QN,u_registers.error_log_set[5]$_DFFE_PP_/D,169.3,58.3,127.9
top inputs and outputs,sf_top_eco,snoop_addr[42],u_snoop_stage.out_data[37]$_DFFE_PP_/D,114.4,58.4,114.2
top to bank across the edge,flat,u_bank4/u_update.response_out_seq[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[43][1]$_DFFE_PP_/D,169.5,58.5,82.8
top to bank across the edge,flat,u_bank4/u_update.response_out_seq[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[55][0]$_DFFE_PP_/D,169.6,58.6,105.3
"register to register, top",sf_top_eco,u_core_reset.u_sync.stage2$_DFF_P_/QN,u_registers.error_log_set[3]$_DFFE_PP_/D,169.7,58.7,135.2
top to bank across the edge,sf_top_eco,u_bank2/response_out_seq[5],u_reorder_buffer.entry_valid[61]$_DFFE_PP_/D,169.7,58.7,121.6
SRAM loop,sf_bank,u_way0.u_macro/rd_out[21],u_victims.live_count[0]$_SDFFE_PP0P_/D,169.8,58.8,117.4
"register to register, top",sf_top_eco,u_local_stage.out_data[12]$_DFFE_PP_/QN,u_router.local_credits[4][4]$_DFF_P_/D,169.8,58.8,133.2
top to bank across the edge,flat,u_bank1/u_update.response_out_region[1]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[59][1]$_DFFE_PP_/D,169.8,58.8,111.5
top to bank across the edge,flat,u_bank4/u_update.response_out_seq[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_region[55][1]$_DFFE_PP_/D,169.8,58.8,105.2
top inputs and outputs,sf_top_eco,snoop_addr[37],u_snoop_stage.out_data[32]$_DFFE_PP_/D,114.9,58.9,111.7
top to bank across the edge,sf_top_eco,u_bank4/response_out_seq[0],u_reorder_buffer.entry_valid[2]$_DFFE_PP_/D,169.9,58.9,120.1
"register to register, top",sf_top_eco,u_backinv_merge.g_fifo[0].u_fifo.read_pointer[1]$_DFFE_PP_/QN,u_backinv_merge.backinv_addr[32]$_DFFE_PP_/D,170.0,59.0,160.3
top inputs and outputs,sf_top_eco,snoop_valid,u_snoop_stage.out_data[5]$_DFFE_PP_/D,115.4,59.4,85.1
top to bank across the edge,flat,u_bank2/u_update.response_out_seq[5]$_DFFE_PP_/QN,u_reorder_buffer.entry_valid[61]$_DFFE_PP_/D,170.5,59.5,132.5
top to bank across the edge,sf_top_eco,u_bank0/response_out_seq[0],u_reorder_buffer.entry_valid[57]$_DFFE_PP_/D,170.6,59.6,69.8
top to bank across the edge,sf_top_eco,u_bank1/response_out_region[0],u_reorder_buffer.entry_region[11][0]$_DFFE_PP_/D,170.6,59.6,125.9
top to bank across the edge,flat,u_bank4/u_update.response_out_seq[0]$_DFFE_PP_/QN,u_reorder_buffer.entry_valid[2]$_DFFE_PP_/D,170.8,59.8,121.0
