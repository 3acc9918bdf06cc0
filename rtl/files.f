rtl/cac_pkg.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/async_fifo.sv
rtl/common/gray_decode.sv
rtl/parser/parser.sv
rtl/port/event_counter.sv
rtl/port/packet_buffer.sv
rtl/port/port_direction.sv
rtl/port/port_receive.sv
rtl/port/port_transmit.sv
rtl/port/receive_mac.sv
rtl/port/rgmii_receive_io.sv
rtl/port/rgmii_transmit_io.sv
rtl/core/core.sv
rtl/core/core_admission.sv
rtl/core/core_fifo.sv
rtl/core/core_ram.sv
rtl/core/core_scanner.sv
rtl/core/core_service.sv
rtl/core/core_source_hash.sv
rtl/core/core_statistics.sv
rtl/sdram/sdram_capture.sv
rtl/sdram/sdram_ctrl.sv
rtl/sdram/sdram_engine.sv
rtl/sdram/sdram_io.sv
rtl/sdram/sdram_queue.sv
rtl/host/host.sv
rtl/host/host_stats_bank.sv
rtl/host/host_log_ring.sv
rtl/host/host_spi.sv
rtl/host/host_mdio.sv
rtl/host/host_flash.sv
rtl/top/rx_clock_monitor.sv
rtl/top/cac_resets.sv
rtl/top/cac_clocks.sv
rtl/top/cac_top.sv
