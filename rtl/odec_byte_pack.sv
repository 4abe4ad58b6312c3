// ============================================================================
// odec_byte_pack.sv
// Bit-order register and byte packer of one context
// ============================================================================

module odec_byte_pack (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       layer_restart,

  input  logic       bit_write,
  input  logic       bit_value,
  input  logic       bit_frame,
  output logic       order_free,
  output logic [6:0] order_drained,

  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       byte_frame,
  input  logic       byte_ready
);

  // Bit-order register
  logic        order_clk;
  logic [63:0] order_bits;
  logic [5:0]  write_index;
  logic        write_orient;
  logic        write_flag_valid;
  logic [5:0]  write_flag_step;
  logic        held_valid;
  logic [5:0]  read_index;
  logic        held_orient;
  logic        held_flag_valid;
  logic [5:0]  held_flag_step;

  // Packer
  logic        aligned;
  logic [2:0]  bit_count;
  logic [6:0]  partial;
  logic        partial_frame;

  logic [5:0]  write_step;
  logic [5:0]  write_position;
  logic        write_last;
  logic [5:0]  read_position;
  logic        take;
  logic        take_bit;
  logic        take_frame;
  logic        byte_done;
  logic        output_free;

  // ==========================================================================
  // Bit order
  // ==========================================================================

  // Decoded bits arrive from step 63 down to step 0 and leave from step 0 up.
  // The orientation of a block alternates, so that each bit of a new block
  // lands in the place that the previous block has just given up.
  assign write_step     = ~write_index;
  assign write_position = write_orient ? write_index : write_step;
  assign write_last     = write_index == 6'd63;
  assign read_position  = held_orient ? ~read_index : read_index;

  assign order_drained = held_valid ? {1'b0, read_index} : 7'd64;

  // Each bit of the order register has an enable of its own, which
  // synthesis leaves ungated, so the register gets one gate for the whole
  // block. It stops 64 flops while no bit arrives.
  odec_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (bit_write),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n)
      order_bits <= 64'd0;
    else if (bit_write)
      order_bits[write_position] <= bit_value;
  end

  // Incoming block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index      <= 6'd0;
      write_orient     <= 1'b0;
      write_flag_valid <= 1'b0;
      write_flag_step  <= 6'd0;
    end else if (layer_restart) begin
      write_index      <= 6'd0;
      write_orient     <= 1'b0;
      write_flag_valid <= 1'b0;
      write_flag_step  <= 6'd0;
    end else if (bit_write) begin
      write_index <= write_index + 6'd1;
      if (write_last) begin
        write_orient     <= ~write_orient;
        write_flag_valid <= 1'b0;
      end else if (bit_frame) begin
        write_flag_valid <= 1'b1;
        write_flag_step  <= write_step;
      end
    end
  end

  // Held block, complete and leaving in step order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid      <= 1'b0;
      read_index      <= 6'd0;
      held_orient     <= 1'b0;
      held_flag_valid <= 1'b0;
      held_flag_step  <= 6'd0;
    end else if (layer_restart) begin
      held_valid      <= 1'b0;
      read_index      <= 6'd0;
      held_orient     <= 1'b0;
      held_flag_valid <= 1'b0;
      held_flag_step  <= 6'd0;
    end else if (bit_write && write_last) begin
      held_valid      <= 1'b1;
      read_index      <= 6'd0;
      held_orient     <= write_orient;
      held_flag_valid <= write_flag_valid || bit_frame;
      held_flag_step  <= bit_frame ? write_step : write_flag_step;
    end else if (take) begin
      read_index <= read_index + 6'd1;
      if (read_index == 6'd63)
        held_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Byte packing
  // ==========================================================================

  assign output_free = !byte_valid || byte_ready;
  assign take        = held_valid && ((bit_count != 3'd7) || output_free);
  assign take_bit    = order_bits[read_position];
  assign take_frame  = held_flag_valid && (held_flag_step == read_index);
  assign byte_done   = take && !take_frame && aligned && (bit_count == 3'd7);

  // A pass is not started while back-pressure holds the register
  assign order_free = !held_valid || output_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned       <= 1'b0;
      bit_count     <= 3'd0;
      partial       <= 7'd0;
      partial_frame <= 1'b0;
    end else if (layer_restart) begin
      aligned       <= 1'b0;
      bit_count     <= 3'd0;
      partial       <= 7'd0;
      partial_frame <= 1'b0;
    end else if (take) begin
      if (take_frame) begin
        aligned       <= 1'b1;
        bit_count     <= 3'd1;
        partial       <= {6'd0, take_bit};
        partial_frame <= 1'b1;
      end else if (aligned) begin
        bit_count <= bit_count + 3'd1;
        partial   <= {partial[5:0], take_bit};
        if (bit_count == 3'd7)
          partial_frame <= 1'b0;
      end
    end
  end

  // Output byte, held while not taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_data  <= 8'd0;
      byte_frame <= 1'b0;
    end else if (layer_restart) begin
      byte_valid <= 1'b0;
      byte_data  <= 8'd0;
      byte_frame <= 1'b0;
    end else if (byte_done) begin
      byte_valid <= 1'b1;
      byte_data  <= {partial, take_bit};
      byte_frame <= partial_frame;
    end else if (byte_ready) begin
      byte_valid <= 1'b0;
    end
  end

endmodule
