+incdir+rtl/common
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/bram_sdp.sv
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
rtl/top/clock_out.sv
rtl/top/rgmii_pins.sv
rtl/top/sys_clocks.sv
rtl/golden/golden_top.sv
