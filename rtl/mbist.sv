// March C- controller that tests all ten SRAMs in parallel through their BIST ports.
module mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bist_mode,
  output logic            bist_en,
  output logic [9:0]      bist_mem_en,    // one port register set per macro, same order as fail
  output logic [9:0]      bist_write_en,
  output logic [9:0]      bist_read_en,
  output logic [10*8-1:0] bist_addr,
  output logic [9:0]      bist_data,      // background bit, repeated across every word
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
  logic        request_mem_en;
  logic        request_write_en;
  logic        request_read_en;
  logic [7:0]  request_addr;
  logic        request_data;
  logic [3:0]  read_tail;
  logic [9:0]  compare_stage1;
  logic [9:0]  compare_stage2;
  logic [9:0]  expect_stage1;
  logic [9:0]  expect_stage2;
  logic [9:0]  mismatch;
  logic [9:0]  mismatch_seen;

  // The select is left combinational so that the bist mode constant reaches the macros.
  assign bist_en = bist_mode;

  // The controller runs on the free clock. Its registers sit beside each of the ten SRAMs, and
  // behind one clock gate their subtree spread over the die, reached them 1.6 to 1.9 ns after the
  // mean clock arrival (the bist mode's ports allow 0.5 ns) and broke the 150 ps clock slew limit.
  // Gated, it took 0.03 mW at idle; on the free clock of release 1.0's tree it took 1.44 mW.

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
          if (!request_read_en && (read_tail == 4'd0)) begin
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

  // REQUEST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_mem_en <= 1'b0;
      request_write_en <= 1'b0;
      request_read_en <= 1'b0;
      request_addr <= 8'd0;
      request_data <= 1'b0;
    end else begin
      request_mem_en <= (state == RUN);
      request_write_en <= (state == RUN) && !op_read;
      request_read_en <= (state == RUN) && op_read;
      request_addr <= descending ? ~step : step;
      request_data <= op_data;
    end
  end

  // Follows a read from the request registers to the fail flags, for the flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tail <= 4'd0;
    end else begin
      read_tail <= {read_tail[2:0], request_read_en};
    end
  end

  // PER MACRO PORTS AND COMPARE
  // The request registers reach every macro across the die in a cycle of their own. Each
  // macro then has its own port registers, expect bit and comparator placed beside it.
  // The copies are kept because synthesis merges flops that share their inputs.
  for (genvar m = 0; m < 10; m++) begin : g_macro
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_mem_en[m] <= 1'b0;
        bist_write_en[m] <= 1'b0;
        bist_read_en[m] <= 1'b0;
        bist_addr[m*8 +: 8] <= 8'd0;
        bist_data[m] <= 1'b0;
      end else begin
        bist_mem_en[m] <= request_mem_en;
        bist_write_en[m] <= request_write_en;
        bist_read_en[m] <= request_read_en;
        bist_addr[m*8 +: 8] <= request_addr;
        bist_data[m] <= request_data;
      end
    end

    // A read at the port registers is in the wrapper's rdata two edges later
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        compare_stage1[m] <= 1'b0;
        compare_stage2[m] <= 1'b0;
        expect_stage1[m] <= 1'b0;
        expect_stage2[m] <= 1'b0;
      end else begin
        compare_stage1[m] <= bist_read_en[m];
        compare_stage2[m] <= compare_stage1[m];
        expect_stage1[m] <= bist_data[m];
        expect_stage2[m] <= expect_stage1[m];
      end
    end

    if (m == 0) begin : g_bin
      assign mismatch[m] = |(bin_rdata ^ {64{expect_stage2[m]}});
    end else if (m == 1) begin : g_mask
      assign mismatch[m] = |(mask_rdata ^ {32{expect_stage2[m]}});
    end else begin : g_level
      assign mismatch[m] = |(level_rdata[(m-2)*48 +: 48] ^ {48{expect_stage2[m]}});
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mismatch_seen[m] <= 1'b0;
        fail[m] <= 1'b0;
      end else begin
        mismatch_seen[m] <= compare_stage2[m] && mismatch[m];
        fail[m] <= fail[m] || mismatch_seen[m];
      end
    end
  end

endmodule
