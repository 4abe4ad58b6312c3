// ============================================================================
// odec_descramble.sv
// Energy-dispersal removal, packet position and start drop
// ============================================================================

module odec_descramble
  import odec_pkg::*;
(
  input  logic            clk,
  input  logic            gclk,
  input  logic            rst_n,
  input  logic [2:0]      layer_restart,
  input  logic [2:0]      restart_delayed,

  input  logic            leave_valid,
  input  logic [1:0]      leave_layer,
  input  logic [7:0]      leave_data,
  input  logic            leave_frame,

  output logic [2:0]      cw_valid,
  output logic [2:0][7:0] cw_data,
  output logic [2:0][7:0] cw_position,
  input  logic [2:0]      cw_take
);

  // ==========================================================================
  // Sequence generator and position (gclk)
  // ==========================================================================

  logic [2:0][7:0]  position;
  logic [2:0][14:0] prbs;
  logic [2:0][3:0]  dropped;

  logic [7:0]  position_now;
  logic [14:0] prbs_now;
  logic [7:0]  sequence_byte;
  logic [14:0] prbs_next;
  logic [7:0]  position_next;
  logic [7:0]  clear_byte;
  logic        packet_end;
  logic        pass;

  // The byte that leaves in a frame-first slot follows a sync byte: it is
  // position 1 and takes the first sequence byte.
  assign position_now = leave_frame ? 8'd1 : position[leave_layer];
  assign prbs_now     = leave_frame ? PRBS_INIT : prbs[leave_layer];

  // Eight generator steps at once, the first bit for the MSB
  always_comb begin
    for (int step = 0; step < 8; step++)
      sequence_byte[7 - step] = prbs_now[13 - step] ^ prbs_now[14 - step];
  end

  assign prbs_next     = {prbs_now[6:0], sequence_byte};
  assign packet_end    = (position_now == 8'(CW_BYTES - 1));
  assign position_next = packet_end ? 8'd0 : position_now + 8'd1;
  // The sync byte (position 0) only clocks the generator
  assign clear_byte    = (position_now == 8'd0) ? leave_data : leave_data ^ sequence_byte;
  assign pass          = (dropped[leave_layer] == 4'(DROP_PACKETS));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      prbs     <= '0;
      dropped  <= '0;
    end else begin
      for (int layer = 0; layer < 3; layer++) begin
        if (restart_delayed[layer]) begin
          position[layer] <= '0;
          prbs[layer]     <= '0;
          dropped[layer]  <= '0;
        end else if (leave_valid && leave_layer == 2'(layer)) begin
          position[layer] <= position_next;
          prbs[layer]     <= prbs_next;
          if (packet_end && !pass)
            dropped[layer] <= dropped[layer] + 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Codeword byte registers (clk)
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_valid    <= '0;
      cw_data     <= '0;
      cw_position <= '0;
    end else begin
      for (int layer = 0; layer < 3; layer++) begin
        if (layer_restart[layer]) begin
          cw_valid[layer] <= 1'b0;
        end else if (leave_valid && pass && leave_layer == 2'(layer)) begin
          cw_valid[layer]    <= 1'b1;
          cw_data[layer]     <= clear_byte;
          cw_position[layer] <= position_now;
        end else if (cw_take[layer]) begin
          cw_valid[layer] <= 1'b0;
        end
      end
    end
  end

endmodule
