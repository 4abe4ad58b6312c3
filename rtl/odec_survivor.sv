// ============================================================================
// odec_survivor.sv
// Survivor channel, traceback and byte packing of one context
// ============================================================================

module odec_survivor #(
  parameter int LAYER = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        gclk_ctx,
  input  logic        layer_restart,

  input  logic        dec_valid,
  input  logic [1:0]  dec_layer,
  input  logic [7:0]  dec_addr,
  input  logic [63:0] dec_bits,
  input  logic        dec_frame,

  input  logic        best_valid,
  input  logic [1:0]  best_layer,
  input  logic [1:0]  best_block,
  input  logic [5:0]  best_state,

  output logic        block_free,
  output logic        ctx_clock_request,

  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        byte_frame,
  input  logic        byte_ready,

  output logic        surv_a_en,
  output logic        surv_a_write,
  output logic [7:0]  surv_a_addr,
  output logic [31:0] surv_x0_wdata,
  output logic [31:0] surv_x1_wdata,
  output logic        surv_b_en,
  output logic [7:0]  surv_b_addr,
  input  logic [31:0] surv_x0_rdata,
  input  logic [31:0] surv_x1_rdata
);

  logic        restart_pending;
  logic        restart_hold;
  logic        step_take;
  logic        best_take;

  logic        channel_valid;
  logic [7:0]  channel_addr;
  logic [63:0] channel_bits;
  logic        channel_frame;

  logic        order_free;
  logic [6:0]  order_drained;
  logic        bit_write;
  logic        bit_value;
  logic        bit_frame;

  // ==========================================================================
  // Layer restart
  // ==========================================================================

  // The gated engine clears at the first context clock edge after the pulse,
  // which the request in the pulse cycle guarantees one cycle later. Until
  // then every result of the engine is ignored on clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      restart_pending <= 1'b0;
    else
      restart_pending <= layer_restart;
  end

  assign restart_hold = layer_restart | restart_pending;

  // ==========================================================================
  // Channel registers
  // ==========================================================================

  assign step_take = dec_valid && (dec_layer == 2'(LAYER));

  always_ff @(posedge gclk_ctx or negedge rst_n) begin
    if (!rst_n)
      channel_valid <= 1'b0;
    else
      channel_valid <= step_take && !restart_hold;
  end

  always_ff @(posedge gclk_ctx or negedge rst_n) begin
    if (!rst_n) begin
      channel_addr  <= 8'd0;
      channel_bits  <= 64'd0;
      channel_frame <= 1'b0;
    end else if (step_take) begin
      channel_addr  <= dec_addr;
      channel_bits  <= dec_bits;
      channel_frame <= dec_frame;
    end
  end

  // Port A write, states 0-31 to x0 and 32-63 to x1
  assign surv_a_en     = channel_valid;
  assign surv_a_write  = 1'b1;
  assign surv_a_addr   = channel_addr;
  assign surv_x0_wdata = channel_bits[31:0];
  assign surv_x1_wdata = channel_bits[63:32];

  // ==========================================================================
  // Traceback
  // ==========================================================================

  assign best_take = best_valid && (best_layer == 2'(LAYER));

  odec_traceback u_traceback (
    .clk           (clk),
    .gclk_ctx      (gclk_ctx),
    .rst_n         (rst_n),
    .layer_restart (layer_restart),
    .restart_hold  (restart_hold),
    .best_take     (best_take),
    .best_block    (best_block),
    .best_state    (best_state),
    .frame_take    (channel_valid && channel_frame),
    .frame_addr    (channel_addr),
    .surv_b_en     (surv_b_en),
    .surv_b_addr   (surv_b_addr),
    .surv_rdata    ({surv_x1_rdata, surv_x0_rdata}),
    .order_free    (order_free),
    .order_drained (order_drained),
    .bit_write     (bit_write),
    .bit_value     (bit_value),
    .bit_frame     (bit_frame),
    .block_free    (block_free),
    .clock_request (ctx_clock_request)
  );

  // ==========================================================================
  // Bit order and byte packing
  // ==========================================================================

  odec_byte_pack u_byte_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .layer_restart (layer_restart),
    .bit_write     (bit_write),
    .bit_value     (bit_value),
    .bit_frame     (bit_frame),
    .order_free    (order_free),
    .order_drained (order_drained),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .byte_frame    (byte_frame),
    .byte_ready    (byte_ready)
  );

endmodule
