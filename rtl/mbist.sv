// March C- controller that tests all ten SRAMs in parallel through their BIST ports.
module mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bist_mode,
  output logic            bist_en,
  output logic            bist_mem_en,
  output logic            bist_write_en,
  output logic            bist_read_en,
  output logic [7:0]      bist_addr,
  output logic            bist_data,      // background bit, repeated across every word
  input  logic [63:0]     bin_rdata,
  input  logic [31:0]     mask_rdata,
  input  logic [8*48-1:0] level_rdata,    // index level*4 + bank
  output logic            done,
  output logic [9:0]      fail            // bin, mask, level 0 banks 0-3, level 1 banks 0-3
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FLUSH,
    FINISHED
  } state_t;

  state_t      state;
  logic [2:0]  element;
  logic        second_op;
  logic [7:0]  step;
  logic        two_ops;
  logic        descending;
  logic        op_read;
  logic        op_data;
  logic        last_op;
  logic        compare_stage1;
  logic        compare_stage2;
  logic        expect_stage1;
  logic        expect_stage2;
  logic [9:0]  mismatch;

  // The select is left combinational so that the bist mode constant reaches the macros.
  assign bist_en = bist_mode;

  // MARCH ELEMENT DECODE
  // 0 any w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 any r0
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_read = (two_ops && !second_op) || (element == 3'd5);

  always_comb begin
    if (op_read) begin
      op_data = (element == 3'd2) || (element == 3'd4);
    end else begin
      op_data = (element == 3'd1) || (element == 3'd3);
    end
  end

  assign last_op = (element == 3'd5) && (step == 8'hff);

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      step <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_mode) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            step <= step + 8'd1;
            if (step == 8'hff) begin
              element <= element + 3'd1;
            end
          end
          if (last_op) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          if (!bist_read_en && !compare_stage1 && !compare_stage2) begin
            state <= FINISHED;
          end
        end

        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  assign done = (state == FINISHED);

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mem_en <= 1'b0;
      bist_write_en <= 1'b0;
      bist_read_en <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
    end else begin
      bist_mem_en <= (state == RUN);
      bist_write_en <= (state == RUN) && !op_read;
      bist_read_en <= (state == RUN) && op_read;
      bist_addr <= descending ? ~step : step;
      bist_data <= op_data;
    end
  end

  // COMPARE ALIGNMENT
  // A read at the port registers is in the wrapper's rdata two edges later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage1 <= 1'b0;
      compare_stage2 <= 1'b0;
      expect_stage1 <= 1'b0;
      expect_stage2 <= 1'b0;
    end else begin
      compare_stage1 <= bist_read_en;
      compare_stage2 <= compare_stage1;
      expect_stage1 <= bist_data;
      expect_stage2 <= expect_stage1;
    end
  end

  // COMPARATORS
  assign mismatch[0] = |(bin_rdata ^ {64{expect_stage2}});
  assign mismatch[1] = |(mask_rdata ^ {32{expect_stage2}});

  for (genvar b = 0; b < 8; b++) begin : g_level_compare
    assign mismatch[2+b] = |(level_rdata[b*48 +: 48] ^ {48{expect_stage2}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 10'd0;
    end else if (compare_stage2) begin
      fail <= fail | mismatch;
    end
  end

endmodule
