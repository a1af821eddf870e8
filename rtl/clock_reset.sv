// Test clock selection, reset synchronizers and the soft reset sequencer.
module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic link_clk_in,
  input  logic spi_clk_in,
  input  logic spi_cs_n,
  input  logic test_mode,
  output logic link_clk,
  output logic spi_clk,
  output logic core_rst_n,
  output logic link_rst_n,
  output logic link_por_rst_n,
  output logic spi_rst_n,
  input  logic link_reset_start,
  input  logic pipe_reset_start,
  input  logic credit_return,
  input  logic tile_boundary,
  output logic hold,
  output logic link_hold,
  output logic pipe_clear_sort,
  output logic pipe_clear_mask,
  output logic pipe_clear_blend,
  output logic pipe_clear_bank,
  output logic writeback_clear,
  output logic link_reset_busy,
  output logic pipe_reset_busy
);

  // Covers the link domain's reset release (three link_clk periods at most) with margin,
  // so the capture stage is running again before link_hold falls.
  localparam int CLEAR_CYCLES = 16;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    CLEAR,
    RELEASE,
    PASS
  } state_t;

  state_t      state;
  logic [3:0]  clear_count;
  logic        start;
  logic        hold_request;
  logic        capture_reset;
  logic        hold_ack;
  logic        link_reset_in_n;
  logic        credits_started;
  logic        writeback_cleared;
  logic        clearing;
  logic        clear_next;

  // TEST CLOCKS
  clock_mux u_link_clk_mux (
    .clk0    (link_clk_in),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (link_clk)
  );

  clock_mux u_spi_clk_mux (
    .clk0    (spi_clk_in),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  // RESET SYNCHRONIZERS
  sync_reset u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // A link_reset also clears the capture stage. Gated in test mode so that no scan flop
  // drives an asynchronous reset.
  assign link_reset_in_n = rst_n & ~(capture_reset & ~test_mode);

  sync_reset u_link_reset_sync (
    .clk       (link_clk),
    .rst_n_in  (link_reset_in_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  // The handshake flops and the credit signalling see rst_n only, so a link_reset cannot
  // hold back its own acknowledge nor cut a link_credit pulse.
  sync_reset u_link_por_sync (
    .clk       (link_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_por_rst_n)
  );

  // SPI SHIFTER RESET
  // The shifter leaves reset as spi_cs_n falls, while spi_sclk is still low, but after rst_n only
  // once spi_cs_n has been high, so the clocks after a frame that rst_n cuts never count as a frame
  // of their own. spi_cs_n_seen is cleared while rst_n and spi_cs_n are both low and is set once
  // clk has sampled spi_cs_n high through the synchronizer. Each release of spi_cut_rst_n finds
  // spi_cs_n_seen and both synchronizer stages about to load 0, so it cannot upset them. In test
  // mode these flops take rst_n alone, like every other flop.
  logic spi_cut_rst_n;
  logic spi_cs_n_synced;
  logic spi_cs_n_seen;

  assign spi_cut_rst_n = rst_n | (spi_cs_n & ~test_mode);

  sync_bit u_spi_cs_sync (
    .clk   (clk),
    .rst_n (spi_cut_rst_n),
    .d     (spi_cs_n),
    .q     (spi_cs_n_synced)
  );

  always_ff @(posedge clk or negedge spi_cut_rst_n) begin
    if (!spi_cut_rst_n) begin
      spi_cs_n_seen <= 1'b0;
    end else if (spi_cs_n_synced) begin
      spi_cs_n_seen <= 1'b1;
    end
  end

  assign spi_rst_n = rst_n & (test_mode | (~spi_cs_n & spi_cs_n_seen));

  // HOLD HANDSHAKE
  sync_bit u_link_hold_sync (
    .clk   (link_clk),
    .rst_n (link_por_rst_n),
    .d     (hold_request),
    .q     (link_hold)
  );

  sync_bit u_hold_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (link_hold),
    .q     (hold_ack)
  );

  // CLEAR COPIES
  // Each unit gets its own flop, so no single net reaches thousands of flops. The
  // copies are kept because synthesis merges flops that share their inputs.
  assign clear_next = ((state == HOLD) && hold_ack) ||
                      (clearing && !((state == RELEASE) && !hold_ack));

  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clearing <= 1'b0;
    end else begin
      clearing <= clear_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= clear_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pipe_clear_sort <= 1'b0;
    end else begin
      pipe_clear_sort <= clear_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pipe_clear_mask <= 1'b0;
    end else begin
      pipe_clear_mask <= clear_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pipe_clear_blend <= 1'b0;
    end else begin
      pipe_clear_blend <= clear_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pipe_clear_bank <= 1'b0;
    end else begin
      pipe_clear_bank <= clear_next;
    end
  end

  // WRITEBACK CLEAR
  // One cycle behind the other clears, so that a drain_start launched by the blender just
  // before its clear is still taken by the writeback, which the blender expects of every
  // drain_start.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      writeback_clear <= 1'b0;
    end else begin
      writeback_clear <= clearing;
    end
  end

  // SOFT RESET SEQUENCER
  // A start while busy is ignored. Both sequences show pipe_reset busy, a link_reset
  // shows link_reset busy as well.
  assign start = (state == IDLE) & (link_reset_start | pipe_reset_start);
  assign pipe_reset_busy = (state != IDLE);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      clear_count <= 4'd0;
      hold_request <= 1'b0;
      capture_reset <= 1'b0;
      link_reset_busy <= 1'b0;
      credits_started <= 1'b0;
      writeback_cleared <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD;
            hold_request <= 1'b1;
            capture_reset <= link_reset_start;
            link_reset_busy <= link_reset_start;
          end
        end

        // The core end of each crossing is cleared only once the link end holds, so the
        // credit count never jumps while the link side still reads it. Hold and the clears
        // rise as this state is left and fall as RELEASE is left.
        HOLD: begin
          if (hold_ack) begin
            state <= CLEAR;
            clear_count <= 4'd0;
            capture_reset <= 1'b0;
          end
        end

        CLEAR: begin
          clear_count <= clear_count + 4'd1;
          if (clear_count == 4'(CLEAR_CYCLES - 1)) begin
            state <= RELEASE;
            hold_request <= 1'b0;
          end
        end

        RELEASE: begin
          if (!hold_ack) begin
            state <= PASS;
            credits_started <= 1'b0;
            writeback_cleared <= 1'b0;
          end
        end

        // The clear pass runs again as the clears fall, and the fresh credits follow it.
        // Writeback holds its own clear back until the last word of a draining tile.
        PASS: begin
          if (credit_return) begin
            credits_started <= 1'b1;
          end
          if (tile_boundary) begin
            writeback_cleared <= 1'b1;
          end
          if ((credits_started || credit_return) && (writeback_cleared || tile_boundary)) begin
            state <= IDLE;
            link_reset_busy <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
