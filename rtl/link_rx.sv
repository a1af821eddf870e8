// Fragment link receiver with DDR capture, byte FIFO into the core and credit return.
module link_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         link_por_rst_n,
  input  logic         link_valid,
  input  logic [7:0]   link_d,
  output logic         link_credit,
  input  logic         hold,
  input  logic         link_hold,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready,
  input  logic         credit_return,
  input  logic         credit_enable,
  input  logic         test_mode             // read by the check only
);

  // LINK CAPTURE

  logic [7:0] rise_byte;
  logic       rise_valid;
  logic [7:0] fall_byte;
  logic       fall_valid;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rise_valid <= 1'b0;
    end else begin
      rise_valid <= link_valid && !link_hold;
    end
  end

  always_ff @(posedge link_clk) begin
    rise_byte <= link_d;
  end

  always_ff @(negedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      fall_valid <= 1'b0;
    end else begin
      fall_valid <= link_valid && !link_hold;
    end
  end

  always_ff @(negedge link_clk) begin
    fall_byte <= link_d;
  end

  // FIFO WRITE SIDE

  // The rising-edge byte of cycle N is older than the falling-edge byte that
  // follows it, so the pair is written together at the next rising edge.
  logic [17:0] fifo_entry [8];  // {valid_hi, byte_hi, valid_lo, byte_lo}
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_seen;
  logic [3:0]  read_pointer_seen;
  logic        fifo_full;
  logic        fifo_write;

  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (link_clk),
      .rst_n (link_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_seen[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_pointer_seen[i] = ^(read_gray_seen >> i);
    end
  end

  // A full FIFO cannot be stalled from here, so the pair is dropped. It needs
  // the core to stop reading for about five link cycles, which sort_unit never does.
  assign fifo_full = (write_pointer[3] != read_pointer_seen[3]) &&
                     (write_pointer[2:0] == read_pointer_seen[2:0]);
  assign fifo_write = (rise_valid || fall_valid) && !link_hold && !fifo_full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (link_hold) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (fifo_write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge link_clk) begin
    if (fifo_write) begin
      fifo_entry[write_pointer[2:0]] <= {fall_valid, fall_byte, rise_valid, rise_byte};
    end
  end

  // FIFO READ SIDE

  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  write_gray_seen;
  logic [3:0]  write_pointer_seen;
  logic [7:0]  read_select;  // one-hot copy of read_pointer[2:0]
  logic [17:0] head_entry;
  logic        fifo_empty;

  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_seen[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_pointer_seen[i] = ^(write_gray_seen >> i);
    end
  end

  assign fifo_empty = (read_pointer == write_pointer_seen);
  // The head is an AND-OR over the entries with a one-hot select from its own
  // register, so no pointer bit fans out to a mux tree.
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < 8; i++) begin
      head_entry = head_entry | (fifo_entry[i] & {18{read_select[i]}});
    end
  end
  assign read_pointer_next = read_pointer + 4'd1;

  // RECORD ASSEMBLY
  // A full entry is taken in one cycle, so the core drains the FIFO at twice
  // the link rate and a few cycles of rec_ready low are soon made up. The
  // entry is split only when a record ends on its low byte.

  logic       high_next;  // low byte of the head entry already taken
  logic       take_low;
  logic       take_both;
  logic       byte_present;
  logic       data_step;
  logic       entry_step;
  logic       entry_done;
  logic [7:0] next_byte;
  logic [3:0] byte_count;
  logic [4:0] byte_count_next;

  assign data_step = !fifo_empty && !rec_valid;
  assign entry_step = data_step && !hold;
  assign take_low = !high_next && head_entry[8];
  assign take_both = take_low && head_entry[17] && (byte_count != 4'd15);
  assign next_byte = take_low ? head_entry[7:0] : head_entry[16:9];
  assign byte_present = take_low || head_entry[17];
  assign entry_done = entry_step && (take_both || !(take_low && head_entry[17]));
  assign byte_count_next = {1'b0, byte_count} + (take_both ? 5'd2 : 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_select <= 8'd1;
      read_gray <= '0;
      high_next <= 1'b0;
      byte_count <= '0;
      rec_valid <= 1'b0;
    end else if (hold) begin
      read_pointer <= '0;
      read_select <= 8'd1;
      read_gray <= '0;
      high_next <= 1'b0;
      byte_count <= '0;
      rec_valid <= 1'b0;
    end else begin
      if (entry_done) begin
        read_pointer <= read_pointer_next;
        read_select <= {read_select[6:0], read_select[7]};
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      if (entry_step) begin
        high_next <= !entry_done;
      end
      if (entry_step && byte_present) begin
        byte_count <= byte_count_next[3:0];
      end
      if (entry_step && byte_present && byte_count_next[4]) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  // Off in test mode, where the pointers hold scan data.
  read_select_matches: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    hold || (read_select == (8'd1 << read_pointer[2:0])));

  // Byte 0 enters at the top and reaches bits [7:0] after sixteen bytes. Hold is
  // left out of this enable to keep it off 128 flops, since every record rewrites
  // all of rec_data before rec_valid rises.
  always_ff @(posedge clk) begin
    if (data_step && take_both) begin
      rec_data <= {head_entry[16:9], head_entry[7:0], rec_data[127:16]};
    end else if (data_step && byte_present) begin
      rec_data <= {next_byte, rec_data[127:8]};
    end
  end

  // CREDIT COUNT, CORE SIDE

  logic [7:0] credit_count;
  logic [7:0] credit_count_next;
  logic [7:0] credit_gray;

  assign credit_count_next = credit_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= '0;
      credit_gray <= '0;
    end else if (hold) begin
      credit_count <= '0;
      credit_gray <= '0;
    end else if (credit_return && credit_enable) begin
      credit_count <= credit_count_next;
      credit_gray <= credit_count_next ^ (credit_count_next >> 1);
    end
  end

  // CREDIT SIGNALLING, LINK SIDE
  // On the link domain's reset from rst_n alone: a link_reset clears these through
  // link_hold on a link_clk edge, so link_credit never falls at a core clock edge.

  logic [7:0] credit_gray_seen;
  logic [7:0] credit_granted;
  logic [7:0] credit_sent;
  logic       credit_give;

  for (genvar i = 0; i < 8; i++) begin : g_credit_sync
    sync_bit u_sync (
      .clk   (link_clk),
      .rst_n (link_por_rst_n),
      .d     (credit_gray[i]),
      .q     (credit_gray_seen[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      credit_granted[i] = ^(credit_gray_seen >> i);
    end
  end

  assign credit_give = (credit_granted != credit_sent) && !link_hold;

  always_ff @(posedge link_clk or negedge link_por_rst_n) begin
    if (!link_por_rst_n) begin
      credit_sent <= '0;
      link_credit <= 1'b0;
    end else if (link_hold) begin
      credit_sent <= '0;
      link_credit <= 1'b0;
    end else begin
      credit_sent <= credit_sent + {7'd0, credit_give};
      link_credit <= credit_give;
    end
  end

endmodule
