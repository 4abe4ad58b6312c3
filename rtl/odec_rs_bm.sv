// ============================================================================
// odec_rs_bm.sv
// Inversionless Berlekamp-Massey, evaluator and Chien term registers
// ============================================================================

module odec_rs_bm
  import odec_pkg::*;
(
  input  logic             gclk,
  input  logic             rst_n,

  input  logic             load_valid,
  input  logic [15:0][7:0] load_syndromes,
  input  logic [2:0]       load_slot,
  input  logic [1:0]       load_layer,
  output logic             load_ready,

  output logic             locator_start,
  output logic             locator_skip,
  output logic             locator_error,
  output logic [8:0][7:0]  lambda,
  output logic [7:0][7:0]  omega,
  output logic [2:0]       codeword_slot,
  output logic [1:0]       codeword_layer,
  input  logic             search_step,
  input  logic             search_release,
  input  logic             list_write,
  input  logic [2:0]       list_index,
  input  logic [7:0]       list_position,
  input  logic [7:0]       list_value,
  output logic [15:0][7:0] list,

  output logic             busy
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    DELTA,
    UPDATE,
    EVALUATOR,
    DONE,
    SEARCH
  } state_t;

  state_t           state;
  logic [15:0][7:0] ring;
  logic [8:0][7:0]  locator;
  logic [8:0][7:0]  previous;
  logic [7:0]       gamma;
  logic [7:0]       delta;
  logic [4:0]       length;
  logic [3:0]       iteration;

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  // The first bank forms the discrepancy in DELTA and gamma x lambda in
  // UPDATE, so that each iteration has two cycles and no path holds two
  // multipliers.
  logic [8:0][7:0] tap;
  logic [8:0][7:0] scaled;
  logic [8:0][7:0] shifted;
  logic [7:0]      sum;
  logic            select_gamma;
  logic [8:1]      tap_enable;

  // The ring turns once per step, so S(r - i) sits at ring[16 - i]. Taps
  // that wrap need no mask while the locator is built, because lambda(i) is
  // zero above the register length, which never exceeds r. The evaluator
  // opens one more tap each cycle.
  always_comb begin
    tap[0] = ring[0];
    for (int index = 1; index < 9; index++)
      tap[index] = ring[16 - index] & {8{tap_enable[index]}};
  end

  always_comb begin
    sum = 8'd0;
    for (int index = 0; index < 9; index++) begin
      scaled[index] = gf_mul(locator[index], select_gamma ? gamma : tap[index]);
      sum           = sum ^ scaled[index];
    end
  end

  always_comb begin
    shifted[0] = 8'd0;
    for (int index = 1; index < 9; index++)
      shifted[index] = gf_mul(previous[index - 1], delta);
  end

  // ==========================================================================
  // Chien step, term i times alpha^-i
  // ==========================================================================

  logic [8:0][7:0] locator_stepped;
  logic [7:0][7:0] evaluator_stepped;

  for (genvar index = 0; index < 9; index++) begin : g_step
    localparam logic [7:0] STEP = gf_pow_alpha((255 - index) % 255);

    assign locator_stepped[index] = gf_mul(locator[index], STEP);

    if (index < 8) begin : g_evaluator
      assign evaluator_stepped[index] = gf_mul(previous[index], STEP);
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic lengthen;
  logic locator_short;

  assign lengthen = (delta != 8'd0) && ({length, 1'b0} <= {2'b00, iteration});

  // A locator whose coefficient at the register length is zero has a degree
  // below that length: no codeword lies within 8 of such a word.
  always_comb begin
    locator_short = 1'b0;
    for (int index = 0; index < 9; index++)
      if (length == 5'(index) && locator[index] == 8'h00)
        locator_short = 1'b1;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      ring           <= '0;
      locator        <= '0;
      previous       <= '0;
      gamma          <= '0;
      delta          <= '0;
      length         <= '0;
      iteration      <= '0;
      locator_skip   <= 1'b0;
      locator_error  <= 1'b0;
      codeword_slot  <= '0;
      codeword_layer <= '0;
      select_gamma   <= 1'b0;
      tap_enable     <= '0;
    end else begin
      select_gamma <= (state == DELTA);
      case (state)
        IDLE: begin
          if (load_valid) begin
            ring           <= load_syndromes;
            codeword_slot  <= load_slot;
            codeword_layer <= load_layer;
            state          <= CHECK;
          end
        end

        CHECK: begin
          locator       <= 72'd1;
          previous      <= 72'd1;
          gamma         <= 8'd1;
          length        <= '0;
          iteration     <= '0;
          tap_enable    <= '1;
          locator_error <= 1'b0;
          if (ring == '0) begin
            locator_skip <= 1'b1;
            state        <= DONE;
          end else begin
            locator_skip <= 1'b0;
            state        <= DELTA;
          end
        end

        DELTA: begin
          delta <= sum;
          state <= UPDATE;
        end

        UPDATE: begin
          for (int index = 0; index < 9; index++)
            locator[index] <= scaled[index] ^ shifted[index];
          if (lengthen) begin
            previous <= locator;
            length   <= 5'(iteration) + 5'd1 - length;
            gamma    <= delta;
          end else begin
            previous <= {previous[7:0], 8'h00};
          end
          ring      <= {ring[0], ring[15:1]};
          iteration <= iteration + 4'd1;
          if (iteration == 4'd15) begin
            tap_enable <= '0;
            state      <= EVALUATOR;
          end else begin
            state <= DELTA;
          end
        end

        // Omega(i) = sum of lambda(j) S(i - j), one coefficient a cycle
        EVALUATOR: begin
          if (length > 5'd8 || locator_short) begin
            locator_skip  <= 1'b1;
            locator_error <= 1'b1;
            state         <= DONE;
          end else begin
            previous[iteration[2:0]] <= sum;
            ring                     <= {ring[0], ring[15:1]};
            tap_enable               <= {tap_enable[7:1], 1'b1};
            iteration                <= iteration + 4'd1;
            if (iteration == 4'd7)
              state <= DONE;
          end
        end

        DONE: begin
          state <= SEARCH;
        end

        // The syndromes are spent, so the ring keeps the corrections
        SEARCH: begin
          if (search_step) begin
            locator       <= locator_stepped;
            previous[7:0] <= evaluator_stepped;
          end
          if (list_write) begin
            ring[{1'b0, list_index}] <= list_position;
            ring[{1'b1, list_index}] <= list_value;
          end
          if (search_release)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign load_ready     = (state == IDLE);
  assign locator_start  = (state == DONE);
  assign lambda         = locator;
  assign omega          = previous[7:0];
  assign list           = ring;
  assign busy           = (state != IDLE);

endmodule
