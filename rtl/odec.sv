// ============================================================================
// odec.sv
// ODEC outer decoder top level
// ============================================================================

module odec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        sb_valid,
  output logic        sb_ready,
  input  logic [3:0]  sb_soft0,
  input  logic [3:0]  sb_soft1,
  input  logic [1:0]  sb_layer,
  input  logic        sb_frame,

  input  logic        tmcc_strobe,
  input  logic [39:0] tmcc_data,

  output logic        ts_valid,
  input  logic        ts_ready,
  output logic [7:0]  ts_data,
  output logic        ts_start,
  output logic        ts_error,
  output logic [1:0]  ts_layer,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets and clocks
  // ==========================================================================

  logic       rst_core_n;
  logic       rst_axi_n;
  logic [2:0] gclk_ctx;
  logic       gclk_acs;
  logic       gclk_dint;
  logic       gclk_rs;

  odec_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  odec_reset_sync u_rst_axi (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_axi_n)
  );

  logic [2:0] trellis_ctx_request;
  logic [2:0] survivor_ctx_request;
  logic       acs_request;
  logic       dint_request;
  logic       rs_request;

  odec_clock_ctrl u_clock_ctrl (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .ctx_request  (trellis_ctx_request | survivor_ctx_request),
    .acs_request  (acs_request),
    .dint_request (dint_request),
    .rs_request   (rs_request),
    .gclk_ctx     (gclk_ctx),
    .gclk_acs     (gclk_acs),
    .gclk_dint    (gclk_dint),
    .gclk_rs      (gclk_rs)
  );

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Input, TMCC and trellis
  // ==========================================================================

  logic [2:0]  ctrl_layer_en;
  logic [2:0]  layer_used;
  logic [2:0]  layer_restart;
  logic [39:0] frame_word;
  logic        frame_seen;
  logic [4:0]  fill_a;
  logic [4:0]  fill_b;
  logic [4:0]  fill_c;
  logic        event_frame;
  logic        event_tmcc_change;
  logic [53:0] buffer_head;
  logic [8:0]  buffer_rate;
  logic [2:0]  buffer_pop;

  odec_input u_input (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .sb_valid          (sb_valid),
    .sb_ready          (sb_ready),
    .sb_soft0          (sb_soft0),
    .sb_soft1          (sb_soft1),
    .sb_layer          (sb_layer),
    .sb_frame          (sb_frame),
    .tmcc_strobe       (tmcc_strobe),
    .tmcc_data         (tmcc_data),
    .ctrl_layer_en     (ctrl_layer_en),
    .layer_used        (layer_used),
    .layer_restart     (layer_restart),
    .frame_word        (frame_word),
    .frame_seen        (frame_seen),
    .fill_a            (fill_a),
    .fill_b            (fill_b),
    .fill_c            (fill_c),
    .event_frame       (event_frame),
    .event_tmcc_change (event_tmcc_change),
    .buffer_head       (buffer_head),
    .buffer_rate       (buffer_rate),
    .buffer_pop        (buffer_pop)
  );

  logic        dec_valid;
  logic [1:0]  dec_layer;
  logic [7:0]  dec_addr;
  logic [63:0] dec_bits;
  logic        dec_frame;
  logic        best_valid;
  logic [1:0]  best_layer;
  logic [1:0]  best_block;
  logic [5:0]  best_state;
  logic [2:0]  block_free;

  odec_trellis u_trellis (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .gclk_acs          (gclk_acs),
    .gclk_ctx          (gclk_ctx),
    .layer_used        (layer_used),
    .layer_restart     (layer_restart),
    .fill_a            (fill_a),
    .fill_b            (fill_b),
    .fill_c            (fill_c),
    .buffer_head       (buffer_head),
    .buffer_rate       (buffer_rate),
    .buffer_pop        (buffer_pop),
    .dec_valid         (dec_valid),
    .dec_layer         (dec_layer),
    .dec_addr          (dec_addr),
    .dec_bits          (dec_bits),
    .dec_frame         (dec_frame),
    .best_valid        (best_valid),
    .best_layer        (best_layer),
    .best_block        (best_block),
    .best_state        (best_state),
    .block_free        (block_free),
    .acs_clock_request (acs_request),
    .ctx_clock_request (trellis_ctx_request)
  );

  // ==========================================================================
  // Survivor memories and traceback
  // ==========================================================================

  logic [2:0]  byte_valid;
  logic [2:0]  byte_ready;
  logic [7:0]  byte_data [3];
  logic [2:0]  byte_frame;

  logic [2:0]  surv_a_en;
  logic [2:0]  surv_a_write;
  logic [7:0]  surv_a_addr [3];
  logic [31:0] surv_x0_wdata [3];
  logic [31:0] surv_x1_wdata [3];
  logic [2:0]  surv_b_en;
  logic [7:0]  surv_b_addr [3];
  logic [31:0] surv_x0_rdata [3];
  logic [31:0] surv_x1_rdata [3];
  logic [31:0] surv_x0_unused [3];
  logic [31:0] surv_x1_unused [3];

  odec_survivor #(.LAYER(0)) u_ctx_a (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .gclk_ctx          (gclk_ctx[0]),
    .layer_restart     (layer_restart[0]),
    .dec_valid         (dec_valid),
    .dec_layer         (dec_layer),
    .dec_addr          (dec_addr),
    .dec_bits          (dec_bits),
    .dec_frame         (dec_frame),
    .best_valid        (best_valid),
    .best_layer        (best_layer),
    .best_block        (best_block),
    .best_state        (best_state),
    .block_free        (block_free[0]),
    .ctx_clock_request (survivor_ctx_request[0]),
    .byte_valid        (byte_valid[0]),
    .byte_data         (byte_data[0]),
    .byte_frame        (byte_frame[0]),
    .byte_ready        (byte_ready[0]),
    .surv_a_en         (surv_a_en[0]),
    .surv_a_write      (surv_a_write[0]),
    .surv_a_addr       (surv_a_addr[0]),
    .surv_x0_wdata     (surv_x0_wdata[0]),
    .surv_x1_wdata     (surv_x1_wdata[0]),
    .surv_b_en         (surv_b_en[0]),
    .surv_b_addr       (surv_b_addr[0]),
    .surv_x0_rdata     (surv_x0_rdata[0]),
    .surv_x1_rdata     (surv_x1_rdata[0])
  );

  odec_survivor #(.LAYER(1)) u_ctx_b (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .gclk_ctx          (gclk_ctx[1]),
    .layer_restart     (layer_restart[1]),
    .dec_valid         (dec_valid),
    .dec_layer         (dec_layer),
    .dec_addr          (dec_addr),
    .dec_bits          (dec_bits),
    .dec_frame         (dec_frame),
    .best_valid        (best_valid),
    .best_layer        (best_layer),
    .best_block        (best_block),
    .best_state        (best_state),
    .block_free        (block_free[1]),
    .ctx_clock_request (survivor_ctx_request[1]),
    .byte_valid        (byte_valid[1]),
    .byte_data         (byte_data[1]),
    .byte_frame        (byte_frame[1]),
    .byte_ready        (byte_ready[1]),
    .surv_a_en         (surv_a_en[1]),
    .surv_a_write      (surv_a_write[1]),
    .surv_a_addr       (surv_a_addr[1]),
    .surv_x0_wdata     (surv_x0_wdata[1]),
    .surv_x1_wdata     (surv_x1_wdata[1]),
    .surv_b_en         (surv_b_en[1]),
    .surv_b_addr       (surv_b_addr[1]),
    .surv_x0_rdata     (surv_x0_rdata[1]),
    .surv_x1_rdata     (surv_x1_rdata[1])
  );

  odec_survivor #(.LAYER(2)) u_ctx_c (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .gclk_ctx          (gclk_ctx[2]),
    .layer_restart     (layer_restart[2]),
    .dec_valid         (dec_valid),
    .dec_layer         (dec_layer),
    .dec_addr          (dec_addr),
    .dec_bits          (dec_bits),
    .dec_frame         (dec_frame),
    .best_valid        (best_valid),
    .best_layer        (best_layer),
    .best_block        (best_block),
    .best_state        (best_state),
    .block_free        (block_free[2]),
    .ctx_clock_request (survivor_ctx_request[2]),
    .byte_valid        (byte_valid[2]),
    .byte_data         (byte_data[2]),
    .byte_frame        (byte_frame[2]),
    .byte_ready        (byte_ready[2]),
    .surv_a_en         (surv_a_en[2]),
    .surv_a_write      (surv_a_write[2]),
    .surv_a_addr       (surv_a_addr[2]),
    .surv_x0_wdata     (surv_x0_wdata[2]),
    .surv_x1_wdata     (surv_x1_wdata[2]),
    .surv_b_en         (surv_b_en[2]),
    .surv_b_addr       (surv_b_addr[2]),
    .surv_x0_rdata     (surv_x0_rdata[2]),
    .surv_x1_rdata     (surv_x1_rdata[2])
  );

  // Survivor macros, states 0-31 in x0 and 32-63 in x1. Port A writes the
  // decisions and port B reads them for the traceback.
  odec_sram_2p u_surv_a0 (
    .clk_a   (gclk_ctx[0]),
    .a_en    (surv_a_en[0]),
    .a_write (surv_a_write[0]),
    .a_addr  (surv_a_addr[0]),
    .a_wdata (surv_x0_wdata[0]),
    .a_wmask ({32{1'b1}}),
    .a_rdata (surv_x0_unused[0]),
    .clk_b   (gclk_ctx[0]),
    .b_en    (surv_b_en[0]),
    .b_write (1'b0),
    .b_addr  (surv_b_addr[0]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (surv_x0_rdata[0])
  );

  odec_sram_2p u_surv_a1 (
    .clk_a   (gclk_ctx[0]),
    .a_en    (surv_a_en[0]),
    .a_write (surv_a_write[0]),
    .a_addr  (surv_a_addr[0]),
    .a_wdata (surv_x1_wdata[0]),
    .a_wmask ({32{1'b1}}),
    .a_rdata (surv_x1_unused[0]),
    .clk_b   (gclk_ctx[0]),
    .b_en    (surv_b_en[0]),
    .b_write (1'b0),
    .b_addr  (surv_b_addr[0]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (surv_x1_rdata[0])
  );

  odec_sram_2p u_surv_b0 (
    .clk_a   (gclk_ctx[1]),
    .a_en    (surv_a_en[1]),
    .a_write (surv_a_write[1]),
    .a_addr  (surv_a_addr[1]),
    .a_wdata (surv_x0_wdata[1]),
    .a_wmask ({32{1'b1}}),
    .a_rdata (surv_x0_unused[1]),
    .clk_b   (gclk_ctx[1]),
    .b_en    (surv_b_en[1]),
    .b_write (1'b0),
    .b_addr  (surv_b_addr[1]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (surv_x0_rdata[1])
  );

  odec_sram_2p u_surv_b1 (
    .clk_a   (gclk_ctx[1]),
    .a_en    (surv_a_en[1]),
    .a_write (surv_a_write[1]),
    .a_addr  (surv_a_addr[1]),
    .a_wdata (surv_x1_wdata[1]),
    .a_wmask ({32{1'b1}}),
    .a_rdata (surv_x1_unused[1]),
    .clk_b   (gclk_ctx[1]),
    .b_en    (surv_b_en[1]),
    .b_write (1'b0),
    .b_addr  (surv_b_addr[1]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (surv_x1_rdata[1])
  );

  odec_sram_2p u_surv_c0 (
    .clk_a   (gclk_ctx[2]),
    .a_en    (surv_a_en[2]),
    .a_write (surv_a_write[2]),
    .a_addr  (surv_a_addr[2]),
    .a_wdata (surv_x0_wdata[2]),
    .a_wmask ({32{1'b1}}),
    .a_rdata (surv_x0_unused[2]),
    .clk_b   (gclk_ctx[2]),
    .b_en    (surv_b_en[2]),
    .b_write (1'b0),
    .b_addr  (surv_b_addr[2]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (surv_x0_rdata[2])
  );

  odec_sram_2p u_surv_c1 (
    .clk_a   (gclk_ctx[2]),
    .a_en    (surv_a_en[2]),
    .a_write (surv_a_write[2]),
    .a_addr  (surv_a_addr[2]),
    .a_wdata (surv_x1_wdata[2]),
    .a_wmask ({32{1'b1}}),
    .a_rdata (surv_x1_unused[2]),
    .clk_b   (gclk_ctx[2]),
    .b_en    (surv_b_en[2]),
    .b_write (1'b0),
    .b_addr  (surv_b_addr[2]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (surv_x1_rdata[2])
  );

  // ==========================================================================
  // Deinterleaver, RS decoder and packet output
  // ==========================================================================

  logic [2:0]  event_packet;
  logic [2:0]  event_uncorrectable;
  logic [2:0]  event_corrected;

  logic        dint_0_en;
  logic        dint_0_write;
  logic [8:0]  dint_0_addr;
  logic [31:0] dint_0_wdata;
  logic [31:0] dint_0_wmask;
  logic [31:0] dint_0_rdata;
  logic        dint_1_en;
  logic        dint_1_write;
  logic [8:0]  dint_1_addr;
  logic [31:0] dint_1_wdata;
  logic [31:0] dint_1_wmask;
  logic [31:0] dint_1_rdata;

  logic        cw_a_en;
  logic        cw_a_write;
  logic [7:0]  cw_a_addr;
  logic [31:0] cw_a_wdata;
  logic [31:0] cw_a_wmask;
  logic [31:0] cw_a_rdata;
  logic        cw_b_en;
  logic        cw_b_write;
  logic [7:0]  cw_b_addr;
  logic [31:0] cw_b_wdata;
  logic [31:0] cw_b_wmask;
  logic [31:0] cw_b_rdata;

  odec_outer u_outer (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .gclk_dint           (gclk_dint),
    .gclk_rs             (gclk_rs),
    .layer_restart       (layer_restart),
    .byte_valid          (byte_valid),
    .byte_ready          (byte_ready),
    .byte_data_a         (byte_data[0]),
    .byte_data_b         (byte_data[1]),
    .byte_data_c         (byte_data[2]),
    .byte_frame          (byte_frame),
    .ts_valid            (ts_valid),
    .ts_data             (ts_data),
    .ts_start            (ts_start),
    .ts_error            (ts_error),
    .ts_layer            (ts_layer),
    .ts_ready            (ts_ready),
    .event_packet        (event_packet),
    .event_uncorrectable (event_uncorrectable),
    .event_corrected     (event_corrected),
    .dint_clock_request  (dint_request),
    .rs_clock_request    (rs_request),
    .dint_0_en           (dint_0_en),
    .dint_0_write        (dint_0_write),
    .dint_0_addr         (dint_0_addr),
    .dint_0_wdata        (dint_0_wdata),
    .dint_0_wmask        (dint_0_wmask),
    .dint_0_rdata        (dint_0_rdata),
    .dint_1_en           (dint_1_en),
    .dint_1_write        (dint_1_write),
    .dint_1_addr         (dint_1_addr),
    .dint_1_wdata        (dint_1_wdata),
    .dint_1_wmask        (dint_1_wmask),
    .dint_1_rdata        (dint_1_rdata),
    .cw_a_en             (cw_a_en),
    .cw_a_write          (cw_a_write),
    .cw_a_addr           (cw_a_addr),
    .cw_a_wdata          (cw_a_wdata),
    .cw_a_wmask          (cw_a_wmask),
    .cw_a_rdata          (cw_a_rdata),
    .cw_b_en             (cw_b_en),
    .cw_b_write          (cw_b_write),
    .cw_b_addr           (cw_b_addr),
    .cw_b_wdata          (cw_b_wdata),
    .cw_b_wmask          (cw_b_wmask),
    .cw_b_rdata          (cw_b_rdata)
  );

  odec_sram_1p u_dint_bank0 (
    .clk   (gclk_dint),
    .en    (dint_0_en),
    .write (dint_0_write),
    .addr  (dint_0_addr),
    .wdata (dint_0_wdata),
    .wmask (dint_0_wmask),
    .rdata (dint_0_rdata)
  );

  odec_sram_1p u_dint_bank1 (
    .clk   (gclk_dint),
    .en    (dint_1_en),
    .write (dint_1_write),
    .addr  (dint_1_addr),
    .wdata (dint_1_wdata),
    .wmask (dint_1_wmask),
    .rdata (dint_1_rdata)
  );

  odec_sram_2p u_cw_buf (
    .clk_a   (gclk_rs),
    .a_en    (cw_a_en),
    .a_write (cw_a_write),
    .a_addr  (cw_a_addr),
    .a_wdata (cw_a_wdata),
    .a_wmask (cw_a_wmask),
    .a_rdata (cw_a_rdata),
    .clk_b   (gclk_rs),
    .b_en    (cw_b_en),
    .b_write (cw_b_write),
    .b_addr  (cw_b_addr),
    .b_wdata (cw_b_wdata),
    .b_wmask (cw_b_wmask),
    .b_rdata (cw_b_rdata)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic       phase;
  logic       held_frame;
  logic       held_tmcc_change;
  logic [2:0] held_packet;
  logic [2:0] held_uncorrectable;
  logic [2:0] held_corrected;

  odec_phase u_phase (
    .axi_clk   (axi_clk),
    .axi_rst_n (rst_axi_n),
    .clk       (clk),
    .rst_n     (rst_core_n),
    .phase     (phase)
  );

  odec_event_hold u_event_hold (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .phase               (phase),
    .event_frame         (event_frame),
    .event_tmcc_change   (event_tmcc_change),
    .event_packet        (event_packet),
    .event_uncorrectable (event_uncorrectable),
    .event_corrected     (event_corrected),
    .held_frame          (held_frame),
    .held_tmcc_change    (held_tmcc_change),
    .held_packet         (held_packet),
    .held_uncorrectable  (held_uncorrectable),
    .held_corrected      (held_corrected)
  );

  odec_regs u_regs (
    .axi_clk            (axi_clk),
    .axi_rst_n          (rst_axi_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .irq                (irq),
    .ctrl_layer_en      (ctrl_layer_en),
    .frame_word         (frame_word),
    .frame_seen         (frame_seen),
    .layer_used         (layer_used),
    .fill_a             (fill_a),
    .fill_b             (fill_b),
    .fill_c             (fill_c),
    .held_frame         (held_frame),
    .held_tmcc_change   (held_tmcc_change),
    .held_packet        (held_packet),
    .held_uncorrectable (held_uncorrectable),
    .held_corrected     (held_corrected)
  );

endmodule
