rtl/rphy_pkg.sv
rtl/ingress/ingress_pkg.sv
rtl/reorder/reorder_pkg.sv
rtl/framer/framer_pkg.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_gen.sv
rtl/common/afifo.sv
rtl/common/sync_word.sv
rtl/regs/spi_port.sv
rtl/regs/global_regs.sv
rtl/regs/timebase.sv
rtl/regs/reset_ctrl.sv
rtl/regs/reorder_regs.sv
rtl/ingress/rgmii_rx.sv
rtl/ingress/rgmii_tx.sv
rtl/ingress/depi_rx.sv
rtl/ingress/link_rx.sv
rtl/ingress/link_control.sv
rtl/ingress/mdio_master.sv
rtl/ingress/ingress_link.sv
rtl/ingress/session_table.sv
rtl/ingress/write_dma.sv
rtl/ingress/ingress.sv
rtl/sram/sram_port.sv
rtl/sram/sram_bank.sv
rtl/reorder/reorder_engine.sv
rtl/egress/egress_fifo.sv
rtl/egress/egress_skid.sv
rtl/egress/read_dma.sv
rtl/egress/profile_buffer.sv
rtl/egress/egress.sv
rtl/builder/builder_maps.sv
rtl/builder/builder_scheduler.sv
rtl/builder/builder_packer.sv
rtl/builder/builder_placement.sv
rtl/builder/codeword_builder.sv
rtl/framer/framer_timing.sv
rtl/framer/framer_handshake.sv
rtl/framer/framer_skid.sv
rtl/framer/framer_rx.sv
rtl/framer/framer_tx.sv
rtl/framer/framer_link.sv
rtl/framer/framer_phy.sv
rtl/framer/framer_regs.sv
rtl/framer/asic_framer.sv
rtl/monitor/latency_monitor.sv
rtl/rphy_core.sv
rtl/rphy_top.sv
