+incdir+rtl/generated
+incdir+rtl/common
rtl/common/bv_pkg.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/bram_sdp.sv
rtl/common/mult_reg.sv
rtl/common/tie_pair.sv
rtl/control/reg_slice.sv
rtl/control/reg_crossing.sv
rtl/control/gain_regs.sv
rtl/control/lane_regs.sv
rtl/engine/timebase.sv
rtl/engine/delay_engine.sv
rtl/link/rx_training.sv
rtl/link/rx_deframer.sv
rtl/link/rx_link.sv
rtl/link/tx_link.sv
rtl/lane/history_bank.sv
rtl/lane/front_filter.sv
rtl/lane/lane_front.sv
rtl/lane/back_sdf_stage.sv
rtl/lane/fft32.sv
rtl/lane/back_phase.sv
rtl/lane/paged_table.sv
rtl/lane/back_rotator.sv
rtl/lane/lane_back.sv
rtl/lane/lane.sv
rtl/capture/capture_collect.sv
rtl/capture/sdram_ctrl.sv
rtl/capture/capture.sv
rtl/net/net_pkg.sv
rtl/net/net_counter.sv
rtl/net/rgmii_rx.sv
rtl/net/rx_fifo.sv
rtl/net/mac_rx.sv
rtl/net/mac_tx.sv
rtl/net/request_engine.sv
rtl/flash/flash_spi.sv
rtl/flash/flash_programmer.sv
rtl/net/control_port.sv
rtl/top/sys_clocks.sv
rtl/top/board_clocks.sv
rtl/top/rx_pins.sv
rtl/top/tx_pins.sv
rtl/top/clock_out.sv
rtl/top/rgmii_pins.sv
rtl/top/soft_resets.sv
rtl/top/sys_reg_access.sv
rtl/top/bivalve_top.sv
