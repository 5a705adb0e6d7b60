`timescale 1ns/1ps

module rau_tb;

  import rau_tb_env_pkg::*;

  rau_tb_if bus ();

  // CLOCKS
  real core_period;
  real reg_period;

  initial begin
    core_period = 0.952;
    void'($value$plusargs("period_ns=%f", core_period));
    bus.core_clk = 1'b0;
    forever #(core_period / 2.0) bus.core_clk = ~bus.core_clk;
  end

  // The register clock starts at an odd phase and never lines up with the core clock.
  initial begin
    reg_period = 5.0;
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    bus.reg_clk = 1'b0;
    #1.37;
    forever #(reg_period / 2.0) bus.reg_clk = ~bus.reg_clk;
  end

  // DUT
  rau dut (
    .core_clk           (bus.core_clk),
    .reg_clk            (bus.reg_clk),
    .core_rst_n         (bus.core_rst_n),
    .reg_rst_n          (bus.reg_rst_n),
    .lsu_req_valid      (bus.lsu_req_valid),
    .lsu_req_ready      (bus.lsu_req_ready),
    .lsu_req_warp       (bus.lsu_req_warp),
    .lsu_req_last       (bus.lsu_req_last),
    .lsu_req_lane_valid (bus.lsu_req_lane_valid),
    .lsu_req_opcode     (bus.lsu_req_opcode),
    .lsu_req_dest       (bus.lsu_req_dest),
    .lsu_req_addr       (bus.lsu_req_addr),
    .lsu_req_operand    (bus.lsu_req_operand),
    .lsu_req_operand2   (bus.lsu_req_operand2),
    .lsu_req_lane       (bus.lsu_req_lane),
    .lsu_rsp_valid      (bus.lsu_rsp_valid),
    .lsu_rsp_ready      (bus.lsu_rsp_ready),
    .lsu_rsp_warp       (bus.lsu_rsp_warp),
    .lsu_rsp_beat       (bus.lsu_rsp_beat),
    .lsu_rsp_lane_valid (bus.lsu_rsp_lane_valid),
    .lsu_rsp_data       (bus.lsu_rsp_data),
    .lsu_rsp_last       (bus.lsu_rsp_last),
    .net_req_tx_flit    (bus.net_req_tx_flit),
    .net_req_tx_valid   (bus.net_req_tx_valid),
    .net_req_tx_credit  (bus.net_req_tx_credit),
    .net_req_rx_flit    (bus.net_req_rx_flit),
    .net_req_rx_valid   (bus.net_req_rx_valid),
    .net_req_rx_credit  (bus.net_req_rx_credit),
    .net_rsp_tx_flit    (bus.net_rsp_tx_flit),
    .net_rsp_tx_valid   (bus.net_rsp_tx_valid),
    .net_rsp_tx_credit  (bus.net_rsp_tx_credit),
    .net_rsp_rx_flit    (bus.net_rsp_rx_flit),
    .net_rsp_rx_valid   (bus.net_rsp_rx_valid),
    .net_rsp_rx_credit  (bus.net_rsp_rx_credit),
    .spm_rd_valid       (bus.spm_rd_valid),
    .spm_rd_addr        (bus.spm_rd_addr),
    .spm_rd_data        (bus.spm_rd_data),
    .spm_wr_valid       (bus.spm_wr_valid),
    .spm_wr_addr        (bus.spm_wr_addr),
    .spm_wr_data        (bus.spm_wr_data),
    .csr_req            (bus.csr_req),
    .csr_write          (bus.csr_write),
    .csr_addr           (bus.csr_addr),
    .csr_wdata          (bus.csr_wdata),
    .csr_ack            (bus.csr_ack),
    .csr_rdata          (bus.csr_rdata),
    .scan_en            (bus.scan_en),
    .scan_in            (bus.scan_in),
    .scan_out           (bus.scan_out)
  );


  // TEST
  rau_tb_env env;

  initial begin
    env = new(bus);
    fork
      env.core_agent();
      env.reg_agent();
    join_none
    env.main();
  end

endmodule
