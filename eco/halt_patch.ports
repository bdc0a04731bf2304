# the register of the patch takes the name that synthesis of the changed RTL gives it
halt            register u_regs.ctrl_halt$_DFF_P_                   -
# port          kind    base instance                               pin   weight
clk             clock   u_regs.ctrl_enable$_DFF_P_                  CLK
reset_n         reset   u_core_reset.u_sync.g_bit\[0\].u_stage2     QN
access_n        net     u_bridge.reg_access$_SDFF_PP0_              QN
write_n         net     u_bridge.reg_write$_DFFE_PP_                QN
addr_n[0]       net     u_bridge.reg_addr\[0\]$_DFFE_PP_            QN
addr_n[1]       net     u_bridge.reg_addr\[1\]$_DFFE_PP_            QN
addr_n[2]       net     u_bridge.reg_addr\[2\]$_DFFE_PP_            QN
addr_n[3]       net     u_bridge.reg_addr\[3\]$_DFFE_PP_            QN
wdata_halt_n    net     u_bridge.reg_wdata\[2\]$_DFFE_PP_           QN
error_desc_n    net     u_regs.error_desc$_DFF_P_                   QN
desc_error_n    net     u_desc_fifo.desc_error$_SDFF_PP0_           QN
port_error      net     u_desc_fifo.desc_error$_SDFF_PP0_           D
enable_n        moved   _69870_                                     C
rdata_next[0]   moved   u_bridge.held_rdata\[0\]$_DFF_P_            D
rdata_next[1]   moved   u_bridge.held_rdata\[1\]$_DFF_P_            D
rdata_next[2]   moved   u_bridge.held_rdata\[2\]$_DFF_P_            D
enable_n_d      drives  _69870_                                     C     4
enable_n_d      drives  _69866_                                     B     4
rdata_d[0]      drives  u_bridge.held_rdata\[0\]$_DFF_P_            D
rdata_d[1]      drives  u_bridge.held_rdata\[1\]$_DFF_P_            D
rdata_d[2]      drives  u_bridge.held_rdata\[2\]$_DFF_P_            D
