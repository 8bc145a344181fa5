// Four-carrier symbol timing recovery and equalizer with its merge buffers, credit link and register port.
module str_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic [3:0]   chn_valid,
  input  logic [191:0] chn_data,
  output logic         dec_valid,
  output logic [1:0]   dec_carrier,
  output logic [127:0] dec_data,
  output logic         dec_ready,
  input  logic [3:0]   dec_credit,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 64 to 71 reach the top's own flops only once layout stitches them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_reset_sync_n;
  logic register_reset_sync_n;
  logic port_reset_sync_n;
  logic core_reset_register_n;

  str_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_reset_sync_n)
  );

  str_reset_sync u_register_reset_sync (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (register_reset_sync_n)
  );

  str_reset_sync u_port_reset_sync (
    .clk         (clk),
    .rst_n_async (reg_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (port_reset_sync_n)
  );

  // The core reset as the register port sees it: it holds back the port's answers during a core reset.
  str_reset_sync u_core_register_reset_sync (
    .clk         (reg_clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_reset_register_n)
  );

  // CORE RESET TREE
  // A root stage near the synchronizer, then one branch register for each group of leaves. Synthesis
  // must keep the branches apart although they hold equal values.
  logic       core_reset_root_n;
  logic [3:0] carrier_reset_n;     // sample pipeline and partition, west
  logic [3:0] merge_reset_n;       // merge buffer, east
  logic       link_reset_n;
  logic       regs_reset_n;

  always_ff @(posedge clk) begin
    core_reset_root_n <= core_reset_sync_n;
    carrier_reset_n <= {4{core_reset_root_n}};
    merge_reset_n <= {4{core_reset_root_n}};
    link_reset_n <= core_reset_root_n;
    regs_reset_n <= core_reset_root_n;
  end

  // REGISTER PORT RESET TREE
  logic register_reset_n;
  logic port_reset_n;

  always_ff @(posedge reg_clk) begin
    register_reset_n <= register_reset_sync_n;
  end

  always_ff @(posedge clk) begin
    port_reset_n <= port_reset_sync_n;
  end

  // REGISTER PORT
  logic [3:0]       cfg_req;
  logic             cfg_we;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       enable;
  logic [15:0]      weight;
  logic [3:0]       merge_overflow;
  logic [3:0]       beat_sent;
  logic [3:0][6:0]  credits;

  str_regs u_regs (
    .clk            (clk),
    .rst_n          (regs_reset_n),
    .port_rst_n     (port_reset_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (register_reset_n),
    .core_rst_reg_n (core_reset_register_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .enable         (enable),
    .weight         (weight),
    .merge_overflow (merge_overflow),
    .beat_sent      (beat_sent),
    .credits        (credits)
  );

  // CARRIERS
  logic [3:0]        smp_valid;
  logic [3:0][47:0]  smp_data;
  logic [3:0]        sym_valid;
  logic [3:0][31:0]  sym_data;
  logic [3:0]        pop;
  logic [3:0]        beat_added;
  logic [3:0]        beat_valid;
  logic [3:0][127:0] beat_data;

  str_sample_pipe u_sample_pipe0 (
    .clk       (clk),
    .rst_n     (carrier_reset_n[0]),
    .chn_valid (chn_valid[0]),
    .chn_data  (chn_data[47:0]),
    .smp_valid (smp_valid[0]),
    .smp_data  (smp_data[0])
  );

  str_sample_pipe u_sample_pipe1 (
    .clk       (clk),
    .rst_n     (carrier_reset_n[1]),
    .chn_valid (chn_valid[1]),
    .chn_data  (chn_data[95:48]),
    .smp_valid (smp_valid[1]),
    .smp_data  (smp_data[1])
  );

  str_sample_pipe u_sample_pipe2 (
    .clk       (clk),
    .rst_n     (carrier_reset_n[2]),
    .chn_valid (chn_valid[2]),
    .chn_data  (chn_data[143:96]),
    .smp_valid (smp_valid[2]),
    .smp_data  (smp_data[2])
  );

  str_sample_pipe u_sample_pipe3 (
    .clk       (clk),
    .rst_n     (carrier_reset_n[3]),
    .chn_valid (chn_valid[3]),
    .chn_data  (chn_data[191:144]),
    .smp_valid (smp_valid[3]),
    .smp_data  (smp_data[3])
  );

  str_carrier u_carrier0 (
    .clk       (clk),
    .rst_n     (carrier_reset_n[0]),
    .enable    (enable[0]),
    .smp_valid (smp_valid[0]),
    .smp_data  (smp_data[0]),
    .sym_valid (sym_valid[0]),
    .sym_data  (sym_data[0]),
    .cfg_req   (cfg_req[0]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:0]),
    .scan_out  (scan_out[15:0])
  );

  str_carrier u_carrier1 (
    .clk       (clk),
    .rst_n     (carrier_reset_n[1]),
    .enable    (enable[1]),
    .smp_valid (smp_valid[1]),
    .smp_data  (smp_data[1]),
    .sym_valid (sym_valid[1]),
    .sym_data  (sym_data[1]),
    .cfg_req   (cfg_req[1]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[31:16]),
    .scan_out  (scan_out[31:16])
  );

  str_carrier u_carrier2 (
    .clk       (clk),
    .rst_n     (carrier_reset_n[2]),
    .enable    (enable[2]),
    .smp_valid (smp_valid[2]),
    .smp_data  (smp_data[2]),
    .sym_valid (sym_valid[2]),
    .sym_data  (sym_data[2]),
    .cfg_req   (cfg_req[2]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[47:32]),
    .scan_out  (scan_out[47:32])
  );

  str_carrier u_carrier3 (
    .clk       (clk),
    .rst_n     (carrier_reset_n[3]),
    .enable    (enable[3]),
    .smp_valid (smp_valid[3]),
    .smp_data  (smp_data[3]),
    .sym_valid (sym_valid[3]),
    .sym_data  (sym_data[3]),
    .cfg_req   (cfg_req[3]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[63:48]),
    .scan_out  (scan_out[63:48])
  );

  // MERGE BUFFERS
  str_merge u_merge0 (
    .clk        (clk),
    .rst_n      (merge_reset_n[0]),
    .scan_en    (scan_en),
    .enable     (enable[0]),
    .sym_valid  (sym_valid[0]),
    .sym_data   (sym_data[0]),
    .pop        (pop[0]),
    .beat_added (beat_added[0]),
    .beat_valid (beat_valid[0]),
    .beat_data  (beat_data[0]),
    .overflow   (merge_overflow[0])
  );

  str_merge u_merge1 (
    .clk        (clk),
    .rst_n      (merge_reset_n[1]),
    .scan_en    (scan_en),
    .enable     (enable[1]),
    .sym_valid  (sym_valid[1]),
    .sym_data   (sym_data[1]),
    .pop        (pop[1]),
    .beat_added (beat_added[1]),
    .beat_valid (beat_valid[1]),
    .beat_data  (beat_data[1]),
    .overflow   (merge_overflow[1])
  );

  str_merge u_merge2 (
    .clk        (clk),
    .rst_n      (merge_reset_n[2]),
    .scan_en    (scan_en),
    .enable     (enable[2]),
    .sym_valid  (sym_valid[2]),
    .sym_data   (sym_data[2]),
    .pop        (pop[2]),
    .beat_added (beat_added[2]),
    .beat_valid (beat_valid[2]),
    .beat_data  (beat_data[2]),
    .overflow   (merge_overflow[2])
  );

  str_merge u_merge3 (
    .clk        (clk),
    .rst_n      (merge_reset_n[3]),
    .scan_en    (scan_en),
    .enable     (enable[3]),
    .sym_valid  (sym_valid[3]),
    .sym_data   (sym_data[3]),
    .pop        (pop[3]),
    .beat_added (beat_added[3]),
    .beat_valid (beat_valid[3]),
    .beat_data  (beat_data[3]),
    .overflow   (merge_overflow[3])
  );

  // DECODER LINK
  str_link u_link (
    .clk         (clk),
    .rst_n       (link_reset_n),
    .enable      (enable),
    .weight      (weight),
    .beat_added  (beat_added),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .pop         (pop),
    .sent        (beat_sent),
    .credits     (credits),
    .dec_valid   (dec_valid),
    .dec_carrier (dec_carrier),
    .dec_data    (dec_data),
    .dec_ready   (dec_ready),
    .dec_credit  (dec_credit)
  );

  // TOP SCAN CHAINS
  assign scan_out[71:64] = '0;

endmodule
