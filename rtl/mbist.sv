// March C- sequencer for all nine memories at once.
// In the first pass port A runs the March elements over the 256 words while
// port B reads the word at address XOR 128, and in the second pass the roles
// swap. The expected value of the passive read follows from the element and
// from whether the active port has passed the word yet. The controls are
// registered here and again in each collar, and BIST_EN only changes with
// every enable low for several cycles on either side.
module mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_run,

  output logic       bist_active,

  output logic       bist_en,
  output logic       bist_clear,
  output logic       bist_data,
  output logic [7:0] bist_addr,
  output logic       bist_a_men,
  output logic       bist_a_wen,
  output logic       bist_a_ren,
  output logic       bist_a_check,
  output logic       bist_a_expect,
  output logic       bist_b_men,
  output logic       bist_b_wen,
  output logic       bist_b_ren,
  output logic       bist_b_check,
  output logic       bist_b_expect,

  input  logic [8:0] collar_fail,
  output logic       bist_done,
  output logic [8:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    HOLD       = 3'd1,
    ENABLE_ON  = 3'd2,
    MARCH      = 3'd3,
    DRAIN      = 3'd4,
    ENABLE_OFF = 3'd5,
    DONE       = 3'd6
  } bist_state_t;

  logic        run;
  bist_state_t state;
  bist_state_t state_next;
  logic [1:0]  wait_count;
  logic        wait_over;
  logic        pass;
  logic [2:0]  element;
  logic [7:0]  index;
  logic        second_op;
  logic        two_ops;
  logic        word_done;
  logic        element_done;
  logic        march_done;
  logic        complete;
  logic        descending;
  logic [7:0]  address;
  logic        write;
  logic        value_before;
  logic        value_after;
  logic        passed;
  logic        passive_check;
  logic        passive_expect;

  // Run bit from tck
  sync_2ff u_sync_run (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_run),
    .q     (run)
  );

  // March position. Elements 0 to 5 are w0, up(r0 w1), up(r1 w0),
  // down(r0 w1), down(r1 w0) and r0.
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign word_done = !two_ops || second_op;
  assign element_done = word_done && (index == 8'd255);
  assign march_done = element_done && (element == 3'd5) && pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b0;
      element <= '0;
      index <= '0;
      second_op <= 1'b0;
    end else if (state != MARCH) begin
      pass <= 1'b0;
      element <= '0;
      index <= '0;
      second_op <= 1'b0;
    end else begin
      second_op <= !word_done;
      if (word_done) begin
        index <= index + 8'd1;
      end
      if (element_done && element == 3'd5) begin
        element <= '0;
        pass <= 1'b1;
      end else if (element_done) begin
        element <= element + 3'd1;
      end
    end
  end

  // Guard timer for the phases around the march
  assign wait_over = (wait_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (state != state_next) begin
      wait_count <= '0;
    end else if (!wait_over) begin
      wait_count <= wait_count + 2'd1;
    end
  end

  // Sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (run) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (!run) begin
          state_next = IDLE;
        end else if (wait_over) begin
          state_next = ENABLE_ON;
        end
      end
      ENABLE_ON: begin
        if (!run) begin
          state_next = DRAIN;
        end else if (wait_over) begin
          state_next = MARCH;
        end
      end
      MARCH: begin
        if (!run || march_done) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (wait_over) begin
          state_next = ENABLE_OFF;
        end
      end
      ENABLE_OFF: begin
        if (wait_over && run && complete) begin
          state_next = DONE;
        end else if (wait_over) begin
          state_next = IDLE;
        end
      end
      DONE: begin
        if (!run) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else if (state == IDLE) begin
      complete <= 1'b0;
    end else if (state == MARCH && march_done) begin
      complete <= 1'b1;
    end
  end

  // Operation of the current cycle
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign address = descending ? ~index : index;
  assign write = (element == 3'd0) || (two_ops && second_op);
  assign value_before = (element == 3'd2) || (element == 3'd4);
  assign value_after = (element == 3'd1) || (element == 3'd3);

  // The passive port reads index XOR 128, which the active port has passed
  // when the index is in the upper half, in either direction.
  assign passed = index[7];
  assign passive_expect = passed ? value_after : value_before;
  assign passive_check = passed || pass || (element != 3'd0);

  // Broadcast registers. The address is port A's, and the collars put port B
  // at the same address XOR 128.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_en <= 1'b0;
      bist_clear <= 1'b1;
      bist_data <= 1'b0;
      bist_addr <= '0;
      bist_a_men <= 1'b0;
      bist_a_wen <= 1'b0;
      bist_a_ren <= 1'b0;
      bist_a_check <= 1'b0;
      bist_a_expect <= 1'b0;
      bist_b_men <= 1'b0;
      bist_b_wen <= 1'b0;
      bist_b_ren <= 1'b0;
      bist_b_check <= 1'b0;
      bist_b_expect <= 1'b0;
    end else begin
      bist_active <= (state_next != IDLE);
      bist_en <= (state == ENABLE_ON) || (state == MARCH) || (state == DRAIN);
      bist_clear <= (state == IDLE);
      bist_data <= value_after;
      bist_addr <= {address[7] ^ pass, address[6:0]};
      bist_a_men <= (state == MARCH);
      bist_a_wen <= (state == MARCH) && !pass && write;
      bist_a_ren <= (state == MARCH) && (pass || !write);
      bist_a_check <= (state == MARCH) && (pass ? passive_check : !write);
      bist_a_expect <= pass ? passive_expect : value_before;
      bist_b_men <= (state == MARCH);
      bist_b_wen <= (state == MARCH) && pass && write;
      bist_b_ren <= (state == MARCH) && (!pass || !write);
      bist_b_check <= (state == MARCH) && (pass ? !write : passive_check);
      bist_b_expect <= pass ? value_before : passive_expect;
    end
  end

  // Results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= (state == DONE);
      bist_fail <= collar_fail;
    end
  end

endmodule
