// Level bank interface: request registers at the eight macro pins, drain port and clear pass.
module bank_if #(
  parameter LANES = 2
) (
  input clk,
  input rst_n,
  input pipe_clear,
  input test_enable,

  // BLENDER
  input [LANES-1:0] read_valid,
  input [LANES-1:0] read_group,
  input [LANES-1:0] read_level,
  input [LANES*2-1:0] read_bank,
  input [LANES*8-1:0] read_addr,
  input [LANES-1:0] write_valid,
  input [LANES-1:0] write_clear,
  input [LANES-1:0] write_level,
  input [LANES*2-1:0] write_bank,
  input [LANES*8-1:0] write_addr,
  input [LANES*48-1:0] write_data,
  output [8*48-1:0] bank_rdata,

  // DRAIN
  input drain_rd_valid,
  input drain_level,
  input [1:0] drain_bank,
  input [7:0] drain_addr,
  output [47:0] drain_rdata,
  output drain_rdata_valid,
  input drain_busy,
  input draining_level,
  output drain_clearing,

  // CLEAR PASS
  output clear_done,

  // LEVEL BANKS (index level*4 + bank)
  output logic [7:0] lvl_mem_en,
  output logic [7:0] lvl_write_en,
  output logic [7:0] lvl_read_en,
  output logic [8*8-1:0] lvl_addr,
  output logic [8*48-1:0] lvl_wdata,
  input [8*48-1:0] lvl_rdata
);

  assign bank_rdata = lvl_rdata;

  // CLEAR PASS
  logic clearing;
  logic [7:0] clear_addr;
  logic clear_clk;

  // The gates of flops with a reset also open while rst_n is low. A simulation
  // that starts with rst_n low sees no reset edge, and the flops would miss it.
  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clearing || pipe_clear || !rst_n),
    .test_enable (test_enable),
    .gclk        (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= 8'd0;
    end else if (pipe_clear) begin
      clearing <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      clearing <= clear_addr != 8'd255;
    end
  end

  assign clear_done = !clearing;

  // DRAIN ZERO WRITE
  // Each drain read is followed one cycle later by a write of zero to the same
  // word. Drain requests come at most every second cycle, so one slot is enough.
  logic [7:0] drain_hit;
  logic [7:0] zero_select;
  logic zero_pending;
  logic [7:0] zero_addr;
  logic [2:0] drain_stage_valid;
  logic [2:0][2:0] drain_stage_bank;
  logic drain_clk;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      drain_hit[k] = drain_rd_valid && {drain_level, drain_bank} == 3'(k);
    end
  end

  // Shared by the zero write and the read data stages below, which all follow drain_rd_valid.
  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_rd_valid || |drain_stage_valid || !rst_n),
    .test_enable (test_enable),
    .gclk        (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_pending <= 1'b0;
      zero_select <= 8'd0;
    end else begin
      zero_pending <= drain_rd_valid;
      zero_select <= drain_hit;
    end
  end

  assign drain_clearing = zero_pending;

  always_ff @(posedge drain_clk) begin
    if (drain_rd_valid) begin
      zero_addr <= drain_addr;
    end
  end

  // BANK SELECT
  // Priority per bank, highest first: clear pass, drain read, drain zero write,
  // blender write, blender read. A bank with none of the first four takes the
  // read address of its column whether or not the read issues, because the
  // address is ignored while mem_en is low. The late issue decision then
  // reaches only the enables.
  logic [7:0] clear_hit;
  logic [7:0] write_hit;
  logic [7:0] write_keep;                   // write carries data, not the zero of a resolve
  logic [7:0] read_column;
  logic [7:0] read_hit;
  logic [7:0][7:0] write_word_addr;
  logic [7:0][47:0] write_word;
  logic [7:0][7:0] read_word_addr;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      clear_hit[k] = clearing && !(drain_busy && draining_level == k[2]);
      write_hit[k] = 1'b0;
      write_keep[k] = 1'b0;
      read_column[k] = 1'b0;
      read_hit[k] = 1'b0;
      write_word_addr[k] = write_addr[7:0];
      write_word[k] = write_data[47:0];
      read_word_addr[k] = read_addr[7:0];
      for (int i = 0; i < LANES; i++) begin
        if (read_bank[2*i +: 2] == 2'(k)) begin
          read_column[k] = 1'b1;
          read_word_addr[k] = read_addr[8*i +: 8];
          if ((read_valid[i] && read_level[i] == k[2]) || (read_group[i] && read_level[i] != k[2])) begin
            read_hit[k] = 1'b1;
          end
        end
      end
      for (int i = 0; i < LANES; i++) begin
        if (write_valid[i] && write_bank[2*i +: 2] == 2'(k) && (write_level[i] == k[2] || write_clear[i])) begin
          write_hit[k] = 1'b1;
          write_keep[k] = write_level[i] == k[2];
          write_word_addr[k] = write_addr[8*i +: 8];
          write_word[k] = write_data[48*i +: 48];
        end
      end
    end
  end

  // PIN REGISTERS
  logic [7:0] addr_load;
  logic [7:0] wdata_load;

  assign addr_load = clear_hit | drain_hit | zero_select | write_hit | read_column;
  assign wdata_load = clear_hit | (~drain_hit & (zero_select | write_hit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lvl_mem_en <= 8'd0;
      lvl_write_en <= 8'd0;
      lvl_read_en <= 8'd0;
    end else begin
      lvl_mem_en <= clear_hit | drain_hit | zero_select | write_hit | read_hit;
      lvl_write_en <= wdata_load;
      lvl_read_en <= ~clear_hit & (drain_hit | (~zero_select & ~write_hit & read_hit));
    end
  end

  // The address gate opens on the read column rather than on read_hit, to keep
  // the late issue decision off the gate enables.
  logic [7:0] addr_clk;
  logic [7:0] wdata_clk;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (addr_load[k]),
      .test_enable (test_enable),
      .gclk        (addr_clk[k])
    );

    clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (wdata_load[k]),
      .test_enable (test_enable),
      .gclk        (wdata_clk[k])
    );

    always_ff @(posedge addr_clk[k]) begin
      if (clear_hit[k]) begin
        lvl_addr[8*k +: 8] <= clear_addr;
      end else if (drain_hit[k]) begin
        lvl_addr[8*k +: 8] <= drain_addr;
      end else if (zero_select[k]) begin
        lvl_addr[8*k +: 8] <= zero_addr;
      end else if (write_hit[k]) begin
        lvl_addr[8*k +: 8] <= write_word_addr[k];
      end else begin
        lvl_addr[8*k +: 8] <= read_word_addr[k];
      end
    end

    always_ff @(posedge wdata_clk[k]) begin
      lvl_wdata[48*k +: 48] <= (clear_hit[k] || zero_select[k] || !write_keep[k]) ? 48'd0 : write_word[k];
    end
  end

  // DRAIN READ DATA
  // The pin register, the macro access and the wrapper's read register put the
  // word on drain_rdata in the third cycle after the request.
  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_stage_valid <= 3'd0;
    end else begin
      drain_stage_valid <= {drain_stage_valid[1:0], drain_rd_valid};
    end
  end

  always_ff @(posedge drain_clk) begin
    drain_stage_bank <= {drain_stage_bank[1:0], {drain_level, drain_bank}};
  end

  assign drain_rdata = lvl_rdata[48*drain_stage_bank[2] +: 48];
  assign drain_rdata_valid = drain_stage_valid[2];

endmodule
