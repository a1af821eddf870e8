// Level bank SRAM, 256 words of 48 bits, with its read register at the macro pins.
module sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        mem_en,
  input  logic        write_en,
  input  logic        read_en,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata,
  input  logic        bist_en,
  input  logic        bist_mem_en,
  input  logic        bist_write_en,
  input  logic        bist_read_en,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_wdata
);

  logic [47:0] macro_dout;
  logic        read_issued;
  logic        read_pending;
  logic        read_clk;

  // MACRO
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_en),
    .A_WEN       (write_en),
    .A_REN       (read_en),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_mem_en),
    .A_BIST_WEN  (bist_write_en),
    .A_BIST_REN  (bist_read_en),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({48{1'b1}})
  );

  // READ REGISTER
  assign read_issued = bist_en ? (bist_mem_en & bist_read_en) : (mem_en & read_en);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issued;
    end
  end

  // Loaded only after a read, so a write leaves the last read word in place. The
  // gate also opens while rst_n is low, because a simulation that starts in reset
  // has no reset edge to clear the register.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending || !rst_n),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

endmodule
